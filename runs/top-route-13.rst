Top of the closing run: core clock tree built to the skew target
================================================================

The top on run part-route-11's layout and views, 8 threads, in a checkout of main whose
build folder held that run's partition and the top's stages up to placement (the stage
inputs of both were unchanged since). On 2026-12-25.

- ``make top-cts`` from 02:58 to 03:04 with a first version: a leaf window of 55 ps and
  far-feed copies at the leaves' centre only (403 leaf buffers). Its global routing was
  stopped at 03:12 to narrow the window to 45 ps and to try a second place for each copy.
- ``make top-cts`` from 03:12 to 03:20 and ``make top-grt`` from 03:20 to 03:38 with that
  version, whose copies took one-leaf feeds too. Global routing ended at -19.57 ps hold
  on ``u_buffer2/u_ram_even``'s inputs. The global-route stage took one more stock hold
  pass and ran again from 03:40 to 03:58 (+15.0 ps). Detailed routing was stopped at
  04:08: a probe read that the one-leaf copy across the SRAM column loaded its parent net.
- ``make top-final`` from 04:08 to 05:10 with the far-feed copies for two or more leaves.
- A probe on the routed database with the ECO stage's extraction read the leaves from
  471.0 to 585.7 ps at SS in func (114.7 ps); a probe with the placement estimate on the
  global-route database had read 43.5 ps. The ECO stage with the clock trim stopped at
  05:17 with a crash (signal 11): the trim read a pin's arrival before the timing graph
  was built, and now updates timing first. ``make top-final`` ran again from 05:24 to
  05:35; detailed routing was found unchanged (run top-route-13).
- ``signoff run signoff/dsk_top.toml --record`` from 05:35 to 06:04: 28 passed, ``levels``
  failed, since the build folder held no sign-off run of the partition, and its power read
  89.3 mW without the partitions' own power. A copy of the partition's sign-off of its
  unchanged layout (``make signoff`` at commit baed97e) went into the build folder, and
  ``signoff run --record`` ran again from 06:05 to 06:26: SIGNOFF PASS, 29 passed. It wrote
  the top's rows of ``runs/signoff.csv``, which commit fcb34e5 holds.
- ``make flat-timing`` on the first record run's netlist and SPEF and the partition's
  record run (probe, into ``build/reports_probe``), 05:55 to 06:04: func SS passed on skew
  (84.4 ps) and missed insertion (604.6 ps); func FF, shift SS and shift FF passed.
- ``make signoff`` at commit fcb34e5, in the same checkout and build folder, from 06:26 to
  07:22: every stage unchanged; the partition's sign-off (06:26 to 06:37), the top's
  sign-off (06:37 to 07:07) and the project's checks (07:07 to 07:22).
- ``make handoff`` (17 and 18 files, manifests SIGNOFF PASS) and ``make pictures`` followed
  at the same commit, from 07:07 to 07:27.

Change against run top-route-12
-------------------------------

- Clock-tree stage (commit 978ff43), ``flow/dsk_top/post_cts.tcl``:

  - FAR FEEDS: where one feed has two or more leaves over 60 um away, a copy of the feed's
    driver on the same parent net takes them, at their centre or halfway to it, and stays
    only where the placement estimate reads the latest leaf below that parent net earlier.
  - LEAF BALANCE: every leaf more than 45 ps before the latest leaf (SS, placement
    estimate) takes a BUFx4f in front of its leaf buffer, one a pass.

- Global-route stage (commit 978ff43): one more capped stock hold pass after
  ``top::mend_hold``.
- ECO stage (commit 978ff43): core tree buffers whose leaves all lie over 30 ps after the
  median leaf take the faster flavour, and those whose leaves all lie over 20 ps before it
  the slower one, on the stage's extraction at SS.
- Synthesis, floorplan and placement were found unchanged.

Flow
----

