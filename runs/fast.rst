Speed grade
===========

The speed grade, ``skiver_dcu_fast``, lays out the ECO's patched RTL with ``clk`` at 833 ps in the outline, floorplan, pins and grid of the compact derivative (specification, Speed grade). Its stages are those of the compact derivative under ``LAYOUT_VARIANT=fast`` in ``build/fast``. Layout stages ran at 12 threads (``FAST_CORES``) on a 15-core machine. Figures are the flow's own timer at SS with placement or global-route parasitics unless a sign-off run is named.

Bench at 833 ps
---------------

Before the first synthesis, ``make fast-bench`` (commit 40510c9) ran the locked testbench on the patched RTL with the grade's design description. Every simulation got ``+period_ns=0.833`` and its log printed ``SIGNOFF clock clk 0.833000``. ``lock`` passed 3 of 3, ``design`` 14 of 14 and ``bench`` 15 of 15. The cycle counts did not change (frame 93,578, last pixel to last level-4 word 3,803, last pixel to last word 55,051, March C- 20,485).

Synthesis with the frozen settings
----------------------------------

``make fast-synth`` at commit 40510c9 mapped the patched RTL with the frozen design's settings and ABC's target at 833 ps. It gave 74,211 cells and 48,769.6 um^2. Apart from source attributes the netlist equals the one mapped for 943 ps, so ABC's target period changes nothing in this script.

First placed trial
------------------

The placement of that netlist in the compact floorplan (``make fast-place``, commit 24dfcc9, the same flow as 40510c9) ended far from the period::

   3_3_repair   worst slack max -107.87   tns max -48944.54   SLVT cells: 4241 of 81437 (5.2%)   69% utilization
   3_4_place    worst slack max -107.53   tns max -47657.77   failing setup endpoints: 1004

``make fast-path-classes`` sorted the failing endpoints by the units of their start and end registers. Every class failed by 60 to 110 ps, and every worst path had 21 to 27 cells with 750 to 810 ps of gate delay and 70 to 100 ps of wire. The picture of this placement is ``runs/fast_placed_units_first.png``.

=============================  =========  =========  ========  =====  =======  =======  ============
Class (start unit, end unit)   Endpoints  Worst ps   TNS ps    Cells  Gate ps  Wire ps  Longest hop
=============================  =========  =========  ========  =====  =======  =======  ============
backproj, backproj             64         -107.5     -3,666    26     809      73       14 um
normal, normal                 238        -106.9     -11,854   25     788      94       29 um
seq, seq                       68         -105.4     -2,240    26     782      88       19 um
backproj, normal               16         -100.8     -792      25     800      76       34 um
filter, pull                   72         -93.7      -4,358    23     794      80       73 um
filter, filter                 7          -92.4      -424      25     798      69       6 um
push, push                     29         -86.5      -1,394    26     790      71       8 um
seq, lc_bank collars           180        -78.9      -8,057    27     778      70       73 um
pull, pull                     5          -77.5      -217      21     783      70       6 um
filter, lc_bank collars        107        -71.3      -5,231    26     780      71       77 um
filter, l1_bank collars        105        -66.8      -4,852    26     767      70       64 um
seq, pull                      68         -65.3      -2,869    23     747      98       89 um
seq, l1_bank collars           45         -62.0      -1,704    26     755      76       91 um
=============================  =========  =========  ========  =====  =======  =======  ============

The wires are short against the gates, and the misses are spread over every unit, so neither the sequencer's place nor the channels were the cause. The worst path of ``u_backproj`` is the 21 x 6 bit multiply from ``depth_pipe`` to ``row_part``, about 30 levels of XNOR and majority cells.

Two trials by hand on ``3_3_repair.odb`` (their scripts were not kept, so they are not repeatable from the repository) showed how far threshold and sizing go on this netlist:

- ``repair_timing`` with unlimited passes and ``-repair_tns 100``: -107.9 to -76.6 ps, TNS -15.4 ns, 9.8% SLVT.
- Every LVT logic cell with negative output slack swapped to its SLVT twin (6,106 cells, 12.7% SLVT): -82.6 ps, TNS about -2.7 ns. The worst path was then the multiply above in SLVT cells alone, 856 ps against 773 ps required, with a chain of three fanout-one repair buffers (about 55 ps) in it.

