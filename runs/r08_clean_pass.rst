Fourth full pass: make signoff from a clean checkout
====================================================

This pass is the first to run every stage from a clean checkout in one
command, on the outline of the frozen RTL with SDFHx2 scan twins and SLVT
clock gates. The checkout was cloned into a folder of its own, with
``build/`` linked to an empty folder, and ran::

   make signoff ECO=0 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

Synthesis, floorplan and placement ran at commit 3145246. The clone was
fast-forwarded to commit 9610947 before the route stage began; that commit
changes only the route stage's scripts, the Makefile's own-checks target and
the timing checks' setup, none of them an input of the earlier stages, so
the stage stamps match a checkout of 9610947. Every stage ran on eight threads and the route
stage on fourteen (``ROUTE_CORES``). Detailed routing ran four iterations
(``DETAILED_ROUTE_END_ITERATION = 3``), the three that reroute the whole die
and one over the markers, since r06's first two took 39 and 48 minutes. ``ECO=0`` leaves out the ECO stage, whose reroute is another full
pass of the router; the final stage then reads the route stage's database.

Changes since r06
-----------------

.. list-table::
   :header-rows: 1

   * - change
     - stage
     - reason
   * - scan twins of the x1 flops are SDFHx2, clock gates ICGx1 SLVT, outline eight rows taller
     - floorplan, clock trees
     - r06's trial to global route with both (hold repair to +1.6 ps against a stall at -10.5 ps)
   * - global-route hold repair in rounds of at most 0.1% more buffers, stopping after a round that gains under 0.1 ps
     - route
     - r06's SDFHx2 trial added 50 buffers at +1.55 ps with no gain, 10 s each
   * - ``repair_design -slew_margin 20 -cap_margin 10`` before the timing repair
     - route
     - r06 left 66 read-mux pins over 320 ps once extracted
   * - a port buffer on each scan input that stitching joined straight to its chain head
     - route
     - r06's scan_in[5], [6] and [8] reached a scan flop with no buffer
   * - the own clock report in the shift mode frees test_mode and scan_en from case analysis
     - own checks
     - OpenSTA passes no edge through a clock gate held open by SE; on r06's routed database the report then passes at both corners with the functional mode's figures
   * - detailed routing on fourteen threads, four iterations
     - route
     - a pass must fit a working session

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 212 s
     - 59,961 cells
   * - floorplan
     - 179 s
     - L outline of 56,402.2 um2 as a box
   * - placement
     - 1,311 s
     - core_clk +26.7 ps (SS, placement estimate); 57,514 placed cells, 6,642 taps, 12,660 scan flops; 52.8% over the L
   * - clock trees
     - 1,068 s
     - setup +37.0 ps; hold -30.6 ps slow, -32.5 ps fast (100 endpoints) after 2,014 buffers, where the cap stopped it (RSZ-0060)
   * - global route and repair
     - 62 min
     - no overflow; setup -41.1 ps and hold -23.0 ps before repair, +4.2 ps and +1.0 ps after (every group and corner)
   * - detailed route
     - 1 h 53 min, 1 h 46 min of it routing
     - 21 markers after four iterations
   * - final stage and GDS
     - 342 s
     - flow extraction: setup +67.3 ps, hold -1.8 ps at the fast corner (2 endpoints), +2.0 ps at the slow one
   * - ``signoff run``, whole
     - 26 min
     - SIGNOFF OPEN, 23 checks pass
   * - own checks
     - 13 min
     - all pass, the clock report in both modes

Global route
------------

``runs/reports/r08_global_route.txt`` has the stage's lines. Global routing
converged with no overflow after 13 extra iterations, M2 at 46% and M5 and M7
nearly empty (9.5% and 0.7%). The repair then ran in this order: 4 port
buffers and 18 scan-input delay buffers, ``repair_design`` (22 slew
violations under the 20% margin, 29 buffers in 21 nets), setup repair, and
the hold repair in rounds::

   [INFO FLW-0983] Hold repair round 0: worst hold -21.48 ps to -10.53 ps
   [INFO FLW-0983] Hold repair round 2: worst hold -5.31 ps to 0.65 ps
   [INFO FLW-0983] Hold repair round 5: worst hold 3.47 ps to 4.24 ps
   [INFO FLW-0983] Hold repair round 8: worst hold 4.87 ps to 5.00 ps

