# Skiver-DCU

Skiver-DCU is the time-of-flight depth conditioning unit of the depth-SLAM chip. It filters depth frames of up to 224x172 pixels, builds a five-level pyramid with push and pull hole filling, and sends every level to the tracker as 112-bit vertex and normal words on a fixed schedule. It is one flat block, `skiver_dcu`, in ASAP7 at 943 ps (1.06 GHz) at the SS corner, with 19 SRAM macros, full scan and March C- memory BIST.

![routed layout](runs/routed_small.png)

Routed layout, M3 to M7 of the final GDS (layout of commit 63a15be, full size in `runs/routed.png`): M3 green, M4 orange, M5 purple, M6 red, M7 grey. The macros are empty in the GDS, since the kit has no layout for them. The placed picture is `runs/placed.png`.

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

The block is **not signed off**. One `make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` ran from an empty build folder on the flow of commit 63a15be, from synthesis through the ECO to GDS, and wrote `runs/signoff.csv` (`runs/signoff.rst`). It ended `SIGNOFF FAIL skiver_dcu (not signed off): 25 passed; failed: rtl, slack, clocks`. `clocks` failed only because the pending row of the port skew, which this run closed, had nothing left to cover, and the row was removed. Three misses remain, all in `signoff/pending`: 14 registers of the RTL check behind a bit that synthesis ties to a constant, the removal of `rst_n` in shift mode at FF, and the SRAM clock lead of one macro at FF in the project's own clock check. The figures below are from that run, in `build/signoff/skiver_dcu`, unless a row names another record.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, func and mbist | 943 ps at SS, TT, FF | WNS +11.5 ps at SS, +255.8 ps at TT, +317.7 ps at FF, TNS 0 | met |
| Setup, shift | 10 ns | WNS +4,823.5 ps at SS | met |
| Hold, func and mbist | 0 | +19.0 ps at SS, +15.3 ps at TT, +7.3 ps at FF, TNS 0 | met |
| Hold, shift | 0 | +19.0 ps at SS, +15.3 ps at TT, +7.3 ps at FF | met |
| Removal, shift | 0 | +16.1 ps at SS, +0.7 ps at TT, **-4.9 ps at FF** (`rst_n` to `u_core_reset_sync`, 2 endpoints, TNS -7.9 ps) | open |
| Port skew, port registers | 5% of the period (47.2 ps) from the mean | 34.3 ps at SS, 33.0 ps at TT, 32.2 ps at FF (`clk`, 0 of 160 over); `ctl_clk` 1.9 ps | met |
| Electrical | 320 ps slew, Liberty capacitance | 0 pins over | met |
| Clock slew at the clock pins | 60 ps at TT | 26.2 ps | met |
| Clock spread, `clk` registers (clock check) | 100 ps, aim 60 ps, SS | 65.4 ps at SS, 60.0 ps at FF | met, aim missed by 5.4 ps at SS |
| SRAM clock lead (clock check) | 40 ps at SS, 25 ps at FF | 19 of 19 macros at SS (at least 47.0 ps), 18 of 19 at FF, `l0_bank_0` at 23.6 ps (FF) | open |
| Hold buffers | fewer than 3,000 | 1,565 at clock repair, 7 in shift, 622 at global routing, 274 in the ECO (2,468 in all) | met |
| DRC | no class beyond a stock block's | 0 violations | met |
| LVS | clean | passed (metal traced to the cells' pins, macros as black boxes) | met |
| Static IR drop | 2% | 1.73% VDD, 1.62% VSS | met |
| Power | | 132.7 mW at TT over the workload, 96.3 mW of it macros (estimates) | measured |
| Equivalence | equal | passed | met |
| RTL against the final netlist | equal | **14 of 11,974 registers differ** (bit 14 of the Newton estimate pipeline, `runs/rtl.rst`) | open |
| Gate-level bench | every run, four starts | 20 of 20 | met |
| Coverage, mutants, crossings, structure, placement, grid, parasitics, corners, size, design, bench, goals, macros, routing | | passed | met |
| Scan flush and capture, final netlist | every chain | 19 of 19 verdicts, 8 chains of 1,496 flops with 58 lockup latches (57 at leaf passes) | met |
| Four-state, final netlist | no unknown control output | 9 of 9 verdicts | met |
| Floorplan and scan check, final database | | 13 of 13, outline frozen | met |
| Utilization | 54% at freeze | 55.5% final | met |
| Cells, SLVT share | at most 25% SLVT | 83,213 cells, 3.3% SLVT | met |
| Routing | no marker | 0 violations, 513,971 um, 797,902 vias | met |
| Record | `runs/signoff.csv` | written by this run | met |

Still open, with the next step for each:

- RTL check: synthesis ties bit 14 of `u_normal.g_newton[0].estimate_pipe[1]` to `[6]` to a constant, since every seed of the reciprocal square root has it set, and the RTL's six registers, which power up free, then have no partner. The run of 59cbc75 passed the check with the same synthesis, and this one did not. A kept buffer in front of those D pins kept the flops in a scratch synthesis; it needs a full run.
- Removal of `rst_n` in shift at FF: the ECO repaired only in the functional mode, whose constraints drop this check, and the routed port branch of the reset synchronizer lost its lead at FF. Since tag `v1.0` the ECO has a shift-mode check of its own, which delays such pins. A trial of it on the same route closed every item of `slack` (removal in shift +8.9 ps at FF, setup +11.4 ps at SS, hold +7.1 ps at FF, `runs/route.rst`); the full sign-off of the flow with this stage has not run yet.
- SRAM clock lead of `l0_bank_0` at FF, 1.4 ps short: its branch already taps the root buffer's output.
- The ECO's route stops on the same pin without access point in every run, and the finish stage then routes the design again (`runs/route.rst`).

The CI run of the last landing took 528 s. A trial of `.ci/run` on a clean clone of commit 94e78ea with an empty HOME passed in 11.3 minutes on 15 cores.

## Release 1.0

Tag `v1.0` marks the commit that adds this section. Its flow, constraints and sign-off configuration are those of the run above: the layout of commit 63a15be, built in this working tree from an empty build folder on a new machine, and the pending list of commit 58d953d. After `make signoff` and `make views` (48 of 48 read-backs passed), the release run was `signoff run signoff/skiver_dcu.toml -j 9 --release --out build/signoff/release` on that final database. It ended:

    SIGNOFF FAIL skiver_dcu (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so `rtl` fails on the 14 registers behind bit 14 of the Newton estimate pipeline and `slack` on the removal of `rst_n` in shift at FF (-4.9 ps), both listed in `signoff/pending`. `clocks` passed, the port skew included, and `record` passed all 19 figures against `runs/signoff.csv`. Release 1.0 is therefore handed over from this routed database as a block that is **not signed off**. The project's own clock check keeps one more open item, the SRAM clock lead of `l0_bank_0` at FF (23.6 ps against 25 ps).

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
