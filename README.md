# Skiver-DCU

Skiver-DCU is the time-of-flight depth conditioning unit of the depth-SLAM chip. It filters depth frames of up to 224x172 pixels, builds a five-level pyramid with push and pull hole filling, and sends every level to the tracker as 112-bit vertex and normal words on a fixed schedule. It is one flat block, `skiver_dcu`, in ASAP7 at 943 ps (1.06 GHz) at the SS corner, with 19 SRAM macros, full scan and March C- memory BIST.

![routed layout](runs/routed_eco_small.png)

Routed layout of release 1.2, ECO 1 on the layout of commit 2863bdf, drawn from its final GDS by `flow/layout_picture.py` (full size in `runs/routed_eco.png`, release 1.1 in `runs/routed.png` and `runs/routed_small.png`). The 19 macros are grey, the standard cells tan (fill and tap cells left out), and the signal wires of M3 to M7 green, orange, purple, red and blue. The supply straps are left out here and drawn faintly in the full picture. The macros are empty in the GDS, since the kit has no layout for them, so their outlines come from their LEF files. The placed picture is `runs/placed.png`.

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

The outline is derived in the specification (Floorplan, Size) and frozen: the floorplan stage takes it as given, and the floorplan check fails if the outline differs. Since commit 26da1c4 synthesis keeps every register of the RTL, which the RTL check needs, and since commit 2863bdf also the six registers behind bit 14 of the Newton estimate pipeline, which the fine step of synthesis tied to a constant before (74,686 cells and 48,831.7 um^2, `runs/rtl.rst`). The synthesis statistics of Yosys give that count, with the 19 SRAM macros counted as cells. The sign-off command counts the standard cells of the same `1_synth.v` only, 74,667 as `synth_cells`, and 69,886 as `logic_cells` once the 4,779 buffers and 2 tie cells are left out as well.

## Status

Releases 1.3 and 1.2 are **signed off**, and release 1.1 is not. Release 1.3 is the compact derivative, built from a clean checkout of commit ea4708a: `SIGNOFF PASS skiver_dcu_compact: 29 passed` in `make signoff-compact` and in the release run, with the die area goal met (76,515 um^2 against 76,600 um^2) and every project script passing on its final database (Release 1.3). A release is signed off when the sign-off command passes and the project's own scripts pass in the same run.

| Release | Final database | Sign-off command | Project's own scripts | `make signoff` |
|---|---|---|---|---|
| 1.3 | `build/compact/flow/6_final.odb`, the compact derivative | `SIGNOFF PASS skiver_dcu_compact: 29 passed` in `make signoff-compact`, `lock` 3 of 3, record 19 of 19; release run 29 passed | floorplan and scan check 15 of 15, scan flush 19 of 19, four-state 9 of 9, clock check 159 passed and 0 failed | `make signoff-compact`: every step passed |
| 1.2 | `build/eco/flow/7_final.odb`, ECO 1 on the database of release 1.1 | `SIGNOFF PASS skiver_dcu_eco: 29 passed` in `make signoff`, record 19 of 19; release run 30 passed, `lock` compared | floorplan and scan check 13 of 13, scan flush 19 of 19, four-state 9 of 9, clock check 159 passed and 0 failed | every step on this database passed |
| 1.1 | `build/flow/6_final.odb`, the layout of commit 2863bdf | `SIGNOFF PASS skiver_dcu: 28 passed` in `make signoff`, record 19 of 19; release run of 1.1 29 passed | floorplan and scan check 13 of 13, scan flush 19 of 19, four-state 9 of 9, clock check 153 passed and 6 failed | the clock check failed |

The flow files that these builds share with the compact derivative have changed since commit 1ffbeca. One `make signoff NUM_CORES=12 SIGNOFF_CORES=12` from a clean checkout of commit ea4708a with an empty build folder proved them (`runs/eco.rst`, Proof of the shared flow files): it rebuilt the release 1.1 database equal byte for byte to a rebuild of commit 1ffbeca run beside it (MD5 9bb936ac6336645e2a51df59c0292a3a), and gave `SIGNOFF PASS skiver_dcu: 29 passed` and `SIGNOFF PASS skiver_dcu_eco: 30 passed`, with `lock` compared, `record` 19 of 19 in both, `frozen` 7 of 7 and the ECO's allowed-change list written again unchanged by `make eco-except`. The project's scripts gave the same verdicts as in the table, and the run exited with status 2 from the release 1.1 clock check alone. The release 1.2 figures of that run differ from the table's in the ECO's route only: 439 nets rerouted, hold +4.8 ps at FF and the removal of `rst_n` in shift +3.4 ps at FF.

