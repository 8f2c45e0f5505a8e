Top of the release run of commit 143a2c5: far-fed leaves, removal mend, second slew repair
==========================================================================================

The release run's top, 8 threads, on run part-route-8's layout and views.

- ``make top-final`` at commit 143a2c5 from 19:09 to 21:19 on 2026-12-23. Its first stage
  wrote the partition's views (19:09).
- The checkout then moved to commit 2d1704d. That commit changes no stage input: it removes
  the slew, removal and port skew rows from ``signoff/pending`` and changes CI, README and
  run records. ``make top-signoff`` found every stage unchanged and ran the sign-off from
  21:27 to 22:22; ``scripts/signoff_checks.sh`` followed from 22:22. These are the last two
  steps of ``make signoff``; its first, the partition's sign-off, ran at commit 143a2c5
  (run part-route-8).
- The pending rows were removed before the sign-off, on a flow-side STA probe of the routed
  layout (``6_final.spef`` at SS): 0 slew misses, removal +34.2 ps, port skew 34.8 ps with 0
  of 524 registers over 50 ps. The same probe on run top-route-7 read 2 slew misses and
  24 port registers over, as sign-off did.
- In a second clone at commit 2d1704d, on the same build folder,
  ``signoff run signoff/dsk_top.toml -j 7 --record --out build/signoff/dsk_top_record`` ran
  from 21:27 to 22:31 beside ``make top-signoff``, and wrote ``runs/signoff.csv``.

Changes against run top-route-7
-------------------------------

- ``flow/dsk_top/post_cts.tcl``: a leaf buffer fed over more than 60 um takes the nearest
  feed net of its depth, where that feed's driver stands at least 20 um nearer.
- ``flow/dsk_top/hold_mend.tcl`` (procedures moved out of ``post_cts.tcl``): the hold mend
  takes a corner and a register's RESETN pin; the clock-tree stage mends
  ``*reset_sync*/RESETN`` at the slow corner.
- ``flow/dsk_top/post_global_route.tcl``: after the stock repairs of global routing, a
  second ``repair_design`` at the 45% slew margin and the same RESETN mend, then
  legalisation and incremental global routing.

Run record top-grt-5 gives the cause of each miss of run top-route-7 and the test of these
changes on its databases.

Flow
----

.. code-block:: text

   stages: synthesis 19:13, placement 19:21, clock tree 19:33, global routing 20:03,
     detailed routing 21:09, ECO and fill 21:11, GDS 21:19
   clock-tree stage: 70 registers moved to another leaf; 2 copies for 5 registers
   clock-tree stage: 5 leaf buffers take a nearer feed (FLW-0988), e.g. clkbuf_leaf_187
     100.9 um to 23.6 um, clkbuf_leaf_85 98.4 um to 46.3 um; 23 leaves fed over 60 um have
     no feed 20 um nearer (FLW-0989)
   clock-tree stage: 4 delay cells at *reset_sync*/RESETN, slow corner; 2,265 hold buffers;
     worst setup +16.4 ps, worst hold +6.1 ps (flow estimate)
   global routing: 0 overflow, 659,324 um
   global routing stock repairs: 845 slew misses, 1,411 buffers in 770 nets;
     574 hold endpoints, 673 buffers, worst +6.2 ps left (RSZ-0064, under the 15 ps margin)
   global-route hook: 16 slew misses, 19 buffers in 16 nets; 0 RESETN delay cells needed;
     0 pins over the slew limit; worst setup +19.4 ps, worst hold +4.2 ps (flow estimate)
   detailed routing: 0 violations; 62 min, 18.9 GB
   ECO stage: 11 drivers swapped faster for slew; 4 registers slower for hold

Sign-off
--------

