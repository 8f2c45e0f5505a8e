# langholm-dsk: receive lane-deskew and framer

This block is the receive lane-deskew and framer of a 400G OTUCn-over-FlexO interface, in ASAP7 at a 1.0 GHz core clock.
It takes 16 lanes of 28 Gb/s, as four 100G FlexO instances of four lanes, each lane on its own 437 MHz recovered clock.
It finds each lane's alignment marker at any of 64 bit offsets, removes up to 180 ns of skew between the lanes of an instance and 250 ns between instances, locks frame and multiframe, captures the slice overhead, and drives 4 x 128 bits with frame markers to the FEC decoder.

The design has two levels:

- `dsk_part`, the instance partition, hardened once and placed four times. It holds four lane front-ends, four two-clock 128x64 lane buffers and the core-side deskew.
- `dsk_top`, the top, an L with the FEC decoder in its notch. It holds the four partitions, eight 64x256 instance buffers, framing, overhead capture and the register block.

![dsk_top routed, run top-route-5 (make signoff at commit 57ba4d4), drawn by make pictures with M1, M2, M8 and M9 left out](runs/dsk_top/final.png)

The routed partition of the same run is in `runs/dsk_part/final.png`.
Both pictures were drawn with the commands of `make pictures` (commit d398617) on the release run's databases.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the design review table (`design_review.rst`) and integration notes (`integration.rst`).

## Status

The design is not signed off, and release 1.0 is not made.
The figures below come from one `make signoff` on a clean checkout of commit 57ba4d4 with an empty build folder (the release run), 8 threads, 4 h 09 min, on 2026-12-22 and 23.
Its records are `runs/part-route-5.rst` and `runs/top-route-5.rst`; excerpts are in `runs/signoff-checks-excerpt.txt` and `runs/dsk_top/flat-timing-excerpt.txt`.

- `dsk_part`: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (run part-route-5).
- `dsk_top`: **SIGNOFF FAIL**, 27 checks passed; `slack`, `electrical` and `record` failed (run top-route-5).
- The project's own checks in the same run: 7 passed; `flat_timing`, `gray_bus` and `hold_gap` failed.

Commits after 57ba4d4 change the flow in one place: the top's flow mode gives `rst_n` a late arrival, so that repair sees its bound to the partition pins (commit d398617).
That change was judged at global routing only (run top-grt-2), and no whole run of it exists.
The other later commits add checks and reports (`make eco-wires`, `make top-units`, `make pictures`), let flat timing read the top's partition-pin bound, and bring the documents to the release run.

### What the release run closed

- The top's hold miss at FF of run top-route-4 (-2.1 ps on a scan link): hold at FF is +3.9 ps in func. The 12 ps repair margin and the ECO stage's register swap (53 registers) did it.
- The ECO stage runs in `make signoff` on the routed database. Its output passes sign-off's `routing`, `lvs` and `drc`. `make eco-wires` finds all 32,625 nets with the same wires before and after the stage (`runs/dsk_top/eco-wires.txt`).
- Outline goals: partition 9,689.3 um2 (goal 9,770 um2), top 126,995.3 um2 (goal 127,400 um2).
- Static IR drop within every limit at both levels and in their sum.
- Every top channel within 12 um; SLVT at most 7.9% of the logic cells of any routed level; scan flush of both routed levels; four-state check; the top's floorplan and scan check on the final top.

### Open

The top, run top-route-5, unless named:

