Acceptance simulation: 16 lanes at +100 and -100 ppm with full skew
====================================================================

The requirements ask for a simulation of all 16 lanes at +100 and -100 ppm, with the
maximum lane skew and 250 ns of instance skew, that runs without overflow (section
Deliverables and acceptance). The top bench's runs ``test=workload`` (+100 ppm) and
``test=workload_slow`` (-100 ppm) are that simulation. Both ran on the RTL and passed, with
the peak fill of every lane buffer and instance buffer measured. No run was on a netlist.

Commit 7e3ab5b. ``rtl/``, ``models/`` and ``designs/`` are as committed there. The bench
changes below were not committed at the time of the run. Their diff touches one file,
``tb/dsk_top_tb.sv``. The next commit, d096859, changes none of ``rtl/``, ``tb/``,
``models/``, ``designs/`` or the top's sign-off files.

Bench changes
-------------

- A buffer fill probe, compiled only with ``DSK_BUFFER_FILL`` defined. It reads the
  design's own pointers and counters by hierarchical names, which the sign-off bench must not
  do, since sign-off runs the same bench on netlists. Sign-off builds the bench without the
  define and never sees the probe.
- Each lane buffer is seen from both sides. On the lane clock, the write pointer against the
  synchronised read pointer is the count that the full test sees (``dsk_lane_rx``). On the
  core clock, the synchronised write pointer against the read pointer is the count that the
  read side sees (``dsk_lane_read``). The words truly held lie between the two.
- Each instance buffer is read from its ``held`` counter on the core clock. Column ``c`` lies
  in macro ``c[0]``, so the count of each macro follows from ``held`` and the read pointer.
- Every view is sampled mid-cycle on the clock that moves both of its pointers, so no
  state of the counts is missed.
- From the end of the register checks after the first reset (709 ns), the probe fails the
  run at once when a lane
  raises ``overflow`` (a word arrives at a full lane buffer) or an instance buffer raises
  ``full_event`` (a column is discarded).
- At the end of the two workload runs, the probe prints one ``FILL`` line for each buffer
  and two ``FIGURE`` lines. A buffer whose peak reaches its depth fails the run.

The bench's own overflow checks stay as they were, and run in sign-off too. At the end of
each workload run it reads ``LANE_ERROR`` of each partition (sticky ``sts_ovf``) and
``ERROR`` (sticky ``buf_full``) and expects zero.

Commands
--------

Verilator 5.046, from the repository's root. The file list is that of
``designs/dsk_top.json``, followed by the bench. The build follows sign-off's bench build
(``--timing``, 1 ns / 1 ps, unique X values, ``-O1``), with the define added. Sign-off's own
clock and reset probes are not part of it.

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT --x-initial unique --x-assign unique -DDSK_BUFFER_FILL \
     --top-module dsk_top_tb -j 1 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     --Mdir WORK/obj_fill -o bench \
     models/fakeregfile_128x64.v models/fakeram7_64x256.v rtl/dsk_sync.v \
     rtl/dsk_reset_sync.v rtl/dsk_clock_mux.v rtl/dsk_lane_buffer.v rtl/dsk_marker_bank.v \
     rtl/dsk_lane_rx.v rtl/dsk_lane_read.v rtl/dsk_crossbar.v rtl/dsk_core.v rtl/dsk_part.v \
     rtl/dsk_inst_ram.v rtl/dsk_inst_buffer.v rtl/dsk_frame_lock.v rtl/dsk_align_ctrl.v \
     rtl/dsk_oh_capture.v rtl/dsk_reg_port.v rtl/dsk_reg_file.v rtl/dsk_top.v tb/dsk_top_tb.sv
   WORK/obj_fill/bench +verilator+seed+1 +test=workload +period_ns=1.0
   WORK/obj_fill/bench +verilator+seed+1 +test=workload_slow +period_ns=1.0

``WORK`` is a folder outside the repository. The build took 9.2 minutes on one core, and
each run 2.5 s.

Seeds. ``+verilator+seed+1`` is the one that sign-off gives. The bench's ``+seed`` was not
given, so it is 1. The bench draws lane places, offsets and lane numbers from its own
generator, seeded from the test name and ``+seed``, so each run places its lanes as the
sign-off run of the same name does.

