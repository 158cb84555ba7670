==========================
Kowloon-LFIB Specification
==========================

Design
======

Kowloon-LFIB resolves an MPLS forwarding equivalence class (FEC) to its
outgoing label binding. It is built in ASAP7 for a 1.0 GHz core clock and
serves four ingress pipelines of a router chip, one per lookup lane. A lane
accepts one request per cycle, hashes the 320-bit flow key, reads the FEC's
group descriptor, selects one member of the equal-cost group from the hash
and checks the chosen label against the label range of the member's next
hop. The update partition holds the AHB-Lite programming port and a shadow
copy of all three tables. It encodes each entry with a SEC-DED code and
broadcasts ordered writes to the four lanes. The top level also carries the
parser's 576-bit header bus through two register stages.

================  ===============  ==========================  ================  ========================  ============================================================
Level             Module           Instances                   First estimate    Synthesized (planned)     SRAM macros
================  ===============  ==========================  ================  ========================  ============================================================
top               ``lfib_top``     1                           10,000            2,956 (3,000)             none
lookup lane       ``lfib_lane``    ``u_lane0`` to ``u_lane3``  20,000            10,815 (11,000)           4 ``fakeram7_256x32``, 4 ``fakeram_256x64``, 1 ``fakeram7_256x34``
update partition  ``lfib_update``  ``u_update``                18,000            5,831 (6,000)             the same nine, holding the shadow
================  ===============  ==========================  ================  ========================  ============================================================

The first estimates were replaced by the synthesized sizes at RTL freeze,
and the planned sizes follow them (the sign-off limits hold twice each,
22,000, 12,000 and 6,000 cells). Each level's outline at RTL freeze is also
its area goal: 12,900 um² for a lane, 11,000 um² for the update partition
and 75,600 um² for the die (section Partition outlines). The
first estimate of 10,000 cells for the top was a ceiling. Its content is counted
under Floorplan, and the top must not be padded to reach the plan. The
write-buffer depth (``WRITE_BUFFER_DEPTH`` in ``lfib_pkg``, planned 8,
accepted 4 to 16) changes the lane size more than any other choice. It is
16, because the lane synthesized to 8,156 cells at 8 entries and to 10,815
at 16 (runs r01 and r02), and 16 comes nearest the planned 20,000. No
instance overrides a parameter.

========  ==================  ===================  ==========================================================
Clock     Period in ``func``  Period in ``shift``  Logic
========  ==================  ===================  ==========================================================
``clk``   1.0 ns              10 ns                lanes, update sequencer and shadow, top stages, header bus
``hclk``  2.0 ns              10 ns                AHB-Lite slave and the ``hclk`` half of the command port
========  ==================  ===================  ==========================================================

The two clocks are asynchronous in both modes. In ``shift`` mode
``scan_en`` is 1 by case analysis, and in ``func`` it is 0.

All sizes, cell counts and timing figures in this specification are
estimates from the derivations shown. Figures that rest on the abstract
SRAM models stay estimates after the runs as well.

Lookup function
===============

Hash
----

The lane computes the zlib CRC-32 (reflected polynomial 0x04C11DB7, initial
value and final XOR 0xFFFFFFFF) over the 40 bytes of the key. Byte i is
``key[8i+7:8i]`` and byte 0 is taken first. The CRC is folded to 16 bits as
``hash16 = crc[31:16] ^ crc[15:0]``. For an all-zero key the CRC is
0xE9EC3DB1 and ``hash16`` is 0xD45D.

Member index
------------

The descriptor of FEC f is in bank ``f[1:0]`` at row ``f[9:2]``. It gives the
member base b and the member count c, which is the stored field plus one
(1 to 64). The member index is::

   m = (b + ((hash16 * c) >> 16)) mod 1024

The offset ``(hash16 * c) >> 16`` lies between 0 and c - 1, so a group
occupies c consecutive member entries and may wrap from entry 1023 to entry
0. For example, base 1020, count 8 and the all-zero key give offset 6 and
member index 2. The member is in bank ``m[1:0]`` at row ``m[9:2]``.

Range check
-----------

The range entry is the row given by the member's next hop. The label that
is checked is the one the next hop receives on top of the stack, which is
the tunnel label when the member pushes and the swap label otherwise. A
member pushes when its push flag (``flags[0]``) is set and its tunnel label
is not 3. Label 3 is the implicit null label, which is never carried in a
label stack, so a member with the push flag and tunnel label 3 pushes
nothing and is looked up exactly as a member without the push flag. The
check passes when the range entry is valid, the label is at least the base
label, and ``label - base < 2^size``. Labels are 20 bits wide and the size
exponent is 0 to 31, so a size of 20 or more passes every label at or above
the base.

An AHB read of such a member returns the push flag and the tunnel label as
written.

Exceptions
----------

The lane reports the first condition of the following list that holds.

====  ========================  ============================================================
Code  Name                      Condition
====  ========================  ============================================================
5     descriptor uncorrectable  the descriptor word has an uncorrectable error
1     descriptor invalid        the descriptor's valid bit is 0, or the lookup was accepted during the lane's table clear
6     member uncorrectable      the member word has an uncorrectable error
2     member invalid            the member's valid bit is 0
7     range uncorrectable       the range word has an uncorrectable error
3     range invalid             the range entry's valid bit is 0
4     label out of range        the range check fails
0     none                      all checks pass
====  ========================  ============================================================

A result with a nonzero code carries zero labels, push flag and next hop,
and always carries the request's tag. The corrected flag is the OR of the
single-error flags of the descriptor word, of the member word unless the
descriptor gave an exception, and of the range word unless the descriptor
or the member gave one. The result fields are listed in Kowloon-LFIB
Interface, section Lookup ports.

Table formats
=============

Each entry is a Hsiao SEC-DED codeword with the check bits above the data
bits (codeword = {check, data}).

==========  =======  ========================  ========  ====  =====  ============================================================
Table       Entries  Bank and row              Codeword  Data  Check  Data fields (bit positions)
==========  =======  ========================  ========  ====  =====  ============================================================
descriptor  1024     ``f[1:0]``, ``f[9:2]``    32        26    6      [0] valid, [10:1] member base, [16:11] member count minus one, [25:17] reserved
member      1024     ``m[1:0]``, ``m[9:2]``    64        57    7      [0] valid, [20:1] swap label, [40:21] tunnel label, [48:41] next hop, [56:49] flags ([49] push)
range       256      one bank, row = next hop  34        27    7      [0] valid, [20:1] base label, [25:21] size exponent, [26] reserved
==========  =======  ========================  ========  ====  =====  ============================================================

Reserved bits are stored and returned as written and are ignored by the
lookup. An all-zero codeword is a clean entry with valid 0, which is the
content of all tables after the clear.

