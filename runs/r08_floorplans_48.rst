r08: floorplans of another kind at 48%
======================================

Run r06 moved only the band and channel shares of one arrangement, two columns of five macro rows with a spine between
them. These runs try the 48% outline (die 1,544 x 2,317 um, at most 3,581,000 um2) with floorplans that differ in kind,
and judge each by the cut-line budget (``make cut-lines``) and by a global route of the placed design
(``make route-probe``), each in a folder of its own with a trial settings file. All runs are from the flow at commit
e15fdd6 with 32 sessions unless the row says otherwise. Figures are the global router's tracks short, after its first
routes and after the main rip-up phase; the extra iterations only made them worse and were stopped.

Cause, in numbers
-----------------

The cut-line budget counts the nets whose pins lie on both sides of a line through the middle of a macro row or
column, against the tracks that cross the line in the gaps between macros, less those under the supply straps.
The SRAMs obstruct met1 to met4, so every such net must use those tracks. On the placed designs::

    floorplan          cut                 nets  tracks  nets/track
    40% (routed, r07)  page row 2           588     667        0.88
    40% (routed, r07)  page row 4           440     667        0.66
    48% columns        page row 2           572     549        1.04
    48% columns        page row 4           565     549        1.03
    45.7%, 30 sessions page row 2           562     561        1.00
    48% turned columns centre stack        1059     600        1.76

The number of nets across a page row hardly moves with the outline (565 to 588). It is set by the logic that the
placer must put beside the page rows, because the wide part of the spine beside row 3 holds only a third of the
cells (34% of them in t48_base). The tracks shrink with the spine, from 667 at 40% (193 um) to 549 at 48% (154 um). The design routed in
detail at 0.88 and overflowed from 1.0 up.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - first routes
     - after rip-up
     - finding
   * - t48_base
     - two columns of five rows, 48%, as built (spine 154 um)
     - 40,075
     - 9,083
     - page rows 2 and 4 at 1.03 and 1.04 nets a track
   * - t48_north
     - the same, with the session table and APB registers held north of page row 2 by a placement region
     - (none)
     - (none)
     - the placer refused it (GPL-0301): their 174,685 um2 of cells exceed the 165,962 um2 of rows in the north part
   * - t457_s30
     - the same at 30 sessions and 45.7%, the utilization at which the die meets 3,581,000 um2
     - 41,214
     - 13,871
     - 30 sessions save only 2.6% of cell area (426,171 against 437,358 um2), and the rows stay at 0.89 and 1.00
   * - rot
     - page RAMs turned a quarter: three in each of the west and east columns, two at the ends of the centre, the
       bitmap and link RAMs between them; every page RAM on port 0 alone, facing the logic
     - 93,549
     - 67,089
     - the centre stack splits the logic into two channels of 148 um, and 1,059 nets cross it on 600 tracks

The turned floorplan needed two things that the built one does not. The turned page RAMs' met4 supply rings run
parallel to the met5 straps, so the straps were set at a pitch of 27.56 um and each turned RAM at a height where a
VDD strap covers its lower vccd1 ring side and a VSS strap its upper vssd1 side. The grid then passed its
connectivity check. The release reads moved to port 0 in a trial copy of the page RAM wrapper, without the write
priority that a real change would need, so that run tests the wiring only.

A landscape 3:2 outline of the same area (2,317 x 1,545 um) cannot hold the ten macros unturned. Three rows of page
RAMs take 1,250 um of the 1,540 um core height, so a fourth row does not fit, and a row of two page RAMs and both
small RAMs is 2,325.8 um wide against 2,317.4 um. Three page RAMs a row fill nine places with eight page RAMs and one
small RAM, and the second small RAM (480 x 398 um) is larger than the 268 x 290 um left. Turning the small RAMs lets a
row of page, small, small, page fit in 2,161 um, but that row then leaves a spine of 156 um, the same wall as now.

Result
------

No floorplan of the three kinds gives fewer than 1.0 nets a track at 48%, and none came near a global route that
detailed routing could close. The best of them, the column floorplan as built, was not routed in detail: its global
route is 9,083 tracks short, and at 45% a route 39,086 tracks short left 147,436 markers after three detailed rounds
(run r09). The outline stays listed with its best figure, and run r09 routes the next floors in detail.

Not run: a registered read chain for the page RAMs in the column floorplan. It would take one 32-bit read bus off
the cut at page row 2 (about 32 of the 572 nets), which does not bring the cut under 1.0.
