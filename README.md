# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of the release database (run r15, the same layout as r13): the L outline with the eight reference banks in the east arm, M6 and M7 wiring over the west part, and the lane pins at the notch's inner corner](runs/images/r15_routed.png)

## Release 1.0

Release 1.0 is commit 94ebc7d, which added the release notes (`doc/release.rst`). Its RTL, bench, constraints and flow have not changed since; later commits add revision 1 and correct the documents, and the release notes now also name the bridge hazard below. It holds the RTL at `SLIP` = 4, the hand-off views in `handoff/`, the documents, the flow and the scripts. Its RTL, constraints and flow are those of commit 3da3a2f, and its layout is the one that run r15 built from a fresh checkout of that commit. Release 1.0 keeps a reset hazard in its AHB bridge (design review R11): a write in flight when `hresetn` asserts can land as zero, and a transfer acknowledged just before `core_rst_n` asserts can end with ERROR or a mixed response. Its release notes say so, and revision 1 repairs it.

Run r15 (`runs/r15_fresh_pass.rst`) is one uninterrupted `make signoff` from a fresh checkout of 3da3a2f: the flow from synthesis to the final database (3 h 43 min 32 s), sign-off's extraction, the hand-off views, the whole `signoff run` in both modes and the own checks (37 min 23 s), with SIGNOFF PASS and every own check passing. Its layout is r13's byte for byte (`runs/reports/r15_determinism.txt`), so the views in `handoff/` were rebuilt unchanged. Run r16 (`runs/r16_release.rst`) took r15's database on to the release: once the locked per-macro power matched the specification, a `--record` run renewed `runs/signoff.csv` (only the power moved, from 101.1 to 70.1 mW), and `signoff run --release` in the working checkout beside the lock gave SIGNOFF PASS with 30 checks passed, the lock and record checks among them, and 4 not applicable (frozen, antenna, levels, faults, each with its reason in the release notes). r16 also ran sign-off's drc with further window draws and wrote the hand-off timing summary (`handoff/kerkrade_cmp_timing.txt`).