With the twins only 15 to 20% faster, a path of 790 ps of gates that misses by 110 ps needs most of its cells swapped, so the cause had to be taken out in synthesis.

ABC's scripts
-------------

The platform's synthesis runs ABC with its speed script (``abc_speed.script``, ``&if -g`` with SOP balancing) unless ``ABC_AREA`` is set, when it runs ``abc_area.script``, which also maps for delay. We synthesized three variants of the grade in folders of their own and timed each netlist with ideal clocks and no wires, at SS, with the functional constraints at 833 ps:

==============================  ======  ==============  ========  ==========
Synthesis                       Cells   Area (um^2)     WNS (ps)  TNS (ns)
==============================  ======  ==============  ========  ==========
frozen settings (speed script)  74,211  48,769.6        -262.6    -48.3
Booth multipliers (``-booth``)  76,479  48,963.8        -194.6    -13.3
``ABC_AREA = 1``                76,777  48,760.2        +103.8    0
both                            81,207  49,249.2        +1.9      0
==============================  ======  ==============  ========  ==========

``ABC_AREA = 1`` alone gave 366 ps more slack for the same area and 3.5% more cells, and ABC took 39 s against 98 s. The Booth variant was worse with either script. The grade synthesizes with ``ABC_AREA = 1`` (``flow/fast/config.mk``). The builds of releases 1.1 to 1.3 keep the frozen script.

Placement with ABC's delay script
---------------------------------

The placement of the new netlist (``make fast-place``, the flow of 24dfcc9 with ``ABC_AREA = 1``) met the period with almost no threshold swap::

   3_3_repair   worst slack max 0.04    tns max 0.00    SLVT cells: 167 of 77343 (0.2%)   68% utilization
   3_4_place    worst slack max -0.03   tns max -0.03   failing setup endpoints: 1

The one failing endpoint is ``u_seq.port_c_addr[5]`` from ``u_seq.pass[3]``, 26 cells with 685 ps of gates and 84 ps of wire. The placed picture is ``runs/fast_placed_units.png`` (``make fast-unit-picture``). The sequencer still sits in the channel between ``l0_bank[2]`` and ``l0_bank[3]`` with its centroid at x = 105 um, as in the compact derivative.

==========================  ================  ================
3_4_place at SS             frozen synthesis  ``ABC_AREA = 1``
==========================  ================  ================
WNS                         -107.5 ps         -0.03 ps
TNS                         -47.66 ns         -0.03 ps
failing endpoints           1,004             1
SLVT cells                  4,241 (5.2%)      167 (0.2%)
cells after repair          81,437            77,343
utilization                 69%               68%
==========================  ================  ================

Clock tree
----------

The tree stages of the compact derivative ran unchanged on that placement (``make fast-global-route``, commit e785f06). The collar stage had more to do at 833 ps than at 943 ps. It put 62 clock buffers ahead of collar registers on 49 leaves (8 in the compact derivative), most of them for ``prev_row``, ``l1_bank[1]`` and ``l1_bank[2]``, whose clock pins arrive at 222.7 to 246.5 ps at FF. The clock repair stage started from -49.73 ps of setup and -54.95 ps of hold and ended at +1.61 ps and +3.10 ps, with 1,726 hold buffers and 863 SLVT cells (1.1%). The shift hold stage added 21 hold buffers (+5.04 ps).

The project's clock check on ``4_4_shift_hold.odb`` (``make -f flow/fast.mk clock-check`` with ``CLOCK_ODB`` set to that stage) passed 153 of 159 verdicts. The six failures were the parasitics verdicts of an unrouted database::

   PASS register_spread func SS: 94.7 ps (348.2 to 442.8 ps), at most 100.0 ps
   PASS port_skew func SS: earliest port register 36.3 ps ahead of the mean 384.1 ps, at most 41.7 ps
   PASS port_skew func FF: earliest port register 27.4 ps ahead of the mean 245.7 ps, at most 41.7 ps
   PASS sram_lead u_prev_row.u_macro mbist FF: 33.9 ps (clock pin 246.5 ps, 131 collar registers 280.5 to 290.0 ps), 25.0 to 200.0 ps

