r26 to r28: the clock tree, port registers clocked early and the ECO's hold repair
==================================================================================

Release 1.1 left the 48% outline open because the kit update's ECO on the 48% layout did not route: its hold
repair put 586 buffers into full rows (runs r17, r18). These runs screen a new ``clk_core`` tree with the PHY RX input
registers clocked early, at 48% (r26) and at 42% (r27), and the ECO's hold repair on both (r27, r28). All start from
commit 64c3108 with 30 sessions. The trials ran on 4 or 8 threads, as the table of runs gives.

The hold budget before
----------------------

``make hold-budget`` (``flow/hold_budget.tcl``) times the port registers in their own sessions by mode and corner on
a level's extraction. The budgets of release 1.1 (run r20, 42%) and of the 48% layout of run r18, on the frozen level
and on the ECO's database after the banned cells are swapped, are in ``runs/hold_budget_r20_r18.txt``. The worst PHY
RX input register, in ns:

.. list-table::
   :header-rows: 1

   * - level
     - reference, early
     - capture clock, late
     - path
     - hold time
     - slack
   * - r18 ECO, ff
     - 1.694
     - 1.936
     - 0.110
     - -0.038
     - -0.144
   * - r18 ECO, ss
     - 4.850
     - 5.503
     - 0.317
     - -0.152
     - -0.233

- Without delay cells the PHY RX registers miss at both corners, by more at ss than at ff. The frozen levels cover
  this with delay cells (-0.29 ns at ss and -0.17 ns at ff without them, at 42% and 48% alike).
- APB inputs, the handshake outputs and the paths that the PHY RX and APB hold registers launch keep at least
  +0.05 ns. The emulator's state link misses by 0.03 ns at ff on the ECO level (8 registers at 42%).
- 18 scan hops at 42% and 25 at 48% led out of the PHY RX registers into other registers of their chains.

The ECO's 586 buffers at 48% did not all go to the PHY RX registers: about 190 did, on 55 of them, and about 280
went to the scan data pins of 253 registers all over the block, which had not missed before the repair. A chain
of eight ``buf_1`` before ``input_vector[1]`` took it from -0.192 to +0.41 ns at ss. One ``buf_1`` with its wire
gives about 0.08 ns at ff and 0.24 ns at ss there. Where the rest went is in the section on the ECO below.

The tree
--------

``flow/clock_trunk.tcl`` got four changes: the PHY RX input registers (``u_rx_parser.input_*``, 63 registers) on leaves
and a group of their own, hung two levels above the taps and balanced to 0.35 ns before the latest register; a
target for balancing taken once, before any pad; the trunk and the branches that span 1 mm or more on a rule of
twice the width and spacing; and leaves sized up from 185 ps at ss instead of 200. Two more were built and taken
out: a copy of each clock gate for each cluster of its registers, and large leaves of their own for the SRAM clock
pins. Screens at 42% on the placement of release 1.1, mean insertion of ``clk_core`` on the placement's estimate,
in ns (r27):

.. list-table::
   :header-rows: 1

   * - tree
     - mean at ss
     - spread at ss
     - early registers before the mean, ss / ff
   * - release 1.1
     - 4.325
     - 0.289
     - none
   * - gate copies over 400 um, SRAM leaves
     - 4.652
     - 0.595
     - 0.35 / 0.13
   * - gate copies, no SRAM leaves
     - 4.481
     - 0.576
     - 0.37 / 0.13
   * - SRAM leaves, no gate copies
     - 4.386
     - 0.589
     - 0.34 / 0.14
   * - neither (kept)
     - 4.291
     - 0.559
     - 0.31 / 0.12

The copies and the SRAM leaves add loads at the taps, and the copies made a fourth branch level. The spread
includes the early registers. Their offset is made of cells and comes out at ff at a third of that at ss, so 0.31
ns at ss gives 0.12 ns at ff. On the routed 42% layout with OpenROAD's extraction the mean fell from 4.586 to 4.478
ns at ss and from 1.615 to 1.572 ns at ff against release 1.1. The latest register is an SRAM clock pin at 4.865 ns,
behind a ``clkbuf_8`` that its two clock pins load to 0.83 ns, and the trunk and two branch levels take 2.87 ns.
Without the wide rule the same tree reads 4.547 ns at ss and 1.594 ns at ff (r27d), so the rule takes off 0.07 ns.

The tree at 48%
---------------

