Animas-ACK integration notes
============================

``ack_proxy`` is a hard block for the emulator radio-MAC interface chip. It sits between the 802.11 PHY on its west
edge and the emulator links on its east edge, answers received frames with an ACK or a block ack within 16 core
cycles, and buffers accepted MPDUs for the emulator. Its ports, frames, registers and reset behaviour are given in the
interface specification. These notes give what the chip needs to place, connect and time it. The outline comes from
the block's LEF: 1,571.36 by 2,358.24 um in release 1.2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - drives
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - PHY ports, every unit, the SRAMs
   * - ``clk_emu``
     - 20 ns (50 MHz)
     - release link and state link
   * - ``clk_apb``
     - 40 ns (25 MHz)
     - APB slave

The three clocks are mutually asynchronous, and the chip need not hold any phase or frequency relation between them.
Every crossing inside the block is synchronized. The PHY ports are timed on ``clk_core``, so the PHY must run on the
same clock or on a clock in phase with it at the block's boundary. In the ``shift`` mode every clock runs at 50 ns.
The block's clock insertion delay for each corner is in its Liberty views.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - alone, it
   * - ``rst_core_n``
     - ``clk_core``
     - disables every session, frees the buffer, clears the core registers and counters, and ignores RX
   * - ``rst_emu_n``
     - ``clk_emu``
     - empties both link FIFOs, clears every pause, and has the core send again the MPDUs still in flight
   * - ``rst_apb_n``
     - ``clk_apb``
     - idles the APB slave without writing a register

Each reset is active low, asserted asynchronously and released inside the block on its own clock. The resets may be
asserted in any order and at any time, alone or together. The exact behaviour of each, and what the emulator must do
with an MPDU that a reset cut short, is given in the interface specification, section Resets.

- Keep every clock running while a reset is low, because the other domains see a reset only through synchronizers on
  their own clocks, and the release waits for two edges of the domain's clock.
- Hold each reset low for at least 80 ns, two ``clk_apb`` periods, so that every other domain sees it.
- ``test_mode`` bypasses the reset synchronizers, so in test the reset pins act on the flops directly.
- ``rst_core_n`` also stops the state link at once: ``emu_st_ready`` falls within 5 ns of it, between ``clk_emu``
  edges, through a synchronizer that the pin clears in every mode. The emulator can therefore see it change inside
  its setup window at one edge, and must take a message offered there as either taken and lost with the reset or
  still pending.

Pin order
---------

- West edge: PHY RX at the mouth of the second channel from the north, PHY TX at the mouth of the third.
- East edge: the state link at the second channel, the release link at the third.
- North edge, above the spine: APB, the three clocks, the three resets, and the test ports.

Pins on the west and east edges are on met3, and those on the north edge on met2. The floorplan script places every
pin by query, and the flow writes the resulting pin order (pin, side, layer and position) as a table in the hand-off
set. That table and the LEF are the reference for the chip. The block's port registers sit at those channel mouths, so a
group cannot move to another side without a new floorplan.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, input and output (ns)
     - hold (ns)
   * - ``phy_*``
     - ``clk_core``
     - 5.0
     - 0.0
   * - ``emu_*``
     - ``clk_emu``
     - 10.0
     - 0.0
   * - ``apb_*``
     - ``clk_apb``
     - 18.0
     - 0.0

The budget is the part of the period that the chip may use outside the block, counted from the mean clock arrival at
the block's port registers. The sign-off holds the skew of those registers about the mean, so the chip can time
against the mean arrival from the Liberty views. The least outside delay is 0.0 ns in both directions, so an input may
change right at the clock edge and an output needs no hold time at the chip. The scan ports are timed in ``shift``
against their chain's clock, as the shift constraints and the shift models of the hand-off set give. No path runs
combinationally from an input port to an output port. The one asynchronous path, from ``rst_core_n`` through a
synchronizer's clear to the fall of ``emu_st_ready``, has no arc in the Liberty views. The flow's timing report
measures it at 3.902 ns at ss and 1.246 ns at ff on run r37, against the 5 ns of the interface specification.

