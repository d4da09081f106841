# Animas-ACK acknowledgment proxy

Animas-ACK is the 802.11 acknowledgment proxy of an emulator radio-MAC interface chip. The MAC runs in an emulator,
far too slowly to answer within SIFS, so this block answers for it: it parses every received PPDU at one 32-bit word
per 80 MHz cycle, keeps a block-ack scoreboard for each agreement, sends an ACK or a compressed block ack within 16
core cycles of the end of reception, and buffers accepted MPDUs in eight page SRAMs until the emulator takes them in
sequence order. It is one flat block on sky130hd with ten SRAM macros and 30 block-ack sessions.

![routed layout](doc/images/ack_proxy.png)

The picture is the routed design of run r37, drawn by `make picture` (flow/picture.tcl) from the final DEF: the
eight page RAMs in two columns, the bitmap and link RAMs in the middle row, and the logic in the spine and the two
middle channels.

## Status

The design is routed to GDS in release 1.1's outline, which its cells fill to 43.4% at synthesis, with release 1.2's
`clk_core` tree, in which the PHY RX input registers are clocked early, and with the ECO whose hold repair runs one
pass at a time. Each session keeps its written starting SN apart from its running `WinStart`, the APB response holds
through a core reset (runs/r32_starting_sn_and_apb_response.rst), and the state link takes no message once
`rst_core_n` has fallen: `emu_st_ready` falls within 5 ns of it (runs/r35_state_link_core_reset.rst). The layout
was built again from that RTL. Run r37 laid it out and signed off both levels in the working tree, the record was
renewed from its databases, and run r38, `make signoff` on a clean checkout of commit 50cd221, repeated it.
Neither level is signed off, because the die is 3.5% over the specification's outline. That is the only open item of
either run: the frozen design and the kit update's ECO each end SIGNOFF OPEN with the die area as their one pending
goal (signoff/pending). Every timing, electrical, clock, DRC, LVS, antenna, equivalence, bench and frozen-layout check
passes on both, and so do the own checks. The hand-off views of both levels come from run r37 (doc/integration.rst).
Release 1.2 (tag 1.2; runs/release_1.2.rst) is the last tagged release, and its RTL has none of the three repairs.

Against release 1.1 the ECO sizes no clock leaf and needs 51 hold buffers instead of 695 and 434 edits instead of
1,131 (runs/r26_clock_tree_eco_hold.rst for the tree and the hold pass). At 48% the trees that clock the PHY RX
registers early break the frozen level's route, and release 1.1's tree, which routes there, leaves the ECO 177 hold
buffers at the PHY RX pin mouth, where its route fails (runs r26 and r28). The ECO's hold pass puts each hold buffer
beside the register that it delays when the frozen layout keeps room there, mends the ends that the repair gives up
on, holds the port buffers in every repair, and lists every new cell with its distance from its pin. A fifth 48%
attempt kept that room beside the port registers (runs/r30_room_for_the_eco.rst). It brought the ECO's hold buffers
to 11.6 um of their pins on average and out of the PHY RX mouth, but neither level routes at 48%.

