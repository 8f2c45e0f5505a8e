Plan of the receive lane-deskew and framer
==========================================

The block takes four 100G FlexO instances, each as four lanes of 64-bit words at 437 MHz,
and hands them to the FEC decoder as four aligned 128-bit streams at 1.0 GHz. Each
partition ``dsk_part`` finds and aligns the markers of its four lanes and removes the lane
skew in its four two-clock lane buffers. The top ``dsk_top`` removes the skew between
instances in its eight instance-buffer macros, locks the frames and drives the outputs.

These notes derive the main sizes and margins from the requirements, the architecture and
the specification. They also give the floorplan, clock, reset, power and Gray-bus plans.
Figures marked (estimate) rest on cell counts or macro models, and the first synthesis and
placement replace them. A measured figure names its run. Where it is marked "the closing run
replaces it", the ``make signoff`` run that closes the design gives the final figure.

Rates and throughput
--------------------

- A lane word takes 2.288 ns (1 / 437 MHz). At +100 ppm it takes 2.2881 ns, which is the
  period the constraints use.
- The marker period P is one frame of 1024 words, 2,343 ns. That is 13.0 times the worst
  lane skew of 180 ns, so markers recur at more than twice the skew.
- A lane carries 64 x 437 MHz = 27.97 Gb/s, and an instance 111.87 Gb/s. Across +/-100 ppm
  an instance carries 111.86 to 111.88 Gb/s.
- The partition reads at most one column every two core cycles, 256 bits in 2 ns, which is
  128 Gb/s. The load is 87.4%. A column arrives every 2.288 cycles and a read takes 2, so
  each column leaves 0.29 cycle of slack.
- The top carries 4 x 111.87 = 447.5 Gb/s on 4 x 128 = 512 Gb/s. At -100 ppm it carries
  447.44 Gb/s, 0.44 Gb/s above the bench goal of 447.0 Gb/s. A partition at -100 ppm stays
  0.16 Gb/s above its goal of 111.7 Gb/s.

Lane buffer and skew window
---------------------------

Each lane buffer holds 128 words, 292.9 ns of lane time.

- The worst lane skew, 180 ns, is 78.7 words, counted as 79.
- The other 49 words (112 ns) are the elastic margin.
- The write pointer reaches the read side in at most 0.8 ns and two core stages, about
  3 ns or two words.
- The read pointer reaches the write side in at most 0.8 ns and two lane stages, about
  5.4 ns or three words. The full test therefore sees up to three words more than are held,
  which errs on the safe side.
- All lanes share one frequency, and the read side can drain faster than a lane fills, so
  no backlog builds up over time. The ppm offset costs no margin.
- In the 430 ns case below, the earliest lane of the leading instance holds its own skew or
  160 ns, whichever is larger, so never more than 180 ns. With the crossings, at most 84
  words are expected in use and 44 words (100 ns) to spare.

The skew window W is 200 core cycles (200 ns).

- The lanes reach their markers up to 180 ns apart. A lane holds when its read pointer
  reaches the marker address, so the spread of hold times is the skew plus the jitter of
  the crossings. That jitter is at most one lane cycle of write timing and two core cycles
  of synchroniser sampling, about 5 ns. W must be at least 185 ns, and 200 ns leaves 15 ns.
- A window far shorter than P / 2 (1,172 ns) cannot pair a lane with a neighbouring
  marker.
- The first lane to hold fills while it waits. At W = 200 it takes in at most 88 words. At
  the largest ``cfg_window`` value, 255, it takes in 112 words, still below 128, so no window
  setting can overflow a holding lane.

Marker search and lock time
---------------------------

The bank of ``N_CMP`` comparators tests one group of offsets on every word, and each group
gets P words.

- Any P consecutive words hold one marker. After G = 64 / N_CMP periods every group has
  therefore seen a marker, even when the group schedule starts in the middle of the stream.
  The confirm comes one period later, so lock takes at most G + 1 periods from the first
  word of a clean stream.

.. list-table::
   :header-rows: 1

   * - ``N_CMP``
     - Groups
     - Lock time
     - Comparators in a partition
     - Comparators in all
   * - 64 (planned)
     - 1
     - 2 periods, 4.7 us
     - 256
     - 1,024
   * - 32
     - 2
     - 3 periods, 7.0 us
     - 128
     - 512
   * - 16
     - 4
     - 5 periods, 11.7 us
     - 64
     - 256