.. code-block:: text

   make top-signoff:
   SIGNOFF FAIL dsk_top (not signed off): 29 passed; failed: record; not applicable: frozen,
     antenna, rebuilt, faults
   fail record: hold_slack_ns 0.010757, recorded as -0.036977 (run top-route-7's figure)
   figures: bench_out_gbps=447.58 synth_cells=20473 die_area_um2=1.27e+05 cell_area_um2=4558
     wire_length_um=5.9672e+05 power_mw=228.37 setup_slack_ns=0.024973 hold_slack_ns=0.010757

   signoff run --record on the same layout:
   SIGNOFF PASS dsk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack by mode and corner (ps):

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
     - +25.0
     - +130.4
     - +179.5
     - +38.4
     - +21.5
     - +10.8
   * - shift
     - +5,316.1
     - +5,446.5
     - +5,509.7
     - +26.0 (removal +33.6)
     - +19.9 (removal +59.5)
     - +10.8 (removal +67.3)

Other figures of the sign-off:

.. code-block:: text

   clocks: core_clk port skew 31.7 ps SS, 27.2 ps TT, 24.6 ps FF; 0 of 524 over 50 ps
     (run top-route-7: 60.1 ps, 24 over)
   electrical: worst slew _16818_/B 287.1 ps at SS, 0 pins over 320 ps
     (run top-route-7: 405.1 ps)
   ir: VDD 1.509%, VSS 1.474%; power 228.4 mW at TT
   drc, lvs, routing, gatesim, equiv, bench, coverage, mutants: pass

Project checks
--------------

``scripts/signoff_checks.sh`` from 22:22 to 22:59 (``runs/signoff-checks-excerpt.txt``):
10 passed, ``flat_timing`` failed.

.. code-block:: text

   flat timing func SS: FAIL, core_clk skew 106.7 ps (limit 100), insertion 615.4 ps
     (limit 600); top registers 463.3 to 569.9 ps, partitions' registers 496.9 to 530.5 ps;
     setup +17.9 ps, hold +34.0 ps (run top-route-7: 113.7 ps and 641.3 ps)
   flat timing func FF: PASS, skew 97.1 ps, insertion 434.8 ps, hold +7.9 ps
   flat timing shift SS: PASS, hold +15.2 ps (run top-route-7: removal -35.5 ps)
   flat timing shift FF: PASS, hold +2.6 ps (lane_data4[52] into u_part1)
   gray bus: 32 buses; SS spread 46.1 ps, latest 155.2 ps; FF spread 21.7 ps
   ir sum: VDD 0.975% + 1.509% = 2.485%; VSS 0.964% + 1.474% = 2.438%
   eco wires: 33,152 nets, every net keeps its wires
   hold gap: largest 10.3 ps at both levels (margins 15 ps and 12 ps)
   top reports: 29,212 cells placed, SLVT 7.8%; all levels 137,248 cells, SLVT 1.7%;
     every channel within 12 um

Reading
-------

- Every check of the top passes on its merits. The one failure of ``make top-signoff`` is
  ``record``: ``runs/signoff.csv`` held run top-route-7's hold figure (-37.0 ps, the
  removal miss), and this run's +10.8 ps lies 47.7 ps from it against a 20 ps bound. The
  ``--record`` run renewed the file on the same layout and read SIGNOFF PASS.
- Removal in shift at SS: +33.6 ps (run top-route-7: -37.0 ps). The clock-tree stage's
  slow-corner mend put 4 delay cells in front of the two RESETN pins; the global-route
  hook found nothing left.
- Slew: the worst pin reads 287.1 ps at SS against 320 ps. The hook's second repair buffered
  16 nets that the stage's timing and hold repairs had left over the estimate's margin.
- Port skew: 31.7 ps at SS, 0 of 524 port registers over. The tree of this run differs from
  run top-route-7's (the partition views differ), so the far-fed leaves of that run are not
  the ones moved here.
- Setup at SS: +25.0 ps, ``u_part3/sts_offset[0]`` into ``u_reg_file.local_value[0]``.
- Cell area 4,558.0 um2 (run top-route-7: 4,607.6 um2).
- Flat core clock at SS still misses: skew 106.7 ps, insertion 615.4 ps. The top's own
  registers set both ends. This is the third attempt on the top's tree (runs top-route-6,
  -7 and -8); the miss stays in ``signoff/pending`` with this figure.
- Flat hold in shift at FF is thin: +2.6 ps on ``lane_data4[52]`` into ``u_part1``.
- ``make handoff`` reads ``build/signoff/dsk_top/report.json``, which is this run's FAIL on
  ``record``; it was not run.
