r18: the top with designed repeaters and a tree balanced at both corners
=========================================================================

Run r18 rebuilt the top from its placement on 14 threads, on the
partitions of runs s03 and s04, whose register latency figures were taken
again with the pin driver's slew. Its floorplan and grid are those of run
r17. It changed four things against run r17.

* Repeaters (specification, section Repeaters). After global placement
  1,970 nets cross a partition. They got 2,548 repeaters, one at the start
  of each crossing, and 577 input port buffers were sized as the drivers
  of their first crossing: 2,127 BUFx3, 800 BUFx4, 134 BUFx5, 40 BUFx6f,
  20 BUFx8 and 4 BUFx10. ``scan_en``, with 818 loads, is left to repair,
  which built its tree with 27 buffers in the tree stage.
* Hold delay behind the crossing drivers. Hold repair put the delay of a
  header input between the port and its port buffer. The tree, global
  route and ECO stages reconnected 665, 365 and 3 such buffers behind the
  port buffer, of 1,825, 600 and 79 hold buffers, and moved every hold
  buffer beside its loads.
* The tree balanced at SS and FF with two kinds of delay buffer (table
  below), each partition clock pin driven by a BUFx12 of super-low
  threshold.
* A hold margin of 24 ps for the 81 top registers that capture a partition
  output (below), and an ECO that fails on a cell legalized more than 10 um
  from where repair put it.

Four starts of the run stopped before its global route, each on a fault
that the stages' own checks or the review (design review, rows P13 to P18)
found: the reset synchronizer's fence pushed 107 header port buffers up to
17.1 um from their planned places, and the tree stage stopped on its
check; dont_touch on the repeaters stopped repair with RSZ-3006; the tree's
first delay loop passed an instance where pins were expected and inserted
nothing; and the one-at-a-time choice of delay buffer left the update
partition 16.2 ps early at FF. The table gives the balance of the run that
went on.

Hold margin toward the partitions
---------------------------------

On run r17's databases, the path from the update partition's
``bc_data[33]`` register into ``u_broadcast_stage0`` met hold at FF by
17.2 ps with the top alone and missed by 6.8 ps flat, 23.9 ps apart. The
view's arc from ``clk`` to ``bc_data[33]`` is 136.3 ps, where the netlist
takes about 119.0 ps from the partition's clock pin to its output buffer
(17.3 ps), the hold buffer behind it is 3.9 ps faster on the netlist's
sharper edge, and the clock pin is reached 2.7 ps earlier::

    top alone   0.80  223.18 ^ u_update/clk (lfib_update)
              136.26  359.44 v u_update/bc_data[33] (lfib_update)
               19.81  379.25 v hold8257/Y (BUFx2_ASAP7_75t_R)
    flat       18.72  219.72 ^ clock_delay_u_update_105740/Y (BUFx2_ASAP7_75t_R)
               15.53  339.46 v u_update/output132/Y (BUFx2_ASAP7_75t_R)
               15.87  355.33 v hold8257/Y (BUFx2_ASAP7_75t_R)

The flow's repair therefore gives these registers 24 ps more hold
uncertainty than the constraints' 8 ps. Only this bit was compared; the
other partition outputs' arcs have not been set against their netlists.

Clock balance
-------------

The tree stage solved each partition's mix on the buffers' nominal steps
and took the rounding that leaves no partition more than 5 ps early at
FF. It chose no delay ahead of the top's register tree, and per pin:
``u_lane0`` 6 BUFx4 (super-low threshold), ``u_lane1`` 1 BUFx2 and 4
BUFx4, ``u_lane2`` 6 BUFx4, ``u_lane3`` 2 BUFx2 and 4 BUFx4, ``u_update``
1 BUFx2 and 8 BUFx4, each behind a BUFx12 pin driver. On the final
extracted database, each partition's registers (clock pin arrival plus the
latency figure of its view) against the mean of the top's registers, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers
     - ``u_update``
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - SS
     - 517.2
     - +1.1
     - +6.6
     - +2.5
     - -13.1
     - +2.1
   * - TT
     - 387.7
     - +0.9
     - +4.4
     - +1.7
     - -9.1
     - +0.7
   * - FF
     - 310.3
     - +3.8
     - +7.2
     - +4.0
     - -3.3
     - +2.6

Run r17, balanced at FF only, had the partitions 2.2 to 5.7 ps late at FF
and 35.6 to 51.2 ps late at SS (tree stage estimates). The delivered slew
at the partitions' clock pins is 17.0 to 20.5 ps at SS, 14.7 to 15.1 ps
at TT and 12.4 to 12.8 ps at FF, against the 20, 15 and 12 ps that their
latency figures assume.

