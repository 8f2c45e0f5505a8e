Top of the release run of commit a31c629: setup miss after routing
==================================================================

The release run's top, 8 threads, on run part-route-9's layout and views, as the second
step of ``make signoff`` on a clean checkout of commit a31c629 with an empty build folder.

- Stages: synthesis to 00:36, placement 00:39, clock tree 00:44, global routing 00:56,
  detailed routing 01:29 (33 min, 19.1 GB), ECO and fill 01:30, final report 01:34.
- Sign-off from 01:35. It was stopped at 01:55, before ``drc``, ``mutants`` and the
  project's checks, once ``slack`` had failed: the ECO change that follows alters the
  layout, so the rest of this run would judge a layout that does not ship.

Flow
----

.. code-block:: text

   clock-tree stage: 74 registers moved to another leaf; 2 copies for 16 registers
   clock-tree stage: 12 leaf buffers take a nearer feed (FLW-0988); 36 leaves fed over
     60 um have no feed 20 um nearer (FLW-0989)
   clock-tree stage: 2 core-tree delay buffers; top registers' mean 594.4 ps (flow estimate)
   clock-tree stage: 2,492 hold buffers; worst setup +14.5 ps, worst hold +7.1 ps
   global routing: 655,356 um; stock repairs: 851 slew misses, 15 setup endpoints,
     367 hold endpoints, 363 hold buffers (RSZ-0064)
   global-route hook: 0 pins over the slew limit; worst setup +12.1 ps, worst hold +11.0 ps
   detailed routing: 0 violations; 33 min, 19.1 GB
   ECO stage: 9 drivers swapped faster for slew; 5 registers slower for hold

Sign-off
--------

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 205 s
     fail setup/func/SS: -0.012468 ns (at least 0), u_part3/sts_offset[5] to
     u_reg_file.local_value[5]$_SDFF_PP0_/D; 1 of 14580 endpoints miss
   PASS: lock, design, placement, size, structure, equiv, crossings, grid, parasitics,
     electrical, corners, bench, lvs, power, macros, routing, coverage, clocks,
     constrained, exceptions, sdc, gatesim, ir

The path (sign-off's ``setup.rpt``, func, SS), ps:

.. code-block:: text

   u_part3/core_clk      398.8   u_part3/sts_offset[5]   749.8
   status_buffer_223/Y   790.8   place12609/Y (BUFx3 L)  864.4   slew 124.9
   place12608/Y (BUFx3 L) 970.5  slew 162.5
   _16952_/Y (NAND2x1 R) 1108.5  _16953_/Y (OA211x2 R)   1185.8
   ... u_reg_file.local_value[5] D 1428.3, required 1415.8, slack -12.5

Cause
-----

- The status outputs of ``u_part3`` run about 400 um along the channels to the register
  file in the foot. Two BUFx3 repeaters drive 27 fF and 35 fF of routed wire; their output
  slews reach 125 ps and 162 ps, and the RVT NAND2 behind them takes 138 ps.
- The flow times these 32 registers with 60 ps more setup uncertainty than sign-off, so
  that repair buffers the wires for the gap between its estimate and the extraction. The
  gap on this wire was larger.
- The ECO stage timed no setup: it swapped flavours for slew and hold only.

Fix
---

The ECO stage swaps faster flavours on each endpoint's worst path under 15 ps of setup at SS,
the slowest stage first, where hold keeps 10 ps at FF (commit b096319). It drops the flow's
guard band on the 32 status registers, since it reads extracted parasitics. Run on this
run's routed database, it read the same -12.5 ps as sign-off on the same path (arrival
1,428.3 ps in both), and reached +23.0 ps by 2 swaps; 4 endpoints were under 15 ps, and 5
cells were swapped in all. Run top-route-10 is the top with this stage.
