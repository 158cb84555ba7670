==============================
Kowloon-LFIB Integration Notes
==============================

``lfib_top`` is a hard block of 416.772 x 181.170 um. It sits between the
parser, which drives the requests on its south edge and the header bus on
its west edge, and the traffic manager, which takes the results on its
north edge and the header bus on its east edge. The AHB-Lite port enters on
the west edge. Ports, memory map and registers are given in Kowloon-LFIB
Interface, and the function behind them in Kowloon-LFIB Specification.

The block is signed off. Run c01 rebuilt every level from a fresh clone,
and the sign-off command gives SIGNOFF PASS for ``lfib_lane``,
``lfib_update`` and ``lfib_top``, with an empty pending list; the
partitions' release runs (s07 and s08) pass too. Flat timing across the
levels passes in both modes on run c01.
The top's release run (s09) passes too. These notes
describe release 1.0, commit e62ebfb.

Release 1.1, commit 1e36ab9, carries ECO 1 in the four lanes (a member
with the push flag and tunnel label 3 pushes nothing, Kowloon-LFIB ECO 1).
Its ports, pins, outline, placement, clock trees, grid and every wire of
the top are those of release 1.0, and sign-off of run e03 gives the same
figures as run c01 at the precision of these notes: timing, port budgets
and flat slack, clock latency views (192.4 ps for the lane at SS), power
and drop. Its views are written to ``build/handoff/1.1`` by ``make
handoff``, and the lanes' abstract differs from release 1.0 in its
obstructions and in listing the supply pins first.

Release 1.2
===========

Release 1.2, commit fd3b97e, is a drop-in replacement for release 1.1 with
less power and a designed top clock. Its layouts were built as the
candidate of runs p02 and p04 and rebuilt byte for byte from a fresh clone
by ``make signoff`` (run c02). Sign-off gives SIGNOFF PASS at every level,
in ordinary runs and in the release runs s19 to s21, and flat timing passes
in both modes. Its ports, pins, outline, port budgets and frozen constraint
sets are those of release 1.1. ``make handoff`` at that commit writes its
views. For chip integration it changes the following.

.. list-table::
   :header-rows: 1

   * - View or figure
     - 1.1
     - 1.2
     - What integration redoes
   * - LEF of the top (pins, size)
     - 2,954 pins, 416.772 x 181.170 um
     - every pin equal, obstructions differ
     - nothing
   * - ``lfib_top_CORNER.clock`` (SS / TT / FF)
     - 507.53 / 381.70 / 306.45 ps
     - 314.30 / 234.00 / 187.74 ps
     - the chip's tree must place the block's pin 193, 148 and 119 ps
       later against the chip's own registers than for release 1.1
   * - Liberty views
     - run e03
     - run p04
     - re-time the chip with the new views
   * - power at TT on the workload (estimate)
     - 305.4 mW
     - 196.0 mW
     - the chip's power map and drop analysis
   * - top grid drop, VDD / VSS
     - 1.67% / 1.52%
     - 1.29% / 1.14%
     - nothing

Through the views, each port group's worst slack at SS changes by at most
57.7 ps of setup (``hdr_in``, +57.7 ps) and 57.1 ps of hold (results,
+57.1 ps); the groups that lose slack are the request ready outputs (-26.6
ps of setup), ``scan_out[10:8]`` (-40.4 ps) and, in hold, the request
inputs (-35.2 ps) and ``hdr_in`` (-39.3 ps), since the top's registers now
sit some 190 ps earlier against the pin at SS. Every group keeps at least
+93.4 ps of setup and +57.4 ps of hold at SS through the view (``make
view-readback`` with ``VIEW_AGAINST``, run p04 against release 1.1). The
budgets themselves are unchanged, so a chip that met them for release 1.1
meets them for release 1.2 once its clock to the block follows the new
latency.

The layouts are those of run c01, which rebuilt every level from a fresh
clone with ``make signoff`` at the pinned thread counts. Its partitions are
byte for byte those of runs s03 and s04, and the top's route up to its
ECO stages is byte for byte that of run r18, so the tables of the
outline, pins, port spans, grid and scan chains below, which name run r18,
hold for run c01. The ECO stages resize and add cells, so each table of
final figures names the run that it was measured on. All timing, power and
IR figures rest on the SRAM models, which have a typical view only, and
are estimates.

Outline
=======

The partitions stand in one row, each the full height of the core, with
``u_update`` at the west end and the lanes following in pipe order. Channels
between partitions are 12 um wide. Their outlines are fixed in Kowloon-LFIB
Specification, section Partition outlines. All partitions are placed in R0.

.. list-table:: Die and partitions (run r18)
   :header-rows: 1

   * - Instance
     - Module
     - Size (um)
     - Lower left corner (um)
     - Space to the west (um)
   * - die
     - ``lfib_top``
     - 416.772 x 181.170
     - 0, 0
     -
   * - ``u_update``
     - ``lfib_update``
     - 63.504 x 173.070
     - 4.032, 4.032
     - 4.032 (margin)
   * - ``u_lane0``
     - ``lfib_lane``
     - 74.304 x 173.070
     - 79.536, 4.032
     - 12.000
   * - ``u_lane1``
     - ``lfib_lane``
     - 74.304 x 173.070
     - 165.840, 4.032
     - 12.000
   * - ``u_lane2``
     - ``lfib_lane``
     - 74.304 x 173.070
     - 252.144, 4.032
     - 12.000
   * - ``u_lane3``
     - ``lfib_lane``
     - 74.304 x 173.070
     - 338.448, 4.032
     - 12.000

The east margin is 4.020 um. Top wiring crosses the partitions only on M6
in a band from y = 60.567 um to y = 120.567 um, where the header and
broadcast buses run. Signal wiring stays on M2 to M6 inside the partitions
and on M2 to M7 at the top, and the top's power grid adds M8 and M9.

