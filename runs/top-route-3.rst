Top on the relaid partition, with the core tree balanced across levels
======================================================================

The top of branch ``part-scanclk-pin`` after ``main`` was merged into it (commit 1cc87f0):
the partition of run part-route-3 (``scan_clk`` pin beside ``core_clk``), and the scan
reorder fix of commit 241c228. The clock-tree stage and global routing ran again with the
changes below; synthesis and placement are those of the branch's earlier top run. Figures
marked as development runs come from the project's own ``openroad`` sessions on the stage
databases, with wires estimated from placement.

Flat timing, corrected first
----------------------------

``scripts/flat_timing.tcl`` had counted 1,572 lane registers of each partition as core_clk
sinks (commit 67e0149 corrects it). Releasing the partitions' unused clock pin let core_clk
through the lane clock muxes' scan inputs, and a pin's arrival property counts every clock
that reaches it. On the sign-off folders of run top-route-2, corrected:

.. code-block:: text

   sinks                       count  earliest    latest      mean    skew insertion
   top registers                5612     468.8     565.2     495.9    96.4     608.2
   u_part0 registers             898     553.0     566.0     559.9    13.0     605.2
   u_part1 registers             898     444.1     457.1     450.9    13.0     489.7
   u_part2 registers             898     454.1     467.1     461.0    13.0     500.2
   u_part3 registers             898     517.8     530.8     524.7    13.0     567.6
   all registers                9204     444.1     566.0     497.1   121.9     608.2

The core clock's skew across levels was 121.9 ps at SS (465.2 ps as reported before), and its
insertion 608.2 ps. The partitions' pins spread over 290 to 390 ps, and the top's own
registers over 96 ps.

Clock tree changes
------------------

Commit 962c2bc, in ``clock_tree.tcl`` and ``post_cts.tcl``:

- The partitions' ``core_clk`` pins leave the builder's input. With them on its macro tree,
  the builder slowed the register tree to match that tree plus the partitions' insertion
  from their views.
- After the tree, a buffer beside the clock mux (``partition_clock_root``) feeds a buffered
  wire to each pin, a BUFx16f every 80 um. Clock buffers beside an early pin bring it to the
  top registers' mean arrival less the partition's ``max_clock_tree_path`` (169.5 ps at SS).
  With the four wires on the mux's own net, the mean arrival had risen from 562 to 632 ps.
- 21 copies of leaf buffers take the registers over 35 um from their leaf buffer.
- The ``scan_clk`` gate's wire to the core clock mux gets three BUFx12f.

The stage's log (slow corner, wires estimated from placement):

.. code-block:: text

   FLW-0974 top registers' mean arrival 546.2 ps, partition insertion 169.5 ps, target 376.8 ps
   FLW-0975 u_part0/core_clk: 0 buffers, 417.9 ps (41.1 ps after its target)
   FLW-0975 u_part1/core_clk: 2 buffers, 328.2 ps before, 374.8 ps after
   FLW-0975 u_part2/core_clk: 1 buffer, 344.3 ps before, 367.5 ps after
   FLW-0975 u_part3/core_clk: 0 buffers, 434.0 ps (57.2 ps after its target)
   hold repair 511 buffers and 5 delay cells; 9 minutes

``u_part0`` and ``u_part3`` stand 200 to 260 um from the mux, and their buffered wires
cannot reach the target. Development run on ``4_cts.odb`` of this run and of run
top-route-2, the same estimate for both:

.. code-block:: text

                              top-route-2            this run
   top registers (SS)         578 to 684, mean 606   510 to 607, mean 539
   partition core_clk pins    385 to 530             364 to 441

Global routing
--------------

Commit 27cc074 sets the slew repair after global routing to a 45% margin: it found 825
violations and inserted 1,426 buffers in 765 nets (at 30%: 200 and 313). Global routing
kept 0 overflow; the stage took 21 minutes. A fanout limit of 24 in the same repair was
tried and dropped: the repair then ran at about 500 nets a minute.

Development run on ``5_1_grt.odb``, wires estimated from placement:

