======================
Kowloon-LFIB ECO 1
======================

Change
======

Label 3 is the implicit null label (MPLS Label Stack Encoding, RFC 3032,
section 2.1). A downstream
router advertises it, but it is never carried in a label stack, so a
lookup never pushes it. From release 1.1, a member whose push flag
(``flags[0]``) is set and whose tunnel label is 3 pushes nothing. Its
lookup returns ``res_push`` 0 and checks the swap label against the next
hop's range, exactly as a member without the push flag does.
``res_push_label`` still carries the tunnel label. Exceptions and their
order, latency, throughput, ports, table formats and the update partition
are unchanged.

The change was requested for release 1.1 and is made as an ECO on the
routed layouts of release 1.0, which stays as it is and keeps building.

Since release 1.1 the project's sources carry the change, so a build of
the current sources makes it by synthesis. The ECO's stages, its
configurations ``lfib_lane-eco1`` and ``lfib_top-eco1`` and ``make eco1``,
which this document describes, are those of commit 1e36ab9, the commit of
release 1.1; the patches stay in ``eco/eco1`` as the record of the change
against release 1.0.

Logic
=====

The change lies in the lane, in the select from R7 to R8. A 20-bit
compare of ``tunnel_label_r7`` with 3 clears the push flag that selects
``label_r8`` and loads ``push_r8``. No register or port is added, and the
scan chains are unchanged.

.. list-table:: Registers whose next state changes
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``label_r8``
     - ``push_r7 ? tunnel_label_r7 : swap_label_r7``
     - ``(push_r7 & tunnel_label_r7 != 3) ? tunnel_label_r7 : swap_label_r7``
   * - ``push_r8``
     - ``push_r7``
     - ``push_r7 & tunnel_label_r7 != 3``

The compare reads the member word after SEC-DED correction, so a corrected
single-bit error in the tunnel label or the push flag gives the result of
the corrected word. Rows E1 to E12 of the Kowloon-LFIB Design Review work
the cases through the change.

Sources
=======

The released RTL, reference model, vector generator, testbench, vectors
and documents are not edited. ``eco/eco1/`` holds the change as patches
(RTL, model and vector generator, testbench, and the text of the
Kowloon-LFIB Specification and Interface), which ``make eco1-sources``
applies to a copy in ``build/eco1/src``, where it also writes the vectors.
The configurations ``designs/lfib_lane_eco1.json`` and
``designs/lfib_top_eco1.json`` name that copy.

Layout ECO
==========

The lane's ECO starts from the routed database of release 1.0
(``build/flow/lfib_lane/6_final.odb``) and rebuilds nothing of it. It runs
in three sessions (``make eco1-lfib_lane-5_4_fill``).

1. ``flow/eco1/lane_eco.tcl`` finds the registers by name, the inputs in
   the D cones of ``label_r8`` and ``push_r8`` that read ``push_r7`` or a
   buffered copy of it, and the registers' outputs that the compare
   reads. It removes the fillers, adds the gates, moves those inputs to
   the new select, places each new cell at the mean of the pins that it
   connects to, and legalizes the new cells with every other cell locked.
   The session stops, naming the object, when a new cell lands more than
   10 um from that place or a cell of the start moves. It destroys the
   wires of the new and changed nets and routes them globally.
2. ``flow/eco1/lane_route.py`` reads that database as DEF in a scratch
   session, makes every other net special with its wires replaced by
   routing obstructions of exactly their shapes, and routes the new and
   changed nets in detail. The router can then neither move nor rip up a
   wire of the start. Their wiring is spliced into the DEF of the ECO's
   database. A full detailed route on the lane had rerouted 155 nets that
   the change did not touch (run e01), and special wiring in place of the
   obstructions left corner-to-corner spacing markers that the router
   does not check against it (run e02).
3. ``flow/eco1/lane_fill.tcl`` reads the spliced DEF, stops when a net
   that had wires at the start has none, and fills the rows again as the
   released fill stage does.

The released final, stream, timing and view steps then run on the ECO's
database unchanged. They write the GDS, netlist, SPEF, LEF, the three
Liberty views and the clock latency views, each view in a session of its
own.