- A comparator is 16 nibble-difference cells and an "at most 3 of 16" threshold. CM is a
  constant, so a nibble difference is one four-input OR of window bits or their
  complements, and the bank shares the 128 complemented bits. A comparator takes about 45 cells
  (estimate), which is 11,500 cells in a partition at ``N_CMP`` = 64, 5,800 at 32
  and 2,900 at 16.
- After a slip the lane hunts again at the group of its old offset. At ``N_CMP`` = 64 it
  relocks within two periods.
- From a clean start the top passes through lane lock, the release, frame lock (two
  frames), MFAS lock (two steps), ARM and WAIT. In the reference model it reaches RUN
  5.9 frames (13.9 us) after the first word.

Instance buffer, hold and the 430 ns case
-----------------------------------------

Each instance buffer holds 128 columns, 292.9 ns, in two macros (even and odd columns).

- Instance skew, 250 ns, is 109.3 columns. Lane skew and instance skew add, so the
  partition outputs can lie 430 ns (187.9 columns) apart. One instance buffer cannot take
  that.
- At 118 columns (270 ns) the top raises ``dsk_hold``, and the partition stops reading its
  lane buffers. The lane buffers then take the rest, 430 - 270 = 160 ns, which is within
  the 180 ns that each lane buffer keeps for skew.
- A register at the top drives ``dsk_hold``, and the partition registers it again.
  A column counted at top edge X stops the partition's reads from edge X + 3. Columns read
  up to edge X + 2 still arrive, by edge X + 7. In those seven cycles the partition reads at
  most four columns, so at most 122 columns are held and 6 stay free.
- Columns alternate between the macros, and a column arrives at most every two cycles, so
  each macro sees a write at most every four cycles and a read likewise. When a read and a
  write meet on one macro the read goes first and the write waits one cycle. The next
  access to that macro is at least three cycles later, so no write waits twice. The last
  instance to arrive is read from its macro one cycle after the write, and never collides.

Latency to beat 1
-----------------

Latency counts from the core edge E0 that samples the lane buffer read address of the last
instance to arrive, to the edge that loads beat 1 of that column into the ``fec`` output
register. The limit is 14 cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Level
   * - E1
     - lane buffer read data
     - partition
   * - E2
     - beat 0, after the crossbar
     - partition
   * - E3
     - beat 1
     - partition
   * - E4
     - top input register (beat 1)
     - boundary
   * - E5
     - packed column, written to its macro or passed on
     - top
   * - E6
     - read register, from the macros or the packer
     - top
   * - E7
     - ``fec`` output register, beat 0
     - top
   * - E8
     - ``fec`` output register, beat 1
     - top

- The count is 8 cycles. Two more are kept for wire stages where a route needs one, so the
  first budget is 10 cycles and 4 stay spare.
- The longest route runs about 260 um from a read register to the farthest ``fec`` pin. It
  takes about 170 ps repeated on M5 at SS, well inside a cycle, so no wire stage is expected.
- The top reads at most one column every two cycles. When two instances arrive within a
  cycle of each other, a read can wait one cycle, and the count is then 9.

Crossings and Gray buses
------------------------

There are 32 Gray buses of 8 bits: per lane, the write pointer to the core side and the read
pointer back. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 0.8 ns, with
``set_false_path -hold``.

- The requirement is a bit arrival spread of 200 ps and at most 800 ps to the first
  synchroniser, for every bus at every corner.
- Each bus's launch flops are placed together, and its first synchroniser stages together. The
  lane band and the core strip lie about 10 to 30 um apart (estimate), so the wire takes
  well under 100 ps and the spread is the one that matters.
- Hold repair adds no buffer to these paths, because their hold is false. Repair at FF can
  therefore not widen the spread.
- The per-lane Gray-bus report measures both figures for each bus at SS and at FF.

The marker notice leads the Gray pointer that covers its word by two lane cycles, 4.58 ns
at +100 ppm.

- The notice arrives within 0.8 ns and is usable on the core side within two more core
  edges and one edge of sampling, at most 3.8 ns after launch.
- The pointer launches 4.58 ns after the notice and also needs two core stages, so it is
  usable no earlier than 6.6 ns after the notice's launch.
