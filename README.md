# Skiver-DCU

Skiver-DCU is the time-of-flight depth conditioning unit of the depth-SLAM chip. It filters depth frames of up to 224x172 pixels, builds a five-level pyramid with push and pull hole filling, and sends every level to the tracker as 112-bit vertex and normal words on a fixed schedule. It is one flat block, `skiver_dcu`, in ASAP7 at 943 ps (1.06 GHz) at the SS corner, with 19 SRAM macros, full scan and March C- memory BIST.

![routed layout](runs/routed.png)

Routed layout, M3 to M7 of the final GDS (working tree after commit 62f40db): M3 green, M4 orange, M5 purple, M6 red, M7 grey. The macros are empty in the GDS, since the kit has no layout for them. The placed picture is `runs/placed.png`.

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

The outline is derived in the specification (Floorplan, Size), and the floorplan stage computes it from the scan netlist.

## Status

The whole flow runs from RTL to GDS, and one `make signoff` ran every check. The block is **not signed off**. Every miss stands in `signoff/pending` with its figure and cause.

Figures from the first full `make signoff` (runs/signoff.rst), on the working tree after commit 62f40db that the landing commit holds:

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, func and mbist | 943 ps at SS, FF, TT | WNS +3.2 ps at SS, +222 ps at TT, +298 ps at FF | met |
| Setup, shift | 10 ns | WNS +4,894 ps at SS | met |
| Hold, func and mbist | 0 | -35.4 ps at SS, -33.4 at TT, -33.2 at FF, 31 to 36 endpoints, all input ports to their first registers | open |
| Removal and hold, shift | 0 | -69.9 ps at SS on `rst_n` and `ctl_rst_n` at the reset synchronizers | open |
| Clock tree | clock slew, port skew | passed in every mode and corner | met |
| Routing | no marker, no open or short | 0 markers, opens and shorts | met |
| DRC | no class beyond a stock block's | passed on the 202 windows that the deck ran | met |
| LVS | clean | passed (metal traced to the cells' pins, macros as black boxes) | met |
| Antenna | none | 0 nets, 0 pins (the kit has no antenna rules) | met |
| Static IR drop | 2% per rail | 1.51% on VDD (10.6 mV), 1.40% on VSS (9.8 mV), fed over the M9 pins | met |
| Power, workload | | 91.6 mW at TT over the workload, summed over the instance table of the run, macros at the estimates of the specification | measured |
| Equivalence, synthesized against final netlist | equal | passed | met |
| RTL against final netlist | equal | 432 registers and 360 macro inputs differ | open |
| Gate-level bench | every run, four starts | 20 of 20 on the synthesized and final netlists | met |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |
| Frame, first pixel to last word | 105,000 cycles | 93,578 | met |
| Last pixel to last level-4 word | 14,000 cycles | 3,803 | met |
| Last pixel to last word | 66,000 cycles | 55,051 | met |
| MBIST, `bist_start` to `bist_done` | 25,000 cycles | 20,485 | met |
| Utilization | 54% at floorplan | 53.9% at floorplan, 55.9% final | met |
| Outline, core | 1.3:1 | 347.87 x 267.57 um (1.300:1) | met |
| SLVT share | at most 25% | 3.1% (2,858 of 91,028 cells) | met |
| Scan chains | 8, within 10% | 1,407 to 1,408 flops, lockup latch at the `ctl_clk` segment | met |
| Scan flush, final netlist | every chain | 10 of 10 verdicts, all chains at their traced length and polarity | met |
| Four-state, final netlist | no unknown control output | 9 of 9 verdicts | met |
| Record | within 2% of `runs/signoff.csv` | not recorded yet | open |

Open work: hold buffers at the input ports and the reset inputs by ECO on the routed database, the RTL-to-netlist register mismatch, and the record. The figures of earlier stages are in `runs/README.rst`.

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