Route, ECO and fill
-------------------

The global route had no overflow. The detailed route took 46 minutes and
left 2 markers, against the top's own M6 blockage beside a partition's
side edge, which the fill stage drops. Extracted, the routed top had no
slew or capacitance violation at the ECO's 10% margins, and::

    SS setup wns 132.2 tns 0.0, hold wns -7.6 tns -39.5
    FF setup wns 295.5 tns 0.0, hold wns -5.8 tns -18.0

(hold with the 24 ps margin toward the partitions). The ECO inserted 79
hold buffers, and its 160 new and changed cells were all legalized within
10 um of where repair put them. It rerouted 252 nets and left 2 markers,
and the whole stage took 37 minutes. The fill stage found no threshold
swap to make.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps), r17
     - Setup SS (ps), r18
     - Hold FF (ps), r17
     - Hold FF (ps), r18
   * - global route, after repair
     - +27.9
     - +84.7
     - -41.4
     - -6.0 (with the margin)
   * - ECO, extracted before repair
     - -37.1
     - +132.2
     - -24.5
     - -5.8 (with the margin)
   * - final, extracted
     - +23.0
     - +141.1
     - +5.4
     - +8.7

Slew on the crossing nets
-------------------------

On the final extracted database, the worst slew at a load of each of the
3,125 crossing drivers, in separate sessions per corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst slew at a crossing load
     - Driver
     - Over 256 ps
   * - SS
     - 174.4 ps
     - ``hdr_in_29_port320`` (BUFx5) at ``hold8468/A``
     - 0
   * - TT
     - 153.6 ps
     - the same
     - 0
   * - FF
     - 143.3 ps
     - the same
     - 0

No pin is over the slew or capacitance limit at any corner in these
sessions. In run r17, 17 pins were over 320 ps at SS, worst 471.2 ps.

.. image:: r18_lfib_top.png
   :alt: lfib_top after run r18, M3 to M7

Sign-off
--------

``signoff run signoff/lfib_top.toml --record`` (``signoff`` 1.6d, every
check, both modes) on this database, with the pending list empty after the
electrical check alone had passed and flat timing had passed in both
modes::

    FAIL  clocks       9 of 10 items passed, 283 s
            fail port_skew/func/SS/clk: 0.068649 ns (at most 0.05),
            u_header_stage_a/header_out[480]$_DFF_P_/CLK at 0.4486, mean 0.5172;
            117 of 1155 port registers over
    SIGNOFF FAIL lfib_top (not signed off): 28 passed; failed: clocks

Setup was +128.7 ps at SS and hold +8.7 ps at FF, IR drop 1.67% on VDD
and 1.52% on VSS, power 305.3 mW, and electrical, DRC (160 of 798
windows), LVS and routing passed. Mutant 26 is caught now, and 25 and 101
survive.

The port registers' skew at SS is new. The tree stage balances the top's
leaves at FF, where the early ones get regular-threshold BUFx2 that slow
2.0 times to SS, so on the extracted route the leaves without them lie up
to 70.2 ps early at SS, and 19 to 23 ps early at FF. Run r17 had passed
with 43.1 ps. The fix, an ECO stage that delays those leaves, is run r19.

Flat timing (f03)
-----------------

``make flat-timing`` on the final netlists of run r18 and of runs s03 and
s04, with the merged SPEF per corner, passes both modes::

    func  SS worst setup     20.1 ps, tns       0.0 ps, worst hold     16.7 ps
    func  FF worst setup    306.0 ps, tns       0.0 ps, worst hold      5.6 ps
    shift SS worst setup    381.7 ps, tns       0.0 ps, worst hold     16.2 ps
    shift FF worst setup    637.2 ps, tns       0.0 ps, worst hold      5.6 ps

The ports that missed in record f02, worst instance, in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - f02 (run r17)
     - f03 (run r18)
   * - ``hdr_in``, setup at SS
     - -19.2
     - met (func worst +20.1)
   * - ``lfib_update`` ``bc_data``, hold at FF
     - -6.8
     - +19.1
   * - ``lfib_update`` ``bc_table``, hold at FF
     - +7.5
     - +49.1
   * - ``lfib_lane`` ``bc_data`` input, hold at FF
     - +10.5
     - +6.9 (``u_lane1``)
   * - ``lfib_lane`` ``req_fec``, hold at FF
     - +11.6
     - +9.7 (``u_lane1``)
