r30: room for the ECO at 48%
============================

Release 1.2 stays at 42% because the kit update's ECO does not route at 48%. On the 48% layout that routes (run
r26f, release 1.1's tree), the ECO sized 9 clock leaves and put 177 hold buffers into full rows before the PHY RX
input registers, and its incremental route left 2,245 markers (run r28). These runs plan the ECO's needs into the
frozen layout, as the plan's section on room for the ECO at the port registers asks: frozen leaves sized to the
ECO's clock slew rule, free sites beside the registers that the ECO buffers for hold, port buffers that the ECO
leaves alone, and an ECO hold pass that puts its buffers into those sites. Every run starts from commit 8838161 or
later with 30 sessions at 48% (die 1,543.76 x 2,314.72 um, 3,573,389 um2) and from run r26f's global placement,
except where the floorplan changes. The layout runs used 8 threads, the ECO runs 4 or 8.

The hold budget before
----------------------

``make hold-budget`` on r28's ECO database after the banned cells are replaced (``runs/hold_budget_r28.txt``):

.. list-table::
   :header-rows: 1

   * - group
     - worst at ss
     - worst at ff
     - endpoints under 0.05 ns at ff
   * - PHY RX input registers (63)
     - -0.234
     - -0.144
     - 50
   * - state link entries (112)
     - +0.066
     - -0.026
     - 23
   * - APB hold registers (82)
     - +0.377
     - +0.067
     - 0
   * - scan chain inputs, shift (8)
     - -0.081
     - -0.072
     - 1
   * - paths launched by the PHY RX input registers (437)
     - +0.398
     - +0.090
     - 0

One ``buf_1`` beside its register gives about 0.07 ns at ff, so the PHY RX registers need two or three each, the
state link entries and the chain heads one or two.

Leaves
------

On r26f's layout every leaf at or under 0.125 ns at ss on the tree stage's placement estimate read at most 0.102 ns
at tt once routed at the raised capacitance (OpenROAD's extraction with the raised nominal rules, the ECO's own
measure), and one at 0.126 ns read 0.140 ns. The 9 leaves that the ECO sized read 0.141 to 0.162 ns at tt and 0.154
to 0.201 ns on the estimate. Their nets lie at the east end of channel 2 and were routed on up to twice their span
(217 um of wire for a 92 um span). The tree stage therefore sizes from 0.150 or 0.125 ns in these runs instead of
0.200.

Room
----

The tree stage pads each named register on its input side, legalizes, and turns the kept sites into placement
blockages (``hold_room`` and ``chain_head_room`` in ``flow/settings.tcl``, 42% keeps none). The trial file
``flow/trials/t48_room.tcl`` asks for 9 sites (three ``buf_1``) at each PHY RX input register, 3 at each state link
entry and APB hold register, and 6 at each scan chain's first register: 963 sites beside 192 registers, none short.
The detailed placer keeps later cells out of them. In the ECO each hold round first removes the blockage of every
register that misses the margin at ss or ff, and each new hold buffer is put beside the register that it delays,
found through the chain of buffers that ends on it, before the locked legalization.

Room taken at detailed placement changed the tree, which grew from the padded placement, so the room is now kept
only after the tree stage's repairs.

Global routes after the tree stage
----------------------------------

A first global route of the tree stage's database, tracks short (the frozen route of r26f started from 8,171 after
its repairs):

.. list-table::
   :header-rows: 1

   * - tree stage
     - tracks short
   * - r26f (no room, leaves from 0.200)
     - 8,429
   * - room at detailed placement, leaves from 0.200 / 0.150
     - 10,198 / 9,995
   * - room after the tree, leaves from 0.200
     - 7,741
   * - room after the tree, leaves from 0.150, sized before / after the stage's repairs
     - 10,036 / 9,876
   * - room after the tree, leaves from 0.125, sized after the repairs
     - 9,793
   * - channel 2 one macro grid step (6.9 um) wider, leaves from 0.150
     - 7,690
   * - channels 1 and 4 one step narrower, 2 and 3 one step wider, leaves from 0.150 / 0.125
     - 7,624 / 7,693

Sizing the leaves raised the global route's shortfall by about 2,000 tracks at the ends of channel 3 and in the
spine north of channel 2, where the grown leaves push their neighbours. The wider middle channels took it back in
the global route.

Frozen detailed routes at 48%
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - tree stage
     - leaves sized
     - tracks short before detailed routing
     - markers after routing rounds 1 to 4
     - after the repair stage's rounds
   * - r26f
     - release 1.1's tree, no room
     - 19
     - 8,171
     - 1,699, 743, 0
     - 0
   * - r30
     - room at detailed placement, leaves from 0.125
     - 325
     - 10,146
     - 1,606, 1,534, 1,352, 1,177
     - stopped
   * - r30a
     - room after the tree, leaves from 0.200
     - 19
     - 8,268
     - 1,972, 1,248, 751, 34
     - 27, 19, 19, 19
   * - r30b
     - as r30a, leaves from 0.125 (after the repairs), wider middle channels
     - 307
     - 7,864
     - 1,652, 1,520, 1,248, 901
     - 1,190, 1,011, 804, 890
   * - r30c
     - as r30a, leaves from 0.150 (after the repairs)
     - 109
     - 9,991
     - 1,871, 1,681, 1,517, 1,149
     - stopped
   * - r30d
     - as r30a, wider middle channels
     - 13
     - 7,867
     - 1,496, 1,328, 1,045, 910
     - stopped

