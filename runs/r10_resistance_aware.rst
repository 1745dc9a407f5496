Fifth full pass: fanout bound and resistance-aware global routing
==================================================================

This pass runs the current RTL and flow from a clean checkout, to judge at
each stage the fixes made for r08's open classes: the AHB-Lite reset change
(review finding R10), the fanout bound of 64 in the constraints for the
read-mux selects, and resistance-aware layer assignment at global routing.
It ran in a clone of its own, with ``build/`` linked to an empty folder::

   make signoff NUM_CORES=6 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

Synthesis and floorplan ran at commit 2c47882. The clone was fast-forwarded
to 85595ab during placement, before the route stage began (that commit
adds only the route stage's resistance-aware setting and files that no stage
reads), and later to ecf7174 (ECO stage and documents only). The machine was
shared with r09's ECO stage and sign-off run throughout, so the times below
are longer than on an idle machine, and the pass was held (SIGSTOP) from
18:22 to 18:45 while r09's sign-off ran.

Why resistance-aware global routing
-----------------------------------

r08's detailed routing took 1 h 46 min, with 18,958 markers after its first
iteration (5,823 of them M2 end-of-line keep-outs), while global routing put
46% of M2's capacity to use and only 0.7% of M7's. Global routing alone was
run twice on r08's tree database, as it stands and with
``-resistance_aware`` (``flow/route_global.tcl`` with each setting, pin
access first, three threads, no repair; script and output in
``runs/reports/r10_grt_probe.txt``):

.. list-table::
   :header-rows: 1

   * - r08 tree database
     - M2 demand
     - M6 demand
     - M7 demand
     - overflow
     - core_clk setup, SS
     - core_clk hold, FF
     - time
   * - as r08
     - 169,206 (46.4%)
     - 153,340
     - 5,141 (0.7%)
     - 0
     - -41.1 ps, 7 endpoints
     - -23.0 ps, 221 endpoints
     - 369 s
   * - resistance-aware
     - 160,762 (44.1%)
     - 181,676
     - 24,551 (3.3%)
     - 0
     - -9.8 ps, 3 endpoints
     - -22.8 ps, 25 endpoints
     - 669 s

Long nets moved up, M2 lost 5% of its demand, and the timing that the
repair must mend shrank, at the price of five more minutes of global
routing. ``ENABLE_RESISTANCE_AWARE`` is set in the route stage from commit
85595ab.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r10
     - r08
   * - synthesis
     - 312 s
     - 212 s
   * - floorplan
     - 252 s; the fanout bound repaired 212 nets
     - 179 s
   * - placement
     - 1,280 s, core_clk +35.2 ps
     - 1,311 s, +26.7 ps
   * - clock trees
     - 1,014 s, setup +34.7 ps, hold -29.4 ps at FF (158 endpoints)
     - 1,068 s, +37.0 ps, -32.5 ps (100)
   * - global route
     - 7 min 6 s, no overflow after 13 extra iterations; M2 43.5%, M6 26.1%, M7 3.3%
     - 3 min 30 s, no overflow after 13; M2 46.4%, M6 22.2%, M7 0.7%
   * - before repair, core_clk
     - setup -12.6 ps (5 endpoints), hold -34.2 ps at FF (89)
     - setup -41.1 ps (7), hold -23.0 ps (221)
   * - scan input delay buffers
     - 36 (scan inputs from -82 ps)
     - 18 (from -35 ps)
   * - hold repair
     - ten rounds of 101 buffers, -23.3 ps to +4.4 ps, stopped by the round limit
     - nine rounds, 861 buffers, -21.5 ps to +5.0 ps
   * - after repair
     - core_clk setup +0.5 ps, hold +3.0 ps (SS), +3.4 ps (FF); rx_clk3 hold -3.3 ps at FF (11 endpoints)
     - setup +4.2 ps, hold +1.0 ps or better
   * - whole route-stage global part
     - 9,196 s (2 h 33 min, with 23 min held)
     - 62 min

The RTL change and the fanout bound leave placement and the trees where
r08 had them. Resistance-aware routing gave the repair less to do before it
began (89 hold endpoints under 0 ps at FF against 221), but the hold repair
to its 5 ps margin still ran all ten of its rounds, each about ten minutes
on this machine for under 0.6 ps after the third. The setup repair ahead of
it had to mend two read-path endpoints at -50.7 ps, and left +0.5 ps. After
the stage's last incremental routing, eleven rx_clk3 endpoints were 3.3 ps
short of hold at FF, which the rounds, judged before it, did not see.

Detailed routing
----------------

Detailed routing began at 20:06 on fourteen threads with pin access
(4 min 44 s), alone on the machine for its first iteration
(``runs/reports/r10_detailed_route.txt``):

.. list-table::
   :header-rows: 1

   * - first iteration
     - r10
     - r08
   * - elapsed, CPU
     - 22 min 30 s, 4 h 49 min
     - 29 min 3 s, 6 h 15 min
   * - markers
     - 19,698
     - 18,958
   * - M2 end-of-line keep-out, M2 shorts, M3 spacing
     - 5,997, 1,970, 870
     - 5,823, 1,594, 915
   * - wire on M2, M5, M6, M7
     - 96,545, 45,863, 86,421, 2,928 um
     - 96,253, 45,181, 88,708, 2,958 um
   * - vias
     - 725,600
     - 718,438
   * - second iteration: elapsed, CPU, markers after
     - 32 min 41 s, 6 h 28 min, 1,835
     - 39 min 14 s, 8 h 20 min, 2,120

The first iteration took a fifth less time but left as many markers, and
the wiring sits on the same layers as in r08: M7 carries 2.9 mm in both,
although global routing had given it almost five times r08's demand. So
the layers that resistance-aware global routing chose did not reach the
detailed router. The repair rounds in ``flow/route_report.tcl`` reroute
their nets incrementally without ``-resistance_aware``, and whether the
guides that the router reads keep the upper layers was not checked; that is
the next thing to look at. It also means that the global-route timing of
this pass (setup +0.5 ps) was estimated on upper-layer wiring that the
router did not build, so it is optimistic.

The second iteration, with r09's sign-off and CI beside it part of the
time, took 17% less time than r08's and left 1,835 markers. The pass went
on into the third; the session ended before detailed routing finished, so
there is no routed, ECO or final database of this pass.

What failed or went unchecked
-----------------------------

* No layout of the current RTL was routed to the end or signed off.
* Item 4's 5-hour bound is not met: the global part of the route stage took
  2 h 33 min here (62 min in r08, on a less loaded machine), most of it in
  the ten hold-repair rounds.
* Resistance-aware global routing improved the global-route estimates but
  not the detailed wiring, for a reason not yet found (see above).
* Eleven rx_clk3 endpoints were left 3.3 ps short of hold at FF after the
  global-route repair.
* The stage times are from a shared machine and not comparable one to one
  with r08's.
* r11 (``runs/r11_route_margin.rst``) took this pass's global-route
  database on to a routed, signed-off layout.
