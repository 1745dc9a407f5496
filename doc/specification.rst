==========================
Kerkrade-CMP specification
==========================

Overview
========

Kerkrade-CMP is the compare-to-reference trigger of a 32-channel, 4 GS/s
deep-memory logic analyzer. It takes the live sample stream from four sampler
lanes, compares every sample with a golden acquisition held on chip, follows
the stream through slips of up to ``SLIP`` samples, and raises a trigger when
the stream leaves the reference by more than its mask, edge tolerance and slip
window allow. Each search is logged with a 48-bit timestamp.

The block is one flat ASAP7 macro, ``kerkrade_cmp``, with eleven SRAM macros,
closed at a 1.0 GHz core clock. It compares four samples (one 128-bit word) in
every core cycle and never stalls. The parameter ``SLIP`` is the half width of
the slip window, legal from 4 to 12. It changes the compare array and the
buffers, never the throughput. The plan sized the block at ``SLIP`` = 8 and
estimated about 48,000 placed cells. The first synthesis gave 59,894 cells at
``SLIP`` = 4, 67,553 at 6 and 73,341 at 8 (ASAP7, mapped without ABC), so the
block is built with ``SLIP`` = 4, the legal minimum and the value nearest the
estimate. The planned size is corrected to the measured one at ``SLIP`` = 4,
57,514 placed standard cells and 6,642 tap cells (run r08). The cell limit of
96,000 that sign-off applies is a ceiling, set at twice the estimate because
synthesis settings alone move the count by half. Worked examples below use
``SLIP`` = 8 where the plan does; every rule is stated for any legal ``SLIP``.

Release 1.0 is the signed-off design. Revision 1 (segmented acquisition,
ECO 1) lets the block trigger once per memory segment of the acquisition
controller without software re-arming it in between. With ``CTRL.auto_rearm``
set, each trigger starts a holdoff of ``HOLDOFF`` valid words, at whose end
the unit re-arms itself. Revision 1 also latches the high bits of the trigger
timestamp when software reads the low word. It is a functional ECO on release
1.0's routed database and changes three units, ``cmp_ahb_slave``, ``cmp_regs``
and ``cmp_resync``, with no new port, clock, crossing or memory. This document
describes both. Release 1.0 has no ``CTRL.auto_rearm``, ``STATUS.holdoff`` or
``HOLDOFF`` register (0x0030 answers ERROR), reads ``PARAMETERS[15:8]`` as 0,
and returns ``trig_timestamp[47:32]`` as it stands from ``TRIG_TIME_HIGH``.
With ``CTRL.auto_rearm`` at 0, revision 1 behaves as release 1.0 apart from
those registers and from a rearm in the core cycle of a trigger, after which
the next word no longer opens a search (Automatic re-arm).

This document gives the design and every rule that the reference model and the
testbench follow. The ports, registers, address map and the outcome of
colliding requests are in the Kerkrade-CMP interface specification. The faults
found in the plan and their fixes are in the Kerkrade-CMP design review.

Data flow and units
===================

Samples arrive on four lanes at 500 MHz, each on its own recovered clock
(``rx_clk0`` to ``rx_clk3``). Each lane word carries 64 data bits and a marker
flag. A word enters its lane's elastic buffer, crosses into ``core_clk``, and
is read in lockstep with the other three lanes. The deskew stage delays each
lane so that the four marker words line up, and merges the lanes into one
128-bit word per core cycle. The word then travels west to the compare array,
where it meets a window of the reference read from the eight reference banks
in the east arm. The resync unit watches the match bits, runs the searches,
moves the reference pointer and fires the trigger.

Sample order
------------

The lanes are time interleaved. Counting lane words ``k`` from the marker word
(``k = 0``), lane ``l`` word ``k`` carries:

* bits [31:0]: sample ``8k + l``
* bits [63:32]: sample ``8k + 4 + l``

Bit ``c`` of a 32-bit sample is channel ``c``. Each read slot of the deskew
stage yields two merged words on consecutive cycles, first the low halves and
then the high halves::

   lo word = {l3[31:0],  l2[31:0],  l1[31:0],  l0[31:0]}
   hi word = {l3[63:32], l2[63:32], l1[63:32], l0[63:32]}

Merged word ``w`` therefore holds samples ``4w`` to ``4w + 3``, with sample
``4w + j`` in bits ``[32j+31:32j]``. For example, sample 1000 is lane 0,
word 125, bits [31:0], and it reaches the compare array in bits [31:0] of the
lo word of slot 125 (merged word 250).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit (instance)
     - clock
     - function
   * - ``cmp_lane_buffer`` (``u_lane_buffer0`` to ``3``)
     - rx_clkN, core_clk
     - Input register, 16-entry flop elastic buffer of 65-bit words
       ``{marker, data}``, 5-bit Gray write and read pointers, sticky overflow.
   * - ``cmp_deskew`` (``u_deskew``)
     - core_clk
     - Lockstep reads, 12-word skew store per lane, marker alignment, merge,
       deskew output register (``stream_valid``, ``stream_word``,
       ``stream_marker``).
   * - ``cmp_ref_stream`` (``u_ref_stream``)
     - core_clk
     - Eight reference banks, read multiplexer chain
       (``u_read_mux_stage0`` to ``3``), stream buffer of ``SLIP + 4`` words,
       base register, wrap at the reference length.
   * - ``cmp_window``
     - core_clk
     - Window select of ``2*SLIP + 8`` reference samples, fold of mask and
       tolerance into two bits per channel and position.
   * - ``cmp_mask_stream`` (``u_mask_stream``)
     - core_clk
     - Two 256x64 mask and tolerance RAMs, the three groups that the stream
       buffer can span.
   * - ``cmp_compare_array``
     - core_clk
     - 4 samples by ``2*SLIP + 1`` offsets by 32 channels, one registered
       match bit per sample and offset.
   * - ``cmp_resync``
     - core_clk
     - Compare start, armed state, search, survivors, decision, settling
       interval, base move, holdoff.
   * - ``cmp_trigger``
     - core_clk
     - ``trig_pulse``, ``trig_position`` and ``trig_timestamp`` registers at
       the west edge.
   * - ``cmp_event_log`` (``u_event_log``)
     - core_clk
     - One 64-bit entry per search in the 256x64 log RAM.
   * - ``cmp_ahb_slave``, ``cmp_ahb_bridge``, ``cmp_regs`` (``u_regs``)
     - hclk, core_clk
     - AHB-Lite slave, toggle handshake into core_clk, registers and memory
       windows.

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``cmp_sram_256x128``, ``cmp_sram_256x64``, ``cmp_clock_gate``, ``cmp_sync``,
``cmp_reset_sync``). The sizes that follow from ``SLIP``:

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - SLIP 4
     - SLIP 8
     - SLIP 12
   * - offsets
     - ``2*SLIP + 1``
     - 9
     - 17
     - 25
   * - window (samples)
     - ``2*SLIP + 8``
     - 16
     - 24
     - 32
   * - stream buffer (words)
     - ``SLIP + 4``
     - 8
     - 12
     - 16
   * - comparators per sample bit
     - ``2*SLIP + 1``
     - 9
     - 17
     - 25

Compare and search rules
========================

These rules define the reference model. The RTL matches it sample by sample.

Reference length and position
-----------------------------

``L`` is the programmed reference length in samples, a multiple of 32 from 64
to 8192. Because ``L`` is a multiple of 32, a mask group never splits at the
wrap, and because ``L/4`` is even, an aligned pair of reference words never
splits either. All reference positions are taken modulo ``L``.

Compare start
-------------