- setup at SS in func: `rst_n` into `u_part3/rst_n` -282.2 ps and into `u_part2/rst_n` -80.4 ps, against the 500 ps bound to the partition pins. The flow's mode left that bound untimed. With the fix of commit d398617, global routing reads -17.6 ps at `u_part3/rst_n` (run top-grt-2). The remaining miss lies in the wire from the port to the farthest partition.
- setup at TT in func: the same path, -63.5 ps.
- setup at SS in func: `u_part3/sts_offset[4]` into `u_reg_file.local_value[4]`, -41.3 ps (600 um of wire from the north partition to the foot).
- output hold at FF in shift: `reg_rdata[18]`, -0.8 ps (3 endpoints).
- slew at SS: one pin, `_13205_/A`, 323.7 ps against 320 ps. Not traced.
- `record`: the top's figures moved from run top-route-4 (exceptions 29 to 30, max delays, cell area, setup). `runs/signoff.csv` keeps run top-route-4's top rows until a whole run of the top passes.
- flat timing (`make flat-timing`, commit 84121c7, on the release run's sign-off folders):
  - func SS: `rst_n` into `u_part3`'s reset synchronisers -161.0 ps (10 endpoints, 800 ps bound); the `local_value[4]` path -31.3 ps; core clock skew across levels 100.4 ps against 100 ps; insertion 596.2 ps against 600 ps.
  - shift FF: hold -10.2 ps from `lane_data` ports into the partitions' first flops (193 endpoints), which the partition's view does not show.
  - func FF and shift SS pass.
- In the release run itself, flat timing and the Gray-bus report stopped at the warnings that the top's bound to the partition pins gives flat (fixed in commit 84121c7).
- Gray-bus report of the routed top (`make gray-bus`, commit e44f046): at SS all 32 buses pass, worst spread 46.1 ps and worst delay 155.2 ps, on lane 14's write pointer (`runs/dsk_top/gray_bus_SS.tsv`). At FF the script stopped at a lane 12 bit with no constrained hold path, so the FF hold and the per-lane table are not made.
- The Gray-bus report runs through a session file that sources it: run by `sta` as its main file it stopped in the partition's crossings section. The cause was not traced.
- hold gap at the top: the largest gap between the flow's hold figure after global routing and sign-off's extraction is 20.5 ps, over the 12 ps margin. The ECO stage mends the endpoints where the gap leaves a miss and a register launches the path. The partition's gap, 10.3 ps, is within its margin.
- the partition's view does not read its SPEF again after its constraints; its output arcs move up to 15.5 ps (`scan_out[1]`).
- the ECO stage does not time the design again after its swaps; sign-off judges them.
- the Gray-bus hold at FF uses `set_min_delay 0` in place of the false-path hold; the specification gives no hold limit for it.
- acceptance runs one seed per ppm value and one partition at the full 180 ns of lane skew (`runs/acceptance-1.rst`).
- CI takes 37 min 28 s alone on this machine (commit 9bfce3f), against a 20 min target. The partition flow (8 min), the top's early check (11 min) and the mutant runs (13 min) take most of it.
- `make handoff` builds from signed-off runs only, so it has not built the top's views.
- The partition's constraints (`flow/dsk_part/dsk_part.sdc`) still carry run history in their comments; their content keys the partition's stages, so they change with the next partition run.

`signoff/pending` lists each open sign-off item and each project-check miss with its figure.

The RTL is frozen from commit fa65f03 on; its last change is in commit edc96ef.

### Targets against the release run

Figures from run part-route-5 and run top-route-5 (make signoff at commit 57ba4d4) unless the source says otherwise.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Partition cells | estimate 25,000 (ceiling 50,000) | 26,398 synthesized, N_CMP 32 | signoff `synth_cells` |
| Top cells | estimate 14,000 (ceiling 28,000) | 20,473 synthesized; 28,685 logic cells routed, with clock, hold and repair buffers | signoff `synth_cells`; `make top-final-reports` |
| All levels | about 114,000 cells | 136,721 logic cells placed and routed | `make top-final-reports` |
| SLVT share | at most 28% | partition 0.0%, top 7.9%, all levels 1.7% | `make top-final-reports` |
| Partition utilization | 48% | 48.9% routed (die 63.18 x 153.36 um) | `make part-route-reports` |
| Outline goals | partition 9,770 um2, top 127,400 um2 | 9,689.3 um2 and 126,995.3 um2 | signoff `goals` |
| Top channels | at most 12 um | 5.42 um between partitions, 10.80 um partition to SRAM; every channel within 12 um | `make top-final-reports` |
| Partition setup and hold | not negative, both modes, SS/TT/FF | setup +59.3 ps, hold +7.9 ps | signoff `slack` |
| Top setup and hold | not negative, both modes, SS/TT/FF | setup -282.2 ps (rst_n); hold +3.9 ps func FF, -0.8 ps shift FF at an output | signoff `slack` |
| Core clock across levels | skew 100 ps, insertion 600 ps from the top pin | SS: skew 100.4 ps, insertion 596.2 ps; FF: skew 91.9 ps, insertion 420.6 ps | `make flat-timing` (commit 84121c7) |
| Lane clock skew and insertion | 80 ps, 350 ps from the partition pin | 35.0 to 36.9 ps and 147.2 to 151.9 ps at SS inside the partition; flat with the top, 36.9 ps and 143.4 ps | `make part-route-reports`; `make flat-timing` |
| Throughput, partition | at least 111.7 Gb/s | 111.87 Gb/s | signoff `bench` |
| Throughput, top | at least 447.0 Gb/s | 447.58 Gb/s | signoff `bench` |
| Latency to beat 1 | at most 14 core cycles | 10 cycles | `scripts/latency.sh`, commit 7f494f5 |
| Lock time | 64/N_CMP + 1 = 3 marker periods | asserted in both benches | signoff `bench` |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 17 of 20; top 29 of 30, 15 of 20 | signoff `mutants` |
| Coverage | 90% lines and branches | partition 99.0% and 98.7%, top 99.5% and 99.0% | signoff `coverage` |
| Gray buses, partition | 200 ps spread, 800 ps to the first synchroniser | every crossing passes both bounds at SS, TT and FF | `make part-route-reports` (`crossings_routed.rpt`) |
| Gray buses, flat, 16 lanes | 200 ps spread, 800 ps to the first synchroniser | 32 buses at SS: worst spread 46.1 ps, worst delay 155.2 ps; FF hold not measured | `make gray-bus`, commit e44f046 |
| Static IR drop | partition 1%, top 2%, sum 3% | VDD 0.975%, 1.509%, sum 2.485%; VSS 0.964%, 1.345%, sum 2.310% | `make ir-sum` |
| Power | none | partition 35.1 mW, top 228.5 mW (the SRAMs 211.1 mW of it) | signoff `power` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |
| Gate-level simulation | every bench run | both levels, synthesized and final netlists, 4 starts a run | signoff `gatesim` |
| Scan chains | every chain shifts | partition 8 chains; top 8 chains through all four partitions; 0 mismatches | `make scan-flush-part`, `make scan-flush-top` |
| Top detailed routing | 0 violations | 0 in the eighth pass | `make top-final` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top FAIL | signoff |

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

`make ci` runs, in order:

- `signoff lock` (the project's copy of the locked limits);
- the reference model's self-test and the four-state check;
- the proof that each register pair that synthesis merged is equal in the RTL (`scripts/merged_registers.sh`, Yosys induction);
- `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` on both levels;
- the partition flow through global placement, with the project's floorplan and scan check and `signoff run --early` on the placed database;
- the top's synthesis and global placement against views of the placed partition, and `signoff run --early` on it;
- the top's floorplan and scan check on that global placement, and the same check seen to fail on a faulty copy (`top_floorplan_bad`);
- the ECO wire comparison on small DEF files: the same file passes, and a moved wire, a lost net, an unrouted and a truncated file fail (`eco_wires_cases`).

`make ci` took 38 min 10 s on this machine (15 cores) on a clean clone of commit 57ba4d4, with the partition flow running beside it, and 34 min 25 s (15 passed, 0 failed) on a clean clone of commit 4605554, with the release run's project checks and flat timing beside it. On a clean clone of commit 9bfce3f, with nothing else running, it took 37 min 28 s (15 passed, 0 failed). The target is 20 minutes.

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
