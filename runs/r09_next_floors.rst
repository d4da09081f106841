r09: 30 sessions, the next floors in detail, and the 42% design to sign-off
==========================================================================

Run r08 found no floorplan that routes at 48%. These runs set the session count to 30, route 45% and 42% in detail,
and take the 42% design through the flow at commit 0a9234d and the whole sign-off command.

Session count
-------------

Placed at 42% before the clock tree, 32 sessions gave 37,596 cells and 30 sessions 36,623; synthesis gave 31,800 and
31,210 cells, and 9,416 and 9,146 registers. The specification plans about 36,000 placed cells, so the design moved
to 30 sessions (commit 1a48333). The bench, coverage and mutants pass at 30. The cell area with scan flops fell only
2.6% (437,358 to 426,171 um2), so the count does not change what routes.

Detailed routes
---------------

.. list-table::
   :header-rows: 1

   * - floor
     - die (um)
     - global route, tracks short
     - detailed route
   * - 45%
     - 1,552.04 x 2,328.32
     - 39,086
     - 147,436 markers after three rounds; the router stopped (DRT-9910, "this layout does not close")
   * - 42%
     - 1,566.30 x 2,350.08
     - 18,865
     - 336, 9 and 0 markers after the three finishing rounds; 23 minutes on 8 threads

The 42% run was made twice, as a trial on 6 threads and then in the main build on 8, with the same global route and
the same markers after each round. At 32 sessions, 42% was 28,448 tracks short and was stopped during detailed
routing.

Repair after routing
--------------------

The first 42% run mended slew and load on OpenROAD's extraction of the routed design (the extraction that sign-off
runs) before the router's own repair rounds. It found 92 slew and 52 load violations within a 20% margin, added 89
buffers and resized 64 cells, and rerouted 364 nets, which left 15 markers at the corners of the bitmap and link RAMs
after 25 minutes::

      6 at ( 490.89 974.97 ) - ( 492.96 976.38 ): more nets than tracks
      5 at ( 1064.83 972.12 ) - ( 1074.40 978.34 ): more nets than tracks
    [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.
    repair round 1: 15 markers left

That pass was dropped. The repair now runs only on the router's extraction with a 30% margin (14 minutes, no marker
left), and the timing report on OpenROAD's extraction of the final layout finds no slew, load or fanout violation at
either corner.
