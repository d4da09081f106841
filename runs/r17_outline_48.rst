r17: the 48% outline routed in detail
======================================

Run r16 left two things between the data-flow floorplan and acceptance: the die at 48.0% was 0.2% over the
specification's 3,581,000 um2, and the detailed route kept 16 markers at two macro corners. This run cuts the cell
area, screens five placements at 48% on cut lines and global route, finds the cause of the bad ones in the cut
table, and routes the fixed placement in detail to no marker. All runs have 30 sessions. Cut tables are in
``runs/cut_tables/r17*``.

Cell area
---------

Each session bank copied the register write data into 32 flops of its own (commit dcfe231). The APB side holds that
data in its capture register until the acknowledge, a cycle after the bank acts, so the copy is redundant. The banks
now take the write data as it comes, and the assertion ``write_data_held`` checks that it is stable in the cycle in
which a bank writes (commit 9fe2d26). Synthesis also shared the decode of the write data's fields between the banks.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area with scan flops
     - die at 48%
   * - r16d (dcfe231)
     - 33,076
     - 442,632 um2
     - 1,546.52 x 2,320.16 um, 3,588,193 um2
   * - r17 (9fe2d26)
     - 31,624
     - 436,052 um2
     - 1,543.76 x 2,314.72 um, 3,573,389 um2

The bench passes 17 of 17 items, coverage is 98.98% of lines and 98.05% of branches, and the mutation run catches
28 of 30 and 16 of 20, as before. The floorplan reports 48.1%, since the width and height are rounded to sites and
rows.

Placements
----------

Every trial placed the same netlist and floorplan, and was judged as r16 was: at most 0.85 nets a track at each
page-row cut, and the global route where detailed routing starts against the 7,068 tracks from which the 42% layout
of release 1.0 routed clean. Trials r17a to r17e and r17g ran on 4 threads, r17h on 8.

.. list-table::
   :header-rows: 1

   * - run
     - trial
     - row cuts 1 to 5, nets a track
     - global route before detailed routing, tracks short
     - setup at global route
     - detailed route
   * - r17a
     - ``t48``, no regions
     - 0.66, 0.97, 0.58, 0.87, 0.51
     - 11,643
     - +0.335 ns
     - 2,473 markers after 4 rounds, stopped
   * - r17b
     - ``t48_middle``, APB registers in a 330 x 230 um box in the middle spine
     - 0.89, 2.06, 0.74, 0.89, 0.45
     - 98,268
     - -0.002 ns
     - not run
   * - r17c
     - ``t48_corners``, 40 um soft blockages at the middle channels' inner macro corners
     - 0.70, 0.84, 0.51, 0.88, 0.47
     - 20,834
     - -2.697 ns
     - not run
   * - r17d
     - ``t48_middle_corners``, both
     - 0.74, 2.16, 0.66, 0.86, 0.44
     - 75,275
     - -0.149 ns
     - not run
   * - r17e
     - ``t48_open``, no soft blockages over the bands and outer channels
     - 0.76, 1.08, 0.56, 0.90, 0.55
     - 33,360
     - +0.756 ns
     - not run
   * - r17g
     - ``t48_split``, each bank's own buffer on the nets the banks share
     - 0.67, 0.94, 0.58, 0.84, 0.58
     - 8,614
     - +1.131 ns
     - 16 markers after 4 rounds
   * - r17h
     - ``t48_split_halo``, as r17g with rows two sites further from the macros' sides
     - 0.70, 0.95, 0.77, 0.74, 0.35
     - 8,171
     - +0.111 ns
     - no marker after 3 rounds (812 s)

r17a placed worse than r16d. Its north page-row cut read 0.97, with 147 of bank 0's own nets and 81 of the APB
registers' own nets across it, and its worst gcells lay in the spine beside page row 2 and in channel 3 at the
bitmap RAM's corner. Without the banks' copies, each bit of the write data and of the lookup key was one net with
loads in both banks, and the placer took the APB registers to the north pins and spread bank 0 over the cut.

The three trials that changed the room did worse. A fence for the APB registers in the middle (r17b) took 76,000 um2
of the busiest rows, and the cut beside page row 2 doubled. Blockages at the corners (r17c) took rows from the logic
at the bitmap RAM's pins and cost 2.7 ns of setup. With the outer gaps open (r17e) the placer had 743,817 um2 of
free rows in place of 673,665, but it raised its target density to 0.85 as before and filled the outer channels
with logic whose wires cross the narrow spine.

r17g gives each bank its own buffer on the nets that the banks share (218 buffers on 109 nets), so each bank's tree
starts inside it, as the copies did in r16d. That brought the global route back to r16d's level, and the detailed
route ended with 16 shorts at two corners where the middle channels meet the spine: channel 2 at page RAM 1's
south-east corner and channel 3 at the bitmap RAM's south-east corner. The router asked for more room there. r17h
keeps the rows 5.52 um from the macros' sides instead of 2.76 um, about 11,000 um2 of rows, and routed clean:

::

    [INFO GRT-9038] Overflow: 8171 tracks on 5091 gcell edges, 2710 edges short of tracks.
    route round 3: 0 markers left

