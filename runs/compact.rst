Compact derivative
==================

The compact derivative lays out the netlist of release 1.2 (the ECO's patched RTL, synthesized with the frozen settings) in a die of 315.576 x 242.460 um (76,515 um^2), against 352.188 x 271.890 um for releases 1.1 and 1.2. The outline is derived in the specification (Compact derivative). Every layout stage below ran at 10 threads (``COMPACT_CORES``) with ``LAYOUT_VARIANT=compact``, on a 15-core machine, and the figures are the flow's own timer at SS with placement or global-route parasitics unless a sign-off run is named.

Floorplan and first placement
-----------------------------

Commit a7c5016. The floorplan stage reported::

   cell area 10601.3 um2, macro area 39507.8 um2
   core 311.256 x 238.140 um, die 315.576 x 242.460 um, utilization 67.6% before taps
   east strip: prev_row, channel 23.216 um from the row

The tall row starts at the core's west edge with 12 um channels and is 271.3 um wide, so ``prev_row`` stands in the north-east corner with a channel of 23.2 um (21.2 um of rows) on its pin edge. The timing-driven repair of placement started from -204.8 ps at ``u_l1_bank_2_collar.mem_wdata[15]`` (868 endpoints, -142.5 ps and 694 in release 1.1) and ended at -0.3 ps, with 2.4% SLVT and 69% utilization. The floorplan and scan check passed 15 of 15, with the derivative's own targets (outline, 70% utilization within 3 points, 12 um channels, the east strip and the pin order along each edge).

The placed picture (``runs/compact_placed_units.png``, ``make compact-unit-picture`` on ``3_4_place.odb`` of commit 5fbf897, where the placement was the same as in a7c5016) shows each unit against its row budget. The areas are placed cell areas in um^2 by the region of each cell's center, with the regions of the specification (west band to x = 82 um, middle band to 186 um, east band, the strip east of the tall row, and the channels):

===============================  ======  ======  ======  ======  ========  ======================
Units                            west    middle  east    strip   channels  of their budget region
===============================  ======  ======  ======  ======  ========  ======================
pixel input, filter              597     10      0       0       93        85%
sequencer                        0       9       0       0       505       98% in channels
push, pull, registers, MBIST     55      1,556   200     0       199       77%
back-projection, normal, output  0       13      2,829   2,134   639       88%
collars                          161     266     169     135     683       58% in channels
buffers                          24      103     284     248     215
all cells in the region          837     1,959   3,483   2,517   2,334
rows of the region               4,860   4,140   8,160   5,070   8,280
===============================  ======  ======  ======  ======  ========  ======================

The collars' share counts the 135 um^2 in the strip, which is the ``prev_row`` channel. The east end (band east of x = 186 um and the strip) holds 6,000 um^2 of cells on 13,230 um^2 of rows, 45%, or 76% of its rows at a density of 0.60. The sequencer did not stay at the channel mouths. Its cells sit in the channel between ``l0_bank[2]`` and ``l0_bank[3]``, up to the middle of the row (centroid at 136 um), where its address and select registers are closest to the collars that they feed. That is a miss against the budget, and its paths met at placement. The normal unit spills 432 um^2 into the channels, most of it into the channel between ``l1_bank[1]`` and ``l1_bank[2]``, where the collars of those two banks sit too.

The placed picture also showed the normal unit (4,889 um^2 of cells) filling the band east of the ray tables, the east strip, and the channel between ``l1_bank[1]`` and ``l1_bank[2]``, where the collars of those two banks sit too. The collar path above was the worst one before repair and met after it, so the density of the frozen flow was kept.

Clock tree
----------

The first tree met the register spread (50.0 ps at SS with placement parasitics, ``make compact-clock-check`` on ``4_4_shift_hold.odb``), and 18 of 19 macros met their clock lead. ``prev_row``, whose clock pin is the farthest from the ``clk`` pin, did not::

   FAIL sram_lead u_prev_row.u_macro func SS: 35.0 ps (clock pin 332.0 ps, 131 collar registers 366.9 to 400.7 ps), 40.0 to 200.0 ps
   FAIL sram_lead u_prev_row.u_macro func FF: 14.5 ps (clock pin 225.3 ps, 131 collar registers 239.8 to 269.3 ps), 25.0 to 200.0 ps

Its SRAM branch arrived at 353.5 ps against a target of 282.9 ps at SS, behind three repeaters from the root. The next closest were ``l1_bank[2]`` at 31.5 ps and ``l1_bank[1]`` at 34.8 ps at FF. We took the collar-side delay of release 1.2 into the flow as a stage of its own, ``4_2_collar`` (``flow/compact/collar_delay.tcl``), between the scan order and the clock repair. At FF it moves every collar register that launches into a macro less than 33 ps (25 ps and 8 ps for the placement estimate) after that macro's clock to a clock buffer of its own on its leaf, a second one in series where the weakest alone is too early. The first version had one buffer only and stopped::

   Error: collar_delay.tcl, 108 collar: the registers of clkbuf_leaf_261_clk_regs reach only 250.4 ps with the weakest buffer, 258.3 ps required

With up to three in series it moved 14 registers of ``prev_row`` and ``l1_bank[2]`` to 8 buffers, and the clock check on ``4_4_shift_hold.odb`` then passed every SRAM lead (at least 62.6 ps at SS and 33.6 ps at FF), with a register spread of 65.9 ps at SS. The only failures left were the parasitics verdicts of an unrouted database.

Static IR drop before routing
-----------------------------

Sign-off's power and drop need a routed database (``error run: extraction found no routed net`` on ``3_4_place.odb``). The drop of a placed stage is therefore estimated by ``make compact-ir-estimate`` (``flow/compact/ir_estimate.tcl``): each cell takes its own power from the sign-off run of release 1.2 where that run has a cell of the same name and master, else the mean power of its master, the macros take their Liberty power and the specification's estimate, the layers the kit's resistances, and each rail is fed over its M9 pins, as sign-off does. On the final database of release 1.2 it gave exactly the sign-off figures, 1.62% on VDD and 1.63% on VSS.

=======================================  ==========  ==========  ===============================
Database, grid                           VDD         VSS         worst node
=======================================  ==========  ==========  ===============================
release 1.2 final, 21.6 um (sign-off)    1.62%       1.63%
derivative, placed, 21.6 um              1.71%       1.70%       before the tree (119.0 mW)
derivative, tree built, 21.6 um          2.36%       2.51%       ``clkbuf_0_clk_regs``
derivative, tree built, 16.2 um          2.25%       2.37%       ``clkbuf_0_clk_regs``
derivative, tree built, 10.8 um          2.18%       2.30%       ``clkbuf_0_clk_regs``
same, away from the clock root, 21.6 um  1.75%       1.73%       ``u_line_buf_0``
same, away from the clock root, 10.8 um  1.43%       1.23%
tree built, 10.8 um, taps offset         1.13%       1.13%       (131.2 mW)
=======================================  ==========  ==========  ===============================

The worst nodes were a cluster in the channel between ``l0_bank[4]`` and ``l0_bank[5]``: the root buffer, the buffer below it, and the taps of the 19 SRAM branches, which the tree stage puts beside the root buffer's output and the legalizer packs onto a few rows there. The drop there is in the M1 and M2 rails, so the upper straps helped little (2.36% to 2.18%). We made two changes. The SRAM taps now stand 20 um along the way to their macros (``sram_tap_offset``, zero for releases 1.1 and 1.2), and M7, M8 and M9 have a pitch of 10.8 um instead of 21.6 um, which gives 1.43% and 1.23% away from the root. On the tree stage of commit 5fbf897, with both changes, the estimate was 1.13% on each rail (``make compact-ir-estimate``, 131.2 mW).

Clock tree with both changes
----------------------------

In the run of commit 5fbf897 the collar stage moved 13 registers on 9 leaves to 14 buffers::

   collar: u_l1_bank_2.u_macro clock 204.9 ps at FF, 3 collar registers before 237.9 ps
   collar: u_prev_row.u_macro clock 226.4 ps at FF, 10 collar registers before 259.4 ps
   collar: 14 clock buffers added

Clock repair ended at -1.8 ps setup and +2.6 ps hold, and the shift stage at +5.0 ps hold. ``make compact-clock-check`` on ``4_4_shift_hold.odb`` passed every SRAM lead, the closest ``l1_bank[2]`` at 64.0 ps at SS and 33.1 ps at FF, and the ``clk`` registers spread over 66.9 ps at SS and 45.7 ps at FF. Its six failures are the parasitics verdicts, since the database has no wires yet.

Global and detailed route
-------------------------

Commit 5fbf897. Global routing ended with no overflow after three extra iterations, on 12.9% of the resources (8.8% in release 1.1), with M2 at 24.5% and M3 at 25.2%, and 658,839 um of wire. Its repair inserted 163 hold buffers and left setup at -7.7 ps (TNS -21.3 ps) and hold at +3.6 ps in the flow's timer. The detailed route took 48 minutes (30 in release 1.1) and 24.8 GB, and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

The first pass left 12,049 violations (20,110 in release 1.1), and the optimization passes took them to 0.

Before the repair on the routed database, ``signoff run signoff/skiver_dcu_compact.toml --only slack,clocks,electrical,parasitics,routing,power,ir -D layout=5_2_route -j 4`` read the routed database (``build/signoff/compact_route``). ``electrical``, ``parasitics``, ``routing``, ``power``, ``ir`` and ``clocks`` passed, the last 24 of 24 items with every SRAM lead and the port skew. ``slack`` failed on the misses that the repair stage exists for::

   fail setup/func/SS: -0.020845 ns (at least 0), u_pull.level_delay[4][0]$_DFF_P_/QN to u_pull.d1_weight[1]$_DFF_P_/D; 10 of 25210 endpoints miss, by 0.04653 ns in all
   fail hold/func/FF: -0.007767 ns (at least 0), u_l0_bank_0_collar.mem_wdata[14]$_DFF_P_/QN to u_l0_bank_0.u_macro/wd_in[14]; 34 of 25204 endpoints miss, by 0.1156 ns in all
   fail removal/shift/FF: -0.000509 ns (at least 0), rst_n to u_core_reset_sync.u_stage_2/SETN; 1 of 4 endpoints miss, by 0.000509 ns in all

The static drop was 1.32% on VDD and 1.61% on VSS (11.2 mV) at 132.6 mW, against 1.13% on each rail in the estimate before routing, so the estimate read VSS 0.5 points low on this database. Wire length was 527,678 um with 797,329 vias (508,531 um and 793,907 in release 1.2).

The shift check found the removal of ``rst_n`` at ``u_core_reset_sync.u_stage_2/SETN`` at +3.1 ps in the flow's extraction, below its target of 24 ps, where release 1.2's check of 8 ps had never listed it. The repair put delay buffers in front of the three reset synchronizer nets::

   shift: 3 buffers in front of u_core_reset_sync.u_stage_2/SETN (net net20256, worst 3.1 ps)
   shift: 2 buffers in front of u_ctl_reset_sync.u_stage_1/RESETN, u_ctl_reset_sync.u_stage_2/SETN (net net22763, worst 13.9 ps)
   shift: 2 buffers in front of u_core_reset_sync.u_stage_1/RESETN (net net22766, worst 15.0 ps)

The wider target also listed 6,820 shift-mode endpoints, nearly all of them scan inputs and collar registers that the functional mode times for hold, which the repair leaves to its own hold repair. It wrote 1,633 changes (329 cells new, resized or moved), and the route of those changes stopped on a pin without access point, as the frozen flow's does in every run::

   ECO: route stopped at u_push.upper_word\[27\]$_DFFE_PP_/SE, the wire of net20513 dropped, the finish stage routes it

The finish stage (``flow/eco_finish.tcl``) then routed the whole design again, from 5,171 violations after its first pass to 349 after the first optimization pass, and stopped 58 minutes in, in its second optimization pass, on another pin without access point::

   [ERROR DRT-1231] Pin u_push.m1_sum85\[3\]$_DFF_P_/D does not have access point
   Error: eco_finish.tcl, 27 DRT-1231

So the derivative has no final database yet. The frozen flow's finish stage has no second attempt. The route of ECO 1 (``flow/eco1_route.tcl``) avoids this stop by dropping the wires that run along a pin across a gcell line near the nets it routes (``runs/eco.rst``, Route and DRT-1231), and the derivative's repair route is to take that stage instead.

Removal of rst_n in shift
-------------------------

Release 1.2 met the removal of ``rst_n`` at ``u_core_reset_sync`` in shift at FF by 4.3 ps. The shift check after the route lists an endpoint for delay only below 8 ps in the flow's own extraction, which reads that removal up to 8 ps above sign-off's fast corner, so the endpoint was never listed and never delayed. The derivative's check lists every shift-mode endpoint below 24 ps (``shift_check_gap`` of 16 ps), and the repair brings each one that the functional mode does not time to 24 ps in the flow's extraction (``shift_extraction_gap`` of 16 ps), which should leave about 16 ps at sign-off. Both settings are zero and 8 ps for releases 1.1 and 1.2 as before. On the derivative's route it found that removal at +3.1 ps and delayed it (Global and detailed route).

ECO comparison by register name
-------------------------------

The ECO's frozen comparison allowed any change in the collars of ``l0_bank[0]`` and ``l0_bank[1]``. The ECO's netlist stage now records each register that it moves to a new clock buffer (``reclocked`` lines of ``7_1_changes.txt``), and ``make eco-except`` lists those names, sorted, as the comparison prints them. The list was taken from the final database of the release 1.2 build (51 registers, 18 of ``l0_bank[0]`` and 33 of ``l0_bank[1]``), and two ``frozen``-only runs of the ECO's configuration on that database judged it::

   without the collar entries:  fail clock_tree: 51 changes: u_l0_bank_0_collar.mem_wdata[10]$_DFF_P_ (was on clkbuf_leaf_183_clk_regs.Y, is on eco1_clkbuf_clkbuf_leaf_183_clk_regs.Y), ...
   with the 51 names:           PASS  frozen       7 of 7 items passed, 244 s
                                note: clock_tree: frozen.except allows 63 changes

The names are those of the database, without its escapes. The netlist stage of a new ``make signoff`` writes them again, and ``make eco-except`` must then give the committed file unchanged.

Repair route by the ECO's route stage
-------------------------------------

Commit 1ce7946 routes the repair's changes with the ECO's route stage (``flow/eco1_route.tcl``) instead of the frozen flow's route and finish stages. Before the detailed router it drops the wire of every net that runs along one of its pins across a gcell line, away from the pin's access points, within 12 um of the nets to route (``runs/eco.rst``, Route and DRT-1231). Should the router still stop on a pin without access point, the stage writes its database with that pin's net unrouted and a new session routes it, up to three sessions in all. The stage reads its report folder from the derivative's settings through a hook at the end of ``flow/eco1_settings.tcl``, which changes nothing for release 1.2.

The run was ``make compact-global-route`` and then ``make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12`` on a clean clone of commit 1ce7946 with an empty build folder, on a 15-core machine, beside the ``make signoff`` of the same commit in another clone. The two builds took turns in the detailed router, since one route takes up to 27 GB of the 47 GB: a route session that started while the other build's was running waited stopped until it ended, which changes no result at a fixed thread count. The elapsed times below leave the waits out.

Every stage up to the repair gave the figures of the run of commit 5fbf897: placed WNS -0.32 ps at 69% utilization, 14 collar clock buffers, global routing without overflow at -7.7 ps setup and +3.6 ps hold with 163 hold buffers, and a clean detailed route (61 minutes and 25.0 GB on this machine, 20,844 violations after the first pass against 12,049 in the earlier run, then 1,746, 1,000, 13, 4, 4 and 0). The route's result gave the same repair: the shift check and the repair wrote 1,633 changes again: the 7 delay buffers of the reset synchronizers and 316 hold buffers, with setup at +3.7 ps and hold at +8.0 ps in the flow's estimate after the repair (-20.8 ps and -7.8 ps before it), and 4.6% SLVT cells.

The route stage applied the changes, which rewired 836 nets and left 1,157 nets without wires, dropped 229 more wires along pins across gcell lines, and routed in one session without a stop (57 minutes, 26.9 GB)::

   ECO: 1633 changes from build/compact/flow/5_3_eco_changes.tcl, 836 nets rewired
   ECO: 1157 nets without wires before detailed routing
   ECO: 229 wires along a pin across a gcell line within 12.0 um of the nets to route dropped
   [INFO DRT-0199]   Number of violations = 2416.
   [INFO DRT-0199]   Number of violations = 292.
   [INFO DRT-0199]   Number of violations = 154.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of the development run
-------------------------------

``make signoff-compact`` then built the final database (fill, GDS) and ran ``signoff run signoff/skiver_dcu_compact.toml -j 12`` beside the project's scripts on it (``build/signoff/skiver_dcu_compact`` of that clone). The project's scripts all passed: the floorplan and scan check with the derivative's targets 15 of 15 (utilization 69.6%, core 311.256 x 238.140 um, east strip channel 23.22 um), the scan flush 19 of 19 (8 chains of 1,498 to 1,499 flops), the four-state run 9 of 9, and the clock check 159 of 159, with every SRAM lead met, the closest ``l1_bank[2]`` at 52.1 ps at SS and ``l0_bank[0]`` at 26.0 ps at FF, port skew 39.6 ps at SS and the ``clk`` registers spread over 61.7 ps at SS. The pin order written from the database (``make pin-order-compact``, ``doc/pin_order_compact.csv``) keeps the order of ``doc/pin_order.csv`` along each edge::

   PASS edge order of build/compact/pin_order.csv equals doc/pin_order.csv (west 27, east 113, south 121, north 0 signal pins)

The sign-off command ended ``SIGNOFF FAIL skiver_dcu_compact (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults``. ``drc``, ``lvs``, ``routing``, ``ir`` (1.18% on VDD, 1.61% on VSS), ``power`` (132.66 mW), ``clocks`` (24 of 24), ``electrical`` and ``goals`` passed. ``record`` stopped with ``error run: runs/signoff.csv has no row for skiver_dcu_compact: run once with --record, and commit it``, since the derivative has no record row yet. ``slack`` failed::

   FAIL  slack        64 of 66 items passed, 1209 s
         fail setup/func/SS: -0.011973 ns (at least 0), u_seq.pass[1]$_SDFFE_PP1P_/QN to u_l1_bank_1_collar.mem_wdata[19]$_DFF_P_/D; 8 of 25210 endpoints miss, by 0.0572 ns in all
         fail setup/mbist/SS: -0.011973 ns (at least 0), ...

Hold was +17.1 ps at SS, +13.0 ps at TT and +6.6 ps at FF, and the removal of ``rst_n`` at ``u_core_reset_sync.u_stage_2/SETN`` in shift +50.5 ps at SS, +34.3 ps at TT and +27.2 ps at FF, against 4.3 ps at FF in release 1.2: the shift check's wider target gave it the margin that it was for. SLVT cells were 3,839 of 83,235 (4.6%), and hold buffers 1,841 in all (1,342 at clock repair, 20 in shift, 163 at global routing, 316 in the repair).

The missed path runs from the sequencer's pass register through 23 cells to the write data of ``l1_bank[1]``'s collar, a path that the repair had not touched. The repair's estimate after its changes was +3.7 ps, and the flow's extraction of the rerouted database read the same -12.0 ps as sign-off, so the loss came with the route of the repair's 1,157 nets around it, not from a gap between the two extractions.

Second repair
-------------

Commit f667a55 adds a second repair after the first one's route, with stages of the ECO: extraction of the rerouted database (``flow/eco1_extract.tcl``), the ECO's repair stage (``flow/eco1_repair.tcl``) and its route stage. The ECO's repair keeps the cells of the frozen design fixed by their name prefix; the derivative's settings give it an empty prefix, so that every cell may change. The first repair's route now writes ``5_3_eco.odb``, and the second repair's route ``5_4_eco_finish.odb``, which the final stage reads; with no change the routed database goes on as it is.

It ran on the same clone from the first repair's routed database. The database was the output of commit 1ce7946's route stage, renamed to ``5_3_eco.odb`` and given the stamp of the new inputs by hand, since the only change in those inputs, the empty prefix in ``flow/compact/eco1_settings.tcl``, is not read by the route stage; a release build runs that stage again. The repair read the routed database as sign-off had, and wrote 31 changes::

   routed: setup -12.0 ps, hold 6.6 ps, 0 slew misses
   worst slack max 4.16
   worst slack min 8.04
   ECO: 31 changes written to build/compact/flow/5_4_changes.tcl

Its route started with 35 nets to route, and was stopped in its second pass at the end of a session. ``make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12`` on the same clone at commit 764970a, whose flow is that of f667a55, then resumed at the route stage, which routed in one session (684, 119, 86, 1, 1 and 0 violations; 54 minutes, 26.7 GB), built the final database and ran the sign-off command and the project's scripts on it. The project's scripts passed as before (floorplan and scan check 15 of 15, scan flush 19 of 19, four-state 9 of 9, clock check 159 of 159), and the sign-off command ended ``SIGNOFF FAIL skiver_dcu_compact (not signed off): 27 passed; failed: slack, record``::

   FAIL  slack        64 of 66 items passed, 3102 s
         fail setup/func/SS: -0.016175 ns (at least 0), u_pull.level_delay[4][0]$_DFF_P_/QN to u_pull.d1_weight[1]$_DFF_P_/D; 2 of 25210 endpoints miss, by 0.01677 ns in all
         fail setup/mbist/SS: -0.016175 ns (at least 0), u_pull.level_delay[4][0]$_DFF_P_/QN to u_pull.d1_weight[1]$_DFF_P_/D; 2 of 25211 endpoints miss, by 0.01677 ns in all

The path of the first miss met, and another one, in the pull unit, that neither repair had touched, missed by 16.2 ps; the repair's estimate had been +4.2 ps. Hold was +6.8 ps at FF. The second repair and route thus moved an untouched path by 20 ps, as the first had moved one by 16 ps: each route of a repair's changes moves the wires around the nets that it routes, and with them the delays of paths near the limit. Another repair followed by a route would move others again.

Threshold repair
----------------

Commit 387921a therefore ends the repairs with a stage that changes no wire (``flow/compact/vt_repair.tcl``, stage ``5_4_vt``), in place of the second repair and its route. It reads the first repair's routed database with its extraction (``5_3_eco.spef``), and while setup at SS misses 8 ps it takes the worst path from the timer's report and swaps the cell of the largest delay on its data path from LVT to its SLVT twin. A twin is taken only if it has the same outline and the same pin shapes on every layer, the cell is not sequential, drives no clock net and has at least 8 ps of hold slack at its output at both corners. The routed wires then still meet the pins as before, and the extraction still describes the database. A second session (``5_4_vt_check``) reads the swapped database with the same extraction and fails unless setup at SS is met and hold keeps the repair's 3 ps; the stage's output is kept only if it passes.

On the first repair's routed database of the development run (the database that sign-off had read at -12.0 ps), it swapped 10 cells, three buffers on the missed path to ``l1_bank[1]``'s collar and seven on the paths that came next::

   threshold repair: 10 cells swapped, setup -12.0 ps to 8.8 ps, hold 6.6 ps to 6.6 ps
   threshold repair check: setup 8.8 ps, hold 6.6 ps
   compact 5_4_vt: 136.09 s, 2185584 kB
   compact 5_4_vt_check: 117.78 s, 2177032 kB

The check session was seen to fail on a bad input, the unswapped database::

   threshold repair check: setup -12.0 ps, hold 6.6 ps
   Error: vt_repair.tcl, 42 setup -12.0 ps (at least 0) or hold 6.6 ps (at least 3.0) missed

The development run went on from that database. The first repair's routed database is the output of commit 1ce7946's route stage, whose inputs equal those of commit 387921a (``flow/compact/eco1_settings.tcl`` is that of 1ce7946 again), so its stamp was written from those inputs by hand, with a time before the database's, and ``make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran the threshold stage, the final stage, the sign-off command with ``--record`` and the project's scripts.

Sign-off after the threshold repair
-----------------------------------

That run (``make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, the clone of the development run at commit 387921a, ``build/signoff/skiver_dcu_compact`` there) ended::

   SIGNOFF PASS skiver_dcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record: it wrote the derivative's 17 rows of ``runs/signoff.csv``, committed in e1a57d8. The figures of the run:

- ``slack`` 66 of 66: setup +8.8 ps at SS, +239.4 ps at TT and +340.5 ps at FF in func and mbist, the same +8.8 ps as the flow's extraction; shift setup +4,811.2 ps at SS; hold +17.1 ps at SS, +13.0 ps at TT and +6.65 ps at FF in every mode; removal of ``rst_n`` at ``u_core_reset_sync.u_stage_2/SETN`` in shift +50.5 ps at SS, +34.3 ps at TT and +27.2 ps at FF.
- ``drc`` 3 of 3 (0 violations on the deck's 160 windows, 98,630 stock markers in 18 rules not judged), ``lvs`` 7 of 7, ``routing`` 5 of 5 (0 router violations, 527,576 um of wire, 798,416 vias), ``ir`` 2 of 2 (1.18% on VDD, 1.61% on VSS), ``power`` 132.66 mW at TT over the workload, ``clocks`` 24 of 24 (port skew 39.7 ps), ``electrical`` 19 of 19.
- Die 76,514.6 um^2 (315.576 x 242.460 um), utilization 69.6%, 83,235 placed cells of which 3,849 are SLVT (4.6%).

The project's scripts passed on the same final database in the same ``make``: the floorplan and scan check 15 of 15, the scan flush 19 of 19, the four-state run 9 of 9 and the clock check 159 of 159. Its clock check table gave SRAM leads of at least 52.1 ps at SS (``l1_bank[2]``) and 26.0 ps at FF (``l0_bank[0]``) in every mode, and a ``clk`` register spread of 61.7 ps at SS and 40.4 ps at FF. ``make views-compact NUM_CORES=12`` then wrote and read back the views of that database, 48 of 48 read-backs passed in 11 minutes (setup +8.8 ps at SS and +340.6 ps at FF, hold +6.6 ps at FF in the FF model's own check), and the pin order of the database equalled ``doc/pin_order_compact.csv`` (320 lines) and, along each edge, ``doc/pin_order.csv``.

The stage times of this clone (``/usr/bin/time`` lines of its logs), summed without the waits for the other build's routes and without the second repair that the flow no longer has, come to about 4 hours 35 minutes at 10 threads for the layout and 12 for sign-off, beside the ECO's synthesis: 22 minutes of placement, 23 minutes of tree, collar stage and clock repair, 28 minutes of global routing, 61 minutes of detailed routing, 9 minutes of extraction, shift check and repair, 59 minutes of the repair's route, 4 minutes of threshold repair and its check, 5 minutes of the final stage and 59 minutes of sign-off with the project's scripts beside it, which ran while another build used the machine. That fits one session, though the clone never ran it in one piece.

Release 1.3 build
-----------------

``make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12`` ran on a clean checkout of commit ea4708a with an empty build folder and the locked limits beside the clone, on a 15-core machine, beside the proof of the shared flow files (``runs/eco.rst``) and a rebuild of commit 1ffbeca. The three builds took turns in the detailed router as before; the derivative's route ran alone from its start to its end in 38 minutes, and the repair's route in 31. Every stage gave the figures of the development clone: 1,342 hold buffers at clock repair, 20 in shift, 163 at global routing and 316 in the repair, and the threshold repair swapped 10 cells (``5_4_vt_swaps.txt``) with its check at::

    SLVT cells: 3849 of 83235 (4.6%)
    threshold repair check: setup 8.8 ps, hold 6.6 ps

The end of the session stopped the command 13 minutes into its sign-off run. The same command in the same clone, in the next session, kept every finished stage by its stamps and ran the sign-off command and the project's scripts again in full (22 minutes, status 0)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        66 of 66 items passed, 806 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS skiver_dcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the floorplan and scan check 15 of 15, the scan flush 19 of 19, the four-state run 9 of 9 and ``clock check: 159 passed, 0 failed, 0 sessions stopped``. The sign-off figures equal the development run's: setup +8.78 ps at SS, hold +6.65 ps at FF, removal of ``rst_n`` in shift +27.2 ps at FF, 527,576 um of wire with 798,416 vias, 1.18% drop on VDD and 1.61% on VSS, 132.66 mW. The development run had gone on from a routed database of commit 1ce7946 with stamps written by hand; the build from an empty folder reached the same figures, so those stamps hid no difference in the stages' inputs.

``make views-compact NUM_CORES=12`` passed 48 of 48 read-backs in 6 minutes, with the pin order equal to ``doc/pin_order_compact.csv`` (320 lines) and, along each edge, to ``doc/pin_order.csv``. The release run, ``signoff run signoff/skiver_dcu_compact.toml -j 12 --release --out build/signoff/release_1_3``, ended in 22 minutes::

    SIGNOFF PASS skiver_dcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make compact-routed-picture`` on the build's GDS drew ``runs/compact_routed.png`` and ``runs/compact_routed_small.png`` equal byte for byte to the committed pictures of commit 1ce7946's run.

Uninterrupted build
-------------------

``make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12`` on a clean checkout of commit f1e0320 (the flow of ea4708a) with an empty build folder and the locked limits beside the clone, alone on the 15-core machine, under ``/usr/bin/time -v``::

    SIGNOFF PASS skiver_dcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    	Command being timed: "make signoff-compact NUM_CORES=12 SIGNOFF_CORES=12"
    	Elapsed (wall clock) time (h:mm:ss or m:ss): 2:30:03
    	Maximum resident set size (kbytes): 26541148

The project's scripts passed as in the release build (15 of 15, 19 of 19, 9 of 9, clock check 159 of 159). By the times of the stages' databases: 4 minutes for the ECO's synthesis, 14 for placement, 14 for the tree, collar stage, clock repair and shift hold repair, 17 for global routing, 40 for the detailed route, 36 for the extraction, shift check, repair and the repair's route, 2 for the threshold repair and its check, 3 for the final stage and 20 for sign-off with the project's scripts beside it. ``1_synth.v``, ``5_2_route.odb`` and ``6_final.odb`` are equal byte for byte to those of the release build (``6_final.odb`` MD5 339d608f596e67b2467f4adb305eaca1), with the threshold check again at setup 8.8 ps and hold 6.6 ps.

Open and unchecked
------------------

- The release build was stopped once, in its sign-off run, and resumed; the uninterrupted build above was a second build of the same flow, not the release build.
- The threshold repair fixes setup only where a path has LVT cells left. A path of SLVT cells alone that misses after the route would stop the check session, and would need a repair with a route again.
- The sequencer's place against its row budget (Floorplan and first placement).
