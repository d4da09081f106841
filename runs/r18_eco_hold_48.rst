r18 to r25: the ECO's hold buffers at 48%, and the clock at the port registers
===============================================================================

Run r17 left the 48% outline with a frozen level that routes with no marker and an ECO that does not route: the kit
update's ECO inserted 586 hold buffers, and its route left 1,881 markers after a full reroute, most at the west pin
mouths of the middle channels. These runs find where the buffers go and why, and try to need fewer of them by
moving the clock of the registers concerned. None of them makes the ECO route at 48%, and the release stays at 42%
(run r20, runs/release_1.1.rst). All runs have 30 sessions and start from commit 0ab24f4; the code of the trials in
r19 and r21 to r25 was not kept in the project, and this record describes it.

Where the hold buffers go (r18)
-------------------------------

The layout of r17h's settings (trial ``t48_split_halo``) was built again on 4 threads. Its detailed route ended with
no marker and its ECO repeated r17h's to the figure: hold at ff -0.129 ns on 64 endpoints before the repair, 586
plain buffers after it. A timing session on the ECO's database after the banned cells were replaced (with the
ECO's own views and extraction) lists the hold endpoints under 50 ps at ff. All but three are the PHY RX input
registers ``u_rx_parser.input_vector[*]`` and ``input_data[*]``, which stand within 80 um of the west edge at the mouth
of the second channel (y 1,368 to 1,428 um); the others are one ``scan_in[0]`` register and one page RAM enable.

::

    -0.129 phy_rx_vector[1]  -> u_rx_parser.input_vector[1]$_DFF_P_/D   (18, 1423)
    -0.123 phy_rx_vector[5]  -> u_rx_parser.input_vector[5]$_DFF_P_/D   (2, 1423)
    -0.118 phy_rx_vector[8]  -> u_rx_parser.input_vector[8]$_DFF_P_/D   (0, 1417)
    ...
    -0.062 scan_in[0]        -> u_apb_regs.capture_data[15]$_DFF_P_/SCD (690, 2304)

The worst path runs from the port through its input buffer and one ``buf_1`` (a ``dlygate`` in the frozen level) to
the register. Its data arrive 0.121 ns after the port's reference, while the capture clock reaches the register
0.239 ns after the reference register does:

::

    1.696  reference register's clock, early (the input delay counts from it)
    1.817  data arrival at input_vector[1]/D
    1.935  capture clock at input_vector[1]/CLK, late
    1.946  required (0.050 uncertainty, -0.039 hold time)
    -0.129 slack

The two clocks differ mostly by the timing derates: the reference register sits at the mean arrival at ff (1.785 ns
without derate) and is timed early, 5% less; the capture register sits 0.06 ns after the mean (1.843 ns) and is timed
late, 5% more. Of the 0.239 ns, about 0.18 ns is the derate on 1.8 ns of clock tree that the two paths do not share.
The frozen level covers this with delay cells (124 at 42%), which the kit update bans; a ``buf_1`` in place of each
gives about 0.05 ns at ff, so the repair spends about nine buffers on each endpoint (586 on 64), and nearly all
of them go into the rows at one channel mouth. At 42% those rows held the 695 hold buffers of the same repair (run r20); at 48% they are full, the
buffers land up to 101 um from where they were wanted, and the route does not close there.

The clock of the port registers (r19, r21, r22)
-----------------------------------------------

If the tree reached these registers earlier, their ports would need less delay. A trial gave the tree stage a step
that put the registers on input port paths into clock leaves of their own and hung each such leaf from the tree net
above it whose arrival brought its registers nearest the mean (on the placement's estimate), and the ECO the same
step on the routed layout before its hold repair. The trial also sized up the clock leaves from 150 ps at ss on the
estimate (against 200 ps), for the two leaves at the east channel mouth that read 152 ps at tt in r17h's sign-off run,
one of them at 158 ps at ss on the estimate.

- r19: on the placement's estimate the PHY RX registers already sat at the mean (4.15 to 4.35 ns at ss against a
  mean of 4.27 ns), so the tree stage moved no leaf. The 112 larger leaves changed the route: 27 markers after the
  detailed route, 11 after the repair stage. On the routed layout the registers were at the mean at ss and 0.15 ns
  after it at ff (pad buffers count for more at ss), so a step that aimed at ss moved one leaf, and the repair
  still inserted 646 hold buffers.
- r21 (own port leaves, leaf sizing as before, both steps aimed at ff) and r22 (the same with leaves sized from
  150 ps): their own leaves alone changed the clock tree enough that the detailed route did not converge (1,300 to
  1,403 markers over 16 passes in r21, 1,180 at the point where r22 was stopped). Both were stopped in the route
  stage.

So at 48% the frozen layout routes only with the tree that r17h's settings build, and neither the port leaves nor
larger clock leaves can be added to it without a new route that does not close.

The ECO's step alone (r23, r24)
-------------------------------

With the tree as built, the step ran in the ECO only, aimed at the mean at ff.

- r23, 48% (r17h's settings): the PHY RX registers' leaves already gave them the mean at ff without derate, so no
  leaf moved, and the repair again inserted 586 hold buffers. The step aims at the mean, and the miss comes from the
  derates above: to take the 0.18 ns away the capture clock would have to run about 10% before the mean at every
  corner, about 0.5 ns at ss, where the skew of the port registers about the mean is 0.17 ns at 42% (run r20) and
  bounded by the port budget check. The run was stopped in the ECO's route.
- r24, 42%: on 4 threads the frozen layout came out byte-equal to run r20's on 8 (the same final DEF). The ECO step
  moved 7 leaves by about 0.09 ns at ff toward the mean, and the repair inserted 586 hold buffers instead of 695. The
  step was not kept: the release's ECO was already routed and signed off, and the step changes the frozen clock tree,
  which the ECO keeps but for the leaves it sizes.

Hold by plain buffers in the frozen level (r25)
-----------------------------------------------

The other way to spare the ECO is a frozen level whose hold does not rest on delay cells. r25 ran r17h's settings
with the flow's hold repairs (after the tree and after global routing) barred from every delay cell, as the ECO's
is. They inserted 418 plain buffers after the tree and 308 after global routing, where r17h's flow had used delay
cells. The detailed route ended with 6 markers, setup +0.935 ns and hold +0.039 ns; the repair stage then left 2
markers after two rounds, and its slew and load round on the routed design was undone because most of its cells did
not route (219 pins at or over their limits). The run was stopped there, with no ECO and no sign-off run.

Outcome
-------

The 48% outline remains a miss of the ECO level (the specification's part on an outline that does not route after
well-founded runs). Of the three kinds of floorplan tried at 48%:

- the column floorplan as built: 214,562 markers after four rounds of detailed routing (run r12);
- floorplans that change the macros (page RAMs turned, landscape outline) or hold the session table in a placement
  region: 67,089 tracks short at global route, macros that do not fit, or a region the placer refuses (run r08);
- logic placed by the data flow with the narrowed RTL: the frozen level routes with no marker (die 3,573,389 um2) and
  signs off but for 29 clock pins 1.7 ps over the tt slew limit; the ECO level's hold buffers at the PHY RX mouth
  leave 1,881 markers (runs r17, r18).

The limit is the same for all: a die of at most 3,581,000 um2 at 48%. The released layout is the 42% one, 3,705,644
um2. What would address the ECO's miss is room for about 600 buffers at the PHY RX mouth, which the 48% layout does
not leave whether the buffers come in the ECO or in the frozen level (r25).