| target | specification | frozen design | ECO at the updated kit | run |
|---|---|---|---|---|
| setup, ss 100 C 1.60 V, extracted, 5% OCV | met | +1.411 ns (func), +9.063 ns (shift) | +0.915 ns (func), +8.962 ns (shift) | r38 |
| hold, ss and ff | met | +0.319 ns at ss, +0.058 ns at ff | +0.251 ns at ss, +0.025 ns at ff | r38 |
| reply latency | at most 16 cycles | at most 12 for every reply kind, on the RTL and in the netlist simulation of the sign-off run | as frozen | bench, r38 |
| RX throughput | at least 2.56 Gb/s | 2.560 Gb/s | as frozen (same function) | bench |
| port budgets, skew at port registers | within 3% or 500 ps | port skew 0.385 ns, clock skew 0.873 ns (the PHY RX input registers early on purpose) | port skew 0.420 ns, clock skew 0.957 ns | r38 |
| slew, load, fanout, clock slew | Liberty and SDC limits, 150 ps on clock pins at tt | met (clock pins at most 123.6 ps) | met (clock pins at most 132.5 ps) | r38 |
| static IR drop, fed at the met5 straps' ends | 3% per rail, 6 mW per SRAM | 0.11% on the worst rail (1.92 mV), estimate | 0.11% (1.98 mV), estimate | r38 |
| DRC, LVS, antennas, router markers | clean | clean | clean | r38 |
| outline | 3:2 at 48% starting utilization (die at most 3,581,000 um2) | release 1.1's 3:2 outline, die 1,571.36 x 2,358.24 um, 3,705,644 um2, 43.4% at synthesis (pending); at 48% 1,543.76 x 2,314.72 um, 3,573,389 um2, frozen level only, with release 1.1's tree and RTL (r26f) | as frozen (pending) | r38 |
| size | about 36,000 cells | 33,695 synthesized, 43,885 routed without fill or taps | 44,123 routed without fill or taps | r38 |
| banned cells and edits | none banned, at most 8% edited | 139 delay cells (the frozen kit allows them) | no banned cell; 434 edits against 3,510 (8% of 43,885), 51 of them hold buffers | r38 |
| layers | signals met1 to met4, power met4 and met5 | as specified | as specified, grid unchanged | r38 |
| equivalence, crossings, structure, frozen layout | proved, listed, kept | pass | pass, the clock tree kept without exception | r38 |
| bench on RTL and netlists, coverage, mutants | all pass, 90% | 12 of 12 runs on the RTL and the netlists; lines 98.98%, branches 98.05%; 28 of 30 and 16 of 20 caught | as frozen | r38 |
| power on the workload | reported | 127.3 mW (estimate) | 128.2 mW (estimate) | r38 |

Slow-corner figures on SRAM paths, and the power and IR drop, are estimates, because the SRAMs have typical-only
views (timed with a 10% derate). The figures come from run r38, `make signoff` on a clean clone of commit 50cd221
(runs/r35_state_link_core_reset.rst). Run r37, the same target in the working tree at commit f87d2c6, gave the same
layouts, and the record (runs/signoff.csv) was written from its databases. Later commits change only documents and
run records. Releases 1.0 to 1.2 are
described in runs/release_1.0.rst, runs/release_1.1.rst and runs/release_1.2.rst.

## Open

- Outline: release 1.1's outline, sized at 42% utilization and filled to 43.4% by the current cells, not 48%,
  listed in signoff/pending with the die area for both levels. Five kinds of attempt were made at 48%, with the
  RTL of their time. The macro rows of the plan and the column floorplan did not route (runs r08, r09 and
  r12; r12 left 214,562 markers). Logic placed by the data flow with the narrowed RTL routes the frozen level with
  no marker and a die of 3,573,389 um2 (run r17h), but the kit update's ECO on it added 586 hold buffers and its
  route left 1,881 markers (runs r17, r18). With the PHY RX input registers clocked early the frozen level's route
  left 1,163 to 1,854 markers at both ends of channels 2 and 3 in four trees (run r26), and with release 1.1's tree
  the new ECO still needs 177 hold buffers at the PHY RX pin mouth, where its incremental route left 2,245 markers
  (run r28). That layout also keeps two clock leaves at 151 and 152 ps at tt. Room for the ECO's hold buffers beside
  the port registers (trial `t48_room`, runs r30 to r30j) took those buffers out of the mouth, within 11.6 um of
  their pins, but the frozen level then kept 19 markers at the bitmap RAM's corner with release 1.1's leaves and 890
  or more with leaves sized to the ECO's clock slew rule, and the ECO on the layout with 19 left 1,168 markers or
  more at the ends of channel 3 and the east end of channel 2. The 48% settings are kept as trials.
- Clock trees: `clk_core` reaches its registers 4.59 ns after its pin at ss on average (sign-off, run r38); the aim
  of 2.5 ns is not reached. In run r29 the trunk and two branch levels took 2.87 ns, and the latest sink was an SRAM
  clock pin behind a leaf that its pins load to 0.83 ns (doc/plan.rst, Clock trees). Copies of the spread clock
  gates were built and lengthened the tree, so they are not used.
