Specification of the receive lane-deskew and framer
====================================================

The block takes four 100G FlexO instances, each as four 28 Gb/s lanes, and delivers
the four instances to the FEC decoder as aligned frames. It is built in two levels.
The partition ``dsk_part`` holds one instance: four lane front-ends on their recovered
clocks, four two-clock lane buffers and the core-side deskew. The top ``dsk_top`` places
four partitions as ``u_part0`` (south) to ``u_part3`` (north) and removes the skew between
instances, locks the frames, captures the overhead and drives the FEC output.

This document gives every bit and cycle that the RTL, the benches and the reference model
share. The requirements and the architecture stand above it. Sizes and margins are derived
in the plan. The ports and registers are specified in the interface description.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period used for timing
     - Source
   * - ``lane_clk0`` to ``lane_clk15``
     - 437 MHz, within 100 ppm
     - 2.288 ns
     - SerDes recovered, asynchronous to every other clock
   * - ``core_clk``
     - 1.0 GHz
     - 1.000 ns
     - chip PLL, through both levels
   * - ``reg_clk``
     - 200 MHz
     - 5.000 ns
     - management fabric, asynchronous
   * - ``scan_clk``
     - 100 MHz
     - 10.000 ns
     - tester, shift only

All 16 lanes come from one transmitter, so they share one frequency within the 100 ppm
band, each with its own phase.

Lane format
-----------

Words and bit order
~~~~~~~~~~~~~~~~~~~

A lane carries 64-bit words. Bit 63 of a word is sent first. The transmitted bit stream of a
lane is ``s[64n + j] = w[n][63 - j]`` for transmitted word ``w[n]``. The SerDes word boundary
is arbitrary. The received word ``r[m]`` holds ``r[m][63 - j] = s[64m + j - o]`` for a fixed
offset ``o`` in 0 to 63. The receiver keeps a 128-bit window ``{r[m-1], r[m]}``, and the
aligned word at offset ``o`` is bits ``127 - o`` down to ``64 - o`` of that window. With this
rule the window of received words ``m-1`` and ``m`` yields transmitted word ``m-1``.

A bit slip of the SerDes moves ``o`` by one. Offset 63 plus one slip is offset 0 one word
later.

Frame
~~~~~

A frame is 1024 columns. A column is one word from each of the four logical lanes of an
instance, so a frame is 1024 words on every lane. The marker period P is one frame: 1024
lane words, 2.343 us at 437 MHz.

.. list-table::
   :header-rows: 1

   * - Column
     - Logical lane
     - Content
   * - 0
     - all
     - CM, the alignment marker: ``64'h0FBE_B716_6651_B3C4``, equal on every lane
   * - 1
     - all
     - LM, the lane marker (below)
   * - 2
     - 0
     - FAS ``48'hF6F6_F628_2828`` in bits 63:16, MFAS in bits 15:8, reserved byte in bits 7:0
   * - 2
     - 1 to 3
     - slice overhead words 0 to 2
   * - 3
     - 0 to 3
     - slice overhead words 3 to 6
   * - 4 to 1023
     - all
     - payload

MFAS counts frames modulo 256 and steps by one each frame. The slice overhead is seven
words (56 bytes). The reserved byte of column 2, lane 0 is not captured.

The lane marker of logical lane ``l`` (0 to 3) of instance ``i`` (0 to 3) is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 63:56
     - ``l``
   * - 55:48
     - ``~l`` (8-bit complement)
   * - 47:40
     - ``i``
   * - 39:32
     - ``~i``
   * - 31:0
     - ``32'h0368_2CEC``

An LM is valid when bits 55:48 equal the complement of bits 63:56 and bits 63:58 are zero.
The pattern of CM and the fill of LM were chosen so that every shifted window over CM and
any LM differs from CM in at least 14 nibbles (the reference model checks this).

Skew
~~~~

- Lane skew inside an instance is at most 180 ns (79 words).
- Instance skew is at most 250 ns (110 columns), counted between the instances' earliest
  lanes. The two add, so partition outputs can be 430 ns apart.
