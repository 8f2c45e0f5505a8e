Run evidence behind the flow's settings
=======================================

This record keeps the run or commit that gave each figure behind the flow's comments, one
section a flow file. The run records hold the full context. A commit maps to its run in
``runs/index.rst``.

flow/dsk_part.mk
----------------

- Synthesis maps to LVT and RVT only. With SLVT allowed, ABC put 44% of the cells in SLVT,
  against the 28% limit (run part-synth-ncmp, commit 0d9aaab;
  `record <part-synth-ncmp.rst>`__).

flow/dsk_part/config.mk
-----------------------

- ``SLEW_MARGIN`` 30: at 10%, the reset fanout of lane 2's input flops read 277 ps at global
  route and 339 ps extracted, over the 320 ps limit (run part-route-2;
  `record <part-route-2.rst>`__).
- ``HOLD_SLACK_MARGIN`` 12: at 8 ps, sign-off left +4.0 ps of hold at FF in run part-route-2
  and +4.4 ps in run part-route-3 (commit dabff90, branch part-scanclk-pin;
  `record <part-route-3.rst>`__). At 12 ps, sign-off left +5.1 ps (run part-route-4, commit
  e3361d3; `record <part-route-4.rst>`__).

flow/dsk_part/dsk_part.sdc
--------------------------

- Scan input hold budget of 30 ps: in the flat timing of run top-route-4 at FF, the first
  flop of a chain was clocked up to 20 ps later than the partition's view gives against its
  scan_clk pin. Shift hold at FF missed by 12.6 ps from ``scan_in[4]`` into ``u_part0``'s
  scan flops, 13 endpoints (``make flat-timing`` at commit 67e0149;
  `record <top-route-4.rst>`__). The budget came in with run part-route-4 (commit e3361d3).

flow/dsk_top/config.mk
----------------------

- ``GPL_ROUTABILITY_DRIVEN`` 0: with the SRAM gaps and the notch keep-out, routability-driven
  placement diverged after 25 minutes (GPL-0305; run top-route-1, commit ca4a696;
  `record <top-route-1.rst>`__).
- ``HOLD_SLACK_MARGIN`` 12 from the clock tree on: at 8 ps, one scan link repaired at global
  routing read -2.1 ps at FF in sign-off's extraction (run top-route-4, commit c544fe0;
  `record <top-route-4.rst>`__). At 20 ps, 6,000 scan links with 8 to 20 ps of slack each
  asked for a buffer. Run top-cts-1 records 4,993 endpoints to repair at 20 ps, most of
  them scan links on one leaf (`record <top-cts-1.rst>`__).
- ``SETUP_SLACK_MARGIN`` 15: from global routing to sign-off's extraction, the worst func
  path (``u_part3/sts_offset`` into ``u_reg_file.local_value``) lost its slack and missed by
  32.8 ps at SS (run top-route-2, commit 68c93b5; `record <top-route-2.rst>`__).
- ``DETAILED_ROUTE_END_ITERATION`` 12: detailed routing stayed at 23 violations from its
  fifth pass, at about 6 minutes a pass (run top-route-1, commit ca4a696;
  `record <top-route-1.rst>`__).

flow/dsk_top/dsk_top.sdc
------------------------

- Shift's port hold leaves ``lane_data`` to the clock-tree stage: with ``lane_data`` in the
  flow's shift budgets, the stock repair asked for 3,100 delay cells for its 1,024 pins, and
  137 found no place in the 1.6 um strip west of the partitions (DPL-0036; run top-route-1;
  `record <top-route-1.rst>`__).

flow/dsk_top/pins.tcl
---------------------

- Wall pins keep two M4 tracks from each VSS rail: on the top of commit ca4a696, the M4
  pads of the grid's last M5 straps sat on the tracks of 23 wall pins. Detailed routing
  left 13 shorts and 10 spacing violations between the ``fec2`` and ``fec3`` wall pins'
  wires and VSS (run top-route-1; `record <top-route-1.rst>`__).

flow/dsk_top/macros.tcl
-----------------------

- Notch edge keep-out: on the routed top of commit 767c673, 19 of the 23 violations that
  detailed routing left were M2 and M3 jogs in the core margin of the notch's wall and floor,
  within spacing of the die's edge (run top-grt-1; `record <top-grt-1.rst>`__). The breakdown
  in `record top-route-1 <top-route-1.rst>`__ lists 16 of them at the wall and floor.
- Supply keep-outs: in the routed top of run top-route-3 (commit 27cc074), sign-off's VSS
  drop was 36.3% on the rows whose rail joins the grid at one end only
  (`record <top-route-3.rst>`__). With those rows cut, it was 1.4% (run top-route-4).
- Placement blockages over those rows left taps and an end cap outside every row, and
  detailed placement stopped (DPL-0033, commit d8992a0; `record <top-route-4.rst>`__).

flow/dsk_top/global_route.tcl
-----------------------------

