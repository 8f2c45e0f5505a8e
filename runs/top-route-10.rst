Top of the release run: ECO setup swaps, make signoff at commit 1afa0bb
=======================================================================

The release run's top, 8 threads, on run part-route-9's layout and views. Release 1.0
reports this run.

- ``make signoff`` at commit a31c629 built the top to detailed routing on a clean checkout
  with an empty build folder (run top-route-9, 00:04 to 01:34).
- The checkout moved to commit b096319, which adds the ECO stage's setup swaps.
  ``make top-final`` found every stage before the ECO unchanged and ran the ECO, fill, final
  report and GDS from 01:55 to 02:00.
- ``signoff run signoff/dsk_top.toml --record -j 12 --out build/signoff/dsk_top_record`` ran
  on this layout from 02:02 to 02:29 (SIGNOFF PASS) and wrote ``runs/signoff.csv``, which
  commit 1afa0bb holds.
- The checkout moved to commit 1afa0bb, which changes no stage input (run records,
  ``runs/signoff.csv``, ``signoff/pending``). ``make signoff`` ran from 02:51 to 03:49 in the
  same checkout and build folder: every stage was found unchanged, and it ran the
  partition's sign-off (02:51 to 03:00), the top's sign-off (03:00 to 03:28) and the
  project's checks (03:28 to 03:49).

Change against run top-route-9
------------------------------

``flow/dsk_top/eco.tcl``: after the slew swaps, each endpoint under 15 ps of setup at SS takes
faster flavours of its worst path's cells, the slowest stage first, where the cell's hold
keeps 10 ps at FF. The stage drops the flow-only 60 ps setup uncertainty of the 32 status
registers, since it reads extracted parasitics. Run record top-route-9 gives the cause.

Flow
----

Stages up to detailed routing are run top-route-9's. The ECO stage of this run:

.. code-block:: text

   slew: 9 drivers swapped to a faster flavour (FLW-0982)
   setup: 4 endpoints under 15.0 ps at SS (FLW-0992); 5 cells swapped (FLW-0994)
     u_reg_file.local_value[5] D: -12.5 ps to 23.0 ps by 2 swaps
     u_align.column[5] D: 3.5 ps to 16.9 ps by 1 swap
     u_reg_file.local_value[4] D: 8.0 ps to 22.5 ps by 2 swaps
   hold: 7 registers swapped to a slower flavour (FLW-0967); 297 endpoints within the
     10 ps margin take no swap (FLW-0965), 292 of them paths from a port

Sign-off
--------

.. code-block:: text

   make signoff, partition: SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults
   make signoff, top: SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   figures: bench_out_gbps=447.58 synth_cells=20473 die_area_um2=1.27e+05
     core_area_um2=1.2608e+05 cell_area_um2=4587.1 wire_length_um=5.9826e+05
     power_mw=228.37 period_ns=1 setup_slack_ns=0.016894 hold_slack_ns=0.000845
   record: 16 of 16 figures within their bounds of runs/signoff.csv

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
     - +16.9
     - +162.1
     - +208.9
     - +38.1
     - +21.6
     - +11.7
   * - shift
     - +4,458.0
     - +4,817.7
     - +5,006.9
     - +23.6
     - +9.9
     - +0.8

Other figures of the sign-off:

.. code-block:: text

   clocks: core_clk port skew 29.4 ps SS, 26.5 ps TT, 25.1 ps FF; 0 of 524 over 50 ps
   electrical: worst slew _10348_/A 290.7 ps at SS, 0 pins over 320 ps
   ir: VDD 1.509%, VSS 1.426%; power 228.4 mW at TT
   drc, lvs, routing, gatesim, equiv, bench, coverage, mutants, levels, goals: pass

Project checks
--------------

``scripts/signoff_checks.sh`` in the same ``make signoff``, from 03:28 to 03:49
(``runs/signoff-checks-excerpt.txt``): 10 passed, ``flat_timing`` failed.

.. code-block:: text

   flat timing func SS: FAIL, core_clk skew 108.9 ps (limit 100), insertion 620.8 ps
     (limit 600); top registers 466.7 to 575.6 ps; setup +11.1 ps, hold +34.0 ps
   flat timing func FF: PASS, skew 99.7 ps, insertion 436.9 ps, hold +7.5 ps
   flat timing shift SS: PASS, hold +12.7 ps (rst_n into u_part0's reset synchroniser)
   flat timing shift FF: FAIL, hold -14.8 ps on 58 endpoints, scan_in[4] and lane_data0
     to lane_data3 into u_part0 (run top-route-8: +2.6 ps)
   gray bus: 32 buses; SS spread 45.8 ps, latest 154.9 ps; FF spread 21.5 ps, latest 77.0 ps
   ir sum: VDD 0.976% + 1.509% = 2.485%; VSS 0.965% + 1.426% = 2.390%
   eco wires: every net keeps its wires
   hold gap: largest 10.8 ps at the top (margin 15 ps), 10.1 ps in the partition (12 ps)
   top reports: 29,322 cells placed, SLVT 7.8%; all levels 137,366 cells, SLVT 1.7%;
     every channel within 12 um

Reading
-------

- Both levels read SIGNOFF PASS in one ``make signoff``, with ``record`` met.
- Setup at SS: +16.9 ps at the top. The ECO's setup swaps moved the one miss of run
  top-route-9 from -12.5 ps to a flat figure of +11.1 ps (``make flat-timing``).
- Hold at FF in shift: +0.8 ps at the top's sign-off, on ``scan_in[4]`` into ``u_part0``
  against the partition's 30 ps hold budget. Flat timing reads the same paths 15.6 ps worse,
  at -14.8 ps on 58 endpoints. Each path has one BUFx2 between the port and the pin. The
  flow's hold repair left them at global routing (RSZ-0064), and the ECO's flavour swaps
  cannot add 15 ps there. Run top-route-8 had +10.8 ps at sign-off and +2.6 ps flat.
- Flat core clock at SS: skew 108.9 ps and insertion 620.8 ps, against run top-route-8's
  106.7 ps and 615.4 ps. The tree differs from that run's: the partition's views differ
  (run part-route-9), and 36 leaves stay fed over 60 um (FLW-0989; run top-route-8: 23).
  The clock-tree stage put 2 delay buffers at the core tree's root to bring the partition
  pins to the top registers' mean less the partition's insertion; that mean, 594.4 ps in
  the flow's estimate, sets the insertion.
- Flat core clock skew at FF: 99.7 ps against 100 ps.
- Port skew at SS: 29.4 ps (run top-route-8: 31.7 ps).
