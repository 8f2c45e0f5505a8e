# langholm-dsk: receive lane-deskew and framer

This block is the receive lane-deskew and framer of a 400G OTUCn-over-FlexO interface, in ASAP7 at a 1.0 GHz core clock.
It takes 16 lanes of 28 Gb/s, as four 100G FlexO instances of four lanes, each lane on its own 437 MHz recovered clock.
It finds each lane's alignment marker at any of 64 bit offsets, removes up to 180 ns of skew between the lanes of an instance and 250 ns between instances, locks frame and multiframe, captures the slice overhead, and drives 4 x 128 bits with frame markers to the FEC decoder.

The design has two levels:

- `dsk_part`, the instance partition, hardened once and placed four times. It holds four lane front-ends, four two-clock 128x64 lane buffers and the core-side deskew.
- `dsk_top`, the top, an L with the FEC decoder in its notch. It holds the four partitions, eight 64x256 instance buffers, framing, overhead capture and the register block.

![dsk_top routed, run top-route-13 (make signoff at commit fcb34e5), drawn by make pictures with M1, M2, M8 and M9 left out](runs/dsk_top/final.png)

The routed partition of the same run is in `runs/dsk_part/final.png`.
Both pictures were drawn with the commands of `make pictures` on this run's databases.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the design review table (`design_review.rst`) and integration notes (`integration.rst`).

## Release 1.3

Release 1.3 is this commit of main. Its figures come from one `make signoff` at commit fcb34e5 (runs part-route-11 and top-route-13). Later commits change no stage input: they add run records, documents and excerpts.
Release 1.2 (runs part-route-11 and top-route-12, `make signoff` at commit baed97e) is described in `runs/top-route-12.rst`.

**The design is not signed off.** Both levels read SIGNOFF PASS in that `make signoff`, and 10 of the project's 11 checks pass. `flat_timing` misses one target, which stays open in `signoff/pending`:

- flat core clock insertion at SS: 604.6 ps against 600 ps. The skew across levels passes: 84.4 ps at SS and 76.3 ps at FF against 100 ps.

`signoff run --release` was not run: it requires nothing open.

### What changed since release 1.2

The top's core clock tree (commit 978ff43), in three stages of the flow:

- Clock-tree stage, far feeds: where one feed has two or more leaf buffers over 60 um away, they move to a copy of the feed's driver on the same parent net. The copy stands at their centre or halfway to it. It stays only where the placement estimate reads the latest leaf below that parent net earlier.
- Clock-tree stage, leaf balance: every leaf more than 45 ps before the latest leaf (SS, placement estimate) takes a BUFx4f in front of its leaf buffer, one a pass, until it is within 45 ps. The delay buffers at the tree's root follow the top registers' raised mean, so the latest leaf comes earlier from the top pin.
- ECO stage, clock leaves on the extracted wires: the stage measures the leaves again on its extraction at SS. Core tree buffers whose leaves all lie more than 30 ps after the median leaf take their faster flavour; those whose leaves all lie more than 20 ps before it take their slower flavour. The placement estimate misses some clock nets by 40 to 70 ps (nets that cross the SRAM column, and long feeds that routing puts on the upper layers). No wire changes.
- Global-route stage: one more capped stock hold pass after `top::mend_hold` reaches the SRAM inputs that `top::mend_hold` leaves.

The RTL, the constraints and the partition's stage inputs did not change. No ECO script or metal patch is kept outside the flow: the change came in by a new run of the top from its clock-tree stage.

### The closing run

On 2026-12-25, 8 threads a flow, in one checkout of main. Its build folder held run part-route-11's partition and the top's stages up to placement, whose inputs had not changed.

1. `make top-final` from the clock-tree stage on, 04:08 to 05:35 (run top-route-13). Its ECO stage ran twice: the clock trim came in after detailed routing, which was then found unchanged. Earlier passes of that morning are in the run record.
2. The top's `signoff run --record`, 06:05 to 06:26: SIGNOFF PASS. A copy of the partition's sign-off of its unchanged layout (`make signoff` at commit baed97e) stood in the build folder, since `levels` and the top's power read it. The top's rows of `runs/signoff.csv` are in commit fcb34e5; the partition's rows did not change.
3. `make signoff` at commit fcb34e5, 06:26 to 07:22, in the same checkout and build folder. Every stage was found unchanged. It ran the partition's sign-off, the top's sign-off and the project's checks.
4. `make handoff` and `make pictures` at commit fcb34e5: 17 files for `dsk_part` and 18 for `dsk_top` in `build/handoff/`, each level's manifest naming SIGNOFF PASS and a clean tree.

Results of step 3 (`runs/signoff-checks-excerpt.txt`):

