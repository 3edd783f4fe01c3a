Mutants
=======

``signoff run --only lock,design,bench,mutants`` on 307e6cd with the testbench changes of the gate-level record and the reset-in-pass group below (3 cores, 422 s for the mutants) passed both bars with the same draw as before. Four mutants survive, and they are the four of the run on 08cdb77.

==============================  ================  ================
Draw                            Caught            Bar
==============================  ================  ================
all modules                     28 of 30 (93.3%)  26 of 30
control logic                   18 of 20 (90%)    14 of 20
==============================  ================  ================

One more mutant of the first draw was proved to change no output and was replaced.

=====  ==================================================  ====================================================
Draw   Mutant                                              Why no run fails
=====  ==================================================  ====================================================
6      ``u_l0_bank_5_collar.request_ce`` stuck at 1        the macro also reads while idle, and no requester
                                                           uses read data outside its own read
14     ``u_l0_bank_0.ce`` stuck at 1 at the macro pin      the same, and the macro is also enabled during scan
                                                           shift, which the RTL does not model
94     ``u_seq`` row bank step, arm ``row.bank == 6``      the push destination is always level 1 or coarser,
       never taken in ``destination_next_row``             so the level-0 arm is never reached after reset
109    ``u_lc_bank_0_collar.check`` reset stuck at 0       a stale compare after the reset sets the collar's
                                                           flag, which the next pass clears before it can
                                                           reach ``bist_fail``
=====  ==================================================  ====================================================

Draws 6 and 14 change only the read register of a 2048-word macro while its bank is idle. In MBIST mode the idle macro may also take writes of the background, but the first element of the next pass rewrites every word, and the specification leaves the contents undefined after a pass. The RAM models keep their read register while ``ce_in`` is low, so the extra reads never show at the ports. Draw 14 also removes the ``scan_en`` gate, but scan chains exist only in the netlist and a memory's contents after shift and reset are undefined, so no testbench run can see it.

Draw 94 needs ``destination_level`` at 0, which only the all-zero start of the equivalence proof gives. The reset value is 1 and every push writes level L+1, so the proof stays undecided and no input reaches the arm.

For draw 109 we added the group "rst_n in a pass with reads in the compare pipeline" to ``test=mbist_b``. It resets the core in element up(r0,w1) of a pass while reads of a faulty ``lc_bank[0]`` or ``ray_col`` are in the compare pipeline, once with the reset synchronizer and twice with ``test_mode`` shortening the reset, and checks that ``bist_done`` and ``bist_fail`` stay low and that the next pass, started at the third edge after the pin rises or 40 cycles later, reports exactly its own faults. We simulated the mutant with the reset of ``check`` removed in every collar. The stale compare sets the ``lc_bank[0]`` collar's flag just after the reset, but that flag reaches ``bist_fail`` only at the end of a pass, and every pass clears the collar flags in its first cycle. No port sequence shows the mutant, so it stays a survivor that the bars allow for.