Fillers stand in the free sites where the new cells go. They are all
removed before the new cells are placed and put back after the route.
Filler names follow their sites, so a site that the change left alone gets
the same filler. Sign-off's frozen check counts no filler as a cell of the
start. In run e03, 52 filler entries differ from the start (136,001
fillers against 136,023), all among the new cells, between x = 44.7 and
48.7 um and y = 114.2 and 119.1 um.

.. list-table:: New cells (run e03)
   :header-rows: 1

   * - Cell
     - Master
     - Function
   * - ``eco1_implicit_null_low``
     - ``NOR2xp33_ASAP7_75t_R``
     - bits 1 and 0 set
   * - ``eco1_implicit_null_high``, ``_upper``, ``_middle``
     - ``AND5x1_ASAP7_75t_R``
     - bits 19 to 5 clear, five at a time
   * - ``eco1_implicit_null_lower``
     - ``AND4x1_ASAP7_75t_R``
     - bits 4 to 2 clear, with bits 1 and 0
   * - ``eco1_implicit_null``
     - ``AND4x1_ASAP7_75t_R``
     - tunnel label equal to 3
   * - ``eco1_push_select``
     - ``OR2x2_ASAP7_75t_R``
     - inverted push flag of the select, from ``push_r7``'s output

The flops give only an inverted output, so the select is the OR of
``push_r7``'s inverted output with the compare. Ten select inputs read
``push_r7``'s output directly and 31 through the buffer ``place1910``,
whose every load lies in the cones, so the buffer's input moves instead of
its loads. The scan input of ``u_range_check.label_held[4]``, which reads
the same output, stays on it.

The top
=======

The top's own layout is that of release 1.0. The ECO lane's abstract
differs from the released one in its obstructions only (the new gates and
wires inside the lane) and in the order of its supply pins, so the top's
database must carry the new abstract for its macro views to agree.
``flow/eco1/top_views.tcl`` reads the released fill database, reads the
ECO lane's LEF as a library of its own, gives the four lanes the new
abstract in place, and stops when a lane moves or loses a connection. The
top's released final stage then runs on it with the ECO lane's views,
and the top's GDS is streamed with the ECO lane's layout.

Equivalence
===========

``files.synth`` of ``lfib_lane-eco1`` is the synthesis of the patched RTL,
built incrementally: the released synthesized netlist, with the input
cones of the registers whose next state changed taken from a full
synthesis of the patched RTL (``scripts/eco_synth_splice.py``). A full
synthesis maps the whole lane anew, and sign-off's equivalence check then
left 72 registers undecided within its limits (the hash and SEC-DED
cones, run e01), while the spliced netlist was proved in 18 s. The ``rtl``
check compares the ECO's netlist with the patched RTL itself.

Sign-off
========

``signoff/lfib_lane_eco1.toml`` (``lfib_lane-eco1``) and
``signoff/lfib_top_eco1.toml`` (``lfib_top-eco1``) include the locked
limits of their levels unchanged. The lane's ``[frozen]`` table starts
from the released lane and keeps ports, pins, pin order, outline,
placement and the clock tree. Its goals are 7 cells added, no cell moved
and no more nets rerouted than the 28 new and changed ones. The top's
starts from the released top and keeps its netlist, placement, base
layers and every routing layer, M1 to M9. ``lfib_update`` is unchanged and
its sign-off of release 1.0 stands.

``make eco1`` runs the whole ECO from the build of release 1.0: the patched
sources, both ECO stages, sign-off of both levels with ``--record``, flat
timing in both modes and the own checks on the ECO's layouts.

Testbench
=========

The patched testbench follows the change in its own reference and reads
the ECO's vectors. Its directed cases run inside the existing runs, since
sign-off takes twelve at most.

