# Kowloon-LFIB

Kowloon-LFIB is an MPLS FEC-to-label lookup block in ASAP7 at 1.0 GHz. Four
hardened lookup lanes each take one request per cycle (10-bit FEC, 320-bit
flow key, 16-bit tag), hash the key, pick one member of an ECMP group, check
the label against the next hop's range and return the swap and push labels
twelve cycles later. A hardened update partition holds the AHB-Lite slave on
the 500 MHz fabric clock and a SEC-DED shadow of all three tables, and
broadcasts ordered writes to the lanes. The top carries the parser's 576-bit
header bus through two register stages. There are 45 SRAM macros.

![lfib_top, routed (run r17), M3 to M7](doc/images/lfib_top.png)

The routed block (run r17): the update partition at the west end and the
four lanes, the channels between them, and the M6 band across the middle,
where the header and broadcast buses cross the partitions. M7 straps run
north and south over the whole die.

The design is not signed off. Both partitions are: `signoff run` gives
SIGNOFF PASS for `lfib_lane` and `lfib_update` (runs s03 and s04, on the
budgets revised once from the first flat timing). The top is routed,
streamed to GDS and has a whole sign-off run on record (run r17, SIGNOFF
OPEN with 29 checks passed): setup, hold and IR drop now pass, and 17 pins on the header and
broadcast wires that cross the partitions are still over the slew limit.
Flat timing across the levels still misses by 19.2 ps of setup and 6.8 ps
of hold (record f02). What is open is listed below and in `signoff/pending`.

RTL freeze is declared at commit 77fedc0. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from the runs named. The RTL is that of commit 77fedc0. The
partitions' figures (runs s03 and s04) and the top's (run r17) come from
the flow as committed with run r17's record, the partitions on 6 threads
and the top on 14, as `make signoff` runs them. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookups per cycle, no updates | at least 4.0 | 4.0 | bench `workload` |
| Lookups per cycle with AHB writes | at least 3.75 | 3.97 | bench `workload` |
| Lookup latency | at most 15 cycles | 12 cycles | bench `workload` |
| Placed setup slack at SS, func and shift | no worse than -50 ps | lane +53.9 / +6653, update +157.0 / +774.5, top +110.1 / +904.6 ps | r02, r05, r06 |
| Routed setup at SS, hold at FF, with extracted parasitics | met | lane +20.1 / +3.0 ps, update +219.3 / +5.6 ps, top +12.1 / +6.9 ps | s03, s04, r17 |
| Flat timing across the levels, func and shift | met | setup -19.2 ps at SS (func, three header inputs), hold -6.8 ps at FF (both modes, four update outputs) | f02 |
| Clock slew at TT | at most 60 ps | lane 43.2, update 57.0, top 22.8 ps | s03, s04, r17 |
| Slew at SS | at most 320 ps | partitions met; top 17 pins over, worst 471.2 ps | s03, s04, r17 |
| DRC markers after routing | none | 0 on both partitions, 0 on the top (the deck judged 160 of the top's 798 windows, as sign-off samples them) | s03, s04, r17 |
| Starting utilization per partition | 54% | 53.8% (lane and update) | r02, r05 |
| Top channels | at most 12 um | 12.0 um | r17, `make check-targets` |
| Die ratio | about 2.5:1 | 2.3:1 (416.8 x 181.2 um) | r06 |
| SLVT share | at most 35% per level | lane 8.1%, update 11.4%, top 1.2% of its own cells | s03, s04, r17 |
| Routing layers | partitions M1 to M6, top to M7 | as set in the flow and held by `scripts/check_targets.tcl` | r17, CI |
| Static IR drop | 1.0% per partition, 2.0% in the top grid, 3% summed | lane 0.38%, update 0.38%; top grid 1.68% (VDD) and 1.53% (VSS); summed at the partitions' pins 2.06% at most (`make ir-sum`) (estimates, typical-only SRAM views) | s03, s04, r17 |
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, update PASS, top OPEN (29 passed; electrical open) | s03, s04, r17 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | m02, r17 |
| Coverage | 90% of lines and branches | passes at every level | sign-off `coverage` |
| Scan chains | every flop on a chain, shift through every chain | 13 chains at the top, 2 per lane, 3 in the update; every chain shifts on the final netlists | `make scan-shift` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lfib_pkg` holds `WRITE_BUFFER_DEPTH` |
| `tb/` | the self-checking top-level testbench and behavioural SRAM and clock-gate models |
| `model/` | the Python reference model, its vector generator and checks, and the Murphi protocol models |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages of each level, and the scan scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of the three levels |
| `scripts/` | CI, the floorplan and scan target check, flat timing and its SPEF merge, summed IR, clock slew, the modeled bump sources |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, KLayout and Python 3. `make model` also needs
Debian's `rumur`. Everything else is in this repository.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls it): model checks, vector check, `signoff run --only lock,design,bench` at every level with mutants at the top, the lane flow through global placement, `signoff run --early` on every level, and the floorplan and scan target check |
| `make -f mk/bench.mk bench` | all fifteen bench runs (sign-off runs the first twelve, the most that its configuration takes; `reset_sweep` and the two `power_on` runs are in `make bench` only) |
| `make model` | the two Murphi models, outside CI |
| `make mutant-proofs` | the SBY proofs that mutants 25 and 101 of the sign-off draw are equivalent under the stated conditions, each with a run that must fail (record m03), outside CI |
| `make flow-lfib_lane`, `make flow-lfib_update`, `make flow-lfib_top` | one level through its stages; a stage reruns only when the checksum of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

Build results go to `build/`, which may be a link to a cache folder.

## Open items

- The top is not signed off (run r17). 17 pins are over the 320 ps slew
  limit at SS, worst 471.2 ps, on header and broadcast wires that cross
  `u_update` and `u_lane0`, where no repeater can stand. The ECO stage
  buffered them on the extracted wires, but its buffers were legalized
  into the channels up to 75 um away and its reroute moved the wires; the
  fill stage's swaps to SL twins took the count from about 30 to 17. A
  repeater site in the band, or a stronger driver at the partition edge,
  is the next step (record r17).
- Flat timing across the levels misses hold on four `bc_data` outputs of
  the update partition into `u_broadcast_stage0` by up to 6.8 ps at FF,
  and setup on three header inputs by up to 19.2 ps at SS, which the top's
  own sign-off meets (record f02). The one budget revision is spent, so
  both stay with the top: its hold margin toward the partitions, and the
  header inputs' setup under the flat mean arrival.
- The top's IR drop rests on a modeled 40 um bump array (specification,
  section Power grid). A grid model of the review put other array
  positions at 2.2% to 2.8% with the grid of run r15, which sign-off has
  not run; the margin feeds of run r17 have not been tried there.
- The partitions' register latency for the top's tree is taken with an
  ideal slew on `clk`; with the 30 ps that the top delivers, the update
  partition's figure is about 5 ps later at FF (design review, row P10).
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
- A rebuild of the partitions and the top from a clean checkout at the
  pinned thread counts has not been compared with runs s03, s04 and r17.
