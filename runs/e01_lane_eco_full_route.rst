e01: the lane's ECO with a full detailed route
==============================================

The first ECO stage on the routed lane of release 1.0 added the seven
gates of the change and routed the new and changed nets with the flow's
own incremental route: ``global_route -start_incremental``, the edits,
``global_route -end_incremental`` and ``detailed_route`` on the whole
lane. It ran twice, at 8 threads.

The first run named each new cell after the net that it drives
(``eco1_implicit_null`` for both). Sign-off's netlist reader refused the
netlist::

    ERROR: Cannot add cell `\eco1_implicit_null' because a signal with the same name was already created

The nets are now named ``eco1_net_*``, and the second run gave the same
layout with the new names.

Placement and route
-------------------

The query found the registers by name and 41 inputs in the D cones of
``label_r8`` and ``push_r8`` that read ``push_r7``'s output or its buffer
``place1910``. Eleven pins moved to the new select (ten mux inputs and
the buffer's input), and the scan input of
``u_range_check.label_held[4]`` stayed on ``push_r7``. The seven cells
were legalized 0.14 to 0.57 um from their chosen places, with no cell of
the start moved.

The detailed router started from 177 markers and ended with none after
five passes, in 947 s. The lane's timing moved by 0.5 ps (setup +19.6 ps
at SS against +20.1 ps, hold +4.0 ps at FF).

Sign-off of the layout checks (``--only logic,timing,layout,decks,goals``)
gave cells_added 7, cells_moved 0 and nets_rerouted 183. To clear its own
markers, the router had ripped up and rerouted 155 nets that the change
did not touch, among them the clock trunks ``clk_regs`` and
``clknet_0_*`` near the new cells, and the registers' mean clock latency
at SS moved from 192.43 to 192.69 ps.

Equivalence
-----------

``files.synth`` was a full synthesis of the patched RTL (10,764 cells
against 10,815 in release 1.0). ABC maps the whole lane anew, so its XOR
trees differ from the released mapping, and the equivalence check left
72 of 2,589 registers undecided within its conflict limit, among them
``hash_r1``, ``corrected_r3``, ``corrected_r7``, ``exception_r3`` and
``exception_r7``. A netlist spliced from the released synthesis, with the
cones of the 21 changed registers taken from the full synthesis
(``scripts/eco_synth_splice.py``), was proved in 18 s.

The top
-------

The ECO lane's abstract differs from the released one in its obstructions.
The top's sign-off on it failed the macro check, and its frozen check
refused a start that was byte for byte the final database::

    fail lef/lfib_lane: 6 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    error run: frozen.start is the final layout itself

The top's database now takes the ECO lane's abstract in a scripted step
(``flow/eco1/top_views.tcl``).

Result
------

The route is rejected for its 155 untouched nets. The next run holds every
other wire where it is (record e02).
