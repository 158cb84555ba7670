# Kowloon-LFIB

Kowloon-LFIB is an MPLS FEC-to-label lookup block in ASAP7 at 1.0 GHz. Four
hardened lookup lanes each take one request per cycle (10-bit FEC, 320-bit
flow key, 16-bit tag), hash the key, pick one member of an ECMP group, check
the label against the next hop's range and return the swap and push labels
twelve cycles later. A hardened update partition holds the AHB-Lite slave on
the 500 MHz fabric clock and a SEC-DED shadow of all three tables, and
broadcasts ordered writes to the lanes. The top carries the parser's 576-bit
header bus through two register stages. There are 45 SRAM macros.

![lfib_top, routed (runs p04 and c02), M3 to M7](doc/images/lfib_top.png)

The routed block of release 1.2 (runs p04 and c02): the update partition
at the west end and the four lanes, the channels between them, and the M6
band across the middle, where the header and broadcast buses cross the
partitions on designed repeaters. M7 straps run north and south over the
whole die.

The current release is 1.2, commit fd3b97e (section Release 1.2): a
drop-in replacement for release 1.1 that takes 109.4 mW off its 305.4 mW
(estimates) with a designed top clock. Run c02 rebuilt it from a fresh
clone with `make signoff`, and `signoff run` gives SIGNOFF PASS for
`lfib_lane`, `lfib_update` and `lfib_top` (28, 28 and 29 checks); the
release runs give SIGNOFF PASS at every level (29, 29 and 30 checks, runs
s19 to s21). Flat timing passes in both modes, and the pending list is
empty. The sections up to Release 1.1 describe releases 1.0 and 1.1.

Release 1.0: every level is signed off. Run c01 rebuilt the three levels from a fresh
clone with `make signoff` at the pinned thread counts, and `signoff run`
gives SIGNOFF PASS for `lfib_lane`, `lfib_update` and `lfib_top` (27, 27
and 29 checks passed, none failed, record c01). Flat timing across the
levels passes in both modes on the same build (record c01), and the
pending list is empty. The release runs (`signoff run --release`)
give SIGNOFF PASS at every level: `lfib_lane` and `lfib_update` with 29
checks (runs s07 and s08), `lfib_top` with 30 (run s09).

Release 1.0 is commit e62ebfb, the commit whose flow, constraints and
recorded figures the release runs read; the figures in this README come
from run c01 of that flow. The commits after it up to ECO 1 change only
records and documents.

RTL freeze is declared at commit 77fedc0. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results of release 1.0

