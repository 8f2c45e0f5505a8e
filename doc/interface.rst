Interface of the receive lane-deskew and framer
===============================================

The block is seen at two levels. Chip integration sees the top ``dsk_top``: sixteen lanes in,
four FEC outputs, a register port, clocks, reset and scan. The top sees each of its four
partitions ``dsk_part`` at their ports, and the partition bench drives one partition alone.
This description gives every port, the output beats, the register port and map, the reset
seen at the ports, and the outcome wherever two requests meet on one address or resource.
The function behind the ports, the clock rates and the crossings are in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``lane_clk<k>``, k = 0 to 15
     - in
     - 1
     -
     - west
     - recovered lane clocks
   * - ``lane_data<k>``, k = 0 to 15
     - in
     - 64
     - ``lane_clk<k>``
     - west
     - received words ``r[m]``
   * - ``fec<i>_data``, i = 0 to 3
     - out
     - 128
     - ``core_clk``
     - notch
     - column beats of instance i
   * - ``fec<i>_valid``, ``fec<i>_sof``, ``fec<i>_som``
     - out
     - 1
     - ``core_clk``
     - notch
     - beat flags
   * - ``reg_req``, ``reg_wr``
     - in
     - 1
     - ``reg_clk``
     - south
     - register request and direction (1: write)
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data
   * - ``core_clk``, ``reg_clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - clocks, reset, test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - south
     - chain ends

Partition p takes top lanes ``4p`` to ``4p + 3`` as its lanes 0 to 3, and feeds FEC output
``p``. ``fec0`` and ``fec1`` leave on the notch's floor, ``fec2`` and ``fec3`` on its west wall.

Port timing of the top
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget outside the block
   * - ``lane_data<k>``
     - pin edge of ``lane_clk<k>``
     - input delay 0.05 ns min, 0.90 ns max
   * - ``fec*``
     - ``core_clk``
     - output delay 0.45 ns
   * - ``reg_*``
     - ``reg_clk``
     - input and output delay 2.5 ns

``lane_data<k>`` is timed against the edge of ``lane_clk<k>`` at the pin, because the SerDes
forwards the clock with the data.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 1
     -
     - recovered lane clocks (west edge)
   * - ``lane_data0`` .. ``lane_data3``
     - in
     - 64
     - ``lane_clk<k>``
     - received words ``r[m]`` (west edge)
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, active low
   * - ``dsk_data``
     - out
     - 128
     - ``core_clk``
     - column beats (east edge)
   * - ``dsk_valid``
     - out
     - 1
     - ``core_clk``
     - beat valid
   * - ``dsk_sof``
     - out
     - 1
     - ``core_clk``
     - beat 0 of column 0
   * - ``dsk_last``
     - out
     - 1
     - ``core_clk``
     - beat 1 of every column
   * - ``dsk_hold``
     - in
     - 1
     - ``core_clk``
     - top asks the partition to stop reading columns
   * - ``cfg_window``
     - in
     - 8
     - ``core_clk``
     - skew window W in core cycles
   * - ``cfg_clear``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse: clears sticky errors and counters
   * - ``sts_locked``
     - out
     - 4
     - ``core_clk``
     - lane k locked (physical order)
   * - ``sts_num_valid``
     - out
     - 4
     - ``core_clk``
     - lane k is locked and holds a valid lane number from this lock
   * - ``sts_lane_num``
     - out
     - 8
     - ``core_clk``
     - logical number of physical lane k in bits 2k+1:2k, from lane k's last marker notice,
       0 before the first
   * - ``sts_offset``
     - out
     - 24
     - ``core_clk``
     - bit offset of physical lane k in bits 6k+5:6k, from lane k's last marker notice, 0
       before the first
   * - ``sts_aligned``
     - out
     - 1
     - ``core_clk``
     - the four lanes are released
   * - ``sts_ovf``
     - out
     - 4
     - ``core_clk``
     - sticky: lane buffer k overflowed
   * - ``sts_lm_err``
     - out
     - 4
     - ``core_clk``
     - sticky: lane k saw an invalid LM
   * - ``sts_align_err``
     - out
     - 1
     - ``core_clk``
     - sticky: a release was dropped
   * - ``sts_drop_count``
     - out
     - 8
     - ``core_clk``
     - dropped releases, saturating at 255
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every domain
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, tied low in the RTL until scan is inserted