The markers lie where every 48% route has left them: at both ends of channel 3 beside the bitmap and link RAMs (x
300 to 500 and 1,000 to 1,100 um, y 800 to 1,000 um) and at the east end of channel 2 (x 1,000 to 1,100 um, y
1,300 to 1,500 um). r30a's last 19 are at the bitmap RAM's inner corner (x 480 to 500 um, y 957 to 967 um) and at
x 1,050 um, y 1,357 um. Freeing every net within 3 um of them and routing again left 329 markers, so that was
stopped. The wider channels improved the global route and not the detailed one. Every run that sized more leaves
than r26f failed its route.

Sign-off's timing of the 48% frozen level (``signoff run --only slack``): r26f reads +0.284 ns of setup at ss
(the flow read +0.159 ns) and +0.051 ns of hold at ff; r30a +0.878 ns and +0.032 ns.

The ECO at 48%
--------------

On r30a's frozen layout, whose 19 markers stay in its route:

.. list-table::
   :header-rows: 1

   * - ECO
     - leaves sized
     - hold buffers (func, shift)
     - distance to the pin delayed: mean, most, over 10 um
     - incremental route markers
   * - r28 on r26f
     - 9
     - 177
     - not measured (up to 101 um in r17)
     - 2,245
   * - r30e on r26f, buffers beside their registers, no room
     - 9
     - 161, 0
     - 34.8, 141.1 um, 108
     - 1,531
   * - r30f on r30a, a room released when a buffer lands beside it
     - 4
     - 174 in 20 rounds, not converged (a scan chain head at -0.069 ns), 8
     - 24.4, 147.4 um, 107
     - 1,289
   * - r30g on r30a, rooms released for the registers that miss
     - 4
     - 175 in 20 rounds, not converged (the same head)
     - 11.6, 66.4 um, 79
     - 1,393
   * - r30h on r30a, ends that the repair left get a buffer
     - 4
     - 179 in 5 rounds, 0
     - 11.4, 66.4 um, 79
     - 1,349
   * - r30i on r30a, buffers placed through their chains (commit 49919f7)
     - 4
     - 178 in 6 rounds, 0
     - 11.2, 66.4 um, 74
     - 1,168

In r30h the ECO's hold ends at +0.194 ns at ss and +0.027 ns at ff. In r30i the hold repair made one port buffer
(a ``buf_4``) a ``buf_1``, so the port buffers are now held through the hold pass as well: r30j, otherwise as r30i,
needs 179 hold buffers in 6 rounds (mean distance 11.6 um, at most 66.4 um, 78 over 10 um) and changes no port
buffer but the 8 delay cells that the swap makes ``buf_1``. The PHY RX mouth is no longer a marker site: of the 1,655
markers in the incremental route's report, about 1,100 lie at the west end of channel 3 beside the bitmap RAM, 190 at
its east end and 180 at the east end of channel 2, the sites where the frozen route already had none to spare. The
ECO reroutes about 970 nets there: its 172 slew buffers from the raised capacitance and the hold buffers' nets.
r30e's report was overwritten by its full reroute, which was stopped with the others in its first pass.

The hold budget of r30a's ECO before repair (``runs/hold_budget_r30a.txt``) keeps the PHY RX registers at
-0.278 ns at ss and -0.152 ns at ff, the state link at -0.025 ns at ff and the paths that the PHY RX registers launch
at +0.108 ns at ff: room moves no timing before the hold pass.

Outcome
-------

- The 48% outline stays a miss. The fifth kind of attempt, room planned in the frozen layout, brought the ECO's hold
  buffers to 11 um of their pins and out of the PHY RX mouth, but the frozen level did not route with the leaves
  sized to the ECO's rule, and the ECO on the layout that came nearest (r30a, 19 markers) left 1,349 markers at the
  ends of channel 3 and of channel 2.
- The distance measure was not needed: room alone was not the limit, and the registers stayed at the mouth.
- The flow stays at 42%, where no register gets room. The ECO's new hold pass, the port buffers that it holds and
  its report of new cells are part of the 42% flow as well. Run r31, ``make signoff`` in the working tree at commit
  0165f90, repeated every figure of release 1.2 (run r29): the same 36 hold buffers, now at a mean of 6.2 um from
  their pins, 241 edits, no port buffer changed by a repair, both levels open on the die alone, own checks 10 of 10.
- Not done: a bounded box for the PHY RX registers, a frozen route of the wider channels with room at the bitmap
  RAM's corner, and an ECO that keeps its slew repair out of channel 3.