Every SRAM lead passed at SS and FF, and the port registers stand 36.3 ps from the mean at SS, inside the bar of 41.7 ps. The register spread of 94.7 ps is inside 100 ps but above the aim of 60 ps, because the collar stage holds back the collar registers of the late macros.

Static IR drop before routing
-----------------------------

No routed sign-off run of the grade exists before detailed routing, so ``make fast-ir-estimate`` takes the instance powers from the timer at TT with a toggle rate of 0.1 on every data net, scaled to release 1.1's workload power with its dynamic part raised by 943/833 (``flow/fast/power_estimate.tcl``), and adds the grade's macro estimates. The drop is then computed as for the compact derivative (``flow/compact/ir_estimate.tcl``), each rail fed over its M9 pins. On ``4_4_shift_hold.odb``::

   timer at TT: macros 63.93 mW, cells 46.82 mW dynamic and 0.090 mW leakage
   scaled to macros 64.2 mW, cells 37.9 mW dynamic and 2.6 mW leakage
   power 149.6 mW, macros 109.1 mW, 81600 cells by name
   VDD  Percentage drop  : 0.95 %
   VSS  Percentage drop  : 1.14 %

The worst nodes are the clock buffers in the channel between ``l0_bank[2]`` and ``l0_bank[3]``. On ``3_4_place.odb`` the same estimate read 15.36% at ``u_normal.u_clock_gate.u_icg``, whose output drove the whole unbuffered gated clock of the normal unit before the tree, so only the tree stage is a fair input. The timer's uniform toggle rate spreads the power more evenly than the workload does. The compact derivative's estimate on its tree stage read 1.13% on each rail, and its sign-off gave 1.18% and 1.61%, so we expect up to about 1.6% on VSS at sign-off, under the limit of 2%. The grid of the compact derivative (M7 to M9 at 10.8 um) is kept.

Global route
------------

Global routing of the tree stage (``5_1_global_route``) had no overflow on any layer (12.45% of the resources used, 637,954 um of wire). Its repair started at -43.42 ps with global-route parasitics and ended at -2.11 ps, TNS -4.54 ps, hold +3.85 ps, with 168 more hold buffers and 985 SLVT cells (1.2%). The miss is 0.25% of the period, inside the bar of about 2% for detailed routing, so the route started from this database.

Detailed route and repair
-------------------------

The first route (``make -f flow/fast.mk fast``, the flow of e785f06) took 32 minutes in the detailed router (25.4 GB) and ended with no violation and 509,517 um of wire. In the flow's own extraction the routed database had +6.9 ps of setup and -3.3 ps of hold at SS. The repair on the routed database added 382 hold buffers, and the ECO route of its changes (28 minutes, 27.8 GB) ended clean. The threshold repair then swapped 4 cells and moved setup from +7.0 ps to +8.0 ps, with hold at +4.1 ps::

   swap _117569_ AND5x1_ASAP7_75t_L to AND5x1_ASAP7_75t_SL (106.5 ps on the path), setup 7.7 ps before
   threshold repair: 4 cells swapped, setup 7.0 ps to 8.0 ps, hold 4.1 ps to 4.1 ps
   threshold repair check: setup 8.0 ps, hold 4.1 ps

No path made of SLVT cells alone missed the repair's margin, because the design carries 1.2% SLVT cells and the worst paths still had LVT cells to swap. The repair of release 1.3, which swaps LVT cells only, was therefore enough, and no new repair for SLVT-only paths was written.

Sign-off of the first route
---------------------------

``make signoff-fast NUM_CORES=8 SIGNOFF_CORES=8`` on that database ran the sign-off command and the project's scripts::

   SIGNOFF FAIL skiver_dcu_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for skiver_dcu_fast: run once with --record, and commit it

