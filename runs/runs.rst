====
Runs
====

Every run that decided something, in order. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 30 ps setup and 8 ps hold
uncertainty, 10% on the SRAMs, and the stage's own parasitics (placement
estimates before routing). Hold before the clock tree is with ideal clocks.
Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 10 22 12 9 9 8 8 6 20

   * - Run
     - Level
     - What changed
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - lfib_lane
     - first synthesis, write buffer 8 entries
     - detailed placement
     - +164.1
     - 0
     - -7.9
     - not run
     - not run
     - 8,156 cells, 69.6 x 173.1 um, 53.9%
   * - r02
     - lfib_lane
     - write buffer 16 entries
     - detailed placement
     - +53.9 (shift +6653)
     - 0
     - +18.4
     - not run
     - not run
     - 10,815 cells, 74.3 x 173.1 um, 53.8%
   * - r03
     - lfib_update
     - first synthesis
     - detailed placement
     - -78.4 (shift -2078.4)
     - -78.4
     - +41.1
     - not run
     - not run
     - 5,827 cells, 63.5 x 173.1 um, 53.8%
   * - r04
     - lfib_top
     - first synthesis, partitions as placed abstracts
     - detailed placement
     - -44.7 (shift -2044.7)
     - -44.7
     - +41.8
     - not run
     - not run
     - 2,956 own cells, 416.8 x 181.2 um
   * - r05
     - lfib_update
     - hresetn registered in hclk before its synchronizer
     - detailed placement
     - +157.0 (shift +774.5)
     - 0
     - +41.0
     - not run
     - not run
     - 63.5 x 173.1 um, 53.8%
   * - r06
     - lfib_top
     - update view after the hresetn register
     - detailed placement
     - +110.1 (shift +904.6)
     - 0
     - +41.8
     - not run
     - not run
     - 416.8 x 181.2 um
   * - r07
     - lfib_lane
     - clock tree and routing
     - detailed route
     - -24.8
     - -214.8
     - +5.9
     - 0
     - 0
     - 13,942 cells, 2,241 um²
   * - r08
     - lfib_lane
     - Vt swaps on extracted parasitics, extraction in its own session
     - final, GDS
     - +20.1
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 13,942 cells, 2,241 um²
   * - r09
     - lfib_update
     - SRAM clocks kept on their own clock's tree, hold margin 15 ps
     - final, GDS
     - +219.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 6,459 cells, 889 um²
   * - r10
     - lfib_top
     - clock tree balanced at FF against the routed partition views
     - global route
     - -112.0
     - -5,123.6
     - -114.4 (FF)
     - 2,987
     - not run
     - 64,085 um² of cells and macros
   * - r11
     - lfib_top
     - partitions seen as covers by the global router
     - detailed route, second pass
     - +116.1
     - 0
     - +6.0 / -0.1 (FF)
     - 0
     - 1,283 (unfinished)
     - 64,110 um² of cells and macros
   * - r12
     - lfib_top
     - detailed route of r11 finished, fill, GDS, first whole sign-off run
     - sign-off
     - +89.9
     - 0
     - -10.5 (SS) / -12.2 (FF)
     - 0
     - 3
     - SIGNOFF FAIL: slew, port buffers, hold, port skew, 3 router markers, IR 6.95% (record r12)
   * - r13
     - lfib_top
     - port buffers, repair margins, 2 um M8 and M9 straps, M6 blockage 1 um in
     - detailed route, pass 29 (stopped)
     - +16.8 (global route)
     - 0
     - +11.1 / +4.1 (FF)
     - 0
     - 25 (unfinished)
     - stopped for the M7 fix of review row P1 (record r13)
   * - r14
     - lfib_top
     - M7 pairs on the partitions' center lines, M6 blockage 3 um in
     - global route
     - -353.6
     - -1,676.3
     - -122.1 (SS) / -79.4 (FF)
     - 0
     -
     - stopped, repair at global route failed (record r14)
   * - r15
     - lfib_top
     - M7 pairs on the partitions' center lines, M6 blockage 1 um in, blockages dropped at fill
     - sign-off
     - -76.4
     - -76.4
     - -1.1 (FF, 3 endpoints)
     - 0
     - 0 (17 router markers against the dropped blockages)
     - SIGNOFF OPEN, 27 checks passed; slack, electrical and ir open (records r14, r15)
   * - f01
     - all
     - flat timing across the levels on run r15
     - flat timing
     - -74.0
     - -74.0
     - -24.3 (FF)
     -
     -
     - port budgets and flat slack (record f01)
   * - r16
     - lfib_top
     - margin feeds with stacks on every other rail in the west and east margins, tree balanced on the partitions' register latency, no clock lead, ECO stage
     - global route
     - -383.5
     - -3,335.7
     - -95.9 (SS)
     - 40 gcells beside ``u_update``
     - not run
     - stopped: the stacks beside the west pins took half of the M6 tracks there, and the header wires overflowed (record r17)
   * - r17
     - lfib_top
     - as r16 with stacks beside the side pins on every fourth VDD rail only, 14 threads throughout, ECO stage and threshold voltage swaps
     - sign-off
     - +23.0
     - 0
     - +5.4 (FF)
     - 0
     - 0 (16 router markers against the dropped blockages)
     - SIGNOFF OPEN, 29 checks passed; electrical open (17 slew pins), slack and ir pass (record r17)
   * - f02
     - all
     - flat timing across the levels on run r17, after the one budget revision
     - flat timing
     - -19.2
     - -39.2
     - -6.8 (FF)
     -
     -
     - port budgets and flat slack before and after (record f02)
   * - r18
     - lfib_top
     - designed repeaters at every partition crossing, hold delay behind the crossing drivers, tree balanced at SS and FF with two kinds of delay buffer, 24 ps hold margin toward partition outputs; four starts stopped before global route on faults that the stages' checks and the review found
     - sign-off
     - +141.1
     - 0
     - +8.7 (FF)
     - 0
     - 0 (2 router markers against the dropped blockages)
     - SIGNOFF FAIL, 28 checks passed; clocks failed (port register skew 68.6 ps at SS), electrical passes (worst crossing slew 174.4 ps) (record r18)
   * - f03
     - all
     - flat timing across the levels on run r18
     - flat timing
     - +20.1
     - 0
     - +5.6 (FF)
     -
     -
     - PASS in func and shift (record r18)
   * - r19
     - lfib_top
     - run r18's detailed route through an ECO stage that delays the top's clock leaves over 30 ps early at SS; two attempts stopped on the ECO's 10 um legalization check
     - sign-off
     - +129.3
     - 0
     - +4.5 (FF, sign-off)
     - 0
     - 0 (2 router markers against the dropped blockages)
     - SIGNOFF FAIL; clocks failed (port register skew 50.4 ps at SS on ``u_core_reset_sync``), slack passes (record r19)
   * - f04
     - all
     - flat timing across the levels on run r19
     - flat timing
     - +20.1
     - 0
     - +1.3 (FF)
     -
     -
     - PASS in func and shift (record r19)
   * - r20
     - lfib_top
     - ECO of run r19 with a delayed leaf allowed 10 ps late at FF and hold repaired 5 ps further
     - ECO
     -
     -
     -
     - 0
     - 2 router markers
     - stopped by the ECO's check: one net (``net8524``) without wires after the reroute (record r19)
   * - r21
     - lfib_top
     - ECO of run r20 with the leaf buffers inserted once the incremental global route has started, and a check that every net to be routed again has guides
     - ECO, sign-off of slack and clocks
     - +137.4
     - 0
     - -9.7 (FF, sign-off)
     - 0
     - 2 router markers
     - port register skew 40.4 ps at SS, clocks pass; hold misses at 2 endpoints into the reset synchronizer (record r21)
   * - c01
     - all
     - ``make signoff`` from a fresh clone: every level rebuilt on the pinned thread counts, with the hold ECO stage, ``signoff run --record`` on each level, flat timing and the own checks
     - sign-off
     - +137.4 (top)
     - 0
     - +11.9 (FF, top); flat +5.6 (FF)
     - 0
     - 0 (2 router markers against the dropped blockages)
     - SIGNOFF PASS at every level (27, 27 and 29 checks); partitions byte for byte as s03 and s04 (record c01)
   * - s01
     - lfib_lane
     - whole sign-off run with --record
     - sign-off
     - +20.1
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
   * - s02
     - lfib_update
     - whole sign-off run after the record row
     - sign-off
     - +219.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 28 checks
   * - s03
     - lfib_lane
     - minimum budgets revised once from record f01, whole flow on 6 threads, whole sign-off run with --record
     - sign-off
     - +20.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
   * - s04
     - lfib_update
     - minimum budgets revised once from record f01 (met as before), whole sign-off run with --record
     - sign-off
     - +219.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
   * - s05
     - lfib_lane
     - release run (``--release``) on the database of run s03, with the corrected limits
     - sign-off
     - +20.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks
   * - s06
     - lfib_update
     - release run (``--release``) on the database of run s04, with the corrected limits
     - sign-off
     - +219.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks
   * - s07
     - lfib_lane
     - release run (``--release``) on the database of run c01, byte for byte that of run s03
     - sign-off
     - +20.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock compared (record c01)
   * - s08
     - lfib_update
     - release run (``--release``) on the database of run c01, byte for byte that of run s04
     - sign-off
     - +219.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock compared (record c01)
   * - s09
     - lfib_top
     - release run (``--release``) on the database of run c01, at commit e62ebfb
     - sign-off
     - +137.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared (record c01)
   * - m01
     - lfib_top
     - first mutant draw on the passing bench
     - sign-off mutants
     - 26 of 30 and 17 of 20 caught
     -
     -
     -
     -
     - survivors 23, 25, 26, 29, 92, 101, 107
   * - m02
     - lfib_top
     - bench tests for survivors 23, 29, 92, 107
     - sign-off mutants
     - 28 of 30 and 19 of 20 caught
     -
     -
     -
     -
     - survivors 25, 26, 101
   * - e01
     - lfib_lane
     - ECO 1 on the routed lane of release 1.0, with a full incremental detailed route (record e01)
     - ECO, sign-off layout checks
     - +19.6
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 7 cells added; 183 nets rerouted, 155 of them untouched by the change; equivalence undecided on a full resynthesis
   * - e02
     - lfib_lane
     - the other nets held as special wiring during the route (record e02)
     - ECO, sign-off layout checks
     - +20.1
     - 0
     - +4.0 (FF)
     - 0
     - 6 corner-spacing markers
     - 28 nets rerouted; core area narrowed by the DEF read-back
   * - e03
     - lfib_lane, lfib_top
     - the other nets held as obstructions, core area set again; ``make eco1`` on the build of run c01 (record e03)
     - sign-off, flat timing, own checks
     - +20.1 (top +137.4)
     - 0
     - +3.0 (top +11.9) (FF)
     - 0
     - 0
     - 7 cells added, none moved, 28 nets rerouted; the top unchanged
   * - s10
     - lfib_lane-eco1
     - sign-off with ``--record`` on the layout of run e03, with the netlist for equivalence declaring its wires first
     - sign-off
     - +20.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks (record e03)
   * - s11
     - lfib_top-eco1
     - sign-off with ``--record`` on the top of run e03
     - sign-off
     - +137.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks (record e03)
   * - s12
     - lfib_lane-eco1
     - release run (``--release``) on the layout of run e03, at commit 1e36ab9
     - sign-off
     - +20.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
   * - s13
     - lfib_update
     - release run (``--release``) for release 1.1, on the database of release 1.0
     - sign-off
     - +219.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock and record compared
   * - s14
     - lfib_top-eco1
     - release run (``--release``) on the top of run e03, at commit 1e36ab9
     - sign-off
     - +137.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, lock and record compared
   * - p01
     - all levels
     - power breakdown of release 1.1 (layouts of runs e03 and c01) by level, group, unit, threshold voltage and clock, before the changes for power
     - sign-off power
     -
     -
     -
     -
     -
     - 305.43 mW, of it 142.5 mW fixed SRAM power, 127.0 mW the SRAMs' views and 35.9 mW cells (estimates)
   * - p02
     - lfib_lane, lfib_update
     - SRAM clock gates; tree stage trials a to c (key register's gate dropped, gate hung ahead of the leaf); hold repair by threshold swap; route fix of the lane's one router marker
     - sign-off
     - +49.8 (lane), +148.1 (update)
     - 0
     - +1.8 (lane), -1.0 then +3.3 in the flow (update)
     - 0
     - 1 marker (lane)
     - lane 37.31 mW, update 32.41 mW (estimates); update mutants 25 of 30 before the extra bench
   * - p03
     - lfib_top
     - designed clock trunk, trials t1 to t4 on the placed top of run c01
     - tree stage
     - +81.3
     - 0
     - +5.0 (FF)
     -
     -
     - top's registers 361.3 to 372.5 ps at SS, 173 clock cells against 784
   * - p04
     - lfib_top
     - the top on the partitions of p02 with the designed trunk; no hold ECO stage
     - sign-off
     - +126.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, recorded; 195.99 mW (estimate); port register skew 7.1 ps at SS; flat timing met in both modes
   * - s15
     - lfib_lane
     - release run (``--release``) on the candidate of run p02, before a clean rebuild
     - sign-off
     - +50.5
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock and record compared
   * - s16
     - lfib_update
     - release run (``--release``) on the candidate of run p02, before a clean rebuild, run twice, the second time with the mutant check listed pending, which a release does not allow and ordinary runs refuse while the check passes
     - sign-off
     - +148.1
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - SIGNOFF FAIL on mutants both times: 25 of 30 with the testbench alone, the extra bench not counted at a release; 28 checks passed
   * - s17
     - lfib_top
     - release run (``--release``) on the candidate of run p04, before a clean rebuild
     - sign-off
     - +126.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
   * - s18
     - lfib_update
     - release run (``--release``) on the candidate of run p02, with the vectors' scrub window of record m04 (commit e8f31b3), before a clean rebuild
     - sign-off
     - +148.1
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock and record compared; mutants 27 of 30 and 18 of 20 with the testbench alone
   * - c02
     - all
     - ``make signoff`` from a fresh clone of the release 1.2 sources (de372b3, pulled to fd3b97e before the top's stages; no flow input changed), on the pinned thread counts
     - sign-off
     - +50.5 (lane), +148.1 (update), +126.8 (top)
     - 0
     - +1.7, +3.3, +8.4 (FF); flat +2.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS at every level (28, 28 and 29 checks, lock compared); every level's netlist, DEF and views byte for byte as p02 and p04 (record c02)
   * - s19
     - lfib_lane
     - release run (``--release``) on the build of run c02, at commit fd3b97e
     - sign-off
     - +50.5
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock and record compared
   * - s20
     - lfib_update
     - release run (``--release``) on the build of run c02, at commit fd3b97e
     - sign-off
     - +148.1
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock and record compared; mutants 27 of 30 and 18 of 20 with the testbench alone
   * - s21
     - lfib_top
     - release run (``--release``) on the build of run c02, at commit fd3b97e
     - sign-off
     - +126.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared

