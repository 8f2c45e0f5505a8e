# langholm-dsk: receive lane-deskew and framer

This block is the receive lane-deskew and framer of a 400G OTUCn-over-FlexO interface, in ASAP7 at a 1.0 GHz core clock.
It takes 16 lanes of 28 Gb/s, as four 100G FlexO instances of four lanes, each lane on its own 437 MHz recovered clock.
It finds each lane's alignment marker at any of 64 bit offsets, removes up to 180 ns of skew between the lanes of an instance and 250 ns between instances, locks frame and multiframe, captures the slice overhead, and drives 4 x 128 bits with frame markers to the FEC decoder.

The design has two levels:

- `dsk_part`, the instance partition, hardened once and placed four times. It holds four lane front-ends, four two-clock 128x64 lane buffers and the core-side deskew.
- `dsk_top`, the top, an L with the FEC decoder in its notch. It holds the four partitions, eight 64x256 instance buffers, framing, overhead capture and the register block.

![dsk_top routed, flow of commit c544fe0 (run top-route-4); M1, M2, M8 and M9 left out](runs/dsk_top/final.png)

The routed partition (run part-route-3) is in `runs/dsk_part/final.png`.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the design review table (`design_review.rst`) and integration notes (`integration.rst`).

## Status

The design is not signed off as a whole.
The partition `dsk_part` is signed off at commit e3361d3: `make part-views part-signoff` with `signoff run signoff/dsk_part.toml -j 8 --record` gave SIGNOFF PASS (28 checks passed, 6 not applicable; setup +70.2 ps, hold +5.1 ps, die 9,689.3 um2 against the 9,770 um2 goal), recorded in `runs/signoff.csv`. Its `rst_n` bound is now 300 ps from its pin, its scan inputs hold 30 ps past its mean clock, and its hold margin is 12 ps.
The top `dsk_top` has not been routed on this partition. At commit e3361d3, `make top-grt` reached global routing with 0 overflow; its timing was not read. Its last routed layout and whole sign-off are those of run top-route-4 (flow of commit c544fe0, partition of run part-route-3): SIGNOFF FAIL with 28 checks passed and one failed, a hold endpoint at FF, -2.1 ps, in func and shift (the scan link `u_buffer1/read_data[80]` into `u_buffer1/read_data[116]` SI).
The top's ECO stage now runs: it extracts in a process of its own that writes only SPEF, and gives a launching register its slower flavour for hold. The stage has not run on a routed top since that change. Its routed edits (delay cells, sizing) are deleted.
`make signoff` runs both signoff runs and then the project's own checks (`scripts/signoff_checks.sh`), with one line a check. It has not run from a clean checkout.
`signoff/pending` lists the hold endpoint in func and shift and the two flat-timing misses of run top-route-4.

The RTL is frozen from commit fa65f03 on; its last change is in commit edc96ef. A later RTL change needs a reason from a report, a review or a failing test. The last change, the partitions' `scan_clk` pins on the top's core tree, came from the top's clock-tree runs (`runs/top-cts-1.rst`).

Closed:

- the specification, the interface, the plan and the review table;
- the RTL of both levels at full size, with `N_CMP` = 32;
- both benches, the latency probe, the reference model, the four-state check and the scan flush of both routed levels;
- two-mode constraints of both levels, which pass `signoff run --early` (the top's in CI, on its global placement);
- the partition from RTL to GDS, its views (LEF, Liberty at SS, TT and FF, one corner a session) and its sign-off;
- the top from RTL to GDS: 0 overflow in global routing and 0 violations after detailed routing (run top-route-4);
- at the top's whole sign-off (run top-route-4): 28 checks pass, among them DRC, LVS, `ir`, `electrical`, `clocks` and setup in both modes at SS, TT and FF;
- static IR drop: the top's VDD 1.81% and VSS 1.41% (limit 2%); the sum across levels VDD 2.80% and VSS 2.38% (limit 3%);
- the core clock across levels (flat timing): skew 68.2 ps at SS and 57.5 ps at FF (limit 100 ps), insertion 570.5 ps at SS (limit 600 ps).

Open (the top of run top-route-4, unless named):

- hold at FF on one scan link, -2.1 ps, in func and shift: the ECO stage's register swap is meant to mend it, and has not run on a routed top with its own extraction process;
- flat timing (`make flat-timing`, both netlists and their SPEF, before the ECO stage; summaries in `runs/dsk_top/flat-timing-excerpt.txt`): setup -102.6 ps at SS on rst_n into `u_part3`'s reset synchronisers (10 endpoints; the 800 ps bound counts the partition's own reset wire, which its view hides); shift hold -12.6 ps at FF from `scan_in[4]` into `u_part0`'s first scan flops (13 endpoints; flat timing sees the partition's internal wire that its view hides); func hold -2.1 ps at FF on the sign-off endpoint above;
- the top on the partition of commit e3361d3, with the split rst_n bound (500 ps to the partition pins) and a hold margin of 12 ps: routed to global routing only;
- the top has 27,120 logic cells against its 14,000 estimate (ceiling 28,000), and all levels 133,204 against about 114,000;
- partition utilization is 48.4% after routing, against 48%.

