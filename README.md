# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of the release database (run r15, the same layout as r13): the L outline with the eight reference banks in the east arm, M6 and M7 wiring over the west part, and the lane pins at the notch's inner corner](runs/images/r15_routed.png)

## Release 1.0

Release 1.0 is commit 94ebc7d, which added the release notes (`doc/release.rst`); later commits change only this README. It holds the RTL at `SLIP` = 4, the hand-off views in `handoff/`, the documents, the flow and the scripts. Its RTL, constraints and flow are those of commit 3da3a2f, and its layout is the one that run r15 built from a fresh checkout of that commit.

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

What is closed: the specification, interface specification and review table; the RTL at `SLIP` = 4 with the AHB-Lite reset fix; the testbench with sixteen tests in twelve runs, all passing, with coverage, mutants, the survivor's proof and the counter proofs in CI; the flow from a clean checkout to GDS in one command, with the route stage's margin step as its only hold repair; sign-off of the block by one uninterrupted `make signoff` from a fresh checkout (r15), with every own check passing; the release bars (r16), with the lock check run and `signoff/pending` empty; the hand-off views, including an early timing model for hold at each corner, built by `make handoff` and held to the build by sign-off's rebuilt check, and the hand-off timing summary. Nothing is open in `signoff/pending`. The known limitations are listed in the release notes: the bench's gaps that the specification names and the one equivalent mutant; typical-only SRAM views, on which the power, IR drop and SRAM path figures rest; hold at FF of +0.7 ps; the route stage, which repeated r13's layout in r15 but which nothing in the flow forces to repeat, so a fresh run that built another layout would fail the rebuilt check as r14 did; the hresetn-to-ahb_hreadyout path, cut from both checks, whose delay the integration notes give; two hours of detailed routing in a pass of about four and a half; and the DRC windows that no draw covered.

## Revision 1 (ECO 1): open

Revision 1 adds segmented acquisition (`CTRL.auto_rearm`, `HOLDOFF` at 0x0030, `STATUS.holdoff`, a `TRIG_TIME_HIGH` latched by the read of `TRIG_TIME_LOW`, `PARAMETERS.revision` = 1) as a functional ECO on release 1.0's routed database. Release 1.0's RTL, bench, constraints and flow are unchanged; the RTL, model and bench changes are patches in `eco/`, which `make eco-copy` applies to a copy in `build/eco1/src`. The ECO stage is `make eco1` (`flow/eco1_patch.py`, `flow/eco1.tcl`), and `make signoff` now signs off release 1.0 and then revision 1 (`signoff/kerkrade_cmp_eco1.toml`).

Revision 1 is not signed off. Run r18 (`runs/r18_eco1.rst`, commit 75eb2a0, on r15's database) built the ECO with the dead sweep fixed (1,022 cells added, 456 removed, no release cell resized or moved, 0 router markers after 6,746 s of detailed routing), and its sign-off gave SIGNOFF FAIL with 28 checks passed and every own check passing: structure, equiv, rtl, gatesim, power, IR drop, electrical, frozen and the goals now pass, while setup misses at SS by 63.5 ps in `func` and 77.7 ps in `shift` on new read and holdoff paths, and the rebuilt check fails because revision 1's views are not committed. The stage had timed every new net without wire, since `read_spef` drops the estimates of nets that its file lacks. The stage now joins the start extraction and the estimates of the touched nets into one SPEF; a test copy of it (commit c2b10e6) read -107.9 ps before repair on the same endpoints, where the old stage had read +72.9 ps, and +2.8 ps at global route after its repair. The stage now also sets the flow's dont-use list, which r18's hold repair lacked (7 HB4xp67 buffers), and repairs setup with a 40 ps margin; with both, a test copy (commit ee3c0e8) reached +32.1 ps setup at SS and +2.1 ps hold at FF at global route. No detailed route has been run with these changes. On the patched copy, design, bench (twelve runs with the five new tests), coverage and mutants pass, in CI as well. The single timed `make signoff` from a fresh checkout, the `--release` run of revision 1, its hand-off views and timing summary, and the release 1.1 notes are not done. The figures below are release 1.0's.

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
| `handoff/` | the abstract LEF and the SS and FF timing models, late and early, as handed off, which `make handoff` rebuilds, and the timing summary of the release database, which `make timing-summary` writes |

## Tools

The project needs the tools of this machine's `chip` image: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, Verilator, Icarus Verilog, SymbiYosys with ABC and Z3 (CI installs the `z3` package if it is missing), KLayout, GNU make and Python 3, and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design, bench, mutants and coverage of release 1.0 and of revision 1's patched copy, the four-state check of both, the ECO patch tests, the flow through global placement with its constraint, macro, pin and supply checks, `signoff run --early` on the placed database, the resync and counter proofs, the timing summary's path parser on saved reports, and the own checks with their failure tests; 15 steps in 1,016 s on this machine from a fresh clone (commit c2b10e6), with a global-route test of the ECO stage beside it |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage, to the final database and GDS; each stage reruns only when the content of its inputs changes |
| `make signoff` | the flow to GDS, sign-off's extraction, the hand-off views, then the whole `signoff run` in both modes with the own checks beside it on the final database (`make own-checks` runs the own checks alone); `ECO=0` leaves out the ECO stage, `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, `ROUTE_CORES` sets the route stage's threads (14) |
| `make handoff` | the hand-off views in `build/handoff` from the final database and sign-off's parasitics, with their checks (integration notes, Hand-off views); `tests/handoff_tests.sh` shows each check failing on a bad input |
| `make timing-summary` | the hand-off timing summary (`scripts/timing_summary`) of the final database with the parasitics of the last whole sign-off run: the worst setup path at SS and hold path at FF of each clock in both modes, taken apart, the five worst core_clk endpoints with their unit and pipeline stage, and the hresetn-to-ahb_hreadyout delay; `tests/timing_path_tests.sh` shows its path parser failing on bad input |
| `make outline` | the outline from the synthesized cell area |
| `make proof` | SymbiYosys proofs that the resync unit's surviving mutant changes no output and that a mutant that does is caught, and that the trigger timestamp and `LOG_COUNT` count correctly through their wrap, each also run on a copy with a dropped carry that must fail |

`build/` holds every result and is never committed.
