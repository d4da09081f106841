r06: first routes, and the floorplan that routes
=================================================

The placed design of r05 (32 sessions, 48%) was the first to be routed. Every run below is a global route of the
placed design with congestion allowed, at ss, 100 C, 1.60 V for the placed timing, with ideal clocks. Overflow is the
global router's total of tracks short; the net counts are the nets with pins on both sides of a line across the
middle of a macro row, which must pass through the spine or a 12 um strip.

Cause
-----

The SRAM LEFs obstruct met1, met2 and met3 over 99% of their area and met4 over 97%, so a macro row is a wall from
the strip to the spine. The placer counts the outer channels and bands as free area and filled them with logic of
every unit (41% of the cell area lay outside the spine in r05). That logic talks to the rest through the spine beside
rows 1, 2, 4 and 5, which at 155 um offers about 500 vertical tracks on met2 and met4. The congestion report of the
first route put 87% of the overflow on gcells over macros, where the router had spilled what the spine could not
carry::

    [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill, up to 416% near (455.4, 966.0) um.
    row2.E.V   overflow 6310 on 3766 gcells, 6273 of it over the macro
    row5.W.H   overflow 2691 on 1624 gcells, all of it over the macro

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - band, channel shares
     - outer gaps blocked
     - placement
     - overflow (tracks)
     - nets across row 2 / row 4
     - placed WNS (ns)
   * - r05
     - 48%
     - 0.10, 0.18 0.22 0.22 0.18
     - no
     - timing
     - 34,540
     - 688 / 684
     - -0.046
   * - t1
     - 48%
     - 0.10, 0.18 0.22 0.22 0.18
     - yes
     - timing
     - 15,335
     - 677 / 515
     - +0.866
   * - t4
     - 42%
     - 0.10, 0.18 0.22 0.22 0.18
     - no
     - timing
     - 15,290
     - 676 / 634
     - +0.399
   * - t3
     - 42%
     - 0.10, 0.18 0.22 0.22 0.18
     - yes
     - timing
     - 4,626
     - 598 / 576
     - -0.464
   * - t5
     - 42%
     - 0.10, 0.18 0.22 0.22 0.18
     - yes
     - routability
     - 4,157
     - 683 / 667
     - -0.799
   * - t9
     - 48%
     - 0.08, 0.11 0.31 0.31 0.11
     - yes
     - timing
     - 8,061
     - 668 / 438
     - -0.331
   * - t8
     - 45%
     - 0.08, 0.11 0.31 0.31 0.11
     - yes
     - timing
     - 5,288
     - 714 / 437
     - -0.289
   * - t7
     - 42%
     - 0.08, 0.11 0.31 0.31 0.11
     - yes
     - timing
     - 850
     - 665 / 475
     - +0.285
   * - t11
     - 42%
     - 0.08, 0.11 0.31 0.31 0.11
     - yes
     - routability
     - 483
     - 691 / 479
     - +0.434
   * - t10
     - 40%
     - 0.08, 0.11 0.31 0.31 0.11
     - yes
     - timing
     - 203
     - 641 / 458
     - +0.396

A partial blockage at 40% density over the spine next to the middle channels (t6) raised the overflow to 6,039, and
a soft blockage over the spine beside row 1 moved the congestion to the link RAM, so neither stayed. Soft blockages
at the bitmap and link RAM corners made detailed routing worse (709 and 1,785 markers left, against 379 without).

Detailed routes
---------------

After the clock tree the global route of t10 failed without congestion allowed: 693 nets must cross into the north
end, where the router counts 710 tracks. With congestion allowed, the detailed router left markers where the wires of
the scoreboard's working bitmap crowd the bitmap RAM's corner by the wide spine::

    [WARNING DRT-9910] 754 violations are left after 16 rounds; this call does not close the route.
    454 of them within 100 um of (450, 950); 34 between the west pins phy_tx_vector[10] to [30], on met4

The TX group had fallen to one met3 track per pin (66 pins in 131 tracks), so the router's met4 stubs at the edge
sat 0.68 um apart. A pin margin of 0.5 um in place of 1.5 um gives the group two tracks a pin.

.. list-table::
   :header-rows: 1

   * - run
     - changes on t10
     - markers after detailed route
   * - t13
     - clock tree without non-default rules
     - 754
   * - t16
     - and routability-driven placement, pin margin 0.5 um, global route adjustments 0.15 on met1 and 0.1 on met2
     - 379
   * - t16, repaired
     - finish_route, a further detailed route, finish_route
     - 161, then 24 to 150 while the route went on

So the flow now places at 40% with the outer gaps blocked and routability-driven placement, and follows the detailed
route with up to four rounds of marker repair and further routing.

Not checked
-----------

The trials ran at 32 sessions with the same RTL; a trial at 30 sessions gave 36,952 placed cells against 37,298 at
32, too small a difference to change the session count. No trial was extracted or signed off.
