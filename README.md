# langholm-dsk: receive lane-deskew and framer

This block is the receive lane-deskew and framer of a 400G OTUCn-over-FlexO interface, in ASAP7 at a 1.0 GHz core clock.
It takes 16 lanes of 28 Gb/s, as four 100G FlexO instances of four lanes, each lane on its own 437 MHz recovered clock.
It finds each lane's alignment marker at any of 64 bit offsets, removes up to 180 ns of skew between the lanes of an instance and 250 ns between instances, locks frame and multiframe, captures the slice overhead, and drives 4 x 128 bits with frame markers to the FEC decoder.

The design has two levels:

- `dsk_part`, the instance partition, hardened once and placed four times. It holds four lane front-ends, four two-clock 128x64 lane buffers and the core-side deskew.
- `dsk_top`, the top, an L with the FEC decoder in its notch. It holds the four partitions, eight 64x256 instance buffers, framing, overhead capture and the register block.

![dsk_top routed, run top-route-10 (make signoff at commit 1afa0bb), drawn by make pictures with M1, M2, M8 and M9 left out](runs/dsk_top/final.png)

The routed partition of the same run is in `runs/dsk_part/final.png`.
Both pictures were drawn with the commands of `make pictures` on this run's databases.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the design review table (`design_review.rst`) and integration notes (`integration.rst`).

## Release 1.0

Release 1.0 is this commit of main. Its figures come from one `make signoff` at commit 1afa0bb (runs part-route-9 and top-route-10). Later commits change no stage input: they add run records, documents, excerpts and the hand-off's fix of the top's view names.

**The design is not signed off.** Both levels read SIGNOFF PASS in that `make signoff`, and 10 of the project's 11 checks pass. `flat_timing` misses two targets, which stay open in `signoff/pending`:

- flat core clock at SS: skew 108.9 ps against 100 ps, insertion 620.8 ps against 600 ps;
- flat hold in shift at FF: -14.8 ps on 58 paths from ports into `u_part0`.

`signoff run --release` was not run: it requires nothing open.

### The release run

On 2026-12-24, 8 threads a flow, in one clone of main with an empty build folder:

1. `make signoff` at commit a31c629 from 00:04. The partition: SIGNOFF PASS at 00:36 (run part-route-9). The top: stages to GDS by 01:34; its sign-off failed `slack` on one setup endpoint at SS, -12.5 ps, and was stopped at 01:55 (run top-route-9).
2. Commit b096319 adds setup swaps to the ECO stage. `make top-final` found every stage before the ECO unchanged, and redid the ECO, fill and GDS from 01:55 to 02:00.
3. `signoff run signoff/dsk_top.toml --record` on that layout, 02:02 to 02:29: SIGNOFF PASS. It wrote `runs/signoff.csv`, which commit 1afa0bb holds.
4. `make signoff` at commit 1afa0bb, 02:51 to 03:49, in the same clone and build folder. Every stage was found unchanged. It ran the partition's sign-off, the top's sign-off and the project's checks.
5. `make handoff` at commit 886f6bb (the view-name fix; no stage input changed), 03:50 to 03:53: 17 files for `dsk_part` and 18 for `dsk_top` in `build/handoff/`, each level's manifest naming SIGNOFF PASS and a clean tree. The first `make handoff`, at commit 1afa0bb, failed: the top's SS view came out as `test_mode_ss.lib`.

Results of step 4 (`runs/signoff-checks-excerpt.txt`):

- `dsk_part`: **SIGNOFF PASS**, 29 checks passed, 5 not applicable.
- `dsk_top`: **SIGNOFF PASS**, 30 checks passed, 4 not applicable; `record` met on all 16 figures.
- Project checks (`scripts/signoff_checks.sh`): 10 passed (scan flush of both levels, four-state, Gray-bus report, IR sum, ECO wires, hold gap, partition reports, top reports, top floorplan); `flat_timing` failed (`runs/dsk_top/flat-timing-excerpt.txt`).

The records are `runs/part-route-9.rst`, `runs/top-route-9.rst` and `runs/top-route-10.rst`.

### Closed

