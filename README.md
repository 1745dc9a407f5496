# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of run r06: the L outline with the eight reference banks in the east arm, M6 wiring over them, and the lane pins at the notch's inner corner](runs/images/r06_routed.png)

## Targets and results

The block is **not signed off**. The third full pass (run r06 in `runs/`) routed r05's repaired global route in detail, built the final database and GDS, and ran `signoff run` whole in both modes for the first time: SIGNOFF FAIL, with routing, drc, lvs, slack and electrical open (see `signoff/pending`). Detailed routing was cut to two of its thirty iterations to fit a session and left 1,937 markers, and the ECO stage, run afterwards, was stopped in its reroute. Routed figures below come from r06: placement with the flow files of commit 7e780bc, the clock tree stage of cddec95, the route stage of 6c0c4ed, the final stage of ca4b645, and the sign-off configuration of ff909b0; sign-off's own extraction gives the parasitics. Bench, coverage and mutant figures come from that same whole run. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5% OCV and the SDC's uncertainty; the SRAM views are typical-only, so every figure that rests on them is an estimate. The flow at this commit differs from r06's: its scan twins of the x1 flops are SDFHx2 and its clock gates SLVT, on an outline eight rows taller, which a trial took only to global route.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 4 samples per core cycle | 4.000 | bench `test=workload`, signoff bench |
| testbench runs on RTL | all pass | 12 of 12 | `signoff run --only bench` |
| 8-word lane skew realigned without loss | pass | pass | `test=skew8` |
| RTL line and branch coverage | 90% | 98.6%, 98.2% | `signoff run --only coverage`, in `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run --only mutants`; the two survivors change no port and are explained in the specification's verification plan |
| trigger latency from the last mismatching word leaving deskew | 7 core cycles | 6 by design, held at 7 or less | RTL assertion, evaluated in every bench run |
| resync decision to first compare result | 6 core cycles | 4 by design, held at 6 or less | RTL assertion, evaluated in every bench run |
| core_clk setup slack at placement | -50 ps or better | +43.7 ps | r05 |
| core_clk setup and hold, extracted | 0 or better | setup +41.9 ps; hold -2.8 ps at FF (87 endpoints), -5.3 ps at SS (7), -0.2 ps at TT (1), the same in both modes, the 30 worst at each corner all at scan inputs; no ECO run (hold not met) | r06, `signoff run --only slack` with the shift SDC of commit 67ad05f |
| rx_clk and hclk setup and hold, extracted | 0 or better | counted in the line above; rx_clk and hclk setup slack is 0.8 ns or more | r06, `signoff run` slack |
| core_clk skew and insertion delay | 80 ps, 350 ps | 44.0 ps and 312.5 ps register mean (SS), 48.9 ps and 201.6 ps (FF), func mode | r06, `scripts/run_check clock_report` with sign-off's SPEF |
| rx_clk skew and insertion delay | 80 ps, 350 ps | 19.3 to 23.4 ps, latest register 194.8 to 218.0 ps (SS); the shift mode's report fails for a tool reason (`signoff/pending`) | r06, `scripts/run_check clock_report` |
| Gray pointer bit-to-bit spread | 200 ps | 22.1 ps (SS), 15.0 ps (FF) | r06, `scripts/run_check gray_report` |
| Gray pointer source to synchronizer | 800 ps | 137.0 ps (SS) | r06, `scripts/run_check gray_report` |
| elastic-buffer read paths | 900 ps | 411.9 ps (SS, lane 3) | r06, `scripts/run_check eb_read_report` |
| SLVT share of cells | 28% | 23.8% | r06, `scripts/run_check slvt_share` |
| utilization over the L at RTL freeze | 53% | 52.97% on r06's outline; 52.99% at the synthesized area on the outline of this commit | r06 `scripts/run_check outline_check`, `make outline` |
| placed standard cells | about 48,000 (estimate) | 57,766 plus 6,598 taps | r05 placement report |
| no control output unknown after reset | pass | pass | `scripts/four_state_check` |
| scan chains shift in shift mode | all ten | 10 of 10 on the routed database | r06, `scripts/scan_shift_check.py` |
| detailed routing | no marker | 1,937 markers after two of thirty iterations (39 and 48 min at ten threads) | r06 |
| static IR drop per rail | 3% | 1.86% VSS, 1.75% VDD | r06, `signoff run` ir |
| power on the workload | none set | 100.7 mW (TT) | r06, `signoff run` power |
| sign-off in `func` and `shift` | SIGNOFF PASS | SIGNOFF FAIL: 12 checks pass (among them equiv, gatesim, crossings, rtl, bench, coverage, mutants, exceptions, constrained); placement, macros, grid, antenna, power, ir, corners, parasitics, clocks and goals pass every item but failed on pending rows left from r05, which are gone; sdc failed on the scan ports' budgets, and with the configuration of commit 422c841 and the shift SDC of 33119f5 passes 27 of 27 in a rerun on the same layout (and with that of 67ad05f in CI's early run); routing, drc, lvs, slack and electrical open | r06, `signoff run` |

