==============================
Kerkrade-CMP integration notes
==============================

These notes are for the owners of the lane PHY and of the top level. They
give what the block expects at its boundary beyond the port table of the
Kerkrade-CMP interface specification, and say which hand-off views exist.

Outline
=======

The block is an L. Its bounding box is 314.604 um by 179.28 um, and the lane
PHY sits in the notch at the northeast, 157.302 um wide and 88.02 um deep.
The outline comes from ``flow/outline.tcl``, which derives it from the
synthesized cell area with scan flops at 53% utilization over the L. It is
recomputed once more at RTL freeze, so these figures can still move by a few
microns.

Lane pins
=========

Lanes 1 and 0 run up the notch's west edge on M4, and lanes 2 and 3 run east
along its south edge on M5, all within 40 um of the notch's inner corner at
(157.302, 91.26) um. Each lane's data bits run in index order at a 0.24 um
pitch, with the marker, clock and reset between bits 31 and 32. Every pin is
0.024 um wide and reaches 0.192 um into the block from its edge. The table
gives the pin centres at each lane's ends and middle.

.. list-table::
   :header-rows: 1

   * - lane
     - edge
     - first pin
     - last pin
     - marker, clock, reset
   * - 1
     - notch west, x = 157.206 um
     - ``lane1_data[0]`` at y = 93.18 um
     - ``lane1_data[63]`` at y = 109.02 um
     - y = 100.86, 101.1, 101.34 um
   * - 0
     - notch west, x = 157.206 um
     - ``lane0_data[0]`` at y = 111.18 um
     - ``lane0_data[63]`` at y = 127.02 um
     - y = 118.86, 119.1, 119.34 um
   * - 2
     - notch south, y = 91.164 um
     - ``lane2_data[0]`` at x = 159.228 um
     - ``lane2_data[63]`` at x = 175.068 um
     - x = 166.908, 167.148, 167.388 um
   * - 3
     - notch south, y = 91.164 um
     - ``lane3_data[0]`` at x = 177.228 um
     - ``lane3_data[63]`` at x = 193.068 um
     - x = 184.908, 185.148, 185.388 um

``make handoff`` writes every lane pin's edge, layer and centre on the final
layout to ``build/handoff/lane_pins.txt``, in order away from the inner
corner, and fails if this table no longer matches the layout.

Other pins
==========

The trigger outputs, ``core_clk`` and ``core_rst_n`` sit on the west edge,
beside the trigger registers. The AHB-Lite port, ``hclk``, ``hresetn`` and the
test and scan ports sit on the south edge of the west column.

Timing at the boundary
======================

The lane inputs are timed against their own ``rx_clk`` pin (0.1 ns minimum,
0.8 ns maximum), so the PHY sees the block's input as a pin-to-pin budget.
The trigger and AHB-Lite ports are timed against the mean clock arrival at
the block's own registers, so the top level balances ``core_clk`` and ``hclk``
to that arrival. The hand-off SDC of each mode and corner states that
arrival for every clock (see Hand-off views below).

``ahb_hreadyout`` is high whenever ``hresetn`` is low. It comes from one gate
that the ``hresetn`` pin drives directly, so it rises as the reset asserts,
without an hclk edge. The block's SDC cuts the setup check of this path,
because the reset asserts asynchronously and the port does not change at
the release. A top level that asserts ``hresetn`` from an hclk register and
checks HREADYOUT at the next edge must time the path itself, as a
feed-through of one gate.

