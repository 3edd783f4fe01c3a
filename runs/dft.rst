Scan flush and four-state simulation
====================================

Both checks simulate a netlist that OpenROAD writes from a database (``flow/sim_netlist.tcl``), with the kit's cell models from the platform folder, the project's SRAM models and Icarus Verilog 13.0. Taps, fill and decaps have no signal pins and are left out. The kit ships RVT models only, so ``tb/cell_flavors.py`` generates an LVT and an SLVT module for every cell, each a wrapper around the RVT model. The models have zero delays, so a new flop output could race the clock through the buffers and gates of the clock tree. The wrappers of flops and latches therefore delay Q and QN by 100 ps, and every clock pin sees its edge before any data changes. A flush of the clock-tree database with that delay removed passed as well (363 s), so the delay guards against the simulator's event order and fixes no race seen so far.

``make scan-flush`` and ``make four-state`` take ``NETLIST_ODB``, the final database by default. The first figures below are from two databases of the one-step design, built from the working tree after commit 9d87e70 and copied out of the flow folder before the runs: the detailed placement (``build/flow/3_4_place.odb`` of 20:17) and the clock tree (``build/flow/4_1_tree.odb`` of 20:43). Both give the same chains and the same verdicts. The capture check (below) ran on the final database of the working tree after commit 62f40db (``build/flow/6_final.odb`` of 23:14), copied out of the flow folder first.

Scan flush
----------

Before the simulation, the export script traces every chain in the database from ``scan_in`` through the SI pins, lockup latches, buffers and inverters to its ``scan_out`` gate. It counts scan flops and inversions, checks that every scan flop lies in a chain, and writes the table that the bench is held to. The bench drives ``clk`` and ``ctl_clk`` from one 10 ns source with ``test_mode`` high and both resets inactive. It shifts 128 pseudo-random bits more than the longest chain into all eight chains at once and requires, for every chain of L flops, that ``scan_out`` in cycle c equals ``scan_in`` of cycle c - L with the chain's polarity, with no unknown bit. Where a chain fails, the bench searches for the lag at which it does repeat ``scan_in`` and prints it. It also requires ``scan_out`` low in every sample with ``scan_en`` low, before the shift with every flop unknown and after it, and the ``ce_in`` pin of all 19 macros low in every shift cycle.

=====  =====  =========  ================================  ======
Chain  Flops  Polarity   Lockup latches                    Result
=====  =====  =========  ================================  ======
0      1408   as driven                                    pass
1      1408   as driven  1, after the ``ctl_clk`` segment  pass
2      1408   as driven                                    pass
3      1408   as driven                                    pass
4      1407   inverted                                     pass
5      1407   inverted                                     pass
6      1407   inverted                                     pass
7      1407   inverted                                     pass
=====  =====  =========  ================================  ======

All 11,260 scan flops lie in the chains, and all ten verdicts pass::

    shift: 1536 cycles, longest chain 1408 flops, 128 patterns
    PASS scan_out low while scan_en is low: 9 of 9 samples
    PASS every macro disabled while scan_en is high: ce_in of 19 macros low in 1536 of 1536 shift cycles
    PASS chain 1: scan_out repeats scan_in after 1408 cycles, not inverted, over 128 bits
    PASS chain 4: scan_out repeats scan_in after 1407 cycles, inverted, over 129 bits
    10 passed, 0 failed

The chains with an even count of flops are not inverted, since every flop inverts and the lockup latch does not. The lockup latch passes the ``ctl_clk`` segment's last bit on within the same cycle, so chain 1 shifts in exactly its 1408 flop cycles.

Capture
-------

After the flush the chains hold the last 1,408 random bits. The bench lowers ``scan_en`` with ``test_mode`` high, both resets inactive and every functional input low, gives one rising edge of the common clock, and unloads the chains with 1,408 more shift cycles. The capture clock reaches the gated flops through the two ``dcu_clock_gate`` cells, whose test enable is ``scan_en`` and therefore low.

The expected value of each scan flop is read from the same netlist 1 ns before the capture edge:

- its D pin, where its clock comes straight from a clock port or through a clock gate whose ENA pin is high
- its own value, where its clock gate's ENA pin is low

