Runs
====

Every figure is from the SS corner at 943 ps, except in the rows of the speed grade, which runs at 833 ps. Flow figures are the flow's own timer with estimated or global-route parasitics; the sign-off run extracts its own.

The releases, their builds and release runs, and the figures of each release are recorded in ``releases.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um^2)
     - Hold buffers
     - Clock spread (ps, SS)
     - Record
   * - synthesis, 2 Newton steps
     - before 7828ef1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 49,201
     - 
     - 
     - synthesis.rst
   * - placement, 2 Newton steps
     - before 7828ef1
     - detailed placement
     - -8.2
     - -68.5
     - not run
     - not run
     - not run
     - 51,504
     - 
     - 
     - placement.rst
   * - mutants
     - 7828ef1
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - yosys_read.rst
   * - synthesis, 1 Newton step
     - 08cdb77
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 48,407
     - 
     - 
     - synthesis.rst
   * - mutants
     - 08cdb77
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - CI, 1 Newton step
     - 9701f1a
     - global placement and scan stitching
     - 
     - 
     - 
     - 
     - 
     - 50,432
     - 
     - 
     - placement.rst
   * - placement, 1 Newton step
     - 1bb07aa
     - detailed placement
     - -8.8
     - -11.2
     - not run
     - not run
     - not run
     - 50,603
     - 
     - 
     - placement.rst
   * - placement, frozen RTL
     - 40122f6
     - detailed placement
     - +0.02
     - 0
     - not run
     - 
     - 
     - 50,599
     - 
     - 
     - clock_tree.rst
   * - clock tree and repair
     - 40122f6
     - clock tree
     - -18.2
     - -20.3
     - +5.0
     - 
     - 
     - 51,935
     - 13,129
     - 380 to 509
     - clock_tree.rst
   * - global routing
     - 40122f6
     - global routing
     - -3.95
     - -13.2
     - +13.3
     - 0
     - 
     - 51,995
     - 
     - 
     - global_route.rst
   * - detailed routing, fill, GDS
     - 62f40db
     - GDS
     - 
     - 
     - 
     - 
     - 0 router markers
     - 
     - 
     - 
     - route.rst
   * - CI trial
     - 3a19ded
     - global placement and scan stitching
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - full sign-off
     - 62f40db
     - sign-off
     - +3.2
     - 
     - -35.4 ps
     - 
     - DRC and LVS pass
     - 
     - 
     - 
     - signoff.rst
   * - rtl check, memories mapped early
     - scan netlist
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl.rst
   * - rtl check, flops kept
     - 26da1c4 (scan netlist)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl.rst
   * - tree trials, four builder settings
     - first run placement
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 366 to 446 at best
     - clock_tree.rst
   * - tree, branches and scan order, trial
     - first run placement
     - clock repair
     - -5.0
     - -27.2
     - +9.0
     - 
     - 
     - 51,576
     - 5,860
     - 
     - clock_tree.rst
   * - placement, registers kept
     - 26da1c4
     - detailed placement
     - -0.59
     - -0.66
     - not run
     - 
     - 
     - 51,004
     - 
     - 
     - clock_tree.rst
   * - clock tree and repair
     - 26da1c4
     - clock repair
     - -11.5
     - -70.4
     - -7.4
     - 
     - 
     - 51,685
     - 2,629
     - 96.1
     - clock_tree.rst
   * - clock tree and repair, gate buffers
     - 59cbc75
     - clock repair
     - -14.6
     - 
     - -5.6
     - 
     - 
     - 51,662
     - 2,436
     - 
     - clock_tree.rst
   * - shift-mode hold
     - 59cbc75
     - shift hold
     - 
     - 
     - +5.1 (shift)
     - 
     - 
     - 
     - 34
     - 
     - clock_tree.rst
   * - global route, slew margin
     - 59cbc75
     - global route
     - -22.2
     - 
     - +4.5
     - 0
     - 
     - 51,720
     - 367
     - 
     - route.rst
   * - detailed route
     - 59cbc75
     - detailed route
     - +6.0 (extracted)
     - 
     - -13.2 (extracted)
     - 
     - 0
     - 
     - 
     - 
     - route.rst
   * - ECO, three sessions, first
     - 4dde6d6
     - ECO
     - +4.7 (extracted)
     - 0
     - -3.7 (extracted)
     - 
     - 0
     - 
     - 465
     - 
     - route.rst
   * - ECO, slew split and 8 ps hold
     - a9968b1 to 8f206b3
     - ECO, stopped DRT-1231 twice, 505 markers once
     - 
     - 
     - +8.0 (estimate)
     - 
     - 505
     - 
     - 1,023
     - 
     - route.rst
   * - ECO finish, final and sign-off
     - 59cbc75
     - sign-off
     - see signoff.rst
     - 
     - see signoff.rst
     - 
     - 0
     - 
     - 
     - 53.9
     - signoff.rst
   * - tree: port floor, SRAM taps on the root buffer's output (trials and stage)
     - 54c50c5, 63a15be
     - clock tree (``4_1_tree``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree.rst
   * - full sign-off, record
     - 63a15be
     - sign-off, FAIL on rtl and removal in shift at FF
     - +11.5
     - 0
     - -4.9 (removal, shift, FF)
     - 0
     - 0
     - 51,694
     - 1,565
     - 65.4
     - signoff.rst
   * - ECO with the shift-mode check, trial on the route of 63a15be
     - 121c5ac
     - final, ``signoff run --only slack,rtl,clocks,electrical``
     - +11.4
     - 0
     - +7.1 (hold, FF); removal in shift +8.9
     - 
     - 0 markers
     - 
     - 274 in the ECO
     - 
     - route.rst
   * - full sign-off from an empty build folder, then the record
     - 2863bdf
     - sign-off, PASS (28 checks); clock check open on two SRAM leads at FF
     - +12.4
     - 0
     - +6.3 (hold, FF); removal in shift +3.5 (FF)
     - 0
     - 0
     - 51,664
     - 1,525
     - 58.2
     - signoff.rst
   * - ECO 1 of release 1.2, trial without the first repair
     - 07fb9b7
     - route, repair, fill; ``--only`` checks on a copy
     - +12.4
     - 0
     - -2.4 (hold, FF, flow timer)
     - 
     - 0 markers
     - 
     - 35 after the route
     - 
     - eco.rst
   * - ECO 1 of release 1.2 in ``make signoff``, then the record
     - e718b94
     - sign-off, PASS (29 checks, release run 30); clock check passes
     - +12.4
     - 0
     - +5.7 (hold, FF); removal in shift +4.2 (FF)
     - 0
     - 0
     - 51,671
     - 33 in the ECO
     - 58.4
     - eco.rst
   * - release build of 1.2, clean checkout, ``make signoff``
     - 1ffbeca
     - sign-off, PASS (29 checks, release run 30); clock check passes
     - +12.4
     - 0
     - +4.8 (hold, FF); removal in shift +4.3 (FF)
     - 0
     - 0
     - 51,671
     - 33 in the ECO
     - 58.4
     - eco.rst
   * - proof of the shared flow files, clean checkout, ``make signoff`` (release 1.1 equal byte for byte to a rebuild of 1ffbeca)
     - ea4708a
     - sign-off of both releases, PASS (29 and 30 checks, ``lock`` compared, ``record`` 19 of 19 in both); release 1.1 clock check fails its six listed SRAM leads
     - +12.4
     - 0
     - +4.8 (hold, FF); removal in shift +3.4 (FF)
     - 0
     - 0
     - 51,671
     - 33 in the ECO
     - 58.4
     - eco.rst
   * - ECO 2 of release 1.2 (repair of the BIST entry) on ECO 1's rebuilt database, release build from a clean checkout, ``make eco2-signoff --record``, release run
     - fac20ae (record 65bea57)
     - sign-off, FAIL on ``frozen`` alone (an allowed-change pattern); release run PASS (30 checks, record 19 of 19); clock check 159 of 159; views 48 of 48
     - +12.4
     - 0
     - +7.9 (hold, FF); removal in shift +3.4 (FF)
     - 0
     - 0
     - 51,672
     - 15 in the ECO
     - 58.4
     - eco2.rst
   * - proof of releases 1.1 and 1.2 from the sources, clean checkout, ``make signoff`` (release 1.1 equal byte for byte, ECO 1 with other wires)
     - 76405be, finished at eb58e84
     - sign-off of both releases, PASS (29 and 30 checks, ``lock`` compared, ``record`` 19 of 19 in both); ECO 2 clock check 159 of 159; release 1.1 clock check fails its six listed SRAM leads
     - +12.5
     - 0
     - +7.8 (hold, FF); removal in shift +3.1 (FF)
     - 0
     - 0
     - 51,672
     - 14 in the ECO
     - 58.7
     - releases.rst
   * - compact derivative, first placement and tree
     - a7c5016
     - clock tree; ``prev_row`` lead 14.5 ps at FF
     - -0.3 (placed)
     - -0.3
     - not judged
     - not run
     - not run
     - 50,970
     - 
     - 50.0
     - compact.rst
   * - compact derivative, collar stage, tap offset, 10.8 um grid
     - 5fbf897
     - global route
     - -7.7
     - -21.3
     - +3.6
     - 0
     - not run
     - 51,580
     - 1,342 (20 in shift, 163 at global routing)
     - 66.9
     - compact.rst
   * - compact derivative, detailed route, sign-off groups on ``5_2_route``
     - 5fbf897
     - detailed route; ``slack`` failed before the repair, six groups passed; the finish stage stopped on DRT-1231
     - -20.8
     - -46.5
     - -7.8 (hold, FF); removal in shift -0.5 (FF)
     - 0
     - 0 router violations
     - 
     - 
     - 
     - compact.rst
   * - compact derivative, clean clone, ``make signoff-compact`` (repair routed by the ECO's route stage)
     - 1ce7946
     - sign-off; ``slack`` failed (setup at SS), every other ended check and the project's scripts passed
     - -12.0
     - -57.2
     - +6.6 (hold, FF); removal in shift +27.2 (FF)
     - 0
     - 0
     - 51,603
     - 1,841 (316 in the repair)
     - 61.7
     - compact.rst
   * - compact derivative, second repair on the rerouted database
     - f667a55 (run at 764970a)
     - sign-off; ``slack`` failed (setup at SS on another path), every other ended check and the project's scripts passed
     - -16.2
     - -16.8
     - +6.8 (hold, FF)
     - 0
     - 0
     - 51,603
     - 1,845 (4 in the second repair)
     - 61.7
     - compact.rst
   * - compact derivative, threshold repair on the first repair's routed database
     - 387921a
     - sign-off, PASS (28 checks, record written); every project script passes; views 48 of 48
     - +8.8
     - 0
     - +6.65 (hold, FF); removal in shift +27.2 (FF)
     - 0
     - 0
     - 51,603
     - 1,841 (316 in the repair)
     - 61.7
     - compact.rst
   * - release 1.3, compact derivative, clean checkout, ``make signoff-compact``, ``make views-compact`` and the release run
     - ea4708a
     - sign-off, PASS (29 checks, ``lock`` 3 of 3, ``record`` 19 of 19) in the build and in the release run; every project script passes; views 48 of 48
     - +8.8
     - 0
     - +6.65 (hold, FF); removal in shift +27.2 (FF)
     - 0
     - 0
     - 51,603
     - 1,841 (316 in the repair)
     - 61.7
     - compact.rst
   * - compact derivative, clean checkout, uninterrupted ``make signoff-compact`` (2 h 30 min; final database equal to release 1.3's)
     - f1e0320
     - sign-off, PASS (29 checks, ``lock`` 3 of 3, ``record`` 19 of 19); every project script passes
     - +8.8
     - 0
     - +6.65 (hold, FF); removal in shift +27.2 (FF)
     - 0
     - 0
     - 51,603
     - 1,841 (316 in the repair)
     - 61.7
     - compact.rst
   * - speed grade at 833 ps, first placement with the frozen synthesis settings
     - 24dfcc9
     - placement
     - -107.5
     - -47,658
     - 
     - 
     - 
     - 51,203
     - 
     - 
     - fast.rst
   * - speed grade at 833 ps, synthesis with ABC's delay script, placement
     - e785f06
     - placement
     - -0.03
     - -0.03
     - 
     - 
     - 
     - 50,636
     - 
     - 
     - fast.rst
   * - speed grade at 833 ps, tree and global route
     - e785f06
     - global route
     - -2.11
     - -4.54
     - +3.85 (FF)
     - 0
     - 
     - 51,243
     - 1,726 (and 21 in shift, 168 at global route)
     - 94.7
     - fast.rst
   * - speed grade at 833 ps, first route, ``make signoff-fast`` and ``make views-fast`` on the development build
     - e785f06
     - sign-off, FAIL (28 of 29 checks pass, ``record`` has no row); clock check misses the lead of ``l1_bank[2]`` at FF (22.5 ps); views 48 of 48
     - +8.0
     - 0
     - +4.1 (hold, FF); removal in shift +26.2 (FF)
     - 0
     - 0
     - 
     - 1,726 (2,297 with the later stages)
     - 86.2
     - fast.rst
   * - speed grade at 833 ps, collar margin 16 ps, second route, ``make signoff-fast`` and ``make views-fast`` on the development build
     - 9984d42
     - sign-off, FAIL (28 of 29 checks pass, ``record`` has no row); clock check misses the register spread (103.7 ps) and the port lead (-2.6 ps); views 48 of 48
     - +8.1
     - 0
     - +3.5 (hold, FF); removal in shift +32.1 (FF)
     - 0
     - 0
     - 
     - 1,811 (2,325 with the later stages)
     - 103.7
     - fast.rst
   * - speed grade at 833 ps with the repair of the BIST entry, third tree, release build from a clean checkout, ``make signoff-fast --record``, release run and ``make views-fast``
     - a0f6314 (record a7d7447)
     - sign-off, PASS (29 passed in the release run, record 19 of 19); clock check 159 of 159; views 48 of 48
     - +9.5
     - 0
     - +5.4 (hold, FF); removal in shift +31.9 (FF)
     - 0
     - 0
     - 
     - 1,875 (2,478 with the later stages)
     - 93.8
     - fast.rst

Area is the design area with macros as the flow reports it. Hold buffers are those that the clock repair stage inserted, and the clock spread is that of the ``clk`` registers with placement parasitics (the latest arrival of each register in the first run, the midpoint of early and late arrival from ``make clock-check`` on the final database in the rows of 63a15be and 2863bdf). The CI run of 9701f1a took 28 minutes on 12 cores: 5 for the function checks, 6 for synthesis, 8 for global placement, 4 for scan stitching and 3 for the early sign-off.

The CI trial of 3a19ded ran on a clean clone with an empty HOME beside the detailed routing, niced, and passed in 35 minutes. The working tree of the later rows differs from its commit only in records, the routed picture and the fill stage's SLVT fillers.
