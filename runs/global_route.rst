Global routing
==============

Run of ``make global-route`` on the working tree after commit 40122f6 (12 threads, 31 minutes, 3.5 GB), from the clock tree stage of ``clock_tree.rst``. Signals route on M2 to M7 and clocks on M4 to M7, with the platform's layer adjustment of 0.25.

The design routes without overflow at the first pass, using 9.2% of the routing resources. The busiest layers are M2 and M3 at 16%, and M7 carries almost nothing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1506258        248336           16.49%             0 /  0 /  0
    M3             1932544        304093           15.74%             0 /  0 /  0
    M4             1493460         89207            5.97%             0 /  0 /  0
    M5             1862913         88735            4.76%             0 /  0 /  0
    M6             1554293        186523           12.00%             0 /  0 /  0
    M7             1668754          6037            0.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 667352 um

The outline is set by 54% utilization of the scan netlist, and the logic then occupies a third of the band (``placed.png``), so routing has room to spare.

Timing, functional constraints, with the parasitics of the global routes:

=====================  ==============  ==============  ==============
Figure                 Before repair   After repair    Clock tree
=====================  ==============  ==============  ==============
Setup WNS, slow        -58.0 ps        -3.95 ps        -18.2 ps
Setup TNS              -2,540 ps       -13.2 ps        -20.3 ps
Hold WNS               -11.1 ps        +13.3 ps        +5.0 ps
Cells                  90,288          91,028
SLVT share             2.5%            3.1%
=====================  ==============  ==============  ==============

Setup repair resized 757 cells (618 by threshold voltage) and added 186 buffers, and hold repair added 573 hold buffers. Three paths inside the normal unit miss by up to 4 ps, from ``u_normal.normal_vector`` and ``u_normal.estimate`` to ``u_normal.scale_part``, the last multiply of the Newton step. We started detailed routing with them, since the routed parasitics usually add slack here and the misses are within what an ECO closes.

Commit 26da1c4
--------------

Run of ``make layout`` on commit 26da1c4 (12 threads, 28 minutes, 3.4 GB), from the clock repair of ``clock_tree.rst``. Again no overflow, at 8.8% of the resources and 636,293 um of global routes (667,352 before)::

    M2             1501973        243203           16.19%             0 /  0 /  0
    M3             1932544        306749           15.87%             0 /  0 /  0
    M6             1554293        165702           10.66%             0 /  0 /  0
    Total         10013937        876216            8.75%             0 /  0 /  0

==========================  ======================  ======================
Figure                      routes, before repair   after repair
==========================  ======================  ======================
setup WNS                   -44.6 ps                -15.3 ps
setup TNS                   -4,044 ps               -85.8 ps
hold WNS                    -13.7 ps                +1.7 ps
hold buffers added                                  171
cells                       83,159                  83,611
SLVT share                  2.5%                    3.4%
==========================  ======================  ======================

The estimate of the global routes puts setup 30 ps behind the placement estimate of the clock repair. Setup repair found 330 endpoints and brought WNS to -15.3 ps, leaving the rest for the routed design.
