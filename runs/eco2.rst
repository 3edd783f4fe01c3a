ECO 2: repair of the BIST entry in release 1.2
==============================================

Release 1.2 takes the repair of the BIST entry that the speed grade carries (``fast.rst``, Repair of the BIST entry) as a second ECO on the final database of ECO 1. Before it, ``bist_en`` raised in a frame's row flush corrupted every word of the next frame, and a ``bist_en`` pulse of one cycle in an output pass let one word of the abandoned frame out. The constraints of release 1.2 left the budget of ``bist_en`` and the registers behind the two clock gates in shift untimed. ECO 2 takes the repaired RTL and the repaired constraints of the speed grade at 943 ps.

The change
----------

``make repair-src`` copies the frozen RTL, testbench and constraints and applies ECO 1's patches and then those of ``eco/repair/``. The RTL patch changes two lines:

- ``dcu_pixel_in`` loads ``px_valid`` with ``start | accept | (flushing & ~abandon)``, so no flush position is sent at the edge that abandons a frame.
- ``dcu_backproj`` takes ``frame_abort`` and accepts a word only with ``os_valid && !bist_en && !frame_abort``.

That changes the next state of four registers: ``u_pixel_in.px_valid``, ``u_backproj.valid_pipe[1]`` and the ``request_ce`` registers of the two ray-table collars, which ``accept`` reaches through the read enables. No other register's next state changes, and the sign-off command's equivalence check proves the final netlist against the repaired RTL's netlist register by register.

The constraints' patch leaves ``bist_en`` free in func, so its 425 ps budget is timed at ``u_mbist.bist_mode``, and holds the scan flops' SE pins at 1 in shift instead of the ``scan_en`` port, so the registers behind the two clock gates are timed in shift.

Stages
------

ECO 2 runs the scripts of ECO 1 in its own folder (``build/eco2``), read with the settings of ``flow/eco2/`` (``LAYOUT_VARIANT=eco2``): the changed registers, the base database, the prefix ``eco2_`` and the repaired constraints. ``flow/eco2.mk`` holds the targets. The repaired copy is synthesized with the frozen design's settings (``flow/eco2_config.mk``).

=====================  ====================================  ==========================================================
Stage                  Script                                Work
=====================  ====================================  ==========================================================
``7_0_extract``        ``flow/eco1_extract.tcl``             extracts ECO 1's final database
``7_0_cone``           ``flow/eco1_cone.tcl``                fan-in cone of the four registers in the repaired netlist
``7_1_netlist``        ``flow/eco1_netlist.tcl``             new logic in, dead logic out, placement
``7_1_repair``         ``flow/eco1_repair.tcl``              hold and setup repair on ECO 1's extraction
``7_2_route``          ``flow/eco1_route.tcl``               the repair's changes, global and detailed route
``7_2_extract``        ``flow/eco1_extract.tcl``             extraction of the routed ECO
``7_3_repair``         ``flow/eco1_repair.tcl``              repair on the ECO's own extraction
``7_4_route``          ``flow/eco1_route.tcl``               route of that repair, skipped when it changed nothing
``7_final``            ``flow/eco1_final.tcl``               fillers, power connections
``7_final.gds``        the platform's stream-out             GDS of the ECO
=====================  ====================================  ==========================================================

ECO 1's repair held ``test_mode`` and ``bist_en`` at 0 by case analysis whatever the constraints said, and would not have seen the budget of ``bist_en``. It now takes the ports to hold from a setting, which is ``test_mode`` and ``bist_en`` for ECO 1, as before, and ``test_mode`` alone for ECO 2.

New logic
~~~~~~~~~

The cone of the four registers in the repaired netlist has 60 cells, 21 of them buffers, which the ECO leaves out. Of the other 39, 25 compute the same function of the same signals as a gate of ECO 1's database and stand in for it, and 14 are added. The cone reaches back to the core reset and to the BIST address decode of the collars, which ECO 1's database already computes. Once the D pins are moved, 10 cells of the old cone drive nothing and are removed (9 gates and a placement buffer), out of 59 in the old cone. The 14 new gates were placed 3.8 um from their targets on average, and 49 nets had their pins changed.

Repair
~~~~~~

