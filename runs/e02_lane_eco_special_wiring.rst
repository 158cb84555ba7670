e02: the lane's route with the other nets held as special wiring
================================================================

Run e01 rerouted 155 nets that the change did not touch. Run e02 routed
the ECO's nets in a scratch session read from DEF, in which each of the
other 15,166 wired nets was made special, with special wiring of exactly
its shapes, so that the router could not move it. The routed nets' wiring
was spliced into the DEF of the ECO's database, which a third session read
back and filled.

The router went from 19 markers to none in three passes, and the stage
took 117 s against 947 s. Sign-off gave nets_rerouted 28, the new and
changed nets alone, and the lane's timing came out as in release 1.0
(setup +20.1 ps at SS, hold +4.0 ps at FF). Two checks failed::

    fail rules/Corner_Spacing/M2: 3 ... _01731_ and _01901_ at 45.678 113.067 um, ...
    fail rules/Corner_Spacing/M3: 3 ... _01880_ and eco1_net_push_select at 44.739 115.373 um, ...
    fail outline: 1 changes: core (was 2.16 2.16 72.144 170.91, is 12.69 2.16 61.614 170.91)

The router does not check corner-to-corner spacing (20 nm on M2 and M3)
against special wiring, so six new wires ended that close to a held one;
the DRC deck found three of them in its sampled windows (M2.S.6, M3.S.6).
The database read from DEF takes its core area from its rows, which is
narrower than the flow's.

The next run holds the other nets' wires as routing obstructions of the
same shapes, which the router checks by every rule, and sets the start's
core area on the database read back (record e03).
