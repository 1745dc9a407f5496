==============================
Kerkrade-CMP integration notes
==============================

These notes are for the owners of the lane PHY and of the top level, and
for the chip's software. They give what the block expects at its boundary
beyond the port table of the Kerkrade-CMP interface specification, and say
which hand-off views exist.

The layout handed off is that of run r13. Its whole ``signoff run`` gave
SIGNOFF PASS in both modes, and the own checks pass. Run r15, one
uninterrupted ``make signoff`` from a fresh checkout, rebuilt the same
final database byte for byte and the same views, and gave SIGNOFF PASS
again, as its run record gives. Release 1.0 is that layout (Kerkrade-CMP
release notes). Every measured figure below comes from r13's final database
(``6_final.odb``) with sign-off's SS and FF extraction of it, and each table
says which run, report or query gave it. The power and IR drop figures are
run r16's, made once the locked per-macro power matched the specification.
The SRAM macros have typical views only, and their power is only what those
views and the per-macro power of the Kerkrade-CMP specification (Routing and
grid) state. Figures that rest on them are estimates, and are marked so where
they appear.

Outline
=======

The block is an L. Its bounding box is 314.604 um by 179.28 um, and the lane
PHY sits in the notch at the northeast, 157.302 um wide and 88.02 um deep.
The outline comes from ``flow/outline.tcl``, which derives it from the
synthesized cell area with scan flops at 53% utilization over the L. It was
fixed at RTL freeze and stands for the current RTL, at 52.98% over the L
in r13's ``outline_check``. The abstract carries the L as an OVERLAP shape and
leaves the notch free.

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
corner, and fails if this table no longer matches the layout. On r13 it
matches.

Lane timing
===========

Each lane's data and marker are timed against the lane's own ``rx_clkN``
pin. The PHY launches a word on the rising ``rx_clkN`` edge, and the word
must reach the lane pins no earlier than 0.1 ns and no later than 0.8 ns
after that edge reaches the ``rx_clkN`` pin. This is a pin-to-pin budget, so
the PHY needs no figure of the block's clock tree to meet it. The functional
SDC sets it with ``set_input_delay`` against the clock, whose tree the timer
propagates from the pin, and adds the clock's uncertainty. Sign-off run
r13 meets the budget at SS, TT and FF.

The insertion delay inside the block is given for the PHY's own clock
planning. Each lane has 65 lane input registers (``input_word_q``, data
and marker). Their arrival was measured with one OpenSTA
query in OpenROAD on r13's final database, with the functional SDC and
sign-off's SPEF, one corner per session. The earliest figure is the early
arrival (0.95 derate) and the latest the late arrival (1.05 derate). The
whole tree of each clock, all 1,130 registers, is the own clock report's
(r13 ``scripts/run_check clock_report``, late arrivals), against the
specification's limits of 350 ps insertion delay and 80 ps skew.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - lane input registers, earliest
     - lane input registers, latest
     - whole tree, latest
     - whole tree, skew
   * - ``rx_clk0``
     - SS
     - 158.2 ps
     - 184.2 ps
     - 202.8 ps
     - 22.7 ps
   * - ``rx_clk1``
     - SS
     - 153.5 ps
     - 183.5 ps
     - 185.6 ps
     - 10.3 ps
   * - ``rx_clk2``
     - SS
     - 162.5 ps
     - 191.7 ps
     - 195.4 ps
     - 10.4 ps
   * - ``rx_clk3``
     - SS
     - 152.9 ps
     - 179.1 ps
     - 195.2 ps
     - 20.5 ps
   * - ``rx_clk0``
     - FF
     - 97.0 ps
     - 114.1 ps
     - 126.1 ps
     - 16.3 ps
   * - ``rx_clk1``
     - FF
     - 96.3 ps
     - 115.5 ps
     - 115.5 ps
     - 7.4 ps
   * - ``rx_clk2``
     - FF
     - 100.6 ps
     - 119.8 ps
     - 120.9 ps
     - 6.9 ps
   * - ``rx_clk3``
     - FF
     - 98.0 ps
     - 115.6 ps
     - 123.8 ps
     - 13.1 ps

