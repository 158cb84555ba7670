m01: first mutant draw
======================

``signoff run signoff/lfib_top.toml --only mutants,coverage`` on the first
passing bench caught enough mutants to pass both bars, with coverage
passing too. Seven mutants survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Diagnosis
   * - 23
     - ``lfib_member_index``: one unit added to the triple of ``hash16`` in the partial products
     - changes the offset only when ``hash16 * count`` lies just below a multiple of 2^16, which random keys seldom reach
   * - 25
     - ``core_reset_seen`` stuck at 1 in the command port
     - the wait for the ``clk`` half's reset is redundant at the stated minimum ``hresetn`` length
   * - 26
     - ``broadcast_enabled`` stuck at 1 in the sequencer
     - every reset clears the shadow and the lanes alike, so an early broadcast carries only zero words
   * - 29
     - bit 1 of the head's wait counter increment inverted
     - moves the bubble request by a few cycles, which the refusal rule alone does not see
   * - 92, 107
     - credit count increment condition inverted; lane 3's credit stuck at 1
     - AHB writes never fill a 16-entry write buffer, so the credits never bind
   * - 101
     - ``bc_addr`` register loaded in every cycle
     - ``bc_addr`` is not a port of the top and the lanes ignore it without ``bc_valid``

Each catchable survivor got a better test, and the draw was run again
(m02, 214 s):

* 23: the vector generator aims lookups at hash products one to three steps
  below a multiple of 2^16 for every member count in use, and the corners
  run looks up products on both sides of such a multiple for all 64 counts.
* 29: the forwarding run checks that each probe write causes exactly one
  refusal, 10 cycles after the lane takes it, one cycle apart from lane to
  lane.
* 92 and 107: the secded run plants single errors in every lane copy of the
  range table and lets a scrub pass at interval 0 repair them, first under
  full load on all lanes and then under full load on one lane at a time.
  Only the uneven load let lane 3 run ahead of the others, which is what
  exposed 107.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - m01
     - 26 of 30
     - 17 of 20
     - 23, 25, 26, 29, 92, 101, 107
   * - m02
     - 28 of 30
     - 19 of 20
     - 25, 26, 101

Mutants 25, 26 and 101 stay as survivors. No legal stimulus catches them:
with ``hresetn`` held for its minimum of four cycles the ``clk`` half is
already in reset when the fabric reset ends (25), table writes are refused
until the clear is done and every reset clears the shadow and the lanes to
the same zero words (26), and ``bc_addr`` is read only together with
``bc_valid`` (101). These arguments were reasoned from the specification
and not proved.
