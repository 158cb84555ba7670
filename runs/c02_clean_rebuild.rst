c02: release 1.2 rebuilt from a fresh clone by ``make signoff``
================================================================

Run c02 built every level of the release 1.2 sources from a fresh clone
with an empty ``build/`` at the pinned thread counts (partitions on 6
threads, the top on 14), signed each level off with ``signoff run
--record`` and ran the own checks, as ``make signoff`` does. The clone stood
beside the project, so every sign-off run compared the lock. Its results
were then compared with the candidate build of runs p02 and p04.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - Step
   * - 00:29
     - de372b3
     - fresh clone, empty ``build/``, ``make signoff`` started
   * - 00:39
     - e8f31b3
     - pulled while the partitions were being built: the vector generator
       and the vectors (record m04)
   * - 01:26
     - 6ea70e5
     - pulled: the extra bench ``tests/shadow`` and record m04
   * - 01:44
     - fd3b97e
     - pulled: the proof of mutant 28 (``make mutant-proofs``), before any
       stage of the top had run
   * - 02:12
     -
     - both partitions built (4,965 s), their sign-off runs started beside
       the top's build
   * - 03:30
     -
     - the partitions' release runs (s19, s20) started beside the top's
       ECO stage
   * - 03:57
     -
     - the top built (7,648 s, with the partitions' sign-off and release
       runs beside it for part of that time), its sign-off run started
   * - 04:18
     -
     - the top's sign-off run passed (1,189 s); the own checks ran, and the
       top's release run (s21) started beside them
   * - 04:38
     -
     - ``make signoff`` ended: 15 steps passed, 0 failed

No input of a flow stage differs between de372b3 and fd3b97e: ``git diff
de372b3 fd3b97e`` touches the vectors, their generator, the extra bench,
the formal proofs, ``mk/formal.mk``, the update partition's sign-off
configuration (a comment), records and the README.

Same layouts as the candidate
-----------------------------

Every level's final netlist (``6_final.v``), final DEF (``6_final.def``),
LEF view, SS Liberty view and, at the top, the SS clock latency view are
byte for byte those of the candidate build (runs p02 and p04).
``make compare-builds BEFORE=<the candidate's project root>`` compares
the GDS, netlist, DEF, SPEF and views of each level without their dates,
and every sign-off figure::

    == lfib_lane
    file   6_final.gds                              identical  6d7520c87bda 6d7520c87bda
    file   6_final.v                                identical  747589e0f653 747589e0f653
    file   6_final.def                              identical  c7b05137df2a c7b05137df2a
    verdict PASS -> PASS
    figure rtl_simulation_s                                   3.44          4.063  differs by +0.623
    == lfib_update
    file   6_final.gds                              identical  af4e41f7f2d0 af4e41f7f2d0
    verdict PASS -> PASS
    figure mutants_percent                                 86.6667        96.6667  differs by +10
    figure rtl_simulation_s                                  3.107          3.997  differs by +0.89
    == lfib_top
    file   6_final.gds                              identical  c0f1aff349df c0f1aff349df
    figure port_skew_ns                                 0.00713073     0.00713073  equal
    figure power_mw                                        195.993        195.993  equal
    4 files or figures differ

Every file of every level is identical (excerpt above), and 282 figures are
equal. The figures that differ are the bench's wall time at each level and
the update partition's mutant score, which the vectors and the extra bench
of record m04 raised from 26 to 29 of 30. The layout pictures equal the
candidate's (``c02_lfib_lane.png``, ``c02_lfib_update.png``; the top's is
``p04_lfib_top.png``, and ``doc/images`` now holds these three).

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on each level, the
partitions while the top was built::

    SIGNOFF PASS lfib_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lfib_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lfib_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each run compared the lock (``PASS lock, 3 of 3 items``). The recorded
figures equal those of runs p02 and p04, so ``runs/signoff.csv`` did not
change.

Own checks
----------

All passed, with the figures of run p04:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-targets``
     - 35 passed, 0 failed
   * - ``make flat-timing``
     - func: setup +50.5 ps at SS, hold +2.4 ps at FF; shift: +567.9 ps and
       +7.5 ps
   * - ``make ir-sum``
     - top grid 1.29% at worst; summed at the partitions' pins 1.36% at
       worst (VDD at ``u_lane0``), limit 3% (estimates)
   * - ``make scan-shift``
     - 13 chains at the top, every chain shifts (12,707 scan flops)
   * - ``make four-state``, ``make clock-slew``, ``make gate-enables``
     - pass
   * - ``make slvt-share``
     - lane 11.4%, update 11.5%, top 0.1% (limit 35%)
   * - ``make clock-table``
     - top's registers 322.0 ps mean at SS, 13.4 ps from earliest to
       latest; lanes +30.0 to +31.6 ps and the update partition +4.2 ps from
       that mean at SS; every line equal to run p04's at SS, TT and FF
   * - ``make power-breakdown``
     - 195.99 mW at the top on the workload at TT (estimate), every table
       equal to run p04's but the file paths

Release runs
------------

``signoff run --release`` on this build, with the vectors and extra bench
of commit fd3b97e:

- s19, ``lfib_lane``: SIGNOFF PASS, 29 checks, lock and record compared.
- s20, ``lfib_update``: SIGNOFF PASS, 29 checks, lock and record compared;
  mutants 27 of 30 and 18 of 20 with the testbench alone (the survivors of
  record m04).
- s21, ``lfib_top``: SIGNOFF PASS, 30 checks, lock and record compared.

The top's release run ran beside the own checks (04:18 to 04:44), the
partitions' beside the top's ECO stage.
