Mutants
=======

``signoff run --only mutants`` on commit 08cdb77 (6 cores, 307 s) passed both bars, 26 of 30 drawn over all modules and 14 of 20 in control logic, with four survivors. The same draw passed again in the CI trial of the landing commit (232 s on 12 cores).

=====  ==================================================  ====================================================
Draw   Mutant                                              Why no run fails
=====  ==================================================  ====================================================
6      ``u_l0_bank_5_collar.request_ce`` stuck at 1        the macro then also reads while idle; no output uses
                                                           those reads
14     ``u_l0_bank_0.ce`` stuck at 1 at the macro pin      the same, at the wrapper
94     ``u_seq`` row bank step, arm ``row.bank == 6``      the row walk function serves the read and the write
       never taken in ``destination_next_row``             side, and the write side never walks level 0, which
                                                           is not written back
109    ``u_lc_bank_0_collar.check`` reset stuck at 0       the compare pipeline of the collar is idle at reset
=====  ==================================================  ====================================================

The first two need a test that sees a macro read while the unit is idle. The RAM models keep their read register while ``ce_in`` is low, so an extra read is invisible at the ports. Draw 94 sits in logic that no input reaches, where the common row-walk function serves the write side. Draw 109 needs a core reset in the middle of a BIST pass with a read compare in flight. These stand as weaknesses of the bench until better tests catch them.
