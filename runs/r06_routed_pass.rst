Third full pass: detailed routing, GDS and the first whole sign-off run
=======================================================================

This pass took r05's repaired global route (the route stage of commit
6c0c4ed, run from the r05 tree database) through detailed routing, the
final stage and GDS, and ran ``signoff run`` on it whole in both modes for
the first time. To fit a session, detailed routing was given two
iterations instead of the flow's thirty (``-droute_end_iter 1`` on make's
command line, ten threads) and no antenna repair after it
(``SKIP_ANTENNA_REPAIR_POST_DRT=1``; ASAP7 has no antenna rules). The ECO
stage was left out of this pass, since it routes again. The final stage ran with
``flow/final_stage.tcl`` of commit ca4b645, and ``signoff run`` with the
configuration of commit ff909b0.

Detailed routing
----------------

From ``runs/reports/r06_detailed_route.txt``::

   [INFO DRT-0199]   Number of violations = 18982.
   [INFO DRT-0267] cpu time = 06:11:46, elapsed time = 00:39:16, memory = 25883.77 (MB), peak = 27609.71 (MB)
   [INFO DRT-0199]   Number of violations = 1937.
   [INFO DRT-0267] cpu time = 07:39:44, elapsed time = 00:48:29, memory = 26843.03 (MB), peak = 29391.57 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (density 0.62, 8 threads)
     - r05 trial (no repair, 7 threads)
     - r06 (10 threads)
   * - first iteration, elapsed
     - 52 min
     - 49 min
     - 39 min
   * - markers after the first iteration
     - 26,080
     - 18,255
     - 18,982
   * - markers after the second iteration
     - 3,563
     - not run
     - 1,937
   * - peak memory
     - not recorded
     - 27.3 GB
     - 29.4 GB
   * - wire length
     - not recorded
     - 519,477 um (first iteration)
     - 533,792 um

Cause of the routing time. r05 put it down, by reasoning, to the SRAM pin
channels. The marker map disproves that: of the 1,937 markers left, 42
(2.2%) lie in the four bank pin channels and 47 elsewhere in the bank row,
while 1,585 (81.8%) lie in the logic west of it (``scripts/drc_marker_map.py``).
Over which cells they lie (``scripts/drc_marker_cells.tcl``):

.. list-table::
   :header-rows: 1

   * - cell family
     - markers
     - share of markers
     - share of cell area
   * - SDFH (scan flops)
     - 529
     - 27.3%
     - 48.0%
   * - AO221
     - 436
     - 22.5%
     - 1.7%
   * - no cell (over a macro or empty row)
     - 247
     - 12.8%
     - n/a
   * - OA211
     - 179
     - 9.2%
     - 3.2%
   * - OA222, AO222, AO32
     - 102
     - 5.3%
     - 1.0%

AO221 holds thirteen times its share of area in markers, and the other
complex AND-OR cells three to five times theirs; the scan flops hold less
than their share. The markers of the first iteration were not mapped (the
router writes its per-iteration report only from the second), so whether the
same cells set its 39 minutes is not measured. The next step is to keep
AO221 (and then OA211 and OA222) out of synthesis and compare the first
iteration's time and markers.

Final stage
-----------

The platform's report step stopped once it had written ``6_final.odb``::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

It deletes every obstruction before writing the DEF, and odb reserves 30 of
them for the L outline's notch. ``flow/final_stage.tcl`` now does that step
with those kept (``Obstructions: 0 removed, 30 of the outline kept``), and the
routed summary's wire-length sum was dropped, since ``dbWire getLength``
returns a pointer in Tcl. GDS merging took 14 s; its only warnings are the
stock DEF units and the two empty SRAM cells.

The flow's own extraction, both corners read in one session
(``6_final_timing.txt``): core_clk setup +41.9 ps at the slow corner,
32 hold misses at the fast corner (worst -2.5 ps) and 6 at the slow one
(worst -5.3 ps), and rx_clk hold misses of at most 2.8 ps on 55 endpoints.
Setup gained 32.5 ps over the global-route estimate.

Sign-off
--------

