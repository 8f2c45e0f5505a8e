# langholm-dsk: receive lane-deskew and framer

This block is the receive lane-deskew and framer of a 400G OTUCn-over-FlexO interface, in ASAP7 at a 1.0 GHz core clock.
It takes 16 lanes of 28 Gb/s, as four 100G FlexO instances of four lanes, each lane on its own 437 MHz recovered clock.
It finds each lane's alignment marker at any of 64 bit offsets, removes up to 180 ns of skew between the lanes of an instance and 250 ns between instances, locks frame and multiframe, captures the slice overhead, and drives 4 x 128 bits with frame markers to the FEC decoder.

The design has two levels:

- `dsk_part`, the instance partition, hardened once and placed four times. It holds four lane front-ends, four two-clock 128x64 lane buffers and the core-side deskew.
- `dsk_top`, the top, an L with the FEC decoder in its notch. It holds the four partitions, eight 64x256 instance buffers, framing, overhead capture and the register block.

![dsk_top routed, run top-route-8 (make signoff, commit 143a2c5), drawn by make pictures with M1, M2, M8 and M9 left out](runs/dsk_top/final.png)

The routed partition of the same run is in `runs/dsk_part/final.png`.
Both pictures were drawn with the commands of `make pictures` on this run's databases.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the design review table (`design_review.rst`) and integration notes (`integration.rst`).

## Status

The design is not signed off, and release 1.0 is not made. Both levels read SIGNOFF PASS on the layouts of one release run, but `make signoff`'s own run of the top failed on `record` alone, whose figures were those of the run before. One project check fails: flat core clock skew and insertion at SS.

The figures below come from one release run on 2026-12-23 (runs part-route-8 and top-route-8):

- `make part-signoff` on a clean checkout of commit 9848b9c with an empty build folder, 8 threads, from 18:13: SIGNOFF PASS at 19:19;
- the checkout moved to commit 143a2c5, which changes only the top's flow files; the partition's sign-off ran again there (SIGNOFF PASS), and `make top-final` ran from 19:09 to 21:19;
- the checkout moved to commit 2d1704d, which changes no stage input (`signoff/pending`, CI, README, run records); `make top-signoff` found every stage unchanged and ran the top's sign-off from 21:27 to 22:22, and `scripts/signoff_checks.sh` followed. These are the steps of `make signoff` in its order;
- `signoff run signoff/dsk_top.toml --record` ran beside it on the same layout, from a second clone at commit 2d1704d, and wrote `runs/signoff.csv`.

Its records are `runs/part-route-8.rst` and `runs/top-route-8.rst`.
The project's checks of this run are listed in `runs/signoff-checks-excerpt.txt`.

- `dsk_part`: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (run part-route-8).
- `dsk_top`, `make top-signoff`: **SIGNOFF FAIL**, 29 checks passed; `record` failed: `runs/signoff.csv` held run top-route-7's hold figure (-37.0 ps), and this run's +10.8 ps lies 47.7 ps from it against a 20 ps bound.
- `dsk_top`, `signoff run --record` on the same layout: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (`record` among them, since the run writes the figures).
- The project's own checks (`scripts/signoff_checks.sh`): 10 passed (scan flush of both levels, four-state, Gray-bus report, IR sum, ECO wires, hold gap, partition reports, top reports, top floorplan); `flat_timing` failed on core clock skew and insertion at SS (`runs/signoff-checks-excerpt.txt`).

### What the run closed

- Removal of `rst_n` into `u_reg_reset_sync` in shift at SS: +33.6 ps (run top-route-7: -37.0 ps). The hold mend takes a register's RESETN pin, and mends it at the slow corner after the tree and after global routing.
- Slew: worst 287.1 ps at SS against 320 ps (run top-route-7: 405.1 ps). A second slew repair runs after the global-route stage's timing and hold repairs (16 nets buffered).
- Core clock port skew: 31.7 ps at SS, 27.2 ps TT, 24.6 ps FF; 0 of 524 port registers over 50 ps (run top-route-7: 60.1 ps, 24 over). A leaf buffer fed over more than 60 um takes a nearer feed net of its depth (5 leaves).
- Flat timing at FF (skew 97.1 ps) and in shift at SS (removal met) now pass.
- Setup at SS: +25.0 ps at the top (run top-route-7: +12.3 ps), +59.3 ps in the partition. Hold at FF: +10.8 ps at the top, +7.9 ps in the partition.
- `make hold-gap`: largest gap 10.3 ps at both levels, against margins of 15 ps (top) and 12 ps (partition).
- `make eco-wires`: all 33,152 nets of the top keep their wires through the ECO stage.
- CI runs in two lanes side by side: 20 min 10 s (was 39 min).

### Open

