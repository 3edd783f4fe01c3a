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

Compact derivative
------------------

The plan of the compact derivative was reviewed against release 1.2's run records, the macro LEF files and the flow's settings, and its budgets were recomputed. The review added the cases C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With 16 um channels the tall row is 291.3 um wide and leaves 20 um of the 311.3 um core. ``prev_row`` (16.72 um) then leaves 2.28 um of rows on its pin side, about 190 um^2, where its collar of 266 flops needs about 280 um^2 at a density of 0.60.
     - serious
     - 12 um channels, each still with about 10 um of rows for its two collars. The row is 271.3 um wide, and ``prev_row`` stands in the 40 um strip east of it with a channel of about 20 um of its own. The derivative's floorplan check has its own channel width.
     - the derivative's floorplan check (``channels``, ``east_strip``), its placed picture and the setup and hold of the ``prev_row`` collar paths in its run record
   * - C2
     - After the eight small macros and their halos the 71.5 um band has about 17,700 um^2 of rows. The units outside the collars took 8,880 um^2 in release 1.2 and the tree and hold buffers about 1,300 um^2, 96% of the band at a density of 0.60. The normal unit, back-projection and output would fill the rows east of ``lc_bank[3]`` to 77% and spread up the channels.
     - serious
     - A row budget for each unit, the east end taking the east strip beside ``prev_row``, the sequencer and bank select at the channel mouths, and a placement density of the derivative's own if the budget needs it.
     - the placed picture with the cells colored by unit and the placed timing at SS in the derivative's run record
   * - C3
     - The example die of 315.6 x 242.7 um (76,596 um^2) has a core of 5,764.4 sites by 882.9 rows. Rounding either side up gives 76,603 or 76,606 um^2, over the goal.
     - minor
     - The outline is stated on the grid, a core of 5,764 sites by 882 rows (311.256 x 238.140 um) in a die of 315.576 x 242.460 um (76,515 um^2).
     - the die area goal of the derivative's sign-off run and its floorplan check (``outline``)
   * - C4
     - Every stage and ECO script sources the shared settings, which fix the build folder, the frozen core, the 16 um channels and the place of ``prev_row``. A derivative that changes them changes what releases 1.1 and 1.2 read, and a byte-equal rebuild of release 1.1 proves nothing about the ECO stages.
     - serious
     - The derivative reads its own settings, build folder, floorplan script, pin order file and configuration, and reuses the other stage scripts through a settings hook whose default changes nothing. A change to a shared file is proven by one ``make signoff``: release 1.1 equal byte for byte, and release 1.2 at SIGNOFF PASS with ``frozen`` passing, ``record`` 19 of 19 and the ECO's change list equal to the record's once sorted.
     - that ``make signoff``, in the ECO's run record

The review also found sound the die goal (80% of 95,756 um^2), the core and its utilization (about 74,200 um^2 and 70%), the rows around the macros (35% full), the rows under the small macros, the channel collars, the pin room on each edge, the routing load of the narrower band, the IR drop that calls for a new grid, the clock wire to the west end and the scan chains.

Speed grade
-----------

The plan of the speed grade was reviewed against the requirements, the grade's limits and the macros' timing views, and its budgets were recomputed. The review added the cases S1 to S4 below, which belong to the grade and are numbered apart from the cases of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The sign-off command starts every bench run with ``+period_ns`` from the first clock of the design description and judges power, and so the IR drop, on a workload at the SDC's period within 1%. With the ECO's design description (``clk`` at 0.943 ns) the workload would run 13.2% slower than the grade's 833 ps, and the power check fails.
     - serious
     - The grade has its own design description with ``clk`` at 0.833 ns as period and target, ``ctl_clk`` at 5 ns and the patched RTL. One bench run at 0.833 ns, before the first synthesis, shows that the locked testbench takes its clock from ``+period_ns``.
     - the bench run at 833 ps in the grade's run record (every run got ``+period_ns=0.833``), and the ``power`` and ``ir`` checks of the grade's sign-off run
   * - S2
     - A shared flow change proven for release 1.2 by ``frozen`` and ``record`` alone can pass while the netlist is no longer the released one. ``record`` allows 2% of the period (18.9 ps), and ``frozen`` sees only the frozen region, so an ECO that resizes other cells passes.
     - moderate
     - The proof keeps ``record`` at 19 of 19 and the ECO's cells added, removed and resized equal, once sorted, to a list taken from the release 1.2 build, beside release 1.1 equal byte for byte and release 1.3's final database equal byte for byte to its release build's.
     - one recorded ``make signoff`` and one recorded ``make signoff-compact`` of the release commit
   * - S3
     - Only the ports on ``clk`` lose 110 ps of room, not every port: ``pix_`` keeps 423 ps, ``map_`` 333 ps and ``bist_`` 378 ps, while ``reg_`` stays on the 5 ns ``ctl_clk`` and the scan pins on the shift clock. The port-register bar counts from the mean arrival of all sinks of the clock, at every corner and in every mode, so registers close to each other but 45 ps after that mean fail the 41.7 ps bar. Release 1.3's 39.7 ps leaves 2 ps.
     - moderate
     - The specification gives the room of each port group per clock and the bar as the command measures it, and the tree aims the port registers at the mean of all ``clk`` sinks. The project's clock check takes its bar as 5% of the period read from the constraints.
     - the port budget and ``clocks`` checks of the grade's sign-off run, and the project's clock check on its final database
   * - S4
     - The SLVT twins are 15 to 20% faster at SS (NAND2xp5 15%, INVx2 15.5%, AO22x1 18%, NOR2xp33 20%, the scan flop 19%), not a fifth, so a path of about 23 cells that misses by 110 ps needs about 560 ps of its gate delay swapped.
     - minor
     - The specification states the figures, and the grade's long paths are shortened at their cause, not by threshold alone.
     - the placed timing at SS with its SLVT share in the grade's run record: threshold and sizing left the first placement at -76.6 to -82.6 ps, and ABC's delay script met it with 0.2% SLVT

The review also found sound the SRAM read path (about 578 ps after the macro's derated 240 ps with a 40 ps lead) and write path (about 653 ps to the macro's setup), the crossing bound of 833 ps, the macro power scaled by 943/833, the drop estimate of about 1.35% and 1.85%, and the grade's limits, which differ from the compact derivative's only in the period and the macro power.
