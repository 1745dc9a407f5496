Fresh pass: one make signoff from a fresh checkout, and why the views moved
==========================================================================

r13 signed the block off in two invocations, with its hand-off views
committed between them. This run is the single, uninterrupted ``make
signoff`` from a fresh checkout that the pending row ``pass_time`` asks for,
on the flow that r13 ran and with r13's views committed, to show whether a
fresh checkout rebuilds the same layout and views.

How it ran
----------

``make signoff SIGNOFF_ARGS=--record`` started at 09:11 in a fresh clone of
commit 864a16c with an empty HOME, at make's pinned thread counts (eight,
fourteen for the route stage). Against a7855cf, 864a16c changes only
documents, run records and the pending list, so every stage ran r13's flow and the
committed views were r13's. It ended at 14:01 with SIGNOFF FAIL
(``runs/reports/r14_pass.txt``)::

   SIGNOFF FAIL kerkrade_cmp (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   own checks: PASS
   exit 2
   wall 17439 s

Every check but ``rebuilt`` passed, and every own check passed. The lock
check had nothing to compare in this clone, which has no lock folder beside
it, and the record check was not applicable with ``--record``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r14, wall time
     - r13
   * - synthesis, floorplan, placement, clock trees
     - 242, 187, 1,000, 910 s
     - 208, 139, 836, 820 s
   * - route stage, global part
     - 41 min 6 s (margin step 1,582 buffers in five rounds)
     - 36 min 54 s (1,539 buffers in four rounds)
   * - route stage, detailed routing
     - 2 h 15 min 45 s, 0 markers after seven iterations
     - 1 h 53 min 38 s, 0 markers after seven iterations
   * - ECO check, final stage
     - 372 s, 482 s
     - 305 s, 315 s
   * - make, fresh clone to the final stage
     - 3 h 50 min 45 s
     - 3 h 21 min 24 s
   * - extraction, views, whole sign-off run, own checks
     - 59 min 54 s
     - 33 min 17 s
   * - fresh clone to the verdict
     - 4 h 50 min 39 s, one invocation
     - 3 h 54 min 41 s, two invocations

The machine was not idle throughout. A CI run shared the first 25 minutes
of the global part, and from 13:18 two determinism tests (below) ran beside
the sign-off part, which took the load to 30 on 15 cores; the sign-off
part's time is inflated by them. Detailed routing ran alone, and its first
two iterations took 37 min 30 s and 53 min 40 s (19,814 and 1,658
markers), against r13's 32 min 21 s and 44 min 57 s.

Why the views moved
-------------------

Synthesis, floorplan and placement rebuilt r13's databases byte for byte,
and so did the clock-tree step's tree (``4_1_cts_tree.odb``). The clock-tree
stage's database differed. Its repair log is r13's line for line up to the
mirroring that follows the last legalization, where the wire length after
mirroring reads 431,292.1 um against 431,292.2 um. A dump of both databases
(every instance's master, place and orientation, every net's pins) differs
in two flops of the reference stream, ``buffer_q[2][74]`` (R0 in r13, MY
here) and ``buffer_q[3][234]`` (MY in r13, R0 here).

``optimize_mirroring`` sorts the nets by their box length, but it takes them
from a hash table keyed by the nets' memory addresses, and the sort leaves
nets of equal length in that order. After a repair that ran on eight
threads, the addresses differ between runs, and so can the greedy choice
between two neighbouring cells on nets of equal length. In a fresh,
single-threaded session the same call gave the same result in eight runs,
so the hazard shows only inside the long multi-threaded stage sessions.

From there the route stage saw another input. The margin step buffered
1,454 endpoints in its first round against r13's 1,425 and ended with 1,582
buffers. Traced to their endpoints, 243 endpoints got another number of
buffers, all of them scan inputs of flops (226) or SRAM write-data pins
(17), none on a port path. The detailed route differs throughout. Setup
and hold stayed near r13's, and slew improved:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r14
     - r13
   * - setup, core_clk at SS, func and shift
     - +46.6 ps, +134.7 ps
     - +61.6 ps, +127.9 ps
   * - hold at SS, TT and FF (func)
     - +11.2, +9.4, +2.4 ps
     - +12.5, +8.3, +0.7 ps
   * - worst slew, SS and FF
     - 286.2 ps, 228.8 ps
     - 299.8 ps, 293.1 ps
   * - IR drop, VSS and VDD
     - 1.86%, 1.75%
     - 1.86%, 1.75%
   * - placed cells, cell area
     - 64,182, 9,869.3 um2
     - 64,128, 9,864.6 um2
   * - wire, vias, M7 wire
     - 530.2 mm, 841,719, 81.7 mm
     - 529.5 mm, 841,581, 81.3 mm
   * - power at TT
     - 101.1 mW
     - 101.1 mW

The abstract LEF equals r13's, since pins and obstructions come from the
floorplan. The four timing models do not: sign-off's rebuilt check found
907 to 1,039 entries beyond its tolerance in each
(``runs/reports/r14_rebuilt.txt``). The largest are the lane inputs' setup
and hold constraints, up to 20.3 ps on ``lane3_data[5]`` at SS, and the
clock-to-output tables of ``trig_timestamp`` and ``trig_position``. The
input pins' capacitance moved too (``core_rst_n`` 12.48 against 10.03 fF),
since the pin capacitance of the models counts the routed wire.

Fix
---

Commit 6bb09d9 replaces the two ``optimize_mirroring`` calls of our own hooks
(after the placement repair and after the clock-tree repair) with
``flow/mirror_cells.tcl``: the same greedy pass, with the nets ordered by
box length and then by name, and each cell's nets taken in pin order. The
platform's own call in the detailed-placement step stays. It runs first in
a fresh session, where it repeated in every run seen (r10, r13, r14 and the
tests below).

On r13's clock-tree database with every cell's mirroring undone, the
procedure mirrored 25,181 cells in 11 s and brought the net box length
from 444,821.9 um to 435,955.6 um, where ``optimize_mirroring`` mirrored
25,180 and reached 435,955.7 um.

Determinism tests
-----------------

Both tests ran beside the end of the sign-off run, in scratch copies of
the build (``runs/reports/r14_determinism.txt``).

* Placement and clock-tree stages with the fix, twice from r14's floorplan,
  side by side at make's eight threads: the placed databases, the trees and
  the clock-tree stage's databases and SDC are identical byte for byte. The
  clock-tree stage's mirroring reached 431,292.2 um in both.
* The global part of the route stage of r13's flow, again on r14's
  clock-tree database at fourteen threads: its log equals r14's line for
  line but for run times, and every instance, net, pin and route guide is
  the same. The database files differ in 198 of 89,478,216 bytes that no
  dump of ours shows, and the SDC written with it lists two derate lines in
  another place, so the global part repeats in substance but not to the
  byte.

What failed or went unchecked
-----------------------------

* The run failed sign-off on ``rebuilt`` alone. The layout it built passes
  every other check, but it is not r13's, so the committed views are not
  its views. r13 stays the signed-off layout, and ``pass_time`` stays in
  ``signoff/pending``.
* The fix is checked through the clock-tree stage only. The global part of
  the route stage repeated in substance, with 198 bytes of its database
  unexplained, and whether detailed routing repeats at fourteen threads has
  not been tested on one input twice. No full run of the fixed flow has been made, so the
  committed views, r13's, are not those that main's flow now builds. The
  done criterion needs two such runs in turn: one whose views are committed,
  and one from a fresh checkout that rebuilds them.
* The sign-off part's time (59 min 54 s) is inflated by the tests beside
  it, and the 4 h 50 min 39 s from a fresh clone to the verdict is inside
  the 5-hour bound by only 9 minutes.