Every check but ``record`` passed, and ``record`` fails only because the grade has no row yet; the release build writes it. The figures were setup +8.0 ps at SS, hold +4.1 ps at FF, removal of ``rst_n`` in shift +26.2 ps at FF, the port registers of ``clk`` 31.4 ps from the mean at SS (bar 41.7 ps), 148.7 mW on the workload at 833 ps, and a static drop of 1.34% on VDD and 1.53% on VSS at the root buffer. The drop is between the estimate on the tree stage (1.14% on VSS) and the specification's expectation (1.85%). SLVT came to 989 of 82,225 cells (1.2%). The floorplan and scan check passed 15 of 15, the scan flush every chain with capture, and the four-state run 9 of 9. ``make views-fast`` wrote and read back the views (48 of 48) and found the pin order equal to ``doc/pin_order_compact.csv`` (320 lines) and, along each edge, to ``doc/pin_order.csv``.

The project's clock check failed 3 of 159 verdicts, the same lead in each mode::

   FAIL sram_lead u_l1_bank_2.u_macro func FF: 22.5 ps (clock pin 200.2 ps, 52 collar registers 222.8 to 235.3 ps), 25.0 to 200.0 ps

On the tree stage this lead was 34.1 ps with placement parasitics, so it lost 11.6 ps to the routed wires, and ``ray_row`` lost 12.6 ps (42.1 to 29.5 ps). The collar stage aims at 25 ps plus a margin of 8 ps for that change, which the compact derivative measured. The grade's tree is faster and its collar registers are held back further, so the margin was too small. The grade now sets a margin of 16 ps (``flow/fast/closure.tcl``), and the layout is built again from the tree stage.

Second route, collar margin of 16 ps
------------------------------------

The layout was built again from the tree stage with the margin of 16 ps (commit 9984d42). The collar stage added 103 clock buffers (62 before). The clock repair ended at +2.04 ps and +3.84 ps with 1,811 hold buffers, global routing again had no overflow and ended at -0.63 ps, and the detailed route (36 minutes) and the ECO route of 318 hold buffers ended clean. The threshold repair swapped one cell (setup +3.6 to +8.1 ps, hold +3.5 ps).

``make signoff-fast`` on this database gave the same verdict as on the first route, ``SIGNOFF FAIL skiver_dcu_fast: 28 passed; failed: record``, with setup +8.1 ps at SS, hold +3.5 ps at FF, removal in shift +32.1 ps at FF, the port registers of ``clk`` 31.8 ps from the mean at SS, 148.9 mW, a drop of 1.34% on VDD and 1.53% on VSS, 907 SLVT cells of 82,277 (1.1%) and 508,986 um of wire. The floorplan and scan check passed 15 of 15, the scan flush 19 of 19, the four-state run 9 of 9, and ``make views-fast`` 48 of 48 read-backs with the pin order equal to ``doc/pin_order_compact.csv``. The hold buffers of the flow add up to 2,325 (1,811, 22, 174 and 318).

Every SRAM lead now passes (``l1_bank[2]`` 30.0 ps at FF and 46.9 ps at SS), but the project's clock check failed 9 of 159 verdicts in two new items::

   FAIL register_spread func SS: 103.7 ps (301.1 to 404.8 ps), at most 100.0 ps
   FAIL port_lead func SS: latest port register -2.6 ps ahead of the mean 336.3 ps, at least 0.0 ps
   FAIL port_lead func FF: latest port register -0.7 ps ahead of the mean 215.3 ps, at least 0.0 ps

The latest arrival is a collar register of ``prev_row`` (404.8 ps), which the larger margin holds back by 16 ps more, so the spread grew from 86.2 ps to 103.7 ps. The port lead was thin from the start. The tree stage aims the latest port register 15 ps ahead of the mean at SS (``port_clock_lead``), but on the tree stage of the first route it stood only 6.4 ps ahead, because two ``pix_`` branches arrived 7.4 and 9.7 ps after their target (``port_2 ... arrival 393.7 ps, target 384.0 ps``). The routed wires then moved it by a few ps either way: +3.5 ps in the first route and -2.6 ps in the second.

