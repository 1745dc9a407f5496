# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of run r09: the L outline with the eight reference banks in the east arm, M6 wiring over them, and the lane pins at the notch's inner corner](runs/images/r09_routed.png)

## Targets and results

The block is **not signed off**. The latest whole sign-off run is r09 (see `runs/`): r08's routed database taken through the ECO stage, the final stage and `signoff run` in both modes, in r08's clone at commit d305d86 with the route stage's stamp advanced by hand. It closed every class that r08 left open (hold, slew, router markers, the judged drc marker and the lvs shorts) but made one open net in the ECO's slew split, and sign-off also failed three pending rows that the fixes had made stale: SIGNOFF FAIL, with 22 checks passed. The open's cause is fixed in commit 38a1c12, not yet run. Every figure marked r09 comes from that run, with sign-off's own extraction; setup is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with 5% OCV and the SDC's uncertainty, and the SRAM views are typical-only, so every figure that rests on them is an estimate.

The RTL changed after r09 (commit 4295320, review finding R10 on AHB-Lite reset), so no layout of the current commit exists yet. Run r10, a full pass of the current flow and RTL with the fanout bound and resistance-aware global routing, reached the third detailed-routing iteration within the session: placement +35.2 ps, clock trees +34.7 ps, global route without overflow and +0.5 ps setup after repair, with eleven rx_clk3 endpoints 3.3 ps short of hold at FF, and 19,698 and 1,835 markers after the first two routing iterations (22.5 and 32.7 min, against r08's 18,958 and 2,120 in 29 and 39 min). Global routing put five times r08's demand on M7, but the detailed router wired the same layers as in r08, which is the open lead for the router's time.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 4 samples per core cycle | 4.000 | bench `test=workload`, r09 signoff bench |
| testbench runs on RTL | all pass | 12 of 12 | `signoff run --only bench` at commit 38a1c12 |
| 8-word lane skew realigned without loss | pass | pass | `test=skew8` |
| RTL line and branch coverage | 90% | 98.7%, 98.2% | `signoff run --only coverage` at commit 38a1c12, in `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff run --only mutants` at commit 38a1c12; the survivor is proved equivalent at every output of its unit by `make proof` |
| trigger latency from the last mismatching word leaving deskew | 7 core cycles | 6 by design, held at 7 or less | RTL assertion, evaluated in every bench run |
| resync decision to first compare result | 6 core cycles | 4 by design, held at 6 or less | RTL assertion, evaluated in every bench run |
| core_clk setup slack at placement | -50 ps or better | +35.2 ps | r10 placement report (r08: +26.7 ps) |
| setup slack, extracted | 0 or better | +67.6 ps (core_clk, SS); rx_clk and hclk 0.8 ns or more | r09 `signoff run` slack |
| hold slack, extracted | 0 or better | +7.2 ps (SS), +3.5 ps (TT), +3.3 ps (FF), the same in both modes | r09 `signoff run` slack |
| core_clk skew and insertion delay | 80 ps, 350 ps | 49.4 ps and 300.3 ps register mean (SS), 40.2 ps and 198.9 ps (FF), in func and shift mode | r09, `scripts/run_check clock_report` with sign-off's SPEF |
| rx_clk skew and insertion delay | 80 ps, 350 ps | 10.6 to 27.0 ps, latest register 185.5 to 211.7 ps (SS) | r09, `scripts/run_check clock_report` |
| Gray pointer bit-to-bit spread | 200 ps | 26.3 ps (SS), 15.9 ps (FF) | r09, `scripts/run_check gray_report` |
| Gray pointer source to synchronizer | 800 ps | 138.0 ps (SS) | r09, `scripts/run_check gray_report` |
| elastic-buffer read paths | 900 ps | 311.0 ps (SS, lane 3) | r09, `scripts/run_check eb_read_report` |
| SLVT share of cells | 28% | 23.8% | r09, `scripts/run_check slvt_share` |
| utilization over the L at RTL freeze | 53% | 52.99% | r09, `scripts/run_check outline_check` |
| placed standard cells | 96,000 at most (the plan's estimate was about 48,000) | 57,514 plus 6,642 taps at `SLIP` = 4 | r08 placement report, the corrected planned size |
| no control output unknown after reset | pass | pass, 7 outputs | `scripts/four_state_check` in `make ci` |
| scan chains shift in shift mode | all ten | 10 of 10 on the routed database | r09, `scripts/scan_shift_check.py` |
| detailed routing | no marker | 0 markers after the ECO's reroute (r08's route stage left 21) | r09 |
| opens | none | 1 net, made by the ECO's slew split (fixed in 38a1c12, not run) | r09 `signoff run` routing, lvs, parasitics |
| DRC and LVS | no error | drc: no judged marker on 116 of 576 windows; lvs: no short, the one open above | r09 `signoff run` drc, lvs |
| slew | 320 ps | 268.4 ps at FF, 278.9 ps at SS, no pin over | r09 `signoff run` electrical |
| static IR drop per rail | 3% | 1.86% VSS, 1.75% VDD | r09 `signoff run` ir |
| power on the workload | none set | 100.9 mW (TT) | r09 `signoff run` power |
| die area (goal) | 56,403 um2 at most | 56,402.2 um2 | r09 `signoff run` goals |
| sign-off in `func` and `shift` | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, lvs and parasitics fail on the one open net; drc, slack and electrical pass every item but fail their stale pending rows | r09 `signoff run` |

What is closed: the specification, interface specification and review table; the RTL at `SLIP` = 4 with the AHB-Lite reset fix; the testbench with twelve runs, all passing, with coverage, mutants and the survivor's proof in CI; the flow from a clean checkout to GDS in one command, with an ECO stage that mends slew, hold and router markers on the routed database; on the r09 layout, every sign-off check but the one open net, and all the own checks. What is open (see `signoff/pending`): a signed-off layout of the current commit (run r10 unfinished); the open net of r09's ECO, whose fix is unrun; the ECO reroute's cost (1 h 56 min on a shared machine, about as much as a whole detailed route, whatever the nets touched); a `make signoff` within 5 hours (the global-route hold repair's ten rounds and the router's time, whose layers do not follow global routing); and the hand-off views.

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
| `handoff/` | the abstract LEF and the SS and FF timing models as handed off, which `make handoff` rebuilds |

## Tools

The project needs the tools of this machine's `chip` image: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, Verilator, Icarus Verilog, SymbiYosys with ABC, KLayout, GNU make and Python 3, and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design, bench, mutants and coverage, the flow through global placement with its constraint, macro, pin and supply checks, `signoff run --early` on the placed database, the resync proof, and the own checks with their failure tests; about 21 minutes on this machine (commit 38a1c12) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage, to the final database and GDS; each stage reruns only when the content of its inputs changes |
| `make signoff` | the flow to GDS, sign-off's extraction, the hand-off views, then the whole `signoff run` in both modes and the own checks on the final database (`make own-checks` runs the own checks alone); `ECO=0` leaves out the ECO stage, `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, `ROUTE_CORES` sets the route stage's threads (14) |
| `make handoff` | the hand-off views in `build/handoff` from the final database and sign-off's parasitics, with their checks (integration notes, Hand-off views); `tests/handoff_tests.sh` shows each check failing on a bad input |
| `make outline` | the outline from the synthesized cell area |
| `make proof` | SymbiYosys proof that the resync unit's surviving mutant changes no output, and that a mutant that does is caught |

`build/` holds every result and is never committed.
