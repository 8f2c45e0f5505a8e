Partition of the closing run of commit 1eacd2f
==============================================

A clean checkout of commit 979e67b with an empty build folder, 8 threads, on 2026-12-24.
``make part-views`` built the partition's stages and its views from 21:53 to 22:21. The
checkout then moved to commit 1eacd2f, which changes no input of the partition's stages.
The top's part is run top-route-12.

- ``signoff run signoff/dsk_part.toml --record`` ran from 22:22 to 22:29, beside the top's
  flow: SIGNOFF PASS, 28 passed. It wrote the partition's rows of ``runs/signoff.csv``;
  they came out equal to those of run part-route-10.
- ``make signoff`` at commit baed97e, in the same checkout and build folder, found
  every stage unchanged. Its sign-off of this layout ran from 00:40 to
  00:49: SIGNOFF PASS, with ``record`` met.

Change against run part-route-10
--------------------------------

None in the stage inputs. The build folder was empty, so every stage ran again.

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

   SIGNOFF PASS dsk_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record (the --record run)
   figures: bench_out_gbps=111.87 synth_cells=26398 die_area_um2=9689.3 core_area_um2=9226.2
   cell_area_um2=3340.1 wire_length_um=1.3423e+05 power_mw=35.098 period_ns=1
   setup_slack_ns=0.071641 hold_slack_ns=0.006104 timed_endpoints=10904 exceptions=16

Reading
-------

- Every figure equals run part-route-10's: setup-type worst +71.6 ps (recovery of
  ``rst_n`` at SS), hold +6.1 ps (shift FF). The view checks changed by the same amounts.
- Runs part-route-8, -7 and -9 read +59.3, +70.2 and +69.9 ps from the same stage inputs
  at the same 8 threads. The clock-tree stage gives more than one result; its cause was
  not traced.
