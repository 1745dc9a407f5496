Release run on r15's database: corrected macro power and the release bars
=========================================================================

r15 signed the block off from a fresh checkout of 3da3a2f. This run takes
that database on to release 1.0 without building anything of the layout
again. The locked limits now give each SRAM only what it adds to its Liberty
view, so the power figure had to be recorded afresh, and the release bars,
further DRC window draws and the hand-off timing summary were still to be
run. The layout is r15's, whose picture is ``runs/images/r15_routed.png``.

Corrected macro power and the record
------------------------------------

The locked ``[power] macro_mw`` is now 1.68 mW for each
``fakeram_256x128`` and 0.18 mW for each ``fakeram_256x64``. Sign-off adds
it to the 2.82 mW at 1 GHz that each macro's Liberty view gives, so each
macro now draws the 4.5 or 3 mW of the specification instead of 7.3 or
5.8 mW. The lock was copied into ``signoff/`` and the ``limits_macro_mw``
row left ``signoff/pending``, which is now empty (commit f7e4d95).

``signoff run --record`` on r15's database, in the working checkout beside
the lock at make's 12 sign-off cores, took 1,571 s
(``runs/reports/r16_release.txt``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  power        8 of 8 items passed, 630 s
   PASS  ir           2 of 2 items passed, 972 s
   SIGNOFF PASS kerkrade_cmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Only ``power_mw`` moved in ``runs/signoff.csv`` (commit 87b3920). The IR
drop fell with it, and its worst point moved from the bank 5 macro to the
first pair buffer of the SRAM clock branch, in the row strip below the
notch.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (old lock)
     - r16 (corrected lock)
   * - power at TT
     - 101.1 mW
     - 70.1 mW
   * - macro power
     - 76.1 mW
     - 45.0 mW (8 x 4.5 + 3 x 3 mW)
   * - logic power (clock trees, registers, combinational)
     - 25.0 mW
     - 25.0 mW (9.5, 9.6 and 6.0 mW)
   * - static IR drop, VSS
     - 1.86%, 13.0 mV
     - 1.23%, 8.6 mV
   * - static IR drop, VDD
     - 1.75%, 12.3 mV
     - 1.16%, 8.15 mV
   * - every other recorded figure
     - as r15
     - as r15

The release run
---------------

``signoff run signoff/kerkrade_cmp.toml --release`` then ran on the same
database in the working checkout beside the lock, at commit 87b3920 with
``signoff/pending`` empty, in 1,733 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 1715 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kerkrade_cmp: 30 passed; not applicable: frozen, antenna, levels, faults

Against r15's run in its fresh clone, the release added three bars, and each
passed. The lock check ran, since the lock folder stands beside this
checkout, and found the copy equal (2 of 2 items). The record check compared
all 14 recorded figures with ``runs/signoff.csv`` and found each equal, with
no figure missing from the file and none unmeasured (16 of 16 items). With
nothing in ``signoff/pending``, no open item could stand. The release also
leaves out any extra bench and takes in any fault marked for releases, and
this configuration has neither. Every other check gave the same items and
figures as the ``--record`` run half an hour before it, which r15's run had given
too, but for the power and IR drop.

The four checks that do not apply stay as in r15: nothing is frozen, the
kit has no antenna rules, no macro is a hardened block, and no fault is
listed.

DRC windows
-----------

Sign-off's drc runs the flow's KLayout deck on a draw of the die's 576
windows of about 10 um, 116 of them a run, and writes each window's clip.
The ``--record`` and ``--release`` runs both made the default draw. Beside
and after them, ``signoff run --only drc --seed N`` ran on r15's GDS for
seeds 1 to 14, each with its own ``--out``, one after another at 3 to 13
cores, 633 to 996 s each at 10 or more (2,779 s for the first, at 3 cores
beside the release run). Every run passed drc with 0 markers. Each also
noted 88,974 to 95,410 markers, by draw, in the 17 rules that stock blocks
break too, which sign-off does not judge.

``scripts/drc_windows.py`` places each clip on the 32 by 18 grid of
9.831 by 9.960 um windows by the median centre of its small shapes, and
counts the windows that the runs covered together
(``runs/reports/r16_drc_windows.txt``)::

   covered at least 307 of 576; 38 clips held only a strip along their edges and were not counted

A clip whose shapes lie almost all along its edges is not counted, since
its window is not sure: a window of the notch holds only the halo that it
takes from its neighbour, and a window of the row strip below the notch
holds only the top 1.6 um of the arm. The first version of the script placed
such a clip by its median alone, which put a notch window on its western
neighbour and gave two clips one window in seed 3. The script fails on that,
and it was also seen to fail on a folder without clips and on a report whose
drc had failed.

.. list-table::
   :header-rows: 1

   * - region
     - windows
     - covered
   * - west column (columns 0 to 15)
     - 288
     - 243
   * - east arm under the notch (columns 16 to 31, rows 0 to 8), over the
       reference banks
     - 144
     - 64
   * - strip below the notch edge (row 9, columns 16 to 31)
     - 16
     - 0 counted
   * - notch (columns 16 to 31, rows 10 to 17)
     - 128
     - 0
   * - die
     - 576
     - 307

The draw favours windows dense in cells: the default draw alone took 114
placed windows, and the fourteenth seed added one. Of the 334 windows that
hold logic cells (a one-off query of the final database), 292 were covered.
The 128 notch windows hold nothing of the block. That leaves 45 windows of
the west column, 80 of the east arm, mostly over the banks' interiors where
only M5 to M7 wiring and the macros' pins lie, and the 16 of the strip that
no run checked with the deck. The router's own check covers the whole die
and ended at 0 markers.

Hand-off timing summary
-----------------------

``make timing-summary`` wrote ``handoff/kerkrade_cmp_timing.txt`` from the
release database with the parasitics of the release run, in four OpenROAD
sessions side by side (SS and FF, each mode in a session of its own), in
2 min 29 s. The summary's worst slacks equal sign-off's: +61.6 ps setup at
SS and +0.74 ps hold at FF in ``func``, +127.9 ps and +0.74 ps in
``shift``. Sign-off extracts one set of RC rules for both corners, so the
SS and FF SPEF files are the same file, as the summary's head shows.

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup at SS, ``func``
     - worst hold at FF, ``func``
   * - core_clk
     - +61.6 ps, deskew aligned flag to the stream buffer
     - +0.74 ps, skew store entry to a deskew output register's scan input
   * - rx_clk0 to rx_clk3
     - +644.7 to +651.0 ps, read pointer into the write side's Gray
       synchronizer (800 ps bound); +888.0 ps or more at the clocks' own edges
     - +1.2 to +4.0 ps, between lane buffer entries and from the input
       register
   * - hclk
     - +547.7 ps, bridge response into ``ahb_hrdata`` (900 ps bound);
       +1,700.4 ps at hclk's own edges
     - +6.2 ps, ``ahb_haddr`` into the held address

The five worst core_clk setup endpoints are bits of the second pair of the
reference stream buffer in ``cmp_ref_stream``, ``buffer_q[1]``, at +61.6 to
+63.3 ps, the stage that window select reads at edge 1 of the pipeline. All
start at ``u_deskew/deskew_aligned``. The flag enables the reference side's
consume of a word, the consume decides the pair drop, and the drop and the
fill count select, for each buffer pair, between holding, shifting and
loading from the west register, a select that fans out to 256 flops a pair.
The path leaves the deskew at (75, 113) um in the west column and ends at
the buffer pair near (114, 15) um, at the foot of the column beside the bank
row, through three buffer levels. Of its 1,160 ps arrival, 297 ps is the
launch clock, 796 ps the cells including those buffers, and 67 ps wire, and
the derates take 57 ps of slack. This is what the floorplan sets: the
deskew sits where the lanes enter, and the stream buffer where the bank read
multiplexer's west end brings the reference words.

The hold figures are small because the route stage's margin step repairs
hold only up to a margin on the global-route estimate, 6 ps for most
endpoints (19 ps at SRAM inputs, 17 ps at skew store scan inputs launched
from elsewhere), and the core_clk path above is of the 6 ps class.
Without the derates it has 22.5 ps. The delay from ``hresetn`` to ``ahb_hreadyout``, which the SDC cuts
from both checks, is 108.4 ps at SS and 48.5 ps at FF, through the input
buffer, one NAND gate and the output buffer; the integration notes (Resets)
now give it to the top level.

The first summary lifted the shift mode's case analysis on ``test_mode``
for the clock gates and timed paths from the ``test_mode`` port itself, one
of them its 4 ns input budget into the bridge's 900 ps crossing bound
(-3,902 ps at hclk), a path that cannot occur while the mode holds the pin.
The script now cuts paths that start at a freed port (commit 98e104b). The
path parser was run on five saved report texts (``tests/timing_path_tests.sh``,
a CI step): the three real ones parse to their printed totals, and the copy
with an unknown line and the copy with one delay changed both fail. The
driver fails on a missing database.

What failed or went unchecked
-----------------------------

* The release changed no design file, so its verdict rests on r15's layout
  and r15's own flow checks; nothing of the layout was built again.
* 269 of the die's 576 windows were not checked with the deck: the 128 of
  the notch, the 16 of the strip below it, 45 in the west column and 80 in
  the east arm. The strip's windows may have been drawn but were not
  counted, since a clip of them cannot be told from its neighbour's.
* The logic-cell counts per window come from a one-off query that is not in
  the repository.
* The timing summary times shift with ``test_mode`` free and paths from it
  cut, a superset of the mode's paths; its worst slacks equal sign-off's.
* The weaknesses of r15's layout stand, and the release notes list them.
