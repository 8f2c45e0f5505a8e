Design review
=============

The plan was reviewed before the RTL was written. DR-1 to DR-10 come from the review of the
architecture, and R2-1 to R2-4 from a second review of the plan. Each fault was fixed in the
plan or the specification. A state stays open until the named test or run has passed.

The states come from the partition bench at commit 243a06d, the top bench and the probe at
commit 7f494f5, and the partition's sign-off at commit 5befc77. The layout states of DR-7
and DR-8 come from runs part-route-9 and top-route-10, the ``make signoff`` at commit
1afa0bb that release 1.0 reports (``runs/top-route-10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - With writes first, an aligned read of four instances meets a write in most columns
       and waits. Reads have 0.29 cycle of slack a column, so they fall behind, and an
       instance 189 ns ahead fills its 128 columns. A read that waits alone puts one
       ``fec`` output a cycle out of step.
     - serious
     - The read goes first and a colliding write waits one cycle in a 256-bit register.
       The last instance's column is read from its macro one cycle after its write, so it
       never collides.
     - top ``test=workload`` and ``test=workload_slow`` (outputs in step, no overflow), and
       ``scripts/latency.sh`` (no write waits twice)
     - passed (top bench and probe)
   * - DR-2
     - Beat 1 was left out of the latency. Lanes 2 and 3 leave as beat 1 at both levels,
       and reached the ``fec`` register at cycle 15 or 16 against 14.
     - serious
     - Latency counts to the register that holds beat 1. The read is decided while the last
       instance's column is written, so the top takes 5 cycles. Wire stages go in only
       where a route needs one. First budget 10 cycles.
     - ``scripts/latency.sh`` (latency to beat 1, both ppm extremes, all skews)
     - passed (10 cycles)
   * - DR-3
     - A lane at offset 63 slips one bit after the release. It unlocks after four misses
       and relocks at offset 0 one word later. The core side stays released and reads that
       lane a column behind, with no error.
     - serious
     - Every marker after the release is checked in one column on all four lanes. A
       mismatch, an unlock or an overflow drops the release, restarts the search and is
       reported.
     - partition and top ``test=slip``
     - passed
   * - DR-4
     - A lane clock of ``u_part1`` stops for 1 us. ``u_part0``, 250 ns ahead, fills its
       instance buffer and overwrites unread columns. The others keep frame lock, so the
       output resumes misaligned with valid frame markers.
     - serious
     - A full test on each instance buffer with a sticky bit. A full buffer, a dropped
       release or a lost frame lock returns the controller to START.
     - top ``test=lane_stop``
     - passed
   * - DR-5
     - ``u_part0``'s lanes arrive at 0 ns and ``u_part3``'s at 250, 250, 250 and 430 ns. The
       partition outputs are 430 ns (188 columns) apart against 128 columns of instance
       buffer.
     - serious
     - Instance skew counts between earliest lanes. At 118 columns the top raises
       ``dsk_hold`` and the lane buffers hold the rest.
     - top ``test=workload`` and ``test=workload_slow`` (180 ns and 250 ns at +/-100 ppm,
       no overflow), and the reference model's self-test
     - passed
   * - DR-6
     - ``rst_n`` is low for 1 us while ``lane_clk5`` is stopped. The core side of lane 5
       resets and the lane side keeps its power-up pointer, so the full test later sees 148
       words. An unreset toggle can answer a register request the same way.
     - serious
     - The core side of a lane stays in reset until that lane's release is seen on
       ``core_clk``. The register block takes no request until the core's release is seen
       on ``reg_clk``.
     - top and partition ``test=reset_stop``
     - passed
   * - DR-7
     - The Gray pointer crosses in 150 ps and the marker toggle in 700 ps. A core edge
       between them lets the read side pass the marker word, and the next match, 128 words
       on, releases the lane 128 words out of place.
     - serious
     - The marker toggle launches two lane cycles before the Gray pointer that covers the
       marker word.
     - ``scripts/latency.sh`` (no marker word read before its address) and the Gray-bus
       report (both bounds)
     - passed in simulation. Routed partition: every crossing into a synchroniser, the
       eight Gray buses among them, passes both bounds at SS, TT and FF
       (``scripts/crossing_report.tcl``, run part-route-5). The per-lane report of all 16
       lanes from flat timing of the routed top (``make gray-bus``, run top-route-10)
       passes both bounds at SS and FF on all 32 buses: worst spread 45.8 ps and worst
       delay 154.9 ps at SS, worst spread 21.5 ps at FF (``runs/dsk_top/gray_bus.rpt``).
   * - DR-8
     - Each level took the whole 3% of IR drop. The drops add, so a partition at 2.5%
       inside a top at 2.5% leaves its cells 5% down.
     - serious
     - 1% inside a partition and 2% at the top, in the locked limits, with the sum in the
       project's report. The top is fed at stated points on its M9 straps.
     - signoff ``ir`` at each level and the project's sum
     - passed: partition VDD 0.976% and VSS 0.965% (run part-route-9), top VDD 1.509%
       and VSS 1.426% (run top-route-10), sum VDD 2.485% and VSS 2.390% (``make ir-sum`` in
       the same run).
   * - DR-9
     - Four 33.6 um lane buffers take 134.4 um of the 138 um east edge. 132 pins need at
       least 6.3 um on M4, and M5 runs north-south.
     - serious
     - The ``dsk_*`` pins sit on M6 over lane buffers 1 and 2, about 17 um at two tracks a
       pin, with no M6 strap across them.
     - partition floorplan and pin placement run, and a clean route of those pins
     - passed (partition routed with 0 violations, SIGNOFF PASS at commit 5befc77)
   * - DR-10
     - Columns 2 and 3 hold 64 bytes. FAS and MFAS take 7, which leaves 57, not the 56
       counted.
     - minor
     - Byte 7 of column 2, lane 0 is reserved and not captured. The overhead is the other
       seven words, 56 bytes.
     - top ``test=overhead``
     - passed
   * - R2-1
     - A corrupted first LM leaves a lane with its reset number 0, so two lanes carry
       number 0. The lanes are released, and a column stays scrambled while every lock
       reads good.
     - serious
     - The release needs four valid, different lane numbers, each from the lane's current
       lock.
     - partition ``test=bad_lm`` and the reference model's self-test
     - passed
   * - R2-2
     - A lane keeps its lock through three missed markers, but the deskew check dropped the
       release on the first.
     - serious
     - While locked, the lane sends a marker notice for every column 0, matched or not. An
       isolated miss keeps the release. An unlock or a marker elsewhere drops it.
     - partition ``test=relock`` (three misses keep the lock, four drop it) and the
       reference model's self-test
     - passed
   * - R2-3
     - A lane restart after overflow left the write pointer open. Resetting it parts the
       two ends of the buffer and hangs the lane.
     - serious
     - Only ``rst_n`` resets the pointers. On overflow the word is discarded, the pointer
       kept, the marker notice cancelled and the search restarted.
     - partition ``test=overflow`` and the reference model's self-test
     - passed
   * - R2-4
     - A freeze of the overhead capture could take effect between column 2 and column 3, or
       at different times per instance, so one readout mixed two frames.
     - serious
     - The capture takes the aligned columns. Freeze and release take effect only at column
       0, for all four instances together, and FROZEN acknowledges.
     - top ``test=overhead``
     - passed
