RTL against the netlist
=======================

The sign-off command's ``rtl`` check compares the final netlist with the RTL register by register. In the first full run (working tree after 62f40db, built from the frozen RTL of 307e6cd, since only assertions changed after it) it failed:

.. code-block:: text

   fail registers: 432 of 11421 registers' next states differ from the RTL
   fail macros: 360 of 1203 macro inputs differ from the RTL: u_ray_col.u_macro/wd_in[0], ...
   note: 776 registers of the RTL have no partner: u_normal.scale_part[8][20], ...
   note: 299 registers of the final netlist have no partner: _127169_, _127170_, ...

``equiv`` between the synthesized and the final netlist passed, so the difference arose in synthesis. The check pairs registers by name, and two synthesis steps broke the names.

Causes
------

- Unpacked arrays (``logic [13:0] s6_difference [8]`` and 19 more) leave the reader as memories. The memory passes of synthesis merge their write ports and widen them into a single word, so the flop of ``s6_difference[1][0]`` came out as ``s6_difference[0][14]``. The check then paired it with the RTL's ``s6_difference[0][14]`` and found the next states different (``points.txt``: 15 registers ``differ``, the rest unpaired).
- Equal registers are merged across modules. The write data registers of all seven level-0 collars hold the same value, and synthesis kept the 39 flops of ``u_l0_bank_6_collar`` for all seven macros (likewise for ``line_buf``, ``ray_col`` and ``prev_row``). The RTL registers named after ``l0_bank_mem_wdata`` then had no partner, and neither did the 360 macro inputs behind them. The merge also hung every level-0 macro on the collar of bank 6, against the plan's collar beside each macro.

Fixes
-----

Both fixes sit in ``flow/synth_canonicalize.tcl``, which ORFS runs right after reading the RTL, while the design is still hierarchical. Memories are mapped to flops there, ahead of the passes that widen them, and every flop gets the ``keep`` attribute, so that no flop is merged with another and each keeps its own name through flattening.

Six registers still have no partner: bit 14 of ``u_normal.g_newton[0].estimate_pipe[1]`` to ``[6]``. Every seed of the reciprocal square root lies between 16,514 and 32,767, so that bit is one as soon as the pipeline is loaded, and synthesis ties it to a constant despite ``keep``. The 14 registers whose next state differs (``u_normal.estimate[1][14]`` and ``u_normal.g_newton[0].update_high[6]`` to ``[18]``) all take that bit. Listing the six under ``[[retimed]]`` did not settle them: the check's random runs must then move what they feed, and it stopped with ``error run: nothing behind [[retimed]] changed in the random cycles``, since the normal unit's clock gate stays closed without valid vertices. The entry was taken out again, and the 14 registers stand as a listed miss.

================================================  ==========  =============  ============  ============
Synthesis                                         differ      macro inputs   RTL unpaired  netlist unp.
================================================  ==========  =============  ============  ============
first full run, final netlist                     432         360            776           299
``--no-implicit-memories`` (flat names), scan     312         360            828           344
memories mapped early, scan netlist               395         360            507           6
memories mapped early and flops kept, scan        14          0              6             0
same, six registers under ``[[retimed]]``         error       error          error         error
================================================  ==========  =============  ============  ============

The rows after the first ran ``signoff run --only rtl`` on the scan netlist (``2_1_scan``) of each synthesis, since the check takes about 8 minutes there. Keeping the flops costs 720 flops, 2,177 cells and 332 um^2 (74,777 cells and 48,813 um^2 synthesized, against 72,600 and 48,480).

Where the six flops go
----------------------

