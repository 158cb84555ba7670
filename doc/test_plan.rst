=======================
Kowloon-LFIB Test Plan
=======================

The testbench ``lfib_tb`` drives the four lookup lanes and the AHB-Lite port
of ``lfib_top`` with ``clk`` at 1 ns and ``hclk`` at 2 ns. Each run has its
own phase between the two clocks. Every lookup result is checked against a
model of the tables. Each transfer's response is checked against a model of
the registers and the shadow, except within 12 cycles of a core reset. There
the response is free, and the runs check that it agrees with the transfer's
effect. Every lane's ``req_ready`` is checked against its reset window in
every run. Runs are named as in ``make bench`` (``test=NAME,seed=N``), and a
run passes when its last line is ``BENCH PASS``. The bench counts the edges
at which each reset is sampled low. In the transfer and first-cycle cases
below, a run fails if a reset meant to be at its minimum length (16 ``clk``
edges for ``rst_n``, 4 ``hclk`` edges for ``hresetn``) had any other length.
The power-up resets are longer (21 or 22 ``clk`` and 7 ``hclk`` edges),
except in ``power_on``, where both are at their minimum. The two
``power_on`` runs are listed in full as
``test=power_on,seed=1,verilator+rand+reset+2,verilator+seed+11`` and
``test=power_on,seed=2,verilator+rand+reset+2,verilator+seed+12``. The
Verilator options start every flop and memory at a random value. Without
them the header bus reads all zero before the first edge, and the run fails.

Resets
======

The cases follow Kowloon-LFIB Specification, section Resets, and
Kowloon-LFIB Interface, section Resets at the ports. A transfer is a
register read or write, which crosses to ``clk`` and back in 18 or 19 ``clk``
cycles as measured by each run.