The export (``tb/scan_capture.tcl``, run after the netlist export in the same session) lists every scan flop in shift order from the chain trace, with the parity from its QN pin to ``scan_out`` and the clock gate in front of it. It follows each clock pin back through buffers and inverters to a port or a clock gate, and stops where the clock arrives inverted or passes any other cell, since the captured value would then not be predictable. Unload cycle j shows the flop at position L - 1 - j of a chain of L flops. The macros' read registers are loaded with random words just before the capture, because simulation starts them unknown and the collars' read-data flops capture them.

This holds the scan multiplexer of every flop in its functional position, the capture clock through the clock gates, both clock domains on the one tester edge, and the unload of the captured state at the traced position and polarity. It does not judge the functional logic, since the expected values come from the netlist's own D pins. The equivalence checks of ``signoff run`` cover that.

All 19 verdicts pass on the final database (1,034 s)::

    shift: 1536 cycles, longest chain 1408 flops, 128 patterns, then one capture and 1408 unload cycles
    PASS scan_out low while scan_en is low: 11 of 11 samples
    PASS every macro disabled while scan_en is high: ce_in of 19 macros low in 2944 of 2944 shift cycles
    PASS capture: 11260 scan flops clocked, 0 held by a clock gate, 4870 change value, 0 unknown
    PASS chain 1 capture: 1408 of 1408 flops unload the value they captured
    PASS chain 4 capture: 1407 of 1407 flops unload the value they captured
    19 passed, 0 failed

The enables of both clock gates were high in the loaded state, so every flop was clocked and no flop was held by a closed gate. The normal unit's gate is enabled by the OR of its pipeline valid bits, and the MBIST gate by the mode and running bits, which a random load almost always sets. A load that closes them would need those flops at chosen values, and the value a flop stores for a register bit depends on how synthesis mapped its polarity, so the bench cannot choose it from the trace alone. A second load and capture would add another 1,408 shift cycles (about 7 minutes), and we left it out.

Four-state run
--------------

The bench starts with every register unknown, asserts ``rst_n`` and ``ctl_rst_n`` at time zero with ``clk`` at 943 ps and ``ctl_clk`` at 5 ns running out of phase, and releases them after 16 ``clk`` and 4 ``ctl_clk`` edges, away from any edge. It samples every output in the middle of each cycle of its own clock from the first rising edge inside the reset, where the interface (section Handshake and resets) says the outputs reach their reset values, until 100 ``ctl_clk`` cycles after the release. Before the first edge every registered output must still be unknown, or the run would prove nothing. ``map_data`` and ``reg_rdata`` are checked with the control outputs, since the interface (section Ports) defines them as zero while their valid is low.

All nine verdicts pass::

    PASS start: 7 of 8 groups unknown before the first edge, all but the gated scan_out
    PASS map_valid: known in all 550 samples
    PASS map_data[111:102] (level and flags): known in all 550 samples
    PASS bist_done: known in all 550 samples
    PASS reg_ack: known in all 103 samples
    9 passed, 0 failed

The same run passes on the synthesized database (``build/flow/1_synth.odb`` of 19:51), which has no scan flops yet.

Failing cases
-------------

Each case in ``tests/cases/scan`` and ``tests/cases/four_state`` spoils the database in memory before the netlist is written, and ``make scan-flush-cases`` and ``make four-state-cases`` require each run to fail by its own verdicts.

=======================================  =========================================  ===============================================
Case                                     Spoiled                                    Verdict that fails
=======================================  =========================================  ===============================================
``scan/negative_edge_flop``              flop 700 of chain 3 becomes an SDFL        chain 3 repeats ``scan_in`` after 1407 cycles,
                                                                                    not 1408, and its capture unloads one short
``scan/open_scan_enable``                SE of flop 900 of chain 5 left open        chain 5 differs in 129 of 129 bits, unknown,
                                                                                    and 531 expected captures are unknown
``scan/macro_enabled_in_shift``          ``ce_in`` of ``prev_row`` on ``scan_en``   macros enabled in 1536 of 1536 shift cycles
``scan/scan_enable_on_test_mode``        SE of every flop of chain 2 on             chain 2 shifts where it should capture, and
                                         ``test_mode``                              700 of 1408 flops unload a wrong value
``four_state/bist_done_without_reset``   the ``bist_done`` register fed from its    ``bist_done`` unknown in 550 of 550 samples
                                         own QN
