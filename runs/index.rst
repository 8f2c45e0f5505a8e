Runs
====

One row per flow run that decided something. Timing is setup at SS and hold at FF, with 5%
OCV and the locked uncertainties. Before the clock tree, clocks are ideal and wires are
estimated from placement. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - part-synth-ncmp
     - 0d9aaab
     - dsk_part
     - synthesis at N_CMP 64, 32 and 16
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 3,994 at N_CMP 64
     - `N_CMP from the first synthesis <part-synth-ncmp.rst>`_
   * - part-place-1
     - b98320c
     - dsk_part
     - detailed placement
     - +33 (core), +1,109 (lanes)
     - 0
     - -12 before the tree
     - not routed
     - not routed
     - 3,149
     - `First placement of the partition <part-place-1.rst>`_
   * - top-place-1
     - 943375e
     - dsk_top
     - detailed placement
     - +30 (core); -338 on scan links
     - not summed
     - -15.4 before the tree
     - not routed
     - not routed
     - see record
     - `First placement of the top <top-place-1.rst>`_
   * - part-cts-1
     - not landed
     - dsk_part
     - clock tree (five trials)
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - see record
     - `Clock tree of the partition <part-cts-1.rst>`_
   * - part-route-1
     - not landed
     - dsk_part
     - GDS, sign-off FAIL
     - +102
     - 0
     - +2.2
     - 0
     - 0
     - 3,248
     - `First routed partition and its sign-off <part-route-1.rst>`_
   * - part-route-2
     - not landed
     - dsk_part
     - GDS, SIGNOFF PASS
     - +165
     - 0
     - +4.0
     - 0
     - 0
     - 3,287
     - `Second routed partition: sign-off passes <part-route-2.rst>`_
   * - top-cts-1
     - b36e59a
     - dsk_top
     - clock tree (trials)
     - +0.6 (estimated wires)
     - not summed
     - +2.9
     - not routed
     - not routed
     - see record
     - `Clock tree of the top <top-cts-1.rst>`_
   * - top-grt-1
     - 767c673
     - dsk_top
     - global route; detailed route not converged
     - +0.6 (estimated wires)
     - 0
     - +6.4 func; -128 shift
     - 0
     - not routed
     - see record
     - `Top through global routing <top-grt-1.rst>`_
   * - top-route-1
     - ca4a696
     - dsk_top
     - detailed route, 8 passes, stopped at 23 violations
     - -87.9 at u_part3/rst_n, else +35.8 (estimated wires, after global routing)
     - not summed
     - +7.5 func; -148 shift
     - 0
     - 23
     - see record
     - `Top from floorplan to detailed routing <top-route-1.rst>`_
   * - part-route-3
     - dabff90 (branch part-scanclk-pin)
     - dsk_part; dsk_top to global route
     - partition GDS, views and sign-off; top global route
     - partition +163.7 (sign-off); top +26.7 (estimated wires)
     - 0
     - partition +4.4; top +6.2 func, -36 shift
     - 0
     - 0 (partition)
     - 3,292 (partition)
     - `Partition scan_clk pin beside core_clk (branch trial) <part-route-3.rst>`_
   * - top-route-2
     - 68c93b5
     - dsk_top
     - GDS and whole sign-off run; ECO switched off
     - -32.8 func (sign-off)
     - -90.7
     - -2.0 func; -73.6 shift (sign-off)
     - 0
     - 1 (router); sign-off DRC clean
     - 4,107
     - `Top routed to GDS, and its first whole sign-off run <top-route-2.rst>`_
   * - top-route-3
     - 27cc074
     - dsk_top
     - GDS and whole sign-off run on the partition of run part-route-3; ECO switched off
     - -22.1 func (sign-off)
     - -42.0
     - -2.3 func; -48.6 shift (sign-off)
     - 0
     - 0 (router); sign-off DRC clean
     - 4,249
     - `Top on the relaid partition, with the core tree balanced across levels <top-route-3.rst>`_
   * - top-route-4
     - c544fe0
     - dsk_top
     - GDS and whole sign-off run on the partition of run part-route-3; the ECO stage ran once (commit 6b38892) and is switched off
     - +31.1 func (sign-off)
     - 0
     - -2.1 func and shift, one endpoint (sign-off)
     - 0
     - 0 (router); sign-off DRC clean
     - 4,360
     - `Top with the core tree delayed to the far partitions, lane_data mended and the rails cut <top-route-4.rst>`_
   * - part-route-4
     - e3361d3
     - dsk_part
     - whole sign-off
     - +70.2
     - 0
     - +5.1
     - 0
     - 0
     - 3,340.2
     - `Partition with the split reset bound <part-route-4.rst>`_
   * - flow-history
     - several, see record
     - dsk_part; dsk_top
     - none: the runs and commits behind the flow's comments, one section a flow file
     - not a run
     - not a run
     - not a run
     - not a run
     - not a run
     - not a run
     - `Run evidence behind the flow's settings <flow-history.rst>`_
   * - acceptance-1
     - 7e3ab5b; bench changes uncommitted
     - dsk_top
     - RTL simulation, 16 lanes at +100 and -100 ppm, 180 ns lane and 250 ns instance skew; no buffer overflow
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - `Acceptance simulation: 16 lanes at +100 and -100 ppm with full skew <acceptance-1.rst>`_
   * - part-route-5
     - 57ba4d4
     - dsk_part
     - whole sign-off in ``make signoff`` from a clean checkout (the release run); SIGNOFF PASS
     - +59.3
     - 0
     - +7.9
     - 0
     - 0
     - 3,340.1
     - `Partition of the release run <part-route-5.rst>`_
   * - top-route-5
     - 57ba4d4
     - dsk_top
     - whole sign-off in ``make signoff`` from a clean checkout (the release run); SIGNOFF FAIL (slack, electrical, record)
     - -282.2 (rst_n)
     - -403.8
     - +3.9 func; -0.8 shift, an output
     - 0
     - 0 (router); sign-off DRC clean
     - 4,500.7
     - `Top of the release run, with the split reset bound, 12 ps hold margin and the ECO stage <top-route-5.rst>`_
   * - top-grt-2
     - d398617
     - dsk_top
     - global routing on run top-route-5's placement, rst_n late arrival in the flow's mode
     - -17.6 (flow's estimate, u_part3/rst_n)
     - not read
     - not read
     - 0
     - not routed
     - not read
     - `The reset bound made visible to the top's flow, judged at global routing <top-grt-2.rst>`_
   * - top-grt-3
     - 5404240
     - dsk_top
     - global routing, from synthesis, with the reset trunk and the status output buffers
     - +15.4 after repair (local_value[0]); +30.5 at u_part3/rst_n
     - not read
     - not read
     - 0
     - not routed
     - not read
     - `Reset trunk and status buffers, judged at global routing <top-grt-3.rst>`_
   * - part-route-6
     - 5404240
     - dsk_part
     - whole sign-off in ``make signoff`` from a clean checkout; SIGNOFF PASS; figures equal to part-route-5
     - +59.3
     - 0
     - +7.9
     - 0
     - 0 (router); sign-off DRC clean
     - 3,340.1
     - `Partition of the release run of commit 5404240 <part-route-6.rst>`_
   * - top-route-6
     - 5404240 to 6417924
     - dsk_top
     - whole sign-off from a clean checkout, the checkout moved four times in the run; SIGNOFF FAIL (clocks), slack open
     - +3.5
     - 0
     - -7.4 func and shift, one scan link
     - 0
     - 0 (router); sign-off DRC clean
     - 4,475.4
     - `Top of the release run of commit 5404240 <top-route-6.rst>`_
   * - part-views-1
     - a00e483
     - dsk_part
     - FF view of run part-route-6's layout written three ways, outside the flow
     - not timed
     - not timed
     - view arcs 6 to 8 ps shorter with the SPEF read after the constraints
     - not routed
     - not routed
     - 3,340.1 (layout of part-route-6)
     - `Partition timing views: the SPEF read after the constraints <part-views-1.rst>`_
   * - top-grt-4
     - a00e483
     - dsk_top
     - global routing, from synthesis, with far registers moved to other leaves and the new views
     - +26.5 after repair (u_align.column[5])
     - not read
     - +0.8 after repair, flow estimate
     - 0
     - not routed
     - not read
     - `Leaf moves and new partition views, judged at global routing <top-grt-4.rst>`_
   * - part-route-7
     - ed0ff4d
     - dsk_part
     - whole sign-off in ``make signoff`` from a clean checkout; SIGNOFF PASS
     - +70.2
     - 0
     - +5.0
     - 0
     - 0 (router); sign-off DRC clean
     - 3,340.2
     - `Partition of the release run of commit ed0ff4d <part-route-7.rst>`_
   * - top-route-7
     - ed0ff4d
     - dsk_top
     - whole sign-off from a clean checkout (moved to 446c9c3, pending only, before the project's checks); SIGNOFF FAIL (slack, electrical, record), clocks open
     - +12.3
     - 0
     - +11.8 func FF, +10.3 shift FF; removal -37.0 shift SS
     - 0
     - 0 (router); sign-off DRC clean
     - 4,607.6
     - `Top of the release run of commit ed0ff4d <top-route-7.rst>`_
   * - top-grt-5
     - 143a2c5 (working tree)
     - dsk_top
     - clock-tree stage and global-route stage alone, on run top-route-7's databases
     - +15.5 after the new hook, flow estimate
     - not read
     - +5.4 after the new hook (removal -36.1 before it), flow estimate
     - not read
     - not routed
     - not read
     - `Far-fed leaves, removal at the slow corner and a second slew repair <top-grt-5.rst>`_
   * - part-route-8
     - 143a2c5
     - dsk_part
     - whole sign-off, the partition step of the release run; SIGNOFF PASS
     - +59.3
     - 0
     - +7.9
     - 0
     - 0 (router); sign-off DRC clean
     - 3,340.1
     - `Partition of the release run of commit 143a2c5 <part-route-8.rst>`_
   * - top-route-8
     - 143a2c5 (sign-off at 2d1704d, no stage input changed)
     - dsk_top
     - whole sign-off: FAIL on record alone (stale figures); PASS in the --record run on the same layout
     - +25.0
     - 0
     - +10.8 func and shift FF; removal +33.6 shift SS
     - 0
     - 0 (router); sign-off DRC clean
     - 4,558.0
     - `Top of the release run of commit 143a2c5 <top-route-8.rst>`_
   * - part-route-9
     - a31c629
     - dsk_part
     - whole sign-off, the partition step of make signoff; SIGNOFF PASS
     - +69.9
     - 0
     - +5.9 shift FF, +7.5 func FF
     - 0
     - 0 (router); sign-off DRC clean
     - 3,340.2
     - `Partition of the release run of commit a31c629 <part-route-9.rst>`_
   * - top-route-9
     - a31c629
     - dsk_top
     - sign-off stopped after slack failed: setup at SS on u_reg_file.local_value[5]
     - -12.5
     - -12.5
     - passed (the stopped run kept no figure)
     - 0
     - 0 (router); drc not run
     - not read
     - `Top of the release run of commit a31c629 <top-route-9.rst>`_
   * - top-route-10
     - b096319 (make signoff at 1afa0bb, no stage input changed)
     - dsk_top
     - whole sign-off in make signoff: SIGNOFF PASS; release 1.0
     - +16.9
     - 0
     - +0.8 shift FF, +11.7 func FF
     - 0
     - 0 (router); sign-off DRC clean
     - 4,587.1
     - `Top of the release run: ECO setup swaps <top-route-10.rst>`_
   * - part-views-2
     - ac255f6
     - dsk_part
     - views of run part-route-9 written again: setup and hold arcs with the derates
     - not a flow run
     - not a flow run
     - scan_in[4] hold 26.3 ps in the view, 40.7 ps with the derates
     - not a flow run
     - not a flow run
     - not a flow run
     - `Partition timing views: setup and hold arcs with the derates <part-views-2.rst>`_
   * - part-route-10
     - ac255f6 (make signoff at b96bffd, no stage input changed)
     - dsk_part
     - whole sign-off in make signoff: SIGNOFF PASS
     - +71.6
     - 0
     - +6.1 shift FF
     - 0
     - 0 (router); sign-off DRC clean
     - 3,340.1
     - `Partition of the closing run of commit ac255f6 <part-route-10.rst>`_
   * - top-route-11
     - ac255f6 (make signoff at b96bffd, no stage input changed)
     - dsk_top
     - whole sign-off in make signoff: SIGNOFF PASS; flat shift FF hold passes
     - +21.6
     - 0
     - +1.5 shift FF output, +5.0 func FF
     - 0
     - 0 (router); sign-off DRC clean
     - 4,593.3
     - `Top of the closing run: views with the partition's derates <top-route-11.rst>`_
   * - part-route-11
     - 979e67b (make signoff at baed97e, no stage input changed)
     - dsk_part
     - whole sign-off in make signoff: SIGNOFF PASS; figures equal run part-route-10's
     - +71.6
     - 0
     - +6.1 shift FF
     - 0
     - 0 (router); sign-off DRC clean
     - 3,340.1
     - `Partition of the closing run of commit 1eacd2f <part-route-11.rst>`_
   * - top-route-12
     - 73b57e1 (make signoff at baed97e, no stage input changed)
     - dsk_top
     - whole sign-off in make signoff: SIGNOFF PASS; flat core clock skew and insertion at SS miss
     - +36.8
     - 0
     - +4.5 func FF
     - 0
     - 0 (router); sign-off DRC clean
     - 4,632.3
     - `Top of the closing run: overhead freeze after a reset, narrowed scan-link exception <top-route-12.rst>`_
   * - top-route-13
     - 978ff43 (make signoff at fcb34e5, no stage input changed)
     - dsk_top
     - whole sign-off in make signoff: SIGNOFF PASS; flat core clock skew passes (84.4 ps at SS), insertion misses (604.6 ps)
     - +41.6
     - 0
     - +8.2 shift FF
     - 0
     - 0 (router); sign-off DRC clean
     - 4,625.4
     - `Top of the closing run: core clock tree built to the skew target <top-route-13.rst>`_

Bench runs that changed the design:

- `Early lane overflow after a dropped release <part-bench-hold.rst>`_ (partition bench,
  commit 0d9aaab).