.. code-block:: text

   func   setup +2.4 ps   u_reg_file.local_value[5] (from a partition's status)
          hold  +6.4 ps
   shift  hold  -51.8 ps  lane_data12 to 15 into u_part3 (256 endpoints under 0)
                -36.6 ps  lane_data0 to 3 into u_part0 (256 endpoints under 0)
                -3.2 ps   scan_in into u_part0

The shift misses at ``lane_data`` follow the two late partitions: a lane register sees its
clock one lane tree (85 to 149 ps) after the partition pin, and the pins of ``u_part0`` and
``u_part3`` stand 41 and 57 ps after their target.

``shift.sdc`` had dropped hold from ``lane_data`` (commit 7b718cd). ``signoff run --early``
refused it: a clocked port keeps its hold check (``constrained``, port_hold). Commit 8be93cd
takes the exception out.

Detailed routing, fill and GDS
------------------------------

``make top-droute`` at commit 27cc074 (the ORFS step ``do-5_2_route``), 8 threads, 98.5
minutes, 26.6 GB peak:

.. code-block:: text

   pass        0       1      2      3    4    5    6    7    8
   violations  12,644  2,607  1,850  96   59   59   1    1    0

``make top-final`` (ECO stage switched off, FLW-0964): fill, final report and the merged
GDS.

Sign-off
--------

``signoff run signoff/dsk_top.toml -j 8 --record --out build/signoff/dsk_top`` on the GDS of
this run, 58 minutes; the run wrote the top's rows of ``runs/signoff.csv``. It read the
pending file of run top-route-2.

.. code-block:: text

   SIGNOFF FAIL dsk_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings,
   routing, power, ir, clocks; open: slack, electrical
   setup_slack_ns=-0.022104 hold_slack_ns=-0.048638 cell_area_um2=4249.4 power_mw=228.13
   clock_latency_ns=0.4807 clock_skew_ns=0.0927 clock_slew_ps=47.9 drc_violations=0

Passed: lock, design, size, structure, grid, bench, parasitics, corners, placement, macros,
coverage (lines 99.5%, branches 99.0%), lvs, exceptions, constrained, sdc, mutants (96.7%,
control 75.0%), drc, levels, goals.

- equiv, rtl, gatesim, power, crossings, clocks and routing failed only on pending rows of
  run top-route-2 under which nothing failed: the scan reorder fault is gone, the crossing
  entries of commit 1ef1398 match, clock slew is 47.9 ps at worst, and detailed routing left
  no violation. ``u_align.capture_col0`` passes ``rtl`` too.
- slack, open: func setup -22.1 ps at SS (``u_part3/sts_offset[4]`` into
  ``u_reg_file.local_value[4]``, 4 endpoints); func hold -2.3 ps at FF
  (``u_buffer0/read_data[249]`` into ``u_buffer0/fec_data[121]`` D); shift hold -30.3,
  -42.8 and -48.6 ps at SS, TT and FF (``lane_data12[57]`` into ``u_part3``; 291, 557 and
  711 endpoints). Func at TT: setup +238.2 ps, hold +12.7 ps.
- electrical, open: one pin over the slew limit, ``_16733_/A``, 322.4 ps at SS (17 to 25 pins
  up to 358 ps before).
- ir: the VDD analysis stopped on the source point ``["M9", 9.64, 634.4]``, past the end of
  the VDD M9 straps at y = 631.49 um. VSS drops 36.3% (254 mV) at ``output1335``: 214 cells
  of the row at y = 158.22 um east of x = 120 um, under the notch, and 29 of the row at
  y = 239.76 um from x = 83.5 to 103.2 um. Along the first row the drop rises evenly from
  x = 120 to 199 um: its VSS rail joins the grid at its west end only.

``scripts/bump_sources.py`` keeps each pad's points on its strap since (commit ada1a0c).
``signoff run signoff/dsk_top.toml --only ir -j 8 --out build/signoff/top_ir_try`` on the
same layout, 15 minutes: VDD 1.51% (10.6 mV, limit 2%) at ``u_part1``; VSS 36.3% as above.
The VSS rows need a change of the grid. ``make ir-sum`` on that run and the partition's:
VDD 0.995% + 1.508% = 2.502% (limit 3%), VSS 0.974% + 36.339% = 37.313%.

``signoff/pending`` was written again after the run. ``signoff run --only
equiv,crossings,clocks,routing,slack,electrical -j 6`` on the same layout read it: SIGNOFF
PARTIAL, equiv, crossings, clocks and routing passed, slack and electrical open under their
rows.

Routed reports
--------------

``make top-final-reports``: 26,140 logic cells (LVT 45.0%, RVT 46.2%, SLVT 8.8%); all
levels 132,224 logic cells, SLVT 1.7%; every channel within 12 um. ``make scan-flush-top``
on the routed netlists: 8 chains of 1,571 to 2,275 flops, 0 mismatches, SCAN FLUSH PASS; the
inputs in the shift cone are the clocks, ``scan_en``, ``scan_in`` and ``test_mode``.

Flat timing
-----------

``make flat-timing`` (commit 67e0149) on the sign-off folders of this run and of run
part-route-3; each session ran to its end, each verdict FAIL. Summaries and the core clock
table are in ``runs/dsk_top/flat-timing-excerpt.txt``:

.. code-block:: text

   func SS   core_clk skew 106.8 ps (limit 100), insertion 554.8 ps (limit 600); top
             registers 409.6 to 483.8 ps, partitions' registers 439.3 (u_part1) to 516.4 ps
             (u_part3); setup -102.0 ps on rst_n into u_part3's reset synchronisers
             (13 endpoints); partition to top setup -14.0 ps
   func FF   core_clk skew 80.6 ps, insertion 371.3 ps; hold -2.3 ps (the sign-off endpoint)
   shift SS  hold -67.9 ps at lane_data12 into u_part3 (575 endpoints)
   shift FF  hold -70.9 ps at lane_data12 into u_part3 (765 endpoints); top to partition
             -0.8 ps

Against run top-route-2 (corrected): skew 121.9 to 106.8 ps, insertion 608.2 to 554.8 ps,
the top's own spread 96.4 to 74.1 ps.

Shift hold at lane_data: a development run
------------------------------------------

On a copy of this run's ``4_cts.odb`` (both corners, wires estimated from placement), with
shift's earliest input time added at ``lane_data`` of ``u_part0`` and ``u_part3``:
``top::mend_hold`` put 876 delay cells at the 512 partition pins that missed, the detailed
placer moved cells 10 um at most, and no lane_data endpoint missed hold afterwards. Setup
stayed at +25.0 ps. The flow has no such step yet.

Next
----

- The lane_data delay cells of the development run above, in ``post_cts.tcl``.
- Straps over the two VSS rows; a whole run with the corrected source points.
- The feeds of ``u_part0`` and ``u_part3`` come 41 and 57 ps late at the clock-tree stage
  and set the core clock's skew across levels; the clock mux stands 290 um from the
  ``core_clk`` port and 200 to 260 um from those two partitions' pins.
- Setup on ``u_part3/sts_offset`` into ``u_reg_file.local_value`` and the last hold and slew
  pins: the ECO's routing.
