Skiver-DCU specification
========================

Skiver-DCU is the depth conditioning unit of the depth-SLAM chip. It takes time-of-flight frames of up to 224x172 pixels from the depth decoder, one pixel per cycle, removes flying pixels and multipath outliers with a 3x3 filter, builds a five-level pyramid by validity-weighted 2x2 averaging (push), fills holes from the bilinear upsample of the next coarser level (pull), and sends every level to the tracker as vertices and normals, coarsest level first. The block is one flat level, ``skiver_dcu``, in ASAP7 at 943 ps (1.06 GHz) at the SS corner, with 19 SRAM macros, full scan and March C- memory BIST.

The ports and registers are specified in the interface specification. This document covers the function, the arithmetic, the memories, the schedule, the clocks and the floorplan. The reference model in ``model/`` implements the arithmetic and the schedule of this document bit for bit.

Units
-----

Each unit is one module. The top only connects them.

============================  ==================================================================
Module                        Function
============================  ==================================================================
``dcu_pixel_in``              west port registers, frame acceptance, column and row counts
``dcu_filter``                3x3 window over two line buffers, writes level 0
``dcu_push``                  validity-weighted 2x2 average of level L into level L+1
``dcu_pull``                  bilinear fill of level L from level L+1, write-back of level L
``dcu_seq``                   pass sequencing, addresses and bank select of all pyramid banks
``dcu_backproj``              vertex from depth and the two ray tables
``dcu_normal``                normal from the left and upper vertex, reciprocal square root
``dcu_map_out``               east port registers
``dcu_regs``                  register file, ray-table access, status, core side of the bridge
``dcu_reg_bridge``            ``ctl_clk`` front end of the register port
``dcu_mbist``                 March C- controller for all 19 macros
``dcu_bist_collar``           per macro: BIST mux, channel-mouth register, read register, compare
``dcu_sram_*``                macro wrappers
``dcu_clock_gate``            clock gate wrapper (ICG with test enable)
``dcu_sync``                  two-flop synchronizer wrapper
``dcu_reset_sync``            reset synchronizer with test bypass
============================  ==================================================================

Level sizes
-----------

Level 0 is the frame as captured, W x H with 8 <= W <= 224 and 8 <= H <= 172. Level L has W_L = ceil(W / 2^L) columns and H_L = ceil(H / 2^L) rows, for L = 0 to 4.

=======  =====================  ==========  ================  ========================
Level    size at 224x172        pixels      depth format      field
=======  =====================  ==========  ================  ========================
0        224 x 172              38,528      13.0 (F_0 = 0)    13 bits
1        112 x 86               9,632       13.6 (F_1 = 6)    19 bits
2        56 x 43                2,408       13.3 (F_2 = 3)    16 bits
3        28 x 22                616         13.3 (F_3 = 3)    16 bits
4        14 x 11                154         13.3 (F_4 = 3)    16 bits
=======  =====================  ==========  ================  ========================

Depth is unsigned, in the decoder's unit, with F_L fraction bits. Zero means invalid at every level, so no valid bit is stored. Every arithmetic step below keeps a valid depth at one least significant bit or more, so a valid pixel never turns into an invalid one by rounding.

Arithmetic
----------

All shifts of signed values are arithmetic (floor). "Saturate to B bits" means clamp to the range of a B-bit field of that signedness.

Reciprocal table
~~~~~~~~~~~~~~~~

Both the push and the pull divide by a small weight sum w through the table R[w] = ceil(65536 / w):

====  ======  ====  =====  ====  =====  ====  =====
w     R[w]    w     R[w]   w     R[w]   w     R[w]
====  ======  ====  =====  ====  =====  ====  =====
1     65536   4     16384  9     7282   13    5042
2     32768   6     10923  10    6554   15    4370
3     21846   7     9363   12    5462   16    4096
====  ======  ====  =====  ====  =====  ====  =====

Filter
~~~~~~

For every pixel c of level 0 with raw depth d_c and amplitude a_c, the eight neighbors n are taken from the raw input. A neighbor outside the frame or with depth zero is invalid. With the frame's register values thr_abs, thr_rel, fly_support, mp_near and mp_amp:

- t = thr_abs + ((d_c * thr_rel) >> 8)
- support = number of valid n with \|d_n - d_c\| <= t
- near = number of valid n with d_c - d_n > t
- far = number of valid n with d_n - d_c > t
- flying = (support < fly_support) and near >= 1 and far >= 1
- multipath = (near >= mp_near) and (a_c < mp_amp)
- level-0 depth = 0 if d_c = 0 or flying or multipath, else d_c

A pixel with d_c > 0 and flying counts as flying. One with d_c > 0, multipath and not flying counts as multipath. The two counts of a frame are reported when the frame's last word leaves. They cannot exceed the 38,528 pixels of a frame.

Push
~~~~

Pixel (x, y) of level L+1 averages the pixels (2x, 2y), (2x+1, 2y), (2x, 2y+1) and (2x+1, 2y+1) of level L that exist and are nonzero. With n of them and their sum s (in level-L units):

