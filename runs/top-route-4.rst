Top with the core tree delayed to the far partitions, lane_data mended and the rails cut
========================================================================================

The top of branch ``part-scanclk-pin`` on the partition of run part-route-3, rebuilt from the
floorplan with synthesis kept. Flow commit c544fe0 to GDS. The ECO stage of commit 6b38892
ran once on the same routed database; it is switched off since (below). The fixes answer
the open items of run top-route-3. Figures marked as development runs come from the
project's own ``openroad`` sessions.

The cause of the skew across levels
-----------------------------------

A development run on the routed top of run top-route-3 (``6_final.odb``, sign-off's
``SS.spef``, func, scan clock gate disabled) traced each partition's ``core_clk`` pin back
to the clock mux:

.. code-block:: text

   clock mux input A1 (core_clk)      110.8 ps
   clock mux output                   153.1 ps
   partition_clock_root output        185.9 ps
   u_part0/core_clk                   350.9 ps   3 BUFx16f, 190 um of mostly M5
   u_part3/core_clk                   365.1 ps   3 BUFx16f, 240 um of mostly M5
   top registers (CLK pins, 5,687)    440.6 to 523.1 ps, mean 468.2 ps

Each BUFx16f stage with its 65 to 80 um of M5 took 45 to 65 ps at SS. The target for a
partition pin is the top registers' mean less the partition's insertion (169.5 ps): 298.7 ps.
The two far pins stood 52 and 66 ps after it, and no buffering of their wire reaches it.

Changes
-------

- ``post_cts.tcl``, ``top::delay_core_tree``: clock buffers (BUFx12) between the core mux
  and the register tree's root, until the latest partition pin stands within 30 ps of its
  target. Skew across levels is least once the top's latest register meets the partitions'
  latest; each further buffer only adds insertion.
- ``post_cts.tcl``: partition pins balanced to within 20 ps of the target, half a BUFx12
  step (at 10 ps, a development run overshot ``u_part0`` by 20.5 ps).
- ``dsk_top.sdc`` (flow mode) gives ``lane_data`` shift's port hold; ``post_cts.tcl`` mends
  its misses with delay cells at the partition pins (``top::mend_hold``), ahead of the stock
  repair.
- ``macros.tcl`` cuts the rows in the gaps between stacked SRAMs (over the SRAMs' width) and
  the foot's top row east of the notch, before the taps: 37 rows. Their VSS rails joined the
  grid at one end only (sign-off IR 36.3%). A first form, hard placement blockages, left taps
  and an end cap outside every row, and detailed placement stopped (DPL-0033, commit d8992a0).
- ``global_route.tcl``: the stage's legaliser reaches 80 um along the rows and 160 um across
  them. At the default 27 um, one long-wire repair buffer found no site, and the stage
  stopped (DPL-0036, commit 11caca0).
- ``eco.tcl``: hold by a slower flavour of the launching register (commit 6b38892), which
  needs no routing; the routed edits run under ``global_route -start_incremental``; the
  fixed lists of commit 7d5aaf1 are gone. Both are switched off (below).

Clock-tree stage
----------------

.. code-block:: text

   FLW-0978 Core tree: 0 delay buffers, top registers' mean 550.2 ps, latest partition pin 433.6 ps, 52.9 ps after its target.
   FLW-0978 Core tree: 1 delay buffers, top registers' mean 570.4 ps, latest partition pin 426.4 ps, 25.5 ps after its target.
   FLW-0975 u_part0/core_clk: 0 buffers, 411.2 ps, target 400.9 ps
   FLW-0975 u_part1/core_clk: 3 buffers, 321.5 ps before, 391.6 ps after
   FLW-0975 u_part2/core_clk: 2 buffers, 336.7 ps before, 383.8 ps after
   FLW-0975 u_part3/core_clk: 0 buffers, 426.4 ps (25.5 ps after its target)
   FLW-0944 hold: 626 delay cells at u_part*/lane_data*, 2 at u_part*/rst_n
   stock hold repair: 503 endpoints, 629 buffers (300-pass cap)

One delay buffer took the top's mean up by 20.2 ps and the latest pin down by 7.2 ps: the mux's
net lost the register tree's load.

Global routing
--------------

0 overflow. Slew repair at a 45% margin: 831 violations, 1,395 buffers in 766 nets. Timing
repair: setup from -30.7 ps to +22.4 ps (margin 15 ps) on ``u_reg_file.local_value``; hold
286 endpoints, 82 buffers, +8.0 ps (margin 8 ps). Legalisation moved one cell 32.4 um.

ECO stage: a development run
----------------------------

On a copy of the routed top of run top-route-3: ``global_route -start_incremental``, one
HB1 by ``insert_buffer`` at ``u_buffer0/fec_data[121]`` D, legalisation of that cell alone,
its nets' wires destroyed, ``global_route -end_incremental``: no GRT-0703. The 30,058 routed
nets keep their guides in the database. ``detailed_route`` then passed over the whole die:
20% of its first pass in 13 minutes at 4 threads, 10 violations, 15.4 GB. It was stopped.
The ECO stage stays off.

Detailed routing, fill and GDS
------------------------------

``make top-final`` at commit c544fe0, 8 threads: detailed routing from 12,584 violations in
its first pass to 0 (passes 12,584, 2,404, 1,897, then 76, 1, 1, 0), about 60 minutes.
Fill, final report and the merged GDS followed. 27,120 logic cells (LVT 45.7%, RVT 45.9%,
SLVT 8.3%); all levels 133,204, SLVT 1.7%; every channel within 12 um
(``make top-final-reports``).

Sign-off
--------

``signoff run signoff/dsk_top.toml -j 8 --record --out build/signoff/dsk_top`` on that GDS,
with an empty ``signoff/pending``, 40 minutes; the run wrote the top's rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL dsk_top (not signed off): 28 passed; failed: slack; not applicable: frozen,
   antenna, rebuilt, faults, record
   fail hold/func/FF: -0.002135 ns, u_buffer1/read_data[80]$_DFF_P_/QN to
        u_buffer1/read_data[116]$_DFF_P_/SI; 1 of 14571 endpoints
   fail hold/shift/FF: the same endpoint, -0.002135 ns
   setup_slack_ns=0.03114 hold_slack_ns=-0.002135 cell_area_um2=4359.6 power_mw=228.1
   clock_latency_ns=0.5056 clock_skew_ns=0.1005 clock_slew_ps=37.4

Passed: lock, design, placement, size, structure, crossings, grid, equiv, bench,
parasitics, electrical, corners, macros, coverage, power, lvs, routing, gatesim, clocks,
exceptions, constrained, sdc, ir, rtl, mutants, drc, levels, goals. Setup passes in both
modes at every corner; the shift hold at ``lane_data`` passes; no pin breaks the slew limit.

``make ir-sum`` on this run and the partition's: VDD 0.995% + 1.807% = 2.802%, VSS
0.974% + 1.405% = 2.380% (limits 1%, 2% and 3%). The cut rows took the VSS drop from 36.3% to
1.4%.

ECO stage on the routed database
--------------------------------

A development run on this layout with sign-off's parasitics read the miss at -2.13 ps, as
sign-off did. ``top::swap_for_hold`` turned the launching flop from SDFHx1_ASAP7_75t_L to
SDFHx1_ASAP7_75t_R: hold +6.2 ps worst, setup +31.1 ps worst (func).

``make top-final`` at commit 6b38892 ran the route stage again on the same routed database:
RCX extraction under the flow's constraints, then five swaps (hold -3.3 to +5.0 ps, margin
5 ps), and no routing edit. Fill and GDS followed (build log ``top_final_t7``).