Parity-check matrix
-------------------

For a code with r check bits and k data bits, the column of data bit i
(i = 0 to k - 1) is the i-th r-bit vector of odd weight 3 or more, taking
weight 3 first, then 5, then 7, and within one weight the vectors in
increasing integer value. The column of check bit j is the unit vector
``1 << j``. Check bit j is the XOR of the data bits whose column has bit j
set.

With six check bits there are 20 vectors of weight 3 and 6 of weight 5,
which is the descriptor's 26 data bits. With seven there are 35, 21 and 1,
so the member code uses all 57 columns including the weight-7 column, and
the range code uses the first 27 columns of weight 3. The first columns of
the six-bit code are 0b000111, 0b001011, 0b001101 and 0b001110.

The decoder recomputes the check bits and XORs them with the stored ones.
A zero syndrome means a clean word. A syndrome equal to a data or check
column marks a single error at that bit, which is corrected. Any other
syndrome is uncorrectable. Because every column has odd weight, a double
error gives a nonzero even syndrome, which matches no column. The following
codewords serve as reference values.

==========  =====================================  ==================
Table       Data                                   Codeword
==========  =====================================  ==================
descriptor  0x0000001 (valid only)                 0x1C000001
descriptor  0x0003FF9 (valid, base 1020, count 8)  0x3C003FF9
member      0x000000000000001 (valid only)         0x0E00000000000001
range       0x0000001 (valid only)                 0x038000001
==========  =====================================  ==================

Lane pipeline
=============

A request is registered in R0 at the lane's south edge. Each row below is
one register stage, and the work is done in the cycle before the register
loads. A request accepted at edge E0 loads Rn at edge En.

=====  ============================================================
Stage  Work in the cycle before it
=====  ============================================================
R0     request captured at the port (FEC, key, tag)
R1     CRC-32 of the key folded to ``hash16``. Descriptor bank read issued (the SRAM takes the address at E1). Write-buffer compare on the FEC, hit and data registered
R2     descriptor word from the bank multiplexer, or the forwarded word on a hit
R3     descriptor SEC-DED decode and correction
R4     member index from ``hash16``, count and base
R5     member bank read issued. Write-buffer compare on the member index
R6     member word selected
R7     member SEC-DED decode and correction
R8     range read issued on the next hop. Write-buffer compare
R9     range word selected
R10    range SEC-DED decode and correction
R11    range check, exception code and result register at the north edge
=====  ============================================================

The three read points R1, R5 and R8 govern the ordering rules below. The
key is held only to R1, and the tag travels to R11. A lookup accepted while
the lane's table clear runs is marked at R0, reads no bank and leaves with
exception 1 and zero fields.

The member index (R4) is the deepest stage, a 16 x 7 multiply followed by a
10-bit add. It closes only on LVT or SLVT cells, within the limit of 35%
SLVT cells per level, and is the main timing risk of the lane. A second
stage for it would move R5 to R11 one cycle later. That change stays inside
the latency bound and the fence margins below, and is held in reserve.

Write buffer
------------

Each lane holds one in-order write buffer of ``WRITE_BUFFER_DEPTH`` entries.
An entry holds the table (2 bits), the address (10 bits) and the codeword
(64 bits). A broadcast write enters the buffer at the edge at which the lane
samples ``bc_valid = 1``, one per cycle at most. The lane does not refuse
or stall a broadcast, because the credits of the update partition guarantee a
free entry.

Only the head entry retires, into its bank, and only in a cycle in which the
lookup at that table's read stage does not read that bank. A lookup that
carries a descriptor exception reads no member bank. The descriptor
banks are checked against R1, the member banks against R5 and the range
bank against R8. The single range bank is free only in a cycle that carries
no lookup at R8. Each retirement sends a one-cycle pulse on ``bc_credit``
from a flop.

Forwarding
----------

The compare at R1, R5 and R8 covers the entries that are in the buffer
during the cycle before the read edge, which are the writes sampled at an
earlier edge and not yet retired. It takes the youngest entry with the same
table and address. A write that retired earlier is already in the bank.
Each table read therefore returns the table's content as of the read edge,
whether the word comes from the bank or from the buffer. A read at edge T
includes all writes that the lane sampled at edge T - 1 or earlier.

Refusal limiter
---------------

A head entry that has waited 8 cycles asks for a bubble. The limiter grants
one by holding ``req_ready`` low for one cycle, and grants at most one in any
16 consecutive cycles. The empty slot left by the refusal passes R1, R5 and
R8 in turn, so one bubble frees the descriptor, member and range read stages
in three different cycles. At full load a descriptor or member write retires
as soon as a lookup reads another bank, which for spread traffic is three
cycles in four. A range write at full load always needs a bubble.

The refusal follows the write by a fixed time. A write that the lane samples
at edge W into an empty buffer, with every lookup reading its bank and no
grant in the previous 15 cycles, holds ``req_ready`` low in the cycle after
edge W + 9, so no request is accepted at edge W + 10.

Credits
-------

The update partition keeps one credit counter per lane. A counter starts at
``WRITE_BUFFER_DEPTH``, loses one for each broadcast and gains one for each
pulse on ``bc_credit[k]``. A broadcast goes out only when all four counters
are above zero, so no lane buffer can overflow.

The credit round trip to lane 3, the farthest lane, is about 8 cycles when
the bank is free. It is made of the four broadcast stages, the sample at the
lane, the retirement with the lane's credit flop, the broadcast stage's
credit flop and the sample in the update partition. A depth of 8 would already
let the update broadcast in each cycle while banks are free. The depth
only sets how far the update can run ahead of retirements. The AHB port and
the scrub issue far less than one write per cycle, so any depth from 4 to 16
gives the same sustained update rate.

Fences
------

Software replaces a group make-before-break. It writes the new members into
unused entries, then the descriptor, and only then reuses the old members or
retires the old next hop's range entry. A lookup reads the three tables at
different edges, so a write issued after a descriptor write must not reach a
lookup that read the old descriptor.

A lookup accepted at E0 reads the descriptor at E1, the member at E5 and the
range at E8, and a read at edge T sees the writes sampled up to T - 1. Let a
descriptor write be sampled at edge D. The last lookup that reads the old
descriptor has E1 = D. It reads its member at D + 4 and its range at D + 7,
and so sees member writes sampled up to D + 3 and range writes up to D + 6.
A member write must therefore be sampled at D + 4 or later, and a range
write at D + 7 or later. In the same way a lookup that read the old member
at E5 = M reads its range at M + 3, and a range write that follows a member
write must be sampled at M + 3 or later. Each lane samples the broadcasts at
a fixed distance from the update partition, so the same spacing holds
between broadcast cycles.

