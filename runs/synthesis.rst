First synthesis and NEWTON_STEPS
================================

The first synthesis of the complete RTL ran with ``NEWTON_STEPS`` = 2, the planned value, through the ORFS Yosys script at 943 ps, LVT cells, SS corner (``make synth``). It gave far more cells than the plan's 48,000:

=================  ===============  ===============
Figure             2 steps          1 step
=================  ===============  ===============
cells              77,497           71,564
buffers and ties   4,865            4,654
logic cells        72,632           66,910
flip-flops         12,490           11,264
cell area (um^2)   9,693            8,899
area with macros   49,201           48,407
=================  ===============  ===============

Cell area excludes the 39,508 um^2 of macros. The 2-step run used the RTL of 21 December before the packed-word fix in the filter, push and pull (runs/yosys_read.rst), which changes the mapping little. The 1-step run is ``make synth`` on commit 08cdb77.

The plan's estimate was low in every unit. The normal unit alone maps to about 27,000 cells at one step, against 21,000 planned at two, and each Newton step costs about 4,000 cells with its pipeline registers, not 3,000. The pyramid engine (pixel input, filter, push, pull, sequencer) maps to about 20,900 cells against 11,000 to 14,000 planned, mostly in the sequencer's read multiplexers from 14 banks and the pull's write-back queues.

Since every step count lies above 48,000, we chose one step, the value nearest the plan. Both counts stay under the ceiling of 96,000 (1.5 times the 64,000 planned cells of the limits). One step leaves the normal within 6 units of 4,096 of its exact value, against 1.2 units for two steps (the specification, section Normal).

The standard-cell area is also above the plan's 6,500 um^2, so the outline at 54% grows from about 332 x 256 um to 347.49 x 267.30 um (runs/placement.rst).
