====================================
Kerkrade-CMP interface specification
====================================

This document gives what is seen at the ports of ``kerkrade_cmp``: the ports
and their timing, the AHB-Lite address map and registers, the memory windows,
the outcome wherever two requests meet on one address or resource, and the
resets. The compare, search and alignment rules behind the registers are in
the Kerkrade-CMP specification.

It covers release 1.0 and revision 1 (segmented acquisition), whose ports and
timing are the same. Release 1.0 has no ``CTRL.auto_rearm``,
``STATUS.holdoff`` or ``HOLDOFF`` register (0x0030 answers ERROR), reads
``PARAMETERS[15:8]`` as 0, and returns ``trig_timestamp[47:32]`` as it stands
from ``TRIG_TIME_HIGH``, without the holding register.

Ports
=====

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in the
timing checks. Budgets are given for the functional mode. In shift mode every
clock runs at 10 ns and every input and output has a 4 ns budget against its
chain's clock.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - port
     - width
     - dir
     - clock
     - timing budget
   * - ``core_clk``
     - 1
     - in
     -
     - 1.0 ns period, from the chip PLL
   * - ``core_rst_n``
     - 1
     - in
     - async
     - asynchronous, see Resets
   * - ``rx_clk0`` .. ``rx_clk3``
     - 1
     - in
     -
     - 2.0 ns period each, from the PHY, asynchronous to all other clocks
   * - ``rx_rst0_n`` .. ``rx_rst3_n``
     - 1
     - in
     - async
     - asynchronous, see Resets
   * - ``lane0_data`` .. ``lane3_data``
     - 64
     - in
     - rx_clkN
     - input delay 0.1 ns min, 0.8 ns max, against the ``rx_clkN`` pin
   * - ``lane0_marker`` .. ``lane3_marker``
     - 1
     - in
     - rx_clkN
     - the same
   * - ``trig_pulse``
     - 1
     - out
     - core_clk
     - output delay 0.5 ns
   * - ``trig_position``
     - 13
     - out
     - core_clk
     - output delay 0.5 ns
   * - ``trig_timestamp``
     - 48
     - out
     - core_clk
     - output delay 0.5 ns
   * - ``hclk``
     - 1
     - in
     -
     - 4.0 ns period, from the fabric, asynchronous
   * - ``hresetn``
     - 1
     - in
     - async
     - asynchronous, see Resets
   * - ``ahb_hsel``
     - 1
     - in
     - hclk
     - input delay 1.8 ns max, 0 min
   * - ``ahb_haddr``
     - 16
     - in
     - hclk
     - the same
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - the same
   * - ``ahb_hwrite``
     - 1
     - in
     - hclk
     - the same
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - the same
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - the same
   * - ``ahb_hready``
     - 1
     - in
     - hclk
     - the same
   * - ``ahb_hreadyout``
     - 1
     - out
     - hclk
     - output delay 1.8 ns, and high while ``hresetn`` is low, see Resets
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - output delay 1.8 ns
   * - ``ahb_hresp``
     - 1
     - out
     - hclk
     - output delay 1.8 ns
   * - ``test_mode``
     - 1
     - in
     - static
     - 0 in the functional mode, 1 in shift mode
   * - ``scan_en``
     - 1
     - in
     - all
     - 0 in the functional mode, 4 ns in shift mode
   * - ``scan_in``
     - 10
     - in
     - per chain
     - 4 ns in shift mode. Bits 0 to 4 on core_clk, bit ``5+N`` on
       ``rx_clkN``, bit 9 on hclk
   * - ``scan_out``
     - 10
     - out
     - per chain
     - 4 ns in shift mode, same chain clocks

Lane interface
==============

Each lane delivers one 65-bit word on every rising edge of its ``rx_clkN``.
There is no valid signal and no back-pressure. Bits [31:0] and [63:32] of a
word carry two samples four apart, as given in the Kerkrade-CMP
specification, Sample order. The PHY sets ``laneN_marker`` on the word that
carries the same samples in all four lanes, and the deskew stage lines the
lanes up on it.

