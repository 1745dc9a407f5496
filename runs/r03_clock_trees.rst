Clock trees and global route, first pass
========================================

The first clock tree run started from the placed database of r02 with the
scan chains stitched (``flow/scan_stitch.tcl``). ``core_clk`` was built with
M5 clock wiring, the SRAM clock pins were taken off the tool's macro tree and
hung back on the register tree after it (``flow/cts_sram_clocks.tcl``), and
the SDC was read again with ``clock_tree_built`` set before repair, so that
the port budgets follow the built tree. Setup and hold were repaired at both
corners.

The SRAM clock pins land within 31 ps of the register mean after three
balancing rounds (tool lines, ``FLW-0950``)::

   u_event_log/u_log_ram/u_macro/clk        clock arrival 346.6 ps, register mean 348.1 ps
   u_ref_stream/u_bank0/u_macro/clk         clock arrival 317.9 ps, register mean 348.1 ps
   u_ref_stream/u_bank7/u_macro/clk         clock arrival 346.9 ps, register mean 348.1 ps

Setup holds at both corners, but the trees miss their skew targets and hold
repair stopped at its buffer budget (``flow/cts_timing.tcl``, both corners
loaded)::

   group       corner setup_wns   setup_tns   fail  hold_wns    hold_tns   fail
   core_clk    slow       23.6         0.0      0     -28.0      -170.7     47
   rx_clk3     slow      878.5         0.0      0     -15.1      -570.6     63
   core_clk    fast      367.0         0.0      0     -27.9     -1818.9    302
   [INFO RSZ-0032] Inserted 2001 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r02 (ideal clocks)
     - r03 after CTS
     - r03 after global route
   * - core_clk setup WNS, slow
     - 0 ps
     - +44.7 ps
     - +23.6 ps
     - -43.3 ps (25 endpoints)
   * - core_clk hold WNS, fast
     - 0 ps
     - not repaired
     - -27.9 ps (302 endpoints)
     - -53.3 ps (341 endpoints)
   * - core_clk insertion (register mean), slow
     - 350 ps
     - n/a
     - 348 ps (M5 wire model), 380 ps (stock model)
     - n/a
   * - core_clk skew over registers, slow
     - 80 ps
     - n/a
     - 145.5 ps (324.5 to 470.1 ps)
     - n/a
   * - rx_clk insertion (latest) and skew, slow
     - 350 ps, 80 ps
     - n/a
     - 216 to 240 ps, 26 to 30 ps
     - n/a
   * - hclk insertion and skew, slow
     - 350 ps, 80 ps
     - n/a
     - 87.5 ps, 3.5 ps
     - n/a
   * - global route overflow
     - 0
     - 0 (estimate)
     - n/a
     - 0, 17% of tracks, 584,741 um

Insertion and skew over registers come from ``scripts/run_check
clock_report`` on ``4_cts.odb``. The tool's own ``report_clock_skew`` also
counts the clock gates' pins and gives larger spreads (232 ps on
``core_clk``, 120 to 128 ps on the rx clocks).

Cause. The tool put the 48 skew-store clock gates on its macro tree and
balanced them coarsely against the free branches, and the read mux stage
flops in the bank channels sit far out on the tree (470 ps). That spread
gives the setup miss at global route, where the capture clock of the worst
path (``u_deskew/deskew_aligned`` to ``u_ref_stream/buffer_q``) arrives 37 ps
before the launch clock. Hold repair fixed most of 11,200 misses with about
1,750 buffers and then stalled on about 65 endpoints at -28 ps, the paths
from the ``scan_in`` ports to each chain's first flop, whose port delay
refers to a register behind a clock gate. The hold loop ignores
``-max_iterations``, so the buffers are capped at 3% of the instances, and
the stock repair after global route was skipped for the same reason.

Fix for the next run. Build the gated branches as their own balanced trees
below the gates (``clock_tree_synthesis -clk_nets`` with the gate outputs
listed), move the read mux stage flops off the far channel leaf, and raise
the hold-buffer cap once the skew is down. The eight banks' own spine in the
strip above the bank row is not built yet; the banks are balanced through
the register tree instead, within 31 ps.

Detailed routing was stopped in its first iteration, at 60% with 10,208
markers (normal for that iteration) and 22 GB after 26 minutes, so there is
no final database, GDS, DRC count or sign-off run from this pass. The run also started
from a placement made before the last RTL edit (``cmp_ref_stream``'s setup
state written as if/else, with no change of function), so the next pass
starts again from synthesis with ``make synth floorplan place cts route
final``.

Not checked in this run: the scan shift check on this database, and
everything after routing.

.. image:: images/global_routed.png
