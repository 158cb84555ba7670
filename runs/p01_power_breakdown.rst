p01: power breakdown of release 1.1
===================================

Run p01 splits the sign-off power of release 1.1 by level, group, unit,
threshold-voltage class and clock, before any change for power. It reads the
sign-off runs of the layouts of release 1.1 (the lane and the top of run
e03, the update partition of run c01, which release 1.1 keeps) at TT on the
sign-off workload, the same corner and activity as the sign-off figure, with
``scripts/power_breakdown.py`` (``make power-breakdown`` on the build of
that release). The sources now carry ECO 1, so the layout of release 1.1 is
a build of the same function; its total is the sign-off figure itself,
305.43 mW. Every figure rests on the typical-only SRAM views and is an
estimate.

The script checks that each level's table of instances with the SRAMs'
fixed power makes the report's ``power_mw`` within 0.05%, and that the
table holds every instance of the layout. It was seen to fail on a table
cut short, a netlist line that does not parse, a row removed, a changed
fixed power and a missing activity file.

Levels and groups
-----------------

.. list-table::
   :header-rows: 1

   * - Level (mW)
     - Clock network
     - Registers
     - Combinational
     - SRAM views
     - SRAMs' fixed power
     - Total
   * - ``lfib_lane`` (each of 4)
     - 1.528
     - 2.063
     - 0.989
     - 25.406
     - 28.500
     - 58.486
   * - ``lfib_update``
     - 0.943
     - 1.029
     - 0.104
     - 25.381
     - 28.500
     - 55.957
   * - ``lfib_top``, own cells
     - 2.391
     - 2.839
     - 10.294
     -
     -
     - 15.525
   * - block
     - 9.447
     - 11.121
     - 14.354
     - 127.006
     - 142.500
     - 305.425

Internal power is 27.40, 25.73 and 6.00 mW at the three levels, switching
1.40, 0.55 and 9.52 mW and leakage 1.19, 1.17 and 0.006 mW. Of the
162.9 mW beyond the SRAMs' fixed power, 127.0 mW is the SRAMs' own timing
views, and the cells take 35.9 mW. Each SRAM's view charges 1.345 pJ on
every edge of its clock pin, whatever its chip enable, 2.69 mW at 1 GHz,
and 0.129 mW of leakage.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Of it
   * - lane member read (4 banks)
     - 27.83
     - 16.0 fixed, 11.16 internal, nearly all at the SRAM clock pins
   * - lane descriptor read (4 banks)
     - 21.47
     - 10.0 fixed, 10.89 internal
   * - lane range read (1 SRAM)
     - 5.55
     - 2.5 fixed, 2.89 internal
   * - lane pipeline registers
     - 1.64
     - ``key_r0`` 0.545, the largest register group
   * - lane clock tree
     - 1.53
     -
   * - lane hash, write buffer, ECC, table clear
     - 0.27, 0.09, 0.07, 0.01
     - the decoders are flat, so ECC logic shared with the data registers counts partly elsewhere
   * - update SRAMs (9)
     - 53.90
     - 28.5 fixed, 24.22 internal
   * - update clock trees (clk, hclk)
     - 0.90, 0.05
     -
   * - update sequencer, registers, broadcast, command port, AHB slave, table clear
     - 0.60, 0.18, 0.18, 0.09, 0.04, 0.01
     -
   * - top crossing repeaters
     - 4.99
     - 4.31 switching on the band's wires
   * - top header stages
     - 4.95
     - 2.46 in 1,152 registers, the rest in the repeaters and port buffers inside the stages
   * - top clock tree
     - 2.39
     - 784 cells, 526 of them delay buffers on leaves
   * - top ports, hold buffers, broadcast stages
     - 2.06, 0.74, 0.39
     -

Combinational cells count to the units whose registers, SRAM inputs or
ports their output cone reaches, shared equally. At the lane 1,403 of
11,471 logic cells reach more than one unit, 0.09 of 0.99 mW.

Threshold voltage and clocks
----------------------------

Cell leakage is 0.028 mW at a lane, 0.014 mW at the update partition and
0.006 mW at the top, 0.076 mW of super-low threshold cells in the whole
block at TT. The SRAMs' leakage, 1.16 mW per partition, does not depend on
the cells. At the update partition ``hclk`` takes 0.12 mW and ``clk`` the
rest. The write buffer's 16 gates are the only clock gates of release 1.1.

Largest consumers that the function does not need
-------------------------------------------------

On the workload a lane's SRAM banks are enabled in 5.2 to 26.4% of cycles
(descriptor banks 5.2 to 16.1%, member banks 7.7 to 13.0%, the range SRAM
26.4%) and the update partition's in 2.9 to 3.3%, from the chip enables'
activity. The clock edges of the other cycles do nothing.

.. list-table::
   :header-rows: 1

   * - Consumer
     - Estimated saving
     - Fix
   * - SRAM clock pins in cycles without access
     - 21.1 mW a lane, 23.5 mW at the update partition, 108 mW in all
     - a clock gate in each SRAM wrapper on the chip enable
   * - ``key_r0`` loaded in every cycle, and the hash behind it
     - about 0.5 mW a lane
     - a clock gate on an accepted request
   * - the top's clock tree with its 526 leaf delay buffers
     - about 1 mW
     - a designed trunk, balanced by construction

The update partition's power per cell area is three times a lane's because
96% of it is its nine SRAMs, enabled in about 3% of cycles, against 889 um²
of cells that take 2.08 mW. The top's repeaters, header stages and ports
carry the 576-bit header bus in every cycle, which the function needs.
Leakage of super-low threshold cells, 0.08 mW, leaves nothing to recover at
TT, and the top's hold buffers take 0.74 mW.
