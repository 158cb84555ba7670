c01: every level rebuilt from a fresh clone by ``make signoff``, and compared
=============================================================================

Run c01 built every level from a fresh clone with an empty ``build/`` at
the pinned thread counts (partitions on 6 threads, the top on 14), signed
each level off and ran the own checks, as ``make signoff`` does. Its
results were then compared with the builds and records that the README
named before it (runs s03 and s04 for the partitions, r18, r19 and r21 for
the top) by ``make compare-builds`` and by hand.

How it ran
----------

The clone stood outside the project's parent folder, so the sign-off's
lock check had nothing to compare in the first sign-off runs (N/A).

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - Step
   * - 03:38
     - c5b628e
     - fresh clone, empty ``build/``, ``make signoff`` started
   * - 04:04
     - 7712a0d
     - pulled while the partitions were being routed, before any stage of
       the top had run: the ECO stage's script and the specification only
   * - 04:51
     -
     - both partitions built (3,154 s; the lane's detailed route 2,560 s)
   * - 05:02
     - 9cd2b4b
     - ``make signoff`` stopped during the top's detailed route, when the
       hold ECO stage was added (record r21), and started again in the same
       clone: every partition stage reported its inputs unchanged, and the
       top was built from synthesis
   * - 05:27
     -
     - a link to the lock folder was made beside the clone, so that later
       sign-off runs compare the lock
   * - 06:37
     - 031f155
     - pulled while the top was being routed: the pending list emptied, run
       records and two new scripts; no input of a flow stage changed
   * - 09:11
     - e62ebfb
     - the top's sign-off figures recorded; pulled before the top's release
       run

The top took 13,351 s from synthesis to its views, with other runs beside
it for most of that time: detailed route 5,852 s, ECO 3,566 s and hold ECO
3,322 s, whose detailed routes each make two passes over the whole die.

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on each level, the
partitions while the top was built::

    SIGNOFF PASS lfib_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lfib_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lfib_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run compared the lock; the partitions' runs, made before the
link to the lock folder, did not, and their release runs s07 and s08 did.
The top's figures, with those of its last whole sign-off before (run r19,
on run r18's route with the first leaf ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - c01
     - Cause
   * - verdict
     - FAIL (clocks)
     - PASS, 29 checks
     -
   * - port register skew at SS
     - 50.4 ps
     - 40.3 ps
     - the synchronizer's leaf got its second delay buffer (record r21)
   * - setup at SS
     - +136.6 ps
     - +137.4 ps
     - the hold ECO and its reroute
   * - hold at FF
     - +4.5 ps
     - +11.9 ps
     - the hold ECO repairs on the extracted ECO route (record r21)
   * - power at TT
     - 305.4 mW
     - 305.4 mW
     -
   * - IR drop, VDD and VSS
     - 1.67%, 1.52%
     - 1.67%, 1.52%
     -
   * - placed cells
     - 11,851
     - 12,034
     - 2 more leaf delay buffers and run r21's hold repair: 183 cells
   * - clock skew, latest minus earliest at SS
     - 91.7 ps
     - 68.1 ps
     - the second leaf buffer moved the earliest register
   * - DRC markers judged
     - 0
     - 0
     - the same 160 of 798 windows

The mutant draw caught 29 of 30 and 19 of 20, as in run r19. The RTL
simulation took 3.6 s against 2.0 s, with other runs beside it.

Comparison of the builds
------------------------

``make compare-builds`` set this build against the one that the README
named before (partitions of runs s03 and s04, the top's database of run
r21 and the sign-off report of run r19). Excerpt::

    == lfib_lane
    file   6_final.gds                              identical  0a9696944189 0a9696944189
    file   6_final.v                                identical  c459ff147b24 c459ff147b24
    file   6_final.def                              identical  eb592b194127 eb592b194127
    file   6_final.spef                             identical  14ef591f8c67 14ef591f8c67
    (the lane's LEF and its three Liberty views identical)
    figure rtl_simulation_s                                  2.785          2.569  differs by -0.216
    == lfib_update
    (GDS, netlist, DEF, SPEF, LEF and Liberty views identical)
    figure control_mutants_percent                              85             90  differs by +5
    figure rtl_simulation_s                                  2.887          2.899  differs by +0.012
    == lfib_top
    file   6_final.gds                              differs  6ce43cbcf354 99c7223361b4
    verdict FAIL -> PASS
    figure hold_slack_ns                                  0.004508       0.011864  differs by +0.007356
    figure port_skew_ns                                  0.0504354      0.0403452  differs by -0.0100902
    figure setup_slack_ns                                 0.136577       0.137426  differs by +0.000849

Both partitions came out byte for byte as in runs s03 and s04, and every
figure of their sign-off equals the recorded one except the RTL
simulation's time and the update partition's control mutants, 17 of 20
caught in run s04 against 18 of 20 now: control mutant 107
(``broadcast_enabled`` stuck at 1 in the sequencer) is now caught by
``core_reset``, which since record m03 writes a descriptor in the first
cycles after the shadow clear. The top's
detailed route (``5_3_detail_route.odb``) is byte for byte that of run
r18, and its ECO database (``5_4_eco.odb``) that of run r21, so the top's
differences all come from the hold ECO, which run r21 did not have, and
from the leaf ECO of run r21 against run r19, as the table above gives.

Flat timing and the own checks
------------------------------

``make flat-timing`` on run c01's final netlists and SPEF of every level::

    func  SS worst setup     20.1 ps, tns       0.0 ps, worst hold     24.3 ps, tns       0.0 ps
    func  TT worst setup    239.8 ps, tns       0.0 ps, worst hold     14.3 ps, tns       0.0 ps
    func  FF worst setup    306.5 ps, tns       0.0 ps, worst hold      5.6 ps, tns       0.0 ps
    PASS flat timing func: no negative slack at SS TT FF
    shift SS worst setup    380.3 ps, tns       0.0 ps, worst hold     23.6 ps, tns       0.0 ps
    shift TT worst setup    543.5 ps, tns       0.0 ps, worst hold     14.6 ps, tns       0.0 ps
    shift FF worst setup    635.2 ps, tns       0.0 ps, worst hold      5.6 ps, tns       0.0 ps
    PASS flat timing shift: no negative slack at SS TT FF

Hold at FF has 5.6 ps left in both modes, against 1.3 and 1.8 ps on run
r19 (record f04); setup is within 0.8 ps of run r19's.

``make check-targets`` passed 35 of 35 targets, and ``make ir-sum`` found
2.06% at most summed at the partitions' pins (``u_update``, VDD), as on
run r19. ``make clock-slew`` states that no SDC sets a clock-path slew
limit. ``make clock-table`` gave the balance in the integration notes.
``make scan-shift`` shifted all 18 chains through the final netlists (13
at the top, 2 in the lane, 3 in the update partition), ``make four-state``
passed at every level, and ``make slvt-share`` gave the top 37 SLVT cells
of its 12,034 (0.3%). ``make signoff`` ended with 12 steps passed and none
failed.

Release runs
------------

``signoff run --release`` on the build of run c01: the partitions' runs
(s07, s08) with the clone at commit 9cd2b4b, whose partition inputs and
records are those of commit e62ebfb, and the top's (s09) at commit
e62ebfb, after its figures were recorded::

    SIGNOFF PASS lfib_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lfib_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lfib_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each compared the lock and its figures with ``runs/signoff.csv`` (within
2%).