- `dsk_part`: **SIGNOFF PASS**, 29 checks passed, 5 not applicable; `record` met on all 16 figures.
- `dsk_top`: **SIGNOFF PASS**, 30 checks passed, 4 not applicable; `record` met on all 16 figures.
- Project checks (`scripts/signoff_checks.sh`): 10 passed (scan flush of both levels, four-state, Gray-bus report, IR sum, ECO wires, hold gap, partition reports, top reports, top floorplan); `flat_timing` failed on core clock insertion at SS only (`runs/dsk_top/flat-timing-excerpt.txt`).

The records are `runs/part-route-11.rst` and `runs/top-route-13.rst`.

### Closed

- Core clock skew across levels: 84.4 ps at SS and 76.3 ps at FF against 100 ps (flat timing), by the tree's construction and the ECO stage's trim.
- Sign-off of both levels in one `make signoff`, `record` included, with the overhead freeze after a reset and the top's narrowed scan-link exception in the layout.
- Flat setup and hold pass at every corner and mode: func SS setup +31.2 ps, func FF hold +5.6 ps, shift SS hold +32.7 ps, shift FF hold +7.4 ps.
- Slew: worst 287.8 ps at SS against 320 ps, in sign-off's modes. Port skew of `core_clk`: 43.1 ps at SS, 45.0 ps at TT, 47.2 ps at FF against 50 ps, 0 of 524 registers over.
- The hand-off views of both levels build from the signed-off databases.

### Open

- Flat core clock insertion at SS (`make flat-timing`): 604.6 ps against 600 ps, at a top register. The top's registers take the clock 479.6 to 564.0 ps from the top pin, the partitions' 506.8 to 547.8 ps. The latest leaf in a probe on the ECO stage's extraction is `clknet_leaf_173_core_clock` (`u_buffer2`), behind `clknet_5_16_0_core_clock`, whose net crosses the SRAM column; its buffers already take the fastest flavour.
- The clock trim in the ECO stage moves a leaf by one flavour step, 6 to 21 ps at SS. A branch that extraction reads further from the placement estimate than that is not brought in. The placement estimate misses nets that cross the SRAM column by 40 to 70 ps.
- Thin margins of this run:
  - port skew of `core_clk` at FF: 47.2 ps against 50 ps;
  - hold at FF: +8.2 ps at sign-off in shift (`scan_in[5]` into `u_part0`), +7.4 ps flat; +11.2 ps at sign-off in func, +5.6 ps flat (`u_part1`'s `dsk_data` into `u_buffer1/in_data`). The partition view's clock-to-output arcs stand a few ps longer than flat timing, and `scripts/view_checks.tcl` does not measure delay arcs;
  - partition hold in shift at FF: +6.1 ps;
  - the top's hold gap (`make hold-gap`): largest 15.0 ps, equal to its repair margin of 15 ps.
- The SRAMs take the clock about 50 ps before the top's registers (flat at SS, means 460.7 and 509.4 ps): the leaf balance pads the register leaves, and the SRAM feeds stay where they join the tree. Sign-off passes their paths; the effect on their setup and hold margins was not traced.
- `test_mode`'s wire to the partitions: one BUFx10 drives 93.6 fF of wire over 479 um in run top-route-12. A probe on that run's final database with sign-off's SS SPEF and `test_mode` free read 912 to 1,660 ps of slew at `u_part1` to `u_part3`'s `test_mode` pins, against the 320 ps limit. Sign-off holds `test_mode` constant in both modes and does not judge this net. It was not measured on run top-route-13.
- The partition's clock-tree stage has given more than one database from the same inputs at the same 8 threads (setup-type worst +59.3, +70.2, +69.9, +71.6 and +71.6 ps in runs part-route-8, -7, -9, -10 and -11); its cause was not traced.
- The ECO stage reads its hold misses once, before its hold swaps, and reports no timing after its last swap; sign-off judges the result. 19 hold endpoints within its 10 ps margin took no swap.
- The views' clock insertion arcs (`min_clock_tree_path`, `max_clock_tree_path`) and `rst_n`'s five bounded setup values are not measured again with the derates.
- The Gray-bus hold at FF uses `set_min_delay 0` in place of the false-path hold; the specification gives no hold limit for it.
- Acceptance runs one seed per ppm value and one partition at the full 180 ns of lane skew (`runs/acceptance-1.rst`). It was run on release 1.0's layout, not on this one.
- Mutants that survive: partition 3 control mutants; top 1 mutant and 5 control mutants. Both levels pass the thresholds. No test was added for them.

`signoff/pending` lists each open item with its figure.

The RTL's last change is in commit c26233a (the overhead capture's `complete` flag).

### Targets against the release run

