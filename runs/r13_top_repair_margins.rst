r13: port buffers, repair margins and wider M8 and M9 straps
============================================================

Run r13 took the fixes named in run r12: a buffer at every signal port,
repair with 30% of slew and 20% of capacitance in hand, hold repaired 10 ps
past zero on the global routes, M6 blockages 1 um inside the partitions'
side edges, and M8 and M9 straps 2 um wide every 3 um. Its first attempt
stopped in the detailed router (DRT-0305), because the new port loop also
buffered the VSS supply port. The loop now skips supply ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - Hold SS / FF (ps)
   * - r12 global route, after repair
     - +116.1
     - +6.0 / -0.1
   * - r13 global route, before repair
     - +128.7
     - -50.0 / -54.8
   * - r13 global route, after repair
     - +16.8
     - +11.1 / +4.1

Placement buffered 892 nets for slew (2,292 buffers). The setup left after
repair lies on the header inputs, whose 450 ps input budget now also carries
a port buffer and the hold buffers that the minimum input delay of 0 calls
for. Routing should give back 20 to 45 ps.

The detailed router went from 2,914 violations after its first pass to 37
after pass 20 and 25 after pass 29, when the run was stopped. Of the 25, 23
were M6 markers 1 um inside the side edges of ``u_lane0``, ``u_lane2`` and
``u_update``, beside the pin columns, where the blockage now began. Moving
the blockage had moved the markers with it.

::

    violation type: Short
        srcs: obstruction: ... net:lane_bc_data\[217\]
        bbox = (80.5360, 52.7360) - (80.6190, 52.7680) on Layer M6

A review of the changed grid, bumps, port buffers and blockages (rows P1 to
P4 of the design review) found that the IR drop of run r12 lay mostly in
the partitions' M6 pins, not in M8 and M9. Sign-off feeds a partition's
current into its M6 pins at the partition's center line, and the nearest M7
strap was up to 5.4 um away along a 0.288 um pin. A model of the r13 grid
gave about 5% again, so the run was not finished.

Run r14 puts an M7 pair on each partition's center line and moves the M6
blockage 3 um inside the side edges, leaving that strip to the partitions'
own M6 shapes in their views.
