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

Detailed routing
----------------

Detailed routing of this database started at 01:09 on twelve threads, with
a CI run beside it for its first 50 minutes, and was still in its second
iteration when the session had to land
(``runs/reports/r12_detailed_route.txt``). Its first iteration took 49 min
43 s and left 19,814 markers (r11: 37 min 9 s, 20,234), but the wiring sits
on other layers:

.. list-table::
   :header-rows: 1

   * - after the first iteration
     - r12
     - r11
   * - M2, M3, M4
     - 50.4, 82.7, 86.4 mm
     - 96.0, 163.2, 137.0 mm
   * - M5, M6, M7
     - 42.0, 185.1, 85.4 mm
     - 44.0, 88.5, 7.0 mm
   * - all wire, vias
     - 532.1 mm, 863,942
     - 535.6 mm, 733,857

So the layers that resistance-aware global routing chooses reach the
router once the stage's incremental reroutes keep ``-resistance_aware``,
which is the other change of 8236ad6. In r10 and r11 those reroutes ran
without it, and the router wired M7 with a twelfth of the length. M2 and M3
now carry half the wire they did, which is where r08's pin-access and
end-of-line markers sat; whether that shortens the later iterations was not
seen before the stop: the second iteration stood at 80% after 44 minutes
with 4,838 markers, where r11's whole second iteration took 39 min 46 s and
left 1,955, so the upper layers have not yet shown a shorter route.

What failed or went unchecked
-----------------------------

* Detailed routing of this database did not finish, so whether it meets
  hold after routing, as r11 did, and its router time are not shown.
* The stage's wall time on an idle machine is not measured, so the 5-hour
  bound for a clean pass is still open. From r10 and r11, a clean pass
  would take about 48 min to the clock trees, the global part here, about
  2 h of detailed routing, 12 min of ECO check and final stage, and about
  55 min of sign-off's extraction, hand-off views, the whole run and the own
  checks.
