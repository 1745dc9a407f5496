First synthesis and the choice of SLIP
======================================

The full RTL was synthesized with the project flow (ORFS, Yosys with
``read_slang``, hierarchical, ASAP7 at the slow corner, mapped without ABC,
LVT, RVT and SLVT allowed) at three values of ``SLIP``. The requirement asks
for the ``SLIP`` whose placed cell count comes nearest 48,000.

.. list-table::
   :header-rows: 1

   * - SLIP
     - cells
     - area (um2, with macros)
     - SLVT share
   * - 8
     - 73,341
     - 22,700
     - 27.5%
   * - 6
     - 67,553
     - 22,000
     - 29.7%
   * - 4
     - 59,894
     - 21,200
     - 27.9%

At ``SLIP`` = 8 the window unit alone held 24,869 cells, and at 4 it holds
16,547. Mapping without ABC gives many small cells, so the counts are far
above the plan's 37,400 logic cells while the standard-cell area (about 8,100
um2 at ``SLIP`` = 4) is close to the plan's 8,500 um2 with scan. Even the
smallest legal value gives more cells than planned, so the block is built
with ``SLIP`` = 4. Placement then held 57,255 standard cells plus 6,598 taps
and end caps (run r02).

Every data flop carries a synchronous reset, which costs about one gate for
each of the window's 2,500 data flops. That is a rule of the design, kept.

Not checked here: timing of the synthesized netlist (placement judges it).
