Release 1.2
===========

Release 1.2 is the acknowledgment proxy of release 1.1, the same RTL at 30 sessions and 42% utilization, with a new
``clk_core`` tree that clocks the PHY RX input registers early and an ECO whose hold repair runs one pass at a time.
The tag is on commit 8576ba1. Run r29 is ``make signoff`` on a clean clone of that commit, with an empty build folder
and the flow's own thread count (8): synthesis, the layout, the whole sign-off command on the frozen level, the kit
update's ECO, the sign-off command on the ECO level and the own checks took 54.8 minutes together. ``make handoff``
then made the hand-off views of both levels from the same build folder (the integration notes, section Views of
both levels).

Verdicts
--------

::

    SIGNOFF OPEN ack_proxy (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    PASS edits: 241 cells added, removed or resized, of the 3298 that 8% of 41225 allow (0.58%)
    SIGNOFF OPEN ack_proxy_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    10 passed, 0 failed

The last line is the own checks (layout targets, scan shift and its case, four-state reset and its case, ECO trial,
IR feed points, correlation, ECO count, ECO correlation). The clone stood beside the lock, so the lock check ran and
passed. The record check passed on both levels against runs/signoff.csv, which the in-tree runs of run r27c wrote,
and every figure of report.json equals theirs.

Neither level is signed off. The one open item of both is the outline: the die is 1,571.36 x 2,358.24 um
(3,705,644 um2) at 42% utilization, against at most 3,581,000 um2 at 48%, listed in signoff/pending with the runs of
each kind of attempt at 48% (runs r08, r12, r17, r18, r26 and r28).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO, updated kit
     - release 1.1 (frozen, ECO)
   * - setup func ss, shift ss (ns)
     - +1.129, +8.731
     - +0.731, +8.580
     - +1.325, +0.914
   * - hold ss, ff (ns)
     - +0.264, +0.047
     - +0.271, +0.044
     - ff +0.051, +0.073
   * - port skew, clock skew (ns)
     - 0.374, 0.645
     - 0.391, 0.713
     - port skew 0.173, 0.208
   * - ``clk_core`` mean insertion at ss (ns)
     - 4.479
     - 4.715
     - 4.586, 4.905
   * - clock slew, worst register pin at tt (ps)
     - 120.2
     - 124.9
     - 144.6, 136.0
   * - ECO hold buffers, cells added, removed or resized
     -
     - 36; 241 of 3,298 allowed, no banned cell, no clock leaf sized
     - 695; 1,131
   * - reply latency, worst, on the final netlist
     - 12 cycles
     - 12 cycles
     - 12 cycles
   * - power on the workload, IR drop on the worst rail (estimates)
     - 127.2 mW, 0.11% (2.00 mV)
     - 128.1 mW, 0.11% (2.01 mV)
     - 126.8, 128.0 mW
   * - standard cells routed
     - 41,225 (31,614 synthesized)
     - 41,297
     - 41,259, 42,182
   * - bench, coverage, mutants
     - 12 of 12 runs; lines 98.98%, branches 98.05%; 28 of 30 and 16 of 20 caught
     - as frozen
     - the same

The port skew is larger because the 63 PHY RX input registers run 0.29 ns before the mean at ss on purpose; it stays
inside the 500 ps that sign-off allows registers on port paths. SRAM paths at ss, power and IR drop are estimates,
because the SRAM views are typical only. The worst paths, from the sign-off command's timing reports of run r29:

::

    frozen func ss setup +1.129  u_page_ram[5].u_sram -> u_buffer_manager.u_release.read_middle[12]$_DFF_P_ (clk_core)
    frozen func ff hold  +0.047  emu_st_data[19] -> u_emu_link.u_state_fifo.g_entry[3].entry_data[19]$_DFF_P_ (clk_emu)
    frozen shift ss setup +8.731 u_emu_link.u_release_fifo.g_entry[12].entry_data[0] -> ...read_data[0]
    ECO    func ss setup +0.731  u_page_ram[5].u_sram -> u_buffer_manager.u_release.read_middle[12]$_DFF_P_ (clk_core)
    ECO    func ff hold  +0.044  phy_rx_vector[24] -> u_rx_parser.input_vector[24]$_DFF_P_ (clk_core)
    ECO    shift ss setup +8.580 u_emu_link.u_release_fifo.g_entry[12].entry_data[0] -> ...read_data[0]

Changes from release 1.1
------------------------

- Clock tree (doc/plan.rst, Clock trees): the PHY RX input registers on leaves and a group of their own, two levels
  above the taps and 0.29 ns before the mean at ss (0.11 ns at ff); balancing against the latest register before
  any pad; the trunk and the branches that span 1 mm or more on a rule of twice the width and spacing; leaves sized
  up from 185 ps at ss, so the ECO sizes none. The early registers run as one part of their scan chain.
- ECO: the clock leaves are sized in the swap step; the func and shift repairs time ss and ff only; hold is
  repaired one pass at a time to 0.02 ns, where one call of the repair had inserted 611 buffers on this layout; the
  limits step sizes for setup after each round until setup is back at its starting figure.
- ``make hold-budget`` gives the hold budget of the port registers of a routed level (runs/hold_budget_r27.txt).
- Records of runs r26 to r28 (runs/r26_clock_tree_eco_hold.rst) and review rows J1 to J5 and K1 to K5.

Not in this release
-------------------

- The 48% outline (above, and runs r26 and r28).
- ``clk_core`` insertion of 4.48 ns at ss (4.72 ns in the ECO), against an aim of 2.5 ns.
- Mutants that the locked bench does not catch on the current RTL: the clock-gate mutant (not equal), the
  ``WinStart`` write-back compare of a bank 1 session (a real gap), and ``bank_block`` and the ``request_lost`` term
  (argued equivalent, not proved). Cases for them wait for the next bench release.
- The protocol model's two-session runs leave out give-ups together with window updates or pauses, and lost replies
  with both.
