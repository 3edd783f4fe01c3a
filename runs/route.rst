Detailed routing, fill and GDS
==============================

Run of ``make layout`` on the working tree after commit 62f40db (12 threads), from the global routing of ``global_route.rst``. A CI trial ran beside it for its first half.

Detailed routing took 74 minutes (68 in the router, 22.9 GB at its peak) and ended clean after seven iterations:

=========  ==========  ===========
Iteration  Violations  Wall time
=========  ==========  ===========
0          22,366      29 min
1          2,132       23 min
2          1,339
3          30
4 to 5     6
6          0
=========  ==========  ===========

Most of the first iteration's markers were end-of-line keep-outs and shorts on M2, where the pins of the ASAP7 cells are reached. ``check_antennas`` finds no violation (ASAP7 has no antenna rules in its technology LEF).

Routed wire, signal nets::

    Total wire length = 544938 um.
    Total wire length on LAYER M2 = 122652 um.
    Total wire length on LAYER M3 = 182406 um.
    Total wire length on LAYER M4 = 76732 um.
    Total wire length on LAYER M5 = 51792 um.
    Total wire length on LAYER M6 = 107127 um.
    Total wire length on LAYER M7 = 4226 um.
    Total number of vias = 844788.

The fill stage places 1,263,757 filler cells in the empty sites, in LVT and, beside the SLVT cells, in SLVT, since each flavor has an implant of its own. The first attempt with LVT fillers alone stopped with ``DPL-0050 No fillers found for SLVTN``. The GDS is streamed by the flow's own KLayout script with the LVT and SLVT cell layouts. The fakeram macros have no layout in the kit and stay empty cells, which the stream-out allows by name.

``routed.png`` shows M3 to M7 of the GDS. M6 carries the long east-west wires over the macro row to the collars in the channels, and M7 is nearly unused.

Commit 26da1c4
--------------

Run of ``make layout`` on commit 26da1c4 (12 threads), from the global routing of ``global_route.rst``. Detailed routing took 71 minutes (65 in the router, 22.6 GB at its peak) and ended clean after seven iterations: 20,735 violations after the first, 1,912, 1,094, 34, 5, 5 and 0. Routed wire is 513,195 um (544,938 before) with 799,419 vias.

ECO stage
~~~~~~~~~

``5_3_eco`` extracted the routed design with the kit's RC rules and timed it as sign-off does. On the routed database of the first full run the same extraction gave exactly sign-off's figures (setup +3.2 ps, hold -35.4 ps). On this run::

    routed: setup -1.6 ps, hold -16.7 ps
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0046] Found 348 endpoints with hold violations.
    0 | ... | -16.695 | -956.286 | u_l1_bank_2.u_macro/addr_in[1]
    final | ... | 3.030 | 0.000 | u_normal.tag_pipe[10][31]$_DFF_P_/D
    ECO: 799 cells new or moved, 447 nets rerouted

The 348 hold endpoints are the inputs of the tall SRAMs that the clock reaches after their collars (``clock_tree.rst``). Repair met them in the flow's timer, and detailed placement then moved 799 cells. The detailed router, started on the whole block after the incremental global route, counted 1,346,528 violations at 60% of its first iteration, where the full route had counted 20,735 after the whole iteration, and it was stopped after 14 minutes. The final stage then ran on the routed database without the ECO (``5_2_route.odb`` copied to ``5_3_eco.odb`` by hand), so the final layout carries the misses above. A trial of the same stage on the first run's routed database had counted no violation at 10% of that iteration before it was stopped to free the cores. Why the router diverged has not been found; the incremental global route ran with no layer adjustment, where the stage of ``global_route.rst`` used 0.25, which is one difference to test first.

Cause of the divergence
~~~~~~~~~~~~~~~~~~~~~~~