- Mutants: on the release 1.0 RTL three survived. Two are proved equal to the RTL at the ports by k-induction (mutant
  26 in `buffer_release`, mutant 90 in `rx_parser`, `make proofs`, run r14; both proofs pass on the current RTL in CI,
  whose draw numbers them 27 and 90). Mutant 12 (13 in the current draw), the inverted clock pin of the state FIFO's
  entry-1 clock gate, is not equal: on run r37's final netlist it misses its falling-edge capture by 2.302 ns at ss
  when the emulator's inputs use their whole 10 ns budget (`make proof-clock-gate`), so it stays a surviving mutant.
  On the current RTL the run catches 28 of 30 and 16 of 20; the `WinStart` write-back compare of a bank 1 session is a
  real fault that the bench does not reach (and the resume term of a bank 1 session, drawn in an earlier run), and
  `bank_block` held at 1 and the `request_lost` term of the APB slave are argued equivalent, not proved. The bench is
  locked, so the cases that would catch them wait for the next bench release (doc/design_review.rst, Surviving
  mutants).
- The ECO's limits step now sizes for setup after each round, but it holds only the functional mode's worst slack,
  not each endpoint's: on the release 1.1 layout it still took 1.32 ns from `emu_rel_data[8]`, which kept 4.83 ns.
- The protocol model found two limits that the specification did not state (window updates under 2,048 SNs past
  `WinStart`, the pointer and every listed MPDU under 4,096 past the list's oldest unreleased SN); the interface
  specification now states both, and the bench has no case beyond them. In two sessions it now checks give-ups,
  window updates, pauses and emulator resets in four runs on smaller page pools, each within five minutes; give-ups
  together with window updates or pauses, and lost replies with both, are still left out (doc/protocol_models.rst).
  The scoreboard's cycle model runs with the third lookup stage and shows that it needs no bypass.
- The ECO repairs hold to 0.02 ns with the specified `buf_2` driving every data input. Timed with ideal drivers, as
  the hand-off models' sessions are, the ECO level keeps 0.021 ns at ff (doc/integration.rst, Views of both levels),
  a margin of the layout rather than of the repair.
- `emu_st_ready` falls asynchronously when `rst_core_n` falls, through a synchronizer's clear arc that the sign-off
  timer does not follow. The flow's timing report measures it (3.902 ns at ss on run r37) against the interface
  specification's 5 ns, but no check holds it there, and no simulation with delays drives a reset inside and
  outside that window (doc/design_review.rst, row P1).
- The timing models' clock-to-output arcs carry no derate, so the chip must derate the block's delay arcs by 5%
  as its own cells (doc/integration.rst, How the models are made); their check arcs already hold it.
- Six options that the router adds to OpenROAD's commands are still passed by the layout scripts (tools/README.rst);
  only the router's own commands stand in tools/.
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
  sign-off). On 8 threads the whole target took 69 minutes from a clean checkout, with CI sharing the machine
  (run r38).
- `make hold-budget` times the port registers of a routed level by mode and corner: the reference's and the capture
  clock's arrivals, the input path and the slack with and without delay cells, output hold, and the paths and scan
  hops out of the PHY RX and APB hold registers (runs/hold_budget_r27.txt).
- `make handoff` builds the hand-off views of the frozen design (`HANDOFF_LEVEL=eco` for the ECO's): GDS, abstract
  LEF, Liberty of the `func` and `shift` modes at ss, tt and ff, netlists, SPEF per corner, SDC per mode, the pin
  order table and the reply latency measured on the final netlist, and holds the models against the flat timing
  (doc/integration.rst).
- `make timing-report` and `make correlation` time each mode at each corner on sign-off's extraction and set it
  against the last sign-off run; the functional reports also give the delay from `rst_core_n` to the fall of
  `emu_st_ready`; `make cut-lines` gives the cut-line budget of a placed floorplan by unit, with the
  cell density between the cuts.
- `make final`, `make gds`, `make eco`, `make picture`, `make model`, `make mutants`, `make coverage`, `make proofs`
  run single stages. `make proof-clock-gate` times the clock-gate mutant on the final netlist and sign-off's
  extraction; it fails while that mutant misses timing. A stage is redone when the content of its inputs or its
  thread count changes.