The block is timed with every data input driven by ``sky130_fd_sc_hd__buf_2``, every clock input by
``sky130_fd_sc_hd__clkbuf_4`` and every output loaded with 15 fF, in both modes. A weaker driver or a larger load
must be timed again at the chip.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins, both on met5 straps that run west to east across the block. The
SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside. The chip's grid joins the straps on met5, where the LEF
shows them. We assume that the chip's met5 rails continue the block's straps at its west and east edges, so each
strap is fed at both of its ends and nowhere else, and the block's IR-drop check is fed at exactly those points
(``signoff/ack_proxy_power.toml``, written from the final DEF by ``make power-sources``). A chip that joins the
straps elsewhere, or at fewer of them, must run the drop again.

The block keeps its own static IR drop within 3% per rail (54 mV at 1.80 V), counted from its met5 pins at the typical
corner with 6 mW for each of the ten SRAMs at full access. The chip's drop up to those pins adds to it, so the chip
budgets its own share of the supply's tolerance on top of the block's 3%.

Routing layers
--------------

Signals inside the block use met1 to met4, and power uses met1, met4 and met5. Every layer of the kit is therefore
used over the block, and the chip routes nothing across it.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - test mode, bypasses the reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``

Chains 0 to 5 shift on ``clk_core``, chain 6 on ``clk_emu`` and chain 7 on ``clk_apb``, at 20 MHz with ``scan_en``
and ``test_mode`` high and the resets high. Each chain stays on one clock and holds no lockup latch. In functional
operation ``scan_en`` and ``test_mode`` must be low. The chain lengths follow from the stitched netlist of the hand-off
set.

Hand-off views
--------------

``make handoff`` writes the views of one level of the block into ``build/handoff/LEVEL``. With
``HANDOFF_LEVEL=frozen``, the default, it reads the final database, DEF and GDS of the layout flow (``6_final``), and
with ``HANDOFF_LEVEL=eco`` those of the kit update's ECO (``7_eco``). Every view is written from the routed database,
so the netlists, parasitics, abstract and models describe one layout. The cell is ``ack_proxy`` in every view of both
levels. The views are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ack_proxy.gds``
     - the routed layout with the cell and SRAM layouts merged, as the flow streams it
   * - ``ack_proxy.lef``
     - abstract with the outline, the signal pins, the ``VDD`` and ``VSS`` straps on met5, and every layer in use
       blocked over the whole block
   * - ``ack_proxy.v``
     - logical netlist with the scan chains stitched, without fill, tap, decap and antenna diode cells and without
       supply pins
   * - ``ack_proxy_physical.v``
     - every cell of the layout with its supply pins, for the chip's LVS
   * - ``ack_proxy_func.sdc``, ``ack_proxy_shift.sdc``
     - the constraints of each mode as the timer holds them after the clock tree, with propagated clocks and the port
       delays referred to the register that stands for the mean clock arrival
   * - ``ack_proxy_CORNER.lib``
     - timing model of the ``func`` mode, library ``ack_proxy_CORNER``
   * - ``ack_proxy_shift_CORNER.lib``
     - timing model of the ``shift`` mode, library ``ack_proxy_shift_CORNER``, so that a chip can load it beside the
       functional one
   * - ``ack_proxy_CORNER.spef``
     - parasitics of every routed net
   * - ``ack_proxy_pins.txt``
     - pin order: edge, order along the edge, pin, layer, position of the pin's centre along the edge (um from the
       die origin) and direction
   * - ``reply_latency.txt``
     - verdict and reply latency of every testbench run on ``ack_proxy.v``, and the worst latency

The north edge is listed west to east and the side edges north to south, as the floorplan places the groups. The
models and parasitics are made at three corners.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - extraction rules
   * - ``ss_100C_1v60``
     - ss, 100 C, 1.60 V
     - maximum
   * - ``tt_025C_1v80``
     - tt, 25 C, 1.80 V
     - nominal
   * - ``ff_n40C_1v95``
     - ff, -40 C, 1.95 V
     - minimum

The frozen level is extracted with the kit's rules, and the ECO level with the updated kit's, whose met1 to met4
capacitance is 12% higher.

How the models are made
~~~~~~~~~~~~~~~~~~~~~~~

- Each corner is extracted once, and each corner and mode is modelled in a session of its own. With several corners
  loaded, the fast model would take the slow corner's clock-to-output delays and hide hold misses at the chip.
