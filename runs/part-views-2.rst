Partition timing views: setup and hold arcs with the derates
===========================================================

Tests of the partition's views on run part-route-9's layout (release 1.0), outside the
flow, on 2026-12-24. They decided ``scripts/view_checks.tcl`` and its use in
``flow/dsk_part/views.tcl`` and ``scripts/handoff_views.tcl`` from commit ac255f6 on.

Why
---

``make flat-timing`` in release 1.0's ``make signoff`` (runs part-route-9 and top-route-10)
found hold at FF in shift of -14.8 ps on 58 endpoints, all from ports into ``u_part0``. The
top's sign-off read the same paths at +0.8 ps at the partition pin. Worst path:
``scan_in[4]`` to ``u_part0/u_core/u_lane_read0/read_next[0]`` SI.

What ran
--------

Each in an ``openroad`` session of its own, on the FF corner, with the partition's routed
``6_final.odb`` and ``6_final.spef`` and its SDC as ``views.tcl`` reads them:

- A: ``write_timing_model`` four times in one session: with the SDC's derates, with all
  derates set to 1.0, with the clock's early derate set to 1.05, and with every derate set
  again.
- B: ``report_checks`` of the worst hold path from ``scan_in[4]`` to its first flop, with
  the SDC's derates.
- C: the check figures measured at every data input, one pass a clock, with the input
  launched at its clock's edge, no clock uncertainty and every pair of clocks false: hold
  is the negative of the hold slack, setup is the period less the setup slack. One pass
  with the SDC's derates, one after ``unset_timing_derate``.
- D: ``write_timing_model`` with the SDC's ``set_input_delay`` and ``set_output_delay``
  left out.

Figures
-------

Hold of ``scan_in[4]`` against ``scan_clk``, rising data (ps):

.. list-table::
   :header-rows: 1

   * - Source
     - Hold (ps)
   * - release 1.0's FF view
     - 26.3
   * - A, each of the four derate settings
     - 26.3
   * - B: clock to the flop 166.6, library hold -2.7, pin to SI 123.2
     - 40.7
   * - C without derates
     - 26.3
   * - C with the SDC's derates
     - 40.7

- ``write_timing_model`` leaves every ``set_timing_derate`` out: A gives the same view four
  times.
- The 14.4 ps between the view and B is the partition's 5% early and late derates on its
  own clock and data paths. Flat timing read the path 15.6 ps worse than the top's sign-off.
- C without derates gives every written setup and hold value of the FF view to 0.01 ps
  (2,218 values), except the five setup values of ``rst_n``. Those paths end under the
  SDC's ``set_max_delay 300`` from ``rst_n``.
- D gives a view that is byte for byte the same as release 1.0's FF view.

``views.tcl`` with the new script, on the same layout:

.. list-table::
   :header-rows: 1

   * - View
     - Values measured again
     - Change (ps)
   * - routed, FF
     - 2,218
     - +5.6 to +28.1
   * - routed, TT
     - 2,218
     - +7.3 to +34.9
   * - routed, SS
     - 2,218
     - +10.2 to +46.8
   * - placed (CI), FF
     - 2,218
     - +0.0 to +18.7
   * - placed (CI), SS
     - 2,218
     - +0.0 to +29.8

``scripts/handoff_views.tcl`` on the top of run top-route-10 at FF: 8,605 values measured
again, +0.5 to +42.7 ps; 19 setup values of ``rst_n`` kept as written.

Cause
-----

The partition's views carried its check arcs without its on-chip variation. The top's
derates reach the view's delay arcs, since they are the partition cell's delays. They do
not reach its setup and hold arcs. Every check at a partition pin was therefore 5 to 47 ps
looser in the top's sign-off and flow than in flat timing. The partition's 30 ps hold
budget on ``scan_in`` and ``lane_data`` covered the rest of the gap until run top-route-10,
whose top path from ``scan_in[4]`` to the pin is one BUFx2.

Fix
---

``scripts/view_checks.tcl``, after ``write_timing_model``, in the same session: measure C
both ways, require that the pass without derates reproduces each written value, and write
the derated figure in its place. A value that is not reproduced stops the view, but for
inputs whose paths end under a ``set_max_delay`` (``rst_n``), which keep the written value
and are listed in the log. The SDC is read without its port delays (D).
``tests/view_checks_cases.tcl`` runs the rewrite on a small view: the good case rewrites
four values, and nine faulty views each stop it.

What stays open
---------------

- The five ``rst_n`` setup values keep the view's figure without derates. The top's
  ``rst_n`` bound of 500 ps to the partition pins and flat timing of the whole 800 ps cover
  those paths.
- The clock insertion arcs (``min_clock_tree_path``, ``max_clock_tree_path``) are not
  measured again.
