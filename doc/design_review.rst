===========================
Kowloon-LFIB Design Review
===========================

Each row below is a fault that a concrete case showed in the plan, with its
fix in the Kowloon-LFIB Specification and the testbench run or check that
covers it. Rows C1 to C3 are cases found later in the revised command port
and member staging. Rows P1 to P4 are cases found in the revised top power
grid, bump model, port buffers and M6 blockages after the first routed top
(run r12). Rows P5 to P12 are cases found in the margin feeds of the top
grid, the partitions' register latency, the one budget revision and the ECO
stage of the routed top, before runs r16 and r17. Bench runs are named as in ``make
bench`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - FEC 5 uses member 100 with next hop 9. Software writes member 200, moves FEC 5 to base 200 and reprograms range 9 two cycles later. A lookup that read the old descriptor at R1 reads member 100 at R5 and the new range 9 at R8, and fails the range check. Up to 6 lookups per lane are hit.
     - medium
     - Two fences derived from R1, R5 and R8: 8 cycles from a descriptor broadcast to any member or range broadcast, 4 cycles from a member to a range broadcast.
     - ``replace`` (the case itself and next-hop retirement under full load on all lanes), the Murphi broadcast model
   * - O2
     - A cleared range entry reads as base 0 and size 2^0, so a member with label 0 passes, and a retired next hop with valid 0 still passes its old block.
     - medium
     - An invalid range entry fails every label, with a separate code (3, range invalid).
     - ``vectors`` (invalid range entries), ``corners`` (label 0 and range edges)
   * - O3
     - Scrub rewrote an entry only when the shadow needed a correction, so a single upset in one lane's copy stayed until a second upset made it uncorrectable, while read-back looked clean.
     - medium
     - Every scrub step that decodes rebroadcasts its entry, clean or corrected. The pass time at full load is derived.
     - ``secded`` and ``corners`` (error planted in the lane copies only, gone after a pass)
   * - O4
     - Refusing every transfer during the table clear gave boot software a bus error on each poll of the clear status.
     - medium
     - Only table accesses get ERROR during the clear. Registers work, and STATUS has clear_done.
     - ``corners`` (polls clear_done, table read right after each poll)
   * - L1
     - After rst_n alone the slave learns of the reset 7 to 9 ns late. Posted writes complete OKAY into a FIFO whose clk half is in reset, and stale writes are replayed or a read answer lands one read late.
     - high
     - No posted writes. A one-command handshake port whose clk half is reset only by the fabric reset answers ERROR while the sequencer is in reset.
     - ``core_reset`` (rst_n in each cycle of a read and a write crossing, at the minimum length, access right after)
   * - L2
     - A synchronizer on hresetn held the slave in reset during the address phase of a transfer started right after the release, which then completed OKAY with no effect.
     - high
     - hresetn is an hclk input timed like the bus and used directly. Only the fabric reset state crosses into clk.
     - ``fabric_reset`` (transfers in the first cycle after the release)
   * - L3
     - req_ready still held 1 at the edge where R0 was reset, so an accepted request vanished.
     - medium
     - Only req_ready resets from the port. The rest of the lane resets from a copy registered once.
     - ``core_reset`` in mid-traffic, with the bench's check of every lane's reset window in all runs
   * - L4
     - Holding ready low through the 256-cycle clear broke the limit of one refusal in 16 after every reset.
     - medium
     - Lanes accept requests during the clear and answer descriptor invalid. The update waits 16 cycles after the shadow clear before any broadcast.
     - ``corners`` (requests offered through reset and clear), the refusal check in every run
   * - L5
     - With a double error in shadow member M, the low read got ERROR but the high read returned the snapshot with OKAY, also after an hresetn between the two reads.
     - medium
     - The snapshot keeps the entry and its decode status. A high read gets ERROR unless it follows a low read of the same correctable entry.
     - ``secded`` (double error in a shadow member), ``fabric_reset`` (hresetn between the reads), ``staging``
   * - B1
     - The M6-free band, 55 um tall, always lies over SRAMs. Fed only by M5 straps from its edges, a 256x32 macro dropped about 29 mV (4.1%) against the 1.0% partition share.
     - high
     - Partitions keep an M6 VDD and VSS pair about every 11 um in the band as power pins, which leaves about 1.2 mV in M5. The band grows to about 60 um.
     - ``ir`` check of each partition, and the summed drop across the two levels
   * - C1
     - A long write waits on credits while hresetn resets the port. A register read issued after the release receives the old write's completion.
     - high
     - A command-outstanding flag in clk that hresetn does not clear. The port discards the old completion and presents no new command until the sequencer has finished.
     - ``fabric_reset`` (buffers full of range writes, a long write in flight, hresetn, then a register read)
   * - C2
     - hresetn changed the command registers while the clk half captured them, and a torn address and data pair was written with valid ECC.
     - high
     - The hclk command payload has no reset and loads only with a new request. hresetn clears only request and state, and the hclk half starts no request until the clk half has been in reset.
     - ``fabric_reset`` (hresetn in each hclk cycle of a read and a write), ``both_resets``. RTL simulation shows only whole words, so the torn capture itself is excluded by structure (payload flops without reset, sampled only behind a synchronized request) and not by a failing test.
   * - C3
     - A member high write committed with the staged low word of another entry.
     - medium
     - The staged low word keeps its entry and a valid bit. A high write gets ERROR and changes nothing unless both match. The bit clears on a commit, on a failed low write and on either reset.
     - ``staging`` (low of member 6, high of member 5, and a low write refused during the clear)
   * - P1
     - Sign-off feeds a partition's current into its M6 pins at the partition's center line. With the top's M7 pairs every 10.8 um from the die edge, that line fell 5.4 um from a strap on a lane, and 4.54 mA along one 0.288 um pin dropped 32.5 mV (4.6%) before reaching M7.
     - high
     - One M7 pair on each partition's center line, the others at the top's pitch from it.
     - top ``ir`` check (run r14)
   * - P2
     - With the top's M6 blockage moved from 0.5 um to 1 um inside the partitions' side edges, the detailed router left 26 markers against it beside the pin columns, where it had left 3 at 0.5 um.
     - high
     - The M6 blockage stands 3 um inside the side edges, and the partitions' own M6 shapes in their views guard that strip.
     - top ``routing`` check (run r14)
   * - P3
     - The bumps' position was not stated. The same 40 um array shifted by (30, 20) um gave 2.2% to 2.3% in a grid model, and a shift that leaves a 40 um corner without a bump gave 2.8%, against 2.0%.
     - medium
     - The specification states the array's position, and integration must keep it or feed the block more densely.
     - top ``ir`` check at the stated position. The shifted positions have not been run through sign-off.
   * - P4
     - A top port buffer takes 32 to 39 ps between a port and a lane pin at SS, while the lane's port budgets allow 30 ps of wire between the die edge and the lane.
     - low
     - None yet, since the lane models still give at least +149 ps on requests and +330 ps on results. The budget revision derives the lane budgets from a buffer and its wire.
     - flat timing port table
   * - P5
     - In the east margin pdngen leaves a VSS M7 strap 0.16 um wide beside a VDD strap. Both were carried to the core's edges, and the 0.544 um vias centered on the narrow one overlapped the VDD extension by 32 nm, 132 times.
     - high
     - Only full-width straps are carried on, a margin strap only where its track holds no M7 of the other net, each new shape joins the obstacles at once, and the grid stage stops on any new M7 within 0.072 um of the other net.
     - the grid stage's own check, top ``grid``, ``drc`` and ``lvs`` checks (run r17)
   * - P6
     - The ECO resizes, buffers and moves cells and routes the touched nets again, the same pattern that broke untouched nets in a partition (record r07).
     - high
     - The ECO stage stops when any signal net with two or more pins has no wires after the route.
     - the ECO stage's own check, top ``routing`` and ``lvs`` checks (run r17)
   * - P7
     - Nothing times the ECO's result before the final stage, although its cells are legalized up to 60 by 100 um away.
     - medium
     - None in the stage: the final stage reports timing on the extracted layout and sign-off judges it.
     - top ``slack`` and ``electrical`` checks (run r17)
   * - P8
     - Three of the four revised groups (lane ``bc_credit`` and ``scan_in``, update ``bc_*``) are already met by the routed partitions (by 29.3, 15.2 and 13.7 ps at FF), so their flat hold rests on the top alone, which repaired hold with 5 ps of margin.
     - medium
     - The top's tree places each partition's registers by their own mean latency with no lead, and the ECO repairs hold with 10 ps of margin.
     - flat timing (record f02)
   * - P9
     - A clock lead of 12 ps took hold from the partitions' outputs into channel registers, the ports that missed in record f01, and gave it to inputs that kept 37 ps or more.
     - low
     - The lead is 0.
     - flat timing (record f02)
   * - P10
     - The registers' latency is taken with an ideal slew on ``clk``, while the top drives the pin through a BUFx2. A 30 ps slew moves the update partition's figure from 69.0 to 74.1 ps at FF.
     - low
     - None: the 5 ps lie inside the 10 ps hold margin.
     - flat timing (record f02)
   * - P11
     - The placed views were written without the latency figure, so a top built on them would stop at its tree, or read a stale figure.
     - low
     - Every view stage writes the figure, 0 before the tree.
     - ``make flow-lfib_top`` on placed views (not run)
   * - P12
     - In the west margin, where 675 header and AHB pins enter on M6, stacks on every rail of both nets leave no M6 track that crosses both stack columns.
     - low
     - Beside the side pins a stack stands only on every fourth VDD rail. Run r16, with stacks on every other rail of both nets there, overflowed its global routes beside ``u_update`` and was stopped, which showed the case.
     - top global route and ``routing`` check (run r17)

Notes adopted with these findings: throughput is measured over whole
multiples of 16 cycles, because 3.75 is met only as an equality at a
saturated limiter. The minimum ``rst_n`` length also covers the registered
reset stages and the credit return. Latency is counted from accepting edge
to capturing edge. The member index stage closes only on LVT or SLVT cells,
and the top's estimate of 10,000 cells must not be reached by padding.
