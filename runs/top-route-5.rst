Top of the release run, with the split reset bound, 12 ps hold margin and the ECO stage
=======================================================================================

The top part of ``make signoff`` on a clean checkout of commit 57ba4d4, with an empty build
folder, 8 threads, on the partition of run part-route-5. This is the first routed top with
the changes of commit e3361d3:

- ``rst_n`` bounded 500 ps from the port to the partition pins; the partition takes 300 ps.
- Hold repair margin 12 ps (was 8 ps) from the clock tree on.
- The ECO stage runs: extraction in a process of its own that writes only SPEF
  (``eco_extract.tcl``), then the register swap for hold (``eco.tcl``).

Clock-tree stage
----------------

7 min 48 s.

.. code-block:: text

   FLW-0978 Core tree: 1 delay buffers, top registers' mean 572.3 ps, latest partition pin 428.3 ps, 25.9 ps after its target.
   FLW-0975 u_part0/core_clk: 0 buffers, arrival 414.9 ps before, 414.9 ps after, target 402.4 ps.
   FLW-0975 u_part1/core_clk: 3 buffers, arrival 325.2 ps before, 394.4 ps after, target 402.4 ps.
   FLW-0975 u_part2/core_clk: 2 buffers, arrival 338.6 ps before, 384.8 ps after, target 402.4 ps.
   FLW-0976 u_part3/core_clk arrives at 428.3 ps, 25.9 ps after its target.
   FLW-0944 hold: 10 delay cells put in front of register and partition inputs.

Global routing
--------------

24 min 10 s. 0 overflow; M3 carries 22.0% of its capacity, M5 19.0%, M7 16.1%.

- Slew repair: 843 violations, 1,441 buffers in 789 nets.
- Setup repair (margin 15 ps): 6 endpoints, worst +16.7 ps after the repair.
- Hold repair (margin 12 ps): 578 endpoints, 869 buffers, against 82 buffers at the 8 ps
  margin of run top-route-4. The repair warns that it could not bring every endpoint to the
  margin (RSZ-0064).
