# Skiver-DCU

Skiver-DCU (`skiver_dcu`) is the time-of-flight depth conditioning unit of the depth-SLAM chip. It filters depth frames of up to 224x172 pixels, builds a five-level pyramid with push and pull hole filling, and sends every level to the tracker as 112-bit vertex and normal words. The block is flat, in ASAP7, with 19 SRAM macros, full scan in eight chains and March C- memory BIST, and has three modes (func, shift and mbist). The core clock `clk` runs at 943 ps (1.06 GHz) at the SS corner, the control clock `ctl_clk` at 5 ns, asynchronous to it, and the scan shift clock at 10 ns. The RTL is frozen at commit 307e6cd with one Newton step, and later releases change it by ECO patches.

![routed layout of release 1.2](runs/routed_eco2_small.png)

Routed layout of release 1.2 from its final GDS. Macros are grey, with outlines from their LEF files, and the wires of M3 to M7 green, orange, purple, red and blue.

The design is given in the [specification](doc/spec.rst) and the [interface specification](doc/interface.rst), with the [design review](doc/design_review.rst) and [integration notes](doc/integration.rst) beside them.

## Status

Releases 1.2 and 1.4 are signed off, and releases 1.0, 1.1 and 1.3 are not. We count a release as signed off when the sign-off command gives SIGNOFF PASS and the project's own scripts pass in the same run. Builds and release runs are recorded in [runs/releases.rst](runs/releases.rst).

Release 1.2 is the layout of release 1.1 with two ECOs, the second of which repairs the BIST entry and its constraints as release 1.4 does ([runs/eco2.rst](runs/eco2.rst)). Without it, `bist_en` raised in a frame's row flush corrupts every word of the next frame, and a `bist_en` pulse of one cycle in an output pass lets one word of the abandoned frame out. Releases 1.1 and 1.3 carry these faults, and their constraints time neither the registers behind the two clock gates in shift nor the budget of `bist_en`, so their rows of shift timing and BIST control below leave these out. Release 1.3 is withdrawn for the faults. Release 1.4 is the same design in the same outline with the repair, at a shorter period, and replaces it.

| Release | Level | Commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | `skiver_dcu` | 266d36b, layout of 63a15be | `make signoff`, release run | not signed off, `SIGNOFF FAIL` on `rtl` and `slack` |
| 1.1 | `skiver_dcu` | da1ba66, layout of 2863bdf | `make signoff`, release run | not signed off, `SIGNOFF PASS skiver_dcu: 29 passed`, but the clock check fails six SRAM lead verdicts at FF |
| 1.2 | `skiver_dcu_eco2` | 65bea57, layout of fac20ae | `make eco2-signoff` from a clean checkout, release run | signed off, `SIGNOFF PASS skiver_dcu_eco2: 30 passed` |
| 1.2, ECO 1 alone | `skiver_dcu_eco` | 1ffbeca | `make signoff` from a clean checkout, release run | replaced by ECO 2, `SIGNOFF PASS skiver_dcu_eco: 30 passed` |
| 1.3 | `skiver_dcu_compact` | ea4708a | `make signoff-compact` from a clean checkout, release run | withdrawn, carries the faults, `SIGNOFF PASS skiver_dcu_compact: 29 passed` |
| 1.4 | `skiver_dcu_fast` | a0f6314, record a7d7447 | `make signoff-fast` from a clean checkout, release run | signed off, `SIGNOFF PASS skiver_dcu_fast: 29 passed` |

## Targets

Slack is in ps at SS / TT / FF unless a corner is named, and a port row gives the worst port of its group. Power rests on the specification's macro estimates, and figures marked (est.) on the typical-only timing view of the SRAM macros. Which worst paths of 1.1 and 1.3 touch a macro pin was not recorded, so their slack rows carry no mark. Frame and MBIST counts come from the testbench on RTL, and the 1.4 frame times are derived in the specification (section Speed grade), not measured. The full table, with the report that each figure was read from, is in [runs/releases.rst](runs/releases.rst), the sources of the 1.2 column in [runs/eco2.rst](runs/eco2.rst) (Sign-off) and those of the 1.4 column in [runs/fast.rst](runs/fast.rst) (Release build).

