Top of the release run of commit 5404240: reset trunk, status buffers, slew swap
================================================================================

``make signoff`` on a clean checkout of commit 5404240 with an empty build folder, 8 threads,
started 2026-12-23 04:17 (the partition's part is run part-route-6). Five commits reached
the checkout while the run went on, each before the stage that reads it. The top's sign-off
and the project's checks then ran as ``make signoff`` runs them, from a script.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 04:17
     - ``make signoff`` at commit 5404240, empty build folder
   * - 05:17
     - checkout moved to commit 0332700 before the top's synthesis: the flow mode's setup
       uncertainty at ``local_value`` (run top-grt-3) and the Gray-bus script's FF fix.
       The partition's stages read neither file.
   * - 05:23 to 07:19
     - top: synthesis, floorplan, placement, clock tree, global routing, detailed routing
   * - 07:20 to 07:52
     - ECO stage: no output for 32 minutes, one path search per candidate register with
       the 10 ps hold margin. Stopped.
   * - 07:35
     - checkout moved to commit 28ac194: nets named like a cell renamed in the final report
   * - 07:55
     - checkout moved to commit bacee5f: the ECO stage reads pin slacks; ``make top-final``
       from the ECO stage on (the stages before it kept their stamps)
   * - 08:06
     - top sign-off, first attempt: ``grid`` failed on 478 supply pins of the new buffers
       (dont_touch cells that global_connect skips). Stopped.
   * - 08:11
     - checkout moved to commit 21f2dc7 (the buffers leave dont_touch in the final report)
       and 6417924 (``signoff/pending``); ``make top-final`` again from the final report
   * - 08:19
     - ``signoff run signoff/dsk_top.toml -j 14 --record --out build/signoff/dsk_top``, then
       ``scripts/signoff_checks.sh``, as ``make signoff`` runs them. The command's thread
       count does not enter the layout.

The figures below come from the checkout at commit 6417924. Every file that a stage read
equals its content at that commit.

Flow
----

.. code-block:: text

   partition_nets: reset trunk of 7 BUFx12f_ASAP7_75t_SL at x = 70.74 um
   partition_nets: 232 status outputs buffered at their pins by BUFx4f_ASAP7_75t_L
   clock-tree stage: worst setup +15.82 ps after repair; 1,591 hold buffers
   global routing: 0 overflow
   global routing setup repair: 22 endpoints, worst u_align.column[5] -89.7 ps before;
     none under the 15 ps margin after (worst +15.5 ps)
   global routing hold repair: 384 endpoints, 410 buffers; left -16.9 ps at
     u_buffer2/fec_data[105]/SI
   detailed routing: 12,676 violations after the first pass, 0 after the eighth;
     593,666 um of wire, 366,701 vias; 1 h 10 min, 19.5 GB
   ECO stage: 8 drivers to a faster flavour for slew, 269 registers to a slower flavour for
     hold, 41 candidates without a swap; 2 min 42 s
   final report: 239 nets renamed; 239 buffers released from dont_touch

The ECO stage read its SPEF before the rename: the reader dropped internal nodes of the nets
named like their driver (STA-1652, over its 1,000-message limit), so its swaps saw those
nets without their full parasitics. Sign-off's extraction ran after the rename, and its
``parasitics`` check passes.

The flow's estimate after global routing, at SS (``5_1_grt.odb``):

.. code-block:: text

   rst_n to u_part3/rst_n      +36.5 ps (run top-route-5: untimed; run top-grt-3: +30.5 ps)
   local_value[16]             +15.5 ps with the flow's 60 ps of extra uncertainty
   hold u_buffer2/fec_data[105]/SI at FF: -16.9 ps. Its capture clock leaves a split leaf
     buffer (clkbuf_split_south_clkbuf_leaf_217) 90 ps after the leaf before it, and its
     launch is 134 ps earlier.

Sign-off
--------

``signoff run signoff/dsk_top.toml -j 14 --record``, 26 min:

.. code-block:: text

   FAIL  clocks       10 of 13 items passed, 1002 s
           fail port_skew/func/SS/core_clk: 0.089376 ns (at most 0.05), u_buffer3/fec_data[42]$_DFF_P_/CLK
                at 0.6128, mean 0.5234; 21 of 524 port registers over
           fail port_skew/func/TT/core_clk: 0.082592 ns (at most 0.05), ...; 21 of 524 port registers over
           fail port_skew/func/FF/core_clk: 0.078869 ns (at most 0.05), ...; 21 of 524 port registers over
   slack: hold/func/FF and hold/shift/FF -0.00741 ns, u_buffer2/fec_data[87]$_DFF_P_/QN to
          u_buffer2/fec_data[105]$_DFF_P_/SI, 1 endpoint [open]
   PASS  electrical, grid, parasitics, lvs, drc, routing, ir, power, equiv, gatesim, sdc,
         constrained, exceptions, crossings, bench, coverage, mutants, goals, levels
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_out_gbps=447.58 synth_cells=20473 die_area_um2=1.27e+05 core_area_um2=1.2608e+05
   cell_area_um2=4475.4 wire_length_um=5.9367e+05 power_mw=228.6 period_ns=1 setup_slack_ns=0.003492
   hold_slack_ns=-0.00741 timed_endpoints=30290 exceptions=30 excepted_endpoints=242 max_delays_ns=1.3
   SIGNOFF FAIL dsk_top (not signed off): 27 passed; failed: clocks; open: slack; not applicable:
   frozen, antenna, rebuilt, faults, record

Worst setup paths at SS in func:

.. code-block:: text

   +3.5 ps   u_core_reset_sync.stage2 into u_frame2.frame_lost
   +12.4 ps  u_part3 (core_clk) into u_reg_file.local_value[0]
   +33.4 ps  rst_n into u_part3/rst_n, the 500 ps bound (run top-route-5: -282.2 ps)

Against run top-route-5:

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-5
     - top-route-6
   * - setup at SS, func
     - -282.2 ps (rst_n), -41.3 ps (local_value[4])
     - +3.5 ps
   * - setup at TT, func
     - -63.5 ps
     - met
   * - hold at FF
     - +3.9 ps func; -0.8 ps at reg_rdata[18] in shift
     - -7.4 ps, one scan link
   * - slew at SS
     - 323.7 ps at one pin
     - within 320 ps
   * - core clock port skew
     - within 50 ps
     - 89.4 ps, 21 port registers
   * - cell area, um2
     - 4,500.7
     - 4,475.4
   * - power
     - 228.5 mW
     - 228.6 mW

Reading
-------

- The reset trunk and the status buffers closed the two setup misses of run top-route-5 at
  every corner. The ECO stage's slew swap closed the slew miss, and its 10 ps hold margin the
  output hold miss.
- Both new misses hang on one clock leaf. The clock-tree stage copies a leaf buffer for
  registers far from it (``post_cts.tcl``, long leaves) and feeds the copy from the leaf's
  parent net. The copies of ``clkbuf_leaf_217_core_clock`` stand at their registers
  (north copy at x = 116.1 um, y = 506.2 um; south copy at x = 112.1 um, y = 378.5 um),
  but their parent ``clkbuf_5_18_0_core_clock`` stands at x = 74.2 um, y = 401.2 um, west
  of the SRAM column. The north copy's input hangs on 147 um of unbuffered clock wire: its
  stage takes 108.6 ps at SS. The port registers on it arrive 89.4 ps after the mean, and
  the scan link into ``fec_data[105]`` on the south copy misses hold.
- A faster flavour of the south copy (``BUFx16f_ASAP7_75t_SL``) takes the hold miss from
  -5.4 to -1.5 ps in the flow's own extraction: not enough alone. The cure is at the copy's
  feed from its parent, or a hold buffer by a routed ECO.
- Setup at SS keeps only 3.5 ps, on a reset-synchroniser fan-out path.
- ``runs/signoff.csv`` now holds this run's figures.
