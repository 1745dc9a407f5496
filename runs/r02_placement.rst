Placement on the L floorplan
============================

The first placement at ``SLIP`` = 4 ran synthesis (151 s), the L floorplan
with pins, taps and power grid (about 150 s), global placement (768 s, timing
and routability driven) and detailed placement with repair. Four faults were
found on the way, each read from the tool's own output, and fixed before the
run recorded here.

Pins moved by the flow. ORFS's own pin placer ran at the start of global
placement and moved every pin that ``flow/pins.tcl`` had placed on the notch
edges. The pins are now placed as fixed, so the lane pins stay within 40 um of
the notch's inner corner (``runs/reports/pin_order.txt``).

A false -1,217 ps. After the scan swap replaced every flop, the SDC that the
flow wrote for the later stages carried the crossing bounds as ``-from CLOCK``
with no ``-to``, which bounded every path of a clock to 800 or 900 ps. The
stages after the floorplan now read the committed func SDC again
(``flow/restore_sdc.tcl``), and the false violation went away.

Unbuffered enables. ``repair_design`` leaves a net under case analysis alone,
so ``scan_en`` kept 12,660 loads with a slew of about 110 ns.
``flow/scan_enable_tree.tcl`` builds binned buffer trees for ``scan_en`` and
``test_mode`` (528 and 16 buffers).

A diverging placer. A region that fenced the four read mux stages into the
bank channels made global placement diverge. The stages' cells are now moved
into their channels after global placement, where they fill about 14% of each
channel.

Result (``scripts/place_report.tcl``, placement parasitics)::

   group          worst_ps       tns_ps    failing
   core_clk           44.7          0.0          0
   rx_clk0          1035.4          0.0          0
   hclk             1701.2          0.0          0
   path delay        578.2          0.0          0
   Placed standard cells: 57255 (taps and end caps 6598, scan flops 12660)
   SLVT cells: 12713 (22.2%)
   Cell area 8877.3 um2, macro area 13342.6 um2, L outline 42216.7 um2, utilization 52.6%

.. list-table::
   :header-rows: 1

   * - figure
     - before the fixes
     - after
   * - core_clk WNS
     - -1,217 ps (false, bound on every path)
     - +44.7 ps
   * - scan_en slew
     - about 110 ns
     - no slew or capacitance violation
   * - lane pins within 40 um of the notch corner
     - no, moved by the pin placer
     - yes

The only endpoints within 100 ps of failing start at
``u_deskew/deskew_aligned``: 249 in the reference stream buffer (+44.7 ps,
15 levels with fanouts of 33, 38 and 34 in the buffer's load decode) and 24 in
the resync unit (+47.5 ps). Clock skew and routed wires may take this margin;
registering the decoded load enables inside ``u_ref_stream`` is the planned
fix if they do. A global route estimate gives no overflow at 15.3% track use.

Not checked in this run: hold (repaired after clock tree synthesis), scan
chains (unstitched, SI tied low), clock trees, routing, sign-off.

.. image:: images/placed.png
