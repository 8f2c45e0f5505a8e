# langholm-dsk: receive lane-deskew and framer

This block is the receive lane-deskew and framer of a 400G OTUCn-over-FlexO interface, in ASAP7 at a 1.0 GHz core clock.
It takes 16 lanes of 28 Gb/s, as four 100G FlexO instances of four lanes, each lane on its own 437 MHz recovered clock.
It finds each lane's alignment marker at any of 64 bit offsets, removes up to 180 ns of skew between the lanes of an instance and 250 ns between instances, locks frame and multiframe, captures the slice overhead, and drives 4 x 128 bits with frame markers to the FEC decoder.

The design has two levels:

- `dsk_part`, the instance partition, hardened once and placed four times. It holds four lane front-ends, four two-clock 128x64 lane buffers and the core-side deskew.
- `dsk_top`, the top, an L with the FEC decoder in its notch. It holds the four partitions, eight 64x256 instance buffers, framing, overhead capture and the register block.

![dsk_top routed, run top-route-7 (make signoff, commit ed0ff4d), drawn by make pictures with M1, M2, M8 and M9 left out](runs/dsk_top/final.png)

The routed partition of the same run is in `runs/dsk_part/final.png`.
Both pictures were drawn with the commands of `make pictures` on this run's databases.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the design review table (`design_review.rst`) and integration notes (`integration.rst`).

## Status

The design is not signed off, and release 1.0 is not made.
The figures below come from one run of the sign-off on 2026-12-23 (runs part-route-7 and top-route-7):

- `make signoff` on a clean checkout of commit ed0ff4d with an empty build folder, 8 threads, from 12:32;
- the checkout moved to commit 446c9c3 at 16:27, after the top's sign-off and before the project's checks; that commit changes only `signoff/pending` and a run record, which no stage or check reads;
- after the run, `signoff/pending` was brought to its result (commit 446c9c3), and `signoff run signoff/dsk_top.toml --only slack,electrical,clocks,placement,record --record` on the same layout renewed the top's cell area, setup and hold in `runs/signoff.csv`; its verdict is SIGNOFF PARTIAL with `slack`, `electrical` and `clocks` open, each on its pending rows. The top's wire length and power in that file stay from run top-route-6, and the partition's rows from run part-route-6 (its `record` check passed).

Its records are `runs/part-route-7.rst` and `runs/top-route-7.rst`.
The project's checks of this run are listed in `runs/signoff-checks-excerpt.txt`.

- `dsk_part`: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (run part-route-7).
- `dsk_top`: **SIGNOFF FAIL**, 26 checks passed; `slack` (one removal check in shift), `electrical` (slew at two pins) and `record` failed; `clocks` open (port skew) (run top-route-7). The record run with the new pending list reads `slack` and `electrical` open.
- The project's own checks of the same run (`scripts/signoff_checks.sh`): 10 passed (scan flush of both levels, four-state, Gray-bus report, IR sum, ECO wires, hold gap, partition reports, top reports, top floorplan); `flat_timing` failed (`runs/signoff-checks-excerpt.txt`).

### What the run closed

- Hold at FF in func and shift at the top: +11.8 ps and +10.3 ps (run top-route-6: -7.4 ps on one scan link).
  - The clock-tree stage moves a register far from its leaf buffer to the nearest other leaf in reach (55 registers). A leaf copy takes the feed of the leaf buffer nearest to it. No copy hangs on a far parent.
  - The hold repair margin is 15 ps, from the 14.4 ps gap of `make hold-gap` on run top-route-6.
- Flat hold at FF from the partitions into the top: met (run top-route-6: -11.1 ps on 26 endpoints). The partition's views read the SPEF after the constraints; their FF clock-to-output arcs moved 6 to 8 ps towards flat timing (`runs/part-views-1.rst`).
- Setup at SS: +12.3 ps at the top (run top-route-6: +3.5 ps), +70.2 ps in the partition.
- The final report renames no net: the channel buffers' nets are named with `_net` from the start.
- `make hold-gap` passes: the top's largest gap is 13.6 ps against its 15 ps margin, the partition's 10.7 ps against 12 ps.
- `make eco-wires` passes: all 33,672 nets of the top keep their wires through the ECO stage (run top-route-6 failed on the 239 renamed nets).
- Gray-bus report and IR sum pass (see the table).

### Open

The top, run top-route-7, unless named:

