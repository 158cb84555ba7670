r14 and r15: M7 pairs on the partitions' center lines
=====================================================

Run r14 put an M7 pair on each partition's center line (review row P1) and
moved the top's M6 blockages to 3 um inside the partitions' side edges
(row P2). Placement and the clock tree came out exactly as in run r13. The
global route did not.

.. list-table::
   :header-rows: 1

   * - Global route
     - M7 pairs centered
     - M6 blockage inset
     - Before repair, setup / hold SS / hold FF (ps)
     - After repair, setup / hold SS / hold FF (ps)
   * - r13
     - no
     - 1 um
     - +128.7 / -50.0 / -54.8
     - +16.8 / +11.1 / +4.1
   * - r14
     - yes
     - 3 um
     - +128.2 / -95.7 / -85.6
     - -353.6 / -122.1 / -79.4
   * - variant B
     - no
     - 3 um
     - +127.8 / -60.2 / -55.7
     - -148.1 / +10.5 / +2.4
   * - r15 (variant A)
     - yes
     - 1 um
     - +128.6 / -50.0 / -54.8
     - -37.7 / +11.1 / +4.9

In run r14 hold repair reported +10.0 ps after only 11 buffers, where run
r13 had needed 1,353, and the legalization that followed moved 4,828 cells
by 20,306 um in all (up to 44 um). The routes that the incremental global
route then gave were congested, and timing on them fell to -353.6 ps. The
cause inside the repair was not found. The two variants were run side by
side on 7 threads each, and r15 continues from variant A, whose single
setup miss (-37.7 ps at SS) is on a header input. The detailed route of
runs r12 and r13 gained 20 to 100 ps of setup over the global route.
