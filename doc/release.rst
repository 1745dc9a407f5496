=============================
Kerkrade-CMP release 1.0
=============================

Release 1.0 is the compare-to-reference trigger ``kerkrade_cmp`` at
``SLIP`` = 4, as one flat ASAP7 block with eleven SRAM macros, closed at a
1.0 GHz core clock and signed off in the ``func`` and ``shift`` modes. The
README names the commit. Its RTL, constraints and flow are those of commit
3da3a2f, which run r15 built from a fresh checkout, and its layout is r15's
(and r13's, byte for byte). Nothing that builds the layout changed after
3da3a2f.

Contents
========

.. list-table::
   :header-rows: 1

   * - part
     - where
     - what it is
   * - RTL
     - ``rtl/``
     - SystemVerilog, one module per file, top ``kerkrade_cmp``, ``SLIP`` = 4,
       with the AHB-Lite reset fix of review finding R10
   * - reference model and testbench
     - ``model/``, ``tb/``
     - the sample-level model, the self-checking bench with sixteen tests in
       twelve runs, and the models of the SRAM macros and the clock gate
   * - constraints
     - ``constraints/``
     - the SDC of the ``func`` and ``shift`` modes
   * - flow
     - ``Makefile``, ``flow/``
     - ORFS configuration and hooks, from synthesis to the final database
       and GDS in one ``make signoff``
   * - hand-off views
     - ``handoff/``
     - the abstract LEF, late and early timing models at SS and FF, and the
       timing summary of the release database
       (``kerkrade_cmp_timing.txt``, written by ``scripts/timing_summary``)
   * - documents
     - ``doc/``
     - the specification, the interface specification, the design review,
       the integration notes and these notes
   * - scripts and tests
     - ``scripts/``, ``tests/``
     - the own checks and reports, the proofs, the hand-off and timing
       summary scripts, and the tests that show each own check failing on a
       bad input
   * - sign-off configuration
     - ``signoff/``
     - the configuration, the locked limits and an empty pending list
   * - run records
     - ``runs/``
     - the run table, one record per run that decided something, report
       excerpts and layout pictures, and ``signoff.csv``

The GDS and the final database are not committed. ``make signoff`` builds
them from the commit, and r15's final database has the SHA-256
``da019e832dc2a2367be101fcb1e51cec49afd6b31473c343369c069690ab1366``.

Sign-off
========

Run r15 (``runs/r15_fresh_pass.rst``) is one ``make signoff`` from a fresh
checkout of 3da3a2f: the flow to the final database, sign-off's extraction,
the hand-off views, the whole ``signoff run`` and the own checks, 4 h 20 min
55 s in all, with SIGNOFF PASS and every own check passing. Run r16
(``runs/r16_release.rst``) took r15's database on to the release: with the
corrected lock copied it renewed ``runs/signoff.csv`` in a ``--record`` run,
and then ``signoff run --release`` in the working checkout beside the lock
gave SIGNOFF PASS, with 30 checks passed, the lock and record checks among
them, and nothing open in ``signoff/pending``.

Four checks are not applicable to this block, each for a reason of its own.

.. list-table::
   :header-rows: 1

   * - check
     - why it does not apply
   * - frozen
     - the configuration freezes nothing, since every database is built from
       the RTL and no ECO starts from a frozen netlist
   * - antenna
     - the ASAP7 kit has no antenna rules
   * - levels
     - the block is flat, with no hardened block inside it
   * - faults
     - no project fault is listed; each own check has its own failing input
       in ``tests/``

The figures of the release, all from r15's database:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup slack, core_clk at SS
     - +61.6 ps in ``func``, +127.9 ps in ``shift``
     - r15, r16
   * - hold slack at SS, TT and FF
     - +12.5, +8.3 and +0.7 ps in ``func``
     - r15, r16
   * - worst slew, SS and FF
     - 299.8 ps, 293.1 ps (limit 320 ps)
     - r15
   * - power on the workload at TT
     - 70.1 mW, 45.0 mW of it in the macros (estimate)
     - r16
   * - static IR drop, VSS and VDD
     - 1.23% and 1.16% (limit 3%, estimate)
     - r16
   * - placed cells, cell area, wire
     - 64,128, 9,864.6 um2, 529,457 um
     - r15, r16
   * - die bounding box
     - 56,402.2 um2
     - r15, r16

Known limitations
=================

Bridge under a reset of one side
--------------------------------

Release 1.0's AHB bridge has a reset hazard that its bench cannot show,
because it needs two asynchronous edges that zero-delay simulation with
ideal synchronizers never gives (Kerkrade-CMP design review, R11). A register
or memory write in flight when ``hresetn`` asserts can be written with zero
instead of its data when the request synchronizer resolves one core edge
late. A transfer whose acknowledge has reached hclk when ``core_rst_n``
asserts can end with ERROR instead of OKAY, or with a response that mixes
read data with zero or breaks AHB-Lite's two-cycle ERROR. The constraints'
and the crossing waivers' reasons for the bridge do not hold under such a
reset. Release 1.0 stays as it was signed off. Revision 1 repairs the
bridge.

Verification
------------

The Kerkrade-CMP specification (Verification plan) lists what the bench
leaves open. A disable that meets a base move still pending after a bubble
is not exercised, and a fault that keeps such a move passes ``enable``. The
marker-spacing check allows one cycle either way, so an RTL one cycle off
passes and one two cycles off is caught. No fault tried made the check that
some rearm write shows both bits fail. The counter proofs leave reset to the
bench, and do not cover the search start register that carries ``t0`` into
the log, ``RESYNC_COUNT`` or the ``TRIG_TIME`` register wiring.

One mutant of sign-off's draw survives: ``match_start_q`` stuck at 1 in
``running_q || match_start`` in ``cmp_resync``. It is equivalent. A word
that it lets in before the compare start changes only the word counter, the
position and the candidate stage's copies of them, and the start reloads
both. ``make proof`` proves with SymbiYosys that the unit and the mutant give
the same outputs from the same inputs, and that the same setup catches a
mutant that drops ``match_start`` instead. Sign-off's own proofs of this
mutant stop undecided at their time limit.

SRAM views
----------

The fakeram macros have typical timing views only. The SDC gives their cell
arcs a derate of 10% instead of 5%, and sign-off marks every path that
touches them as an estimate. Their power is what the Liberty views give plus
the locked per-macro power, 4.5 mW for each 256x128 macro and 3 mW for each
256x64 macro, so the power and IR drop figures are estimates too.

Timing
------

* Hold at FF is +0.7 ps, from a skew store entry to the scan input of a
  deskew output register (``handoff/kerkrade_cmp_timing.txt``). The SDC's
  8 ps hold uncertainty and 5% OCV are inside that figure; without the
  derates the path has 22.5 ps.
* The path from ``hresetn`` to ``ahb_hreadyout`` is cut from both checks,
  because the reset asserts asynchronously and the port does not change at
  its release. Its delay is 108.4 ps at SS and 48.5 ps at FF, for a top
  level that times it itself (integration notes, Resets).

Layout and flow
---------------

* The route stage is not forced to repeat. r14, one run of r13's flow from a
  fresh checkout, built another layout because the mirroring after the
  clock-tree repair chose otherwise on two flops, and its timing models moved
  by up to 20 ps, so it failed the rebuilt check. Commit 6bb09d9 made that
  mirroring run in a fixed order, and the flow pins its thread counts (eight,
  fourteen for the route stage). With both, r15 rebuilt r13's layout byte for
  byte. Nothing else
  holds the global and detailed router to one result. A run that builds
  another layout gets views that differ from the committed ones, and fails
  the rebuilt check until those views are checked and committed. The 198
  bytes in which a repeated global route of r14 differed stay unexplained.
* Detailed routing takes about two hours of a pass of about four and a half
  (2 h 5 min of 4 h 21 min in r15), so any change that reroutes the block
  costs that. In r15 it took 11 minutes longer than in r13 on the same
  work, and the cause was not examined.
* Sign-off's drc runs the deck on a draw of 116 of the die's 576 windows a
  run. The default draw and fourteen further seeds covered at least 307
  windows, each run with no marker (``runs/r16_release.rst``). The other 269
  were not checked with the deck: the 128 of the notch, which hold nothing of
  the block, the 16 of the strip below the notch edge, 45 in the west column
  and 80 in the east arm, most of those over the banks' interiors. The
  router's own check covers the whole die and found no marker.
* The crossings check takes the core reset's synchronizer scheme as listed,
  with its reason, and does not verify it. The bench exercises the resets.