The three clock items therefore pull against each other at 833 ps. A later lead for the late macros raises the spread, and the port registers have about 7 ps of room between the port lead (at or ahead of the mean) and the port skew bar (at most 41.7 ps ahead). The next attempt keeps a collar margin that holds the lead of ``l1_bank[2]`` (about 12 ps, taken from the loss of 11.6 ps measured above), brings the ``pix_`` port branches to their target on the tree stage so that the port lead has its 15 ps, and is judged by the clock check on the routed database. It was not run in this session.

Proofs of the shared flow files
-------------------------------

The constraints, ``flow/config.mk``, ``flow/clock_check.tcl``, ``flow/eco.mk`` and the ``Makefile`` are read by the builds of releases 1.1 to 1.3, so they must be proven by one ``make signoff`` and one ``make signoff-compact``. The reference list of the ECO's cell changes must come from a build of release 1.2. In this session a clean checkout of commit 1ffbeca (release 1.2) was started to give that list (``make eco-cell-changes``), and ``make signoff`` of commit 43e66e6 was started beside the grade's second route. With three detailed routers in 47 GB the machine ran out of memory, and ``make signoff`` was stopped in the frozen design's detailed route. Neither run had finished when this record was written, so neither proof has been made.

CI
--

``make ci`` now runs the grade's synthesis and flow through scan stitching, its floorplan and scan check with the compact derivative's failing cases, and ``signoff run --early`` on its placed database, beside those of the frozen design and the compact derivative. The trial of e785f06 on a clean clone with an empty HOME passed in 11.9 minutes (``SIGNOFF PARTIAL skiver_dcu_fast: 4 passed``, floorplan check 15 of 15), and that of 9984d42 in 16.2 minutes beside the grade's sign-off run. The trial of b5641dd failed in its first minute::

   md5sum: build/eco/src/rtl/dcu_backproj.sv: No such file or directory
   make[1]: *** [flow/eco.mk:47: build/eco/flow/stamps/synth.md5] Error 1

The grade's targets run in a make of their own, and both makes copied the ECO's patched sources at once. The CI target now copies them before its parallel step, and the ECO's stamps are written through a file of each make's own. The trial of 19b41d7 then passed in 10.9 minutes.

Repair of the BIST entry
------------------------

Four faults were found in the design of releases 1.1 to 1.3, which the speed grade now repairs. The RTL and the constraints of those releases stay as they are, so that they still build. The grade's sources are a copy with ECO 1's patches and then the repair's (``eco/repair/``), made by ``make repair-src`` in ``build/repair/src``.

- ``bist_en`` first sampled high within about one row width after a frame's last pixel, in its row flush, corrupted every word of the next frame. ``dcu_pixel_in`` loaded ``px_valid`` from ``flushing`` at the edge that raised ``frame_abort``, so one flush position passed the filter's clear and advanced its level-0 word slot after ``frame_abort`` had fallen. ``px_valid`` now leaves out the flush at the abandoning edge.
- A ``bist_en`` pulse of one cycle in an output pass let one word of the abandoned frame out. The pull's output register stops on ``frame_abort``, one edge after ``bist_mode`` stops the back-projection and the normal unit, so the word that it loaded at the edge that raised ``frame_abort`` was taken once ``bist_mode`` had fallen. The back-projection now drops a word that arrives with ``frame_abort`` too. The same stray read met a held ray-table access released at that edge and fired the register unit's assertion against a shared table cycle.
- The shift constraints held ``scan_en`` at 1 on the port, which also drives the test enable of both clock gates. OpenSTA passes no rising edge through a kit clock gate whose SE is held at 1, so every register behind a gate was untimed in shift. The repaired constraints hold the SE pins of the scan flops instead.
- Every mode held ``bist_en`` by case analysis, so its 425 ps budget was timed nowhere. The repaired functional constraints leave it free, and it reaches only its port register ``u_mbist.bist_mode``.

The other units were read for the same pattern, a stage that is loaded at the edge that raises ``frame_abort`` and outlives it. The filter, push, pull and sequencer clear their stages, slots, packing registers, queues and pointers on ``frame_abort`` or restart them on the next frame's first pixel, and the normal unit and map output stop on ``bist_mode`` at the same edge as the back-projection. One write of the abandoned frame can still reach its macro in the cycle of ``frame_abort`` after a pulse of one cycle (``l0_write``, ``push_write`` or the head of the write-back queue), with the frame's own data at its own address. Every frame writes a word before it reads it, so this is not seen at the ports, and it was left as it is.

