r05: session count and placement at 32 sessions
===============================================

The specification allows 8 to 32 sessions and asks for the count that comes nearest 36,000 placed cells. We
synthesized the same RTL at three counts and placed two of them (ss, 100 C, 1.60 V, 5% derates, 10% on the SRAMs,
ideal clocks, scan flops stitched). Every figure on an SRAM path is an estimate, since the SRAMs have a typical view
only.

.. list-table::
   :header-rows: 1

   * - SESSIONS
     - synthesized cells
     - registers
     - placed cells (no taps)
     - clk_core worst slack (ns)
   * - 16
     - 24,211
     - 7,031
     - 28,901
     - +0.363 (r04)
   * - 24
     - 27,692
     - 8,113
     -
     -
   * - 30
     - 30,241
     - 8,922
     - 36,696
     - -1.415
   * - 32
     - 32,101
     - 9,416
     - 38,602
     - -0.046

The slope is about 440 synthesized cells a session, and placement adds 19 to 20%. Thirty sessions came nearest, but
the bench fails at every count that is not a power of two (24 and 30: MPDUs are released before they are due), so we
set 32, the nearest count at which the design works, and list the fault. At 30 sessions the first placement missed by
1.415 ns on the buffer manager's walk start (a 30-way select of the release pointer followed by a subtraction in one
cycle) and by 0.56 ns on the scoreboard's accept (classification, bit lookup and 256-bit clear in one cycle). Both
were split over two cycles; at 32 sessions the worst paths are now the session lookup from the parser's TID capture::

    -0.046  u_rx_parser.header_tid[1]$_DFF_PP0_/Q  u_session_table.lookup_win_start[7]$_DFF_P_/D
    -0.026  u_rx_parser.header_tid[1]$_DFF_PP0_/Q  u_session_table.lookup_win_start[1]$_DFF_P_/D

This is inside the 0.625 ns that the placed-timing target allows. clk_emu keeps 5.66 ns and clk_apb 17.24 ns. Hold
with ideal clocks is +0.299 ns. The core grew to 1,545.14 x 2,312.00 um at 48.0%, and the channels to 45.8, 52.7,
57.9 and 45.8 um, so the 67 PHY pins now fit their channel mouths and every layout target of check_layout passes.
The eight chains hold 1,525 flops each on clk_core, and the rest on clk_emu and clk_apb.

Not run here: clock trees, routing and a global route at this size; the r04 route probe overflowed at 16 sessions.