Skews applied
-------------

The bench places the first lane of the latest instance 250 ns after the first lane of the
earliest instance, and gives the latest instance 180 ns of lane skew. Its last lane arrives 430 ns after the first lane of the block. The
earliest instance has its four lanes within 1 ns, which is the 430 ns case of the plan. The
other two instances draw both figures at random within the limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Partition 0
     - Partition 1
     - Partition 2
     - Partition 3
   * - workload
     - +100 ppm, 2.288101 ns
     - 0.000 ns; skew 0.558 ns
     - 222.796 ns; skew 56.098 ns
     - 85.544 ns; skew 125.204 ns
     - 250.000 ns; skew 180.000 ns
   * - workload_slow
     - -100 ppm, 2.288558 ns
     - 250.000 ns; skew 180.000 ns
     - 60.989 ns; skew 95.647 ns
     - 194.003 ns; skew 155.328 ns
     - 0.000 ns; skew 0.954 ns

Each partition cell gives its earliest lane's arrival (the instance skew against the block's
first lane) and the spread of its four lanes. The per-lane arrivals and peaks follow.

Lane buffers
------------

Depth 128 words of 64 bits (one ``fakeregfile_128x64`` each). "Full test" is the count that
the write side sees, which overflows at 128. "Read side" is the count that the read side
sees. The time is the first time that the full-test peak was seen.

.. list-table:: test=workload, +100 ppm
   :header-rows: 1

   * - Lane
     - Partition
     - Logical
     - Offset
     - Arrival (ns)
     - Full test (of 128)
     - Read side
     - At (ns)
   * - 0
     - 0
     - 3
     - 23
     - 0.000
     - 83
     - 76
     - 17,472.3
   * - 1
     - 0
     - 0
     - 60
     - 0.239
     - 83
     - 77
     - 17,471.2
   * - 2
     - 0
     - 2
     - 11
     - 0.558
     - 82
     - 76
     - 17,471.0
   * - 3
     - 0
     - 1
     - 23
     - 0.433
     - 83
     - 76
     - 17,472.7
   * - 4
     - 1
     - 1
     - 21
     - 222.796
     - 32
     - 26
     - 7,929.5
   * - 5
     - 1
     - 2
     - 32
     - 278.894
     - 94
     - 87
     - 5,784.1
   * - 6
     - 1
     - 3
     - 30
     - 263.531
     - 15
     - 8
     - 7,933.3
   * - 7
     - 1
     - 0
     - 60
     - 246.818
     - 23
     - 16
     - 7,933.8
   * - 8
     - 2
     - 3
     - 16
     - 149.314
     - 35
     - 28
     - 5,520.1
   * - 9
     - 2
     - 0
     - 12
     - 94.511
     - 59
     - 52
     - 5,520.3
   * - 10
     - 2
     - 2
     - 46
     - 85.544
     - 63
     - 57
     - 5,519.3
   * - 11
     - 2
     - 1
     - 17
     - 210.748
     - 8
     - 1
     - 3,176.7
   * - 12
     - 3
     - 1
     - 25
     - 430.000
     - 81
     - 74
     - 5,905.7
   * - 13
     - 3
     - 2
     - 58
     - 401.332
     - 94
     - 87
     - 5,905.6
   * - 14
     - 3
     - 0
     - 61
     - 250.000
     - 87
     - 81
     - 8,081.1
   * - 15
     - 3
     - 3
     - 0
     - 410.176
     - 89
     - 82
     - 5,905.1