- n = 0 gives 0
- otherwise d = (s * R[n]) >> (16 + F_L - F_(L+1))

The result always fits the field of level L+1. The largest values are 524,239, 65,531, 65,532 and 65,533 at levels 1 to 4, so the push needs no saturation.

Pull
~~~~

Level 4 is final as pushed. Levels 3, 2, 1 and 0 are filled in that order, each from the already filled next coarser level. A pixel whose depth is nonzero keeps it. A pixel (x, y) of level L with depth zero takes the bilinear upsample of level L+1 at its center. Along each axis the two coarse neighbors and their weights are:

- even x: coarse column x/2 - 1 with weight 1 and x/2 with weight 3
- odd x: coarse column (x-1)/2 with weight 3 and (x+1)/2 with weight 1

The rows follow the same rule with y. Each of the four coarse pixels gets the product of its column and row weights (1, 3 or 9). A coarse pixel outside level L+1 or with depth zero is left out. With the weight sum w of the rest and S the sum of weight times depth (in level-(L+1) units):

- w = 0 gives 0, so the pixel stays a hole
- otherwise d = (S * R[w]) >> (16 + F_(L+1) - F_L), saturated to the field of level L

The filled values of levels 3, 2 and 1 are written back, because the next finer level is filled from them. Level 0 is not written back.

Back-projection
~~~~~~~~~~~~~~~

The depth of a pixel of level L is brought to units of 1/64, z = d << (6 - F_L), which fits 20 bits unsigned. The ray tables hold 16-bit signed factors with 14 fraction bits (Q2.14). Column x of level L uses column entry CB[L] + x and row y uses row entry RB[L] + y, with CB = (0, 224, 336, 392, 420) and RB = (0, 172, 258, 301, 323). Entry e lies in word e >> 1 of its table, in bits 15:0 for even e and 31:16 for odd e. The tables are computed by the host from the camera intrinsics of each level.

- vx = (z * ray_col) >> 14, saturated to 20 bits signed
- vy = (z * ray_row) >> 14, saturated to 20 bits signed
- vz = z

A hole (z = 0) gives the vertex (0, 0, 0).

Normal
~~~~~~

The normal of pixel (x, y) uses its vertex v, the left vertex l of (x-1, y) and the upper vertex u of (x, y-1) of the same level. It is valid when x > 0, y > 0, the three depths are nonzero and the cross product below is not zero. An invalid normal is (0, 0, 0).

#. Differences a = v - l and b = v - u, each component 21 bits signed.
#. Block scaling: m1 is the bitwise OR over the six components c of (c < 0 ? ~c : c). With k1 = max(0, bitlength(m1) - 15), a' = a >> k1 and b' = b >> k1, which fit 16 bits signed.
#. Cross product n = b' x a': n_x = b'_y a'_z - b'_z a'_y, n_y = b'_z a'_x - b'_x a'_z, n_z = b'_x a'_y - b'_y a'_x, each 32 bits signed. A surface that faces the camera gets a negative n_z.
#. Block scaling: m2 is the OR over the three components as in step 2, k2 = max(0, bitlength(m2) - 15) and n' = n >> k2. If n' is (0, 0, 0) the normal is invalid.
#. q = n'_x^2 + n'_y^2 + n'_z^2, 32 bits unsigned, q >= 1.
#. Range reduction: s = floor((31 - msb(q)) / 2), where msb is the index of the highest set bit, and a = q << 2s, so bit 31 or bit 30 of a is set and a / 2^30 lies in [1, 4). s lies in 0 to 15.
#. Seed: y = SEED[a >> 27], a 16-bit value with 15 fraction bits (table below).
#. ``NEWTON_STEPS`` times, with h = a >> 16: t1 = (y * y) >> 15, t2 = (h * t1) >> 14, t3 = 98304 - t2, y = (y * t3) >> 16.
#. Scaling: N_i = (n'_i * y) >> (18 - s) for i = x, y, z. 1.0 is 4096.

Over every q and every step count from 1 to 3, t3 stays positive, y stays at or below 32,767 and \|N_i\| at or below 4,097, so no step needs a clamp and N fits 14 bits signed.

The seed is SEED[i] = round(32768 / sqrt((i + 0.5) / 8)) for i = 8 to 31:

====  =====  ====  =====  ====  =====  ====  =====
i     SEED   i     SEED   i     SEED   i     SEED
====  =====  ====  =====  ====  =====  ====  =====
8     31790  14    24339  20    20470  26    18004
9     30070  15    23541  21    19988  27    17674
10    28602  16    22817  22    19539  28    17361
11    27330  17    22155  23    19119  29    17064
12    26214  18    21548  24    18725  30    16782
13    25225  19    20988  25    18354  31    16514
====  =====  ====  =====  ====  =====  ====  =====

