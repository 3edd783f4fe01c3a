# Skiver-DCU

Skiver-DCU is the time-of-flight depth conditioning unit of the depth-SLAM chip. It filters depth frames of up to 224x172 pixels, builds a five-level pyramid with push and pull hole filling, and sends every level to the tracker as 112-bit vertex and normal words on a fixed schedule. It is one flat block, `skiver_dcu`, in ASAP7 at 943 ps (1.06 GHz) at the SS corner, with 19 SRAM macros, full scan and March C- memory BIST.

![placed layout](runs/placed.png)

Placed layout after global placement and scan stitching (CI run of 9701f1a): macros grey, logic blue, flip-flops orange.

The design is specified in `doc/spec.rst` (function, arithmetic, memories, schedule, clocks and floorplan) and `doc/interface.rst` (ports and registers). `doc/design_review.rst` holds the review table.

## Status

The RTL, testbench, constraints and the flow through detailed placement are in place. Clock tree, routing, GDS and the full sign-off run are not written yet, so the block is **not signed off**. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 943 ps at SS | placed WNS -8.8 ps, TNS -11.2 ps (setup, func) | runs/placement.rst, commit 1bb07aa |
| Frame, first pixel to last word | 105,000 cycles | 93,578 | bench `test=workload`, commit 9701f1a |
| Last pixel to last level-4 word | 14,000 cycles | 3,803 | bench `test=workload` |
| Last pixel to last word | 66,000 cycles | 55,051 | bench `test=workload` |
| MBIST, `bist_start` to `bist_done` | 25,000 cycles | 20,485 | bench `test=mbist` |
| Synthesized cells | 96,000 (1.5 x 64,000) | 71,564 (`NEWTON_STEPS` = 1) | runs/synthesis.rst |
| Utilization | 54% at floorplan | 54.3% after global placement | `make floorplan-check`, CI run of 9701f1a |
| Outline, core | about 1.3:1 | 347.49 x 267.30 um (1.300:1), die 351.81 x 271.62 um | the same |
| SLVT share | at most 25% | 2.2% after repair | runs/placement.rst |
| Scan chains | 8, within 10% | 1,407 to 1,408 flops, lockup latch at the `ctl_clk` segment | CI run of 9701f1a |
| Mutants | 26 of 30, 14 of 20 | passed, 4 survivors | runs/mutants.rst, CI run of 9701f1a |
| Setup and hold in every mode, IR drop, DRC, LVS | sign-off | not run | flow ends at placement |

## Tools

The project needs the installed tools of its machine: `signoff` (the project's sign-off command, which judges every check; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform, Verilator and Python 3 with numpy. CI installs pytest from PyPI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, vector check, `signoff run --only lock,design,bench,mutants`, synthesis and the flow through global placement and scan stitching, the floorplan and scan check with its failing cases, and `signoff run --early` on the placed database |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages into `build/flow`, each redone only when the content of its inputs changes |
| `make signoff` | the full sign-off; fails at present, because the flow ends at placement |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (`dcu_tb`) and the memory fault package |
| `models/` | simulation models of the five SRAM masters |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests, generated vectors (`tests/cases`) and the floorplan check's failing cases |
| `constraints/` | SDC for the func, shift and mbist modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface and design review |
