Clock tree
==========

Stage ``4_1_tree`` (``flow/clock_tree.tcl``) builds the trees and hangs the port registers and the SRAM clock pins on branches of their own, ``4_2_scan_order`` stitches the scan chains again by leaf, and ``4_3_cts`` repairs timing with the constraints read again against the built trees. The figures below are from ``make clock-tree`` at 12 threads on commit 26da1c4, from the detailed placement of the same commit (setup WNS -0.59 ps with ideal clocks, 77,797 cells), unless a row names another run. Arrivals are at the slow corner with placement parasitics.

First full run
--------------

The first full run (working tree after 62f40db) left the ``clk`` registers at 380 to 509 ps at SS, with the channel collars latest, and clocked each SRAM about 40 ps after the collar registers that launch its inputs. Its clock repair needed 13,129 hold buffers on 7,719 endpoints, most on scan hops between leaves up to 130 ps apart and on the 1,203 SRAM inputs, and they cost 18 ps of setup.

Trials
------

The trials built the tree on the detailed placement of the first full run (working tree after 62f40db) at 3 threads and measured the latest rising-edge arrival of every clock pin at the slow corner with placement parasitics (``arrival_max_rise``, late derate included). The settings of each row add to those above it unless the row says otherwise.

================================================  ==============  ==============  ==============  ==============
Tree builder settings                             ``clk``         collars         gated           SRAM pins
================================================  ==============  ==============  ==============  ==============
stock, as in the first full run                   405 to 489      404 to 543      393 to 422      425 to 552
``-no_obstruction_aware``                         407 to 438      407 to 480      391 to 416      424 to 492
``-distance_between_buffers 60``                  366 to 403      367 to 446      358 to 394      389 to 458
``-distance_between_buffers 40`` instead          405 to 438      400 to 486      375 to 404      421 to 497
================================================  ==============  ==============  ==============  ==============

- Keeping the buffers out of the macro row made the trunks to the channel collars detour. Without it the collars came 60 ps earlier. Repeaters every 60 um took another 35 ps off the trunks, while 40 um made the gated branch the earliest and the collars later again.
- Two ways of pulling the late leaves in were tried and dropped. Moving each leaf that was more than 50 ps behind the earliest one level up the tree loaded the grandparent nets, and the latest leaf went from 433 to 443 ps. Swapping the late leaf buffers and their parents for BUFx24 left the latest collar within 5 ps of where it was, since the delay sits in the wire into the channel.
- The latest leaves after these settings are the collars at the top of the westmost channel, about 260 um from the ``clk`` pin, and the SRAM clock pins at the north edge.

Branches
--------

After the tree, the first registers of ``pix_``, ``bist_en``, ``bist_start`` and ``rst_n`` (30 registers in 11 groups) and each SRAM clock pin get a branch: a tap buffer beside the driver of an ancestor net, repeaters every 50 um and a buffer beside the sinks. The tap moves up or down the ancestors for six passes until the branch lands in its window. The port net, the input buffer and the root buffer carry no tap, since a trial that allowed them slowed the root stage by 30 ps and every leaf with it.

- Port registers: target 30 ps ahead of the mean register arrival (387 ps at SS in ``4_1_tree``), reached by all 11 groups at 302 to 356 ps.
- SRAM clock pins: target 90 ps ahead of the earliest collar register. The ``lc_bank``, ``line_buf``, ``prev_row``, ``ray_col`` and ``ray_row`` macros and the middle level-0 banks got there or close. The two westmost and two eastmost tall macros did not: their clock pins sit at the north edge, about 260 um of wire from the ``clk`` pin, and a branch of BUFx12 repeaters takes longer to reach them than the tree takes to reach their collars in the channels below.

``make clock-check`` on the database after clock repair (``4_3_cts``), placement parasitics, midpoint of early and late arrival so that the derates cancel:

=============================  ===============  ===============
Tree                           SS (ps)          FF (ps)
=============================  ===============  ===============
``clk``, ungated               361.5 to 425.8   229.6 to 281.0
``clk``, gated branches        329.6 to 368.9   201.9 to 240.0
``clk`` registers, together    96.1 spread      79.0 spread
port registers                 282.0 to 331.9   182.0 to 210.9
latest port register ahead     35.6             21.5
``ctl_clk``                    80.5 to 82.2     49.6 to 51.4
SRAM clock pins                222.8 to 397.8   142.6 to 253.8
SRAM lead, at least 40 / 25    11 of 19         12 of 19
=============================  ===============  ===============

