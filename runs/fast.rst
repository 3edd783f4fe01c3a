Speed grade
===========

The speed grade, ``skiver_dcu_fast``, lays out the ECO's patched RTL with ``clk`` at 833 ps in the outline, floorplan, pins and grid of the compact derivative (specification, Speed grade). Its stages are those of the compact derivative under ``LAYOUT_VARIANT=fast`` in ``build/fast``. Layout stages ran at 12 threads (``FAST_CORES``) on a 15-core machine. Figures are the flow's own timer at SS with placement or global-route parasitics unless a sign-off run is named.

Bench at 833 ps
---------------

Before the first synthesis, ``make fast-bench`` (commit 40510c9) ran the locked testbench on the patched RTL with the grade's design description. Every simulation got ``+period_ns=0.833`` and its log printed ``SIGNOFF clock clk 0.833000``. ``lock`` passed 3 of 3, ``design`` 14 of 14 and ``bench`` 15 of 15. The cycle counts did not change (frame 93,578, last pixel to last level-4 word 3,803, last pixel to last word 55,051, March C- 20,485).

Synthesis with the frozen settings
----------------------------------

``make fast-synth`` at commit 40510c9 mapped the patched RTL with the frozen design's settings and ABC's target at 833 ps. It gave 74,211 cells and 48,769.6 um^2. Apart from source attributes the netlist equals the one mapped for 943 ps, so ABC's target period changes nothing in this script.

First placed trial
------------------

The placement of that netlist in the compact floorplan (``make fast-place``, commit 24dfcc9, the same flow as 40510c9) ended far from the period::

   3_3_repair   worst slack max -107.87   tns max -48944.54   SLVT cells: 4241 of 81437 (5.2%)   69% utilization
   3_4_place    worst slack max -107.53   tns max -47657.77   failing setup endpoints: 1004

``make fast-path-classes`` sorted the failing endpoints by the units of their start and end registers. Every class failed by 60 to 110 ps, and every worst path had 21 to 27 cells with 750 to 810 ps of gate delay and 70 to 100 ps of wire. The picture of this placement is ``runs/fast_placed_units_first.png``.

=============================  =========  =========  ========  =====  =======  =======  ============
Class (start unit, end unit)   Endpoints  Worst ps   TNS ps    Cells  Gate ps  Wire ps  Longest hop
=============================  =========  =========  ========  =====  =======  =======  ============
backproj, backproj             64         -107.5     -3,666    26     809      73       14 um
normal, normal                 238        -106.9     -11,854   25     788      94       29 um
seq, seq                       68         -105.4     -2,240    26     782      88       19 um
backproj, normal               16         -100.8     -792      25     800      76       34 um
filter, pull                   72         -93.7      -4,358    23     794      80       73 um
filter, filter                 7          -92.4      -424      25     798      69       6 um
push, push                     29         -86.5      -1,394    26     790      71       8 um
seq, lc_bank collars           180        -78.9      -8,057    27     778      70       73 um
pull, pull                     5          -77.5      -217      21     783      70       6 um
filter, lc_bank collars        107        -71.3      -5,231    26     780      71       77 um
filter, l1_bank collars        105        -66.8      -4,852    26     767      70       64 um
seq, pull                      68         -65.3      -2,869    23     747      98       89 um
seq, l1_bank collars           45         -62.0      -1,704    26     755      76       91 um
=============================  =========  =========  ========  =====  =======  =======  ============

The wires are short against the gates, and the misses are spread over every unit, so neither the sequencer's place nor the channels were the cause. The worst path of ``u_backproj`` is the 21 x 6 bit multiply from ``depth_pipe`` to ``row_part``, about 30 levels of XNOR and majority cells.

Two trials by hand on ``3_3_repair.odb`` (their scripts were not kept, so they are not repeatable from the repository) showed how far threshold and sizing go on this netlist:

- ``repair_timing`` with unlimited passes and ``-repair_tns 100``: -107.9 to -76.6 ps, TNS -15.4 ns, 9.8% SLVT.
- Every LVT logic cell with negative output slack swapped to its SLVT twin (6,106 cells, 12.7% SLVT): -82.6 ps, TNS about -2.7 ns. The worst path was then the multiply above in SLVT cells alone, 856 ps against 773 ps required, with a chain of three fanout-one repair buffers (about 55 ps) in it.

With the twins only 15 to 20% faster, a path of 790 ps of gates that misses by 110 ps needs most of its cells swapped, so the cause had to be taken out in synthesis.

ABC's scripts
-------------

The platform's synthesis runs ABC with its speed script (``abc_speed.script``, ``&if -g`` with SOP balancing) unless ``ABC_AREA`` is set, when it runs ``abc_area.script``, which also maps for delay. We synthesized three variants of the grade in folders of their own and timed each netlist with ideal clocks and no wires, at SS, with the functional constraints at 833 ps:

==============================  ======  ==============  ========  ==========
Synthesis                       Cells   Area (um^2)     WNS (ps)  TNS (ns)
==============================  ======  ==============  ========  ==========
frozen settings (speed script)  74,211  48,769.6        -262.6    -48.3
Booth multipliers (``-booth``)  76,479  48,963.8        -194.6    -13.3
``ABC_AREA = 1``                76,777  48,760.2        +103.8    0
both                            81,207  49,249.2        +1.9      0
==============================  ======  ==============  ========  ==========

``ABC_AREA = 1`` alone gave 366 ps more slack for the same area and 3.5% more cells, and ABC took 39 s against 98 s. The Booth variant was worse with either script. The grade synthesizes with ``ABC_AREA = 1`` (``flow/fast/config.mk``). The builds of releases 1.1 to 1.3 keep the frozen script.

Placement with ABC's delay script
---------------------------------

The placement of the new netlist (``make fast-place``, the flow of 24dfcc9 with ``ABC_AREA = 1``) met the period with almost no threshold swap::

   3_3_repair   worst slack max 0.04    tns max 0.00    SLVT cells: 167 of 77343 (0.2%)   68% utilization
   3_4_place    worst slack max -0.03   tns max -0.03   failing setup endpoints: 1

The one failing endpoint is ``u_seq.port_c_addr[5]`` from ``u_seq.pass[3]``, 26 cells with 685 ps of gates and 84 ps of wire. The placed picture is ``runs/fast_placed_units.png`` (``make fast-unit-picture``). The sequencer still sits in the channel between ``l0_bank[2]`` and ``l0_bank[3]`` with its centroid at x = 105 um, as in the compact derivative.

==========================  ================  ================
3_4_place at SS             frozen synthesis  ``ABC_AREA = 1``
==========================  ================  ================
WNS                         -107.5 ps         -0.03 ps
TNS                         -47.66 ns         -0.03 ps
failing endpoints           1,004             1
SLVT cells                  4,241 (5.2%)      167 (0.2%)
cells after repair          81,437            77,343
utilization                 69%               68%
==========================  ================  ================
