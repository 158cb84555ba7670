# Kowloon-LFIB

Kowloon-LFIB is an MPLS FEC-to-label lookup block in ASAP7 at 1.0 GHz. Four
hardened lookup lanes each take one request per cycle (10-bit FEC, 320-bit
flow key, 16-bit tag), hash the key, pick one member of an ECMP group, check
the label against the next hop's range and return the swap and push labels
twelve cycles later. A hardened update partition holds the AHB-Lite slave on
the 500 MHz fabric clock and a SEC-DED shadow of all three tables, and
broadcasts ordered writes to the lanes. The top carries the parser's 576-bit
header bus through two register stages. There are 45 SRAM macros.

![lfib_lane, routed (run r08), M3 to M6](doc/images/lfib_lane.png)

One lookup lane as routed (run r08): the SRAM columns at the west and east
edges, the logic spine between them, the M6 strap pairs and the broadcast
pins in the band at the west edge.

The design is not signed off. Both partitions are: `signoff run` gives
SIGNOFF PASS for `lfib_lane` and `lfib_update` (runs s01 and s02). The top
routes globally without overflow but has not finished detailed routing, so
it has no GDS, no sign-off run and no flat timing. What is open is
listed below and in `signoff/pending`.

RTL freeze is declared at commit 77fedc0. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from the runs named, with the RTL of commit 77fedc0 and the flow of commit 047614e. Figures that
rest on the typical-only SRAM views are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookups per cycle, no updates | at least 4.0 | 4.0 | bench `workload` |
| Lookups per cycle with AHB writes | at least 3.75 | 3.97 | bench `workload` |
| Lookup latency | at most 15 cycles | 12 cycles | bench `workload` |
| Placed setup slack at SS, func and shift | no worse than -50 ps | lane +53.9 / +6653, update +157.0 / +774.5, top +110.1 / +904.6 ps | r02, r05, r06 |
| Routed setup at SS, hold at FF, with extracted parasitics | met | lane +20.1 / +4.6 ps, update +219.3 / +5.6 ps; top at global route +116.1 / -0.1 ps, not detail-routed | r08, r09, r11 |
| Clock slew at TT | at most 60 ps | lane 43.3, update 57.0 ps | r08, r09 |
| DRC markers after routing | none | 0 on both partitions | r08, r09 |
| Starting utilization per partition | 54% | 53.8% (lane and update) | r02, r05 |
| Top channels | at most 12 um | 12.0 um | r06 |
| Die ratio | about 2.5:1 | 2.3:1 (416.8 x 181.2 um) | r06 |
| SLVT share | at most 35% per level | lane 8.4%, update 11.4%, top 0% of its own placed cells | r08, r09, r06 |
| Routing layers | partitions M1 to M6, top to M7 | as set in the flow and held by `scripts/check_targets.tcl` | CI |
| Static IR drop | 1.0% per partition, 3% summed over levels | lane 0.38%, update 0.38% (estimates, typical-only SRAM views); top and sum not measured | r08, r09 |
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, update PASS, top not run | s01, s02, r11 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | m02 |
| Coverage | 90% of lines and branches | passes at every level | sign-off `coverage` |
| Scan chains | every flop on a chain, shift through every chain | 13 chains at the top, 2 per lane, 3 in the update; every chain shifts | `make scan-shift` |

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
| `scripts/` | CI, the floorplan and scan target check, flat timing, summed IR and clock slew |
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
| `make -f mk/bench.mk bench` | all twelve bench runs |
| `make model` | the two Murphi models, outside CI |
| `make flow-lfib_lane`, `make flow-lfib_update`, `make flow-lfib_top` | one level through its stages; a stage reruns only when the checksum of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

Build results go to `build/`, which may be a link to a cache folder.

## Open items

- The top's detailed route has not finished (run r11). Its global route
  overflowed in the M6 band until the partitions were shown to the router
  as covers (run r10 to r11); the detailed router left 1,283 violations at
  its second pass. Until the top routes there is no top GDS, no top
  sign-off run, no flat timing across the levels and no summed IR drop
  (`make flat-timing` and `make ir-sum` fail for that reason).
- The die ratio is 2.3:1 against the planned 2.5:1, because the SRAM
  columns fix the height and 54% utilization and 12 um channels fix the
  width (specification, section Floorplan).
- The partitions' cell counts (10,815 and 5,831 at synthesis) lie well
  under the plan's 20,000 and 18,000 at the largest accepted write-buffer
  depth. Nothing is added to reach a size. The locked planned sizes (40,000,
  36,000 and 20,000 cells) are twice the specification's estimates; this
  only loosens the size check and is noted, not listed as pending.
- Three mutants survive the sign-off draw (25, 26, 101). The reasons that no
  legal stimulus catches them are in `runs/m01_mutants.rst`; they were
  reasoned, not proved.
- Lane hold at FF is +4.6 ps, at the low end of the 4 to 6 ps kept for
  flat timing, which has not run.
- No SDC sets a clock-path slew limit, so `make clock-slew` only states
  that; the sign-off clock slew check covers the limit at TT.