Every figure below comes from r15's database. Those marked r16 come from the r16 runs at commit 87b3920, the others from r15 at commit 3da3a2f, both with sign-off's own extraction. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with 5% OCV and the SDC's uncertainty. The SRAM views are typical-only, so every figure that rests on them is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 4 samples per core cycle | 4.000 | bench `test=workload`, r15 `signoff run` bench |
| testbench runs on RTL | all pass | 12 runs holding 16 tests, all pass (20 of 20 bench items) | r15 `signoff run` bench |
| 8-word lane skew realigned without loss | pass | pass | `test=skew8` |
| RTL line and branch coverage | 90% | 98.65%, 98.19% | r15 `signoff run` coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | r15 `signoff run` mutants; the survivor is proved equivalent at every output of its unit by `make proof` |
| trigger latency from the last mismatching word leaving deskew | 7 core cycles | 6 by design, held at 7 or less | RTL assertion, evaluated in every bench run |
| resync decision to first compare result | 6 core cycles | 4 by design, held at 6 or less | RTL assertion, evaluated in every bench run |
| core_clk setup slack at placement | -50 ps or better | +35.2 ps | r15 placement report (the same placement as r10's and r13's) |
| setup slack, extracted | 0 or better | +61.6 ps in func, +127.9 ps in shift (core_clk, SS); rx_clk and hclk 0.8 ns or more | r15 `signoff run` slack |
| hold slack, extracted | 0 or better | +12.5 ps (SS), +8.3 ps (TT), +0.7 ps (FF) in func; +20.7, +8.3 and +0.7 ps in shift | r15 `signoff run` slack |
| core_clk skew and insertion delay | 80 ps, 350 ps | 38.5 ps and 309.3 ps register mean (SS), 36.9 ps and 191.9 ps (FF) | r15, `scripts/run_check clock_report` with sign-off's SPEF |
| rx_clk skew and insertion delay | 80 ps, 350 ps | 10.3 to 22.7 ps, latest register 185.6 to 202.8 ps (SS) | r15, `scripts/run_check clock_report` |
| Gray pointer bit-to-bit spread | 200 ps | 27.1 ps (SS) | r15, `scripts/run_check gray_report` (r13's report, `runs/reports/r13_gray_report.txt`, on the same layout) |
| Gray pointer source to synchronizer | 800 ps | 137.7 ps (SS) | r15, `scripts/run_check gray_report` |
| elastic-buffer read paths | 900 ps | 275.0 ps (SS, lane 0) | r15, `scripts/run_check eb_read_report` |
| SLVT share of cells | 28% | 23.6% of logic cells | r15, `scripts/run_check slvt_share` |
| utilization over the L at RTL freeze | 53% | 52.98% | r15, `scripts/run_check outline_check` |
| placed standard cells | 96,000 at most (the plan's estimate was about 48,000) | 57,514 plus 6,642 taps at `SLIP` = 4 after placement (the corrected planned size); 64,128 placed cells in r15's final layout with taps and the route stage's buffers | sign-off `placed_cells`, r15 |
| no control output unknown after reset | pass | pass, 7 outputs | `scripts/four_state_check` in `make ci` and the own checks |
| scan chains shift in shift mode | all ten | 10 of 10 on the routed database | r15, `scripts/scan_shift_check.py` |
| detailed routing | no marker | 0 markers after seven router iterations; the ECO stage found nothing to mend | r15 route stage |
| opens and shorts | none | none | r15 `signoff run` routing, lvs, parasitics |
| DRC and LVS | no error | drc and lvs pass; the deck found no marker in any of 15 window draws, which covered at least 307 of the die's 576 windows (the notch's 128 hold nothing of the block) | r15 and r16 `signoff run` drc, lvs; `scripts/drc_windows.py` |
| slew | 320 ps | 299.8 ps at SS, 293.1 ps at FF, no pin over | r15 `signoff run` electrical |
| static IR drop per rail | 3% | 1.23% VSS, 1.16% VDD (estimate) | r16 `signoff run` ir |
| power on the workload | none set | 70.1 mW (TT), of which 45.0 mW in the macros at the specification's 4.5 and 3 mW each (estimate) | r16 `signoff run` power |
| die area (goal) | 56,403 um2 at most | 56,402.2 um2 | r15 `signoff run` goals |
| hand-off views | rebuilt and checked | 16 of 16 `make handoff` steps pass; the models match the full timer within 2 ps | r15 `make handoff` |
| clean `make signoff` | 5 hours | 4 h 20 min 55 s in one invocation from a fresh checkout: 3 h 43 min 32 s to the final database, 37 min 23 s for the sign-off part | r15 |
| sign-off in `func` and `shift` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | r15 `signoff run`, commit 3da3a2f |
| release bars | SIGNOFF PASS with `--release` and nothing open | SIGNOFF PASS, 30 checks passed, 4 not applicable, `signoff/pending` empty | r16 `signoff run --release`, commit 87b3920 |

What is closed: the specification, interface specification and review table; the RTL at `SLIP` = 4 with the AHB-Lite reset fix; the testbench with sixteen tests in twelve runs, all passing, with coverage, mutants, the survivor's proof and the counter proofs in CI; the flow from a clean checkout to GDS in one command, with the route stage's margin step as its only hold repair; sign-off of the block by one uninterrupted `make signoff` from a fresh checkout (r15), with every own check passing; the release bars (r16), with the lock check run and `signoff/pending` empty; the hand-off views, including an early timing model for hold at each corner, built by `make handoff` and held to the build by sign-off's rebuilt check, and the hand-off timing summary. Nothing is open in `signoff/pending`. The known limitations are listed in the release notes: the bench's gaps that the specification names and the one equivalent mutant; typical-only SRAM views, on which the power, IR drop and SRAM path figures rest; the bridge's reset hazard (R11); hold at FF of +0.7 ps; the route stage, which repeated r13's layout in r15 but which nothing in the flow forces to repeat, so a fresh run that built another layout would fail the rebuilt check as r14 did; the hresetn-to-ahb_hreadyout path, cut from both checks, whose delay the integration notes give; two hours of detailed routing in a pass of about four and a half; and the DRC windows that no draw covered.

## Revision 1: signed off (run r19), release 1.1 not declared

Revision 1 adds segmented acquisition (`CTRL.auto_rearm`, `HOLDOFF` at 0x0030, `STATUS.holdoff`, a `TRIG_TIME_HIGH` latched by the read of `TRIG_TIME_LOW`, `PARAMETERS.revision` = 1) and repairs the AHB bridge's reset hazard of design review R11, which release 1.0 keeps. Release 1.0's RTL, bench, constraints and flow are unchanged. The RTL, model and bench changes are patches in `eco/`, which `make eco-copy` applies to a copy in `build/eco1/src`. Revision 1 has a layout of its own: `make revision1` runs release 1.0's flow from synthesis to the final database on the patched copy, in `build/eco1/flow`, and `make signoff` signs off release 1.0 and then revision 1 (`signoff/kerkrade_cmp_eco1.toml`, with the locked `kerkrade_cmp_eco1.limits.toml`). Its hand-off views and timing summary are in `handoff/eco1/`. Release 1.1 is not declared.

In the repaired bridge no reset of one side changes a held request, a response or a toggle that the other side may still sample: the held request is loaded only when a transfer is issued and has no reset, the core half acts on the request toggle two registers after its synchronizer, and the core reset leaves the handshake alone while the held core answers every request it owes with ERROR. The interface specification's rows "bridge and core reset" and "bridge and `hresetn`" give the outcome. The bench's `bridge_reset` test sweeps each reset over a transfer's hand-over and response. It fails on the pre-repair bridge at the ports, and `scripts/bridge_probe_check`, which builds it with the bridge's synchronizers resolving one edge late, fails on both faults there (`tests/bridge_probe_tests.sh`). Sign-off's builds cannot reach into the design, so that probe build is an own check, in CI.

The scripts of the earlier functional ECO on release 1.0's database (`flow/eco1_extract.tcl`, `flow/eco1_patch.py`, `flow/eco1_spef_filter.py`, `flow/eco1.tcl`, `scripts/eco1_frozen`, `scripts/eco1_image.tcl`, `scripts/eco1_image.py`, `tests/eco1_patch_tests.sh`) stay in the tree, outside the build and CI. They run at commit 9888cae (`make eco1`, then `make signoff-eco1`), whose runs r17 and r18 are recorded in `runs/`. The new layout keeps no placement of release 1.0, so it has no frozen table.

Run r19 (`runs/r19_revision1.rst`) laid revision 1 out on a machine with an empty `build/`: release 1.0's flow on the patched RTL of commit a30b2da took 3 h 14 min 49 s to the final database, with no router marker. Sign-off at commit 0ba567f, in the steps of `make signoff-eco1` run one by one (extraction 277 s, hand-off views 685 s, the whole run with `--record` 1,769 s), gave **SIGNOFF PASS** for `kerkrade_cmp_eco1` with 29 checks passed and 5 not applicable (frozen, antenna, levels, faults, record), and every own check passed. The figures below are r19's, with sign-off's extraction. What is open for revision 1: `signoff run --release` and the release 1.1 notes were not done; the timed single `make signoff` from a fresh checkout of both configurations was not run (release 1.0's layout was not rebuilt on this machine); sign-off's bench cannot hold the synchronizer late-resolution model, which runs only in the probe build; the bench runs take 41 s, one over sign-off's 40 s guide. The outline check judges the fixed outline at release 1.0's RTL freeze (52.98%); revision 1's own synthesis fills it to 53.20%.

