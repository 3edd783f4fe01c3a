Skiver-DCU interface
====================

This is what the chip sees of Skiver-DCU at its ports and registers. The function behind it is in the specification. Cycle n is the clock period that follows rising edge n. An input is sampled at a rising edge, and every ``pix_``, ``map_``, ``reg_`` and ``bist_`` port is registered in a flop beside its pin.

Ports
-----

==================  ====  =====  ===========  =========================================================
Port                Dir   Width  Clock        Function
==================  ====  =====  ===========  =========================================================
``clk``             in    1                   core clock, 943 ps
``rst_n``           in    1      async        core reset, active low
``ctl_clk``         in    1                   control clock, 5 ns, asynchronous to ``clk``
``ctl_rst_n``       in    1      async        control reset, active low
``pix_valid``       in    1      ``clk``      pixel valid
``pix_sof``         in    1      ``clk``      first pixel of a frame, with ``pix_valid``
``pix_depth``       in    13     ``clk``      depth, 0 is invalid
``pix_amp``         in    12     ``clk``      amplitude
``map_valid``       out   1      ``clk``      output word valid
``map_data``        out   112    ``clk``      output word, zero while ``map_valid`` is low
``reg_req``         in    1      ``ctl_clk``  register request
``reg_we``          in    1      ``ctl_clk``  write (1) or read (0)
``reg_addr``        in    10     ``ctl_clk``  word address
``reg_wdata``       in    32     ``ctl_clk``  write data
``reg_ack``         out   1      ``ctl_clk``  acknowledge, one cycle
``reg_rdata``       out   32     ``ctl_clk``  read data while ``reg_ack`` is high for a read, else zero
``bist_en``         in    1      ``clk``      memory test mode
``bist_start``      in    1      ``clk``      start a March C- pass
``bist_done``       out   1      ``clk``      pass finished
``bist_fail``       out   19     ``clk``      fail flag per macro
``scan_en``         in    1      shift        scan shift enable
``test_mode``       in    1      shift        test mode, bypasses the reset synchronizers
``scan_in``         in    8      shift        chain inputs
``scan_out``        out   8      shift        chain outputs, low while ``scan_en`` is low
==================  ====  =====  ===========  =========================================================

Port timing budgets, counted from the mean clock arrival at the registers: ``pix_`` inputs 380 ps, ``map_`` outputs 470 ps, ``bist_`` 425 ps both ways, ``reg_`` 2.25 ns both ways, and scan pins and ``test_mode`` 4 ns. In shift mode every port is timed against the shift clock with 4 ns. Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 5 fF.

``bist_fail`` bit order: bits 6 to 0 are ``l0_bank[6..0]``, bits 9 to 7 ``l1_bank[2..0]``, bits 13 to 10 ``lc_bank[3..0]``, bits 15 and 14 ``line_buf[1..0]``, bit 16 ``ray_col``, bit 17 ``ray_row`` and bit 18 ``prev_row``.

Pixel port
----------

A pixel is a cycle with ``pix_valid`` high at the sampling edge. ``pix_sof``, ``pix_depth`` and ``pix_amp`` are read only with it. The stream may pause at any cycle, and the port never applies backpressure. The pixels of a frame come in row-major order.

===========================================  ===============================================================
Condition at the edge                        Outcome
===========================================  ===============================================================
``pix_sof`` while idle                       a frame starts with this pixel as (0, 0). Frame size and filter
                                             registers are sampled at this edge.
``pix_sof`` while idle and table-update set  the frame is dropped and counted in FRAMES_DROPPED
``pix_sof`` during capture                   the frame being captured is abandoned and counted in
                                             FRAMES_TRUNCATED. A new frame starts with this pixel, unless
                                             table-update is set, in which case it is dropped and counted.
``pix_sof`` while busy                       dropped and counted in FRAMES_DROPPED. Its other pixels are
                                             ignored.
pixel without ``pix_sof`` outside a frame    ignored, not counted
any pixel while ``bist_en`` is high          ignored, not counted
any pixel while the core is in reset         ignored, not counted
===========================================  ===============================================================