- core clock port skew: 24 of 524 port registers more than 50 ps from the mean, worst `u_buffer2/fec_data[83]` 60.1 ps after it at SS (54.9 ps TT, 51.7 ps FF; run top-route-6: 89.4 ps). Its leaf buffer `clkbuf_leaf_218_core_clock` stands by the notch; its parent stands 94 um west, across the SRAM column. The fec registers need a subtree of their own.
- slew at SS: `u_buffer3/_3281_/A` 405.1 ps and `place13471/A` 322.4 ps against 320 ps (TT and FF: the first pin). Their wire buffers stand 241 um and 166 um from their loads, after the legaliser's moves of up to 592 rows behind the global-route repairs.
- removal in shift at SS: `rst_n` into `u_reg_reset_sync` stage1 and stage2, -37.0 ps. The flow's reset hold step skips these RESETN pins (FLW-0943), and the stock repair keeps off `rst_n`'s wire.
- flat timing (`make flat-timing` in the same run): func SS core clock skew across levels 113.7 ps against 100 ps and insertion 641.3 ps against 600 ps (run top-route-6: 125.9 and 658.9 ps), set by the top's own registers (481.4 to 595.1 ps); func FF skew 104.2 ps; shift SS the same removal miss as sign-off, -35.5 ps. Setup passes flat (+12.3 ps). Hold passes at FF in both modes.
- the partition's clock-tree stage gave a different database from the same inputs at the same 8 threads (run part-route-7); its cause was not traced.
- the ECO stage does not time the design again after its swaps; sign-off judges them.
- the Gray-bus hold at FF uses `set_min_delay 0` in place of the false-path hold; the specification gives no hold limit for it.
- acceptance runs one seed per ppm value and one partition at the full 180 ns of lane skew (`runs/acceptance-1.rst`).
- `make handoff` builds from signed-off runs only, so it has not built the top's views.
- The partition's constraints (`flow/dsk_part/dsk_part.sdc`) still carry run history in their comments; their content keys the partition's stages, so they change with the next partition run.

`signoff/pending` lists each open sign-off item and each project-check miss with its figure.

The RTL is frozen from commit fa65f03 on; its last change is in commit edc96ef.

### Targets against the release run

Figures from run part-route-7 and run top-route-7 (the sign-off run of commit ed0ff4d) unless the source says otherwise.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Partition cells | estimate 25,000 (ceiling 50,000) | 26,398 synthesized, N_CMP 32 | signoff `synth_cells` |
| Top cells | estimate 14,000 (ceiling 28,000) | 20,473 synthesized; 29,732 cells placed and routed, with clock, hold and repair buffers | signoff `synth_cells`, `placed_cells` |
| All levels | about 114,000 cells | 137,776 logic cells placed and routed | `make top-final-reports` |
| SLVT share | at most 28% | partition 0.0%, top 7.7%, all levels 1.7% | `make top-final-reports` |
| Partition utilization | 48% | 48.9% routed (die 63.18 x 153.36 um) | `make part-route-reports` |
| Outline goals | partition 9,770 um2, top 127,400 um2 | 9,689.3 um2 and 126,995 um2 | signoff `goals` |
| Top channels | at most 12 um | 5.42 um between partitions, 10.80 um partition to SRAM; every channel within 12 um | `make top-final-reports` |
| Partition setup and hold | not negative, both modes, SS/TT/FF | setup +70.2 ps, hold +5.0 ps | signoff `slack` |
| Top setup and hold | not negative, both modes, SS/TT/FF | setup +12.3 ps; hold +11.8 ps func FF, +10.3 ps shift FF; removal -37.0 ps in shift at SS on `rst_n` (open) | signoff `slack` |
| Core clock across levels | skew 100 ps, insertion 600 ps from the top pin | SS: skew 113.7 ps, insertion 641.3 ps; FF: skew 104.2 ps, insertion 454.2 ps (open) | `make flat-timing` |
| Lane clock skew and insertion | 80 ps, 350 ps from the partition pin | 35.0 to 36.9 ps and 147.2 to 151.9 ps at SS inside the partition (run part-route-5, the same layout); flat with the top, 36.9 ps and 143.3 ps | `make part-route-reports`; `make flat-timing` |
| Throughput, partition | at least 111.7 Gb/s | 111.87 Gb/s | signoff `bench` |
| Throughput, top | at least 447.0 Gb/s | 447.58 Gb/s | signoff `bench` |
| Latency to beat 1 | at most 14 core cycles | 10 cycles | `scripts/latency.sh`, commit 7f494f5 |
| Lock time | 64/N_CMP + 1 = 3 marker periods | asserted in both benches | signoff `bench` |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 17 of 20; top 29 of 30, 15 of 20 | signoff `mutants` |
| Coverage | 90% lines and branches | partition 99.0% and 98.7%, top 99.5% and 99.0% | signoff `coverage` |
| Gray buses, partition | 200 ps spread, 800 ps to the first synchroniser | every crossing passes both bounds at SS, TT and FF | `make part-route-reports` (`crossings_routed.rpt`) |
| Gray buses, flat, 16 lanes | 200 ps spread, 800 ps to the first synchroniser | 32 buses: SS worst spread 45.9 ps, delay 154.9 ps; FF worst spread 21.6 ps, delay 77.1 ps (`runs/dsk_top/gray_bus.rpt`) | `make gray-bus` |
| Static IR drop | partition 1%, top 2%, sum 3% | VDD 0.976%, 1.539%, sum 2.515%; VSS 0.965%, 1.512%, sum 2.477% | `make ir-sum` |
| Power | none | partition 35.1 mW, top 228.6 mW | signoff `power` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |
| Gate-level simulation | every bench run | both levels, synthesized and final netlists, 4 starts a run | signoff `gatesim` |
| Scan chains | every chain shifts | partition 8 chains; top 8 chains through all four partitions; 0 mismatches | `make scan-flush-part`, `make scan-flush-top` |
| Top detailed routing | 0 violations | 0 violations, 59 min | `make top-final` |
| Core clock port skew, top | 50 ps at the port registers | 60.1 ps at SS, 24 of 524 registers over (open) | signoff `clocks` |
| Slew, top | 320 ps | 405.1 ps at SS on one pin, 322.4 ps on another (open) | signoff `electrical` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top FAIL (`slack`, `electrical`, `record`; `clocks` open) | signoff |