Every new tree broke the frozen level's detailed route at 48% (r26). The markers lie at the west and east ends of
channel 3 beside the bitmap and link RAMs (x 300 to 500 and 1,000 to 1,100 um, y 800 to 1,000 um) and at both ends of
channel 2, where the global route's horizontal overflow is.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - tracks short, global routes 1 and 2
     - markers after detailed routing
   * - r26a
     - copies over 250 um (172), SRAM leaves, wide rule, early registers
     - 11,632 / 12,049
     - 2,443 after 4 rounds
   * - r26c
     - copies over 400 um (78), early registers as one run of their chain
     - 8,526 / 9,478
     - 1,163 after 4 rounds
   * - r26d
     - no copies, no SRAM leaves, no wide rule, leaves from 200 ps
     - 10,298 / 10,876
     - 1,510 after 2 rounds, stopped
   * - r26e
     - the kept tree
     - 9,849 / 10,693
     - 1,854 after 4 rounds
   * - r26f
     - release 1.1's tree in the current flow (trial ``t48_release_tree``)
     - 8,429 / 8,171
     - none after 3 rounds
   * - r26g
     - release 1.1's tree with the early registers (trial ``t48_release_tree_early``)
     - 10,519 / 11,230
     - 1,831 after 2 rounds, stopped

On r26a's placement a first global route after the tree alone read 8,429 tracks short with release 1.1's tree,
8,214 without copies, 7,987 with copies over 400 um and 10,135 with copies over 600 um, so that screen does not rank
trees this close. Only release 1.1's tree routes at 48%, and it does so again under the current flow (r26f).

The ECO's hold repair
---------------------

On the 42% layout with the kept tree (r27) the ECO's database after the swap has the PHY RX registers at +0.172 ns
at ss and +0.006 ns at ff, against -0.238 and -0.146 ns in release 1.1. Yet one call of the repair inserted 611 hold
buffers in func and 83 in shift, for 64 ends that missed its 0.05 ns margin by at most 0.058 ns, and left hold at
+0.406 ns at ss. Leaving tt out of the repair changed nothing: the count was 611 again. With a margin of 0 the call
inserted 148 buffers for 3 ends, and with 0.02 ns 244. One pass of the repair at a time, each placed before the
next is timed, reached 0 ns with 15 buffers and the 0.02 ns margin with 36 in six rounds; shift needed none.

.. list-table::
   :header-rows: 1

   * - 42% ECO
     - hold buffers, func and shift
     - cells added, removed or resized
     - worst hold at ss and ff after repair
   * - release 1.1 (r20)
     - 695
     - 1,131
     - 
   * - kept tree, one call (r27a)
     - 611 and 83
     - 920
     - 0.406, 0.084
   * - kept tree, single passes (r27c)
     - 36 and 0
     - 241
     - 0.276, 0.040

Of the 36 buffers, 13 stand at the PHY RX pin mouth before 13 of the 63 early registers, 14 at the east mouth of
channel 2 before the emulator's state link entries and their input buffers, 6 at the north edge before APB hold and
scan registers, and 3 elsewhere, none in a chain of more than two. None of the paths that the early registers
launch needs one: after the swap their worst is +0.120 ns at ff, and the one scan hop out of their run +0.198 ns.

The ECO's repairs now time ss and ff only, where hold is signed off, size the clock leaves in the swap step, and
repair hold one pass at a time to 0.02 ns (``flow/eco_repair.tcl``). The kept tree left no clock leaf for the ECO to
size at 42%.

The ECO at 48% (r28)
--------------------

On the frozen layout of r26f, release 1.1's tree, the new ECO sized 9 clock leaves and inserted 177 hold buffers
against 586 (r18), the PHY RX registers at -0.192 ns at ss and -0.131 ns at ff before it. Its incremental route left
2,245 markers, and the full reroute was stopped in its first pass, which had left most of its markers at the west
mouth of channel 2 (x 0 to 200 um, y 1,300 to 1,500 um) on the PHY RX data nets. The registers clocked early would spare those buffers, and their tree does not route
at 48% (r26g).

The frozen 48% layout of release 1.1's tree also keeps two clock leaves at 151 and 152 ps at tt against 150 ps. A
repair step that sized leaves over 240 ps at ss in place on the routed design moved a resized leaf out of its full
row and read 187 ps at tt afterwards, so it was not kept.

Outcome
-------

- The 48% outline stays a miss: four kinds of clock tree and two ECO repairs at 48% leave either the frozen route
  or the ECO's route with markers. The best figures are in signoff/pending.
- At 42% the kept tree and the ECO's new repair take the ECO from 695 hold buffers and 1,131 edits to 36 and 241,
  with no clock leaf sized and no chain at a pin mouth.
- Not done: the wide rule's met4 tracks at each row cut were not added to the cut-line table, since no 48% layout
  with the rule routed; the PHY RX registers were not held in a bounded box.