- Sign-off of both levels in one `make signoff`, `record` included.
- Setup at SS after routing: the ECO stage swaps faster flavours on each endpoint's worst path under 15 ps (FLW-0992 to FLW-0994). The one miss of run top-route-9 went from -12.5 ps to +23.0 ps in the stage's timing.
- Slew: worst 290.7 ps at SS against 320 ps. Port skew of `core_clk`: 29.4 ps at SS, 0 of 524 registers over 50 ps.
- Flat timing at FF in func (skew 99.7 ps) and in shift at SS (hold +12.7 ps) pass.
- The hand-off views of both levels build from the signed-off databases.

### Open

- Flat core clock at SS (`make flat-timing`): skew 108.9 ps, insertion 620.8 ps. The top's own registers set both ends, from 466.7 to 575.6 ps; each partition's registers spread over 11.5 ps. Three attempts on the top's tree narrowed it (runs top-route-6, -7, -8: skew 125.9, 113.7, 106.7 ps); this run's tree reads 108.9 ps. 36 leaf buffers stay fed over 60 um with no nearer feed of their depth; a cure needs another tree level there.
- Flat hold in shift at FF: -14.8 ps on 58 endpoints, `scan_in[4]` and `lane_data0` to `lane_data3` into `u_part0`'s first flops. The top's sign-off reads the same paths at +0.8 ps against the partition's 30 ps hold budget, so flat timing reads them 15.6 ps worse than the view. The flow's hold repair left them at global routing (RSZ-0064). One BUFx2 stands between each port and the pin, and the ECO's flavour swaps cannot add 15 ps. A cure is a larger hold budget on the partition's scan and lane inputs, or delay cells in an ECO with routing. Run top-route-8 passed at +2.6 ps.
- Thin margins of this run: hold +0.8 ps at the top's sign-off (shift, FF) and +5.9 ps in the partition (shift, FF); flat core clock skew at FF 99.7 ps against 100 ps.
- The partition's clock-tree stage gives one of at least two databases from the same inputs at the same 8 threads (setup +59.3 ps in run part-route-8, +70.2 ps in run part-route-7, +69.9 ps in run part-route-9); its cause was not traced.
- The ECO stage reads its hold misses once, before its hold swaps, and reports no timing after its last swap; sign-off judges the result. 297 hold endpoints within its 10 ps margin took no swap; 292 of them start at a port, where the stage has no register to swap.
- The Gray-bus hold at FF uses `set_min_delay 0` in place of the false-path hold; the specification gives no hold limit for it.
- Acceptance runs one seed per ppm value and one partition at the full 180 ns of lane skew (`runs/acceptance-1.rst`).
- Mutants that survive: partition 3 control mutants; top 1 mutant and 5 control mutants. Both levels pass the thresholds. No test was added for them in this release.

`signoff/pending` lists each open item with its figure.

The RTL is frozen from commit fa65f03 on; its last change is in commit edc96ef.

### Targets against the release run