- A development session on ``5_1_grt.odb`` (the flow's own estimate at FF) read two endpoints
  under 5 ps: ``u_buffer0/in_data[33]`` at +4.4 ps and ``u_buffer0/in_data[6]`` at +4.6 ps,
  both from ``u_part0/dsk_data``. Their launch is inside the partition, so the ECO stage's
  register swap cannot reach them.

Detailed routing
----------------

1 h 05 min at 8 threads, peak memory 20.5 GB. Violations by pass: 12,874, 2,622, 2,018, 81,
23, 22, 22, then 0 in the eighth pass (the router's iteration 7, on stubborn tiles). The report after the fifth pass
places the 22 at the west pins of ``u_buffer2/u_ram_odd`` (shorts between ``odd_data`` nets
on M2, M3 and M5) and on M3 beside the VSS straps at x = 71 um, in the channel between the
partitions and the SRAM column. The 869 hold buffers stand in that channel.

ECO stage
---------

47 s, on ``5_2_route.odb``, with the parasitics of its own extraction process
(``5_eco_extracted.spef``). 53 registers swapped from LVT to RVT (``SDFHx1``) for hold under
5 ps at FF, worst before the swap -5.6 ps:

.. code-block:: text

   FLW-0966 eco: hold at u_overhead.bank[240]$_DFF_P_/D, -5.6 ps: u_buffer0/read_data[48]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   FLW-0966 eco: hold at u_overhead.bank[208]$_DFF_P_/D, -4.0 ps: u_buffer0/read_data[16]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   FLW-0966 eco: hold at u_buffer2/u_ram_even.u_ram/wd_in[248], -1.5 ps: u_buffer2/beat0_data[120]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   ...
   FLW-0966 eco: hold at reg_rdata[0], 0.7 ps: u_reg_port.reg_rdata[0]$_SDFF_PP0_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   FLW-0967 eco: 53 registers swapped to a slower flavour for hold.

- 11 of the 53 endpoints were negative before the swap. 45 are write-data pins of
  ``u_buffer2/u_ram_even``.
- The endpoints that start at a port or at a hold buffer (``u_part2/lane_data*``) take no
  swap and are logged (FLW-0965).
- The stage does not time the design again after the swaps. Sign-off judges them.

Fill, the final report and the merged GDS followed (6_final.gds at 00:57 UTC).

Sign-off
--------

``signoff run signoff/dsk_top.toml -j 8 --out build/signoff/dsk_top`` on that GDS, 51 min,
with ``signoff/pending`` as committed at commit 57ba4d4 and ``runs/signoff.csv`` of run
top-route-4. A second whole run with ``--record``, in another checkout of the same commit,
ran beside it for about 15 minutes and was stopped once the first had failed ``slack``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _13205_/A 0.3237 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _13205_/A 0.3237 ns (at most 0.32)
   FAIL  slack        42 of 47 items passed
         fail setup/func/SS: -0.2822 ns (at least 0), rst_n to u_part3/rst_n; 3 of 14580 endpoints miss, by 0.4038 ns in all
         fail setup/func/TT: -0.063485 ns (at least 0), rst_n to u_part3/rst_n; 1 of 14580 endpoints miss, by 0.06348 ns in all
         fail output_hold/shift/FF: -0.000789 ns (at least 0), u_reg_port.reg_rdata[18]$_SDFF_PP0_/QN to reg_rdata[18]; 3 of 565 endpoints miss, by 0.001556 ns in all
         fail pending/hold/func/FF: nothing fails under the pending row dsk_top:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row dsk_top:slack:hold/shift/FF: remove the row
   FAIL  record       11 of 16 items passed
         fail cell_area_um2: 4500.7, recorded as 4359.6 (within 87.2)
         fail excepted_endpoints: 242, recorded as 238 (within 0.02)
         fail exceptions: 30, recorded as 29 (within 0.02)
         fail max_delays_ns: 1.3, recorded as 0.8 (within 0.016)
         fail setup_slack_ns: -0.2822, recorded as 0.03114 (within 0.02)
   SIGNOFF FAIL dsk_top (not signed off): 27 passed; failed: slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, faults

Passed: lock, design, size, structure, crossings, grid, equiv, bench, parasitics, corners,
coverage, macros, lvs, power, clocks, exceptions, constrained, sdc, routing, gatesim, ir,
rtl, mutants, drc, levels, goals.

Figures, against run top-route-4:

.. code-block:: text

   figure                          top-route-4   this run
   setup slack, func SS (ps)            +31.1     -282.2
   hold slack, func FF (ps)              -2.1       +3.9
   hold slack, shift FF (ps)             -2.1       -0.8 (an output port)
   cell area (um2)                    4,359.6    4,500.7
   power (mW)                           228.1      228.5
   static IR drop (%)                       -       1.51 (sign-off figure ir_drop_pct)
   exceptions                              29         30
   synthesized cells                   20,473     20,473

What the run shows:

- The hold miss of run top-route-4 (-2.1 ps at FF on a scan link) is gone. The 12 ps
  margin and the ECO stage's register swap leave hold at FF at +3.9 ps in func.
- The ECO stage's output passes ``routing``, ``lvs`` and ``drc``. ``make eco-wires`` (commit
  d398617) on this run's databases finds every one of the 32,625 nets with the same wires
  and connections before and after the stage (``runs/dsk_top/eco-wires.txt``).
- The rst_n miss is the split bound's own: the top's wire to ``u_part3/rst_n`` takes
  680 ps, and the partition view asks for 102 ps of setup at the pin. The flow never
  timed the bound (run top-grt-2 gives the cause and the fix).
- ``u_part3/sts_offset[4]`` into ``u_reg_file.local_value[4]``: the partition's output
  leaves at 772 ps, and 600 um of wire to the foot follow. The same path missed by 32.8 ps
  in an earlier run and set the 15 ps setup margin.
- ``record`` fails on figures that the split bound and the new routing moved. The csv keeps
  run top-route-4's figures until a whole run of the top passes.

Project checks
--------------

``scripts/signoff_checks.sh`` at the end of the same ``make signoff`` (excerpt in
``runs/signoff-checks-excerpt.txt``):

.. code-block:: text

   PASS scan_flush_part, scan_flush_top, four_state, ir_sum, part_reports, top_reports,
        top_floorplan
   FAIL flat_timing   read_sdc flow/dsk_top/dsk_top.sdc: 4 warnings, the first:
        Warning 1551: ... 'u_part0/rst_n' is not a valid endpoint.
   FAIL gray_bus      the same warning
   FAIL hold_gap      dsk_top: the largest gap, 20.5 ps, exceeds the repair margin of 12 ps

- Flat, the partition pins are hierarchical and no endpoints, so the top's 500 ps bound to
  them gives warning 1551, which both scripts treat as a failure. Commit 84121c7 accepts
  exactly those four warnings; the 800 ps bound from the port then times the whole path.
- ``make flat-timing`` at commit 84121c7 on this run's sign-off folders
  (``runs/dsk_top/flat-timing-excerpt.txt``): func SS fails (rst_n into ``u_part3``'s
  synchronisers -161.0 ps on 10 endpoints, ``local_value[4]`` -31.3 ps, core clock skew
  100.4 ps against 100 ps, insertion 596.2 ps); shift FF fails (hold -10.2 ps from
  ``lane_data`` ports into the partitions' first flops, 193 endpoints); func FF and shift SS
  pass.
- The hold gap at the top is largest on ``u_overhead.bank[240]`` (flow +15.6 ps, sign-off
  -4.9 ps before the ECO stage). The ECO stage swapped that path's launching register, and
  sign-off passed hold in func at FF. The partition's largest gap is 10.3 ps, within its
  12 ps margin.
- IR drop: VDD 0.975% + 1.509% = 2.485%, VSS 0.964% + 1.345% = 2.310% (limits 1%, 2%, 3%).
- Top: 28,685 logic cells routed, SLVT 7.9%; all levels 136,721, SLVT 1.7%; every channel
  within 12 um; floorplan and scan check passes on the final top.
