Leaf moves and new partition views, judged at global routing
============================================================

A development run, outside ``make signoff``: ``make top-grt TOP_PART_VIEWS_STAGE=`` at 7
threads in a clean clone of commit a00e483, on 2026-12-23 from 12:00 to 12:38. The
partition is run part-route-6's layout. Its SS, TT and FF views were written again by the
commit's ``flow/dsk_part/views.tcl`` (the SPEF read after the constraints; run record
part-views-1). Its figures do not enter the README's table.

What it tests
-------------

- ``flow/dsk_top/post_cts.tcl``: a register more than 35 um from its leaf buffer moves to
  the nearest other leaf buffer within 35 um (at most 6 a leaf, at most 28 sinks a leaf)
  before any copy of a leaf buffer is made. In run top-route-6 the clock-tree stage made 15
  copies, each fed from its own leaf's parent; one hung on 147 um of wire.
- ``HOLD_SLACK_MARGIN`` 15 ps from the clock-tree stage on (run top-route-6: 12 ps).
- The partition views of commit a00e483.

Flow
----

.. code-block:: text

   clock-tree stage: 70 registers moved to another leaf; 2 copies for 5 registers
     (run top-route-6: 15 copies for 72 registers)
   clock-tree stage: 2,297 hold buffers at the 15 ps margin (run top-route-6: 1,591 at 12 ps)
   partition core_clk pins: target 424.8 ps; u_part3 441.0 ps, 16.2 ps after it
   global routing: 0 overflow, 655,303 um, 31,050 nets
   global routing repair_design: 799 slew misses, 1,336 buffers in 732 nets
     (run top-route-6: 861 and 1,461)
   global routing setup repair: 1 endpoint, worst +26.5 ps after (u_align.column[5])
   global routing hold repair: 677 endpoints, 399 buffers; worst +0.8 ps after, under
     the 15 ps margin (u_buffer3/read_data[224] SI); run top-route-6 left -16.9 ps

Reading
-------

- The two copies that stayed hung 87 um and 104 um from their feed: their registers had
  no leaf in reach with room left. Each copy still took its own leaf's parent.
- Commit ed0ff4d changes that: a copy takes the master and parent net of the leaf buffer
  nearest to its registers. On this run's clock-tree database, with the two copies undone,
  the new code moved 2 registers to another leaf and made one copy of 3 registers, fed like
  ``clkbuf_leaf_214_core_clock``, the leaf buffer 15 um from them.
- The hold figures after global routing cover the partition outputs by the new views:
  the flow's repair now sees ``lane_data`` and ``dsk_data`` paths that the old views
  passed.
- The run stopped at global routing. The release run of commit ed0ff4d carries both
  changes to sign-off.
