Plan of the receive lane-deskew and framer
==========================================

The block takes four 100G FlexO instances, each as four lanes of 64-bit words at 437 MHz,
and hands them to the FEC decoder as four aligned 128-bit streams at 1.0 GHz. Each
partition ``dsk_part`` finds and aligns the markers of its four lanes and removes the lane
skew in its four two-clock lane buffers. The top ``dsk_top`` removes the skew between
instances in its eight instance-buffer macros, locks the frames and drives the outputs.

These notes derive the main sizes and margins from the requirements, the architecture and
the specification. They also give the floorplan, clock, power and Gray-bus plans. Figures
marked (estimate) rest on cell counts or macro models, and the first synthesis and
placement replace them.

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

- The worst lane skew, 180 ns, is 78.7 words. We count 79.
- The other 49 words (112 ns) are the elastic margin.
- The write pointer reaches the read side in at most 0.8 ns and two core stages, about
  3 ns or two words.
- The read pointer reaches the write side in at most 0.8 ns and two lane stages, about
  5.4 ns or three words. The full test therefore sees up to three words more than are held,
  which errs on the safe side.
- All lanes share one frequency, and the read side can drain faster than a lane fills, so
  no backlog builds up over time. The ppm offset costs no margin.
- In the 430 ns case below, the earliest lane of the leading instance holds its own skew or
  160 ns, whichever is larger, so never more than 180 ns. With the crossings we expect at
  most 84 words in use and 44 words (100 ns) to spare.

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
  complements, and the bank shares the 128 complemented bits. We count about 45 cells a
  comparator (estimate), which is 11,500 cells in a partition at ``N_CMP`` = 64, 5,800 at 32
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
- We drive ``dsk_hold`` from a register at the top, and the partition registers it again.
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

- The count is 8 cycles. We keep two more for wire stages where a route needs one, so the
  first budget is 10 cycles and 4 stay spare.
- The longest route runs about 260 um from a read register to the farthest ``fec`` pin. It
  takes about 170 ps repeated on M5 at SS, well inside a cycle, so we expect no wire stage.
- The top reads at most one column every two cycles. When two instances arrive within a
  cycle of each other, a read can wait one cycle, and the count is then 9.

Crossings and Gray buses
------------------------

There are 32 Gray buses of 8 bits: per lane, the write pointer to the core side and the read
pointer back. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 0.8 ns, with
``set_false_path -hold``.

- The requirement is a bit arrival spread of 200 ps and at most 800 ps to the first
  synchroniser, for every bus at every corner.
- We place each bus's launch flops together and its first synchroniser stages together. The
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

The architecture plans 25,000 cells per partition and 14,000 at the top. Our count by unit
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

Partition floorplan
-------------------

The partition is about 55 x 138 um (2.5:1), 7,590 um2, at 48% utilization.

- The four ``fakeregfile_128x64`` (8.36 x 33.6 um) stand in a column on the east edge, pins
  facing west. They take 134.4 um of the 138 um edge.
- Each lane has a band about 34.5 um tall beside its lane buffer. The band's data and clock
  pins sit at its middle on the west edge, 65 pins on M4 at four tracks a pin (12.5 um).
- A lane band takes about 30 um of the width (estimate). The core strip runs between the
  bands and the macro column. The crossbar and output registers sit at mid-height beside
  the east pins.
- After the lane buffers, 6,466 um2 remain. At 48% that is 3,100 um2 of cells, or
  0.124 um2 a cell at 25,000 cells.
- The 132 ``dsk_*`` pins sit on M6 at mid-height over lane buffers 1 and 2, at two tracks a
  pin (0.128 um), which is 16.9 um of edge. M4 would need 6.3 um at one track a pin, but the
  gaps between the lane buffers add up to 3.6 um. M5 runs north-south and cannot carry an
  east pin.
- ``core_clk``, ``scan_clk``, ``cfg_*`` and ``sts_*`` join the same east span, with free
  tracks either side of each clock. That makes 205 pins and about 26 um, still within the
  67 um of lane buffers 1 and 2.
- ``scan_clk`` stands two free tracks from ``core_clk``. The top joins both pins to one net
  of its core tree; on the south edge, that net ran 100 um round the partition, and the
  partition was clocked up to 112 ps late in shift at FF (wires estimated from placement).
- Reset, test control other than ``scan_clk`` and the chain inputs sit on the south edge over the core strip,
  and the chain outputs on the north edge. The top then passes each chain straight up the
  stack.
- The partition routes to M6.

Top floorplan
-------------

The top is an L of about 200 x 575 um, about 78,000 um2. The FEC decoder fills the
northeast notch.

- West column, from west to east: the partition (55 um), a channel with the packer and read
  registers, the two ``fakeram7_64x256`` (33.25 x 46.8 um) stacked 2.16 um apart with pins
  facing west, and a channel to the notch. Abutted, the upper SRAM's lowest pin wire broke
  metal spacing against the lower SRAM. With channels of 10.8 um and a 2.2 um edge gap that is
  112 um, so the notch's west wall lies at about x = 115 um.
- The two macros of an instance take 93.6 um of the partition's 138 um height.
- Four partitions take 552 um of the 575 um height. The 23 um left holds the three channels
  between partitions and the edge gaps, so those channels are about 5 um. The 12 um limit
  binds the channels beside the macros.
- A 10.8 x 138 um channel offers 1,490 um2 to its instance path of about 1,150 flip-flops
  (about 330 um2 of flops, estimate).
- The notch starts above ``u_part0``, at about y = 140 um. The foot of the L east of
  ``u_part0``'s macros, about 88 x 140 um, holds the controller, the overhead capture, the
  register block and the output registers of ``fec0`` and ``fec1``.
- ``fec2`` and ``fec3`` leave on the notch's west wall beside their macros, ``fec0`` and
  ``fec1`` on its floor. Each output has 131 pins, spread over its SRAM pair's height on
  M4 on the wall, or over half the floor on M5. A wall pin keeps two M4 tracks from every VSS
  rail row, where the grid's last M5 straps have their via stacks.
- The 1,040 lane pins sit on the west edge, each lane's pins in front of its band. The
  register port, clocks, reset and scan pins (105 in all) sit on the south edge.
- The top routes to M7. The core stands 0.54 um inside the die; on the notch's wall and
  floor, M2 and M3 obstructions cover that margin, where detailed routing had put jogs within
  spacing of the die's edge.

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
  costs no setup. We keep the lane trees short, which keeps the 256 delay chains of a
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
- ``reg_clk`` has one tree at the top, over the register block in the foot of the L.
- The crossings are bounded by data path delay alone, so no tree has to be balanced against
  another domain.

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
  lane buffers. Those alone give 1.6 W/mm2 over the partition.

Threshold voltage mix
---------------------

SLVT cells may make up at most 28% of the cells at each level and in all. They leak most
and add to the static drop. We use them only where timing repair needs them. The project's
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