.. list-table::
   :header-rows: 1
   :widths: 9 16 20 55

   * - Reset
     - Case
     - Bench run
     - What it checks
   * - ``rst_n``
     - Alone
     - ``core_reset``, ``core_reset,seed=2``, ``staging``
     - ``hresetn`` stays high. Afterwards the ten registers read their reset values, sampled shadow entries read 0 and every lookup matches empty tables. Transfers issued during the reset get ERROR. The header bus keeps its two-cycle delay throughout. In ``staging`` a member high write after the reset gets ERROR, because the staged low word is cleared. The snapshot is checked in ``reset_sweep``. The broadcast stages' kept payload is not visible at any port and is not checked. The credit counters are checked only indirectly, by writes that complete after the reset.
   * - ``rst_n``
     - In mid-traffic
     - ``core_reset``, ``core_reset,seed=2``
     - Every lane is offered a request in every cycle while table writes stream over the bus. Each lane's ``req_ready`` must be low in its reset window, and no request may be accepted there. Results due before a lane's inner reset return with latency 12. Later ones are dropped, and every result after the reset matches the cleared tables.
   * - ``rst_n``
     - Access in the first cycle after it ends
     - ``reset_sweep``, ``power_on,seed=2``, ``core_reset``
     - ``rst_n`` is released while ``hclk`` is high. A range write, a register write and its read-back are queued, and the run checks that the write's address phase falls on the first ``hclk`` edge after the release. The range write must get ERROR and the entry must read 0 after the clear. The register write and read-back must agree (OKAY with the value, or ERROR without it). In ``reset_sweep`` a member high read after the reset gets ERROR, because the snapshot is cleared. In ``core_reset`` each lane accepts a request in the first cycle in which ``req_ready`` is high again. That edge is checked (within one edge of the expected one, one cycle after the previous lane), and so is the result.
   * - ``rst_n``
     - First table write after the clear
     - ``core_reset``, ``core_reset,seed=2``
     - ``core_reset`` ends with eight more resets at the minimum length. With R the first ``clk`` edge that samples ``rst_n`` high, lane 0 is given 90 lookups of one descriptor from edge R + 236, two edges later after each reset, and a write of that descriptor is repeated while it gets ERROR. The update may send no write before R + 273, so lane 0 may return the new descriptor only to lookups accepted from R + 275 on, and the write's OKAY must come after R + 273. The moving start makes the first write to get OKAY reach the sequencer at different points of the 16-cycle wait after the clear.
   * - ``rst_n``
     - At its minimum length
     - ``core_reset``, ``core_reset,seed=2``, ``reset_sweep``, ``power_on,seed=1``, ``power_on,seed=2``
     - After power-up every ``rst_n`` in these runs is 16 ``clk`` edges long and is followed by the checks above, except for a 90-cycle reset in ``core_reset`` that holds transfers in reset. The length is measured after each reset of the transfer and first-cycle cases, after the mid-traffic reset and the last nine in ``core_reset``, and after every reset in ``power_on``, including the power-up.
   * - ``rst_n``
     - Alone and together at minimum length
     - Alone: ``core_reset``, ``core_reset,seed=2``, ``reset_sweep``, ``power_on,seed=1``, ``power_on,seed=2``. Together: ``both_resets,seed=1``, ``both_resets,seed=2``, ``reset_sweep``, ``power_on,seed=1``, ``power_on,seed=2``
     - In ``both_resets``, ``hresetn`` starts 8 ``clk`` cycles before ``rst_n`` (seed 1) or 4 after it (seed 2). In ``reset_sweep`` it starts 3 before, at the same time or 3 after. In ``power_on`` both are low from time 0. Afterwards the registers read their reset values, 12 to 18 sampled entries read 0 and lookups run on reprogrammed tables.
   * - ``rst_n``
     - From a random start state
     - ``power_on,seed=1``, ``power_on,seed=2``, ``both_resets,seed=1``, ``both_resets,seed=2``
     - ``power_on`` applies ``rst_n`` with ``hresetn`` at power-up, from random flop and memory contents. It then applies ``rst_n`` alone after 300 to 1500 cycles of random activity, with a transfer in its data phase. Random activity means random lookup load per lane, descriptor, member and register writes, table reads, and scrub turned on and off. ``both_resets`` applies both after random activity. ``rst_n`` alone from random flop contents cannot be tested, because ``rst_n`` does not reset the slave or the ``hclk`` half of the command port, which would keep their random state.
   * - ``rst_n``
     - In each cycle of a transfer between clocks
     - Alone: ``core_reset``, ``core_reset,seed=2``. Together: ``reset_sweep``
     - ``rst_n`` falls in each ``clk`` cycle from the start of the data phase of a register read, and then of a register write, to two cycles after its response, at four phases within the cycle. The two ``core_reset`` runs use different clock phases. A read answered OKAY returns the old value or 16. ``SCRUB_INTERVAL`` then holds 16 or the written value. A write posted as ``rst_n`` rises gets OKAY with its effect or ERROR without it.
   * - ``hresetn``
     - Alone
     - ``fabric_reset``
     - ``rst_n`` stays high. Lookups at full load go on, with no refusal beyond one in 16 cycles and every result checked against unchanged tables. During the reset ``ahb_readyout`` is 1 and ``ahb_resp`` is 0. A register written before the reset keeps its value. The cut transfer gets no response and takes effect entirely or not at all. A member high read and a high write after the reset get ERROR, because the snapshot and the staged word are cleared. Whether the sequencer had already taken the cut command cannot be seen from the ports, so the run accepts either outcome and does not separately check that a taken command completes.
   * - ``hresetn``
     - In mid-traffic
     - ``fabric_reset``, ``power_on,seed=1``, ``power_on,seed=2``
     - Every lane is offered a request in every cycle (``fabric_reset``) or at a random load (``power_on``). In ``fabric_reset`` the reset also cuts a range write that is held back by full write buffers while scrub runs at interval 2. The range entry is then read back from the shadow, and lookups must agree with it.
   * - ``hresetn``
     - Access in the first cycle after it ends
     - ``fabric_reset``, ``power_on,seed=1``, ``power_on,seed=2``
     - The run checks that the address phase falls on the first ``hclk`` edge at which ``hresetn`` is high. In ``fabric_reset`` a register write and its read-back then get OKAY with the new value. In ``power_on`` (alone, after random activity) a register read gets OKAY with the value written before. In ``power_on,seed=1`` at power-up, while the core is still in reset, a range write gets ERROR and the register write and read-back agree.
   * - ``hresetn``
     - At its minimum length
     - ``fabric_reset``, ``both_resets,seed=1``, ``both_resets,seed=2``, ``reset_sweep``, ``power_on,seed=1``, ``power_on,seed=2``
     - After power-up every ``hresetn`` in these runs is 4 ``hclk`` edges long and is followed by the checks of its row. The length is measured after each reset of the transfer and first-cycle cases, after each reset in ``both_resets``, and after every reset in ``power_on``, including the power-up.
   * - ``hresetn``
     - Alone and together at minimum length
     - Alone: ``fabric_reset``, ``power_on,seed=1``, ``power_on,seed=2``. Together: ``both_resets,seed=1``, ``both_resets,seed=2``, ``reset_sweep``, ``power_on,seed=1``, ``power_on,seed=2``
     - The same runs as for ``rst_n``, which place ``hresetn`` before, with and after ``rst_n``.
   * - ``hresetn``
     - From a random start state
     - ``power_on,seed=1``, ``power_on,seed=2``, ``both_resets,seed=1``, ``both_resets,seed=2``
     - ``power_on`` applies ``hresetn`` with ``rst_n`` at power-up, from random flop and memory contents. It then applies ``hresetn`` alone after random activity, 0 to 10 ``hclk`` cycles into a ``SCRUB_INTERVAL`` write (seed 1) or a descriptor write (seed 2). The write must take effect entirely or not at all: the register must read its old or new value, and the lanes must follow the shadow. ``hresetn`` alone from random flop contents cannot be tested, because ``hresetn`` does not reset the tables or the sequencer.
   * - ``hresetn``
     - In each cycle of a transfer between clocks
     - Alone: ``fabric_reset``. Together: ``reset_sweep``
     - ``hresetn`` falls in each ``hclk`` cycle from the start of the data phase of a register write, and then of a register read, for 0 to 10 cycles. The transfer ends after 7, and ``hresetn`` changes only on ``hclk`` edges, so these are all of its offsets. The checks are those of the first-cycle row. In ``reset_sweep`` both resets fall in each ``clk`` cycle of a read and of a write, as in the ``rst_n`` row, and ``SCRUB_INTERVAL`` must read 16 afterwards.

Lengths below the minimum
-------------------------

The reset lengths were also changed in a copy of the testbench.
``core_reset``, ``reset_sweep`` and ``both_resets`` fail with ``rst_n`` at 4
to 10 ``clk`` cycles, because lookups accepted before the reset return
results after it. They pass at 11 to 16 cycles. The lanes reset only
``res_valid`` and rely on the pipe draining during the reset. The derived
need of 12 cycles in Kowloon-LFIB Specification, section Minimum lengths,
includes this drain and the edge that the synchronizer may lose, so the
margin at 16 is 4 cycles.

``fabric_reset``, ``reset_sweep`` and ``both_resets`` pass with ``hresetn``
at 1, 2 and 3 ``hclk`` cycles. The derived need of 3 cycles comes from a
synchronizer that loses an edge at each end of the pulse. The simulated
synchronizers never lose an edge, so the bench cannot show that need. For
the same reason it cannot show the edge that ``rst_n`` may lose in
``u_core_reset_sync``.