## Build and test

The test command is `make ci`.
`.ci/run` installs the Debian packages that the checks use and then runs it.

| target | what it does |
|---|---|
| `make ci` | the checks of every landing (see below), closing with a line `N passed, N failed` |
| `make signoff` | both levels from RTL to GDS, their whole `signoff run` (the partition first), then the project's own checks (`scripts/signoff_checks.sh`), one line a check |
| `make bench`, `make mutants` | both benches, and their mutant runs, through `signoff` |
| `make refmodel` | the self-test of the reference model `model/dsk_model.py` |
| `make xcheck` | a four-state (Icarus) run of both levels' RTL: no control output unknown after reset |
| `make part-final`, `make part-views`, `make part-route-reports` | the partition to GDS, its LEF and one Liberty a corner, and its routed reports |
| `make top-final`, `make top-final-reports` | the top to GDS on the partition's views, and its routed reports |
| `make part-place`, `make top-place`, `make part-reports`, `make top-reports` | each level through placement, and its placed reports |
| `make scan-flush-part`, `make scan-flush-top` | a shift simulation through every scan chain of the routed netlists |
| `make flat-timing` | flat timing of the whole hierarchy in `sta`, from the signoff runs' netlists and SPEF, with the core clock across levels |
| `make ir-sum` | the static IR drop of both levels and its sum, from the signoff runs |
| `make gray-bus` | every lane's write and read pointer buses (16 lanes x 2), flat, spread and delay at SS and hold at FF |
| `make hold-gap` | each level's hold repair margin against the gap between the flow's figure after global routing and sign-off's extraction at FF |
| `make eco-wires` | every net of the top keeps its wires through the ECO stage (DEF before the stage against the final DEF) |
| `make top-floorplan-final` | the top's floorplan and scan check on the final top |
| `make top-units` | the top synthesized with each unit kept as a module, and its cells and flip-flops counted by unit |
| `make pictures` | both levels' routed layouts as small PNG pictures (`build/reports/pictures`) |
| `make handoff` | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF and SDC of both levels with a manifest (`build/handoff`), from signed-off runs only |
| `scripts/latency.sh` | the latency to beat 1 and the DR-1 and DR-7 probes, on the top's workload |

`make ci` runs the quick checks first, then two lanes side by side. A lane that ends early fails the run.

- quick checks: `signoff lock` (the project's copy of the locked limits); the reference model's self-test and the four-state check; the proof that each register pair that synthesis merged is equal in the RTL (`scripts/merged_registers.sh`, Yosys induction);
- simulation lane: `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` on both levels;
- layout lane, in order:
  - the partition flow through global placement, with the project's floorplan and scan check and `signoff run --early` on the placed database;
  - the top's synthesis and global placement against views of the placed partition, and `signoff run --early` on it;
  - the top's floorplan and scan check on that global placement, and the same check seen to fail on a faulty copy (`top_floorplan_bad`);
  - the ECO wire comparison on small DEF files: the same file passes, and a moved wire, a lost net, an unrouted and a truncated file fail (`eco_wires_cases`).

`make ci` took 20 min 10 s on this machine (15 cores) on a clean clone of commit 41b229c, with the release run's top beside it (15 passed, 0 failed). The simulation lane took 18 min 35 s and the layout lane 19 min 54 s. The target is 20 minutes.

Builds go to `build/`.
A stage is redone when the content of its inputs changes.
The top's detailed routing (`top-droute`) and its ECO and fill (`top-route`, with `flow/dsk_top/eco.tcl`) are separate stages, so that a change to the ECO leaves the routing as it is.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and Yosys with its built-in slang reader.
- Verilator 5 and Icarus Verilog 13.
- OpenSTA (`sta`) for the flat timing.
- Python 3.11 or newer (standard library only) and Tcl 8.6.
- ImageMagick (`magick`) for `make pictures`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros, with their LEF pins |
| `tb/` | the partition and top benches |
| `tests/` | the latency probe, and bad inputs that each project script is shown to reject (`tests/cases/`) |
| `model/` | the reference model |
| `designs/` | the design descriptions that `signoff` reads |
| `flow/` | ORFS configurations, constraints and Tcl hooks, per level |
| `scripts/` | the project's own reports, the scan flush, the four-state check and the CI script |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `doc/` | the specification and the other documents |
