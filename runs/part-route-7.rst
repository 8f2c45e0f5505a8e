Partition of the release run of commit ed0ff4d
==============================================

``make signoff`` on a clean checkout of commit ed0ff4d with an empty build folder, 8 threads,
started 2026-12-23 12:32. This record covers its partition part. The top's part is run
top-route-7. The checkout moved to commit 446c9c3 (pending and this record only) after the
top's sign-off.

Change against run part-route-6
-------------------------------

``flow/dsk_part/views.tcl`` reads the SPEF after the constraints (run record part-views-1).
No file that the partition's layout stages read changed.

Result
------

.. code-block:: text

   SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_out_gbps=111.87 synth_cells=26398 die_area_um2=9689.3 core_area_um2=9226.2
   cell_area_um2=3340.2 wire_length_um=1.3417e+05 power_mw=35.098 period_ns=1
   setup_slack_ns=0.070223 hold_slack_ns=0.005048 timed_endpoints=10904 exceptions=16

The partition's stages, from synthesis to its views, ran from 12:32 to 13:34.

Reading
-------

- Setup +70.2 ps (run part-route-6: +59.3 ps); hold +5.0 ps at FF in shift (+7.9 ps).
- Synthesis and placement gave the same files as run part-route-6 (``1_2_yosys.v`` and
  ``3_place.odb`` equal byte for byte). ``4_cts.odb`` differs, from the same inputs at the
  same 8 threads. The partition's clock-tree stage does not repeat exactly; its cause was
  not traced.
- Cell area 3,340.2 um2, utilization 48.9%, IR drop 0.976%, power 35.1 mW.
