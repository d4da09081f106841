# Animas-ACK acknowledgment proxy

Animas-ACK is the 802.11 acknowledgment proxy of an emulator radio-MAC interface chip. The MAC runs in an emulator,
far too slowly to answer within SIFS, so this block answers for it: it parses every received PPDU at one 32-bit word
per 80 MHz cycle, keeps a block-ack scoreboard for each agreement, sends an ACK or a compressed block ack within 16
core cycles of the end of reception, and buffers accepted MPDUs in eight page SRAMs until the emulator takes them in
sequence order. It is one flat block on sky130hd with ten SRAM macros and 32 block-ack sessions.

![placed layout](doc/images/ack_proxy_placed.png)

The picture is the placed design (before clock trees and routing): the eight page RAMs in two columns, the bitmap and
link RAMs in the middle row, and the logic in the spine and the channels between the rows.

## Status

The design is placed, not routed, and it is **not signed off**. The RTL, the testbench, the constraints and the flow
through detailed placement are in place; clock trees, routing, GDS and a full sign-off run are the next work.

| target | specification | measured | run |
|---|---|---|---|
| RX throughput | at least 2.56 Gb/s | 2.560 Gb/s (`FIGURE rx_gbps`) | bench, workload run |
| reply latency | at most 16 cycles | 12 (immediate BAR), 6 for other replies | bench, latency and random runs |
| placed setup, clk_core (ss, 100 C, 1.60 V, 5% OCV) | within 0.625 ns of 12.5 ns | -0.046 ns | r05 |
| placed setup, clk_emu / clk_apb | met | +5.66 / +17.24 ns | r05 |
| placed hold, ideal clocks | met | +0.299 ns | r05 |
| size | about 36,000 cells | 32,101 synthesized, 38,602 placed without taps | r05 |
| starting utilization | 48%, 3:2 | 48.0%, core 1,545.14 x 2,312.00 um | r05 |
| pins by side, macro rows, chains, layers | floorplan plan | all layout targets pass | check_layout, r05 |
| ECO readiness | no mux4; count delay cells and clkbuf_1 | 0 mux4, 0 delay cells | check_layout, r05 |
| equivalence, placed netlist against RTL | proved | proved | CI |
| setup and hold after routing, IR drop, DRC, LVS | met | not run | open |

Slow-corner figures on SRAM paths are estimates, because the SRAMs have a typical-only timing view (timed with a 10%
derate). The figures come from the flow and bench at commit bb2207d (runs/r05_sessions.rst); the CI run of that
commit passed every check.

## Open

- Bench: 10 of 12 runs pass. `buffer_full` and `emulator` fail where the bench has not followed two amendments of the
  specification (the release pointer passes an MPDU when its descriptor enters the release FIFO; `emu_st_ready` may
  fall while the state FIFO is full). Both are listed in tb/pending.
- Session count: the bench fails at session counts that are not a power of two (MPDUs are released before they are
  due at 24 and 30), so the design uses 32, whose placed size is 38,602 cells against the 36,000 planned.
- Routing: a first global route at 16 sessions overflowed (runs/r04). Clock trees, routing, scan flush simulation,
  four-state reset simulation, coverage, mutants, power, IR drop, DRC, LVS and the ECO are not done yet.
- The locked limits give a planned size of 72,000 cells, twice the 36,000 of the specification; the size bar is
  looser than the specification, not tighter.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `ack_pkg.sv` holds `SESSIONS` |
| tb/, model/ | the self-checking testbench `ack_proxy_tb` and the reference model |
| murphi/ | protocol models, run by `make model` outside CI |
| constraints/ | `func.sdc`, `shift.sdc` and the interfaces they share |
| flow/ | floorplan, power grid, scan, placement and picture stages, and `flow.mk` |
| scripts/ | `check_layout.tcl` (floorplan and scan targets) and `ci.sh` |
| signoff/ | the sign-off configuration; the limits file is the specification's |
| doc/ | plan, interface specification, unit interfaces, integration notes, review table, protocol models |
| runs/ | the run table and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |

## Use

The project needs the tools listed in tools/README.rst, OpenROAD, Verilator, and the sign-off command `signoff`,
which is the project's sign-off.

- `make ci` is the test command: the bench through `signoff` (lock, design, bench), synthesis and the flow to
  detailed placement, the equivalence proof of the placed netlist against the RTL, `signoff --early` on the placed
  DEF, and check_layout with its bad-input case. It takes about two minutes on 8 threads and closes with a line
  `N passed, N failed`.
- `make place`, `make picture`, `make model`, `make mutants` run single stages.