====================  =================  ========  ======================================  ==========
After a broadcast of  Next broadcast of  Minimum   Rule                                    Margin
====================  =================  ========  ======================================  ==========
descriptor (cycle n)  member             4 cycles  none in n + 1 to n + 8, first at n + 9  5
descriptor (cycle n)  range              7 cycles  none in n + 1 to n + 8, first at n + 9  2
member (cycle n)      range              3 cycles  none in n + 1 to n + 4, first at n + 5  2
====================  =================  ========  ======================================  ==========

A descriptor broadcast after any write, and a member broadcast after a
member broadcast, need no gap, because a lookup that reads the new
descriptor reads the member and range tables later still. The margin of two
cycles keeps both fences valid if a stage is added between R1 and R8. The
fences apply to all broadcasts, scrub steps included.

The broadcast, credit and fence protocol is checked by a Murphi model
(``make model``) with two lanes, buffers of two entries, the fences above and
one core reset. It leaves out lanes 2 and 3, the AHB side, SEC-DED and error
injection (a table word is a version number), and the bank conflicts inside
a lane, for which a head retires one to three cycles after it reaches the
head. Its clear lasts 4 cycles instead of 256. Each lane makes one lookup at
a time, and software runs a fixed group-replacement program with scrub steps
allowed between any two of its writes.


Protocol model results
----------------------

``make model`` runs two Murphi models with Debian's ``rumur``. The broadcast
model (4,323,153 states, about 2 minutes) and the lane pipeline model
(3,481,688 states at the real read points R1, R5 and R8, with the 8-cycle
bubble request and the one-in-16 limiter, about 2 minutes) find no error.
Each property was seen to fail on a deliberately broken copy. The lane
model leaves out the decode and result stages, and both leave out the AHB
side, ``hresetn``, SEC-DED and buffers deeper than two entries. The lane
model lowers ``req_ready`` in the cycle after the edge at which the head's
wait reaches 8 cycles, one cycle before the RTL, which registers the bubble
request once more, so it checks retirement by the 17th edge, and the
counterexample below is the model's.

The models settle the following rules, and each counterexample is a case
of the testbench.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample that fixes it
     - Bench run
   * - fences of 8 and 4 cycles, with 2 cycles of margin
     - a descriptor fence of 5 or a member fence of 1 lets a lookup read a retired range for its old member
     - ``replace``
   * - ``rst_n`` low for at least 3 cycles
     - at 2 cycles a credit pulse from lane 1 reaches the update after it leaves reset, and its counter exceeds the buffer depth
     - ``core_reset``
   * - software commands go before scrub steps
     - scrub descriptor steps re-arm the descriptor fence and hold a waiting member write back without bound
     - ``secded`` (interval 0)
   * - forwarded word registered at the compare edge
     - the matching head retires at that edge and leaves the buffer
     - ``forwarding``
   * - limiter grants only 16 cycles after a grant
     - a grant after 15 cycles gives two refusals in one window of 16
     - every run (assertion)
   * - a head retires by the 18th edge after it becomes the head
     - a range head waits 8 cycles and the bubble reaches R8 7 edges later, so a bound of 16 fails
     - ``forwarding``

The 16-cycle wait after the shadow clear is margin only, because a
broadcast and a lane's reset travel through the same stages. A full buffer
of 16 entries drains within 16 x 18 = 288 cycles in the worst case.

Update partition
================

=========================  =====  ============================================================
Unit                       Clock  Function
=========================  =====  ============================================================
``lfib_ahb_slave``         hclk   AHB-Lite slave for 32-bit word transfers. Decode errors are answered at once, every other transfer waits for the core side
``lfib_command_port``      both   one command in flight, handed between the clocks by a request and acknowledge handshake through ``lfib_sync``
``lfib_update_sequencer``  clk    shadow access with encoding and decoding, broadcast with fences and credits, member staging and read snapshot, scrub, table clear
``lfib_update_registers``  clk    control, status, scrub interval, error counters, last uncorrectable address, error-injection masks
=========================  =====  ============================================================

Command port
------------

The ``hclk`` half holds the request flag, its state, and the command payload
(address, write flag and write data). The payload registers have no reset
and load only when a new request starts, so they stay stable for as long as
the ``clk`` half may sample them. ``hresetn`` clears only the request and
state flops. The ``clk`` half presents the command to the sequencer and
holds the response payload (read data and error flag) in flops until the
``hclk`` half has acknowledged it. It is reset by the fabric reset through
``lfib_sync``, never by ``rst_n``, and answers ERROR itself while the
sequencer is in core reset.

A command-outstanding flag in ``clk`` is set when the sequencer takes a
command and cleared only by the sequencer's completion or by ``rst_n``. While
it is set the port presents no new command and discards a completion that
belongs to a command abandoned by ``hresetn``. After ``hresetn`` the ``hclk``
half starts no request until it has seen, through a synchronizer, the ``clk``
half in reset and out of it again. A transfer that arrives meanwhile waits.

Sequencer
---------

The sequencer runs one operation at a time, either a software command or a
scrub step, and each is atomic. The order between a scrub step and a waiting
command is free. A table write encodes the data, applies error injection,
writes the shadow, waits for the fences and credits and broadcasts the
codeword. It completes in the cycle in which its broadcast goes out, and
only then does the port answer OKAY. A table read decodes the shadow word
and answers with the corrected data, or with ERROR for an uncorrectable
word. Read-back does not write the shadow or count an error. The
sequencer also keeps the staged member low word and the member read
snapshot, whose rules are given in Kowloon-LFIB Interface, section Table
access.

Scrub
-----

Scrub is off after reset. With ``CONTROL.scrub_enable`` set, the sequencer
takes one step every ``SCRUB_INTERVAL`` cycles, counted from the end of the
previous step, and a value of 0 acts as 1. The walk covers descriptors 0 to
1023, members 0 to 1023 and ranges 0 to 255, 2,304 entries, and then wraps,
adding one to ``SCRUB_PASSES``. Clearing ``scrub_enable`` stops the walk after
the current step, and setting it again resumes at the next entry. After
``rst_n`` the walk starts at descriptor 0. ``hresetn`` does not move it.

A step reads and decodes the shadow word. A clean word is broadcast as it
is. A word with a single error is written back corrected, counted in
``CORRECTED_COUNT`` and broadcast corrected. Each step that decodes thus
rewrites the lanes' copies, which repairs errors that only a lane holds. An
uncorrectable word is counted in ``UNCORRECTABLE_COUNT``, logged in
``LAST_UNCORRECTABLE``, left unchanged in the shadow and not broadcast. A
step ends in the cycle of its broadcast or of its log entry. Scrub writes
carry the shadow's current word, so they do not change a table's content, and
they are not injected.

Pass time at full lookup load
-----------------------------