.. list-table:: Directed cases of the patched testbench
   :header-rows: 1

   * - Run
     - Cases
   * - ``test=corners``
     - push with tunnel label 3 and the swap label in range, and out of range (exception 4 on the swap label); tunnel labels 1, 2, 4, 7 and 0x80003 with push; push clear with tunnel label 3; swap label 3 without push; flags 0xFE and 0xFF; descriptor invalid and member invalid over such a member; lane-copy errors at codeword bits 21, 22, 23 and 49, and a double error; each looked up in every lane
   * - ``test=forwarding``
     - member 44 rewritten from tunnel label 3 to 0x40040 and back while every lane looks it up each cycle, with the swap label in range and then out of range
   * - ``test=vectors``
     - the generator's implicit null members, among them two lane-copy errors that correct to tunnel label 3
   * - ``test=workload``
     - about one random member in sixteen pushes with tunnel label 3; throughput and latency are measured as before

``scripts/eco1_released_bench.sh`` runs the released testbench, with its
own reference of release 1.0, on the ECO's vectors against an ECO lane,
and passes only when that testbench fails on implicit null lookups and on
nothing else while the patched one passes. On the released lane it fails,
since the released testbench then passes (seen once).

Results
=======

Run e03 is ``make eco1`` on the build of release 1.0 (run c01), with
``build/eco1`` empty at the start (record e03). It took 53 minutes: 7 for
the lane, 2 for the top, and the rest for sign-off and the own checks.
Sign-off gives SIGNOFF PASS for ``lfib_lane-eco1`` (29 checks, run s10)
and ``lfib_top-eco1`` (30 checks, run s11). The release runs give SIGNOFF
PASS for ``lfib_lane-eco1`` (30 checks, run s12), ``lfib_update`` (29, run
s13) and ``lfib_top-eco1`` (31, run s14), with the lock and the record
compared. Release 1.1 is commit 1e36ab9. Power and drop figures are
estimates, since the SRAMs' views are typical only.

.. list-table:: The ECO's own figures (run s10)
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cells added
     - 7
     - 0
   * - Cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 28 (7 new, ``push_r7``'s output and the 20 outputs of ``tunnel_label_r7``)
     - 0
   * - Fillers replaced
     - 52 differ, 22 fewer, all among the new cells
     - none

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (c01)
     - 1.1 (e03)
   * - Lane setup at SS, hold at FF
     - +20.1 / +3.0 ps
     - +20.1 / +3.0 ps
   * - Top setup at SS, hold at FF
     - +137.4 / +11.9 ps
     - +137.4 / +11.9 ps
   * - Flat timing, func (setup at SS, hold at FF)
     - +20.1 / +5.6 ps
     - +20.1 / +5.6 ps
   * - Flat timing, shift
     - +380.3 / +5.6 ps
     - +380.3 / +5.6 ps
   * - Lane cells placed, cell area
     - 14,340, 2,270.5 um²
     - 14,347, 2,271.2 um²
   * - Lane power, top power
     - 58.49 mW, 305.43 mW
     - 58.49 mW, 305.43 mW
   * - Drop: lane, top grid, summed
     - 0.38%, 1.67%, 2.06%
     - 0.38%, 1.67%, 2.06%
   * - Port register skew at SS
     - 40.3 ps
     - 40.3 ps

Timing is unchanged at the precision shown. The R7 to R8 paths through
the new gates are not the worst of the lane, whose worst setup path
(``range_forward_r8[33]``) and worst hold path (``fec_r0[2]``) are those
of release 1.0.

Limits
======

* The held nets are obstructions in the route's session only, so the
  router sees their shapes but not their nets, and it keeps the new wires
  clear of them by the rules for a foreign shape. The sign-off ``routing``
  and ``lvs`` checks on the spliced layout found no fault, nor did ``drc``
  on the 36 of the lane's 144 windows that it samples.
* The netlist for equivalence is spliced, not a full synthesis of the
  patched RTL. The ``rtl`` check compares the ECO's netlist with the
  patched RTL itself, with 68 of 8,306 compare points resting on random
  cycles.
* The ECO's lane database is read back from DEF. Sign-off's frozen check
  finds its ports, pins, outline, placement and clock tree those of the
  start, but attributes that DEF does not carry (such as dont-touch
  marks) are not kept.
