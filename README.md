# Animas-ACK acknowledgment proxy

Animas-ACK is the 802.11 acknowledgment proxy of an emulator radio-MAC interface chip. The MAC runs in an emulator,
far too slowly to answer within SIFS, so this block answers for it: it parses every received PPDU at one 32-bit word
per 80 MHz cycle, keeps a block-ack scoreboard for each agreement, sends an ACK or a compressed block ack within 16
core cycles of the end of reception, and buffers accepted MPDUs in eight page SRAMs until the emulator takes them in
sequence order. It is one flat block on sky130hd with ten SRAM macros and 32 block-ack sessions.

![routed layout](doc/images/ack_proxy.png)

The picture is the routed design, drawn by `make picture` (flow/picture.tcl) from the final DEF: the eight page RAMs
in two columns, the bitmap and link RAMs in the middle row, and the logic in the spine and the two middle channels.

## Status

The design is routed to GDS and has been through the whole sign-off command. It is **not signed off**:
the last whole run of the sign-off command ends SIGNOFF OPEN, with 29 checks passed and one open (slew and load on one net), and the outline misses its 48% target; both stand in signoff/pending. The RTL is frozen at commit 028a458 (doc/plan.rst, section RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| setup, clk_core, ss 100 C 1.60 V, extracted, 5% OCV | met | +1.220 ns (func), +8.686 ns (shift) | r07 |
| hold, ss and ff | met | +0.274 ns at ss, +0.051 ns at ff | r07 |
| reply latency | at most 16 cycles | 12 (immediate BAR), 6 for other replies | bench |
| RX throughput | at least 2.56 Gb/s | 2.560 Gb/s | bench, workload run |
| port budgets and skew at port registers | within 3% or 500 ps | port skew 0.129 ns, clock skew 0.540 ns | r07 |
| slew, load, fanout | Liberty and SDC limits | 2 pins over on one net (pending) | r07 |
| static IR drop | 3% per rail, 6 mW per SRAM | 0.05% (0.94 mV), estimate | r07 |
| DRC, LVS, antennas, router markers | clean | clean | r07 |
| outline | 3:2 at 48% starting utilization | 3:2 at 40%, core 1,583.32 x 2,369.12 um (pending) | r06, r07 |
| size | about 36,000 cells | 31,800 synthesized, 42,477 placed and routed without fill or taps | r07 |
| layers | signals met1 to met4, power met4 and met5 | as specified | r07 |
| equivalence, crossings, structure | proved, listed | pass | r07 |
| bench on RTL and netlists, coverage, mutants | all pass, 90% | 12 of 12 runs; lines 98.8%, branches 97.8%; 27 of 30 and 18 of 20 caught | r07 |
| power on the workload | reported | 122.7 mW, of it 101.7 mW SRAMs (estimate) | r07 |
| ECO readiness at +12% met1-met4 capacitance | setup and hold met | ss setup +0.902 ns, ff hold +0.082 ns; 167 banned cells against 3,398 edits | r07 |

Slow-corner figures on SRAM paths, and the power and IR drop, are estimates, because the SRAMs have typical-only
views (timed with a 10% derate). The figures come from the flow and the whole sign-off run at commit bcc3d2f (runs/r07_first_signoff.rst, runs/signoff.csv); the own checks ran on the same final layout.

## Open

- Sign-off: one net fails slew and load at ss. The port buffer of `phy_rx_vector[23]`, which hold repair made a
  delay cell, drives a long wire (1.559 ns against 1.5, 105.2 fF against 100.7). The repair stage after routing leaves
  port buffers alone. Listed in signoff/pending.
- Outline: the floorplan is sized at 40% utilization, not 48%. At 48% three floorplans overflowed the global route by
  8,061 tracks or more, because the macros block met1 to met4 and the 155 um spine could not carry the nets between the
  rows (runs/r06_routing_floorplan.rst). No floorplan above 40% was routed in detail. Listed in signoff/pending.
- Mutants: five survive (no reset value of `phy_tx_vector` in the specification, a clock gate's edge that no legal
  input shows, and three that change nothing at the outputs); the specification gives no bound on how soon the release
  pointer passes an MPDU once the send queue has room, so the bench's exact checks rest on its own allowances.
- Specification: two findings of the protocol models wait for a rule (doc/protocol_models.rst, PM-2 and PM-3).
- The flow's own hold reading after routing is pessimistic on scan paths (-0.196 ns) where sign-off, timing the modes
  apart, finds hold met; the flow's extraction and sign-off's differ by up to 1.8 ns of setup at ss.
- Not done yet: the kit update and its ECO, the hand-off views (LEF, Liberty, SPEF), and a hierarchy (none is planned:
  the block is one flat level, so there is no flat timing across levels to run).
- The locked limits give a planned size of 72,000 cells, twice the 36,000 of the specification; that bar is looser
  than the specification, not tighter.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `ack_pkg.sv` holds `SESSIONS` |
| tb/, model/ | the self-checking testbench `ack_proxy_tb` and the reference model |
| murphi/ | protocol models, run by `make model` outside CI |
| constraints/ | `func.sdc`, `shift.sdc` and the interfaces they share |
| flow/ | the layout stages from floorplan to the final database, the GDS stream, and `flow.mk` |
| scripts/ | own checks: layout targets, scan shift and reset simulations, the ECO trial extraction, `ci.sh` |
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
- `make signoff` rebuilds everything from the RTL to GDS, runs the whole sign-off command and then the own checks on
  the final layout (layout targets, scan shift, four-state reset, ECO trial extraction). It takes about an hour on 8 threads: 30 minutes of layout, of which 20 are detailed routing, and 20 minutes of sign-off.
- `make final`, `make gds`, `make picture`, `make model`, `make mutants`, `make coverage` run single stages. A stage is
  redone when the content of its inputs or its thread count changes.