Every top net that crosses a partition has a driver at the start of each
crossing, in the margin or channel that the crossing starts from
(Kowloon-LFIB Specification, section Repeaters). Run r18 has 3,125 such
drivers, 2,548 repeaters and 577 input port buffers. Every pin of the top
stays below 256 ps of slew, 80% of the 320 ps limit, at every corner.
The crossing loads were measured on the final extracted layout of run c01
with the top's constraints, one corner a session, at the loads of every
driver that the placement stage lists in ``reports/repeaters.txt``. The
worst is ``hold7181/A``, behind the BUFx5 port buffer of ``hdr_in[474]``,
at every corner.

.. list-table:: Worst slew on the final extracted layout (run c01)
   :header-rows: 1

   * - Corner
     - At a crossing load (ps)
     - At any pin, sign-off (ps)
   * - SS
     - 175.7
     - 202.3
   * - TT
     - 154.9
     - 197.9
   * - FF
     - 144.7
     - 206.8

Pins
====

Each port faces the partition pin that it feeds, on the same track. Pins on
the south and north edges are 0.024 x 0.4 um on M5, and pins on the west and
east edges are 0.4 x 0.032 um on M6. Positions are pin centers in um from
the die's lower left corner, along the edge (x on the south and north
edges, y on the west and east edges), as placed in run r18, which kept the
pins of run r17.

.. list-table:: Pins by edge (run r18)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um)
   * - south
     - ``reqK_valid``, ``reqK_fec``, ``reqK_key``, ``reqK_tag``, ``reqK_ready``
     - 4 x 348
     - M5
     - below lane K (see the next table)
   * - south
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - 20
     - M5
     - below the partition of the chain, bits [1:0] at 95.244 to 95.532, [3:2] at 181.548 to 181.836, [5:4] at 267.852 to 268.140, [7:6] at 354.156 to 354.444, [9:8] at 35.004 to 35.964
   * - south
     - ``scan_in[10]``, ``scan_out[10]``
     - 2
     - M5
     - 35.388 and 36.156
   * - south
     - ``scan_in[11]``, ``scan_out[11]``, ``scan_in[12]``, ``scan_out[12]``
     - 4
     - M5
     - 74.316, 160.620, 246.924 and 333.228, below the channels
   * - south
     - ``clk``, ``scan_en``
     - 2
     - M5
     - 246.156 and 246.540, below the channel west of ``u_lane2``
   * - south
     - ``rst_n``
     - 1
     - M5
     - 1.644, below ``u_core_reset_sync`` in the west margin
   * - north
     - ``resK_*``
     - 4 x 70
     - M5
     - above lane K (see the next table)
   * - west
     - AHB inputs (``ahb_wdata``, ``ahb_addr``, ``ahb_ready``, ``ahb_prot``, ``ahb_burst``, ``ahb_size``, ``ahb_trans``, ``ahb_write``, ``ahb_sel``)
     - 63
     - M6
     - 51.024 to 59.856
   * - west
     - ``hresetn``, ``hclk``
     - 2
     - M6
     - 60.112 and 60.240
   * - west
     - ``hdr_in``
     - 576
     - M6
     - 60.624 to 120.400, in the band
   * - west
     - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - 34
     - M6
     - 120.912 to 125.136
   * - east
     - ``hdr_out``
     - 576
     - M6
     - 60.624 to 120.400, in the band

The south edge carries 1,421 pins, the north edge 280, the west edge 675
and the east edge 576.

.. list-table:: Lane port spans (run r18)
   :header-rows: 1

   * - Lane
     - Request pins, south edge (x, um)
     - Result pins, north edge (x, um)
   * - 0
     - 95.628 to 136.236
     - 105.948 to 132.012
   * - 1
     - 181.932 to 222.540
     - 192.252 to 218.316
   * - 2
     - 268.236 to 308.844
     - 278.556 to 304.620
   * - 3
     - 354.540 to 395.148
     - 364.860 to 390.924

Kowloon-LFIB Specification, section Floorplan, places both resets on the
west edge. As built, ``hresetn`` is on the west edge and ``rst_n`` on the
south edge, at the west margin.

Every signal port but ``clk`` has a buffer next to its pin, also where the
port faces a partition pin. A header input's buffer and that of
``scan_in[11]`` drive the first crossing of their net and are sized for it.
The other port buffers are sized for their own wire (Kowloon-LFIB
Specification, section Repeaters). All are regular-threshold cells.

.. list-table:: Port buffers (run r18)
   :header-rows: 1

   * - Ports
     - Buffer
   * - ``hdr_in``
     - 235 BUFx3, 191 BUFx4, 89 BUFx5, 38 BUFx6f, 19 BUFx8 and 4 BUFx10
   * - ``scan_in[11]``
     - BUFx8
   * - ``scan_out[11]``, ``scan_out[12]``
     - BUFx3
   * - ``scan_en``
     - BUFx24, ahead of a tree of 27 buffers to 818 loads
   * - all other signal ports
     - BUFx2
   * - ``clk``
     - none

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Pin
     - Reaches
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - south edge
     - the top's tree, which drives the 1,470 registers of the top and the ``clk`` pins of the five partitions
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - west edge
     - the ``hclk`` pin of ``u_update`` only, through its port buffer, without a tree at the top

The two clocks are asynchronous in both modes. At the top they meet only
inside ``u_update``, whose own constraints bound the crossings, so the top
has no exception between them.

The top's port budgets count from the mean ``clk`` arrival at the top's
own registers, and a partition's from the mean arrival at its own
registers. The figures below were measured by sign-off with a
``BUFx2_ASAP7_75t_R`` driving ``clk``, as the constraints set it.

