r17: the top on revised partitions, with margin feeds, an ECO stage and swaps
==============================================================================

Run r17 rebuilt the top from synthesis on 14 threads throughout, as ``make
signoff`` runs it, on the partitions of runs s03 and s04 (minimum budgets
revised once from record f01). It changed four things against run r15.

* The tree places each partition's registers by their mean clock latency,
  which the partition flow now writes beside its views, with no clock
  lead. At FF the registers of every partition land within 5.7 ps of the
  mean of the top's registers (325.7 ps), where the views' tree paths had
  put the update partition's 36 ps early.
* The grid's margin feeds (specification, section Power grid): 132 M7
  extensions of the partitions' straps, 66 vias to M8 and 473 via stacks
  to the rails. Run r16 had stacks on every other rail of both nets beside
  the west pins. They took half of the M6 tracks that the header wires
  enter on, and the global routes overflowed in 40 gcells at the west edge
  of ``u_update``, where setup fell to -383.5 ps, so r16 was stopped.
* The global route stage repairs setup once more after the hold buffers
  are legalized. Setup went from -95.0 ps back to +27.9 ps. Two header
  inputs then missed hold by up to 66.4 ps at SS, which the ECO mended.
* The ECO stage and the swaps of the fill stage, below.

.. image:: r17_lfib_top.png
   :alt: lfib_top after run r17, M3 to M7

The detailed route took 75 minutes and left 14 markers, all M6 shorts and
spacing against the top's own blockage 1 um inside a partition's side
edge, which the fill stage drops.

The ECO stage extracted the routed top and found::

    SS setup wns -37.1 tns -112.0, hold wns -39.6 tns -53.3
    FF setup wns 221.8 tns 0.0, hold wns -24.5 tns -35.1

Repair on the extracted wires mended 55 slew violations (14 cells resized,
36 buffers), 3 setup endpoints (3 threshold voltage swaps) and 64 hold
endpoints (72 buffers) to +12.8 ps of setup and +10.0 ps of hold. The 228
new and changed cells were legalized, up to 75.5 um away, the wires of
877 nets were removed, and the detailed route ran its 20 passes in 45
minutes. It left 16 markers against the same blockages, and no net
without wires.

Extracted again in the fill stage, the ECO's own routes had moved two
header inputs past their setup (``hdr_in[46]`` -58.2 ps, where a hold
buffer drove 45.9 fF at 382 ps of slew). Nine threshold voltage swaps
chosen by repair and 28 SL twins for the drivers of pins over the slew
limit, all without new wires, gave the final stage's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - global route, after repair
     - +27.9
     - -41.4
   * - ECO, extracted before repair
     - -37.1
     - -24.5
   * - fill stage, extracted before swaps
     - -58.2
     - +6.9
   * - final, extracted
     - +23.0
     - +5.4

Sign-off (``signoff`` 1.6d, every check, both modes, with ``--record``)
gave setup +12.1 ps at SS and hold +6.9 ps at FF, IR drop 1.68% on VDD (at
``u_update``'s pins) and 1.53% on VSS, DRC clean on the 160 of 798 windows
that it samples, and LVS, routing and grid passed. The pending rows for
slack and IR, which no longer failed, failed that run, and were removed.
One check is still open:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Figure
     - Cause
   * - electrical
     - 17 pins over the 320 ps slew limit at SS (8 at TT, 6 at FF), worst
       471.2 ps at ``u_header_stage_a/header_out[73]`` D and 429.9 ps at
       ``u_broadcast_stage1/bc_addr_out[7]`` D
     - header and broadcast wires that cross ``u_update`` and ``u_lane0``,
       where no repeater can stand. The ECO's buffers for them were
       legalized into the channels, up to 75 um from where repair put
       them, and its reroute moved the wires. The SL twins of the fill
       stage took the count from about 30 to 17.

With the pending list brought up to this one, a second whole run gave::

    SIGNOFF OPEN lfib_top (not signed off): 29 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults

The summed IR drop at the partitions' pins is 2.06% at most (``make
ir-sum``), scan shifts through all 13 chains of the final netlist, and the
SLVT share of the top's own cells is 1.2%. The ECO test run on the
database of run r15, stopped in its route, had shown the same pattern: 48
slew violations mended on the extracted wires and about 1,800 router
markers after the first pass, as many as a full route.
