Bench on the RTL as Yosys reads it
==================================

The first mutation run (``signoff run --only mutants`` on commit 7828ef1) stopped before drawing any mutant, because the bench failed with no mutant on the RTL as Yosys reads it, while it passed on the RTL itself::

    error run: with no mutant on, run test=workload of dcu_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL workload: workload/0 word 0 (level 4 x 0 y 0) at c0+3657: vx -161732 exp -161348
    vy -116954 exp -116676 vz 299448 exp 298736 (49355 errors)

The level-4 depth of the very first word was already wrong, so the fault lay in the pyramid. Each module was written back through Yosys (read_slang, proc) and swapped into the bench one at a time. Only ``dcu_filter``, ``dcu_push`` and ``dcu_pull`` failed. All three wrote a pixel into a packed memory word with a variable-offset part-select inside ``always_comb`` (``packed_word[13*slot +: 13] = s8_depth``). Yosys turns that write into a mask and a shift with a negative start offset, which it prints as ``word[$signed(offset) +: 39]``. Verilator evaluates such a select wrongly: a ten-line example with ``d = 13'h1abc`` at offset -13 gave ``0000000357``, where Icarus gives the standard result. Only slot 0 of each word survived.

The writes now select one of the fixed slices with a ``case`` on the slot, with a short comment that keeps the part-select out. Since then every bench run passes on the RTL, on the Yosys-written RTL with and without hierarchy, and the mutation run completes.

=====================================  ================  =================
Bench, run test=workload               before (7828ef1)  after (08cdb77)
=====================================  ================  =================
RTL in Verilator                       pass              pass
RTL as Yosys reads it                  49,355 errors     pass
mutants                                not run           pass, 4 survivors
=====================================  ================  =================

Not checked: whether the synthesized gate netlist itself was affected. Gate-level simulation runs with the full sign-off, which needs a final netlist.
