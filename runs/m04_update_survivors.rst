m04: the update partition's survivors after the SRAM clock gates
================================================================

The release run s16 on the candidate of run p02 failed on its mutant check
alone: the locked testbench caught 25 of the 30 mutants that sign-off draws
over all of the update partition's modules, against 26 required, and 18 of
the 20 drawn in its control logic (14 required; one more drawn mutant was
proved equivalent by the sign-off and replaced). The survivors were mutants 7, 12, 19, 26 and 28 of the first draw
and 105 and 108 of the control draw. The testbench is locked, so each
survivor was answered with a better test in the vectors that the testbench
reads from ``tests/cases``, or in the extra bench ``tests/shadow``, which
counts in ordinary sign-off runs and not at a release. The design and the
draw are unchanged.

Vectors: a scrub window
-----------------------

Mutant 7 holds bit 18 of the write data into shadow bank 0 of the
descriptor table at 0, and mutant 26 lets a write of ``CONTROL`` also write
``SCRUB_INTERVAL`` (bit 3 of the register index stuck at 1 in the interval's
decode). The testbench's own lookup model follows table writes only, so
scrub may not change any lane copy in the vector run; a change of a lane
copy that the mutant alone makes is what the vectors can show.

``model/gen_vectors.py`` (``scrub_window``) now ends the table writes with a
window of scrub at an interval of 64 cycles: descriptor 0, in shadow bank 0,
is written with a double error at codeword bits 3 and 18 in the shadow and in
the lanes, over a word whose bit 18 is 0, and descriptor 12 with a single
error in the lanes alone. Then ``SCRUB_INTERVAL``, ``CONTROL.scrub_enable``,
twelve register writes, and the enable cleared. The walk's first step finds
descriptor 0 uncorrectable and broadcasts nothing; under mutant 7 the shadow
holds a single error, which the step corrects and broadcasts, and the lanes'
copy is repaired. Under mutant 26 the enable sets an interval of 1, and the
walk reaches descriptor 12 and repairs it. 16 requests to the two entries
follow the 3,200 others. The generator checks that every descriptor from 1
to 11 is neutral for a step (uncorrectable in the shadow, or the lanes
holding the shadow's decoded word). The vector files changed by 23 writes,
16 requests and 7 expected results of earlier requests to descriptors 0 and
12.

With the sign-off's mutant build of the candidate (RTL of commit de372b3),
``test=vectors`` with seeds 1 to 8: the unmutated run passes, mutant 7 fails
with 18 mismatched lookups and mutant 26 with 27. With a lane-only error at
other descriptors, the window's walk reached descriptor 1 and not 3, and a
walk at interval 1 reached descriptor 28, seeds 1 to 8 alike.

Extra bench: single errors and fences
-------------------------------------

Mutant 19 inverts bit 1 of the syndrome where the member decoder looks for
the erroneous data bit, so that every single data error of a member's
shadow word reads as uncorrectable. Mutant 12 lets a range broadcast go
without waiting for the member fence. Neither shows at the lookups while
table writes alone change the lanes: the first needs a shadow read or a
scrub step over a single error, the second a range broadcast queued behind a
member broadcast.

``tests/shadow/lfib_shadow_tb.sv`` has two more phases. A single error is
planted in the shadow alone at every codeword bit of each table (32, 64 and
34 entries); each read must return the corrected word with OKAY, a scrub pass
must count all 130, and a second pass none. Then scrub runs at interval 1
while member and range entries are written again, and a monitor at the
update partition's broadcast output checks the specification's fence table
(section Write ordering) throughout the run: no member or range broadcast
within 8 cycles after a descriptor broadcast, no range broadcast within 4
after a member broadcast. The run fails unless some broadcast came exactly
at a fence's first allowed cycle: 206 member broadcasts at the descriptor
fence, 20 range broadcasts at the descriptor fence and 21 at the member
fence. The bench now runs 1.3 s.

``python3 tests/shadow/mutants.py --sweep`` applies each named change to a
copy of the RTL: the four stuck write-data bits (caught as before), an
inverted syndrome bit in the decoders' error location (caught: ``read of
1070 answered ERROR``, 640 failed checks) and a range fence without the
member fence (caught: ``range broadcast at clk edge 188309, 4 cycles after a
member broadcast``), then forces every bit of every shadow bank's write data
to 0 and 1: 836 of 836 caught in 966 s. With the sign-off's own mutant build,
mutants 12 and 19 fail the bench and the unmutated run passes.

