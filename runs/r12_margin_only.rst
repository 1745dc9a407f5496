Global route with the margin step as its only hold repair
=========================================================

r10's global part of the route stage took 2 h 33 min, most of it in ten
rounds of the resizer's hold repair at about ten minutes each, 101 buffers
a round. r11 showed that the margin step (``flow/route_hold_margin.tcl``)
places its delay buffers far faster and that the routed database then meets
hold. Commit 8236ad6 therefore drops the resizer's hold rounds, so that the
margin step is the route stage's only hold repair, raises its round limit
from four to six, and has the stage's incremental reroutes keep
resistance-aware layer assignment. This run judges that change at global
route, on r10's clock-tree database.

How it ran
----------

The ORFS target ``do-5_1_grt`` with the route stage's settings at 8236ad6,
in a clone of its own with r10's ``4_cts.odb`` copied in, on two threads at
nice 19, beside r11's detailed routing and sign-off run. Its wall time says
nothing about an idle machine, so the CPU time is compared
(``runs/reports/r12_global_route.txt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - global part of the route stage
     - r12 (8236ad6)
     - r10 with r11's margin step
   * - core_clk before repair, SS setup and FF hold
     - -12.6 ps, -34.2 ps (89 endpoints)
     - the same
   * - after setup repair, core_clk hold at FF
     - -10.6 ps (74 endpoints), no hold repair yet
     - +3.4 ps after ten resizer rounds
   * - margin step
     - five rounds, 1,454, 119, 4, 5 and 0 buffers, 1,582 in all
     - four rounds, 1,237 buffers
   * - after the margin step, SS setup and FF hold
     - +2.6 ps, +6.0 ps on every clock
     - +0.5 ps, +6.0 ps
   * - CPU time of the step
     - 8,324 s user (2 threads)
     - 14,648 s user (r10, 6 threads) plus the margin step's 15 min
   * - wall time
     - 2 h 52 min at nice 19 on a loaded machine
     - 2 h 33 min (r10) plus 15 min 33 s

The margin step alone met every clock's margin at both corners, with no
endpoint kept back for its setup slack, and setup ended 2.1 ps better than
with the resizer's rounds. It placed 345 buffers more than the rounds and
the step together did in r10 and r11, since a delay buffer in front of each
endpoint does what the resizer can do with one buffer for several.

What failed or went unchecked
-----------------------------

* This database was not routed. Whether it meets hold after detailed
  routing, as r11 did, rests on the same class margins and is not shown.
* The stage's wall time on an idle machine is not measured, so the 5-hour
  bound for a clean pass is still open. From r10 and r11, a clean pass
  would take about 48 min to the clock trees, the global part here, about
  2 h of detailed routing, 12 min of ECO check and final stage, and about
  55 min of sign-off's extraction, hand-off views, the whole run and the own
  checks.
