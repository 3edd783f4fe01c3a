Sign-off
========

Run of commit 2863bdf (closing run)
-----------------------------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 "SIGNOFF_FLAGS=--record --release"`` ran from an empty build folder in a clean working tree of commit 2863bdf, on a 15-core machine: every flow stage from synthesis to GDS (129 minutes of stage time, detailed routing 36 minutes, the ECO route 24 and its finish stage 26, since the ECO's route stopped on a pin without access point and the finish stage routed the design again). The project's own checks then passed on the final database, and the sign-off command refused the flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was then written by ``signoff run signoff/skiver_dcu.toml -j 14 --record`` on the same final database (56 minutes), with the pending list of commit 63a76a2, which no longer holds the rows of the RTL check and of the removal in shift::

    SIGNOFF PASS skiver_dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ============  ==============================================================
Check           Items         Result
==============  ============  ==============================================================
lock            2 of 2        pass
size            2 of 2        pass, 69,886 logic cells, 74,667 synthesized
structure       7 of 7        pass, 68 listed latches (the lockup latches)
design          14 of 14      pass
bench           14 of 14      pass
coverage        3 of 3        pass
equiv           6 of 6        pass
mutants         2 of 2        pass, survivors 94 and 109 as listed in ``mutants.rst``
gatesim         20 of 20      pass
lvs             7 of 7        pass, macros as black boxes, metal traced to the cells' pins
crossings       8 of 8        pass
rtl             7 of 7        pass, 2 of 37,127 compare points on the random runs
drc             3 of 3        pass, 0 violations beyond the 18 rules that stock blocks break
placement       4 of 4        pass, die area within the frozen outline
parasitics      3 of 3        pass
electrical      19 of 19      pass, worst slew 286.7 ps at SS against 320
slack           66 of 66      pass
corners         14 of 14      pass
grid            7 of 7        pass
power           4 of 4        pass, 132.4 mW at TT over the workload
constrained     26 of 26      pass
clocks          24 of 24      pass, port skew 36.3 ps at SS against 47.2
exceptions      3 of 3        pass
sdc             30 of 30      pass
ir              2 of 2        pass
routing         5 of 5        pass
macros          23 of 23      pass
goals           5 of 5        pass
antenna         n/a           the kit has no antenna rules
record          n/a           17 figures written to ``runs/signoff.csv``
==============  ============  ==============================================================

============================  ==============  ==============  ==============
Slack (ps), worst endpoint    SS              TT              FF
============================  ==============  ==============  ==============
setup, func and mbist         +12.4           +257.8          +331.4
hold, func and mbist          +10.0           +9.8            +6.3
setup, shift                  +4,802.1        +4,856.4        +4,884.7
hold, shift                   +10.0           +9.8            +6.3
removal, shift                +23.8           +8.1            +3.5
recovery, func                +856.1          +879.2          +894.3
============================  ==============  ==============  ==============

Every total negative slack is zero. The FF setup column is the output setup of ``map_data[106]``; the worst register path there leaves 356.1 ps. Worst paths, from the report's items:

- setup, func and mbist at SS: ``u_seq.pass[1]`` to ``u_seq.port_b_addr[9]``.
- hold, func and mbist at SS and TT: ``scan_in[3]`` to the scan input of ``u_push.upper_word[3]``; at FF, ``u_prev_row_collar.mem_wdata[118]`` to the scan input of ``u_normal.square_low_9[2][9]``.
- setup, shift at SS: ``scan_lockup_hop_11`` to the scan input of ``u_pull.upper_stage[58]``.
- removal, shift at FF: ``rst_n`` to ``u_core_reset_sync.u_stage_1/RESETN``, +3.5 ps (-4.9 ps in the run of 63a15be). The ECO's shift-mode check found no reset synchronizer below its 8 ps gap in the flow's own extraction and added no shift delay buffer.

===============================================  ======================================================
Check                                            Result on the final database
===============================================  ======================================================
floorplan and scan (``make final-check``)        13 of 13 pass, outline frozen, 8 chains of 1,498 to 1,499 flops
scan flush (``make scan-flush``)                 19 of 19 verdicts pass, 68 lockup latches, one capture
four-state (``make four-state``)                 9 of 9 verdicts pass
clock check (``make clock-check``)               153 pass, 6 fail: the lead of ``u_l0_bank_0`` (21.0 ps) and ``u_l0_bank_1`` (18.9 ps) at FF against 25 ps, in each mode
===============================================  ======================================================

Figures
~~~~~~~

- Cells 82,712 placed, 3,120 SLVT (3.8%), utilization 55.5% of the 93,079 um^2 core; 1,962 hold buffers (1,525 at clock repair, 8 in shift, 153 at global routing, 276 in the ECO).
- Signal wire 508,232 um, 793,290 vias, no router marker, DRC 0 beyond the 18 rules that stock blocks break.
- Static IR drop 1.61% on VDD (11.3 mV, at ``clkbuf_3_1_0_clk_regs``) and 1.66% on VSS (11.6 mV, at ``clkbuf_port_3_tap``).
- Workload power 132.4 mW at TT, of which 96.3 mW are macros with the specification's estimates added; leakage 2.6 mW, clock 13.9 mW.
- Mean ``clk`` register arrival 334.1 ps at SS, 255.8 ps at TT and 211.5 ps at FF; ``ctl_clk`` 77.6, 59.2 and 48.9 ps. Clock slew at the clock pins 24.5 ps at TT.
- ``clk`` registers in the clock check: 58.2 ps spread at SS, 51.0 ps at FF (``clock_tree.rst``).

Release run of 2863bdf
~~~~~~~~~~~~~~~~~~~~~~

On the same final database, after ``make views`` (48 of 48 read-backs passed) and with ``runs/signoff.csv`` of commit 71ab287, ``signoff run signoff/skiver_dcu.toml -j 14 --release --out build/signoff/release`` (55 minutes) ended::

    SIGNOFF PASS skiver_dcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 19 of 19 figures against the record, and every other check gave the figures above.

Second full run
---------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` started at 06:01 on the final database of commit 26da1c4 (flow stages) with the configuration of commit f107c04. The layout stages were already built from the same files, so make ran the checks only: ``signoff run`` beside the floorplan and scan check, the scan flush with its capture pulse, the four-state run and the clock check. The final database is the detailed route without the ECO stage, which was stopped (``route.rst``).

==============  ============  ==============================================================
Check           Items         Result
==============  ============  ==============================================================
lock            2 of 2        pass
size            2 of 2        pass
structure       7 of 7        pass
design          14 of 14      pass
bench           14 of 14      pass
coverage        3 of 3        pass
equiv           6 of 6        pass
mutants         2 of 2        pass, 30 of 30 and 18 of 20
placement       4 of 4        pass, die area within the frozen outline
crossings       8 of 8        pass
gatesim         20 of 20      pass
rtl             5 of 6        open, 14 registers (``rtl.rst``)
power           4 of 4        pass
lvs             7 of 7        pass
grid            7 of 7        pass
drc             3 of 3        pass
parasitics      3 of 3        pass
electrical      10 of 19      fail, slew on 29 pins at SS and 33 at FF
slack           52 of 66      open, see below
corners         14 of 14      pass
antenna         n/a           the kit has no antenna rules
==============  ============  ==============================================================

The checks that had not reported when this record was written were listed in the README of that commit.

Timing
~~~~~~

Worst slack of each mode and corner, from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

=====  =======  ============  ===========
Mode   Corner   Setup (ps)    Hold (ps)
=====  =======  ============  ===========
func   SS       -1.6          -6.8
func   TT       +246.9        -4.1
func   FF       +331.0        -16.7
mbist  SS       -1.6          -6.8
mbist  TT       +246.9        -4.1
mbist  FF       +331.0        -16.7
shift  SS       +4,758.9      -27.2
shift  TT       +4,829.0      -24.0
shift  FF       +4,867.0      -21.5
=====  =======  ============  ===========

.. code-block:: text

   fail setup/func/SS: -0.001561 ns, u_push.m1_sum85[2]$_DFF_P_/QN to u_push.m2_product[27]$_SDFF_PN0_/D; 1 of 25216 endpoints miss
   fail hold/func/SS: -0.006795 ns, scan_in[2] to u_regs.bridge_rdata[5]$_SDFFCE_PN0P_/SI; 1 of 25210 endpoints miss
   fail hold/func/FF: -0.016695 ns, u_l1_bank_2_collar.mem_addr[1]$_DFF_P_/QN to u_l1_bank_2.u_macro/addr_in[1]; 215 of 25210 endpoints miss
   fail removal/shift/SS: -0.027234 ns, ctl_rst_n to u_ctl_reset_sync.u_stage_2/SETN; 2 of 4 endpoints miss

Against the first run, the pixel ports and ``rst_n`` now meet hold and removal at every corner: their first registers hang on branches 23.5 ps (SS) and 13.0 ps (FF) ahead of the mean arrival. The misses that remain are the inputs of the tall SRAMs whose clock still arrives after their collars, one scan input whose chain head is on a late leaf, the removal of ``ctl_rst_n``, which was left off the early branches after a branch on the small ``ctl_clk`` tree arrived 175 ps late in a trial, and one setup endpoint in the push unit. The ECO stage repaired the first and last in the flow's timer, whose extraction had matched sign-off to 0.1 ps on the first run's route, but its detailed route diverged.

First full run
--------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=10`` started at 23:15 on the working tree after commit 62f40db, the state that the landing commit holds. The layout stages were already built from the same files, so make only ran the checks. ``signoff run`` took 107 minutes and ended ``SIGNOFF FAIL``: every failing check but ``structure`` failed only on a row of the pending list that was written before the layout existed, and those rows are removed. The open checks are ``rtl``, ``slack`` and ``record``. The floorplan check, the scan flush and the four-state run were started by hand on the same final database while the sign-off command was still running.

Results, first run
~~~~~~~~~~~~~~~~~~

Each row is the run's own line. "Pending row only" means the check passed and failed only on its row in the pending list, which was written before the layout existed and is now removed.

==============  ===============================  ==============================================
Check           Items                            Result
==============  ===============================  ==============================================
lock            2 of 2                           pass
size            2 of 2                           pass
design          14 of 14                         pass
bench           14 of 14                         pass
coverage        3 of 3                           pass
mutants         2 of 2                           pass, 28 of 30 and 18 of 20, four survivors
gatesim         20 of 21                         pending row only, every run passes on both netlists
equiv           6 of 7                           pending row only
crossings       8 of 9                           pending row only
structure       6 of 7                           fails on the constant ``map_data[59]``
rtl             4 of 6                           fails, see below
placement       4 of 5                           pending row only
macros          23 of 24                         pending row only
grid            7 of 8                           pending row only
antenna         0 of 1                           pending row only, the kit has no antenna rules
power           4 of 5                           pending row only
ir              2 of 3                           pending row only
lvs             7 of 8                           pending row only
drc             3 of 4                           pending row only, 202 of 1,008 windows drawn
electrical      19 of 20                         pending row only
parasitics      3 of 4                           pending row only
corners         14 of 15                         pending row only
slack           54 of 66                         hold misses, see Timing
constrained     26 of 26                         pass
clocks          24 of 25                         pending row only
exceptions      3 of 3                           pass
sdc             30 of 30                         pass
routing         5 of 6                           pending row only, no marker, open or short
goals           4 of 4                           pass, the frame and MBIST cycle counts
record          0 of 1                           no ``runs/signoff.csv`` yet
levels          N/A                              no hardened block
frozen          N/A                              nothing frozen
faults          N/A                              no project fault listed
==============  ===============================  ==============================================

Timing
~~~~~~

Setup and hold from the sign-off timer, extracted parasitics, clocks propagated, one session for each mode and corner:

=======  ======  ============  ==========  =================
Mode     Corner  Setup WNS     Hold WNS    Hold misses (TNS)
=======  ======  ============  ==========  =================
func     SS      +3.2 ps       -35.4 ps    31 (-555 ps)
func     TT                    -33.4 ps    31 (-518 ps)
func     FF      +297.8 ps     -33.2 ps    36 (-594 ps)
mbist    SS      +3.2 ps       -35.4 ps    31 (-555 ps)
mbist    TT      +222.3 ps     -33.4 ps
mbist    FF      +297.8 ps     -33.2 ps
shift    SS      +4,894 ps     -69.9 ps    35 (-753 ps)
shift    TT      +4,915 ps     -57.7 ps
shift    FF      +4,928 ps     -50.0 ps    40 (-736 ps)
=======  ======  ============  ==========  =================

Setup closes in every mode and corner, by 3.2 ps in the functional mode at SS. Every hold miss starts at an input port:

- In func and mbist, ``pix_amp``, ``pix_depth`` and ``scan_in`` reach their first register with up to 35 ps too little delay. The port budgets count from ``u_regs.access_addr[8]``, the register nearest the mean arrival (363 ps at SS), while the pixel input registers sit on later leaves, and the input buffer and its wire are all that lies between. The flow's repair counted from a reference chosen on its own parasitics and saw these paths met by 13 ps.
- In shift, ``rst_n`` and ``ctl_rst_n`` reach the reset synchronizers through the test bypass with 50 to 70 ps too little delay.

Worst func hold paths at SS::

    hold -0.035436 u_backproj.vtx_vx[5]$_SDFF_PN1_/SI scan_in[6]
    hold -0.031217 u_normal.cross_part_4[5][14]$_DFF_P_/SI scan_in[5]
    hold -0.030835 u_pixel_in.pin_amp[9]$_DFF_P_/D pix_amp[9]
    hold -0.026168 u_pixel_in.pin_depth[9]$_DFF_P_/D pix_depth[9]

These are a few dozen endpoints, each on a port's own net, which hold buffers at the ports close without touching the rest of the layout.

Own checks
~~~~~~~~~~

=============================================  ======================================================
Check                                          Result on the final database
=============================================  ======================================================
floorplan and scan (``make final-check``)      12 of 12 pass: utilization 55.9%, core 347.87 x 267.57 um at 1.300:1, SLVT 3.1%, macro row, channels, halos, pins, 8 chains of 1,407 to 1,408 flops, supplies, routing layers
scan flush (``make scan-flush``)               10 of 10 verdicts pass, every chain at its traced length and polarity, 504 s
four-state (``make four-state``)               9 of 9 verdicts pass, 133 s
=============================================  ======================================================

Figures
~~~~~~~

- Cells 91,028 with 2,858 SLVT (3.1%), utilization 55.9% of the 93,079 um^2 core.
- Signal wire 544,938 um, 844,788 vias, no router marker.
- Static IR drop 1.51% on VDD (10.6 mV) and 1.40% on VSS (9.8 mV), fed over the 16 and 17 M9 pin shapes, with the macros at the powers that the specification estimates.
- Workload power 91.6 mW at TT, summed over the run's instance table. Its activity comes from a simulation without cell delays, so glitches are left out.
- Clock reference for the port budgets: ``u_regs.access_addr[8]`` at 363 ps for ``clk`` and ``u_reg_bridge.port_addr[3]`` at 70 ps for ``ctl_clk`` (func, SS).
- Bench figures (unchanged by the layout): frame 93,578 cycles, last pixel to last level-4 word 3,803, to last word 55,051, MBIST 20,485.

Not done in this run
~~~~~~~~~~~~~~~~~~~~

- The ``structure`` check failed on ``map_data[59]``, which is constant. It is the top bit of the 20-bit vertex z field, which a 13-bit depth times 64 never reaches. The configuration now lists it under ``[[allow]]`` with that reason, and ``signoff run --only structure`` then gave 7 of 8 items, the eighth being the pending row, which is removed.
- The ``rtl`` check pairs the registers of the RTL with those of the final netlist. 432 of 11,421 registers and 360 of 1,203 macro inputs differ in their next state, and 776 RTL registers (``u_normal.scale_part[8]`` among them) and 299 netlist registers with generated names have no partner. The synthesized and final netlists are equivalent, so the difference arises in synthesis. We have not diagnosed it.
- No ECO was run. The hold misses above are the next work.
- The run was made without ``--record``, so ``runs/signoff.csv`` does not exist yet.

Run of commit 59cbc75
---------------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build folder in the main working tree, on a 15-core machine: the flow from synthesis to GDS with the ECO and its finish stage, then the sign-off command beside the project's own checks. The flow stages ran from the files of the commits named in ``route.rst``, which commit 59cbc75 holds unchanged. The command's checks took 48 minutes. It wrote ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL skiver_dcu (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

``rtl``, ``slack``, ``electrical`` and ``record`` passed every item of their own and failed only because their pending rows had nothing left to cover (``fail pending/*: nothing fails under the pending row``). The rows were removed. ``clocks`` failed on the port registers of ``clk``::

    fail port_skew/func/SS/clk: 0.080222 ns (at most 0.04715), u_pixel_in.pin_valid$_SDFF_PP0_/CLK at 0.26, mean 0.3403; 4 of 160 port registers over
    fail port_skew/func/TT/clk: 0.060717 ns (at most 0.04715), ... 3 of 160 port registers over
    fail port_skew/func/FF/clk: 0.049979 ns (at most 0.04715), ... 2 of 160 port registers over

The early branches that carry the port registers (``clock_tree.rst``) were aimed at the latest port register, 28.4 ps ahead of the mean, and nothing held the earliest ones, which arrive up to 80 ps ahead. This is the first run in which the check reported, since the run of 26da1c4 had not reached it at landing, and the miss stands in ``signoff/pending``.

============================  ==============  ==============  ==============
Slack (ps), worst endpoint    SS              TT              FF
============================  ==============  ==============  ==============
setup, func and mbist         +5.3            +246.3          +328.9
hold, func and mbist          +10.0           +10.7           +4.5
setup, shift                  +4,810.8        +4,865.9        +4,894.9
hold, shift                   +10.0           +10.7           +4.5
removal, shift                +21.5           +9.9            +6.8
============================  ==============  ==============  ==============

Every total negative slack is zero. The worst setup path runs from ``u_push.m1_sum85[2]`` to ``u_push.m2_product[27]``, the worst hold at SS and TT from ``scan_in[3]`` to the scan input of ``u_lc_bank_2_collar.rdata[59]``, and at FF from ``u_l1_bank_1_collar.mem_addr[8]`` to its macro's ``addr_in[8]``. Removal in shift is worst on ``rst_n`` at the core reset synchronizer, the control reset now meeting it after the shift-mode hold stage.

Other figures of the run: slew at most 290.6 ps against 320 ps (``place14684/A``, SS), capacitance at most 18.3 fF against 23.0 fF, clock slew at most 19.1 ps; static IR drop 1.53% on VDD and 1.58% on VSS; power 132.9 mW at TT over the workload, of which 96.3 mW macros (estimates); 0 DRC violations beyond the 18 rules that stock blocks break too (81,090 markers there, 202 of 1,008 windows), 0 routing violations, opens or shorts; 515,021 um of wire and 803,474 vias; LVS, equivalence, gate-level bench (20 of 20), mutants, coverage, crossings and goals passed. The project's own checks on the same final database: scan flush with capture 19 of 19, four-state 9 of 9, floorplan and scan check 13 of 13, clock check 96 passed and 57 failed (every failure an SRAM lead, ``clock_tree.rst``).

The release run (``--release``, 14 cores, same final database, pending list without the four stale rows) took 48 minutes and ended ``SIGNOFF FAIL skiver_dcu (not signed off): 28 passed; failed: clocks``. Every other check passed, ``record`` with all 19 figures equal to ``runs/signoff.csv``.

Run of commit 63a15be
---------------------

Every stage was built from an empty build folder in the main working tree, on a 15-core machine at 12 threads: ``make place`` first, then the tree stage with the files of commit 63a15be before they were committed, and then ``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, which found both up to date by their content and built the rest, from the scan order through the ECO and its finish stage to GDS, and then ran the sign-off command beside the project's own checks. The stages took about two hours in all and the command's checks 70 minutes. It wrote ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL skiver_dcu (not signed off): 25 passed; failed: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` passed every item of its own, the port skew of ``clk`` included (34.3 ps at SS, 33.0 at TT and 32.2 at FF, against 47.2 ps; 0 of 160 port registers over), and failed only on the pending row of the port skew, which had nothing left to cover and was removed. The other two failures::

    fail registers: 14 of 11974 registers' next states differ from the RTL: u_normal.estimate[1][14], u_normal.g_newton[0].update_high[10], ... and 9 more
    note: 6 registers of the RTL have no partner: u_normal.g_newton[0].estimate_pipe[6][14], ... [2][14] and 1 more
    fail removal/shift/FF: -0.00488 ns (at least 0), rst_n to u_core_reset_sync.u_stage_1/RESETN; 2 of 4 endpoints miss, by 0.007903 ns in all

The ``rtl`` failure is the one that ``rtl.rst`` diagnoses: synthesis ties bit 14 of the estimate pipeline to a constant, and the six RTL registers have no partner. The run of 59cbc75 passed that check with the same synthesis. The removal path at FF::

    0.2040   reference clock at u_filter.s6_difference[1][6]$_DFF_P_/CLK (register nearest the mean, early)
    0.2483 ^ u_core_reset_sync.u_stage_1/RESETN (rst_n, its input buffer and three hold buffers)
    0.2257 ^ u_core_reset_sync.u_stage_1/CLK (clkbuf_port_0, late)
    0.2532   data required time (10 ps uncertainty, 17.5 ps removal time)
   -0.0049   slack (VIOLATED)

The synchronizers' port branch leads the mean by about 27 ps at SS in the tree stage, but at FF its late arrival comes 22 ps after the early reference. The shift stage had left this removal at +5.2 ps with placement parasitics. The ECO repairs only in the functional mode, whose constraints drop hold and removal on the reset ports, so nothing repaired it on the route. The flow's own extraction read the same path at +2.7 ps, 7.5 ps above the sign-off command's fast corner (``route.rst``).

============================  ==============  ==============  ==============
Slack (ps), worst endpoint    SS              TT              FF
============================  ==============  ==============  ==============
setup, func and mbist         +11.5           +255.8          +317.7
hold, func and mbist          +19.0           +15.3           +7.3
setup, shift                  +4,823.5        +4,876.7        +4,896.5
hold, shift                   +19.0           +15.3           +7.3
removal, shift                +16.1           +0.7            -4.9
recovery, func                +856.5          +879.5          +894.6
============================  ==============  ==============  ==============

Every total negative slack is zero except the removal in shift at FF (-7.9 ps over 2 endpoints). The worst setup path at SS runs from ``u_seq.pass[1]`` to ``u_seq.fine_word[6]``, the worst hold at SS from the read data of ``u_l0_bank_5`` into its collar, at TT a scan hop from ``u_l0_bank_2_collar.mem_addr[9]`` to ``u_l0_bank_3_collar.mem_we``, and at FF ``u_normal.tag_pipe[22][0]`` to ``[23][0]``.

===============================================  ======================================================
Check                                            Result on the final database
===============================================  ======================================================
floorplan and scan (``make final-check``)        13 of 13 pass, outline frozen, 8 chains of 1,496 flops
scan flush (``make scan-flush``)                 19 of 19 verdicts pass, 58 lockup latches, one capture
four-state (``make four-state``)                 9 of 9 verdicts pass
clock check (``make clock-check``)               156 pass, 3 fail: the lead of ``u_l0_bank_0`` at FF, 23.6 ps against 25 ps, in each mode
===============================================  ======================================================

Figures
~~~~~~~

- Cells 83,213 placed, 2,767 SLVT (3.3%), utilization 55.5% of the 93,079 um^2 core; 2,468 hold buffers (1,565 at clock repair, 7 in shift, 622 at global routing, 274 in the ECO).
- Signal wire 513,971 um, 797,902 vias, no router marker, DRC 0 beyond the 18 rules that stock blocks break.
- Static IR drop 1.73% on VDD (12.1 mV, at ``clkbuf_port_10_tap``) and 1.62% on VSS (11.4 mV), fed over the 16 and 17 M9 pin shapes.
- Workload power 132.7 mW at TT, of which 96.3 mW are macros with the specification's estimates added.
- Mean ``clk`` register arrival 344.6 ps at SS, 265.3 ps at TT and 220.5 ps at FF; ``ctl_clk`` 78.3, 59.9 and 49.5 ps. Clock slew at the clock pins 26.2 ps at TT.

Release run of 63a15be
~~~~~~~~~~~~~~~~~~~~~~

On the same final database, after ``make views`` (48 of 48 read-backs passed) and with ``runs/signoff.csv`` and the pending list of commit 58d953d, ``signoff run signoff/skiver_dcu.toml -j 9 --release --out build/signoff/release`` took 67 minutes beside a trial flow run and ended::

    SIGNOFF FAIL skiver_dcu (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` and ``slack`` fail on their open items, the same 14 registers and the same removal of ``rst_n`` at -4.9 ps; ``clocks`` passed with the port skew row gone, and ``record`` passed 19 of 19 figures.
