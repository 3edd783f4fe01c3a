ECO 1: saturating counters and the SRAM clock lead
==================================================

Release 1.2 is one ECO on the final database of release 1.1 (``build/flow/6_final.odb``, the layout of commit 2863bdf). The frozen RTL, flow and ``make signoff`` of the base are unchanged, so make still rebuilds that database from its own files, and the ECO starts from it.

The patch
---------

``eco/rtl.patch`` changes two conditions in ``rtl/dcu_regs.sv``: FRAMES_DROPPED and FRAMES_TRUNCATED count an event only while they are below 0xFFFF. Clear, reset and read path stay as they are, and FRAMES_DONE still wraps. ``eco/tb.patch`` adds the testbench's ``counters`` test (specified in the interface specification, Register port). ``make eco-src`` applies both patches to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``, and ``eco/design.json`` names that copy.

The patched copy is synthesized with the frozen design's settings (``flow/eco_config.mk`` includes ``flow/config.mk`` and changes only the source list and the work folder). Yosys gives 74,230 cells and 48,769.6 um^2, against 74,686 cells and 48,831.7 um^2 for the frozen RTL. Both counts include the 19 macros, and the sign-off command's ``synth_cells``, which leaves them out, reads 74,211 and 74,667. ABC maps the whole flat design at once, so the small change moves the mapping of unrelated logic as well, and only the cone of the changed registers is taken from this netlist. The whole netlist is the ECO configuration's ``files.synth``, against which the sign-off command proves the final netlist register by register.

The ECO's stages
----------------

=====================  ====================================  ==========================================================
Stage                  Script                                Work
=====================  ====================================  ==========================================================
``7_0_extract``        ``flow/eco1_extract.tcl``             extracts the frozen final database for the stages below
``7_0_cone``           ``flow/eco1_cone.tcl``                fan-in cone of the 32 counter registers in the ECO's netlist
``7_1_netlist``        ``flow/eco1_netlist.tcl``             SRAM clock lead, new logic in, dead logic out, placement
``7_1_repair``         ``flow/eco1_repair.tcl``              hold and setup repair on the frozen design's extraction
``7_2_route``          ``flow/eco1_route.tcl``               the repair's changes, global and detailed route
``7_2_extract``        ``flow/eco1_extract.tcl``             extraction of the routed ECO
``7_3_repair``         ``flow/eco1_repair.tcl``              repair on the ECO's own extraction
``7_4_route``          ``flow/eco1_route.tcl``               route of that repair, skipped when it changed nothing
``7_final``            ``flow/eco1_final.tcl``               fillers, power connections
``7_final.gds``        the platform's stream-out             GDS of the ECO
=====================  ====================================  ==========================================================

No placement, tree or scan stage runs again. Every cell of release 1.1 is locked while the ECO's cells are legalized, the electrical and setup repair may size only the ECO's own cells, and the repair's change list is refused if it names a frozen cell.

Counter logic
~~~~~~~~~~~~~

The cone stage walks back from the D pins of the 32 registers through the resynthesized netlist to registers, macros and ports, which keep their names in both databases. It found 130 gates, 13 of them buffers. The netlist stage then takes the gates in order from the registers towards the D pins. A gate of release 1.1 that computes the same function of the same signals, seen through buffer trees, stands in for a cone gate, and buffers are left out, since the repair buffers the new wires itself. That left 105 new gates and 12 that release 1.1 already had. Once the D pins are moved, every gate that drives nothing is removed, back along the old cone: 92 of the 118 gates of the old cone, while the rest still feed the read path or other registers. The new gates tap each signal on the branch of its buffer tree nearest the counters, so that no long wire loads the tree's root. No flop is added, so the scan chains and their lengths are unchanged.

SRAM clock lead
~~~~~~~~~~~~~~~

At FF, the clock pins of ``u_l0_bank_0`` and ``u_l0_bank_1`` arrive at 182.3 and 184.4 ps, and their earliest collar registers at 203.3 ps, while the specification asks for a lead of 25 ps. The five tree attempts of release 1.1 (``clock_tree.rst``) all moved the macro clocks earlier. The ECO takes the other side and delays the early collar registers instead. Every collar register of the two banks that arrives before the clock pin plus 27 ps (the 25 ps and 2 ps for the new wires) moves from its leaf to a clock buffer of its own, driven by the same leaf and placed beside the registers. The script tries the buffer sizes from the strongest and keeps the first that is late enough. A weaker leaf driver was tried first and gave less than a picosecond on these leaves of five to nine registers, since the leaf's own delay is small there.

