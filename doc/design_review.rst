==========================
Kerkrade-CMP design review
==========================

The architecture plan was reviewed before any design work by reviewers who
had only the requirements and the plan. They worked concrete cases through it
and reported the faults they could show. A second review of the fixed plan
checked the deskew stage, the resets and the overflow handling again. R10
came after the RTL freeze, from the AHB-Lite rules for a slave in reset, and
R11 after release 1.0, from two asynchronous edges worked through the bridge
under a reset of one side. The table keeps every finding with its failing case, its fix and the run that
covers it. No requirement was eased. The findings on revision 1, E1 to E5,
have a table of their own.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The skew was held in the 16-entry lane buffers, with lockstep reads
       starting two words after the last lane's marker. At 8 words of skew
       the first lane already holds 12 to 13 words when reads start. Its
       write side sees the read pointer up to three reads late, so it sees
       15 entries, and one word of wander makes that 16. A word is dropped.
     - serious
     - The skew moved into a skew store per lane in core_clk with exact
       pointers (12 words since S1). The buffers start lockstep at four
       visible words, absorb only wander and the crossing, and see at most
       11 of 16 entries.
     - ``test=skew8``, ``test=wander``, ``test=skew14``
   * - R2
     - After the last word of a reference entry both bridge toggles are 1.
       A core reset alone cleared the core half and the staging register but
       not the hclk half, so after the reset the core half saw a new request
       and wrote the zeroed staging register over the entry. A replayed
       ``CTRL`` write could set enable again.
     - serious
     - The core reset, synchronized into hclk, also clears the hclk half,
       and the slave answers ERROR while it is seen there. Its minimum length
       (16 ns) keeps the core half held until the hclk toggle is clear.
       Revision 1 replaces this fix, see R11.
     - ``test=reset_core``, ``test=reset_all``
   * - R3
     - The base moved a fixed number of cycles after the decision. A skipped
       read slot in that time let only four words settle, and the fifth was
       compared against the moved base. The specification judged that word
       at the winner offset and the RTL would have started a new search.
     - moderate
     - The settling interval is five valid words. The base moves from the
       sixth valid word after the word holding ``t0 + 31``.
     - ``test=settle``
   * - R4
     - At ``SLIP`` 8 and ``base mod 4 = 1`` the 40 samples that a move may
       need span words 20 to 30, and word 30 is read only with word 31. An
       11-word stream buffer then needs an SRAM read inside the resync loop
       after a +8 move.
     - moderate
     - The stream buffer holds ``SLIP + 4`` words, 12 at ``SLIP`` 8.
     - ``test=slips`` (built ``SLIP`` 4; the runs were also passed at ``SLIP`` 8 and 12 in builds outside the sign-off configuration)
   * - R5
     - With ``SLIP`` 12 and a length of 8168 samples the last group holds 8
       samples, and a move near the wrap needs the groups 254, 255, 0 and 1,
       four entries where the mask stream keeps three.
     - moderate
     - The reference length is a multiple of 32 from 64 to 8192. Other
       values are refused with ERROR.
     - ``test=slips``, ``test=ahb``
   * - R6
     - Software reads an entry's low word, the ring wraps and a new search
       overwrites the entry, and the high word then comes from a different
       search.
     - moderate
     - A read of the low word latches the whole entry, and the high word is
       read from that holding register.
     - ``test=workload``
   * - R7
     - The nearest register leaf to the far bank pair is about 129 um of M5
       away, which adds about 150 ps of latency and 335 ps of slew at the
       clock pins, against 80 ps of skew and the kit's 60 ps clock-pin slew.
     - moderate
     - The eight banks get their own branch: a spine in a 6 um strip above
       the bank row with a leaf buffer at the top of each channel, balanced
       by hand to the register tree's mean latency.
     - clock tree run with the skew report of the bank clock pins against
       the register mean, and sign-off's clock slew check
   * - R8
     - M6 and M8 both run horizontally, so without M7 they meet only where
       straps of the same net overlap, about a quarter of the offsets, and
       the bank current has no direct path down from M9.
     - moderate
     - Sparse vertical M7 straps join M6 to M8, with the cut pitches the kit
       needs between M6 and M7 and between M8 and M9.
     - ``check_power_grid`` on every net, sign-off's static IR drop at 3%
       per rail
   * - R9
     - Eight banks and four 4 um channels need 149.76 um of a 150 um arm,
       with nothing left for gaps. With the arm fixed, the notch left the
       northeast quarter once the cell area passed about 8,100 um2, 8% over
       the estimate.
     - moderate
     - 5 um channels and 1 um between pairs, ``W`` at least 312 um, and
       ``W`` grows wherever the notch depth would exceed ``H/2``.
     - floorplan check in CI (notch in the northeast quarter, utilization,
       macros in the arm, pin sides)
   * - S1
     - With 9-word skew stores and a 9-slot window, an 8-word skew with one
       word of wander in opposite directions on the first and last lanes,
       plus one word of synchronizer uncertainty at the lockstep start,
       puts the marker slots 11 apart. A legal skew gave an alignment error.
     - serious
     - 12-word skew stores and a 12-slot window (latest marker slot minus
       earliest at most 11). A residual case remains open, see below.
     - ``test=skew8``, ``test=wander``, ``test=skew14``
   * - S2
     - A foreign reset asserted asynchronously could reach a domain that
       keeps running in the middle of a cycle. For example ``hresetn``
       clearing the core half of the bridge while it hands a write to the
       registers changes the request and its fields between core edges, so
       a register can take a partial or metastable write. A lane reset
       reaching the running deskew stage has the same hazard.
     - moderate
     - Every foreign reset passes a two-flop synchronizer in both edges and
       acts as a synchronous reset there. The minimum reset lengths include
       the synchronizer delay.
     - ``test=reset_all``, ``test=reset_ahb``, ``test=reset_lane``,
       sign-off's clock-domain crossing check
   * - S3
     - An overflow only set a sticky bit. The lane that dropped a word then
       runs one word out of step with the others, so every later merged word
       mixes samples from different times and the compare judges wrong data.
     - serious
     - An overflow event ends lockstep and alignment for all lanes, returns
       the compare to waiting, and the lanes realign on the next markers.
     - ``test=wander``
   * - R10
     - The slave held ``ahb_hreadyout`` low from the first hclk edge of a
       bus reset until the fourth edge after its release. AHB-Lite requires
       HREADYOUT high while HRESETn is low, so a protocol checker at chip
       level fails in the first reset cycle, and an interconnect whose HREADY
       multiplexer still selects the block when the reset asserts holds the
       whole bus. With the default slave selected instead, a transfer
       sampled at the first four edges after the release ended with OKAY and
       was never carried out.
     - moderate
     - ``ahb_hreadyout`` is high while ``hresetn`` is low, through one gate
       from the pin. In its start-up the slave answers IDLE without wait
       states, takes an address phase that arrives, keeps its address in
       the bridge, and gives its data phase wait states until it can start
       it. The setup check from ``hresetn`` to the port is cut in both SDC
       files, with the reason.
     - ``test=reset_ahb``
   * - R11
     - Two cases in release 1.0's bridge. A commit write is issued at hclk
       edge h0 and ``hresetn`` falls before h0 + 4 ns. When
       ``u_request_sync`` takes the toggle one core edge late, the core half
       captures ``held_wdata_q`` after the hclk half's reset has cleared it,
       and the reference word is written with zero. In the other, the slave
       has seen a transfer's acknowledge and takes the response at the next
       hclk edge, and ``core_rst_n`` falls just before it. The core reset
       sets ``response_error_q`` and clears ``response_rdata_q`` and
       ``acknowledge_toggle_q`` at its first core edge, so the transfer ends
       with ERROR although it was acknowledged first, or with a response
       that mixes both values and can break the two-cycle ERROR. Zero-delay
       simulation with ideal synchronizers shows neither.
     - serious
     - Revision 1 only. The held request is loaded when the transfer is
       issued and has no reset, and an address taken in reset waits in
       ``start_address_q``. The core half acts on the request toggle two
       registers after its synchronizer, so its view of ``hresetn`` always
       comes first. Only ``hresetn`` clears the handshake. The core reset
       leaves the toggles and the response alone: while the core is held,
       the core half answers every request it owes with ERROR, and the slave
       waits for that answer. Release 1.0 keeps the fault.
     - ``test=bridge_reset``, which catches the second case at the ports.
       ``scripts/bridge_probe_check`` runs it with the bridge's
       synchronizers resolving one edge late and the crossings watched,
       and catches both (``tests/bridge_probe_tests.sh``).

