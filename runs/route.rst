Detailed routing, fill and GDS
==============================

Run of ``make layout`` on the working tree after commit 62f40db (12 threads), from the global routing of ``global_route.rst``. A CI trial ran beside it for its first half.

Detailed routing took 74 minutes (68 in the router, 22.9 GB at its peak) and ended clean after seven iterations:

=========  ==========  ===========
Iteration  Violations  Wall time
=========  ==========  ===========
0          22,366      29 min
1          2,132       23 min
2          1,339
3          30
4 to 5     6
6          0
=========  ==========  ===========

Most of the first iteration's markers were end-of-line keep-outs and shorts on M2, where the pins of the ASAP7 cells are reached. ``check_antennas`` finds no violation (ASAP7 has no antenna rules in its technology LEF).

Routed wire, signal nets::

    Total wire length = 544938 um.
    Total wire length on LAYER M2 = 122652 um.
    Total wire length on LAYER M3 = 182406 um.
    Total wire length on LAYER M4 = 76732 um.
    Total wire length on LAYER M5 = 51792 um.
    Total wire length on LAYER M6 = 107127 um.
    Total wire length on LAYER M7 = 4226 um.
    Total number of vias = 844788.

The fill stage places 1,263,757 filler cells in the empty sites, in LVT and, beside the SLVT cells, in SLVT, since each flavor has an implant of its own. The first attempt with LVT fillers alone stopped with ``DPL-0050 No fillers found for SLVTN``. The GDS is streamed by the flow's own KLayout script with the LVT and SLVT cell layouts. The fakeram macros have no layout in the kit and stay empty cells, which the stream-out allows by name.

``routed.png`` shows M3 to M7 of the GDS. M6 carries the long east-west wires over the macro row to the collars in the channels, and M7 is nearly unused.
