# Skiver-DCU

Skiver-DCU is the time-of-flight depth conditioning unit of the depth-SLAM chip. It filters depth frames of up to 224x172 pixels, builds a five-level pyramid with push and pull hole filling, and sends every level to the tracker as 112-bit vertex and normal words on a fixed schedule. It is one flat block, `skiver_dcu`, in ASAP7 at 943 ps (1.06 GHz) at the SS corner, with 19 SRAM macros, full scan and March C- memory BIST.

![routed layout](runs/routed.png)

Routed layout, M3 to M7 of the final GDS (layout of commit 26da1c4): M3 green, M4 orange, M5 purple, M6 red, M7 grey. The macros are empty in the GDS, since the kit has no layout for them. The placed picture is `runs/placed.png`.

The design is specified in `doc/spec.rst` (function, arithmetic, memories, schedule, clocks and floorplan) and `doc/interface.rst` (ports and registers). `doc/design_review.rst` holds the review table.

## RTL freeze

The RTL is frozen at commit 307e6cd. Later RTL changes cite a report, a review finding or a failing test.

| Item | Value |
|---|---|
| `NEWTON_STEPS` | 1 |
| Synthesized cells | 72,161 (67,438 without buffers and ties), the synthesis of the frozen RTL |
| Synthesized area | 48,456 um^2, of which 39,508 um^2 are macros |
| Scan netlist, standard cells | 10,235 um^2 |
| Core at 54%, 1.3:1 | 347.87 x 267.57 um, 93,079 um^2 |
| Die | 352.19 x 271.89 um, 95,756 um^2 |

The outline is derived in the specification (Floorplan, Size) and frozen: the floorplan stage takes it as given, and the floorplan check fails if the outline differs. Since commit 26da1c4 synthesis keeps every register of the RTL (74,777 cells, 48,813 um^2), which the RTL check needs (`runs/rtl.rst`).

## Status