Lane resets
===========

``rx_rstN_n`` is asynchronous and active low, and must stay low for at least
8 ns, four ``rx_clkN`` periods, while ``rx_clkN`` and ``core_clk`` run. It
resets lane N's write side, and through a synchronizer its read side in
``core_clk``. Lockstep and alignment then end for all four lanes,
``STATUS.aligned`` clears and a running compare returns to waiting. The
reset keeps the registers, sticky bits, counters, the log and the other
lanes' write sides.

Words are dropped while a lane's write side is held, which lasts through the
fourth ``rx_clkN`` edge after ``rx_rstN_n`` rises, or up to the fifth after
``core_rst_n`` rises. Two of these edges are the lane's reset synchronizer
and two its synchronizer of the core reset, which the write side waits for.
A word counts at the edge at which the lane's input register samples it, so
the word sampled at the fifth ``rx_clkN`` edge after ``rx_rstN_n`` rises is
the first one written. After any reset the lanes realign on the next markers, so the block is
aligned again only once every lane has delivered a marker word. In test
mode the synchronizers are bypassed, and the reset acts directly as a
synchronous reset of the write side.

Other pins
==========

The trigger outputs, ``core_clk`` and ``core_rst_n`` sit on the west edge,
beside the trigger registers. The AHB-Lite port, ``hclk``, ``hresetn`` and the
test and scan ports sit on the south edge of the west column. The pin
centres are those of r13's abstract.

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - centres
   * - ``trig_pulse``, ``trig_position[12:0]``, ``trig_timestamp[47:0]``
     - west, x = 0.096 um, M4
     - y = 72.828 um, 73.068 to 75.948 um, 76.188 to 87.468 um
   * - ``core_clk``, ``core_rst_n``
     - west, x = 0.096 um, M4
     - y = 89.628 um, 89.868 um
   * - ``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - south, y = 0.096 um, M5
     - x = 48.54 um, 48.924 um, 49.308 to 52.764 um, 53.148 to 56.604 um
   * - ``hclk``, ``hresetn``
     - south, y = 0.096 um, M5
     - x = 60.972 um, 61.356 um
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_haddr[15:0]``
     - south, y = 0.096 um, M5
     - x = 61.74 to 71.34 um, in this order
   * - ``ahb_hwdata[31:0]``, ``ahb_hrdata[31:0]``
     - south, y = 0.096 um, M5
     - x = 71.724 to 83.628 um, 84.012 to 95.916 um

Clocks at the top level
=======================

The top level balances ``core_clk`` with the acquisition controller and
``hclk`` with the fabric to the mean clock arrival at the block's registers.
That mean is the balance point in the table. It is the average over the
clock's registers of the midpoint between each register's early and late
arrival, as sign-off's SDC helper measures it, and the hand-off SDC of each
corner states it in its head (r13 ``make handoff``). The own clock report (r13
``scripts/run_check clock_report``) gives the spread of the late arrivals,
and its mean is the figure held to the specification's insertion delay
limit. Sign-off's
port skew check gives how far the farthest port register lies from the
balance point (72 ``core_clk`` and 87 ``hclk`` port registers). The
shift-mode clock report gives the same figures as the functional one.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - balance point
     - late arrival, earliest
     - late arrival, mean
     - late arrival, latest
     - skew
     - port registers from the balance point
   * - ``core_clk``
     - SS
     - 290.2 ps
     - 292.5 ps
     - 309.3 ps
     - 331.1 ps
     - 38.5 ps
     - 14.9 ps
   * - ``core_clk``
     - FF
     - 180.4 ps
     - 179.3 ps
     - 191.9 ps
     - 216.3 ps
     - 36.9 ps
     - 17.9 ps
   * - ``hclk``
     - SS
     - 64.5 ps
     - 67.8 ps
     - 69.6 ps
     - 70.7 ps
     - 2.9 ps
     - 1.6 ps
   * - ``hclk``
     - FF
     - 39.9 ps
     - 41.1 ps
     - 42.8 ps
     - 43.9 ps
     - 2.8 ps
     - 1.5 ps