A word is written into the lane's elastic buffer unless the write side is in
reset (the lane's own reset, or the core reset seen in that lane) or sees
the buffer full. A word that is not written is dropped, and only a full
buffer counts as an overflow. Lane words are therefore never accepted by a
write side that is still in reset, and after any reset the lanes realign on
the next markers.

Lane pin order
--------------

The lane pins sit on the two inner edges of the notch, close to its inner
corner: lanes 0 and 1 on the notch's west edge and lanes 2 and 3 on its south
edge. Each lane's pins form one group with the lane's ``rx_clkN`` in the
middle of the group. The exact order is produced by the pin placement script
in ``flow/`` and listed in the integration notes, which are the hand-off to
the PHY owner.

Trigger interface
=================

``trig_pulse`` is high for exactly one core_clk cycle per trigger, and two
pulses are at least two cycles apart, so it is low for at least one cycle
between two triggers. With ``CTRL.auto_rearm`` set and ``HOLDOFF`` at 0 or 1
they can come that close. ``trig_position`` and ``trig_timestamp`` change in
the cycle in which ``trig_pulse`` rises and hold until the next trigger. All
three are zero from the first core_clk edge after ``core_rst_n`` falls until
the first trigger after the reset.
The trigger latency is given in the Kerkrade-CMP specification, Pipeline and
latency.

AHB-Lite
========

The slave supports 32-bit (``ahb_hsize`` = 2), word-aligned NONSEQ and SEQ
transfers. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and a NONSEQ
or SEQ ``ahb_htrans`` are sampled together. IDLE and BUSY get a zero-wait
OKAY.

Each transfer crosses into core_clk through a toggle handshake, one transfer
at a time, so ``ahb_hreadyout`` is low for several hclk cycles. The number of
wait states is not fixed, and the testbench must not rely on it.
``ahb_hrdata`` is valid in the last cycle of an OKAY read.

An ERROR response takes two cycles: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. A transfer that gets ERROR changes
nothing: no register, memory or staging word. An ERROR that the hclk side can
decide alone (size, alignment, address, read-only target, core reset) may be
answered without crossing into core_clk.

A transfer gets ERROR when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* the address is not in the map below,
* it writes a read-only register or the log,
* it reads or writes the reference or mask window while ``CTRL.enable`` is 1,
* it writes ``START`` or ``LENGTH`` while ``CTRL.enable`` is 1,
* it writes ``LENGTH`` with a value that is not a multiple of 32 or lies
  outside 64 to 8192,
* the core reset is seen in hclk (see Resets).

Address map
===========

Byte addresses on ``ahb_haddr[15:0]``:

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``CTRL``
     - rw
     - control
   * - 0x0004
     - ``COMMAND``
     - wo, reads 0
     - one-shot commands
   * - 0x0008
     - ``STATUS``
     - ro
     - state and sticky events
   * - 0x000C
     - ``START``
     - rw
     - start position
   * - 0x0010
     - ``LENGTH``
     - rw
     - reference length
   * - 0x0014
     - ``LOG_COUNT``
     - ro
     - log entries written
   * - 0x0018
     - ``RESYNC_COUNT``
     - ro
     - resyncs
   * - 0x001C
     - ``TRIG_POSITION``
     - ro
     - last trigger position
   * - 0x0020
     - ``TRIG_TIME_LOW``
     - ro
     - last trigger timestamp, low word
   * - 0x0024
     - ``TRIG_TIME_HIGH``
     - ro
     - last trigger timestamp, high bits
   * - 0x0028
     - ``BASE``
     - ro
     - current base
   * - 0x002C
     - ``PARAMETERS``
     - ro
     - build parameters and revision
   * - 0x0030
     - ``HOLDOFF``
     - rw
     - holdoff length
   * - 0x2000 - 0x27FF
     - ``LOG``
     - ro
     - 256 log entries of 8 bytes
   * - 0x3000 - 0x3FFF
     - ``MASK``
     - rw while disabled
     - 256 mask and tolerance groups of 16 bytes
   * - 0x8000 - 0xFFFF
     - ``REFERENCE``
     - rw while disabled
     - 2048 reference words of 16 bytes

Every other address gets ERROR.

Registers
---------

Bits that are not listed read as 0 and are ignored on write, except in
``LENGTH``, whose whole 32-bit write value is checked.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 12 44

   * - register
     - bits
     - field
     - reset
     - description
   * - ``CTRL``
     - [0]
     - enable
     - 0
     - 1 lets the compare start at the next marker word. 0 stops it at once
       and abandons any search without a log entry.
   * -
     - [1]
     - auto_rearm
     - 0
     - 1: a trigger starts a holdoff, at whose end the unit re-arms itself.
       0 ends a holdoff that runs, without re-arming.
   * - ``COMMAND``
     - [0]
     - rearm
     - 
     - 1 arms the unit again after a trigger. No effect while armed or while
       the compare waits. During a holdoff it arms the unit at once and ends
       the holdoff.
   * -
     - [1]
     - clear
     -
     - 1 clears the sticky bits of ``STATUS`` ([4], [5], [6], [11:8]).
   * - ``STATUS``
     - [0]
     - aligned
     - 0
     - the deskew stage is aligned
   * -
     - [1]
     - running
     - 0
     - the compare has started and not returned to waiting
   * -
     - [2]
     - armed
     - 0
     - the unit is armed. Reads 0 while the compare waits.
   * -
     - [3]
     - searching
     - 0
     - a search window is open (from ``t0`` to its decision)
   * -
     - [4]
     - triggered
     - 0
     - sticky, set by every trigger
   * -
     - [5]
     - alignment error
     - 0
     - sticky, set by every alignment error event
   * -
     - [6]
     - marker error
     - 0
     - sticky, set by every marker error event
   * -
     - [7]
     - holdoff
     - 0
     - a holdoff runs and the unit is not armed yet. Never 1 together with
       ``STATUS.armed``.
   * -
     - [11:8]
     - lane overflow
     - 0
     - sticky, bit ``8+N`` set by an overflow event of lane N
   * - ``START``
     - [12:0]
     - start
     - 0
     - reference position of sample 0 at compare start, which must be less
       than ``LENGTH``
   * - ``LENGTH``
     - [13:0]
     - length
     - 8192
     - reference length in samples, a multiple of 32 from 64 to 8192. Any
       other value is refused with ERROR and the old value is kept.
   * - ``LOG_COUNT``
     - [31:0]
     - count
     - 0
     - entries written since core reset, wraps at 2^32. The next entry goes
       to index ``LOG_COUNT mod 256``.
   * - ``RESYNC_COUNT``
     - [31:0]
     - count
     - 0
     - resyncs since core reset, wraps at 2^32
   * - ``TRIG_POSITION``
     - [12:0]
     - position
     - 0
     - equals ``trig_position``
   * - ``TRIG_TIME_LOW``
     - [31:0]
     - timestamp low
     - 0
     - ``trig_timestamp[31:0]``
   * - ``TRIG_TIME_HIGH``
     - [15:0]
     - timestamp high
     - 0
     - ``trig_timestamp[47:32]`` as latched by the last read of
       ``TRIG_TIME_LOW``
   * - ``BASE``
     - [12:0]
     - base
     - 0
     - the base register, set at compare start and moved by each resync
   * - ``PARAMETERS``
     - [7:0]
     - slip
     - ``SLIP``
     - the build's ``SLIP``, 4 in this build
   * -
     - [15:8]
     - revision
     - 1
     - 1 in revision 1, 0 in release 1.0
   * - ``HOLDOFF``
     - [15:0]
     - words
     - 0
     - holdoff length in valid words, 0 acting as 1. It may be written at any
       time, also while ``CTRL.enable`` is 1, and is taken at each trigger.

Only the core reset resets these registers and both holding registers.
``hresetn`` and the lane resets leave them as they are.

How the holdoff counts, and which sample can start the first search after
it, is given in the Kerkrade-CMP specification, Automatic re-arm.

Trigger registers
-----------------

A read of ``TRIG_TIME_LOW`` returns ``trig_timestamp[31:0]`` and latches
``trig_timestamp[47:32]`` of the same timestamp into a holding register. A
read of ``TRIG_TIME_HIGH`` returns the holding register, which a trigger does
not change. Software reads the time as ``TRIG_TIME_LOW`` then
``TRIG_TIME_HIGH``, and the two words then always belong to one trigger,
even if another trigger comes between the reads. A read of
``TRIG_TIME_HIGH`` without a preceding ``TRIG_TIME_LOW`` returns what the
holding register holds, which is zero after a core reset.

``TRIG_POSITION`` is not latched. It always reads the last trigger's
position, which may belong to a later trigger than a time pair read before
it. The trigger ports carry each trigger whole, and the registers give
software its view of the last one.

Memory windows
==============

None of the three memories is cleared by a reset. Their contents after power
up are unknown.

Log
---

Entry ``i`` (0 to 255) is at ``0x2000 + 8i``, bits [31:0] at offset +0 and
bits [63:32] at offset +4. The entry format is given in the Kerkrade-CMP
specification, Log entry. An entry is valid when ``i < LOG_COUNT`` or when
``LOG_COUNT`` has reached 256. The newest entry is at
``(LOG_COUNT - 1) mod 256``.

A read of +0 reads the log RAM, returns bits [31:0], and latches the whole
64-bit entry into a holding register. A read of +4, at any entry, returns the
holding register's bits [63:32] without reading the RAM. Software reads an
entry as +0 then +4, and the two words then always belong to one entry, even
if the entry is overwritten between the reads. A read of +4 without a
preceding +0 returns what the holding register holds, which is zero after a
core reset.

Mask and tolerance
------------------

Group ``g`` (0 to 255, positions ``32g`` to ``32g + 31``) is at
``0x3000 + 16g``.

.. list-table::
   :header-rows: 1

   * - offset
     - contents
   * - +0
     - mask, bit ``c`` for channel ``c``, 1 = channel ignored
   * - +4
     - tolerance of channels 0 to 15, channel ``c`` in bits [2c+1:2c]
   * - +8
     - tolerance of channels 16 to 31, channel ``c`` in bits
       [2(c-16)+1:2(c-16)]
   * - +C
     - reserved, reads 0. A write commits the group.

How mask and tolerance are applied is given in the Kerkrade-CMP
specification, Match definition.

Reference
---------

Word ``a`` (0 to 2047, samples ``4a`` to ``4a + 3``) is at ``0x8000 + 16a``,
with sample ``4a + j`` at offset ``+4j``. A write to +C commits the word.

Staging and commit
------------------

The SRAMs have no write mask, so a memory entry is written whole. One 96-bit
staging register serves both windows. A write to +0, +4 or +8 of any mask
group or reference word stores its data in staging word 0, 1 or 2. A write to
+C writes ``{that data, staging[2], staging[1], staging[0]}`` to the entry
that the +C write addresses. For a mask group the +C data is dropped and the
unused RAM bits are written as zero. A commit does not clear the staging
register, and only the core reset does (to zero).

Software writes an entry's four words in the order +0, +4, +8, +C. Any other
order is legal and commits whatever the staging register holds at the +C
write, including words left from another entry or the other window. A read
of either window returns the addressed word from the RAM and does not touch
the staging register.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - place
     - requests
     - outcome
   * - log RAM
     - a log write and an AHB read of +0 in the same core cycle
     - The log write goes first and the read waits one core cycle. A read of
       the entry being written returns the new entry. Log writes are at least
       two core cycles apart, so a read waits at most once.
   * - log holding register
     - a log write to an entry between the software reads of its +0 and +4
     - The +4 read returns the high word latched by the +0 read, so both
       words come from the older entry. The next +0 read returns the new
       entry.
   * - reference and mask RAMs
     - AHB reads or writes while ``CTRL.enable`` = 1
     - ERROR, nothing changes. While ``CTRL.enable`` = 0 the compare does not
       use these RAMs, so AHB accesses never meet a compare read.
   * - staging register
     - writes to +0, +4, +8 of different entries or windows before a +C
     - The last write to each staging word wins, and the +C commit writes
       them to the entry of the +C address.
   * - ``START``, ``LENGTH``
     - a write while ``CTRL.enable`` = 1
     - ERROR, the old value is kept. The compare uses the values held at its
       start.
   * - ``CTRL.enable``
     - a write of 0 during a search or a settling interval
     - The compare stops at once and writes no log entry. A base move that
       was already decided is dropped with the rest of the compare state,
       because the next start sets the base to ``START``. ``BASE`` keeps the
       value it holds at the stop until the next start, so it shows a decided
       move only if the base register had loaded it before the stop.
   * - ``COMMAND.rearm``
     - a rearm in the core cycle of a trigger, which is the cycle in which
       the compare decides the trigger and disarms
     - The rearm takes effect after the trigger, so the unit is armed, but
       the word after the trigger word opens no search (in release 1.0 it
       can after a trigger in a search). ``STATUS.triggered`` sets with
       ``trig_pulse``, a few core cycles after the decision, so a rearm that
       lands between the two leaves ``STATUS`` showing triggered and armed
       together. With ``CTRL.auto_rearm`` set the trigger starts no holdoff.
   * - ``COMMAND.rearm``
     - a rearm during a holdoff
     - The unit is armed at once and the holdoff ends. A rearm in the core
       cycle of a re-arm, in which the resync unit takes the holdoff's last
       word, has the same outcome as the holdoff alone.
   * - ``CTRL.auto_rearm``, ``HOLDOFF``
     - a write that takes effect in the core cycle of a trigger or of a
       re-arm
     - The write takes effect after both, which see the values from before
       it. A write that sets ``auto_rearm`` in the cycle of a trigger starts
       no holdoff, and the unit stays disarmed until ``COMMAND.rearm``. A
       write that clears it there leaves the unit disarmed with no holdoff. A
       write that clears it in the cycle of a re-arm wins, so the holdoff
       ends without re-arming. A new ``HOLDOFF`` written in the cycle of a
       trigger applies from the next trigger.
   * - ``CTRL.auto_rearm``
     - a write during a holdoff
     - A write of 0 ends the holdoff without re-arming, and the unit stays
       disarmed until ``COMMAND.rearm``. A ``CTRL`` write that leaves the bit
       at 1 does not touch the holdoff.
   * - ``CTRL.auto_rearm``
     - a write of 1 after a trigger taken with the bit at 0
     - No holdoff starts, and the unit stays disarmed until
       ``COMMAND.rearm``.
   * - ``HOLDOFF``
     - a write during a holdoff
     - The holdoff keeps the length taken at its trigger, and the new value
       applies from the next trigger. The write is never refused.
   * - ``CTRL.enable``, alignment
     - a write of 0, or a loss of alignment (a lane reset or an overflow),
       during a holdoff or in the core cycle of the trigger that starts one
     - The compare returns to waiting and no holdoff remains, so nothing
       re-arms. The next compare start arms the unit, as every start does.
   * - holdoff and resets
     - ``core_rst_n`` or ``hresetn`` during a holdoff
     - ``core_rst_n`` ends the holdoff and clears ``CTRL.auto_rearm``,
       ``HOLDOFF`` and the timestamp holding register. ``hresetn`` leaves the
       holdoff running, and the unit re-arms on schedule.
   * - ``COMMAND.clear``
     - a clear in the core cycle of a new sticky event
     - The event wins and its bit stays set.
   * - ``TRIG_*`` registers
     - a trigger between the reads of ``TRIG_TIME_LOW`` and
       ``TRIG_TIME_HIGH``
     - The ``TRIG_TIME_HIGH`` read returns the bits latched by the
       ``TRIG_TIME_LOW`` read, as the log's holding register does, so both
       words come from the earlier trigger. ``TRIG_POSITION`` is not latched
       and reads the later trigger's position. With ``CTRL.auto_rearm`` at 0
       such a trigger needs a ``COMMAND.rearm`` first.
   * - ``TRIG_TIME_LOW``
     - a read in the core cycle in which a trigger changes the ``TRIG_*``
       registers
     - The order is free: the read returns the low word from before or after
       the trigger. The holding register takes the high bits of the same
       timestamp, so the pair always belongs to one trigger.
   * - ``STATUS.holdoff``, ``STATUS.armed``
     - a read in the cycle in which a holdoff ends
     - The order is free. When the holdoff re-arms the unit,
       ``STATUS.holdoff`` falls in the cycle in which ``STATUS.armed`` rises,
       so the two are never 1 together. A holdoff of one word can end before
       a read sees it.
   * - counters, ``BASE``, ``STATUS``
     - a read in a cycle in which the value changes
     - The order is free: the read returns the value before or after the
       change.
   * - bridge
     - a new transfer while one is in flight
     - Not possible. The slave holds ``ahb_hreadyout`` low until the
       transfer in flight ends, so the next address phase waits.
   * - bridge and core reset
     - a transfer in flight when ``core_rst_n`` asserts
     - It ends with OKAY, with its read data, if the registers answered it
       before the reset and the slave saw that acknowledge at an hclk edge
       before the one at which it first saw the core reset. Otherwise it
       ends with ERROR. The held core answers every transfer it owes with
       ERROR, so that answer can reach the slave before the slave sees the
       reset. A write that ends with ERROR may or may not have been
       committed, and a register it wrote is reset anyway. No transfer is
       ever repeated after the reset.
   * - bridge and ``hresetn``
     - a transfer in flight when ``hresetn`` asserts
     - It is abandoned with the bus, and ``ahb_hreadyout`` goes high as
       ``hresetn`` falls. A register or memory write it carried may or may
       not take effect: the word then holds its old value or the written
       one, never a third. No transfer is repeated.

Resets
======

Every reset input is asynchronous and active low. Each must stay low for at
least its minimum length, and may stay low longer. The lengths are derived in
the Kerkrade-CMP specification, Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - reset
     - minimum
     - resets on its own
     - keeps
   * - ``core_rst_n``
     - 16 ns
     - All core logic: registers to their reset values, staging and log
       holding registers to zero, counters, deskew, compare, trigger outputs
       to zero. Through synchronizers, every lane's write side. The slave
       answers ERROR while the core reset is seen in hclk, and the bridge
       answers ERROR to every transfer that reaches the core while it is
       held.
     - reference, mask and log RAM contents
   * - ``rx_rstN_n``
     - 8 ns
     - Lane N's write side, and through a synchronizer its read side.
       Lockstep and alignment end for all lanes, ``STATUS.aligned`` clears,
       and a running compare returns to waiting.
     - registers, sticky bits, counters, log, the other lanes' write sides
   * - ``hresetn``
     - 16 ns
     - The AHB slave and the hclk half of the bridge, and through a
       synchronizer the core half of the bridge.
     - registers, both holding registers, staging, memories, compare and
       lanes

Resets together
---------------

Resets that overlap have the union of their effects. Each domain leaves reset
on its own schedule after the last reset that holds it ends, and the order in
which the domains leave is free. Every synchronizer restarts from the reset
value of the pointer or toggle it carries, and the sending side was cleared
while the receiving side was held, so no side ever sees a request or pointer
left from before the reset. The bridge differs: only ``hresetn`` clears its
handshake, and its core half acts on the request toggle only once its own
view of ``hresetn`` holds it. The core reset leaves the handshake running.

After a reset
-------------

A transfer may start at the first edge of its clock after a reset ends. No
port accepts a transfer while the logic behind it is still held:

* ``ahb_*``: ``ahb_hreadyout`` is high while ``hresetn`` is low, from the
  moment it falls and without waiting for an hclk edge. ``ahb_hresp`` and
  ``ahb_hrdata`` keep their values up to the first hclk edge of the reset
  and are zero from then on. After the release the slave starts no transfer
  before the fifth rising hclk edge, counting the first edge after
  ``hresetn`` rises as edge 1 (two edges in the slave's reset synchronizer,
  two more while the core reset view settles). It answers the bus all the
  same: IDLE, BUSY and cycles in which it is not selected get a zero-wait
  OKAY, and an address phase sampled at edges 1 to 4 is taken and held. Its
  data phase gets wait states, and at edge 5 the slave starts it as if its
  address phase had been sampled there, so it ends at the same edge and
  with the same outcome as a transfer sampled at edge 5. The synchronizer
  may take the release one edge later in silicon, never in simulation.
  While the core reset is seen in hclk (up to three hclk edges after
  ``core_rst_n`` rises) every transfer gets ERROR, a held one included.
* ``laneN_*``: words are dropped while the lane's write side is held, that is
  through the fourth ``rx_clkN`` edge after ``rx_rstN_n`` rises (two edges in
  the lane's reset synchronizer and two in the lane's own synchronizer of the
  core reset, which the write side waits for), or up to five after
  ``core_rst_n`` rises. A word counts at the edge at which the lane's input
  register samples it, so the word sampled at the fifth ``rx_clkN`` edge
  after ``rx_rstN_n`` rises is the first one written. The lanes then realign
  on the next markers.
* ``trig_*``: zero until the first trigger after the reset.

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed, and
each reset acts directly as a synchronous reset in its own domain. The AHB
slave then starts transfers from edge 3 after ``hresetn`` rises.
