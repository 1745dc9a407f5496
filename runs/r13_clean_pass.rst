Clean pass: the route stage's margin step from a fresh checkout
===============================================================

r11 closed the block on a layout pieced together from r10's saved
global-route database, and r12 judged at global route the change that makes
the route stage's margin step its only hold repair (commit 8236ad6). This
run is the first pass of that flow from a fresh checkout, timed stage by
stage on an otherwise idle machine, to show whether a clean ``make signoff``
fits in 5 hours and whether its routed database meets hold without the ECO.

How it ran
----------

``make signoff SIGNOFF_ARGS=--record`` started at 03:27 in a fresh clone of
commit 5b21511 with an empty HOME. Against 8236ad6, 5b21511 changes only the
sign-off recipe (the own checks beside the hand-off views and the whole
run), so every flow stage ran the flow that r12 judged. The make defaults
pin the threads: eight for synthesis to the final stage, fourteen for the
route stage.

The hand-off views at 5b21511 still lacked the early timing models, and the
views committed there were r11's, so sign-off's rebuilt check could not have
passed on a new layout. make was therefore stopped once the final stage had
written its stamp (06:48). At the head of main (5e814a1), sign-off's
extraction and ``make handoff`` built the views of this layout (16 of 16
steps pass), which commit 57d5ea1 holds in ``handoff/``. ``make signoff
SIGNOFF_ARGS=--record`` at 57d5ea1 in the same clone then found every flow
stage's inputs unchanged, as its stamps hash content, and ran the
extraction, the views, the whole sign-off run and the own checks in 38 min
57 s. Every check but one passed, and the own checks passed. The rebuilt
check failed on the four Liberty models: the second ``make handoff`` had
listed two timing groups of one input pin, ``core_rst_n``'s setup arcs
against core_clk and rx_clk2, in the other order. ``write_timing_model``
fixes no order among a pin's groups, so commit a7855cf sorts them by
related pin and timing type. Three builds of this layout's views (5e814a1,
57d5ea1 and a7855cf) agree byte for byte once sorted, and a7855cf holds the
sorted views. ``make signoff SIGNOFF_ARGS=--record`` at a7855cf on
the same build gave the verdict below (``runs/reports/r13_pass.txt``).

Synthesis, floorplan and placement gave the same databases as r10's pass,
byte for byte (``2_floorplan.odb``, ``3_place.odb``). r10 built the clock
trees on six threads, and its post-tree detailed placement differs from this
run's by 0.1 um of wire length, so the route stage saw nearly r12's input.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r13, wall time
     - r10 and r11
   * - synthesis, floorplan, placement, clock trees
     - 208, 139, 836, 820 s (33 min)
     - 312, 252, 1,280, 1,014 s (48 min, six threads, beside other work)
   * - route stage, global part
     - 36 min 54 s
     - 2 h 33 min (r10) and the margin step's 15 min 33 s (r11)
   * - route stage, detailed routing
     - 1 h 53 min 38 s, 0 markers after seven iterations
     - 1 h 53 min 58 s, 0 markers after five iterations (r11)
   * - ECO check, final stage
     - 305 s, 315 s
     - 309 s, 389 s
   * - make, fresh clone to the final stage
     - 3 h 21 min 24 s
     - about 5 h 30 min (estimate from r10 to r12)
   * - extraction, views, whole sign-off run, own checks
     - 38 min 57 s at 57d5ea1, 33 min 17 s at a7855cf
     - about 55 min (r11, one after the other)

The global part fell from r10's 2 h 33 min to 37 minutes: the margin step
took 1,539 buffers in four rounds and replaces the resizer's ten hold
rounds, and on an idle machine pin access (5 min 6 s) and global routing
(5 min 36 s) run at full speed. Detailed routing took as long as r11's
although the layers changed (M7 81.3 mm against 6.9 mm, M2 51.7 mm against
95.1 mm, 842,000 vias against 714,000): the first iteration was faster
(32 min 21 s, 19,986 markers) and the second slower (44 min 57 s, 1,634
markers), so the upper layers did not shorten the router's time. It is
still half of the pass.