| target | limit | revision 1 (r19) | release 1.0 (r15, r16) |
|---|---|---|---|
| setup slack, extracted, SS | 0 or better | +56.8 ps in func, +112.1 ps in shift | +61.6 ps, +127.9 ps |
| hold slack, extracted, SS / TT / FF | 0 or better | +6.2 / +8.2 / +1.3 ps in func, +19.5 / +8.2 / +1.3 ps in shift | +12.5 / +8.3 / +0.7 ps, +20.7 / +8.3 / +0.7 ps |
| slew, SS and FF | 320 ps | 276.9 ps, 213.2 ps | 299.8 ps, 293.1 ps |
| core_clk skew and mean insertion, SS | 80 ps, 350 ps | 38.7 ps, 301.0 ps | 38.5 ps, 309.3 ps |
| Gray pointer spread and delay, SS | 200 ps, 800 ps | 15.4 ps, 136.6 ps | 27.1 ps, 137.7 ps |
| elastic-buffer read paths, SS | 900 ps | 322.8 ps | 275.0 ps |
| SLVT share | 28% | 23.1% | 23.6% |
| bench, coverage, mutants | all pass, 90%, 26 of 30 and 14 of 20 | 20 of 20 items, 98.70% lines and 98.27% branches, 30 of 30 and 19 of 20 | 20 of 20, 98.65% and 98.19%, 30 of 30 and 19 of 20 |
| throughput | 4 samples per cycle | 4.000 | 4.000 |
| placed cells, cell area, wire | none set | 64,671, 9,940.7 um2, 545,394 um | 64,128, 9,864.6 um2, 529,457 um |
| power on the workload, TT (estimate) | none set | 70.2 mW | 70.1 mW |
| static IR drop, VSS / VDD (estimate) | 3% | 1.26% / 1.22% | 1.23% / 1.16% |
| scan chains shift | all ten | 10 of 10 (1,622 x 5, 1,128 x 4, 109) | 10 of 10 |
| router markers, drc, lvs | none | 0, pass, pass | 0, pass, pass |
| hand-off views | rebuilt and checked | 16 of 16 steps, abstract LEF identical to release 1.0's | 16 of 16 |

