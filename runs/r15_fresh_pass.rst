Fresh pass of the fixed-order flow: one make signoff to SIGNOFF PASS
====================================================================

r14 showed that a fresh checkout of r13's flow did not rebuild r13's
layout, since the mirroring after the clock-tree repair chose otherwise on
two flops, and commit 6bb09d9 made that mirroring run in a fixed order.
This run is one uninterrupted ``make signoff`` of the fixed flow from a
fresh checkout, with r13's views committed, to show whether it rebuilds a
layout and views that sign-off accepts, which is what the pending row
``pass_time`` asked for.

How it ran
----------

``make signoff SIGNOFF_ARGS=--record`` started at 14:57 in a fresh clone of
commit 3da3a2f with an empty HOME, at make's pinned thread counts (eight,
fourteen for the route stage). Against 6bb09d9, 3da3a2f changes only the
README, the run table, the r14 record with its reports and picture, and the
pending list, so every stage ran the fixed flow. It ended at 19:18 with SIGNOFF PASS in both modes
(``runs/reports/r15_pass.txt``)::

   SIGNOFF PASS kerkrade_cmp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own checks: PASS
   exit 0
   wall 15655 s

Every check passed, and every own check passed on the same database. The
lock check had nothing to compare in this clone, which has no lock folder
beside it, and the record check was not applicable with ``--record``. The
other four are not applicable for the reasons r13 gave: nothing is frozen,
the kit has no antenna rules, no macro is a hardened block, and no fault is
listed. A CI run (``.ci/run`` on a fresh clone of 3da3a2f, 11 of 11 steps in
1,208 s) shared 20 minutes of the route stage's global part, and
the rest of the run had the machine to itself.

The same layout as r13
----------------------

Each result was compared with r13's build as the stage wrote it
(``runs/reports/r15_determinism.txt``). Synthesis differs only in the source
attributes that name the clone's folder. The floorplan, placed,
clock-tree, global-route, routed and final databases, the final netlist and
the final SDC are r13's byte for byte. The GDS differs in the dates of its
library and structure headers only, record by record. With the nets in a
fixed order, the mirroring after the clock-tree repair made r13's choice on
both flops that r14 had mirrored the other way.

The route stage repeated r13's at fourteen threads. The margin step
buffered 1,425, 112 and 2 endpoints in three rounds, as in r13, and the
detailed router's log is r13's line for line, with 19,986, 1,634, 737, 16,
2, 2 and 0 markers after its seven iterations. The ECO check found nothing
to mend. Sign-off's extraction and ``make handoff`` then rebuilt the
committed views byte for byte, so the rebuilt check passed (5 of 5 items),
``--record`` wrote the committed ``runs/signoff.csv`` again unchanged, and
sign-off's report gives every figure of r13's. The routed picture
(``runs/images/r15_routed.png``) is r13's file.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r15
     - r14
   * - setup, core_clk at SS, func and shift
     - +61.6 ps, +127.9 ps
     - +46.6 ps, +134.7 ps
   * - hold at SS, TT and FF (func)
     - +12.5, +8.3, +0.7 ps
     - +11.2, +9.4, +2.4 ps
   * - worst slew, SS and FF
     - 299.8 ps, 293.1 ps
     - 286.2 ps, 228.8 ps
   * - IR drop, VSS and VDD
     - 1.86%, 1.75%
     - 1.86%, 1.75%
   * - placed cells, cell area
     - 64,128, 9,864.6 um2
     - 64,182, 9,869.3 um2
   * - power at TT
     - 101.1 mW
     - 101.1 mW
   * - rebuilt check
     - 5 of 5 items
     - 1 of 5 items (four timing models moved)

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r15, wall time
     - r13
   * - synthesis, floorplan, placement, clock trees
     - 168, 152, 913, 1,015 s
     - 208, 139, 836, 820 s
   * - route stage, global part
     - 39 min 37 s (CI beside it for 20 minutes)
     - 36 min 54 s
   * - route stage, detailed routing
     - 2 h 5 min 8 s, 0 markers after seven iterations
     - 1 h 53 min 38 s, 0 markers after seven iterations
   * - ECO check, final stage
     - 415 s, 394 s
     - 305 s, 315 s
   * - make, fresh clone to the final stage
     - 3 h 43 min 32 s
     - 3 h 21 min 24 s
   * - extraction, views, whole sign-off run, own checks
     - 37 min 23 s
     - 33 min 17 s
   * - fresh clone to the verdict
     - 4 h 20 min 55 s, one invocation
     - 3 h 54 min 41 s, two invocations

Detailed routing did the same work as in r13 and took 11 minutes longer on
an idle machine; its first iteration used 8 h 17 min of CPU time against
7 h 1 min. The cause was not looked into. The pass stays 39 minutes inside
the 5-hour bound.

What failed or went unchecked
-----------------------------

* Nothing failed. This run closes ``pass_time``, and the row leaves
  ``signoff/pending``.
* One run does not show that every fresh run will repeat. The fixed-order
  mirroring has now given the same clock-tree database in three runs at
  eight threads (two tests in r14's record and this run), and detailed
  routing at fourteen threads has repeated once (r13 and this run).
  Nothing in the flow forces the route stage to repeat, and a run that
  builds another layout would fail the rebuilt check, as r14 did.
* The 198 bytes in which r14's repeated global-route database differed
  stay unexplained. This run's global-route database is r13's byte for
  byte.
* The weaknesses that r13's record lists stand, since the layout is r13's:
  hold at FF is +0.7 ps, and the hresetn-to-ahb_hreadyout path has no setup
  or hold check.