- The core side therefore holds the marker address at least two core cycles before it can
  read the marker word.

Cell estimates
--------------

The architecture plans 25,000 cells per partition and 14,000 at the top. The count by unit
(all estimates):

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Flip-flops
     - Cells
   * - marker comparators, 4 x 64
     -
     - 11,500
   * - rest of the four lane front-ends (window, barrel shifter, lock, LM, write side)
     - 1,800
     - 4,500
   * - core side (read sides, deskew, crossbar, output registers)
     - 800
     - 2,000
   * - hold delay on the 256 ``lane_data`` inputs
     -
     - 500
   * - clock muxes, synchronisers, clock trees
     - 100
     - 300
   * - total before timing repair
     - 2,700
     - 18,800

.. list-table::
   :header-rows: 1

   * - Top unit
     - Flip-flops
     - Cells
   * - four instance paths (input, packer, wait, read and output registers)
     - 4,600
     - 6,400
   * - overhead capture, 4 x 7 words and the MFAS
     - 1,800
     - 2,000
   * - register block, port and crossings
     - 450
     - 2,000
   * - frame locks and alignment controller
     - 200
     - 400
   * - port buffers (1,040 lane, 524 FEC, about 100 south)
     -
     - 1,700
   * - clock muxes, synchronisers, clock trees
     - 50
     - 300
   * - total before timing repair
     - 7,100
     - 12,800

The difference to the architecture's figures is room for timing repair. The comparators
are most of a partition, so ``N_CMP`` = 32 would save about 5,700 cells in each.

Synthesis corrects both estimates:

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Corrected estimate
     - Source
   * - partition, ``N_CMP`` = 32
     - 25,000
     - 26,398
     - about 26,400
     - run part-synth-ncmp
   * - top
     - 14,000
     - 20,473
     - about 20,500
     - sign-off figure ``synth_cells``, runs top-route-4 and top-route-5

- ``N_CMP`` = 32 is the accepted value nearest the partition estimate. At 64 the partition
  synthesized to 35,126 cells (run part-synth-ncmp).
- The top's first count left out most of the overhead capture. That unit alone takes about
  4,800 cells after placement (run top-place-1), against the 2,000 counted above.
- ``make top-units`` synthesizes the top again with each unit kept as a module of its own,
  and counts its cells by unit (``scripts/top_units.tcl``; excerpt in
  ``runs/dsk_top/top-units.txt``, on the partition views of run part-route-5). The kept
  boundaries cost 224 cells against the flow's flat synthesis of run top-route-5 (20,709
  against 20,485, each with a macro counted as one cell):

.. list-table::
   :header-rows: 1

   * - Top unit
     - Estimate, cells
     - Synthesized, cells
     - Synthesized, flip-flops
   * - four instance paths (the ``dsk_inst_buffer`` instances, 8 SRAM macros among their
       cells)
     - 6,400
     - 10,408
     - 3,288
   * - overhead capture
     - 2,000
     - 6,732
     - 1,897
   * - register block and port
     - 2,000
     - 1,520
     - 224
   * - frame locks and alignment controller
     - 400
     - 2,030
     - 274
   * - port buffers
     - 1,700
     - 0 (placement inserts them)
     -
   * - clock muxes and reset synchronisers
     - 300
     - 14 (clock tree synthesis adds the trees)
     - 4
   * - the four partitions (hard macros) and the top module's own cells
     -
     - 5
     - 0
   * - total
     - 12,800
     - 20,709
     - 5,687

- The overhead capture is 4,700 cells over its estimate, the instance paths 4,000 and the
  frame locks and alignment controller 1,600. Together they make the difference.
- The corrected estimate for the top is about 20,500 cells at synthesis. Placement adds the
  port buffers and timing repair, and clock tree synthesis the trees.
- Routed, with clock, hold and slew buffers, the top holds 28,685 logic cells (run
  top-route-5, ``make top-final-reports``), and all levels 136,721. Sign-off's ``size``
  check passed on that run.

Partition floorplan
-------------------

The partition is built at 63.18 x 153.36 um (9,689.3 um2), a core of 61.02 x 151.20 um
(9,226.2 um2) inside a 1.08 um ring, at 48% utilization. The first estimate was about
55 x 138 um.