We reproduced the divergence on a small routed block (the flow's own ``gcd`` example for the same platform, routed in a scratch folder) and took the ECO apart step by step. Each line is a session that read the routed database, did one thing and ran the detailed router:

================================================  ===================================
Session before the detailed router                Router, end of the first iteration
================================================  ===================================
nothing                                           clean after 4 iterations
incremental global route, start and end           clean after 4 iterations
detailed placement                                clean after 4 iterations
``extract_parasitics``                            5,699 violations, ``DRT-0206``
================================================  ===================================

Extraction rewrites the wires in memory, and the router then sees faults on nets that nobody touched (``Error: _018_ 1 pin not visited``). The layer adjustment made no difference. A second fault showed once extraction had moved to a session of its own: with the detailed wires still in the database, timing repair stopped on the first resized cell with ``RSZ-0074 Failed to build tree from global routes for pin '_496_/CON'``.

The ECO is now three sessions (``flow/extract.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_route.tcl``). The first writes the SPEF. The second reads the routed database with that SPEF, drops the wires in memory, repairs slew, setup and hold, removes buffers that drive nothing, legalizes with the old cells locked, and writes its changes as commands (new nets and cells, resizes, moves, connections, removals, with the expected cell and net counts). The third applies them to the routed database, drops the wires of every net whose pins changed, and routes incrementally. On the small block with a tightened clock, 17 changes (one resize, one hold buffer, pin swaps) rerouted 26 nets, and the router ended clean after four iterations.

Commit a9968b1
--------------

Run of ``make route`` from an empty build folder (12 threads), then the ECO. The stages up to detailed routing ran from the files of commits b39bd56 (shift-mode hold) and 754cb5b (global route with a slew margin), which the later commits leave unchanged. Detailed routing took 28 minutes on this machine (22.8 GB at its peak) and ended clean after seven iterations: 20,306 violations after the first, then 1,919, 971, 43, 12, 12 and 0. Routed wire is 514,166 um with 798,677 vias.

The ECO of commit 4dde6d6 was the first run of the three sessions on this design::

    routed: setup 6.0 ps, hold -13.2 ps, 29 slew misses
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0046] Found 374 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 465 hold buffers.
    removed 3 buffers that drive nothing
    ECO: 2378 changes, 466 cells new, resized or moved, 1353 wires dropped

Its detailed route took 21 minutes and ended clean (489, 74, 62 and 0 violations). An extraction of the result in a scratch session gave setup +4.7 ps and hold -3.7 ps (``u_l1_bank_2.u_macro/wd_in[27]``, two endpoints below zero), and no slew miss in the flow's own count, which had read 29 before. Two faults remained:

- The electrical repair read one slew violation where extraction showed 29 pins, because it judges the nets on its own estimates. All 29 pins are the B inputs of 60 NOR2 gates in a column at the east edge, on one net driven by a BUFx10 (``net14481``, from ``u_mbist.bist_mode``), which reached 372 ps at SS. The repair rebuffered that net on its estimates. The ECO now reads the pins over the limit from the extracted timing and gives each 16 loads or fewer of their nets a buffer of their own beside them, ahead of the electrical repair (4 buffers on this net).
- The hold buffers came out up to 7 ps worse routed than estimated. Hold is now repaired to 5 ps beyond the 3 ps margin that decides whether the ECO runs.

The three buffers that drove nothing (``wire18772`` to ``wire18774``, behind ``net18764``) were left by the electrical repair of global routing and are the dangling repair buffers that the clock check had flagged.

Second ECO and the stops at a pin without access point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair of commit a9968b1 gave the 29 slew pins' net four buffers of its own and repaired hold to 8 ps: 692 endpoints below that margin took 1,023 hold buffers, against 465 at 3 ps. Its 5,167 changes rerouted 2,365 nets. The detailed route then stopped three times on the same untouched pin:

======================================  ===========================================  ================================
Commit of ``flow/eco_route.tcl``        Wires dropped                                Router
======================================  ===========================================  ================================
a9968b1                                 2,365 nets with changed pins                 2,197 and 176 violations, then
                                                                                     ``DRT-1231`` after 19 min
4065a4d                                 the same, and 4,088 nets of the 5,073 cells  7,653 and 505 violations, then
                                        beside the changed cells                     the same stop after 19 min
8f206b3                                 the same, and the stopped pin's net          second call in the same session:
                                        (``_000948_``) before a second call          505 markers through 64 iterations
======================================  ===========================================  ================================

::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_filter.s6_difference\[2\]\[2\]$_DFF_P_/D does not have access point