## RTL freeze

The RTL was frozen at commit cd73df0. Since then it changed once, at commit 4295320, for review finding R10: HREADYOUT is high while `hresetn` is low, and an access taken in the synchronizer tail waits instead of being lost. That change moves the synthesized area with scan from 9,206.1 to 9,205.6 um2, so the outline stands. The outline is recomputed from the frozen design's synthesized area with scan (SDFHx2 as the scan twin of the x1 flops, 13,342.6 um2 of macros, 53% over the L): 314.604 um by 179.280 um with a notch of 157.302 um by 88.020 um, a die bounding box (`die_area_um2`) of 56,402.2 um2, a die L of 42,556.5 um2, and a core of 55,870.0 um2 as a box or 42,024.3 um2 as the L (the specification's floorplan section gives the rule and the table). The die bounding box is also a goal of the locked limits.

Flat timing across a hierarchy does not apply: the block is one flat level with no hardened partition, so `signoff`'s timing is already flat.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kerkrade_cmp` |
| `model/` | sample-level reference model, the testbench's scoreboard |
| `tb/` | self-checking testbench and the simulation models of the SRAM macros and the clock gate cell |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our floorplan, pin, power grid, scan and placement hooks |
| `scripts/` | the flow's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes and release notes (reStructuredText) |
| `runs/` | run table and one record per run that decided something |
| `handoff/` | the abstract LEF and the SS and FF timing models, late and early, as handed off, which `make handoff` rebuilds, and the timing summary of the release database, which `make timing-summary` writes; revision 1's in `handoff/eco1/` (`make timing-summary TIMING_CONFIG=eco1`) |

## Tools

The project needs the tools of this machine's `chip` image: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, Verilator, Icarus Verilog, SymbiYosys with ABC and Z3 (CI installs the `z3` package if it is missing), KLayout, GNU make and Python 3, and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design, bench, mutants and coverage of release 1.0 and of revision 1's patched copy, the four-state check of both, the bridge probe check and its failure test, the flow through global placement with its constraint, macro, pin and supply checks, `signoff run --early` on the placed database, the resync and counter proofs, the timing summary's path parser on saved reports, and the own checks with their failure tests; 16 steps in 954 s on this machine from a fresh clone with an empty HOME (commit 4c58a79; later commits change only documents and records) |
| `make revision1` | revision 1's layout: the flow below from synthesis to the final database on the patched copy, in `build/eco1/flow` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage, to the final database and GDS; each stage reruns only when the content of its inputs changes |
| `make signoff` | for release 1.0 and then revision 1 (`make signoff-release`, `make signoff-eco1`): the flow to GDS, sign-off's extraction, the hand-off views, then the whole `signoff run` in both modes with the own checks beside it on the final database (`make own-checks` runs the own checks alone); `ECO=0` leaves out the ECO stage, `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, `ROUTE_CORES` sets the route stage's threads (14) |
| `make handoff` | the hand-off views in `build/handoff` from the final database and sign-off's parasitics, with their checks (integration notes, Hand-off views); `tests/handoff_tests.sh` shows each check failing on a bad input |
| `make timing-summary` | the hand-off timing summary (`scripts/timing_summary`) of the final database with the parasitics of the last whole sign-off run: the worst setup path at SS and hold path at FF of each clock in both modes, taken apart, the five worst core_clk endpoints with their unit and pipeline stage, and the hresetn-to-ahb_hreadyout delay; `tests/timing_path_tests.sh` shows its path parser failing on bad input |
| `make outline` | the outline from the synthesized cell area |
| `make proof` | SymbiYosys proofs that the resync unit's surviving mutant changes no output and that a mutant that does is caught, and that the trigger timestamp and `LOG_COUNT` count correctly through their wrap, each also run on a copy with a dropped carry that must fail |

`build/` holds every result and is never committed.
