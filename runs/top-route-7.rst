Top of the release run of commit ed0ff4d: leaf moves, new views, 15 ps hold margin
==================================================================================

``make signoff`` on a clean checkout of commit ed0ff4d with an empty build folder, 8 threads,
started 2026-12-23 12:32 (the partition's part is run part-route-7). The checkout moved to
commit 446c9c3 at 16:27, after the top's sign-off and before the project's checks. That
commit changes only ``signoff/pending`` and a run record, which no stage or check reads. The top's stages ran from 13:34 to 15:30, its sign-off from
15:30 to 16:27, and the project's checks after it.

After the run, ``signoff/pending`` was brought to its result (commit 446c9c3), and
``signoff run signoff/dsk_top.toml --only slack,electrical,clocks,placement,record --record``
renewed the top's cell area, setup and hold in ``runs/signoff.csv`` (6 figures). That run
reads the same layout. Its verdict: SIGNOFF PARTIAL, with ``slack``, ``electrical`` and
``clocks`` open, each on its pending rows.

Changes against run top-route-6
-------------------------------

- ``flow/dsk_top/post_cts.tcl``: a register more than 35 um from its leaf buffer moves to
  the nearest other leaf buffer within 35 um (at most 6 a leaf, 28 sinks a leaf). A copy of
  a leaf buffer is made only for registers with no such leaf, and it takes the master and
  parent net of the leaf buffer nearest to its registers (run record top-grt-4).
- ``flow/dsk_top/config.mk``: hold repair margin 15 ps from the clock-tree stage on (was
  12 ps), from the 14.4 ps gap of ``make hold-gap`` on run top-route-6.
- The partition's views read the SPEF after the constraints (run record part-views-1).
- ``flow/dsk_top/partition_nets.tcl`` names its nets with ``_net`` from the start; the final
  report renamed 0 nets (run top-route-6: 239).

Flow
----

.. code-block:: text

   clock-tree stage: 55 registers moved to another leaf; 2 copies for 4 registers, fed like
     clkbuf_leaf_84 and clkbuf_leaf_218 (run top-route-6: 15 copies for 72 registers)
   clock-tree stage: 2,541 hold buffers at the 15 ps margin (run top-route-6: 1,591 at 12 ps)
   global routing: 0 overflow, 658,079 um
   global routing repair_design: 1,450 buffers in 786 nets
   global routing setup repair: worst +15.5 ps after (u_reg_file.local_value[4])
   global routing hold repair: 803 endpoints, 965 buffers; left -36.1 ps at
     u_reg_reset_sync.stage1 and stage2 RESETN (rst_n)
   detailed routing: 0 violations; 59 min, 19.0 GB
   ECO stage: 12 drivers swapped faster for slew; 4 registers slower for hold;
     u_buffer3/wire16884 has no faster flavour (FLW-0980)

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dsk_top (not signed off): 26 passed; failed: slack, electrical, record;
     open: clocks; not applicable: frozen, antenna, rebuilt, faults
   fail slew/func/SS: 2 pins over; worst u_buffer3/_3281_/A 0.4051 ns, place13471/A 0.3224 ns
   fail slew/func/TT, FF and shift: the same pins
   fail removal/shift/SS: -0.036977 ns, rst_n to u_reg_reset_sync.stage1$_DFF_PN0_/RESETN;
     2 of 4 endpoints miss
   fail pending/hold/func/FF and hold/shift/FF: nothing fails under the pending row
   open port_skew/func/SS/core_clk: 0.060136 ns, u_buffer2/fec_data[83]$_DFF_P_/CLK at 0.5797,
     mean 0.5195; 24 of 524 port registers over (TT 54.9 ps, 21; FF 51.7 ps, 6)
   fail record: cell_area_um2 4607.6, recorded 4475.4; hold_slack_ns -0.036977, recorded -0.00741
   figures: bench_out_gbps=447.58 synth_cells=20473 die_area_um2=1.27e+05 cell_area_um2=4607.6
     wire_length_um=5.9812e+05 power_mw=228.56 setup_slack_ns=0.012311 hold_slack_ns=-0.036977

Slack by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +12.3
     - +168.0
     - +213.6
     - +35.4
     - +20.9
     - +11.8
   * - shift
     - +4,446.5
     - +4,774.1
     - +4,968.3
     - -37.0 (removal, rst_n)
     - +5.1
     - +10.3

Reading
-------

- Hold at FF is met in both modes: +11.8 ps in func, +10.3 ps in shift (run top-route-6:
  -7.4 ps on one scan link). The two pending hold rows were removed.
- Setup at SS: +12.3 ps, ``u_buffer3/column_valid`` into ``u_frame3.fas_good`` (run
  top-route-6: +3.5 ps).
- Core clock port skew: 60.1 ps at SS (run top-route-6: 89.4 ps), 24 of 524 port
  registers over 50 ps. The latest, ``u_buffer2/fec_data[83]``, hangs on
  ``clkbuf_leaf_218_core_clock`` (x = 114 um, 25 sinks), whose parent
  ``clkbuf_5_19_0_core_clock`` stands 94 um west of it, across the SRAM column. The builder
  gives the fec registers along the notch leaves fed from west of the SRAMs. The leaf moves
  added registers to this leaf. A cure is a subtree of its own for the 524 port registers,
  balanced among themselves.
- Slew: ``u_buffer3/wire16884`` stands 241 um from its one load ``u_buffer3/_3281_``, and
  ``wire18219`` 166 um from ``place13471``. Both are wire buffers of the flow's repair. The
  detailed placement after the global-route repairs reported a largest move of 592 rows
  (DPL-0005). A cure is a buffer on each wire by a routed ECO, and a bound on the
  legaliser's moves.
  Correction (run record top-grt-5): the 592 rows are the legaliser's reach, set by the
  flow; its largest move in that stage was 19.6 um. The stage's own ``repair_design`` left
  both wires, and its timing and hold repairs ran after it.
- Removal in shift at SS: ``rst_n`` into ``u_reg_reset_sync`` stage1 and stage2, -37.0 ps.
  The flow's reset hold step skips these RESETN pins (FLW-0943: neither a register input
  nor a partition input), and the stock repair keeps off ``rst_n``'s wire. In run
  top-route-6 the same endpoints passed. A cure is to let the step take a register's
  asynchronous reset pin.
- Cell area 4,607.6 um2 (+3.0%): 3,506 hold buffers at the 15 ps margin, against 2,001 in
  run top-route-6 at 12 ps.
- Every other check passes: equivalence, LVS, DRC, routing, grid, IR, power, benches,
  coverage, mutants, constraints, crossings.
