r19: run r18's routed top through an ECO stage that delays early clock leaves
=============================================================================

Run r18 failed sign-off on the skew of the port registers at SS (68.6 ps
against 50 ps). The tree stage balances the top's leaves at FF, where the
early ones get regular-threshold BUFx2 that slow 2.0 times to SS, so the
leaves without them lie early at SS. Run r19 reran the ECO stage on run
r18's detailed route, with the flow otherwise unchanged.

The ECO stage now reads the extracted clock arrival of every leaf of the
top's register tree at SS and FF. A leaf more than 30 ps early at SS gets
the number of regular BUFx2 ahead of it, up to 3, that brings its
registers nearest the mean of the top's registers at both corners, but no
more than 5 ps late at FF. On run r18's route, 25 of the 140 leaves were
30.2 to 70.2 ps early at SS (13.5 to 23.2 ps at FF), and they got 39
buffers::

    clkbuf_leaf_128_clk_regs/Y               SS -70.2 ps, FF -23.2 ps, 2 buffers
    clkbuf_leaf_127_clk_regs/Y               SS -69.1 ps, FF -22.6 ps, 2 buffers
    clkbuf_leaf_30_clk_regs/Y                SS -30.2 ps, FF -16.0 ps, 1 buffers

The new buffers and the leaves' clock nets are legalized and routed again
with the ECO's other changes, and the stage's final check now also covers
clock nets.

Two attempts failed the ECO's own check that every repair cell is
legalized within 10 um of where repair put it, and were not continued:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Leaf rule
     - Result
     - Cause and fix
   * - 1
     - up to 3 buffers, nearest at both corners (52 buffers)
     - 9 hold buffers legalized 12.6 to 13.9 um away
     - see attempt 2
   * - 2
     - as 1, but no leaf more than 5 ps late at FF (39 buffers)
     - 9 hold buffers legalized 12.5 to 18.5 um away
     - The hold buffers of pins on ``u_lane0``'s west edge (``bc_addr``,
       ``bc_table``), of ``u_update/bc_credit[0]`` and of
       ``u_update/rst_n`` were placed on the pins, inside the partitions'
       halo. There they belonged to no fence, and the legalizer pushed
       them out of the channel's fence or the reset synchronizer's, 12.5
       to 18.5 um down. The ECO now places a repair cell that lands on a
       partition or its halo beside it in the channel or margin, where it
       joins the fence.
   * - 3
     - as 2
     - 367 cells legalized within 10 um, 1,178 nets routed again
     - (below)

The third attempt routed the 1,178 nets in 20 passes and left 2 markers
against the dropped blockages. The final timing of the flow (extracted)
was setup +129.3 ps at SS and hold -0.9 ps at FF, at ``hdr_in[0]`` into
``u_header_stage_a``, whose leaf the ECO had delayed by two buffers.

Sign-off
--------

``signoff run signoff/lfib_top.toml --record``, every check, both modes::

    FAIL  clocks       9 of 10 items passed, 453 s
            fail port_skew/func/SS/clk: 0.050435 ns (at most 0.05),
            u_core_reset_sync/q$_DFF_P_/CLK at 0.4733, mean 0.5237;
            1 of 1155 port registers over
    SIGNOFF FAIL lfib_top (not signed off): 28 passed; failed: clocks

The port registers over the limit fell from 117 to 1. Setup was +136.6 ps
at SS and hold +4.5 ps at FF in sign-off, power 305.4 mW, and slack,
electrical, IR, DRC (160 of 798 windows) and LVS passed. The one register
left is the reset synchronizer's, whose leaf was 59.4 ps early at SS and
13.5 ps early at FF: the rule allowed it one buffer, not two, since two
would have put it 9.7 ps late at FF, over the 5 ps cap.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - port register skew at SS
     - 68.6 ps, 117 of 1,155 over
     - 50.4 ps, 1 over
   * - setup at SS, sign-off
     - +128.7 ps
     - +136.6 ps
   * - hold at FF, sign-off
     - +8.7 ps
     - +4.5 ps
   * - delay buffers ahead of leaves
     - 0
     - 39 on 25 leaves

Run r20 tried the ECO once more with a delayed leaf allowed up to 10 ps
late at FF, which gave the synchronizer's leaf its second buffer (41
buffers in all), and with hold repaired 5 ps past the ECO's margin, since
this reroute took up to 11.3 ps of hold from the header inputs. Its 676
cells were legalized within 10 um and its reroute of 1,609 nets ended with
2 markers, but the stage stopped on its own check that every net keeps its
wires::

    Error: eco.tcl, 254 ECO: 1 nets have no wires, among them net8524

The net was not examined further in this session, and nothing of run r20
was kept. The committed ECO stage is that of run r19.

Flat timing and the own checks (f04)
------------------------------------

``make flat-timing`` on run r19's final netlist, with the partitions of
runs s03 and s04, passes both modes::

    func  SS worst setup     20.1 ps, tns       0.0 ps, worst hold     17.0 ps
    func  FF worst setup    306.6 ps, tns       0.0 ps, worst hold      1.3 ps
    shift SS worst setup    381.1 ps, tns       0.0 ps, worst hold     17.0 ps
    shift FF worst setup    635.6 ps, tns       0.0 ps, worst hold      1.8 ps

Hold at FF has 1.3 ps left, against 5.6 ps on run r18, where the delayed
leaves made the header stage's registers later. On the same database
``make check-targets`` passes 35 of 35 targets, ``make scan-shift`` shifts
through all 13 chains, ``make four-state`` passes, the top's SLVT share is
0.3% of its own cells, ``make ir-sum`` finds 2.06% at most summed at the
partitions' pins, and ``make clock-slew`` states that no SDC sets a clock
path limit.
