Partition timing views: the SPEF read after the constraints
==========================================================

A test of the partition's views on run part-route-6's layout, outside the flow, on
2026-12-23. It decided the order of ``flow/dsk_part/views.tcl`` from commit a00e483 on.

Why
---

``make flat-timing`` on runs part-route-6 and top-route-6 found hold at FF of -11.1 ps on 26
endpoints from ``u_part2``'s ``dsk_data`` into ``u_buffer2/in_data`` registers. Sign-off of
the top with the partition's FF view passed the same paths.

What ran
--------

``flow/dsk_part/views.tcl`` wrote the FF view of run part-route-6's ``6_final.odb`` and
``6_final.spef`` three ways, one session each:

- A: as in run part-route-6, the SPEF read before the constraints, then with
  ``unset_timing_derate`` before ``write_timing_model``;
- B: as A, with the SPEF read a second time after the constraints;
- C: the new script, the SPEF read once, after the constraints.

Figures
-------

Arc ``core_clk`` to ``dsk_data[39]``, rising, at the smallest load (1.44 fF):

.. list-table::
   :header-rows: 1

   * - Source
     - Delay (ps)
   * - view of run part-route-6 (SPEF before the constraints)
     - 158.5
   * - A (derates unset)
     - 158.5
   * - B and C (SPEF after the constraints)
     - 151.6
   * - flat timing, run top-route-6: partition pin to ``dsk_data[39]`` at FF, early derate 0.95
     - 140.5, or 147.9 without the derate

- The derates do not enter the view: A equals the view of run part-route-6.
- B and C agree on every arc that both hold.
- Between the old view and C, the largest change is 8.4 ps (``dsk_data[66]``). 788 value
  rows of the FF view change.
- C stands 3.7 ps over the flat path without derate; the old view stood 10.6 ps over it.
  A longer clock-to-output in the view is a larger hold slack at the top.

Cause
-----

Not found. The constraints compute port budgets from the clock's mean arrival while they
are read, and the arcs that ``write_timing_model`` writes after that differ from those
written with the SPEF read last. The test shows the effect, not its mechanism.

Fix
---

``flow/dsk_part/views.tcl`` and ``scripts/handoff_views.tcl`` read the SPEF after the
constraints. The top's hold repair then sees the partition outputs 6 to 8 ps earlier.