The figures cover the 8,058 ``core_clk`` and 96 ``hclk`` registers. The
eleven SRAM clock pins are not among them, and the own clock report lists
them apart (``runs/reports/r13_own_checks.txt``).

Trigger and AHB-Lite timing
===========================

The trigger and AHB-Lite port delays count from the mean clock arrival at
the block's own registers. In the hand-off SDC they count from the clock's
virtual twin, ``CLOCK_at_registers``, whose latency is the balance point
above. The budgets are those of the Kerkrade-CMP interface
specification. Every port, the lane inputs included, is timed with a
``BUFx4_ASAP7_75t_R`` driving it and 10 fF of load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - delay outside the block, max and min
   * - ``trig_pulse``, ``trig_position[12:0]``, ``trig_timestamp[47:0]``
     - ``core_clk``
     - out
     - 0.5 ns, 0 ns
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - ``hclk``
     - in
     - 1.8 ns, 0 ns
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - ``hclk``
     - out
     - 1.8 ns, 0 ns

Sign-off run r13 meets every budget at SS, TT and FF. Its tightest output
checks are the setup of ``trig_timestamp[4]``, +229.2 ps at SS, and the hold
of ``ahb_hrdata[13]``, +53.0 ps at FF, both counted from the register
nearest the mean as sign-off does.

``ahb_hreadyout`` is high whenever ``hresetn`` is low. It comes from one gate
that the ``hresetn`` pin drives directly, so it rises as the reset asserts,
without an hclk edge. The block's SDC cuts the setup check of this path,
because the reset asserts asynchronously and the port does not change at
the release. A top level that asserts ``hresetn`` from an hclk register and
checks HREADYOUT at the next edge must time the path itself, as a
feed-through of one gate, with the delay given under Resets.

Resets
======

Every reset input is asynchronous and active low, and each must stay low
for at least its minimum length while the clocks it reaches run. Each is
released through synchronizers inside the block. The reset inputs have no
port budget. The SDC bounds every path from a reset pin at 900 ps and cuts
its hold check. The lane resets are given under Lane resets.

The one combinational path from a reset pin to an output, ``hresetn`` to
``ahb_hreadyout`` through an input buffer, one NAND gate and the output
buffer, is cut from both checks. Its delay for the top level's own timing is
108.4 ps at SS (latest) and 48.5 ps at FF (earliest), with the SDC's driving
cell, a 10 fF load and 5% OCV (``handoff/kerkrade_cmp_timing.txt``, from
r16's parasitics of the release database).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - resets on its own
     - keeps
   * - ``core_rst_n``
     - 16 ns, four hclk periods
     - all core logic, with the trigger outputs at zero, and through
       synchronizers every lane's write side (release 1.0 also the hclk half
       of the bridge)
     - the reference, mask and log RAM contents
   * - ``hresetn``
     - 16 ns, four hclk periods
     - the AHB slave and the hclk half of the bridge, and through a
       synchronizer the core half of the bridge
     - the registers, both holding registers, staging, memories, the compare
       and the lanes

While the core reset is seen in hclk, up to three hclk edges after
``core_rst_n`` rises, every AHB-Lite transfer gets ERROR. The trigger
outputs are zero from the first core_clk edge after ``core_rst_n`` falls
until the first trigger after the reset. A transfer in flight when either
reset asserts ends as the interface specification's bridge rows under Where
requests meet give. Release 1.0's bridge can break those rows under a reset
of one side (Kerkrade-CMP design review, R11), and revision 1 repairs it
without any change at the boundary.

The slave relies on the bus keeping to AHB-Lite during reset, with HTRANS
IDLE and HREADY high. It needs no particular setting of the interconnect's
HREADY multiplexer while the bus is in reset. A transfer sent to the block
in the first four hclk edges after the release gets wait states and is then
served, as the Kerkrade-CMP interface specification gives under After a
reset. In test mode the reset synchronizers are bypassed and the slave is
ready from the third edge.

