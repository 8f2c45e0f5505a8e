Far-fed leaves, removal at the slow corner and a second slew repair, judged on run top-route-7
============================================================================================

Two development runs, outside ``make signoff``, on 2026-12-23 from 18:57 to 19:34. Each ran
one ORFS stage of the working tree that became commit 143a2c5, on run top-route-7's
databases, with run part-route-7's views. Their figures do not enter the README's table.

- Clock-tree stage: ``do-4_1_cts`` at 3 threads from run top-route-7's ``3_place.odb``.
- Global-route stage: ``do-5_1_grt`` at 4 threads from run top-route-7's ``4_cts.odb``.
  That database has the old clock-tree stage, so this run tests the new global-route hook
  alone.

What they test
--------------

- ``flow/dsk_top/post_cts.tcl``: a leaf buffer fed over more than 60 um takes the nearest
  feed net of its depth, where that feed's driver stands at least 20 um nearer (at most two
  such leaves a feed net).
- ``flow/dsk_top/hold_mend.tcl``: the hold mend takes a corner, and a register's RESETN pin.
  The clock-tree stage mends ``*reset_sync*/RESETN`` at the slow corner.
- ``flow/dsk_top/post_global_route.tcl`` (new ``POST_GLOBAL_ROUTE_TCL``): after the stock
  repairs of global routing, a second ``repair_design`` at the 45% slew margin and the same
  RESETN mend at the slow corner, then legalisation and incremental global routing.

Cause of each miss in run top-route-7
-------------------------------------

- Removal: the stock hold repair after global routing started at -121.2 ps on
  ``u_reg_reset_sync.stage2`` RESETN and stopped at -36.1 ps (RSZ-0064). The register
  tree's seven HB4 delay cells slow down more at SS than the core tree from which rst_n's
  input delay counts. The fast-corner mend of the clock-tree stage did not see it.
- Slew: ``u_buffer3/wire16884`` and ``wire18219`` were inserted by the global-route
  stage's ``repair_design``. Their nets run 241 um and 166 um to one load each. The
  legaliser's largest move in that stage was 19.6 um: the 592 rows in the DPL-0005 line are
  the reach set in ``flow/dsk_top/global_route.tcl``, not a move. Run record top-route-7
  read that line as a move; that reading was wrong. The stage's timing and hold repairs
  (975 buffers added, 2 removed) run after its slew repair, with no slew repair behind them.
- Port skew: the late fec registers hang on ``clkbuf_leaf_218_core_clock`` and
  ``clkbuf_split_south_clkbuf_leaf_217_core_clock``, fed over 94 um and 109 um from
  ``clknet_5_19_0_core_clock``. In sign-off's SS extraction those leaves' outputs arrive at
  617.5 ps and 611.1 ps; a leaf 10 to 40 um away with a short feed arrives at 556.9 ps.

Flow
----

.. code-block:: text

   clock-tree stage: 6 leaf buffers take a nearer feed (FLW-0988), among them
     clkbuf_leaf_218 (93.7 um to 66.7 um) and clkbuf_split_south_clkbuf_leaf_217
     (109.2 um to 53.4 um); 35 leaves fed over 60 um have no feed 20 um nearer (FLW-0989)
   clock-tree stage: 6 delay cells at *reset_sync*/RESETN, slow corner
   clock-tree stage end: worst setup +17.6 ps, worst hold +7.2 ps
     (run top-route-7, same point: +17.6 ps and -122.2 ps)
   global-route stage, stock repairs: as in run top-route-7 (1,450 slew buffers,
     965 hold buffers, -36.1 ps left on RESETN)
   global-route hook: repair_design finds 27 slew misses, 38 buffers in 27 nets (43 s);
     2 delay cells at RESETN, slow corner; 0 pins over the slew limit after;
     worst setup +15.5 ps, worst hold +5.4 ps; 105 s in all
   u_buffer3/_3281_/A: now driven by u_buffer3/wire19202 at (94.0, 327.4) um, midway on
     the 241 um wire; place13471/A by wire19236 at (67.6, 214.8) um

Reading
-------

- Removal and the two slew nets are cured at their cause in both stages; sign-off judges
  them on the release run of commit 143a2c5.
- The new feeds shorten the two late leaves' feed wires by 27 um and 56 um. An estimate on
  placement parasitics of run top-route-7's clock-tree database moved the port skew little
  (51.4 ps to 51.1 ps); that estimate does not reproduce sign-off's 60.1 ps. The release run
  measures it.
- Thirty-five leaves stay fed over 62 to 103 um: no feed of their depth stands 20 um nearer.
  Whether they set the late end of the top's registers in flat timing was not traced. A
  cure for them needs another tree level, not a new feed.
