ECO 1, second run: function closed, setup missed on the new read path
======================================================================

Revision 1 ran again as a functional ECO on r15's final database, in the
working checkout at commit 75eb2a0, with ``make eco1`` and then ``make
signoff-eco1 SIGNOFF_ARGS=--record``. The release stages were up to date
from r15's fresh pass and did not run. The stage carried the fixes that r17
called for. Report lines are in ``runs/reports/r18_eco1.txt``.

Causes in r17 and fixes
-----------------------

The dead sweep of ``flow/eco1_patch.py`` removed the flow's input buffers
of ``ahb_haddr``, since only old cone gates loaded them, while the edit list
joined new gates to ``db port ahb_haddr[N]``, which ``flow/eco1.tcl``
resolves to the buffer's output. The script now names the buffer itself in
the edit list, so the sweep keeps it (456 cells removed instead of 473), and
``tests/eco1_patch_tests.sh`` has a case with such a buffer, which fails on
the old sweep. The stage also stops when an input that the edits connected
has no driver. That check stopped a first attempt of this run, which had
read an edit list written by the old script, with 37 such inputs
(FLW-1529).

r17's setup miss into ``u_resync/search_start_q[47]`` came from the core
reset's root net, to which the edit list had joined 56 new gates (277 ps
slew on an AO21x2 with 63 loads). The stage read the start database's
extraction for that net, so neither the repair nor the global-route check
saw the new load. Now each new input moves to the buffered copy of its net
whose driver lies nearest (181 inputs moved), and every net that the edits
touched was meant to get an estimate while the rest keeps its extraction
(but see Timing after the route). Clock leaves keep their extraction, since
a new flop adds one pin to a routed leaf. A
reconnected register now reroutes only its old and new data net, which cut
the nets to route from 1,728 to 1,647. The goals count the repair's cells
and any resized or moved release cell, and allow twice the touched nets for
rerouting, since r17's router moved 2,758 nets for 1,719 touched.

The stage
---------

The patch is r17's: 206 changed endpoints, 52 new registers and 1,010 new
cells. The repair added 5 fanout buffers in 2 nets and 7 hold buffers and
resized 3 of the new cells. No release cell was resized or moved. At global
route, core_clk had +72.9 ps setup at SS and +2.1 ps hold at FF, with no
slew, capacitance or fanout violator, so the detailed route went ahead. It
took 6,746 s and left 0 markers, and the whole stage took 7,886 s.
``runs/images/r18_eco1_cells.png`` shows the patch's cells in red.

Timing after the route
----------------------

The stage's own extraction after the route gave -63.5 ps of setup at SS in
core_clk, 9 endpoints and -323.0 ps in all, where global route had read
+72.9 ps. Hold at FF was +3.1 ps. The worst path runs from
``u_ref_stream/ahb_upper_q`` through the release read multiplexer into the
new ``TRIG_TIME_HIGH`` read gates in ``u_regs`` and on to
``u_ahb_bridge/transfer_rdata[13]``. Three new x1 gates drive 15.0, 6.4 and
13.5 fF at 195, 106 and 154 ps slew: the read data crosses from the register
file to the bridge at the block's south edge, and the new gates sit at the
centre of their pins. The other misses end at ``u_resync/holdoff_left_q``
and ``search_start_q[47]``, 8 to 49 ps short.

A timing session on the global-route database of a test copy of the stage
found the cause. ``estimate_parasitics`` gave the net from ``eco1_149`` to
``eco1_150`` 13.35 fF of wire, but after ``read_spef`` of the start
extraction without the touched nets the same net had 0.000 fF: OpenSTA's
``read_spef`` drops the parasitics of every net that its file lacks. So
every new net, and every touched release net, was timed with pin loads
only, in the repair as well as at global route, and the path read +271.0 ps
where an estimate of every net gives -159.2 ps and the route gave -63.5 ps.
r17's global-route check had the same fault. Hold was not hurt by it in
the end, since the hold repair and the endpoint buffers ran with margin and
the routed hold at FF is +3.1 ps.

The stage now writes the estimate as a SPEF (``estimate_parasitics
-spef_file``), and ``flow/eco1_spef_filter.py`` joins the start extraction
of the untouched nets and the estimate of the touched ones into one file
per corner, which ``read_spef`` then reads. That fix was written after this
run. Its global-route test follows, and no detailed route was run with it.

Global-route test of the fix
----------------------------

A copy of the stage with the joined parasitics ran to global route on the
same start database, with four threads instead of fourteen
(``KCMP_ECO1_GLOBAL_ONLY=1``). Before repair it read -107.9 ps at SS with 9
endpoints failing, the same endpoints that the route failed. The setup
repair then resized 22 cells (5 up, 17 to a faster threshold voltage) and
reached +15.3 ps, and at global route core_clk had +2.8 ps setup at SS and
+2.1 ps hold at FF. Nine release cells on those paths were resized, which
the generated frozen table excepts. +2.8 ps is too thin a margin to send to
the detailed route, so the next run raises the repair's setup margin.

