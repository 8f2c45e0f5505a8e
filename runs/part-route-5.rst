Partition of the release run
============================

The partition part of ``make signoff`` on a clean checkout of commit 57ba4d4, with an empty
build folder, 8 threads. The partition flow is that of run part-route-4 (commit e3361d3);
later commits changed its comments, reports and tests, not its commands or settings. The
top of the same run is run top-route-5.

Flow
----

- Synthesis to the partition's views in 65 minutes, from 22:05 UTC.
- Detailed routing: 27 min 51 s, peak memory 11.0 GB, violations by pass 7,965, 1,000, 651,
  5, then 0.
- The views (LEF and one Liberty a corner at SS, TT and FF) ran one corner a session.

Sign-off
--------

``signoff run signoff/dsk_part.toml -j 8 --out build/signoff/dsk_part``, 12 min 24 s, with
``runs/signoff.csv`` as committed at run part-route-4:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_out_gbps=111.87 synth_cells=26398 die_area_um2=9689.3 core_area_um2=9226.2
   cell_area_um2=3340.1 wire_length_um=1.3417e+05 power_mw=35.098 period_ns=1
   setup_slack_ns=0.059272 hold_slack_ns=0.007887 timed_endpoints=10904 exceptions=16
   excepted_endpoints=612 max_delays_ns=1.1
   SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures, against run part-route-4:

.. code-block:: text

   figure                     part-route-4   this run
   setup slack, func SS (ps)        +70.2      +59.3
   hold slack, FF (ps)               +5.1       +7.9
   die area (um2)                 9,689.3    9,689.3
   cell area (um2)                3,340.2    3,340.1
   utilization, routed (%)              -       48.9   (sign-off figure utilisation_pct)
   static IR drop (%)                   -      0.975   (limit 1%)
   power (mW)                        35.1       35.1

- Setup and hold moved within the record check's 2% of the period (20 ps).
- Hold moved by +2.8 ps and setup by -10.9 ps against run part-route-4. The cause of the
  difference was not traced.
- The worst setup path was not read.