Each Newton step costs three multipliers (16x16, 16x16 and 16x17). ``NEWTON_STEPS`` is a parameter of ``dcu_normal`` with a range of 1 to 3, set once in the top. The first synthesis at two steps gave 77,497 cells, far above the 48,000 planned, so one step was chosen, the value nearest the plan. The run records give both counts. The testbench never overrides it. With one step the normal is within 6 units of 4,096 (0.15%) of its exact value over 20,000 random cross products, against 1.2 units with two steps (model, reciprocal square root).

Output word
~~~~~~~~~~~

Every pixel of every level leaves as one 112-bit word on ``map_data``:

========  =========  ================================================================
Bits      Field      Content
========  =========  ================================================================
19:0      vx         vertex x, signed, 1/64 unit
39:20     vy         vertex y, signed, 1/64 unit
59:40     vz         vertex z, unsigned, 1/64 unit
73:60     nx         normal x, signed, 1.0 = 4096
87:74     ny         normal y, signed
101:88    nz         normal z, signed
104:102   level      0 to 4
105       measured   depth at this level was nonzero before the pull
106       filled     depth was zero before the pull and is nonzero after it
107       normal     normal valid
108       first      first word of the level
109       last       last word of the level
110       frame end  last word of the frame (last word of level 0)
111       row start  first word of a row (x = 0)
========  =========  ================================================================

Words leave level by level in the order 4, 3, 2, 1, 0, and within a level in row-major order. The position of a word is given by the schedule, so no coordinate is sent.

Memories and banking
--------------------

Every macro is single-port and sits behind a ``dcu_sram_*`` wrapper and a ``dcu_bist_collar``. A request presented to a collar in cycle t is registered at the channel mouth, reaches the macro at the next edge, and its read data is registered in the collar in the cycle it returns, so read data is available to the requester in cycle t+3. Every bank serves at most one request per cycle. The banking below keeps every pass free of conflicts by construction, and every requester mux asserts that no two requesters select one bank in one cycle.

==================  =====  ===================  ==========================================================
Group               Count  Master               Layout
==================  =====  ===================  ==========================================================
``l0_bank[0..6]``   7      fakeram7_2048x39     level 0, 3 pixels a word, bank = y mod 7, address = (y div 7) * 75 + x div 3
``l1_bank[0..2]``   3      fakeram7_2048x39     level 1, 2 pixels a word, bank = y mod 3, address = (y div 3) * 56 + x div 2
``lc_bank[0..3]``   4      fakeram_256x64       levels 2 to 4, 4 pixels a word (below)
``line_buf[0..1]``  2      fakeram7_128x64      raw rows, 25 bits a pixel (amplitude over depth), 2 pixels a word, address = x div 2
``ray_col``         1      fakeram7_256x32      434 column factors, 2 a word
``ray_row``         1      fakeram7_256x32      334 row factors, 2 a word
``prev_row``        1      fakeram_256x128      vertices of the previous row of the level being sent, 2 a word, address = x div 2
==================  =====  ===================  ==========================================================

Pixel k of a word occupies bits (k+1)B-1 to kB for a field of B bits, so the leftmost pixel is in the low bits. Level 2 row y is in ``lc_bank[y mod 3]`` at address (y div 3) * 14 + x div 4. Level 3 is in ``lc_bank[3]`` at y * 7 + x div 4. Level 4 is in ``lc_bank[2]`` at 208 + y * 4 + x div 4, above the level-2 rows of that bank, which end at address 195. A ``prev_row`` entry is the vertex (vx, vy, vz) in bits 59:0 of its 64-bit half.

Worst bank load per pass at full size, in accesses per cycle:

===========================  ===========================================  ===============================================
Pass                         Accesses                                     Worst bank
===========================  ===========================================  ===============================================
capture                      filter reads both line buffers and           the rewritten line buffer 1.0,
                             rewrites the oldest row, writes level 0      level-0 banks 0.67
                             row y-1, push reads level-0 rows 2j and
                             2j+1 and writes level-1 row j
push 1 to 2                  level-1 rows 2k and 2k+1, level-2 row k      ``l1_bank`` 1.0
push 2 to 3                  level-2 rows 2k and 2k+1, level-3 row k      ``lc_bank[0..2]`` 0.5
push 3 to 4                  both level-3 rows from ``lc_bank[3]``        ``lc_bank[3]`` 1.0 (idle cycle at some widths)
pull of level L              level-L row, two rows of level L+1,          ``l1_bank`` 1.0 during the pull of level 1
                             write-back of level L (L = 1 to 3)
every output pass            ``ray_col`` once per 2 pixels, ``prev_row``  ``prev_row`` 1.0
                             read and rewritten once per 2 pixels
===========================  ===========================================  ===============================================

Three cases need care:

