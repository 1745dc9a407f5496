Second full pass: lower placement density, SLVT clock trees, capped hold repair
==============================================================================

This pass ran the flow again from placement on the frozen RTL, with the fix
that r04 gave for its slow detailed routing (placement density 0.45 and more
of M2 and M3 kept back in global routing, commit 7e780bc) and two new
changes made during the pass: SLVT buffers in the clock trees and a hold
repair at global route that stops where it stalls. Placement, clock trees
and the global route ran with ``make place cts route`` at eight threads;
the route stage that counts ran in a second build folder from the same tree
database, with the route stage of commit 6c0c4ed.

Placement
---------

At density 0.45 the placement repeats the trial of r04 exactly: core_clk
+43.7 ps with ideal clocks, 57,766 cells plus 6,598 taps, SLVT 22.1%, 52.8%
of the L (``build/flow/reports/.../place_timing.txt``).

Clock trees in SLVT
-------------------

Cause. The r04 tree, built from LVT ``BUFx12``, had a register mean of
365.7 ps in the flow's M5 wire model and 385.4 ps with global-route
parasitics, over the 350 ps insertion target. The trunk is only as deep as
the L needs, so the delay per level has to fall.

Fix. ``CTS_BUF_LIST`` is now ``BUFx12_ASAP7_75t_SL`` (``flow/cts.mk``,
commit cddec95). The balance chains and the SRAM branches keep their LVT
cells, since the scripts measure them and tap the tree where they land on
the mean. The tree has about 550 buffers, so the SLVT share rises by about
one point against a 28% limit. From ``runs/reports/r05_cts.txt``::

   [INFO FLW-0971] core_clk registers before balancing: 301.7 to 365.3 ps, mean 330.1 ps
   [INFO FLW-0974] core_clk registers after balancing: 323.9 to 365.3 ps (skew 41.4 ps), mean 334.3 ps, 25 balance buffers, 0 leaves moved

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - target
     - r04 (LVT tree)
     - r05 (SLVT tree)
   * - core_clk register mean, flow's M5 model, slow
     - 350
     - 365.7
     - 334.3
   * - core_clk register skew, flow's M5 model, slow
     - 80
     - 47.3
     - 41.4
   * - core_clk register mean and skew, stock placement estimate, slow
     - 350, 80
     - 399.2, 121.9
     - 367.1, 109.3
   * - SRAM clock pins against the register mean, M5 model
     - none set
     - -18.2 to +12.2
     - -16.6 to +14.0
   * - core_clk setup WNS after the tree and its repair, slow
     - 0
     - +9.1
     - +49.9
   * - core_clk hold WNS after the tree and its repair, fast
     - 0
     - -33.9 (169 endpoints)
     - -27.7 (191)
   * - hold buffers at the tree stage (cap 3%)
     - n/a
     - 2,004
     - 2,020

The stock estimate (``runs/reports/r05_clock_report.txt``) prices clock
wires at about 51 ohm/um against M5's 19, so it reads high, and the targets
are judged on extracted parasitics, which this pass does not reach. The
eight bank clock pins read up to 68 ps after the register mean in that
estimate, against up to 14 ps in the M5 model, because the bank spine's
wire is long; that too waits for extraction.

Hold repair at global route
---------------------------

Cause. The hold repair after global route worked down from 2,670 endpoints
under its 5 ps margin, and after about 480 iterations and 716 buffers its
total stopped moving at -88.1 ps, with the worst endpoint
``u_deskew/stream_word[47]`` (a scan input) at -10.5 ps. From there it added
one buffer an iteration, about 10 seconds each, with no gain, until its cap.
In the first try of this pass it had reached 1,311 buffers at iteration
1,090 after 100 minutes, and was stopped::

      490 |       0 |     716 |            0 |    +0.2% | -10.458 |  -88.101 | u_deskew/stream_word[47]$_SDFFE_PN0P_/SI
     1090 |       0 |    1311 |            0 |    +0.4% | -10.458 |  -88.101 | u_deskew/stream_word[47]$_SDFFE_PN0P_/SI

A second try with ``-max_iterations 500`` showed that the option does not
bound the hold loop (it passed iteration 630), which the tree stage's script
had already noted.

Fix. The cap is now 1% more buffers (about 690, where the gain stops), in
``flow/route_report.tcl`` (commit 6c0c4ed), and the ECO stage's repair,
with extracted parasitics, has a cap of 0.5%. The ECO then gives each hold
endpoint that its repair leaves a buffer in front of its pin, a round at a
time, where setup allows (``flow/hold_endpoints.tcl``). On the tree
database with the stock estimate, as a test of the script alone and before its 300-buffer limit, 1,002 such
buffers took the worst hold slack from -74.8 to -30.3 ps. Why the repair
cannot mend the one scan input pin is not yet known.

The ECO stage was also changed before it ever ran: extraction drops the
router's patches from the database it runs on, so the ECO now extracts in
an OpenROAD session of its own (``flow/eco_extract.tcl``), copies the routed
database when nothing misses, and writes its database before extracting
again for its report (commit cc1e45e).