Registers and software
======================

Revision 1 (segmented acquisition) changes the register map and nothing else
at the boundary. It adds no port, clock, crossing or memory, so the pins,
budgets, clocks and resets above hold for it as they stand. The
registers are given in the Kerkrade-CMP interface specification and the
function in the Kerkrade-CMP specification, Automatic re-arm.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - register
     - revision 1
     - release 1.0
   * - ``CTRL`` bit 1, ``auto_rearm``
     - 1: each trigger starts a holdoff, at whose end the unit re-arms
     - reads 0, ignored on write
   * - ``STATUS`` bit 7, ``holdoff``
     - a holdoff runs and the unit is not armed yet
     - reads 0
   * - ``HOLDOFF`` (0x0030), bits [15:0]
     - holdoff length in valid words, 0 acting as 1, writable at any time
     - ERROR
   * - ``TRIG_TIME_HIGH``
     - the high bits latched by the last read of ``TRIG_TIME_LOW``
     - ``trig_timestamp[47:32]`` as it stands
   * - ``PARAMETERS`` bits [15:8]
     - 1
     - 0

Software tells the two apart by ``PARAMETERS[15:8]``. For segmented
acquisition it writes ``HOLDOFF`` and then ``CTRL`` = 3 (enable and
``auto_rearm``). The block then triggers once per segment with no rearm in
between. A holdoff of ``HOLDOFF`` words lasts ``HOLDOFF`` core cycles
(``HOLDOFF`` ns) when the lanes leave no bubble, and one cycle more for each
bubble, up to 65,535 words (262,140 samples). ``HOLDOFF`` should cover the
time that the acquisition controller needs between two segments. At 0 or 1
a stream that keeps failing triggers every other core cycle, and the
controller must then take a ``trig_pulse`` in every other cycle. Each
trigger reaches the controller whole on the trigger ports, and the registers
show only the last one.

A ``CTRL`` write of 1 stops the automatic re-arm and ends a holdoff without
re-arming, and ``COMMAND.rearm`` arms the unit at once as in release 1.0. A
read-modify-write of ``CTRL`` that keeps bit 1 leaves a holdoff running.

Software reads the trigger time as ``TRIG_TIME_LOW`` and then
``TRIG_TIME_HIGH``, and the pair then always belongs to one trigger. Code
written for release 1.0 that reads ``TRIG_TIME_HIGH`` alone or first gets
the bits latched by the last ``TRIG_TIME_LOW`` read instead, zero after a
core reset, and must change to that order. ``TRIG_POSITION`` is not latched
and can belong to a later trigger than the time pair.

With a small ``HOLDOFF`` and a stream that keeps failing, the log takes one
entry every other core cycle, so its 256 entries wrap in about 0.5 us.
``LOG_COUNT`` still counts every entry, so software sees how many it has
missed. A log read waits at most one core cycle for a log write.

A core reset clears ``CTRL.auto_rearm``, ``HOLDOFF`` and the timestamp
holding register. ``hresetn`` and the lane resets keep them. Apart from the
trigger time read order, software written for release 1.0 runs unchanged on
revision 1 while it leaves ``CTRL`` bit 1 at 0.

Power
=====

The block's supply pins are its M9 straps, 15 for each net. They are
vertical and 1.6 um wide at a pitch of 21.6 um for each net, with each VSS
strap 3.2 um west of a VDD strap. The top level connects its grid to them.
The table gives the strap centres and ends in r13's abstract.

.. list-table::
   :header-rows: 1

   * - net
     - full height, y = 0.531 to 178.749 um
     - over the arm, y = 0.531 to 90.26 um
     - beside the notch
   * - VDD
     - 7 straps, x = 7.74 to 137.34 um
     - 8 straps, x = 158.94 to 310.14 um
     -
   * - VSS
     - 7 straps, x = 4.54 to 134.14 um
     - 7 straps, x = 177.34 to 306.94 um
     - 1 strap, x = 155.74 um, y = 0.531 to 91.74 um