- The line buffer that holds the oldest row and ``prev_row`` are read and rewritten once per pixel pair. A row of odd width would need one access more than it has cycles, and the next row reads the same macro in its first cycle. The unpaired last entry of an odd-width row therefore stays in a register, in the filter and in the normal unit.
- The push from level 3 to level 4 reads both level-3 rows from ``lc_bank[3]``, which takes 2 * ceil(W_3 / 4) reads for W_4 pixels. Where W_3 mod 4 is 1 or 2 (W = 176 gives 12 reads for 11 pixels), each level-4 row takes one cycle more than it has pixels.
- The pull writes level L back into the bank it reads level L from. Because rows follow each other without idle cycles, a write-back at a fixed delay after the read meets a read of the next row at some widths (W = 176 for level 3 at a delay of 7, for example). Write-backs therefore go through a queue of two words per bank that writes in the first cycle in which that bank has no read, and the queue is empty before the next pass starts.

Two narrow cases need more. Where a coarse row fits in one word, the pull keeps its words across fine rows instead of reading them again, because at W = 8 the pull into level 3 would otherwise need two ``lc_bank[2]`` reads in one cycle. Where level 3 is one pixel wide (W <= 8), the pull into level 3 reads ``lc_bank[3]`` in every cycle and its queue never drains. The push into level 3 then also writes each level-3 word to a spare copy in ``l1_bank[0]`` from address 2016 up, which that pass never uses otherwise, and the pull reads level 3 from that copy. The filled level 3 is still written to ``lc_bank[3]``.

Frame schedule
--------------

Capture
~~~~~~~

A frame starts with a pixel that carries ``pix_sof``, and its W x H pixels arrive in row-major order on the valid-only stream. The filter works one row behind the input, and the push from level 0 to level 1 runs during capture, one level-1 row as soon as both of its level-0 rows are written, at one level-1 pixel per cycle. Capture ends with the last pixel of the frame.

After the last pixel
~~~~~~~~~~~~~~~~~~~~

Let c0 be the edge at which the last pixel is sampled at the pins. Every later pass moves one pixel per cycle. A pass starts a fixed number of cycles after the previous one ends, which covers the pipeline and the write-back queue. The pass start cycles are:

- T_P2 = c0 + W + W_1 + 48 (flush of the last filter row and of the last level-1 row)
- T_P3 = T_P2 + W_2 * H_2 + 16
- T_P4 = T_P3 + W_3 * H_3 + 16
- T_O4 = T_P4 + H_4 * R_4 + 16, with R_4 = max(W_4, 2 * ceil(W_3 / 4))
- T_U3 = T_O4 + W_4 * H_4 + 16
- T_U2 = T_U3 + W_3 * H_3 + 16
- T_U1 = T_U2 + W_2 * H_2 + 16
- T_U0 = T_U1 + W_1 * H_1 + 16

Passes P2, P3 and P4 are the pushes into levels 2, 3 and 4. O4 sends level 4 as it is, and U3 to U0 fill and send levels 3 to 0. The word of pixel i (row-major) of output pass T leaves with ``map_valid`` high in cycle T + i + L_OUT, where cycle n is the one that follows edge n:

- L_OUT = L_P + L_B + L_N + 1 = 33 + 7 * ``NEWTON_STEPS``
- L_P = 8, from a pass's start to its depth at the back-projection
- L_B = 7, the back-projection (a ray-table read of 3 cycles and a 20x16 multiply in 3 stages)
- L_N = 17 + 7 * ``NEWTON_STEPS``, the normal unit

``map_valid`` is low in every other cycle. The schedule depends only on W, H and ``NEWTON_STEPS``.

Bounds
~~~~~~

At 224x172 with one Newton step (L_OUT = 40), the value chosen after the first synthesis:

===================================  ============  ==========
Interval                             cycles        bound
===================================  ============  ==========
last pixel to last level-4 word      3,803         14,000
last pixel to last word              55,051        66,000
first pixel to last word             93,578        105,000
MBIST, ``bist_start`` to done        about 20,500  25,000
===================================  ============  ==========

The first row is T_O4 - c0 + 153 + L_OUT, the second T_U0 - c0 + 38,527 + L_OUT, and the third adds the 38,527 cycles from the first pixel to the last at one pixel per cycle. Each further Newton step adds 7 cycles to each figure.

Frame acceptance
~~~~~~~~~~~~~~~~

- The unit is idle, in capture, or busy from the cycle after a frame's last pixel until its last word has left.
- A ``pix_sof`` in idle starts a frame. Frame size and thresholds are sampled at that edge, so a write during a frame affects the next one.
- A ``pix_sof`` in capture abandons the frame being captured, counts it as truncated and starts the new one. Nothing of the abandoned frame has left the block, so a camera that sends fewer pixels than programmed can never stop the unit.
- A ``pix_sof`` while busy is dropped whole and counted.
- Pixels without ``pix_sof`` outside a frame are ignored.

The table-update bit, ray-table access and BIST entry add to these rules. The interface specification gives every case.

Clocks, resets and modes
------------------------

==========  ===========  ==========  ======================================
Clock       Port         Period      Modes
==========  ===========  ==========  ======================================
core        ``clk``      943 ps      func, mbist
control     ``ctl_clk``  5.0 ns      func, mbist, asynchronous to ``clk``
shift       both         10 ns       shift, one tester source for both ports
==========  ===========  ==========  ======================================