.. list-table:: ``clk`` at the top's registers (run c01, sign-off and ``make clock-table``)
   :header-rows: 1

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - mean insertion delay
     - 524.5
     - 392.5
     - 313.7
   * - earliest to latest register
     - 497.0 to 565.1
     - 369.8 to 421.4
     - 291.0 to 335.2
   * - skew (latest minus earliest)
     - 68.1
     - 51.6
     - 44.2
   * - skew of the port registers from the mean (limit 50 ps in ``func``)
     - 40.3
     - 28.7
     - 21.2
   * - mean insertion delay with an ideal edge at the pin (the ``.clock`` view)
     - 507.5
     - 381.7
     - 306.5

The clock slew at the registers is 16.5 ps at TT (limit 60 ps), run c01.

Each partition's ``clk`` pin is driven by a ``BUFx12_ASAP7_75t_SL`` beside
it. Delay buffers ahead of that driver, a mix of ``BUFx2_ASAP7_75t_R`` and
``BUFx4_ASAP7_75t_SL``, place the partition's registers at the mean arrival
of the top's registers at both SS and FF (Kowloon-LFIB Specification,
section Clocks). A partition's registers are taken to lie at its ``clk``
pin arrival plus the figure of its ``.clock`` view (see Hand-off views).
On the final extracted layout they stand as follows against the mean of
the top's registers.

.. list-table:: Partition registers in the top's tree (run c01, final layout, ``make clock-table``)
   :header-rows: 1

   * - Instance
     - Delay buffers
     - ``clk`` pin SS (ps)
     - ``clk`` pin FF (ps)
     - Registers from the top's mean, SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_update``
     - 1 BUFx2, 8 BUFx4
     - 404.8
     - 242.8
     - -6.1
     - -3.9
     - +0.4
   * - ``u_lane0``
     - 6 BUFx4
     - 331.5
     - 197.3
     - -0.6
     - -0.4
     - +3.8
   * - ``u_lane1``
     - 1 BUFx2, 4 BUFx4
     - 327.4
     - 194.0
     - -4.7
     - -3.1
     - +0.6
   * - ``u_lane2``
     - 6 BUFx4
     - 311.8
     - 186.7
     - -20.3
     - -13.9
     - -6.7
   * - ``u_lane3``
     - 2 BUFx2, 4 BUFx4
     - 327.0
     - 192.7
     - -5.1
     - -4.1
     - -0.8

The partitions' pins and delay buffers are those of run r18: the ECO
stages that followed delayed some of the top's own leaves, which moved the
mean of the top's registers 7.3 ps later at SS (517.2 to 524.5 ps) and
3.4 ps later at FF, so the partitions now lie earlier against it than in
run r18. ``u_lane2`` is the earliest, 20.3 ps at SS. Flat timing, which
counts every level's registers, meets setup and hold with this offset.

The partitions' ``.clock`` figures assume a slew of 20, 15 and 12 ps at
the ``clk`` pin at SS, TT and FF. The pin drivers deliver 17.0 to 20.5 ps
at SS, 12.3 to 15.4 ps at TT and 10.5 to 13.1 ps at FF, the least at
``u_update`` and the most at ``u_lane3`` in every corner. The effect of
the difference on the balance above was not measured.

Flat timing counts the budgets from the register nearest the mean clock
arrival over every level, with the SRAMs' clock pins counted among the
registers. The figures of run c01 below were measured on the flat
netlists and SPEF of its ``make flat-timing``, in a session that reads the
three corners as flat timing does. The top's share of the ``hclk``
insertion delay was not reported.

.. list-table:: Flat clock arrival (run c01)
   :header-rows: 1

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, mean over every level
     - 511.5
     - 382.7
     - 308.8
   * - ``clk``, at the register that the budgets count from
     - 511.8
     - 383.0
     - 309.2
   * - ``hclk``, mean over every level
     - 119.0
     - 84.0
     - 64.6
   * - ``hclk``, at the register that the budgets count from
     - 119.1
     - 84.1
     - 64.6

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Specified minimum
     - Derived need
     - Timing at the top
   * - ``rst_n``
     - south edge, M5
     - 16 ``clk`` cycles (8 ``hclk`` cycles)
     - 12 ``clk`` cycles
     - asynchronous, at most 1.0 ns to ``u_core_reset_sync``, no hold check
   * - ``hresetn``
     - west edge, M6
     - 4 ``hclk`` cycles (8 ``clk`` cycles)
     - 3 ``hclk`` cycles
     - timed like an AHB input, 1000 ps on ``hclk``

Both resets are active low. ``rst_n`` may be asserted asynchronously, and
its release is synchronized inside the block. ``hresetn`` must be released
on an ``hclk`` edge. All flip-flops reset synchronously and the fabric
reset also crosses into ``clk``, so both clocks must run during either
reset. Each reset may be asserted alone. The derivation of the lengths and
what each reset does are given in Kowloon-LFIB Specification, section
Resets.

After ``rst_n`` the tables are empty. Software waits for
``STATUS.clear_done`` and then loads the tables. Until then each lookup
answers exception 1 (descriptor invalid).

Port budgets
============