The repair's test patch adds two tests to the testbench, run together as ``+test=bist_abandon`` in the grade's bench, since the command allows 12 runs:

- ``bist_flush`` raises ``bist_en`` at every edge from a frame's last pixel to four edges past its row flush, on ``small13x9`` and ``small8``, held for 2 to 4 edges with the next frame at once and for 50 edges with the next frame 150 edges later (62 abandons). It checks that no word of the abandoned frame leaves, the truncation count, and every word of the next frame.
- ``bist_pulse`` sends one-cycle pulses at every edge from the second after the last pixel to the edge before the last word of ``small13x9``, through the flush, the push passes and every output pass. It checks the words up to the pulse, silence from the next cycle to 20 cycles past the frame's schedule, the counters and status, and a complete frame after each pulse.

``make repair-tests-eco-rtl`` runs both on release 1.2's RTL, where each fails by its own verdict (commit 8b44a1b)::

   the bist_flush test fails on release 1.2's RTL as it must:
     ERROR bist_flush cycle 2943: small13x9/2 after bist_en from c0+1 for 4 edges word 3 (level 3 x 0 y 1) at c0+193: vx -61047 exp -57482 ...
   the bist_pulse test fails on release 1.2's RTL as it must:
     ERROR bist_pulse cycle 3520: small13x9/0 after the bist_en pulse at c0+2 in the flush and push passes word 0 (level 4 x 0 y 0) at c0+174: vx 4196 exp 4206 ...

On the repaired RTL ``signoff run signoff/skiver_dcu_fast.toml --only lock,design,bench,coverage,mutants`` (commit 8b44a1b) passed every item, bench 16 of 16, coverage 3 of 3 and mutants 2 of 2, with the cycle counts unchanged (93,578, 3,803, 55,051 and 20,485). The tests do not cover frame widths other than 13 and 8, a March C- pass between the two frames, or frames with gaps in the pixel stream.

Third tree, port branches and margins
-------------------------------------

The repaired RTL and constraints (commit 8b44a1b) were synthesized and placed again. Synthesis gave 48,761.5 um^2, and placement ended at +1.36 ps with 136 SLVT cells (0.2%). In the functional constraints ``bist_en`` now reaches ``u_mbist.bist_mode``, so the tree stage gives that register a port branch of its own (9 groups of 31 port registers).

The clock check of the second route missed the register spread and the port lead. The spread leaves the port branches aside, so it runs from the earliest gated register of the normal unit to the latest collar register that the collar stage holds back. The collar margin therefore goes from 16 to 14 ps, about 2 ps above the loss of 11.6 ps measured for ``l1_bank[2]``. The port lead was lost on the tree stage itself, where moving taps load the nets above them. A branch that the floor had sent down ended on a level where it arrived after its target (``port_3``, 15.7 ps after it, on the highest level that a port branch may tap). The tree stage now lifts such a branch once more and gives it delay buffers while its earliest register is ahead of the floor (``port_lift_passes``), and in the grade a port branch may tap the root buffer's output as an SRAM branch may (``port_top_levels``). Its floor is 30 ps ahead of the mean (35 ps before).

=====================  ====================================  ====================================
Tree stage, SS         settings of the second route          commit a0f6314
=====================  ====================================  ====================================
port branches late     five, 5.6 to 17.7 ps                  port_5 and port_6, 7.5 and 7.7 ps
latest port register   2.7 ps after the mean                 17.2 ps ahead (12.6 ps at FF)
=====================  ====================================  ====================================

The project's clock check on ``4_4_shift_hold.odb`` of commit a0f6314 passed 153 of 159 verdicts, and the six misses are the parasitics verdicts of an unrouted database. The register spread was 99.7 ps at SS (354.5 to 454.2 ps), the port lead 17.2 ps at SS and 12.6 ps at FF, and the lead of ``l1_bank[2]`` 72.6 ps at SS and 39.8 ps at FF. The spread is at its limit before routing. In the first route it fell by 8.5 ps from the tree stage to the routed database.