Let s be a step's length without waiting, 6 cycles from its start to its
broadcast (read issue, read capture, decode, check, encode and broadcast),
and I the effective interval. Each broadcast needs a credit in all four
lanes, and at full lookup load a range write retires only in a bubble, one
per 18 cycles. Once the first ``WRITE_BUFFER_DEPTH`` range steps have
filled the buffers, each further range step must wait for a credit, so
range steps come no faster than one per 18 cycles. Descriptor and member
writes retire within a cycle or two when the lookups spread over the four
banks, and need a bubble each only when all lookups read the bank of the
head write. The pass time is::

   P = 2048 * max(s + I, r) + 256 * max(s + I, 18) + f

with r = 1 for spread traffic and r = 16 in the worst case, and f at most
12 cycles of fence waits at the two changes of table.

==================  =======================  ============================================
``SCRUB_INTERVAL``  Traffic                  Pass time (estimate, s = 6)
==================  =======================  ============================================
16 (reset value)    any load                 2,304 x 22 = 50,688 cycles (51 us)
1                   full load, spread banks  2,048 x 7 + 256 x 18 = 18,944 cycles (19 us)
1                   full load, one bank      2,048 x 16 + 256 x 18 = 37,376 cycles (37 us)
1                   no lookups               2,304 x 7 = 16,128 cycles (16 us)
==================  =======================  ============================================

When s + I is 18 or more (an interval of 12 or more), the pass time does not
depend on the lookup load. Each range step costs each lane one refused
request at full load, 256 per pass.

Error injection
---------------

``INJECT_CONTROL`` bit 0 selects the shadow and bit 1 the lanes. Software
writes the masks and then the control bits. The next committed software
table write (descriptor write, member high write or range write) XORs
``{INJECT_MASK_HIGH, INJECT_MASK_LOW}``, cut to the codeword width, into the
codeword after encoding, in the shadow, in the broadcast or in both.
``INJECT_CONTROL`` then returns to 0. One mask bit plants a single error and
two bits a double error, so the testbench can reach each decode case from
the bus alone. A write answered ERROR leaves the injection armed.

Throughput and latency
======================

Without updates, ``req_ready`` stays high after the reset, and each lane
accepts one request per cycle, which gives 4.0 lookups per cycle. A lane
refuses a request only for a bubble, at most once in any 16 consecutive
cycles, so over any window of 16m cycles each lane accepts at least 15m
requests. At the highest update rate the limiter is saturated and the four
lanes give 4 x 15/16 = 3.75 lookups per cycle. This meets the goal of 3.75
only as an equality. It is measured over a whole multiple of 16 cycles,
since a window of another length can hold one refusal more than its share.

A request accepted at edge E0 has its result in R11 at E11, on the north
ports during the following cycle, and captured by the neighbour at E12. The
latency from accepting edge to capturing edge is 12 cycles for all requests,
against the bound of 15. It does not depend on load, forwarding or errors,
because the lane does not stall after accepting a request.

Resets
======

Structure
---------

``rst_n`` may be asserted asynchronously at the top port. It is synchronized
once by ``u_core_reset_sync`` (two flops, no reset of their own). The
synchronizer output resets ``u_update`` and enters ``u_broadcast_stage0``.
The reset register of stage k feeds lane k and stage k + 1, so lane k's
``rst_n`` follows the synchronizer by k + 1 cycles. Inside a lane only the
``req_ready`` flop resets straight from the ``rst_n`` port. All other lane
logic resets from a copy of ``rst_n`` registered once, so ``req_ready`` is
already low in the first cycle in which the rest of the lane is in reset.

``hresetn`` is released on an ``hclk`` edge and is used directly by the
``hclk`` flops of the slave and of the command port. Only the fabric reset
state crosses into ``clk``. It is registered once in ``hclk``
(``fabric_reset_hclk_n``), so that the crossing starts at a flop and not at
the port and its AHB input budget (run r03), and then passes ``lfib_sync`` in
``lfib_command_port``, where it resets the ``clk`` half one ``hclk`` cycle
later than the ``hclk`` half. All flip-flops use a synchronous reset, so
both clocks must run during either reset.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Logic
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - lanes
     - Lookups in flight are lost, write buffers empty, tables cleared in 256 cycles.
     - No effect, lookups go on.
   * - sequencer, shadow, registers, credit counters
     - Reset, shadow cleared, counters at ``WRITE_BUFFER_DEPTH``, scrub off.
     - No effect. A command already taken completes and its effect stays.
   * - staged member low word, read snapshot
     - Cleared.
     - Cleared.
   * - command port, ``clk`` half
     - Not reset. The outstanding flag clears, and the held command and any new one are answered ERROR while the sequencer is in reset.
     - Reset to idle. The outstanding flag stays, and the old completion is discarded.
   * - command port, ``hclk`` half, and AHB slave
     - Not reset. Transfers wait and get ERROR.
     - Reset to idle, and a response in flight is dropped.
   * - broadcast stages
     - Valid and credit flops cleared, payload kept.
     - No effect.
   * - header stages
     - No reset, the bus keeps flowing.
     - No effect.

Minimum lengths
---------------

===========  =============================  =============  ============
Reset        Specified minimum              Derived need   Margin
===========  =============================  =============  ============
``rst_n``    16 clk cycles (8 hclk cycles)  12 clk cycles  4 clk cycles
``hresetn``  4 hclk cycles (8 clk cycles)   3 hclk cycles  1 hclk cycle
===========  =============================  =============  ============

Both lengths hold from any state. For ``rst_n``, number the ``clk`` edges so
that edge 1 is the first at which ``u_update`` samples the synchronizer output
low, and let the output stay low for L edges. The logic is then in reset at
the following edges.

================================================  ========================
Logic                                             Edges at which it resets
================================================  ========================
``u_update``                                      1 to L
``u_broadcast_stage{k}``, valid and credit flops  k + 1 to L + k
lane k, ``req_ready``                             k + 2 to L + k + 1
lane k, all other logic                           k + 3 to L + k + 2
================================================  ========================

All core flops must be in reset at one common edge, so that no state from
before the reset survives in one partition after another has left reset.
The last logic to enter reset is lane 3 at edge 6, and the first to leave is
``u_update`` after edge L, which needs L of at least 6. The credit return
needs no more. The last credit that lane k can send before its inner reset
is sampled by stage k at edge k + 3, which lies inside the stage's reset
for any L of 3 or more, so the counters, back at ``WRITE_BUFFER_DEPTH``,
never count a credit for a write that the reset removed. A lane clears only
``res_valid`` in reset and lets its pipeline drain, so every lookup taken
before the reset must leave the lane while it lasts. With shorter resets
the bench's reset runs failed at 4 to 10 clk cycles, where results of such
lookups came out after the reset, and passed from 11. The asynchronous port
pulse may lose one edge in the synchronizer, so the port must be low for 12
clk cycles. The specification asks for 16.