The compare waits until ``CTRL.enable`` is 1 and a valid merged word with
``stream_marker = 1`` leaves the deskew stage. That word's first sample is
``t = 0``, the base is set to ``START``, and the unit is armed. The reference
stream must first fill its buffer, so a marker word counts as a start only
when it leaves the deskew stage at least ``(SLIP+5)/2 + 5`` core cycles after
``CTRL.enable`` is set (11 cycles at ``SLIP`` = 8). An earlier marker word is
compared with nothing, and the compare starts at the next one. ``START`` must
be less than ``L``; the reference positions of a larger ``START`` are not
specified. From then on
``t`` counts the samples of valid words only, so bubbles do not advance it.
Sample ``t`` is compared with reference position::

   r = (t + base) mod L

Clearing ``CTRL.enable`` stops the compare at once. A search in progress is
abandoned without a log entry and the compare waits again. Losing alignment
in the deskew stage (after an overflow or a lane reset) also returns the
compare to waiting, and ``t`` and the base restart at the next compare start.

Match definition
----------------

At offset ``o`` (``-SLIP`` to ``+SLIP``) the reference position is
``p = (r + o) mod L``. Channel ``c`` of sample ``t`` matches at ``o`` when
either:

* the mask bit of channel ``c`` in the group of ``p`` is 1 (the channel is
  ignored), or
* some reference sample at positions ``p - k`` to ``p + k`` (mod ``L``) has the
  same value on channel ``c`` as the data, where ``k`` is the tolerance code of
  channel ``c`` in the group of ``p``. Code 3 acts as 2.

The group of ``p`` is ``p / 32``. Mask and tolerance belong to the golden
samples at ``p`` and do not move with the data. A sample matches at ``o`` when
all 32 channels match.

For example, let channel 5 have tolerance 1 and let the reference on that
channel rise between positions ``p`` and ``p + 1``. A data sample at ``p``
that already shows the new value 1 matches, because position ``p + 1`` lies in
``p - 1`` to ``p + 1``. With tolerance 0 it mismatches.

Search and survivors
--------------------

A search starts at sample ``t0`` when all of these hold:

* ``t0`` mismatches at offset 0,
* the unit is armed and no search runs,
* ``t0`` is not a settling sample (below).

The search window is samples ``t0`` to ``t0 + 31``. The survivors start as the
set of offsets at which ``t0`` matches (offset 0 is never among them), and an
offset leaves the set at each window sample where it mismatches. The search
ends in one of two ways.

Trigger in the search
   The set becomes empty at window sample ``t_f``. With no offset matching
   ``t0``, ``t_f = t0``. The trigger fires for ``t_f`` with position
   ``(t_f + base) mod L``, and one log entry records the trigger.

Resync
   Offsets survive ``t0 + 31``. The winner is the survivor of smallest
   magnitude, and the negative one of a tied pair. One log entry records the
   resync, and the base moves by the winner.

Settling interval
-----------------

Let word ``W`` be the word that holds ``t0 + 31``. The base moves, modulo
``L``, from the sixth valid word after ``W`` (word ``W+6``). The settling
samples are the samples after ``t0 + 31`` in ``W`` and all samples of the five
valid words ``W+1`` to ``W+5``. The interval is counted in valid words, so a
bubble does not shorten it. Settling samples are judged at the winner offset
against the old base. The first one that mismatches fires the trigger, with
position ``(t + base + winner) mod L``, and writes no log entry. No search
starts on a settling sample, because the design never starts a second search
on a half-moved window. The next search can start at the first mismatching
sample of word ``W+6`` or later.

The resync unit checks the first settling words against every survivor in
parallel, because their match bits arrive before the decision. The decision
then picks the winner's verdict without an extra cycle.

Armed state, trigger and rearm
------------------------------

The unit is armed at each compare start. A trigger disarms it, and no search
starts until ``COMMAND.rearm``, or until the end of the holdoff when
``CTRL.auto_rearm`` is set (Automatic re-arm, below). A rearm while armed or
while the compare waits has no effect. A base move that was already decided
still takes effect after a trigger. A rearm after a trigger in a settling
interval arms the unit, but the next search still starts no earlier than word
``W+6``, and a settling interval fires at most one trigger. A rearm in the
same core cycle as a trigger takes effect after it, so the unit is armed
again.

At a trigger, ``trig_pulse`` is high for exactly one core cycle.
``trig_position[12:0]`` and ``trig_timestamp[47:0]`` change with the pulse
and hold until the next trigger. The timestamp is the sample index ``t`` of
the trigger sample, counted from 0 at compare start. All three outputs are
zero after a core reset.

Log entry
---------

Each search writes one 64-bit entry at its decision, at index
``LOG_COUNT mod 256``, and ``LOG_COUNT`` then increments. A trigger in a
settling interval writes no entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:0]
     - ``t0``, the first sample of the search window
   * - [52:48]
     - winner offset, two's complement, 0 for a trigger
   * - [56]
     - outcome, 1 = trigger, 0 = resync
   * - others
     - 0

Example: a slip of +3
---------------------

Let ``L = 8192``, ``START = 100`` and ``SLIP = 8``. From sample 1000 on, the
data runs three samples ahead of the reference, so data sample ``t`` equals
reference position ``t + 103``. Offset 0 compares sample 1000 with position
1100, which differs, so the search starts at ``t0 = 1000`` (lane 0, word 125,
bits [31:0], merged word 250). Suppose sample 1000 matches at offsets +3
and -6. Offset -6 fails at sample 1001 and +3 survives the window, which ends
at sample 1031, the last sample of word ``W = 257``. The winner is +3.

Words 258 to 262 (samples 1032 to 1051) are settling words. They are
compared at +3 against base 100 and match. From word 263 (sample 1052) the
base is 103 and offset 0 matches again. ``RESYNC_COUNT`` increments, and with
``LOG_COUNT = 5`` the entry goes to index 5::

   entry 5    = 0x0003_0000_0000_03E8   (t0 = 1000, offset +3, resync)
   read 0x2028 -> 0x0000_03E8
   read 0x202C -> 0x0003_0000

With word 257 in the deskew output register in cycle ``n``, the decision
register is set in cycle ``n+5``, the base register in ``n+6``, and word 263,
in the deskew output register in cycle ``n+6``, is the first word selected
against base 103. Its match bits are registered in cycle ``n+9``. A skipped
slot anywhere in ``n+1`` to ``n+6`` moves word 263 and the base update one
cycle later.

Example: a tie and a trigger
----------------------------

Let channel 0 of the reference repeat ``0, 0, 1, 1`` and let every other
channel be masked. If the data slips by two samples at ``t0 = 2002``, offsets
-6, -2, +2 and +6 all match the whole window. The smallest magnitude is 2, the
tie goes to -2, and the entry is ``0x001E_0000_0000_07D2``.

Now let channel 7 have tolerance 0 and a reference that is 0 from ten
positions before to ten positions after ``r``, and let data sample
``t = 5000`` show a 1 on channel 7. No offset matches, so ``t_f = t0 = 5000``.
The trigger fires with ``trig_timestamp = 5000`` and
``trig_position = (5000 + base) mod L``, and the entry is
``0x0100_0000_0000_1388``. With word 1250 in the deskew output register in
cycle ``n``, ``trig_pulse`` is high in cycle ``n+6``.

Automatic re-arm
----------------

With ``CTRL.auto_rearm`` set, a trigger disarms the unit as above and starts
a holdoff. The holdoff counts the valid words that the resync unit takes, in
the same way as the settling interval, so a bubble is not counted. It starts
with the word after the word that holds the trigger sample. Let ``H`` be the
value of ``HOLDOFF`` taken at the trigger, or 1 when that value is 0. Once
the resync unit has taken ``H`` such words, the unit re-arms as a
``COMMAND.rearm`` would, and the holdoff ends.

