r10: kit update and its ECO on the frozen layout
================================================

The kit update was applied by ``make kit-update`` and the ECO stage ran on a copy of the frozen final layout of r07
(42,477 standard cells, 183 banned). The ECO's steps ran through make on 4 threads, the sign-off command with
``-j 3``. SRAM paths at ss are estimates, because the SRAM views are typical only.

Extraction rules
----------------

The first trial extraction raised the rules' Metal 1 to 4, which the rules count from li1, so li1 to met3 rose and
met4 did not::

    ss, max rules               744.4      815.2    1.095      (before)
    ss, max rules               744.4      833.7    1.120      (layers mapped through the LEF)
    ss setup WNS                1.265      0.699   -0.566

The rules copy now maps layer names through the technology LEF and checks each table's width.

ECO steps
---------

.. list-table::
   :header-rows: 1

   * - step
     - run time
     - result
   * - swap
     - 2 s
     - 121 dlygate4sd3_1, 34 dlygate4sd1_1, 12 dlygate4sd2_1, 13 clkdlybuf4s50_1, 3 clkdlybuf4s25_1 to buf_1
   * - func
     - 18 to 35 s
     - hold at ff -0.135 ns (38 endpoints) to +0.053; 627 hold buffers, 96 resized, 35 slew buffers
   * - shift
     - 20 to 36 s
     - hold at ff +0.030 to +0.078 ns; 170 hold buffers for the 0.05 ns margin
   * - route
     - 3,114 s
     - 1,494 nets routed again; 13, 9, 8 and 7 markers after the rounds; 32 antenna violations, then none
   * - clean
     - 312 s
     - 8 markers at the bitmap RAM's south-east corner; 65 nets within 3 um routed again, no marker left
   * - limits
     - 39 s
     - 4 pins over the slew limit at ss; 5 resized, 2 buffers; no marker, no antenna violation
   * - final, stream
     - 5 s, 54 s
     - fill, DEF, netlists, GDS; the router's check finds no marker

The route step of this run had one more detailed route after its last round than the committed script, which stops
after the last round. Running the limits, final and stream steps again gave the same DEF.

Results
-------

``eco_count.py`` on the frozen and ECO DEFs::

    added 1109, removed 0, resized 240; moved 12, not counted
    PASS edits: 1349 cells added, removed or resized, of the 3398 that 8% of 42477 allow (3.18%)
    PASS banned: 0 banned instances

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, updated kit (ECO timing)
     - ECO (ECO timing)
     - ECO (sign-off)
   * - setup, func, ss
     - +0.699 ns
     - +0.527 ns
     - +0.562 ns
   * - setup, shift, ss
     - +8.564 ns
     - +8.561 ns
     - +8.505 ns
   * - hold, ss
     - +0.362 ns
     - +0.483 ns
     - +0.409 ns
   * - hold, ff
     - +0.080 ns
     - +0.112 ns
     - +0.079 ns
   * - pins over the slew and load limits
     - 11 pins
     - 0 pins
     - 1 pin
   * - standard cells
     - 42,477
     - 43,586
     -

The sign-off command's timing group on the ECO passes 42 of 42 slack items and fails electrical::

    fail slew/func/ss_100C_1v60: 1 pins over; worst _28172_/A 1.517 ns (at most 1.5)
    fail slew/shift/ss_100C_1v60: 1 pins over; worst _28172_/A 1.517 ns (at most 1.5)

``_28172_/A`` is the end of a 440 um net from ``rebuffer1483`` (inv_4), which the ECO did not touch and which the
raised capacitance puts over the limit. The stage's own extraction reads it under the limit. A repair margin of 20%
instead of 10% buffered long nets into the worst setup path (ss slack +0.04 ns in the stage's own timing) and left
six pins over the limit after routing, so it was not kept.

The logic and layout groups on the same ECO (``--only logic,layout``) passed size, structure, grid, placement,
macros, crossings, equiv, antenna, frozen (8 of 8 items: ports, logic, pins, pin order, outline, clock tree, via4
and met5), routing (6 of 6, no router marker, open or short), power (123.6 mW, of it 101.7 mW SRAMs, an estimate)
and ir (0.05%), in 26 minutes. Its frozen figures are 985 cells added, 240 resized, none removed, 12 moved (the
count above also holds the 124 diodes). The rtl check failed::

    fail registers: 282 of 9146 registers' next states differ from the RTL: u_apb_regs.response_data[1], ...
    note: 270 registers of the final netlist have no partner: u_buffer_manager.u_lists.disable_pending[30], ...

The copied frozen layout was built at 32 sessions, and the RTL has since gone to 30 (commit 1a48333), so sessions 30
and 31 have no partner in the RTL. equiv, which compares the ECO's netlist with the frozen layout's own synthesized
netlist, passes. The rtl check needs the ECO on a frozen layout rebuilt from the present RTL.

Not run: the function, decks and project groups (no whole sign-off run), and the ECO on a rebuilt frozen layout.

ECO of the present frozen layout
--------------------------------

``make eco`` then ran on 8 threads on the frozen layout of run r09 (30 sessions, 42%, 41,604 cells). It swapped the
175 delay cells for ``buf_1`` and repaired each mode at ss and ff on the raised rules::

    before repair   func  ff  hold  -0.086 ns, total -2.158 ns, 51 endpoints
    after repair    func  ff  hold  +0.072 ns;  ss setup +0.472 ns
    after repair    shift ff  hold  +0.062 ns;  ss setup +8.175 ns

The route of the 2,394 changed nets took 47 minutes and left 61, 23, 22 and 17 markers after its rounds, and the
antenna rounds 63, 2 and 1 violations. The clean-up step, which routes the nets near the markers again, ran 33
minutes and still left shorts, so the next step stopped on its extraction::

    [ERROR RCX-0577] 35 faults of the layout; no parasitics are kept.

This ECO therefore has no database, count or sign-off run. At 42% the ECO's hold buffers crowd the same RAM corners
as the frozen route, and the clean-up step needs a wider reach or fewer rerouted nets. The figures in the table above
are those of the ECO of the r07 copy.