.. code-block:: text

   far feeds: clkbuf_5_0_0 copy at the centre of 10 far leaves, latest leaf below its
     parent 605.5 to 566.0 ps; clkbuf_5_21_0 copy halfway to 8 far leaves, 623.1 to
     607.2 ps; copies for clkbuf_5_3_0 (2 leaves) and clkbuf_5_20_0 (8) taken out; 3 feeds
     with one far leaf left as they are (SS, placement estimate)
   leaf balance: 506 BUFx4f in 5 passes; leaf spread 107.0 to 45.0 ps (SS, placement
     estimate)
   core tree: 1 delay buffer at the root (run top-route-12: 2); partition pins 421.5,
     425.8, 419.9 and 440.1 ps against a target of 430.4 ps
   clock-tree stage: 922 delay cells ahead of u_part*/lane_data* (run top-route-12: 980);
     1,797 hold buffers (2,166); worst slack max 39.05 ps, min 11.85 ps (flow estimate)
   global routing: 492 hold buffers; 45 delay cells from top::mend_hold; 28 hold buffers
     from the last stock pass; worst slack max 19.74 ps, min 15.00 ps; no overflow
   detailed routing: 0 violations, 2,105 s, 21.6 GB peak
   ECO clock trim: leaves 550.7 to 673.6 ps before, 562.3 to 648.6 ps after (flow mode,
     SS, the stage's extraction); 40 buffers faster, 1 slower
   ECO: 10 drivers swapped for slew; 0 endpoints under 15 ps of setup; 0 registers
     swapped for hold; 19 hold endpoints within the 10 ps margin take no swap (FLW-0965)
   FLW-0989: 31 leaves fed over 60 um with no nearer feed of their depth, before the
     far-feed copies

Sign-off
--------

.. code-block:: text

   signoff run --record (second): SIGNOFF PASS dsk_top: 29 passed; not applicable: frozen,
     antenna, rebuilt, faults, record
   figures: bench_out_gbps=447.58 synth_cells=20562 die_area_um2=1.27e+05
     core_area_um2=1.2608e+05 cell_area_um2=4625.4 wire_length_um=6.043e+05
     power_mw=229.72 period_ns=1 setup_slack_ns=0.041579 hold_slack_ns=0.008213
     timed_endpoints=30290 exceptions=30 excepted_endpoints=242 max_delays_ns=1.3
   make signoff: SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults; the same figures
   record: 16 of 16 figures within their bounds of runs/signoff.csv

Slack by mode and corner (ps), register checks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +41.6
     - +175.8
     - +222.8
     - +32.7
     - +22.0
     - +11.2
   * - shift
     - +5,341.7
     - +5,479.7
     - +5,544.2
     - +32.7
     - +22.0
     - +8.2

Other figures of the sign-off:

.. code-block:: text

   slack: func SS setup +41.6 ps (u_part3/sts_num_valid[0] to u_reg_file.local_value[4]);
     func FF hold +11.2 ps (u_buffer1/in_data[77] to u_buffer1/beat0_data[77]); shift FF
     hold +8.2 ps (scan_in[5] to u_part0/scan_in[5]); output hold +16.7 ps shift FF
     (reg_rdata[24]); removal +86.2 ps shift SS (rst_n into u_reg_reset_sync.stage1)
   clocks: core_clk port skew 43.1 ps SS, 45.0 ps TT, 47.2 ps FF (limit 50 ps), worst at
     u_buffer2/fec_data[127]; 0 of 524 over
   electrical: worst slew _13227_/A 287.8 ps at SS, 0 pins over 320 ps
   ir: VDD 1.561%, VSS 1.468%; power 229.7 mW at TT
   drc, lvs, routing, gatesim, equiv, bench, coverage, mutants, levels, goals: pass

Project checks
--------------

``scripts/signoff_checks.sh`` in the same ``make signoff``, from 07:07 to 07:22
(``runs/signoff-checks-excerpt.txt``): 10 passed, ``flat_timing`` failed on insertion.

.. code-block:: text

   flat timing func SS: FAIL, core_clk insertion 604.6 ps (limit 600); skew 84.4 ps
     (limit 100) passes; top registers 479.6 to 564.0 ps, partitions' registers 506.8 to
     547.8 ps; setup +31.2 ps, hold +32.7 ps
   flat timing func FF: PASS, skew 76.3 ps, insertion 422.4 ps, hold +5.6 ps (partition
     to top, u_part1 dsk_data[118] into u_buffer1/in_data[118])
   flat timing shift SS: PASS, hold +32.7 ps
   flat timing shift FF: PASS, hold +7.4 ps (input to partition, scan_in[5]); top to
     partition +34.9 ps; top to output +16.6 ps; inside a partition +7.5 ps
   gray bus: 32 buses; SS spread 46.0 ps, latest 155.0 ps; FF spread 21.6 ps, latest 77.1 ps
   ir sum: VDD 0.976% + 1.561% = 2.537%; VSS 0.965% + 1.468% = 2.433%
   eco wires: every net keeps its wires
   hold gap: largest 15.0 ps at the top (margin 15 ps), 10.3 ps in the partition (12 ps)
   top reports: 29,711 cells placed, SLVT 8.1%; all levels 137,747 cells, SLVT 1.7%;
     every channel within 12 um

Reading
-------

- Both levels read SIGNOFF PASS with ``record`` met, in a layout built by the new tree
  construction. The overhead-capture mend and the narrowed scan-link exception stay in.
- Flat core clock skew at SS is 84.4 ps (run top-route-12: 110.5 ps), at FF 76.3 ps
  (99.4 ps). Insertion at SS is 604.6 ps (624.3 ps): under run top-route-11's 621.2 ps,
  over the 600 ps target. The item stays in ``signoff/pending`` on insertion alone.
- A probe with the placement estimate on the global-route database read the leaves within
  43.5 ps; a probe on the ECO stage's extraction read them over 114.7 ps before the trim. Two branches make the
  difference: u_buffer2's leaves behind ``clknet_5_16_0_core_clock``, whose net crosses the
  SRAM column, read 40 to 70 ps later, and ``clknet_leaf_233_core_clock`` (a 129 um feed)
  read 25 ps earlier. The trim brings them within 86.3 ps (flow mode); its flavour steps
  are 6 to 21 ps, so a branch further off than that is not brought in.
- Margins that moved: port skew 43.1 ps at SS (run top-route-12: 49.9 ps) and 47.2 ps at
  FF (42.8 ps); func FF hold +11.2 ps at sign-off and +5.6 ps flat (+4.5 and +0.7 ps);
  shift FF hold +8.2 ps at sign-off, +7.4 ps flat from the ports into the partitions
  (+15.7 ps); the top's hold gap, 15.0 ps, equals its repair margin.
- After the tree, the pins of ``u_part0`` to ``u_part2`` stand 5 to 11 ps before their
  target and ``u_part3``'s 10 ps after it. Flat at SS, the partitions' registers are
  14.9 ps later than the top's on average (run top-route-12: 18.7 ps).
- The SRAMs take the clock 48.7 ps before the top's registers on average, flat at SS
  (460.7 and 509.4 ps): the leaf balance pads the register leaves, and the SRAM feeds stay
  where they join the tree.