=======================================  =========================================  ===============================================

The trace still counts 1408 flops in the negative-edge case, so the short chain is found by the simulation alone::

    FAIL chain 3: expected 1408 cycles, not inverted. 64 of 128 bits differ, the first at cycle 1411 (scan_out 1). scan_out repeats scan_in after 1407 cycles, not inverted
    FAIL every macro disabled while scan_en is high: ce_in of 19 macros low in 0 of 1536 shift cycles
    FAIL bist_done: unknown in 550 of 550 samples, first at 0.944 ns

The flush passes on ``scan/scan_enable_on_test_mode``, and only the capture finds it. On the final database with the capture bench (``make scan-flush-case-...``, three at a time)::

    tests/cases/scan/scan_enable_on_test_mode.tcl: scan-flush fails as it must
      FAIL chain 2 capture: 700 of 1408 flops unload a value other than the one captured, the first at position 1407 (u_mbist.bist_done$_SDFFE_PP0P_): scan_out 0, expected 1. 700 scan flops of all chains hold a wrong value after the capture edge

Simulator and run time
----------------------

Icarus compiles the netlist in about 20 s (1.7 GB) and loads it in about 25 s (0.7 GB). A shift cycle costs about 0.05 s while the chains hold constant data and 0.17 to 0.26 s on average over the flush with random data, because every flop change ripples through its functional logic cone. The bench reads the capture pins in tasks at the sampling times. A first version wired them to a vector by continuous assignments, which copied the whole vector at every flop change, and we stopped that flush after 21 minutes. Verilator 5.046 reads the kit's UDPs, but its front end took 5 minutes and 2.6 GB and its C++ was still compiling after 12 minutes at ``-j 3``, so we stopped it and kept Icarus.

=======================================================  ========
Run                                                      Time (s)
=======================================================  ========
``make scan-flush``, placement                           451
``make scan-flush``, clock tree                          407
``make four-state``, placement                           61
``make four-state``, clock tree                          59
each of the three scan cases, placement                  417 to 484
``make four-state-cases``, placement                     65
=======================================================  ========

The runs went three at a time under ``make -j3``, next to the layout flow on 12 threads, and ``make -j3 scan-flush scan-flush-cases`` took 14.5 minutes.

The capture adds 1,409 cycles to the flush:

=======================================================  ========
Run with the capture, final database                     Time (s)
=======================================================  ========
``make scan-flush``                                      1,034
three scan cases at once (``-j 3``)                      1,101
the fourth scan case, next to a gate-level run           1,075
=======================================================  ========

The time-out of the simulation in ``tb/netlist_sim.sh`` went from 30 to 60 minutes, to keep a margin on a loaded machine. All four scan cases fail by their own verdicts with the capture bench. ``scan/macro_enabled_in_shift`` now fails on 2,944 shift cycles, since the unload also shifts.

Findings on the way
-------------------

- The earlier two-step placement still held the eight buffers that drove ``scan_out`` from the tie cell before stitching. They were left on nets that kept the names ``scan_out[0]`` to ``scan_out[7]``, and ``write_verilog`` writes such a net as the port, so every scan output had two drivers in the Verilog netlist. With those buffers removed in memory, the flush passed on that database too (1,560 and 1,561 flops, 1,689 cycles). The export now stops on any net that carries a port's name without being the port's net. The one-step databases of the current stitching have no such net.
- ``replace_instance`` reconnects nets of type SIGNAL only. After placement the clock net is of type CLOCK, so the first version of the negative-edge case left the flop without a clock, and the chain failed with unknown bits instead of running one cycle short. The case now reconnects the clock itself.
- Icarus crashed with a segmentation fault on a ``return`` from inside nested loops of an automatic function, which the lag search used, and it gave wrong ``$isunknown`` results for a function call as the argument. Both benches avoid these forms.

Not checked
-----------

- The four-state run after the change of the SRAM models, whose enable checks stay off in both netlist benches.
- Timing in shift and capture. The simulation has zero delays, so hold at the pass from ``ctl_clk`` to ``clk`` is left to the shift mode of ``signoff run``, and the capture edge of both clocks from one source is not timed.
- A closed clock gate in capture, as above.
- The functional logic in capture, which equivalence covers.
- Reset of one domain while the other runs. The four-state run releases both resets once and sends no traffic.
