# Animas-ACK acknowledgment proxy

Animas-ACK is the 802.11 acknowledgment proxy of an emulator radio-MAC interface chip. The MAC runs in an emulator,
far too slowly to answer within SIFS, so this block answers for it: it parses every received PPDU at one 32-bit word
per 80 MHz cycle, keeps a block-ack scoreboard for each agreement, sends an ACK or a compressed block ack within 16
core cycles of the end of reception, and buffers accepted MPDUs in eight page SRAMs until the emulator takes them in
sequence order. It is one flat block on sky130hd with ten SRAM macros and 30 block-ack sessions.

![routed layout](doc/images/ack_proxy.png)

The picture is the routed design, drawn by `make picture` (flow/picture.tcl) from the final DEF: the eight page RAMs
in two columns, the bitmap and link RAMs in the middle row, and the logic in the spine and the two middle channels.

## Status

The design is routed to GDS at 42% utilization and has been through the whole sign-off command. It is **not signed
off**. The last whole run on the frozen design ends SIGNOFF FAIL: one DRC marker (a met3 hole under 0.2 um2) and the
record of figures, which moved with the new outline and session count and was renewed by a `--record` run of the
checks that give them. The die is 2.8% over the specification's 48% outline. Both stand in signoff/pending. The kit
update's ECO ran on a copy of the earlier frozen layout and on the present one; the ECO level is not signed off
either. The RTL is frozen at commit
028a458 with one later change, the session count (30, commit 1a48333, reason in its message and in the plan).

| target | specification | frozen design | ECO at the updated kit | run |
|---|---|---|---|---|
| setup, ss 100 C 1.60 V, extracted, 5% OCV | met | +1.288 ns (func), +8.407 ns (shift) | +0.562 ns (func), +8.505 ns (shift), on the r07 layout | r09, r10 |
| hold, ss and ff | met | +0.293 ns at ss, +0.047 ns at ff | +0.409 ns at ss, +0.079 ns at ff | r09, r10 |
| reply latency | at most 16 cycles | 12 (immediate BAR), 6 for other replies, RTL and final netlist | not measured on the ECO netlist | bench, `make handoff` |
| RX throughput | at least 2.56 Gb/s | 2.560 Gb/s | as frozen (same function) | bench, workload run |
| port budgets, skew at port registers | within 3% or 500 ps | port skew 0.233 ns, clock skew 0.602 ns | clocks check passed | r09, r10 |
| slew, load, fanout | Liberty and SDC limits | met | one pin 17 ps over the slew limit at ss (1.517 ns against 1.5) | r09, r10 |
| static IR drop, fed at the met5 straps' ends | 3% per rail, 6 mW per SRAM | 0.12% VDD (2.08 mV), 0.11% VSS (1.91 mV), estimate | 0.05%, fed everywhere (before the feed points) | r09, r10 |
| DRC, LVS, antennas, router markers | clean | one met3 hole (pending); LVS, antennas and router clean | router and antennas clean; DRC and LVS not run | r09, r10 |
| outline | 3:2 at 48% starting utilization (die at most 3,581,000 um2) | 3:2 at 42%, die 1,566.30 x 2,350.08 um, 3,680,930 um2 (pending) | as frozen | r08, r09 |
| size | about 36,000 cells | 31,200 synthesized, 36,623 placed before the clock tree, 41,604 routed without fill or taps | 43,586 routed without fill or taps | r09, r10 |
| banned cells and edits | none banned, at most 8% edited | 150 delay cells (the frozen kit allows them) | no banned cell; 1,349 edits against 3,398 (8% of 42,477) | r10 |
| layers | signals met1 to met4, power met4 and met5 | as specified | as specified | r09 |
| equivalence, crossings, structure | proved, listed | pass | equiv, crossings, structure and frozen pass; rtl fails, because the RTL moved to 30 sessions after the copy | r09, r10 |
| bench on RTL and netlists, coverage, mutants | all pass, 90% | 12 of 12 runs; lines 98.8%, branches 97.8%; 28 of 30 and 19 of 20 caught | as frozen | r09 |
| power on the workload | reported | 125.4 mW, of it 101.7 mW SRAMs (estimate) | 123.6 mW (estimate) | r09, r10 |
| flow timing against sign-off | within 50 ps | within 1 ps at every mode and corner | | r09 |

