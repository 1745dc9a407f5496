Route margin: the routed database meets hold without the ECO
==============================================================

This run finishes r10's pass of the current RTL. r10 stopped in detailed
routing when its session ended, with its global-route database kept. That
database had met hold with global-route parasitics (+3.4 ps at FF on
core_clk) except for eleven rx_clk3 endpoints at -3.3 ps, and r08 had shown
that detailed routing takes up to about 7 ps off such scan hops. Routing it
as it stood would have left the ECO stage a hold repair, and so a whole
detailed route of its own (r09: 1 h 56 min).

Cause
-----

The database of r08 was compared endpoint by endpoint, global-route
estimate against the extraction of the routed database
(``scripts/hold_shift_dump.tcl`` on each, then ``scripts/hold_shift.py``,
output in ``runs/reports/r11_hold_shift.txt``). Hold slack lost in routing
depends on where the two registers of a hop sit in the clock trees, not on
the hop itself:

.. list-table::
   :header-rows: 1

   * - endpoint class, fast corner
     - endpoints
     - worst shift
     - 1% worst
   * - SRAM inputs (event-log data from ``u_resync/log_entry``)
     - 176
     - -18.2 ps
     - -17.8 ps
   * - skew-store scan inputs launched outside the skew stores
     - 134
     - -17.0 ps
     - -15.4 ps
   * - every other endpoint
     - 12,169
     - -6.2 ps
     - -3.2 ps

Both bad classes are hops from an ungated register or the SRAM clock tree
into a register or pin on another branch, whose global-route latency
estimate is the more pessimistic of the two. Hops within one skew store
shift by about a picosecond. A single hold margin large enough for the worst
class would have buffered some 4,500 endpoints.

Fix
---

``flow/route_hold_margin.tcl`` (commit 8a5125f), the last step of the route
stage's global part, gives each endpoint the margin of its class at both
corners: 19 ps for SRAM inputs, 17 ps for skew-store scan inputs launched
elsewhere, 6 ps for the rest. An endpoint under its margin gets a BUFx2
delay buffer in front of its pin, if its setup slack at SS is 40 ps or more,
and the rounds repeat with incremental global routing in between. It ran on
r10's global-route database in a session of its own
(``runs/reports/r11_route_margin.txt``)::

   Route margin round 0: 1148 endpoints under their margin, 1148 buffered, 0 kept for setup
   Route margin round 1: 87 endpoints under their margin, 87 buffered, 0 kept for setup
   Route margin round 2: 2 endpoints under their margin, 2 buffered, 0 kept for setup
   Route margin round 3: 0 endpoints under their margin, 0 buffered, 0 kept for setup

It placed 1,237 buffers in 15 min 33 s, against the 1,010 of the resizer's
ten hold rounds, which took about 100 minutes in r10. Setup stayed at +0.5 ps
(core_clk, SS, global route). Hold at FF went to +6.0 ps on every clock.

How it ran
----------

The step was written so that the route stage at 8a5125f does what this run
did: its global part as in r10 (whose inputs differ from 8a5125f only in
the new step and a comment), then the step, then detailed routing. The step
ran on r10's saved database with the stage's other settings loaded
(``set_placement_padding``, the layer adjustments, dont-use list), and
detailed routing ran with the stage's own target and settings in r10's
clone at 8a5125f. The route stage's stamp was then written with the hash
that ``make`` computes for 8a5125f's route inputs (the stamp of the clock
tree stage matched its recomputed hash), so that ``make final ECO=1`` took
the routed database as it was. The ECO and final stages ran under ``make``.
Sign-off's extraction, ``make handoff``, the whole ``signoff run`` and the
own checks then ran at a later commit on the same build, since a later
commit also changes the route stage (8236ad6, below) and ``make signoff``
there would route again.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - r11
     - r10 (before its stop)
     - r08
   * - pin access
     - 6 min 9 s
     - 4 min 44 s
     - n/a
   * - 0
     - 37 min 9 s, 20,234 markers
     - 22 min 30 s, 19,698
     - 29 min 3 s, 18,958
   * - 1
     - 39 min 46 s, 1,955
     - 32 min 41 s, 1,835
     - 39 min 14 s, 2,120
   * - 2
     - 23 min 32 s, 1,045
     - n/a
     - 25 min, 910
   * - 3
     - 11 min 19 s, 14
     - n/a
     - 13 min, 21 left
   * - 4
     - 2 min 8 s, 0
     - n/a
     - n/a
   * - whole step
     - 2 h 2 min (fourteen threads, 21 h 25 min CPU, 31.6 GB peak)
     - n/a
     - 1 h 46 min

