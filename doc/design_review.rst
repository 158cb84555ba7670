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
stage of the routed top, before runs r16 and r17. Rows P13 to P20 are cases
found in the repeater plan, the partition clock drivers and the hold repair
of the top, in run r18 up to its global route. Rows E1 to E12 are cases
worked through the implicit-null change of ECO 1 before its layout ECO, and
a severity of none there means that the case holds as changed. Rows G1 to
G14 are cases worked through the clock gates that both partitions add to
save power (the SRAM gates, the gate of the lane's key register and the
tree stage that places them) before the partitions are built again. The
key register's gate was then dropped after a trial of the lane's tree stage
(record p02), so rows G1, G3, G4, G10 and G12 hold for it only as reviewed,
their timing figures, taken from the kit's Liberty tables and from OpenSTA
on the release 1.1 databases, only size the cases. Rows T1 to T14 are cases
worked through the top's new clock distribution, the trunk with designed
delays that replaces the stock tree and the ECO's clock leaf buffers, with
figures from a trial of the tree stage on the placed top of release 1.0 and
from OpenSTA on a copy of its database, which was not routed. Bench runs are
named as in ``make bench`` (``test=NAME``).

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
     - ``core_reset`` (rst_n in each cycle of a read and a write crossing, at the minimum length, an access one or two hclk edges after), ``reset_sweep`` and ``power_on,seed=2`` (an access on the first hclk edge after rst_n)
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
   * - P13
     - The reset synchronizer's fence fills the west margin from 47.98 to 71.98 um, the lowest 11.4 um of the band there, and keeps out every cell outside its group. In the first placement of run r18, 107 of the 576 header port buffers and both margin repeaters planned in those rows were legalized 4.0 to 17.1 um away, and the tree stage stopped on ``crossing_repeater_2952`` (15.3 um).
     - high
     - Each crossing driver joins the fence that holds its planned place. In the second placement of run r18 no west margin driver moved more than 0.92 um.
     - the stages' check of the crossing drivers (run r18)
   * - P14
     - Crossing drivers that are dont_touch stop OpenROAD's repair with an error wherever it must insert a buffer ahead of one. The tree stage of run r18 stopped in ``repair_design`` on ``net4916`` (RSZ-3006), a ``scan_en`` net whose loads include the next repeater. Hold repair on the placed database of run r18 (ideal clock, 60 ps hold uncertainty at the header stage registers) stopped on ``hdr_in[199]`` (RSZ-3009), and inserted its 1193 buffers once dont_touch was cleared. Run r17 put 563 of its 2458 hold buffers on ``hdr_in`` port nets, ahead of the port buffers.
     - high
     - The drivers are not dont_touch. They are fixed between stages, released for each legalization and checked again, and setup repair keeps its buffers (``-skip_buffer_removal``). The specification says that repair may resize them but not remove them.
     - tree stage of run r18, and the hold repair trial with and without dont_touch
   * - P15
     - Hold repair puts the delay of a header input on its port net, ahead of the port buffer, so the hold buffers move beside that load in the west margin and not beside the capture register. After the global route stage of run r18 the margin holds 1608 hold buffers, its rows in the band are 85 to 87% full, and 128 hold buffers stand more than 10 um from their load, up to 60.7 um (108 of them below the reset synchronizer's fence). After this repair, setup at SS was -115.4 ps at ``u_header_stage_a`` bit 122, and 14 threshold swaps alone brought it back to +3.2 ps. A hold buffer that the ECO adds there can find no place within its 10 um limit.
     - high
     - ``place_hold_buffers`` reconnects every chain of new buffers that feeds a crossing driver behind that driver, ahead of its loads, and then moves each buffer beside its loads, pass by pass along the chain. ``set_dont_touch`` on the port nets was tried on the tree stage's database and did not keep the hold buffers off them. The reconnection, tried there, moved 518 buffers behind their port buffers, kept hold at +10.0 ps and raised setup at SS from +5.1 to +15.4 ps on placement estimates.
     - global route and ECO of run r18
   * - P16
     - The plan treats ``scan_en`` as a crossing net. Its port buffer in the channel west of ``u_lane2`` is listed twice (214.6 um east and 218.2 um west, the second sizing standing), both beyond the 148 um that a BUFx16f reaches with the detour allowance, and ``repeater_cell`` then returns BUFx16f without notice. It drives 818 SE pins (about 1.0 fF each, some 840 fF against the BUFx16f's limit of 737 fF), and ``crossing_repeater_4916``, also a BUFx16f, drives 656 more. With placement estimates and scan_en free, those pins see 10.0 ns and 6.2 ns at SS. The tree stage of run r18 rebuilt the net with 29 buffers of BUFx16f and BUFx24, one of them driving 146.6 um along the south margin, and left the two planned repeaters in the band with one load each.
     - medium
     - ``place_global.tcl`` leaves out of the plan every net with more than 8 loads in one margin or channel (only ``scan_en`` in run r18) and lets repair build its tree. A driver beyond every reach still gets a BUFx16f, which the report lists with its length, since the reach already holds the detour allowance.
     - placement estimates of run r18 in an STA session of its own, tree stage of run r18
   * - P17
     - A net's row is the mean of its driver and band loads, clamped to 0.5 um inside the band, so in each channel about 100 repeaters share the planned point at 61.09 um and about 96 the one at 120.08 um. In the channel west of ``u_lane0``, 13 of them were legalized 4.04 to 4.42 um away, over the 4 um first planned, and 114 stand outside the band (56.8 to 60.3 um and 120.8 to 124.3 um), 1.6 to 5.3 um from the 47 and 32 M6 broadcast pins on the west edge of ``u_lane0`` (54.3 to 60.5 um and 120.6 to 124.9 um). The check measures from a cell's center to a planned lower left corner, which takes 0.30 um (BUFx3) to 0.73 um (BUFx16f) of its limit before any move.
     - medium
     - The crossing nets of each margin or channel are ranked by their mean row and given rows in that order, spread evenly over the band less 2 um at each edge, and the report gives the planned center. The limit is 6 um.
     - placement of run r18. Its global route has no overflow (M6 at 46.9%), and no detailed route has been seen.
   * - P18
     - The tree stage of run r18 added delay buffers one at a time, each of the kind that left the smaller sum of squared lags at FF and SS, and stopped with the partitions' registers 3.7 to 16.2 ps earlier than the top's at FF (``u_update`` at 312.6 ps against 328.8 ps), where run r17 had ``u_update`` 2.2 ps late, while SS came within -8.3 to +2.7 ps. The nominal steps reproduce these results to 0.1 ps, and on the same steps 2 BUFx2 and 7 BUFx4 put ``u_update`` at -3.2 ps (FF) and -5.5 ps (SS). A search over 0 to 12 root delay buffers changed nothing, because each root BUFx2 adds one step that the loop takes off again.
     - low
     - The stage now solves the two corners for the count of each kind and rounds them before single trims. Its next tree stage in run r18 left the partitions -6.2 to +2.8 ps from the top's registers at FF and -8.7 to +9.8 ps at SS, with ``u_lane2`` and ``u_lane3`` still 2.3 and 2.8 ps early at FF. Of the four roundings the stage takes the one that leaves no partition early at FF and the smallest lags, since hold binds at FF.
     - clock balance reports of run r18, before and after the solved mix
   * - P19
     - The 24 ps of hold margin toward the partitions rest on one bit, and the figures cited to record f02 (17.2 ps in the top's own timing, 136.3 ps in the view and 116.3 ps in the netlist) are not in that record, which gives the flat -6.8 ps only. The gap arises because a view holds one delay per arc and corner (``bc_data[33]`` 136.4 ps at 5.76 fF in the update partition's FF view), which the top also times hold with, so it grows with the arc. The uncertainty is set on the clock pins of 81 registers, so it covers every path that they capture, their scan inputs among them.
     - low
     - The three figures, measured on run r17's databases with the top alone and flat, are given with their report lines in the record of run r18. Taking the margin from every partition output at FF rather than the worst bit has not been done, and stays a weakness.
     - flat timing after run r18. The other outputs have not been compared.
   * - P20
     - The specification says that sizing for 160 ps leaves more than 20% margin under 320 ps for a route twice as resistive as planned. That holds at the sized length, two thirds of the reach, where twice the resistance gives at most 143 ps. A route that also takes the whole detour allowance gives 273 to 302 ps from BUFx8 to BUFx16f, 6 to 15% under the limit. No driver of run r18 comes near it. With the platform's placement wire (32.3 ohm/um, 2.7 times M6) every crossing driver except the two of ``scan_en`` stays at or below 144.9 ps at SS (``hdr_in_572_port623``).
     - low
     - The specification states the margin as computed.
     - ``scripts/repeater_reach.py``, placement estimates of run r18
   * - E1
     - A member with the push flag and tunnel label 3 (data bits 22 and 21 set) has a single error in its lane copy at codeword bit 21 or 22, so it reads tunnel label 2 or 1 before correction. Stored labels 7, 1 and 2 with an error at bit 23, 22 or 21 read 3 before correction. The member decode corrects the word before R7, and tunnel_label_r7 and push_r7 load the corrected fields, so the compare between R7 and R8 sees 3 in the first case (push_r8 0, label_r8 the swap label) and 7, 1 or 2 in the others, which are pushed and checked as in release 1.0. res_corrected is 1 in all five. A compare on member_word_r6, ahead of the decoder, would get all five wrong.
     - none
     - None needed. The layout ECO takes the compare's inputs from the tunnel_label_r7 registers, after correction.
     - ``test=vectors`` with the ECO 1 vectors (label 3 with an error at bit 21 over a range without 3, exception 0 and no push, and at bit 22 over a range of 0 to 7, exception 4). Stored labels read as 3 before correction: ``test=corners`` of the ECO 1 testbench (lane-copy errors at codeword bits 21, 22 and 23). The ``rtl`` and ``equiv`` checks of lfib_lane-eco1 for the ECO's inputs.
   * - E2
     - A single error at codeword bit 49, the push flag. Push 1 with tunnel label 3 reads push 0 before correction and 1 after, and the compare still clears it (res_push 0, swap label checked). Push 0 with tunnel label 3 reads 1 and is corrected to 0, with the same result. Push 1 with tunnel label 0x00105 is corrected to 1 and pushes 0x00105. Each result has the exception code of the clean word and res_corrected 1.
     - none
     - None needed.
     - ``test=corners`` of the ECO 1 testbench (a lane-copy error at codeword bit 49 over tunnel label 3). The release vectors plant bit 49 only under random tunnel labels.
   * - E3
     - Member m is written three times while every lane reads its bank, with the swap label S each time: W1 with push and tunnel label 3, W2 with tunnel label 0x00105, W3 with tunnel label 3 again. A lookup reads the member at E5 and takes the youngest buffer entry sampled by E5 - 1 (member_forward_r5) or the bank word. Either way one write's whole codeword reaches member_word_r6 and the same decode, so the flag and the label that the compare sees come from one write. Lookups that read W2 push 0x00105 and check it. Lookups that read W1 or W3 return res_push 0 and res_push_label 3 and check S. A single error planted in the lane copy is corrected alike from the buffer and from the bank. The read points R1, R5 and R8 and the fences do not change.
     - none
     - None needed.
     - ``test=forwarding`` of the ECO 1 testbench: member 44 is rewritten from tunnel label 3 to 0x40040 and back while every lane looks it up each cycle, first with the swap label inside the next hop's range, then outside it.
   * - E4
     - A lookup with exception 1 or 5 from the descriptor reads no member bank, and member_word_r6 is zero or a buffer entry whose index matched by chance, so tunnel_label_r7 can be 3 with push_r7 at 1. A member with valid 0 (code 2) or a double error (code 6) can also hold push and tunnel label 3. label_r8 now takes the swap label and push_r8 is 0, but exception_r7 keeps the code, the range read is skipped, and R11 sets res_swap_label, res_push_label, res_push and res_next_hop to 0. The select feeds only label_r8 and push_r8, so the codes, their order and res_corrected are those of release 1.0.
     - none
     - None needed.
     - ``test=corners`` of the ECO 1 testbench (descriptor invalid, member invalid and a double error over a member with push and tunnel label 3), ``test=vectors`` for the order of the codes.
   * - E5
     - A member with push and tunnel label 3 is now checked on its swap label. With swap label 0x00105 and a next hop range of base 0x00100 and size 2^4, release 1.0 returns exception 4 (3 lies below the base) and ECO 1 returns exception 0 with res_swap_label 0x00105, res_push_label 3 and res_push 0. With swap label 0x00020 over a range of 0 to 7 the outcomes are the other way round, and exception 4 zeroes every field. Only a result with exception 0 shows res_push, so push_r8 is seen only in a case of the first kind. The release vectors send 25 requests to five members with push, tunnel label 3 and random swap labels, all with exception 0, and under ECO 1 all 25 become exception 4, so ``test=vectors`` fails on the ECO RTL with the release vectors.
     - low
     - The outcome is the intended one, and software must keep such a member's swap label inside its next hop's range. The ECO 1 model patch changes the model's push flag and adds directed members of both kinds, and the ECO 1 sources generate the vectors from it. The testbench's own lookup model must change the same way.
     - ``test=vectors`` with the ECO 1 vectors (swap label 0x00105 over base 0x00100 and size 2^4, swap label 0x00020 over 0 to 7), the model test ``test_implicit_null_never_pushed``.
   * - E6
     - Tunnel labels next to 3 with the push flag set: 2, 4 and 0x80003, which has 3 in its low bits. All three are pushed and checked. A compare on the low bits alone would take 0x80003 for the implicit null label. Labels 0 to 2 are real labels that may be pushed. The flag bits above flags[0] (0xFE, 0xFF) leave the result as it is.
     - none
     - None needed. The layout ECO compares all 20 bits, with a NOR2 on bits 1 and 0 and AND gates on bits 19 to 2 in the flops' inverted terms.
     - ``test=vectors`` with the ECO 1 vectors (tunnel labels 2, 4 and 0x80003 with push, flags 0xFE and 0xFF), the ``rtl`` check of lfib_lane-eco1.
   * - E7
     - A member without the push flag and with swap label 3 returns res_swap_label 3, and 3 is checked against the next hop's range, as in release 1.0. A member that swaps to the implicit null label, so that the label is popped and none is sent, therefore needs a range that holds 3 or gets exception 4. ECO 1 gives the same rule to a member with push, tunnel label 3 and swap label 3.
     - low
     - None in ECO 1, which is limited to the push. Whether label 3 should pass the check without a range is open in the specification.
     - ``test=vectors`` with the ECO 1 vectors (swap label 3 without push over 0 to 7, exception 0, and over base 0x00100, exception 4).
   * - E8
     - Kowloon-LFIB Specification, section Range check, checks the tunnel label whenever flags[0] is set, and Kowloon-LFIB Interface gives res_push as member flags[0] in sections Lane ports and Lookup ports. Under ECO 1 a member with flags[0] at 1 and tunnel label 3 returns res_push 0 and res_push_label 3. The note that res_push_label carries the tunnel label whether or not the push flag is set stays true. An AHB read of the member still returns flags[0] 1 and tunnel label 3 as written, so read-back and lookup differ for such a member.
     - low
     - The ECO 1 document patch says so in both documents: res_push is flags[0] with a tunnel label other than 3, the checked label is the tunnel label only then, and read-back returns the entry as written.
     - The ECO 1 document patch. No check reads the documents' text.
   * - E9
     - In the routed lane of release 1.0 the flops are SDFH cells with QN only. ``push_r7$_DFF_P_`` drives net _02696_ with the inverted flag, which feeds the label_r8 select of bits 2 to 6, the buffer place1910 for the other 15 bits and for the inverter whose output (the net named push_r7) is the only load of push_r8, and the scan input of ``u_range_check.label_held[4]``. Replacing the loads of the net named push_r7 would change push_r8 alone and leave label_r8 on the old flag. Moving every load of _02696_ would put that scan input behind the new gate, and the chain would shift the OR of the flag and a compare of whatever the tunnel registers hold.
     - medium
     - The layout ECO (``lane_eco.tcl``) forms the select as push_r7's QN OR (tunnel label = 3) in the flops' inverted terms, moves only the pins in the D cones of label_r8 and push_r8 (place1910 as a whole), and leaves the scan input on _02696_. The chains keep every connection, and the 20 tunnel_label_r7 QN nets gain one gate input each.
     - ``scripts/scan_shift.py`` on the ECO's lane netlist and at the top, whose trace follows only buffers and inverters, so a scan input behind the new gate breaks the chain there. The ``rtl`` and ``equiv`` checks of lfib_lane-eco1 (``scan_en`` held at 0).
   * - E10
     - In shift mode (``scan_en`` 1, 10 ns) the new gates lie only on the D paths of label_r8 and push_r8, which no flop captures during shift, and they lengthen those paths, so hold on them gains in both modes. The ECO routes again the QN net of push_r7 and the 20 QN nets of tunnel_label_r7, which also carry scan paths (to ``u_range_check.label_held[4]``, from tunnel_label_r7[0] to tunnel_label_r7[2] and from tunnel_label_r7[1] to label_r8[3], among others), so shift hold on those paths changes with the new wires. The lane signed off with 3.0 ps of hold slack and 20.1 ps of setup slack. In the functional mode the select now passes the compare (an AND5, or a NOR2 and an AND4, then an AND4) and the OR2, which drives the 10 select inputs of bits 2 to 6 and place1910 with its 31 loads. tunnel_label_r7[19] and push_r8 stand about 17 and 19 um north of push_r7. The slack of the R7 to R8 paths in release 1.0 has not been read.
     - low
     - None in the RTL. The ECO is timed on its own extracted route.
     - ``slack`` check of lfib_lane-eco1 in both modes at SS and FF.
   * - E11
     - All four lanes take the same ECO'd lane (LEF, GDS and timing views). The change lies between R7 and R8, away from every port, so the lane's port arcs are those of release 1.0. The frozen table of lfib_lane-eco1 keeps the ports, pins, outline, placement and clock tree, and no register is added, so the registers' mean clock latency, to which the top sets the delay buffers ahead of each lane's clock pin, stays where it was, and one lane budget still holds in all four placements. The ECO routes on the lane's own signal layers.
     - none
     - None needed.
     - ``frozen`` and ``goals`` (no cell moved) checks of lfib_lane-eco1, sign-off of lfib_top-eco1, flat timing in ``func`` and ``shift`` with all four placements.
   * - E12
     - The update partition encodes, stores and broadcasts such a member as written, scrub rebroadcasts the same word, and each lane buffers and retires it as before. The read points, fences, credits and refusal limiter are untouched and no register is added, so the latency stays 12 cycles and the throughput is unchanged. Only the lookup result of such a member differs, alike in all four lanes.
     - none
     - None needed.
     - ``test=replace``, ``test=secded``, ``test=forwarding`` and ``test=workload`` on the ECO RTL with their latency and refusal checks, the Murphi models (which carry no labels).
   * - G1
     - Lane k and ``rst_n``. At edge k + 2 ``req_ready`` still holds 1 as it resets, so a request offered there loads ``key_r0`` through its gate together with ``valid_r0`` and drains as in row L3. From edge k + 3 ``key_load`` is 0 until ``req_ready`` returns. The inner reset sets ``clear_active`` at row 0, so ``write`` is 1 in all nine banks and every SRAM gate opens on each edge of the reset and of the 256-cycle clear, as the free clock did. A lookup accepted at E0 after the clear loads its key at E0. ``descriptor_read`` of its bank is formed from R0 after E0 and held by the gate's latch while ``clk`` is low, so that macro alone is clocked at E1, and the member and range banks follow at E5 and E8. The first broadcast write retires in a cycle in which its bank is not read, and its ``retire_*`` bit opens that bank's gate on the retiring edge. Before the first reset edge the enables are unknown, because ``clear_active`` and ``valid_r0`` have no value yet, so a macro may be clocked with an unknown chip enable as before, and the clear rewrites every row.
     - none
     - None needed.
     - ``test=core_reset`` (both seeds), ``test=reset_sweep`` and ``test=power_on`` (both seeds). All 15 bench runs pass on the changed RTL. The lane bench of ``tests/clock_gates`` (key gate edges through resets).
   * - G2
     - ``u_update`` and ``rst_n``, then ``hresetn``. The sequencer's clear sets all four descriptor and member enables and the range enable, so its nine gates open on each edge of the reset and of the shadow clear. After it a gate opens only in ``STATE_READ_ISSUE`` for its bank and on the ``broadcast_fire`` edge of a shadow write. ``raw_codeword`` takes the word one edge after the read, when the bank's gate is closed and ``rd_out`` holds. ``hresetn`` reaches the sequencer only through the staging and snapshot flags, so a command taken before it completes its bank access with the gate as usual. The first broadcast comes 16 cycles after ``clear_done``, and its shadow write opens the bank's gate on the same edge.
     - none
     - None needed.
     - ``test=fabric_reset``, ``test=both_resets`` (seeds 1 and 2), ``test=staging`` and ``test=secded``. The SRAM benches of ``tests/clock_gates`` (one macro edge for each access, none otherwise).
   * - G3
     - Scan. In shift (``scan_en`` 1) an SRAM gate sees ``enable & ~scan_en`` at 0 with its test enable tied low, so the macro is not clocked, where release 1.1 clocked it with ``ce_in`` at 0. The key gate's test enable is ``scan_en``, so ``key_r0`` shifts on every edge. ``scripts/scan_shift.py`` follows a chain flop's clock through an ICG cell to its ``CLK`` pin and simulates the kit's ICG model with ``scan_en`` at 1. In capture (``scan_en`` 0) an SRAM gate opens when the chain contents make its enable 1, as ``ce_in`` did, and the key register loads only with ``req_valid & req_ready``. Both modes hold ``scan_en`` by case analysis, so the key gate's ``SE`` pin is never timed, as for the 16 write-buffer gates. In ``shift`` the SRAM gate's enable is 0 by case analysis, but the timer still carries the clock through the gate's latch to the macro.
     - none
     - None needed.
     - ``scripts/scan_shift.py`` and the ``slack`` check in ``shift`` on the next partition builds. ``tests/clock_gates`` (no macro edge, and one key edge, with ``scan_en`` at 1).
   * - G4
     - FEC 17 is written and its entry waits in the buffer. Lookup A for FEC 17 is accepted at E0 and loads its key through the gate. At R1 the compare uses ``fec_r0`` on the free clock and the entry's gated payload, so A takes the forwarded word at E1 while descriptor bank 1 is read through its open gate. In the next cycle ``req_valid`` is 0, ``key_r0`` keeps A's key and ``valid_r0`` is 0. Every bank read, and every busy bit that holds a retirement back, is qualified by a valid bit, so the held key reads no bank. The head then waits 8 cycles and the limiter holds ``req_ready`` low for one cycle while request B is offered, so ``key_load`` is 0, and B is taken at the next edge with its own key. While ``res_valid`` is 0 the result ports carry fields derived from the held key, which Kowloon-LFIB Interface, section Requests and results, allows. The testbench offers a refused request again unchanged, so a key gate that also opened on refused or idle cycles would pass every bench run, and only the unit bench counts the gate's edges. The lane unit bench keeps the broadcast port idle, and its refusals (24 in 4,000 cycles) all fall inside resets, so no limiter refusal is exercised there.
     - low
     - None now: the key register's gate was dropped (record p02), and the lane bench of ``tests/clock_gates`` with it.
     - ``test=forwarding`` and ``test=workload`` (17 or 18 refusals per lane).
   * - G5
     - Broadcast order. No broadcast register is gated by this change. The top's broadcast stages and the update partition's ``bc_table``, ``bc_addr`` and ``bc_data`` registers stay on the free clock, the latter loading on ``broadcast_fire``. The write-buffer payloads have been gated since release 1.0, with pointers and occupancy on the free clock. A retirement writes its bank on the edge at which its ``retire_*`` bit opens that bank's gate, so the banks take the writes in buffer order, and ``bc_credit`` and the fences are unchanged.
     - none
     - None needed.
     - ``test=replace`` and ``test=forwarding``, the Murphi broadcast model (unchanged).
   * - G6
     - Each SRAM gate is an ``ICGx1_ASAP7_75t_R`` and the macro's clock pin takes 25 fF. With 3 fF of wire the kit's tables give 195.5, 121.7 and 81.8 ps from the gate's clock to its output at SS, TT and FF, and an output slew of 398.9 ps at SS (245.7 and 166.9 ps at TT and FF), over the cell's limit of 320 ps. The net is joined after the tree is built, repair leaves clock nets alone and ICG cells are on the don't-use list, so nothing would size or buffer it, and the ``electrical`` check would fail at SS on all 18 gates.
     - high
     - The tree stage puts a BUFx12 between the gate and the macro's pin, beside the pin, which gives 60.5, 42.4 and 32.2 ps from the gate's clock to the pin at SS, TT and FF with 37.4 ps of slew at SS. The stage's comment gives the unbuffered edge as 160 ps, near the FF figure, while at SS it is 398.9 ps. An ICGx5 in the wrappers would give 65.6, 43.0 and 30.6 ps with 87.9 ps.
     - ``electrical`` check at SS of the next partition builds. The ``clocks`` check's 60 ps slew limit judges register clock pins only (886 of the update partition's 895 in release 1.1), not the SRAM pins.
   * - G7
     - The macro's clock now follows its gate and buffer, about 32 ps later at FF and 60 ps later at SS than a register leaf, where release 1.1 clocked the macro from the leaf itself. In release 1.1 the macro inputs keep 9.9 ps of hold at FF at worst (``wd_in``) in the lane and 5.6 ps in the update partition, and 243 and 252 of their 508 macro input pins keep less than 35 ps (308 and 337 less than 42 ps). Hold repair must then add up to about 35 ps on some 250 to 340 pins per partition beside the macros. The read data leaves later by the same delay: the worst read path into R2 keeps 467.2 ps at SS and would keep about 400 ps, and the update partition's path into ``raw_codeword`` keeps 236.1 ps and would keep about 170 ps. Hold on the read data (203.7 ps at FF at worst into R9) only gains. With an unbuffered ICGx1 at a leaf, 474 and 471 pins keep less than 75 ps and the path into ``raw_codeword`` about 31 ps.
     - medium
     - The gate's clock pin goes onto the net ahead of its nearest leaf buffer, one stage earlier (22 to 42 ps at FF in the release lane's leaf stages), so that the macro is clocked near the leaf arrival and the macro pins keep the hold they signed off with. Done in the tree stage: with the gate on the leaf itself, hold repair in the lane's tree stage stopped at its buffer limit (record p02).
     - ``slack`` check of the next partition builds (hold at FF, setup at SS), flat timing.
   * - G8
     - The tree stage's test for a gated SRAM clock net, as first written, closed ``[[[lindex $drivers 0] getInst] getMaster] getName]]`` with one bracket too many. Tcl rejects the expression (invalid character "]") at the first SRAM, so the stage would stop before the tree is built in both partitions.
     - high
     - The test is rewritten with balanced brackets, matching the master of each driver on the net against ICG.
     - The tree stage of the next partition builds.
   * - G9
     - The tree stage first took a gate's clock pin for a sink of the register tree like a flop's. The builder handles a clock gate differently: in release 1.1 it clocked the 16 write-buffer gates from a tree of their own at 111 to 128 ps at SS and about 76 ps at FF, ahead of the register mean of 216.3 and 128.2 ps, so that the 1,216 flops behind them came out at 219.1 and 127.8 ps. An SRAM gate has no sink below it during the build, since its macro pin is off, so its clock would follow whatever the builder makes of an empty subtree, and an unbuffered ICGx1 on the write-buffer gates' tree would clock its macro near 316 ps at SS.
     - medium
     - The tree stage takes the gate's clock pin off for the build, as it does an ungated SRAM pin, and puts it on the net ahead of the nearest register leaf after it (row G7). Its log line names the net, the leaf and the distance. A trial that left the gate's pin on the register tree during the build got 34 delay buffers from the builder's latency balancing (record p02).
     - The tree stage and the ``slack`` check of the next partition builds.
   * - G10
     - Setup and hold of the new enables against the frozen budgets. ``key_load`` is ``req_valid & req_ready``, and ``req_valid`` has 430 ps of input delay from the registers' mean. In release 1.1 it reached ``valid_r0`` at 821.8 ps at SS through its port buffer, three hold buffers and the AND. Clocked at a register leaf, the key gate needs it by about 1,100 ps (55.6 ps of setup in the kit's table at a sharp enable edge, 85.6 ps on the write-buffer gates), and on a gate tree like the write-buffer gates' by about 1,000 ps, so at least about 170 ps remain. Hold at FF gains, because the gate's hold time is negative (-19.7 ps on the write-buffer gates). The SRAM enables met the macros' 50 ps setup at ``ce_in`` and ``we_in`` with at least 241.5 ps at SS in the lane and 351.6 ps in the update partition. The gate's clock sits at a register leaf, so up to 86 ps of gate setup still leaves about 200 ps.
     - none
     - None needed.
     - ``slack`` check of the next partition builds in ``func`` at SS and FF.
   * - G11
     - IR drop. A macro's clock pin costs 1.345 pJ an edge, 2.69 mW at 1 GHz, and now switches only with its enable, so the macros' Liberty power and their share of the static drop fall. The sign-off limits of both partitions add 4.0 mW per 256x64 macro and 2.5 mW per other macro, 28.5 mW per partition whatever the clock does, within the 53.9 mW of macro power of the release 1.1 lane, so at most the 24.2 mW of clock pin power can go. What rises is small: the gates' own clock pins, which switch on every edge, the nine clock buffers at the macro pins, which switch with the gates, and any hold buffers of G7. Release 1.1 dropped 0.38% (2.69 mV) in each partition against the 1.0% share.
     - none
     - None needed.
     - ``power`` and ``ir`` checks of the next partition builds and of the top, which takes each partition's power from its own run.
   * - G12
     - The four lane placements. A partition's ``.clock`` figure is the mean latency of its registers, and macros and clock gates are left out of it, so the SRAM gates cannot move it. The key register's 320 flops, of 2,589, stood at 223.4 ps at SS and 137.9 ps at FF against a mean of 216.3 and 128.2 ps in release 1.1, and the builder placed the 1,216 gated write-buffer flops at 219.1 and 127.8 ps. A gated key register therefore moves the figure by a few picoseconds at most, and its flops stay port registers near the mean. All four placements take the same lane and one figure, so the top's balance across them holds once its tree stage is run on the new figures.
     - none
     - None in the partitions. The top's delay buffers are solved again from the new ``.clock`` figures.
     - ``clocks`` check of the lane (port registers within 50 ps of the mean), the top's sign-off, ``make clock-table``, flat timing in ``func`` and ``shift`` with all four placements.
   * - G13
     - Kowloon-LFIB Specification, section Clocks, says that the clock gates have ``SE`` on ``scan_en`` so that shift clocks all flops, and that they gate the write-buffer payloads. The SRAM gates tie ``SE`` low, the key register's gate is new, and section Scan says only that the chip enables are held off in shift. Section Power grid still gives the SRAM powers that sign-off adds for each macro.
     - low
     - Sections Clocks and Scan name the new gates, their test enables and the reason the SRAM gates' is tied low.
     - No check reads the documents' text.
   * - G14
     - The committed sign-off description of ``lfib_update`` (``designs/lfib_update.json``) lists ``rtl/lfib_clock_gate.sv`` only among the bench's files, while the update partition's SRAM wrappers now instantiate the gate, so the partition's own sources lack the module.
     - low
     - The file moves into the partition's source list, as the working tree now has it.
     - The sign-off runs of ``lfib_update``.
   * - T1
     - Hold at FF between the channels and the partitions, through the trunk and the designed delays. In the trial the lanes' registers lie 231.4 to 232.4 ps behind the port at FF and the update partition's 234.1 ps, against a mean of 223.8 ps for the top's registers (228.9 ps in channel 0, 221.5 ps in channel 3). The update partition's outputs into ``u_broadcast_stage0``, the misses of record f01, are launched 5.2 ps after channel 0's registers and gain hold, while its inputs from channel 0 lose as much. The lanes' inputs from channels 0 and 3 lose 3.5 and 10.9 ps against a balanced tree. OpenSTA on a copy of the trial's database after the stage's repair keeps at FF at least 28.4 ps on ``bc_data`` into ``u_lane0``, 30.0 ps on a lane's ``rst_n``, 13.8 ps on a lane's ``scan_in``, 39.3 ps on a lane's ``bc_credit``, 29.2 ps on the update partition's ``bc_data`` before the 24 ps repair margin toward the partitions and 45.3 ps on its ``bc_credit`` inputs. The stage ended at +4.9 ps of hold at FF with 942 hold buffers, 771 of them in channel 0 and 161 in the west margin, where the stock tree stage of run r18 needed 1,825.
     - none
     - None needed.
     - The top's ``slack`` check at FF, flat timing in ``func`` and ``shift``.
   * - T2
     - The broadcast stages in channels 1 and 2 (79 registers each) hang on taps whose trees are smaller than those of channels 0 and 3 (655 registers each), and no designed delay covers a channel's own tree. Their registers come at 351.6 and 348.6 ps at SS and 213.3 and 212.0 ps at FF, 18.0 to 21.0 ps and 10.5 to 11.8 ps before the mean, and 18.8 and 19.7 ps at FF before ``u_lane1`` and ``u_lane2``, which they feed. In the top's own timing after the stage, ``bc_data`` keeps 18.3 ps of hold into ``u_lane1`` and 16.9 ps into ``u_lane2`` at FF, against 28.4 ps into ``u_lane0``. That is above every repair margin, so no stage adds a hold buffer there. Flat timing kept only +6.9 ps on ``bc_data`` into ``u_lane1`` in record f03, on run r18, whose stock tree stage put the top's leaves from 322.6 to 337.4 ps at FF and the lanes' registers from 326.5 to 339.2 ps. If channel 1's registers lay with lane 1's in run r18 and the rest of the path is unchanged, the new offset of 18.8 ps takes flat hold on these ports to about -12 ps, and nothing in the flow mends it, since the top's own timing keeps +16.9 ps or more. This is a projection, since flat timing needs the routed top.
     - medium
     - The tree stage gives each group of the top's registers that lies early against the latest group a designed delay at its foot, solved with the same mix of buffers. In a second trial on the same placement it put one BUFx4 of super-low threshold at the feet of channels 1 and 2 and two at the synchronizer's, and the five groups came to 365.1 to 368.2 ps at SS and 221.3 to 232.2 ps at FF, the top's registers spanning 361.3 to 372.5 ps at SS and 218.5 to 232.2 ps at FF.
     - The tree stage's balance report, which then lists every channel, flat timing at FF (``bc_data`` of ``u_lane1`` and ``u_lane2``).
   * - T3
     - Setup at SS through the trunk and the designed delays. The trial's worst setup at SS is +86.2 ps after the stage's repair (``hdr_out[436]``, +81.6 ps in the OpenSTA session), against +94.8 ps in the stock tree stage of run r18. Broadcast stage 0 feeds stage 1 with its capture 24.9 ps earlier at SS than a balanced tree gives, header stage a feeds stage b 8.9 ps earlier, and the lanes' ``bc_credit`` outputs reach the stages in channels 1 and 2 about 23 ps earlier, while every such path keeps at least +81.6 ps. The broadcast inputs of the lanes keep at least +575.4 ps at SS (``bc_data`` of ``u_lane1``), the lanes' ``bc_credit`` +728.8 ps and the update partition's ``bc_credit`` +299.4 ps. The lanes' registers lie 4.6 ps and the update partition's 0.3 ps later than the top's mean at SS.
     - none
     - None needed.
     - The top's ``slack`` check at SS, flat timing at SS.
   * - T4
     - The reset synchronizer's tap. Its two flops take a tap of their own, fed along the south margin from the channels' west branch, and in the trial they lie 342.9 ps behind the port at SS and 215.8 ps at FF. They are the top's earliest registers, 26.7 and 8.0 ps before the mean, which leaves 23.3 ps of the 50 ps that a port register may lie from it (9.7 ps in release 1.1). Hold from ``scan_in[11]`` into ``u_core_reset_sync``, the miss of run r21, gains because the capture comes early. The west margin beside the flops is full of AHB port buffers, so the tap was legalized 9.2 um south of its place (y = 47.5 um, not 56.7 um) and the legalization moved 63 of those buffers by up to 6.2 um. The tree builder put three BUFx12 under the tap for its two flops. The AHB inputs kept at least +485.8 ps of setup and +69.1 ps of hold in flat timing on run r18, so the moves cost nothing that matters.
     - none
     - None needed. If margin is wanted, one regular-threshold BUFx2 at the tap's input puts the flops about 3.6 ps late at FF and 3.1 ps early at SS.
     - The top's ``clocks`` check (port registers within 50 ps of the mean at SS, TT and FF), ``slack`` at FF.
   * - T5
     - The four lane placements on one constraint set. Every arm of the lanes' tree runs 43.1 to 43.2 um, and the lanes' pins come within 1.3 ps of each other (181.1 to 182.4 ps at SS, 111.1 to 112.2 ps at FF). Lane 1's pin stands 2.8 um above the buffer halfway along the west arm, but its driver takes the edge from the west branch's buffer 43.1 um away, over the same length as lane 0's, so the short placement gains nothing. All four take one view and one latency figure, and their registers agree within 1.2 ps. The placements differ only in the channel that drives their ``bc_*`` inputs (row T2), while ``req_*``, ``res_*``, ``rst_n`` and ``scan_in`` see the same clock in all four.
     - none
     - None needed.
     - The top's ``clocks`` check, flat timing with all four placements.
   * - T6
     - The designed delays on the rebuilt views. The stage solves them from each partition's ``.clock`` figure. The update partition's rebuilt view gives 72.48 ps at FF and 115.85 ps at SS (71.33 and 113.58 ps in release 1.1), which keeps one BUFx2 and one BUFx4 on its branch and puts its registers about 11.5 ps late at FF and 2.5 ps at SS. Stepping the lanes' figure from -15 to +15 ps at FF, with 1.6 times as much at SS, through the stage's rounding on the trial's arrivals leaves the lanes between 11.0 ps late and 2.9 ps early at FF. When the lanes lie late the channels' branch is solved with a bound of 1000 ps, so nothing keeps its delay from leaving the lanes more than 5 ps early at FF, the direction of record f01, although that does not happen in this range. With the lanes late, flat timing, which counts the top's port budgets from the mean over the registers of every level, places that mean about 7 ps later at FF and 4 ps later at SS than the top's own timing does, which costs ``hdr_out`` that much hold in flat timing.
     - low
     - The channels' branch is scored as failing when its delay passes the lanes' lag at FF by more than 5 ps, as the partitions' branches are in the other direction. The flat mean needs nothing while the ECO repairs hold 15 ps past zero.
     - The tree stage's balance report on the rebuilt views, flat timing.
   * - T7
     - Scan shift through the trunk. The top has no clock gate, so in ``shift`` (10 ns, ``scan_en`` at 1) every register is clocked through the same trunk and taps as in ``func``, and hold is checked with the same 8 ps uncertainty. The tree stage and every later repair release ``scan_en`` from its case analysis, so the chains' hops between channels (channel 2 into channel 3 loses 9.5 ps at FF against a balanced tree) are repaired together with the functional paths. A lane's ``scan_in`` keeps 13.8 to 15.0 ps at FF in the top's timing after the stage, and flat timing counts it from a later mean (row T6).
     - none
     - None needed.
     - The ``slack`` check in ``shift``, flat timing in ``shift``.
   * - T8
     - The trunk's wires. The trunk stands on rows of the south margin from y = 0.27 um to 2.7 um, which it shares with the 1,392 port buffers of the request inputs on the rows at 1.35 to 2.16 um, and legalizing the trunk moved none of those by more than 0.27 um. Its wires of about 43 um along the margin can take only M4 and M6 of ``CLOCK_LAYERS`` (M4 to M7), and on M6 they must pass the via stacks that join the margin's rails to the M7 straps. The stage estimates every clock wire on M5 (19.3 ohm/um, against 20.3 on M4 and 11.9 on M6). The channels' branch also climbs 44 um from each foot to its tap, which the lanes' branch does not, so the balance between the branches can move by a few picoseconds once the wires are routed. The trial was not routed, so none of this was seen on wires.
     - low
     - None now.
     - The global route stage's congestion report and the trunk nets' layers, the top's ``clocks`` check and flat timing on the extracted route.
   * - T9
     - The margin feed hangs on the channels' west branch buffer, which then drives three loads over about 100 um of wire, where the east branch buffer drives two over 86 um. At SS the input slew is 49.6 ps at channel 0's foot and 51.9 ps at the feed's first buffer, against 35.7 to 40.3 ps at the other feet, and channel 0's registers end 8.9 ps later than channel 3's (376.5 and 367.6 ps). The feed's two wires run 57.6 and 59.2 um, longer than the 45 um that section Clock distribution gives as the trunk's longest.
     - low
     - The synchronizer's foot now hangs on the first buffer of the update partition's chain along the margin, 76 um east of it, and the west branch buffer drives only the two feet. In the second trial channels 0 and 3 came to 368.3 and 367.6 ps at SS before the designed delays.
     - The tree stage's balance report.
   * - T10
     - The later stages and the trunk. ``lock_clock_tree`` follows ``clk`` through every buffer, so the trunk, its designed delays and the taps' trees are FIRM from the tree stage on, and no later legalization moves them. The ECO locks only the cells that are PLACED for its legalization and frees them after it, which leaves the FIRM ones alone. The repairs of the global route, the ECO and fill size, buffer or swap data paths only: in the trial the top's ``clk`` still had 171 cells after the stage's own design and hold repair. Fill's slew swaps act only on drivers over the Liberty limit of 320 ps, while the trunk's worst input slew at SS is 51.9 ps and the registers' clock pins see at most 32.8 ps. The final stage changes no cell, so sign-off times the tree as the tree stage built it, on routed wires.
     - none
     - None needed.
     - Fill's ``reports/fill_swaps.txt``, which names every swapped cell, the top's ``clocks`` check.
   * - T11
     - After routing no report gives the branches' arrivals. The balance report is written in the tree stage on placement estimates, and the final stage reports only ``report_clock_skew``, which sets the partitions' clock pins against the top's registers (258.4 ps of setup skew in the trial) and so shows nothing of the balance. A branch that routing moves shows only as port skew in sign-off or as slack.
     - low
     - ``make clock-table`` now also writes a line for each channel and the west margin on the final layout, one session a corner. On run p04 the channels lie within 1.9 ps of the top's mean at SS, TT and FF, and the synchronizer within 7.2 ps.
     - The final stage's report.
   * - T12
     - The hold ECO stage is removed. It was added because the ECO timed its new clock leaf buffers without wires (run r21: the synchronizer's leaf came 27 ps late at FF, and hold missed by 13.8 ps into it and by up to 5.3 ps on three header inputs). The ECO now adds no clock cell, so the clock that its hold repair times stays as it is when the changed nets are routed again. What remains is the hold that routing the hold buffers again takes, which together with the clock leaves' nets came to up to 11.3 ps on the header inputs in run r19, against the 5 ps that the ECO repairs past ``ECO_HOLD_MARGIN``. No stage repairs hold after the ECO, and fill's threshold swaps, which only speed cells up, come after it. The first timing of the routed ECO is fill's ``reports/swaps_before.txt``.
     - low
     - None needed. A hold miss there would need the stage back for that run.
     - Fill's ``reports/swaps_before.txt``, the top's ``slack`` check at FF, flat timing.
   * - T13
     - IR drop with the new power. The partitions' power falls by some 20 mW each with their SRAM gates, which lowers the current that the top's grid carries to their M6 pins. The top's ``clk`` has 171 cells in the trial (26 BUFx12 of low threshold, 5 of super-low threshold, 39 BUFx12 and 99 BUFx8 of regular threshold and the two delay buffers), where the stock tree stage of run r18 added 526 delay buffers at its leaves and 32 ahead of the partitions' pins, besides the ECO's leaf buffers. The trunk puts 28 cells on the south margin's rows, which the margin feeds of the power grid serve beside the port buffers. The top's drop should fall. No IR analysis was run on the trial.
     - none
     - None needed.
     - The top's ``ir`` check with the partitions' power from their new runs.
   * - T14
     - Kowloon-LFIB Specification, section Clock distribution, says that the trunk is balanced by construction and that no trunk wire runs more than about 45 um between buffers. In the trial the top's registers spread from 342.9 to 381.1 ps at SS (210.7 to 232.2 ps at FF), the channels' means lie 27.9 ps apart at SS, and the margin feed runs 57.6 and 59.2 um. The section gives no figure for the channels' registers or the synchronizer, which the designed delays do not reach.
     - low
     - The section says which branches the designed delays balance, the groups' feet among them. The figures of the built top go in the record of its run.
     - No check reads the documents' text.

Notes adopted with these findings: throughput is measured over whole
multiples of 16 cycles, because 3.75 is met only as an equality at a
saturated limiter. The minimum ``rst_n`` length also covers the registered
reset stages and the credit return. Latency is counted from accepting edge
to capturing edge. The member index stage closes only on LVT or SLVT cells,
and the top's estimate of 10,000 cells must not be reached by padding.
