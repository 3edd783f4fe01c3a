Clock tree
==========

Run of ``make clock-tree`` on the working tree after commit 40122f6 (12 threads), from the detailed placement of the same tree (setup WNS +0.02 ps with ideal clocks, 76,957 cells). Stage ``4_1_tree`` builds the trees, ``4_2_cts`` repairs timing with the constraints read again against the built trees.

Tree
----

- Leaves are BUFx12 and the root buffer BUFx24, both LVT. The tree builder characterizes with BUFx12 alone.
- The platform's clock wire model (51 ohm/um) is replaced by M5 (19 ohm/um), since the tree is routed on M4 to M7.
- The builder finds five clock nets: ``clk`` with 6,271 registers, the gated ``u_normal.gated_clk`` with 4,844, ``u_mbist.march_clk`` with 24, and ``ctl_clk`` with 126. The two clock gates are sinks of the ``clk`` tree.
- The SRAM clock pins are taken off the clock before the tree is built, because the builder otherwise gives the macros a tree of their own. A trial with the macros left on showed the spread that this causes: ``u_lc_bank_2`` at 224 ps and ``u_l0_bank_0`` at 530 ps with a 216 ps slew, registers at 468 to 578 ps (slow corner).
- After the tree, each macro gets a BUFx12 of its own beside its clock pin, driven from the net that drives the nearest register leaf. Two earlier trials hung the macro on a register leaf, and then on the net above it. Both slowed the registers of that leaf by 100 to 250 ps, because the macro's clock pin is 25 fF.

Clock arrival at the registers after the tree, placement parasitics (``report_clock_skew`` and a per-leaf summary):

==========================  ==========  =================  =================
Tree                        Registers   Slow, min to max   Fast, min to max
==========================  ==========  =================  =================
``clk``                     6,271       380 to 509 ps      242 to 350 ps
``u_normal.gated_clk``      4,844       367 to 393 ps      227 to 246 ps
``u_mbist.march_clk``       24          405 to 408 ps      252 to 254 ps
``ctl_clk``                 126         72 to 78 ps        44 to 45 ps
SRAM clock pins             19          about 550 ps
==========================  ==========  =================  =================

The ``clk`` registers above 440 ps (114 of them) are the collars in the channels between the tall macros, whose leaves hang at the end of the longest branches. The 293 ps that ``report_clock_skew`` prints for ``clk`` is the clock-gating check at ``u_normal.u_clock_gate`` (launch at 416 ps, gate at 145 ps), which the gate needs, and not a skew between registers. The SRAMs arrive about 40 ps after the collar registers that drive them.

Repair
------

==========================  ============  =====================  ==================
Figure                      Tree          After setup repair     After hold repair
==========================  ============  =====================  ==================
Setup WNS, slow             -97.8 ps      +0.08 ps               -18.2 ps
Setup TNS                   -32,369 ps    0                      -20.3 ps
Hold WNS                    -73.2 ps                             +5.0 ps
Cells                       76,976                               90,288
SLVT share                  1.5%                                 2.5%
Utilization                 55%                                  56%
==========================  ============  =====================  ==================

The worst setup path after the tree runs from ``u_filter.l0_write`` (clock at 472 ps) through 24 cells to ``u_l1_bank_0_collar.mem_wdata[13]`` (clock at 357 ps). The tree's spread, not the logic, costs it the 98 ps. Setup repair resized 1,326 cells (1,121 by threshold voltage) and added 181 buffers.

Hold repair found 7,719 endpoints below the 15 ps margin at one corner or the other and inserted 13,129 hold buffers (1.9% of area). Most sit on scan paths, where a chain passes between leaves that arrive up to 130 ps apart with no logic in between, and on the SRAM inputs, whose models ask for 50 ps of hold against a clock that arrives after the collar's. The buffers cost 18 ps of setup, left for global routing to repair.

Not done in this run: the scan chains were stitched before the tree, so they ignore the leaves, and the tree was not rebuilt to close the spread at the collars.