Sign-off's static IR drop check takes ideal supplies at these 15 pin shapes
of each net. Run r16 gave the figures below on r13's final database, with the
SRAM power that the Kerkrade-CMP specification (Routing and grid) gives.
They rest on that power and are estimates. Drops of the levels add, so the
top level's grid may drop only what the block leaves of the 3% per rail, up
to these pins.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop (estimate)
     - share of the 3% budget
     - left to the top level
     - worst at
   * - VSS
     - 1.23%, 8.6 mV
     - 41%
     - 1.77%, 12.4 mV
     - ``sram_clock_pair0``, (176.796, 88.02) um
   * - VDD
     - 1.16%, 8.15 mV
     - 39%
     - 1.84%, 12.9 mV
     - ``sram_clock_pair0``, (176.796, 87.75) um

The worst point is the first pair buffer of the SRAM clock branch, in the
row strip between the reference banks and the notch edge, where the banks'
supply current gathers below the notch and its few straps.

The block draws 70.1 mW on the testbench's workload at TT (r16 ``signoff
run`` power, an estimate). The macros take 45.0 mW of it: 4.5 mW for each
256x128 macro and 3 mW for each 256x64 macro, as the specification gives.
Sign-off charges each macro what its Liberty view gives (2.82 mW at 1 GHz,
nearly all of it internal power on the clock pin) plus the per-macro power
of the locked limits (1.68 mW for a 256x128 macro, 0.18 mW for a 256x64
one), which sum to those figures. The logic draws the other 25.0 mW: 9.5 mW
in the clock trees, 9.6 mW in the registers, 6.0 mW in combinational cells,
and 1.7 mW of leakage within those.

Scan
====

The block is full scan with ten chains, none crossing a clock domain.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths
and polarities are those of ``scan_chains.txt``, which the scan stitching
writes in r13's flow. In an inverting chain ``scan_out`` gives the complement
of each bit shifted in. r13's scan shift simulation shifts all ten chains
on the netlist of the final database with the expected length and polarity.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - polarity
   * - 0, 1, 3, 4
     - ``core_clk``
     - 1,611 each
     - inverting
   * - 2
     - ``core_clk``
     - 1,612
     - true
   * - 5 to 8
     - ``rx_clk0`` to ``rx_clk3``
     - 1,128 each
     - true
   * - 9
     - ``hclk``
     - 94
     - true

``test_mode`` is 0 in the functional mode and 1 in shift mode. It bypasses
every reset synchronizer, whose two flops stay off the chains, and enables
the test pin of every clock gate. ``scan_en`` is 0 in the functional mode
and selects shift. In shift mode every clock port runs at 100 MHz from the
tester. Every input and output then has a 4 ns budget against its chain's
clock (``scan_en`` against every clock), counted from the balance point of
the shift-mode hand-off SDC.

Gray pointer buses
==================

Each lane has two Gray pointer buses of five bits. The write pointer
(``write_gray_q``) crosses from ``rx_clkN`` into ``u_write_gray_sync`` in
``core_clk``, and the read pointer (``read_gray_q``) from ``core_clk`` into
``u_read_gray_sync`` in ``rx_clkN``. The delay is the longest data path of a
bus from its source register's clock pin to the first synchronizer stage,
which is what the SDC's ``set_max_delay -ignore_clock_latency`` bounds. The
spread is the difference between the bits' arrivals at the first stage, each
counted from its launch clock edge to its capture flop's clock edge, as the
synchronizer sees them. The figures are r13's Gray pointer report
(``scripts/run_check gray_report`` with sign-off's SPEF,
``runs/reports/r13_gray_report.txt``), against the specification's limits
of 800 ps delay and 200 ps spread. Every bus passes at both corners.

