r12: the top's first detailed route and sign-off run
===================================================

Run r12 finished the top's detailed route from the global route of run r11
and took the top through fill, extraction and GDS. It was the first whole
sign-off run of the top (``signoff`` 1.6d, every check, both modes).

.. image:: r12_lfib_top.png
   :alt: lfib_top after run r12, M3 to M7

The detailed router wrote a violation report after every pass. It fell from
2,775 violations after the first pass to 256 after pass 19, to 20 after
pass 20, and to 13 after pass 27. It ended with 3 after 64 passes, in 61
minutes on 14 threads (run r11 had stopped in its second pass on 8
threads). The three that were left are broadcast wires (``lane_bc_data``
bits 222, 254 and 153) that climb from M6 to M7 beside the pin column at a
lane's west edge. Each via's M6 landing stood 0.44 to 0.64 um inside the
lane, where the lane's own view has no M6 but the top's M6 blockage began
0.5 um in.

::

    violation type: Short
        srcs: obstruction: ... net:lane_bc_data\[254\]
        bbox = (80.0360, 126.8480) - (80.1710, 126.8800) on Layer M6

Sign-off passed lock, design, bench, coverage, mutants, gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, antenna (N/A, no rules),
power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels
and goals. It failed these:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Figure
     - Cause
   * - electrical
     - 404 pins over the 320 ps slew limit at SS, worst 446.7 ps
       (``u_header_stage_b/hdr_out_230_port722/A``)
     - placement estimates left these nets just under the limit, and the
       routed wires carry about 40% more capacitance (27.4 fF against about
       19 fF on this net of 110 um, mostly M6)
   * - electrical
     - 1,726 ports meet a partition pin with no buffer between
     - ports that face a partition pin were left unbuffered, on the view
       that the partition's own port buffer serves them; sign-off sees the
       partition as a cell
   * - slack
     - hold -12.2 ps at FF (33 endpoints), -10.5 ps at SS (4)
     - the worst, ``scan_in[11]`` into ``u_core_reset_sync``, is captured by
       a leaf 165 um from the buffer that drives it, across the update
       partition, whose routed wire is 75 ps long at FF
   * - clocks
     - port skew 50.7 ps at SS against 50 ps (9 of 1,155 port registers)
     - the same late leaves
   * - routing
     - 3 markers, described above
     - the top's M6 blockage 0.5 um inside the lanes
   * - ir
     - 6.95% on VDD and 5.90% on VSS, against 2.0%
     - M8 and M9 have 0.4 ohm a square in sign-off, and the straps were
       1.6 um wide every 20 um. Up to 18 mA leaves each bump along one M9
       strap, so most of the drop lies in the M9 and M8 straps next to the
       bumps
   * - record
     - no top row yet
     - first whole run

The flow's own extraction gave +93.5 ps of setup at SS, and hold misses of
-10.5 ps at SS and -20.2 ps at FF over 45 endpoints, which agrees with
sign-off. Total power was 307 mW, of which the five partitions take 288 mW
at their own runs' figures (estimates, since they rest on the typical-only
SRAM views).

``make flat-timing`` timed the whole hierarchy on the r12 layouts, after
two fixes to its script. This OpenSTA keeps only the SPEF that ``read_spef``
read last, so the script now merges the top's SPEF and one copy of a
partition's SPEF for each instance into one flat SPEF (a first run without
the merge saw no wire at all and reported -266.8 ps of hold). It also gives
the clock crossings inside ``u_update`` the exceptions of that partition's
own constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +20.1 / +228.4 / +307.3
     - -10.5 / -22.9 / -37.4
   * - shift
     - +387.9 / +562.2 / +660.5
     - -10.5 / -23.2 / -37.2

The worst setup path is the lanes' own (``index_r4``, +20.1 ps, as in run
s01). The hold misses lie at the top's registers, as in the top's own run,
and at partition ports: the lanes' request inputs (-16.2 ps,
``u_lane1``), ``bc_credit`` (-13.0 ps, ``u_lane2``) and the update
partition's broadcast outputs (-18.6 ps).

Run r13 takes these fixes. Every signal port but ``clk`` gets a buffer.
Repair keeps 30% of slew and 20% of capacitance in hand at placement, after
the clock tree and on the global routes. Hold is repaired 10 ps past zero on
the global routes. The top's M6 blockages stand 1 um inside the partitions'
west and east edges. M8 and M9 straps are 2 um wide and 1 um apart (the
deck's widest and closest), a VDD and VSS pair every 6 um, and each bump
feeds the two or three straps of its rail under its pad.
