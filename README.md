# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of run r15 (the same layout as r13): the L outline with the eight reference banks in the east arm, M6 and M7 wiring over the west part, and the lane pins at the notch's inner corner](runs/images/r15_routed.png)

## Targets and results

The block is **signed off** by run r15 (`runs/r15_fresh_pass.rst`): one `make signoff SIGNOFF_ARGS=--record` from a fresh checkout of commit 3da3a2f, uninterrupted, ran the flow from synthesis to the final database (3 h 43 min 32 s, the ECO stage finding nothing to mend), sign-off's extraction, the hand-off views, the whole `signoff run` in both modes and the own checks (37 min 23 s), 4 h 20 min 55 s in all. It gave SIGNOFF PASS with 28 checks passed and 6 not applicable (lock, frozen, antenna, levels, faults, record, each with its reason in `runs/reports/r15_pass.txt`), and every own check passed on the same database. The lock check has nothing to compare in a fresh clone that has no lock folder beside it; in the working checkout beside the lock, `signoff run --only lock` passes.

r15's layout is r13's byte for byte, from the floorplan to the final database (`runs/reports/r15_determinism.txt`), so the views that r13 left in `handoff/` were rebuilt unchanged. r13 (`runs/r13_clean_pass.rst`) had built that layout in two invocations, and r14 (`runs/r14_fresh_pass.rst`), one uninterrupted run of r13's flow, built another: the mirroring after the clock-tree repair chose otherwise on two flops, so its timing models moved by up to 20 ps and it failed the rebuilt check alone. Commit 6bb09d9 made that mirroring run in a fixed order, and r15 is the first full run of that flow.

Every figure marked r15 comes from that run, made at commit 3da3a2f, with sign-off's own extraction. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with 5% OCV and the SDC's uncertainty. The SRAM views are typical-only, so every figure that rests on them is an estimate.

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
| DRC and LVS | no error | drc and lvs pass | r15 `signoff run` drc, lvs |
| slew | 320 ps | 299.8 ps at SS, 293.1 ps at FF, no pin over | r15 `signoff run` electrical |
| static IR drop per rail | 3% | 1.86% VSS, 1.75% VDD | r15 `signoff run` ir |
| power on the workload | none set | 101.1 mW (TT), of which 76.1 mW is macro power that counts each SRAM twice (integration notes, Power) | r15 `signoff run` power |
| die area (goal) | 56,403 um2 at most | 56,402.2 um2 | r15 `signoff run` goals |
| hand-off views | rebuilt and checked | 16 of 16 `make handoff` steps pass; the models match the full timer within 2 ps | r15 `make handoff` |
| clean `make signoff` | 5 hours | 4 h 20 min 55 s in one invocation from a fresh checkout: 3 h 43 min 32 s to the final database, 37 min 23 s for the sign-off part | r15 |
| sign-off in `func` and `shift` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | r15 `signoff run`, commit 3da3a2f |

What is closed: the specification, interface specification and review table; the RTL at `SLIP` = 4 with the AHB-Lite reset fix; the testbench with sixteen tests in twelve runs, all passing, with coverage, mutants, the survivor's proof and the counter proofs in CI; the flow from a clean checkout to GDS in one command, with the route stage's margin step as its only hold repair; sign-off of the block by one uninterrupted `make signoff` from a fresh checkout (r15), with every own check passing; the hand-off views, including an early timing model for hold at each corner, built by `make handoff` and held to the build by sign-off's rebuilt check. What is open (see `signoff/pending`): one row, `limits_macro_mw`, which says that a locked limit misstates the requirements. Sign-off's macro power counts each SRAM twice, since the locked per-macro power is added to what the SRAMs' Liberty views already give, so power and IR drop are conservative by about 31 mW; no check fails under it, and the lock cannot be mended here. Weaknesses found and listed in the run records: hold at FF is +0.7 ps after routing, so the route stage's margins leave little; the route stage repeated r13's layout in r15, but nothing in the flow forces it to, and a fresh run that built another layout would fail the rebuilt check as r14 did; the hresetn-to-ahb_hreadyout path has neither a setup nor a hold check (its reason is in the constraints).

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
| `doc/` | specification, interface specification and design review (reStructuredText) |
| `runs/` | run table and one record per run that decided something |
| `handoff/` | the abstract LEF and the SS and FF timing models, late and early, as handed off, which `make handoff` rebuilds |

## Tools

The project needs the tools of this machine's `chip` image: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, Verilator, Icarus Verilog, SymbiYosys with ABC and Z3 (CI installs the `z3` package if it is missing), KLayout, GNU make and Python 3, and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design, bench, mutants and coverage, the flow through global placement with its constraint, macro, pin and supply checks, `signoff run --early` on the placed database, the resync and counter proofs, and the own checks with their failure tests; 11 steps in 18 min 4 s on this machine when idle (commit ba24f83) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage, to the final database and GDS; each stage reruns only when the content of its inputs changes |
| `make signoff` | the flow to GDS, sign-off's extraction, the hand-off views, then the whole `signoff run` in both modes with the own checks beside it on the final database (`make own-checks` runs the own checks alone); `ECO=0` leaves out the ECO stage, `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, `ROUTE_CORES` sets the route stage's threads (14) |
| `make handoff` | the hand-off views in `build/handoff` from the final database and sign-off's parasitics, with their checks (integration notes, Hand-off views); `tests/handoff_tests.sh` shows each check failing on a bad input |
| `make outline` | the outline from the synthesized cell area |
| `make proof` | SymbiYosys proofs that the resync unit's surviving mutant changes no output and that a mutant that does is caught, and that the trigger timestamp and `LOG_COUNT` count correctly through their wrap, each also run on a copy with a dropped carry that must fail |

`build/` holds every result and is never committed.