Uncertainty is 30 ps for setup and 10 ps for hold. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV on cells and nets and 10% on the SRAM macros, whose views are typical only.

==========  =============  ===========  ==========
Mode        ``test_mode``  ``scan_en``  ``bist_en``
==========  =============  ===========  ==========
func        0              0            0
shift       1              1            0
mbist       0              0            1
==========  =============  ===========  ==========

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each is asserted asynchronously and released through a ``dcu_reset_sync`` of its own domain, which is bypassed to the pin while ``test_mode`` is high. Control and state registers take a synchronous reset from that synchronizer, and datapath registers have none. The control domain holds only the front end of the register port. Every other register, the ray tables and the status are in the core domain.

The one clock crossing is the register bridge, a four-phase level handshake. The request level goes into the core and the acknowledge level comes back, each through a two-flop ``dcu_sync``. Address, write data and read data are held in registers that stay stable while their level is up, so they cross without synchronizers. The resets are the other asynchronous inputs.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built after placement from BUFx12 leaves under a BUFx24 root, with repeaters at most 60 um apart on the trunks. The tree builder is allowed to place buffers over the macro row, and legalization then moves them a few microns. Keeping the buffers out of the row made the trunks to the channel collars detour, and those collars arrived about 100 ps after the band. The ``ctl_clk`` tree drives 126 registers and is built the same way.

The registers of ``clk``, the gated branches of the normal unit and the BIST included, may spread by at most 100 ps at SS, about 10% of the period, and the tree aims at 60 ps. The collars in the channels at the west and east ends of the macro row lie farthest from the ``clk`` pin and set the late edge.

Two kinds of sinks get a branch of their own, tapped from an ancestor of their leaf with a buffer beside the ancestor's driver, repeaters every 50 um and a last buffer beside the sinks. The tap moves along the ancestors until the branch arrives in its window.

- Port registers. The port budgets count from the mean arrival of the ``clk`` registers, and every minimum input delay is zero. Registers on port paths may lie at most 5% of the period (47.2 ps) from that mean at every corner. The first registers behind ``pix_``, ``bist_en``, ``bist_start`` and ``rst_n`` that the tree clocks later than 15 ps ahead of the mean at SS are therefore moved to a branch that reaches them 15 to 35 ps ahead of it; the 12 ps left to the bar cover the difference between the placement estimate of the tree and its routed wires. A branch whose earliest register would come more than 35 ps ahead gets a later tap, or clock buffers in front of its last buffer. The lead covers part of the data pin's hold time, the 10 ps uncertainty and the derates on a zero-delay port, and of the 33 ps removal time of the reset synchronizer against ``rst_n``, whose path from the pin is about 30 ps; hold repair adds what it lacks on the port's path. The check holds the latest port register no later than the mean and the earliest no more than 47.2 ps ahead of it, at SS and FF.
- SRAM clock pins. A macro needs 50 ps of setup and hold on every input at every corner. Its inputs are launched by the collar registers, whose clock-to-output delay is about 15 ps at FF, and the wire and buffers up the channel add at least 20 ps more. With 10 ps of uncertainty the macro clock must therefore arrive at least 25 ps before the earliest of its collar registers at FF, which is about 40 ps at SS. The tree aims at 90 ps at SS. The upper bound comes from the collar-to-macro setup path, which has about 700 ps to spare at SS, and from the read path: read data leaves the macro 218 ps after its clock (240 ps with the 10% derate) and is still registered in the collar in the same cycle, which an earlier macro clock only helps. The check allows 25 to 200 ps at both corners. The clock pins of the tall macros at the ends of the row lie about 260 um of wire from the ``clk`` pin, farther than their collars, so an SRAM branch may tap the root buffer's output, one level higher than a port branch, and its repeaters are BUFx24 at most 80 um apart.

DFT
---

Every flop except those of the reset synchronizers is a scan flop. ASAP7's scan flop (SDFH) has only an inverted output, so chains invert. Clock gates are ``dcu_clock_gate`` around an ICG cell whose test enable is driven by ``scan_en``, so scan passes through them. The collars hold every macro's ``ce_in`` low while ``scan_en`` is high.

Eight chains, whose lengths lie within 10% of each other, run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched by location after global placement, so that timing repair sees the scan paths, and stitched again once the clock tree is built. The second stitching keeps the flops of one leaf buffer together and takes the leaves in columns about 40 um wide, north in one column and south in the next. A pass into a leaf that the clock reaches more than 20 ps later than the launching flop (SS) goes through a DLLx1 lockup latch on the launching leaf, instead of a string of hold buffers. ``scan_out`` is gated by ``scan_en`` and is low outside shift. The ``ctl_clk`` flops form one contiguous segment of a single chain. At each pass between the ``clk`` and ``ctl_clk`` trees, in either direction, a DLLx1 lockup latch clocked by the launching tree follows the last flop before the crossing. The ``ctl_clk`` tree has far less insertion delay than the ``clk`` tree, so the pass from ``ctl_clk`` to ``clk`` would otherwise miss hold in shift. No chain ends on the first stage of a synchronizer.

