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
a severity of none there means that the case holds as changed. Bench runs
are named as in ``make bench`` (``test=NAME``).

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

Notes adopted with these findings: throughput is measured over whole
multiples of 16 cycles, because 3.75 is met only as an equality at a
saturated limiter. The minimum ``rst_n`` length also covers the registered
reset stages and the credit return. Latency is counted from accepting edge
to capturing edge. The member index stage closes only on LVT or SLVT cells,
and the top's estimate of 10,000 cells must not be reached by padding.