Capture ends at the edge that samples the frame's W x H-th pixel. From the next cycle the unit is busy until the edge that puts the frame's last word on ``map_data``. A ``pix_sof`` sampled at that edge or at any later edge is accepted.

Map port
--------

``map_valid`` and ``map_data`` follow the fixed schedule of the specification. The tracker must take every word and cannot stall the port. ``map_data`` is zero in every cycle in which ``map_valid`` is low. At the edge that puts a frame's last word on ``map_data``, FRAMES_DONE counts up and the frame's filter counts are copied to FLYING and MULTIPATH. A write to FRAMES_DONE that takes effect at that edge clears it, and the count is lost.

Register port
-------------

The host drives ``reg_req`` high with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it samples ``reg_ack`` high. ``reg_ack`` is high for exactly one ``ctl_clk`` cycle, and ``reg_rdata`` carries the read data in that cycle. The transfer is complete at that edge. The host may present the next request in the following cycle, or keep ``reg_req`` high for it. A register access that is not held takes at most seven ``ctl_clk`` cycles, from the edge that samples ``reg_req`` high to the edge that samples ``reg_ack`` high. A ray-table access can be held for longer, as given below.

=============  ================  ====  ==========  ======================================================
Address        Name              Acc.  Reset       Content
=============  ================  ====  ==========  ======================================================
0x000          CONTROL           rw    0           bit 0: table-update
0x001          FRAME_SIZE        rw    0x00AC00E0  bits 7:0 width W, bits 23:16 height H
0x002          FILTER            rw    0x00620820  bits 7:0 thr_abs, 15:8 thr_rel, 19:16 fly_support,
                                                   23:20 mp_near
0x003          AMPLITUDE         rw    0x040       bits 11:0 mp_amp
0x004          STATUS            ro    0           bit 0 busy, bit 1 capture, bit 2 tables in use
0x005          FRAMES_DONE       rw    0           bits 15:0, frames whose last word has left
0x006          FRAMES_DROPPED    rw    0           bits 15:0
0x007          FRAMES_TRUNCATED  rw    0           bits 15:0
0x008          FLYING            ro    0           bits 15:0, flying pixels of the last complete frame
0x009          MULTIPATH         ro    0           bits 15:0, multipath pixels of the last complete frame
0x100-0x1FF    RAY_COL           rw    undefined   word k: column factors 2k (bits 15:0) and 2k+1 (31:16)
0x200-0x2FF    RAY_ROW           rw    undefined   word k: row factors 2k and 2k+1
=============  ================  ====  ==========  ======================================================

Unused bits read as zero. Any other address reads zero and ignores writes, and is acknowledged as usual.

- A write to FRAME_SIZE stores W clamped to 8 to 224 and H clamped to 8 to 172, and reads back the clamped values.
- fly_support = 0 switches the flying test off, and any value above 8 leaves only its near and far conditions. mp_near above 8 switches the multipath test off.
- A write of any value to FRAMES_DONE, FRAMES_DROPPED or FRAMES_TRUNCATED clears it at the edge at which the write takes effect, the same edge at which a write to FRAME_SIZE takes effect. A drop or truncation reaches its counter at the edge after the one that samples its ``pix_sof``. If it reaches the counter at the clearing edge, the clear wins and the event is lost, so a ``pix_sof`` sampled at the clearing edge itself is counted after the clear. ``rst_n`` clears all three.
- FRAMES_DONE wraps from 0xFFFF to 0, since the host uses it as a frame sequence number. In release 1.1, FRAMES_DROPPED and FRAMES_TRUNCATED wrap in the same way. From release 1.2 they hold at 0xFFFF once they reach it, and a further event leaves them at 0xFFFF until they are cleared, so a long burst of lost frames never reads as few.
- FRAME_SIZE, FILTER and AMPLITUDE are sampled when a frame starts. A write that takes effect at that same edge applies to the next frame.
- Where a write takes effect at the edge that samples a pixel, the pixel comes first. A ``pix_sof`` sees CONTROL as it was before the write, and a frame's last pixel ends its capture before a table-update set or a ray-table access at that edge, so the frame finishes and the access is held.

