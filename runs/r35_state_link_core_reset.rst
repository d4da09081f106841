r35 to r38: the state link in a core reset, through the layout again
=====================================================================

The state FIFO's write side learned of a core reset only through the link request, which reaches ``clk_emu`` in
two stages, so ``emu_st_ready`` stayed high for up to three ``clk_emu`` edges after ``rst_core_n`` fell and the
messages taken then were lost in the reset. ``rst_core_n`` now also clears a two-stage synchronizer on ``clk_emu``
(``u_core_reset_emu``), whose output gates the write enable and ``emu_st_ready``. The bench's new release offers
state messages back to back while ``rst_core_n`` falls at 0.7 ns steps across two ``clk_emu`` periods. On the RTL of
commit 12a82de it fails that run alone, 16 of 17 passing::

    fail run/test=reset_core: BENCH FAIL: 12 errors in test reset_core, after: ERROR at 21815.49 ns, core cycle 1746: emu_st_ready is high in the core reset

On the repaired RTL the bench passes 17 of 17, coverage passes (lines 98.98%, branches 98.05%), and the mutants
catch 28 of 30 and 16 of 20 with the same six survivors and numbers as before.

Run r35: a test-mode path to the port
-------------------------------------

The first repair (commit 517c882) took the gate from a ``reset_sync``, whose output in test mode is the pin through
a mux. Run r35 is ``make signoff`` in the working tree at that commit, 8 threads. The timer does not sensitize that
mux with ``test_mode`` held low, so it timed ``rst_core_n`` through the mux to ``emu_st_ready`` against the port's
10 ns output budget, 2.5 ns of the 12.5 ns reset bound. The routed repair saw that endpoint at -1.152 ns, could not
mend it, and weighed its round on the total slack::

    [INFO RCX-0910] Routed: setup slack -0.674, total -0.674, hold slack 0.070, pins at or over limits 33.
    [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack -1.180, total -1.180, hold slack 0.070, pins at or over limits 0; ...

The round that mended the routed slew and load limits was undone, and the frozen level's sign-off failed::

    fail slew/func/ss_100C_1v60: 20 pins over; worst _32755_/B1 2.081 ns (at most 1.5), _32320_/A1 2.081 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 6 pins over; worst load_slew13607/X 113.3 fF (at most 81.49), _24031_/X 216.9 fF (at most 185.9)

The flow's own timing report on OpenROAD's extraction read +0.422 ns of setup at ss and +0.057 ns of hold at ff
(runs.csv), and the run was stopped there. The mutation run on that RTL also drew a new survivor, the inverted ``test_mode`` select
of the gate's synchronizer. The gate is now a ``sync_bit`` whose reset is the pin (commit ed29728). It falls with the
pin and rises on the second ``clk_emu`` edge after it, the only path from the pin to the port is the flops' clear arc,
and in test mode its second stage is an ordinary scan flop.

Run r36: one pin 1 ps over
--------------------------

Run r36 is ``make signoff`` in the working tree with that RTL, 8 threads. Synthesis gave 33,705 cells against 32,489
for r35's RTL, with 0.15% more area. The route ended with no marker and the repair kept its round (setup +1.367 ns,
no pin at or over a limit on the router's extraction), but sign-off found one pin over::

    fail slew/func/ss_100C_1v60: 1 pins over; worst remap13458/B 1.501 ns (at most 1.5)
    SIGNOFF FAIL ack_proxy (not signed off): 27 passed; failed: electrical, record; open: goals; ...

The pin is the far load of a 1,418 um net from a ``buf_4`` that the repair had added beside the net's driver. The
router's extraction reads that net at 0.290 pF against OpenROAD's 0.312 pF, and its slew at 1.369 ns, inside the
limit but over the repair's 30% margin. In this crowded layout the repair keeps less than its margin in hand. The run
was stopped during the ECO level's sign-off.

Two endings of the repair stage were tried on r36's routed database (``5_2_route.odb``) outside the build:

- Rounds on OpenROAD's extraction that call the resizer's repair with a 5% margin. Its buffers went to far sites in
  the full rows, and the one pin over became 12, then 7 and 1 after four rounds, so the stage's closing check
  stopped it with an error, as it must.
- Rounds on OpenROAD's extraction that give the driver of each net with a pin over its limit the next drive
  strength. The first round took ``load_slew17244`` from ``buf_4`` to ``buf_6``, and the second found no pin over.

The second is now the repair stage's last step (commit f87d2c6), and the stage fails if a pin is still over after
four rounds. The flow's timing report also measures ``rst_core_n`` to the fall of ``emu_st_ready`` with clear arcs
timed: 3.902 ns at ss and 1.246 ns at ff on r36, against the interface specification's 5 ns. On r35's layout, through
the ``reset_sync`` gate, it was 4.193 ns at ss.

Run r37: both levels
--------------------

Run r37 is ``make signoff`` in the working tree at commit f87d2c6, 8 threads, restarted at the repair stage, since
synthesis, placement, tree and route were unchanged from r36. The repair's last step sized the same driver in its
first round and found no pin over in its second. Both levels passed every check but the record, which the change had
moved beyond its tolerance::

    SIGNOFF FAIL ack_proxy (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ack_proxy_eco (not signed off): 29 passed; failed: record; open: goals; not applicable: rebuilt, levels, faults
    fail synth_cells: 33695, recorded as 32364 (within 647)
    fail setup_slack_ns: 1.4111, recorded as 0.98077 (within 0.25)
    10 passed, 0 failed

The last line is the own checks. The record option then renewed both levels' figures from r37's databases
(commit 50cd221), and ``make handoff`` made both levels' views from r37 (the integration notes, section Views of both
levels). The pin order file is byte for byte the one of run r33.

.. list-table:: Run r34 against run r37, sign-off figures at ss unless stated
   :header-rows: 1

   * - figure
     - r34 frozen
     - r37 frozen
     - r34 ECO
     - r37 ECO
   * - setup, func / shift (ns)
     - +0.981 / +8.616
     - +1.411 / +9.063
     - +0.596 / +8.432
     - +0.915 / +8.962
   * - hold at ss / ff (ns)
     - +0.255 / +0.049
     - +0.319 / +0.058
     - +0.264 / +0.048
     - +0.251 / +0.025
   * - ``clk_core`` insertion (ns)
     - 4.708
     - 4.592
     - 4.950
     - 4.878
   * - port skew, clock skew (ns)
     - 0.393, 0.679
     - 0.385, 0.873
     - 0.413, 0.758
     - 0.420, 0.957
   * - clock pin slew at tt (ps)
     - 126.7
     - 123.6
     - 133.1
     - 132.5
   * - cells, synthesized / routed without fill and taps
     - 32,364 / 43,713
     - 33,695 / 43,885
     - 43,861
     - 44,123
   * - delay cells / ECO edits of the 8% allowed
     - 347
     - 139
     - 545 of 3,497
     - 434 of 3,510
   * - ECO hold buffers, leaves sized
     -
     -
     - 80, 0
     - 51, 0
   * - power on the workload (mW, estimate)
     - 128.0
     - 127.3
     - 129.0
     - 128.2
   * - static IR drop, worst rail (estimate)
     - 0.11% (2.01 mV)
     - 0.11% (1.92 mV)
     - 0.11% (2.01 mV)
     - 0.11% (1.98 mV)
   * - ``rst_core_n`` to ``emu_st_ready`` falling, flow timing report (ns)
     -
     - 3.902 at ss, 1.246 at ff
     -
     -
   * - die (um2)
     - 3,705,644
     - 3,705,644
     - 3,705,644
     - 3,705,644

The worst setup path at ss is now an APB register read, from ``u_apb_regs.capture_word`` to ``response_data``, on the
frozen level (+1.411 ns), and on the ECO level the recovery check from the core reset synchronizer to a parser
register's clear (+0.915 ns, against +0.996 ns for that read). The frozen layout has
139 delay cells where r34 had 347, so the ECO swaps fewer and repairs hold with 51 buffers (3 rounds, mean 8.9 um
and at most 20.3 um from their pins). Its edits fall to 434, of which 96 are antenna diodes of its route. No clock
leaf is sized, the frozen tree check passes with no change, and the incremental route ends with no marker. The ECO
level keeps 0.025 ns of hold at ff, above the hold repair's 0.02 ns margin.

Run r38: a clean checkout
-------------------------

Run r38 is ``make signoff`` on a clean clone of commit 50cd221 with an empty build folder, 8 threads, and an
environment holding only the tool paths. It took 69 minutes while CI shared the machine::

    SIGNOFF OPEN ack_proxy (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN ack_proxy_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    10 passed, 0 failed

The record check passed on both levels, every figure of both report.json files equals run r37's but the
simulator's run time, and the final DEF of each level is byte for byte r37's. The clone stood apart from the lock,
so the lock check was not applicable there. It passed in the working tree.

Not run
-------

- No simulation with delays drives ``rst_core_n`` inside and outside the 5 ns window. The window rests on the flow's
  timing report, and no check holds the measured delay to it.
- The 48% trials were not run again with the repaired RTL.
- ``make model`` was not run. The protocol models hold no state of the link FIFOs.