Let the trigger sample ``t_trig`` lie in word ``X = t_trig / 4`` (integer
division, with words counted from the compare start as samples are). The
holdoff counts words ``X+1`` to ``X+H``, so the first word that can start a
search is ``X + HOLDOFF + 1``, or ``X + 2`` when ``HOLDOFF`` is 0. The
re-arm falls between two words, so every sample of that word can open a
search, and the first sample that can start one is::

   t_first = 4 * (t_trig / 4 + H + 1)

This is always the first sample of a word, ``4H + 4 - (t_trig mod 4)``
samples after the trigger sample. The samples that follow the trigger sample
in word ``X`` never open a search. From ``t_first`` on, the search starts at
the first sample that Search and survivors allows.

Every rule of the release 1.0 re-arm above still holds. No search starts on a
settling sample, so after a trigger in the settling interval of a window that
ended in word ``W`` the first word that can start a search is the later of
``X + H + 1`` and ``W + 6``, and ``t_first = 4 * max(X + H + 1, W + 6)``.
A settling interval fires at most one trigger, even when the unit re-arms
inside it. The rule is the same for a trigger in a search and for one in a
settling interval, although the compare decides the second one stage later.
Whatever re-arms the unit, a holdoff or a ``COMMAND.rearm`` in the core cycle
of the trigger, word ``X + 1`` opens no search. The next trigger sample
therefore lies in word ``X + 2`` or later, and two triggers are at least two
valid words, and so two core cycles, apart. In release 1.0 a rearm in the core
cycle of a trigger in a search lets word ``X + 1`` open a search, so two
triggers can come one word apart and ``trig_pulse`` is then high for two
cycles. Revision 1 mends this with one register in ``cmp_resync``.
``trig_pulse`` stays a one-cycle pulse with at least one low cycle between
two triggers, and the log, written once per search, is written at most every
other core cycle. At ``HOLDOFF`` 0 or 1 a stream that matches at no offset
triggers on the first sample of every other word, and the 256-entry log
ring wraps in about 0.5 us.

During a holdoff the compare runs on as after any trigger. A base move that
was already decided still takes effect, no search starts and nothing is
logged. ``STATUS.holdoff`` is 1 from the disarm to the re-arm, and
``STATUS.armed`` is 0 meanwhile. A holdoff of one word can end before
``STATUS`` shows it. Nothing stalls, so throughput stays four samples per
core cycle.

A holdoff also ends in these ways:

* Clearing ``CTRL.auto_rearm`` ends it without re-arming. The unit stays
  disarmed until ``COMMAND.rearm``.
* Clearing ``CTRL.enable``, or losing alignment, returns the compare to
  waiting and ends the holdoff without re-arming. The next compare start arms
  the unit, as every start does.
* A core reset ends it, and clears ``CTRL.auto_rearm`` and ``HOLDOFF``.
* ``COMMAND.rearm`` arms the unit at once and ends it.

A trigger taken while ``CTRL.auto_rearm`` is 0 starts no holdoff, and setting
the bit later does not re-arm the unit. ``HOLDOFF`` may be written at any
time. A write changes no holdoff that runs and is taken at the next trigger.
The outcome of such writes in the core cycle of a trigger or of a re-arm is
given in the Kerkrade-CMP interface specification, Where requests meet.

Example: holdoff after a trigger in a search
--------------------------------------------

Let ``HOLDOFF = 3`` with ``CTRL.auto_rearm`` set. A search opens at
``t0 = 6001``, and its last survivor fails at sample 6006, the third sample of
word 1501 (6006 = 4 x 1501 + 2). The trigger fires with
``trig_timestamp = 6006``, and the holdoff counts words 1502, 1503 and 1504.
The unit re-arms after word 1504, so the first sample that can start a search
is 6020, the first of word 1505, 14 samples after the trigger sample. Samples
6007 to 6019 open no search, even where they mismatch at offset 0. If sample
6020 matches at offset 0 and 6021 does not, the next search opens at
``t0 = 6021``.

With word 1501 in the deskew output register in cycle ``n`` and no bubble,
``trig_pulse`` is high in cycle ``n+6`` and word 1505 reaches the deskew
output register in cycle ``n+4``. Now let the first read attempt for words
1504 and 1505 find a lane empty, so that a bubble follows word 1503 in cycle
``n+3``.
The holdoff does not count the bubble. Word 1505 arrives in cycle ``n+5``,
one cycle later, and the first sample that can start a search is still 6020.
A holdoff counted in cycles would have let word 1504 start one (Kerkrade-CMP
design review, E2).

Example: holdoff after a trigger in a settling interval
-------------------------------------------------------

Take the slip of +3 above (``t0 = 1000``, ``W = 257``, settling words 258 to
262, base 103 from word 263) with ``CTRL.auto_rearm`` set, and let sample
1038, the third sample of word 259, mismatch at +3. The trigger fires with
``trig_timestamp = 1038`` and ``trig_position = (1038 + 100 + 3) mod 8192 =
1141``. The resync entry still goes to index 5, the base still moves at word
263, and the trigger writes no entry of its own.

With ``HOLDOFF = 1`` the holdoff counts word 260 and the unit re-arms after
it. Words 261 and 262 are still settling words, so they open no search and
fire no second trigger, and the first sample that can start a search is 1052,
the first of word 263 (``W + 6``). With ``HOLDOFF = 6`` the holdoff counts
words 260 to 265, and the first such sample is 1064, the first of word 266
(``X + H + 1``).

Pipeline and latency
====================

Nothing stalls. A valid bit travels with each word, and the reference stream,
the window and the resync counters advance only on valid words. The reference
side runs ahead of the data, so that the folded window for a word is in its
register when the word reaches the compare array. Edges are counted from the
core_clk edge that loads a word into the deskew output register.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - edge
     - register
     - planned
     - limit
   * - 0
     - deskew output register (``stream_word``)
     -
     -
   * - 1
     - transport stage, in step with window select
     -
     -
   * - 2
     - compare input register, in step with the hi/lo fold
     -
     -
   * - 3
     - match register
     -
     -
   * - 4
     - candidate update and mismatch detection
     -
     -
   * - 5
     - decision register
     -
     -
   * - 6
     - trigger output register (``trig_pulse``)
     -
     -
   * -
     - last mismatching word leaving deskew to ``trig_pulse``
     - 6
     - 7
   * -
     - decision register to base register, window select, hi/lo fold and
       match register
     - 4
     - 6

The two transport stages carry the 128-bit word from the deskew stage at the
notch corner to the compare array, and fall in step with the window select
and fold, so they cost no latency.

With no bubble, the five settling words are exactly the words in flight
between the decision and the first word selected against the moved base: the
decision for word ``W`` is made at edge 5, the base register loads at edge 6,
and word ``W+6`` enters the deskew output register at edge 6 and is selected
at edge 7. A bubble in the settling interval postpones the base update by one
cycle, because the interval is counted in valid words. The decision-to-compare
figure is counted without those postponing cycles, since they are not part of
the loop.

Both latencies are checked by RTL assertions in every run. The testbench
sees only the ports, so it bounds the trigger latency from the arrival of the
last mismatching word at the lane ports instead (runs ``trigger`` and
``settle``).

Elastic buffer and deskew
=========================

Lane buffer
-----------

