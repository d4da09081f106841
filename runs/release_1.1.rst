Release 1.1
===========

Release 1.1 is the acknowledgment proxy at 30 sessions with the interfaces narrowed for the 48% outline, routed flat
on sky130hd at 80 MHz at 42% utilization with its ten SRAMs, and its ECO under the kit update. The tag is on commit
0ab24f4. Run r20 is ``make signoff`` on a clean clone of that commit, with an empty build folder and the flow's own
thread count (8): synthesis, the layout, the whole sign-off command on the frozen level, the kit update's ECO, the
sign-off command on the ECO level and the own checks took 57.5 minutes together. ``make handoff`` then made the
hand-off views of both levels from the same build folder in under 5 minutes (the integration notes, section Views of
both levels).

Verdicts
--------

::

    SIGNOFF OPEN ack_proxy (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    PASS edits: 1131 cells added, removed or resized, of the 3300 that 8% of 41259 allow (2.74%)
    SIGNOFF OPEN ack_proxy_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    10 passed, 0 failed

The last line is the own checks (layout targets, scan shift and its case, four-state reset and its case, ECO trial,
IR feed points, correlation, ECO count, ECO correlation). The lock check is not applicable in a checkout that stands
alone. The record check passed on both levels: every recorded figure came out within its tolerance of
runs/signoff.csv, which the in-tree runs of run r17 wrote, and each figure below equals the README's to the digit it
gives.

Neither level is signed off. The one open item of both is the outline: the die is 1,571.36 x 2,358.24 um
(3,705,644 um2) at 42% utilization, against at most 3,581,000 um2 at 48%, listed in signoff/pending with the runs of
each kind of floorplan tried at 48% (runs r08, r09, r12, r16 and r17). At 48% the frozen level routes and signs off
but for 29 clock pins 1.7 ps over the tt slew limit, and the ECO on it does not route (run r17).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO, updated kit
   * - setup func ss, shift ss (ns)
     - +1.325, +8.784
     - +0.914, +8.707
   * - hold ss, ff (ns)
     - +0.294, +0.051
     - +0.366, +0.073
   * - port skew, clock skew (ns)
     - 0.173, 0.519
     - 0.208, 0.596
   * - ``clk_core`` mean insertion at ss (ns)
     - 4.586
     - 4.905
   * - clock slew, worst register pin at tt (ps)
     - 144.6
     - 136.0
   * - reply latency, worst, on the final netlist
     - 12 cycles
     - 12 cycles
   * - RX throughput
     - 2.56 Gb/s
     - 2.56 Gb/s
   * - DRC, LVS, antennas, router markers, slew and load
     - clean
     - clean
   * - power on the workload, IR drop on the worst rail (estimates)
     - 126.8 mW, 0.11% (2.00 mV)
     - 128.0 mW, 0.11% (2.00 mV)
   * - standard cells routed, edits
     - 41,259 (31,614 synthesized)
     - 42,182; 1,131 of 3,300 allowed, no banned cell
   * - bench, coverage, mutants
     - 12 of 12 runs; lines 98.98%, branches 98.05%; 28 of 30 and 16 of 20 caught
     - as frozen

SRAM paths at ss, power and IR drop are estimates, because the SRAM views are typical only. The worst paths, from the
sign-off command's timing reports of run r20:

::

    frozen func ss setup +1.325  u_page_ram[5].u_sram -> u_buffer_manager.u_release.read_middle[29]$_DFF_P_ (clk_core)
    frozen func ff hold  +0.051  apb_pwdata[28] -> u_apb_regs.held_data[28]$_DFF_P_ (clk_apb)
    frozen shift ss setup +8.784 u_emu_link.u_release_fifo.g_entry[6].entry_data[5] -> ...read_data[5]
    ECO    func ss setup +0.914  u_page_ram[5].u_sram -> u_buffer_manager.u_release.read_middle[29]$_DFF_P_ (clk_core)
    ECO    func ff hold  +0.073  apb_pwdata[26] -> u_apb_regs.held_data[26]$_DFF_P_ (clk_apb)
    ECO    shift ss setup +8.707 u_emu_link.u_release_fifo.g_entry[6].entry_data[5] -> ...read_data[5]

Runs of the figures
-------------------

Every figure above is run r20's. The layout is run r17's 42% layout of the narrowed RTL (runs/r17_outline_48.rst):
the in-tree runs at commit ecabe26 that wrote runs/signoff.csv gave the same figures.

Changes from release 1.0
------------------------

- RTL: the session table in two banks, each with its own registered result and its own decode of register accesses;
  the bank choice registered as a third lookup stage; the release pointer, list flags and rate table selected at
  their source; the page read merge split in three; the banks take the register write data as the APB side holds it
  (run r16, run r17). Reply latency stays at 12 cycles. A session register access takes 2 core cycles instead of 1.
- Layout: the clock leaves whose registers pass 200 ps at ss on the placement's estimate go up one size after the
  tree; the global route where detailed routing starts is 3,549 tracks short, against 7,068 for release 1.0.
- ECO: its timing uses OpenROAD's extraction and agrees with sign-off within 1 ps; the route limits count rounds,
  not wall time, so two runs from one frozen database give equal results (run r15); the slew and load repair takes
  up to six rounds.
- Hand-off: timing models of the ``shift`` mode at ss, tt and ff for both levels (run r13); the integration notes tell
  the chip to derate the models' delay arcs.
- Mutants: two surviving mutants of release 1.0 are proved equal at the ports by k-induction (run r14); the third,
  the clock-gate mutant, is shown not equal on the final netlist.

Not in this release
-------------------

- The 48% outline (above).
- ``clk_core`` insertion of 4.59 ns at ss (4.91 ns in the ECO), against an aim of 2.5 ns.
- Mutants that the locked bench does not catch on the current RTL: the clock-gate mutant (not equal), the
  ``WinStart`` write-back compare of a bank 1 session (a real gap), and ``bank_block`` and the ``request_lost`` term
  (argued equivalent, not proved). Cases for them wait for the next bench release.
- The protocol model's two-session runs leave out give-ups together with window updates or pauses, and lost replies
  with both.