Figures come from the runs named. The RTL is that of commit 77fedc0. Run
c01 is `make signoff` from a fresh clone at commit 9cd2b4b, whose flow is
that of every later commit: the partitions on 6 threads and the top on 14
(record c01). Its partitions are byte for byte those of runs s03 and s04,
so figures of those runs stand for it. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookups per cycle, no updates | at least 4.0 | 4.0 | bench `workload` |
| Lookups per cycle with AHB writes | at least 3.75 | 3.97 | bench `workload` |
| Lookup latency | at most 15 cycles | 12 cycles | bench `workload` |
| Placed setup slack at SS, func and shift | no worse than -50 ps | lane +53.9 / +6653, update +157.0 / +774.5, top +110.1 / +904.6 ps | r02, r05, r06 |
| Routed setup at SS, hold at FF, with extracted parasitics | met | lane +20.1 / +3.0 ps, update +219.3 / +5.6 ps, top +137.4 / +11.9 ps | c01 (s03, s04) |
| Flat timing across the levels, func and shift | met | setup +20.1 ps at SS, hold +5.6 ps at FF (func); +380.3 / +5.6 ps (shift) | c01 |
| Port register skew at SS | at most 50 ps | top 40.3 ps (28.7 at TT, 21.2 at FF); 68.6 ps in run r18 before the leaf ECO | c01 |
| Clock slew at TT | at most 60 ps | lane 43.2, update 57.0, top 16.5 ps | c01 (s05, s06) |
| Slew at SS | at most 320 ps, 20% margin on the crossings | partitions met; top met, worst 202.3 ps at any pin, worst at a crossing load 175.7 ps | c01 |
| DRC markers after routing | none | 0 on both partitions, 0 on the top (the deck judged 160 of the top's 798 windows, as sign-off samples them) | c01 |
| Starting utilization per partition | 54% | 53.8% (lane and update) | r02, r05 |
| Top channels | at most 12 um | 12.0 um | c01, `make check-targets` |
| Die ratio | about 2.5:1 | 2.3:1 (416.8 x 181.2 um) | r06 |
| Area at the outline of RTL freeze | lane 12,900, update 11,000, top 75,600 um² | 12,860, 10,991, 75,507 um² | c01 |
| SLVT share | at most 35% per level | lane 8.1%, update 11.4%, top 0.3% of its own cells | c01 (s03, s04) |
| Routing layers | partitions M1 to M6, top to M7 | as set in the flow and held by `scripts/check_targets.tcl` | r18, CI |
| Static IR drop | 1.0% per partition, 2.0% in the top grid, 3% summed | lane 0.38%, update 0.38%; top grid 1.67% (VDD) and 1.52% (VSS); summed at the partitions' pins 2.06% at most (`make ir-sum`) (estimates, typical-only SRAM views) | c01 |
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS (27 checks), update PASS (27), top PASS (29); release runs: lane PASS (29), update PASS (29), top PASS (30) | c01, s07, s08, s09 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | c01 |
| Coverage | 90% of lines and branches | lane 100% of 239 lines and 100% of 66 branches, update 100% of 422 lines and 232 branches, top 100% of 655 lines and 288 branches (13, 13 and 20 points in constant functions or in code that constants switch off are not counted) | c01, s07, s08, s09 (sign-off `coverage`) |
| Scan chains | every flop on a chain, shift through every chain | 13 chains at the top, 2 per lane, 3 in the update; every chain shifts on the final netlists | c01, `make scan-shift` |

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: a member whose push flag is set and
whose tunnel label is 3, the implicit null label, pushes nothing, and its
lookup checks the swap label against the next hop's range. Ports, latency,
throughput, table formats and the update partition are unchanged. The
change is made as an ECO on the routed layouts of release 1.0, which stay
as they are (Kowloon-LFIB ECO 1). `eco/eco1/` holds the change as patches
to the sources and documents of release 1.0, and `make eco1`, at the
commit of release 1.1, runs the ECO from the build of release 1.0 in 53
minutes (run e03): seven gates in the
lane's free sites, 28 nets routed with every other wire held, the top's
own layout unchanged on the new lane views, sign-off, flat timing and the
own checks.

Release 1.1 is commit 1e36ab9; the commits after it up to 6c6af0f change
only records, documents and the messages of `scripts/eco1_sources.sh`. `signoff run` gives SIGNOFF PASS for
`lfib_lane-eco1` (29 checks, run s10) and `lfib_top-eco1` (30 checks,
run s11), with their frozen checks and goals, and `lfib_update` keeps its
sign-off of release 1.0. The release runs (`signoff run --release`) give SIGNOFF PASS for
`lfib_lane-eco1` (30 checks, run s12), `lfib_update` (29, run s13) and
`lfib_top-eco1` (31, run s14), with the lock and the record compared, and
flat timing passes in both modes with the ECO lane in all four placements.

| Figure | 1.0 (c01) | 1.1 (e03) |
|---|---|---|
| Lane setup at SS, hold at FF | +20.1 / +3.0 ps | +20.1 / +3.0 ps |
| Update partition setup, hold | +219.3 / +5.6 ps | the same layout |
| Top setup at SS, hold at FF | +137.4 / +11.9 ps | +137.4 / +11.9 ps |
| Flat timing, func and shift (setup / hold) | +20.1 / +5.6, +380.3 / +5.6 ps | +20.1 / +5.6, +380.3 / +5.6 ps |
| Lane cells placed, cell area | 14,340, 2,270.5 um² | 14,347, 2,271.2 um² |
| Top's own cells, cell area | 12,034, 1,365.5 um² | 12,034, 1,365.5 um² |
| Power, lane and top (estimates) | 58.49, 305.43 mW | 58.49, 305.43 mW |
| Static drop: lane, top grid, summed (estimates) | 0.38%, 1.67%, 2.06% | 0.38%, 1.67%, 2.06% |

| ECO figure | Lane | Top |
|---|---|---|
| Cells added | 7 (a NOR2, three AND5, two AND4, an OR2) | 0 |
| Cells removed, resized, moved | 0, 0, 0 | 0, 0, 0 |
| Nets rerouted | 28 (7 new, 21 whose pins changed) | 0 |

The release 1.0 testbench, run on the ECO's lane netlist with the ECO's
vectors, fails on the 25 implicit null lookups alone, and the patched
testbench passes (`scripts/eco1_released_bench.sh` at commit 1e36ab9,
record e03). `make handoff` at that commit writes the views of release 1.1
to `build/handoff/1.1`.

## Sources after release 1.1

The sources carry ECO 1: its patches are merged into `rtl/`, `model/`,
`tests/cases` and `doc/`, and `tb/` is the testbench of release 1.1 with
its vectors read from `tests/cases`, equal to the locked testbench. A build
of these sources makes the change by synthesis. The ECO's stages, its
configurations `lfib_lane-eco1` and `lfib_top-eco1`, `make eco1` and
`make eco1-sources` have left this branch; they are at commit 1e36ab9.
Release 1.2 is the first layout of these sources that is signed off.

## Release 1.2: power recovery

Release 1.2 is a drop-in replacement for release 1.1 that takes at least
10% off the 162.9 mW that release 1.1 spends beyond its SRAMs' fixed
142.5 mW, with a designed top clock. Function, ports and their cycle
behaviour, latency, throughput, outline, pins, port budgets and the
partitions' frozen constraint sets are those of release 1.1, and `tb/` is
the locked testbench.

- Breakdown (record p01): of the 162.9 mW, 127.0 mW was the SRAMs' own
  timing views, which charge 1.345 pJ on every clock edge whether the
  macro is enabled or not; a lane's banks are enabled in 5 to 26% of
  cycles on the workload, the update partition's in about 3%. The cells
  took 35.9 mW.
- Each SRAM wrapper now clocks its macro through a clock gate on its chip
  enable (specification, section Clocks). `make gate-enables` checks each
  gate against the chip enable and fails with the gate forced open. A gate
  on the lane's 320-bit key register was tried and dropped (record p02).
- The top's `clk` is a designed trunk in the south margin, binary trees
  of equal arms for the four lanes and the four channels, with delays
  designed at branch roots and channel feet in the tree stage; no clock
  cell is added after routing, and the hold ECO stage is gone
  (specification, section Clock distribution; records p03 and p04).

Release 1.2 is commit fd3b97e, the commit whose sources, flow,
constraints, vectors and sign-off configurations its release runs read;
the commits after it change only records, documents and pictures. Its
layouts were first built stage by stage (runs p02 and p04, the candidate)
and then rebuilt from a fresh clone by `make signoff` (run c02): every
level's final netlist, DEF and views came out byte for byte as the
candidate's. On that build `signoff run --record` gives SIGNOFF PASS for
`lfib_lane` (28 checks), `lfib_update` (28) and `lfib_top` (29), with the
lock compared and the figures of the candidate, and the release runs
(`signoff run --release`) give SIGNOFF PASS for `lfib_lane` (29 checks,
run s19), `lfib_update` (29, run s20) and `lfib_top` (30, run s21). Flat
timing passes in both modes and the own checks pass (record c02).

The release runs on the candidate (s15 to s17) had failed `lfib_update` on
its mutant check alone, where only the testbench counts: the locked
testbench caught 25 of the 30 drawn mutants against 26. The vectors in
`tests/cases` now end with a scrub window that catches two of the
survivors, and the extra bench `tests/shadow` catches two more (record
m04): 27 of 30 and 18 of 20 with the testbench alone, 29 of 30 with the
extra bench. Mutant 28 of that draw is proved equivalent by `make
mutant-proofs`.

| Figure (estimates where power or drop) | 1.1 | 1.2 | Run |
|---|---|---|---|
| Power at TT on the workload, block | 305.43 mW | 195.99 mW | p01, p04, c02 |
| Beyond the SRAMs' fixed 142.5 mW | 162.93 mW | 53.49 mW (-67%) | p01, p04, c02 |
| Lane: power, SRAM views, cells' clock / registers / logic | 58.49, 25.41, 1.53 / 2.06 / 0.99 mW | 37.31, 4.29, 1.46 / 2.07 / 0.99 mW | p02, c02 |
| Update: power, SRAM views, cells' clock / registers / logic | 55.96, 25.38, 0.94 / 1.03 / 0.10 mW | 32.41, 1.92, 0.85 / 1.03 / 0.10 mW | p02, c02 |
| Top's own cells: power, clock / registers / logic | 15.53, 2.39 / 2.84 / 10.29 mW | 14.36, 1.40 / 2.83 / 10.13 mW | p04, c02 |
| Top clock insertion (mean, SS / TT / FF) | 524.5 / 392.5 / 313.7 ps | 322.0 / 239.1 / 191.4 ps | p04, c02 |
| Port register skew, SS / TT / FF (limit 50 ps) | 40.3 / 28.7 / 21.2 ps | 7.1 / 4.6 / 3.8 ps | p04, c02 |
| Top clock cells | 784, among them 526 leaf delay buffers and 41 that the ECO added after routing | 173, none added after routing | p04, c02 |
| Setup at SS / hold at FF, lane | +20.1 / +3.0 ps | +50.5 / +1.7 ps | p02, c02 |
| Setup at SS / hold at FF, update | +219.3 / +5.6 ps | +148.1 / +3.3 ps | p02, c02 |
| Setup at SS / hold at FF, top | +137.4 / +11.9 ps | +126.8 / +8.4 ps | p04, c02 |
| Flat timing, func (setup / hold) and shift | +20.1 / +5.6, +380.3 / +5.6 ps | +50.5 / +2.4, +567.9 / +7.5 ps | p04, c02 |
| Cells, cell area: lane, update, top's own | 14,347, 2,271.2; 6,459, 889.1; 12,034, 1,365.5 um² | 14,468, 2,270.8; 6,364, 884.9; 10,937, 1,284.5 um² | p02, p04, c02 |
| SLVT share: lane, update, top | 8.1%, 11.4%, 0.3% | 11.4%, 11.5%, 0.1% | p04, c02 |
| Static drop, top grid VDD / VSS | 1.67% / 1.52% | 1.29% / 1.14% | p04, c02 |
| Static drop summed at the partitions' pins, worst rail | 2.06% | 1.36% | c01, c02 |

The drop-in check (`make view-readback VIEW_AGAINST=...`) finds every pin
and the size of the top's, the lane's and the update partition's LEF
views equal to release 1.1's; the top's clock latency views fell by 193,
148 and 119 ps at SS, TT and FF, which chip integration must take into its
clock tree (integration notes, section Release 1.2).

## Earlier releases

Releases 1.0 and 1.1 stay rebuildable from their commits:

- Release 1.0: check out e62ebfb into a fresh clone and run `make signoff`.
- Release 1.1: check out 1e36ab9 into a fresh clone, run `make signoff`
  (the build of release 1.0) and then `make eco1`.

The lock of sign-off now holds the testbench of release 1.1 with its
vectors in `tests/cases`, so the lock check at either older commit finds
the testbench changed, and `signoff run` there no longer gives the
verdict of its release. Such a rebuild is compared with the records of
its release by `make compare-builds BEFORE=DIR` (layout files without
their dates, and every sign-off figure), not signed off again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lfib_pkg` holds `WRITE_BUFFER_DEPTH` |
| `tb/` | the self-checking top-level testbench and behavioural SRAM and clock-gate models, equal to the testbench that sign-off's lock holds |
| `model/` | the Python reference model, its vector generator and checks, and the Murphi protocol models |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/clock_gates/`, `tests/shadow/` | unit benches of the SRAM clock gates' enables, and the extra bench of the update partition's shadow tables |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages of each level, and the scan scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of the three levels |
| `scripts/` | CI, the floorplan and scan target check, flat timing and its SPEF merge, summed IR, clock slew, the modeled bump sources |
| `doc/` | specification, interface, design review and integration notes |
| `eco/` | ECO 1 as patches to the sources and documents of release 1.0, merged into the sources since release 1.1 |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, KLayout and Python 3. `make model` also needs
Debian's `rumur`. Everything else is in this repository.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls it): model checks, vector check, the clock gate benches, `signoff run --only lock,design,bench` at every level with mutants at the top, the lane flow through global placement, `signoff run --early` on every level, and the floorplan and scan target check |
| `make -f mk/bench.mk bench` | all fifteen bench runs (sign-off runs the first twelve, the most that its configuration takes; `reset_sweep` and the two `power_on` runs are in `make bench` only) |
| `make model` | the two Murphi models, outside CI |
| `make mutant-proofs` | the SBY proofs that mutants 25 and 101 of the earlier sign-off draw (record m03) and mutant 28 of the update partition's draw on the current sources (record m04) are equivalent under the stated conditions, each with a run that must fail, outside CI |
| `make flow-lfib_lane`, `make flow-lfib_update`, `make flow-lfib_top` | one level through its stages; a stage reruns only when the checksum of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --record` on each level (the partitions while the top is built) and the own checks |
| `make compare-builds BEFORE=DIR` | another build's final layout files (SHA-256 without their dates of writing) and sign-off figures against this one's, level by level |
| `make handoff` | the views for chip integration of this build in `build/handoff` (those of releases 1.0 and 1.1 at their commits) |
| `make view-readback` | the top's LEF, Liberty and clock latency views read back in a stand-in chip and timed against the top's own layout (`VIEW_BUILD` and `VIEW_PARTITIONS` name another build); with `VIEW_AGAINST` set to another build's read-back folder, the drop-in comparison of pins and per-group slack |
| `make gate-enables` | the unit benches of the SRAM clock gates, each also run with the gate forced open, which must fail (in CI) |
| `make power-breakdown` | power by level, group, unit, threshold voltage class and clock from the sign-off runs and final netlists (`POWER_SIGNOFF`, `POWER_FLOW` name other builds) |
| `make clock-table` | `clk` on the top's final layout at SS, TT and FF, one session a corner: the top's registers and each partition's registers against their mean |

Build results go to `build/`, which may be a link to a cache folder.

## Open items

- Three mutants of the update partition's sign-off draw survive the
  testbench and the extra bench (record m04): 28 (the holdoff counter's
  bit 2 read inverted), proved equivalent by `make mutant-proofs` with the
  end of the shadow clear taken as a free input, which the sign-off's own
  proof from zeros does not decide; 105 (the command payload loaded in
  every `hclk` cycle), which an AHB-Lite master that holds HWDATA through
  wait states cannot show; and 108 (`command_outstanding` never set), which
  moves an answer after an abandoned command by one `clk` cycle. The last
  two rest on arguments from the RTL, not on proofs.
- The vectors' scrub window relies on the walk's speed: at the interval of
  64 it reached descriptor 1 and not 3 in the window, and at an interval of
  1 it reached descriptor 28 (record m04). A window less than half as long,
  or several times longer, would move one of the bounds past the marker at
  descriptor 12, and the vectors would then need a new window.
- The top's tree stage balances the partitions against the channels on
  placement estimates with every clock wire on M5. On the routed top of run
  p04 the lanes' registers lie 27 to 32 ps behind the top's mean (update 4
  to 11 ps), where the stage had them within 10 ps; flat timing passes with
  it (record p04).
- A clock gate on the lane's 320-bit key register, about 0.5 mW a lane, was
  dropped: its tree lay late against the request inputs' frozen minimum
  delay, and hold repair ran out of buffers (record p02). Repeater and hold
  buffer sizing after routing (0.62 mW of hold buffers and 4.96 mW of
  crossing repeaters at the top, mostly wire switching) was not pursued.
- Port register skew at SS had 9.7 ps of margin in releases 1.0 and 1.1
  (40.3 ps against 50 ps, run c01), from a stock tree balanced at FF and an
  ECO after routing that delayed early leaves (record r21). Release 1.2's
  designed trunk gives 7.1 ps (runs p04 and c02).
- The hold margin of 24 ps toward the partitions' outputs rests on one
  path, the update partition's `bc_data[33]` (record r18). The other
  outputs' view arcs have not been compared with their netlists.
- The top's IR drop rests on a modeled 40 um bump array (specification,
  section Power grid). A grid model of the review put other array
  positions at 2.2% to 2.8% with the grid of run r15, which sign-off has
  not run; the margin feeds of run r17 have not been tried there.
- The die ratio is 2.3:1 against the planned 2.5:1, because the SRAM
  columns fix the height and 54% utilization and 12 um channels fix the
  width (specification, section Floorplan).
- The first size estimates (20,000 cells a lane, 18,000 for the update
  partition) were replaced at RTL freeze by the synthesized sizes (10,815
  and 5,831 cells, and 2,956 for the top's own cells), which the sign-off
  limits now plan at twice each (22,000, 12,000 and 6,000). Nothing is added
  to reach a size. Each outline at RTL freeze is its level's area goal
  (12,900, 11,000 and 75,600 um²).
- Mutants 25, 26 and 101 survived the second sign-off draw (m02). Mutant 26
  is now caught by `core_reset`, which writes a descriptor in the first
  cycles that the specification allows after the shadow clear. Mutants 25
  and 101 are proved equivalent with SBY under stated conditions (the
  minimum `hresetn` length of 4 hclk cycles for 25, legal broadcast use for
  101, scan mode not examined), `make mutant-proofs`, record m03. The
  sign-off's own draw counts them as survivors, since it takes no
  conditions.
- No SDC sets a clock-path slew limit, so `make clock-slew` only states
  that; the sign-off clock slew check covers the limit at TT.
- ECO 1: `files.synth` of `lfib_lane-eco1` is spliced from the released
  synthesis, with the cones of the 21 changed registers from a full
  synthesis of the patched RTL. A full synthesis maps the lane anew, and
  equivalence then left 72 registers undecided (record e01). The `rtl`
  check compares the ECO's netlist with the patched RTL itself, 68 of 8,306
  points on random cycles.
- ECO 1: the lane's ECO database is read back from the DEF into which its
  route was spliced, so attributes that DEF does not carry are not kept;
  sign-off's frozen check finds everything that it keeps unchanged.
- ECO 1: a member with swap label 3 and no push is still checked against
  its next hop's range, and an AHB read of a member with push and tunnel
  label 3 returns the push flag that the lookup ignores (review rows E7
  and E8). The release 1.0 vectors already hold 25 lookups of such members,
  which change result under ECO 1.
- `make signoff` was not run again from a clean checkout after ECO 1. No
  input of the release 1.0 flow, constraints, RTL, testbench or sign-off
  configurations differs between commit e62ebfb and release 1.1 (`git diff
  e62ebfb` on those folders is empty).
- The ECO stage runs the detailed router's first passes over the whole
  die again. In releases 1.0 and 1.1 a hold ECO stage did so once more,
  and the top took about four hours from synthesis (record c01); in run
  p04 the detailed route took 52 minutes and the top 100 minutes, with
  the partitions' runs beside it for part of that time.
- The lane's route fix step, which reroutes the nets of the detailed
  route's last markers, ran the router's passes over the whole lane again
  (26 minutes for one net, record p02), and changed the lane's views by up
  to 0.1 ps.