The spread of 96 ps stays inside the 100 ps that the specification allows but misses its aim of 60 ps. The gated branch of the normal unit now comes about 30 ps before the ungated registers, and a delay in front of its clock gate would bring the spread to about 65 ps. That change has not been run. The SRAMs that miss their lead are ``l0_bank_0`` to ``l0_bank_3``, ``l1_bank_0`` to ``l1_bank_2`` at FF (worst -14.9 ps) and at SS also ``l0_bank_6``, whose collars spread over 38 ps.

Scan order
----------

``4_2_scan_order`` takes the leaves in eight columns of about 44 um, north in one and south in the next, keeps the flops of each leaf together, and cuts eight chains of 1,496 flops. A lockup latch on the launching leaf goes in where the next leaf is more than 20 ps later at SS: 91 latches. The ``ctl_clk`` segment keeps its latch at the head of its chain.

Repair
------

==========================  =======================  =======================
Figure                      trial, first run's       this run
==========================  =======================  =======================
hold margin                 15 ps                    5 ps
setup WNS after the tree    -208.8 ps                -154.5 ps
setup WNS after repair      -5.0 ps                  -11.5 ps (TNS -70 ps)
hold WNS before repair      -47.6 ps                 -59.8 ps
hold endpoints repaired     4,506                    798
hold buffers                5,860                    2,629
on scan hops                3,742                    65
on SRAM inputs              37                       380
on other registers' paths   2,081                    2,184
hold WNS after repair       +9.0 ps                  -7.4 ps
cells after repair          84,818                   83,159
SLVT share                  3.3%                     2.5%
==========================  =======================  =======================

The trial ran the same stages on the placement of the first full run, whose synthesis still merged equal collar registers. Its 3,742 hold buffers on scan hops came from the flow's 15 ps hold margin on hops inside one leaf: the scan input's hold time is about -4 ps at FF and clock-to-output about 20 ps, so a direct hop needs no buffer only with a margin below 10 ps. This run lowered the margin to 5 ps and left the rest to the ECO stage on the extracted route. Of the 2,629 buffers that remain, 380 sit on the inputs of the SRAMs that miss their lead and 2,184 on paths into other registers, which cross leaves up to 96 ps apart.

The worst hold path after repair is a scan hop, ``u_backproj.depth_pipe[6][15]`` to ``u_normal.cross_term_5[2][12]/SI``, whose capture leaf is 28.7 ps later at FF than in the arrival that the scan order used. Repair stopped at -7.4 ps there. The worst setup path after repair ends in the normal unit's cross product at -11.5 ps. Global routing repairs both.

Routed
------

``make clock-check`` on the final database of the same commit (extracted parasitics, run inside ``make signoff``), every mode the same:

=============================  ===============  ===============
Tree                           SS (ps)          FF (ps)
=============================  ===============  ===============
``clk``, ungated               318.6 to 359.1   202.5 to 236.1
``clk``, gated branches        291.7 to 335.6   180.0 to 215.0
``clk`` registers, together    67.4 spread      56.1 spread
port registers                 257.1 to 302.2   165.1 to 193.4
latest port register ahead     23.5             13.0
``ctl_clk``                    76.8 to 79.9     47.6 to 51.0
SRAM clock pins                198.1 to 350.2   127.6 to 223.8
SRAM lead, at least 40 / 25    10 of 19         10 of 19
=============================  ===============  ===============

The routed wires are faster than the M5 model of the placement estimate, and the spread closes from 96 to 67 ps. The check fails on the nine SRAMs (``l0_bank_0`` to ``l0_bank_3``, ``l0_bank_6``, the three ``l1_bank`` macros and ``line_buf_0``) and on one net without parasitics, the output of the repair buffer ``wire18772``, which drives nothing. Every other verdict passes: 93 passed and 60 failed over the six sessions.

Gate delay trial
----------------