.. list-table:: test=workload_slow, -100 ppm
   :header-rows: 1

   * - Lane
     - Partition
     - Logical
     - Offset
     - Arrival (ns)
     - Full test (of 128)
     - Read side
     - At (ns)
   * - 0
     - 0
     - 2
     - 47
     - 430.000
     - 116
     - 109
     - 5,981.5
   * - 1
     - 0
     - 3
     - 23
     - 377.656
     - 31
     - 24
     - 8,085.8
   * - 2
     - 0
     - 1
     - 47
     - 250.000
     - 87
     - 80
     - 8,078.6
   * - 3
     - 0
     - 0
     - 30
     - 410.855
     - 16
     - 9
     - 8,077.6
   * - 4
     - 1
     - 1
     - 38
     - 151.209
     - 115
     - 109
     - 5,700.7
   * - 5
     - 1
     - 0
     - 40
     - 87.905
     - 44
     - 38
     - 17,469.2
   * - 6
     - 1
     - 3
     - 52
     - 60.989
     - 56
     - 49
     - 17,469.3
   * - 7
     - 1
     - 2
     - 62
     - 156.636
     - 113
     - 107
     - 5,700.7
   * - 8
     - 2
     - 2
     - 63
     - 273.714
     - 41
     - 35
     - 7,996.5
   * - 9
     - 2
     - 3
     - 26
     - 194.003
     - 76
     - 69
     - 8,002.8
   * - 10
     - 2
     - 1
     - 8
     - 270.410
     - 42
     - 35
     - 7,997.4
   * - 11
     - 2
     - 0
     - 48
     - 349.331
     - 116
     - 109
     - 5,900.8
   * - 12
     - 3
     - 0
     - 29
     - 0.504
     - 82
     - 76
     - 17,469.2
   * - 13
     - 3
     - 3
     - 4
     - 0.954
     - 82
     - 75
     - 17,470.5
   * - 14
     - 3
     - 2
     - 10
     - 0.525
     - 82
     - 75
     - 17,469.9
   * - 15
     - 3
     - 1
     - 60
     - 0.000
     - 83
     - 76
     - 17,469.9

Instance buffers
----------------

Depth 128 columns of 256 bits, in two ``fakeram7_64x256`` of 64 rows each (even and odd
columns). A macro's count includes a column that waits one cycle in the wait register after
a collision.

.. list-table::
   :header-rows: 1

   * - Run
     - Instance
     - Peak (of 128 columns)
     - Even macro (of 64 rows)
     - Odd macro (of 64 rows)
     - At (ns)
   * - workload
     - 0
     - 121
     - 61
     - 60
     - 17,302.0
   * - workload
     - 1
     - 68
     - 34
     - 34
     - 17,459.0
   * - workload
     - 2
     - 97
     - 49
     - 49
     - 17,457.0
   * - workload
     - 3
     - 2
     - 1
     - 1
     - 17,459.0
   * - workload_slow
     - 0
     - 2
     - 1
     - 1
     - 17,457.0
   * - workload_slow
     - 1
     - 121
     - 61
     - 60
     - 17,455.0
   * - workload_slow
     - 2
     - 37
     - 19
     - 19
     - 17,456.0
   * - workload_slow
     - 3
     - 121
     - 61
     - 60
     - 17,302.0

FIGURE lines
------------

.. code-block:: text

   test=workload       FIGURE out_gbps 447.578
                       FIGURE lane_buffer_peak_words 94
                       FIGURE instance_buffer_peak_columns 121
   test=workload_slow  FIGURE out_gbps 447.493
                       FIGURE lane_buffer_peak_words 116
                       FIGURE instance_buffer_peak_columns 121

Both runs ended with ``BENCH PASS``. Each checked every word of 9,463 or more output columns,
saw one output stream, and read zero in ``ERROR`` and every ``LANE_ERROR``. The probe saw no
overflow and no discarded column.

Where the peaks come from
-------------------------

- The leading instance's lanes hold 82 to 83 words at the start of output (17.47 us). That
  is the 430 ns case: 160 ns of the spread waits in the lane buffers while the instance
  buffer raises ``dsk_hold``. The plan derives at most 84 words, and the reference model gave
  83.
- The instance buffer of the leading instance peaks at 121 columns in both runs. At
  -100 ppm instance 1 reaches 121 too, since its last lane arrives 273 ns before the
  block's last lane, more than the 270 ns at which ``dsk_hold`` rises. The plan derives at
  most 122 columns, and the reference model gave 121.
- The highest lane peaks come before the first release (5.5 to 6.0 us), not from skew. The
  read-side counts are 87 words at +100 ppm and 109 words at -100 ppm. These are 200 and
  250 core cycles of lane words, which are the window lengths of the two runs
  (``workload_slow`` writes ``WINDOW`` 250). One lane held at its marker for a whole window
  that closed without a release. This cause is inferred from the counts and times, since
  the probe does not trace the window.