Ray tables
~~~~~~~~~~

The tables are in use from the cycle after a frame's last pixel until its last word has left (STATUS bit 2), and while ``bist_en`` is high. A ray-table access that reaches the core in that time is held, without acknowledge, until the tables are free, so an output pass never mixes old and new factors. Capture does not read the tables, so a held access waits at most about 55,000 core cycles and a frame that never completes cannot hang the port. A ray-table write during capture therefore applies to the frame being captured.

A complete load of both tables is 384 writes and takes longer than the idle time between frames at the full frame rate. The host sets table-update (CONTROL bit 0) around a load:

- While table-update is set, every new frame is dropped and counted.
- Setting it while a frame is in capture abandons that frame and counts it as truncated.
- A frame that is already busy when table-update is set finishes with the old factors, and the host's ray-table writes are held until it has.

Handshake and resets
~~~~~~~~~~~~~~~~~~~~

The front end on ``ctl_clk`` raises a request level into the core only while the acknowledge level it sees from the core is low. The core performs the access and raises its acknowledge level, which stays up until the request level falls. Address, write data and read data are stable while their level is up.

- ``rst_n`` alone (the control domain running): the frame in progress is aborted, the registers return to their reset values and the memories' contents are undefined. While the core is in reset, pixels are ignored, ``map_valid`` is low and ``bist_done`` and ``bist_fail`` are low. The core clears its acknowledge and read data only while the request level it sees is low, so an open handshake finishes in order and its read data stays stable. A request that is waiting when ``rst_n`` is asserted is served after the reset ends, against the reset values. A read takes effect at the same edge as a write. An access that takes effect at the last edge before the reset is undone by the reset and served again after it ends, against the reset values.
- ``ctl_rst_n`` alone (the core running): the front end is cleared, ``reg_ack`` and ``reg_rdata`` are low, and the request level falls. An access that the core has already started completes there, without acknowledge, so the host repeats any write that was not acknowledged. An access that the core holds (a ray-table access while the tables are in use) is cancelled when the request level falls, and nothing is written.
- A reset must be held for at least two rising edges of its running clock. It ends at the third rising edge after its pin rises: a transfer sampled at that edge or later is served. The outputs reach their reset values at the first rising edge inside the reset.

Memory BIST
-----------

``bist_en`` selects the memory test. While it is high, pixels are ignored, ``map_valid`` stays low and ray-table accesses are held. The word in the cycle of the edge that first samples ``bist_en`` high is the last to leave. Raising ``bist_en`` while a frame is in capture or busy abandons it and counts it as truncated.

================================================  ============================================================
Condition at the edge                             Outcome
================================================  ============================================================
``bist_start`` with ``bist_en``, no pass running  a pass starts. ``bist_done`` and ``bist_fail`` fall at the
                                                  next edge.
``bist_start`` during a pass                      ignored
``bist_start`` without ``bist_en``                ignored
end of the pass                                   ``bist_done`` rises and stays high. A ``bist_start`` sampled
                                                  at that edge starts the next pass. ``bist_fail[i]`` is high
                                                  if any read of macro i returned a wrong value.
``bist_en`` falls during a pass                   the pass is aborted. ``bist_done`` stays low.
================================================  ============================================================

``bist_done`` and ``bist_fail`` keep their values until the next pass starts or the core is reset. A pass takes 20,480 operations plus a few cycles of pipeline, within 25,000 cycles. After a pass every memory's content is undefined, so the host reloads the ray tables. ``bist_en`` raised and lowered without a pass leaves the ray tables as they were.

Scan
----

``test_mode`` high bypasses both reset synchronizers to their pins, and ``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out`` on both clocks, which the tester drives from one 10 ns source. Chains invert. ``scan_out`` is low while ``scan_en`` is low. The collars keep every macro disabled while ``scan_en`` is high.
