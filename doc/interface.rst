======================
Kowloon-LFIB Interface
======================

The block is delivered as ``lfib_top``. Its lookup lanes (``lfib_lane``) and
update partition (``lfib_update``) are hardened separately and tested
where they stand in the top, so their ports are specified here as well. The
function behind the ports, the table formats and the reset lengths are
given in Kowloon-LFIB Specification. All ports are scalars or packed
vectors, and all outputs of the lane and of the update partition come
straight from flops. A transfer on a valid and ready pair happens at a
rising edge at which both are 1. While ready is 0, the sender may drop
valid or change the request.

Top ports
=========

The request and result ports of lane K (K = 0 to 3) connect straight to
``u_laneK``, and the top adds no register or logic on them.

===================  ===  =====  ======  ======================================================
Port                 Dir  Width  Clock   Function
===================  ===  =====  ======  ======================================================
``clk``              in   1              core clock, 1.0 ns
``rst_n``            in   1      async   core reset, active low, synchronized inside
``hclk``             in   1              fabric clock, 2.0 ns
``hresetn``          in   1      hclk    fabric reset, active low, released on an ``hclk`` edge
``reqK_valid``       in   1      clk     request valid
``reqK_ready``       out  1      clk     request ready
``reqK_fec``         in   10     clk     FEC index
``reqK_key``         in   320    clk     flow key
``reqK_tag``         in   16     clk     tag, returned with the result
``resK_valid``       out  1      clk     result valid, one cycle, no backpressure
``resK_tag``         out  16     clk     tag of the request
``resK_swap_label``  out  20     clk     swap label
``resK_push_label``  out  20     clk     label to push
``resK_push``        out  1      clk     push the tunnel label
``resK_next_hop``    out  8      clk     next hop
``resK_exception``   out  3      clk     exception code
``resK_corrected``   out  1      clk     a single-bit error was corrected
``ahb_sel``          in   1      hclk    HSEL
``ahb_addr``         in   16     hclk    HADDR (byte address)
``ahb_trans``        in   2      hclk    HTRANS
``ahb_write``        in   1      hclk    HWRITE
``ahb_size``         in   3      hclk    HSIZE, only 3'b010 is executed
``ahb_burst``        in   3      hclk    HBURST, ignored
``ahb_prot``         in   4      hclk    HPROT, ignored
``ahb_wdata``        in   32     hclk    HWDATA
``ahb_ready``        in   1      hclk    HREADY
``ahb_readyout``     out  1      hclk    HREADYOUT
``ahb_resp``         out  1      hclk    HRESP, 1 is ERROR
``ahb_rdata``        out  32     hclk    HRDATA
``hdr_in``           in   576    clk     header bus from the parser
``hdr_out``          out  576    clk     ``hdr_in`` two cycles later
``scan_en``          in   1              scan shift enable, 0 in ``func``
``scan_in``          in   13     (scan)  chain inputs
``scan_out``         out  13     (scan)  chain outputs
===================  ===  =====  ======  ======================================================

The header bus passes ``u_header_stage_a`` and ``u_header_stage_b``, two
576-bit stages with no reset and no enable, so ``hdr_out`` in cycle t + 2
equals ``hdr_in`` in cycle t, in func and during either reset. In shift
the stages are part of chains [12:11]. Scan
bits [2k+1:2k] belong to ``u_lane{k}``, bits [10:8] to ``u_update`` and bits
[12:11] to the top's own chains.

Lane ports
==========

============================  =======  =====  ===========================================================
Port                          Dir      Width  Function
============================  =======  =====  ===========================================================
``clk``                       in       1      core clock
``rst_n``                     in       1      synchronous reset from ``u_broadcast_stage{k}``
``req_valid``, ``req_ready``  in, out  1      request handshake. ``req_ready`` comes straight from a flop
``req_fec``                   in       10     FEC index
``req_key``                   in       320    flow key
``req_tag``                   in       16     tag
``res_valid``                 out      1      result valid
``res_tag``                   out      16     tag of the request
``res_swap_label``            out      20     swap label
``res_push_label``            out      20     member tunnel label
``res_push``                  out      1      member pushes (``flags[0]`` set and tunnel label not 3)
``res_next_hop``              out      8      next hop
``res_exception``             out      3      exception code
``res_corrected``             out      1      corrected flag
``bc_valid``                  in       1      broadcast write, at most one per cycle
``bc_table``                  in       2      0 descriptor, 1 member, 2 range (3 is never sent)
``bc_addr``                   in       10     FEC, member index, or next hop in [7:0] with [9:8] zero
``bc_data``                   in       64     codeword in the low bits, upper bits zero
``bc_credit``                 out      1      one-cycle pulse per retired write
``scan_en``                   in       1      scan shift enable
``scan_in``, ``scan_out``     in, out  2      two ``clk`` chains
============================  =======  =====  ===========================================================