With one buffer in front of each clock gate (commit 4d8bc20, run on the placement of 26da1c4 only), the normal unit's branch moved from a median of 378.5 to 402.1 ps against 395.1 ps ungated, and the clock check read the ``clk`` registers 73.3 ps apart at the tree stage instead of 96.1 ps.

Commit 59cbc75
--------------

The full run of this commit carries the buffer in front of each clock gate (commit 4d8bc20) into every stage. At the tree stage the normal unit's gated branch moved from a median of 378.5 to 402.1 ps against 395.1 ps ungated, and the mbist branch from 384.5 to 408.3 ps. The scan order stitched 8 chains of 1,496 flops with 48 lockup latches at leaf passes (91 in the run of 26da1c4). Clock repair inserted 2,436 hold buffers and left setup at -14.6 ps and hold at -5.6 ps. The shift-mode stage that follows it found 33 endpoints below its margin, the removal of the reset ports among them, and took the worst shift hold from -25.9 to +5.1 ps with 34 buffers. Global routing added 367 hold buffers and the ECO 1,023, so the final layout holds 3,860 in all.

``make clock-check`` on the final database (run inside ``make signoff``):

=============================  ===============  ===============
Tree                           SS (ps)          FF (ps)
=============================  ===============  ===============
``clk``, ungated               321.1 to 370.5   203.1 to 244.7
``clk``, gated branches        316.6 to 363.9   195.3 to 229.7
``clk`` registers, together    53.9 spread      49.4 spread
port registers                 260.0 to 311.7   165.9 to 197.3
latest port register ahead     28.4             18.6
``ctl_clk``                    76.3 to 80.1     47.3 to 51.4
SRAM clock pins                202.0 to 356.6   130.1 to 228.3
SRAM lead, at least 40 / 25    10 of 19         8 of 19
=============================  ===============  ===============

The ``clk`` spread is now inside the 60 ps aim at both corners, and the net without parasitics is gone, since the ECO removes the repair buffers that drive nothing. The SRAM lead got worse at the ends of the tall row: ``l0_bank_0`` and ``l0_bank_1`` (-28.7 and -27.8 ps at SS) and ``l1_bank_2`` (-18.1 ps) are clocked after their collars, and seven more macros lead by less than 40 ps. The failing macros are again those at the ends of the row and next to the middle channel, and the paths of their early branches have not been read in this run. Their inputs are held by hold buffers instead, which the ECO sized against the extracted route. All 57 failed verdicts of the check are SRAM leads, 96 passed.

Commit 63a15be
--------------

Two changes to the branches, both at the tree stage (``4_1_tree``, 12 threads, on the detailed placement of the same flow, mean register arrival 397.2 ps at SS with placement parasitics):

- Port branches. The sign-off command holds every register on a port path within 5% of the period (47.2 ps) of the mean arrival at every corner, and the full run of 59cbc75 failed it at 80.2 ps (``signoff.rst``): its branches were aimed at the latest register of each group, 30 ps ahead with a 40 ps window, and nothing held the earliest. Commit 54c50c5 aims the latest register of a branch at 15 ps ahead of the mean and holds the earliest to at most 35 ps ahead (a floor 12 ps inside the bar, for the difference between the estimate and the routed wires). A branch below its floor takes a later tap, and then clock buffers in front of its last buffer. All 11 groups landed at 370.6 to 381.3 ps, 16 to 27 ps ahead of the mean, without delay buffers. ``u_mbist.start_seen`` first fell from 30 ps ahead of the floor to 30 ps after the mean on the next lower tap, and went back up once the other branches had settled.
- SRAM branches. Six of the 19 macro clocks came after their collars or less than 5 ps ahead at this stage. Every one of them had its tap on the highest level allowed and three to five BUFx12 repeaters on the way to a clock pin at the north end of the tall row. Commit 63a15be lets an SRAM branch tap the root buffer's output and gives it BUFx24 repeaters at most 80 um apart. A trial of each step on the same placement (3 threads):

==========================================  ===================  ==============================
Branch settings                             SRAM lead at SS      latest register leaf
==========================================  ===================  ==============================
tap below the root buffer, BUFx12 / 50 um   -39.3 to 139.7 ps    456.7 ps
tap on the root buffer's output             0.1 to 138.7 ps      459.3 ps
and BUFx24 repeaters / 80 um (committed)    42.9 to 140.4 ps     459.6 ps
==========================================  ===================  ==============================

