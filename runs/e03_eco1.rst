e03: ECO 1 with the other nets held as obstructions, and its sign-off
=====================================================================

Run e02 left six corner-to-corner spacing markers between new wires and
wires held as special wiring, and its database read back from DEF had a
narrower core. Run e03 holds every other net's wires as routing
obstructions of exactly their shapes, which the router checks by every
rule, and sets the start's core area on the database read back. It is
``make eco1`` on the build of release 1.0, with ``build/eco1`` empty at the
start.

The ECO
-------

The lane's ECO stage took 157 s: 15,166 nets held, 28 routed, from 34
markers to none in three passes. The whole lane, synthesis of the patched
RTL and the released final, stream, timing and view steps included, took
417 s at 8 threads, and the top 129 s. Within the window of the change
(x 38 to 56 um, y 108 to 124 um) the metal of M1 to M5 gained 284 shapes
and lost 107, of 304 and 115 over the whole lane. Below y = 100 um nothing
changed, and above y = 130 um the routed nets' far ends gained 11 shapes
and lost 7.

.. image:: e03_lane_eco_window.png

The window above: metal that the ECO added in red, removed in blue,
unchanged in grey (``scripts/eco_picture.py``). The layout picture of the
whole lane is ``e03_lfib_lane.png``.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS for both levels::

    SIGNOFF PASS lfib_lane-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lfib_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane's frozen check kept ports, pins, pin order, outline, placement
and clock tree (6 of 6), with cells_added 7, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 28, and its goals passed.
The top's frozen check kept its netlist, placement, base layers and
layers M1 to M9 (25 of 25), with no cell or net changed. The lane's
mutants caught 28 of 30 and 19 of 20 in control logic, one drawn in the
changed logic and caught, and coverage was 100% of 239 lines and 66
branches.

The four-state check then failed on the top: the netlist for equivalence
declared its new wires after the D pins that use them, which Icarus
Verilog refuses. The wires are now declared ahead of every cell, and
``lfib_lane-eco1`` was signed off again with ``--record`` on that netlist
(run s10). The target check failed too, on a call that the check of
routed wires had never run before: the released builds were checked on
placed databases only. It now reads each wire's layers with a decoder,
passes on the ECO's layouts (35 items), and was seen to fail on the
top's database judged against the lane's M6 limit (1,078 nets above it).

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
   * - Flat timing, func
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
   * - Lane drop, top grid, summed
     - 0.38%, 1.67%, 2.06%
     - 0.38%, 1.67%, 2.06%
   * - Port register skew at SS
     - 40.3 ps
     - 40.3 ps
   * - Lane clock latency view at SS
     - 192.43 ps
     - 192.4 ps

Power and drop are estimates, since the SRAMs' views are typical only.

The release runs on the same layouts, at commit 1e36ab9, gave SIGNOFF
PASS for ``lfib_lane-eco1`` (30 checks, run s12), ``lfib_update`` (29,
run s13) and ``lfib_top-eco1`` (31, run s14), with the lock and the record
compared.

Own checks
----------

The released testbench, with the ECO's vectors on the ECO's lane
netlist, failed on the implicit null lookups alone, and the patched one
passed::

    released testbench: BENCH FAIL, 25 implicit null failures, 0 other failures
      first implicit null failure: FAIL clk 78337: lane 3 tag 002b fec 592 hash e66d accepted at 78326: seen exception 0 corrected 0 push 0 next_hop 2 swap 00105 push_label 00003; model with every write exception 4 ...
    patched testbench: BENCH PASS

Flat timing with the ECO lane in all four placements passed in both
modes. The summed drop, the clock table, scan shift on every level's
final netlist, the four-state check and the SLVT share (lane 8.1%, top
0.3%) passed. ``make eco1`` took 53 minutes on the build of release 1.0,
of which the top's sign-off took 16.
