# Kerkrade-CMP

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s logic analyzer. It takes four 500 MHz sampler lanes, aligns them on their markers, and compares every sample with a golden acquisition held in eight on-chip reference banks, allowing a channel mask, up to two samples of edge tolerance and a slip window of ±`SLIP` samples. When the stream leaves the reference, it raises `trig_pulse` with the reference position and a 48-bit timestamp, and logs each search in a 256-entry event log. It is one flat ASAP7 block, `kerkrade_cmp`, with eleven SRAM macros, closed at a 1.0 GHz core clock with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed layout at commit 40a8ba7: the L outline with the eight reference banks in the east arm and the lane pins at the notch's inner corner](runs/images/placed.png)

## Targets and results

Placement figures come from the flow at commit 40a8ba7 (runs r01 and r02 in `runs/`) and the own checks on its placed database; clock tree and global route figures come from the stages committed in ee535f3, run on that placement (r03); bench, coverage and mutant figures come from commit 025e53f. The block is **not signed off**: detailed routing has not finished, so no whole `signoff` run has been made. Placement figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the SDC's uncertainty, with ideal clocks and placement parasitics; the SRAM views are typical-only, so every figure that rests on them is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 4 samples per core cycle | 4.000 | bench `test=workload`, signoff bench |
| testbench runs on RTL | all pass | 12 of 12 | `signoff run --only bench` |
| 8-word lane skew realigned without loss | pass | pass | `test=skew8` |
| RTL line and branch coverage | 90% | 98.6%, 98.2% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run --only mutants`; the two survivors change no port and are explained in the specification's verification plan |
| trigger latency from the last mismatching word leaving deskew | 7 core cycles | 6 by design, held at 7 or less | RTL assertion, evaluated in every bench run |
| resync decision to first compare result | 6 core cycles | 4 by design, held at 6 or less | RTL assertion, evaluated in every bench run |
| core_clk setup slack at placement | -50 ps or better | +44.7 ps | r02 |
| rx_clk and hclk setup slack at placement | 0 or better | +997 ps, +1701 ps | r02 |
| Gray pointer bit-to-bit spread | 200 ps | 21.7 ps (slow), ideal clocks | `scripts/run_check gray_report` |
| Gray pointer source to synchronizer | 800 ps | 120.4 ps (slow) | `scripts/run_check gray_report` |
| elastic-buffer read paths | 900 ps | 235.5 ps (slow) | `scripts/run_check eb_read_report` |
| SLVT share of cells | 28% | 22.4% | `scripts/run_check slvt_share` |
| utilization over the L at RTL freeze | 53% | 52.95% (RTL not frozen) | `scripts/run_check outline_check` |
| placed standard cells | about 48,000 (estimate) | 57,255 plus 6,598 taps | r02 |
| no control output unknown after reset | pass | pass | `scripts/four_state_check` |
| core_clk skew and insertion delay | 80 ps, 350 ps | 145.5 ps, 348 ps after the first clock tree (not met) | r03, `scripts/run_check clock_report` |
| rx_clk skew and insertion delay | 80 ps, 350 ps | 26 to 30 ps, 216 to 240 ps after the first clock tree | r03, `scripts/run_check clock_report` |
| core_clk setup and hold after global route | 0 or better | -43.3 ps setup, -53.3 ps hold (fast) (not met) | r03 |
| static IR drop per rail | 3% | open: not run | signoff ir |
| sign-off in `func` and `shift` | SIGNOFF PASS | open: not run | `signoff run` |

What is closed: the specification, interface specification and review table; the whole RTL at `SLIP` = 4; the testbench with twelve runs, all passing; constraints for both modes, which pass sign-off's sdc, constrained and exceptions checks in `--early`; the flow through placement on the designed L floorplan with the power grid, pins and scan flops. What is open: the clock trees miss their skew targets and timing after global route misses setup by 43 ps and hold by 53 ps (r03); detailed routing, GDS, the whole sign-off run, the hand-off views and RTL freeze have not been reached (see `signoff/pending`). Scan chains are stitched in the clock tree stage and the shift check passes on the stitched placed database.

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
| `make ci` | the test command: `signoff run` on lock, design, bench and mutants, the flow through global placement with its constraint, macro, pin and supply checks, `signoff run --early` on the placed database, and the own checks with their failure tests; about 30 minutes on this machine |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each stage reruns only when the content of its inputs changes |
| `make outline` | the outline from the synthesized cell area |

`build/` holds every result and is never committed.