With these trees, clock repair (``4_3_cts``) inserted 1,565 hold buffers (2,436 in the run of 59cbc75) and left setup at -14.6 ps and hold at -9.5 ps; the shift stage added 7 (34) and global routing 622 (367).

``make clock-check`` on the final database of the full run of 63a15be (run inside ``make signoff``):

=============================  ===============  ===============
Tree                           SS (ps)          FF (ps)
=============================  ===============  ===============
``clk``, ungated               327.0 to 381.4   209.0 to 255.1
``clk``, gated branches        316.0 to 365.7   195.1 to 230.1
``clk`` registers, together    65.4 spread      60.0 spread
port registers                 313.3 to 336.4   200.1 to 217.3
mean of the ``clk`` registers  344.5            220.5
earliest port register ahead   31.1             20.3
latest port register ahead     8.0              3.2
``ctl_clk``                    76.4 to 79.8     47.3 to 51.1
SRAM clock pins                203.4 to 284.5   132.9 to 191.2
SRAM lead, at least 40 / 25    19 of 19         18 of 19
=============================  ===============  ===============

The port registers now lie 8 to 31 ps ahead of the mean at SS, inside the sign-off bar of 47.2 ps, and the sign-off command's port skew passed at every corner. The SRAM clocks lead their collars by 47.0 to 125.1 ps at SS. At FF ``u_l0_bank_0`` leads by 23.6 ps against 25, the only failed verdict of the check (156 passed, 3 failed, one per mode); its collars arrive 214.8 to 224.5 ps and its clock pin 191.2 ps. The ``clk`` spread grew from 53.9 to 65.4 ps at SS, since the latest collars of ``l0_bank_6`` and the ``l1_bank`` macros now reach 381 ps; it stays inside the 100 ps that the specification allows and misses the 60 ps aim by 5.4 ps.

The clock check's new ``port_skew`` verdict holds the earliest register on a port branch to 47.2 ps ahead of the mean, and ``make clock-case-early_port_register`` shows it failing when the last buffer of the first port branch is fed from the net below the root buffer (237.9 ps ahead at SS). The check knows a port register only by the branch net that clocks it, so a register on a port path that stayed on its own leaf is not held by this verdict; a first trial that also took the registers within four levels of the ports missed the reset synchronizer behind its hold buffers, and was dropped. The sign-off command's port skew judges every register on a port path.

Commit 2863bdf
--------------

The tree settings are those of 63a15be; synthesis keeps six more registers (``runs/rtl.rst``), so placement and the tree differ in detail. Clock repair inserted 1,525 hold buffers, the shift stage 8, global routing 153 and the ECO 276.

``make clock-check`` on the final database of the full run of 2863bdf (run inside ``make signoff``):

=============================  ===============  ===============
Tree                           SS (ps)          FF (ps)
=============================  ===============  ===============
``clk``, ungated               314.3 to 372.5   200.9 to 244.0
``clk``, gated branches        315.2 to 342.6   193.0 to 215.7
``clk`` registers, together    58.2 spread      51.0 spread
port registers                 300.9 to 318.0   192.6 to 203.2
mean of the ``clk`` registers  334.0            211.4
earliest port register ahead   33.1             18.8
latest port register ahead     16.0             8.3
``ctl_clk``                    75.3 to 79.5     46.4 to 50.9
SRAM clock pins                199.5 to 274.3   129.5 to 184.4
SRAM lead, at least 40 / 25    19 of 19         17 of 19
=============================  ===============  ===============

The ``clk`` registers now spread 58.2 ps at SS, inside the aim of 60 ps. The check passed 153 verdicts and failed 6, one per mode for each of the two westmost level-0 macros at FF: ``u_l0_bank_0`` leads its collars (203.3 to 217.1 ps) by 21.0 ps with its clock pin at 182.3 ps, ``u_l0_bank_1`` by 18.9 ps at 184.4 ps. At SS they lead by 45.8 and 43.8 ps. Their branches already tap the root buffer's output, and the fifth tree in a row has left the macros at the west end of the tall row short at FF, so the item stays open.