What is closed: the specification, interface specification and review table; the whole RTL at `SLIP` = 4, frozen; the testbench with twelve runs, all passing, and coverage in CI; the flow from synthesis to GDS on the designed L floorplan, with the power grid, pins, scan chains, balanced SLVT clock trees and repaired timing; on the r06 layout, sign-off's equivalence, gate-level simulation, crossings, structure, placement, macros, grid, power, IR drop, parasitics, corners and clock checks, and the own checks of clock skew and insertion (func mode), Gray pointers, elastic-buffer reads, SLVT share, utilization, scan shift and four-state reset. What is open (see `signoff/pending` and run r06): detailed routing, which takes 40 to 50 minutes an iteration and was stopped after two with 1,937 markers, and with it drc (40 judged markers) and lvs (70 shorts); hold misses of up to 5.3 ps (87 endpoints at FF, 7 at SS), the worst all at scan inputs, which the ECO stage's hold repair mended (+2.0 ps with 351 buffers) on a copy of the routed database before its reroute, a full first routing iteration, was stopped for time; slew over 320 ps on 66 pins of the bank read-mux nets; three scan inputs with no port buffer; the shift mode's own clock report, which OpenSTA cannot time through gates held open; and the hand-off views. The markers of r06 lie in the logic, over AO221 and other complex AND-OR cells far beyond their share of area, not in the SRAM pin channels that r05 suspected. A `make signoff` on this commit runs every stage from the floorplan, since the scan swap and outline changed after r06.

## RTL freeze

The RTL is frozen at commit cd73df0, the last commit that changed `rtl/`. From here on an RTL change needs a reason from a report, a review or a failing test. The outline is recomputed from the frozen design's synthesized area with scan (9,206.1 um2 of cells with SDFHx2 as the scan twin of the x1 flops, 13,342.6 um2 of macros, 53% over the L): 314.604 um by 179.280 um with a notch of 157.302 um by 88.020 um, a die bounding box (`die_area_um2`) of 56,402.2 um2, a die L of 42,556.5 um2, and a core of 55,870.0 um2 as a box or 42,024.3 um2 as the L (the specification's floorplan section gives the rule and the table). Runs r02 to r06 used the outline of SDFHx1 scan twins, eight rows shorter (55,722.7 um2 as a box), which is what r06's `die_area_um2` in `runs/signoff.csv` records.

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
| `make ci` | the test command: `signoff run` on lock, design, bench, mutants and coverage, the flow through global placement with its constraint, macro, pin and supply checks, `signoff run --early` on the placed database, and the own checks with their failure tests; about 30 minutes on this machine |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow by stage, to the final database and GDS; each stage reruns only when the content of its inputs changes |
| `make signoff` | the flow to GDS, then the whole `signoff run` in both modes and the own checks on the final database (`make own-checks` runs the own checks alone) |
| `make outline` | the outline from the synthesized cell area |

`build/` holds every result and is never committed.