Global route
------------

The route stage of commit 6c0c4ed ran from the r05 tree database in a
second build folder (``runs/reports/r05_global_route.txt``). The layer
adjustment did what the r04 estimate said: no overflow, M2 at 44.8% of its
reduced supply, M4 at 31.8%, M5 at 9.6% and M7 at 0.6%, 644,357 um of
wire. Before repair, core_clk missed setup by 13.8 ps on 6 endpoints and
hold by 33.3 ps on 310 at the fast corner; r04 had -77.8 ps and -56.1 ps
there, so the faster tree and the looser placement left much less to
repair. The scan inputs needed 14 delay buffers (r04: 40).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - target
     - r04 global route, repaired
     - r05 global route, unrepaired
     - r05 global route, repaired
   * - core_clk setup WNS, slow
     - 0
     - +14.6
     - -13.8 (6 endpoints)
     - +9.4
   * - core_clk hold WNS, fast
     - 0
     - -4.8 (11)
     - -33.3 (310)
     - -10.5 (26)
   * - rx_clk hold WNS, worst lane and corner
     - 0
     - -0.2 (rx_clk2 fast, 1)
     - -7.6 (rx_clk0 fast, 95)
     - -0.3 (rx_clk2 fast, 2)
   * - hold buffers at global route
     - n/a
     - 1,377 (cap 2%) and 40 scan input buffers
     - n/a
     - 694 (cap 1%) and 14 scan input buffers
   * - overflow
     - 0
     - 0
     - 0
     - 0

The 1% cap leaves more hold misses than r04's 2% did, at -10.5 ps on 26
core_clk endpoints, the worst of them the scan input pin on which the repair
had stopped gaining. They are left to the ECO on the routed database. Setup after the repair is
+9.4 ps, 5 ps less than r04's, with the extra hold buffers on short paths.

Detailed routing trial
----------------------

The route stage's hold repair took most of the pass's time (two tries were
stopped on the stall above before the third finished), which left no time
to route the repaired database to the end. To read detailed routing's
pace at the new density all the same, the r05 tree database was routed
globally with the same layer adjustment and no repair, and then in detail
with seven threads, by a scratch script outside the flow
(``source flow/route_global.tcl``, ``global_route``, ``detailed_route``).
Its first iteration against r04's, which had eight threads:

.. list-table::
   :header-rows: 1

   * - first iteration done
     - r04, density 0.62, stock layer adjustment (elapsed, markers)
     - r05 trial, density 0.45, M2 0.6 and M3 0.4 kept back
   * - 10%
     - 3:05
     - 3:47
   * - 20%
     - 5:21
     - 5:52
   * - 30%
     - 7:07
     - 7:55
   * - 40%
     - 16:11
     - 14:53
   * - 50%
     - 16:55
     - 16:25
   * - 60%
     - 25:22
     - 25:33
   * - 70%
     - 32:07
     - 30:51
   * - 80%
     - 35:11
     - 34:41
   * - 90%
     - 50:41
     - 46:49
   * - 100%, end of the iteration
     - 52:13, 26,080 markers (M2 end-of-line keep-out 8,040)
     - 49:17, 18,255 markers (M2 end-of-line keep-out 5,784)

The markers fell by 30%, most of the fall on M2, but the time did not
(``runs/reports/r05_detailed_route_trial.txt``). The trial was stopped after
its first iteration, since a second (72 minutes in r04) would not have
ended in the time left for this pass. With one thread fewer than r04, the
trial's time per iteration may read up to a seventh longer.

Cause. Neither the lower density nor the layer adjustment changed the
router's pace, so the cause that r04 gave (local cell density and M2 pin
access) is not the one that sets the time, even if it set some of the
markers. The slow stretches of the first iteration fall at the same points
of its progress in both runs (30 to 40%, 50 to 70% and 80 to 90%), so the
time goes to the same places whatever the cells do. What stays the same
between the two runs is the macros, their pin channels and the power grid.
Each 256x128 bank has 267 signal pins on M4 along its 84 um channel edge,
about 0.3 um apart, so each 5 um channel between the two banks of a pair
holds 534 pin accesses with vias up to the layers that cross the banks.
That is the first candidate, found by reasoning and not yet measured.

Next. Route the channels alone (the banks' nets with a routing region
around a pair) and time them; write the first iteration's marker report and
map the markers by place; and, if the channels are the cause, widen them or
turn every second bank so that a channel holds one bank's pins, which is a
floorplan change that the specification's floorplan section has to take
first.

Sign-off checks run on this pass
--------------------------------

On the r05 tree database (``signoff run --only
structure,equiv,rtl,gatesim,crossings -D stage=4_cts``) the five logic
checks pass, and the scan shift check passes with 10 of 10 chains. CI
(``.ci/run`` on a fresh clone with an empty HOME) passed at commit 76ed55c.

Not run or not reached: detailed routing to the end, the ECO stage, the
final stage, GDS, DRC, LVS, antenna, IR, power, extracted timing in both
modes, the clock, Gray and read-path checks on a routed database, and the
sign-off record.
