Integration notes
=================

The block ``dsk_top`` is handed to chip integration as one hard macro. It contains four
placed copies of the partition ``dsk_part``, eight ``fakeram7_64x256`` and sixteen
``fakeregfile_128x64``. It takes 16 SerDes lanes on its west edge and drives four FEC
streams into the decoder that sits in its notch. Its ports and registers are specified in
the interface description, and the plan derives the outline and budgets given here.

A measured figure names its run. The clock, IR, power and scan-flush figures come from
runs part-route-9 and top-route-10, the ``make signoff`` at commit 1afa0bb that release 1.0
reports. Other figures name an earlier run.

Outline
-------

The block is an L. Coordinates are in um from the southwest corner of the die.

.. list-table::
   :header-rows: 1

   * - Feature
     - Place
   * - bounding box
     - 199.98 x 635.04 um, 126,995 um2 (die goal 127,400 um2)
   * - area of the L
     - about 89,000 um2
   * - notch (FEC decoder)
     - northeast, from its west wall at x = 120.204 um and its floor at y = 158.76 um to
       the north and east edges
   * - core
     - the same L, 0.54 um inside the die
   * - partitions ``u_part0`` to ``u_part3``
     - 63.18 x 153.36 um each, at x = 2.16 um and y = 2.70, 161.46, 320.22 and 478.98 um
   * - instance buffer SRAM pairs
     - at x = 76.14 um, east of their partitions, pins facing west
   * - foot of the L
     - below the notch, 199.98 x 158.76 um: controller, overhead capture, register block,
       ``fec0`` and ``fec1`` output registers

Runs top-route-4 and top-route-5 measured the die at 126,995 um2.

Notch interface
---------------

The FEC decoder takes the four outputs along the notch's two inner edges. Each output comes
from a register next to its pins, and the decoder's input path, wire included, must fit the
450 ps output budget.

.. list-table::
   :header-rows: 1

   * - Output
     - Edge
     - Layer
     - Span
     - Pin order
   * - ``fec0``
     - floor, y = 158.76 um
     - M5
     - x = 121.20 to 159.09 um
     - west to east
   * - ``fec1``
     - floor, y = 158.76 um
     - M5
     - x = 161.09 to 198.98 um
     - west to east
   * - ``fec2``
     - west wall, x = 120.204 um
     - M4
     - y = 350.10 to 445.86 um, beside ``u_buffer2``'s SRAM pair
     - south to north
   * - ``fec3``
     - west wall, x = 120.204 um
     - M4
     - y = 508.86 to 604.62 um, beside ``u_buffer3``'s SRAM pair
     - south to north

- Along each span the 131 pins of one output stand in this order: ``fec<i>_data[0]`` to
  ``fec<i>_data[127]``, then ``fec<i>_valid``, ``fec<i>_sof`` and ``fec<i>_som``.
- On the floor the pins are spread evenly, about 0.29 um apart, each on the nearest M5
  track. On the wall they are about 0.73 um apart, each on the nearest M4 track that stands
  two tracks from a VSS rail (the rails lie every 0.54 um from y = 0.54 um).
- The spans are placed by ``flow/dsk_top/pins.tcl`` on the built outline. Pins are 0.24 um
  long, wholly inside the die.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Place
   * - west
     - M4
     - ``lane_clk<k>`` and ``lane_data<k>``, 1,040 pins
     - in line with the partition's own lane pins. Lane k of ``u_part<p>`` (top lane 4p + k)
       is centred at y = 2.70 + 158.76p + 1.08 + 37.8(k + 0.5) um, 65 pins at 0.192 um
       (four tracks), ``lane_data[31:0]`` south of the clock and ``lane_data[63:32]`` north
       of it
   * - notch floor
     - M5
     - ``fec0``, ``fec1``, 262 pins
     - see Notch interface
   * - notch west wall
     - M4
     - ``fec2``, ``fec3``, 262 pins
     - see Notch interface
   * - south
     - M5
     - ``scan_in[7:0]``
     - each under ``u_part0``'s own ``scan_in`` pin, about x = 42.5 to 43.9 um
   * - south
     - M5
     - ``scan_out[0]`` to ``scan_out[7]``, ``core_clk``, ``scan_clk``, ``reg_clk``,
       ``rst_n``, ``test_mode``, ``scan_en``
     - in that order from west to east, spread over x = 80.20 to 110.20 um
   * - south
     - M5
     - ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_req``, ``reg_wr``, ``reg_ack``,
       ``reg_rdata[31:0]``, 83 pins
     - in that order from west to east, each bus from bit 0, over x = 122.20 to 197.98 um
       under the foot

