r32 to r34: the starting SN and the APB response, through the layout again
==========================================================================

Two RTL faults were repaired after release 1.2, and the frozen level was laid out again from the repaired RTL.

- Each session entry kept one 12-bit register for the starting SN and the running ``WinStart``. The scoreboard's
  write-back overwrote the starting SN, so a session enabled again without a ``SESSION_SN`` write started at its
  last ``WinStart``. Each entry now keeps the written starting SN in a register of its own, and every enable loads
  ``WinStart`` from it and hands it to the buffer lists as the release pointer (``session_bank``, 12 flops and a
  clock gate per entry, 360 flops at 30 sessions).
- ``response_error`` in ``apb_regs`` was cleared by the core reset, while the APB side can still end a transfer on
  its synchronized acknowledge for up to two ``clk_apb`` edges after that reset. An unmapped or read-only access
  then ended without ``apb_pslverr``. The bit now has no reset, like ``response_data``, so the response holds from
  the acknowledge until the next request is captured, and the crossing's written reason holds through a core reset.

The bench's new release adds both cases. On the RTL of commit fba17f8 it fails exactly these two runs, with 15 of
17 passing::

    fail run/test=reset_core: ... write of 400 with rst_core_n asserted 184 ns after the transfer began: apb_pslverr 0, data 00000000
    fail run/test=config: ... read of 23c: 072d072d with apb_pslverr 0, expected 06a406a4 with 0

On the repaired RTL (commit e08ef5f) the bench passes 17 of 17, coverage passes (lines 98.98%, branches 98.05%),
and the mutants catch 28 of 30 and 16 of 20 as before. The survivors are the same six kinds. Their numbers moved by
one with the RTL: the clock-gate mutant is now 13, the ``next_page`` mutant of ``buffer_release`` 27 and the
``rx_active`` mutant of the parser 90.

Run r32: the die grows with the cells
-------------------------------------

Run r32 is ``make signoff`` in the working tree at commit e08ef5f, 8 threads, stopped once the frozen level's
sign-off had ended. Synthesis gave 32,364 cells against 31,614 (9,797 registers). The floorplan sizes the die from
the synthesized cell area at 42% utilization, so the die grew to 1,578.72 x 2,369.12 um (3,740,177 um2) from release
1.1's 1,571.36 x 2,358.24 um, and every macro and pin moved with it::

    SIGNOFF FAIL ack_proxy (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults
    goals die_area_um2 fail 3.7402e+06 (at most 3.581e+06)

The chip's floorplan holds the outline and pin places of release 1.1, and a die 0.9% larger also takes the block
further from the specification's outline. The flow therefore keeps release 1.1's outline when one is given
(setting ``die_outline``). The repaired netlist's cells with scan flops, 450,756 um2, fill it to 43.4% at synthesis.
The layout check then holds the placed and routed utilization to that fill (setting ``outline_utilization``), and
the floorplan stage stops if a netlist's fill is more than half a point away from it.

Run r33: the kept outline
-------------------------

Run r33 is ``make signoff`` in the working tree at commit 367f565, 8 threads. The layout is routed with no marker and
each level's sign-off passes every check but the die and the record, whose cell, area, wire and endpoint figures had
moved by more than 2%::

    SIGNOFF FAIL ack_proxy (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ack_proxy_eco (not signed off): 29 passed; failed: record; open: goals; not applicable: rebuilt, levels, faults
    record synth_cells fail 32364, recorded as 31614 (within 632)
    PASS edits: 545 cells added, removed or resized, of the 3497 that 8% of 43713 allow (1.25%)
    FAIL utilization: 52.4% of the core less macros, routed, target 42% at synthesis and up to 10 points more

The own checks passed 9 of 10. The layout check's routed utilization failed against 42% plus 10 points, a bound
that the repaired netlist never had in the kept outline. Against its own 43.4% it passes at 52.4%, and the ECO count
check had already passed with the same layout. The sign-off command's record option then renewed the record from
r33's databases (``--only bench,size,placement,routing,power,slack,constrained,exceptions --record`` on each
level, commit 6dd3bea). ``make handoff`` made both levels' views from r33 (the integration notes, section Views of
both levels).

.. list-table:: Release 1.2 (run r29) against run r33, sign-off figures at ss unless stated
   :header-rows: 1

   * - figure
     - r29 frozen
     - r33 frozen
     - r29 ECO
     - r33 ECO
   * - setup, func / shift (ns)
     - +1.129 / +8.731
     - +0.981 / +8.616
     - +0.731 / +8.580
     - +0.596 / +8.432
   * - hold at ss / ff (ns)
     - +0.264 / +0.047
     - +0.255 / +0.049
     - +0.271 / +0.044
     - +0.264 / +0.048
   * - ``clk_core`` insertion (ns)
     - 4.479
     - 4.708
     - 4.715
     - 4.950
   * - port skew, clock skew (ns)
     - 0.374, 0.645
     - 0.393, 0.679
     - 0.391, 0.713
     - 0.413, 0.758
   * - clock pin slew at tt (ps)
     - 120.2
     - 126.7
     - 124.9
     - 133.1
   * - cells, synthesized / routed without fill and taps
     - 31,614 / 41,225
     - 32,364 / 43,713
     - 41,297
     - 43,861
   * - delay cells / ECO edits of the 8% allowed
     - 143
     - 347
     - 241 of 3,298
     - 545 of 3,497
   * - ECO hold buffers, leaves sized
     -
     -
     - 36, 0
     - 80, 0
   * - power on the workload (mW, estimate)
     - 127.2
     - 128.0
     - 128.1
     - 129.0
   * - static IR drop, worst rail (estimate)
     - 0.11% (2.00 mV)
     - 0.11% (2.01 mV)
     - 0.11% (2.01 mV)
     - 0.11% (2.01 mV)
   * - die (um2)
     - 3,705,644
     - 3,705,644
     - 3,705,644
     - 3,705,644

The worst setup path of both levels now runs from a page RAM's read port to ``u_buffer_manager.u_release.read_middle``
(an estimate, since the SRAMs have typical views only). The worst hold at ff is a state link input into its FIFO
entry on both levels. The new layout has 347 delay cells where release 1.2 had 143, so the ECO swaps more cells and
repairs hold with 80 buffers (7 rounds, mean 11.3 um and at most 52.2 um from their pins). Its edits rise to 545,
still 1.25% of the cells. No clock leaf is sized, the frozen tree check passes with no change, and the incremental
route ends with no marker.

Run r34: a clean checkout
-------------------------

Run r34 is ``make signoff`` on a clean clone of commit 6dd3bea with an empty build folder, 8 threads, and an
environment holding only the tool paths. It took 64.2 minutes while CI and another layout run shared the machine::

    SIGNOFF OPEN ack_proxy (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN ack_proxy_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    10 passed, 0 failed

Every figure of both report.json files equals run r33's but the simulator's run time, and the record check passed
on both levels. The last line is the own checks, the layout check among them. The clone stood apart from the lock,
so the lock check was not applicable there. It passed in the working tree.

Not run
-------

- The 48% trials were not run again with the repaired RTL. Their settings size the die from the utilization as
  before.
- ``make model`` was not run. The protocol models hold no register of the session table.
