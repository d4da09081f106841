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

The design is routed to GDS at 42% utilization, and both levels have been through the whole sign-off command. Neither
is signed off, because the die is 2.8% over the specification's outline. That is the only open item of either run:
the frozen design ends SIGNOFF OPEN with 29 checks passed, and the kit update's ECO ends SIGNOFF OPEN with 29 passed
in the run that wrote its record, each with the die area as its one pending goal (signoff/pending). Every timing, electrical, DRC, LVS, antenna,
equivalence, bench and frozen-layout check passes on both.

The figures below are those of the RTL of release 1.0 (frozen at commit 028a458, 30 sessions from commit 1a48333).
For the 48% outline the RTL has since changed, for the reason that the cut-line table gives (doc/plan.rst, RTL change
for the 48% outline): three wide interfaces are narrowed at their source, the session table stands in two banks that
decode their own register access, and the outer page RAMs' read data are merged by position. That RTL passes the
bench (12 of 12, reply latency 12), coverage, the mutation run and the equivalence proof, and CI's placement at 42%,
but no layout of it has been routed at 42% or signed off yet. At 48% it meets the cut-line screen and starts detailed
routing 8,092 tracks short (run r16, runs/r16_outline_data_flow.rst).

| target | specification | frozen design | ECO at the updated kit | run |
|---|---|---|---|---|
| setup, ss 100 C 1.60 V, extracted, 5% OCV | met | +1.288 ns (func), +8.407 ns (shift) | +0.060 ns (func), +8.288 ns (shift) | r11, r15 |
| hold, ss and ff | met | +0.293 ns at ss, +0.047 ns at ff | +0.332 ns at ss, +0.062 ns at ff | r11, r15 |
| reply latency | at most 16 cycles | 12 (immediate BAR), 6 for other replies, on the RTL and the final netlist | 12 and 6 on the ECO netlist | bench, r11 hand-off |
| RX throughput | at least 2.56 Gb/s | 2.560 Gb/s | as frozen (same function) | bench |
| port budgets, skew at port registers | within 3% or 500 ps | port skew 0.237 ns, clock skew 0.602 ns | port skew 0.242 ns, clock skew 0.691 ns | r11, r15 |
| slew, load, fanout | Liberty and SDC limits | met | met | r11, r15 |
| static IR drop, fed at the met5 straps' ends | 3% per rail, 6 mW per SRAM | 0.12% on the worst rail (2.08 mV), estimate | 0.12% (2.09 mV), estimate | r11, r15 |
| DRC, LVS, antennas, router markers | clean | clean | clean | r11, r15 |
| outline | 3:2 at 48% starting utilization (die at most 3,581,000 um2) | 3:2 at 42%, die 1,566.30 x 2,350.08 um, 3,680,930 um2 (pending) | as frozen (pending) | r08, r09, r12 |
| size | about 36,000 cells | 31,200 synthesized, 36,623 placed before the clock tree, 41,607 routed without fill or taps | 43,033 routed without fill or taps | r09, r15 |
| banned cells and edits | none banned, at most 8% edited | 175 delay cells (the frozen kit allows them) | no banned cell; 1,687 edits against 3,328 (8% of 41,607) | r11, r15 |
| layers | signals met1 to met4, power met4 and met5 | as specified | as specified, grid unchanged | r11, r15 |
| equivalence, crossings, structure, frozen layout | proved, listed, kept | pass | pass | r11, r15 |
| bench on RTL and netlists, coverage, mutants | all pass, 90% | 12 of 12 runs; lines 98.8%, branches 97.8%; 28 of 30 and 19 of 20 caught | as frozen | r11, r15 |
| power on the workload | reported | 125.4 mW, of it 101.7 mW SRAMs (estimate) | 126.5 mW (estimate) | r11, r15 |
| flow timing against sign-off | within 50 ps | within 1 ps at every mode and corner | within 1 ps at every mode and corner | r09, r15 |

Slow-corner figures on SRAM paths, and the power and IR drop, are estimates, because the SRAMs have typical-only
views (timed with a 10% derate). The figures of run r11 come from the whole sign-off runs on the layouts that the
flow and the ECO at commit aa123b7 made (runs/r11_eco_signoff.rst, runs/signoff.csv). `make signoff` from a clean
checkout of commit 0e214ef and again at commit de2c234, tagged 1.0, gave the same figures and verdicts, and its own
checks passed at de2c234 (runs/release_1.0.rst). The ECO's figures come from run r15 (runs/r15_eco_repeat.rst): the
ECO now repeats byte for byte from one frozen database and times on sign-off's extraction, and two whole sign-off
runs of its layout passed 29 checks each with the outline open. `make signoff` has not been run since.

## Open