Signals route on M2 to M7. M8 and M9 carry only the supply grid. The SerDes sits along the
west edge, and the management fabric, clocks and test along the south edge.

Clocks
------

Each clock is defined at its port. The table gives the tree that the block has behind each
pin, from the flat timing of the whole hierarchy (``make flat-timing`` in ``make signoff`` at
commit 1afa0bb, on runs part-route-9 and top-route-10, the layouts of release 1.0).

.. list-table::
   :header-rows: 1

   * - Pin
     - Behind it
     - Insertion
     - Skew
   * - ``core_clk``
     - the top's clock mux and core tree: 5,612 top registers, the 8 SRAMs, and the four
       partitions' ``core_clk`` pins, each with the partition's own mux and tree
     - 620.8 ps at SS (over the limit), 436.9 ps at FF, from the pin (limit 600 ps)
     - 108.9 ps at SS (over the limit), 99.7 ps at FF, over the registers of both levels
       (limit 100 ps)
   * - ``lane_clk<k>``
     - a wire at the top (up to 10.6 ps at SS), then the partition's clock mux and lane tree
     - 143.1 ps at SS and 83.6 ps at FF at worst, from the partition pin (limit 350 ps)
     - 36.9 ps at SS and 23.7 ps at FF at worst (limit 80 ps)
   * - ``reg_clk``
     - the top's clock mux and register tree, over the register block in the foot
     - no committed figure
     - no committed figure
   * - ``scan_clk``
     - in shift, both clock muxes of the top: the core tree (every scan flop of both
       levels but the register port's) and the register tree
     - the core tree's, no figure of its own committed
     - no figure of its own committed

- The block's port budgets count from the mean arrival of each clock at the top's registers
  (the sign-off convention). At SS, ``core_clk`` reaches the top's registers at 494.8 ps on
  average (flat timing, run top-route-10). The chip clock tree therefore
  clocks the FEC decoder's capture flops at the ``core_clk`` pin's arrival plus that mean.
- ``lane_data<k>`` is timed against the edge of ``lane_clk<k>`` at the pin, because the
  SerDes forwards the clock with the data. The chip has no tree to balance against the
  lanes.
- ``reg_clk`` has delay cells at the root of its tree. They bring its mean arrival within
  40 ps of the core tree's, so that the register port's flops and the core's agree in shift.
  Sign-off's ``clocks`` check passed on run top-route-4, but no insertion or skew figure of
  ``reg_clk`` is committed.
- Inside the hierarchy, the top feeds each partition's ``core_clk`` pin by a wire of its own
  and brings the pin to the top registers' mean arrival less the partition's insertion from
  its timing view. In flat timing the partitions' registers are 33.7 ps after the top's on
  average at SS, and 15.0 ps at FF (run top-route-10).
- The rates are in the specification (Clocks and rates): ``core_clk`` 1.0 GHz,
  ``lane_clk<k>`` 437 MHz +/-100 ppm, ``reg_clk`` 200 MHz, ``scan_clk`` 100 MHz.

Port budgets
------------

Budgets are the delay outside the block, from the reference named. Every input is driven
by a ``BUFx4_ASAP7_75t_R``, and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Reference
     - Budget outside the block
   * - ``func``
     - ``lane_data<k>``
     - pin edge of ``lane_clk<k>``
     - input delay 0.05 ns min, 0.90 ns max
   * - ``func``
     - ``fec*``
     - mean arrival of ``core_clk``
     - output delay 0 min, 0.45 ns max
   * - ``func``
     - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - mean arrival of ``reg_clk``
     - input delay 0 min, 2.5 ns max
   * - ``func``
     - ``reg_ack``, ``reg_rdata``
     - mean arrival of ``reg_clk``
     - output delay 0 min, 2.5 ns max
   * - ``func``
     - ``scan_in[3:0]``, ``scan_in[7:4]``
     - mean arrival of ``lane_clk0`` to ``lane_clk3`` (one a chain), and of ``core_clk``
     - input delay 0 min, 40% of the period max (0.915 ns and 0.4 ns)
   * - ``func``
     - ``scan_en``, ``test_mode``, ``scan_out``
     - mean arrival of ``scan_clk``
     - 0 min, 4.0 ns max, in and out
   * - ``func``
     - ``rst_n``
     - none (asynchronous)
     - see Reset
   * - ``shift``
     - every input but the clocks, every output
     - mean arrival of ``scan_clk``
     - 0 min, 4.0 ns max (40% of the 10 ns period), in and out

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and only
``scan_clk`` runs.

Reset
-----

- ``rst_n`` is asynchronous and active low. It reaches only the reset synchronisers of each
  domain: the top's core and register synchronisers, and in each partition four lane
  synchronisers and a core synchroniser. Each domain synchronises its own release.
- In ``func``, ``rst_n`` has no hold check and is bounded 800 ps from the port to every
  synchroniser, clock latency aside. The split across levels:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Bound
   * - top
     - ``rst_n`` port
     - the top's two synchronisers
     - 800 ps
   * - top
     - ``rst_n`` port
     - the partitions' ``rst_n`` pins
     - 500 ps
   * - partition
     - its ``rst_n`` pin
     - its five synchronisers
     - 300 ps

- The plan (Reset) derives the split. Before it, each level took the whole 800 ps, and flat
  timing read -102.6 ps at SS on ``rst_n`` into ``u_part3``'s synchronisers (run
  top-route-4). The partition signed off with its 300 ps (runs part-route-4 and
  part-route-5).