Sticky bits and the counter stay set until ``cfg_clear``. ``cfg_clear`` acts at the edge
after the one that samples it. A set, or a drop, at that edge leaves the bit set, or the
counter at 1.

Output beats
------------

Partition (``dsk_*``)
~~~~~~~~~~~~~~~~~~~~~

Each column leaves as two beats on consecutive cycles:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``dsk_data[63:0]``
     - ``dsk_data[127:64]``
     - Flags
   * - 0
     - logical lane 0
     - logical lane 1
     - ``dsk_valid``, ``dsk_sof`` on column 0
   * - 1
     - logical lane 2
     - logical lane 3
     - ``dsk_valid``, ``dsk_last``

- ``dsk_data`` is held at its last value while ``dsk_valid`` is low.
- At most one column starts in two cycles, so ``dsk_valid`` can be high in every cycle but
  beat 0 never follows beat 0.
- The first column after each release is column 0. After a dropped release no partial
  column is sent.

Top (``fec<i>``)
~~~~~~~~~~~~~~~~

Each column read in RUN leaves on all four outputs in the same cycles, as two 128-bit beats.
Beat 0 is bits 127:0 of the column (logical lanes 0 and 1), beat 1 is bits 255:128 (lanes 2
and 3).

- ``fec<i>_valid`` is high on both beats.
- ``fec<i>_sof`` is high on beat 0 of column 0.
- ``fec<i>_som`` is high on beat 0 of column 0 of the frame whose MFAS is 0.
- ``fec<i>_data`` holds its last value while ``fec<i>_valid`` is low.
- Output starts at column 0 of one frame on all four outputs, and stops at a column
  boundary.

Register port
-------------

