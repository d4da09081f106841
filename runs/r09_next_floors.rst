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

Antennas
--------

The whole sign-off run on that layout found two nets over the antenna rule at page RAM write-data inputs::

    fail nets: 2 nets break an antenna rule: net12591 on met4 at u_page_ram[3].u_sram/din0[19] (ratio 451.20,
      at most 400.00), net695 on met4 at u_page_ram[6].u_sram/din0[2] (ratio 1162.53, at most 400.00)

The router's own check had passed them: it allows a met4 side-area ratio of 2,956 on those pins where sign-off's
OpenROAD check allows 400. OpenROAD now checks the routed design with sign-off's reading, and the repair stage puts a
diode beside every SRAM input of each net it names (8 diodes on the 2 nets), then routes them with the ``and2_0``
swaps. The repair took 17 minutes and left no marker.

Sign-off
--------

The whole command then ran on the final layout, made by the flow at commit 108d876::

    SIGNOFF FAIL ack_proxy (not signed off): 27 passed; failed: drc, record; open: goals
    fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (816.26, 1848.11) in ack_proxy
    fail die_area_um2: 3.6809e+06 (at most 3.581e+06) [open: ...]

The record failed because the outline, the cell count and the power moved with the change to 30 sessions and 42%;
a run with ``--record`` of the checks that give those figures renewed runs/signoff.csv. The DRC marker is a met3
hole of under 0.2 um2 that the router's checker does not look for, and stands in the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (32 sessions, 40%)
     - r09 (30 sessions, 42%)
   * - setup func ss, shift ss (ns)
     - +1.220, +8.686
     - +1.288, +8.407
   * - hold ss, ff (ns)
     - +0.274, +0.051
     - +0.293, +0.047
   * - slew and load
     - 2 pins over on one net
     - met
   * - antennas, router markers, LVS
     - clean
     - clean
   * - DRC
     - clean
     - 1 met3 hole
   * - clk_core insertion at ss, clock skew, port skew (ns)
     - 4.48, 0.540, 0.129
     - 4.72, 0.602, 0.233
   * - IR drop (fed at the met5 straps' ends from r09)
     - 0.05%, fed everywhere
     - 0.12% VDD, 0.11% VSS (estimate)
   * - die (um2), placed cells
     - 3,759,688, 42,477
     - 3,680,930, 41,604
   * - power (estimate)
     - 122.7 mW
     - 125.4 mW

The flow's timing report by mode and corner, on OpenROAD's extraction of the same layout, agreed with sign-off within
1 ps at every mode and corner (``make correlation``)::

    mode   corner         check    flow ns  sign-off ns  difference ps
    func   ss_100C_1v60   setup      1.289        1.288              1
    func   ff_n40C_1v95   hold       0.047        0.047              0
    shift  ss_100C_1v60   setup      8.408        8.407              1
    largest difference 1 ps against 50 ps

The clock trunk did not bring ``clk_core`` below its old insertion once routed: 4.72 ns at ss against 4.48 ns in r07
(32 sessions, tree builder), with a skew of 0.60 ns. On the placed 30-session design the tree builder alone had given
6.17 ns. The aim of 2.5 ns stays open (plan, Clock trees).
