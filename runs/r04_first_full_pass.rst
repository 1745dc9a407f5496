First full pass: balanced clock trees, repaired global route, detailed route and sign-off
========================================================================================

This pass ran every stage from synthesis to GDS on the frozen RTL (commit
cd73df0) with ``make synth floorplan place cts route eco final``, with the
flow files of the commits named below, and then the whole ``signoff run`` in
both modes. Synthesis gave 59,961 cells and placement met ``core_clk`` by
+49.6 ps with ideal clocks (``runs/reports/place_timing.txt`` has the r02
placement, which this one repeats within 5 ps).

Gated clock branches
--------------------

Cause. In r03 the tool's tree put the 48 skew-store clock gates on a tree of
their own and balanced them against the free branches coarsely, so the 3,120
skew-store registers arrived about 45 ps before the 4,938 ungated ones, and a
few register leaves hung on long wires far out on the tree. That spread was
the skew miss and most of the hold misses between the two groups.

Fix. ``flow/cts_balance.tcl`` (commit 20f21d0) runs after the tree and before
the SRAM clock branches. Each early gate gets a chain of ``BUFx2`` at its
clock input, one buffer a round, until its registers' mean arrival is within
half a buffer of the ungated registers' mean. A leaf whose registers arrive
more than 30 ps after that mean is tried on the eight nearest ungated tree
nets and kept on the best one. With the flow's clock wire model (M5) at the
slow corner::

   [INFO FLW-0970] core_clk: 48 gates over 3120 registers, 4938 ungated registers, ungated mean 364.4 ps
   [INFO FLW-0971] core_clk registers before balancing: 337.4 to 463.8 ps, mean 359.1 ps
   [INFO FLW-0973] Leaf clkbuf_leaf_246_core_clk_regs: +100.0 ps from the ungated mean, now +29.8 ps on clknet_5_13__leaf_core_clk_regs
   [INFO FLW-0974] core_clk registers after balancing: 347.0 to 394.3 ps (skew 47.3 ps), mean 365.7 ps, 39 balance buffers, 3 leaves moved

The SRAM clock branches then landed from 347.5 to 377.9 ps against that mean
(``runs/reports/r04_cts.txt``). The mean of 365.7 ps is 15.7 ps over the
350 ps insertion target in this model. The flow's M5 model flatters the tree.
On the global-route database, with global-route parasitics at the slow
corner, the registers arrive from 345.4 to 430.2 ps (84.8 ps of skew, mean
385.4 ps), and ``scripts/run_check clock_report`` on the tree database with
the platform's stock placement estimate reads 121.9 ps of skew and a mean of
399.2 ps (``runs/reports/r04_clock_report.txt``). Both miss the targets of
80 ps and 350 ps. The insertion delay needs a shallower or stronger trunk,
which this pass does not try; the rx_clk trees read 23.6 to 30.5 ps of skew
and 220 to 239 ps of insertion in the same report.

Hold repair and the scan inputs
-------------------------------

Cause. In r03 and again in the first try of this pass, hold repair after the
tree and at global route spent its buffer cap on a few endpoints it could not
mend: the paths from the ``scan_in`` ports to the chain heads. Each had one
hold buffer, and every later iteration added one more buffer somewhere with
no gain (``TNS -105.330`` for 1,220 iterations, 1,373 buffers). The tree
stage also repaired to the placement's 20 ps hold margin, which made 7,680
endpoints to mend.

Fix. The tree stage now repairs hold to 10 ps (commit a92ccb8), and the route
stage (commits 7810bdd and ae55f99) first gives each scan input its own delay
(``flow/scan_in_delay.tcl``: buffers in front of the chain head's scan input
until 8 ps of hold margin at the fast corner, 40 buffers), routes them, and
then repairs setup and hold to 5 ps with global-route parasitics and a 2%
buffer cap. A first version re-estimated global-route parasitics inside the
repair's incremental window and stopped the hold repair at once
(``EST-0104 inconsistent parasitics state``); the buffers now get an
incremental route of their own. The scan input delay was timed on placement
parasitics without the M5 clock wire model, which reads about 20 ps worse
than global route, so it added more buffers than needed; the scan input
paths have over 500 ps of setup margin, so the cost is area only.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - target
     - r03
     - r04 after the tree
     - r04 global route, unrepaired
     - r04 global route, repaired
   * - core_clk setup WNS, slow
     - 0
     - -43.3 (global route)
     - +9.1
     - -77.8 (107 endpoints)
     - +14.6
   * - core_clk hold WNS, fast
     - 0
     - -53.3 (global route)
     - -33.9 (169)
     - -56.1 (259)
     - -4.8 (11)
   * - rx_clk hold WNS, worst lane and corner
     - 0
     - not reported
     - -18.4 (rx_clk3 slow, 63)
     - -22.5 (rx_clk3 slow, 64)
     - -0.2 (rx_clk2 fast, 1)
   * - core_clk register skew, slow (flow model)
     - 80
     - 145.5 (stock wire model)
     - 47.3
     - n/a
     - n/a
   * - hold buffers
     - n/a
     - 2,001 (cap)
     - 2,004 (cap)
     - n/a
     - 1,377 (cap) and 40 scan input buffers
   * - global route overflow
     - 0
     - 0
     - n/a
     - 0 (17.1% of tracks, 584,090 um)
     - 0