For ``hresetn``, let the reset last N hclk cycles, or 2N ns. The ``hclk``
register passes a pulse of the same length, and the synchronizer into
``clk`` samples it at 2N edges and may lose one at each
end, so the ``clk`` half is in reset for at least 2N - 2 cycles. The ``hclk``
half waits until it has seen that state through a two-flop synchronizer,
which is certain only when the state lasts two ``hclk`` periods (4 ns). A
missed state would leave the ``hclk`` half waiting forever, so 2N - 2 must
be at least 4, which gives N of 3. The specification asks for 4.

Clear after reset
-----------------

After its reset each lane clears its nine banks to the all-zero codeword
through ``lfib_table_clear``, one row of every bank per cycle for 256 cycles.
The shadow is cleared in the same way, and ``STATUS.clear_done`` rises when
the shadow clear ends. Lanes accept requests during their clear and answer
them with exception 1. During the clear AHB table accesses get ERROR, while
register accesses work. The update partition broadcasts nothing until 16
cycles after the shadow clear ends. Lane k starts its clear k + 2 cycles
after the shadow (k + 1 broadcast stages and the inner reset copy), and a
broadcast reaches lane k's buffer k + 2 cycles after it is issued, so the
first write arrives about 16 cycles after lane k's clear has ended.

Floorplan
=========

The die is a rectangle of 416.8 x 181.2 um (run r06), 2.3:1 against the
planned 2.5:1, because the SRAM columns fix the height and 54% utilization
fixes the widths (see Partition outlines). The partitions stand
in one row, each the full height of the core, with ``u_update`` at the west
end and ``u_lane0`` to ``u_lane3`` following in pipe order. Channels between
partitions are 12 um wide, the limit for plain top channels. Requests enter
on the south edge below their lane, results leave on the north edge above
it, and ``clk`` enters on the south edge. The AHB-Lite port, ``hclk`` and
the resets enter on the west edge, and the header bus enters on the west
edge and leaves on the east.

===============================  ============================  ============================================================
Top unit                         Place                         Function
===============================  ============================  ============================================================
``u_core_reset_sync``            west margin, at ``u_update``  two-flop ``rst_n`` synchronizer
``u_header_stage_a``             channel west of ``u_lane0``   first 576-bit header stage
``u_header_stage_b``             channel west of ``u_lane3``   second 576-bit header stage
``u_broadcast_stage0`` to ``3``  channel west of each lane     one register stage of the broadcast bus and the reset, and one of the lane's credit return
===============================  ============================  ============================================================

Each lane therefore sees its broadcast, reset and credit ports one short
hop from a top register, and one lane budget holds in all four placements.

Partition outlines
------------------

Each partition outline is fixed at RTL freeze from its synthesized cell
area at 54% starting utilization::

   A = (A_cells + A_macros) / 0.54        W = A / H

The height H is set by a column of four macros of 42.0 um with gaps of
0.24 um, which keep the macros' M4 supply stripes on their 0.384 um pitch.
The core is 168.75 um tall and the partition 173.07 um with its margins.
The macro area is 4 x 8.36 x 42.0 + 4 x 16.72 x 42.0 + 8.93 x 42.0 um²
(``fakeram7_256x32``, ``fakeram_256x64`` and ``fakeram7_256x34``). The plan
estimated 0.15 um² per cell and 20,000 and 18,000 cells. The synthesized
areas replace those estimates.

===================  =======================  =======================
Item                 Lane (r02)               Update partition (r05)
===================  =======================  =======================
macros               4,589 um²                4,589 um²
synthesized cells    10,815, 1,717 um²        5,831, 738 um²
taps                 53 um²                   51 um²
outline              74.30 x 173.07 um        63.50 x 173.07 um
utilization          53.8%                    53.8%
===================  =======================  =======================

The die width is a west margin of 4.0 um, the update partition, four
channels and four lanes, and an east margin of 4.0 um, which makes
4.0 + 63.5 + 4 x (12 + 74.3) + 4.0 = 416.8 um. The height is 173.1 um plus
margins of 4.0 um on the north and south edges, which makes 181.2 um. A
ratio of 2.5:1 would need 453 um of width at this height, 36 um more than
54% utilization gives, and the channels may not be wider than 12 um, so the
ratio stays at 2.3:1. These sizes rest on the abstract SRAM views and are
estimates until the layout is final.

Lane and update partition plan
------------------------------

A lane holds two columns of four SRAMs against its west and east edges, with
the descriptor banks in the south half and the member banks in the north
half. The macro pins face a central logic spine of about 48 um, so the west
column is mirrored. The range SRAM stands at the north end of the spine.
Macros in a column keep a gap of 1.08 um, which keeps the M4 supply stripes
of neighbouring macros apart. Requests enter the spine from the south and
results leave it to the north. The update partition uses the same columns,
with the AHB slave and the command port at its west edge and the sequencer
toward the east. The lane's pins are placed as follows.

=====  =================================================================  =====================================================
Edge   Pins                                                               Layer and pitch
=====  =================================================================  =====================================================
south  348 request pins, ``clk``, ``scan_en``, ``scan_in``, ``scan_out``  M5 every 4 tracks (0.192 um), 67 um of the edge
north  70 result pins                                                     M5
west   77 broadcast pins, ``rst_n``, ``bc_credit``                        M6 every 2 tracks, about 10 um, just outside the band
=====  =================================================================  =====================================================

M6 band
-------

East-west top wiring crosses the partitions only in an M6 band about 60 um
tall across the middle of the die. Over ``u_lane0``, the busiest crossing,
the band carries the header bus (576 wires), the broadcast bus (77), the
reset (1) and the credit returns of lanes 1 to 3 (3), 657 wires in all. At
the M6 pitch of 0.064 um they need 42.0 um of tracks, or 56 um at 75% track
use. The band also holds five VDD and VSS strap pairs of the partitions,
each about 0.8 um wide with clearance, which brings it to about 60 um.
No partition routes M6 signal wires in the band. Repeaters
and the register stages stand in the channels under the band. The channel
west of ``u_lane0`` carries the largest load, about 660 flops of about
0.36 um² (scan flops), or about 240 um² against the 720 um² of channel under
the band. The asynchronous ``rst_n`` crosses ``u_update`` in the band to
reach ``u_core_reset_sync``.

Outside the band the top keeps its M1 to M5 wiring 0.5 um clear of the
partitions and its M6 wiring 1 um clear of their west and east edges, and
0.5 um of their north and south edges, by routing blockages. Within 1 um of
a side edge the detailed router may land a via from M7 on M6 beside a pin
column, where the partitions have no M6 of their own, so a partition must
keep M6 out of that strip outside its pins. The blockages steer the top's
routers only and are not kept in the final database.