The budgets are those of the top's constraints as delivered, given at the
top ports relative to the mean ``clk`` or ``hclk`` arrival at the top's
registers. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` cell, and outputs
carry a 3 fF load. Every minimum input and output delay is 0. A scan port
is timed on the clock of its chain, and in ``shift`` every port has a
budget of 3000 ps on the clock of the logic behind it. ``scan_in[10]`` and
``scan_out[10]`` belong to ``hclk`` and all other scan ports to ``clk``.

Flat slack is the worst over SS, TT and FF in ``func``, at the partition's
leaf pins behind the port, with the instance named. Positive figures are
met.

.. list-table:: Top port budgets and flat slack (constraints as delivered, flat timing on run c01)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Flat setup (ps)
     - Flat hold (ps)
   * - ``reqK_valid``, ``reqK_fec``, ``reqK_key``, ``reqK_tag``
     - clk
     - 400 ps
     -
     - +198.7 (``req_key``, ``u_lane2``)
     - +14.5 (``req_key``, ``u_lane0``)
   * - ``reqK_ready``
     - clk
     -
     - 500 ps
     - +256.7 (``u_lane0``)
     - +76.4 (``u_lane2``)
   * - ``resK_*``
     - clk
     -
     - 500 ps
     - +237.7 (``res_valid``, ``u_lane0``)
     - +47.3 (``res_swap_label``, ``u_lane2``)
   * - ``hdr_in``
     - clk
     - 450 ps
     -
     - not reported
     - not reported
   * - ``hdr_out``
     - clk
     -
     - 450 ps
     - not reported
     - not reported
   * - AHB inputs and ``hresetn``
     - hclk
     - 1000 ps
     -
     - +485.6 (``ahb_addr``)
     - +69.8 (``ahb_wdata``)
   * - AHB outputs
     - hclk
     -
     - 1000 ps
     - +706.4 (``ahb_rdata``)
     - +64.8 (``ahb_rdata``)
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` (lanes)
     - clk
     - 500 ps
     - 500 ps
     - +186.7 in (``u_lane3``), +172.8 out (``u_lane0``)
     - +18.0 in (``u_lane1``), +99.4 out (``u_lane2``)
   * - ``scan_in[10:8]``, ``scan_out[10:8]`` (update)
     - chain
     - 500 ps
     - 500 ps
     - +175.8 in, +217.4 out
     - +30.2 in, +97.8 out
   * - ``scan_in[12:11]``, ``scan_out[12:11]`` (top)
     - clk
     - 500 ps
     - 500 ps
     - not reported
     - not reported
   * - ``rst_n``
     - clk
     - 0 ps, at most 1000 ps to the synchronizer
     -
     - +379.5
     - not checked
   * - all ports in ``shift``
     - any
     - 3000 ps
     - 3000 ps
     - +380.3 (worst of the mode)
     - +5.6 (worst of the mode)

``ahb_burst`` and ``ahb_prot`` are ignored by the design and have no timed
path. Flat timing does not report the header ports and the top's scan
ports one by one, but no path is worse than the worst of its mode, which
in ``func`` is +20.1 ps of setup at SS inside every lane and +5.6 ps of
hold at FF inside ``u_update`` (run c01). The top's own sign-off gives
+137.4 ps of setup at SS (``hdr_out[436]``) and +11.9 ps of hold at FF (the
scan input of ``u_header_stage_a/header_out[28]``). It counts the header budgets
from the mean arrival at the top's own registers, and it times the
partitions through their Liberty views, not flat.

The constraints source the sign-off command's SDC helper, whose
``at_mean_arrival`` refers every budget to the clock pin of the register
nearest the mean clock arrival of the layout at hand. A tool that lacks
the helper must add the level's mean insertion delay to each budget, as
given under Clocks for the top and by the ``.clock`` view for a
partition.

Frozen constraint sets
======================

The partitions' constraint sets (``lfib_lane`` and ``lfib_update``, each in
``func`` and ``shift``) are frozen at commit 1061510. That commit holds the
one budget revision that Kowloon-LFIB Specification, section Partition port
budgets, allows, taken from the worst instance of flat record f01. It
changed only minimum delays, since every maximum kept at least 71 ps of
flat setup slack. A port whose worst instance kept less than 10 ps of flat
hold slack had its minimum lowered by the rest of those 10 ps, rounded up
to 5 ps, and a group of ports shares the largest such step.

.. list-table:: The revised ports, flat hold of the worst instance
   :header-rows: 1

   * - Partition
     - Port
     - Minimum before and after (ps)
     - Record f01 (ps)
     - Record f02 (ps)
     - Flat timing on run c01 (ps)
   * - ``lfib_lane``
     - ``req_fec``
     - 0, -15
     - +0.2
     - +11.6
     - +18.0 (``u_lane0``)
   * - ``lfib_lane``
     - ``req_key``
     - 0, -15
     - -0.3
     - +14.7
     - +14.5 (``u_lane0``)
   * - ``lfib_lane``
     - ``req_tag``
     - 0, -15
     - -4.8
     - +19.0
     - +17.5 (``u_lane0``)
   * - ``lfib_lane``
     - ``req_valid``
     - 0, -15
     - +4.8
     - +21.8
     - +20.4 (``u_lane0``)
   * - ``lfib_lane``
     - ``scan_in``
     - 0, -5
     - +5.6
     - +9.8
     - +18.0 (``u_lane1``)
   * - ``lfib_lane``
     - ``bc_credit``
     - 0, -15
     - -0.5
     - +7.8
     - +28.2 (``u_lane0``)
   * - ``lfib_update``
     - ``bc_addr``
     - 0, -35
     - +1.1
     - +4.6
     - +25.2
   * - ``lfib_update``
     - ``bc_data``
     - 0, -35
     - -24.3
     - -6.8
     - +22.0
   * - ``lfib_update``
     - ``bc_table``
     - 0, -35
     - +18.8
     - +7.5
     - +25.9
   * - ``lfib_update``
     - ``bc_valid``
     - 0, -35
     - +8.9
     - +32.5
     - +33.6

The ``shift`` sets carry the same minimums. No constraint set holds an
exception for one instance of a partition, and no commit after 1061510
changes the partitions' constraint sets. From now on they change only for
a reason that a report gives, and the change is recorded with that reason
in the run records. Flat timing on run c01 meets hold on every revised
port, the least being +14.5 ps on ``req_key``. The ``bc_data`` miss of
record f02 was removed at the top, by the hold margin toward the
partitions (see Known limits).