Each lane's input register captures ``laneN_data`` and ``laneN_marker`` on
every ``rx_clkN`` edge. The write side writes the register into the next of
16 entries while it is out of reset and does not see the buffer full. It sees
full when the write pointer minus the synchronized read pointer equals 16.
The word is then dropped, the sticky overflow bit in rx_clk sets, and a toggle
carries the event into core_clk. Words that arrive while the write side is in
reset are dropped without an overflow.

The pointers are 5 bits, Gray coded, and each crosses through a two-flop
``cmp_sync``. The core side reads an entry into ``read_word_q``. An entry is
read no earlier than two core edges after the first synchronizer stage could
have seen its write, at least 2 ns after the rx edge that wrote it, so a
900 ps read path leaves about 1 ns for clock insertion and skew between the
two trees.

Lockstep start
--------------

After a core reset, a lane reset seen in core_clk, or an overflow event in any
lane, lockstep and alignment end and the start repeats for all four lanes.
Until lockstep begins, a lane that shows more than four words has its oldest
word read and dropped, one a cycle. Lockstep begins in the first cycle in which
every lane's read side is out of reset and every lane shows at least four
words. That start cycle still drops the oldest word of a lane that shows five,
so every lane enters lockstep with four visible words, and the first read slot
is attempted in the next cycle.

In lockstep a read slot pops one word from each lane. Slots are attempted every
other cycle. An attempt that finds any lane empty is skipped for all lanes and
retried in the next cycle, leaving a one-word bubble in the merged stream.
Lockstep never drops a sample.

Fill and margin
---------------

The lanes are recovered from the core's reference, so over time each lane
writes exactly one word per two core cycles and lockstep reads at the same
rate. The buffers absorb only phase wander (one lane word either way) and the
crossing.

* The core side sees a write 1.0 to 2.8 ns late (Gray bus up to 0.8 ns, then
  two core stages), so up to two written words are not yet visible.
* Lockstep starts with four visible words, or five in a lane whose drop falls
  due in the start cycle. The real fill at the start is therefore 4 to 7 words.
* Wander moves the fill by one word either way and the read phase within a
  slot by one more, so the real fill stays between 2 and 8 words.
* The write side sees the read pointer up to three words late (Gray bus plus
  two rx_clk stages and sampling), so it sees at most 11 of 16 entries.

That leaves five entries before a false full. The skew between lanes is not
held here.

Skew store and alignment
------------------------

Each lane's popped words enter a 12-word skew store in core_clk with exact
pointers. While not aligned, the deskew stage watches for markers. The first
slot with a marker in any lane opens a window of 12 slots. When every lane
has shown a marker inside the window (latest marker slot minus earliest at
most 11), lane ``l`` gets the delay::

   d(l) = latest marker slot - marker slot of lane l

From the latest marker's slot on, the merged output carries lane ``l``'s word
from ``d(l)`` slots earlier, so the four marker words merge into one slot.
``STATUS.aligned`` is then 1.

Alignment error
   If the window closes with a lane missing, an alignment error event sets
   ``STATUS`` bit 5, the window is dropped, and alignment restarts at the next
   marker seen in a slot after the window.

Marker error
   Once aligned, a slot in which some but not all of the four delayed words
   carry the marker raises a marker error event (``STATUS`` bit 6). The slot
   is otherwise forwarded normally and alignment is kept.

``stream_marker`` is 1 on the lo word of a slot in which all four delayed
words carry the marker.

Skew budget
-----------

A true skew of 8 lane words (16 ns between marker arrivals) appears as a larger
spread of marker read slots:

.. list-table::
   :header-rows: 1

   * - contribution
     - words
   * - true skew between the earliest and latest lane
     - 8
   * - wander, one word on each of those two lanes in opposite directions
     - 2
   * - synchronizer uncertainty at the lockstep start (each lane's visible
       count lags its writes by 1.0 to 2.8 ns, a spread below one word)
     - 1
   * - marker slot spread, latest minus earliest
     - 11

The skew store must hold the earliest lane's marker word and the 11 words
behind it, so it has 12 entries and the window is 12 slots (Kerkrade-CMP
architecture, Elastic buffer and skew budget, as revised in the design
review, S1). By this count a skew of 8 words with one word of wander per lane
aligns. Skews
of 9 to 13 words can align or fail depending on the phases. A skew of 14 words
or more on steady phases (no wander) always fails, because its spread is at
least 12 slots.

The one word of start uncertainty assumes that each lane enters lockstep with
four visible words. Without the drop in the start cycle, a lane that shows five
words there would begin one word earlier. A cycle model of the start rule
(random lane phases, Gray delays from 0 to 0.8 ns, a metastable first stage
near the edge) found a spread of 12 slots in about 1.5% of starts at 8 words of
skew with opposite wander when the start cycle did not drop, and none with the
drop. Run ``skew8`` exercises the start.

Overflow and lockstep restart
-----------------------------