The table gives each figure with the commit and run that made it.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Partition cells | estimate 25,000 (ceiling 50,000) | 26,398 synthesized, N_CMP 32 | `make part-synth`, commit 0d9aaab, run part-synth-ncmp |
| Top cells | estimate 14,000 (ceiling 28,000) | 20,473 synthesized, 27,120 routed | `make top-final-reports`, run top-route-4 |
| SLVT share | at most 28% | partition 0%, top 8.3%, all levels 1.7% (133,204 logic cells) | `make top-final-reports`, run top-route-4 |
| Partition utilization | 48% | 48.4% routed (die 63.18 x 153.36 um) | `make part-route-reports`, run part-route-3 |
| Top channels | at most 12 um | 10.80 um partition to SRAM, 10.81 um SRAM to notch, every channel within 12 um | `make top-final-reports`, run top-route-4 |
| Setup and hold, top, signoff | not negative, both modes, SS/TT/FF | setup +31.1 ps; hold -2.1 ps at FF on one endpoint in func and shift (a scan link in `u_buffer1`) | signoff `slack`, run top-route-4 |
| Core clock across levels | skew 100 ps, insertion 600 ps from the top pin | skew 68.2 ps at SS and 57.5 ps at FF; insertion 570.5 ps at SS and 396.1 ps at FF; the partitions' registers 15.5 ps (SS) after the top's on average | `make flat-timing` (commit 67e0149) on the sign-off folders of runs top-route-4 and part-route-3 |
| Lane clock skew and insertion | 80 ps, 350 ps from the partition pin | 22 to 37 ps, 86 to 151 ps (SS to FF) inside the partition; flat, with the top: skew 37.1 ps and insertion 142.6 ps at SS at worst, the top's part up to 10.3 ps | `scripts/clock_report.tcl`, run part-route-3; `make flat-timing`, run top-route-4 |
| Throughput, partition | at least 111.7 Gb/s | 111.87 Gb/s | signoff bench, commit 243a06d |
| Throughput, top | at least 447.0 Gb/s | 447.58 Gb/s | signoff bench, commit edc96ef |
| Latency to beat 1 | at most 14 core cycles | 10 cycles | `scripts/latency.sh`, commit 7f494f5 |
| Lock time | 64/N_CMP + 1 = 3 marker periods | asserted in both benches | both benches |
| Mutants, partition | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | signoff mutants, bench of commit 7c13634 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 (seed 2: 27 of 30, 17 of 20) | signoff mutants, bench of commit 7c13634 |
| Coverage | 90% lines and branches | partition 99.0% and 98.7%, top 99.5% and 99.0% | signoff coverage, commits 243a06d and 7c13634 |
| Gray buses, routed | 200 ps spread, 800 ps to the first synchroniser | at most 41.5 ps and 150.5 ps at SS | `scripts/crossing_report.tcl`, run part-route-3 |
| Partition setup and hold, signed off | not negative, both modes, SS/TT/FF | setup +163.7 ps, hold +4.4 ps | signoff, run part-route-3 |
| Static IR drop | partition 1%, top 2%, sum 3% | partition 0.995%; top VDD 1.81%, VSS 1.41%; sum VDD 2.80%, VSS 2.38% | signoff `ir`, runs part-route-3 and top-route-4; `make ir-sum` |
| Partition DRC, LVS | clean | clean | signoff, run part-route-3 |
| Scan chains | every chain shifts | partition: 8 chains, 0 mismatches; top: 8 chains through all four partitions, 0 mismatches | `make scan-flush-part`, commit 767c673; `make scan-flush-top` on the routed netlists of run top-route-4 |
| Top detailed routing | 0 violations | 0 after 7 passes | `make top-final`, commit c544fe0, run top-route-4 |
| Top DRC, LVS, sign-off | clean, SIGNOFF PASS | DRC and LVS clean; SIGNOFF FAIL (28 passed; slack failed on one hold endpoint, -2.1 ps) | signoff, run top-route-4 |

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
- the proof that each register pair that synthesis merged is equal in the RTL (`scripts/merged_registers.sh`, Yosys induction);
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