``signoff run signoff/kerkrade_cmp.toml -j 8 --record`` took 42 minutes
(``runs/reports/r06_signoff.txt``)::

   SIGNOFF FAIL kerkrade_cmp (not signed off): 12 passed; failed: placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, sdc, goals, record; open: routing, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and cause
   * - size, structure, design, equiv, bench, crossings, exceptions, constrained, coverage, gatesim, rtl, mutants
     - pass
     - coverage 98.6% of lines and 98.2% of branches; mutants 30 of 30 and 18 of 20 in control
   * - placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, goals, record
     - fail
     - every item passes; each failed only on its pending row from r05 (``nothing fails under the pending row``), and those rows are gone. IR drop 1.86% on VSS and 1.75% on VDD against 3%; power 100.7 mW on the workload at TT; clock-pin slew at most 44.7 ps against 60
   * - sdc
     - fail
     - the scan ports have budgets in the functional SDC (0.4 to 1.6 ns) but no ``[[timing.port]]`` entry; the configuration states them from commit 422c841, and ``signoff run --only sdc`` on the same layout, with the shift SDC of commit 33119f5, then passes 27 of 27 items
   * - slack
     - open
     - func setup +41.9 ps; func hold -5.3 ps at SS (7 endpoints), -0.2 ps at TT (1) and -2.8 ps at FF (87), the 30 worst at each corner all at scan inputs; shift hold -216 ps from hresetn into ``u_ahb_bridge/u_hreset_sync``, a core_clk register, and removal -38 ps from rx_rst0_n, because the shift SDC lacked the functional mode's hold exception on the asynchronous resets
   * - electrical
     - open
     - 66 pins over the 320 ps slew limit at SS, worst 369 ps at the inputs of ``u_ref_stream/u_read_mux_stage1``; scan_in[5], scan_in[6] and scan_in[8] reach a scan flop with no buffer between
   * - routing
     - open
     - the router's 1,937 markers
   * - drc
     - open
     - 40 markers in seven judged rules on the 116 windows drawn, at the router's markers
   * - lvs
     - open
     - 70 shorts, at the router's short markers
   * - lock
     - not applicable here
     - the run was made from a second checkout with no lock beside it; ``signoff run --only lock`` from the main checkout passes

The record check wrote 14 figures to ``runs/signoff.csv``, among them
``setup_slack_ns`` 0.0419 and ``hold_slack_ns`` -0.2158 (the shift-mode
reset path above).

The shift SDC then got the hold exception on the reset inputs. A first
version also copied the functional mode's 900 ps bound, which sign-off read
against the tester's 4 ns input delay: a rerun of slack failed 8,468
endpoints at every corner (``setup/shift/SS: -4.2331 ns``). Without the bound
(commit 33119f5), ``signoff run --only slack --record`` on the same layout
leaves only the scan input hold misses, the same in both modes, and
``hold_slack_ns`` becomes -0.0053. CI's early run then failed the constrained
check on that version (``6 ports are timed against a clock for setup, with
hold cut``), so commit 67ad05f gives the resets the functional mode's
treatment in full: no input delay, the 900 ps bound from the port, no hold
check. The early run passes sdc, constrained and exceptions with it, and a
rerun of slack on the r06 layout gives the same figures::

   OPEN  slack        36 of 42 items passed, 429 s
           fail hold/func/SS: -0.005255 ns (at least 0), u_window/window_word_q[1]$_SDFF_PN0_/QN to u_deskew/g_store[2].u_skew_store/g_entry[3].entry_q[38]$_DFF_P_/SI; 7 of 26722 endpoints miss
           fail hold/func/FF: -0.002767 ns (at least 0), u_lane_buffer0/g_entry[3].entry_q[5]$_DFF_P_/QN to u_lane_buffer0/g_entry[1].entry_q[5]$_DFF_P_/SI; 87 of 26722 endpoints miss

Own checks on the routed database
---------------------------------

Run with sign-off's parasitics (``parasitics/SS.spef`` and ``FF.spef``;
``make own-checks`` named them ``slow.spef`` and ``fast.spef`` until commit
9fe1ea1):

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - r06, SS
     - r06, FF
   * - core_clk skew and register mean (func)
     - 80 ps, 350 ps
     - 44.0 ps, 312.5 ps
     - 48.9 ps, 201.6 ps
   * - rx_clk skew and latest register (func)
     - 80 ps, 350 ps
     - 19.3 to 23.4 ps, 194.8 to 218.0 ps
     - 11.2 to 16.9 ps, 118.5 to 136.0 ps
   * - SRAM clock pins against the register mean
     - none set
     - -15.9 to +8.6 ps
     - -20.3 to +6.1 ps
   * - Gray pointer spread and source to synchronizer
     - 200 ps, 800 ps
     - 22.1 ps, 137.0 ps
     - 15.0 ps, 73.4 ps
   * - elastic-buffer read paths
     - 900 ps
     - 411.9 ps (lane 3)
     - pass
   * - SLVT share of cells
     - 28%
     - 23.8%
     -
   * - utilization over the L
     - 53%
     - 52.97%
     -
   * - scan shift through every chain, four-state reset
     - pass
     - 10 of 10 chains; 7 outputs, none unknown
     -

All pass but one: the clock report in the shift mode fails at both
corners, because OpenSTA passes no edge through a clock gate whose SE is
held at 1, so 3,120 core_clk and 1,040 clock pins of each lane have no
arrival. The gated registers hang on the same trees as in the functional
mode, which pass. ``runs/reports/r06_own_checks.txt`` has the tables. The
extracted tree met both targets that the flow's M5 model had met and the
stock placement estimate had not (r05: 109.3 ps and 367.1 ps).

Hold repair stall and the clock gates
-------------------------------------