An overflow means that a lane has lost a word, so its words no longer line up
with the other lanes. An overflow event therefore sets ``STATUS`` bit ``8+N``,
ends lockstep and alignment for all lanes and returns the compare to waiting,
and the lockstep start repeats. The merged stream resumes at the next complete
set of markers.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - memory
     - macro
     - count
     - organisation
   * - reference
     - fakeram_256x128
     - 8
     - Word address ``A[10:0]``: ``A[0]`` even or odd bank, ``A[10:9]`` pair,
       ``A[8:1]`` row. Bank ``b = 2*A[10:9] + A[0]``
       (``u_ref_stream/u_bank0`` to ``u_bank7``). Word ``a`` holds samples
       ``4a`` to ``4a+3``, sample ``4a+j`` in bits ``[32j+31:32j]``. One pair
       reads in a cycle.
   * - mask and tolerance
     - fakeram_256x64
     - 2
     - Address is the group. RAM 0 = ``{16'b0, tolerance ch 15..0,
       mask[15:0]}``, RAM 1 = ``{16'b0, tolerance ch 31..16, mask[31:16]}``.
   * - event log
     - fakeram_256x64
     - 1
     - Ring of 256 entries in the format of the log entry above.

The macros have no write mask, so software writes an entry through a staging
register and commits it on the entry's last word. Reference and mask memory
belong to the compare while ``CTRL.enable`` is 1 and to the AHB side while it
is 0. The log RAM is shared, with logging first. The software view is in the
Kerkrade-CMP interface specification, Memory windows.

Reference stream buffer
-----------------------

For the next word, whose first sample has reference position ``base``, the
window needs positions ``base - SLIP - 2`` to ``base + SLIP + 5``. A move of
up to ``SLIP`` must not need an SRAM read inside the resync loop, so the
stream buffer holds the window of any base within ``SLIP`` of the current
one::

   base - 2*SLIP - 2  to  base + 2*SLIP + 5     (4*SLIP + 8 samples)

At SLIP 8 that is 40 samples. Depending on ``base mod 4`` they span 10 or 11
words, and because the banks are read in aligned pairs ``(2m, 2m+1)`` the
buffer always holds whole pairs. For ``base = 101`` the range is 83 to 122,
words 20 to 30, and word 30 arrives only with word 31. Every phase fits in six
pairs, so the buffer holds ``SLIP + 4`` words, 12 at SLIP 8. A two-word read
per cycle refills it within three cycles of a move. Two base moves are at
least 13 words apart, because a search starts no earlier than word ``W+6`` and
its window spans at least eight words. A trigger moves nothing, so the closer
searches that a holdoff allows do not change this.

The mask stream needs positions ``base - 2*SLIP`` to ``base + 2*SLIP + 3``,
at most 52 samples at SLIP 12, which touch at most three 32-sample groups.
It keeps three entries.

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
     - setup uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - chip PLL
     - 30 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - 2.0 ns
     - 10 ns
     - PHY, one per lane, asynchronous to all others, phase wanders
     - 60 ps
   * - ``hclk``
     - 4.0 ns
     - 10 ns
     - fabric, asynchronous
     - 120 ps

Hold uncertainty is 8 ps for every clock. Setup is checked at SS, 0.63 V,
100 C with OCV, hold also at FF. In shift mode every clock runs at 10 ns from
the tester and ``test_mode`` is 1.

Crossings
---------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` on its named start and end points, never by clock
groups.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - crossing
     - direction
     - bound and reason
   * - write Gray pointer (``write_gray_q`` to ``u_write_gray_sync``)
     - rx_clkN to core
     - 800 ps source to synchronizer, bit-to-bit spread 200 ps, so that a
       sample sees at most one changing bit
   * - read Gray pointer (``read_gray_q`` to ``u_read_gray_sync``)
     - core to rx_clkN
     - the same. Before lockstep it can change every core cycle.
   * - buffer read (``entry_q`` to ``read_word_q``)
     - rx_clkN to core
     - 900 ps, because an entry is read at least 2 ns after its write
   * - overflow toggle (``overflow_toggle_q`` to ``u_overflow_sync``)
     - rx_clkN to core
     - one receiving period
   * - bridge request (``request_toggle_q`` to ``u_request_sync``, held
       fields ``held_*_q``)
     - hclk to core
     - one receiving period. The fields are loaded with the toggle and held
       until the acknowledge returns, and no reset changes them.
   * - bridge response (``acknowledge_toggle_q`` to ``u_acknowledge_sync``,
       ``response_*_q``)
     - core to hclk
     - one receiving period. The response is loaded with the toggle and has
       no reset.
   * - foreign resets (``u_core_reset_sync``, ``u_lane_reset_sync``,
       ``u_hreset_sync``)
     - each domain
     - two-flop ``cmp_sync``, assertion and release

Port timing
-----------

The port budgets leave these margins inside the block. Insertion delay adds
to the output path and to the hold requirement of inputs, so the port
registers sit close to their pins on short branches.

* Trigger outputs: 1000 ps period, minus 500 ps output delay, minus 30 ps
  uncertainty leaves 470 ps for core_clk insertion, clock-to-output and the
  wire to the west edge. At the 350 ps insertion limit, 120 ps remain.
* Lane inputs: the data arrives 0.1 to 0.8 ns after the ``rx_clkN`` pin edge.
  Setup leaves about 1.1 ns plus insertion. Hold needs the input path to be
  longer than the insertion delay of the input register's clock plus its hold
  time minus 92 ps, so the lane trees are kept shallow near the pins.
* AHB: 4000 ps minus 1800 ps minus 120 ps leaves about 2 ns for each of the
  input and output paths. The input hold margin is the insertion delay of the
  hclk tree, met by hold buffers where needed. The ``hresetn`` pin also
  drives ``ahb_hreadyout`` through one gate, a path with no clock edge to
  meet (AHB-Lite reset, below).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - reset
     - own domain
     - in its own domain
     - seen in other domains
   * - ``core_rst_n``
     - core_clk
     - ``u_core_reset_sync`` (``cmp_reset_sync``) drives ``core_reset_n``,
       the synchronous reset of every core flop
     - ``cmp_sync`` in each lane's rx_clk holds that lane's write side, and
       one in hclk makes the slave answer ERROR. The bridge keeps its
       handshake, and while the core is held its core half answers every
       request it owes with ERROR.
   * - ``rx_rstN_n``
     - rx_clkN
     - ``u_rx_reset_sync`` resets the lane's write side
     - ``u_lane_reset_sync`` in core_clk resets the lane's read side and ends
       lockstep and alignment
   * - ``hresetn``
     - hclk
     - reset synchronizer in the slave resets the slave and the hclk half of
       the bridge
     - ``u_hreset_sync`` in core_clk clears the core half of the bridge.
       Registers keep their values.

A reset in its own domain asserts asynchronously and ends synchronously. A
foreign reset is synchronized through two flops in both directions of its
edge and acts as a synchronous reset there, so a domain that keeps running
never sees a reset change between its edges (Kerkrade-CMP design review, S2).
Every flop except the two inside each ``cmp_reset_sync`` has a synchronous
reset or none, so all of them become scan flops. The bridge's request and
response fields and the slave's ``early_fault_q`` have none, and the slave's
``early_q`` is cleared by the bus rather than by its reset, because the slave
takes an address phase while it is still in reset (AHB-Lite reset, below).
A toggle or pointer is cleared only while the side that receives it is held
in reset or cannot yet act on it, and each minimum length below guarantees
that.

Minimum reset lengths
---------------------

Each reset must stay low until every domain it reaches has taken it on an
edge and cleared the toggle or pointer that the other side reads. The
slowest clock a reset has to cross sets its length. The lengths are stated
in the Kerkrade-CMP interface specification, Resets, and derived here.

``core_rst_n``, 16 ns
   The slowest domain it reaches is hclk. The first hclk edge can come up to
   one period (4 ns) after assertion and, if the first stage goes metastable,
   it is taken one edge later. The second stage passes it on the next edge,
   and the slave must see it for one more edge to answer a transfer with
   ERROR. That is four hclk periods. The core reset does not clear the
   bridge, so the bridge adds nothing to this length. In the lanes the same
   count takes four rx_clk periods (8 ns), well inside.

``rx_rstN_n``, 8 ns
   The write side takes it on its first rx_clk edge (2 ns). The core side sees
   it within three core periods (two stages and one of uncertainty) and clears
   ``read_gray_q`` on the next edge, 4 ns after assertion. One more rx_clk
   period with both sides held, and rounding up to whole rx_clk periods,
   gives four rx_clk periods.

``hresetn``, 16 ns
   The slave and the hclk half take it on the first hclk edge, up to 4 ns
   after assertion, and clear ``request_toggle_q`` there. That change can
   reach ``u_request_sync`` one core edge before ``hresetn`` reaches
   ``u_hreset_sync``, and either synchronizer may take its input one edge
   late. The core half therefore acts on the request toggle only two
   registers after its synchronizer, by which time its own view of
   ``hresetn`` holds it, and it never takes the cleared toggle as a request.
   Held, it clears ``acknowledge_toggle_q`` and its request registers within
   five core periods of assertion. The hclk half must still be held then, so
   the reset must last at least one hclk period plus five core periods. Four
   hclk periods, the same count as for ``core_rst_n``, cover this with
   margin.

Longer resets are always allowed. When resets overlap, each domain leaves
reset on its own schedule and the order is free, because every synchronizer
restarts from the reset value of what it carries. What each reset does at the
ports, alone and together, is given in the Kerkrade-CMP interface
specification, Resets.

AHB-Lite reset
--------------

AHB-Lite requires every slave to drive HREADYOUT high while HRESETn is low
(Kerkrade-CMP design review, R10). ``ahb_hreadyout`` is therefore
``hreadyout_q`` ORed with the inverted ``hresetn`` pin, high from the fall of
the reset before any hclk edge, in both modes. It must be the pin and not
``bus_reset_n``, which stays low for two edges after the release, when a
transfer taken by the slave must be able to see wait states. Every hclk edge
in reset loads ``hreadyout_q`` with 1, because the bus is IDLE with HREADY
high then, so the port does not change when ``hresetn`` rises. The path from
the pin to the port therefore has no clock edge to meet, and both SDC files
cut its setup check. Its hold check is cut with every reset input's.

After the release the slave cannot start a transfer for four hclk edges: two
in its reset synchronizer, and two in ``STATE_START_FIRST`` and
``STATE_START_SECOND`` while ``u_core_reset_sync`` comes to show the core's
real reset state. The bus may still send it a transfer then, with HREADY
from another slave, or from this one in the zero-wait data phase of an IDLE.
Such an address phase is taken. The bridge captures its address in
``start_address_q`` and ``start_write_q``, which have no reset for that
reason, and copies it into the held request only when the transfer is
issued, so an address phase taken in reset never changes a request that the
core half may still capture. The slave keeps its size, alignment, map and
read-only fault in ``early_fault_q``, and ``early_q`` holds ``hreadyout_q``
low for its data phase. In ``STATE_READY`` the slave starts it as if its address phase came
then. ``early_q`` must hold through the two edges at which ``bus_reset_n`` is
still low, so the synchronous reset leaves it alone, and a real reset clears
it all the same because HREADY is high during reset. The edges count from the
first rising hclk edge after ``hresetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - edge
     - slave
     - address phase sampled at this edge
   * - 1, 2
     - held by ``bus_reset_n``
     - taken and held, its data phase waits
   * - 3, 4
     - ``STATE_START_FIRST``, ``STATE_START_SECOND``
     - taken and held, its data phase waits
   * - 5
     - ``STATE_READY``
     - taken as usual, and a held transfer starts here instead

In test mode ``bus_reset_n`` is ``hresetn`` itself, so edges 1 and 2 fall away
and the slave is ready at edge 3. The held address costs no area: two flops
were added and the reset of fifteen removed, and the synthesized cell area
with scan flops went from 9,206.1 to 9,205.6 um2, so the outline stands.

Scan
====

The block is full scan with ten chains, none crossing a clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops (plan estimate)
   * - 0 to 4
     - core_clk
     - deskew, reference stream, window, compare, resync, trigger, log,
       registers, core half of the bridge
     - about 1,700 each
   * - 5 to 8
     - rx_clk0 to rx_clk3
     - lane N input register, entries, write side, read pointer synchronizer
     - about 1,100 each
   * - 9
     - hclk
     - AHB slave, hclk half of the bridge
     - about 300

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects
shift. ``test_mode`` bypasses every ``cmp_reset_sync``, whose two flops stay
off the chains, and enables the test pin of every clock gate. In shift mode
each clock port runs at 100 MHz, so a core chain of 1,700 flops loads in
17 us. A scan shift simulation through every chain is part of the checks.

Floorplan
=========

The outline is an L. The lane PHY sits in a notch cut from the northeast
quarter, as wide as half the bounding box. The reference banks fill the east
arm below the notch, and everything else sits in the west column.

::

    y=H  +---------------------------+
         | log   mask RAMs  lanes 0-1 |  notch (lane PHY)
         | RAM              buffers   |<- lane 0-1 pins on the notch's west edge
         |                  deskew    |
   trig->| resync  compare  ref stream+-------------------------------------------+
   pins  | trigger array    window    | lane 2-3 pins near the corner            |
         |                            | Bp|ch|Bp  Bp|ch|Bp  Bp|ch|Bp  Bp|ch|Bp    |
         | AHB slave, bridge, regs    | eight reference banks                    |
    y=0  +---------------------------+-------------------------------------------+
         x=0        AHB pins       x=W/2                                       x=W

Bank row
--------

The eight banks (16.72 um by 84 um each) stand in one row of four facing
pairs. In each pair the west bank is mirrored (MY) and the east bank is R0,
so both pin edges face a shared 5 um channel. Neighbouring pairs are 1 um
apart back to back, with no halo inside the row. The row is::

   8 x 16.72 + 4 x 5 + 3 x 1 = 156.76 um

against an arm of ``W/2 = 156`` um at ``W = 312`` um. The row is placed flush
with the east edge, so its west end lies 0.76 um inside the west column. The
bank read multiplexer is a chain of 2:1 stages, one in each channel
(``u_read_mux_stage0`` at pair 0, nearest the west column, to
``u_read_mux_stage3`` at the east end), so only 256 wires run west over the
banks on M6. At the 64 nm M6 pitch they need 16.4 um of the bank height.

The arm is 90 um high: the 84 um banks and a 6 um row strip between the banks
and the notch edge, which carries the SRAM clock branch and the escape of the
lane 2 and 3 pins.

Outline
-------

Utilization here is placed standard cell area plus macro area over the area
of the L. With 8,500 um2 of cells including scan and 13,343 um2 of macros
(8 x 1,404.5 plus 3 x 702.2), the L at 53% needs::

   (8,500 + 13,343) / 0.53 = 41,213 um2

With the arm 90 um high, the L's area is ``90*W + (W/2)*d`` for a notch depth
``d``. At ``W = 312`` um::

   d = (41,213 - 90 x 312) / 156 = 84.2 um,   H = 90 + d = 174.2 um

so the outline is about 312 um by 174 um with a notch of 156 um by 84 um. The
notch stays inside the northeast quarter while ``d <= H/2``, that is while
``d <= 90`` um or the L's area is at most ``135*W = 42,120`` um2. At ``W = 312``
um this allows up to 8,980 um2 of cells, 5.7% over the estimate.

Recomputing at RTL freeze
-------------------------

At RTL freeze the outline is recomputed from the synthesized cell area after
scan insertion, ``A_cells``, and then fixed:

#. ``A_L = (A_cells + 13,343) / 0.53``.
#. If ``A_L <= 135*W`` with ``W = 312`` um: keep ``W``, set
   ``d = (A_L - 90*W) / (W/2)`` and ``H = 90 + d``.
#. Otherwise: the notch depth is held at ``H/2``, so ``H = 180`` um,
   ``d = 90`` um and ``W = A_L / 135``. The arm grows with ``W`` and the bank
   row stays flush with the east edge.
#. Round ``W`` and ``H`` up to the placement grid.

The arm always keeps the bank row and the strip, and the notch keeps half the
width.

Outline at RTL freeze
---------------------

The frozen RTL synthesizes to 8,098.6 um2 of standard cells with 12,660 flops.
Their scan twins, SDFHx2 for the x1 flops and the same drive for the rest,
add 1,107.5 um2, so ``A_cells`` is 9,206.1 um2 and ``A_L`` is 42,544.6 um2
(``make outline``). That is under ``135*W``, so rule 2 applies. The outline is
eight rows taller than the one that runs r02 to r06 used, whose scan twins
were SDFHx1:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width ``W`` and height ``H``
     - 314.604 um by 179.280 um
   * - arm height
     - 91.260 um
   * - notch
     - 157.302 um by 88.020 um
   * - die, bounding box (``die_area_um2``)
     - 56,402.2 um2
   * - die, the L
     - 42,556.5 um2
   * - core, bounding box (0.54 um margin)
     - 55,870.0 um2
   * - core, the L
     - 42,024.3 um2

``W`` is rounded up to the site grid and ``H`` to the row grid, so the L is
0.03% larger than ``A_L`` and utilization over the L at the synthesized area is
53.0%. Cells that the clock trees and repair add come on top of this.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - placement
   * - lanes 0 and 1, with ``rx_clk0``, ``rx_clk1`` and their resets
     - notch west edge (``x = W/2``)
     - within about 40 um of the inner corner, each lane's clock in the
       middle of its pins
   * - lanes 2 and 3, with ``rx_clk2``, ``rx_clk3`` and their resets
     - notch south edge (``y = 90`` um)
     - the same
   * - trigger
     - west edge
     - beside the trigger registers
   * - ``core_clk``, ``core_rst_n``
     - west edge
     - near the middle
   * - AHB-Lite, ``hclk``, ``hresetn``
     - south edge of the west column
     -
   * - test ports
     - south edge of the west column
     -

Each inner edge carries two lanes of 67 pins. At four M4 or M5 tracks per pin
(192 nm) they need about 26 um, inside the 40 um allowed. The exact order is
written by the pin placement script in ``flow/`` and listed in the
integration notes.

Power and clock trees
=====================

Routing and grid
----------------

Signals route on M2 to M7. M8 and M9 carry power only. The grid has M1 and M2
rails, M5 and M6 straps (M5 over the SRAMs to reach their M4 supply pins),
sparse vertical M7 straps that join M6 to M8 (both horizontal), and an M8/M9
mesh whose M9 straps are the block's supply pins. Vias between M6 and M7 and
between M8 and M9 use the cut pitches that the kit needs.

The static IR drop limit is 3% per rail. The macros draw 4.5 mW per 256x128
and 3 mW per 256x64, 45 mW in all, and 36 mW of it sits in the arm, so the arm
gets the densest straps. Cell power comes from the activity of the throughput
run.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - span
     - limits
   * - core_clk
     - whole L, rooted near the middle of the west column, M5 clock wiring
     - skew 80 ps, insertion 350 ps
   * - reference bank branch
     - spine along the 6 um strip above the bank row, one leaf buffer at the
       top of each channel, balanced by hand to the register tree's mean
       latency
     - part of core_clk
   * - rx_clk0 to rx_clk3
     - local to each lane buffer
     - skew 80 ps, insertion 350 ps against the PHY's launch
   * - hclk
     - AHB slave and hclk half of the bridge
     -

The three small SRAMs join the register tree where they sit. The bank clock
pins stay off the tool's macro tree because the far pair is about 129 um of
wire from the nearest register leaf (design review, R7). SLVT is held under
28% of the cells.

The eight Gray pointer buses (a write and a read pointer per lane) are
reported for bit-to-bit spread (200 ps) and source-to-synchronizer delay
(800 ps), and the elastic-buffer read paths against 900 ps.

Verification plan
=================

The testbench is self-checking and compares the trigger outputs, the log and
the registers with the reference model written from this specification. It
runs on RTL and on the netlists, at the built ``SLIP``, which it reads from
the ``PARAMETERS`` register. It drives the ports only, so rules about internal
timing (the two latency limits, the stream buffer range) are held by RTL
assertions, which every run evaluates. Tests are selected as ``test=NAME``.
Sign-off takes at most twelve runs, so a run may name two tests separated by
a comma. They run one after the other in one simulation, each from a full
reset and with its own checks. The last four tests below share a run with a
related one: ``skew14,lost_marker``, ``slips,enable``, ``trigger,rearm`` and
``wander,timestamp``.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - run
     - what it does and checks
     - rule or review item
   * - ``workload``
     - nominal clock periods, about 10,600 core cycles of stream with 300
       resyncs under mask and tolerance, a first and a final trigger, the log
       ring past 256 entries, an entry overwritten between its two reads,
       bus reads meeting log writes; prints ``FIGURE samples_per_cycle``
     - throughput, log entry, R6
   * - ``skew8``
     - 8 words of lane skew, opposite one-word wander on lanes 0 and 3, the
       slowest synchronizer phases, every sample from the markers on
       compared, no overflow; then eight lockstep restarts by a lane 0 reset,
       one at each phase of lane 3's words, each of which must realign (the
       marker spread reaches exactly 11 slots)
     - exit criterion, R1, S1
   * - ``skew14``
     - 14 words of skew on steady phases give an alignment error, then
       recovery, a marker error and a sticky clear
     - alignment error, marker error
   * - ``slips``
     - moves of ±1 and ±``SLIP`` at each value of ``base mod 4``, moves
       across the wrap, the tie and smallest-magnitude rules, ``BASE`` after
       every move
     - search, survivors, R4, R5
   * - ``trigger``
     - mismatches at the first and last sample of lo and hi words, triggers
       in a search, at ``t0+31``, in settling and at its end, settling
       triggers whose position crosses the wrap or stops just short of it,
       tolerance codes 1 to 3 exceeded by one, a toleranced channel that
       must fail at offset ``-SLIP`` on each of channels 12 to 31, ``STATUS``,
       restart after ``CTRL.enable`` is cleared
     - trigger position and timestamp, settling interval, tolerance
   * - ``settle``
     - a lane clock delayed so that a read slot is skipped, swept over 24
       searches so that each of the five cycles after a window end is hit,
       and 16 more searches with three read attempts in a row skipped
     - settling interval in valid words, R3
   * - ``ahb``
     - reset values, register access, unmapped addresses, sizes and
       alignment, IDLE and BUSY, back-to-back transfers, ``LENGTH`` refused,
       every bank of both memories, the shared staging register, refusals
       while enabled, the log holding register
     - interface, R5
   * - ``reset_core``
     - ``core_rst_n`` alone at 16 ns in mid-traffic with an access in the
       first hclk cycle after it, after an odd and an even number of
       transfers, and in each 2 ns step of a commit
     - R2, reset table
   * - ``reset_ahb``
     - ``hresetn`` alone in mid-traffic while the compare carries on, and
       sweeps across a transfer and across an ERROR response.
       ``ahb_hreadyout`` must be high before every hclk edge while
       ``hresetn`` is low, from the first cycle of each reset. An access in
       the first hclk cycle after the release, at four release phases (a
       ``START`` write, a reference read, the first staging write of a
       reference word), is read back
     - reset table, S2, R10, AHB-Lite reset
   * - ``reset_lane``
     - each lane reset alone at 8 ns at eight phases, lockstep and alignment
       restart for all lanes; then on each lane a marker on that lane alone
       at the third, fourth or fifth ``rx_clkN`` edge after the release,
       which must give an alignment error at the fifth edge only
     - S2, S3, reset table, words dropped after a lane reset
   * - ``reset_all``
     - all resets together at their minimum lengths from three random start
       states
     - minimum lengths
   * - ``wander``
     - sustained ±1-word wander with no sample lost, then a fast lane until
       it overflows: status bit, restart, clear
     - S3, overflow
   * - ``enable``
     - ``CTRL.enable`` cleared once in each of 32 core cycles around a
       resync's decision, with a search that opens at the first word after
       the settling interval and triggers on its last sample. The outcomes
       (nothing logged, the resync alone, both) come in that order, the
       resync alone over exactly the 13 words between the two decisions,
       with no ``trig_pulse`` or log entry after the write ends, ``STATUS``
       waiting and ``BASE`` at ``START`` after the next start. Then
       ``CTRL.enable`` set once in each of the 32 core cycles up to 8 cycles
       before a marker leaves the deskew stage, with the next marker 128
       words later: the compare starts at the first marker from the spacing
       of Compare start on, within one cycle, and an earlier marker is
       compared with nothing
     - compare start, ``CTRL.enable`` where requests meet
   * - ``rearm``
     - ``COMMAND`` = 3 (rearm and clear) once in each of 32 core cycles,
       from 27 cycles before ``trig_pulse`` to 4 after it. ``STATUS`` shows
       triggered, then triggered and armed, then armed, in that order and
       never neither
     - ``COMMAND.rearm`` and ``COMMAND.clear`` where requests meet
   * - ``lost_marker``
     - no marker on any lane, then markers on three lanes only, each lane in
       turn, with mismatching samples. ``STATUS`` reads 0, then shows an
       alignment error, set again at the next marker after a clear, with the
       compare waiting and not aligned. Nothing triggers, ``LOG_COUNT`` and
       ``RESYNC_COUNT`` stay 0, and four markers then start the compare
     - alignment error
   * - ``timestamp``
     - about 34,000 core cycles with triggers at samples 0xFFFF, 0x18002,
       0x1FFFF and 0x21004 and resyncs from 0x10200 and 0x20200, so that
       bit 16 sets and bit 17 takes its carry in ``trig_timestamp``, the
       ``TRIG_TIME`` registers and the log. Higher bits are proved
     - trigger timestamp, log entry

The bench's AHB-Lite master samples the slave's outputs 50 ps before each
rising hclk edge. In every run it flags ``ahb_hreadyout`` low while no
transfer is in its data phase. That includes the first edge after ``hresetn``
rises, because the data phase then belongs to the IDLE that the bus drives
during reset, which AHB-Lite answers without wait states.

A control write crosses into core_clk through the bridge, whose wait states
are free, so the bench cannot see the core cycle in which it takes effect.
The tests ``enable`` and ``rearm`` therefore place one write in each core
cycle across the event under test and read the outcome of each. Since hclk
runs at a quarter of core_clk in a fixed phase, every write takes the same
number of cycles from its address phase to its effect, so ordering the writes
by address phase against ``trig_pulse``, or against a marker's exit from the
deskew stage six cycles before a trigger on that word would come, orders them
by the cycle in which they land. The outcome must never step back along that
order, and every outcome that the interface specification allows must be
seen. Two bounds hold for any bridge delay and are checked as well: a write
takes effect after its address phase and before its data phase ends. The
marker spacing needs the landing cycle itself, which ``enable`` takes from
its first sweep as the edge of the last ``trig_pulse`` that a disable lets
through. One cycle either way is allowed, because "at once" and "is set" may
each be read one edge apart.

These runs leave three gaps. The one-cycle allowance lets an RTL one cycle
off in the marker spacing pass, though two cycles are caught. The disable
sweep has no gaps in the stream, so a disable that meets a base move still
pending after a gap is not exercised, and a fault that keeps such a move
passed ``enable``. No fault tried made the check that some rearm write shows
both bits fail.

Two checks stand outside the bench: a four-state simulation in Icarus in
which no control output is unknown after reset, and a shift simulation
through every scan chain.

Sign-off's mutant draw (seed default) on the frozen RTL left two survivors
in control logic. One inverts ``test_mode`` in lane 1's reset synchronizer
bypass, which releases the write side two ``rx_clk1`` edges early, so lane 1
takes the words of the third and fourth edges after ``rx_rst1_n`` rises. The
interface specification drops them, and run ``reset_lane`` now fails on this
mutant because it places a lone marker on those edges. With that run the
draw catches 30 of 30 mutants and 19 of 20 in control logic, with one more
in each set proved equivalent by sign-off, and only the resync mutant below
survives.

The other forces ``running_q || match_start`` in the resync unit to 1, so the
unit takes words while the compare is enabled and aligned but not yet
started. Such a word changes only the word counter, the position register and
the candidate stage's copies of them and of its valid bit. The unit cannot be
armed, searching or settling before a start, so the word opens nothing, and
every use of the candidate valid bit is gated by the running flag, which is
still 0 in the cycle after such a word. The compare start loads the word
counter with 0 and the position with ``START``, so from then on the unit and
the mutant hold the same state. No output of the unit can differ, and a proof confirms
it: the unit and the mutant side by side, with the same inputs, both
starting from zero, and every output compared (SymbiYosys with ``abc pdr``,
``SLIP`` = 4), passes in about a minute. The same setup finds a difference at
once when the start term ``match_start`` is removed instead. The mutant is
therefore equivalent, and no test can kill it. Sign-off's own proofs of this
mutant, on the whole block and on its cone, stop undecided at their CPU
limit of about 20 s. ``make proof`` repeats the proof and the run without
``match_start`` on the current ``cmp_resync``, and fails unless the survivor
is proved to leave every output unchanged and the other mutant is caught.

No run can take the 48-bit timestamp or the 32-bit ``LOG_COUNT`` to its wrap,
so ``make proof`` also proves both counters (SymbiYosys on smtbmc z3, a few
seconds each). Every register starts free, so a count just below its wrap is
a start state. The first proof holds ``cmp_resync`` and ``cmp_trigger`` and
shows that every ``trig_pulse`` carries in ``trig_timestamp[47:2]`` the index
of its word as Compare start counts it, with the unit's word count taken as
that index in the first cycle. Three helper assertions on the count and its
copies in the candidate and decision registers make the proof inductive. The
second holds ``cmp_event_log`` and shows that ``LOG_COUNT`` steps by one,
modulo 2^32, at each log write and at no other time, and that the write goes
to entry ``LOG_COUNT mod 256``. Each must fail on a copy whose counter drops
a carry (the word count into its bit 30, ``LOG_COUNT`` into bit 16), the first
at the trigger port in a bounded run without the helpers. Reset is left to
the bench, and the search start register that carries ``t0`` into the log,
``RESYNC_COUNT`` and the ``TRIG_TIME`` register wiring are not covered by the
proofs.

The floorplan, clock and power items (R7, R8, R9) are covered by flow checks,
listed in the Kerkrade-CMP design review.

Revision 1 tests
----------------

On the patched RTL every release 1.0 test runs unchanged, except two checks
of ``ahb`` that hold for release 1.0's register map only, and five tests are
added.
They share runs with release tests within sign-off's twelve. The tests that
place a write in each core cycle across an event order the writes by address
phase against ``trig_pulse``, as ``enable`` and ``rearm`` do.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - test
     - what it does and checks
     - rule or review item
   * - ``segmented``
     - at least 16 triggers in a row with ``CTRL.auto_rearm`` set, at
       ``HOLDOFF`` = 0, 1, a value below the pipeline depth and one of at
       least 100. Each trigger's position and timestamp and each log entry
       against the model, no sample lost
     - automatic re-arm
   * - ``holdoff_storm``
     - a stream that matches nowhere at ``HOLDOFF`` = 0 and 1. Pulses at
       least two cycles apart, the log, and an AHB read and a ``CTRL`` write
       served during it
     - E1
   * - ``holdoff_bubble``
     - triggers in a search and in a settling interval, each with and
       without a bubble inside the holdoff, against the model
     - E2
   * - ``holdoff_end``
     - a holdoff ended by clearing ``CTRL.auto_rearm``, by clearing
       ``CTRL.enable``, by losing alignment, by ``COMMAND.rearm`` and by a
       core reset. A write of ``CTRL.auto_rearm`` and one of ``HOLDOFF`` in
       each core cycle from 8 before a trigger to 8 after it
     - ends of a holdoff, interface rows where requests meet
   * - ``time_latch``
     - a trigger between the reads of ``TRIG_TIME_LOW`` and
       ``TRIG_TIME_HIGH``, the assembled time checked
     - E5
   * - ``bridge_reset``
     - ``hresetn`` alone and ``core_rst_n`` alone at 16 ns, falling in each
       core cycle from before the hclk edge at which the slave issues a
       transfer to after its response, for a staging write, a reference
       commit, a ``HOLDOFF`` write and a ``HOLDOFF`` read, at four hclk
       phases. The word afterwards and each response are checked against the
       bridge rows of the interface table of requests that meet. Built with
       ``RTL_PROBES`` (``scripts/bridge_probe_check``), the bridge's
       synchronizers also resolve one edge late and the held request and the
       response are watched from their toggle to their capture. Sign-off's
       builds leave those probes out
     - R11, bridge rows where requests meet
   * - ``ahb``
     - 0x0030 read and written, ``PARAMETERS`` revision read. The checks
       that bits [31:8] of ``PARAMETERS`` read 0 and that 0x0030 answers
       ERROR hold for release 1.0 only
     - E3