Revision 1 findings
===================

The revision 1 section of the plan (segmented acquisition, ECO 1) was
reviewed in the same way as the release plan, with the requirements, the plan
and the release 1.0 specification and interface specification as the only
input. Concrete cases were worked through the new function and the ECO
steps, and five faults were shown. The plan was fixed before its RTL was
written, and no requirement or locked limit was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``CTRL.auto_rearm`` = 1, ``HOLDOFF`` = 0 (its reset value) and a stream
       that matches at no offset. The search of word ``X`` runs out, the
       re-arm in the same cycle keeps the unit armed, and word ``X+1`` opens
       a search that runs out at once, and so on. ``trig_pulse`` stays high
       while the mismatch lasts, the log is written every cycle and holds
       off every bus read, so ``ahb_hreadyout`` stays low and the ``CTRL``
       write that would stop the compare cannot be made.
     - serious
     - The holdoff counts from the word after the trigger word, and
       ``HOLDOFF`` = 0 acts as 1. The next search starts at least two words
       after the trigger word, so pulses and log writes are at least two
       cycles apart.
     - ``test=holdoff_storm``, ``test=segmented``
   * - E2
     - ``HOLDOFF`` = 4 and a search that runs out in word ``X``, with the
       holdoff counted at the deskew output and applied four stages later.
       The first word that can open a search is ``X+4`` with no bubble,
       ``X+3`` with one skipped read slot in transport, and another word
       after a trigger in a settling interval, which is decided one stage
       later. The first search sample does not follow from the trigger
       sample, and model and RTL disagree whenever wander leaves a bubble.
     - serious
     - The holdoff counts the valid words that the resync unit takes, as the
       settling interval does, from the word after the trigger word. The
       first word that can open a search is the trigger word plus
       ``HOLDOFF`` plus 1.
     - ``test=holdoff_bubble``, ``test=segmented``
   * - E3
     - ``cmp_ahb_slave`` decodes the map in hclk and answers ERROR for
       register indices of 12 and above without crossing, so a write to
       0x0030 gets ERROR and ``HOLDOFF`` stays 0. The release bench's
       ``PARAMETERS`` read expects bits [31:8] to be 0 and its map test
       expects ERROR at 0x0030, so both fail on revision 1.
     - serious
     - ``cmp_ahb_slave`` joins the changed units. The patch changes those
       two bench checks, and every other release test runs unchanged.
     - ``test=ahb`` with 0x0030 read and written, and the release tests on
       the patched RTL
   * - E4
     - The ``[frozen]`` placement check fails on every start cell that moves
       or goes. The ECO removes the old next-state gates of the armed
       register and the old read multiplexer and decode gates, while only
       the new flops were listed as exceptions. The step order also repaired
       hold after the last detailed route, which left the hold buffers'
       nets unrouted.
     - serious
     - The removed gates are listed as exceptions with their reason, resized
       cells keep their place, and hold is repaired before the incremental
       and detailed route.
     - sign-off's frozen and routing checks on the ECO database
       (``kerkrade_cmp_eco1``), both passing in run r18
   * - E5
     - ``HOLDOFF`` = 15 with triggers at samples 0x0000_FFFF_FFF8 and
       0x0001_0000_0038, the earliest that the holdoff allows. Software reads
       ``TRIG_TIME_LOW`` as 0xFFFF_FFF8, the second trigger lands during the
       next transfer, and ``TRIG_TIME_HIGH`` reads 0x0001, so the assembled
       time is off by 2^32. The release rule that no trigger comes between
       the two reads rested on a software rearm.
     - serious
     - A read of ``TRIG_TIME_LOW`` latches the high bits for
       ``TRIG_TIME_HIGH``, as the log's holding register does, and the
       interface table of requests that meet says so.
     - ``test=time_latch``

