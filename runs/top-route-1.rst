Top from floorplan to detailed routing
======================================

``make top-route`` at commit ca4a696 took ``dsk_top`` from its floorplan through the clock
tree, global routing and eight passes of detailed routing, on the routed partition's views.
Detailed routing stayed at 23 violations from its fifth pass and was stopped in its ninth, so
the ECO, fill, GDS and sign-off did not run. Figures with wires estimated from placement come
from the project's development runs of ``openroad`` on the stage databases; the others name
their source.

Floorplan changes
-----------------

The detailed routing of the top of commit 767c673 stopped at 23 metal spacing violations
(``runs/top-grt-1.rst``). Their places decided three changes:

.. code-block:: text

   16  M2 and M3 within 0.5 um of the notch's wall and floor, beside u_buffer1's SRAMs
    4  M4 where an instance's two SRAMs abut
    2  M3 against the power grid's vias, in the channel west of u_buffer1's SRAMs
    1  M5 at a fec0 pin on the notch floor

- ``macros.tcl`` moves each pair's upper SRAM up by 2.16 um, which keeps both the row grid
  (0.27 um) and the M4 track grid (0.048 um). A placement blockage in the gap made the tap
  cells there fail the placement check (DPL-0004); the gap keeps its rows.
- ``macros.tcl`` puts M2 and M3 obstructions over the core margin (0.54 um) of the notch's wall
  and floor.
- ``config.mk`` turns routability-driven placement off. With the changes above it diverged
  after 25 minutes (GPL-0305). In the runs before, it never reached its target (least
  congestion 1.15 at 0.61 density, cells inflated by 213%). Global placement now takes
  3.5 minutes, and global routing reached 0 overflow with the same layer adjustment.

Shift mode at the partitions' inputs
------------------------------------

In shift, the ports' budgets count from ``scan_clk``'s mean arrival at the top's registers.
The partitions' registers see ``scan_clk`` through their ``scan_clk`` pins, which hang on the
top's core tree. Four forms of that feed were tried; hold of ``lane_data`` at FF in shift, ps,
from the development runs:

.. code-block:: text

   feed of the scan_clk pins                       lane_data hold
   1 BUFx16f at the partition's south-east corner,  -14 to -118, no repair of it
     fed from the core_clk pin's net (6e785b6)      (globally routed top of 767c673)
   2 BUFx16f beside the core_clk pin, fed from      u_part0 -27, u_part3 -29, u_part1 +43,
     that net: the pins 60 to 95 ps after the net   after 2,300 repair buffers
   3 BUFx16f beside the core_clk pin, fed from the  5,000 delay cells asked for
     tree net closest at SS (root nets, -13 to
     +41 ps from the core_clk pin at SS)
   4 the core_clk pin's own net (kept)              u_part0 -158, the others -27 to -35,
                                                    no repair of it

- With ``lane_data`` in the flow's shift budgets, repair asked for 3,100 delay cells for its
  1,024 pins, and 137 found no place in the 1.6 um strip between the die's west edge and the
  partitions (DPL-0036). ``lane_data`` stays out of the flow's shift budgets.
- In the kept form, ``u_part0``'s ``core_clk`` net is driven by a long-wire buffer east of the
  partition, and its wire runs on 100 um round the partition to the ``scan_clk`` pin on the
  south edge: 112 ps at FF with wires estimated from placement.
- ``scan_in`` keeps 40% of its clock's period in func: at 25%, sign-off's ``sdc`` check failed
  (``max at least 0.9152`` at ``scan_in[0]``). ``scan_in[4]``, ``[5]`` and ``[7]`` then leave no
  setup room for a delay cell.

Clock tree and global routing
-----------------------------

