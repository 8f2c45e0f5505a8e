Top of the closing run: views with the partition's derates, make signoff at commit b96bffd
=========================================================================================

The top on run part-route-10's layout and views, 8 threads, in a clean checkout of commit
ac255f6 with an empty build folder, on 2026-12-24.

- ``make top-final`` from 05:39 to 06:53, beside the partition's ``--record`` sign-off and,
  from 06:16 to 06:31, beside a CI run.
- ``signoff run signoff/dsk_top.toml --record -j 12 --out build/signoff/dsk_top_record``
  from 06:58 to 07:17: SIGNOFF PASS, 29 passed. It wrote the top's rows of
  ``runs/signoff.csv``, which commit b96bffd holds.
- ``make flat-timing`` on that sign-off's netlist and SPEF (probe, into
  ``build/reports_probe``): shift FF passed, func SS missed core clock insertion only.
- The checkout moved to commit b96bffd, which changes no stage input (``runs/signoff.csv``,
  ``signoff/pending``, run records, integration notes). ``make signoff`` ran from 07:23 to
  08:17 in the same checkout and build folder: every stage unchanged; the partition's
  sign-off (07:23 to 07:39), the top's sign-off (07:39 to 08:00) and the project's checks
  (08:00 to 08:17).
- ``make handoff`` and ``make pictures`` followed at the same commit.

Change against run top-route-10
-------------------------------

The partition's views carry its derates on their setup and hold arcs
(``scripts/view_checks.tcl``, run record ``runs/part-views-2.rst``). The top's flow and
sign-off therefore see the partition's check arcs 5.6 to 28.3 ps larger at FF and 10.2 to
46.9 ps larger at SS. No file of the top's flow changed. Every top stage ran again, since
the views key the top's stages.

Flow
----

.. code-block:: text

   clock-tree stage: 806 delay cells ahead of u_part*/lane_data* at the fast corner
     (run top-route-10: 575); 2,328 hold buffers (2,492); RSZ-0064 left hold misses
     within the margin
   after the clock tree: worst slack max 15.34 ps, min 7.93 ps (flow estimate)
   global routing: 688 hold buffers (363); worst slack max 19.15 ps, min 4.68 ps
   detailed routing: 13,276 violations after the first pass, 0 at the end, 2,316 s
   ECO: 8 drivers swapped for slew (FLW-0982); 2 endpoints under 15 ps at SS (FLW-0992)
     u_reg_file.local_value[20] D: 6.9 ps to 25.1 ps by 1 swap
     u_frame3.judge D: 7.7 ps to 30.0 ps by 1 swap
   ECO hold: 28 registers swapped to a slower flavour (FLW-0967); 75 endpoints within
     the 10 ps margin take no swap (FLW-0965), 50 of them behind an input or hold buffer
   FLW-0989: 23 core tree leaves fed over 60 um with no nearer feed of their depth
     (run top-route-10: 36)

Sign-off
--------

.. code-block:: text

   make signoff, partition: SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults
   make signoff, top: SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   figures: bench_out_gbps=447.58 synth_cells=20473 die_area_um2=1.27e+05
     core_area_um2=1.2608e+05 cell_area_um2=4593.3 wire_length_um=6.0064e+05
     power_mw=228.41 period_ns=1 setup_slack_ns=0.021564 hold_slack_ns=0.001514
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
     - +21.6
     - +173.1
     - +220.1
     - +34.7
     - +20.5
     - +5.0
   * - shift
     - +5,355.7
     - +5,491.2
     - +5,552.9
     - +34.7
     - +20.5
     - +10.7

Other figures of the sign-off:

.. code-block:: text

   slack: output hold in shift at FF +1.5 ps (u_reg_port.reg_rdata[14] to reg_rdata[14]);
     func FF hold +5.0 ps (u_part0/dsk_data[97] to u_buffer0/in_data[97])
   clocks: core_clk port skew 24.2 ps SS, 21.8 ps TT, 20.3 ps FF; 0 of 524 over 50 ps
   electrical: worst slew _13287_/A 288 ps at SS, 0 pins over 320 ps
   ir: VDD 1.509%, VSS 1.386%; power 228.4 mW at TT
   drc, lvs, routing, gatesim, equiv, bench, coverage, mutants, levels, goals: pass

Project checks
--------------

``scripts/signoff_checks.sh`` in the same ``make signoff``, from 08:00 to 08:17
(``runs/signoff-checks-excerpt.txt``): 10 passed, ``flat_timing`` failed.

.. code-block:: text

   flat timing func SS: FAIL, core_clk insertion 621.2 ps (limit 600); skew 78.6 ps
     (limit 100) passes; setup +12.3 ps, hold +34.1 ps
   flat timing func FF: PASS, skew 62.8 ps, insertion 420.1 ps, hold +0.0 ps (partition
     to top, u_part0 dsk_data[25] into u_buffer0/in_data[25])
   flat timing shift SS: PASS, hold +34.1 ps
   flat timing shift FF: PASS, hold +1.2 ps (reg_rdata[14] output); top to partition
     +10.5 ps (run top-route-10: -14.8 ps)
   gray bus: 32 buses; SS spread 46.0 ps, latest 155.0 ps; FF spread 21.6 ps, latest 77.1 ps
   ir sum: VDD 0.976% + 1.509% = 2.485%; VSS 0.965% + 1.386% = 2.351%
   eco wires: every net keeps its wires
   hold gap: largest 14.3 ps at the top (margin 15 ps), 10.3 ps in the partition (12 ps)
   top reports: 29,607 cells placed, SLVT 7.7%; all levels 137,643 cells, SLVT 1.7%;
     every channel within 12 um

Reading
-------

- Both levels read SIGNOFF PASS in one ``make signoff``, with ``record`` met.
- Flat hold in shift at FF passes. The top's flow saw the partition's hold on
  ``scan_in`` and ``lane_data`` with its derates and put 806 delay cells ahead of the
  partition's ``lane_data`` pins. The paths that flat timing failed by 14.8 ps in run
  top-route-10 read +10.5 ps (top to partition).
- Flat core clock at SS: skew 78.6 ps passes; insertion 621.2 ps misses by 21.2 ps. The
  item stays in ``signoff/pending`` after three attempts on the top's tree.
- Thin margins: flat hold at FF in func is +0.0 ps, from ``u_part0``'s ``dsk_data`` into
  ``u_buffer0/in_data``, where the top's sign-off reads +5.0 ps; the view's
  clock-to-output arcs stand about 5 ps longer than flat timing. Output hold of
  ``reg_rdata[14]`` in shift at FF is +1.5 ps at sign-off and +1.2 ps flat.
- Setup at SS: +21.6 ps at the top's sign-off, +12.3 ps flat.