Each round gained, so none stopped early, and the ninth reached the 5 ps
margin after 861 buffers. The stall of r05 and of r06's SDFHx2 trial did not
recur here: inside a round the repair still adds buffers with no gain on its
worst endpoint (round 6 held at 3.699 ps for 90 iterations), but the next
round starts afresh and gains again. The stage took 62 minutes in all; its
log is buffered, so the time of each round is not known.

Detailed route
--------------

``runs/reports/r08_detailed_route.txt``::

   [INFO DRT-0199]   Number of violations = 18958.
   [INFO DRT-0267] cpu time = 06:15:22, elapsed time = 00:29:03, memory = 25269.85 (MB), peak = 28072.64 (MB)
   [INFO DRT-0199]   Number of violations = 2120.
   [INFO DRT-0267] cpu time = 08:19:47, elapsed time = 00:39:14, memory = 27028.17 (MB), peak = 31030.85 (MB)
   [INFO DRT-0199]   Number of violations = 910.
   [INFO DRT-0267] cpu time = 04:42:55, elapsed time = 00:24:46, memory = 26389.41 (MB), peak = 31030.85 (MB)
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0267] cpu time = 02:00:06, elapsed time = 00:12:40, memory = 26271.92 (MB), peak = 31030.85 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (10 threads)
     - r08 (14 threads)
   * - first iteration
     - 39 min, 18,982 markers
     - 29 min, 18,958 markers
   * - second iteration
     - 48 min, 1,937 markers
     - 39 min, 2,120 markers
   * - third and fourth iterations
     - not run
     - 25 min, 910 markers; 13 min, 21 markers
   * - peak memory
     - 29.4 GB
     - 31.0 GB
   * - wire length
     - 533,792 um
     - 535,856 um, 699,058 vias

The CPU time of each iteration is the same as r06's; fourteen threads took a
quarter off the elapsed time. The 21 markers left are 9 M2 end-of-line
keep-outs, 6 M3 spacings (signal to a supply rail), 4 M2 shorts, one M5
spacing and one V4 cut spacing; 18 lie in the logic and 3 in the north strip
(``scripts/drc_marker_map.py``). The fourth iteration removed 889 of 910
markers in 13 minutes, so a few more would very likely have cleared them;
the route stage at this commit stopped after four by design.

A trial before the pass tested whether padding cells by a site on each side
shortens routing (``runs/reports/r08_padding_trial.txt``). On the r05 tree
database, padding legalized with a mean displacement of 0.1 um, but the first
routing iteration at seven threads ran about 10% slower than r05's trial at
every tenth it reached (50% at 18:02 against 16:25), with 3,553 markers at
30% against 3,643. The machine was shared with the tree stage of this pass,
so the comparison is rough; it shows no gain, and the trial was stopped at
half of the first iteration.

Sign-off
--------

