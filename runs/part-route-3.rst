Partition scan_clk pin beside core_clk (branch trial)
=====================================================

The branch ``part-scanclk-pin``, commit dabff90, moves the partition's ``scan_clk`` pin from
the south edge to the east edge, two free tracks from ``core_clk``. The top joins both pins to
one net of its core tree. With the pin on the south edge, that net's wire ran 100 um round
the partition, and ``lane_data`` into ``u_part0`` missed hold in shift by up to 97 ps on the
globally routed top of commit 7d5aaf1 (wires estimated from placement; run top-route-1).
The branch is not merged: the top has not been routed on it.

Changes on the branch
---------------------

- ``flow/dsk_part/pins.tcl``: ``scan_clk`` joins the east span on M6, with two free tracks
  each side. The south edge keeps ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in``.
- ``scripts/floorplan_check.tcl``: the pin rule puts ``scan_clk`` on the east edge on M6.
- ``flow/dsk_part/legalise.tcl``: a new cell that serves several lane bands joins the band
  that it stands in, when it serves that band too.
- ``flow/dsk_top/clock_tree.tcl`` and ``post_cts.tcl``: comments only, for the new pin place
  and for ``lane_data``, which the flow's shift budgets leave out.
- ``doc/plan.rst``: the partition floorplan names the new pin place.

First placement: DPL-0036
-------------------------

The first ``make part-place`` stopped in detailed placement:

.. code-block:: text

   [INFO FLW-0909] 356 new cells joined their lane band; 2 inside a band stay out of it.
   [INFO DPL-0035]  place2413
   [ERROR DPL-0036] Detailed placement failed.

``place2413`` is a ``BUFx2`` on ``test_mode``'s net, at x = 1.5 um, y = 38.3 um, inside lane
band 0. It drives the four lane clock muxes, one in each band, so the old rule (join a band
only when every fenced neighbour is of that band) left it unfenced. The legaliser keeps
unfenced cells out of the bands, and the nearest free site lay past the bands' east edge,
32 um away, beyond its 27 um reach. With the new rule it joins band 0:

.. code-block:: text

   [INFO FLW-0909] 356 new cells joined their lane band; 1 that serve several bands joined the
   band they stand in; 1 inside a band stay out of it.

Routed partition and sign-off
-----------------------------

``make part-final part-views`` on the branch, 8 threads. Detailed routing, violations by
pass: 8,020, 996, 608, 7, 0 (40 minutes). ``signoff run signoff/dsk_part.toml -j 6`` on the
branch's build, without ``--record``:

.. code-block:: text

   SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.1637 hold_slack_ns=0.004386 ir_drop_pct=0.9947 utilisation_pct=48.39
   drc_violations=0 placed_cells=26521

The partition of commit 5befc77 gave setup +165 ps, hold +4 ps, IR 0.95% and 48.3%.

The fast-corner view's figures at the partition pins, ps:

.. code-block:: text

   arc                                      5befc77   branch
   hold, scan_clk to lane_data0[5]           49.1      47.1
   clock to dsk_data[3], from core_clk      159.7     161.4   (first table entry)
   clock to dsk_data[3], from scan_clk      219.4     222.5   (first table entry)

The top on the branch's partition
---------------------------------

``make top-grt`` on the branch: synthesis to global routing with the branch partition's
views, 0 overflow. Development run (``openroad``, wires estimated from placement, 5% OCV,
setup at SS, hold at FF):

.. code-block:: text

   func    setup +26.7 ps (u_align.column[5]), hold +6.2 ps
   shift   hold: lane_data into u_part0 -29 to -36 ps, into u_part3 -29 to -36 ps;
           every other endpoint passes

On the top of commit 7d5aaf1, in the same kind of run, ``lane_data`` into ``u_part0`` missed
by 91 to 97 ps and the other partitions passed. After detailed routing (run top-route-2),
that top missed by 31 to 37 ps into ``u_part0`` only in a development run with RCX
extraction, and by 73.6 ps at FF in sign-off (44.8 ps at SS).

Next
----

- Route the top on the branch's partition and extract it before deciding on ``lane_data``.
- ``u_part3``'s inputs now miss too, in the estimate. Delay cells for 512 pins in the strips
  west of ``u_part0`` and ``u_part3`` stay the fallback; each strip took about 740 cells in
  the run that asked for 3,100 (run top-route-1).