Pin access had found an access point for every pin (``#stdCellPinNoAp = 0``), and no ECO cell lies within 4 um of that flop, so the neighbors were not the cause. The second call of the router in the same session did not start again from the database: it kept the 505 markers of the stop (214 rechecks, 118 end-of-line keep-outs, 111 spacing, 36 shorts) through every iteration and wrote them. The route is now finished in a stage of its own, ``5_4_eco_finish``, which reads the ECO's database in a new session, routes it and fails on any marker left.

Run of 63a15be
~~~~~~~~~~~~~~

``make signoff`` of commit 63a15be, 12 threads, from an empty build folder. Detailed routing took 30 minutes and ended with no marker. The ECO repair read setup +11.8 ps, hold -0.8 ps and 29 slew misses on the extracted route, inserted 274 hold buffers (1,023 in the run of 59cbc75, whose SRAM inputs were still held by buffers) and wrote 1,455 changes. The ECO's route dropped 840 wires of nets with changed pins and 2,569 of the 1,930 cells beside the changed ones, and stopped again in its second optimization iteration on the same pin as before::

    [INFO DRT-0199]   Number of violations = 415.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_filter.s6_difference\[2\]\[2\]$_DFF_P_/D does not have access point
    ECO: route stopped at u_filter.s6_difference\[2\]\[2\]$_DFF_P_/D, the wire of _000948_ dropped, the finish stage routes it

Since commit 54c50c5 the stage writes its database at once after such a stop (23 minutes in all), and ``5_4_eco_finish`` routed it in a session of its own in 25 minutes: 6,100 violations in its first iteration, as in the ECO's, and none after the fourth stubborn-tiles pass. The stop recurs on the same flop in both runs, while pin access reports an access point for it; its cause has not been found. Since the finish stage starts from the same 6,100 violations, the ECO's own route is about 20 minutes that a stop wastes.

Shift-mode check in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The removal of ``rst_n`` at the core reset synchronizer missed by 4.9 ps in shift at FF in the run of 63a15be (``signoff.rst``), since the ECO's repair reads only the functional constraints, which drop hold and removal on the reset ports and between the two clocks. A session of its own, ``5_3_shift_check`` (``flow/eco_shift_check.tcl``), now reads the extracted route with the shift constraints at both corners and lists every hold or removal endpoint below the ECO's hold target of 8 ps (161 on this route). The repair session skips those whose hold the functional mode times, since its own repair covers them, and puts a string of BUFx2 delay buffers in front of the rest, grouped by net, enough to bring the worst of each group 8 ps beyond the target: the flow's single RC corner read this removal at +2.7 ps, 7.5 ps above the sign-off command's fast corner. OpenSTA's modes were tried first to time both modes in the repair session, and stopped on the shift constraints' input delays with a reference pin.

A trial of this stage ran in a separate working tree from the routed database and extraction of the run of 63a15be, at 6 threads beside the release run: the repair put 2 buffers in front of ``u_core_reset_sync.u_stage_1/RESETN`` and ``u_stage_2/SETN`` (worst +2.7 ps in the flow's extraction) and otherwise made the same changes as before (274 hold buffers, 1,465 changes). This time the ECO's route ended with no marker and no stop on a pin without access point (6,241, 391, 208, 7, 1 and 0 violations, 52 minutes at 6 threads), so the finish stage only checked it (4 seconds). ``signoff run --only slack,rtl,clocks,electrical`` on its final database:

==========================  ===============  ===============  ===============
Slack (ps)                  SS               TT               FF
==========================  ===============  ===============  ===============
setup, func and mbist       +11.4            +255.8           +368.0
hold, func and mbist        +18.6            +15.3            +7.1
hold, shift                 +18.6            +15.3            +7.1
removal, shift              +25.4            +13.7            +8.9
==========================  ===============  ===============  ===============

``slack`` passed 66 of 66 items and ``electrical`` 19 of 19; the worst removal in shift is now ``ctl_rst_n`` at its own synchronizer, and ``rst_n`` at the core synchronizer came to +15.9 ps at FF. ``clocks`` passed every item of its own (port skew 34.4 ps at SS) and failed only on the port skew row that the working tree's older pending list still held, and ``rtl`` failed on the same 14 registers. This trial is not the released layout, and the full sign-off of the flow with this stage is still to be run.

ECO of the run of 2863bdf
~~~~~~~~~~~~~~~~~~~~~~~~~

In the closing run the detailed route ended with 0 violations after 36 minutes. The ECO's shift-mode check (``5_3_shift_check``) found 188 endpoints below its 8 ps gap in shift, every one of them also timed for hold in the functional mode and so left to the repair; no reset synchronizer was among them and no shift delay buffer was inserted. The repair inserted 276 hold buffers and ended at +12.16 ps setup and +8.02 ps hold in the flow's own timer. Its route stopped again on a pin without access point, this time the scan input of ``u_pixel_in.row[0]``, after 24 minutes; the stage dropped that net's wire and wrote its database, and ``5_4_eco_finish`` routed the design again in 26 minutes. The sign-off command then read +12.4 ps setup at SS, +6.3 ps hold at FF and +3.5 ps removal of ``rst_n`` in shift at FF (``signoff.rst``).