MBIST
-----

``dcu_mbist`` runs March C- on all 19 macros at once, one operation per cycle over 2,048 addresses. The elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), which is 10 x 2,048 = 20,480 operations. The data background is all zeros or all ones across the word. A macro of smaller depth takes part only at addresses below its depth, so it sees an exact March C- of its own. Each collar registers its read data, compares it with the expected value one cycle later and sets a sticky fail bit. BIST and functional SRAM paths carry no timing exception.

Floorplan
---------

Size
~~~~

Utilization counts standard cells, taps and macros over the core area and starts at 54%. The macros take 39,510 um^2:

=================  =====  ================  ==========
Master             Count  Size (um)         Area (um^2)
=================  =====  ================  ==========
fakeram7_2048x39   10     20.33 x 166.6     33,870
fakeram_256x64     4      16.72 x 42.0      2,809
fakeram7_128x64    2      16.72 x 21.6      722
fakeram7_256x32    2      8.36 x 42.0       702
fakeram_256x128    1      16.72 x 84.0      1,404
total              19                       39,507
=================  =====  ================  ==========

The plan assumed about 6,500 um^2 of standard cells, which gave a core of 85,200 um^2 (about 332 x 256 um). The outline is fixed at RTL freeze from the measured scan netlist instead:

==============================  ======================================
Quantity                        Value
==============================  ======================================
standard cells after scan       10,235 um^2
macros                          39,508 um^2
well taps, about 14,490         422 um^2
total                           50,165 um^2
core                            347.87 x 267.57 um (93,079 um^2)
die, 2.16 um margin             352.19 x 271.89 um (95,756 um^2)
utilization                     53.9%
==============================  ======================================

The core was sized for 54% at 1.3:1, and its width and height were then rounded to the site width (0.054 um) and the row height (0.27 um). The margin between die and core is eight rows. Taps and end caps were counted in the same pass, since the tall macro row splits every row it crosses. The outline is frozen at these numbers: the floorplan takes them as given and reports the utilization that the netlist reaches inside them, so that a change of synthesis or scan moves the utilization and never the outline. Clock tree, hold and timing repair add cells inside it, and the run records give the final utilization.

Placement
~~~~~~~~~

- The ten tall macros form one row along the north edge in five facing pairs. The left macro of each pair is mirrored (MY), so both pin edges face a 16 um channel. Halos stay at 1 um or less, so each channel keeps at least 14 um of rows and gets well taps. Neighboring pairs stand back to back, 2 um apart under a hard blockage. The seven level-0 banks take the western positions and the three level-1 banks the eastern ones. The row is about 292 um wide.
- Below the row, a logic band about 85 um high spans the die. Data flows west to east along it: pixel input and filter at the west end with both line buffers, sequencer, push and pull in the middle with the four ``lc_bank`` macros, back-projection, normal and output at the east end with the ray tables and ``prev_row``.
- Small macros sit under the bodies of tall macros, never under a channel mouth, so every channel opens onto the band.
- Each collar sits in the channel beside its macro's pins. The read-data pins are in the lower 68 um of each tall macro, close to the band. Address and write data are registered at the channel mouth and cross the channel in the next cycle.
- ``pix_`` pins are on the west edge and ``map_`` pins on the east edge, within the band's height, on M4 and M6. ``reg_``, ``bist_``, scan, clocks and resets are on the south edge on M5 and M7, ``clk`` near the middle, ``ctl_clk`` and ``reg_`` on the western half.
- Power uses M1 and M2 rails, M5 and M6 straps with a macro grid that meets the macros' M4 pins, and M8 and M9 straps whose block pins on M9 feed the block. Signals use M2 to M7. The static drop at the typical corner must stay within 2% per rail with the macros at 3.0 (2048x39), 2.0 (256x128), 1.2 (256x64), 0.8 (128x64) and 0.6 mW (256x32). These macro powers are estimates, since the models carry no power.

Release 1.2
-----------

Release 1.2 is two ECOs on the routed database of release 1.1. Its RTL is the frozen RTL with the patches of both, and its layout is the final database of release 1.1 with the changed logic and one clock change worked in. Nothing else of the design moves.

What the first ECO changes:

- FRAMES_DROPPED and FRAMES_TRUNCATED hold at 0xFFFF once they reach it, so a long burst of lost frames can no longer wrap to a small count. A write of any value still clears them, the clear still wins over an event that reaches the counter at the same edge, and ``rst_n`` still clears them. The read path is unchanged. FRAMES_DONE still wraps, since the host takes it as a frame sequence number.
- The collar registers of ``u_l0_bank_0`` and ``u_l0_bank_1`` that led their macro's clock by less than 25 ps at FF take their clock from a buffer of their own behind their leaf. Each macro's clock pin then leads all of its collar registers by at least 25 ps at FF, as the clock tree section requires.

