Partition of the release run of commit a31c629
==============================================

``make signoff`` on a clean checkout of commit a31c629 with an empty build folder, 8 threads,
started 2026-12-24 00:04. The partition's stages ran from 00:04 to 00:26, and its sign-off
gave SIGNOFF PASS at 00:36. The top's part is run top-route-9, and, after the ECO change,
run top-route-10.

``make signoff`` ran again at commit 1afa0bb in the same checkout and build folder (run
top-route-10). It found the partition's stages unchanged, and its sign-off of this layout
ran from 02:51 to 03:00: SIGNOFF PASS, with the same figures and ``record`` met.

Change against run part-route-8
-------------------------------

- ``flow/dsk_part/dsk_part.sdc``: run history left the comments of the hold budget on the
  scan and lane inputs. No command changed. The file's content keys the partition's stages,
  so every stage ran again.

Result
------

.. code-block:: text

   SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_out_gbps=111.87 synth_cells=26398 die_area_um2=9689.3 core_area_um2=9226.2
   cell_area_um2=3340.2 wire_length_um=1.342e+05 power_mw=35.098 period_ns=1
   setup_slack_ns=0.069947 hold_slack_ns=0.005945 timed_endpoints=10904 exceptions=16
   setup/func/SS: +69.9 ps; hold/func/FF: +7.5 ps; hold/shift/FF: +5.9 ps
   record: 16 of 16 figures within their bounds of runs/signoff.csv (run part-route-8)

Reading
-------

- Setup +69.9 ps lies near run part-route-7's +70.2 ps, and not at run part-route-8's
  +59.3 ps. The partition's clock-tree stage gives one of at least two results from the
  same inputs at the same 8 threads. Its cause was not traced.
- Hold at FF in shift, +5.9 ps, is the thinnest margin of the partition (run part-route-8:
  +7.9 ps). Flat timing of the whole hierarchy times the same paths with the top's clock.
