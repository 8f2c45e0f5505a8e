Reset trunk and status buffers, judged at global routing
========================================================

Run top-route-5 missed setup at sign-off on two top paths at SS, one slew limit and one
output hold. This run tests the fixes of commit 5404240 at global routing. It is a
development run, outside ``make signoff``: ``make top-grt`` at 7 threads in a clean clone of
commit 5404240, with the partition views of run part-route-5. Its figures do not enter the
README's table.

Causes, read on run top-route-5
-------------------------------

- ``rst_n`` into ``u_part3/rst_n``, -282.2 ps at SS. The partitions' ``rst_n`` pins sit on
  their south edges at x = 42 um, so the net's Steiner tree runs up x = 42 um, over the
  partitions. No buffer sits over a partition: the tree after global routing had a hop of
  155 um across ``u_part0`` (125.4 ps) and one of 86 um into ``u_part3``.
- ``u_part3/sts_offset[4]`` into ``u_reg_file.local_value[4]``, -41.3 ps at SS. The
  partition's output pin, on its east edge at y = 566 um, drove 72 um of wire to the first
  buffer. The view's arc then read 392.9 ps at 20.1 fF and 133.6 ps of slew.
- Slew at ``_13205_/A``, 323.7 ps against 320 ps: a ``BUFx3`` drove 147 um of wire over
  ``u_buffer2``'s SRAMs to one inverter.
- Output hold at ``reg_rdata[18]`` in shift at FF, -0.8 ps: the ECO stage swaps launching
  registers under 5 ps of hold in its own extraction, and this endpoint read above that.

Changes (commit 5404240)
------------------------

- ``flow/dsk_top/partition_nets.tcl``, after global placement:

  - a reset trunk of 7 ``BUFx12f_ASAP7_75t_SL`` up the channel between the partitions and
    the SRAMs (x = 70.74 um), at most 80 um apart; the buffer in the channel below
    ``u_part1``, ``u_part2`` and ``u_part3`` also drives that partition's ``rst_n`` pin;
  - a ``BUFx4f_ASAP7_75t_L`` beside each of the 232 ``sts_*`` output pins of the four
    partitions;
  - the new cells and their nets are dont_touch.

- ``flow/dsk_top/eco.tcl``: drivers of pins above 290 ps of slew at SS take their faster
  flavour where hold keeps 10 ps; the hold swap margin goes from 5 to 10 ps.
- ``flow/dsk_part/dsk_part.sdc``: ``lane_data`` takes the scan inputs' 30 ps hold budget in
  shift (flat timing at FF in shift read -10.2 ps into the first lane flops). This run uses
  the older partition views, so it does not test that change.

Tests on run top-route-5's databases
------------------------------------

.. code-block:: text

   reset trunk on 3_3_place_gp.odb, placement estimate at SS:
     u_part3/rst_n  -136.3 ps before, +44.6 ps with the trunk (7 buffers, 80 um apart)
                    +17.4 ps with 4 buffers (160 um), -3.7 ps with 13 buffers (50 um)
   status buffers, same estimate: local_value[4] +147.3 ps
   ECO slew swap on 6_final.odb with sign-off's SPEF (SS and FF):
     15 pins above 290 ps, 11 drivers swapped; _13205_/A from 323.7 ps

Result at global routing
------------------------

.. code-block:: text

   partition_nets: reset trunk of 7 BUFx12f_ASAP7_75t_SL at x = 70.74 um
   partition_nets: 232 status outputs buffered at their pins by BUFx4f_ASAP7_75t_L
   clock-tree stage: worst setup +27.41 ps after repair (run top-route-5: +18.93 ps)
   global routing: 0 overflow, 657,922 um of wire, 30,304 nets
   global routing setup repair: 7 endpoints, worst local_value[3] -42.8 ps before,
     16 cells resized, worst +15.4 ps (local_value[0]) after
   global routing hold repair: 426 endpoints, 485 buffers (run top-route-5: 869)

The flow's estimate after global routing, on this run's ``5_1_grt.odb`` at SS:

.. code-block:: text

   rst_n to u_part3/rst_n   arrival 367.2 ps, required 397.7 ps, slack +30.5 ps
     (run top-grt-2: -17.6 ps)
   rst_n to u_part2, u_part0, u_part1: +133.7, +151.4, +227.8 ps
   u_part3/sts_offset[0] to local_value[0]: +15.4 ps; view arc 383.6 ps at 4.4 fF

Reading
-------

- The reset trunk meets the 500 ps bound with 30.5 ps to spare at global routing.
- The status path keeps only the repair margin. On run top-route-5 the same path read
  +17.6 ps at global routing and -41.3 ps at sign-off: a gap of 58.9 ps. The flow's
  estimate misses the routed length and layer of these 250 to 400 um wires.
- Commit 0332700 therefore gives ``u_reg_file.local_value``'s 32 registers 60 ps more setup
  uncertainty in the flow's mode only. On this run's ``5_1_grt.odb`` the flow then reads
  -44.6 ps on ``local_value[0]``, which the repairs of the clock-tree and global-routing
  stages see.
- The next run is ``make signoff`` (run top-route-6).