The first repair read ECO 1's extraction with the new nets unrouted, under the repaired functional constraints: setup +12.4 ps and hold -12.1 ps, the budget of ``bist_en`` at ``u_mbist.bist_mode`` at FF. It put 15 hold buffers in front of the 12 endpoints under its margin of 8 ps, one of them between the ``bist_en`` port and its input buffer, which brought the flow's estimate to setup +12.4 ps and hold +8.0 ps.

The route (``7_2_route``, 10 threads) dropped the wires of 101 nets with a pin across a gcell line within 12 um of the 96 nets to route (``eco.rst``, Route and DRT-1231), and went from 1,353 to 102, 81, 10, 3, 3 and 0 violations with no stop. It took 31 minutes beside another build, 26 of them in the detailed router, with a peak of 24.8 GB. The repair after the route read the ECO's own extraction, setup +12.4 ps, hold +7.9 ps and no slew miss, all within its margins, so it changed nothing and ``7_4_route`` took the routed database as it was.

The development run of the same scripts in the working tree gave the same cone, netlist stage and first repair, line for line in ``7_1_changes.txt`` and ``7_1_repair.tcl``, and was stopped in its route.

Sign-off
--------

The release build ran from a clean checkout of commit fac20ae, with ECO 1's database of the rebuild of commit 1ffbeca copied into ``build/eco/flow`` and taken as it was (make's ``-o``)::

   make -o build/eco/flow/7_final.odb eco2-signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