- The floorplan hook sizes the core for 48% from the cell area at floorplan (the synthesized
  netlist with its scan flops), the four lane buffers and the taps, at an aspect ratio of
  2.5. It rounds the height up to four rows (1.08 um) and the width up to 0.108 um.
- Four lane bands need at least 4 x 34.29 um = 137.16 um of height, since each band holds a
  lane buffer and a 0.54 um gap in whole rows. The aspect ratio asks for more, so it sets
  the height.
- The die goal is 9,770 um2. The routed partition of run part-route-3 holds 3,292.0 um2 of
  cells, 49.0 um2 of taps and 1,123.6 um2 of lane buffers, 4,464.6 um2 in all. At 48% that
  needs a core of 9,301 um2, about 61.0 x 152.5 um at 2.5:1. With the 1.08 um ring the die
  is about 63.2 x 154.6 um, 9,767 um2, rounded to 9,770 um2.
- The built die is 80 um2 under that goal, because it was sized from the cells before
  placement. Utilization is 46.8% after placement (run part-place-1) and 48.9% after routing
  (run part-route-5). Clock and repair buffers make the difference.
- The four ``fakeregfile_128x64`` (8.36 x 33.6 um) stand in a column on the east edge, pins
  facing west, each centred on its lane band. A band is a quarter of the core height,
  37.8 um, so 4.2 um lie between stacked lane buffers. Rows stop 2.16 um from each buffer,
  so no cell stands in those gaps.
- Each lane's 64 data pins and its clock pin sit at the middle of its band on the west edge,
  65 pins on M4 at four tracks a pin (12.5 um). ``lane_data[31:0]`` lie south of the clock
  and ``lane_data[63:32]`` north of it.
- A lane band takes about 30 um of the width (estimate). The core strip runs between the
  bands and the macro column. The crossbar and output registers sit at mid-height beside
  the east pins.
- The 132 ``dsk_*`` pins sit on M6 at mid-height over lane buffers 1 and 2, at two tracks a
  pin (0.128 um), which is 16.9 um of edge. M4 would need 6.3 um at one track a pin, but the
  gap at mid-height between lane buffers 1 and 2 is 4.2 um (87 tracks). M5 runs north-south
  and cannot carry an east pin.
- ``core_clk``, ``scan_clk``, ``cfg_*`` and ``sts_*`` join the same east span, with two free
  places either side of each clock. That makes 205 pins in 207 places, 26.5 um centred on
  the core's mid-height. Lane buffers 1 and 2 span about 71 um from the foot of one to the
  top of the other.
- ``scan_clk`` stands two free tracks from ``core_clk``. The top joins both pins to one net
  of its core tree. On the south edge, that net ran 100 um round the partition, and the
  partition was clocked up to 112 ps late in shift at FF (wires estimated from placement).
- ``rst_n``, ``test_mode``, ``scan_en`` and the chain inputs sit on the south edge over the
  core strip, on M5 at four tracks a pin, and the chain outputs on the north edge at the
  same place. The top then passes each chain straight up the stack.
- The partition routes to M6.

Top floorplan
-------------

The top is an L in a bounding box of 199.98 x 635.04 um (126,995 um2), of which the L covers
about 89,000 um2. The FEC decoder fills the northeast notch, which starts at x = 120.204 um
and y = 158.76 um. The first estimate was about 200 x 575 um with the notch at x = 115 um
and y = 140 um. The outline hook draws the L from the partition's LEF, the SRAM's LEF and
the edge gaps and channels of the top's configuration.

- West column, from west to east: a 2.16 um edge gap, the partition (63.18 um), a 10.80 um
  channel with the packer and read registers, the two ``fakeram7_64x256`` (33.25 x 46.8 um)
  with pins facing west, and a 10.80 um channel to the notch. That is 120.19 um, and the
  notch's west wall lies on the next site boundary (0.054 um), at x = 120.204 um.
- Height: edge gaps of 2.70 um at the south and north, four partitions of 153.36 um and
  three channels of 5.40 um between them, 635.04 um in all.
- The notch's floor lies in the middle of the channel above ``u_part0``, at
  y = 2.70 + 153.36 + 2.70 = 158.76 um.
- The width, 199.98 um, is the architecture's 200 um on the site grid (3,703 sites). It
  leaves 79.78 um of floor east of the notch's wall. ``fec0`` and ``fec1`` take half of it
  each, 131 pins at 0.289 um, which is six M5 tracks a pin.