The north page-row cut of r17h reads 0.95 nets a track, above the 0.85 screen, and the global route before detailed
routing is 1,103 tracks worse than the 7,068 reference. Both screens fail and the layout is still accepted, on the
detailed route with no marker and the die inside the limit, which is what the plan accepts on.

With r17h's settings as the flow's own (commit 276408f), the flow at 8 threads gave a detailed route and final
database byte-equal to r17h's.

Clock leaves
------------

Sign-off holds every register clock pin to 150 ps at tt. The current RTL's first 42% layout had 32 pins at 157 ps,
all on clock tree leaves (clkbuf_8) of 18 to 20 registers. After the tree is built, every leaf driver whose
registers pass 200 ps at ss on the placement's estimate now goes up one size (commit b615a73): 37 leaves at 42%,
where the sign-off run then passed every clock check, and 19 at 48%, where two leaves with 29 pins still read
152 ps at tt once routed.

A step on the routed design that sized such leaves after extraction (commit 6a4ff60) was backed out (commit
e559503) after three tries. With every other cell locked, a larger leaf that found no room went 212 um away and its
pins then read 166 ps. Repairing hold on the whole routed design after the leaves undid a round for breaking a link
RAM output's load limit (38 fF against 27.6). Letting cells within 30 um of a leaf make room rerouted 363 cells'
nets, and left that output at 31.5 fF and 12 clock pins at 153 ps.

The trees reach the ``clk_core`` registers at ss 4.73 ns after the pin on average, with 0.68 ns of spread (4.72 ns
and 0.60 ns at 42%, run r11). The aim of 2.5 ns and 0.3 ns is not met. About 9,170 registers sit behind 389 clock
gates, and the tree builder balances each gated branch behind its gate, so the gates' own insertion and a second
level of buffers below each of them set the delay.

Sign-off and ECO at 48%
-----------------------

The whole sign-off command on r17h's final database ended with 28 checks passed and one open:

::

    fail slew/func/tt_025C_1v80: 151.69 ps (at most 150), u_emu_link.u_state_fifo.fetch_binary[1]$_DFF_PP0_/CLK; 29 of 9437 pins over
    SIGNOFF OPEN ack_proxy (not signed off): 28 passed; open: clocks

Setup was +0.284 ns and hold +0.051 ns (worst of ss and ff), the die 3,573,389 um2, and every DRC, LVS, antenna,
IR-drop and electrical check passed. The 29 pins hang on two leaves that the tree stage did not size up, since the
placement's estimate read them under 200 ps at ss.

The kit update's ECO on this layout does not route. Its hold repair at ff inserted 586 buffers (hold was -0.129 ns
at ff on 64 endpoints under the raised capacitance), one of them 101 um from where it was wanted, and the incremental
route left 2,551 markers. The ECO then routed all 39,019 signal nets again and ended with 1,881 markers after four
rounds, most at the west pin mouths of channels 2 and 3 and in channel 3 beside the bitmap RAM:

::

    eco route: 2551 markers left after the incremental route
    eco route: 39019 signal nets routed again in full
    eco route round 4: 1881 markers left

So the 48% outline holds for the frozen level and not for the ECO level. The flow's own settings go back to 42%
with the narrowed RTL, the clock-leaf step of the tree stage and no unit splits (the layout below), and the 48%
settings stay as trial ``t48_split_halo``.

The 42% layout of the current RTL
---------------------------------

For comparison, the flow's 42% settings of release 1.0 placed and routed the current RTL too (r17f, commit b615a73):
the row cuts read 0.63, 0.77, 0.52, 0.64 and 0.38 nets a track, the global route before detailed routing was 3,549
tracks short (7,068 for release 1.0's RTL) and the detailed route ended clean. The sign-off command gave SIGNOFF OPEN
with 28 checks passed, setup +1.325 ns and hold +0.051 ns, and the die of 1,571.36 x 2,358.24 um (3,705,643 um2) as
its one open goal. The kit update's ECO on it edits 1,131 cells of the 3,300 allowed (42,182 cells), once its slew
and load repair may take a fourth round (commit ecabe26: three rounds left 3 pins over their limits), and its
sign-off run gave SIGNOFF OPEN with 29 checks passed, setup +0.914 ns at ss and hold +0.073 ns at ff, the die again
its one open goal. Both runs wrote the record (runs/signoff.csv), and the flow's own settings now make this layout.

::

    SIGNOFF OPEN ack_proxy (not signed off): 28 passed; open: goals
    PASS edits: 1131 cells added, removed or resized, of the 3300 that 8% of 41259 allow (2.74%)
    SIGNOFF OPEN ack_proxy_eco (not signed off): 29 passed; open: goals

What was not run
----------------

r17b to r17e were stopped at global route. r17a and r17g were stopped after the route stage, with the repair stage
and the sign-off command not run on them. The screens of r17a to r17g were judged on the flow's own estimates. The
ECO of r17h's layout was stopped after its route stage, and neither its sign-off run nor its hand-off views were
made. No ``make signoff`` from a clean checkout was run on either layout; the hand-off views of the 42% layout were
not made.