The column of the second route's settings is a tree of release 1.2's RTL under those settings (commit c2b27f3), which was stopped after the collar stage.

Release build
-------------

``make signoff-fast NUM_CORES=12 SIGNOFF_CORES=12 FAST_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit a0f6314 with an empty build folder, beside a rebuild of release 1.2, in about two and a half hours. Its tree stage is equal byte for byte to that of the development build of the same commit. Global routing had no overflow and ended at -1.32 ps, the detailed route took 36 minutes, the repair on the routed database added 474 hold buffers and its route took 30 minutes, and the threshold repair swapped 9 cells (setup +1.8 to +9.5 ps, hold +5.4 ps). The hold buffers of the flow add up to 2,478 (1,875, 16, 113 and 474).

The sign-off run wrote 17 figures to ``runs/signoff.csv`` and failed only ``record``, on its own pending row, which was then removed with the row of the clock check (commit a7d7447). The project's scripts all passed on the final database: the clock check 159 of 159, the floorplan and scan check 15 of 15, the scan flush 19 of 19 and the four-state run 9 of 9::

   PASS register_spread func SS: 93.8 ps (303.5 to 397.3 ps), at most 100.0 ps
   PASS port_lead func SS: latest port register 13.4 ps ahead of the mean 337.8 ps, at least 0.0 ps
   PASS port_lead func FF: latest port register 11.0 ps ahead of the mean 216.7 ps, at least 0.0 ps

The closest SRAM leads were ``l0_bank_6`` at FF (26.6 ps) and ``prev_row`` at SS (43.9 ps). The register spread fell by 5.9 ps from the tree stage to the routed database, and the port lead by 3.8 ps at SS.

The release run ``signoff run signoff/skiver_dcu_fast.toml --release`` at commit a7d7447, on the same build, gave ``SIGNOFF PASS skiver_dcu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` 19 of 19. ``make views-fast`` read back 48 of 48 views, with the pin order equal to ``doc/pin_order_compact.csv``.

The repaired constraints time what they were meant to. The worst setup at FF is now ``bist_en`` to ``u_mbist.bist_mode``, whose budget gives +185.8 ps at SS and +24.2 ps of hold at FF. In shift the worst hold at TT and FF ends at the scan input of ``u_normal.early_x[1][0]``, behind the normal unit's clock gate. With ``scan_en`` free of case analysis its own paths are timed in shift, so the worst shift setup is now ``scan_en`` to ``u_l0_bank_1.u_macro/ce_in`` (+3,725.6 ps at SS, an estimate on the macro's typical view) and the worst scan pin path ``scan_en`` to ``scan_out[2]`` (+1,864.2 ps).

=============================  ======================  ======================
Sign-off, SS / TT / FF (ps)    second route (9984d42)  release build (a0f6314)
=============================  ======================  ======================
setup, func and mbist          +8.1 / +203.4 / +234.6  +9.5 / +213.8 / +245.7
hold, every mode               +22.6 / +14.5 / +3.5    +16.2 / +9.4 / +5.4
port skew, ``clk``             31.8 / 26.3 / 23.4      26.7 / 23.2 / 21.1
register spread, SS            103.7                   93.8
port lead, SS                  -2.6                    +13.4
power at TT                    148.9 mW                149.1 mW
static drop, VDD / VSS         1.34% / 1.53%           1.70% / 1.27%
cells, SLVT                    82,277, 1.1%            82,490, 1.3%
=============================  ======================  ======================

The README's 1.4 column comes from this build's sign-off run with ``--record`` (``build/signoff/skiver_dcu_fast``): slack, slew, port skew, drop, power and cell counts from its report, the port rows as the worst slack from or to each group of ports in the timing tables (``sta.tsv`` of each mode and corner), the clock rows from the clock check, and the hold buffers from the stage logs. The release run read the same figures.

The routed pictures ``runs/fast_routed.png`` and ``fast_routed_small.png`` are drawn from this build's GDS (``make fast-routed-picture``).
