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

Release 1.1 (tag 1.1, commit 0ab24f4; runs/release_1.1.rst) is the design routed to GDS at 42% utilization with the
RTL narrowed for the 48% outline. A clean checkout of it ran `make signoff` in 57.5 minutes (run r20), and both
levels went through the whole sign-off command. Neither is signed off, because the die is 3.5% over the
specification's outline.
That is the only open item of either run: the frozen design ends SIGNOFF OPEN with 28 checks passed, and the kit
update's ECO ends SIGNOFF OPEN with 29 passed, each with the die area as its one pending goal
(signoff/pending). Every timing, electrical, clock, DRC, LVS, antenna, equivalence, bench and frozen-layout check
passes on both, and so do the ten own checks. The hand-off views of both levels come from the same run (doc/integration.rst).

At 48% the frozen level now routes with no marker and a die inside the limit (run r17h, trial
`flow/trials/t48_split_halo.tcl`), and its sign-off run leaves only 29 clock pins 1.7 ps over the tt slew limit. The
kit update's ECO on that layout does not route (1,881 markers after a full reroute), so the released layout stays at
42% (runs/r17_outline_48.rst).

| target | specification | frozen design | ECO at the updated kit | run |
|---|---|---|---|---|
| setup, ss 100 C 1.60 V, extracted, 5% OCV | met | +1.325 ns (func), +8.784 ns (shift) | +0.914 ns (func), +8.707 ns (shift) | r20 |
| hold, ss and ff | met | +0.294 ns at ss, +0.051 ns at ff | +0.366 ns at ss, +0.073 ns at ff | r20 |
| reply latency | at most 16 cycles | 12 (immediate BAR), 6 for other replies, on the RTL and in the netlist simulation of the sign-off run | as frozen | bench, r20 |
| RX throughput | at least 2.56 Gb/s | 2.560 Gb/s | as frozen (same function) | bench |
| port budgets, skew at port registers | within 3% or 500 ps | port skew 0.173 ns, clock skew 0.519 ns | port skew 0.208 ns, clock skew 0.596 ns | r20 |
| slew, load, fanout, clock slew | Liberty and SDC limits, 150 ps on clock pins at tt | met (clock pins at most 144.6 ps) | met (clock pins at most 136.0 ps) | r20 |
| static IR drop, fed at the met5 straps' ends | 3% per rail, 6 mW per SRAM | 0.11% on the worst rail (2.00 mV), estimate | 0.11% (2.00 mV), estimate | r20 |
| DRC, LVS, antennas, router markers | clean | clean | clean | r20 |
| outline | 3:2 at 48% starting utilization (die at most 3,581,000 um2) | 3:2 at 42%, die 1,571.36 x 2,358.24 um, 3,705,644 um2 (pending); at 48% 1,543.76 x 2,314.72 um, 3,573,389 um2, frozen level only (r17h) | as frozen (pending) | r20 |
| size | about 36,000 cells | 31,614 synthesized, 41,259 routed without fill or taps | 42,182 routed without fill or taps | r20 |
| banned cells and edits | none banned, at most 8% edited | 124 delay cells (111 `dlygate4sd*`, 13 `clkdlybuf4s*`; the frozen kit allows them) | no banned cell; 1,131 edits against 3,300 (8% of 41,259) | r20 |
| layers | signals met1 to met4, power met4 and met5 | as specified | as specified, grid unchanged | r20 |
| equivalence, crossings, structure, frozen layout | proved, listed, kept | pass | pass | r20 |
| bench on RTL and netlists, coverage, mutants | all pass, 90% | 12 of 12 runs; lines 98.98%, branches 98.05%; 28 of 30 and 16 of 20 caught | as frozen | r20 |
| power on the workload | reported | 126.8 mW, of it 101.7 mW SRAMs (estimate) | 128.0 mW (estimate) | r20 |

Slow-corner figures on SRAM paths, and the power and IR drop, are estimates, because the SRAMs have typical-only
views (timed with a 10% derate). The figures come from run r20, `make signoff` on a clean clone of commit 0ab24f4
(runs/release_1.1.rst); the in-tree runs of run r17 at commit ecabe26, which wrote the record (runs/signoff.csv), gave
the same figures. The RTL of release 1.0 and its figures are in runs/release_1.0.rst.

## Open

- Outline: 42% utilization, not 48%, listed in signoff/pending with the die area for both levels. Three kinds of
  floorplan were tried at 48%. The macro rows of the plan and the column floorplan did not route (runs r08, r09 and
  r12; r12 left 214,562 markers). Logic placed by the data flow with the narrowed RTL routes the frozen level with
  no marker and a die of 3,573,389 um2 (run r17h), and its sign-off run leaves only 29 clock pins 1.7 ps over the tt
  slew limit; but the kit update's ECO on it adds 586 hold buffers, nearly all for the PHY RX input registers at
  their pin mouth, and its route left 2,551 markers, then 1,881 after a full reroute (run r17). Those registers'
  hold at the ports rests on the timing derates of 1.8 ns of clock tree at ff. Hanging their clock leaves nearer the
  mean arrival changed nothing or made the frozen route fail at 48%, and a frozen level that repairs hold with plain
  buffers alone did not route at 48% either (runs r18 to r25, runs/r18_eco_hold_48.rst). The 48% settings are kept
  as a trial.
- Clock trees: `clk_core` reaches its registers 4.59 ns after its pin at ss on average with 0.52 ns of skew
  (sign-off, run r20); the aim of 2.5 ns and 0.3 ns is not reached (doc/plan.rst, Clock trees, and run r17 say why).
- Mutants: on the release 1.0 RTL three survived. Two are proved equal to the RTL at the ports by k-induction
  (mutant 26 in `buffer_release`, mutant 90 in `rx_parser`, `make proofs`, run r14; both proofs pass on the current
  RTL in CI). Mutant 12, the inverted clock pin of the state FIFO's entry-1 clock gate, is not equal: on the final
  netlist it misses its falling-edge capture by 2.419 ns at ss when the emulator's inputs use their whole 10 ns
  budget (`make proof-clock-gate`), so it stays a surviving mutant. On the current RTL the run catches 28 of 30 and
  16 of 20; the `WinStart` write-back compare of a bank 1 session is a real fault that the bench does not reach (and
  the resume term of a bank 1 session, drawn in an earlier run), and `bank_block` held at 1 and the `request_lost`
  term of the APB slave are argued equivalent, not proved. The bench is locked, so the cases that would catch them
  wait for the next bench release (doc/design_review.rst, Surviving mutants).
- The ECO's limits step buffers nets over their slew limit without looking at their slack (in run r15 two such
  buffers took 0.58 ns from one APB read path); a setup repair after that step is not tried.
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
  sign-off). On 8 threads the whole target took 57.5 minutes for release 1.1 (run r20).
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