The rows come from ``flow/cts_timing.tcl`` with both corners loaded in one
session (``runs/reports/r04_cts.txt`` and ``r04_global_route.txt``).
The global-route hold repair stalled in the same way on one scan input pin of
``u_lane_buffer0`` at -5.6 ps against its 5 ps margin and filled its cap, so
about 200 of its 1,377 buffers bought nothing.

Detailed routing
----------------

Detailed routing started from the repaired global route, with eight
threads. Its first iteration took 52 minutes and ended with 26,080 markers,
most of them on M2 (``build/flow/logs/.../5_2_route.log``)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   1397      0    225      0    106      0      7      0      3
   Metal Spacing       77      0    594      0   1333      0    505      0    126      0     13
   Recheck             25      0   4858      0   2951      0    550      0     50      0     14
   Short                0      2   2263     81    564     20    328     15     46      5     39
   eolKeepOut           0      0   8040      0    836      0    559      0     36      0      9
   [INFO DRT-0267] cpu time = 06:45:01, elapsed time = 00:52:13, memory = 24673.32 (MB), peak = 25891.14 (MB)

The second iteration took 72 minutes and left 3,563 markers, still mostly
M2 end-of-line keep-out (1,344)::

   [INFO DRT-0199]   Number of violations = 3563.
   [INFO DRT-0267] cpu time = 09:23:24, elapsed time = 01:12:11, memory = 26048.18 (MB), peak = 29302.26 (MB)

The third iteration had reached 70% with 2,779 markers after 35 minutes when
the session's runs ended. After two hours and forty minutes of routing the
router was still converging, but too slowly to leave time for the ECO, the
final stage and a whole sign-off run, so no final database, GDS or whole
sign-off run came from this pass.

Cause. The logic is packed more tightly than the core needs. Placement ran
at ``PLACE_DENSITY`` 0.62, so the cells sit in about 190 bins of 10 um by
10 um in the middle of the west half and leave its corners and the area
under the small SRAMs empty (picture below). The clock trees, the balance
chains and about 3,400 hold buffers then raised the local density: over the
bins outside the macros, the densest reached 0.80 and a fifth were above
0.67 at global route, against 0.66 and 0.61 after placement. Global routing
averages 28.5% of M2 and 5.5% of M5 and 0.2% of M7, with the stock
adjustment of 0.25 on every layer, so the pin-access layer carries the load
where the cells are densest, which is where the M2 end-of-line and spacing
markers are.

Fix for the next pass. Place at a lower density, so that the logic uses the
room the L gives it (its cells need about a third of the core outside the
macros), and keep more of M2 and M3 back in global routing so that the
router moves wires up to M4 and above, which are lightly used
(``flow/place.mk`` and ``flow/route_global.tcl``). Both were tried on a
placement of their own, through placement and a global-route estimate only,
in a separate build folder:

.. list-table::
   :header-rows: 1

   * - figure
     - r04 placement, density 0.62
     - density 0.45
     - density 0.45, M2 0.6 and M3 0.4 kept back
   * - core_clk setup WNS at placement (ideal clocks)
     - +49.6 ps
     - +43.7 ps
     - (same placement)
   * - endpoints under 100 ps of slack
     - 189
     - 9
     - (same placement)
   * - placed standard cells
     - 57,340
     - 57,766
     - (same placement)
   * - densest 10 um bin, and the bin a fifth of the way down
     - 0.66, 0.61
     - 0.50, 0.45
     - (same placement)
   * - M2 demand in the global-route estimate
     - 194,509 (27.1%)
     - 240,783 (33.5%)
     - 150,186 (42.5% of the smaller supply)
   * - M4 and M5 demand
     - 145,054 and 32,942
     - 142,111 and 33,250
     - 209,996 and 58,847
   * - wire length, overflow
     - 522,999 um, 0
     - 565,999 um, 0
     - 571,647 um, 0

Spreading the cells alone puts more wire on M2, since the nets get longer;
the layer adjustment then moves about 90,000 tracks' worth of it up. Whether
detailed routing gets fast enough is only known once it runs, so both are
judged again at the next pass's first routing iteration (time and markers),
against the 52 minutes and 26,080 markers of this one's first iteration and 72 minutes and 3,563 markers of its second.

Sign-off checks run on this pass
--------------------------------

The layout checks that need no routing were run on the global-route
database (``signoff run --only placement,macros,grid -D stage=5_1_grt``):
placement and macros pass. The grid check fails on 2,842 supply pins that are
on no net, those of the cells that the global-route repair added
(``scan_in_delay_0/VDD`` and the rest), because ``route_report.tcl`` did not
run ``global_connect`` after its repair. The final stage runs it, so the
final database would have had them, but the route stage now runs it too.
The logic checks were run on the clock tree database
(``-D stage=4_cts``): structure, equiv, rtl, gatesim and crossings pass. The
scan shift check passes on the clock tree database (10 of 10 chains,
1,870 shift cycles).

Not run or not reached: detailed routing to the end, the ECO stage
(``flow/eco.tcl``, written for the routed database and not yet run on one),
the final stage, GDS, DRC, LVS, antenna, IR, power, extracted timing in both
modes, the clock, Gray and read-path checks on a routed database, and the
sign-off record.

.. image:: images/r04_global_routed.png

The global-route database of r04: cells grey, macros green, pins red.