The top has about 1,470 flops (1,152 header, 316 broadcast stage, 2
synchronizer) and about 2,500 repeaters, mostly one per header wire in each
margin and channel that the bus passes without a stage. With its clock
buffers this makes about 4,000 cells.

Repeaters
---------

Every top net that leaves its margin or channel through the band gets one
driver at the start of each partition that it crosses, in the margin or
channel that the crossing starts from, on the net's row in the band. Nets
are found by query after global placement: a net crosses when a load in
the band (within 14 um of it) lies in another margin or channel than its
driver. A net with more than 8 loads in one margin or channel (``scan_en``,
818 loads) is a tree, which repair builds. The nets of each margin or
channel are spread evenly over the band in the order of their mean rows,
2 um in from its edges, so that no row of a channel holds more repeaters
than it can take. This covers the header bus (``hdr_in`` across ``u_update``, stage a
to stage b across ``u_lane0`` to ``u_lane2``, stage b to ``hdr_out`` across
``u_lane3``), the broadcast bus and reset from each broadcast stage to the
next, the credit returns and the top's scan chains between channels. A
header input's own port buffer in the west margin is the driver of its
first crossing. Nothing else may stand between two repeaters, since no cell
can stand over a partition. The repeaters are placed before global route
and fixed after legalization. Repair may resize them, and setup repair runs
without buffer removal, so that none is taken out. Each legalization
releases them and fixes them again, and each later stage checks that every
one of them stands within 6 um of its planned place and beside no
partition, and fails naming the one that does not.

The wire is M6 between M5 and M7 at the minimum spacing of 0.032 um. The
kit's extraction rules give 11.88 ohm/um and, with both neighbours counted
as ground, 0.217 fF/um. A crossing is at most a partition and a channel
long, plus a run in the channel up or down to the load:

==========================  ============  ===========================
Crossing                    Straight      With the longest vertical run
==========================  ============  ===========================
``u_update`` and a channel  77.5 um       about 115 um
a lane and a channel        86.3 um       about 125 um
``u_lane3`` and the margin  78.3 um       about 115 um
==========================  ============  ===========================

At the far end the slew is taken as the driver's output slew from its
Liberty table at SS (input slew 100 ps, load the wire and 1.5 fF) combined
with the wire's own, ln 9 times its Elmore delay. The vertical runs use the
lower layers, whose resistance is up to three times that of M6, and routes
detour, so each driver is sized for half as much again as its Manhattan
length from its place to its farthest load. The reach of a buffer is the
longest M6 wire that it drives within 160 ps at SS, half the 320 ps limit.
At its sized length every driver arrives at 143 ps or less. A route twice
as resistive as M6 that also uses the whole detour allowance would bring
the largest drivers (BUFx8 to BUFx16f, at their full reach) to 273 to
302 ps, inside the limit but not inside the 20% margin, so the margin rests
on routes that stay near their Manhattan length. On the placement
estimates of run r18 every crossing driver stays at or below 145 ps with a
wire 2.7 times as resistive as M6. The table is printed by
``scripts/repeater_reach.py`` from the kit's files and held by the
placement script. A driver whose length is beyond every reach gets a
BUFx16f.

========  ==========  ======================
Buffer    Reach (um)  Slew at 100 um, SS
========  ==========  ======================
BUFx2     92          172 ps
BUFx3     133         120 ps
BUFx4     161         98 ps
BUFx5     181         82 ps
BUFx6f    195         70 ps
BUFx8     206         63 ps
BUFx10    214         55 ps
BUFx12    218         52 ps
BUFx16f   222         46 ps
========  ==========  ======================

A straight lane crossing (86.3 um, sized for 129 um) takes a BUFx3 and
arrives at about 105 ps. A header input whose stage a flop stands 40 um
above its row (about 126 um, sized for 189 um) takes a BUFx6f. Port
buffers that drive no crossing are sized the same way for their own wire,
an output's load of 3 fF counting as 14 um, which gives BUFx2 at the
request and result pins. Run r17 had a BUFx2 at every port and left repair
to buffer the crossings, which put its buffers over the partitions and had
them legalized into the channels up to 75 um away: 17 pins ended over the
limit, worst 471.2 ps where a BUFx2 drove 41.7 fF across ``u_update``.

Hold delay goes beside the capture pin. Repair puts a header input's hold
delay between the port and its port buffer, so a chain of new buffers that
feeds a driver of the repeater plan is reconnected behind that driver,
ahead of its loads. Every buffer that hold repair adds then moves to the
middle of its loads where they share a margin or channel, so that no hold
buffer stands ahead of a crossing, and the ECO stage fails, naming the
cell, where legalization puts a repair cell more than 10 um from where
repair chose it. A hold buffer whose loads are a partition's pins would
stand on the partition's edge, inside its halo, where it belongs to no
fence, so the ECO places it in the channel or margin beside the pin.

Partition port budgets
----------------------

The first set of partition budgets follows from the floorplan. The top's
external budgets gain 30 ps for the wire from the die edge to the partition
pin. A broadcast, reset or credit port is one short hop from a channel
register, which leaves 200 ps outside the partition. A credit from
``u_broadcast_stage3`` crosses three lanes to ``u_update``, and a repeated M6
hop across one lane and channel (94 um) is taken as about 50 ps. The budgets
are revised once after the first flat run with extracted parasitics, from
the worst instance, and recorded port by port with their flat slack before
and after.

=========  ====================================================  =====  ===========  ============
Partition  Ports                                                 Clock  Input delay  Output delay
=========  ====================================================  =====  ===========  ============
lane       ``req_valid``, ``req_fec``, ``req_key``, ``req_tag``  clk    430 ps
lane       ``req_ready``, ``res_*``                              clk                 530 ps
lane       ``bc_*`` inputs, ``rst_n``                            clk    200 ps
lane       ``bc_credit``                                         clk                 200 ps
update     AHB inputs, ``hresetn``                               hclk   1030 ps
update     AHB outputs                                           hclk                1030 ps
update     ``rst_n``                                             clk    200 ps
update     ``bc_valid``, ``bc_table``, ``bc_addr``, ``bc_data``  clk                 200 ps
update     ``bc_credit[3:0]``                                    clk    400 ps
=========  ====================================================  =====  ===========  ============

The one revision came from the flat timing of run r15 (record f01). It
changes only minimum delays, because every maximum kept at least 71 ps of
flat setup slack. Each port whose worst instance kept less than 10 ps of
flat hold slack had its minimum lowered by the rest of those 10 ps, rounded
up to 5 ps, and a group of ports shares the largest such step. The 10 ps
cover the difference between a partition timed alone and timed flat.