.. code-block:: text

   clock tree   setup +35 ps, hold -105 ps (scan_in into u_part0), 601 repair buffers,
                34 delay cells (4 at u_part0's rst_n)
   global route 0 overflow; 434 hold buffers; 25,473 logic cells

After global routing, the stock repair put six BUFx2 between the ``rst_n`` port and its input
buffer, for a hold miss of 2 ps in shift (8 ps of margin) at ``u_reg_reset_sync``'s RESETN pins.
They delayed every reset branch: the 800 ps bound into ``u_part3`` missed by 88 ps in func. The
ECO (``eco.tcl``, commit ca4a696) removes them and puts one HB4 in front of the two RESETN
pins. On the globally routed database that gave ``u_part3`` +60 ps in func.

Timing on the globally routed database, wires estimated from placement, 5% OCV, setup at SS
and hold at FF (development run):

.. code-block:: text

   func   setup -87.9 ps at u_part3/rst_n (800 ps bound), else +35.8 ps; hold +7.5 ps
   shift  hold: lane_data into u_part0 -143 to -148 ps, into u_part1 to u_part3 -17 to -26 ps;
          scan_in into u_part0 -83 ps; every other endpoint passes
   cells  25,473 logic cells (ceiling 28,000), SLVT 8.5%

``make scan-flush-top``, with the netlist written from this database (fill and tap cells
left out) and the routed partition's netlist in all four instances:

.. code-block:: text

   chain  length inverted  compared mismatches unknown
     0-3    2275        1      2283          0       0
       4    1607        1      2951          0       0
       5    1607        1      2951          0       0
       6    1567        1      2991          0       0
       7    1642        0      2916          0       0
   scan flops in no traced chain: 0
   SCAN FLUSH PASS

The shift misses are the open ``lane_data`` and ``scan_in`` items above. ``u_part0``'s
``core_clk`` net is the one with the long-wire buffer, so its partition is clocked latest in
shift.

Detailed routing
----------------

The ORFS step ``do-5_2_route`` (stage ``top-droute``) with 8 threads:

.. code-block:: text

   pass       0       1      2     3    4    5    6    7
   violations 12,876  2,612  1,991 155  23   23   23   23

The whole step ran 90 minutes: the first three passes took about 35, 25 and 15 minutes, and
the passes at 23 violations about 6 minutes each.

None of the 23 earlier violations came back: the notch's margin and the SRAM gaps were clean.
The 23 left were all M4, at x = 119.57 to 119.66 um: 13 shorts and 10 spacing violations
between ``fec2`` and ``fec3`` wall pins' wires and VSS. The grid's last M5 straps stand at the
wall (VSS at x = 119.58 to 119.70 um), with a via stack on every VSS rail, 0.54 um apart.
Their M4 pads sat on the tracks of those 23 pins, which the router could reach only on M4.

Fix (commit 7d5aaf1):

- ``pins.tcl`` keeps every wall pin two M4 tracks (0.096 um) from each VSS rail row. On the
  new floorplan the least gap from a wall pin to such a pad is 72 nm, over all 262 wall pins.
- ``config.mk`` stops detailed routing after 12 passes; the ECO stage then mends the rest.

Global routing with the fix
---------------------------

``make top-grt`` at commit 7d5aaf1 rebuilt the top from its floorplan with the new wall pins.
Its database is the latest of the top; detailed routing of it has not run. Its picture is
``runs/dsk_top/route1-grt.png`` (cells and macros, no wiring).

.. code-block:: text

   global route  0 overflow; 442 hold buffers; 25,783 logic cells, SLVT 8.4%
   func          setup -30.5 ps at u_part3/rst_n (800 ps bound; the ECO removes the port
                 buffers behind it), -11.9 ps at u_reg_file.local_value[0]; hold +5.8 ps
   shift         hold: lane_data into u_part0 -91 to -97 ps; scan_in into u_part0 -14 ps;
                 fec outputs -2 to -13 ps; lane_data into u_part1 to u_part3 passes

Timing figures are from a development run with wires estimated from placement, 5% OCV,
setup at SS and hold at FF.

Next
----

- Route the top with the wall-pin fix; then the ECO stage, fill, GDS and the whole
  ``signoff run``.
- The shift misses at the partitions' inputs come from the 100 um of wire between a
  partition's ``core_clk`` pin (east edge, mid-height) and its ``scan_clk`` pin (south edge).
  In the run of form 2, at FF, the ``core_clk`` pins of ``u_part1`` and ``u_part0`` saw the
  clock 74 and 37 ps before the register from which the ports' budgets count. ``lane_data``'s
  hold asks the partition's clock pin for 67 ps before it (57 ps of the view's hold arc and
  10 ps of uncertainty). With the ``scan_clk`` pin beside the ``core_clk`` pin, ``u_part1``
  would pass by about 7 ps and ``u_part0`` would miss by about 30 ps, against 158 ps now
  (estimates from these figures). That is a change to the partition's pins, and so to its
  layout, views and sign-off.