- The full test sees 6 to 7 words more than the read side, the latency of the two pointer
  crossings. The least margin is 12 words, at -100 ppm (116 of 128).
- The plan counts at most 112 words taken in during a window of 255 cycles, the largest
  ``WINDOW``. With the crossing latency the full test would then see about 119 of 128
  (estimate). No run used that window.

The overflow check failing
--------------------------

Three scratch copies of the bench, outside the repository, were built as above and run once
each:

- ``INSTANCE_DEPTH_COLUMNS`` lowered to 100, ``test=workload``. The depth check failed as it
  should, at the end of the run:

  .. code-block:: text

     FILL instance 0: peak 121 of 100 columns (first at 17302.0 ns); even macro 61 of 64 rows, odd macro 60 of 64 rows
     ERROR at 39114.200 ns: instance 0: instance buffer reached 121 of 100 columns
     BENCH FAIL: instance 0: instance buffer reached 121 of 100 columns

- The probe started after bring-up in ``test=lane_stop``, which stops one lane clock of
  partition 1 for 1 us. The partition's other lane buffers fill while the stopped lane
  holds no word. The overflow check failed 285 ns into the stop, at the first word that met
  a full buffer:

  .. code-block:: text

     23029.200 ns: buffer fill measured from here
     23156.713 ns: lane_clk6 stops for 1000 ns
     ERROR at 23441.346 ns: lane 7: lane buffer overflow with 128 words seen by the full test
     BENCH FAIL: lane 7: lane buffer overflow with 128 words seen by the full test

- ``INSTANCE_SKEW_NS`` raised to 600 ns, ``test=workload``: partition outputs 780 ns apart.
  No buffer overflowed. The controller never reached RUN (``STATUS 0000fff2``), and the bench
  failed on its 40 us timeout. This input does not exercise the overflow check.

The sign-off bench with the change
----------------------------------

``signoff run signoff/dsk_top.toml --only lock,design,bench -j 3`` (the top's bench step of
CI) ran with the changed bench and passed. The bench was built without the define:

.. code-block:: text

   pass bench/inside: 0 places where the bench reaches inside the design
   PASS  bench        30 of 30 items passed, 87 s
   figures: bench_out_gbps=447.58 bench_min_out_gbps=447.49 bench_max_out_gbps=447.58 rtl_simulation_s=26.433
   SIGNOFF PARTIAL dsk_top (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

All nine runs passed. Mutants, coverage and gatesim were not run.

What ran where, and what was not run
------------------------------------

- Both acceptance runs, and the three failing runs, were on the RTL with behavioural models
  of both SRAMs.
- None of these runs was on a netlist at commit 7e3ab5b.
- Later, sign-off's ``gatesim`` check of run top-route-5 (``make signoff`` at commit
  57ba4d4) ran both acceptance runs, ``test=workload`` and ``test=workload_slow``, on the
  synthesized netlist and on the final routed netlist of the top. Each passed from three
  random starts and from all ones. Cells were Liberty functions with no delay. The SRAMs
  were the project's behavioural models. The partitions, which have no model entry in the
  top's sign-off configuration, ran as their RTL (sign-off's rule for such a macro).
  Those runs carry the bench's own overflow checks, not the probe, so they give no peak
  fill.
- Sign-off's ``gatesim`` check of run top-route-10 (``make signoff`` at commit 1afa0bb,
  release 1.0) ran ``test=workload`` and ``test=workload_slow`` again on the synthesized and
  the final routed netlist of the top. Each passed from three random starts and from all
  ones, under the same conditions as above.
- The probe reads RTL names, so it cannot run on a netlist. A netlist run would carry only
  the bench's own register checks of overflow, not the peak fill.
- Each run carries the full 180 ns of lane skew in one partition. A run with 180 ns in every
  partition was not made. With the leading instance spread by 180 ns, its outputs lie 250 ns
  before the latest and the instance buffers stay below the hold level, so that case is
  easier for the instance buffers. Its lane buffers were not measured.
- One seed was run for each ppm value.
