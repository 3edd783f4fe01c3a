Mutants
=======

``signoff run --only lock,design,bench,mutants`` on the working tree after commit 3b2a0b7, with the macro enable checks below, catches every mutant of the general draw and 18 of 20 in control logic. Draws 6 and 14, which survived every earlier run, are now caught by ``test=core_reset``. Two control mutants survive.

==============================  ================  ================  ================
Draw                            Before            After             Bar
==============================  ================  ================  ================
all modules                     28 of 30 (93.3%)  30 of 30 (100%)   26 of 30
control logic                   18 of 20 (90%)    18 of 20 (90%)    14 of 20
==============================  ================  ================  ================

"Before" is the run on 307e6cd. One mutant of the draw was proved to change no output and was replaced, as before.

Macro enables
-------------

Draw 6 holds ``u_l0_bank_5_collar.request_ce`` at 1, and draw 14 holds ``ce_in`` of ``u_l0_bank_0`` at 1 at the macro pin, which also removes the ``scan_en`` gate. Both make a level-0 bank read while its bank is idle. The RAM models keep their read register while ``ce_in`` is low, no requester uses read data outside its own read, and in MBIST mode the first element of the next pass rewrites every word, so none of the extra accesses ever reached a port.

A macro is enabled only to serve a request presented to its collar (Skiver-DCU specification, Memories and banking), and never while ``scan_en`` is high (Skiver-DCU specification, DFT). The testbench now checks this at the macro pins. Seen from the ports, no requester runs in these windows, taken from the interface specification:

- inside a core reset, from the second edge after ``rst_n`` falls until the edge after the reset ends
- from the second edge after a frame's last word, and after every core reset, until a ``pix_sof`` or a high ``bist_en`` is sampled
- for the ray tables, the same windows, except while a ray-table transfer is open on the register port and for 100 ns after it closes

The testbench sets these rules in ``dcu_fault_pkg`` between two edges for the next one, with ``scan_en`` as sampled. Each macro model judges its own ``ce_in`` at that edge and queues a violation, and the testbench reports it as an error with the macro and the edge. With all rules clear, as in the netlist benches, the models check nothing.

``scan_en`` was never raised by the testbench, so ``test=core_reset`` got the group "scan_en in output, then both resets". It raises ``test_mode`` and then ``scan_en`` for 300 cycles in the middle of a frame's output, resets both domains together, and requires an idle unit and a correct next frame. A netlist shifts its chains in that group, so the outputs are not watched until both resets have acted.

Runs
----

==================================================  =======  ==========================================
Run                                                 Threads  Result
==================================================  =======  ==========================================
``--only lock,design,bench``                        3        14 of 14 bench items, 110 s
``--only lock,design,bench,mutants``                3        mutants 2 of 2 items, 530 s
``--only lock,design,bench``, final models          2        14 of 14 bench items, 127 s
``--only lock,design,bench,mutants``, final models  2        mutants 2 of 2 items, 697 s, same verdicts
==================================================  =======  ==========================================

The runs on the final models followed a change of the models' call into the package that Icarus needs (a function call in an assignment, not a statement). Both mutants fail at the second edge of the power-on reset::

    ERROR core_reset cycle 2: macro dcu_tb.dut.u_l0_bank_5.u_macro enabled at clk edge 2 while no requester runs
    ERROR core_reset cycle 2: macro dcu_tb.dut.u_l0_bank_0.u_macro enabled at clk edge 2 while no requester runs

A netlist, unlike the RTL, shifts its chains while ``scan_en`` is high. ``signoff run --only gatesim`` (2 threads, 1,026 s) passed 20 of 20 items, on the synthesized netlist of the current synthesis and on the final database of the working tree after commit 62f40db, from three random starts and from all ones, and the new group passed in each of the eight ``test=core_reset`` runs.

To see the ``scan_en`` rule fail once, we built the testbench by hand on a copy of the RTL in which the collars drive ``mem_ce`` from ``request_ce`` alone. ``test=core_reset`` then fails in the new group::

    ERROR core_reset cycle 14714: macro dcu_tb.dut.u_l1_bank_2.u_macro enabled at clk edge 14714 while scan_en is high

Survivors
---------

=====  ==================================================  ====================================================
Draw   Mutant                                              Why no run fails
=====  ==================================================  ====================================================
94     ``u_seq`` row bank step, arm ``row.bank == 6``      the push destination is always level 1 or coarser,
       never taken in ``destination_next_row``             so the level-0 arm is never reached after reset
109    ``u_lc_bank_0_collar.check`` reset stuck at 0       a stale compare after the reset sets the collar's
                                                           flag, which the next pass clears before it can
                                                           reach ``bist_fail``
=====  ==================================================  ====================================================

Draw 94 needs ``destination_level`` at 0, which only the all-zero start of the equivalence proof gives. The reset value is 1 and every push writes level L+1, so the proof stays undecided and no input reaches the arm.

For draw 109 the group "rst_n in a pass with reads in the compare pipeline" of ``test=mbist_b`` resets the core in element up(r0,w1) of a pass while reads of a faulty ``lc_bank[0]`` or ``ray_col`` are in the compare pipeline, once with the reset synchronizer and twice with ``test_mode`` shortening the reset, and checks that ``bist_done`` and ``bist_fail`` stay low and that the next pass, started at the third edge after the pin rises or 40 cycles later, reports exactly its own faults. With the reset of ``check`` removed in every collar, the stale compare sets the ``lc_bank[0]`` collar's flag just after the reset, but that flag reaches ``bist_fail`` only at the end of a pass, and every pass clears the collar flags in its first cycle. No port sequence shows the mutant, so it stays a survivor that the bars allow for.

Not checked
-----------

- Extra enables while a frame or a BIST pass runs. The windows above cover idle time, resets and shift only, so a macro that also reads in an idle cycle of a busy frame passes.
