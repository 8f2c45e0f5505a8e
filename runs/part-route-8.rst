Partition of the release run of commit 143a2c5
==============================================

``make part-signoff`` on a clean checkout of commit 9848b9c with an empty build folder,
8 threads, started 2026-12-23 18:13. Its stages ran from 18:13 to 19:05, and its sign-off
gave SIGNOFF PASS at 19:19. The checkout then moved to commit 143a2c5, which changes only
the top's flow files. ``signoff run signoff/dsk_part.toml -j 6 --out build/signoff/dsk_part``
ran again at commit 143a2c5 from 19:21 to 19:40 on the same layout, as ``make signoff``
runs it. The top's part is run top-route-8.

Change against run part-route-7
-------------------------------

None in any file that the partition's stages or its sign-off read.

Result
------

.. code-block:: text

   SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_out_gbps=111.87 synth_cells=26398 die_area_um2=9689.3 core_area_um2=9226.2
   cell_area_um2=3340.1 wire_length_um=1.3417e+05 power_mw=35.098 period_ns=1
   setup_slack_ns=0.059272 hold_slack_ns=0.007887 timed_endpoints=10904 exceptions=16
   setup/func/SS: +59.3 ps, cfg_clear to u_core/clear
   hold/func/FF and hold/shift/FF: +7.9 ps, u_lane_rx1/buffer_write_data[5] to
     u_lane_buffer1/u_ram/wdata_in[5]
   record: 16 of 16 figures within their bounds of runs/signoff.csv (run part-route-7)
   detailed routing: 1,898 s

Reading
-------

- ``3_place.odb`` equals run part-route-7's byte for byte; ``4_cts.odb`` differs again, from
  the same inputs at the same 8 threads.
- Setup +59.3 ps and hold +7.9 ps are run part-route-6's figures; run part-route-7 gave
  +70.2 ps and +5.0 ps. The partition's clock-tree stage gives one of at least two results
  from the same inputs. Its cause was not traced.
- The top of this release run reads this layout's views (written at 19:09 by the top's
  first stage).