Update ports
============

=========================  =======  =====  =====  ============================================================
Port                       Dir      Width  Clock  Function
=========================  =======  =====  =====  ============================================================
``clk``, ``hclk``          in       1             core and fabric clocks
``rst_n``                  in       1      clk    synchronous reset from ``u_core_reset_sync``
``hresetn``                in       1      hclk   fabric reset, used directly
``ahb_*``                  (top)    (top)  hclk   the AHB ports, with the names, widths and function they have at the top
``bc_valid``               out      1      clk    broadcast write valid
``bc_table``               out      2      clk    table of the write
``bc_addr``                out      10     clk    address of the write
``bc_data``                out      64     clk    codeword of the write
``bc_credit``              in       4      clk    bit k from lane k through ``u_broadcast_stage{k}``
``scan_en``                in       1             scan shift enable
``scan_in``, ``scan_out``  in, out  3             chains 0 and 1 on ``clk``, chain 2 on ``hclk``
=========================  =======  =====  =====  ============================================================

Lookup ports
============

Requests and results
--------------------

A request accepted at edge E0 has its result on the result ports during the
cycle after edge E0 + 11, with ``res_valid`` high for that one cycle, and
the neighbour captures it at E0 + 12. The latency is the same for all
requests. Each lane returns its results in request order, and the result
ports have no backpressure. The lookup function and the exception codes are
given in Kowloon-LFIB Specification, section Lookup function.

==================  ===================================  ==================
Port                Exception 0                          Nonzero exception
==================  ===================================  ==================
``res_tag``         tag of the request                   tag of the request
``res_swap_label``  member swap label                    0
``res_push_label``  member tunnel label                  0
``res_push``        ``flags[0]``, 0 with tunnel label 3  0
``res_next_hop``    member next hop                      0
``res_exception``   0                                    the code
``res_corrected``   corrected flag                       corrected flag
==================  ===================================  ==================

Note that ``res_push_label`` carries the tunnel label whether or not a label
is pushed. A member with the push flag set and tunnel label 3, the implicit
null label, returns ``res_push`` 0 and ``res_push_label`` 3, and its swap
label is the one checked against the next hop's range (Kowloon-LFIB
Specification, section Range check). A lookup accepted during the lane's
table clear returns exception 1 with ``res_corrected`` at 0. While
``res_valid`` is 0, the other result ports hold no meaning.

Ready
-----

``req_ready`` is 1 except in two cases:

* while the lane is in reset, as given under Resets at the ports
* for one cycle when the refusal limiter grants a bubble, which happens
  only after a write has waited 8 cycles at the head of the lane's write
  buffer, and at most once in any 16 consecutive cycles.

Without table writes in flight, a lane therefore accepts a request in every
cycle.

Broadcast ports
===============

The broadcast ports are internal to the top and are checked at the lane and
update ports. Lane k sees a write on its ``bc_*`` ports k + 1 cycles after
``u_update`` drives it, and ``bc_credit[k]`` at the update is lane k's
``bc_credit`` one cycle later.

A write that lane k samples at edge W is seen by the descriptor read of a
lookup accepted at edge E0 when W is at most E0, by its member read when W
is at most E0 + 4, and by its range read when W is at most E0 + 7. Otherwise
the lookup uses the entry as it was. A lookup always uses a whole codeword
from one write.

Each write that a lane samples returns one ``bc_credit`` pulse when
it retires, and retirement keeps the order of the writes. The update
partition keeps the following rules at its ``bc_*`` outputs:

* the number of writes sent to lane k and not yet answered on
  ``bc_credit[k]`` is at most ``WRITE_BUFFER_DEPTH``
* after a descriptor write in cycle n, no member or range write is sent in
  cycles n + 1 to n + 8
* after a member write in cycle n, no range write is sent in cycles n + 1 to
  n + 4
* no write is sent until 16 cycles after ``STATUS.clear_done`` rises

A table write's broadcast leaves the update partition before its AHB OKAY,
so any lookup that a lane accepts at the fifth ``clk`` edge after the
``hclk`` edge that completes the OKAY, or later, sees the write.

AHB-Lite port
=============

Transfers
---------