.. code-block:: text

   FLW-0966 hold at u_buffer1/read_data[116]/SI, -3.3 ps: u_buffer1/read_data[80] L to R
   FLW-0966 hold at u_buffer2/u_ram_odd.u_ram/wd_in[229], 3.7 ps: u_buffer2/beat0_data[101]
   FLW-0966 hold at u_buffer0/u_ram_odd.u_ram/wd_in[14], 4.4 ps: u_buffer0/wait_data[14]
   FLW-0966 hold at u_buffer2/u_ram_odd.u_ram/wd_in[210], 5.0 ps: u_buffer2/beat0_data[82]
   FLW-0966 hold at u_buffer2/u_ram_odd.u_ram/wd_in[79], 5.0 ps: u_buffer2/beat0_data[79]

The other endpoints under the margin start at input ports (``lane_data`` of ``u_part1`` and
``u_part2``, ``scan_in`` of ``u_part0``) and take no swap. An endpoint that appears a second
time in the list is logged as "takes no swap" once its register has been swapped.

``signoff run signoff/dsk_top.toml -j 8 --record --out build/signoff/dsk_top_eco`` on that
GDS, with an empty ``signoff/pending``: slack passed (45 of 45), and so did electrical, ir,
clocks, equiv, gatesim, power and 15 more. lvs failed (gds/wires: 5 wires on M2 of the database
missing from the GDS) and routing failed (340 to 1,893 corner spacing violations on each of
M2 to M5, 8 on M6, 2 on M7, and 4 more), where the layout before the stage had passed both.
The flavours' LEFs differ only in their implant layers. The stage's RCX extraction rewrote
the wires: in ``5_2_route.odb`` net ``_00812_`` has 150 wire-encoding entries, and 58 in
``5_3_fillcell.odb`` after the stage, with the same 25 vias (``_00002_``: 141 and 49).
Sign-off notes that ``extract_parasitics`` drops wire patches.

The run was stopped once lvs and routing had failed, with rtl, mutants and drc unfinished,
and wrote no rows. The stage is switched off again, register swap included. The committed
flow builds the layout before the stage, and ``runs/signoff.csv`` keeps that layout's whole
run (commit 2a3d156). ``signoff/pending`` lists the one hold endpoint in func and shift.

Flat timing
-----------

``make flat-timing`` (commit 67e0149) on the sign-off folder of the layout before the ECO
stage and that of run part-route-3. Summaries and the core clock table at SS are in
``runs/dsk_top/flat-timing-excerpt.txt``:

.. code-block:: text

   func SS   FAIL: core_clk skew 68.2 ps (limit 100), insertion 570.5 ps (limit 600); top
             registers 463.8 to 532.0 ps, partitions' registers 490.3 to 529.1 ps; the
             partitions 15.5 ps after the top on average; setup -102.6 ps on rst_n into
             u_part3's reset synchronisers (10 endpoints)
   func FF   FAIL: hold -2.1 ps (the sign-off endpoint); skew 57.5 ps, insertion 396.1 ps
   shift SS  PASS
   shift FF  FAIL: hold -12.6 ps from scan_in[4] into u_part0's scan flops (13 endpoints);
             the partition's view hides its internal scan_in wire

Against run top-route-3: skew 106.8 to 68.2 ps, insertion 554.8 to 570.5 ps, shift hold at
lane_data from -70.9 ps to passing.

Next
----

- Parasitics for the ECO stage that leave the routed wires alone (a written database, or
  extraction on a copy), then the register swap again.
- The shift hold from scan_in into u_part0 in flat timing, and rst_n's bound into u_part3's
  reset synchronisers.