The router ended with no marker after five iterations
(``runs/reports/r11_detailed_route.txt``). The first two iterations took
longer than in r10, beside the bench work and the hand-off runs on the same
machine. M7 carries 6.9 mm, against 2.9 mm in r08 and r10.

ECO and final stages
--------------------

The ECO stage extracted the routed database and found nothing to mend::

   ECO: no slew, setup or hold miss at either corner and no router marker, the routed database is kept as it is

It took 309 s, and the final stage 389 s. With the project's extraction the
final database has core_clk setup +27.7 ps at SS and hold +2.3 ps at FF,
with every lane clock at +3.4 ps or better.

How far the margins held
------------------------

The same comparison on r11 (second table in ``runs/reports/r11_hold_shift.txt``)
gives worst shifts of -13.4 ps for SRAM inputs and -11.2 ps for the
skew-store class, inside their margins. Three other endpoints lost more
than the 6 ps of their class (-9.3, -7.4 and -7.4 ps), but each had more
slack than its margin before routing, so none fell below +3.7 ps. The class
margin of 6 ps is therefore thin; a later layout may need the ECO stage for
a few endpoints, or a margin of about 10 ps for the scan hops between
elastic-buffer entries.

Sign-off
--------

Sign-off's extraction (``signoff run --only parasitics``) and ``make
handoff`` ran first, the hand-off abstract and models were committed from
that build (73dfaff), and the whole run followed at 73dfaff with
``-j 12 --record`` (``runs/reports/r11_signoff.txt``)::

   SIGNOFF PASS kerkrade_cmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r09
   * - setup, core_clk, SS, func and shift
     - +27.7 ps, +102.1 ps
     - +67.6 ps
   * - hold, SS, TT, FF (both modes)
     - +11.3, +9.0, +2.3 ps
     - +7.2, +3.5, +3.3 ps
   * - worst slew, SS and FF
     - 269.4 ps, 258.2 ps
     - 278.9 ps, 268.4 ps
   * - router markers, judged drc markers, lvs
     - 0, 0, pass
     - 0, 0, one open net
   * - IR drop, VSS and VDD
     - 1.86%, 1.75%
     - 1.86%, 1.75%
   * - power on the workload (TT)
     - 101.0 mW
     - 100.9 mW
   * - placed cells, wire
     - 64,867, 533.8 mm
     - n/a
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 22 checks

The own checks (``make own-checks`` with sign-off's SS and FF SPEF) all
passed, ``runs/reports/r11_own_checks.txt``. ``make handoff`` built every
view, and 14 of its 16 steps passed: the model checks fail on output hold,
which the SS and FF models read 15.8 ps and 8.6 ps better than the full
timer (``runs/reports/r11_handoff_model_check.txt``), a listed miss.

What failed or went unchecked
-----------------------------

* The run is not a clean ``make signoff``: the route stage resumed from
  r10's global-route database, and its stamp was written by hand as above.
* The 5-hour bound for a clean pass is not shown. Commit 8236ad6 makes the
  margin step the route stage's only hold repair, dropping the ten resizer
  rounds; that change has not run through detailed routing.
* The ECO stage's repair branch did not run here, so its check for nets
  left without wiring has still not run in a pass.
* Three endpoints of the "other" class lost more than its margin in routing
  (above).