``runs/reports/r08_signoff.txt``::

   SIGNOFF OPEN kerkrade_cmp (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r06
     - r08
   * - checks passed
     - 12
     - 23 (lock, placement, size, structure, design, grid, equiv, crossings, coverage, bench, macros, parasitics, corners, power, gatesim, ir, clocks, constrained, exceptions, sdc, rtl, mutants, goals)
   * - routing
     - 1,937 markers
     - 21 markers
   * - drc, judged markers
     - 40 in seven rules
     - 1 (V4.S.1-2-3 at 134.44, 143.48 um, where the router left its V4 marker)
   * - lvs shorts
     - 70
     - 4, all at the router's four M2 short markers
   * - setup slack, SS
     - +41.9 ps
     - +67.3 ps
   * - hold slack
     - -5.3 ps SS (7 endpoints), -0.2 ps TT (1), -2.8 ps FF (87)
     - -1.9 ps TT (2 endpoints), -1.8 ps FF (2), met at SS, the same in both modes, all at scan inputs
   * - slew over 320 ps
     - 66 pins at SS, worst 369 ps
     - 23 pins at FF, worst 327.1 ps at ``u_ref_stream/u_read_mux_stage3`` inputs; SS worst 300.4 ps
   * - scan inputs without a buffer
     - 3
     - 0
   * - IR drop, VSS and VDD
     - 1.86%, 1.75%
     - 1.86%, 1.75%
   * - power on the workload (TT)
     - 100.7 mW
     - 100.9 mW

The lock is compared in this run, since the clean checkout had the locked
limits beside it. The read-mux slew is now worst at the fast corner, not the
slow one (327.1 ps against 300.4 ps on the same pin). Timing the net with
sign-off's SPEF at each corner shows why: ``u_read_mux_stage3/net6393`` is
one select line from a BUFx10 to 110 AO21 inputs, 40 um long, and the fast
library gives those inputs more capacitance (0.511 to 0.679 fF against 0.413
to 0.556 fF), so the net carries 85.1 fF at FF against 71.6 fF at SS and its
far pins see 323.3 ps against 287.9 ps. Neither Liberty nor the SDC limits
fanout, so nothing splits such a net; a fanout limit in the SDC is the next
step, and it changes every stage. ``runs/signoff.csv`` has the recorded
figures (``setup_slack_ns`` 0.067281, ``hold_slack_ns`` -0.001868,
``cell_area_um2`` 9826.54, ``die_area_um2`` 56402.2).

Own checks
----------

Run by ``make own-checks`` with sign-off's parasitics
(``runs/reports/r08_own_checks.txt``), all pass:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - r06, SS
     - r08, SS
     - r08, FF
   * - core_clk skew and register mean
     - 80 ps, 350 ps
     - 44.0 ps, 312.5 ps
     - 49.8 ps, 299.8 ps
     - 40.4 ps, 198.5 ps
   * - rx_clk skew and latest register
     - 80 ps, 350 ps
     - 19.3 to 23.4 ps, 194.8 to 218.0 ps
     - 10.0 to 27.3 ps, 184.8 to 210.7 ps
     - 8.9 to 19.8 ps, 116.4 to 137.3 ps
   * - SRAM clock pins against the register mean
     - none set
     - -15.9 to +8.6 ps
     - -31.4 to -5.0 ps
     - -29.7 to -6.8 ps
   * - Gray pointer spread and source to synchronizer
     - 200 ps, 800 ps
     - 22.1 ps, 137.0 ps
     - 26.2 ps, 138.0 ps
     - 15.9 ps, 72.5 ps
   * - elastic-buffer read paths
     - 900 ps
     - 411.9 ps
     - 311.0 ps (lane 3)
     - 162.9 ps
   * - SLVT share of cells
     - 28%
     - 23.8%
     - 23.8%
     -
   * - utilization over the L
     - 53%
     - 52.97%
     - 52.99%
     -
   * - scan shift, four-state reset
     - pass
     - 10 of 10 chains; none unknown
     - 10 of 10 chains; 7 outputs, none unknown
     -

The clock report now passes in the shift mode too, with test_mode and
scan_en freed from case analysis (commit 9610947); its figures equal the
functional mode's, as they must, since the trees are the same. The bank
clock pins arrive up to 31.4 ps before the register mean at SS, against
15.9 ps in r06; no limit is set on them, and the bank reads pass setup.

What failed or went unchecked
-----------------------------

* Detailed routing stopped after four iterations with 21 markers, which
  sign-off's routing, drc (one judged marker) and lvs (four shorts) see.
* The ECO stage was left out (``ECO=0``), so the hold misses of at most
  1.9 ps (two endpoints at TT, two at FF) stand. It would cost another full
  routing pass.
* Slew at the fast corner exceeds 320 ps on 23 read-mux pins, though the
  route stage's ``repair_design`` ran with a 20% margin on global-route
  parasitics; the 110-load select nets want a fanout limit.
* The padding trial was stopped at half of its first iteration and ran on a
  shared machine.
* Synthesis, floorplan and placement ran at commit 3145246, the later
  stages at 9610947; the differences between the two are listed above.
