r12: the 48% outline routed in detail at 30 sessions
====================================================

Run r08 judged three kinds of floorplan at 48% by cut lines and global route, and routed none of them in detail.
This run takes the best of them, the two macro columns of five rows as built, at 30 sessions and the specification's
48% (trial settings ``flow/trials/t48.tcl``), through placement, the clock trees and detailed routing with the flow
at commit b2b4401 on 4 threads. The die is 1,539.16 x 2,309.28 um (3,554,369 um2, within the 3,581,000 um2 goal).

Cut lines
---------

``make cut-lines`` on the placed design::

    cut           at um  part                   width um   met2   met4 straps tracks   nets nets/track
    row 1        234.13  whole line               172.96    376    154     33    530    278       0.52
    row 2        675.73  whole line               172.96    376    154     33    530    554       1.05
    row 3       1154.45  whole line               579.60   1260    513    116   1773   1114       0.63
    row 4       1634.83  whole line               172.96    351    154     58    505    592       1.17
    row 5       2076.43  whole line               172.96    376    154     33    530    421       0.79

Page rows 2 and 4 stand at 1.05 and 1.17 nets a track, against 0.88 at the 40% outline that first routed. The
script then numbered the macro rows from the south, so its rows 2 and 4 are page rows 4 and 2 of the plan.

Nets by unit
------------

The same placement, with rows numbered north to south, the nets at each cut by unit and the cell density between the
cuts, is in ``runs/cut_tables/r12_t48_place.txt``, with CSV files beside it. Nets are counted through repair
buffers, from the driver's unit to the units of the loads beyond the cut.

.. list-table::
   :header-rows: 1

   * - cut
     - nets on tracks
     - SRAM pin nets
     - largest unit pairs
     - spine density north and south of the cut
   * - page row 2 (north)
     - 592 on 505
     - 130
     - session table to itself 277, APB registers 76, page RAM 0 and 4 read data 64, write data and address to page
       RAMs 0, 1, 4 and 5 41, parser to session table 34
     - 0.57, 0.67
   * - page row 4 (south)
     - 554 on 530
     - 142
     - buffer lists to themselves 183, page RAM 3 and 7 read data 64, write data to page RAMs 2, 3, 6 and 7 32,
       release to itself 30, release FIFO to itself 28
     - 0.59, 0.78

The session table drives, or loads beyond the cut, 388 of the 592 nets at the north cut, because the placer put its
cells on both sides. The buffer manager does so for 460 of the 554 at the south cut, most of them inside its lists.
The SRAM pin nets are the shared write data and address, the read addresses and enables, and the outer RAMs' read
data.

Routes
------

The global router's figure after the first rip-up of its first attempt is the one that run r09 recorded. The
route that detailed routing starts from comes from the flow's later attempt.

.. list-table::
   :header-rows: 1

   * - outline
     - tracks short after the first rip-up
     - tracks short where detailed routing starts
     - detailed route
   * - 48% (this run)
     - 51,006
     - 28,943 on 16,913 gcell edges; the router warns that 22% of the die asks for more than it can fill
     - 216,798, 240,830, 214,146 and 214,562 markers after the four rounds, each round ending with DRT-9910
       ("this layout does not close"); 10 minutes
   * - 45% (run r09)
     - 39,086
     - not recorded
     - 147,436 markers after three rounds
   * - 42% (the frozen outline, in this session's rebuild)
     - 18,865
     - 7,068
     - no marker

The markers do not fall from round to round, so the run was not taken further. The outline stays at 42% and its
die area stays in the pending list, now with the 48% detailed route as its evidence.