Route and DRT-1231
~~~~~~~~~~~~~~~~~~

The flow's own ECO route (``5_3_eco``) stops in its second repair pass with ``DRT-1231`` in every run, each time on a pin of a net that the ECO did not touch, and the finish stage then routes again. The wires of the run of 2863bdf were compared net by net, by their merged segments, vias and patches, between ``5_2_route``, ``5_3_eco`` and ``5_4_eco_finish``:

=================================================  ======================  ==================================
Nets                                               ``5_3_eco``             ``5_4_eco_finish``
=================================================  ======================  ==================================
with changed pins (834 kept, 276 new, 3 removed)   834 without a wire      600 changed, 234 as before
beside the changed cells (2,313)                   2,313 without a wire    1,685 changed, 628 as before
all others (about 79,260)                          as before               38 changed
=================================================  ======================  ==================================

So neither stage reroutes the whole design. The stop throws away the ECO stage's route, which is about 23 minutes, and the finish stage repeats it. The router's first two passes visit every box of the die whatever the size of the change, which is most of the time of a small ECO (about 10 minutes each at 12 threads).

The cause is where the router's boxes cut the wires. The pin of the last stop, SI of ``u_pixel_in.row[0]$_SDFFE_PP0P_``, has one access point, at x = 116.757 um on M2, and its access data is the same before and after the ECO. Its net's wire runs along the pin shape (x = 116.729 to 116.852 um) and ends at x = 116.850 um, which is gcell line 205. With boxes of seven gcells at an offset of -5, the second repair pass cuts its boxes on exactly that line, so the box east of it holds a cut end of the wire lying on the pin while the only access point lies in the box to the west. The box gathers the pin from the wire's end, finds no access point inside, and the router stops. A rerun from the prepared database stopped on the same pin, after the same counts of violations (5,507, then 397), and its remaining violations lay in the box east of the line. A scan of the routed database for pins whose own wire runs along the pin shape across a gcell line, away from every access point, lists 284 pins on 258 nets in the run of 2863bdf, among them this SI pin, and in the run of 63a15be the D pin of ``u_filter.s6_difference[2][2]$_DFF_P_`` of the stop before. Both lie on lines at offset -5. That the repair passes gather a box's pins from its wire ends, while the first passes do not, fits every stop seen, but has not been confirmed from the router itself. New cells, changed access points and the dropped wires of neighboring cells were ruled out, since the stopped pins are untouched and their access data is unchanged.

The ECO's route (``flow/eco1_route.tcl``) therefore scans the cells within 12 um (three boxes) of every net it routes, since the repair passes work only near those, and drops the wires of such pins' nets before routing, so that they are routed from the pins. It drops no neighbors' wires otherwise. On the flow's ECO the same scan over the whole die dropped 203 wires, and its route ended with 0 violations and no stop (6,167, 467, 243, 10 and 0 violations, one run at 6 threads). The router can build the same pattern again while it routes, so a route that still stops writes its database with the stopped net unrouted, and make finishes it in one more session.

Repair
~~~~~~

The first repair (``7_1_repair``) reads the frozen design's extraction, in which the ECO's new nets have no wires yet. It read setup +12.4 ps and hold -2.2 ps in the flow's own timer, on the scan inputs of re-clocked collar registers whose chain neighbor stayed on the earlier leaf (``u_l0_bank_1_collar.mem_wdata[32]/SI`` the worst), and put 33 hold buffers in front of 28 endpoints, which brought hold to +8.0 ps. The repair after the route (``7_3_repair``) read the ECO's own extraction: setup +12.4 ps, hold +5.7 ps and no slew miss, all within its margins, so it changed nothing and ``7_4_route`` took the routed database as it was. An earlier version without the first repair found the same misses only after its route (hold -2.4 ps, 35 buffers) and needed a second route of 36 minutes for them.

The route (``7_2_route``, 10 threads) dropped the wires of 73 nets with a pin across a gcell line within 12 um of the 284 nets to route, and went from 873 to 173, 124 and 0 violations in four passes, with no stop. The stage took 38 minutes, 31 of them in the detailed router, and the first two passes, which visit the whole die, took 29.

Sign-off
--------