A transfer is accepted at an ``hclk`` edge at which ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` are 1. ``ahb_burst`` and ``ahb_prot`` are
ignored, and each beat is handled as a single transfer. Only word
transfers (``ahb_size`` = 3'b010) to a word-aligned mapped address are
executed.

===========================================================  ============================================================
Transfer                                                     Data phase
===========================================================  ============================================================
IDLE or BUSY, or not selected                                OKAY with no wait state
other size, ``ahb_addr[1:0]`` not 0, or an unmapped address  ERROR at once: ``readyout`` 0 with ``resp`` 1, then ``readyout`` 1 with ``resp`` 1
executed read or write                                       ``readyout`` 0 until the core side answers, then OKAY or the same two-cycle ERROR
===========================================================  ============================================================

No write is posted. An OKAY on a write means that the write has taken
effect in the registers or the shadow and, for a table write, has been
broadcast to the lanes. An ERROR means that the transfer changed nothing,
except as noted under Table access and Resets at the ports. The core side
answers ERROR in these cases:

* the core is in reset (any executed transfer)
* a table access before ``STATUS.clear_done`` is 1
* a table read of an uncorrectable word
* a member high write without a matching staged low word
* a member high read without a matching correctable snapshot

Every other executed transfer, including a write to a read-only register,
gets OKAY. An executed transfer completes within 128 ``hclk`` cycles of its
address phase at any lookup load, also when it follows a fabric reset, and a
longer wait is a fault. ``ahb_rdata`` carries the read data in the cycle
that completes an OKAY read and holds no meaning at other times. Transfers
answered ERROR at once do not reach the core and change nothing.

Memory map
----------

=================  ============================================================
Range              Content
=================  ============================================================
0x0000 to 0x0027   registers
0x1000 to 0x1FFF   descriptor table, entry f at 0x1000 + 4f
0x2000 to 0x3FFF   member table, entry m as a low word at 0x2000 + 8m and a high word at 0x2004 + 8m
0x4000 to 0x43FF   range table, entry h at 0x4000 + 4h
any other address  unmapped, ERROR at once
=================  ============================================================

Table access
------------

==============  ==================================================  ==================================================
Word            Write                                               Read
==============  ==================================================  ==================================================
descriptor f    ``wdata[25:0]`` is the data, encoded and committed  data [25:0], bits [31:26] read 0
member m, low   ``wdata[31:0]`` is data [31:0], staged              data [31:0], and a snapshot is taken
member m, high  ``wdata[24:0]`` is data [56:32], the entry commits  snapshot data [56:32] in [24:0], bits [31:25] read 0
range h         ``wdata[26:0]`` is the data, encoded and committed  data [26:0], bits [31:27] read 0
==============  ==================================================  ==================================================

Write data bits above a word's width are ignored. A commit writes the
shadow and broadcasts the codeword, with error injection applied as set in
``INJECT_CONTROL``. Reads decode the shadow word and return the corrected
data with OKAY, or ERROR when the word is uncorrectable. A read does not
correct the shadow or count an error.

A member entry is written as a low word and then a high word.

* A low write stores the entry number and the low data and sets the staging
  valid bit, with OKAY. A later low write replaces them.
* A high write to entry m commits the 57-bit entry if the staging is valid
  and holds entry m. Otherwise it gets ERROR and changes nothing, and the
  staging stays as it was.
* The staging valid bit clears on a commit, on a low write answered ERROR,
  and on either reset.

A member entry is read as a low word and then a high word.

* A low read of entry m replaces the snapshot with the entry number, the
  high data and whether the word was clean or correctable. It returns OKAY
  with the low data, or ERROR for an uncorrectable word.
* A high read of entry m returns the snapshot's high data with OKAY if the
  snapshot exists, holds entry m and was correctable. Otherwise it gets
  ERROR. A high read leaves the snapshot in place.
* Either reset clears the snapshot.

The high data of a snapshot is the entry as it was at the low read, so the
two words form one entry even if a write to it comes between them. One
staging register and one snapshot serve all masters, so masters that share
the port must not interleave member accesses.

Registers
---------

All registers are 32 bits in the ``clk`` domain and are reset by ``rst_n``
only. Unlisted bits read 0 and ignore writes. "Write clears" means that any
write sets the register to 0 whatever the data. Counters saturate at
0xFFFF.

======  =======================  ================  =====  ==================================================
Offset  Name                     Access            Reset  Fields
======  =======================  ================  =====  ==================================================
0x00    ``CONTROL``              RW                0      [0] scrub_enable
0x04    ``STATUS``               RO                0      [0] clear_done, [1] copy of scrub_enable
0x08    ``SCRUB_INTERVAL``       RW                0x10   [15:0] cycles between scrub steps, 0 acts as 1
0x0C    ``CORRECTED_COUNT``      RO, write clears  0      [15:0] single errors corrected by scrub
0x10    ``UNCORRECTABLE_COUNT``  RO, write clears  0      [15:0] uncorrectable words found by scrub
0x14    ``LAST_UNCORRECTABLE``   RO, write clears  0      [31] valid, [13:12] table, [9:0] entry of the latest uncorrectable word found by scrub
0x18    ``INJECT_CONTROL``       RW                0      [0] inject into the shadow, [1] inject into the lanes
0x1C    ``INJECT_MASK_LOW``      RW                0      codeword mask bits [31:0]
0x20    ``INJECT_MASK_HIGH``     RW                0      codeword mask bits [63:32]
0x24    ``SCRUB_PASSES``         RO, write clears  0      [15:0] completed scrub passes
======  =======================  ================  =====  ==================================================

``INJECT_CONTROL`` returns to 0 after the next committed software table
write has used it. Scrub writes are not injected. A write to
``SCRUB_INTERVAL`` applies from the next interval. In ``LAST_UNCORRECTABLE``
the table uses the codes of ``bc_table`` and a range entry is its next hop.
Register accesses work during the table clear.

Resets at the ports
===================

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``hclk``
cycles for ``hresetn``. Both clocks must run during either reset.
Outside reset, ``hclk`` may stop while no AHB transfer is in progress, and
``clk`` while, in addition, no lookup is in flight.

Core reset
----------

Let cycle a be the first cycle in which a lane's ``rst_n`` port is low and
cycle b the first in which it is high again. ``req_ready`` is low from cycle
a + 1 to cycle b and high from cycle b + 1. A request accepted at the end of
cycle a enters the pipe and is lost. A request accepted at edge E0 returns
its result only if E0 + 11 is at most the edge that ends cycle a, so a lane
that accepts a request in each cycle loses the last 11 results.
``res_valid`` is 0 from cycle a + 2 until results of new requests arrive.

At the top, lane k's ``rst_n`` is ``rst_n`` delayed by the synchronizer and
k + 1 stages. ``reqK_ready`` falls at the (k + 4)th ``clk`` edge after
``rst_n`` falls at the top port and rises at the (k + 4)th edge after it
rises, each one edge later when the synchronizer resolves late.

While the update partition is in reset, each executed AHB transfer gets
ERROR. A transfer whose command the sequencer held when the reset arrived
also gets ERROR, and whatever that command had changed is removed by the
clear. A transfer that is still waiting when ``rst_n`` rises at the top
port may get ERROR or execute, and its response tells which. One accepted
after that edge executes. ``STATUS.clear_done`` rises no later than 272
``clk`` cycles after ``rst_n`` rises at the top port. Until then table accesses
get ERROR, while register accesses work.

Fabric reset
------------

While ``hresetn`` is low the slave accepts no transfer, and ``ahb_readyout``
is 1 and ``ahb_resp`` is 0. A transfer in progress when ``hresetn`` falls is
abandoned and gets no response. Its command is carried out either entirely
or not at all. A transfer that starts in the first cycle after the release
is accepted and waits until the command port is ready, then completes
normally. Lookups, tables and registers are not affected, and the staging
and the snapshot are cleared. They are empty when ``hresetn`` ends, also
after a member access that the reset cut.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A lookup and a pending write to the same entry
     - The lookup uses the new entry if its lane sampled the write in time for the read of that table (see Broadcast ports), and the old entry otherwise. It does not see a mix of two codewords.
   * - Two writes to the same entry
     - They take effect in the order in which their transfers complete, in the shadow and in all lanes. The later write stays, and a lookup sees one of the two.
   * - A scrub step and a software write to the same entry
     - The order is free and each is atomic. The entry ends with the software write's content in either order, because a scrub step carries the shadow's current word. A scrub step that came first may have counted an error of the old word.
   * - A group replacement and lookups in flight
     - When software writes the new members, then the descriptor, and only then reuses old members or retires ranges, each lookup returns a result entirely from the old group or entirely from the new one, range entry included. The fences need no action from software. A member rewritten in place in a live group is seen old or new by each lookup, as a whole entry.
   * - A range retirement
     - A range write after a descriptor write is not seen by lookups that read the old descriptor. In a lane, a range write reaches its single bank only in a cycle without a lookup at R8, so under full load it costs each lane one refused request, within the limit of one in 16.
   * - An AHB read and a write to the same address
     - They execute in bus order, one at a time. A read after a write's OKAY returns the written data (table reads return the decoded shadow word).
   * - A transfer during either reset
     - During the core reset it gets ERROR. During the fabric reset no transfer is accepted. A transfer cut by the fabric reset takes effect entirely or not at all. See Resets at the ports.
   * - A member low write followed by another entry's high write
     - The high write gets ERROR and changes nothing. The staged low word stays valid for the entry it holds.
   * - A member high read after another entry's low read or after a reset
     - ERROR.
   * - A counter write and a scrub step that counts
     - Both are sequencer operations, so the order is free and each is atomic.
   * - Armed error injection and a scrub step
     - The scrub write is not injected, and the injection waits for the next committed software table write.
