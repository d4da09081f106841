r00: checks seen to fail
========================

Each check of the flow was run once on a planted fault, on the placed design of r03.

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - result
   * - constraints read cleanly
     - a crossing bound naming ``u_nothing.here*`` and an input delay on a port that does not exist
     - the stage stops: the file ``does not read cleanly``
   * - no unconstrained endpoint
     - the PHY TX output delays taken out
     - ``unconstrained endpoints``
   * - legal macros
     - page RAM 1 moved onto page RAM 0
     - ``illegal macros: u_page_ram[0].u_sram overlaps u_page_ram[1].u_sram``
   * - supplies connected
     - one buffer's VPWR disconnected
     - ``1 supply pins off the grid, such as rebuffer9/VPWR``
   * - crossings bounded
     - the bound on the core reset indication into the APB slave taken out
     - ``crossings without a bound: clk_core to clk_apb ...``
   * - equivalence with the RTL
     - one nand2 of the placed netlist turned into a nor2
     - exit 2 (inconclusive) after 8 minutes, which fails the target; the good netlist passes in
       under 10 s
   * - layout check
     - the case in ``tests/cases`` (a turned macro, a macro off its grid line, a buffer in a
       keep-out, a PHY pin on the south edge, a signal pin on met5, a plain flop, no chains, a mux4)
     - fails the nine targets it names, as ``make check-layout-case`` shows