=========  ====================================================  ===========  ===========  ===============  ===========
Partition  Ports                                                 Worst flat   Minimum      Minimum after    Worst flat
                                                                 hold (f01)   before       the revision     hold (f02)
=========  ====================================================  ===========  ===========  ===============  ===========
lane       ``req_valid``, ``req_fec``, ``req_key``, ``req_tag``  -4.8 ps      0 ps         -15 ps (input)   +11.6 ps
lane       ``scan_in``                                           +5.6 ps      0 ps         -5 ps (input)    +9.8 ps
lane       ``bc_credit``                                         -0.5 ps      0 ps         -15 ps (output)  +7.8 ps
update     ``bc_valid``, ``bc_table``, ``bc_addr``, ``bc_data``  -24.3 ps     0 ps         -35 ps (output)  -6.8 ps
=========  ====================================================  ===========  ===========  ===============  ===========

The routed partitions met three of the four revised minimums as they stood,
at FF by 29.3 ps (lane ``bc_credit``), 15.2 ps (lane ``scan_in``) and
13.7 ps (update ``bc_*``), so flat hold on these ports rests on the top.
After the revision, flat timing on run r17 still misses hold on four
``bc_data`` bits of the update partition at FF by up to 6.8 ps, where the
top's registers of ``u_broadcast_stage0`` capture them (record f02). Its broadcast hold misses in record f01 came from the top's
clock tree, which placed the partition's registers by its timing model's
clock tree paths (section Clocks).

Clocks
======

``clk`` enters on the south edge and ``hclk`` on the west edge. The only
paths between the two clocks pass through ``lfib_sync`` instances and the
command port's payload registers, which the handshake holds stable. Each
direction keeps a maximum delay of one ``clk`` period (1.0 ns) and has no
hold check. The asynchronous ``rst_n`` reaches only ``u_core_reset_sync`` and
keeps the same bound, also without a hold check, because the synchronizer
samples it again. No path is cut by a blanket false path. Setup is checked
at the slow corner (SS, 0.63 V, 100 C) and hold also at the fast corner,
with 5% OCV, 30 ps setup and 8 ps hold uncertainty, in both modes. The SRAM
models have a typical view only, so their cells take twice the derate
(10%).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``lfib_clock_gate``. In
the write buffer, with ``SE`` on ``scan_en`` so that shift clocks all flops,
they gate the payload of each entry, which loads only when a broadcast
arrives. Gated registers carry payload only, while valid bits and state stay
on the free-running clock, so that a synchronous reset does not wait for a
gate to open.

Each SRAM wrapper clocks its macro through a gate of its own, enabled by the
macro's chip enable (``enable`` and not ``scan_en``), with ``SE`` tied low.
The macro's timing view charges 1.345 pJ on every edge of its clock pin,
enabled or not, about 2.7 mW per macro at 1 GHz, while on the workload a
lane's banks are enabled in 5 to 26% of cycles and the update partition's in
about 3%. The gate changes no result, since the macro acts only with its
chip enable, and in scan shift the macro stays unclocked as its chip enable
already holds it. The tree stage hangs each such gate on the net ahead of
the nearest leaf of the register tree, with a tree buffer between the gate
and the macro's 25 fF clock pin, so that the macro is clocked about when the
leaf's registers are. The unit benches in ``tests/clock_gates`` check each
wrapper's gate against the chip enable, and fail with the gate forced open.

The clock trees are built per level. A lane has one ``clk`` tree that rises
from its south pin through the spine to about 1,900 flops (about 1,200 in
the pipeline and 650 in the write buffer, an estimate) and nine SRAM clock
gates. The update partition has a ``clk`` tree of the same form and a small
``hclk`` tree at its west edge.

Clock distribution
------------------

The top's ``clk`` reaches the five partition clock pins, the registers of
the four channels and the reset synchronizer through a trunk that the tree
stage builds as a structure, so that it is balanced by construction and
needs no delay buffers after routing. The four lanes' clock pins and the
four channels stand at the same pitch (86.3 um), offset by half a pitch, and
the clock port stands at channel 2. The trunk runs in the south margin, each
level in a row of its own:

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers (BUFx12, LVT)
     - Ends
   * - lanes
     - root at the port, a two-level binary tree split at the lanes' middle
       and at each pair's middle, with a buffer halfway along each long arm
     - a BUFx12 of super-low threshold beside each lane's clock pin
   * - channels
     - a two-level binary tree of the same form centred under lane 1's pin,
       a buffer at each channel's foot in the margin
     - a tap in each channel below the registers' fence, whose own tree the
       tree builder makes
   * - reset synchronizer
     - the first buffer of the update partition's chain, a buffer at the
       west margin's foot
     - a tap beside the synchronizer
   * - update partition
     - a chain of four along the margin from the root
     - a BUFx12 of super-low threshold beside its clock pin

No trunk wire along the margin runs more than about 45 um between buffers,
and the arms of each binary tree have equal lengths, so the lanes' pins
agree within 1.5 ps and the channel feet within a few ps. The synchronizer's
foot hangs on the first buffer of the update partition's chain, some 76 um
east of it, so that the channels' west branch drives only its two feet. The trunk is legalized and fixed
before the taps' trees are built, since the tree builder otherwise moves a
tap to the middle of its registers. A channel's tap stands below its fence
because the fence is full on the band, where a tap was legalized 42 um away.

The taps' trees differ in depth with their loads, 655 registers in channels
0 and 3 against 79 in channels 1 and 2 and two at the synchronizer. After
they are built, each group of the top's registers that lies early against
the latest group gets a designed delay at its foot, so that the broadcast
stages in channels 1 and 2 are not clocked some 19 ps ahead of the lanes
that they feed.

A partition's registers sit at its clock pin's arrival plus their mean
latency, which the partition's flow writes beside its view. The tree stage
then compares, at FF and SS, the lanes' registers and the update's with the
mean of the top's registers and gives the early branch a delay at its root:
the lanes' branch or the channels' for the lanes, the update's pin driver
for the update. Each designed delay mixes regular-threshold BUFx2, which slow 2.0
times from FF to SS at the loads of a delay chain, with super-low BUFx4,
which slow 1.6 times (kit Liberty tables at 0.6 fF), and takes the counts up
to 16 of each that leave the smallest lags at the two corners together. A
partition's branch is left no more than 5 ps earlier than the channels at
FF, where the partitions' outputs into channel registers bind hold (record
f01). The update partition's registers lie 114 ps behind its pin at SS
against 192 ps for a lane's, so its branch takes such a delay by design.

Releases 1.0 and 1.1 used a stock tree balanced at FF by delay buffers on
early leaves and an ECO after routing that delayed the leaves lying early at
SS (records r19 and r21), which left the top's registers 507.5 ps behind the
port at SS with 9.7 ps of margin in port register skew.