- The die goal is 127,400 um2. It is this bounding box with the partition at its 9,770 um2
  goal, which makes the L 0.54 um wider (200.52 x 635.04 um, 127,338 um2). Runs top-route-4
  and top-route-5 measured 126,995 um2.
- The two SRAMs of an instance are stacked about the partition's mid-height, 2.16 um apart,
  ``u_ram_even`` south and ``u_ram_odd`` north. Abutted, the upper SRAM's lowest pin wire
  broke metal spacing against the lower SRAM. A pair takes 95.76 um of the partition's
  153.36 um height.
- The channels are 5.40 um between partitions and 10.80 um beside the macros. Run
  top-route-5 measured 5.42 um between partitions and 10.80 um from partition to SRAM, and
  every channel within the 12 um limit (``make top-final-reports``).
- A 10.8 x 153.36 um channel offers 1,656 um2 to its instance path of about 1,150
  flip-flops (about 330 um2 of flops, estimate).
- The foot of the L, below the notch, is 199.98 x 158.76 um. East of ``u_part0``'s macros it
  is about 90.6 um wide, and holds the controller, the overhead capture, the register block
  and the output registers of ``fec0`` and ``fec1``.
- ``fec2`` and ``fec3`` leave on the notch's west wall beside their macros, ``fec0`` and
  ``fec1`` on its floor. Each output has 131 pins, spread over its SRAM pair's height on
  M4 on the wall, or over half the floor on M5. A wall pin keeps two M4 tracks from every VSS
  rail row, where the grid's last M5 straps have their via stacks.
- The 1,040 lane pins sit on the west edge, each lane's pins in front of its band. The
  register port, clocks, reset and scan pins (105 in all) sit on the south edge.
- The top routes to M7. The core stands 0.54 um inside the die. On the notch's wall and
  floor, M2 and M3 obstructions cover that margin, where detailed routing had put jogs
  within spacing of the die's edge.

Clock plan
----------

- Each level muxes its own domains to ``scan_clk`` under ``test_mode``. A partition has five
  muxes (four lanes and core), the top two (core and reg). The trees start after the muxes.
- The partitions' ``scan_clk`` pins hang on the top's core tree, beside their ``core_clk``
  pins. In shift, the scan flops of both levels then share one tree. Fed from the
  ``scan_clk`` port apart from that tree, the partitions were clocked 300 ps before the
  top's flops in shift, and hold on their outputs into the top could not be met without
  breaking setup in func.
- Each lane tree serves one lane band and the write clock of its lane buffer. Its skew
  limit is 80 ps and its insertion limit 350 ps from the partition pin.
- ``lane_data`` is timed against the pin edge of its clock with 0.05 ns minimum input
  delay. A capture flop sees its clock one insertion later, so every input needs delay of
  about the FF insertion plus the flop's hold and 10 ps of uncertainty, less 0.05 ns. At SS
  the input has 2.288 - 0.070 - 0.90 = 1.32 ns for setup, plus the insertion, so that delay
  costs no setup. The lane trees are kept short, which keeps the 256 delay chains of a
  partition short.
- The partition's core tree serves the core strip, the read clocks of the four lane buffers
  and the output registers.
- The top's core tree feeds its own registers and the ``core_clk`` pins of the four
  partitions, and each partition adds its mux and tree. The limits are 600 ps of insertion
  from the top pin to any register at either level, and 100 ps of skew across the levels.
- All four partitions carry the same tree, so the top balances its own registers against
  the pin latency plus the partition's latency from its timing model. Our first split is
  about 250 ps inside a partition and about 350 ps from the top pin to the partition pins,
  with about half the skew at each level (estimate).
- The partitions' ``core_clk`` pins stay off the tree builder's input. On its macro tree
  they took the clock 290 to 390 ps after the top pin at SS (routed top of commit 68c93b5),
  and the builder slowed the register tree to match that tree plus the partitions' own
  insertion. After the tree, a buffer beside the clock mux feeds four buffered wires, one
  to each pin. Clock buffers beside a pin then bring it to the top registers' mean arrival
  less the partition's ``max_clock_tree_path`` (169.5 ps at SS).
