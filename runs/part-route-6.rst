Partition of the release run of commit 5404240
==============================================

``make signoff`` on a clean checkout of commit 5404240 with an empty build folder, 8 threads,
started 2026-12-23 04:17. This record covers its partition part. The top's part is run
top-route-6.

Change against run part-route-5
-------------------------------

``flow/dsk_part/dsk_part.sdc``: in shift, ``lane_data`` takes the scan inputs' hold budget
(``set_input_delay -min -30`` against ``scan_clk``'s mean arrival), for the flat hold miss
of -10.2 ps from ``lane_data`` into the first lane flops (``make flat-timing`` on runs
part-route-5 and top-route-5).

Result
------

.. code-block:: text

   SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_out_gbps=111.87 synth_cells=26398 die_area_um2=9689.3 core_area_um2=9226.2
   cell_area_um2=3340.1 wire_length_um=1.3417e+05 power_mw=35.098 period_ns=1
   setup_slack_ns=0.059272 hold_slack_ns=0.007887 timed_endpoints=10904 exceptions=16

Reading
-------

- Every figure equals run part-route-5's. The flow's hold repair found the 30 ps budget
  already met: the ``lane_data`` inputs carry hold buffers for the lane clock's 50 ps hold
  budget in func, which leave more than 30 ps in shift.
- The partition's timing view does not change, so the budget does not move the flat path
  on its side.
- Flat timing of run top-route-6 at FF in shift has no miss from ``lane_data`` into the
  partitions: the top's own delay cells at the partition pins moved that path
  (``make flat-timing`` in run top-route-6).