Slow-corner figures on SRAM paths, and the power and IR drop, are estimates, because the SRAMs have typical-only
views (timed with a 10% derate). The frozen design's figures come from the whole sign-off run on the layout that the
flow at commit 108d876 made (runs/r09_next_floors.rst, runs/signoff.csv); the ECO's from runs/r10_kit_update_eco.rst.

## Open

- Outline: 42% utilization, not 48%. About 570 nets must cross each page row through the spine, which offers 549
  tracks at 48%; three kinds of floorplan were tried at 48% (run r08), and 45% left 147,436 markers after three
  detailed rounds (run r09). Listed in signoff/pending with the die area.
- DRC: one met3 hole of under 0.2 um2 (rule m3.7) in the frozen layout, which the router's checker does not look
  for. A patch on the routed database is the next fix. Listed in signoff/pending.
- ECO level: the figures in the table come from the ECO of a copy of the r07 layout (32 sessions, 40%), run r10, with
  `--only timing` and `--only logic,layout` of the sign-off command. The ECO of the present frozen layout replaced its
  175 delay cells and met hold at both modes in its own timing, but its route of 2,394 changed nets left 17
  markers, and the clean-up step after it left shorts (35 faults, so extraction stopped); it has no database or
  sign-off run (runs/r10_kit_update_eco.rst). Open too: one slew pin at ss on the copy, and the ECO's hand-off views and reply
  latency.
- Clock trees: `clk_core` reaches its registers 4.72 ns after its pin at ss with 0.60 ns of skew; the aim of 2.5 ns
  is not reached (doc/plan.rst, Clock trees, says why).
- Mutants: three survive, each argued in doc/design_review.rst to show nothing at the ports for inputs within their
  budgets; a bounded proof of one found no counterexample but did not finish.
- The protocol model still runs with its own bound for PM-2 and its assumption for PM-3; the specification now gives
  the block's rules, and the model has not been run again with them.
- The locked limits give a planned size of 72,000 cells, twice the 36,000 of the specification; that bar is looser
  than the specification, not tighter.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `ack_pkg.sv` holds `SESSIONS` |
| tb/, model/ | the self-checking testbench `ack_proxy_tb` and the reference model |
| murphi/ | protocol models, run by `make model` outside CI |
| constraints/ | `func.sdc`, `shift.sdc` and the interfaces they share |
| flow/ | the layout stages from floorplan to the final database, the ECO and hand-off stages, the GDS stream, and `flow.mk` |
| scripts/ | own checks and make includes: layout targets, cut lines, scan shift and reset simulations, IR feed points, correlation, the kit update and ECO count, hand-off views, `ci.sh` |
| tests/ | the benches of the own checks, and in `tests/cases/` the bad inputs that each check must fail |
| signoff/ | the sign-off configuration, the open items (`pending`); the limits file is the specification's |
| doc/ | plan, interface specification, unit interfaces, integration notes, review table, protocol models |
| runs/ | the run table, the sign-off record and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |

## Use

The project needs the tools listed in tools/README.rst, OpenROAD, KLayout's Python module, Verilator, and the sign-off
command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS signs the design off.

- `make ci` is the test command: the bench, coverage and mutants through `signoff`, synthesis and the flow to detailed
  placement, the equivalence proof of the placed netlist against the RTL, `signoff --early` on the placed DEF, the
  layout check, the scan shift and reset simulations of the placed netlist, and the bad-input case of every own check.
  It closes with a line `N passed, N failed`.
- `make signoff` rebuilds everything from the RTL to GDS, runs the whole sign-off command, then the kit update's ECO
  on the final database and the sign-off command on the ECO level, and then the own checks (layout targets, scan shift,
  four-state reset, ECO trial extraction and edit count, IR feed points, correlation of the flow's timing with
  sign-off). The layout takes about 45 minutes on 8 threads, the ECO about 40 and each sign-off run about 25.
- `make handoff` builds the hand-off views of the frozen design (`HANDOFF_LEVEL=eco` for the ECO): GDS, abstract
  LEF, Liberty at ss, tt and ff, netlists, SPEF per corner, SDC per mode, the pin order table and the reply latency
  measured on the final netlist (doc/integration.rst).
- `make timing-report` and `make correlation` time each mode at each corner on sign-off's extraction and set it
  against the last sign-off run; `make cut-lines` gives the cut-line budget of a placed floorplan.
- `make final`, `make gds`, `make eco`, `make picture`, `make model`, `make mutants`, `make coverage` run single
  stages. A stage is redone when the content of its inputs or its thread count changes.
