==============================
Kowloon-LFIB Integration Notes
==============================

``lfib_top`` is a hard block of about 480 x 190 um (an estimate until the
outline is fixed at RTL freeze). It sits between the parser, which drives
the requests on its south edge and the header bus on its west edge, and the
traffic manager, which takes the results on its north edge and the header
bus on its east edge. The AHB-Lite port enters on the west edge. Ports,
memory map and registers are given in Kowloon-LFIB Interface.

Clocks and resets
=================

========  ==================  ===================  ==========================================
Clock     Period in ``func``  Period in ``shift``  Notes
========  ==================  ===================  ==========================================
``clk``   1.0 ns              10 ns                core, south edge
``hclk``  2.0 ns              10 ns                fabric, west edge, asynchronous to ``clk``
========  ==================  ===================  ==========================================

``rst_n`` is active low and may be asserted asynchronously. Its release is
synchronized inside the block. It must stay low for at least 16 ``clk``
cycles (8 ``hclk`` cycles). ``hresetn`` is active low, must be released on
an ``hclk`` edge, and is timed like an AHB input. It must stay low for at
least 4 ``hclk`` cycles (8 ``clk`` cycles). All flip-flops reset
synchronously and the fabric reset also crosses into ``clk``, so both clocks
must run during either reset. Each reset may be asserted alone. The
derivation of these lengths and what each reset does are given in
Kowloon-LFIB Specification, section Resets.

After ``rst_n`` the tables are empty. Software waits for
``STATUS.clear_done`` and then loads the tables. Until then each lookup
answers exception 1 (descriptor invalid).

Port timing budgets
===================

The budgets are given at the top ports, relative to the mean clock arrival.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` cell, and outputs carry a
3 fF load.

========================================================  =====  =================  ==================
Ports                                                     Clock  Input delay (max)  Output delay (max)
========================================================  =====  =================  ==================
``reqK_valid``, ``reqK_fec``, ``reqK_key``, ``reqK_tag``  clk    400 ps
``reqK_ready``                                            clk                       500 ps
``resK_*``                                                clk                       500 ps
``hdr_in``                                                clk    450 ps
``hdr_out``                                               clk                       450 ps
AHB inputs and ``hresetn``                                hclk   1000 ps
AHB outputs                                               hclk                      1000 ps
``scan_in``, ``scan_out`` (``func``)                      chain  500 ps             500 ps
all ports in ``shift``                                    any    3000 ps            3000 ps
========================================================  =====  =================  ==================

Every signal port but ``clk`` has a ``BUFx2_ASAP7_75t_R`` buffer next to
its pin, also where the port faces a partition pin. Minimum input and
output delays are 0. A scan port is timed on the clock
of its chain, and in ``shift`` each port on the clock of the logic behind
it. ``scan_in[10]`` and
``scan_out[10]`` belong to ``hclk`` and all other scan ports to ``clk``.
``rst_n`` is asynchronous and has no budget beyond a bound of one ``clk``
period to the synchronizer.

Lookup and header ports
=======================

The request and result ports of lane K connect straight to ``u_laneK``
without a top register. A request is accepted when ``reqK_valid`` and
``reqK_ready`` are 1 at a ``clk`` edge, and its result is captured by the
traffic manager 12 cycles later. Results have no backpressure, so the
receiver must take every result in the cycle in which ``resK_valid`` is 1.
A lane refuses at most one request in any 16 consecutive cycles, and only
while table writes are pending.

The header bus passes exactly two register stages inside the outline, so
``hdr_out`` equals ``hdr_in`` two ``clk`` cycles later. The stages have no
reset and no enable, and they keep passing data during either reset. In
``shift`` mode they belong to the top's scan chains, so ``hdr_out`` toggles
during shift.

Hand-off views
==============

``make handoff`` builds every level and copies its views into
``build/handoff/LEVEL/``, for ``lfib_lane``, ``lfib_update`` and ``lfib_top``.
A missing view stops it. Each view is written from the final layout (the
top's from run r17), and each timing view in a session of its own, from
the SDC without driving cells.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - layout; the SRAM macros are black boxes
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, obstructions and the M6 power pins
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the routed layout, one corner per file
   * - netlist
     - ``LEVEL.v``
     - gate-level netlist with the scan chains stitched
   * - clock latency
     - ``LEVEL_ss.clock``, ``LEVEL_tt.clock``, ``LEVEL_ff.clock``
     - mean clock latency of the level's registers behind its ``clk`` pin at each corner, with an ideal slew at the pin, from which its port budgets count (for the top, its own registers)
   * - SPEF
     - ``LEVEL.spef``; the top ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted parasitics (one rule set serves every corner)
   * - SDC
     - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes

Scan
====

The block has 13 chains of SDFH scan flops, stitched by placement. Chains
do not cross clock domains or pass through the first stage of a
synchronizer. Shift runs both clocks at 10 ns with ``scan_en`` at 1. The
SRAMs are not in the chains, and their chip enables are held off while
``scan_en`` is 1. Clock gates are open during shift.

=========  ================================  ==========
Scan bits  Chains                            Clock
=========  ================================  ==========
[2k+1:2k]  ``u_lane{k}`` chains 0 and 1      clk
[9:8]      ``u_update`` chains 0 and 1       clk
[10]       ``u_update`` chain 2              hclk
[12:11]    top chains (header and broadcast  clk
           stages, synchronizer)
=========  ================================  ==========

Power
=====

VDD and VSS are reached on the top's M9 straps, 2 um wide, a VDD and VSS
pair every 6 um across the whole die. The block expects the chip's supply
bumps over it at a 40 um pitch, VDD and VSS alternating along rows and
columns, at the position that Kowloon-LFIB Specification, section Power
grid, gives, each landing on the M9 straps of its rail. Static IR drop inside the block is held
to 2.0% in the top grid and 1.0% in each partition, which together use the
3% limit per rail. The 45 SRAM macros take 142.5 mW
(4 mW per 256x64 and 2.5 mW per 256x32 or 256x34 macro), and the logic power
follows from the testbench's workload activity.

Known limits
============

* Timing, power and IR figures rest on the abstract SRAM models, which have
  a typical timing view only and a fixed power each. They stay estimates,
  and the SRAM cells are timed with twice the normal derate.
* Scan does not test the SRAMs, and the block has no memory self-test. A
  hard fault of more than one bit in a word shows up as uncorrectable
  exceptions and counts.
* A core reset loses the lookups in flight and the content of all tables.
* With software writing at the highest rate, throughput falls to 3.75
  lookups per cycle, met as an equality over whole multiples of 16 cycles.
* Only 32-bit word transfers are executed, and ``ahb_burst`` and
  ``ahb_prot`` are ignored.
* One member staging register and one read snapshot serve all masters, so
  masters must not interleave accesses to member entries.
* Range sizes above 20 act as 20.
* The header bus has no reset, and its content after power-up is undefined
  until two ``clk`` cycles have passed.