A probe of the synthesis script, with the flops listed after each step, found the pass. Bit 14 of ``estimate[0]`` and of ``estimate_pipe[1]`` to ``[6]`` is still a kept ``$dff`` after ``synth -run :fine`` and after ``opt -fast -full``. The ``opt -full`` of the fine step removes it. Its ``opt_reduce -fine`` folds the seed table's mux tree until ``seed[14]`` is a constant, and ``opt_dff`` then ties each stage to it, one stage per iteration::

    OPT_REDUCE: New connections: \u_normal.seed [14] = 1'1
    OPT_DFF: Setting constant 1-bit at position 14 on $flatten\u_normal.$memory\g_newton[0].estimate_pipe[1]$24060 ($dff)
    ...
    OPT_DFF: Setting constant 1-bit at position 14 on $flatten\u_normal.$memory\g_newton[0].estimate_pipe[6]$24070 ($dff)

``keep`` does not stop this, because the flops have no initial value and ``opt_dff`` without ``-keepdc`` then takes a constant D for a constant output. The flow offers no setting that reaches that pass. Two trials in a scratch synthesis, with a kept buffer mapped in front of D in the canonicalizing hook, kept the six flops (``DFFHQNx1_ASAP7_75t_L``, named ``estimate_pipe[k][14]``):

===============================================  ========  ==========  =======
Synthesis                                        Cells     Area um^2   Flops
===============================================  ========  ==========  =======
as in the flow                                   74,777    48,813.0    11,972
buffer in front of every kept flop               76,706    49,031.8    12,128
buffer in front of the estimate pipeline only    74,686    48,831.7    11,994
===============================================  ========  ==========  =======

The first form also hides every enable and synchronous reset from ``opt_dff`` (all flops map as plain ``$_DFF_P_``) and keeps about 150 more constant flops, the second picks registers by name. Neither has been through ``signoff run --only rtl`` or a full run, so the miss stays listed with this diagnosis.

Final netlist of commit 59cbc75
-------------------------------

On the final database of the full run of commit 59cbc75 the ``rtl`` check passed all of its items, with the same synthesis as above (the six flops of bit 14 are still tied off in ``1_synth.v``). Its ``points.txt`` lists no register that differs and two that rest on the random runs::

    note: compared only with scan_en = 0
    note: not a full proof: 2 of 37081 compare points rest on 20000 random cycles (u_pull.entry_bank[2][1], u_pull.entry_bank[2][5])

The rest of ``points.txt`` names the scan lockup latches, which only the final netlist has. The check ran as sign-off 1.6d, and why it no longer counts the 14 registers behind bit 14 has not been read from its report, so the trial fixes above were not taken into the flow.

The fix in the flow
-------------------

The full run of commit 63a15be failed the check again on the same 14 registers. Since commit 2863bdf the canonicalizing hook maps the six registers of ``u_normal.g_newton[0].estimate_pipe`` through ``flow/synth_keep_d.v``, which puts a kept buffer in front of each D bit, so that the fine step can no longer see the folded seed at the flop. The selection names the pipeline: a buffer in front of every flop would cost about 2,000 cells and hide every enable from ``opt_dff``.

``signoff run signoff/skiver_dcu.toml -D layout=2_1_scan --only rtl -j 3`` on the scan netlist of the flow of commit 2863bdf (74,686 synthesized cells, 48,831.7 um^2, 11,994 flops, the six of bit 14 among them as ``estimate_pipe[k][14]``)::

    FAIL  rtl          7 of 8 items passed, 229 s
            fail pending/registers: nothing fails under the pending row skiver_dcu:rtl:registers: remove the row
            note: not a full proof: 2 of 36813 compare points rest on 20000 random cycles (u_pull.entry_bank[2][1], u_pull.entry_bank[2][5])

The report's items: 11,890 of 11,892 registers' next states proved equal, 1,203 of 1,203 macro inputs, 166 of 166 outputs, no difference in 64 random runs of 20,000 cycles, and no note of an unpaired register. The only failure was the pending row itself, which was then removed.

================================================  ==========  =============  ============  ============
Synthesis                                         differ      macro inputs   RTL unpaired  netlist unp.
================================================  ==========  =============  ============  ============
flops kept, final netlist of commit 63a15be       14          0              6             0
bit 14 kept as well, scan netlist of 2863bdf      0           0              0             0
================================================  ==========  =============  ============  ============