Open points
===========

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - point
     - case
     - covered by
   * - lockstep start with five words
     - The 11-slot bound of S1 assumes that every lane enters lockstep with
       four visible words. A lane whose drop fell due in the start cycle
       entered with five and started one word earlier, and a cycle model of
       the start rule found a 12-slot spread, so an alignment error, in about
       1.5% of random starts at 8 words of skew with opposite wander. Fixed:
       the start cycle also drops the fifth word and the first read slot
       follows in the next cycle.
     - ``test=skew8`` (one phase set; the start rule was checked over random phases in a cycle model outside the bench)
   * - bank row length
     - With 5 um channels and 1 um between pairs the row is 156.76 um, 0.76
       um longer than the 156 um arm at ``W = 312`` um. The row is placed
       flush with the east edge and reaches 0.76 um into the west column.
     - floorplan check in CI
   * - alignment error bound
     - A skew of 14 words always fails to align only on steady phases. With
       one word of wander pulling the first and last lanes together it acts
       like 12 words and can align.
     - ``test=skew14`` on steady phases

Points settled beyond the plan
==============================

The plan left these points open. They are now rules of the design, stated in
the Kerkrade-CMP specification and the Kerkrade-CMP interface specification.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - point
     - rule
   * - lockstep start
     - Drop beyond four words, one a cycle, start when every lane is out of
       reset and shows four. A core reset, a lane reset or an overflow
       restarts it for all lanes.
   * - alignment
     - 12-slot window, delay per lane from the latest marker slot, restart
       at the first marker after a failed window, marker error for a slot
       with some but not all markers.
   * - compare start and stop
     - Start at the first valid marker word with ``CTRL.enable`` set, with
       ``t = 0`` and ``base = START``. Clearing enable or losing alignment
       abandons the compare without a log entry.
   * - search
     - Survivors start as the offsets at which ``t0`` matches. Trigger
       position ``(t_f + base) mod L`` in a search and
       ``(t + base + winner) mod L`` in a settling interval. Timestamp is the
       sample index.
   * - trigger and rearm
     - A trigger disarms the unit, a decided move still takes effect, and
       ``COMMAND.rearm`` arms it again. Outputs hold until the next trigger.
   * - log
     - Entry format, index ``LOG_COUNT mod 256``, no entry for a trigger in
       a settling interval, logging first on the log RAM.
   * - AHB
     - Word-aligned 32-bit NONSEQ and SEQ only, a two-cycle ERROR that
       changes nothing, the full register map.
   * - staging
     - One 96-bit staging register for both windows, commit on +C, not
       cleared by a commit.
   * - log reads
     - +0 latches the entry, +4 reads the holding register, zero after a core
       reset.
   * - resets
     - Minimum lengths of 16 ns, 8 ns and 16 ns, foreign resets synchronized
       in both edges, ERROR from a slave that is held.
   * - memory organisation
     - Bank numbering, mask RAM packing, one read multiplexer stage per
       channel as its own instance.
   * - latency
     - Both latencies measured from the deskew output register and the
       decision register, and checked by RTL assertions.
   * - revision 1 writes in one cycle with a trigger or a re-arm
     - The trigger takes the ``CTRL.auto_rearm`` and ``HOLDOFF`` values of
       the cycle in which it disarms the unit. A write that clears
       ``auto_rearm`` in the cycle of a re-arm wins, and the holdoff ends
       without re-arming. Only ``auto_rearm`` at 0 ends a holdoff.
   * - revision 1 rearm in the cycle of a trigger
     - The unit is armed after the trigger and no holdoff starts, but the
       word after the trigger word opens no search. In release 1.0 it can,
       and two triggers then come one word apart: the bench's rearm sweep in
       ``test=holdoff_end`` fired the release RTL's ``single_cycle_pulse``
       assertion, so revision 1 adds ``after_trigger_q`` to ``cmp_resync``.
   * - revision 1 trigger time
     - A ``TRIG_TIME_LOW`` read in the cycle of a trigger returns either
       trigger's low word, and the holding register takes the high bits of
       the same one. ``TRIG_POSITION`` is not latched.