Figures from runs part-route-9 and top-route-10 (`make signoff` at commit 1afa0bb) unless the source says otherwise.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Partition cells | estimate 25,000 (ceiling 50,000) | 26,398 synthesized, N_CMP 32 | signoff `synth_cells` |
| Top cells | estimate 14,000 (ceiling 28,000) | 20,473 synthesized; 29,322 cells placed and routed, with clock, hold and repair buffers | signoff `synth_cells`, `placed_cells` |
| All levels | about 114,000 cells | 137,366 logic cells placed and routed | `make top-final-reports` |
| SLVT share | at most 28% | partition 0.0%, top 7.8%, all levels 1.7% | `make top-final-reports` |
| Partition utilization | 48% | 48.9% routed (die 63.18 x 153.36 um) | `make part-route-reports` |
| Outline goals | partition 9,770 um2, top 127,400 um2 | 9,689.3 um2 and 126,995 um2 | signoff `goals` |
| Top channels | at most 12 um | every channel within 12 um | `make top-final-reports` |
| Partition setup and hold | not negative, both modes, SS/TT/FF | setup +69.9 ps, hold +5.9 ps (shift FF) | signoff `slack` |
| Top setup and hold | not negative, both modes, SS/TT/FF | setup +16.9 ps; hold +11.7 ps func FF, +0.8 ps shift FF | signoff `slack` |
| Core clock across levels | skew 100 ps, insertion 600 ps from the top pin | SS: skew 108.9 ps, insertion 620.8 ps (open); FF: skew 99.7 ps, insertion 436.9 ps | `make flat-timing` |
| Flat setup and hold | not negative | func SS setup +11.1 ps; func FF hold +7.5 ps; shift SS hold +12.7 ps; shift FF hold -14.8 ps on 58 endpoints (open) | `make flat-timing` |
| Lane clock skew and insertion | 80 ps, 350 ps from the partition pin | flat: 36.9 ps and 143.1 ps at SS, 23.7 ps and 83.6 ps at FF | `make flat-timing` |
| Throughput, partition | at least 111.7 Gb/s | 111.87 Gb/s | signoff `bench` |
| Throughput, top | at least 447.0 Gb/s | 447.58 Gb/s | signoff `bench` |
| Latency to beat 1 | at most 14 core cycles | 10 cycles | `scripts/latency.sh`, commit 7f494f5 |
| Lock time | 64/N_CMP + 1 = 3 marker periods | asserted in both benches | signoff `bench` |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 17 of 20; top 29 of 30, 15 of 20 | signoff `mutants` |
| Coverage | 90% lines and branches | partition 99.0% and 98.7%, top 99.5% and 99.0% | signoff `coverage` |
| Gray buses, flat, 16 lanes | 200 ps spread, 800 ps to the first synchroniser | 32 buses: SS worst spread 45.8 ps, delay 154.9 ps; FF worst spread 21.5 ps, delay 77.0 ps (`runs/dsk_top/gray_bus.rpt`) | `make gray-bus` |
| Static IR drop | partition 1%, top 2%, sum 3% | VDD 0.976%, 1.509%, sum 2.485%; VSS 0.965%, 1.426%, sum 2.390% | `make ir-sum` |
| Power | none | partition 35.1 mW, top 228.4 mW, at TT | signoff `power` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |
| Gate-level simulation | every bench run | both levels, synthesized and final netlists | signoff `gatesim` |
| Scan chains | every chain shifts | partition 8 chains; top 8 chains through all four partitions; 0 mismatches | `make scan-flush-part`, `make scan-flush-top` |
| Top detailed routing | 0 violations | 0 violations, 33 min, 19.1 GB | `make top-final` (run top-route-9) |
| Core clock port skew, top | 50 ps at the port registers | 29.4 ps at SS, 0 of 524 registers over | signoff `clocks` |
| Slew, top | 320 ps | worst 290.7 ps at SS, 0 pins over | signoff `electrical` |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels in one `make signoff` | signoff |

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
| `scripts/excerpts.sh RUN LOG` | the committed report excerpts in `runs/` from a `make signoff` log and its reports |
| `scripts/latency.sh` | the latency to beat 1 and the DR-1 and DR-7 probes, on the top's workload |

`make ci` runs the quick checks first, then two lanes side by side. A lane that ends early fails the run.

- quick checks: `signoff lock` (the project's copy of the locked limits); the reference model's self-test and the four-state check; the proof that each register pair that synthesis merged is equal in the RTL (`scripts/merged_registers.sh`, Yosys induction);
- simulation lane: `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` on both levels;
- layout lane, in order:
  - the partition flow through global placement, with the project's floorplan and scan check and `signoff run --early` on the placed database;
  - the top's synthesis and global placement against views of the placed partition, and `signoff run --early` on it;
  - the top's floorplan and scan check on that global placement, and the same check seen to fail on a faulty copy (`top_floorplan_bad`);
  - the ECO wire comparison on small DEF files: the same file passes, and a moved wire, a lost net, an unrouted and a truncated file fail (`eco_wires_cases`).

`.ci/run` took 13 min 0 s on this machine (15 cores) on a clean clone of commit de2b842, with an empty HOME and nothing else running (15 passed, 0 failed). On a clean clone of commit 1afa0bb, with the release run's partition sign-off beside it, it took 14 min 7 s. The target is 20 minutes.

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