- The models of each mode are written from that mode's SDC of the hand-off set less its ``set_driving_cell`` lines,
  because a driving cell would be counted into every arc of its port, and the chip brings its own drivers. Output
  arcs are tables over the load, so the 15 fF of the constraints does not enter them either.
- The setup and hold arcs of the inputs hold the derates of the constraints, as the comparison with flat timing
  shows. The clock-to-output arcs hold none, because the model writer leaves the derates out of them. The chip must
  therefore derate the block's delay arcs by 5% early and late, as it derates its own cells
  (``set_timing_derate -early 0.95`` and ``-late 1.05``), and must not derate the check arcs. Without the derate the
  models read every output about 5% early for setup and late for hold, about 0.4 ns at ss for the latest outputs.
- The model writer leaves out path exceptions that name a ``-to`` or ``-through`` point. In these constraints only
  the crossings between registers inside the block have such exceptions, and no port arc passes them.
- The functional models also hold setup and hold arcs at ``scan_in``, because the scan flops keep their checks on
  the scan data pin while ``scan_en`` is low. They hold no arc at ``scan_out``, ``scan_en`` and ``test_mode``.

Shift models
~~~~~~~~~~~~

The ``shift`` models describe the block while the chains shift, with every clock at 50 ns and ``scan_en``,
``test_mode`` and the three resets held high, as ``ack_proxy_shift.sdc`` sets them.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs in the shift models
   * - ``scan_in[i]``
     - setup and hold against the clock of chain ``i``
   * - ``scan_out[i]``
     - clock-to-output from the clock of chain ``i``
   * - PHY, emulator and APB inputs
     - setup and hold against their clock, as in the functional models, but for the 17 inputs that no logic reads
       (``apb_paddr[1:0]``, 11 bits of ``emu_st_data`` and ``phy_rx_vector[31:28]``), which have no arc in either mode
   * - PHY, emulator and APB outputs
     - clock-to-output, since the outputs follow their registers while the chains shift
   * - ``clk_core``, ``clk_emu``, ``clk_apb``
     - period, pulse width and clock tree delay
   * - ``scan_en``, ``test_mode``, the resets
     - none

The shift models do not cover:

- the change of ``scan_en`` between shift and capture, and the capture cycle itself, with ``test_mode`` high and
  ``scan_en`` low. The chip times ``scan_en`` and the capture with ``ack_proxy_shift.sdc`` and
  ``ack_proxy_func.sdc`` on the netlist and SPEF, or as a static signal, as its test plan decides.
- the paths between registers inside the block. The sign-off times them in both modes, and the models hold only
  what is seen at the ports.
- the budgets of the port delays. The SDC counts them from the mean clock arrival at the port registers, and the
  models' arcs count from the block's clock pins.

Checks
~~~~~~

``make handoff`` fails unless every view passes these checks:

- The abstract, read in a fresh session, is of class ``BLOCK``, has the supplies ``VDD`` and ``VSS``, and holds
  exactly the signal pins of the pin order table.
- Every model of each mode reads back with the abstract's pins, its own library name and the same arcs as the
  other corners of that mode. Every output has a clock-to-output arc, but for ``scan_out`` in the functional
  models. A wrapper instantiates the abstract with the three models of a mode, as the chip does, with the mode's
  clocks, the 15 fF loads and the 5% derate of the delay arcs. The latest arrival at every output must fall from ss
  to tt to ff. A fast functional model copied from the tt one fails this on all 136 functional outputs, and a fast
  shift model copied from the ss one on all 144 outputs. The comparison with the flat timing fails the two copies
  on 287 and 304 figures.
- The models are held against the flat timing of the hand-off's own physical netlist, SPEF and SDC, each corner
  and mode in a session of its own. Flat, every ``scan_in[i]`` must reach exactly one register, at its scan data
  pin and on the clock of chain ``i``, and every ``scan_out[i]`` in the shift mode must be launched on that clock.
  The setup and hold slack from each ``scan_in`` to the first register of its chain, and from every other data input
  against the clock that its constraints give it, and the latest and earliest arrival at each ``scan_out`` from the
  last register and at every other output, are then timed through the models in the wrapper with the same delay of
  zero at the ports. Every figure must be on the same clock and within 20 ps of the flat one. An input that no logic
  reads must have no arc. The output arcs are tables over the load, and the model interpolates between their points
  at 15 fF. We allow 20 ps, well inside the 50 ps of hold uncertainty, and the largest difference in run r37 is
  13 ps. A path in one and not the other fails, as does a file that can't be read. ``make handoff-compare-case``
  runs the comparison on ``tests/cases/model_figures_flat.txt`` and ``tests/cases/bad_model_figures.txt``, which
  hold one fault of each kind, and expects all of them.
