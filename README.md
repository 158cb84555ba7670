# Kowloon-LFIB

Kowloon-LFIB is an MPLS FEC-to-label lookup block in ASAP7 at 1.0 GHz. Four
hardened lookup lanes each take one request per cycle (10-bit FEC, 320-bit
flow key, 16-bit tag), hash the key, pick one member of an ECMP group, check
the label against the next hop's range and return the swap and push labels
twelve cycles later. A hardened update partition holds the AHB-Lite slave on
the 500 MHz fabric clock and a SEC-DED shadow of all three tables, and
broadcasts ordered writes to the lanes. The top carries the parser's 576-bit
header bus through two register stages. There are 45 SRAM macros.

LAYOUT_PICTURE

The design is not signed off. No level has a full `signoff run` that ends in
SIGNOFF PASS yet; what is open is listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named, on commit COMMIT_OF_FIGURES. Figures that
rest on the typical-only SRAM views are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookups per cycle, no updates | at least 4.0 | 4.0 | bench `workload` |
| Lookups per cycle with AHB writes | at least 3.75 | 3.97 | bench `workload` |
| Lookup latency | at most 15 cycles | 12 cycles | bench `workload` |
| Placed setup slack at SS, func and shift | no worse than -50 ps | lane +53.9 / +6653, update +157.0 / +774.5, top +110.1 / +904.6 ps | r02, r05, r06 |
| Routed setup and hold at SS and FF | met | ROUTED_TIMING | ROUTED_RUN |
| Starting utilization per partition | 54% | 53.8% (lane and update) | r02, r05 |
| Top channels | at most 12 um | 12.0 um | r06 |
| Die ratio | about 2.5:1 | 2.3:1 (416.8 x 181.2 um) | r06 |
| SLVT share | at most 35% per level | lane 14.4%, update 19.8% at synthesis | r02, r05 |
| Routing layers | partitions M1 to M6, top to M7 | as set in the flow and held by `scripts/check_targets.tcl` | CI |
| Static IR drop | 3% per rail, summed over levels | not measured yet | |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | m02 |
| Coverage | 90% of lines and branches | passes | sign-off `coverage` |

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

OPEN_ITEMS
