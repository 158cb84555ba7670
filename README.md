# Kowloon-LFIB

Kowloon-LFIB is an MPLS FEC-to-label lookup block in ASAP7 at 1.0 GHz. Four
hardened lookup lanes each take one request per cycle (10-bit FEC, 320-bit
flow key, 16-bit tag), hash the key, pick one member of an ECMP group, check
the label against the next hop's range and return the swap and push labels
twelve cycles later. A hardened update partition holds the AHB-Lite slave on
the 500 MHz fabric clock and a SEC-DED shadow of all three tables, and
broadcasts ordered writes to the lanes. The top carries the parser's 576-bit
header bus through two register stages. There are 45 SRAM macros.

![lfib_top, routed (run r15), M3 to M7](doc/images/lfib_top.png)

The routed block (run r15): the update partition at the west end and the
four lanes, the channels between them, and the M6 band across the middle,
where the header and broadcast buses cross the partitions. M7 straps run
north and south over the whole die.

The design is not signed off. Both partitions are: `signoff run` gives
SIGNOFF PASS for `lfib_lane` and `lfib_update` (runs s01 and s02). The top
is routed, streamed to GDS and has a whole sign-off run on record (run r15,
SIGNOFF OPEN with 27 checks passed), with one setup path, three hold paths,
31 slew pins and the IR drop still over their limits. Flat timing across the levels has run
(record f01). What is open is listed below and in `signoff/pending`.

RTL freeze is declared at commit 77fedc0. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from the runs named. The RTL is that of commit 77fedc0. The
partitions' figures come from the flow of commit 047614e, which the current
flow rebuilds exactly for the lane. The top's (run r15) come from the flow
of commit 3575fae, whose top floorplan script differs from the one that ran
only in a comment. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookups per cycle, no updates | at least 4.0 | 4.0 | bench `workload` |
| Lookups per cycle with AHB writes | at least 3.75 | 3.97 | bench `workload` |
| Lookup latency | at most 15 cycles | 12 cycles | bench `workload` |
| Placed setup slack at SS, func and shift | no worse than -50 ps | lane +53.9 / +6653, update +157.0 / +774.5, top +110.1 / +904.6 ps | r02, r05, r06 |
| Routed setup at SS, hold at FF, with extracted parasitics | met | lane +20.1 / +4.6 ps, update +219.3 / +5.6 ps, top -76.4 / -1.1 ps (one setup and three hold endpoints) | s01, s02, r15 |
| Flat timing across the levels, func and shift | met | setup -74.0 ps at SS (func), hold -24.3 ps at FF (both modes) | f01 |
| Clock slew at TT | at most 60 ps | lane 43.3, update 57.0, top 24.2 ps | s01, s02, r15 |
| Slew at SS | at most 320 ps | partitions met; top 31 pins over, worst 488.4 ps | s01, s02, r15 |
| DRC markers after routing | none | 0 on both partitions, 0 on the top (the deck judged 160 of the top's 798 windows, as sign-off samples them) | s01, s02, r15 |
| Starting utilization per partition | 54% | 53.8% (lane and update) | r02, r05 |
| Top channels | at most 12 um | 12.0 um | r15, `make check-targets` |
| Die ratio | about 2.5:1 | 2.3:1 (416.8 x 181.2 um) | r06 |
| SLVT share | at most 35% per level | lane 8.4%, update 11.4%, top 0.8% of its own cells | s01, s02, r15 |
| Routing layers | partitions M1 to M6, top to M7 | as set in the flow and held by `scripts/check_targets.tcl` | r15, CI |
| Static IR drop | 1.0% per partition, 2.0% in the top grid, 3% summed | lane 0.38%, update 0.38%; top grid 2.10% (VDD) and 2.36% (VSS); summed at the partitions' pins 2.06% at most (`make ir-sum`) (estimates, typical-only SRAM views) | s01, s02, r15 |
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, update PASS, top OPEN (27 passed; slack, electrical and ir open) | s01, s02, r15 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | m02, r15 |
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
| `make -f mk/bench.mk bench` | all twelve bench runs |
| `make model` | the two Murphi models, outside CI |
| `make flow-lfib_lane`, `make flow-lfib_update`, `make flow-lfib_top` | one level through its stages; a stage reruns only when the checksum of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

Build results go to `build/`, which may be a link to a cache folder.

## Open items

- The top is not signed off (run r15). One header input path misses setup
  by 76.4 ps at SS, three scan paths miss hold by up to 1.1 ps at FF, and
  31 broadcast pins between stage 0 and stage 1 are over the 320 ps slew
  limit. The next step is an ECO on the routed database, as a scripted
  stage.
- The top grid's IR drop is 2.10% on VDD and 2.36% on VSS against its 2.0%
  share, worst in the south margin, because the partitions' M7 grids reach
  the die's edges and leave the margins to M8 and M9. At the partitions'
  pins it is 1.68% at most. The drop rests on a modeled 40 um bump array
  (specification, section Power grid), and a grid model of the review put
  other array positions at 2.2% to 2.8%, which sign-off has not run.
- Flat timing across the levels misses hold by up to 24.3 ps at FF, mostly
  on the update partition's broadcast outputs, and shares the top's setup
  miss (record f01). The one budget revision starts from that table. A top
  port buffer takes 32 to 39 ps where the lane budgets allow 30 ps of wire
  (design review, row P4).
- `make handoff` copies the partitions' views. The top has no LEF or
  Liberty view of its own yet, so the copy stops at the top.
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
- No SDC sets a clock-path slew limit, so `make clock-slew` only states
  that; the sign-off clock slew check covers the limit at TT.
- The top's stages up to the global route of run r15 ran on 7 threads and
  its detailed route on 14, while `make signoff` runs the top on 14
  throughout; a rebuild at 14 threads has not been compared with run r15.