What the first ECO keeps as it is: every other register and its logic, the ports, pins and pin order, the outline, the placement of every cell of release 1.1, the clock tree apart from the new buffers, the scan chains and their order, the power grid, the macros and the timing constraints. The gates that computed the old counters' next state are removed where nothing else reads them, and the ECO's new cells are placed beside the registers that they feed.

A second ECO on the database of the first carries the repair of the BIST entry that the speed grade has. ``dcu_pixel_in`` sends no flush position at the edge that abandons a frame, and ``dcu_backproj`` drops a word that arrives with ``frame_abort``, so ``bist_en`` raised at any edge of a frame lets no word of it out and leaves the next frame as computed. The constraints are those of the speed grade at 943 ps. Their functional mode times ``bist_en`` against its 425 ps budget, and their shift mode holds the scan flops' SE pins at 1, so the registers behind the two clock gates are timed in shift. The second ECO changes the next state of four registers (``px_valid``, the first valid stage of the back-projection and the read enables of both ray tables) and adds hold buffers, and moves nothing else.

Compact derivative
------------------

The compact derivative, ``skiver_dcu_compact``, is the design of release 1.2 after its first ECO in a die of at most 76,600 um^2, 80% of the 95,756 um^2 of releases 1.1 and 1.2. Its netlist is the first ECO's patched RTL synthesized with the frozen settings, and it is laid out afresh from the floorplan. Top level, ports, clocks, modes, constraints and every other limit are those of release 1.1. Release 1.2 keeps its outline. The speed grade replaces the derivative, since it carries the repair of the BIST entry in the same outline.

Outline
~~~~~~~

The outline is chosen on the site and row grid, since rounding a nominal size up can break the area goal (76,596 um^2 nominal becomes 76,603 um^2 on the grid). The margin between die and core stays at eight rows.

==============================  ======================================
Quantity                        Value
==============================  ======================================
core                            5,764 sites by 882 rows, 311.256 x 238.140 um (74,122 um^2)
die, 2.16 um margin             315.576 x 242.460 um (76,515 um^2)
aspect, core                    1.307 to 1
standard cells after scan       10,601 um^2
macros                          39,508 um^2
utilization before taps         67.6%
==============================  ======================================

By the rule of release 1.2, which counts the macros, the utilization is about 70%. The floorplan check holds it to 70% within 3 points. The rows around the macros are then about a third full.

Placement
~~~~~~~~~

- The tall row keeps its five facing pairs along the north edge, level 0 west and level 1 east, with 12 um channels and 2 um back-to-back gaps. It starts at the core's west edge and is 271.3 um wide. Each channel keeps 9.9 um of rows, which hold the collars of its two macros (about 180 flops) and the fan-out of their 184 signal pins.
- ``prev_row`` stands in the 40 um strip east of the row, at the north edge and flush with the core's east edge, in R0, so that its pin edge faces a channel of 23.2 um between it and the row. That channel opens onto the band beside the normal unit and holds the ``prev_row`` collar of about 266 flops.
- The band under the row is 71.5 um high. The line buffers, the four ``lc_bank`` macros and the two ray tables stay under the bodies of the same tall macros as in release 1.2, with 47.9 and 27.5 um of rows below them.
- Pins keep their edges and, along each edge, the order of release 1.2, at offsets of their own. ``pix_`` and ``map_`` pins stay within the band's height on the west and east edges.

Each unit has a row budget, its placed cell area at the flow's placement density of 0.60, in a region of its own. The regions follow the data flow west to east. The east end holds the largest unit, the normal unit, and takes the east strip beside ``prev_row`` as well as the band east of ``lc_bank[3]``. The sequencer and bank select sit at the mouths of the level-0 channels, where their address and select lines fan out to the collars.

===============================  ==========  ============  =============================================  =============
Units                            Cells um^2  Rows at 0.60  Region                                         Rows um^2
===============================  ==========  ============  =============================================  =============
pixel input, filter              700         1,170         band west of x = 82 um, with the line buffers  4,860
sequencer                        510         860           mouths of the level-0 channels                 in the band
push, pull, registers, MBIST     2,010       3,350         band from x = 82 to 186 um, with ``lc_bank``   4,140
back-projection, normal, output  5,620       9,360         band east of x = 186 um and the east strip     13,230
collars                          1,410       2,360         channels beside their macros                   8,280 and 3,870
===============================  ==========  ============  =============================================  =============

Coordinates count from the die's west edge. Tree and hold buffers add about 1,300 um^2 across the band. The placement density of the frozen flow serves, since the largest budget fills 71% of its region.

Power grid
~~~~~~~~~~

The grid keeps the structure and layers of release 1.2. With the same power in 80% of the area, its drop of 1.62% and 1.63% would rise to about 2.0%, at the limit. The M8 and M9 strap pitch is set from a drop computed on the derivative's placed database before routing, with each cell at its power in the sign-off run of release 1.2 and the macros at the estimates above.

