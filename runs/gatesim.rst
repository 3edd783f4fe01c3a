Gate-level simulation
=====================

We ran ``signoff run --only gatesim -D layout=3_4_place`` on 9d87e70 and, after the fix below, on 307e6cd with the changed testbench, both times with the synthesized netlist and the detailed placement of the same synthesis standing in for the final netlist. Every bench run is simulated from three random starts and from all ones (3 cores).

Failure
-------

Every run failed on the placed netlist, from every start, while the synthesized netlist passed:

::

   fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist: pass u_l0_bank_1:
        bist_done 1 bist_fail 00001 in the cycle after bist_start
   fail final/test=core_reset: ... pix_sof in the core reset and at the second edge after it:
        STATUS reads 00000002, expected 00000000
   ERROR registers cycle 6431: small13x9/0 word 0 (level 4 x 0 y 0): map_valid low in its cycle c0+174

Each input reached the logic one clock late. A pass took 20,486 cycles instead of 20,485, a ``pix_sof`` at the second edge after the reset was taken, and the output words came late.

Diagnosis
---------

The port logic of both netlists has the same function. The placed netlist only adds input buffers, and its scan flops take D while ``scan_en`` is low. We simulated both netlists side by side from the same inputs. The placed netlist's ``reg_req`` port register captured one ``ctl_clk`` cycle late, because the AND gate in front of it was not evaluated again until the next ``ctl_clk`` edge. A small testbench on the placed netlist reproduced this. A port written inside a class method is not passed through the netlist's input gates by Verilator until another event of that logic, and the same write from a module process is. Every port of our testbench was written inside the class methods of its steps. We did not find why the synthesized netlist's input gates were evaluated in time.

The new reset-in-pass group of ``test=mbist_b`` also failed on the synthesized netlist for the same reason. There ``test_mode``, written from a class method, reached the reset multiplexer late, and the next pass was never started.

Fix
---

The steps now set a structure of input values and raise an event, and one module process copies the structure to the ports. The RTL runs are unchanged.

=====================  ==================  ==================
Netlist                Before              After
=====================  ==================  ==================
synthesized            10 of 10 runs pass  10 of 10 runs pass
placed (3_4_place)     0 of 10             10 of 10
=====================  ==================  ==================

The longest start of each run on the placed netlist took 70 s (workload), 56 s (mbist), 76 s (mbist_b), 17 s (widths), 15 s (odd), 14 s (frames), 20 s (tables), 11 s (registers), 3 s (core_reset) and 11 s (ctl_reset). The whole check took 745 s.

The final netlist does not exist yet, so the check without ``-D layout`` still fails and stays in the pending list. The row itself is reported as having nothing to fail only when the placed database stands in.