- The partition's view asks for 102.3 ps of setup at the pin, so the top's wire has
  397.7 ps of its 500 ps. The top carries the reset to the partitions on a trunk of 7
  buffers up the channel east of the partitions (the plan, Reset).
- Run top-route-6 meets both bounds: +33.4 ps at SS into ``u_part3/rst_n`` at sign-off, and
  flat timing finds no reset path under the whole 800 ps (run top-route-5: -282.2 ps and
  -161.0 ps).
- Run top-route-7: flat timing at SS finds no reset path under the whole 800 ps (worst
  +235.8 ps into ``u_part3``'s lane synchronisers).
- In ``shift`` the tester holds ``rst_n`` for 40% of the scan period against ``scan_clk``,
  and sign-off checks recovery and removal.
- Removal of ``rst_n`` into ``u_reg_reset_sync`` in ``shift``: +33.6 ps at SS in run
  top-route-8. In run top-route-10 sign-off reads every removal and hold check met, and
  flat timing in ``shift`` at SS reads +12.7 ps of hold on ``rst_n`` into ``u_part0``'s
  reset synchroniser. The register tree's delay cells slow down more at SS than the core tree that
  ``rst_n``'s input delay counts from, so the flow mends this removal at the slow corner.
- A lane clock may be stopped while ``rst_n`` is low, for example while its CDR has not
  locked. That lane joins when its clock starts, and the others need no second reset.
- The register port answers nothing until the core's reset release is seen on ``reg_clk``.

Scan
----

- Eight chains, ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 7. Chain k runs through
  ``u_part0`` to ``u_part3`` (each partition's chain k in turn) and then the top's own
  segment k.
- In a partition, chains 0 to 3 lie in lane domains 0 to 3 and chains 4 to 7 in the core
  domain. The top's segments lie in the core domain, and the register port's flops form the
  tail of one of them. The reset synchronisers are in no chain.
- Shift: ``test_mode`` = 1 and ``scan_en`` = 1, and only ``scan_clk`` runs, at 100 MHz
  (10 ns). Every domain of both levels is muxed to ``scan_clk`` inside the block.
- Inputs and outputs have 40% of the scan period each way (4.0 ns).
- The chains held 1,571 to 2,275 flops in run top-route-3. A load of the longest chain takes
  2,275 cycles, 22.75 us at 100 MHz. ``make scan-flush-top`` shifted every chain of the
  routed netlists of run top-route-10 with 0 mismatches.
- Shift hold at FF passes flat in run top-route-13: +7.4 ps from the top's ports into the
  partitions, +34.9 ps from the top's registers into them, +16.6 ps at the worst output and
  +7.5 ps at the worst endpoint inside a partition. The partition's views carry its
  derates on their hold arcs (``scripts/view_checks.tcl``).

Power
-----

- One supply, ``VDD`` and ``VSS``, with no power domains.
- The supply enters on the M9 straps at bump points, the power sources of the top's sign-off
  configuration (written by ``scripts/bump_sources.py``):

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Columns (x, um)
     - Rows (y, um)
   * - ``VDD``
     - 51
     - 9.64, 52.84 and 96.04 over the whole height; 139.24 and 182.44 in the foot
     - from 21.6, every 43.2 um
   * - ``VSS``
     - 34
     - 28.54 and 71.74 over the whole height; 114.94 and 158.14 in the foot
     - from 43.2, every 43.2 um

- A pad is 16 um square and stays 8 um inside the die and out of the notch. Each pad centre
  lies on the centre line of an M9 strap of its net. Sign-off feeds each pad at up to five
  points 4 um apart along that strap, where the strap runs. The chip grid must reach every
  pad.
- The static IR drop limit is 3% per rail across both levels, shared as 1% inside a
  partition and 2% at the top. Any drop in the chip grid above the bumps comes on top.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (limit 1%)
     - Top (limit 2%)
     - Sum (limit 3%)
   * - ``VDD``
     - 0.976%
     - 1.509%
     - 2.485%
   * - ``VSS``
     - 0.965%
     - 1.426%
     - 2.390%

The partition's drop is from run part-route-9, the top's from run top-route-10, and the sum
from ``make ir-sum`` in the same ``make signoff`` (commit 1afa0bb).

SRAM power estimates
~~~~~~~~~~~~~~~~~~~~

The kit gives no power for its SRAM models. Sign-off adds these estimates of the
requirements to each instance:

.. list-table::
   :header-rows: 1

   * - Macro
     - Each
     - Count
     - Total
   * - ``fakeregfile_128x64`` (lane buffer)
     - 3 mW
     - 16, four a partition
     - 48 mW
   * - ``fakeram7_64x256`` (instance buffer)
     - 6 mW
     - 8
     - 48 mW

- Sign-off gives 35.1 mW for a partition at TT, 28.0 mW of it in its macros, the lane
  buffers (run part-route-9).
- It gives 228.4 mW for the top at TT, 211.1 mW of it in macros: the four partitions at
  their own run's figure and each SRAM at its estimate (run top-route-10). Both figures are
  estimates on the SRAMs' typical models.

Figures that rest on the SRAM models
------------------------------------

Both SRAMs are the kit's abstract models: a LEF and a Liberty file, with no layout. The
Liberty views are typical only, so they stand in at SS and FF with a derate of 10% each way.
The kit ships no behavioural model of the instance buffer SRAM, and a lane buffer model
with other ports than its LEF. The project's own models in ``models/`` stand in for
simulation. The following figures are therefore estimates:

- every timing figure on a path into or out of an SRAM pin, at either level and in flat
  timing: the lane buffers' read and write paths and the instance buffers' paths;
- the power of both levels and of the four blocks below, and the static IR drop of both
  levels and their sum, which rest on the 3 mW and 6 mW estimates;
- DRC and LVS inside the SRAMs, which have no layout to check;
- the SRAMs' behaviour in the benches and the latency probe, which run on the project's
  models.

The top also sees each partition through its own abstract, the LEF and Liberty views that
the partition's flow writes. Flat timing of both netlists with their extracted parasitics
(``make flat-timing``) checks the paths across the partition boundary that the views hide.

Hand-off views
--------------

``make handoff`` is to build, for both levels, from the signed-off databases of the closing
run, into ``build/handoff/<level>/``:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed level, with the partitions merged into the top
   * - LEF
     - abstract of the outline, its pins and its blockages
   * - Liberty
     - timing model at SS, TT and FF
   * - netlist
     - final Verilog
   * - SPEF
     - extracted parasitics at each extraction corner
   * - SDC
     - one file for each mode, ``func`` and ``shift``

A manifest lists the files and the commit that they come from. None of it is committed.

The Liberty views are written by OpenROAD's ``write_timing_model``, one corner a session,
without the SDC's driving cells and port delays. ``write_timing_model`` leaves the SDC's
derates out of every arc. Their delay arcs take the derates that the integrator sets on the
block's cell. Their setup and hold arcs are measured again with the level's own 5% derates
by ``scripts/view_checks.tcl``, which replaces each written value (run record
``runs/part-views-2.rst``). The setup values of ``rst_n``, whose paths end under a
``set_max_delay``, keep the figure without derates. The partition's views for the top are
written the same way.

Four blocks on the line card
----------------------------

The line card's OTN framer carries four of these blocks for 1.6 Tb/s. Each block is
independent: it has its own 16 lanes, its own FEC decoder in its notch and its own register
port. No deskew or framing crosses between blocks. The four blocks can share one
``core_clk`` and one ``reg_clk`` source. Each needs its SerDes along its west edge and its
decoder in its notch. Four blocks draw about 0.91 W at 228.1 mW each (estimate, run
top-route-4).
