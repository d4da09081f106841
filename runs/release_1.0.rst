Release 1.0
===========

Release 1.0 is the acknowledgment proxy at 30 sessions, routed flat on sky130hd at 80 MHz with its ten SRAMs, and its
ECO under the kit update. The tag is on commit de2c234. ``make signoff`` ran from a clean checkout of commit 0e214ef
(layout, both sign-off runs, ECO and own checks in 95 minutes on 8 threads), and again at de2c234 in the same
build folder, where every stage's inputs were unchanged and only the sign-off runs and own checks ran again (25
minutes). The own checks passed 9 of 9 there. At 0e214ef the layout check had failed the routed design's
utilization (50.9% against an allowance made for placement), which commit de2c234 corrects (run r11).

Verdicts
--------

::

    SIGNOFF OPEN ack_proxy (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN ack_proxy_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a checkout that stands alone and passes in the working tree. Neither level is
signed off. The one open item of both is the outline: the die is 3,680,930 um2 at 42% utilization against at most
3,581,000 um2 at 48% (runs r08, r09 and r12), listed in signoff/pending with that figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO, updated kit
   * - setup func ss, shift ss (ns)
     - +1.288, +8.407
     - +0.330, +8.284
   * - hold ss, ff (ns)
     - +0.293, +0.047
     - +0.317, +0.058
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
     - 125.4 mW, 0.12%
     - 126.6 mW, 0.12%
   * - standard cells routed, edits
     - 41,607
     - 43,220, 1,903 of 3,328 allowed, no banned cell

SRAM paths at ss, power and IR drop are estimates, because the SRAM views are typical only. Run r11 has the detail,
and the integration notes describe the hand-off views of both levels.

Not in this release
-------------------

- The 48% outline (above).
- ``clk_core`` insertion of 4.72 ns at ss (5.03 ns in the ECO), against an aim of 2.5 ns.
- Timing models of the ``shift`` mode.
- Three mutants survive with written arguments, not proofs.