``make signoff NUM_CORES=10 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` in the working tree of commit e718b94 ran ``signoff run signoff/skiver_dcu_eco.toml --record`` on the ECO's final database, which ended ``SIGNOFF PASS skiver_dcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, and the project's scripts there: floorplan and scan check 13 of 13, scan flush 19 of 19, four-state 9 of 9 and clock check 159 passed, 0 failed. The same run gave the frozen design ``SIGNOFF PASS skiver_dcu: 28 passed`` with the figures of its record, and its clock check failed the six SRAM lead verdicts listed in ``signoff/pending``, so the target exited with status 2. The release run ``signoff run signoff/skiver_dcu_eco.toml -j 14 --release --out build/signoff/release_1_2`` then ended ``SIGNOFF PASS skiver_dcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``record`` 19 of 19.

Release build
~~~~~~~~~~~~~

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` from a clean checkout of commit 1ffbeca with an empty build folder built the frozen design from synthesis to GDS, equal byte for byte to the database of commit 2863bdf, and then the ECO's stages at 10 threads (``ECO_CORES``). It took 218 minutes and exited with status 2 from the frozen design's clock check alone. The ECO's sign-off run ended ``SIGNOFF PASS skiver_dcu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults`` with ``record`` 19 of 19, and the project's scripts on its database gave floorplan and scan check 13 of 13, scan flush 19 of 19, four-state 9 of 9 and clock check 159 passed, 0 failed, with the same SRAM leads as the record run. The clone had no copy of the locked limits beside it, so ``lock`` was not applicable there. The release run ``signoff run signoff/skiver_dcu_eco.toml -j 14 --release --out build/signoff/release_1_2`` followed ``make views`` in the same clone and ended ``SIGNOFF PASS skiver_dcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``lock`` compared and ``record`` 19 of 19. Its verdicts, as printed::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  bench        15 of 15 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  mutants      2 of 2 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  frozen       7 of 7 items passed, 288 s
    PASS  gatesim      22 of 22 items passed, 310 s
    PASS  rtl          7 of 7 items passed, 537 s
    PASS  lvs          7 of 7 items passed, 750 s
    PASS  crossings    8 of 8 items passed, 753 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  placement    4 of 4 items passed, 866 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  parasitics   3 of 3 items passed, 1936 s
    PASS  electrical   19 of 19 items passed, 1937 s
    PASS  slack        66 of 66 items passed, 1938 s
    PASS  corners      14 of 14 items passed, 1938 s
    PASS  grid         7 of 7 items passed, 2006 s
    PASS  ir           2 of 2 items passed, 2702 s
    PASS  constrained  26 of 26 items passed, 2871 s
    PASS  clocks       24 of 24 items passed, 2871 s
    PASS  exceptions   3 of 3 items passed, 2871 s
    PASS  sdc          30 of 30 items passed, 2872 s
    PASS  routing      5 of 5 items passed, 3051 s
    PASS  macros       23 of 23 items passed, 3059 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS skiver_dcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The cone stage listed the 32 registers in another order than in the record run, from the same netlist (the two ``1_synth.v`` differ only in the source paths of their attributes). The netlist stage then added and removed the same cells (117 added and 92 removed lines in ``7_1_changes.txt``, equal once sorted) and the first repair inserted the same 33 buffers, but the new nets were numbered in another order. The route went from 921 to 181, 118 and 0 violations (873, 173, 124 and 0 in the record run) in 30 minutes, and rerouted 442 nets against 435. Hold at FF came out at +4.8 ps against +5.7 ps, and removal in shift at FF at +4.3 ps against +4.2 ps. Setup, power and the SRAM leads are equal to 0.1 ps, 0.01 mW and 0.1 ps.