| Target | Limit | 1.1 | 1.2 | 1.3, withdrawn | 1.4 |
|---|---|---|---|---|---|
| Run | | `make signoff`, 2863bdf | `make eco2-signoff`, fac20ae | `make signoff-compact`, ea4708a | `make signoff-fast`, a0f6314 |
| `clk` period | | 943 ps | 943 ps | 943 ps | 833 ps, 1.2 GHz |
| Setup, func and mbist (TNS 0) | 0 | +12.4 / +257.8 / +331.4 | +12.4 / +257.8 / +331.6 | +8.8 / +239.4 / +340.5 | +9.5 / +213.8 / +245.7 |
| Setup, shift, SS | 0 at 10 ns | +4,802.1 | +3,607.7 (est., `scan_en` to a macro's `ce_in`) | +4,811.2 | +3,725.6 (est., `scan_en` to a macro's `ce_in`) |
| Hold, every mode | 0 | +10.0 / +9.8 / +6.3 | +10.1 / +10.6 / +7.9 (est.) | +17.1 / +13.0 / +6.65 | +16.2 / +9.4 / +5.4 |
| Removal of `rst_n`, shift | 0 | +23.8 / +8.1 / +3.5 | +24.1 / +9.0 / +3.4 | +50.5 / +34.3 / +27.2 | +62.4 / +42.3 / +31.9 (worst, `ctl_rst_n`) |
| `pix_` inputs, setup SS / hold FF | 380 ps delay | +265.0 / +9.3 | +265.7 / +9.7 | +332.6 / +10.6 | +231.6 / +8.5 |
| `map_` outputs, setup SS / hold FF | 470 ps delay | +238.1 / +65.3 | +237.9 / +65.4 | +247.3 / +54.9 | +164.4 / +45.2 |
| BIST control, setup SS / hold FF | 425 ps delay | +303.9 / +15.0 | +265.3 / +14.8, `bist_en` +265.3 / +23.9 | +278.3 / +38.7 | +159.3 / +13.1, `bist_en` +185.8 / +24.2 |
| Register port, setup SS / hold FF | 2.25 ns delay | +2,589.0 / +8.0 | +2,589.0 / +8.1 | +2,551.9 / +8.1 | +2,554.3 / +8.2 |
| Scan pins, shift, setup SS / hold | 4 ns delay | +5,586.4 / +9.8 (TT) | +1,859.6 / +10.1 (SS) | +5,572.3 / +13.0 (FF) | +1,864.2 / +15.1 (FF) |
| Port skew, `clk` | 47.2 ps | 36.3 / 31.8 / 29.2 | 36.2 / 31.7 / 29.1 | 39.7 / 30.9 / 26.5 | 26.7 / 23.2 / 21.1 (bar 41.7) |
| Worst slew, SS | 320 ps | 286.7 ps | 286.8 ps | 285.8 ps | 303.8 ps |
| Clock slew at clock pins, TT | 60 ps | 24.5 ps | 24.5 ps | 28.7 ps | 32.1 ps |
| `clk` register spread, SS / FF | 100 ps | 58.2 / 51.0 | 58.4 / 50.8 | 61.7 / 40.4 | 93.8 / 63.6 |
| SRAM clock lead (est.), macros met at SS / FF | 40 ps SS, 25 ps FF | 19 / 17 | 19 / 19 | 19 / 19 | 19 / 19 |
| Hold buffers | < 3,000 | 1,962 | 2,010 | 1,841 | 2,478 |
| DRC violations, LVS | stock classes, clean | 0, passed | 0, passed | 0, passed | 0, passed |
| Static IR drop, VDD / VSS | 2% | 1.61% / 1.66% | 1.63% / 1.63% | 1.18% / 1.61% | 1.70% / 1.27% |
| Power at TT, workload | | 132.4 mW | 132.5 mW | 132.7 mW | 149.1 mW |
| Equivalence, RTL check on final netlist | equal | passed | passed | passed | passed |
| Gate-level bench | every run | 20 of 20 | 24 of 24 | 22 of 22 | 24 of 24 |
| Frame, first pixel to last word | 105,000 cycles | 93,578 | 93,578 | 93,578 | 78.0 us |
| Last pixel to last level-4 word | 14,000 cycles | 3,803 | 3,803 | 3,803 | 3,803 (3.2 us) |
| Last pixel to last word | 66,000 cycles | 55,051 | 55,051 | 55,051 | 45.9 us |
| MBIST, March C- on 19 macros | 25,000 cycles | 20,485 | 20,485 | 20,485 | 17.1 us |
| Scan flush, four-state | every chain, no unknown output | 19 of 19, 9 of 9 | 19 of 19, 9 of 9 | 19 of 19, 9 of 9 | 19 of 19, 9 of 9 |
| Scan chain lengths (flops) | within 10% | 1,498 to 1,499 | 1,498 to 1,499 | 1,498 to 1,499 | 1,498 to 1,499 |
| Floorplan and scan check | | 13 of 13 | 13 of 13 | 15 of 15 | 15 of 15 |
| Utilization | 54% at freeze | 55.5% | 55.5% | 69.6% | 69.2% |
| Die area (um^2) | 76,600 for 1.3 | 95,756 | 95,756 | 76,515 | 76,515 |
| Cells, SLVT | SLVT at most 25% | 82,712, 3.8% | 82,789, 3.8% | 83,235, 4.6% | 82,490, 1.3% |
| Routing, wire length (um) | no marker | 0, 508,232 | 0, 509,523 | 0, 527,576 | 0, 514,928 |
| Record, `runs/signoff.csv` | | 19 of 19 | 19 of 19 | 19 of 19 | 19 of 19 |