The partition's register latency is the
mean clock latency of its registers at each corner, which the partition's
flow writes beside each timing view (``abstract/LEVEL_CORNER.clock``). The
first tree took the mean of the view's shortest and longest clock tree
paths instead, which also reach the SRAMs' clock pins: for the update
partition that gave 104.9 ps at FF where its registers lie 69.0 ps
behind the pin, so the top clocked them 36 ps early and its stage 0
registers missed hold by up to 24.3 ps in flat timing (record f01). The
figure is taken with the slew that the pin driver gives (20, 15 and 12 ps
at SS, TT and FF), which puts the update partition's registers 2.3 ps later
at FF and 6.0 ps later at SS than an ideal edge did.

The partitions' timing views carry minimum delays from ``clk`` to their
outputs longer than their netlists give. On run r17's databases (record of
run r18) the view's arc to ``bc_data[33]`` of ``u_update`` is 136.3 ps at
FF, where the netlist takes about 119.0 ps, so the top's register that
captures it met hold by 17.2 ps alone and missed by 6.8 ps flat. The top's repair therefore
gives those registers 24 ps more hold uncertainty than the constraints'
8 ps, the difference that record f02 measured. This is a margin of the
repair only, and sign-off times the constraints as written. It is kept on
the top's side rather than taken from flat timing in the ECO, because the
top's database holds the partitions as views, and a flat repair would need
both partitions' netlists and parasitics in the same session. At the
top ``hclk`` reaches only ``u_update``.

Power grid
==========

Partitions carry M1 and M2 rails along the rows, M5 straps of 0.12 um (a
VDD and VSS pair every 2.688 um) and M6 straps of 0.288 um (a pair every
10.752 um, across the band too). The M6 straps are the partitions' power
pins. The top places M7 straps over the partitions to
reach those pins and feeds them from M8 and M9, with modeled bump sources on
M9. Static IR drop is shared as 1.0% inside each partition and 2.0% in the
top grid, because the drops of the two levels add up against the limit of
3% per rail.

The top's M7 straps are 0.544 um wide, a VDD and VSS pair every 10.8 um.
Over each partition one pair stands on the partition's vertical center
line, because sign-off feeds a hardened partition's current into its M6
pins at that line. A pair beside it makes the current run first along a
0.288 um M6 pin, which alone dropped up to 32.5 mV (4.6%) on a lane in the
first routed top (run r12). M8 and M9 carry 0.4 ohm a square, so their
straps are as wide and as close as the deck allows (2 um wide and 1 um
apart, 2.0 um being its widest), a VDD and VSS pair every 6 um, where the
first top grid had 1.6 um straps every 20 um.

The partitions' M7 grids stop at the partitions' edges, and the top's own
grid has no M5 or M6 straps in the north and south margins (4 um) above
and below the partitions, where the request and result pins stand on M5.
The cells there, port buffers and the clock tree's root, drew their
current along the M1 and M2 rails from the channels, and dropped up to
2.36% (run r15). So each full-width (0.544 um) partition M7 strap
continues to the core's north and south edges and is joined to the M8
straps of its rail that it crosses. These extensions and the full-width M7
straps of the west and east margins are joined to the rails of their net
by stacks of the same vias that join the rails to M5 and M6 in the
channels, except within 0.8 um of the die's edge and where a pin, another
grid shape or a via comes within 0.1 um of a pad on the same layer. Above
and below the partitions every rail of the net gets a stack. In the west
and east margins a stack stands on every other rail of its net, the VDD
and VSS stacks sharing their rows, and beside the side pins, which enter on
M6, only every fourth VDD rail gets one. Stacks on every other rail of both
nets there took half of the M6 tracks that the header wires need, and the
global routes overflowed beside ``u_update`` (run r16).

The chip's supply bumps are modeled as a 40 um array over the block,
centered on the die, with VDD and VSS alternating along its rows and
columns. Each rail then has a bump every 56.6 um on the diagonals, 28 VDD
and 27 VSS bumps over the block. The pitch follows from the current. The
block takes about 307 mW (run r12), or 0.44 A on each rail at 0.7 V, so a
bump carries about 16 mA. A bump's 16 um pad lands on the two or three M9
straps of its rail beneath it, and sign-off feeds each such strap at three
points 6 um apart. ``scripts/bump_sources.py`` writes these points into the
top's sign-off configuration. The array's bumps stand at x = 8.4 + 40i um
and y = 10.6 + 40j um from the die's lower left corner, VDD where i + j is
even. The chip must place its bumps over the block at this pitch and
position, or feed it more densely. The drop depends on the position as well
as on the pitch: a grid model of the review put it at 2.2% to 2.8% for the
same array shifted by 30 um or more, which sign-off has not run.

The SRAM powers are 4 mW per 256x64 macro and 2.5 mW per 256x32 or 256x34
macro. This gives 28.5 mW for each partition and 142.5 mW for the 45
macros, about 204 mA at 0.7 V. A 256x32 macro draws 2.5 mW / 0.7 V over
351 um², or 10.2 uA per um². The logic power comes from the testbench's
workload activity.

The first plan kept the band free of all M6, so the SRAMs under it were fed
only through the M5 straps from the band's edges. Across a 55 um band this
dropped about 29 mV (4.1%) on a 256x32 macro, against the 1.0% share. The
drop along a strap fed from both ends grows with the square of its free
length, so M6 pairs every 11 um leave 29 x (11/55)² = 1.2 mV (0.17%) in M5,
well inside the 7 mV share. The five strap pairs are the reason the band
grew from 55 um to 60 um.

Scan
====

Scan flops are ASAP7 SDFH cells, inserted and stitched by placement by the
project's scripts. Chains do not cross clock domains or pass through
the first stage of a synchronizer, which stays a plain flop outside the
chains. SRAMs are not in the chains, and their chip enables are held off
while ``scan_en`` is 1 (inside the SRAM wrappers), which also closes each
SRAM's clock gate, whose test enable is tied low, so the macros are not
clocked in shift. Chains are stitched after
synthesis, so the RTL ties all ``scan_out`` ports low.

===============  ===============================================================  ======================
Level            Chains                                                           Clock
===============  ===============================================================  ======================
``lfib_lane``    ``scan_in[1:0]`` to ``scan_out[1:0]``                            clk
``lfib_update``  chains 0 and 1                                                   clk
``lfib_update``  chain 2                                                          hclk
``lfib_top``     bits [2k+1:2k] to ``u_lane{k}`` and bits [10:8] to ``u_update``  as the partition chain
``lfib_top``     bits [12:11], the top's own chains                               clk
===============  ===============================================================  ======================

The top's own chains hold the header stages, the broadcast stages and the
second stage of ``u_core_reset_sync``.
