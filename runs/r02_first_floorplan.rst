r02: first floorplan
====================

The floorplan is derived from the synthesized netlist. Its cell area, with every flop counted
as its scan twin, is 325,571 um2; at 48% utilization over the core less the 2,657,733 um2 of the
ten SRAMs, the core is 3.334 mm2. The SRAM rows, the strips and the mirroring follow the
implementation plan, section Floorplan. The free height left by the five rows is shared as 10% for
each outer band, 18% for the outer channels and 22% for the two middle channels, which carry the
PHY buses. Each row's top edge then goes to the nearest line 0.8 um above the 6.9 um grid.

.. list-table::
   :header-rows: 1

   * - dimension (um)
     - plan, at 0.45 mm2 of cells
     - r02, at 0.326 mm2
     - r04
   * - core
     - 1,549 x 2,323
     - 1,491.32 x 2,235.84
     - 1,494.54 x 2,235.84 (die 2,241.28 high)
   * - strips
     - 12
     - 11.96
     - 11.96
   * - spine beside the page RAMs
     - 159
     - 101.20
     - 104.42
   * - spine beside row 3
     - about 565
     - 507.84
     - 511.06
   * - channels, north to south
     - about 52 each
     - 31.96, 31.96, 37.20, 31.96
     - 31.96, 38.86, 37.20, 31.96
   * - north and south bands
     - about 26 each
     - 20.14, 18.96
     - 15.96, 16.24

Faults met and fixes
--------------------

- The PHY groups do not fit the middle channel mouths. 67 pins on met3 need 45.6 um of edge, and
  the mouths hold 38 and 52 tracks::

    Warning: 67 pins spill 29 tracks past 1321.7 to 1347.66 um on met3

  The pins now spill past the mouth with a warning, and the layout check fails ``pin_sides``.
  The mouths grow with the core: at about 0.45 mm2 of cells the middle channels reach 52 um.
- The scan swap replaces each flop instance, and the router dropped every crossing bound that
  named one, as their instances were gone. The floorplan stage now reads
  the constraints after the swap.
- In a later floorplan (r04) the north band came out at 15.96 um, no met5 strap crossed it, and
  the grid builder could not join the top rails in the spine, under the north pins, to any strap.
  The die now has a 2.72 um margin north and south of the core, which keeps the rails inside the
  die and the north pins clear of them. The die stays 3:2.

Not checked
-----------

The grid's static drop is not computed before routing.