- P is 13 times the worst lane skew, so a lane never confuses two markers.

Partition
---------

Lane front-end (``dsk_lane_rx``, on ``lane_clk<k>``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Input and window.** ``lane_data<k>`` is registered on every lane clock edge. The previous
word is kept, and the two form the window ``{r[m-1], r[m]}``.

**Comparators.** The bank has ``N_CMP`` comparators (parameter, 16, 32 or 64; 64 planned).
The bank covers the offsets of one group, ``g * N_CMP`` to ``g * N_CMP + N_CMP - 1``, with
``G = 64 / N_CMP`` groups. Comparator ``j`` tests offset ``o = g * N_CMP + j`` on every word:
it matches when at most 3 of the 16 nibbles of the aligned word at ``o`` differ from CM.
The lowest matching offset wins.

**Search and lock.** Each lane runs this state machine on its aligned words.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next
   * - HUNT
     - The bank tests group ``g`` on the P words that follow entry to HUNT or the last
       change of group. A word exactly P words after an unlock at column 0 is therefore
       still tested in the old group. After a reset, HUNT starts at group 0.
     - A match at ``o``: CONFIRM, with ``o`` stored. No match in P words: the next group.
   * - CONFIRM
     - The bank holds the group of ``o``. Exactly P words after the first match, comparator
       ``o`` is tested once.
     - Match: LOCKED, and that word is column 0. No match: HUNT at the same group.
   * - LOCKED
     - The column counter runs 0 to 1023. At column 0 comparator ``o`` is tested.
     - Four misses in a row, or a buffer overflow: HUNT at the group of ``o``.

Lock takes at most ``G + 1`` marker periods, counted from the first window whose two words
are both taken after the lane's reset release. A miss
while LOCKED is counted but changes nothing else. The lane stays locked and keeps its
column count.

**Alignment.** While LOCKED, a barrel shifter takes the aligned word at ``o`` from the
window on every lane cycle. Column numbers follow the aligned words.

**Lane marker.** At column 1 the LM is tested. A valid LM loads the lane number and sets
``num_valid``. An invalid LM leaves the number as it was and sends one LM-error event to
the core side. Entry to LOCKED clears ``num_valid``.

**Writes.** While LOCKED, every aligned word is written to the lane buffer, column 0 first.
The column 0 word of the fourth miss is not written.
The write pointer is 8 bits, binary and Gray. The address is its low 7 bits. Only ``rst_n``
resets the pointers.

**Full and overflow.** The write side synchronises the Gray read pointer (two stages) and
computes the words in use. The buffer is full at 128 words. A word that arrives while the
buffer is full is discarded, and the write pointer does not move. This is an overflow. The
lane sends one overflow event, cancels its marker notice and returns to HUNT. Words are then
not written until the lane locks again.

**Marker notice.** For each column 0 written while LOCKED, the lane launches a marker notice
to the core side. The notice is a toggle and a bundle held stable until the next toggle:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Content
   * - ``addr``
     - 7
     - buffer address of the column 0 word
   * - ``num_valid``
     - 1
     - a valid LM has been seen since this lock, this frame's LM included
   * - ``lane_num``
     - 2
     - the lane number
   * - ``offset``
     - 6
     - ``o``

The toggle is launched after the LM of the same frame has been tested and at least two lane
cycles before the write that moves the Gray pointer past the column 0 word. The core side
therefore holds the notice before it can read that word. Notices are P words apart, so the
bundle is stable for 1023 lane cycles after each toggle.

The lane also sends its lock state as a level, and the LM-error and overflow events as
toggles. Each event is at least P words from the next of its kind.

Lane buffer
~~~~~~~~~~~

Each lane has one ``fakeregfile_128x64`` behind the wrapper ``dsk_lane_buffer``: 128 words
of 64 bits, written on the lane clock and read on the core clock. 128 words are 293 ns of
lane time. The worst lane skew takes 180 ns of it, and the rest is elastic margin. Writes
use a full mask. A read samples the address on the core edge, and the word is at the output
after that edge.

Core side (``dsk_core``, on ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Read side of each lane.** The Gray write pointer is synchronised in two stages and
converted to binary. The lane is empty when the read pointer equals it. The marker notice is
synchronised by its toggle. On each toggle the bundle is captured and the lane's marker is
pending. A later notice replaces a pending one.

**Reset of the core side of a lane.** The core side of lane k stays in reset until the lane's
reset release is seen on ``core_clk`` through a synchroniser. Until then the lane counts as
unlocked.

**Deskew.** The rule is that of the thread 'A Question about Inter Packet Gap and SOP Lane
alignment' (Shahar, 20 July 2000): each lane reads on to its marker and holds there, and the
lanes are released together when all have arrived.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next
   * - SEARCH
     - Each lane reads and discards one word a cycle until its read pointer reaches a
       pending marker whose ``num_valid`` is set. It then holds there. A pending marker with
       ``num_valid`` clear is passed over and dropped.
     - The first lane to hold: WINDOW, with a timer of ``cfg_window`` cycles.
   * - WINDOW
     - Lanes that are not holding go on reading to their markers. The timer length is read
       from ``cfg_window`` when the window opens. A ``cfg_window`` of 0 acts as 1.
     - All four hold, with four different lane numbers: ALIGNED (the release). The timer
       ends first, or the numbers are not all different: every lane drops its marker (a
       holding lane discards its marker word), SEARCH.
   * - ALIGNED
     - The crossbar is set from the lane numbers and stays fixed. A column is read when all
       four lanes hold a word, ``dsk_hold`` is low and no column was read in the cycle
       before. A column counter runs 0 to 1023 from the release.
     - See the checks below.

In SEARCH and WINDOW, a lane whose lock level falls, or that sends an overflow event, drops
its pending marker and stops holding. A held marker word is discarded. This also cancels a
notice that was sent before the overflow of its own column 0 word.

A lane holds at its marker only while all four lanes are locked. While any lane is unlocked,
a lane that reaches its pending marker passes over it and drops it, as for a marker with
``num_valid`` clear. Without this rule an early lane that still carries up to 79 words of
skew backlog after a dropped release can reach its marker with about 35 words behind it,
hold for the whole window (87 more words) and overflow.

A window that closes without a release is not an error. It sets no sticky bit and does not
count as a drop.

Checks while ALIGNED, each of which drops the release (back to SEARCH, every marker
dropped, ``sts_align_err`` set, ``sts_drop_count`` up by one):

- When column 0 is read, every lane must have a pending marker at its read address. The
  marker is then consumed. A notice is sent for every column 0 while the lane is locked,
  whether its comparator matched or not, so one bad marker does not drop the release.
- A lane unlocks (its lock level falls).
- A lane overflow event.

After a drop, no partial column is sent. Columns read before a drop are still sent whole.
The next release starts again at column 0.
A drop shows on all status outputs in the same core cycle, except ``sts_ovf``, which can
set up to two cycles later. In a cycle in which
``sts_align_err`` is set, ``sts_drop_count`` steps or a bit of ``sts_ovf`` is set,
``sts_aligned`` is low. ``sts_aligned`` is never high while a lane is unlocked.

**Crossbar and output.** The physical lane whose number is ``l`` feeds logical lane ``l``.
Each column leaves as two beats on consecutive cycles, in the beat format of the interface
description. One instance carries 111.9 Gb/s on 128 Gb/s of capacity.

**Pipeline.** The edge E0 samples the read address into the lane buffers. The read data is
registered at E1, goes through the crossbar into the beat 0 register at E2, and the beat 1
register is loaded at E3. All outputs come from registers. The read is decided at the edge
before E0, which registers the read address. A column starts at that edge, and its beat 0
is loaded three edges later.

**Hold.** ``dsk_hold`` is registered at the partition edge. A column whose read has not
started when the registered hold is high waits. Columns already read are sent.

Top
---

Instance buffer (``dsk_inst_buffer``, one per instance)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Input and packer.** The partition outputs are registered at the top edge. The packer
joins beat 0 and beat 1 into a 256-bit column: logical lane l in bits ``64l + 63`` to
``64l``. The column carries the ``sof`` flag of its beat 0. A beat 1 without a beat 0 before
it, or two beat 0 in a row, is discarded.

**Storage.** Two ``fakeram7_64x256`` behind the wrapper ``dsk_inst_ram`` hold 128 columns
(293 ns). Column pointer ``c`` (8 bits, address in bits 6:0) selects macro ``c[0]`` and
row ``c[6:1]``. Each packed column is written at the write pointer, which then steps.

**Collisions.** A read and a write that meet on one macro in one cycle: the read goes first,
and the write waits one cycle in a 256-bit register. Writes to one macro are at least four
cycles apart, so waits never stack.

**Hold and full.** The buffer holds ``wr - rd`` columns. ``dsk_hold`` to the partition is
high while 118 or more are held. A column that arrives while 128 are held is discarded and
sets the sticky error ``buf_full``.

Frame and MFAS lock (``dsk_frame_lock``, one per instance)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It watches the packed columns. A frame starts at a column with ``sof``. Its column 2 is good
when bits 63:16 of logical lane 0 equal FAS.

- Frame lock is gained after 2 good frames in a row and lost after 4 bad frames in a row.
  A frame is bad when its column 2 fails FAS, or when ``sof`` does not come exactly 1024
  columns after the last one. The first ``sof`` after a reset or a fall of ``sts_aligned``
  counts as on time.
- 1024 columns without a ``sof`` count as a bad frame.
- MFAS is compared at column 2 of each frame that is frame-locked after its own FAS test,
  so the frame that gains frame lock counts. Before MFAS lock, the expected value is the
  MFAS of the frame before plus one. MFAS lock is gained after 2 such frames in a row whose
  MFAS equals the expected value.
- While MFAS-locked, the expected MFAS steps by one each frame, free-running, so one bad
  MFAS makes one mismatch. MFAS lock is lost with frame lock, or after 2 frames in a row
  whose MFAS differs from the expected value.
- A fall of the partition's ``sts_aligned`` clears both locks.
- While MFAS-locked, the expected MFAS of the next frame is known at its ``sof``.

Alignment controller (``dsk_align_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next
   * - START
     - Every read pointer follows its write pointer, so the buffers are empty.
     - All four instances MFAS-locked: ARM.
   * - ARM
     - Wait for the first ``sof`` written by any instance. Its frame's MFAS is ``m``.
       The target is ``M = m + 1``.
     - WAIT.
   * - WAIT
     - Each instance, at the ``sof`` of frame M, parks its read pointer on that column.
       Instances that have not reached frame M keep following.
     - All four parked: RUN. 512 cycles after the first park without all four parked: START.
   * - RUN
     - A column is read when all four instances hold it and none was read in the cycle
       before. The four reads start in one cycle. The read is decided in the cycle in which
       the last instance's column is written, so its macro is read one cycle after the
       write.
     - See below.

Any of these returns the controller to START, and stops the output at a column boundary:

- a sticky ``buf_full`` event in any instance;
- a fall of ``sts_aligned`` of any partition;
- a loss of frame or MFAS lock of any instance.

Output (``fec<i>``)
~~~~~~~~~~~~~~~~~~~

Each column read in RUN leaves on all four outputs, in the beat format of the interface
description. All four outputs are driven from registers and carry 447.5 Gb/s on 512 Gb/s.

Overhead capture (``dsk_oh_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture takes the aligned columns read in RUN. When column 2 and column 3 are read, the
seven slice overhead words of each instance are written to the capture bank, and the MFAS of
instance 0 with them. A freeze request, and its release, take effect only when column 0 is
read, and always for all four instances together. A frozen bank is not written. A freeze
takes effect at a column 0 read at which the bank holds columns 2 and 3 of one frame. After
a reset, or after a run that stopped between column 2 and column 3, that is the second
column 0 of the next run. A release takes effect at the next column 0 read. While
``FROZEN`` is 1 the bank holds columns 2 and 3 of one frame for all four slices. ``FROZEN``
reads 1 once the freeze has taken effect.

Clocks, resets and modes
------------------------

Clock muxes
~~~~~~~~~~~

Each level muxes its own domains to ``scan_clk`` under ``test_mode`` through the wrapper
``dsk_clock_mux``: five in a partition (four lanes and core), two at the top (core and
reg). The trees start after the muxes. The top's core clock reaches the partitions from its
mux. The partitions' ``scan_clk`` pins take the top's core mux output too: in shift, scan_clk
reaches every scan flop of both levels through the top's core tree, and outside test_mode
the partitions' own muxes leave those pins unused.

Modes
~~~~~

- ``func``: ``test_mode`` = 0, ``scan_en`` = 0. Every clock runs.
- ``shift``: ``test_mode`` = 1, ``scan_en`` = 1. Only ``scan_clk`` runs.

Resets
~~~~~~

``rst_n`` is asynchronous and active low at both levels. Each domain has its own reset
synchroniser (``dsk_reset_sync``): assertion is asynchronous, release takes two edges of the
domain's clock. Every functional register has a synchronous reset from its domain's
synchroniser, so that every one can be a scan flop. The synchronisers stay out of the
chains.

What a reset of one domain alone does:

- A lane domain whose clock is stopped stays in reset after ``rst_n`` rises, until its clock
  runs. The core side of that lane stays in reset until the release is seen on ``core_clk``.
  The partition cannot release until all four lanes are locked.
- The top's controller is in START while the top's core domain is in reset.

What a reset shows at the ports is given in the interface description.

Scan
~~~~

Every functional register is in a chain, eight chains a level, ordered by placement. No chain
ends on a synchroniser's first stage. At the top, chain k runs from ``scan_in[k]`` through
``u_part0`` to ``u_part3`` (each partition's chain k in turn) and then through the top's own
segment k to ``scan_out[k]``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - write pointer to core, read pointer to lane (per lane)
     - 8-bit Gray bus, two stages
   * - marker notice, lane events
     - toggle, two stages; bundle held (qualified)
   * - lock level
     - two stages
   * - lane reset release to core
     - two stages
   * - register request and answer
     - toggle, two stages; request and read data held (qualified)
   * - core reset release to ``reg_clk``
     - two stages

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 0.8 ns with
``set_false_path -hold``.

Latency
-------

The latency of a column is counted, for the last instance to arrive, from the core edge that
samples its lane buffer read address (E0 of the partition) to the edge that loads beat 1 of
that column into the ``fec`` output register. It is at most 14 core cycles. The budget:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - partition: read register, crossbar into beat 0, beat 1
     - 3
   * - partition edge to top input register
     - 1
   * - top: pack and write with the read decided, macro read, read register, beat 0, beat 1
     - 5
   * - top: wire stages, only where a route needs one
     - 0 or 1
   * - total
     - 9 or 10, with at least 4 spare

Errors and recovery
-------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Reaction
     - Report
   * - marker with more than 3 bad nibbles, lane locked
     - miss counted; lane stays locked, release kept
     - none
   * - 4 missed markers in a row
     - lane unlocks and hunts; release dropped
     - ``sts_locked``, ``sts_align_err``
   * - invalid LM
     - number kept; release waits for a valid number
     - ``sts_lm_err``
   * - lane buffer overflow
     - word discarded, pointer kept, lane hunts; release dropped
     - ``sts_ovf``, ``sts_align_err``
   * - markers not in one column after release
     - release dropped
     - ``sts_align_err``
   * - instance buffer full
     - column discarded; controller to START
     - ERROR ``buf_full``
   * - partition release dropped
     - that instance's frame lock cleared; controller to START
     - ERROR bits 7:4
   * - frame or MFAS lock lost
     - controller to START
     - ERROR bits 11:8, 15:12