- A register more than 35 um from its leaf buffer moves to a copy of that buffer fed from
  the same parent. The builder's clusters follow the narrow channels, and six leaves of 25
  registers ran 70 to 150 um along them, with up to 123 ps of clock slew at TT.
- Leaves at the far ends of the logic column stand up to 130 um from the buffer that feeds
  them. Where one feed has two or more such leaves, they move to a copy of that feed's
  driver, on the same parent net, at their centre or halfway to it. The copy stays only
  where the estimate reads the latest leaf below that parent net earlier.
- The builder balances the tree's levels, not its wires. After it, every leaf whose
  registers take the clock more than 45 ps before the latest leaf (SS, wires estimated from
  placement) gets a clock buffer in front of its leaf buffer, one a pass, until it is within
  45 ps. The delay buffers between the clock mux and the tree's root then follow the top
  registers' raised mean, so the latest leaf, which sets the insertion, comes earlier.
- The placement estimate misses some clock nets by 40 to 70 ps: nets that cross the SRAM
  column, and long feeds that routing puts on the upper layers. The ECO stage measures the
  leaves again on the extracted wires at SS. Every core tree buffer whose leaves all lie
  more than 30 ps after the median leaf takes its faster flavour, and every one whose leaves
  all lie more than 20 ps before it takes its slower flavour. The flavours share footprint
  and pins, so no wire changes.
- ``reg_clk`` has one tree at the top, over the register block in the foot of the L.
- The crossings are bounded by data path delay alone, so no tree has to be balanced against
  another domain.

Reset
-----

``rst_n`` is asynchronous and active low at both levels. It reaches only the clear pins of
the reset synchronisers, two flops each: the top's core and register synchronisers, and in
each partition the four lane synchronisers and the core synchroniser. Release then takes two
edges of each domain's own clock.

The bound
~~~~~~~~~

- Sign-off asks for a bound on every asynchronous input, as ``set_max_delay
  -ignore_clock_latency`` with ``set_false_path -hold``. The requirements give no delay for
  ``rst_n``.
- It is bounded like a crossing: 800 ps from the top's ``rst_n`` port to every synchroniser.
  That is the requirements' figure for a Gray bus to its first synchroniser.
- 800 ps is under the 1.0 ns core period. Every synchroniser of both levels therefore sees a
  reset edge within one core cycle of the port. An assertion clears every domain within
  0.8 ns, and a release reaches every synchroniser within 0.8 ns.
- In shift the tester holds ``rst_n`` against ``scan_clk``. Sign-off then checks recovery
  and removal from ``scan_clk``, and the bound does not apply.

The split across levels
~~~~~~~~~~~~~~~~~~~~~~~

A path into a partition's synchronisers crosses the partition's ``rst_n`` pin. Each level
times only its own side of that pin. The top sees the partition's timing view, which hides
the wire behind the pin, and the partition's own run starts at the pin. With the whole
800 ps at each level, the two sides can add up to 1,600 ps. Flat timing of run top-route-4
(``make flat-timing``) read this path at -102.6 ps at SS, into ``u_part3``'s ten
synchroniser flops.

The bound is therefore split at the pin:

- the partition bounds 300 ps from its ``rst_n`` pin to its synchronisers
  (``flow/dsk_part/dsk_part.sdc``);
- the top bounds 500 ps from its ``rst_n`` port to the four partition pins, and keeps 800 ps
  to its own two synchronisers (``flow/dsk_top/dsk_top.sdc``).

Both bounds ignore clock latency and lie end to end on one path, so a path through a
partition takes at most 500 + 300 = 800 ps, the whole bound.

The shares follow the wires (estimates, at about 170 ps per 260 um of repeated M5 at SS, as
in Latency to beat 1):

- The top's longest reset wire runs from its port on the south edge, at about x = 105 um,
  to ``u_part3``'s pin on that partition's south edge, at about x = 42 um and y = 479 um.
  That is about 540 um, or 350 ps, and leaves 150 ps of the 500 ps for buffers and slew.
- Inside a partition the pin sits on the south edge, so the farthest synchroniser is at most
  the partition's height (153 um) and about 40 um across from it. That is about 195 um, or
  130 ps, and leaves 170 ps of the 300 ps.

The partition signed off with the 300 ps bound (runs part-route-4 and part-route-5; its
worst reset path was not read).