Power
=====

The block is fed on M9 only. Its VDD and VSS pins are the top's M9 straps,
which run the full height of the die.

.. list-table:: Power grid (run r18)
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
     - Level
   * - M9
     - vertical straps, the block's pins, from y = 0.261 to 180.909 um, 69 VDD at x = 4.77 + 6k and 70 VSS at x = 1.77 + 6k
     - 2.0, 1.0 apart
     - 6 per rail
     - top
   * - M8
     - horizontal straps
     - 2.0, 1.0 apart
     - 6 per rail
     - top
   * - M7
     - vertical straps, one pair on each partition's vertical center line, carried to the core's north and south edges
     - 0.544
     - a pair every 10.8
     - top
   * - M6
     - horizontal straps, the partitions' power pins, continued through the channels
     - 0.288
     - a pair every 10.752
     - partitions and channels
   * - M5
     - vertical straps
     - 0.12
     - a pair every 2.688 (partitions), 2.16 (channels)
     - both
   * - M1, M2
     - rails along the rows
     - 0.018
     - one per row
     - both

The IR result assumes the chip's supply bumps as a 40 um array over the
block, centered on the die, with VDD and VSS alternating along rows and
columns (Kowloon-LFIB Specification, section Power grid).

.. list-table:: Bumps assumed by the IR result
   :header-rows: 1

   * - Item
     - Value
   * - positions
     - x = 8.4 + 40i um (i = 0 to 10), y = 10.6 + 40j um (j = 0 to 4), from the die's lower left corner
   * - rail
     - VDD where i + j is even, VSS where it is odd
   * - count
     - 28 VDD, 27 VSS
   * - pad
     - 16 um, landing on the two or three M9 straps of its rail beneath it, each fed at three points 6 um apart (192 points per rail)

The chip must place its bumps over the block at this pitch and position, or
feed it more densely. Other positions were not run through sign-off. A grid
model of the design review put the same array shifted by 30 um or more at
2.2% to 2.8% in the top grid of run r15, against its 2.0% share, and the
margin feeds added in run r17 have not been tried there.

Static IR drop is shared as 1.0% inside each partition and 2.0% in the top
grid, which together use the limit of 3% per rail at 0.7 V.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Part
     - Share
     - VDD
     - VSS
     - Run
   * - ``lfib_lane`` grid
     - 1.0%
     - 0.38%
     - 0.38%
     - s03
   * - ``lfib_update`` grid
     - 1.0%
     - 0.38%
     - 0.38%
     - s04
   * - top grid, worst
     - 2.0%
     - 1.67% (11.7 mV, at ``u_update``)
     - 1.52% (10.7 mV, at ``u_lane0``)
     - c01
   * - summed at the partitions' pins, worst
     - 3.0%
     - 2.06% (``u_update``)
     - 1.91% (``u_lane0``)
     - c01

The block takes 305.4 mW at TT on the ``workload`` bench run (run c01), of
which 58.5 mW is each lane's own (run s03) and 56.0 mW the update
partition's (run s04). The 45 SRAM macros are counted at fixed powers, 4 mW
per 256x64 and 2.5 mW per 256x32 or 256x34 macro (142.5 mW in all), so
these figures are estimates.

Scan
====