- Flat core clock at SS (`make flat-timing`, this run): skew across levels 106.7 ps against 100 ps, insertion 615.4 ps against 600 ps. The top's own registers set both ends, from 463.3 to 569.9 ps; each partition's registers spread over 11.5 ps. Three attempts on the top's tree have narrowed it (runs top-route-6, -7, -8: skew 125.9, 113.7, 106.7 ps). 23 leaf buffers stay fed over 60 um with no nearer feed of their depth; a cure needs another tree level there. It stays in `signoff/pending`.
- `make signoff` has not yet given SIGNOFF PASS at the top in one run: its `record` check reads the committed `runs/signoff.csv`, which now holds this run's figures.
- Release 1.0 and `make handoff`: the hand-off reads `build/signoff/dsk_top/report.json`, which is `make signoff`'s FAIL on `record`; no view of the top was built. `signoff run --release` needs nothing open.
- The partition's clock-tree stage gives one of at least two databases from the same inputs at the same 8 threads (runs part-route-6 and part-route-8 give the same slack figures; part-route-7 differs); its cause was not traced.
- The ECO stage does not time the design again after its swaps; sign-off judges them.
- The Gray-bus hold at FF uses `set_min_delay 0` in place of the false-path hold; the specification gives no hold limit for it.
- Acceptance runs one seed per ppm value and one partition at the full 180 ns of lane skew (`runs/acceptance-1.rst`).
- The partition's constraints (`flow/dsk_part/dsk_part.sdc`) still carry run history in their comments; their content keys the partition's stages, so they change with the next partition run.

`signoff/pending` lists each open sign-off item and each project-check miss with its figure.

The RTL is frozen from commit fa65f03 on; its last change is in commit edc96ef.

### Targets against the release run

Figures from run part-route-8 and run top-route-8 (the release run of commit 143a2c5) unless the source says otherwise.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Partition cells | estimate 25,000 (ceiling 50,000) | 26,398 synthesized, N_CMP 32 | signoff `synth_cells` |
| Top cells | estimate 14,000 (ceiling 28,000) | 20,473 synthesized; 29,212 cells placed and routed, with clock, hold and repair buffers | signoff `synth_cells`, `placed_cells` |
| All levels | about 114,000 cells | 137,248 logic cells placed and routed | `make top-final-reports` |
| SLVT share | at most 28% | partition 0.0%, top 7.8%, all levels 1.7% | `make top-final-reports` |
| Partition utilization | 48% | 48.9% routed (die 63.18 x 153.36 um) | `make part-route-reports` |
| Outline goals | partition 9,770 um2, top 127,400 um2 | 9,689.3 um2 and 126,995 um2 | signoff `goals` |
| Top channels | at most 12 um | 5.42 um between partitions, 10.80 um partition to SRAM; every channel within 12 um | `make top-final-reports` |
| Partition setup and hold | not negative, both modes, SS/TT/FF | setup +59.3 ps, hold +7.9 ps | signoff `slack` |
| Top setup and hold | not negative, both modes, SS/TT/FF | setup +25.0 ps; hold +10.8 ps at FF in func and shift; removal +33.6 ps in shift at SS | signoff `slack` |
| Core clock across levels | skew 100 ps, insertion 600 ps from the top pin | SS: skew 106.7 ps, insertion 615.4 ps (open); FF: skew 97.1 ps, insertion 434.8 ps | `make flat-timing` |
| Lane clock skew and insertion | 80 ps, 350 ps from the partition pin | 35.0 to 36.9 ps and 147.2 to 151.9 ps at SS inside the partition (run part-route-5, the same layout); flat with the top, 36.9 ps and 143.3 ps | `make part-route-reports`; `make flat-timing` |
| Throughput, partition | at least 111.7 Gb/s | 111.87 Gb/s | signoff `bench` |
| Throughput, top | at least 447.0 Gb/s | 447.58 Gb/s | signoff `bench` |
| Latency to beat 1 | at most 14 core cycles | 10 cycles | `scripts/latency.sh`, commit 7f494f5 |
| Lock time | 64/N_CMP + 1 = 3 marker periods | asserted in both benches | signoff `bench` |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 17 of 20; top 29 of 30, 15 of 20 | signoff `mutants` |
| Coverage | 90% lines and branches | partition 99.0% and 98.7%, top 99.5% and 99.0% | signoff `coverage` |
| Gray buses, partition | 200 ps spread, 800 ps to the first synchroniser | every crossing passes both bounds at SS, TT and FF | `make part-route-reports` (`crossings_routed.rpt`) |
| Gray buses, flat, 16 lanes | 200 ps spread, 800 ps to the first synchroniser | 32 buses: SS worst spread 46.1 ps, delay 155.2 ps; FF worst spread 21.7 ps, delay 77.2 ps (`runs/dsk_top/gray_bus.rpt`) | `make gray-bus` |
| Static IR drop | partition 1%, top 2%, sum 3% | VDD 0.975%, 1.509%, sum 2.485%; VSS 0.964%, 1.474%, sum 2.438% | `make ir-sum` |
| Power | none | partition 35.1 mW, top 228.4 mW | signoff `power` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |
| Gate-level simulation | every bench run | both levels, synthesized and final netlists, 4 starts a run | signoff `gatesim` |
| Scan chains | every chain shifts | partition 8 chains; top 8 chains through all four partitions; 0 mismatches | `make scan-flush-part`, `make scan-flush-top` |
| Top detailed routing | 0 violations | 0 violations, 62 min | `make top-final` |
| Core clock port skew, top | 50 ps at the port registers | 31.7 ps at SS, 0 of 524 registers over | signoff `clocks` |
| Slew, top | 320 ps | worst 287.1 ps at SS, 0 pins over | signoff `electrical` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top PASS in the `--record` run, FAIL on `record` alone in `make signoff`'s run | signoff |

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

`make ci` took 20 min 10 s on this machine (15 cores) on a clean clone of commit 41b229c, with the release run's top beside it (15 passed, 0 failed). The simulation lane took 18 min 35 s and the layout lane 19 min 54 s. On a clean clone of commit 7681198, with nothing else running, it took 19 min 23 s (15 passed, 0 failed). The target is 20 minutes.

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
