Revision 1 laid out anew, with the bridge repaired for a reset of one side
==========================================================================

Revision 1 carries, besides segmented acquisition, the repair of the bridge
fault that the design review lists as R11. Its layout is no longer an ECO on
release 1.0's database: ``make revision1`` runs release 1.0's flow from
synthesis to the final database on the patched copy, in ``build/eco1/flow``,
on a fresh machine, with the patched RTL of commit a30b2da, which has not
changed since. The steps of ``make signoff-eco1`` then signed it off at
commit 0ba567f. Report lines are in
``runs/reports/r19_revision1.txt``.

Cause and repair
----------------

Release 1.0's bridge reset ``held_wdata_q`` with the hclk half, although the
core half reads it until its own view of ``hresetn`` arrives, and the core
reset changed ``response_rdata_q``, ``response_error_q`` and
``acknowledge_toggle_q`` at its first core edge, although the slave may be
taking that response. Both need two asynchronous edges in a window that
zero-delay simulation with ideal synchronizers never gives, so the release
bench passed.

In the repaired bridge no reset changes a held request, a response or a
toggle that the other side may still sample. The held request is loaded
only when the slave issues a transfer and has no reset. An address phase
that the slave takes in its reset waits in ``start_address_q`` and
``start_write_q``. ``hresetn`` still clears the handshake on both halves,
and the core half acts on the request toggle two registers after its
synchronizer, so its own view of ``hresetn`` holds it before it could take
the cleared toggle as a request, even when the toggle arrives one core edge
ahead and ``u_hreset_sync`` resolves one edge late. The core reset no
longer touches the handshake: while the core is held, the core half answers
every request it owes with ERROR (``core_held_q``, ``decline``), and the
slave waits in ``STATE_WAIT`` for that answer, ending with OKAY only for an
acknowledge seen before the core reset reached hclk. The repair adds 17
flops (``start_address_q``, ``start_write_q``, ``request_settled_q`` and
``core_held_q``) and takes the resets off the response and the held write
data.

The bench's new test ``bridge_reset`` passes on the repaired RTL with 640
sweep points and fails 120 checks on the pre-repair bridge. Built with its
RTL probes, where the four synchronizers resolve one edge late in chosen
points and the crossings are watched, it passes with 800 points, 600 of them
late, and fails 383 checks on the pre-repair bridge, among them the held
write data cleared by ``hresetn`` and the response changed by the core
reset (``scripts/bridge_probe_check``, ``tests/bridge_probe_tests.sh``).
Sign-off's lock, design, bench (20 of 20), coverage and mutants passed on
the patched copy before the layout.

Layout
------

The flow ran from synthesis on a machine with an empty ``build/``, at eight
threads and fourteen for the route stage, in 11,689 s (3 h 14 min 49 s):
synthesis 157 s, floorplan 137 s, placement 856 s, clock trees 895 s, route
9,005 s, post-route ECO 277 s and final 362 s. The outline, pins and power
grid are release 1.0's, and the abstract LEF came out identical to release
1.0's. At placement core_clk had +72.4 ps of setup at SS (release 1.0:
+35.2 ps), with no slew or capacitance violator. At global route before
repair it had +6.7 ps setup at SS and -32.5 ps hold at FF, and after the
route stage's margin step +11.2 ps and +6.0 ps. The detailed route left
20,125, 1,457, 667, then 10, 3, 3 and 0 markers over seven iterations, as
r13's did. On the routed database the post-route ECO stage read +56.8 ps
setup at SS and +1.3 ps hold at FF with its own extraction, found nothing
to mend and kept the database. ``runs/images/r19_routed.png`` shows the
layout.

Sign-off
--------

The steps of ``make signoff-eco1`` ran one by one, so that the hand-off
views could be committed between them: sign-off's extraction (277 s), the
hand-off views (685 s, 16 of 16 steps, the abstract LEF identical to release
1.0's), the own checks beside them, then the whole run with ``--record``
(1,769 s)::

   SIGNOFF PASS kerkrade_cmp_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its bench note says that the twelve runs took 41 s in all, one second over
the 40 s that keeps gatesim and mutants quick; ``bridge_reset`` added about
9 s. The own checks' first pass failed only the outline check, which found
no synthesis report: it reads release 1.0's, which this machine had not
built. The outline is fixed at release 1.0's RTL freeze, so ``make
signoff-eco1`` now builds release 1.0's synthesis first. With it the
outline check passes at 52.98% over the L. Revision 1's own synthesized
area with scan fills the same outline to 53.20%. The second pass of all own
checks passed. The hand-off timing summary of revision 1 was written with
the whole run's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r15, r16)
     - revision 1 (r19)
   * - setup, SS, ``func`` / ``shift``
     - +61.6 / +127.9 ps
     - +56.8 / +112.1 ps
   * - hold, SS / TT / FF, ``func``
     - +12.5 / +8.3 / +0.7 ps
     - +6.2 / +8.2 / +1.3 ps
   * - hold, SS / TT / FF, ``shift``
     - +20.7 / +8.3 / +0.7 ps
     - +19.5 / +8.2 / +1.3 ps
   * - worst slew, SS / FF
     - 299.8 / 293.1 ps
     - 276.9 / 213.2 ps
   * - core_clk skew and mean insertion, SS / FF
     - 38.5 and 309.3 ps / 36.9 and 191.9 ps
     - 38.7 and 301.0 ps / 22.7 and 194.7 ps
   * - synthesized cells, placed cells, cell area
     - 59,953, 64,128, 9,864.6 um2
     - 60,802, 64,671, 9,940.7 um2
   * - wire
     - 529,457 um
     - 545,394 um
   * - power on the workload, TT (estimate)
     - 70.1 mW
     - 70.2 mW
   * - static IR drop, VSS / VDD (estimate)
     - 1.23% / 1.16%
     - 1.26% / 1.22%
   * - scan chains 0 to 4, 5 to 8, 9
     - 1,611 or 1,612, 1,128 each, 94 (r13's layout)
     - 1,622 each, 1,128 each, 109, all shifting
   * - router markers, drc, lvs
     - 0, pass, pass
     - 0, pass, pass
   * - RTL lines and branches, mutants
     - 98.65%, 98.19%, 30 of 30 and 19 of 20
     - 98.70%, 98.27%, 30 of 30 and 19 of 20

What was not done
-----------------

``signoff run --release`` was not run on revision 1, and release 1.1 is not
declared. The whole run was not one ``make signoff`` from a fresh checkout:
the flow ran as ``make final`` on the patched copy, which is what ``make
revision1`` runs, and sign-off's steps ran by hand in the recipe's order.
Release 1.0's layout was not rebuilt on this machine, and its sign-off was
not run again. Sign-off's drc ran its default draw of 116 of the 576
windows. The synchronizer late-resolution model exists only in the probe
build, not in sign-off's bench, gatesim or mutants.