Route stage
-----------

Before repair at global route, core_clk missed hold by 10.3 ps at FF on 80
endpoints and met setup by 20.2 ps at SS. The margin step then met every
clock's margin at both corners (``runs/reports/r13_route.txt``)::

   Route margin round 0: 1425 endpoints under their margin, 1425 buffered, 0 kept for setup
   Route margin round 1: 112 endpoints under their margin, 112 buffered, 0 kept for setup
   Route margin round 2: 2 endpoints under their margin, 2 buffered, 0 kept for setup
   Route margin round 3: 0 endpoints under their margin, 0 buffered, 0 kept for setup

The ECO stage extracted the routed database and found nothing to mend
(``runs/reports/r13_eco_check.txt``): core_clk setup +61.6 ps at SS and hold
+0.7 ps at FF, every rx_clk and hclk +1.2 ps or more at FF. The margins of
r11's classes held, though with less left than in r11 (+2.3 ps at FF).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at a7855cf on this build took 33 min
17 s, with every flow stage's inputs unchanged, and gave SIGNOFF PASS in
``func`` and ``shift``: 29 checks passed, and frozen, antenna, levels,
faults and record were not applicable. Every own check passed beside it
(``runs/reports/r13_signoff.txt``). Its figures equal those of the run at
57d5ea1 but for the bench's simulation time. From a fresh checkout to the
verdict, the two invocations took 3 h 54 min 41 s.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r13
     - r11
   * - setup, core_clk at SS, func and shift
     - +61.6 ps, +127.9 ps
     - +27.7 ps, +102.1 ps
   * - hold at SS, TT and FF (func)
     - +12.5, +8.3, +0.7 ps
     - +11.3, +9.0, +2.3 ps
   * - worst slew, SS and FF
     - 299.8 ps, 293.1 ps
     - 269.4 ps, 258.2 ps
   * - IR drop, VSS and VDD
     - 1.86%, 1.75%
     - 1.86%, 1.75%
   * - placed cells, cell area
     - 64,128, 9,864.6 um2
     - 64,867, 9,921.6 um2
   * - wire, vias, M7 wire
     - 529.5 mm, 841,581, 81.3 mm
     - 533.8 mm, 713,726, 6.9 mm
   * - power at TT
     - 101.1 mW
     - 101.0 mW

The tightest hold endpoint at FF, +0.7 ps, is a scan hop inside the deskew
unit, from a skew-store entry to ``u_deskew/stream_word[11]``'s scan input.
The hand-off views passed all 16 steps, and the early models read each hold
row of the model check within 0.1 ps of the full timer, where the late
model alone would read output hold 19.5 ps better at SS
(``runs/reports/r13_handoff_model_check.txt``).

What failed or went unchecked
-----------------------------

* No single ``make signoff`` ran from a fresh checkout to the verdict: the
  flow ran at 5b21511, and the sign-off part at a7855cf on the same build,
  with this layout's views committed between the two. A fresh clone of
  a7855cf or later should rebuild the same layout, since every stage reruns
  with the same inputs and thread counts (the floorplan and placement of r10
  were rebuilt byte for byte), and its views should then equal the
  committed ones. That has not been run, and it stays in
  ``signoff/pending``.
* The first sign-off part, at 57d5ea1, failed the rebuilt check on the
  models' group order, as above. It is fixed at its cause in a7855cf.
* Hold at FF is +0.7 ps after routing. The endpoint is in the margin step's
  "every other endpoint" class, whose 6 ps margin routing took down to 0.7
  ps here; r11 showed three endpoints of that class losing up to 9.3 ps,
  though all of them had slack to spare. A larger margin for hops that leave
  a skew store, as for those that enter one, would cost a new route stage
  and was not tried.
* Detailed routing is still half of the pass, and the upper layers that the
  router now uses did not shorten it.