The block has 13 chains of SDFH scan flops, stitched by placement. Chains
do not cross clock domains or pass through the first stage of a
synchronizer. The five first stages (``u_core_reset_sync`` and four in the
update partition's command port) are plain flops off the chains. The SRAMs
are not on the chains, and their chip enables are held off while
``scan_en`` is 1. Clock gates are open during shift.

.. list-table:: Scan chains (runs r18, s03 and s04, final netlists)
   :header-rows: 1

   * - Scan bit
     - Chain
     - Clock
     - Flops
     - Polarity at ``scan_out``
   * - [2k]
     - ``u_lane{k}`` chain 0
     - clk
     - 1,295
     - inverted
   * - [2k+1]
     - ``u_lane{k}`` chain 1
     - clk
     - 1,294
     - true
   * - [8]
     - ``u_update`` chain 0
     - clk
     - 390
     - true
   * - [9]
     - ``u_update`` chain 1
     - clk
     - 389
     - inverted
   * - [10]
     - ``u_update`` chain 2
     - hclk
     - 103
     - inverted
   * - [11]
     - top chain 0
     - clk
     - 735
     - inverted
   * - [12]
     - top chain 1
     - clk
     - 734
     - true

The top's chains hold the header stages, the broadcast stages and the
second stage of ``u_core_reset_sync``. ``make scan-shift`` shifted every
chain through the final netlists of the three levels (run r18), with these
lengths and polarities.

To shift, hold ``scan_en`` at 1 and run ``clk`` and ``hclk`` at the 10 ns
period of the ``shift`` constraints. A full load takes 1,295 cycles, set by
the lane chains. In ``shift`` the top's sign-off gave +363.9 ps of setup
at SS and +11.9 ps of hold at FF (run c01), and flat timing on run c01
gave +380.3 ps and +5.6 ps.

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
``hdr_out`` equals ``hdr_in`` two ``clk`` cycles later.

.. list-table:: Header bus stages
   :header-rows: 1

   * - Stage
     - Place
     - Width
     - Reset and enable
     - Scan
   * - ``u_header_stage_a``
     - channel west of ``u_lane0``
     - 576
     - none
     - top chains [12:11]
   * - ``u_header_stage_b``
     - channel west of ``u_lane3``
     - 576
     - none
     - top chains [12:11]

The stages keep passing data during either reset. In ``shift`` they belong
to the top's chains, so ``hdr_out`` toggles during shift. In the top's
sign-off the header outputs hold the worst setup path (``hdr_out[436]``,
+137.4 ps at SS, run c01); the header inputs met setup by at least +172.0
ps at SS (``hdr_in[279]``) in run r18.

Hand-off views
==============

``make handoff`` builds every level and copies its views into
``build/handoff/LEVEL/``, for ``lfib_lane``, ``lfib_update`` and
``lfib_top``. The copies take the level's name in place of ``6_final``
(``lfib_top_SS.spef``, for example). A missing view stops it. Each view is
written from the final layout, and each timing view in a session of its
own, from the ``func`` constraints without driving cells and with
``scan_en`` free, so that the scan arcs stay in the model. ``make
handoff`` was run on the build of run c01.

A view is read back when a step of this project reads it for a further
result. A view that nothing reads back is unchecked. The Liberty views
time the SRAMs through the kit's SRAM models, which have a typical view
only, so every Liberty view is an estimate. The GDS views hold the SRAM
macros as empty cells. The kit has one set of extraction rules, so one
SPEF serves every corner, and the top's three SPEF files are the same.

The two partitions have the same views and are read back by the same steps.
Their views come from runs s03 (``lfib_lane``) and s04 (``lfib_update``),
and their ``.clock`` files were written again from those layouts for run
r18.

.. list-table:: Partition views (``lfib_lane`` and ``lfib_update``, runs s03 and s04)
   :header-rows: 1
   :widths: 12 28 8 40 12

   * - View
     - File
     - Corner
     - Read back by
     - Note
   * - GDS
     - ``build/flow/LEVEL/6_final.gds``
     -
     - the top's final stage, which merges it into the top's GDS (run r18), the top's sign-off, whose LVS stops at the partition's pins, and the partition's own sign-off (DRC, LVS)
     -
   * - LEF
     - ``build/flow/LEVEL/abstract/LEVEL.lef``
     -
     - the top's flow from its floorplan on, the layer map of the top's GDS stream, and the top's sign-off, which compares it with the layout
     -
   * - Liberty
     - ``build/flow/LEVEL/abstract/LEVEL_ss.lib``
     - SS
     - the top's flow from its floorplan on, and the top's sign-off
     - estimate
   * - Liberty
     - ``build/flow/LEVEL/abstract/LEVEL_tt.lib``
     - TT
     - the top's view stage at TT, and the top's sign-off
     - estimate
   * - Liberty
     - ``build/flow/LEVEL/abstract/LEVEL_ff.lib``
     - FF
     - the top's flow from its clock tree on, and the top's sign-off
     - estimate
   * - netlist
     - ``build/flow/LEVEL/6_final.v``
     -
     - flat timing on run r18, ``make scan-shift``
     -
   * - SPEF
     - ``build/flow/LEVEL/6_final.spef``
     - all
     - flat timing on run r18, a copy for each instance at each corner
     -
   * - SDC ``func``
     - ``constraints/LEVEL.sdc``
     - all
     - the partition's flow and sign-off, and flat timing, which reads its budgets and clock crossing exceptions
     - frozen
   * - SDC ``shift``
     - ``constraints/LEVEL_shift.sdc``
     - all
     - the partition's flow and sign-off, and flat timing in ``shift`` (clock crossing exceptions)
     - frozen
   * - clock latency
     - ``build/flow/LEVEL/abstract/LEVEL_ss.clock``
     - SS
     - the top's clock tree stage, which balances the tree on it
     - assumes the pin driver's slew of 20 ps
   * - clock latency
     - ``build/flow/LEVEL/abstract/LEVEL_tt.clock``
     - TT
     - nothing in the flow (the TT column of the balance under Clocks was measured with it)
     - assumes 15 ps, unchecked
   * - clock latency
     - ``build/flow/LEVEL/abstract/LEVEL_ff.clock``
     - FF
     - the top's clock tree stage, which balances the tree on it
     - assumes 12 ps

.. list-table:: Top views (``lfib_top``, run c01)
   :header-rows: 1
   :widths: 12 28 8 40 12

   * - View
     - File
     - Corner
     - Read back by
     - Note
   * - GDS
     - ``build/flow/lfib_top/6_final.gds``
     -
     - the top's sign-off (DRC on 160 of the 798 windows that it samples, LVS traced to the partitions' pins)
     -
   * - LEF
     - ``build/flow/lfib_top/abstract/lfib_top.lef``
     -
     - ``make view-readback``, which places it in a stand-in chip and compares its pins with the layout's (run c01)
     -
   * - Liberty
     - ``build/flow/lfib_top/abstract/lfib_top_ss.lib``
     - SS
     - ``make view-readback``, which times it against the layout (run c01)
     - estimate
   * - Liberty
     - ``build/flow/lfib_top/abstract/lfib_top_tt.lib``
     - TT
     - ``make view-readback``, which times it against the layout (run c01)
     - estimate
   * - Liberty
     - ``build/flow/lfib_top/abstract/lfib_top_ff.lib``
     - FF
     - ``make view-readback``, which times it against the layout (run c01)
     - estimate
   * - netlist
     - ``build/flow/lfib_top/6_final.v``
     -
     - flat timing on run r18, ``make scan-shift``
     -
   * - SPEF
     - ``build/flow/lfib_top/6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``
     - each
     - flat timing on run r18, which merges each into the flat SPEF of its corner
     -
   * - SDC ``func``
     - ``constraints/lfib_top.sdc``
     - all
     - the top's flow and sign-off, and flat timing
     -
   * - SDC ``shift``
     - ``constraints/lfib_top_shift.sdc``
     - all
     - the top's timing stage and sign-off, and flat timing in ``shift``
     -
   * - clock latency
     - ``build/flow/lfib_top/abstract/lfib_top_ss.clock``, ``lfib_top_tt.clock``, ``lfib_top_ff.clock``
     - each
     - ``make view-readback``, as the reference of the ``clk`` budgets (run c01)
     - ideal edge

