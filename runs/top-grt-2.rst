The reset bound made visible to the top's flow, judged at global routing
========================================================================

Run top-route-5 missed setup at sign-off on ``rst_n`` into ``u_part3/rst_n`` by 282.2 ps
at SS. This run tests the fix at global routing. It is a development run, outside
``make``: ORFS's ``do-4_1_cts do-4_cts do-5_1_grt`` at 7 threads, on a copy of run
top-route-5's placed top (``3_place.odb``), with the top's configuration and constraints
of this commit and the partition views of run part-route-5.

Cause
-----

- Sign-off times ``rst_n`` in func with no input delay: its bounds (800 ps to every
  synchroniser, 500 ps to the partition pins) start unclocked at 0.
- The flow's mode gives every functional input shift's earliest arrival from ``scan_clk``
  (``set_input_delay -min``), so that repair sees shift's hold at the ports.
- With a ``-min`` arrival and no ``-max`` arrival, ``rst_n`` had no late arrival in the
  flow. Its bounds were not timed, and no repair stage saw the 500 ps bound.
- A development session on run top-route-5's ``5_1_grt.odb`` found no path to
  ``u_part3/rst_n`` under the flow's constraints. With an unclocked ``-max`` input delay
  on ``rst_n`` added, it read -286.9 ps, against sign-off's -282.2 ps.
- The partition's view has a setup time of 102.3 ps at ``rst_n`` against its lane clock.
  The top's wire therefore has 397.7 ps of the 500 ps.

Change
------

``dsk_top.sdc``, flow mode only: ``set_input_delay 0 -max -add_delay [get_ports rst_n]``.
Sign-off's modes (func and shift) read the same constraints as before.

Result at global routing
------------------------

.. code-block:: text

   clock-tree stage setup repair: u_part3/rst_n from -94.2 ps (10th pass) to +18.6 ps,
     35 cells resized, 3 buffers
   global routing: 0 overflow
   global routing setup repair: 9 endpoints, worst u_part3/rst_n -17.6 ps after the repair
   global routing hold repair: 338 endpoints, 417 buffers (869 in run top-route-5)

The flow's estimate after global routing, on this run's ``5_1_grt.odb``:

.. code-block:: text

   rst_n to u_part3/rst_n   arrival 415.2 ps, required 397.7 ps, slack -17.6 ps
     7 BUFx12f (SLVT); the hop from place13529 takes 125.4 ps
   rst_n to u_part2/rst_n   arrival 328.9 ps, slack +68.8 ps
   hold of rst_n at the partition pins (scan_clk, FF): +69.5 ps and more

- The fix takes the miss from -286.9 ps to -17.6 ps in the flow's own estimate.
- The rest lies in the wire from the ``rst_n`` port to ``u_part3``, the farthest partition.
- This run was not routed. Its figures do not enter the README's table.

Next
----

- Move ``rst_n`` nearer the partitions' reset pins, or give its trunk a repeater chain of
  its own, so that the top's wire to ``u_part3`` fits in 397.7 ps at SS.
- Then a whole ``make signoff`` from a clean checkout.
