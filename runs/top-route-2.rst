Top routed to GDS, and its first whole sign-off run
===================================================

``make top-droute`` on the globally routed top of commit 7d5aaf1 (run top-route-1, with the
wall-pin fix), then ``make top-final`` at commit 68c93b5 with the ECO stage switched off,
then ``signoff run signoff/dsk_top.toml -j 8 --record``. Figures marked as development runs
come from the project's own ``openroad`` sessions on the stage databases; the others name
their source.

Detailed routing
----------------

The ORFS step ``do-5_2_route`` (stage ``top-droute``), 8 threads, 112 minutes, 18.2 GB peak:

.. code-block:: text

   pass        0       1      2      3    4    5    6    7  8  9  10  11
   violations  12,531  2,386  1,656  96   27   20   20   1  1  1  1   1
   minutes     32      41     16     8    2.5  0.3  0.4  6  0  1  0   0.5

The 23 wall-pin violations of run top-route-1 did not come back. The one left is an M2
spacing violation at a pin of ``u_buffer0/u_ram_odd.u_ram``, on net
``u_buffer0/odd_data[241]``, at (76.127, 100.161) to (76.140, 100.179) um.

Timing after detailed routing, extracted
----------------------------------------

Development run on ``5_2_route.odb``: RCX extraction with the platform's rules, written to
SPEF and read back, both corners, 5% OCV, setup at SS and hold at FF, each mode's
constraints:

.. code-block:: text

   func   setup -32.8 ps  u_part3/sts_offset into u_reg_file.local_value (4 endpoints)
                -17.8 ps  rst_n into u_part3/rst_n (800 ps bound; 7 repair BUFx2 at the port)
                 -3.9 ps  u_core_reset_sync.stage2 into u_overhead.read_value (6 endpoints)
          hold   -1.9 ps  u_buffer0/read_data into u_overhead.bank (SI, one scan link)
   shift  hold  -31 to -37 ps  lane_data into u_part0 (256 pins)
               -12.4 ps at worst  fec outputs (81 ports under 0: fec0, fec2, fec3)
                -1.9 and -0.7 ps  two scan links into and out of u_overhead.bank
          every other endpoint passes

The same database, extracted in a session with both corners loaded and not read back, gave
func hold -7.5 ps and shift hold -206 ps: the fast corner then lacks the extracted
parasitics. The ECO and these figures use the SPEF read back.

The estimate from placement on the globally routed database had missed ``lane_data`` into
``u_part0`` by 91 to 97 ps; extracted, the miss is 31 to 37 ps.

The ECO stage
-------------

``flow/dsk_top/eco.tcl`` was extended to mend these misses on the routed database:

- setup by sizing alone (``repair_timing -setup -setup_margin 10``, no buffering, cloning,
  buffer removal or pin swap), on the extracted parasitics;
- hold by one HB4 in front of 123 fec outputs that had under 3 ps in shift, and by delay
  cells in front of any endpoint under 3 ps at either corner under the flow's constraints;
- three HB4 at ``u_reg_reset_sync``'s RESETN pins once rst_n's port buffers are gone.

Dry runs, with the routing calls left out, on ``5_2_route.odb``:

.. code-block:: text

   rst_n port buffers removed        7
   VT swaps for setup                15   func setup after them +10.6 ps (flow's constraints)
   delay cells                       123 fec outputs, 3 at u_reg_reset_sync, 2 for hold
   cells legalised                   143, 2.2 um at most
   nets to route again               284
   left: u_part0/scan_in[4] and [5] (no setup room), two SRAM wd_in pins (no place)
   removal into u_reg_reset_sync at SS: -75 ps with one HB4, -22 ps with two

The routing of the edits failed three ways:

- ``global_route -start_incremental``, then the first edit: GRT-0703 (no segment in the
  routing at a pin position). A session that only starts and ends the incremental mode, with
  an extraction between, passes.
- ``global_route`` on the routed database routes 0 nets: it takes a net with wires as routed.
- Edits first, the touched nets' wires removed, ``global_route``, then ``detailed_route``:
  563,092 violations at 20% of the first pass, after 10 minutes. The run was stopped.

The ECO stage is switched off (``top::enabled 0``). The stage still runs, makes no edit and
says so (FLW-0964).

Fill and GDS
------------

The stock final report stopped on the L outline: it deletes every obstruction before it
writes the DEF, and the floorplan's outline comes with system-reserved obstructions on the
implant layers over the notch (ODB-1111). ``final_report.tcl`` keeps those. ``make top-final``
then wrote ``6_final.odb`` and the merged GDS (101 MB).

Sign-off
--------

``signoff run signoff/dsk_top.toml -j 8 --out build/signoff/dsk_top --record`` on the GDS
of commit 68c93b5, 62 minutes; the run wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL dsk_top (not signed off): 19 passed; failed: gatesim, equiv, rtl,
   crossings, routing, power, ir, slack, clocks, electrical
   setup_slack_ns=-0.03275 hold_slack_ns=-0.073594 cell_area_um2=4107 placed_cells=25783
   drc_violations=0 wire_length_um=5.8635e+05 timed_endpoints=30290

Passed: lock, design, size, structure, grid, bench (30 of 30 on RTL), parasitics, corners,
placement, coverage, lvs, macros, exceptions, constrained, sdc, mutants, drc, levels, goals.

The failures, by class:

.. code-block:: text

   equiv        2 of 5,687 registers differ from the synthesized netlist:
                u_overhead.bank[206], u_overhead.captured_mfas[6]
   rtl          the same two, and u_align.capture_col0
   gatesim      7 workload tests on the routed netlist (OVERHEAD word and captured MFAS
                off by one bit); 11 of 18 items passed
   power, ir    their workload fails on the routed netlist the same way
   slack        func setup -32.75 ps at SS (u_part3/sts_offset[0] into
                u_reg_file.local_value[0], 6 endpoints, -90.7 ps in all)
                func hold -2.0 ps at FF (u_buffer0/read_data[47] into u_overhead.bank[238] SI)
                shift hold -44.8 / -63.2 / -73.6 ps at SS / TT / FF (lane_data0[31] into
                u_part0; 230 / 256 / 381 endpoints)
   electrical   data slew: 17 to 25 pins over 320 ps, worst 357.8 ps at _17055_/B (core
                clock mux)
   clocks       clock slew at TT: 40 pins over 60 ps, worst 122.8 ps at
                u_buffer0/read_data[187]/CLK
   crossings    19 unlisted crossings in func (scan links between partitions, core flops
                into scan_out); scan_out[7] takes u_reg_port.request_wdata; rst_n reaches
                the partitions' rst_n pins, which the reset scheme takes for no flip-flop
   routing      the one M2 spacing violation that detailed routing left

Func setup and hold at TT: +194.9 and +11.3 ps; at FF setup +308.1 ps. The signoff's clock
figures: latency 597.7 ps and skew 145.1 ps.

The equivalence failure
-----------------------

In the routed netlist, ``u_buffer0/_2113_`` (``read_column[14]``) takes ``wire13806``, whose
input is ``read_data[138]``'s QN; in the synthesized netlist it takes ``read_data[14]``'s QN.
On the placed database, ``wire13806`` is the first buffer on the path from ``read_data[14]``,
then the last flop of chain 4, to ``scan_out[4]``, and it also drives ``_2113_``. The scan
reorder (``scan_reorder.tcl``, in the clock-tree stage) moved the first buffer of the path to
the chain's new last flop, ``read_data[138]``, and with it the functional load.

Commit 241c228 moves the path from the first buffer that drives only the path
(``wire13805`` here) and adds a check that every functional input keeps its source through
buffers (55,430 inputs). ``tests/scan_reorder_guard.tcl`` moves one input by hand and sees
the check fail. The clock-tree stage with the fix ran once on a copy of this build: the
check passed. The top has not been routed again with it.

``u_align.capture_col0`` is a separate item: synthesis merged ``u_align.capture_read[0]``
into ``u_align.read_sof``, which has the same next state.

Routed reports
--------------

``make top-final-reports`` (commit 68c93b5): 25,783 logic cells (LVT 44.2%, RVT 47.4%, SLVT
8.4%); all levels 131,875 logic cells, SLVT 1.6%; every channel within 12 um (10.80 um
partition to SRAM, 10.81 um SRAM to notch). ``make scan-flush-top`` on the routed netlists: 8
chains of 1,571 to 2,275 flops, 0 mismatches, SCAN FLUSH PASS (it drives shift only, and does
not see the functional fault above).

Flat timing
-----------

``make flat-timing`` on the sign-off folders of this top and of the partition of commit
5befc77 (both netlists and their SPEF in one ``sta`` session a corner and mode). Every
session ran to its end; each report's verdict is FAIL. The summaries stand in
``runs/dsk_top/flat-timing-excerpt.txt``:

.. code-block:: text

   func SS    setup -174.4 ps, rst_n into u_part3's reset synchronisers (36 endpoints fail);
              core_clk skew 465.2 ps (limit 100), insertion 608.2 ps (limit 600); the
              partitions' registers 232.4 ps before the top's, on average
   func FF    hold -12.8 ps, u_part1 dsk_data into u_buffer1 (61 endpoints fail);
              core_clk skew 329.2 ps
   shift SS   hold -109.2 ps inside the top, -90.7 ps at lane_data into u_part0 (293 fail)
   shift FF   hold -98.8 ps at lane_data into u_part0 (982 endpoints fail)

- Correction (commit 67e0149): the core clock figures above count the partitions' lane
  registers at their lane clock's arrival, through a fault of the script. Corrected, on the
  same folders: skew 121.9 ps at SS across the levels, insertion 608.2 ps, the partitions'
  registers 3.2 ps from the top's on average (run top-route-3 gives the table). The two
  sentences below are as first written.
- The core clock across levels fails its 100 ps skew limit by far. The top's tree balances
  the partitions' pins by their views' insertion, and their registers sit 159 to 232 ps
  before the top's. This is the largest open item that sign-off, timing the partitions as
  views, does not show.
- The rst_n bound of 800 ps counts the partition's own reset wire in a flat session; the view
  hides it.
- In shift, the script reads ``dsk_top.sdc`` only. Sign-off's shift mode also reads
  ``shift.sdc``, which drops hold on the register port crossings' D inputs; the flat figures
  inside the top include those paths.

Next
----

- The ECO's routing: find why detailed routing reads half a million violations after a
  global route of 284 nets; try the recipe of keeping every guide (``route.guide``) and
  reading it back before ``detailed_route``.
- The shift misses at ``lane_data``: the partition of branch ``part-scanclk-pin`` (run
  part-route-3).
- The func setup misses: VT swaps were enough in the dry run.
