# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of run r08: the L outline with the eight reference banks in the east arm, M6 wiring over them, and the lane pins at the notch's inner corner](runs/images/r08_routed.png)

## Targets and results

The block is **not signed off**. The fourth full pass (run r08 in `runs/`) ran `make signoff ECO=0` from a clean checkout, every stage from synthesis to GDS and then `signoff run` whole in both modes: SIGNOFF OPEN, with 23 checks passed and routing, drc, lvs, slack and electrical open (see `signoff/pending`). Synthesis to placement ran at commit 3145246 and the later stages at 9610947, which changes only route-stage scripts and the own checks; every figure below marked r08 comes from that pass, with sign-off's own extraction as the parasitics. Detailed routing ran four iterations and left 21 markers, and the ECO stage was left out, so hold misses of at most 1.9 ps on two endpoints at TT and two at FF stand. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with 5% OCV and the SDC's uncertainty; the SRAM views are typical-only, so every figure that rests on them is an estimate. The route stage at this commit runs up to eight routing iterations instead of four, which no pass has run yet.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 4 samples per core cycle | 4.000 | bench `test=workload`, r08 signoff bench |
| testbench runs on RTL | all pass | 12 of 12 | r08 `signoff run` bench |
| 8-word lane skew realigned without loss | pass | pass | `test=skew8` |
| RTL line and branch coverage | 90% | 98.6%, 98.2% | `signoff run --only coverage`, in `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run --only mutants`; the two survivors change no port and are explained in the specification's verification plan |
| trigger latency from the last mismatching word leaving deskew | 7 core cycles | 6 by design, held at 7 or less | RTL assertion, evaluated in every bench run |
| resync decision to first compare result | 6 core cycles | 4 by design, held at 6 or less | RTL assertion, evaluated in every bench run |
| core_clk setup slack at placement | -50 ps or better | +26.7 ps | r08 placement report |
| setup slack, extracted | 0 or better | +67.3 ps (core_clk, SS); rx_clk and hclk 0.8 ns or more | r08 `signoff run` slack |
| hold slack, extracted | 0 or better | -1.9 ps at TT (2 endpoints), -1.8 ps at FF (2), met at SS, the same in both modes, all at scan inputs; no ECO run | r08 `signoff run` slack |
| core_clk skew and insertion delay | 80 ps, 350 ps | 49.8 ps and 299.8 ps register mean (SS), 40.4 ps and 198.5 ps (FF), the same in func and shift mode | r08, `scripts/run_check clock_report` with sign-off's SPEF |
| rx_clk skew and insertion delay | 80 ps, 350 ps | 10.0 to 27.3 ps, latest register 184.8 to 210.7 ps (SS), in both modes | r08, `scripts/run_check clock_report` |
| Gray pointer bit-to-bit spread | 200 ps | 26.2 ps (SS), 15.9 ps (FF) | r08, `scripts/run_check gray_report` |
| Gray pointer source to synchronizer | 800 ps | 138.0 ps (SS) | r08, `scripts/run_check gray_report` |
| elastic-buffer read paths | 900 ps | 311.0 ps (SS, lane 3) | r08, `scripts/run_check eb_read_report` |
| SLVT share of cells | 28% | 23.8% | r08, `scripts/run_check slvt_share` |
| utilization over the L at RTL freeze | 53% | 52.99% | r08, `scripts/run_check outline_check` |
| placed standard cells | about 48,000 (estimate) | 57,514 plus 6,642 taps | r08 placement report |
| no control output unknown after reset | pass | pass, 7 outputs | r08, `scripts/four_state_check` |
| scan chains shift in shift mode | all ten | 10 of 10 on the routed database | r08, `scripts/scan_shift_check.py` |
| detailed routing | no marker | 21 markers after four iterations (29, 39, 25 and 13 min at fourteen threads) | r08 |
| DRC and LVS | no error | 1 judged drc marker (V4 spacing) on 116 of 576 windows; 4 shorts | r08 `signoff run` drc, lvs |
| slew | 320 ps | 23 pins over at FF, worst 327.1 ps on a 110-load read-mux select net; 300.4 ps at SS | r08 `signoff run` electrical |
| static IR drop per rail | 3% | 1.86% VSS, 1.75% VDD | r08 `signoff run` ir |
| power on the workload | none set | 100.9 mW (TT) | r08 `signoff run` power |
| sign-off in `func` and `shift` | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass, among them lock, equiv, gatesim, crossings, clocks, sdc, constrained, exceptions, ir, power, rtl, bench, coverage and mutants; routing, drc, lvs, slack and electrical open | r08 `signoff run` |

What is closed: the specification, interface specification and review table; the whole RTL at `SLIP` = 4, frozen; the testbench with twelve runs, all passing, and coverage in CI; the flow from a clean checkout to GDS in one command, on the designed L floorplan, with the power grid, pins, scan chains, balanced SLVT clock trees and repaired timing; on the r08 layout, sign-off's equivalence, gate-level simulation, crossings, structure, placement, macros, grid, power, IR drop, parasitics, corners, clock, constraint and exception checks, and all the own checks: clock skew and insertion in both modes, Gray pointers, elastic-buffer reads, SLVT share, utilization, scan shift and four-state reset. What is open (see `signoff/pending` and run r08): the last 21 routing markers, and with them one judged drc marker and four lvs shorts; hold misses of at most 1.9 ps at scan inputs (two endpoints at TT, two at FF), for the ECO stage, whose reroute costs a full routing pass; slew up to 327.1 ps at the fast corner on 23 read-mux pins; and the hand-off views.

## RTL freeze

The RTL is frozen at commit cd73df0, the last commit that changed `rtl/`. From here on an RTL change needs a reason from a report, a review or a failing test. The outline is recomputed from the frozen design's synthesized area with scan (9,206.1 um2 of cells with SDFHx2 as the scan twin of the x1 flops, 13,342.6 um2 of macros, 53% over the L): 314.604 um by 179.280 um with a notch of 157.302 um by 88.020 um, a die bounding box (`die_area_um2`) of 56,402.2 um2, a die L of 42,556.5 um2, and a core of 55,870.0 um2 as a box or 42,024.3 um2 as the L (the specification's floorplan section gives the rule and the table). Runs r02 to r06 used the outline of SDFHx1 scan twins, eight rows shorter (55,722.7 um2 as a box); r08 is the first pass on this outline, and its `die_area_um2` in `runs/signoff.csv` is 56,402.2.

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

## Tools

The project needs the tools of this machine's `chip` image: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, GNU make and Python 3, and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design, bench, mutants and coverage, the flow through global placement with its constraint, macro, pin and supply checks, `signoff run --early` on the placed database, and the own checks with their failure tests; about 35 minutes on this machine |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage, to the final database and GDS; each stage reruns only when the content of its inputs changes |
| `make signoff` | the flow to GDS, then the whole `signoff run` in both modes and the own checks on the final database (`make own-checks` runs the own checks alone); `ECO=0` leaves out the ECO stage, `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, `ROUTE_CORES` sets the route stage's threads (14) |
| `make outline` | the outline from the synthesized cell area |

`build/` holds every result and is never committed.