Figures from runs part-route-11 and top-route-13 (`make signoff` at commit fcb34e5) unless the source says otherwise.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Partition cells | estimate 25,000 (ceiling 50,000) | 26,398 synthesized, N_CMP 32 | signoff `synth_cells` |
| Top cells | estimate 14,000 (ceiling 28,000) | 20,562 synthesized; 29,711 cells placed and routed, with clock, hold and repair buffers | signoff `synth_cells`, `placed_cells` |
| All levels | about 114,000 cells | 137,747 logic cells placed and routed | `make top-final-reports` |
| SLVT share | at most 28% | partition 0.0%, top 8.1%, all levels 1.7% | `make top-final-reports` |
| Partition utilization | 48% | 48.9% routed (die 63.18 x 153.36 um) | `make part-route-reports` |
| Outline goals | partition 9,770 um2, top 127,400 um2 | 9,689.3 um2 and 126,995 um2 | signoff `goals` |
| Top channels | at most 12 um | every channel within 12 um | `make top-final-reports` |
| Partition setup and hold | not negative, both modes, SS/TT/FF | setup-type worst +71.6 ps (recovery of `rst_n` at SS), hold +6.1 ps (shift FF) | signoff `slack` |
| Top setup and hold | not negative, both modes, SS/TT/FF | setup +41.6 ps; hold +11.2 ps func FF, +8.2 ps shift FF; output hold +16.7 ps shift FF | signoff `slack` |
| Core clock across levels | skew 100 ps, insertion 600 ps from the top pin | SS: skew 84.4 ps, insertion 604.6 ps (open); FF: skew 76.3 ps, insertion 422.4 ps | `make flat-timing` |
| Flat setup and hold | not negative | func SS setup +31.2 ps; func FF hold +5.6 ps; shift SS hold +32.7 ps; shift FF hold +7.4 ps | `make flat-timing` |
| Lane clock skew and insertion | 80 ps, 350 ps from the partition pin | flat: 37.2 ps and 143.7 ps at SS, 24.1 ps and 84.2 ps at FF | `make flat-timing` |
| Throughput, partition | at least 111.7 Gb/s | 111.87 Gb/s | signoff `bench` |
| Throughput, top | at least 447.0 Gb/s | 447.58 Gb/s | signoff `bench` |
| Latency to beat 1 | at most 14 core cycles | 10 cycles | `scripts/latency.sh`, commit 7f494f5 |
| Lock time | 64/N_CMP + 1 = 3 marker periods | asserted in both benches | signoff `bench` |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 17 of 20; top 29 of 30, 15 of 20 | signoff `mutants` |
| Coverage | 90% lines and branches | partition 99.0% and 98.7%, top 99.5% and 99.0% | signoff `coverage` |
| Gray buses, flat, 16 lanes | 200 ps spread, 800 ps to the first synchroniser | 32 buses: SS worst spread 46.0 ps, delay 155.0 ps; FF worst spread 21.6 ps, delay 77.1 ps (`runs/dsk_top/gray_bus.rpt`) | `make gray-bus` |
| Static IR drop | partition 1%, top 2%, sum 3% | VDD 0.976%, 1.561%, sum 2.537%; VSS 0.965%, 1.468%, sum 2.433% | `make ir-sum` |
| Power | none | partition 35.1 mW, top 229.7 mW, at TT | signoff `power` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |
| Gate-level simulation | every bench run | both levels, synthesized and final netlists | signoff `gatesim` |
| Scan chains | every chain shifts | partition 8 chains; top 8 chains through all four partitions; 0 mismatches | `make scan-flush-part`, `make scan-flush-top` |
| Top detailed routing | 0 violations | 0 violations, 35 min, 21.6 GB peak | `make top-final` (run top-route-13) |
| Core clock port skew, top | 50 ps at the port registers | 43.1 ps at SS, 47.2 ps at FF, 0 of 524 registers over | signoff `clocks` |
| Slew, top | 320 ps | worst 287.8 ps at SS, 0 pins over | signoff `electrical` |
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

- quick checks: `signoff lock` (the project's copy of the locked limits); the reference model's self-test and the four-state check; the proof that each register pair that synthesis merged is equal in the RTL (`scripts/merged_registers.sh`, Yosys induction); the view rewrite of `scripts/view_checks.tcl` on a small view, where the good case rewrites every setup and hold value and nine faulty views each stop it (`view_checks_cases`);
- simulation lane: `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` on both levels;
- layout lane, in order:
  - the partition flow through global placement, with the project's floorplan and scan check and `signoff run --early` on the placed database;
  - the top's synthesis and global placement against views of the placed partition, and `signoff run --early` on it;
  - the top's floorplan and scan check on that global placement, and the same check seen to fail on a faulty copy (`top_floorplan_bad`);
  - the ECO wire comparison on small DEF files: the same file passes, and a moved wire, a lost net, an unrouted and a truncated file fail (`eco_wires_cases`).

`.ci/run` took 14 min 18 s on this machine (15 cores) on a clean clone of commit fcb34e5, with an empty HOME, beside the `make signoff` of that commit (16 passed, 0 failed). The target is 20 minutes.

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