The SDC views are copied from the repository, not from the build. ``make
clock-slew`` would read the SPEF and the partitions' Liberty views as well,
but it stops before, because no constraint set gives a clock path slew
limit. The clock latency view holds one line, the mean ``clk`` latency of
the level's own registers behind its ``clk`` pin, which excludes the SRAMs'
clock pins. A partition's figure is taken with the slew that the top's pin
driver gives its ``clk`` pin (20, 15 and 12 ps at SS, TT and FF), and the
top's with an ideal edge at its pin. The Liberty views themselves are
written with an ideal edge, so that their arcs take the slew they are
given.

.. list-table:: Clock latency views (ps)
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
     - Run
   * - ``lfib_lane``
     - 192.43
     - 146.46
     - 120.26
     - s03, written again for r18; c01 (the same)
   * - ``lfib_update``
     - 113.58
     - 86.82
     - 71.33
     - s04, written again for r18; c01 (the same)
   * - ``lfib_top``
     - 507.53
     - 381.70
     - 306.45
     - c01

Read-back of the top's views
----------------------------

``make view-readback`` reads the top's LEF, Liberty and clock latency
views back as chip integration will, and sets them against the top's
final layout. ``VIEW_BUILD`` names the top's build folder, by default
``build/flow/lfib_top``, and ``build/eco1/flow/lfib_top`` for the views of
release 1.1 as ``make eco1`` builds them at that release's commit, 1e36ab9. The command fails when a view is missing, when a pin of the
LEF view is missing, extra or moved against the layout, when a port with
a timed path on the layout has none through the view, or when the report
of a session cannot be parsed. It was run on the build of run c01, whose
views and final database the folder holds unchanged, with the sessions
written to a scratch folder (``VIEW_WORK``).

The LEF view is loaded into OpenROAD as a macro in a stand-in chip of
833.544 x 362.340 um, and one instance is placed in R0 at 208.386,
90.585 um. The shapes of each pin, counted back from the instance's
origin, are compared by layer and rectangle with the block terms of
``6_final.odb``. All 2,954 pins (2,952 signal ports, ``VDD`` and ``VSS``)
and their 3,091 shapes match. No pin is missing, extra or moved, and none
changed direction.

Each Liberty view is timed in OpenSTA, one corner a session, as a cell in
a wrapper netlist whose ports take the top's ``func`` constraints with
their drivers, loads and budgets. The clocks are propagated. The sign-off
helper would count the ``clk`` budgets from the model's ``clk`` pin, so the
wrapper counts them from a virtual clock with the same uncertainty that
arrives the ``.clock`` figure after that pin, at 519.0 ps at SS (11.4 ps
at the pin plus 507.5 ps) and 311.8 ps at FF. The ``hclk`` budgets count
from the edge at the port, as in sign-off, since ``hclk`` reaches no
register of the top's own. The same ports are timed on the final layout with its
SPEF and the partitions' views, as sign-off times them, one corner a
session. That session gives the worst setup and hold slack of run c01's
sign-off at every corner (setup +137.4 ps at SS, hold +11.9 ps at FF). At
SS and FF its slack at every output port, and at every input port that
the sign-off report lists, equals that of sign-off.

.. list-table:: Worst slack by port group in ``func``, view / layout (run c01, ``make view-readback``)
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``reqK_valid``, ``reqK_fec``, ``reqK_key``, ``reqK_tag``
     - +262.1 / +205.7
     - +141.2 / +91.0
     - +429.6 / +396.6
     - +53.2 / +22.4
   * - ``reqK_ready``
     - +211.0 / +256.8
     - +156.0 / +176.3
     - +331.7 / +357.5
     - +77.4 / +91.3
   * - ``resK_*``
     - +196.2 / +240.6
     - +98.9 / +118.2
     - +329.7 / +355.7
     - +46.8 / +60.6
   * - ``hdr_in``
     - +262.9 / +185.1
     - +97.9 / +34.2
     - +383.0 / +338.7
     - +51.6 / +12.1
   * - ``hdr_out``
     - +90.6 / +137.4
     - +162.4 / +163.8
     - +289.0 / +315.6
     - +71.2 / +77.0
   * - AHB inputs and ``hresetn``
     - +638.3 / +626.3
     - +57.6 / +53.1
     - +820.2 / +814.4
     - +17.6 / +15.7
   * - AHB outputs
     - +565.7 / +568.8
     - +274.3 / +270.2
     - +770.8 / +773.0
     - +140.1 / +137.4
   * - ``scan_in[7:0]``
     - +250.7 / +192.6
     - +111.8 / +59.8
     - +364.0 / +329.5
     - +54.9 / +23.7
   * - ``scan_out[7:0]``
     - +130.8 / +175.1
     - +203.3 / +223.5
     - +278.9 / +304.6
     - +101.8 / +115.7
   * - ``scan_in[10:8]``
     - +236.7 / +172.0
     - +89.3 / +77.1
     - +361.7 / +324.1
     - +27.8 / +22.1
   * - ``scan_out[10:8]``
     - +177.2 / +223.1
     - +191.1 / +209.9
     - +318.8 / +344.6
     - +92.0 / +105.2
   * - ``scan_in[12:11]``
     - +268.8 / +196.5
     - +119.4 / +50.6
     - +371.0 / +328.4
     - +60.0 / +19.6
   * - ``scan_out[12:11]``
     - +271.5 / +313.1
     - +105.0 / +115.3
     - +371.3 / +395.4
     - +37.2 / +45.5
   * - ``rst_n``
     - +890.2 / +363.8
     - not checked
     - +961.3 / +629.2
     - not checked