The table's rows come from one `make signoff NUM_CORES=12 SIGNOFF_CORES=12` from a clean checkout of commit 1ffbeca with an empty build folder, on a 15-core machine. In 218 minutes it built the frozen design from synthesis to GDS, then the ECO's stages at 10 threads (`ECO_CORES`, the count of the ECO's record run), and ran the sign-off command and the project's scripts on both final databases. It exited with status 2, since the clock check of the release 1.1 database failed its six SRAM lead verdicts (`l0_bank_0` and `l0_bank_1` at FF in each mode), which `signoff/pending` lists for that database. Every step on the release 1.2 database passed. The rebuilt release 1.1 database is equal byte for byte to that of the empty-build run of commit 2863bdf. The clone had no copy of the locked limits beside it, so `lock` was not applicable in the two runs of `make signoff`; the release run compared them (Release 1.2).

| Target | Limit | Release 1.1 | Release 1.2 | Release 1.3, compact | Status |
|---|---|---|---|---|---|
| Setup, func and mbist | 943 ps at SS, TT, FF | WNS +12.4 ps at SS, +257.8 ps at TT, +331.4 ps at FF, TNS 0 | WNS +12.4 ps at SS, +257.8 ps at TT, +330.6 ps at FF, TNS 0 | WNS +8.8 ps at SS, +239.4 ps at TT, +340.5 ps at FF, TNS 0 | met |
| Setup, shift | 10 ns | WNS +4,802.1 ps at SS | WNS +4,802.2 ps at SS | WNS +4,811.2 ps at SS | met |
| Hold, func and mbist | 0 | +10.0 ps at SS, +9.8 ps at TT, +6.3 ps at FF, TNS 0 | +10.2 ps at SS, +11.3 ps at TT, +4.8 ps at FF, TNS 0 | +17.1 ps at SS, +13.0 ps at TT, +6.65 ps at FF, TNS 0 | met |
| Hold, shift | 0 | +10.0 ps at SS, +9.8 ps at TT, +6.3 ps at FF | +10.2 ps at SS, +11.3 ps at TT, +4.8 ps at FF | +17.1 ps at SS, +13.0 ps at TT, +6.65 ps at FF | met |
| Removal, shift | 0 | +23.8 ps at SS, +8.1 ps at TT, +3.5 ps at FF (`rst_n` to `u_core_reset_sync`) | +24.1 ps at SS, +9.5 ps at TT, +4.3 ps at FF (`rst_n` to `u_core_reset_sync`) | +50.5 ps at SS, +34.3 ps at TT, +27.2 ps at FF (`rst_n` to `u_core_reset_sync`) | met |
| Port budget, `pix_` inputs, func and mbist | 380 ps input delay | setup +265.0 ps at SS (`pix_sof`), hold +9.3 ps at FF | setup +265.6 ps at SS (`pix_sof`), hold +10.5 ps at FF | setup +332.6 ps at SS (`pix_amp[4]`), hold +10.6 ps at FF | met |
| Port budget, `map_` outputs, func and mbist | 470 ps output delay | setup +238.1 ps at SS (`map_data[28]`), hold +65.3 ps at FF | setup +237.7 ps at SS (`map_data[28]`), hold +64.7 ps at FF | setup +247.3 ps at SS (`map_data[32]`), hold +54.9 ps at FF | met |
| Port budget, BIST control, func and mbist | 425 ps input and output delay | setup +303.9 ps at SS on `bist_start` and +348.1 ps on `bist_fail`, hold +15.0 ps at FF | setup +304.2 ps at SS on `bist_start` and +347.7 ps on `bist_fail`, hold +15.8 ps at FF | setup +278.3 ps at SS on `bist_start` and +314.0 ps on `bist_fail`, hold +38.7 ps at FF | met |
| Port budget, register port, func and mbist | 2.25 ns input and output delay (`ctl_clk`) | setup +2,596.4 ps at SS on the inputs and +2,589.0 ps on `reg_rdata`, hold +8.0 ps at FF | setup +2,596.4 ps at SS on the inputs and +2,589.0 ps on `reg_rdata`, hold +8.1 ps at FF | setup +2,592.2 ps at SS on the inputs and +2,551.9 ps on `reg_rdata`, hold +8.1 ps at FF | met |
| Port budget, scan pins, shift | 4 ns input and output delay | setup +5,586.4 ps at SS on `scan_in` and +5,647.2 ps on `scan_out`, hold +9.8 ps at TT | setup +5,586.4 ps at SS on `scan_in` and +5,646.6 ps on `scan_out`, hold +10.2 ps at SS | setup +5,572.3 ps at SS on `scan_in` and +5,624.1 ps on `scan_out`, hold +13.0 ps at FF | met |
| Port skew, port registers | 5% of the period (47.2 ps) from the mean | 36.3 ps at SS, 31.8 ps at TT, 29.2 ps at FF (`clk`, 0 of 160 over); `ctl_clk` 2.5 ps | 36.4 ps at SS, 31.9 ps at TT, 29.3 ps at FF (`clk`, 0 of 160 over), 2.5 ps on `ctl_clk` | 39.7 ps at SS, 30.9 ps at TT, 26.5 ps at FF (`clk`, 0 of 160 over), 2.5 ps on `ctl_clk` | met |
| Electrical | 320 ps slew, Liberty capacitance | 0 pins over, worst slew 286.7 ps at SS | 0 pins over, worst slew 286.7 ps at SS | 0 pins over, worst slew 285.8 ps at SS | met |
| Clock slew at the clock pins | 60 ps at TT | 24.5 ps | 24.5 ps | 28.7 ps | met |
| Clock spread, `clk` registers (clock check) | 100 ps, aim 60 ps, SS | 58.2 ps at SS, 51.0 ps at FF | 58.4 ps at SS, 51.0 ps at FF | 61.7 ps at SS, 40.4 ps at FF | met |
| SRAM clock lead (clock check) | 40 ps at SS, 25 ps at FF | 19 of 19 macros at SS (at least 43.8 ps), 17 of 19 at FF: `l0_bank_0` 21.0 ps, `l0_bank_1` 18.9 ps | 19 of 19 macros at SS and 19 of 19 at FF, `l0_bank_0` 49.2 ps at SS and 26.6 ps at FF, `l0_bank_1` 52.8 ps at SS and 28.7 ps at FF | 19 of 19 macros at SS and FF, at least 52.1 ps at SS (`l1_bank_2`) and 26.0 ps at FF (`l0_bank_0`) | met |
| Hold buffers | fewer than 3,000 | 1,525 at clock repair, 8 in shift, 153 at global routing, 276 in the ECO (1,962 in all) | 1,962 of release 1.1 and 33 in the ECO's first repair (1,995 in all) | 1,342 at clock repair, 20 in shift, 163 at global routing, 316 in the first repair (1,841 in all) | met |
| DRC | no class beyond a stock block's | 0 violations | 0 violations | 0 violations | met |
| LVS | clean | passed (metal traced to the cells' pins, macros as black boxes) | passed (metal traced to the cells' pins, macros as black boxes) | passed (metal traced to the cells' pins, macros as black boxes) | met |
| Static IR drop | 2% | 1.61% VDD, 1.66% VSS | 1.62% VDD, 1.63% VSS | 1.18% VDD, 1.61% VSS | met |
| Power | | 132.4 mW at TT over the workload, 96.3 mW of it macros (estimates) | 132.5 mW at TT over the workload, 96.3 mW of it macros (estimates) | 132.7 mW at TT over the workload, 96.3 mW of it macros (estimates) | measured |
| Equivalence | equal | passed | passed | passed | met |
| RTL against the final netlist | equal | passed, 2 of 37,127 compare points on the random runs (`runs/rtl.rst`) | passed, 2 of 37,127 compare points on the random runs | passed, 2 of 37,127 compare points on the random runs | met |
| Gate-level bench | every run, four starts | 20 of 20 | 22 of 22 | 22 of 22 | met |
| Frame, first pixel to last word | 105,000 cycles | 93,578 cycles (bench on RTL) | 93,578 cycles (bench on RTL) | 93,578 cycles (bench on RTL) | met |
| Last pixel to last level-4 word | 14,000 cycles | 3,803 cycles (bench on RTL) | 3,803 cycles (bench on RTL) | 3,803 cycles (bench on RTL) | met |
| Last pixel to last word | 66,000 cycles | 55,051 cycles (bench on RTL) | 55,051 cycles (bench on RTL) | 55,051 cycles (bench on RTL) | met |
| MBIST, March C- on all 19 macros | 25,000 cycles | 20,485 cycles from `bist_start` to `bist_done`, a fault in each macro flagged on its own bit (bench on RTL) | 20,485 cycles from `bist_start` to `bist_done`, a fault in each macro flagged on its own bit (bench on RTL) | 20,485 cycles from `bist_start` to `bist_done` (bench on RTL) | met |
| Coverage, mutants, crossings, structure, placement, grid, parasitics, corners, size, design, bench, goals, macros, routing, sdc, constrained, exceptions | | passed | passed | passed | met |
| Scan flush and capture, final netlist | every chain | 19 of 19 verdicts, 11,990 scan flops and 68 lockup latches (`make scan-flush` in the closing `make signoff`) | 19 of 19 verdicts, 11,990 scan flops and 68 lockup latches (`make eco-scan-flush` in the `make signoff` of release 1.2) | 19 of 19 verdicts, 11,990 scan flops (`make signoff-compact`) | met |
| Scan chain lengths | 8 chains within 10% of each other | 1,498 to 1,499 flops, 0.07% apart (same run) | 1,498 to 1,499 flops, 0.07% apart (same run) | 1,498 to 1,499 flops | met |
| Four-state, final netlist | no unknown control output | 9 of 9 verdicts | 9 of 9 verdicts | 9 of 9 verdicts | met |
| Floorplan and scan check, final database | | 13 of 13, outline frozen | 13 of 13, outline frozen | 15 of 15 with the derivative's targets | met |
| Utilization | 54% at freeze | 55.5% final | 55.5% final | 69.6% final (target 70%) | met |
| Die area | 76,600 um^2 for the derivative | 95,756 um^2 | 95,756 um^2 | 76,515 um^2 (315.576 x 242.460 um, 1.30:1) | met by the derivative |
| Cells, SLVT share | at most 25% SLVT | 82,712 cells, 3.8% SLVT | 82,770 cells, 3.8% SLVT | 83,235 cells, 3,849 SLVT (4.6%) | met |
| Routing | no marker | 0 violations, 508,232 um, 793,290 vias | 0 violations, 508,531 um, 793,907 vias | 0 violations, 527,576 um, 798,416 vias | met |
| ECO changes (frozen comparison) | the ECO's goals | not applicable | 150 cells added, 92 removed, 0 resized, 0 moved and 442 nets rerouted (at most 407, 118, 0, 0 and 4,200) | not applicable | met |
| Record | `runs/signoff.csv` | written by the record run, 19 of 19 in the rebuild | written by the record run of commit e718b94, 19 of 19 in the release build | written by the development run of 387921a with `--record` (commit e1a57d8), 19 of 19 in the release build and the release run | met |

The Release 1.3 column comes from the release build of the compact derivative, `make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12` from a clean checkout of commit ea4708a (Release 1.3): the verdicts, figures and timing tables of its sign-off run (`build/signoff/skiver_dcu_compact`), the clock check (`build/compact/clock_check`), the scan flush and four-state runs (`build/compact/dft`), the floorplan and scan check and the flow's logs (hold buffers, SLVT cells). Its port budget rows were read from the timing tables of the release run (`build/signoff/release_1_3/timing`), whose worst setup, hold and removal figures equal those of the build's sign-off run. Every figure that the development run of commit 387921a had read out is the same in the release build. The Status column is that of all three releases, but for the die area row, which only the derivative must meet.

The Release 1.1 column keeps the figures of the record run of the layout of commit 2863bdf (`build/signoff/skiver_dcu`) and of the project's own checks in its `make signoff` (the clock check in `build/clock_check`, the scan flush and four-state runs in `build/dft`, and the floorplan and scan check). The clean-checkout `make signoff` of commit 1ffbeca rebuilt that database equal byte for byte, ran these again and read the same figures, with `record` 19 of 19.

The Release 1.2 column and the Status column come from the release build of that `make signoff`. Its sign-off run on the ECO's final database (`signoff run signoff/skiver_dcu_eco.toml`, in `build/signoff/skiver_dcu_eco`) ended `SIGNOFF PASS skiver_dcu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults`, with `record` 19 of 19. The same `make signoff` checked that database (`build/eco/flow/7_final.odb`) with the project's own scripts: the clock check in `build/eco/clock_check` (159 passed, 0 failed), the scan flush in `build/eco/dft/scan_flush`, the four-state run in `build/eco/dft/four_state`, and the floorplan and scan check. The hold buffer row adds the 33 buffers of the ECO's first repair (`build/eco/flow/logs/7_1_repair.log`) to the count of release 1.1, since the repair after the ECO's route changed nothing. The ECO changes row gives the `goals` figures, which count the changes against the final database of release 1.1, with the goals' maximums in parentheses. The `frozen` check found no change of ports, pins, pin order, outline, placement or clock tree outside the ECO's list of allowed changes.

The record of release 1.2 in `runs/signoff.csv` was written by the record run of the working tree of commit e718b94 (`runs/eco.rst`). Its ECO added and removed the same cells as the release build, but its route differed slightly, since the cone stage lists the changed registers in the order in which the database returns them, and that order differed between the two runs (`runs/eco.rst`, Open and unchecked). Of the 117 figures of the two reports, those that differ are hold at FF (+5.7 ps in the record run, +4.8 ps in the release build), removal in shift at FF (+4.2 and +4.3 ps), nets rerouted (435 and 442), wire length (508,527 and 508,531 um), vias (793,867 and 793,907), the stock DRC markers that the command counts (81,663 and 81,618), and clock arrival, power and wire capacitance by less than 0.01 ps, 0.01 mW and 0.01 pF. The rows of port budgets, hold and removal were reread from the release build's timing tables. The port skew and clock rows keep the figures of the record run, whose reported port skew differs from the release build's by 0.01 ps.

The port budget rows give the worst slack of the paths from or to each group of ports in the timing tables of the record run of release 1.1, of the release build of release 1.2 and of the release run of release 1.3 (file `sta.tsv` of each mode and corner, in `build/signoff/skiver_dcu/timing`, `build/signoff/skiver_dcu_eco/timing` and `build/signoff/release_1_3/timing`). For release 1.3 they were read with the same grouping from the `slack` lines of those tables, a port being a start or end named by a `port` line; read the same way, the tables of the rebuilt release 1.1 database gave every figure of its column. Every input port drives a single register or gate, and the table lists the port as the worst start at that endpoint, so each input figure is the port's own path. The scan pins carry the same budget in func and mbist, where `scan_out` is held low, so their row shows the shift mode. The command's `sdc` check found each budget set in the constraints of all three modes in each of these runs. The frame and MBIST rows are the bench's `FIGURE` lines in each of these runs, which runs the testbench on RTL (tests `workload`, `mbist` and `mbist_b`, in `build/signoff/skiver_dcu/bench` and `build/signoff/skiver_dcu_eco/bench`). For release 1.2 that is the patched RTL, whose testbench has the `counters` test as an eleventh test, so its gate-level bench has 22 runs. The gate-level runs of both releases printed the same counts on the synthesized and the final netlist, from all four starts.

Still open:

- The ECO's cone stage lists the changed registers in the order in which the database returns them, which differed between the record run and the release build although the netlist was the same. The cells that the ECO adds and removes were the same, but its new nets were numbered in another order, so the two routes differ slightly (Status). Sorting the registers by name would make the stage repeatable. The released scripts keep it as it is.
- Release 1.1 keeps its SRAM clock lead of `l0_bank_0` and `l0_bank_1` at FF, 21.0 and 18.9 ps against 25 ps (`runs/clock_tree.rst`, five tree attempts). Release 1.2 meets it with at least 26.6 ps (`runs/eco.rst`).
- The frozen flow's own ECO route stops on a pin without access point in every run, and its finish stage then routes the ECO's nets again (`runs/route.rst`). The cause has been found (`runs/eco.rst`, Route and DRT-1231): a wire that runs along its pin across a gcell line, away from the pin's access point, meets a router box beyond that line in a repair pass. The route of ECO 1 drops such wires near the nets it routes and did not stop. The frozen flow keeps its stage as it is.
- The removal of `rst_n` in shift at FF passes by 4.3 ps in release 1.2 and 3.5 ps in release 1.1.
- The detailed router's first two passes visit the whole die, so the ECO's route takes about 30 minutes however few nets it routes.

The CI trial of commit f667a55 on a clean clone with an empty HOME passed in 29.1 minutes on 15 cores, beside the derivative's second repair route at 10 threads; it runs the derivative's flow through global placement, its floorplan check with its failing cases and `signoff run --early` beside those of the frozen design. Earlier trials of commits 5fbf897, e0cb3b5, 0d525b1 and d688189 took 14.0, 10.5, 10.3 and 16.9 minutes.

## Compact derivative (release 1.3)

![routed layout of the compact derivative](runs/compact_routed_small.png)

Routed layout of the compact derivative, drawn by `make compact-routed-picture` (full size in `runs/compact_routed.png`, colors as above). The picture was first drawn from the final GDS of the development run of commit 1ce7946; drawn again from the final GDS of the release 1.3 build, it came out equal byte for byte. The threshold flavor of cells, which differs between those two databases in 10 cells, does not show in it.

The compact derivative, `skiver_dcu_compact`, is the design of release 1.2 in a die of 315.576 x 242.460 um (76,515 um^2, against the goal of 76,600 um^2 and the 95,756 um^2 of release 1.2), at 1.30 to 1 (specification, Compact derivative). Its netlist is the ECO's resynthesized one, laid out afresh by the stages of the frozen flow under the derivative's own settings (`flow/compact/`), floorplan script, build folder (`build/compact`), sign-off configuration (`signoff/skiver_dcu_compact.toml`, with the locked limits of `signoff/skiver_dcu_compact.limits.toml`) and pin order file (`doc/pin_order_compact.csv`). It is released as 1.3 (Release 1.3).

The layout is built by `make signoff-compact`: the stages of the frozen flow up to detailed routing, extraction, the shift check and a repair on the routed database, whose changes the ECO's route stage routes, then a threshold repair that changes no wire, the final stage, the sign-off command and the project's scripts (`runs/compact.rst`). The threshold repair came after two routed repairs had each moved setup at SS on paths they had not touched: the first repair's route by 16 ps, to -12.0 ps in sign-off on the development run of commit 1ce7946, and a second repair's route by 20 ps, to -16.2 ps on another path. The stage swaps cells of the paths that miss 8 ps at SS from LVT to their SLVT twins of the same outline and pin shapes, so the routed wires and their extraction stay valid, and a second session rereads the result and fails unless setup and hold are met.

The development run of commit 387921a went on from the first repair's routed database of the clean-clone run of commit 1ce7946, whose route stage had the same inputs (`runs/compact.rst`, Threshold repair). `make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` swapped 10 cells (setup -12.0 to +8.8 ps at SS in the flow's extraction, hold unchanged at +6.6 ps), built the final database and ran the sign-off command and the project's scripts on it:

- `signoff run signoff/skiver_dcu_compact.toml -j 12 --record` ended `SIGNOFF PASS skiver_dcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and wrote the derivative's rows of `runs/signoff.csv` (commit e1a57d8). Setup was +8.8 ps at SS, hold +6.65 ps at FF, the removal of `rst_n` in shift +27.2 ps at FF (4.3 ps in release 1.2); `drc`, `lvs`, `routing`, `ir` (1.18% on VDD, 1.61% on VSS), `power` (132.66 mW), `clocks` (24 of 24), `electrical` (19 of 19) and `goals` passed.
- The floorplan and scan check with the derivative's targets passed 15 of 15, the scan flush 19 of 19, the four-state run 9 of 9 and the clock check 159 of 159, with every SRAM lead met (at least 52.1 ps at SS and 26.0 ps at FF) and the `clk` registers spread over 61.7 ps at SS.
- `make views-compact NUM_CORES=12` wrote and read back the views, 48 of 48 read-backs passed, and the pin order of the final database equals `doc/pin_order_compact.csv` and, along each edge, `doc/pin_order.csv`.

Still open for the derivative:

- The release build itself was stopped once, 13 minutes into its sign-off run, and resumed (Release 1.3). A second, uninterrupted `make signoff-compact` of the same flow (commit f1e0320) took 2 hours 30 minutes and rebuilt the same final database byte for byte (Release 1.3), so the build fits one session; it was not the release build.
- The threshold repair mends setup only on paths that still have LVT cells; a miss on a path of SLVT cells alone would stop its check session.
- The sequencer sits in a channel, not at the channel mouths of its row budget (`runs/compact.rst`).
- The shared flow files that releases 1.1 and 1.2 read are proven by the `make signoff` of commit ea4708a (Status; `runs/eco.rst`, Proof of the shared flow files). The record run's change list of the ECO is not kept, so its added lines were compared with that run's by count only (117 each); the removed and re-clocked cells were compared through `signoff/skiver_dcu_eco_except.toml`, which `make eco-except` wrote unchanged.

## Release 1.3

Release 1.3 is the compact derivative, `skiver_dcu_compact`: the design of release 1.2 in a die of 76,515 um^2 (Compact derivative). It is commit ea4708a (`ea4708a0c4a4e656f75dbf9970d0a200bd9c5109`), whose flow, constraints and sign-off configuration are those of the development run of commit 387921a with the record of commit e1a57d8; the commits after it change the README and run records only.

The build, from a clean checkout of commit ea4708a with an empty build folder and the locked limits beside the clone, on a 15-core machine: `make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12` built the ECO's netlist from the patched RTL and the derivative's layout from it to GDS (at 10 threads, `COMPACT_CORES`), beside the proof of the shared flow files (`make signoff` of the same commit) and a rebuild of commit 1ffbeca, taking turns with them in the detailed router (the derivative's route ran alone for 38 minutes and its repair route for 31). The threshold repair swapped 10 cells, and its check gave setup +8.8 ps and hold +6.6 ps in the flow's extraction with 3,849 SLVT cells of 83,235. The end of that session stopped the command 13 minutes into its sign-off run. In the next session the same command in the same clone kept every finished stage (their stamps are the MD5 of their inputs) and ran the sign-off run and the project's scripts again in full, in 22 minutes. It exited with status 0:

    SIGNOFF PASS skiver_dcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with `lock` 3 of 3 and `record` 19 of 19, and beside it the floorplan and scan check with the derivative's targets 15 of 15, the scan flush with its capture pulse 19 of 19, the four-state run 9 of 9 and the clock check 159 passed and 0 failed (every SRAM lead met, at least 52.1 ps at SS and 26.0 ps at FF; `clk` registers spread over 61.7 ps at SS).

`make views-compact NUM_CORES=12` then wrote and read back the views (48 of 48 read-backs passed, 6 minutes), and found the pin order of the final database equal to `doc/pin_order_compact.csv` (320 lines) and, along each edge, to `doc/pin_order.csv`. The release run was `signoff run signoff/skiver_dcu_compact.toml -j 12 --release --out build/signoff/release_1_3` on the same final database (22 minutes). It ended:

    SIGNOFF PASS skiver_dcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`lock` compared the locked limits (3 of 3) and `record` passed 19 of 19 figures against `runs/signoff.csv`: setup +8.8 ps at SS, hold +6.65 ps at FF, die 76,515 um^2 against the goal of 76,600 um^2, 132.66 mW. Release 1.3 is therefore **signed off** from a clean checkout. Its figures are the Release 1.3 column of the targets table (Status).

Since the release build was resumed once, `make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12` ran once more, uninterrupted and alone on the same machine, on a clean checkout of commit f1e0320 (the flow of ea4708a, with this README's records) with an empty build folder. It took 2 hours 30 minutes of wall time (`/usr/bin/time`, peak 26.5 GB in the detailed router), exited with status 0 with the same verdicts (`SIGNOFF PASS skiver_dcu_compact: 29 passed`, floorplan and scan check 15 of 15, scan flush 19 of 19, four-state 9 of 9, clock check 159 of 159), and its `1_synth.v`, `5_2_route.odb` and `6_final.odb` are equal byte for byte to those of the release build (MD5 of `6_final.odb` 339d608f596e67b2467f4adb305eaca1).

## Release 1.2

Release 1.2 is ECO 1 on the database of release 1.1: saturating drop and truncation counters and the SRAM clock lead of the first two level-0 banks (`runs/eco.rst`, specification section Release 1.2). It is commit 1ffbeca (`1ffbecae2bbdee64297bd55b73d9f9f9a3baa327`), whose flow, constraints and sign-off configurations are those of commit e718b94 with the ECO's stages held at 10 threads, and its record is that of commit 935af8a.

The run, from a clean checkout of commit 1ffbeca with an empty build folder: `make signoff NUM_CORES=12 SIGNOFF_CORES=12` built both databases from the sources and ran both configurations and the project's own scripts on them (218 minutes, exit status 2 from the clock check of release 1.1, Status). `make views` then wrote and read back the views of both databases (48 of 48 read-backs on each, 10 minutes) and found the ECO's pin order equal to `doc/pin_order.csv`. The release run was `signoff run signoff/skiver_dcu_eco.toml -j 14 --release --out build/signoff/release_1_2` on the ECO's final database (51 minutes). It ended:

    SIGNOFF PASS skiver_dcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

`lock` compared the locked limits and passed, and `record` passed 19 of 19 figures against `runs/signoff.csv`. Release 1.2 is therefore **signed off** from a clean checkout. Nothing was resumed: each of the three commands ran once, in that order.

The commits after 1ffbeca extend the ECO's `counters` test with `rst_n` and `ctl_rst_n` on saturated counters and with a clear of each counter below 0xFFFF at the edge of an event. That test passed on the patched RTL and on both netlists of the ECO (`bench`, `gatesim`, `coverage` and `mutants`, `runs/eco.rst`, Tests), and the release run above ran the test as it stood in commit 1ffbeca.

## Release 1.1

Tag `v1.1` marks commit da1ba66 (`da1ba66e7a0916687696c5799b90bf23a1d07334`), the release commit. The commits after 2863bdf change records, integration notes, pictures and the pending list only. Its flow, constraints and sign-off configuration are those of the closing run of commit 2863bdf: the layout built from an empty build folder in a clean working tree, with the pending list of commit 63a76a2 and the record of commit 71ab287. Release 1.1 is **not signed off**, since the project's clock check fails on its database (below). After `make signoff` and `make views` (48 of 48 read-backs passed on its final database), the release run was `signoff run signoff/skiver_dcu.toml -j 14 --release --out build/signoff/release` on that database. It ended:

    SIGNOFF PASS skiver_dcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`record` passed 19 of 19 figures against `runs/signoff.csv`, and the release run read the figures of the record run (worst setup +12.4 ps, worst hold or removal +3.5 ps, 132.4 mW). The closing `make signoff` of commit 2863bdf exited with status 2: its sign-off step stopped at once on `--record` with `--release`, which the command refuses in one run, and the project's clock check failed its six SRAM lead verdicts (`l0_bank_0` at 21.0 ps and `l0_bank_1` at 18.9 ps at FF, against 25 ps, in each mode). The floorplan and scan check (13 of 13), the scan flush (19 of 19) and the four-state run (9 of 9) passed.

## Release 1.0

Tag `v1.0` marks commit 266d36b (`266d36b8ebdf087b8eb2a436d4bcd35d7c6ffc27`), the commit that added this section. Its flow, constraints and sign-off configuration are those of the full run of commit 63a15be (`runs/signoff.rst`): the layout of commit 63a15be, built in this working tree from an empty build folder on a new machine, and the pending list of commit 58d953d. After `make signoff` and `make views` (48 of 48 read-backs passed), the release run was `signoff run signoff/skiver_dcu.toml -j 9 --release --out build/signoff/release` on that final database. It ended:

    SIGNOFF FAIL skiver_dcu (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so `rtl` fails on the 14 registers behind bit 14 of the Newton estimate pipeline and `slack` on the removal of `rst_n` in shift at FF (-4.9 ps), both listed in `signoff/pending`. `clocks` passed, the port skew included, and `record` passed all 19 figures against `runs/signoff.csv`. Release 1.0 is therefore handed over from this routed database as a block that is **not signed off**. The project's own clock check keeps one more open item, the SRAM clock lead of `l0_bank_0` at FF (23.6 ps against 25 ps).

## Tools

The project needs the installed tools of its machine: `signoff` (the project's sign-off command, which judges every check; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform, KLayout (for the GDS and the pictures), Verilator, Icarus Verilog (scan flush and four-state runs) and Python 3 with numpy. CI installs pytest from PyPI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, vector check and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and the flow through global placement and scan stitching of the frozen design and of the compact derivative, then for each the floorplan and scan check with its failing cases and `signoff run --early` on the placed database, and the four-state run with its failing case, side by side |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make clock-tree`, `make global-route`, `make route`, `make layout` | flow stages into `build/flow`, each redone only when the content of its inputs changes; `make layout` ends with `6_final.odb` and `6_final.gds` |
| `make signoff` | the full sign-off of both layouts: the frozen design from the sources, then `signoff run signoff/skiver_dcu.toml` beside the floorplan and scan check on its final database, the scan flush with its capture pulse, the four-state run and the clock check, and beside these the ECO, then `signoff run signoff/skiver_dcu_eco.toml` and the same checks on the ECO's final database (`build/eco`); fails if any of them fails. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make clock-check` | insertion delay and spread of every tree and the SRAM clock lead, in every mode at SS and FF, against the specification (Clock tree); `make clock-check-cases` shows it failing on its bad inputs |
| `make scan-flush`, `make four-state` | the scan shift and capture simulation through all eight chains and the four-state run, on the netlist of `NETLIST_ODB` (the final database by default); `make scan-flush-cases` and `make four-state-cases` show each failing on its bad inputs |
| `make views` | the hand-off views of the final database into `build/views` and of the ECO's final database into `build/eco/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at SS and FF, SDC of each mode), each read back once, then the ECO's pin order check; `make views-cases` shows the read-back failing on spoiled views |
| `make pin-order` | writes `doc/pin_order.csv` from the final database |
| `make eco` | ECO 1 of release 1.2 from the frozen design's final database into `build/eco/flow`: the patched RTL and testbench (`eco/`) in `build/eco/src`, their synthesis, the fan-in cone of the changed registers, the SRAM clock lead, repair, route, fill and GDS; each stage is redone only when the content of its inputs changes |
| `make eco-bench`, `make eco-counters-frozen-rtl` | the ECO's testbench on its patched RTL, and its counters test on the frozen RTL, where it must fail |
| `make eco-except` | writes `signoff/skiver_dcu_eco_except.toml`, the changes that the ECO's frozen comparison allows, from the ECO's netlist stage |
| `make eco-pin-order-check`, `make eco-pin-order-cases` | the ECO database's pin order against `doc/pin_order.csv`, and the check failing on a spoiled copy |
| `make compact`, `make signoff-compact` | the compact derivative (`skiver_dcu_compact`) from the ECO's netlist to GDS into `build/compact/flow`, with the stages of the frozen design read under `LAYOUT_VARIANT=compact` (`flow/compact/`), at 10 threads (`COMPACT_CORES`); `make signoff-compact` then runs `signoff run signoff/skiver_dcu_compact.toml` beside the floorplan and scan check with the derivative's targets, the scan flush, the four-state run and the clock check on its final database, and fails if any of them fails. Single stages: `make compact-place`, `make compact-clock-tree`, `make compact-global-route`, `make compact-route` |
| `make compact-floorplan-check`, `make compact-floorplan-check-cases`, `make compact-early` | the derivative's floorplan and scan check on its placed database and the check failing on its bad inputs, and `signoff run --early` on that database |
| `make compact-ir-estimate` | the static drop of a stage of the derivative before routing (`IR_STAGE`, default `4_4_shift_hold`), with the instance powers of the ECO's sign-off run (`IR_POWER`) |
| `make views-compact`, `make pin-order-compact`, `make compact-pin-order-check`, `make compact-pin-order-cases` | the derivative's views into `build/compact/views`, read back, then its pin order against `doc/pin_order_compact.csv` line for line and against `doc/pin_order.csv` edge by edge; `make pin-order-compact` writes `doc/pin_order_compact.csv` from its final database |
| `make compact-unit-picture`, `make compact-routed-picture` | `runs/compact_placed_units.png` and `runs/compact_routed.png` with `runs/compact_routed_small.png` |
| `make picture`, `make routed-picture`, `make unit-picture` | `runs/placed.png`, `runs/routed.png` with `runs/routed_small.png` (from `ROUTED_GDS`, the final GDS by default) and `runs/placed_units.png` (cells colored by unit) |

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
