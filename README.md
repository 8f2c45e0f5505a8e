# langholm-dsk: receive lane-deskew and framer

This block is the receive lane-deskew and framer of a 400G OTUCn-over-FlexO interface, in ASAP7 at a 1.0 GHz core clock.
It takes 16 lanes of 28 Gb/s, as four 100G FlexO instances of four lanes, each lane on its own 437 MHz recovered clock.
It finds each lane's alignment marker at any of 64 bit offsets, removes up to 180 ns of skew between the lanes of an instance and 250 ns between instances, locks frame and multiframe, captures the slice overhead, and drives 4 x 128 bits with frame markers to the FEC decoder.

The design has two levels:

- `dsk_part`, the instance partition, hardened once and placed four times. It holds four lane front-ends, four two-clock 128x64 lane buffers and the core-side deskew.
- `dsk_top`, the top, an L with the FEC decoder in its notch. It holds the four partitions, eight 64x256 instance buffers, framing, overhead capture and the register block.

![dsk_top routed, commit 68c93b5 (run top-route-2); M1, M2, M8 and M9 left out](runs/dsk_top/final.png)

The routed partition is in `runs/dsk_part/final.png`.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the design review table (`design_review.rst`) and integration notes (`integration.rst`).

## Status

The design is not signed off as a whole.
The partition `dsk_part` is signed off: the whole `signoff run signoff/dsk_part.toml` on the routed partition of commit 5befc77 gave SIGNOFF PASS (29 checks passed, 5 not applicable), recorded in `runs/signoff.csv`.
The top `dsk_top` is routed to GDS (commit 68c93b5, run top-route-2), and its first whole `signoff run signoff/dsk_top.toml` gave SIGNOFF FAIL (19 checks passed, 10 failed), recorded in `runs/signoff.csv`. DRC and LVS are clean. Every failed item has a row in `signoff/pending`, written after that run; no whole run has read it yet.
The top's ECO stage is written but switched off: its routing is not solved (run top-route-2).

The RTL is frozen from commit fa65f03 on; its last change is in commit edc96ef. A later RTL change needs a reason from a report, a review or a failing test. The last change, the partitions' `scan_clk` pins on the top's core tree, came from the top's clock-tree runs (`runs/top-cts-1.rst`).

Closed:

- the specification, the interface, the plan and the review table;
- the RTL of both levels at full size, with `N_CMP` = 32;
- both benches, the latency probe, the reference model, the four-state check and the scan flush of both routed levels;
- two-mode constraints of both levels, which pass `signoff run --early` (the top's in CI, on its global placement);
- the partition from RTL to GDS, its views (LEF, Liberty at SS, TT and FF, one corner a session) and its sign-off;
- the top's build from RTL to GDS, with 0 overflow in global routing and 1 violation left by detailed routing (its netlist has the scan reorder fault listed under Open);
- the top's floorplan faults found by detailed routing: the notch's margin and the SRAM pairs' abutment (run top-grt-1), and the wall pins on the grid's via stacks (run top-route-1).

Open (the top of commit 68c93b5, run top-route-2, unless named):

- equivalence and gate-level simulation: the scan reorder moved a buffer that placement's repair had shared between a chain's scan_out path and `u_buffer0`'s `read_column[14]`. Sign-off's `equiv` (two registers), `rtl`, `gatesim` (7 tests) and the workload runs of `power` and `ir` fail on it. The fix and a check that no functional input changes its source are in commit 241c228; the top has not been rebuilt with them;
- `rtl` also names `u_align.capture_col0`: synthesis merged `u_align.capture_read[0]` into `u_align.read_sof`, which has the same next state; not yet resolved;
- func setup -32.8 ps at SS, from `u_part3/sts_offset` into `u_reg_file.local_value`; func hold -2.0 ps on one scan link;
- shift hold at `lane_data` into `u_part0` (-73.6 ps at FF, signoff) and at 81 `fec` outputs (development run, extracted: -12.4 ps at worst). The partition with its `scan_clk` pin beside `core_clk` (branch `part-scanclk-pin`, run part-route-3) passes its own sign-off; the top on it reached global routing with `lane_data` into `u_part0` and `u_part3` at -29 to -36 ps (wires estimated);
- data slew over 320 ps at 17 to 25 pins (worst 358 ps at the core clock mux input), and clock slew over 60 ps at TT at 40 pins;
- 19 unlisted crossings in func (scan links between partitions, and core flops into `scan_out`), one qualified crossing into `scan_out[7]`, and rst_n into the partitions' `rst_n` pins, which the reset scheme takes for no flip-flop;
- one M2 spacing violation at a pin of `u_buffer0/u_ram_odd.u_ram`;
- flat timing (`make flat-timing`, both netlists and their SPEF): the core clock's skew across levels is 465.2 ps at SS and 329.2 ps at FF against 100 ps, with the partitions' registers 159 to 232 ps before the top's; insertion 608.2 ps at SS against 600 ps; setup -174.4 ps at SS on rst_n into `u_part3`'s reset synchronisers; hold -12.8 ps at FF from `u_part1` into `u_buffer1`. Summaries in `runs/dsk_top/flat-timing-excerpt.txt`. In shift the script reads `dsk_top.sdc` only, not `shift.sdc` as sign-off does;
- the IR sum: the top's `ir` check did not run, since its workload fails on the routed netlist;
- partition utilization is 48.3% after routing, against 48%;
- the top has 25,783 logic cells against its 14,000 estimate (ceiling 28,000), and all levels 131,875 against about 114,000.

The table gives each figure with the commit and run that made it.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Partition cells | estimate 25,000 (ceiling 50,000) | 26,398 synthesized, N_CMP 32 | `make part-synth`, commit 0d9aaab, run part-synth-ncmp |
| Top cells | estimate 14,000 (ceiling 28,000) | 20,473 synthesized, 25,783 routed | `make top-final-reports`, commit 68c93b5, run top-route-2 |
| SLVT share | at most 28% | partition 0%, top 8.4%, all levels 1.6% (131,875 logic cells) | `make top-final-reports`, commit 68c93b5, run top-route-2 |
| Partition utilization | 48% | 48.3% routed (die 63.18 x 153.36 um) | `make part-route-reports`, commit 5befc77 |
| Top channels | at most 12 um | 10.80 um partition to SRAM, 10.81 um SRAM to notch, every channel within 12 um | `make top-final-reports`, commit 68c93b5, run top-route-2 |
| Setup and hold, top, signoff | not negative, both modes, SS/TT/FF | func setup -32.8 ps at SS (`u_part3/sts_offset` into `u_reg_file.local_value`, 6 endpoints); func hold -2.0 ps at FF (one scan link); shift hold -73.6 ps at FF (`lane_data` into `u_part0`, 381 endpoints) | signoff `slack`, commit 68c93b5, run top-route-2 |
| Core clock across levels | skew 100 ps, insertion 600 ps from the top pin | skew 465.2 ps at SS and 329.2 ps at FF; insertion 608.2 ps at SS and 416.1 ps at FF; partitions' registers 232.4 ps (SS) before the top's on average | `make flat-timing` on the sign-off folders of commits 68c93b5 (top) and 5befc77 (partition), run top-route-2 |
| Lane clock skew and insertion | 80 ps, 350 ps from the partition pin | 22 to 36 ps, 85 to 149 ps (SS to FF) inside the partition; flat, with the top: skew 35.6 ps and insertion 140.6 ps at SS at worst, the top's part up to 9.8 ps | `scripts/clock_report.tcl`, commit 5befc77; `make flat-timing`, run top-route-2 |
| Throughput, partition | at least 111.7 Gb/s | 111.87 Gb/s | signoff bench, commit 243a06d |
| Throughput, top | at least 447.0 Gb/s | 447.58 Gb/s | signoff bench, commit edc96ef |
| Latency to beat 1 | at most 14 core cycles | 10 cycles | `scripts/latency.sh`, commit 7f494f5 |
| Lock time | 64/N_CMP + 1 = 3 marker periods | asserted in both benches | both benches |
| Mutants, partition | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | signoff mutants, bench of commit 7c13634 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 (seed 2: 27 of 30, 17 of 20) | signoff mutants, bench of commit 7c13634 |
| Coverage | 90% lines and branches | partition 99.0% and 98.7%, top 99.5% and 99.0% | signoff coverage, commits 243a06d and 7c13634 |
| Gray buses, routed | 200 ps spread, 800 ps to the first synchroniser | at most 44 ps and 153 ps at SS | `scripts/crossing_report.tcl`, commit 5befc77 |
| Partition setup and hold, signed off | not negative, both modes, SS/TT/FF | setup +165 ps, hold +4 ps | signoff, commit 5befc77 |
| Static IR drop | partition 1%, top 2%, sum 3% | partition 0.95% (signoff); top not measured by signoff (its workload fails on the routed netlist); top 1.51% by the project's own estimate | signoff `ir`, commit 5befc77; run top-grt-1 |
| Partition DRC, LVS | clean | clean | signoff, commit 5befc77 |
| Scan chains | every chain shifts | partition: 8 chains, 0 mismatches; top: 8 chains of 1,571 to 2,275 flops through all four partitions, 0 mismatches | `make scan-flush-part`, commit 767c673; `make scan-flush-top` on the routed top of commit 68c93b5 (run top-route-2) |
| Top detailed routing | 0 violations | 1 after 12 passes (M2 spacing at a pin of `u_buffer0/u_ram_odd.u_ram`) | `make top-droute`, commit 7d5aaf1, run top-route-2 |
| Top DRC, LVS, sign-off | clean, SIGNOFF PASS | LVS and DRC clean; SIGNOFF FAIL, 10 checks failed (see Open) | signoff, commit 68c93b5, run top-route-2 |

## Build and test

The test command is `make ci`.
`.ci/run` installs the Debian packages that the checks use and then runs it.

| target | what it does |
|---|---|
| `make ci` | the checks of every landing (see below), closing with a line `N passed, N failed` |
| `make signoff` | both levels from RTL to GDS and their whole `signoff run`, the partition first |
| `make bench`, `make mutants` | both benches, and their mutant runs, through `signoff` |
| `make refmodel` | the self-test of the reference model `model/dsk_model.py` |
| `make xcheck` | a four-state (Icarus) run of both levels' RTL: no control output unknown after reset |
| `make part-final`, `make part-views`, `make part-route-reports` | the partition to GDS, its LEF and one Liberty a corner, and its routed reports |
| `make top-final`, `make top-final-reports` | the top to GDS on the partition's views, and its routed reports |
| `make part-place`, `make top-place`, `make part-reports`, `make top-reports` | each level through placement, and its placed reports |
| `make scan-flush-part`, `make scan-flush-top` | a shift simulation through every scan chain of the routed netlists |
| `make flat-timing` | flat timing of the whole hierarchy in `sta`, from the signoff runs' netlists and SPEF, with the core clock across levels |
| `make ir-sum` | the static IR drop of both levels and its sum, from the signoff runs |
| `scripts/latency.sh` | the latency to beat 1 and the DR-1 and DR-7 probes, on the top's workload |

`make ci` runs, in order:

- `signoff lock` (the project's copy of the locked limits);
- the reference model's self-test and the four-state check;
- `signoff run --only lock,design,bench` and `--only mutants` on both levels;
- the partition flow through global placement, with the project's floorplan and scan check and `signoff run --early` on the placed database;
- the top's synthesis and global placement against views of the placed partition, and `signoff run --early` on it.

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