- Outline: 42% utilization, not 48%, listed in signoff/pending with the die area for both levels. Three kinds of
  macro floorplan failed at 48% (runs r08, r09, r12; r12 left 214,562 markers). The third kind, logic placed by the
  data flow with the narrowed RTL (run r16), meets the cut-line screen (at most 0.81 nets a track) and routes far
  better, but it is not accepted yet: the route of r16c left 1,805 markers, and the added bank registers of r16d
  make the die at 48.0% 3,588,193 um2, 0.2% over the 3,581,000 limit.
- Clock trees: `clk_core` reaches its registers 4.72 ns after its pin at ss with 0.60 ns of skew (5.04 ns and 0.69 ns
  in the ECO); the aim of 2.5 ns is not reached (doc/plan.rst, Clock trees, says why).
- Mutants: on the release 1.0 RTL three survived. Two are proved equal to the RTL at the ports by k-induction
  (mutant 26 in `buffer_release`, mutant 90 in `rx_parser`, `make proofs`, run r14; both proofs pass on the current
  RTL in CI). Mutant 12, the inverted clock pin of the state FIFO's entry-1 clock gate, is not equal: on the final
  netlist it misses its falling-edge capture by 2.419 ns at ss when the emulator's inputs use their whole 10 ns
  budget (`make proof-clock-gate`), so it stays a surviving mutant. On the current RTL the run catches 28 of 30 and
  16 of 20; two of its survivors (the resume term and the `WinStart` write-back compare of a bank 1 session) are
  real faults that the bench does not reach, and one (`bank_block` held at 1) is argued equivalent, not proved. The
  bench is locked, so the cases that would catch them wait for the next bench release (doc/design_review.rst,
  Surviving mutants).
- ECO setup at ss is +0.060 ns (r15). The limits step buffers nets over their slew limit without looking at their
  slack, and two such buffers took 0.58 ns from one APB read path; a setup repair after that step is not tried.
- The hand-off views of the ECO (doc/integration.rst) are still those of the r11 ECO.
- The protocol model found two limits that the specification did not state (window updates under 2,048 SNs past
  `WinStart`, the pointer and every listed MPDU under 4,096 past the list's oldest unreleased SN); the interface
  specification now states both, and the bench has no case beyond them. In two sessions it now checks give-ups,
  window updates, pauses and emulator resets in four runs on smaller page pools, each within five minutes; give-ups
  together with window updates or pauses, and lost replies with both, are still left out (doc/protocol_models.rst).
  The scoreboard's cycle model runs with the third lookup stage and shows that it needs no bypass.
- The timing models' clock-to-output arcs carry no derate, so the chip must derate the block's delay arcs by 5%
  as its own cells (doc/integration.rst, How the models are made); their check arcs already hold it.
- The locked limits give a planned size of 72,000 cells, twice the 36,000 of the specification; that bar is looser
  than the specification, not tighter.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `ack_pkg.sv` holds `SESSIONS` |
| tb/, model/ | the self-checking testbench `ack_proxy_tb` and the reference model |
| murphi/ | protocol models, run by `make model` outside CI |
| formal/ | proofs of the surviving mutants: the miter writer, the invariants, and the timing of the clock-gate mutant |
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
  layout check, the scan shift and reset simulations of the placed netlist, the proofs of two surviving mutants,
  and the bad-input case of every own check and proof.
  It closes with a line `N passed, N failed`.
- `make signoff` rebuilds everything from the RTL to GDS, runs the whole sign-off command, then the kit update's ECO
  on the final database and the sign-off command on the ECO level, and then the own checks (layout targets, scan shift,
  four-state reset, ECO trial extraction and edit count, IR feed points, correlation of the flow's timing with
  sign-off). The layout takes about 25 minutes on 8 threads, the ECO about 40 and each sign-off run about 15.
- `make handoff` builds the hand-off views of the frozen design (`HANDOFF_LEVEL=eco` for the ECO's): GDS, abstract
  LEF, Liberty of the `func` and `shift` modes at ss, tt and ff, netlists, SPEF per corner, SDC per mode, the pin
  order table and the reply latency measured on the final netlist, and holds the models against the flat timing
  (doc/integration.rst).
- `make timing-report` and `make correlation` time each mode at each corner on sign-off's extraction and set it
  against the last sign-off run; `make cut-lines` gives the cut-line budget of a placed floorplan by unit, with the
  cell density between the cuts.
- `make final`, `make gds`, `make eco`, `make picture`, `make model`, `make mutants`, `make coverage`, `make proofs`
  run single stages. `make proof-clock-gate` times the clock-gate mutant on the final netlist and sign-off's
  extraction; it fails while that mutant misses timing. A stage is redone when the content of its inputs or its
  thread count changes.