Every port group is met through the view. The least slack through the view
is +90.6 ps of setup at SS (``hdr_out``) and +17.6 ps of hold at FF (AHB
inputs). The TT view was read back in the same way and lies between the
two, with +218.5 ps of setup and +31.4 ps of hold at worst. The
differences are regular within each group and have these causes.

* Reference of the budgets. Sign-off counts a ``clk`` budget from the
  reference register's clock arrival as the check derates it, late in a
  setup check (560.0 ps at SS, 335.1 ps at FF) and early in a hold check
  (489.0 and 292.1 ps). The ``.clock`` view gives one figure, the mean
  between early and late. Through the view the inputs on ``clk`` therefore
  gain 41.0 ps of setup and 30.0 ps of hold at SS (23.3 and 19.7 ps at FF),
  and the outputs lose as much.
* Folded paths. ``write_timing_model`` folds the clock and data paths
  behind an input into setup and hold checks at the input pin, taken at
  nominal delay, and the derate of the constraints scales delay arcs only,
  never checks. The inputs thus lose the 5% on-chip variation of the paths
  behind them, and their slack through the view does not change when the
  derate is unset. Together with the next cause this gives the inputs on
  ``clk`` another 16 to 37 ps of slack at SS and 10 to 21 ps at FF, the
  most where the paths end on the top's own registers (``hdr_in``,
  ``scan_in[12:11]``), whose clock paths are the longest. The arcs from
  ``clk`` to the outputs are delays, which the wrapper derates as sign-off
  does, so the outputs' setup differs from the layout's by the reference
  and at most 6 ps more. The outputs' hold lies 6 to 29 ps nearer the
  layout than the reference alone would put it, a remainder that was not
  traced. In a trial outside ``make view-readback`` with the derate unset
  in both sessions, every group's difference but that of ``rst_n`` fell to
  26 ps or less at SS and 11 ps or less at FF.
* Drivers. The views are written without drivers and with an ideal edge
  at ``clk``, so a check at an input holds the delay of the port buffer
  for a sharp edge, where on the layout the ``BUFx2_ASAP7_75t_R`` driver
  slows that buffer. In a trial without the drivers on the layout, the
  inputs' setup difference shrank by about 9 ps at SS and 4 ps at FF.
* ``rst_n``. Its bound of 1,000 ps ignores clock latency, but the model's
  check at ``rst_n`` holds the synchronizer's clock latency, which the
  bound cannot remove. The view shows 526.4 ps more slack at SS and
  332.1 ps at FF, and ``rst_n`` must be judged on the layout.

The AHB groups, whose budgets count from the ``hclk`` edge in both, agree
within 16 ps. Through the view the inputs show more slack than sign-off
gives them, up to 78 ps of setup and 71 ps of hold at SS, so chip
integration must meet the budgets of the constraints and not rely on the
view's slack at the inputs.

The views of release 1.1 (run e03, ``make view-readback
VIEW_BUILD=build/eco1/flow/lfib_top VIEW_PARTITIONS=build/eco1/flow`` on the
build of ``make eco1`` at commit 1e36ab9) read
back in the same way. The LEF's 2,954 pins match the layout, and every
figure of the table above is the same but one: through the SS view,
``scan_out[7:0]`` has +130.7 ps of setup against +130.8 ps. The top's own
layout is that of release 1.0. The ECO lane's timing views differ from the
released ones by at most 0.07 ps in any arc (0.05 ps at TT, 0.04 ps at
FF), since the
lane's 28 new and rerouted nets change the extracted capacitance of the
wires beside them (Kowloon-LFIB ECO 1, section Layout ECO), and this
rounding step is the only one that shows in the table.

Known limits
============

* Port register skew (runs r18 to r21 and c01). The clock tree stage
  balances the top's leaves at FF, so leaves without delay buffers lay up
  to 68.6 ps early at SS in run r18. The ECO stage delays them with
  regular-threshold buffers chosen from modeled delays, and the hold ECO
  that follows repairs the hold that those delays cost. In run c01 the
  port registers lie within 40.3 ps of the mean at SS, and the reset
  synchronizer's register, whose leaf is fed across 154 um of wire, comes
  27 ps after the mean at FF where the model expected 10 ps. The margin to
  the limit is thus 9.7 ps at SS.
* The top's hold repair gives its 81 registers that capture a partition
  output 24 ps more hold uncertainty than the constraints' 8 ps, because
  the partitions' timing views give longer minimum delays to their outputs
  than their netlists do (Kowloon-LFIB Specification, section Clocks).
  Sign-off times the constraints as written. Only ``bc_data[33]`` of
  ``u_update`` was compared, and the arcs of the other partition outputs
  have not been set against their netlists.
* The die ratio is 2.3:1 against the planned 2.5:1. The SRAM columns fix
  the height, since a column of four 42.0 um macros gives a core of
  168.75 um and a partition of 173.07 um, and 4 um margins make
  181.17 um. Utilization of 54% fixes the partition widths, and the
  channels may be no wider than 12 um, so the width is 4.032 + 63.504 + 4 x (12.000 + 74.304) + 4.020 =
  416.772 um. A ratio of 2.5:1 would need about 453 um at this height
  (Kowloon-LFIB Specification, section Floorplan).
* Timing, power and IR figures rest on the abstract SRAM models, which have
  a typical timing view only and a fixed power each. They stay estimates,
  and the SRAM cells are timed with twice the normal derate.
* The IR result holds for the bump array given under Power only. Other
  positions were not run through sign-off.
* The top's sign-off ran its DRC deck on 160 of the die's 798 windows and
  did not judge the 166,756 markers of 16 rules that stock blocks break
  too. Its LVS traced metal to the cells' pins without device extraction
  and did not look inside the partitions (run r18).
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
