m03: the three survivors of m02
===============================

Mutants 25, 26 and 101 survived the second draw (m02) on an argument from
the specification that had not been checked. Each was tried once more with a
directed bench stimulus that stays within legal use (Kowloon-LFIB Interface,
sections AHB-Lite port and Resets at the ports). Where no such stimulus
exists, the mutated unit was proved against the original with SBY. One
survivor turned out to be catchable and is now caught by the bench, and two
are proved equivalent under the conditions given below.

The mutations are applied by ``formal/mutants/mutate.py`` to copies in
``build/formal_mutants``, and the script stops if its pattern does not stand
exactly once in the RTL. Each is the draw's own change as Yosys reads it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw's change
     - Applied as
   * - 25
     - ``lfib_command_port.sv:61``, the value after ``core_reset_seen <= 1'b1`` stuck at 1
     - ``if (!core_side_ready_synced)`` becomes ``if (1'b1)``
   * - 26
     - ``lfib_update_sequencer.sv:359``, ``broadcast_enabled`` stuck at 1 in ``broadcast_enabled <= 1'b1``
     - ``if (holdoff_count == 4'hF)`` becomes ``if (1'b1)``
   * - 101
     - ``lfib_update_sequencer.sv:406``, ``broadcast_fire`` stuck at 1 as the condition in the logic of ``bc_addr``
     - ``bc_addr <= operation_index`` moves out of the ``if (broadcast_fire)`` block

``make mutant-proofs`` (``mk/formal.mk``) applies the mutations, runs the
structural check and every SBY task below one at a time, each under a
900 s limit, and fails when any task ends other than as its file expects.
The whole target took 84 s.

Mutant 26 is caught by ``core_reset``
-------------------------------------

The mutant skips the 16-cycle holdoff after the shadow clear, so
``broadcast_enabled`` rises one cycle after ``STATUS.clear_done`` instead of
16 cycles later. The m01 diagnosis held only for scrub steps, which carry
zero words at that time. A software table write that reaches the sequencer
just after the clear is broadcast up to 15 cycles early, and a lane shows it
to lookups before the interface allows any write to be sent.

The stimulus was first tried as a separate test in a scratch copy of an
older bench (``build/formal_mutants/bench26``). The bench already has
twelve runs, the most the sign-off takes, so the same steps now stand at the
end of ``test_core_reset`` in ``tb/lfib_tb.sv`` (task
``write_after_clear``), after its last minimum-length reset. They run in
``test=core_reset`` and ``test=core_reset,seed=2``. With R the bench's
``reset_rise_edge``, the first ``clk`` edge that samples ``rst_n`` high,
the test repeats the following for offsets d = 0 to 7:

#. ``core_reset(16, 0.29)``, the minimum length. Random lookups go on at
   full load on every lane, as in the rest of the test.
#. At edge R + 236 + 2d, 90 directed lookups of FEC 4d are queued on lane 0
   ahead of the random ones.
#. A descriptor write of FEC 4d (data 0x1, valid, base 0, one member) is
   posted and repeated while it gets ERROR, at most 40 times. Table writes
   during the clear get ERROR, so the first OKAY comes from a write that
   reached the sequencer just after the clear. The offsets move that moment
   over more than one retry period.
#. The bench's model records the write before the first attempt, with the
   first edge at which lane 0 may sample it, and adds its OKAY edge when the
   OKAY arrives. The rule that a lookup sees the write 5 cycles after the
   OKAY then applies as everywhere else in the bench.

The bounds are the earliest that the specification allows. The update
leaves reset two synchronizer edges after the release, so its shadow clear
runs at edges R + 2 to R + 257 and ``STATUS.clear_done`` rises at R + 257 at
the earliest (Kowloon-LFIB Specification, sections Minimum lengths and Clear
after reset). No write is sent until 16 cycles later, at R + 273, and a
write reaches lane 0's ports one cycle after the update drives it, so lane 0
samples it at R + 275 (Kowloon-LFIB Interface, section Broadcast ports).
The existing result check therefore fails any lane 0 lookup accepted before
R + 275 that returns the new descriptor (exception 2 instead of 1). The
broadcast leaves the update before the OKAY, and the bench records an OKAY
one ``clk`` edge after its ``hclk`` edge, so the test also fails a write
whose OKAY is recorded at R + 273 or earlier. The scratch study had put this
second bound at R + 275, one edge stricter than the specification.

.. list-table::
   :header-rows: 1

   * - Build
     - ``core_reset``
     - ``core_reset,seed=2``
     - Observed
   * - original
     - BENCH PASS
     - BENCH PASS
     - OKAY at attempt 1 or 2, 282 to 288 edges after R (seed 1) and 283 to 287 (seed 2), every lookup checked (69,912 and 69,572)
   * - mutant 26
     - BENCH FAIL, 20 failures
     - BENCH FAIL, stopped at 25 failures
     - OKAY 274 to 288 edges after R, and 269 at offset 7 with seed 2. Lane 0 returns the new descriptor to lookups accepted before R + 275 at offsets 0 to 3 (both seeds) and 7 (seed 2), at offset 7 from R + 262 on.
   * - mutant 25
     - BENCH PASS
     - BENCH PASS
     - not caught, as expected
   * - mutant 101
     - BENCH PASS
     - BENCH PASS
     - not caught, as expected

The mutant failures look like this (seed 2, offset 0, then offset 7)::

    FAIL clk 19895: lane 0 tag 3a9c fec 0 hash 2a63 accepted at 19884: seen exception 2 ... versions 0..0/0..0/0..1
    FAIL clk 22827: descriptor 28 written after the clear got OKAY at edge 22825, before the update may send it (22829)

The mutants were applied by ``formal/mutants/mutate.py`` to full copies of
``rtl/`` in ``build/bench_holdoff/rtl_25``, ``rtl_26`` and ``rtl_101``, and
each copy was built with the bench command of ``mk/bench.mk``
(``make bench`` with ``BENCH_RTL`` pointing at the copy and ``BENCH_RUNS``
set to the two ``core_reset`` runs). The full bench,
``make bench BENCH_DIR=build/bench_holdoff BENCH_JOBS=2``, passes all 15
runs on the original RTL.

To measure the margin, a scratch copy of the bench moved the lane 0 bound
later. The original passes both runs with the bound at R + 276 and fails
both at R + 277, so its first lookup that sees the write is accepted at
R + 276 and the check has one edge of margin. Its OKAY comes at least 8
edges after the earliest one allowed. The added steps lengthen
``core_reset`` from 20,505 to 23,893 cycles (seed 1) and from 19,617 to
22,999 cycles (seed 2), and each run still takes about 0.2 s.

Mutant 25 is equivalent at the command port
-------------------------------------------

The mutant sets ``core_reset_seen`` in the first ``hclk`` cycle after
``hresetn``, without waiting to see the ``clk`` half in reset. Its
difference shows only if the synchronized ready state is still the stale 1
at two ``hclk`` edges in a row after the release, which needs a reset too
short for the round trip through both synchronizers. No legal bench stimulus
was found: with ``hresetn`` at its minimum of 4 cycles the ready state has
fallen by the second edge after the release, and the bench's synchronizers
never resolve late.

``formal/mutants/mutant25.sby`` compares the original and the mutated
``lfib_command_port`` on the same inputs, every output in every step. The
command port is the smallest unit where the difference is masked: the
register itself differs (the ``reach`` task covers it), while
``port_enabled`` and so ``start_ready`` do not. The model and its
assumptions are these:

* One step is 0.5 ns. ``clk`` has a 1 ns period and ``hclk`` a 2 ns period
  at any of four fixed phases, which covers edges that coincide and edges
  that fall between.
* Each ``lfib_sync`` is replaced by ``formal/mutants/sync_late.v``, whose
  first stage may take the value its input had one step before the edge.
  This is the late resolution of a metastable sample that the minimum-length
  derivation allows at each end of a pulse. The choice is a free input,
  shared by the two copies.
* ``hresetn`` is low at power-up, changes only with a rising ``hclk`` edge,
  and is sampled low by at least 4 edges each time (Kowloon-LFIB Interface,
  section Resets at the ports). All other inputs are free in every step.
* Both copies start from all zeros, as the sign-off's own proofs do.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - ``hresetn`` minimum
     - Synchronizers
     - Result
   * - ``prove``
     - abc pdr
     - 4
     - may resolve late
     - proved equivalent (2.6 s)
   * - ``below``
     - abc pdr
     - 3
     - may resolve late
     - counterexample at step 32, ``start_ready`` differs (expected)
   * - ``ideal_three``
     - abc pdr
     - 3
     - ideal
     - proved equivalent
   * - ``ideal_two``
     - abc pdr
     - 2
     - ideal
     - counterexample at step 28, ``start_ready`` differs (expected)
   * - ``reach``
     - smtbmc z3, cover, 120 steps
     - 4
     - may resolve late
     - both covers reached: the two ``core_reset_seen`` differ (step 36), and the port is enabled after a second release (step 51)

The equivalence rests on the whole specified minimum. The derived need of 3
cycles is enough for the original but not for the mutant once a synchronizer
resolves late, so the check in the original is what absorbs that margin.
The clock model holds the phase constant within a trace and does not model
drift between the asynchronous clocks.

Mutant 101 is equivalent at the top
-----------------------------------

The mutant loads ``bc_addr`` in every cycle. ``bc_addr`` is an output of the
update partition, so the difference is not masked there. It passes four
broadcast stages unchanged and is sampled only by the write buffer entries
of each lane, whose clock gates open on ``bc_valid``. The top is therefore
the smallest unit whose outputs are equal, and it was proved in pieces. No
bench stimulus can see ``bc_addr`` while ``bc_valid`` is 0, since it is not a
port of the top.

.. list-table::
   :header-rows: 1

   * - Piece
     - What is proved
     - Engine
     - Result
     - Bad input
   * - ``broadcast_fanout.ys``
     - in the flattened top, the sequencer's ``bc_addr`` is read only by stage 0 and its own hold multiplexer, and stage k's address only by stage k + 1 and the 16 ``stored_address`` registers of lane k
     - Yosys select assertions
     - passed
     - allowing lane 1's entries in place of lane 0's fails
   * - ``mutant101_sequencer.sby``
     - original and mutated sequencer: every other output and every register equal, ``bc_addr`` equal whenever ``bc_valid`` is 1
     - abc scorr then pdr (also passed as k-induction on smtbmc z3, depth 4)
     - proved equivalent
     - compared without the ``bc_valid`` mask: counterexample at step 3
   * - ``mutant101_lane_side.sby``, ``stage``
     - a broadcast stage whose address input may differ while ``bc_valid_in`` is 0: all outputs equal, the address whenever ``bc_valid_out`` is 1
     - abc scorr then pdr
     - proved
     - address free in every cycle: counterexample at step 1
   * - ``mutant101_lane_side.sby``, ``buffer``
     - the lane's write buffer with ``scan_en`` at 0 and the same input relation: every output and every register equal
     - abc scorr then pdr, multiclock for the clock gates
     - proved
     - address free in every cycle: counterexample at step 11

The three proofs chain from the sequencer through the stages to the
lanes, and every output of these units comes from a flop, so the mutual
dependence through ``bc_credit`` closes by induction over cycles. The
sequencer's nine SRAM macros are cut: their read data is an input shared by
both copies and their pins are compared as outputs. The clock gate model is
the bench's ``ICGx1_ASAP7_75t_R``. All registers start at zero. The
sequencer and stage proofs take no input assumption. The write buffer proof
assumes ``scan_en`` at 0, which Kowloon-LFIB Specification, section Design,
gives for ``func`` mode. In ``shift`` mode the entries load in every cycle
and would hold the mutant's address, and that case was not examined.

A k-induction run of the write buffer on smtbmc z3 (depth 6) and a plain
abc pdr run both stopped at the 840 s limit without a result. They are not
counted, and ABC's signal correspondence ahead of pdr decided it in 11 s.

What stays open
---------------

Mutant 26 is now caught by both ``core_reset`` runs of the bench. The
sign-off's mutant draw was not run again here, so whether it now counts 26
as caught is not shown. It still counts 25 and 101 as survivors, because
its own proof has no assumptions and gives up after about a minute.
Mutants 25 and 101 are equivalent only under the conditions stated here:
the ``hresetn`` minimum, synchronizers that resolve at most one edge late,
constant clock phase, a start from zeros, and for 101 ``scan_en`` at 0.
