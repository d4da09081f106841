r07: routed design and the first whole sign-off runs
===================================================

The flow ran from a clean build folder to GDS with the floorplan of r06 (40%, outer gaps blocked, routability-driven
placement): clock trees, global route with antenna repair, detailed route with rounds of marker repair, fill, and the
final database, DEF, netlist and GDS. The whole sign-off command then ran on it. Slow-corner figures on SRAM paths are
estimates, because the SRAM views are typical only.

Route
-----

The global route after the clock tree still reports overflow at the adjustments that the detailed router needs
(5,152 tracks over met1 to met4, most of it on met1 and met2), so it runs with congestion allowed and the detailed
router decides::

    [WARNING DRT-9910] 355 violations are left after 8 rounds; this call does not close the route.
    route round 1: 113 markers left
    route round 2: 2 markers left
    route round 3: 0 markers left

The route took 20 minutes on 8 threads. The global route repaired 408 antenna violations with 173 diodes, 65
repeaters and 77 load gates, and check_antennas finds none on the final wires.

First sign-off run
------------------

On that layout the command passed 27 checks and failed three::

    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (6.98, 939.89), (1340.52, 983.41), (1277.96, 983.41)
    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 42 pins over; worst _37324_/D 2.001 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 8 pins over; worst _32910_/Y 112.8 fF (at most 93.39)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_page_ram[2].u_sram/dout1[5] 29.4 fF (at most 27.56)
    ERROR record       runs/signoff.csv has no row for ack_proxy: run once with --record, and commit it

- npc.2: each marker lies where a ``buf_1`` abuts the left side of an ``and2_0``, as the placed design's deck run had
  found for an ``o21ai_0``. The flow now leaves ``and2_0`` out (``and2_1`` has the same size) as well as ``o21ai_0``.
- Slew and load: the flow's estimates and its extraction with the platform's rules met the limits, but sign-off's
  extraction with the kit's maximum rules puts long wires over them (reset trees, SRAM read data). A new stage after
  routing extracts with the kit's rules, repairs slew and load with a 20% margin and routes the changed nets again. In
  a trial on this layout it found 25 slew and 17 load violations and left none, with 0 markers after the reroute.
- The flow's own reading of hold after routing was -0.196 ns at ss and -0.155 ns at ff, all on scan paths between
  flops whose clocks lie up to 1.05 ns apart. Sign-off, which times shift and functional mode apart, found hold met in
  both modes (+0.051 ns worst, at ff in shift), so the repair stage leaves hold alone.

.. list-table:: First run, figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at ss / ff (ns)
     - +1.189 / +4.101
   * - hold slack, func at ss / tt / ff (ns)
     - +0.275 / +0.117 / +0.051
   * - setup / hold slack, shift at ss (ns)
     - +8.686 / +0.275
   * - clock skew, port skew, clock slew
     - 0.540 ns, 0.129 ns, 125 ps
   * - clk_core mean arrival at ss / ff (ns)
     - 4.479 / 1.616
   * - placed cells, cell area
     - 42,305, 518,639 um2
   * - power (workload run, tt), of it SRAMs
     - 122.6 mW, 101.7 mW (estimate)
   * - IR drop
     - 0.94 mV, 0.05% (estimate, fed at all met5 pins)
   * - wire length, vias
     - 3.18 m, 508,821
   * - coverage, mutants
     - lines 98.8%, branches 97.8%; 27 of 30 and 18 of 20 caught

Run time: 26 minutes on 8 jobs, of which DRC took 25 and LVS 18, side by side.

Second sign-off run
-------------------

The flow was run again from synthesis with the repair stage (the and2_0 swap, 211 nets routed again, then 25 slew
and 17 load repairs on the kit's maximum rules, 0 markers after one round). The first run of this build with
``and2_0`` left out of synthesis instead did not converge (2,000 markers after 20 minutes of detailed routing) and was
stopped. The whole command then passed 28 checks, DRC and LVS among them, and failed one::

    FAIL  electrical   15 of 19 items passed, 287 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst input5805/X 1.559 ns (at most 1.499), hold7806/A 1.559 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst input5805/X 105.2 fF (at most 100.7)
    PASS  drc          ...
    PASS  lvs          11 of 11 items passed, 823 s
    SIGNOFF FAIL ack_proxy (not signed off): 28 passed; failed: electrical

``input5805`` is the port buffer of ``phy_rx_vector[23]``, which the hold repair of the global-route stage made a
``dlygate4sd3_1``, and which drives a long wire to a hold buffer. The repair stage leaves port buffers alone, so this
one net is listed in the pending list with its figures; a stronger cell there, or a buffer near the load, is the next
fix. The run wrote runs/signoff.csv with ``--record``.

A third whole run on the same layout, with that net and the outline miss in the pending list, ended::

    OPEN  electrical   15 of 19 items passed
    PASS  drc, lvs, routing, antenna, slack, clocks, gatesim, mutants, coverage, record and 19 more
    SIGNOFF OPEN ack_proxy (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Second run, figures (commit of the flow: bcc3d2f)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at ss / ff (ns)
     - +1.220 / +4.100
   * - hold slack, func at ss / ff; shift at ff (ns)
     - +0.274 / +0.051; +0.051
   * - setup slack, shift at ss (ns)
     - +8.686
   * - clock skew, port skew, clock slew
     - 0.540 ns, 0.129 ns, 124 ps
   * - clk_core mean arrival at ss / ff (ns)
     - 4.480 / 1.616
   * - placed cells (no fill or taps), cell area
     - 42,477, 519,312 um2
   * - utilization after routing (cells, taps and macros over the core; cells over the core less macros)
     - 85.1%; 47.5%
   * - power (workload run, tt), of it SRAMs
     - 122.7 mW, 101.7 mW (estimate)
   * - IR drop
     - 0.94 mV, 0.05% of 1.8 V (estimate)
   * - wire length, vias, router markers, DRC markers
     - 3.19 m, 510,086, 0, 0

ECO readiness
-------------

``make eco-trial`` on this database, with the kit's rules and with met1 to met4 capacitance raised 12% (the total net
capacitance rises 9.5%, because the met5 terms stay)::

                            kit rules     raised   change
    ss setup WNS                1.265      0.902   -0.363
    ss hold WNS                 0.352      0.344   -0.008
    ff setup WNS                4.142      4.084   -0.058
    ff hold WNS                 0.077      0.082   +0.005
    dlygate4sd*                   167 (88 on input port buffers, 79 from hold repair), 1 edit each
    budget, 8% of 42,477 standard cells: 3,398 edits; 3,231 left for the capacitance repair

The 100 hold endpoints with the least slack at ff all lie in the APB slave; four of them have less than a buf_2 of free
area within 10 um, none within 20 um. Of the 566 SRAM inputs, 123 have less than a buf_2 within 10 um.

Own checks on the final layout
------------------------------

The layout check passes every target but the floorplan utilization (pending). The scan shift simulation of
``6_final.v`` shifts all eight chains (1,525 flops on each clk_core chain but chain 5 with 1,524, 179 on clk_emu,
88 on clk_apb), and the four-state reset simulation finds no unknown control output in 10 us after reset. Each fails
on its bad case.
