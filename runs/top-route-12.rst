Top of the closing run: overhead freeze after a reset, narrowed scan-link exception
===================================================================================

The top on run part-route-11's layout and views, 8 threads, in a clean checkout with an
empty build folder, on 2026-12-24 and 2026-12-25.

- ``make top-final`` at commit 1eacd2f from 22:22 to 23:00. It was stopped in detailed
  routing, since its global-route stage ended with hold at -12.52 ps in the flow's estimate
  (see Flow).
- ``make top-final`` at commit 73b57e1 from 23:01 to 00:10. The stages before global
  routing were found unchanged; global routing, detailed routing, the ECO and the fill ran.
- ``signoff run signoff/dsk_top.toml --record -j 12 --out build/signoff/dsk_top_record``
  from 00:10 to 00:34: SIGNOFF PASS, 29 passed. It wrote the top's rows of
  ``runs/signoff.csv``, which commit baed97e holds.
- ``make flat-timing`` on that sign-off's netlist and SPEF and a copy of the partition's
  record run (probe, into ``build/reports_probe``), 00:35 to 00:48: func SS missed core
  clock skew and insertion; func FF, shift SS and shift FF passed.
- The checkout moved to commit baed97e, which changes no stage input. ``make signoff`` ran
  from 00:40 to 01:40 in the same checkout and build folder: every stage unchanged; the
  partition's sign-off (00:40 to 00:49), the top's sign-off (00:49 to 01:20) and the
  project's checks (01:20 to 01:40).
- ``make handoff`` (17 and 18 files, manifests SIGNOFF PASS) and ``make pictures``
  followed at the same commit, from 01:20.

Change against run top-route-11
-------------------------------

- RTL (commit c26233a): ``dsk_oh_capture``'s ``complete`` flag resets to 0. Synthesis gives
  20,562 cells (run top-route-11: 20,473).
- Constraints (commit c26233a): the top's scan-link bound and hold false path from
  ``lane_clk12`` to ``lane_clk15`` end on the four SI pins that ``u_part3``'s
  ``scan_out[0]`` to ``[3]`` reach, not on the whole ``core_clk``. The flow finds no link
  before the scan stitch and four from the clock-tree stage on. Sign-off's exception check
  matches all 30 exceptions.
- Global-route stage (commit 73b57e1): ``top::mend_hold`` at the fast corner on every pin
  after the stock repairs.
- Every top stage ran again: the RTL keys synthesis.

Flow
----

.. code-block:: text

   clock-tree stage: 980 delay cells ahead of u_part*/lane_data* at the fast corner
     (run top-route-11: 806); 2,166 hold buffers (2,328); 70 delay cells at other pins;
     RSZ-0064 left hold misses within the margin
   after the clock tree: worst slack max 35.21 ps, min 6.99 ps (flow estimate)
   global routing, commit 1eacd2f: 674 hold buffers; RSZ-0064: 8 D pins of
     u_buffer2/in_data at -12.8 ps, each fed from u_part2's dsk_data through one hold
     buffer; worst slack max 15.40 ps, min -12.52 ps. Run stopped.
   global routing, commit 73b57e1: 674 hold buffers, then 15 delay cells from
     top::mend_hold at the fast corner; worst slack max 15.40 ps, min 7.52 ps
   detailed routing: 13,413 violations after the first pass, 0 at the end, 2,347 s
   ECO: 4 drivers swapped for slew (FLW-0982); 0 endpoints under 15 ps at SS (FLW-0992)
   ECO hold: 4 registers swapped to a slower flavour (FLW-0967); 6 endpoints within the
     10 ps margin take no swap (FLW-0965)
   FLW-0989: 31 core tree leaves fed over 60 um with no nearer feed of their depth
     (run top-route-11: 23)

Sign-off
--------

.. code-block:: text

   signoff run --record: SIGNOFF PASS dsk_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   figures: bench_out_gbps=447.58 synth_cells=20562 die_area_um2=1.27e+05
     core_area_um2=1.2608e+05 cell_area_um2=4632.3 wire_length_um=6.0713e+05
     power_mw=228.48 period_ns=1 setup_slack_ns=0.03681 hold_slack_ns=0.004453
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
     - +36.8
     - +172.6
     - +218.9
     - +33.6
     - +19.1
     - +4.5
   * - shift
     - +5,340.0
     - +5,473.9
     - +5,537.2
     - +33.6
     - +19.1
     - +7.6