Speed grade
-----------

The speed grade, ``skiver_dcu_fast``, is the design of release 1.2 at 1.2 GHz: ``clk`` at 833 ps in func and mbist, in the outline and floorplan of the compact derivative. Its netlist is the RTL of release 1.2, with both ECOs, synthesized again for 833 ps, and it is laid out afresh from the floorplan. Its constraints are those of release 1.2 at 833 ps. Top level, ports, pins and pin order, modes, macros and every other limit are those of the compact derivative. ``ctl_clk`` stays at 5 ns and the shift clock at 10 ns. The compact derivative and releases 1.1 and 1.2 keep their period.

Period and budgets
~~~~~~~~~~~~~~~~~~

The constraints take the period of ``clk`` from one variable, whose default is 943 ps; the grade sets it to 833 ps. The port delays keep their values in ps (interface specification, Port timing), so only the ports on ``clk`` lose room. A port's room is the period less its delay and the 30 ps setup uncertainty.

=================================  ===========  ===========  ===========  ===============
Ports                              Clock        Delay        Room, 943    Room, 833
=================================  ===========  ===========  ===========  ===============
``pix_`` inputs                    ``clk``      380 ps       533 ps       423 ps
``map_`` outputs                   ``clk``      470 ps       443 ps       333 ps
``bist_`` inputs and outputs       ``clk``      425 ps       488 ps       378 ps
``reg_`` inputs and outputs        ``ctl_clk``  2,250 ps     2,720 ps     2,720 ps
scan pins, shift                   shift        4,000 ps     5,970 ps     5,970 ps
=================================  ===========  ===========  ===========  ===============

- Port registers. The port budgets count from the mean arrival of all ``clk`` sinks, and every port register must lie within the larger of 5% of the period and 30 ps of that mean, at every corner and in every mode: 41.7 ps at 833 ps, against 47.2 ps at 943 ps. The compact derivative measured 39.7 ps at SS, which leaves 2 ps at the new bar, so the port branches of the tree aim their registers at the mean of all ``clk`` sinks, not only close to each other.
- Crossings and reset inputs. The bounds of one core period on the register bridge's paths between ``clk`` and ``ctl_clk`` and on ``rst_n`` and ``ctl_rst_n`` become 833 ps. The core samples a handshake word at least one core period after its request leaves the first synchronizer stage, so the bound holds at the shorter period.
- SRAM read path. Read data leaves the macro 218 ps after its clock, 240 ps with the 10% derate of a typical-only view. With the macro clock at least 40 ps ahead of its collar registers at SS, 30 ps of uncertainty and about 25 ps of the capturing register's setup, the bank select and collar read mux keep about 578 ps (833 - 240 - 30 + 40 - 25).
- SRAM write path. A collar register launches address, data and enables about 55 ps after its clock at SS; the macro's clock comes at least 40 ps earlier and needs 55 ps of setup with the derate. The write logic keeps about 653 ps (833 - 55 - 40 - 30 - 55). Neither path has an exception, in func or in mbist, and March C- runs at speed at 833 ps.

Threshold and clocks
~~~~~~~~~~~~~~~~~~~~

Synthesis maps LVT, and timing repair and the last repair on the routed database swap cells to their SLVT twins, which have the same outline and pins. At SS the twins are 15 to 20% faster (NAND2xp5 15%, INVx2 15.5%, AO22x1 18%, NOR2xp33 20%, the scan flop 19%), so a path of about 23 cells that misses by 110 ps needs about 560 ps of its gate delay swapped, and placement must shorten its longest wires as well. SLVT may take at most 25% of the cells of the final netlist. The clock tree keeps the rules of the clock tree section: the ``clk`` registers within 100 ps (aim 60 ps) at SS, every macro's clock pin at least 40 ps at SS and 25 ps at FF ahead of its collar registers.

Power
~~~~~

The macro power estimates scale with the clock (x 943/833): 3.40 (2048x39), 2.26 (256x128), 1.36 (256x64), 0.91 (128x64) and 0.68 mW (256x32). The standard cells' power rises with the clock and with the SLVT share. The compact derivative's static drop of 1.18% on VDD and 1.61% on VSS would then rise to about 1.35% and 1.85%, within the limit of 2% per rail. The drop is computed on the grade's placed database before detailed routing, with the scaled estimates, and the strap pitch or the count of M9 pins is set from that figure.

Frame time
~~~~~~~~~~

The cycle counts do not change with the period. In microseconds:

========================================  ============  ===========  ===========
Interval                                  Cycles        943 ps       833 ps
========================================  ============  ===========  ===========
frame, first pixel to last word           93,578        88.2 us      78.0 us
last pixel to last word                   55,051        51.9 us      45.9 us
MBIST, ``bist_start`` to ``bist_done``    20,485        19.3 us      17.1 us
========================================  ============  ===========  ===========

The cycle counts are those of the bench on the RTL, which measured them again with ``clk`` at 0.833 ns.
