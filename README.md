# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Global-routed layout of run r05: the L outline with the eight reference banks in the east arm and the lane pins at the notch's inner corner](runs/images/r05_global_routed.png)

## Targets and results

The block is **not signed off**. The second full pass (run r05 in `runs/`) placed at the lower density that r04 called for, built the clock trees in SLVT and repaired the global route, but a detailed-route trial on its tree database ran at the pace of r04's, so there is still no final database, GDS or whole `signoff` run. Placement, clock tree and global route figures below come from r05 (placement with the flow files of commit 7e780bc, the clock tree stage of cddec95, the route stage of 6c0c4ed), on the frozen RTL; figures marked r04 are from the first pass. Bench, coverage and mutant figures come from the function group of `make ci` at commit 76ed55c. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the SDC's uncertainty, from the flow's own parasitics (placement or global route estimates); the SRAM views are typical-only, so every figure that rests on them is an estimate.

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
| core_clk setup and hold after global route and its repair | 0 or better | +9.4 ps setup, -10.5 ps hold (26 endpoints, fast) (hold not met) | r05 |
| rx_clk and hclk setup and hold after global route | 0 or better | setup +851 ps or more, hold -0.3 ps worst (rx_clk2 fast, 2 endpoints; rx_clk0 and rx_clk3 -0.1 ps) (not met) | r05 |
| core_clk skew and insertion delay | 80 ps, 350 ps | 41.4 ps and 334.3 ps register mean after the tree in the flow's M5 wire model; 109.3 ps and 367.1 ps with the platform's stock placement estimate (slow); no extracted figure yet (not met) | r05, `scripts/run_check clock_report` |
| rx_clk skew and insertion delay | 80 ps, 350 ps | 20.0 to 32.2 ps, 207 to 238 ps (latest register) after the tree, stock placement estimate (slow); not yet measured on a routed tree | r05, `scripts/run_check clock_report` |
| Gray pointer bit-to-bit spread | 200 ps | 21.7 ps (slow), ideal clocks | `scripts/run_check gray_report` on the r02 placement |
| Gray pointer source to synchronizer | 800 ps | 120.4 ps (slow) | `scripts/run_check gray_report` on the r02 placement |
| elastic-buffer read paths | 900 ps | 235.5 ps (slow) | `scripts/run_check eb_read_report` on the r02 placement |
| SLVT share of cells | 28% | 22.1% at placement, before the SLVT clock trees (about 550 buffers) | r05 placement report |
| utilization over the L at RTL freeze | 53% | 53.0% at the synthesized area, 52.8% placed | `make outline`, r05 placement report |
| placed standard cells | about 48,000 (estimate) | 57,766 plus 6,598 taps | r05 placement report |
| no control output unknown after reset | pass | pass | `scripts/four_state_check` |
| scan chains shift in shift mode | all ten | 10 of 10 on the clock tree database | `scripts/scan_shift_check.py`, r05 |
| detailed routing | no marker | not finished: r04 left 26,080 markers after its first iteration (52 min) and 3,563 after its second (72 min); a trial on the r05 tree database at density 0.45 left 18,255 after its first (49 min) and was stopped | r04, r05 |
| static IR drop per rail | 3% | open: not run | signoff ir |
| sign-off in `func` and `shift` | SIGNOFF PASS | open: not run as a whole; the logic checks (structure, equiv, rtl, gatesim, crossings) pass on the r05 clock tree database, and placement and macros on the r04 global-route database | `signoff run`, r04, r05 |

What is closed: the specification, interface specification and review table; the whole RTL at `SLIP` = 4, now frozen; the testbench with twelve runs, all passing, and coverage in CI; constraints for both modes, which pass sign-off's sdc, constrained and exceptions checks in `--early`; the flow through global route on the designed L floorplan with the power grid, pins, scan chains, balanced SLVT clock trees and repaired timing, whose database passes sign-off's placement, macros and grid checks. What is open: detailed routing, which runs too slowly for a session (r05 showed that placement density was not the cause, and lists what is to be tested next), and with it the final database, GDS, the post-route ECO stage (written, not yet run), the whole sign-off run in both modes, the own checks on a routed database and the hand-off views (see `signoff/pending`). The core_clk tree meets its targets in the flow's M5 wire model (41.4 ps of skew, 334.3 ps of insertion) but not with the platform's stock estimate, and has no extracted figure yet. The hold repair at global route stalls on a few scan input pins for a reason not yet known; its cap now stops it, and 26 core_clk endpoints are left at up to -10.5 ps for the ECO. A `make signoff` on this commit runs every stage from placement, since the tree and route stages changed after r05's placement.

## RTL freeze

The RTL is frozen at commit cd73df0, the last commit that changed `rtl/`. From here on an RTL change needs a reason from a report, a review or a failing test. The outline recomputed from the frozen design's synthesized area with scan (9,021.5 um2 of cells, 13,342.6 um2 of macros, 53% over the L) is the one the flow has used since placement: 314.604 um by 177.120 um with a notch of 157.302 um by 85.860 um, a die bounding box (`die_area_um2`) of 55,722.7 um2, a die L of 42,216.7 um2, and a core of 55,192.8 um2 as a box or 41,686.8 um2 as the L (the specification's floorplan section gives the rule and the table).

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