Port protocol (``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and holds all
four until ``reg_ack``. ``reg_ack`` is high for exactly one cycle. In that cycle
``reg_rdata`` holds the read data (zero for a write). The master drops ``reg_req`` in the
next cycle. The block ignores ``reg_req`` in the cycle after ``reg_ack``, so an
acknowledged request is never taken twice. Requests are served one at a time, in order.

Every register lives in the core domain. A request crosses to ``core_clk`` by a toggle with
the request held, and the answer returns by a toggle with the read data held. While the core
domain is in reset, as seen on ``reg_clk``, no request is taken, and ``reg_ack`` stays low.

Register map
~~~~~~~~~~~~

Addresses count 32-bit registers. Unused addresses read zero and ignore writes. RW1C bits
clear where a 1 is written. A set and a clear in one cycle leave the bit set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``16'h0000``
     - ID
     - RO
     - ``32'h4453_4B01``
   * - ``16'h0001``
     - CTRL
     - RW
     - 0: FREEZE (overhead freeze request). 15:8: WINDOW, reset 200 (``cfg_window`` of
       every partition). Other bits read 0 and ignore writes.
   * - ``16'h0002``
     - STATUS
     - RO
     - 1:0: controller state (0 START, 1 ARM, 2 WAIT, 3 RUN). 2: FROZEN. 7:4: frame lock of
       instance 3 to 0. 11:8: MFAS lock. 15:12: partition aligned. 31:24: captured MFAS.
   * - ``16'h0003``
     - ERROR
     - RW1C
     - 3:0: ``buf_full`` of instance 3 to 0. 7:4: partition release dropped (a fall of ``sts_aligned``). 11:8: frame
       lock lost. 15:12: MFAS lock lost. Writing a 1 to bits 7:4 also pulses ``cfg_clear`` of
       that partition. A partition drop clears both locks and sets only bits 7:4.
   * - ``16'h0004``
     - RESTARTS
     - RO
     - 15:0: returns of the controller to START since reset, saturating.
   * - ``16'h0010 + 16p``
     - LANE_STATUS
     - RO
     - partition p. 3:0: ``sts_locked``. 7:4: ``sts_num_valid``. 8: ``sts_aligned``.
       23:16: ``sts_lane_num``.
   * - ``16'h0011 + 16p``
     - LANE_OFFSET
     - RO
     - partition p. Offset of lane k in bits ``8k + 5`` to ``8k``.
   * - ``16'h0012 + 16p``
     - LANE_ERROR
     - RO
     - partition p. 3:0: ``sts_ovf``. 7:4: ``sts_lm_err``. 8: ``sts_align_err``. 23:16:
       ``sts_drop_count``.
   * - ``16'h0100 + 16i + 2w + h``
     - OVERHEAD
     - RO
     - instance i, overhead word w (0 to 6), half h (0: bits 31:0, 1: bits 63:32). A word
       reads 0 until its column is first captured after a reset.

Overhead word w is, in order: column 2 lanes 1, 2 and 3, then column 3 lanes 0 to 3. A
write to an RO register changes nothing.

Reset seen at the ports
-----------------------

``rst_n`` and the release of each clock domain are given in the specification (Resets).
At the ports a reset shows as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - While the domain behind them is in reset
     - After the release
   * - ``dsk_*`` and ``sts_*`` of a partition
     - low
     - ``dsk_valid`` first rises with ``dsk_sof``, on the first column after the first
       release
   * - ``fec<i>_valid``, ``fec<i>_sof``, ``fec<i>_som``
     - low
     - ``fec<i>_valid`` first rises with ``fec<i>_sof``, when the controller reaches RUN
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_ack`` low, and no request is taken
     - a request that is high in the first ``reg_clk`` cycle in which the core's release is
       seen is taken in that cycle
   * - ``lane_data<k>``
     - ignored
     - searched for the marker

A request is taken when ``reg_req`` is high, no request is in progress, and no ``reg_ack``
was given in the cycle before. A request raised while the core domain is in reset, as seen
on ``reg_clk``, and held, is taken in the first cycle in which the release is seen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - RW1C write of ERROR in the cycle in which the same bit is set again
     - The bit stays set.
   * - ``cfg_clear`` (an ERROR write with a 1 in bits 7:4) in the cycle of a new partition
       error or drop
     - The sticky bit stays set.
   * - FREEZE written to 1 while columns 2 and 3 of frame F are read
     - The freeze takes effect at the next column 0 read, of frame F + 1, for all four
       instances. The bank keeps columns 2 and 3 of frame F, and FROZEN reads 1 from then.
   * - FREEZE written in the cycle in which a column 0 is read
     - The freeze takes effect at that column 0 or at the next one. The order is free,
       because in both cases the bank holds columns 2 and 3 of one frame.
   * - FREEZE written to 0 while frozen
     - The release takes effect at the next column 0 read. FROZEN reads 1 until then, and the
       bank is written again from columns 2 and 3 of that frame.
   * - FREEZE written while the controller is not in RUN
     - No column 0 is read, so neither a freeze nor a release takes effect until RUN. A
       freeze then takes effect at the first column 0 of the run, or at the second after a
       reset or after a run that stopped between column 2 and column 3.
   * - OVERHEAD read while FROZEN is 0
     - The bank can be written between two reads, so words and halves can come from
       different frames. While FROZEN is 1 every read comes from one frame.
   * - Register read of a status that changes
     - The read returns the value of one core cycle.
   * - Request while the core domain is in reset
     - Not taken, and ``reg_ack`` stays low (see Reset seen at the ports).
   * - ``dsk_hold`` rises while a column is being read
     - A column whose read has started is sent whole. A column can still start at the first
       edge after ``dsk_hold`` rises, because the partition registers ``dsk_hold``. No column
       starts at a later edge while ``dsk_hold`` is high.
   * - ``dsk_hold`` high at a release
     - The release stands. Its column 0 waits until ``dsk_hold`` is low. ``dsk_hold`` has no
       effect while the partition is not released.
   * - Read and write of one instance buffer macro in one cycle
     - The read goes first and the write waits one cycle. Writes to one macro are at least
       four cycles apart, so no write waits twice. Nothing of this is seen at the ports.