Proof of the shared flow files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative changed flow files that the builds of releases 1.1 and 1.2 read (releases.rst, Release 1.3). They were proven by one ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` from a clean checkout of commit ea4708a with an empty build folder and with the locked limits beside the clone, on a 15-core machine. It took 240 minutes (14,424 s) while the machine also rebuilt release 1.1 from commit 1ffbeca and built the derivative; the detailed routes of the three builds took turns, this run's first. The longest stages of the frozen design were the routes (``5_2_route`` 1,880 s, ``5_3_eco`` 1,397 s, ``5_4_eco_finish`` 1,583 s), and of the ECO its route (``7_2_route``, 1,948 s at 10 threads). The run exited with status 2 from the release 1.1 clock check alone, 153 passed and 6 failed, the six SRAM lead verdicts that ``signoff/pending`` lists for that database.

- Release 1.1: ``build/flow/6_final.odb`` has the MD5 sum 9bb936ac6336645e2a51df59c0292a3a, equal to that of ``make layout NUM_CORES=12`` from a clean checkout of commit 1ffbeca with an empty build folder, run beside it on the same machine. ``5_2_route.odb`` and ``1_synth.v`` are equal too. The two ``6_final.gds`` files have the same size and differ in 1,008 bytes, all in the date fields of the library and structure records. ``signoff run signoff/skiver_dcu.toml`` ended ``SIGNOFF PASS skiver_dcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock`` 3 of 3 and every figure of ``record`` equal to the recorded one (19 of 19). The floorplan and scan check passed 13 of 13, the scan flush 19 of 19 and the four-state run 9 of 9.
- Release 1.2: ``signoff run signoff/skiver_dcu_eco.toml`` ended ``SIGNOFF PASS skiver_dcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``lock`` 2 of 2, ``frozen`` 7 of 7 (0 changes outside the allowed list, 0 allowed names that match no change), ``goals`` 10 of 10 (150 cells added, 92 removed, 0 resized, 0 moved, 439 nets rerouted) and ``record`` 19 of 19. Setup was +12.4 ps at SS, hold +4.8 ps at FF (``u_l0_bank_0_collar.mem_wdata[3]`` into its macro), and the removal of ``rst_n`` at ``u_core_reset_sync`` in shift at FF +3.4 ps, against +4.2 ps in the record run and +4.3 ps in the release build (Release build). The clock check passed 159 of 159, the floorplan and scan check 13 of 13, the scan flush 19 of 19 and the four-state run 9 of 9.
- Change list: ``7_1_changes.txt`` has 117 ``added``, 92 ``removed``, 51 ``reclocked`` and 170 ``net`` lines. ``make eco-except`` wrote ``signoff/skiver_dcu_eco_except.toml`` unchanged (144 names), so the removed and re-clocked cells, sorted, equal those of the record run's list, from which that file was written. The record run's list itself is not kept, so its 117 added lines were compared by count only.

The ECO's route rerouted 439 nets against 435 in the record run and 442 in the release build, since the cone stage's register order still differs from run to run (README, Open items).

What changed
------------

The frozen comparison of the sign-off command (``frozen``, against ``build/flow/6_final.odb``) in the run below:

=====================  ======  ======  ===================================================================
Figure                 Goal    ECO     What
=====================  ======  ======  ===================================================================
``cells_added``        407     150     105 gates of the new logic, 12 clock buffers, 33 hold buffers
``cells_removed``      118     92      gates of the old counter logic that drove nothing after the change
``cells_resized``      0       0
``cells_moved``        0       0
``nets_rerouted``      4,200   435     nets whose wires differ from the start in any layer
=====================  ======  ======  ===================================================================

The goals were set from the size of the patch before the ECO's first layout run (``signoff/skiver_dcu_eco.toml``, ECO goals). ``frozen`` passed its 7 items (ports, pins, pin order, outline, placement, clock tree, and the listed changes), with 92 placement changes and 63 clock tree changes allowed by ``signoff/skiver_dcu_eco_except.toml``: the removed gates, the 51 re-clocked collar registers and the 12 clock buffers. Of the 435 rerouted nets, 284 had changed pins and 73 lost their wires to the scan for pins across gcell lines, and the router moved the rest beside them while it cleared its violations. A trial route before the first repair, with neither the hold buffers nor the scan, rerouted 304 nets for 170 with changed pins. 319 fillers were placed where the ECO freed sites, and 511 fillers of release 1.1 that the new cells cover were left out.

Timing
------

Worst slack in the sign-off command's runs on the final databases, in ps (release 1.1: record run of the layout of commit 2863bdf; release 1.2: record run of this ECO in ``make signoff``, ``build/signoff/skiver_dcu_eco``):

===============================  ============  ============  ============  ============  ============  ============
Check                            1.1 SS        1.2 SS        1.1 TT        1.2 TT        1.1 FF        1.2 FF
===============================  ============  ============  ============  ============  ============  ============
setup, func and mbist            +12.4         +12.4         +257.8        +257.8        +331.4        +330.6
setup, shift                     +4,802.1      +4,802.2      +4,856.4      +4,856.5      +4,884.7      +4,884.8
hold, func and mbist             +10.0         +10.2         +9.8          +11.3         +6.3          +5.7
hold, shift                      +10.0         +10.2         +9.8          +11.3         +6.3          +5.7
removal, shift                   +23.8         +24.1         +8.1          +9.5          +3.5          +4.2
===============================  ============  ============  ============  ============  ============  ============

TNS is 0 everywhere in both. The worst setup path is the same in both releases at every corner (at SS ``u_seq.pass[1]`` to ``u_seq.port_b_addr[9]``). The worst hold at FF moved to ``u_l0_bank_0_collar.mem_wdata[32]`` into the macro pin ``wd_in[32]`` (+5.7 ps, +6.3 ps in release 1.1 at ``u_prev_row_collar.mem_wdata[118]`` into ``u_normal.square_low_9[2][9]/SI``). That register stayed on its leaf, whose other registers moved to a new buffer, so the lighter leaf now clocks it a little earlier. The worst removal is still ``rst_n`` at ``u_core_reset_sync``, now +4.2 ps at FF in shift.

Paths that the 51 re-clocked collar registers launch and capture (``make eco-collar-paths``, one corner a session on each database's own extraction, in ps):

=====================  ============================================  =========  =========  =========  =========
Paths                  Worst in release 1.2                          1.1 SS     1.2 SS     1.1 FF     1.2 FF
=====================  ============================================  =========  =========  =========  =========
launched, setup        ``mem_wdata`` into the macro's ``wd_in``      +625.0     +601.3     +738.8     +725.4
launched, hold         scan input of the next collar register        +39.7      +39.0      +7.9       +11.7
captured, setup        ``u_mbist.bist_mode`` to ``mem_wdata[22]``    +173.1     +193.8     +473.6     +486.8
captured, hold         scan input from the neighbor                  +34.7      +32.3      +11.8      +9.2
=====================  ============================================  =========  =========  =========  =========

The later clock costs the launched setup 24 ps at SS, against more than 600 ps of room, and gives the captured setup 21 ps. Captured hold at FF went down to -2.4 ps before the first repair's hold buffers, and ends at +9.2 ps.

SRAM clock lead
---------------

From the project's clock check on each final database, which passes all 159 verdicts on the ECO's database and fails 6 of 159 on release 1.1 (the two banks at FF in each mode):

=====================  ===================  ===================  ===================  ===================
Macro                  1.1 SS (ps)          1.2 SS (ps)          1.1 FF (ps)          1.2 FF (ps)
=====================  ===================  ===================  ===================  ===================
``u_l0_bank_0``        45.8                 49.2                 21.0                 26.6
``u_l0_bank_1``        43.8                 52.8                 18.9                 28.7
=====================  ===================  ===================  ===================  ===================

The limits are 40 ps at SS and 25 ps at FF, and 200 ps at most. The earliest collar register of ``u_l0_bank_0`` is now one that stayed on its leaf (209.1 ps at FF, clock pin 182.5 ps). The other 17 macros lead as before (at least 32.0 ps at FF). The ``clk`` registers spread by 58.4 ps at SS (58.2 ps in release 1.1) and 51.0 ps at FF, within the 100 ps that the specification allows.

Tests
-----

The ``counters`` test of ``eco/tb.patch`` drives each counter past 65,535 events (a ``pix_sof`` in every cycle while table-update is set gives one drop a cycle, and ``pix_sof`` in every cycle during capture one truncation a cycle), reads 0xFFFE after 65,534 events and 0xFFFF after one more and during a further burst, clears a saturated counter at the edge at which its last event arrives and expects 0, and counts three events after the clear. The clear is aligned to an event through the fixed phase of the two clocks, which repeats every 943 ``ctl_clk`` and 5,000 ``clk`` cycles.

At 0xFFFF the saturation loses the event whichever of the clear and the event wins. The test therefore also clears each counter while it holds 69, at the edge at which its 70th event arrives, expects 0, and counts three events from there. The wait for the phase would cost up to 5,000 cycles a counter, so the other counter's events fill it and count towards that counter's own 65,535. About 100 cycles before the clear, table-update is changed for a short burst of the cleared counter's own events. FRAMES_DROPPED is cleared this way between its saturation and that of FRAMES_TRUNCATED, and FRAMES_TRUNCATED before the second saturation below. The two clears add 244 core cycles to the run.

The test then takes each reset alone with both counters at 0xFFFF. The clears leave both counters below 0xFFFF (FRAMES_TRUNCATED at 3, FRAMES_DROPPED at 3 plus the drops of the second wait), so both are counted up to 0xFFFF a second time. Each counter must be saturated once for its clear and once for ``rst_n``, and both leave it at 0, so no order of the steps needs fewer events. The reset steps are:

- ``ctl_rst_n`` for two ``ctl_clk`` edges, during a drop burst and a read of FRAMES_DROPPED. The control domain holds only the front end of the register port, so the read at the edge that ends the reset must give 0xFFFF, FRAMES_TRUNCATED must read 0xFFFF, FRAMES_DONE 1 and CONTROL still 1. The drops that follow and two truncations leave both counters at 0xFFFF.
- ``rst_n`` for two ``clk`` edges, during a truncation burst. Both counters and FRAMES_DONE read 0 after it, the burst counts 40 truncations from the edge that ends the reset, and the first drop after it reads 1.

The second saturation is 131,064 events and nearly doubles the run. Figures from ``nice -n 10 signoff run signoff/skiver_dcu_eco.toml --only lock,design,bench -j 2`` for the test with the saturation alone, with the reset steps, and with the clears below 0xFFFF, on a machine shared with a release run:

=====================================  ============  ============  ===================
Figure                                 Saturation    Resets        Clears below 0xFFFF
=====================================  ============  ============  ===================
``counters`` run, core cycles          143,166       274,926       275,170
``counters`` run, simulation           0.52 s        1.01 s        1.49 s
``counters`` watchdog, core cycles     180,000       330,000       330,000
all 11 runs, simulation                4.4 s         5.1 s         6.3 s
``bench`` check                        18 s          19 s          26 s
whole command                          19.1 s        19.6 s        27.5 s
=====================================  ============  ============  ===================

All three passed ``bench`` with 15 of 15 items, and ``make eco-bench`` passed after the reset steps. Most of the bench's time is the Verilator build. The last column ran under a heavier load. Run back to back under that load, the test with the reset steps took 1.36 s for the ``counters`` run and 5.7 s for all runs, and the test with the clears 1.44 s and 6.4 s.

We checked the test against copies of the patched RTL with one fault each in ``dcu_regs``, running the ``counters`` test alone through the sign-off command with a design file that names the copy. The test without the reset steps passed on the first three faults. The test without the clears below 0xFFFF passed on the last, and so did the ``registers``, ``frames`` and ``tables`` runs.

=====================================================  ============================================================================================================
Fault                                                  ``BENCH FAIL counters`` line
=====================================================  ============================================================================================================
``rst_n`` does not clear a counter at 0xFFFF           ``pix_sof from the edge that ends the reset: FRAMES_TRUNCATED reads 0000ffff, expected 00000028 (7 errors)``
``ctl_rst_n`` clears FRAMES_DROPPED, FRAMES_TRUNCATED  ``first read after ctl_rst_n: FRAMES_DROPPED reads 0000000e, expected 0000ffff (5 errors)``
``ctl_rst_n`` clears FRAMES_DONE                       ``after ctl_rst_n: FRAMES_DONE reads 00000000, expected 00000001 (2 errors)``
an event at the clearing edge wins over the clear      ``drop at the edge of a clear below 0xFFFF: FRAMES_DROPPED reads 00000046, expected 00000000 (7 errors)``
=====================================================  ============================================================================================================

The ``ctl_reset`` test also catches the third fault (FRAMES_DONE reads 2, expected 3), but not the second, since both counters are 0 there. On the last fault the clear of FRAMES_TRUNCATED fails on its own as well (``truncation at the edge of a clear below 0xFFFF: FRAMES_TRUNCATED reads 00000046, expected 00000000``).

In the ECO's record run, which had the test without the reset steps, the bench passed all 11 runs on the patched RTL (``bench``, 15 of 15 items), and ``gatesim`` passed 22 of 22 on the ECO's synthesized netlist and its final netlist from four starts each. Coverage passed and mutants passed on the patched RTL in the same run. The test with the reset steps and the clears below 0xFFFF then ran through ``signoff run signoff/skiver_dcu_eco.toml --only lock,design,bench,coverage,mutants,gatesim -j 4`` in the working tree of commit 295ce1e, on the synthesized netlist and the final database of the ECO's record run. It passed all six checks in 8.8 minutes: ``bench`` 15 of 15 items, ``gatesim`` 22 of 22 on both netlists from four starts each, coverage 3 of 3, and ``mutants`` 2 of 2 with the same two survivors as before (94 and 109, ``runs/mutants.rst``). The release run of release 1.2 ran the test without these steps, since it started from the commit before them.

On the frozen RTL the test fails, as ``make eco-counters-frozen-rtl`` shows, in CI too. The counters wrap in the second saturation as well, so the ``ctl_rst_n`` step fails there although the control reset is not the cause. The clears below 0xFFFF pass, since release 1.1 lets the clear win as well::

    ERROR counters cycle 67337: drops beyond 65535: FRAMES_DROPPED reads 0000006c, expected 0000ffff
    ERROR counters cycle 137390: truncations beyond 65535: FRAMES_TRUNCATED reads 0000006c, expected 0000ffff
    ERROR counters cycle 272851: table-update set in capture: FRAMES_TRUNCATED reads 00000000, expected 0000ffff
    ERROR counters cycle 273048: first read after ctl_rst_n: FRAMES_DROPPED reads 00000091, expected 0000ffff
    ERROR counters cycle 273079: after ctl_rst_n: FRAMES_TRUNCATED reads 00000000, expected 0000ffff
    ERROR counters cycle 273270: drops after ctl_rst_n: FRAMES_DROPPED reads 00000166, expected 0000ffff
    ERROR counters cycle 273334: truncations after ctl_rst_n: FRAMES_TRUNCATED reads 00000002, expected 0000ffff
    ERROR counters cycle 273366: truncations after ctl_rst_n: FRAMES_DROPPED reads 00000166, expected 0000ffff
    BENCH FAIL counters: drops beyond 65535: FRAMES_DROPPED reads 0000006c, expected 0000ffff (8 errors)

Views
-----

``make views`` wrote the views of both final databases in the run of the ECO, and all 48 read-backs passed on each (``build/views`` and ``build/eco/views``). The pin order of the ECO's database equals ``doc/pin_order.csv`` in all 295 lines that follow its comment lines (``make eco-pin-order-check``), and the check fails as it must on a copy with two pins swapped (``make eco-pin-order-cases``).

Stage times
-----------

The stages ran in the working build folder on 15 cores, beside other runs, at 10 threads unless noted:

====================================  ==========
Stage                                 Time
====================================  ==========
synthesis of the patched RTL          3 min (4 threads)
``7_0_extract``                       2.5 min (4 threads)
``7_0_cone``                          10 s
``7_1_netlist``                       85 s
``7_1_repair``                        3 min
``7_2_route``                         38 min
``7_2_extract``                       41 s
``7_3_repair``                        97 s, no change
``7_4_route``                         copy
``7_final``                           4 min
GDS                                   21 s
====================================  ==========

Open and unchecked
------------------

- The cone stage takes the registers in the order in which the database returns the instances, which is not the same from run to run, so the ECO's route is not repeatable exactly (Release build). Sorting them by name would fix the order. The released scripts keep it as it is.
- The counters test does not drive FRAMES_DONE past 0xFFFF. The smallest frame (8 x 8) takes 367 cycles from its first pixel to its last word, so 65,536 frames are about 24 million core cycles, some 90 s of simulation, while the sign-off command allows 40 s for all runs of the bench together. The ECO does not change that counter's logic. The test's alignment of a clear with an event relies on the exact ratio of the two clock periods, which holds in RTL and in zero-delay gate simulation.
- No clear of FRAMES_DONE meets a frame's completion. The interface specification says that the counter counts up after the frame's last word, but not at which edge. A clear at edge E that reads 0 then fits a design in which the clear wins over a count at E as well as one in which the count comes at E - 1 and would win over a clear there, so the check needs that edge in the specification first. It would then cost one 8 x 8 frame started at a planned edge.
- Every aligned clear ends its burst one edge before the clear, so no ``pix_sof`` is sampled at the clearing edge itself, which the specification counts after the clear. A design that lost that event too would pass. A burst that runs on through the clear of a saturated counter would check it at no extra cost, since the event that meets that clear is lost in either case.
- The interface specification does not say whether a ``pix_sof`` during capture that arrives as table-update is set counts once or twice, and the test leaves that case out.
- The cause of ``DRT-1231`` rests on the stops seen and on the scan. That the router's repair passes gather a box's pins from its wire ends has not been confirmed from the router itself, and a route can still build such a pin while it routes, which the one more session covers.
- The detailed router's first two passes visit the whole die, so a route of this ECO takes about 30 minutes however few nets it routes.
