r03: first placement
====================

The placed design: timing-driven global placement, scan stitching by location into eight
chains, port buffers, repair of slew, load and fanout (which builds the scan enable tree), and
detailed placement. Timing is at ss, 100 C, 1.60 V with placement parasitics, scan flops, clock
gates, 5% derates (10% on the SRAMs, whose view is typical only), uncertainty and ideal clocks,
with ``scan_en`` and ``test_mode`` left free. Every figure on an SRAM path is an estimate.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r03, routability trial
     - r04
   * - worst setup slack (ns)
     - -0.459
     - -3.419
     - +0.363
   * - total negative slack (ns)
     - -0.609
     - -4.192
     - 0.000
   * - worst hold slack, ideal clocks (ns)
     - 0.320
     - 0.306
     - 0.309
   * - cells without taps
     - 28,911
     - 29,269
     - 28,901
   * - cell area (um2)
     - 355,511
     - 359,368
     - 356,845
   * - overflow of a first global route (tracks)
     - over 70,000
     - 31,863
     - 31,881

The target of 0.625 ns below the core period is met in both r03 and r04, and clk_emu and clk_apb
meet with more than 5 ns to spare. The worst clk_core paths of r04::

     0.363  u_page_ram[4].u_sram/dout1[18]  u_buffer_manager.u_release.merged_data[18]$_DFF_P_/D
     0.554  u_scoreboard.queue[0][2]$_DFFE_PP_/Q  u_scoreboard.g_working[4].word_bits[21]$_DFF_P_/D
     0.764  u_buffer_manager.u_lists.walk_session[1]$_DFFE_PP0P_/Q  u_buffer_manager.u_lists.walk_span[11]$_DFFE_PP_/D

In r03 the worst path was the same SRAM read merge from the far corner
(``u_page_ram[3].u_sram/dout1[20]`` to ``merged_data[20]``, -0.459 ns), and repair could not bring
38 SRAM outputs under their 27.6 fF load limit. The RTL should register the page RAM data nearer
the RAMs, or merge it in the channel, before the 32-bit bus runs to the spine. The walk and
working-bitmap paths are 35 to 40 cells deep and hold the next half nanosecond.

The scan chains hold 1,128 flops each on clk_core (chain 5: 1,124), 179 on clk_emu and 88 on
clk_apb. The scan enable reaches 7,031 scan flops and the clock gates through 541 leaf nets of at
most 22 loads.

Faults met and fixes
--------------------

- Between r03 and r04 the RTL gained a synchronizer of the core reset in the APB slave
  (``u_apb_regs.u_core_reset_sync``). Its path was timed as synchronous and missed by 1.0 ns.
  We bounded it like the other crossings, and the global placement stage now fails on any path
  between two clocks that stays in a clock's own path group::

    crossings without a bound: clk_core to clk_apb: u_core_reset.stage[1]$_DFF_PN0_ to
    u_apb_regs.u_core_reset_sync.stage[0]$_DFF_PP1_

- A first global route overflows badly (r04): 24% of the die asks for more tracks than it has,
  and up to 659% near (455.4, 924.6) um, the corner of the bitmap RAM where channel 3 meets the
  spine. The west halves of both middle channels are the hottest, where the PHY buses, the
  bitmap RAM's ports and the read data of page RAMs 1 and 2 share the tracks. The channels are 32 to 39 um at this size, against about 52 in the plan. Routability-driven
  placement did not lower the overflow and cost 3.8 ns of slack, so we kept timing-driven
  placement alone. The channels grow with the core once the session count is raised; after that
  the plan's levers are pin order, bus merging and macro orientation.
- Soft placement blockages over the two middle channels lowered the overflow to 27,329 tracks
  and the worst spot to 307%, but pushed the channel logic away from the SRAM read pins, and the
  read merge from ``u_page_ram[4]`` fell to -0.959 ns. We took them out again; the bands of
  16 um, where the outer rows' read pins face the core edge, leave repair too little room at
  this size.
- In r04, 38 SRAM read outputs still drive about 0.17 pF against their 27.6 fF limit. Their
  buffers stand up to 150 um away, because the 16 um bands in front of the outer rows' read pins
  are full. A second repair after legalization left 128 such drivers, and soft blockages over the
  bands 130, so neither stayed. Wider bands (the plan's 26 um) should give the buffers their room.
- The layout check fails ``pin_sides`` at this size (r02).

Run times
---------

On 8 threads, r04: synthesis 5 s, floorplan with grid and scan swap 1 s, global placement with
scan stitching and repair 5 s, detailed placement and timing 1 s, equivalence of the placed
netlist 6 to 9 s, the early sign-off run 31 s, the layout check 4 s, the global route probe 5 s
and the picture 1 s. The CI targets take about one minute together.

Not checked
-----------

No clock tree, detailed route or extraction; hold is at ideal clocks and the slow corner only.
The global route is a probe with congestion allowed, not a stage of the flow.
