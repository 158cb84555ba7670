r15: the top routed with centered M7 pairs, and its sign-off run
================================================================

Run r15 continued from variant A of record r14 (M7 pairs on the
partitions' center lines, M6 blockages 1 um inside the side edges). Its
stages up to the global route ran on 7 threads and the detailed route on
14. The detailed router fell from 2,084 violations after its first pass to
48 after pass 4 and 17 at the end, in 77 minutes. All 17 were M6 markers
against the top's own blockage 1 um inside a side edge, beside a pin
column (7 at ``u_lane0`` west, 4 at ``u_lane2`` west, 3 at ``u_update``
east, 3 at ``u_lane2`` east). The fill stage now drops the blockages from
the final database, and sign-off's routing check, which judges the wires
against the partitions' own shapes, then found nothing.

.. image:: r15_lfib_top.png
   :alt: lfib_top after run r15, M3 to M7

Sign-off (``signoff`` 1.6d, every check, both modes, with ``--record``)
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, corners,
parasitics, clocks, sdc, constrained and exceptions. These missed:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -76.4 ps at SS on one endpoint (``hdr_in[109]`` into
       ``u_header_stage_a``), hold -1.1 ps at FF on 3 endpoints (scan
       paths in ``u_header_stage_b``), in both modes
     - the header inputs carry a port buffer and hold buffers within their
       450 ps budget, and this one is routed long; the global route had
       left -37.7 ps there
   * - electrical
     - 31 pins over the 320 ps slew limit at SS, worst 488.4 ps at
       ``u_broadcast_stage1/bc_data_out[17]`` D, 8 at TT, 7 at FF
     - the broadcast wires that cross ``u_lane0`` in the band from stage 0
       to stage 1, driven by one INVx2 each with the lane's pin on the way
   * - ir
     - 2.10% on VDD and 2.36% on VSS, against 2.0%, worst in the south
       margin (``clkbuf_0_clk`` at 205.6, 3.0 um)
     - the partitions' M7 grids reach the die's north and south edges, so
       the core grid's M7 leaves the margins under and over the partitions,
       which only M8 and M9 then feed. At the partitions' pins the drop is
       1.68% at most (``u_update``), against 6.95% in run r12

With the pending list brought up to these three, a second whole run gave::

    SIGNOFF OPEN lfib_top (not signed off): 27 passed; open: ir, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults

The drc check judged 160 of the die's 798 windows, as sign-off samples
them, and found nothing beyond the 15 rules that stock blocks break too.
The flow's own extraction agreed: -67.1 ps of setup and -1.7 ps of hold at
FF. The next steps are an ECO on this routed database for the one setup
path, the three hold misses and the 31 slew pins, and the core grid's M7
restored in the north and south margins.