- Pass limit: the stock hold repair ran 3,400 passes on one scan link between the reg_clk and
  core_clk trees and added 3,000 buffers without moving its slack (run top-cts-1, trial 1;
  `record <top-cts-1.rst>`__).
- Layer adjustment: at the platform's 25% on every layer, global routing left 3,100
  overflowing gcells, all vertical, in the channel west of ``u_buffer1``'s SRAMs (run
  top-grt-1, commit 767c673; `record <top-grt-1.rst>`__).
- Legaliser reach: at the default 27 um, one long-wire buffer (``wire16554``) found no site,
  and the stage stopped (DPL-0036, commit 11caca0; `record <top-route-4.rst>`__).
- Slew margin 45%: sign-off's extraction of run top-route-2 (commit 68c93b5) found 17 to 25
  data pins over the 320 ps limit, worst 357.8 ps, after this stage's repair at 30% had
  found none (`record <top-route-2.rst>`__). A fanout limit of 24 in the same repair ran at
  about 500 nets a minute, 40 minutes for the stage, and was dropped (run top-route-3;
  `record <top-route-3.rst>`__).

flow/dsk_top/post_cts.tcl
-------------------------

- Long leaves: in the routed top of commit 68c93b5 (run top-route-2), six leaf nets of 25
  registers each ran 70 to 150 um along a channel, and 40 clock pins on them had up to
  123 ps of slew at TT, against sign-off's 60 ps.
- Scan clock wire: in the sign-off of commit 68c93b5 (run top-route-2), the unbuffered wire
  gave the core clock mux input 358 ps of slew at SS, over the 320 ps limit.
- Partition scan clock pins: on the globally routed top of commit 7d5aaf1, with the
  scan_clk pin on the partition's south edge, the net's wire ran 100 um round the partition,
  and ``u_part0``'s ``lane_data`` missed hold in shift by up to 97 ps (run top-route-1;
  `record <part-route-3.rst>`__). Earlier feeds of the scan_clk pins, from the development
  runs of run top-route-1:

  - a buffer at the partition's south-east corner, fed from the core_clk pin's net: repair
    buffered the 80 um feed, at FF the scan_clk pins came 60 to 95 ps after the core_clk
    pins, and ``lane_data``'s hold in shift asked for 2,600 repair buffers;
  - a buffer fed from the core tree's net whose arrival at SS came closest: the nets near the
    root won, with long wires, and hold at FF asked for 5,000 delay cells.

  The table of `record top-route-1 <top-route-1.rst>`__ gives 2,300 repair buffers for a
  buffer beside the core_clk pin fed from that net, with the pins 60 to 95 ps after it.

- Partition core clock pins: on the builder's macro tree, in the routed top of commit
  68c93b5 (run top-route-2), the core_clk pins took the clock 290 to 390 ps after the top pin
  at SS. The partitions' registers stood from 45 ps before to 64 ps after the top's mean
  (flat timing). The partition of run part-route-3 gives a max_clock_tree_path of 169.5 ps
  at SS (`record <top-route-3.rst>`__).
- Feed buffer beside the mux: with the four feed wires on the mux's own net, the top
  registers' mean arrival at SS rose from 562 to 632 ps (run top-route-3).
- Core tree delay: in the routed top of run top-route-3 (commit 27cc074; SS, extracted), the
  mux's output took the clock at 153 ps, the top registers' mean at 468 ps, and the pins of
  ``u_part0`` and ``u_part3`` at 351 and 365 ps: 52 and 66 ps after their target. Flat
  timing read 106.8 ps of skew across levels (limit 100 ps), and shift hold at ``lane_data``
  into ``u_part3`` and ``u_part0`` missed by 49 ps (`record <top-route-3.rst>`__).
- Core tree delay buffers: in a development run on the clock-tree database of run
  top-route-3, each BUFx12 added 23 ps to the top's mean at SS (wires estimated), and two
  of them left the latest partition pin 21 ps after its target.
- Delay cells in front of pins: repair put four HB4 on one D pin for a hold miss in shift
  and broke setup in func by 220 ps. Run top-cts-1, trial 5, records delay cells on the
  partitions' outputs that broke setup in func by 220 ps (`record <top-cts-1.rst>`__).
- ``lane_data``'s shift hold: in a development run on the clock-tree database of run
  top-route-3, 876 delay cells closed all 512 missing pins of ``u_part0`` and ``u_part3``,
  with legalisation under 10 um and setup unchanged (`record <top-route-3.rst>`__).
- Capped stock hold repair: 3,000 buffers in 3,400 passes on one scan link (run top-cts-1,
  trial 1; `record <top-cts-1.rst>`__).

flow/dsk_top/scan_reorder.tcl
-----------------------------

- Chain end loads: on the top of commit 68c93b5 (run top-route-2), moving a buffer shared
  with functional loads made ``u_buffer0``'s ``read_column[14]`` take ``read_data[138]`` in
  place of ``read_data[14]``. Sign-off's equivalence check and gate-level simulation failed
  (`record <top-route-2.rst>`__).
