Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by three reviews that each hunted one kind of failure: ordinary operation, limits with errors and mode changes, and the budgets. A second review of the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. The bench runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At W = 176 level 3 is 22 wide (6 words a row) and level 4 is 11 wide. Both level-3 rows are in ``lc_bank[3]``, so a level-4 row needs 12 reads in 11 cycles.
     - serious
     - The push from level 3 to 4 takes one idle cycle after each level-4 row where W_3 mod 4 is 1 or 2, and the schedule counts it (R_4).
     - bench ``test=widths`` (W = 176), every word's cycle checked, bank assertion live
   * - R2
     - At W = 223 the rewritten line buffer needs 112 reads and 112 writes in 223 cycles, and at W = 176 ``prev_row`` falls behind by a word a level-4 row.
     - serious
     - The unpaired last pixel of an odd-width row (filter) and the unpaired last vertex (normal unit) stay in a register.
     - bench ``test=odd`` (W = 223, 221, 13) and ``test=widths`` (W = 176), bank assertion live
   * - R3
     - A frame programmed larger than the camera sends stays in capture, and every later ``pix_sof`` is dropped until ``rst_n``.
     - serious
     - A ``pix_sof`` during capture abandons the frame being captured, counts it as truncated and starts the new one. A ``pix_sof`` while busy is dropped and counted.
     - bench ``test=frames``
   * - R4
     - ``ctl_rst_n`` just after a request: the core commits a write without acknowledge. ``rst_n`` just after the core acknowledges a read: the core serves the request again and reloads the read data while the front end captures it.
     - serious
     - The core clears its acknowledge and read data on ``rst_n`` only while its synchronized request is low. A waiting request is served after the reset. The front end raises a request only while the synchronized acknowledge is low. An unacknowledged write may have completed, so the host repeats it.
     - bench ``test=core_reset`` and ``test=ctl_reset``
   * - R5
     - In shift the ``clk`` tree has about 200 ps more insertion than the ``ctl_clk`` tree, so a chain passing from a ``ctl_clk`` flop to a ``clk`` flop misses hold by 100 to 150 ps.
     - serious
     - The ``ctl_clk`` flops form one contiguous segment of one chain, and a DLLx1 lockup latch clocked by the launching tree follows the last flop before each pass between trees, in either direction.
     - shift-mode hold in the sign-off timing at SS and FF, and the scan flush simulation
   * - R6
     - A ray-table write at cycle 70,000 of a frame changes the factors of the later rows of level 0.
     - minor
     - A ray-table access is held without acknowledge while the tables are in use.
     - bench ``test=tables``
   * - R7
     - Each Newton step adds about seven pipeline cycles, so setting ``NEWTON_STEPS`` after the first synthesis moves every output word.
     - minor
     - The schedule carries the normal unit's latency L_N = 17 + 7 * ``NEWTON_STEPS`` as a term.
     - every bench run that checks word cycles, with vectors made for the chosen value
   * - R8
     - After ``rst_n`` rises the synchronizer holds the core for two more edges, so a ``pix_sof`` there is lost.
     - minor
     - A reset ends at the third rising edge after its pin rises and must be held for two edges. Outputs reach their reset values at the first edge inside the reset.
     - bench ``test=core_reset`` and ``test=ctl_reset``, first access at the third edge
   * - R9
     - A sticky fail bit in the ``l0_bank[0]`` collar, about 207 um from its pin, leaves little of the 425 ps output budget.
     - minor
     - Every ``pix_``, ``map_``, ``reg_`` and ``bist_`` port is registered in a flop beside its pin.
     - port budget checks of the sign-off timing in func and mbist
   * - R10
     - The cell ceiling was read as 1.5 x 48,000 = 72,000.
     - minor, no fault
     - The limits set 64,000 planned cells, so the ceiling is 96,000, twice the estimate.
     - size check of the sign-off run, first synthesis record
   * - S1
     - Size 224x172 and a camera that stops mid-frame: the unit stays in capture, a ray-table access is held until idle and never completes, and the register port hangs.
     - serious
     - Ray-table accesses are held only while the tables are in use, from the cycle after a frame's last pixel to its last word. Capture does not hold them.
     - bench ``test=tables`` (ray-table writes during capture are performed and apply to that frame)
   * - S2
     - A ``pix_sof`` 100 cycles after a frame's last pixel, during the flush: read as capture, it abandons a complete frame, and a source with short gaps never gets output.
     - serious
     - Capture ends at the edge that samples the frame's last pixel. From the next cycle until its last word every ``pix_sof`` is dropped and counted.
     - bench ``test=frames`` (``pix_sof`` in the cycle after the last pixel)
   * - S3
     - A full table load (384 writes, at least 2,304 ``ctl_clk`` cycles) is longer than the idle time between frames, so a frame is sent with half-loaded tables.
     - serious
     - A table-update bit: while it is set new frames are dropped and a frame in capture is abandoned, both counted.
     - bench ``test=tables``
   * - S4
     - At W = 176 and a write-back delay of 7, the pull's write of level-3 columns 12 to 15 meets the read of the next row's first word in ``lc_bank[3]``. Other delays fail at other widths.
     - serious
     - Pull write-backs go through a two-word queue per bank that writes in a cycle with no read of that bank and is empty before the next pass.
     - bench ``test=widths`` (W = 176, 200, 216) and ``test=workload`` (W = 224), queue and bank assertions live
   * - S5
     - A ray-table write held in the core, then ``ctl_rst_n``, then a new write B: the core finishes the old write when the tables are free and acknowledges B, which was never written.
     - serious
     - The core cancels a held access, without acknowledge, when its synchronized request falls. Only an access already being performed may complete.
     - bench ``test=ctl_reset`` (held write cancelled by ``ctl_rst_n``, then writes that must land)

The reviews also checked and found sound the macro capacities and address ranges at 224x172, the level-0 and level-1 banking at every width, the cycle budgets, the outline of about 332 x 256 um at 54%, the pin counts per edge, the SRAM read path to a collar register, the first request after ``ctl_rst_n``, and scan shift with the reset bypass and ``ce_in`` held low.