The block is **not signed off**. The flow runs from RTL to GDS with a rebuilt clock tree, scan chains stitched again after the tree and a synthesis that keeps the RTL's registers, and one `make signoff SIGNOFF_FLAGS=--record` ran on its final database. Every miss of the sign-off command stands in `signoff/pending` with its figure and cause. The figures below are from that run, on the layout built from commit 26da1c4 (flow stages) with the configuration of commit f107c04, in `build/signoff/skiver_dcu` (`runs/signoff.rst`), unless a row names another record. The layout's ECO stage was stopped (`runs/route.rst`), so the final database is the detailed route without it.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, func and mbist | 943 ps at SS, TT, FF | WNS -1.6 ps at SS (1 endpoint), +246.9 ps at TT, +331.0 ps at FF | open |
| Setup, shift | 10 ns | WNS +4,758.9 ps at SS | met |
| Hold, func and mbist | 0 | -6.8 ps at SS (`scan_in[2]`), -4.1 ps at TT (10 endpoints), -16.7 ps at FF (215 endpoints, tall SRAM inputs) | open |
| Hold and removal, shift | 0 | -27.2 ps at SS, removal of `ctl_rst_n` at the control reset synchronizer | open |
| Port registers, pixel and reset inputs | hold met | met at every corner (the first run missed by 33 to 70 ps) | met |
| Electrical | Liberty and SDC slew | 29 pins over 0.32 ns at SS, 33 at FF | open |
| Clock spread, `clk` registers (clock check) | 100 ps, aim 60 ps, SS | 67.4 ps at SS, 56.1 ps at FF, routed | met, aim missed |
| SRAM clock lead (clock check) | 40 ps at SS, 25 ps at FF | 10 of 19 macros | open |
| Hold buffers | fewer than 3,000 | 2,629 at clock repair and 171 at global routing (13,129 and more in the first run) | met |
| DRC | no class beyond a stock block's | passed | met |
| LVS | clean | passed (metal traced to the cells' pins, macros as black boxes) | met |
| Power | | passed | measured |
| Equivalence, synthesized against final netlist | equal | passed | met |
| RTL against final netlist | equal | 14 registers differ, macro inputs equal (432 and 360 in the first run) | open |
| Gate-level bench | every run, four starts | 20 of 20 | met |
| Coverage | 90% of lines and branches | passed | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | met |
| Crossings, structure, placement, grid, parasitics, corners, size, design, bench | | passed | met |
| Scan flush and capture, final netlist | every chain | 19 of 19 verdicts, 8 chains of 1,496 flops with 92 lockup latches | met |
| Four-state, final netlist | no unknown control output | 9 of 9 verdicts | met |
| Floorplan and scan check, final database | | 13 of 13, outline frozen | met |
| Utilization | 54% at freeze | 53.5% at floorplan before taps, 55.6% final | met |
| Cells, SLVT share | at most 25% SLVT | 83,611 cells, 3.4% SLVT | met |
| Routing | no marker | 0 violations after seven iterations of the detailed router | met |
| Record | `runs/signoff.csv` | written by this run if it completes | open |

Checks of the sign-off command still running when this commit was made: clocks, constrained, exceptions, sdc, macros, routing, ir, goals and record. `runs/signoff.csv` is written when the run completes.

Still open, with the next step for each:

- Hold and setup at the routed design: the ECO stage on the routed database diverged in the detailed router and was stopped, so the misses that it had repaired in the flow's timer (hold -16.7 ps on the inputs of the tall SRAMs, setup -1.6 ps on one endpoint) reach the final layout. The incremental global route of the ECO ran without the layer adjustment of the global routing stage, which is the first difference to test.
- SRAM clock lead: the two westmost and two eastmost tall macros, `l0_bank_6` and `line_buf_0` arrive less than 40 ps (SS) ahead of their collars, some after them, so their inputs still take hold buffers (`runs/clock_tree.rst`).
- Clock spread: 67 ps at SS on the routed design, against an aim of 60 ps; the normal unit's gated branch is about 30 ps early, and one buffer in front of its clock gate took the spread at the tree stage from 96 to 73 ps in a trial that is not in this run.
- RTL against the netlist: 14 registers behind bit 14 of the Newton estimate pipeline, which synthesis ties to a constant (`runs/rtl.rst`).
- The clock check counts one repair buffer whose output drives nothing (`wire18772`) as a net without parasitics.
- Release 1.0 and the views of this run: `make views` was last built and read back on the final database of the first full run (48 of 48 read-backs passed); it has not run on this one.

The CI trial of commit 26da1c4 on a clean clone with an empty HOME passed in 22.6 minutes, beside the global routing of the flow.

## Tools

The project needs the installed tools of its machine: `signoff` (the project's sign-off command, which judges every check; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform, KLayout (for the GDS and the pictures), Verilator, Icarus Verilog (scan flush and four-state runs) and Python 3 with numpy. CI installs pytest from PyPI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, vector check and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and the flow through global placement and scan stitching, then the floorplan and scan check with its failing cases, `signoff run --early` on the placed database, and the four-state run with its failing case, side by side |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make clock-tree`, `make global-route`, `make route`, `make layout` | flow stages into `build/flow`, each redone only when the content of its inputs changes; `make layout` ends with `6_final.odb` and `6_final.gds` |
| `make signoff` | the full sign-off: the layout from the sources, then `signoff run signoff/skiver_dcu.toml` beside the floorplan and scan check on the final database, the scan flush with its capture pulse, the four-state run and the clock check; fails if any of them fails. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make clock-check` | insertion delay and spread of every tree and the SRAM clock lead, in every mode at SS and FF, against the specification (Clock tree); `make clock-check-cases` shows it failing on its bad inputs |
| `make scan-flush`, `make four-state` | the scan shift and capture simulation through all eight chains and the four-state run, on the netlist of `NETLIST_ODB` (the final database by default); `make scan-flush-cases` and `make four-state-cases` show each failing on its bad inputs |
| `make views` | the hand-off views of the final database into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at SS and FF, SDC of each mode), each read back once; `make views-cases` shows the read-back failing on spoiled views |
| `make pin-order` | writes `doc/pin_order.csv` from the final database |
| `make picture`, `make routed-picture`, `make unit-picture` | `runs/placed.png`, `runs/routed.png` and `runs/placed_units.png` (cells colored by unit) |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (`dcu_tb`), the memory fault package, and the scan flush and four-state netlist benches with their script |
| `models/` | simulation models of the five SRAM masters |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests, generated vectors (`tests/cases`) and the failing cases of the floorplan, clock and view checks, the scan flush and the four-state run |
| `constraints/` | SDC for the func, shift and mbist modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface, design review, integration notes and the generated pin order |