``signoff run signoff/lfib_update.toml --only lock,design,bench,mutants``
on the sources of the commit that adds this record::

    PASS  mutants      2 of 2 items passed, 232 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 28 (all): rtl/lfib_update_sequencer.sv:352: u_sequencer.holdoff_count[2] inverted (Yosys's $dff, pin Q, bit 2 of 4)
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 105 (control): rtl/lfib_command_port.sv:84: u_command_port.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_command_port.command_write
            note: survivor 108 (control): rtl/lfib_command_port.sv:157: u_command_port.take stuck at 0 in 'command_outstanding <= 1'b1;', in the logic of u_command_port.command_outstanding

Mutants 7 and 26 are caught by ``test=vectors``, 12 and 19 by the extra
bench: 29 of 30 and 18 of 20 with the extra bench, 27 of 30 and 18 of 20
with the testbench alone.

The survivors left
------------------

These are arguments from the RTL, not proofs, except where a proof is named.

- Mutant 28 inverts the read of bit 2 of the 4-bit holdoff counter. The
  stored value then runs 0, 5, 2, 7, 4, 1, 6, 3, 8, 13, 10, 15, 12, 9, 14,
  11 and the value read 4, 1, 6, 3, 0, 5, 2, 7, 12, 9, 14, 11, 8, 13, 10,
  15: the read value reaches 15 on the sixteenth cycle, as without the
  mutant. Sign-off's own proof starts from zeros and needs the 256 cycles of
  the shadow clear first; it is undecided. It is now proved equivalent by
  ``make mutant-proofs`` (``formal/mutants/mutant28.sby``): the sequencer
  with and without the mutant, the end of the shadow clear cut into a free
  input, ``broadcast_enabled`` equal in every cycle (PDR, 2 s). The task
  ``bit0``, which inverts bit 0 instead and so starts broadcasts 8 cycles
  early, must fail and does (3 s). ``formal/mutants/holdoff_fanout.ys``
  checks the rest of the argument on the unmutated sequencer: through logic
  alone the counter reaches its own register and ``broadcast_enabled``'s,
  and no output. It was seen to fail (3 registers reached instead of 2) on a
  copy whose member read data carries the counter. The whole target took
  111 s. Sign-off still counts the mutant as a survivor.
- Mutant 105 loads the command payload in every ``hclk`` cycle instead of
  only at a start. The slave's start values stay constant while a transfer
  waits, since an AHB-Lite master holds HWDATA through wait states, and the
  sequencer copies the payload in the cycle it takes the command, so a
  compliant master sees no difference.
- Mutant 108 never sets ``command_outstanding``. The flag holds a new
  command back while the sequencer finishes one that ``hresetn`` abandoned.
  The sequencer takes a command only in its idle state, and it enters that
  state in the cycle in which the old command's completion pulse stands.
  With the mutant a waiting command can be taken in that cycle, one cycle
  earlier than with the flag; the old pulse then falls before the new
  command is marked taken, so it does not answer the new command, and the
  answer payload that it loads is overwritten by the new command's
  completion before the acknowledge rises. Only the answer's timing moves,
  by one ``clk`` cycle, which the ``hclk`` side's synchronizer mostly hides.
  The testbench's resets of the fabric side during commands
  (``fabric_reset``, ``both_resets``) did not show a difference.

Release run
-----------

``signoff run signoff/lfib_update.toml --release`` on the candidate of run
p02 with the vectors of commit e8f31b3 (run s18): SIGNOFF PASS, 29 checks,
lock and record compared; the mutant check reads 27 of 30 and 18 of 20 with
the testbench alone.
