r14: proofs of the surviving mutants
====================================

The mutation run of the sign-off command on release 1.0 leaves three mutants uncaught. The review table kept a
written argument for each, and a bounded proof of mutant 26 had run 32 frames in 25 minutes without an answer. These
runs prove two of them equal to the RTL and show that the third is not. The RTL is that of commit a932a19
(unchanged since commit 1a48333). The clock-gate mutant was timed on the final netlist and the ss extraction of the
release's ``make signoff`` run. All runs used at most two threads.

Miter and induction
-------------------

``formal/miter.py`` writes the mutant into a copy of the RTL, elaborates the RTL and the mutant side by side with
every input shared, and compares every output and every register. The first version compared the registers as
plain assertions. Mutant 26 in ``buffer_release`` was proved in 4 s that way, but the miter of the whole block for
mutant 90 left its induction step undecided after 20 minutes, also with the units that the claim does not need cut
out. The solver had to show two copies of the CRC, the session compare and the bitmap logic equal bit by bit.

Each register of the mutant copy is now compared with its twin, and every reader of a mutant register reads the
twin instead. As long as no comparison fails the two hold the same value, so this changes nothing, and the logic
that does not depend on the registers left to the invariants becomes one copy. The induction of the whole block
then takes under a second::

    ack_proxy: 1492 mutant registers compared with their twins, 0 kept apart, 20 macro outputs shared, 1 registers left to the invariants
    SBY 15:34:50 [proof] engine_0.induction: ##   0:00:01  Temporal induction successful.
    SBY 15:34:53 [proof] summary: successful proof by k-induction.

The equivalence checker was tried first on mutant 26 and ended without an answer after its 300 s budget; it takes
no invariants (tools/README.rst).

.. list-table::
   :header-rows: 1

   * - target
     - claim or case
     - result
     - run time
   * - ``make proof-next-page``
     - mutant 26 equal at the ports of ``buffer_release``
     - proved, induction depth 4
     - 3 s
   * - ``make proof-next-page-case``
     - mutant that clears ``next_page[1]`` as the chain data loads it
     - base case fails at step 13 on ``next_page_when_flagged``
     - 4 s
   * - ``make proof-rx-active``
     - mutant 90 equal at the block's ports
     - proved, induction depth 4
     - 30 s
   * - ``make proof-rx-active-case``
     - false invariant: the scoreboard is busy through ignored PPDUs
     - base case fails at step 8 on ``busy_through_ignored_ppdu``
     - 39 s
   * - ``make proof-clock-gate``
     - mutant 12 meets timing with the emulator inputs at 10 ns
     - fails: setup -2.419 ns (data), -3.093 ns (gate enable)
     - 7 s

With the invariants files left empty, both inductions fail, so the invariants carry the proofs. The four proof
targets run in CI (about 80 s together).

Clock gate of the state FIFO
----------------------------

``formal/invert_clock_pin.py`` puts a ``clkinv_1`` at the clock pin of
``u_emu_link.u_state_fifo.g_entry[1].u_gate.u_cell`` in a copy of the final netlist, and the router's timer reads
both netlists at ss with the sign-off SPEF and ``constraints/func.sdc``. The new inverter's output net has no
parasitics. In the mutant::

    data  setup arrival  14.866 required  12.447 slack  -2.419 ns  emu_st_data[11] -> u_emu_link.u_state_fifo.g_entry[1].entry_data[11]$_DFF_P_/D
    gate  setup arrival  14.964 required  11.870 slack  -3.093 ns  emu_st_valid -> u_emu_link.u_state_fifo.g_entry[1].u_gate.u_cell/GATE

The input delay counts from the mean clock arrival (3.977 ns), so the data reaches the pin at 13.977 ns and the
flop, through the input buffer and a hold delay cell, at 14.866 ns. The inverted clock reaches the flop at
13.532 ns, and uncertainty and setup take 1.084 ns more. Even with no cell in the path, the slack would be -1.53 ns.

.. list-table::
   :header-rows: 1

   * - entry 1 at ss
     - final netlist
     - mutant
   * - data setup
     - +7.669 ns
     - -2.419 ns
   * - data hold
     - +0.329 ns
     - +10.427 ns
   * - gate enable setup
     - +6.989 ns
     - -3.093 ns
   * - gate enable hold
     - +1.418 ns
     - +11.509 ns

The mutant therefore changes the state messages for inputs that settle after about 7 ns, inside the budget, and
stays a surviving mutant. The bench drives the state link 2 ns after the rising edge; a case that drives it at the
falling edge waits for the next bench release.

Not checked
-----------

- The proofs abstract time to clock cycles: an input takes one value per cycle of its clock. Timing at the ports is
  the sign-off command's, and for mutant 12 this record's.
- The SRAM macros return any data in the proofs, so nothing rests on their contents, and nothing is claimed about
  them either.
- The clock-gate timing ran at ss only, the corner where setup is worst, and on the layout of release 1.0.
- The induction was proved at depth 4 in formal steps, in which each clock may or may not change; a deeper run was
  not needed.