The remaining checks of the sign-off command that applied passed in each run.

## Speed grade

![routed layout of the speed grade](runs/fast_routed_small.png)

The speed grade, `skiver_dcu_fast`, is the design of release 1.2 with `clk` at 833 ps (1.2 GHz), in the outline, floorplan, pins and grid of release 1.3 (specification, section Speed grade). It is synthesized with ABC's delay script, which met the period at placement with 0.2% SLVT where the frozen script missed it by 107.5 ps. A frame takes 78.0 us from first pixel to last word (88.2 us at 943 ps), and March C- 17.1 us. The release build of commit a0f6314 passed every check of the sign-off command and every project script, the clock check with 159 of 159 verdicts, and `make views-fast` read back 48 of 48 views ([runs/fast.rst](runs/fast.rst)).

## Build and sign-off

Every level builds from a clean checkout. `make ci` is the test command that CI runs. It runs the model tests, the vector check, `signoff run --only lock,design,bench,coverage,mutants`, the bench of ECO 1, of ECO 2 and of the speed grade, and the repair's tests on ECO 1's RTL, where they must fail, and beside them the flow through global placement and scan stitching of the frozen design, the compact derivative and the speed grade. On each placed database it then runs the floorplan and scan check with its failing cases and `signoff run --early`, and the four-state run with its failing case.

| Release | Build and sign-off | Views | Release run |
|---|---|---|---|
| 1.1, 1.2 | `make signoff` | `make views` | `signoff run signoff/skiver_dcu_eco2.toml --release` (`skiver_dcu.toml` for 1.1) |
| 1.3 | `make signoff-compact` | `make views-compact` | `signoff run signoff/skiver_dcu_compact.toml --release` |
| 1.4 | `make signoff-fast` | `make views-fast` | `signoff run signoff/skiver_dcu_fast.toml --release` |

Each sign-off target builds its levels from the sources to GDS (into `build/flow`, `build/eco` and `build/eco2`, `build/compact` or `build/fast`, ECO 2 and the grade from the repaired copy of `make repair-src`), runs the sign-off command beside the project's floorplan and scan check, scan flush, four-state run and clock check on each final database, and fails if any of them fails. ECO 1's database alone is signed off by `make eco-signoff` and its views written by `make eco-views`, as `make signoff` and `make views` did at commit 1ffbeca. `NUM_CORES` and `SIGNOFF_CORES` set the threads, and `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. The views targets write GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at SS and FF and the SDC of each mode, read each back and check the pin order against `doc/pin_order.csv` (and `doc/pin_order_compact.csv` for 1.3). Single stages, the project's checks with their failing cases, the testbench and the pictures have targets of their own in the `Makefile` and `flow/*.mk`.

## Tools

- `signoff`, the installed sign-off command, which judges every check (only its SIGNOFF PASS counts as signed off)
- OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, and the ASAP7 platform
- KLayout, for the GDS and the pictures
- Verilator, and Icarus Verilog for the scan flush and four-state runs
- Python 3 with numpy, and pytest, which CI installs from PyPI

The repository holds `rtl/`, `tb/`, `models/`, `model/`, `tests/`, `constraints/`, `flow/`, `signoff/`, `runs/` and `doc/`.

## Open items

- Known weaknesses of the flows, none of which fails a check, are listed in [runs/releases.rst](runs/releases.rst) (Known weaknesses).
- Release 1.1 and the withdrawn release 1.3 carry the faults of the BIST entry and of their constraints (rows `bist_entry_rtl`, `shift_gated_registers` and `bist_en_budget` in `signoff/pending`).
- Release 1.2 is signed off on ECO 1's database of a clean rebuild of commit 1ffbeca. A `make signoff` from the sources rebuilds ECO 1 with other routed wires, and ECO 2 then adds 28 rather than 29 cells. That rebuild (commits 76405be and eb58e84) passed both sign-off runs and every script of ECO 2, but its ECO 2 database is not the released one ([runs/releases.rst](runs/releases.rst), Release 1.2 with ECO 2).
- Release 1.1 misses the SRAM clock lead of `l0_bank_0` and `l0_bank_1` at FF, 21.0 and 18.9 ps against 25 ps, after five tree attempts ([runs/clock_tree.rst](runs/clock_tree.rst)). Release 1.2 meets it with at least 26.4 ps ([runs/eco2.rst](runs/eco2.rst)).
- The removal of `rst_n` in shift at FF passes by 3.5 ps in release 1.1 and 3.4 ps in release 1.2.
- The record run's change list of ECO 1 is not kept. `make eco-cell-changes-check` compares the ECO's sorted cell changes with those of a clean rebuild of release 1.2 (`eco/cell_changes_release_1_2.txt`, 150 added, 92 removed), whose release 1.1 database equals the released one byte for byte.