The slave relies on the bus keeping to AHB-Lite during reset, with HTRANS
IDLE and HREADY high. It needs no particular setting of the interconnect's
HREADY multiplexer while the bus is in reset. A transfer sent to the block
in the first four hclk edges after the release gets wait states and is then
served, as the Kerkrade-CMP interface specification gives under After a
reset.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final
database and the parasitics that sign-off extracts from it, which ``make
signoff`` does first. It runs no flow stage again, and it stops with a
message if the database or the parasitics are missing. The abstract and the
two timing models are also kept in ``handoff/``, where sign-off's rebuilt
check holds them to the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``kerkrade_cmp.gds``
     - the final stage's GDS, copied
   * - abstract
     - ``kerkrade_cmp.lef``
     - pins from OpenROAD's abstract writer; the L from ``flow/outline.tcl`` as
       an OVERLAP shape and as the obstruction on M1 to M7, and the block's
       own supply straps on M8
   * - timing models
     - ``kerkrade_cmp_SS.lib``, ``kerkrade_cmp_FF.lib``
     - ``write_timing_model`` in the functional mode, one corner per session,
       with sign-off's parasitics and the hand-off SDC less its driving cell;
       the supply ports become ``pg_pin`` groups
   * - netlist
     - ``kerkrade_cmp.v``
     - the final netlist, copied
   * - parasitics
     - ``kerkrade_cmp_SS.spef``, ``kerkrade_cmp_FF.spef``
     - sign-off's extraction, copied
   * - constraints
     - ``kerkrade_cmp_func_SS.sdc``, ``kerkrade_cmp_func_FF.sdc``,
       ``kerkrade_cmp_shift_SS.sdc``, ``kerkrade_cmp_shift_FF.sdc``
     - the mode's SDC, with the mean clock arrival at that corner written in
   * - lane pin order
     - ``lane_pins.txt``
     - read from the final layout

Constraints
-----------

The SDC in ``constraints/`` takes the mean clock arrival from sign-off's SDC
helper, which measures it on the layout as the SDC is read. The hand-off SDC
needs no helper. Each clock has a virtual twin, ``CLOCK_at_registers``, with
the same period and uncertainty, whose latency (``set_clock_latency``) is the
mean arrival at the block's registers at that corner, and the trigger,
AHB-Lite and scan port delays count from the twin. The budgets themselves
are those of the interface specification. The head of each file lists the mean
arrival of every clock, which is the insertion delay that the top level
balances its own registers to. Sign-off counts the same port delays from the
register nearest the mean, at its late arrival in setup and its early
arrival in hold, so its port slacks differ from the hand-off SDC's by that
register's distance from the mean.

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held, so the registers behind the gates would drop out of the
mean. The arrival is therefore measured with ``test_mode`` and ``scan_en``
left free, as sign-off's timer sees the gates.

Timing models
-------------

Each model gives the block's clock insertion delay on every clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the setup, hold
and clock-to-output arcs count from the registers' clock pins. A timer adds
that delay only to a propagated clock, so the top level must propagate its
clocks into the block, or every port arc is off by the insertion delay.
The models carry no input drive, so the top level's own drivers count once.
They hold one clock-to-output figure for each output, the late one, so a
top level reads the block's output hold as better than the layout gives it.

The ASAP7 technology LEF has its OVERLAP layer commented out. A top level
that reads the abstract needs that layer enabled, as the read-back below
does in a copy.

Checks
------

``make handoff`` checks what it writes, and fails if any check fails:

* Each hand-off SDC gives every port path the slack that the source SDC
  gives it, once the move from the register nearest the mean to the mean
  is allowed for, within 1 ps (``sdc_check.txt``).
* Each model, instantiated alone in a top level in OpenSTA with the hand-off
  SDC's clocks and port constraints, gives the worst setup and hold slack of
  each lane, the trigger outputs and the AHB-Lite inputs and outputs within
  2 ps of the full timer on the layout, both without derates
  (``model_check.txt``).
* The abstract and both models are read into OpenROAD, where a warning on
  reading fails the step. The abstract must have the outline's size, its
  supply pins on M9 alone, nothing over the notch and the L covered on M1 to
  M7, and each model the abstract's signal pins.
* The netlist is linked against the kit's cells and the SRAM macros, and
  both SPEF files are read onto it. Every instance must have a timing view,
  and every net with a load must have parasitics.

``tests/handoff_tests.sh`` shows each of these checks failing on a bad input.
