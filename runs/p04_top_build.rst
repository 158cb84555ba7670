p04: the top on the gated partitions and the designed trunk
===========================================================

Run p04 built the top from synthesis on the partitions of record p02 with
the tree stage of record p03, at 14 threads, and signed it off. A first
start was stopped during its detailed route, because the lane's route fix
then changed the lane's views (clock latency by 0.1 ps, its obstructions
and some arcs by 0.04 ps), and the run was started again on the final
views of both partitions. The flow is that of commit 8cd5b34 with one
addition to the fill stage (hold repair by threshold swaps, which found
nothing to do here). The hold ECO stage of releases 1.0 and 1.1 is gone,
and the ECO adds no clock cell.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / hold FF (ps)
     - Note
   * - tree
     - +81.3 / +5.0
     - 621 hold buffers (1,825 in run c01), 173 cells in the ``clk`` tree
   * - detailed route
     - 3,138 s
     - 5 markers left against the top's own M6 blockages, which fill drops
   * - ECO, before its repair (extracted)
     - +156.6 / -2.5
     - 1,722 cells added or resized, 4,957 nets routed again
   * - fill, on the extracted ECO
     - +127.0 / +8.5
     - no threshold swap needed
   * - final
     - +126.7 / +7.7
     -

Sign-off
--------

``signoff run signoff/lfib_top.toml --record`` gives SIGNOFF PASS with 29
checks, among them the power goal::

    port_skew/func/SS/clk 0.0071307 ns (at most 0.05), u_core_reset_sync/q$_DFF_P_/CLK at 0.3149, mean 0.322; 0 of 1155 port registers over
    port_skew/func/FF/clk 0.00384 ns (at most 0.05), u_header_stage_a/header_out[360]$_DFF_P_/CLK at 0.1952, mean 0.1914; 0 of 1155 port registers over
    slew/func/TT 21.528 ps (at most 60), u_header_stage_b/header_out[464]$_DFF_P_/CLK; 0 of 1470 pins over
    drop/VDD 1.2944 % (at most 2), 9.06 mV at hdr_in_548_port596 (2.7, 117.72)
    SIGNOFF PASS lfib_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (c01, e03)
     - p04
   * - power at TT on the workload (estimate)
     - 305.43 mW
     - 195.99 mW
   * - setup at SS, hold at FF
     - +137.4 / +11.9 ps
     - +126.8 / +8.4 ps
   * - mean ``clk`` latency of the top's registers, SS / TT / FF
     - 524.5 / 392.5 / 313.7 ps
     - 322.0 / 239.1 / 191.4 ps
   * - spread of the top's registers, SS / FF
     - 68.1 / 44.2 ps
     - 13.4 / 7.6 ps
   * - port register skew from the mean, SS / TT / FF
     - 40.3 / 28.7 / 21.2 ps
     - 7.1 / 4.6 / 3.8 ps
   * - cells of the ``clk`` tree, clock power
     - 784, 41 of them leaf buffers of the ECO, 2.39 mW
     - 173, 1.40 mW
   * - top's own cells, cell area
     - 12,034, 1,365.5 um²
     - 10,937, 1,284.5 um²
   * - static drop, VDD / VSS
     - 1.67% / 1.52%
     - 1.29% / 1.14%

Clock balance on the routed top
-------------------------------

``make clock-table`` on the final layout puts the lanes' registers 31.6,
28.2 and 26.9 ps behind the mean of the top's registers at SS, TT and FF,
and the update partition's 4.2, 8.4 and 10.9 ps behind it. The tree stage
had balanced them within 10 ps on its placement estimates. Routing made
the channels' side faster than the estimate (the top's mean fell from 367.5
to 322.0 ps at SS) more than the lanes' pin arms (from 182 to 161 ps),
since the stage estimates every clock wire on M5, while the risers to the
channels' taps and the taps' trees run on M6 and M7 as well. Flat timing
passes with this offset, so no branch delay was changed. The top's own
groups keep the balance of the tree stage: each channel lies within 1.9 ps
of the top's mean at SS and 1.1 ps at TT and FF, and the synchronizer 7.2,
1.3 and 2.4 ps early or late (``make clock-table``, which writes a line per
group since this run). The lanes' outputs
into channel registers gain hold from it, and the channel registers' paths
into the lanes lose it; none of those comes below the 2.4 ps that flat
timing finds inside the lanes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ``func``
     - setup +50.5 ps at SS, hold +2.4 ps at FF (a scan input inside a lane, as in the lane's own sign-off)
   * - flat timing, ``shift``
     - setup +567.9 ps, hold +7.5 ps
   * - ``make check-targets``
     - passes, every level
   * - ``make scan-shift``, ``make four-state``
     - pass, 13 chains
   * - ``make slvt-share``
     - lane 11.4%, update 11.5%, top 0.1%
   * - ``make ir-sum``
     - passes
   * - ``make view-readback`` against release 1.1
     - every pin of the top, lane and update LEF equal; per-group slack differences in the integration notes

Power
-----

.. list-table:: ``make power-breakdown`` on p04 against record p01 (mW, estimates)
   :header-rows: 1

   * - Level, group
     - 1.1
     - 1.2
   * - lane, SRAM views
     - 25.41
     - 4.29
   * - lane, clock network, registers, combinational
     - 1.53, 2.06, 0.99
     - 1.46, 2.07, 0.99
   * - update, SRAM views
     - 25.38
     - 1.92
   * - update, clock network, registers, combinational
     - 0.94, 1.03, 0.10
     - 0.85, 1.03, 0.10
   * - top, clock network, registers, combinational
     - 2.39, 2.84, 10.29
     - 1.40, 2.83, 10.13
   * - block beyond the SRAMs' fixed 142.5 mW
     - 162.93
     - 53.49

The SRAM gates saved 21.12 mW a lane and 23.46 mW at the update partition,
as estimated in record p01 (21.1 and 23.5 mW); the trunk saved 0.99 mW of
the top's clock power and 0.12 mW of hold buffers. Not run on p04: a
``make signoff`` from a clean checkout, the release runs.