.. list-table::
   :header-rows: 1

   * - bus
     - delay, SS
     - spread, SS
     - delay, FF
     - spread, FF
   * - lane 0 write
     - 134.1 ps
     - 21.3 ps
     - 71.0 ps
     - 13.3 ps
   * - lane 0 read
     - 131.3 ps
     - 16.8 ps
     - 69.4 ps
     - 10.5 ps
   * - lane 1 write
     - 129.1 ps
     - 21.3 ps
     - 68.5 ps
     - 14.1 ps
   * - lane 1 read
     - 125.1 ps
     - 11.9 ps
     - 66.5 ps
     - 8.4 ps
   * - lane 2 write
     - 132.7 ps
     - 11.2 ps
     - 70.2 ps
     - 8.0 ps
   * - lane 2 read
     - 125.8 ps
     - 27.1 ps
     - 66.9 ps
     - 19.7 ps
   * - lane 3 write
     - 137.7 ps
     - 18.5 ps
     - 72.9 ps
     - 9.4 ps
   * - lane 3 read
     - 125.8 ps
     - 13.6 ps
     - 66.9 ps
     - 7.5 ps

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final
database and the parasitics that sign-off extracts from it, which ``make
signoff`` does first. It runs no flow stage again, and it stops with a
message if the database or the parasitics are missing. The abstract and the
two timing models are also kept in ``handoff/``, where sign-off's rebuilt
check holds them to the ones just built. The views in ``handoff/`` are those
of r13.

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
   * - timing models, late
     - ``kerkrade_cmp_SS.lib``, ``kerkrade_cmp_FF.lib``
     - ``write_timing_model`` in the functional mode, one corner per session,
       with sign-off's parasitics and the hand-off SDC less its driving cell;
       the supply ports become ``pg_pin`` groups
   * - timing models, early
     - ``kerkrade_cmp_SS_early.lib``, ``kerkrade_cmp_FF_early.lib``
     - the late model with its output arcs lowered to the full timer's early
       arrival, in the same session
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

``write_timing_model`` keeps one clock-to-output figure for each output, the
late one, so a top level that read the block's output hold from that model
alone would see it up to 19.5 ps better than the layout gives it (r13, SS,
``trig_timestamp[25]``). Each corner therefore has a second, early model. It is
the late model with every output table lowered, for the rising and the
falling edge apart, by a constant chosen so that at the hand-off SDC's load
(10 fF) the arc gives the full timer's early arrival at that port. Input
constraints and the clock insertion arcs are the same in both. A top level
reads the late model for setup and the early one for hold, in OpenSTA or
OpenROAD as::

    read_liberty -corner ss -max kerkrade_cmp_SS.lib
    read_liberty -corner ss -min kerkrade_cmp_SS_early.lib

The combinational arc from ``hresetn`` to ``ahb_hreadyout`` keeps its late
value in the early model, since the SDC cuts that path in both checks.

The ASAP7 technology LEF has its OVERLAP layer commented out. A top level
that reads the abstract needs that layer enabled, as the read-back below
does in a copy.

Checks
------

``make handoff`` checks what it writes, and fails if any check fails:

* Each hand-off SDC gives every port path the slack that the source SDC
  gives it, once the move from the register nearest the mean to the mean
  is allowed for, within 1 ps (``sdc_check.txt``).
* Each corner's pair of models, instantiated alone in a top level in OpenSTA
  with the hand-off SDC's clocks and port constraints, the late model read
  with ``-max`` and the early one with ``-min``, gives the worst setup and hold slack of
  each lane, the trigger outputs and the AHB-Lite inputs and outputs within
  2 ps of the full timer on the layout, both without derates
  (``model_check.txt``).
* The abstract and all four models are read into OpenROAD, where a warning on
  reading fails the step. The abstract must have the outline's size, its
  supply pins on M9 alone, nothing over the notch and the L covered on M1 to
  M7, and each model the abstract's signal pins.
* The netlist is linked against the kit's cells and the SRAM macros, and
  both SPEF files are read onto it. Every instance must have a timing view,
  and every net with a load must have parasitics.

``tests/handoff_tests.sh`` shows each of these checks failing on a bad input.
On r13's layout all 16 steps pass (``runs/reports/r13_signoff.txt``), and each
hold row of the model check is within 0.1 ps of the full timer at both
corners (``runs/reports/r13_handoff_model_check.txt``).
