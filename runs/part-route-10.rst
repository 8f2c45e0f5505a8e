Partition of the closing run of commit ac255f6
==============================================

A clean checkout of commit ac255f6 with an empty build folder, 8 threads, on 2026-12-24.
``make part-views`` built the partition's stages and its views from 05:09 to 05:37. The
top's part is run top-route-11.

- ``signoff run signoff/dsk_part.toml --record -j 6 --out build/signoff/dsk_part`` ran from
  05:39 to 05:52, beside the top's flow: SIGNOFF PASS, 28 passed. It wrote the partition's
  rows of ``runs/signoff.csv``, which commit b96bffd holds.
- ``make signoff`` at commit b96bffd, in the same checkout and build folder, found every
  stage unchanged. Its sign-off of this layout ran from 07:23 to 07:39: SIGNOFF PASS, with
  ``record`` met.

Change against run part-route-9
-------------------------------

- ``flow/dsk_part/views.tcl`` reads the SDC without its port delays and rewrites each
  view's setup and hold arcs with ``scripts/view_checks.tcl`` (run record
  ``runs/part-views-2.rst``). The partition's stages before the views are unchanged in
  their inputs; they ran again because the build folder was empty.

Views
-----

.. code-block:: text

   FF: 2218 setup and hold values measured again with the derates; changes from +5.6 to +28.3 ps
   TT: 2218 values; changes from +7.2 to +35.0 ps
   SS: 2218 values; changes from +10.2 to +46.9 ps
   each: 5 values kept as written, under a set_max_delay (rst_n setup against core_clk
     and lane_clk0 to lane_clk3)

Result
------

.. code-block:: text

   SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_out_gbps=111.87 synth_cells=26398 die_area_um2=9689.3 core_area_um2=9226.2
   cell_area_um2=3340.1 wire_length_um=1.3423e+05 power_mw=35.098 period_ns=1
   setup_slack_ns=0.071641 hold_slack_ns=0.006104 timed_endpoints=10904 exceptions=16
   recovery/func/SS: +71.6 ps; setup/func/SS: +92.6 ps; hold/func/FF: +7.5 ps;
   hold/shift/FF: +6.1 ps
   record: 16 of 16 figures within their bounds of runs/signoff.csv

Reading
-------

- The worst setup-type figure, +71.6 ps, is recovery of ``rst_n`` at SS. Run part-route-9
  read +69.9 ps, run part-route-7 +70.2 ps and run part-route-8 +59.3 ps from the same
  stage inputs at the same 8 threads. The partition's clock-tree stage gives more than one
  result; its cause was not traced.
- Hold at FF in shift, +6.1 ps, is the thinnest margin of the partition (run part-route-9:
  +5.9 ps).