- Each SPEF is read on the physical netlist. It must name no net or pin that the netlist lacks, and every driver with
  a load must have its parasitics.
- Both SDC files read on the physical netlist without a warning.
- The pin order fails on a pin that touches no edge of the die, a pin without a place, pins that overlap on one layer,
  and a pin count that differs from the DEF's. ``make handoff-pins-case`` runs it on ``tests/cases/bad_pin_order.def``,
  which holds one fault of each kind, and expects all four.
- Every testbench run is simulated on ``ack_proxy.v`` with the kit's functional cell models, in four states. The
  target fails if a run fails, if no run reports ``reply_latency_cycles``, or if the worst exceeds 16 cycles.

Views of both levels
~~~~~~~~~~~~~~~~~~~~

The views below were made from the layouts of run r37, built by ``make signoff`` on eight threads in the working tree
at commit f87d2c6 and then by ``make handoff`` for each level on four threads: the frozen final database, and the
ECO database made from it under the updated kit. The outline, pins and pin order are those of release 1.1 (the pin
order file is the same byte for byte as run r33's), so the chip's floorplan need not change. These views replace
those of run r33, whose RTL let the state link take messages in a core reset.

.. list-table:: Views of run r37, size in MB
   :header-rows: 1

   * - file
     - frozen
     - ECO
   * - ``ack_proxy.gds``
     - 113.0
     - 109.9
   * - ``ack_proxy.lef``
     - 0.14
     - 0.14
   * - ``ack_proxy.v``, ``ack_proxy_physical.v``
     - 7.7, 17.8
     - 7.7, 17.9
   * - ``ack_proxy_func.sdc``, ``ack_proxy_shift.sdc``
     - 0.30 each
     - 0.30 each
   * - ``ack_proxy_ss_100C_1v60.lib``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - 0.71, 0.81, 0.83
     - 0.71, 0.81, 0.82
   * - ``ack_proxy_shift_ss_100C_1v60.lib``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - 0.72, 0.83, 0.84
     - 0.72, 0.82, 0.84
   * - ``ack_proxy_ss_100C_1v60.spef``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - 88.7, 87.2, 86.1
     - 84.3, 82.8, 81.7
   * - ``ack_proxy_pins.txt``
     - 0.02
     - 0.02

.. list-table:: Checks of the views of run r37
   :header-rows: 1

   * - view
     - frozen
     - ECO
   * - abstract
     - 1,571.36 x 2,358.24 um, 309 signal pins, supplies ``VDD`` and ``VSS``
     - the same
   * - functional models, each corner
     - 309 pins, 144 setup and 140 hold checks (none for hold at the three resets, and ``rst_core_n`` checked on
       ``clk_core`` and ``clk_emu``), 272 clock-to-output arcs (early and late for each of 136 outputs), and period,
       pulse width and tree delay for each clock
     - the same arcs
   * - shift models, each corner
     - 309 pins, 140 setup and 140 hold checks, 288 clock-to-output arcs (144 outputs), and period, pulse width and
       tree delay for each clock
     - the same arcs
   * - latest output at ss, tt and ff with 15 fF and the 5% derate (ns)
     - ``func``: ``clk_core`` 9.170, 4.851, 3.070 and ``clk_emu`` 6.712, 3.612, 2.322. ``shift``: ``clk_core``
       9.170, 4.930, 3.190 and ``clk_emu`` 6.788, 3.622, 2.333
     - ``func``: ``clk_core`` 9.733, 5.171, 3.262 and ``clk_emu`` 7.138, 3.863, 2.467. ``shift``: ``clk_core``
       9.873, 5.249, 3.296 and ``clk_emu`` 7.164, 3.863, 2.468
   * - SPEF, each corner
     - 44,123 drivers with loads, all annotated. 494 drivers without a load (unused SRAM read ports, tie cells,
       antenna loads), unannotated
     - 44,257 drivers with loads, all annotated. 502 without a load
   * - pin order
     - 105 pins on the north edge (met2), 70 on the east and 134 on the west (met3), none on the south
     - identical file
   * - reply latency on ``ack_proxy.v``
     - 12 of 12 runs pass, worst 12 cycles in ``+test=latency`` (immediate BAR) and ``+test=random``, 6 in the
       other runs, against the limit of 16
     - the same

.. list-table:: Timing in the model sessions, run r37 (estimates: the SRAMs have typical views only)
   :header-rows: 1

   * - corner
     - frozen setup WNS (ns)
     - frozen hold WNS (ns)
     - ECO setup WNS (ns)
     - ECO hold WNS (ns)
   * - ``ss_100C_1v60``
     - +1.409
     - +0.281
     - +0.914
     - +0.174
   * - ``tt_025C_1v80``
     - +3.275
     - +0.109
     - +3.273
     - +0.064
   * - ``ff_n40C_1v95``
     - +4.174
     - +0.044
     - +4.145
     - +0.021

The slacks are read on the hand-off's SPEF, from OpenROAD's extraction as in sign-off, with the functional
constraints less the port drivers. Hold therefore reads lower than in sign-off (+0.058 ns frozen and +0.025 ns ECO
at ff), whose constraints keep the specified ``sky130_fd_sc_hd__buf_2`` at every data input. No session of either
level reads below zero. The ECO level meets hold with ideal drivers by 0.021 ns at ff and 0.064 ns at tt. That
margin is not designed in, so the chip should still drive the block's inputs with an edge no faster than that
buffer's where it can. The shift model sessions read setup WNS of +9.063, +10.822 and +11.616 ns at ss, tt and ff on
the frozen level and +8.962, +10.789 and +11.593 ns on the ECO, and the same hold WNS as the functional ones.

The comparison of the models with the flat timing passed on both levels at every corner, every figure within 0.02
ns. The figures count from a delay of zero at the port against the clock at the block's clock pin, so they are
figures for the comparison and not the block's budgets. The largest difference, model less flat, is +0.0127 ns on
the frozen level at the latest arrival of ``phy_tx_data[25]`` and +0.0125 ns on the ECO at that of
``phy_tx_data[10]``, both at ss and in both modes. The slacks of the inputs and scan inputs agree within 0.0001 ns.

Changes from the frozen level to the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Outline, pins, pin order, macros and the met4 and met5 supply grid are the same, so the abstract's pins and
  obstructions match and the chip's floorplan need not change.
- The ECO's parasitics and models come from the updated kit, with met1 to met4 capacitance 12% higher.
- No delay cell, ``clkbuf_1`` or ``mux4`` remains. The 139 delay cells of the frozen level became ``buf_1``, and hold
  was repaired with 51 plain buffers. The ECO added 238 cells, 96 of them antenna diodes and 81 ``buf_1``, and
  resized 196, which makes 434 edits of the 3,510 allowed. No clock leaf was resized, so the clock tree is the frozen
  one, and ``clk_core`` reaches its registers 0.29 ns later at ss (4.878 against 4.592 ns) through the raised wire
  capacitance alone. At ss the latest outputs move by 0.56 ns on ``clk_core`` and 0.43 ns on ``clk_emu`` in ``func``,
  and by 0.70 and 0.38 ns in ``shift``.
- The incremental route of the 454 changed nets left 6 markers, so the ECO routed every signal net again (40,927
  nets) on a new global route, as its route stage does when markers are left. The clock nets keep their frozen
  wiring, and the full route ended with no marker.
- The logical netlist differs only by buffers and cell sizes. The ECO's sign-off run proves it equivalent to the
  synthesized netlist and checks it against the RTL.

Reply latency
-------------

The reply latency is counted from the cycle that samples ``phy_rx_end`` to the first cycle with ``phy_tx_valid`` high,
with ``phy_tx_ready`` high. The specification's limit is 16 ``clk_core`` cycles for every reply kind. The testbench
measures it in every run that sends a reply and reports the longest as the figure ``reply_latency_cycles``.