Other figures of the sign-off:

.. code-block:: text

   slack: func SS setup +36.8 ps (u_part3/sts_offset[0] to u_reg_file.local_value[0]);
     func FF hold +4.5 ps (u_part2/dsk_sof to u_buffer2/in_sof); output hold +14.6 ps
     shift FF (reg_rdata[24]); removal +65.6 ps shift SS (rst_n into
     u_reg_reset_sync.stage2)
   clocks: core_clk port skew 49.9 ps SS, 45.7 ps TT, 42.8 ps FF (limit 50 ps); 0 of 524
     over
   electrical: worst slew _14853_/B1 289 ps at SS, 0 pins over 320 ps
   ir: VDD 1.509%, VSS 1.602%; power 228.5 mW at TT
   drc, lvs, routing, gatesim, equiv, bench, coverage, mutants, levels, goals: pass

Project checks
--------------

``scripts/signoff_checks.sh`` in the same ``make signoff``, from 01:20 to 01:40
(``runs/signoff-checks-excerpt.txt``): 10 passed, ``flat_timing`` failed.

.. code-block:: text

   flat timing func SS: FAIL, core_clk skew 110.5 ps (limit 100), insertion 624.3 ps
     (limit 600); setup +25.9 ps, hold +33.6 ps
   flat timing func FF: PASS, skew 99.4 ps, insertion 439.0 ps, hold +0.7 ps (partition
     to top, u_part2 dsk_sof into u_buffer2/in_sof)
   flat timing shift SS: PASS, hold +33.6 ps
   flat timing shift FF: PASS, hold +7.5 ps (inside a partition); top to partition
     +42.9 ps; input to partition +15.7 ps; top to output +14.7 ps
   flat, partition to top, lane_clk* -> core_clk: 4 endpoints (u_part3's scan links),
     setup +528.5 ps at SS, +651.4 ps at FF
   gray bus: 32 buses; SS spread 46.0 ps, latest 155.0 ps; FF spread 21.6 ps, latest 77.1 ps
   ir sum: VDD 0.976% + 1.509% = 2.485%; VSS 0.965% + 1.602% = 2.567%
   eco wires: every net keeps its wires
   hold gap: largest 15.0 ps at the top (margin 15 ps), 10.3 ps in the partition (12 ps)
   top reports: 29,886 cells placed, SLVT 7.9%; all levels 137,922 cells, SLVT 1.7%;
     every channel within 12 um

Reading
-------

- Both levels read SIGNOFF PASS with ``record`` met. The overhead freeze after a reset
  and the narrowed scan-link exception are in the layout.
- Flat timing of ``u_part3`` now matches the other partitions: its four scan links are
  timed against their 800 ps bound (setup +528.5 ps at SS), and its own lane-to-core
  paths carry only the partition's crossing exceptions.
- Flat core clock at SS misses skew (110.5 ps, limit 100 ps) and insertion (624.3 ps,
  limit 600 ps). The spread is over the top's own registers, 468.9 to 579.4 ps from the
  top pin. Run top-route-11 read 78.6 ps of skew from a different layout of the same tree
  script. The item stays in ``signoff/pending``.
- Thin margins: core_clk port skew 49.9 ps at SS against 50 ps; func FF hold +4.5 ps at
  sign-off and +0.7 ps flat (``u_part2`` ``dsk_sof`` into ``u_buffer2/in_sof``); flat
  core clock skew at FF 99.4 ps against 100 ps; the top's hold gap, 15.0 ps, equals its
  repair margin.
- A probe on the final database with sign-off's SS SPEF, ``test_mode`` free (flow mode),
  reads 912 to 1,660 ps of slew at ``u_part1`` to ``u_part3``'s ``test_mode`` pins: one
  BUFx10 drives 93.6 fF of wire over 479 um. Sign-off holds ``test_mode`` constant in both
  modes and does not judge this net; the limit is 320 ps. It was not measured on earlier
  runs.