The same test showed that the stage never set the flow's dont-use list:
r18's hold repair used 7 HB4xp67 buffers, which the flow bars, r17's stage
had the same gap, and the test's repair chose one x1p5 gate. The stage now
sets the list, and its setup margin is 40 ps instead of 15 ps. A second
global-route test with both (commit ee3c0e8, four threads) resized 32 cells,
11 of them release cells, reached +40.3 ps on the estimate and +32.1 ps
setup at SS and +2.1 ps hold at FF at global route, with no slew,
capacitance or fanout violator. No detailed route has been run with it. No sign-off check caught this.

Sign-off
--------

``make signoff-eco1 SIGNOFF_ARGS=--record`` took 48 min 56 s, with the
final stage, the hand-off views and the own checks::

   SIGNOFF FAIL kerkrade_cmp_eco1 (not signed off): 28 passed; failed: slack, rebuilt; not applicable: antenna, levels, faults, record

Every check that r17 failed for the lost input buffers now passes:
structure, equiv (6 of 6), rtl (6 of 6), gatesim (24 of 24), power and IR
drop. Electrical passes with no pin over the slew limit, and the goals pass
(2,686 nets rerouted against 3,294). Design, bench (20 of 20), coverage,
mutants, frozen (7 of 7), routing, drc, lvs, clocks, crossings and the rest
pass, and so do the own checks: the scan shift through the ten chains at
their new lengths, the clock, Gray pointer and elastic-buffer read reports,
the SLVT share and the outline.

Two checks fail. Slack misses setup at SS by 63.5 ps in ``func`` (9
endpoints, the path above) and by 77.7 ps in ``shift``, from ``core_rst_n``
into ``u_resync/search_start_q[47]``. Rebuilt fails because revision 1's
views are not committed, on purpose, since the layout misses setup. The
hand-off step also failed one of its 16 checks: at FF the late model gives
``trig_timestamp[35]`` 2.4 ps less setup slack than the full timer, over
the 2 ps tolerance (``model_check_FF``). It was not examined.

The figures against release 1.0 (r15's sign-off, recorded in
``runs/signoff.csv``), all from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r15)
     - revision 1 (r18)
   * - setup, SS, ``func`` / ``shift``
     - +61.6 / +127.9 ps
     - -63.5 / -77.7 ps
   * - setup, TT ``shift`` and FF ``func`` / ``shift``
     - +352.3, +345.2 / +457.0 ps
     - +212.2, +335.9 / +376.5 ps
   * - hold, SS / FF, ``func``
     - +12.5 / +0.7 ps
     - +11.6 / +2.5 ps
   * - hold, SS, ``shift``
     - +20.7 ps
     - +20.5 ps
   * - cells added, removed, resized, moved
     - n/a
     - 1,022, 456, 0, 0
   * - nets rerouted
     - n/a
     - 2,686
   * - placed cells, cell area
     - 64,128, 9,864.6 um2
     - 64,694, 9,933.8 um2
   * - wire, vias
     - 529,457 um, 841,581
     - 544,028 um, 855,367
   * - core_clk insertion at SS / FF (mean)
     - 290.2 / 180.4 ps
     - 291.7 / 181.2 ps
   * - clock skew (sign-off's figure)
     - 36.9 ps
     - 36.9 ps
   * - power on the workload, TT
     - 70.06 mW
     - 70.16 mW
   * - static IR drop
     - 1.23%
     - 1.23%
   * - core_clk scan chains 0 to 4
     - 1,611, 1,611, 1,612, 1,611, 1,611
     - 1,613, 1,657, 1,616, 1,611, 1,611 (the new flops join the nearest
       chain, so chain 1 took 46 of them)

What failed or went unchecked
-----------------------------

* Setup at SS in both modes, as above, and revision 1's views.
* The stage's global-route check was wrong in r17 and in this run, for the
  reason given under Timing after the route. Its test copy was run with four
  threads, not the stage's fourteen.
* ``model_check_FF`` of the hand-off views, 2.4 ps over its tolerance on one
  port.
* No fresh ``make signoff``, no ``--release`` run and no release 1.1 notes.


What is left
------------

The next run of the stage, with the joined parasitics, the dont-use list
and a larger setup margin, must reach global route with setup to spare
before its detailed route. Revision 1's views are not committed, since its layout misses
setup. The fresh ``make signoff`` of both configurations, the ``--release``
run of revision 1 and the release 1.1 notes wait for a layout that passes.
