Placement at 943 ps
===================

Both placements below ran the project's stages (``make place``): scan swap, floorplan, pins, taps, power grid, timing-driven global placement, scan stitching, repair and detailed placement. Timing is OpenROAD's at the SS corner with placement parasitics, ideal clocks, 5% derates and 30 ps setup uncertainty.

Floorplan
---------

The outline follows from the scan netlist's cell area at 54%. At one Newton step the cell area after the scan swap is 10,185 um^2 with 39,508 um^2 of macros and about 14,500 taps, which gives a core of 347.49 x 267.30 um (1.300:1) in a die of 351.81 x 271.62 um. The floorplan and scan check (``make floorplan-check``) passes all twelve items on the stitched database of the CI run of commit 9701f1a::

    PASS utilization: 54.3% of the core, settings 54% (target 54%, within 3 points)
    PASS aspect: core 347.49 x 267.30 um, 1.300:1, settings 1.30:1 (target 1.30:1)
    PASS channels: five 16.0 um channels, 2.0 um gaps under hard blockages
    PASS halo_size: halo 1.00 um, narrowest channel row 13.93 um (at least 13.88)
    PASS scan_chains: 8 chains of 1407 to 1408 flops, 11260 flops, lockup latches at the tree passes
    12 passed, 0 failed

The 123 ``ctl_clk`` flops form one segment of chain 1, entered and left through a DLLx1 lockup latch. Its four failing cases (a macro left unmirrored, a cell without supply, an open scan input, power on a signal layer) each fail the check by its own item.

Unpowered rail segments
-----------------------

The first stitching run of the current floorplan stopped in its power check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (142.992um, 101.781um) - (150.120um, 101.799um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The macro grid keeps the core's M5 straps one halo away from every macro. The top row between two small macros ends right at the halo of the tall macro above, so its rail lost the via at the strap's cut end. The macro grid's halo now applies at the pin edges only, and every rail is connected.

Timing
------

===========================  ===========  ===========  =========  ==========  ========
Run                          WNS (ps)     TNS (ps)     cells      SLVT        util.
===========================  ===========  ===========  =========  ==========  ========
2 steps, after repair        -0.003       0            82,599     2.5%        55%
2 steps, detailed placement  -8.2         -68.5        82,599     2.5%        55%
1 step, detailed placement   -8.8         -11.2        75,391     2.2%        54%
===========================  ===========  ===========  =========  ==========  ========

The 2-step run is the first full placement, on the RTL before the packed-word fix. The worst paths of both runs are in the normal unit's cross product and Newton pipeline, with about 12 to 16 gate levels per stage::

    Startpoint: u_normal.cross_part_4[4][18]$_DFF_P_
    Endpoint: u_normal.cross_part_4[7][19]$_DFF_P_/D

The 1-step figures are from the functional constraints as sign-off reads them (``report_checks`` on the detailed placement with the func SDC), on commit 1bb07aa::

    Startpoint: u_normal.estimate[0][25]$_DFF_P_
    Endpoint: u_normal.scale_part[0][195]$_DFF_P_
                                  -8.8   slack (VIOLATED)
    worst slack max -8.77
    tns max -11.24

The repair stage's own closing line reads ``worst slack max -3319.22`` instead, on ``scan_out[0]``. With ``scan_en`` free in that session, the scan outputs that it gates are timed against their 4 ns tester budget at 943 ps, a path that exists only in shift mode.

The first 1-step repair ended at -411.6 ps on one path, ``u_l1_bank_1_collar.request_ce`` to the macro's ``ce_in``, with a slew of 11,280 ps at the NOR2 that gates ``ce_in`` with ``scan_en``. Case analysis holds ``scan_en`` low in the functional constraints, which hid its net, about 11,000 scan flops wide, from buffering. The repair stage now lifts that case analysis and buffers the net, and leaves its paths to the shift mode. The next worst path had +0.1 ps.

Not checked here: hold, the shift and mbist modes (only the functional constraints drive the repair), and congestion, which global routing will show.

Units against the data flow
---------------------------

``make unit-picture`` colors the cells of the detailed placement by unit (``runs/placed_units.png``, commit 26da1c4). Cells without a unit in their name take the unit of most of their neighbours on nets of at most 32 cells, so the borders are approximate. Centroids from ``build/clock_check/unit_centroids.tsv``, in um from the south-west corner of the die (352 x 272 um, the macro row from y = 103 um upward):

==================  ======  ==========  =====  =====  =============================================
Unit                Cells   Area um^2   x      y      Against the plan
==================  ======  ==========  =====  =====  =============================================
pixel input         756     121         108    100    west, about 110 um in from the ``pix_`` pins
filter              3,560   587         100    96     west, beside the line buffers
sequencer           4,016   539         167    171    middle in x, but up in the channel of level-0
                                                      banks 4 and 5 rather than in the band
push                3,389   517         173    80     middle
pull                8,730   1,283       197    66     middle
back-projection     4,996   696         215    26     south of the middle, between pull and normal,
                                                      not at the east end
normal              34,525  4,884       293    56     east, filling the east half of the band
output              349     57          348    85     east edge
registers, bridge   1,090   196         144    42     south, west of the middle
collars             8,251   1,376       185    110    in the channels
==================  ======  ==========  =====  =====  =============================================

The order along x follows the data flow except back-projection, which the normal unit's 34,525 cells push west of its planned place. The south-west quarter of the band is nearly empty, since the cells at 55% utilization gather toward the east half where the normal unit sits. No placement region was added: the detailed placement misses setup by 0.59 ps with ideal clocks, global routing found no overflow in the first run, and the worst paths lie inside the normal unit, so no path or wire yet shows a cost of this placement. The long wire from the ``pix_`` pins to the pixel input registers (about 110 um) has 380 ps of budget and helps hold.
