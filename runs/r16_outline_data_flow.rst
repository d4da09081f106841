r16: the 48% outline with logic placed by the data flow
======================================================

Run r12 routed the column floorplan at 48% and left 214,562 markers. Its cut table by unit
(``runs/cut_tables/r12_t48_place.txt``) showed that most of the nets across the page-row cuts join logic beside the
page rows to logic in the middle, part of them wide vectors read through one narrow selection. This run takes the
plan's answer in four steps, each placed at 48% and 30 sessions and judged by cut lines (at most 0.85 nets a track)
and global route, on 8 threads. The tables of every step are in ``runs/cut_tables/r16*``.

Steps
-----

r16a, session banks in spine regions (commit b567527, trial ``flow/trials/t48_banks.tcl``). The RTL now narrows the
three wide interfaces at their source, holds the session table in two banks and merges the outer page RAMs' read
data in registers by position (plan section RTL change for the 48% outline). Each bank was held by a placement region
in the spine beyond its page-row cut (about 60,400 um2 in 98,800 um2 of rows, density 0.61), and each read merge in
its band. The north cut went up, not down: 655 nets on 542 tracks (1.21). Tracing the crossing nets back through their
buffers named three causes. Synthesis shared the register-access decode between the banks and placed it in the
middle (about 80 per-entry selects across the cut), and the scan enable and the core reset trees crossed the cut 58
and 34 times. The first global route was 10,930 tracks short, with its worst gcells at the bank's south end.

r16b, high-fanout nets split at the cuts (commit 5247ef3). A net that reaches a bank region and the rest of the
core gets one buffer of the region at its cut. The north cut fell to 544 (1.00) and the first global route to 4,221
tracks short. The shared decode still crossed.

r16c, no regions (commit 5247ef3, trial ``flow/trials/t48.tcl``). With the narrowed RTL the placer alone put bank 0 and
both read merges where the plan puts them, and kept bank 1 in the middle, where its interface crosses no page-row
cut. The cuts read 0.84, 0.75 and 0.51, all within the screen, and the first global route 2,147 tracks short, half of
r16b's. The regions held more logic beside the cuts than the placer wanted there, so they are left out. We routed
this step in detail:

::

    [INFO GRT-9038] Overflow: 11419 tracks on 7565 gcell edges, 4425 edges short of tracks.
    worst setup slack 0.173 ns
    worst hold slack 0.059 ns
    [WARNING DRT-9910] 1805 violations are left after 6 rounds; this call does not close the route.

r16d, banks that decode their own access (commit dcfe231). Each bank now registers the register access and the
session events at its boundary and decodes them itself (plan section Register access decoded in each bank). The cuts
read 0.72, 0.81, 0.61, 0.77 and 0.46 from north to south, and the first global route is 46 tracks short. The
synthesized cell area with scan flops rose from 434,068 to 442,632 um2, so at 48.0% the die is 1,546.52 x 2,320.16 um
(3,588,193 um2), 7,193 um2 over the specification's 3,581,000.

.. list-table::
   :header-rows: 1

   * - step
     - north page-row cut
     - south page-row cut
     - row 3
     - first global route, tracks short
     - global route before detailed routing
     - markers after detailed routing
   * - r12
     - 592 on 505 (1.17)
     - 554 on 530 (1.05)
     - 0.63
     -
     - 28,943
     - 214,562
   * - r16a
     - 655 on 542 (1.21)
     - 535 on 542 (0.99)
     - 0.84
     - 10,930
     -
     -
   * - r16b
     - 544 on 542 (1.00)
     - 435 on 542 (0.80)
     - 0.83
     - 4,221
     -
     -
   * - r16c
     - 455 on 542 (0.84)
     - 407 on 542 (0.75)
     - 0.51
     - 2,147
     - 11,419
     - 1,805
   * - r16d
     - 449 on 557 (0.81)
     - 428 on 557 (0.77)
     - 0.61
     - 46
     - 8,092
     - 16

We routed r16d in detail too:

::

    [INFO GRT-9038] Overflow: 8092 tracks on 5363 gcell edges, 1917 edges short of tracks.
    worst setup slack 0.853 ns
    worst hold slack 0.022 ns
    [WARNING DRT-9910] 16 violations are left after 5 rounds; this call does not close the route.

The 16 markers are shorts in two places: seven in the south band at the east corner of page RAM 3, beside the
``read_south`` merge, and nine at the south-west corner of the link RAM, where its pins face the spine. The route
took 1,162 s.

The 42% layout started detailed routing 7,068 tracks short and ended clean (run r09), so r16c's 11,419 fails that
screen. Its crowded gcells lie in the middle channels at the mouths of the PHY and emulator pins and beside the
bitmap and link RAMs' pins, and in the spine beside page row 2; the clock tree and the repairs at global route added
most of the difference from the first route.

The clock tree of r16d reaches the ``clk_core`` registers at ss 4.37 ns after the pin on average, with 0.81 ns of
spread, and that of r16c the ``clk_core`` registers at ss 4.18 ns after the pin on average, with 0.32 ns of
spread (4.58 and 0.60 ns at 42%, run r11). The aim of 2.5 ns is not reached.

Next
----

The layout of r16d is the candidate: its cuts pass, its route is 16 markers from clean and its timing holds at
global route. Two things stand between it and acceptance. The die at 48.0% is 0.2% over the limit, since the banks'
boundary registers added about 8,600 um2 of cells, so the core must be sized to the die limit (about 48.2%) or the
cell area cut back. And the markers at the two macro corners must go, by the repair stage's own rounds or by more
room at those corners.

What was not run
----------------

No step of this run reached the ECO or the sign-off command, and the released layout stays the 42% one. The
screens were judged on the flow's own estimates; no extracted timing was read.