It synthesized the repaired copy, ran ECO 2's stages, wrote the GDS and ran the sign-off command and the project's scripts on the final database. The project's scripts all passed: the clock check 159 of 159 (every SRAM lead met, the closest ``l0_bank_0`` at 26.4 ps at FF, and the ``clk`` registers spread over 58.4 ps at SS and 50.8 ps at FF), the floorplan and scan check 13 of 13, the scan flush 19 of 19 and the four-state run 9 of 9. The sign-off run wrote the configuration's 17 figures to ``runs/signoff.csv`` (commit 65bea57) and passed every check but ``frozen``::

   FAIL  frozen       6 of 7 items passed, 302 s
   SIGNOFF FAIL skiver_dcu_eco2 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` failed its ``listed`` item on the allowed-change pattern ``eco2_*``, which matched no change, since ECO 2's own cells change nothing that the comparison keeps. Commit 76405be removed the pattern, and ``frozen`` passed 7 of 7 in the release run below. The other items of ``frozen`` found no change of ports, pins, pin order, outline, placement or clock tree.

The release run ``signoff run signoff/skiver_dcu_eco2.toml -j 12 --release --out build/signoff/release_1_2_eco2`` at commit 65bea57, on the same build with the locked limits beside the clone, took 65 minutes beside other builds. Every check that applies passed, among them::

    PASS  frozen       7 of 7 items passed, 381 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  slack        66 of 66 items passed, 2786 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS skiver_dcu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed 2 of 2. ``make eco2-views NUM_CORES=4`` in the same clone wrote the views of the final database, read back 48 of 48 and found its pin order equal to ``doc/pin_order.csv`` (295 lines). Release 1.2 with ECO 2 is therefore signed off from a clean checkout, on ECO 1's database of the rebuild of commit 1ffbeca.

The figures of the README's 1.2 column come from the build's sign-off run (``build/signoff/skiver_dcu_eco2``): slack, slew, port skew, drop, power and cell counts from its report, the port rows as the worst slack from or to each group of ports in the timing tables (``sta.tsv`` of each mode and corner), the clock rows from the clock check, and the hold buffers as those of ECO 1's database (1,995) and the 15 of ECO 2.

Timing
~~~~~~

ECO 1's database was timed once with the repaired constraints before ECO 2, by ``signoff run --only slack,clocks`` with a copy of ``signoff/skiver_dcu_eco.toml`` whose modes read ``build/repair/src/constraints``. ``slack`` passed 63 of 66 items and missed the hold of ``bist_en`` at ``u_mbist.bist_mode``, its only endpoint, in three corners::

   fail hold/func/FF: -0.012063 ns (at least 0), bist_en to u_mbist.bist_mode$_SDFF_PP0_/D; 1 of 25230 endpoints miss, by 0.01206 ns in all

Worst slack in ps, both with the repaired constraints:

=====================================  ==========================  ==========================
Check, SS / TT / FF                    ECO 1                       ECO 2
=====================================  ==========================  ==========================
setup, func and mbist                  +12.4 / +257.8 / +330.6     +12.4 / +257.8 / +331.6
hold of ``bist_en``                    -4.7 / -8.4 / -12.1         +68.2 / +40.9 / +23.9
hold, shift                            +10.3 / +10.9 / +4.8        +10.1 / +10.6 / +7.9
hold, shift, normal unit registers     +20.8 / +14.4 / +8.1        +20.5 / +14.3 / +8.1
removal of ``rst_n``, shift            not read                    +24.1 / +9.0 / +3.4
=====================================  ==========================  ==========================

The setup column of ECO 1 is that of its release build, under constraints that held ``bist_en``. The hold buffer between the ``bist_en`` port and its input buffer brought the budget to +23.9 ps of hold at FF, and its setup at SS is +265.3 ps. The worst hold at FF is now ``u_l0_bank_0_collar.mem_addr[3]`` into the macro's ``addr_in[3]`` (+7.9 ps, an estimate on the macro's typical view). The removal of ``rst_n`` at ``u_core_reset_sync`` in shift at FF stays the closest margin of the release, +3.4 ps, against +4.3 ps in the release build of ECO 1 and +3.4 ps in its proof run.

Tests
-----

The repair's tests ``bist_flush`` and ``bist_pulse`` (``fast.rst``, Repair of the BIST entry) run in release 1.2's bench as the combined run ``+test=bist_abandon``, since the sign-off command allows 12 bench runs. ``eco/repair/design.json`` names the repaired copy, the twelve runs and ``clk`` at 943 ps. ``make eco2-bench``, which CI runs, passed ``bench`` with 16 of 16 items in the CI trial of commit 65bea57, and ``gatesim`` passed 24 of 24 in the release run, all twelve runs on the repaired netlist and on ECO 2's final netlist, each from four starts. ``make repair-tests-eco-rtl``, also in CI, runs each test alone on ECO 1's RTL, where each fails by its own verdict. The first lines of each in the CI trial of commit 65bea57::

   ERROR bist_flush cycle 2924: small13x9/2 after bist_en from c0+1 for 4 edges word 0 (level 4 x 0 y 0) at c0+174: vx 4806 exp 4795 vy 80534 exp 80362 vz 217520 exp 217056
   ERROR bist_pulse cycle 2205: small13x9/0 after the bist_en pulse at c0+2 in the flush and push passes word 0 (level 4 x 0 y 0) at c0+174: vx 4196 exp 4206 vy 70324 exp 70487 vz 189944 exp 190384

What changed
------------

The frozen comparison of the sign-off command (``frozen``, against ECO 1's final database) and the goals:

=====================  ======  ======  ===================================================================
Figure                 Goal    ECO 2   What
=====================  ======  ======  ===================================================================
``cells_added``        103     29      14 gates of the new logic, 15 hold buffers
``cells_removed``      59      10      9 gates and a placement buffer of the old logic
``cells_resized``      0       0
``cells_moved``        0       0
``nets_rerouted``      1,296   184     nets whose wires differ from the start in any layer
=====================  ======  ======  ===================================================================

The final stage put back the fillers of ECO 1's database except the 92 that the new cells cover.

Open and unchecked
------------------

- ECO 2 started from ECO 1's database of the rebuild of commit 1ffbeca (MD5 46c76bd4768751ec44af2d986b52351e), whose release 1.1 database equals the released one byte for byte. ECO 1's route is not repeatable exactly (``eco.rst``, Open and unchecked), so a rebuild of ECO 1 can differ from it in its routed wires. The rebuild of commit 76405be did (MD5 9f3dcdd7a3c62b19eab173e904c1a030), with the same cell changes. ECO 2 on it added 28 cells (14 hold buffers), passed the sign-off run with 30 checks and every script, and gave a final database other than the released one (``releases.rst``, Release 1.2 with ECO 2). The released layout is rebuilt only from ECO 1's database of commit 1ffbeca's rebuild.
- ``bist_flush`` and ``bist_pulse`` run together in one bench run, so a failure names the combined run and the failing step, not the test.
