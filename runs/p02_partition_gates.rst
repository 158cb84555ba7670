p02: the partitions with SRAM clock gates
=========================================

Both partitions were built again from synthesis with the clock gates of
record p01: one in each SRAM wrapper on the macro's chip enable, and at
first one on the lane's key register ``key_r0``. Each build ran on 6
threads (the update partition's last stages on 4), judged at the tree
stage before the routes were started. Sign-off was then run on each
routed partition at TT for power and in full.

Tree stage trials
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate handling in the tree stage
     - Lane after the stage's repair
     - Cause and next step
   * - a
     - SRAM pins back on their gates' outputs after the build, the gates'
       clock pins sinks of the register tree, key gate in the RTL
     - the builder's latency balancing added 34 delay buffers (14 on the
       path to one SRAM gate's leaf); an ICGx1 drove the 25 fF macro pin
       with a 160 ps edge and 91 ps of delay at FF; hold -335 ps before
       repair, and repair stopped at its buffer limit (RSZ-0060, 2,732
       buffers) with ``key_r0[191]`` still 5.9 ps short
     - the key gate's tree lies late against the request inputs' frozen
       minimum delay of -15 ps, so each of its 320 flops needs hold delay;
       the key gate was dropped, its saving being about 0.5 mW a lane
       (record p01)
   * - b
     - gate's clock pin off during the build and on the nearest register
       leaf after it, a BUFx12 between gate and macro, no key gate
     - hold repair stopped at its buffer limit again (2,675 buffers),
       ``tag_r0[6]`` 12.8 ps short
     - the macro was clocked about 32 ps later at FF than its leaf's
       registers, so the macro inputs took the hold buffers that the
       request inputs needed (review row G7)
   * - c
     - gate's clock pin on the net ahead of the nearest leaf
     - setup +84.8 ps at SS, hold +25.6 ps at SS and +10.0 ps at FF,
       2,574 hold buffers (release 1.0: +7.3 ps, +26.1 ps, +9.9 ps and
       2,479)
     - committed; the update partition came to +142.2, +34.1 and +14.9 ps
       with 418 hold buffers

Routes
------

The update partition's detailed route left hold at -1.0 ps at FF into
``u_member_bank0`` (``wd_in[47]``), whose clock now comes through its gate.
The route repair stage now also repairs hold by threshold swaps, one cell at
a time from the capture end, where the cell keeps 30 ps of setup slack; it
swapped one cell to its regular-threshold twin and left hold at +3.3 ps.

The lane's detailed route ended its 64 passes with one marker, a short on
M4 between the write data net ``net1666`` and member bank 2's obstruction,
which sign-off's routing check failed. A new step at the start of the route
repair stage (``flow/scripts/route_fix.tcl``) removes the wires of every
net that a marker names and routes them again from their guides, and stops
if a marker or an unrouted net remains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane, 1.1
     - lane
     - update, 1.1
     - update
   * - power at TT on the workload (estimates)
     - 58.49 mW
     - 37.31 mW
     - 55.96 mW
     - 32.41 mW
   * - setup at SS, hold at FF
     - +20.1 / +3.0 ps
     - +49.8 / +1.8 ps
     - +219.3 / +5.6 ps
     - +148.1 / -1.0 ps, then +3.3 ps in the flow after the swap
   * - cells, cell area
     - 14,347, 2,271.2 um²
     - 14,467, 2,270.7 um²
     - 6,459, 889.1 um²
     - 6,363, 884.9 um²
   * - mean register clock latency, SS / FF
     - 192.43 / 120.26 ps
     - 191.36 / 119.13 ps
     - 113.58 / 71.33 ps
     - 115.85 / 72.48 ps

The lane's run above was made before the route repair stage's new step, so
its routing check failed on the one marker and the lane's figures are
taken again on the fixed route. The update partition's first sign-off run
failed on its hold and on mutants: 25 of 30 of the draw over all modules
were caught against 26 required. The new survivor, mutant 7, holds bit 18 of
the write data into ``u_descriptor_bank0`` at 0. SEC-DED corrects that bit on
every read, so the results stay right and only the corrected count moves,
which the testbench does not read where no error is injected. An extra
bench (``tests/shadow``) stores every codeword bit of every shadow bank as
1 and as 0, scrubs and requires the counts to stay 0; it caught all 836
stuck bits of the nine banks' write data, and sign-off runs it beside the
testbench. Sign-off counts an extra bench in its mutant check except at a
release.