The split missed one term. The partition's view gives its ``rst_n`` pin a setup time of
102.3 ps against its lane clock, so the top's wire has 397.7 ps of the 500 ps, not 500 ps.
Run top-route-5 missed that bound at sign-off: the wire to ``u_part3/rst_n`` took 680 ps at
SS (-282.2 ps). The flow's mode had left the bound untimed (run top-grt-2). With it timed,
global routing reads -17.6 ps. Flat, with the 800 ps bound from the port, the same run reads
-161.0 ps into ``u_part3``'s synchronisers (``make flat-timing``). The 150 ps of the top's
share for buffers and slew above is therefore short by the view's setup time.

The top's wire is therefore built as a trunk of its own, after global placement
(``flow/dsk_top/partition_nets.tcl``):

- No buffer sits over a partition. The flow's tree ran up x = 42 um over the partitions,
  with a hop of 155 um across ``u_part0`` (125.4 ps at SS, run top-grt-2).
- The trunk runs up the channel between the partitions and the SRAMs, at x = 70.74 um: 7
  ``BUFx12f_ASAP7_75t_SL``, at most 80 um apart. The buffer in the channel below each of
  ``u_part1`` to ``u_part3`` drives that partition's pin, 29 um to the west.
- ``u_part0``'s pin stays on the port buffer's net, 63 um from the port.
- At global routing the wire to ``u_part3/rst_n`` takes 367.2 ps, 30.5 ps inside the
  397.7 ps (run top-grt-3).
- At sign-off the bound to ``u_part3/rst_n`` holds with +33.4 ps at SS, and flat timing
  finds no reset path under the whole 800 ps (run top-route-6).

Power plan
----------

- Rails run on M1 and M2 along the rows.
- A partition has M5 and M6 straps over its cells, and its supply pins are its M6 straps.
  Every lane buffer gets M5 straps over its M4 supply pins. No M6 strap crosses the east
  pin span. The cells below that span are fed from the M5 straps.
- The top has the same M5 and M6 mesh over its own cells, and M7 to M9 over the whole L.
  M7 joins the partitions at their M6 straps. Each ``fakeram7_64x256`` gets M5 and M6 straps
  over its M4 pins.
- The supply enters the top at stated points on the M9 straps, not over every strap. The
  pitch of those points comes from the first ``ir`` run at the top.
- The static IR drop limit is 3% per rail in all. It is split as 1% inside a partition
  (7 mV of 0.7 V), from the partition's own run fed at its pins, and 2% at the top (14 mV).
  The drops add, so the project's report adds each partition's drop to the top's drop at
  that partition's pins.
- The macros draw 16 x 3 mW + 8 x 6 mW = 96 mW (estimates).
- At the architecture's planning density of about 3 W/mm2, the L draws about 0.23 W, of
  which 96 mW are macros (estimate). A partition draws about 23 mW, of which 12 mW are its
  lane buffers. Those alone give 1.2 W/mm2 over the built partition of 9,689 um2.
- Sign-off gives 35.1 mW for the partition (run part-route-5) and 228.5 mW for the top
  (run top-route-5), which counts each partition at its own run's figure and each macro at
  its estimate.

Threshold voltage mix
---------------------

SLVT cells may make up at most 28% of the cells at each level and in all. They leak most
and add to the static drop. They are used only where timing repair needs them. The project's
report counts them in each level's netlist and over the whole block.

What the reference model confirms
---------------------------------

The reference model's self-test runs four instances at +100 and -100 ppm, with 180 ns of
lane skew and 250 ns of instance skew (partition outputs 410 to 430 ns apart). It gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived above
     - Model
   * - lock time, worst case, ``N_CMP`` 64, 32, 16
     - 2, 3, 5 periods
     - 2.000, 3.000, 5.000 periods
   * - most words in a lane buffer
     - 84
     - 83
   * - most columns in an instance buffer
     - 122
     - 121
   * - latency to beat 1
     - 8, or 9 after a deferred read
     - 8 to 9 cycles
   * - writes that wait twice
     - none
     - none
   * - throughput at the top
     - 447.44 to 447.53 Gb/s
     - 447.5 to 447.6 Gb/s over 2,048 columns

The model measures throughput over 2,048 columns, so its figure can differ from the rate by
one column in 2,048 (0.05%).