The endpoint on which r05's hold repair stopped gaining reads, on the
repaired global route at the fast corner::

   ... g_entry[1].u_entry_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)          140.9
   ... g_entry[1].entry_q[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)          177.2
   ... hold10468, hold9069, hold10469 (BUFx2_ASAP7_75t_R)
   u_deskew/stream_word[47]$_SDFFE_PN0P_/SI arrival                      243.6
   u_deskew/stream_word[47]$_SDFFE_PN0P_/CLK (core_clk_regs tree)       240.8
   slack (VIOLATED)                                                     -10.5

The launching register sits behind a clock gate on the tree that the tool
builds for gates and macros, and it is clocked 63.6 ps ahead of the
capturing register at the fast corner, but 14.8 ps after it at the slow one
(338.8 against 324.0 ps), where the trees were balanced. The RVT gate is
the one cell in that branch that is not SLVT. Why the repair adds buffers
elsewhere rather than a fourth on this path is still not known.

Two trials ran from the r05 placement in build folders of their own, each
to global route, with the r05 route stage:

* Clock gates swapped to ``ICGx1_ASAP7_75t_SL`` before the trees.
* The same, with the scan twins of the x1 flops made ``SDFHx2``, whose D
  and SI pins are on M1 where SDFHx1's are M2 shapes 31 nm apart (this
  trial was placed again, on the outline that the larger flops give).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - r05
     - SLVT gates
     - SLVT gates and SDFHx2
   * - hold endpoints under the 10 ps margin, tree stage
     - 7,378
     - 7,529
     - 5,878
   * - core_clk hold WNS, TNS after the tree's repair, fast
     - -27.7, -1,958 (191)
     - -32.0, -1,604 (162)
     - -32.5, -634.0 (100)
   * - core_clk hold WNS at global route before repair, fast
     - -33.3 (310)
     - -51.8 (222)
     - -23.0 (221)
   * - endpoints under the 5 ps margin when the hold repair starts
     - 2,670
     - 2,593
     - 932
   * - hold WNS where the global-route repair stopped gaining
     - -10.5
     - -14.6
     - +1.6
   * - core_clk setup WNS after the global-route repair, slow
     - +9.4
     - +5.6
     - +0.1 (before the hold repair)

The SLVT gates alone cut the hold total at the tree stage but not the
worst misses, and the global-route repair stalled as before, at -14.6 ps
instead of -10.5 ps. With SDFHx2 as well, the misses fell at every stage
(by two thirds in total after the tree's repair, and from 2,670 endpoints
to 932 where the global-route repair starts), and the repair reached +0.4 ps by its iteration 310 and +1.6 ps by 410, on the
same family of endpoints (``u_deskew/stream_word[*]/SI``). From there its
iterations slowed to about 100 s each, and the trial was stopped at 420
with 577 buffers, so its final global-route summary was not written. The
cost is setup: +26.7 ps at placement (r05 +43.7) and +37.0 ps after the
tree (r05 +49.9), on flops 4% wider. Both changes are in the flow from
commit 55b242d, with the outline recomputed for the wider flops (eight
rows taller, 56,402.2 um2 as a box). Whether SDFHx2 also shortens detailed
routing is not known: the scan flops held less than their share of r06's
markers.

ECO stage
---------

With the sign-off runs done, the ECO stage ran for the first time, on a copy
of the r06 routed database at six threads (``flow/eco_extract.tcl``, then
``flow/eco.tcl`` with ``KCMP_ECO_ROUTE_ITERATIONS=3``). Its extraction in a
session of its own gave the same slack as the final stage's
(``5_eco_before``: core_clk hold -5.3 ps slow, -2.5 ps fast). The hold
repair with those parasitics and a 3 ps margin then mended every miss::

   [INFO FLW-0994] ECO: repairing slow hold -5.3 ps, fast hold -2.5 ps
       final |       1 |     351 |            0 |    +0.2% |   2.040 |   0.000 | u_lane_buffer3/g_entry[10].entry_q[0]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 351 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO FLW-0991] ECO: 549 new or changed cells, 1098 nets to route again

Legalizing moved the new cells at most 1.6 um. The incremental detailed
route then took as long as a full one: its first iteration worked over the
whole die, 10% in 10 minutes with the machine shared, at 20 GB. It was
stopped there for time, so there is no routed ECO database and no slack
after it. On this design an ECO reroute costs about a full first iteration, and a
shorter way to route the touched nets is still to be found.

What failed or went unchecked
-----------------------------

* Detailed routing ran two of its thirty iterations and left 1,937 markers,
  which sign-off's drc and lvs see. The flow as committed would have gone on.
* The ECO stage repaired hold but did not finish its reroute, so the hold
  misses after extraction stand in the signed-off database.
* The whole run was made from a second checkout of commit ff909b0 whose
  ``build`` pointed at this pass's build folder. In that checkout sign-off
  found no lock to compare (``N/A lock``); ``signoff run --only lock`` from
  the main checkout passes.
* The SLVT gate and SDFHx2 trials were not routed in detail.
