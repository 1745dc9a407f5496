Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the SDC's uncertainty; before clock tree
synthesis the clocks are ideal and the parasitics are placement estimates.
Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``r01_first_synthesis.rst``
     - 248b64e
     - synthesis, SLIP 8, 6 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,600 at SLIP 8, 8,089 at SLIP 4
   * - ``r02_placement.rst``
     - 40a8ba7
     - detailed placement, SLIP 4
     - +44.7
     - 0
     - not repaired
     - 0 (estimate)
     - not routed
     - 8,877
   * - ``r03_clock_trees.rst``
     - ee535f3, on the r02 placement
     - global route (detailed route unfinished)
     - -43.3 (after global route), +23.6 (after CTS)
     - -278
     - -53.3 (fast)
     - 0
     - not routed
     - not reported
   * - ``r04_first_full_pass.rst``
     - b365bb5 (placement), a92ccb8 (clock trees), ae55f99 (route)
     - detailed route, stopped in its third iteration
     - +14.6 (global route, repaired), +9.1 (after CTS), +49.6 (placement)
     - 0
     - -4.8 (fast, global route)
     - 0
     - 26,080 markers after the first routing iteration, 3,563 after the second
     - 9,598 (global route)
   * - ``r05_lower_density.rst``
     - 7e780bc (placement), cddec95 (clock trees), 6c0c4ed (route)
     - global route; a detailed-route trial without repair
     - +9.4 (global route, repaired), +49.9 (after CTS), +43.7 (placement)
     - 0
     - -10.5 (fast, global route)
     - 0
     - 18,255 markers after the first iteration of a trial without repair (49 min)
     - 9,629.7 (global route)
   * - ``r06_routed_pass.rst``
     - 7e780bc (placement), cddec95 (clock trees), 6c0c4ed (route), ca4b645 (final)
     - final database, GDS and a whole sign-off run (SIGNOFF FAIL); two trials to global route with SLVT gates and SDFHx2
     - +41.9 (sign-off, extracted)
     - 0
     - -5.3 (SS, 7 endpoints), -2.8 (FF, 87), sign-off func
     - 0
     - 1,937 router markers after two iterations; 40 judged drc markers, 70 lvs shorts
     - 9,629.7 (sign-off)
   * - ``r08_clean_pass.rst``
     - 3145246 (synthesis to placement), 9610947 (clock trees to sign-off)
     - ``make signoff ECO=0`` from a clean checkout, to GDS and a whole sign-off run (SIGNOFF OPEN, 23 checks pass)
     - +67.3 (sign-off, extracted), +4.2 (global route, repaired), +37.0 (after CTS), +26.7 (placement)
     - 0
     - -1.9 (TT, 2 endpoints), -1.8 (FF, 2), sign-off; +1.0 after global-route repair
     - 0
     - 21 router markers after four iterations; 1 judged drc marker, 4 lvs shorts
     - 9,826.5 (sign-off)
   * - ``r08_exceptions.rst``
     - 9610947 (r08's constraints and netlist)
     - accounting of r08's 44 exceptions and 18,580 excepted endpoints in both modes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r09_eco_pass.rst``
     - d305d86, on r08's routed database
     - ECO stage, final database, GDS and a whole sign-off run (SIGNOFF FAIL, 22 checks pass)
     - +67.6 (sign-off, extracted)
     - 0
     - +7.2 (SS), +3.5 (TT), +3.3 (FF), sign-off, both modes
     - 0
     - 0 router markers after the ECO's reroute; no judged drc marker, no lvs short, 1 open net
     - 9,832.4 (sign-off)
   * - ``r10_resistance_aware.rst``
     - 2c47882 (synthesis to clock trees), 85595ab (route)
     - full pass of the current RTL with the fanout bound and resistance-aware global routing, to the third detailed-routing iteration
     - +0.5 (global route, repaired), +34.7 (after CTS), +35.2 (placement)
     - 0
     - +3.4 core_clk, -3.3 rx_clk3 (FF, 11 endpoints), global route after repair
     - 0
     - 19,698 markers after the first iteration (22 min 30 s), 1,835 after the second (32 min 41 s)
     - n/a
   * - ``r11_route_margin.rst``
     - 8a5125f (route margin, detailed route, ECO, final) on r10's global-route database; sign-off at 73dfaff
     - route-stage hold margin, detailed route, ECO check, final database, hand-off views and a whole sign-off run (SIGNOFF PASS, 29 checks)
     - +27.7 (sign-off, extracted)
     - 0
     - +11.3 (SS), +9.0 (TT), +2.3 (FF), sign-off, both modes
     - 0
     - 0 router markers after five iterations; no judged drc marker; lvs pass
     - 9,921.6 (sign-off)
   * - ``r12_margin_only.rst``
     - 8236ad6, on r10's clock-tree database
     - global part of the route stage with the margin step as its only hold repair; detailed routing to 80% of its second iteration (M7 85.4 mm, M2 50.4 mm after the first)
     - +2.6 (global route)
     - 0
     - +6.0 on every clock (FF, global route)
     - 0
     - not routed
     - n/a
   * - ``r13_clean_pass.rst``
     - 5b21511 (fresh clone, synthesis to final); sign-off at a7855cf
     - make signoff from a fresh checkout to the final database in 3 h 21 min, the ECO finding nothing; hand-off views, a whole sign-off run (SIGNOFF PASS, 29 checks) and the own checks on the same build
     - +61.6 (sign-off, extracted), +20.2 (global route), +35.2 (placement)
     - 0
     - +12.5 (SS), +8.3 (TT), +0.7 (FF), sign-off
     - 0
     - 0 router markers after seven iterations (1 h 54 min); drc and lvs pass
     - 9,864.6 (sign-off)
   * - ``r14_fresh_pass.rst``
     - 864a16c (fresh clone, one make signoff to the verdict)
     - make signoff from a fresh checkout in 4 h 50 min: every check but rebuilt passed, and the own checks passed; the layout is not r13's, since post-tree mirroring chose otherwise on two flops, so the committed views failed rebuilt (SIGNOFF FAIL); fixed-order mirroring committed (6bb09d9)
     - +46.6 (sign-off, extracted)
     - 0
     - +11.2 (SS), +9.4 (TT), +2.4 (FF), sign-off
     - 0
     - 0 router markers after seven iterations (2 h 16 min); drc and lvs pass
     - 9,869.3 (sign-off)
   * - ``r15_fresh_pass.rst``
     - 3da3a2f (fresh clone, one make signoff to the verdict)
     - make signoff from a fresh checkout in 4 h 21 min with the fixed-order mirroring: r13's layout and views rebuilt byte for byte (the GDS but for its header dates), SIGNOFF PASS with 28 checks passed and 6 not applicable, every own check passing
     - +61.6 (sign-off, extracted)
     - 0
     - +12.5 (SS), +8.3 (TT), +0.7 (FF), sign-off
     - 0
     - 0 router markers after seven iterations (2 h 5 min); drc and lvs pass
     - 9,864.6 (sign-off)
   * - ``r16_release.rst``
     - 87b3920 (working checkout beside the lock, r15's database)
     - release: a --record run under the corrected macro power (70.1 mW, IR 1.23%), then signoff run --release with SIGNOFF PASS, 30 checks passed and 4 not applicable; further drc window draws and the hand-off timing summary
     - +61.6 (sign-off, extracted)
     - 0
     - +12.5 (SS), +8.3 (TT), +0.7 (FF), sign-off
     - 0
     - drc passes on every draw (see the record); lvs passes
     - 9,864.6 (sign-off)
   * - ``r17_eco1.rst``
     - d63f646
     - ECO 1 on r15's database, detailed route, sign-off FAIL
     - -134.6 (func)
     - n/a
     - +2.1 at global route (FF)
     - n/a
     - 0 router markers; drc passes
     - n/a
   * - ``r18_eco1.rst``
     - 75eb2a0
     - ECO 1 with the dead sweep fixed, detailed route, sign-off FAIL with 28 passed (slack, rebuilt)
     - -63.5 (func), -77.7 (shift), sign-off
     - -323.0 (func, 9 endpoints)
     - +11.6 (SS), +8.7 (TT), +2.5 (FF), sign-off
     - 0
     - 0 router markers; drc and lvs pass
     - 9,933.8 (sign-off)
   * - ``r19_revision1.rst``
     - a30b2da (layout), 0ba567f (sign-off)
     - revision 1 with the bridge repair (R11), laid out anew by release 1.0's flow on the patched copy in 3 h 15 min; sign-off PASS with 29 checks passed and 5 not applicable, every own check passing
     - +56.8 (func), +112.1 (shift), sign-off
     - 0
     - +6.2 (SS), +8.2 (TT), +1.3 (FF), sign-off
     - 0
     - 0 router markers after seven iterations; drc and lvs pass
     - 9,940.7 (sign-off)
