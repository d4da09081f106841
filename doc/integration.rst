Animas-ACK integration notes
============================

``ack_proxy`` is a hard block for the emulator radio-MAC interface chip. It sits between the 802.11 PHY on its west
edge and the emulator links on its east edge, answers received frames with an ACK or a block ack within 16 core
cycles, and buffers accepted MPDUs for the emulator. Its ports, frames, registers and reset behaviour are given in the
interface specification. These notes give what the chip needs to place, connect and time it. The outline comes from
the block's LEF, about 1,549 by 2,323 um before the first synthesis fixes it.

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
against their chain's clock, as the shift constraints of the hand-off set give. No path runs combinationally from an
input port to an output port.

The block is timed with every data input driven by ``sky130_fd_sc_hd__buf_2``, every clock input by
``sky130_fd_sc_hd__clkbuf_4`` and every output loaded with 15 fF, in both modes. A weaker driver or a larger load
must be timed again at the chip.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins, both on met5 straps that run west to east across the block. The
SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside. The chip's grid joins the straps on met5, where the LEF
shows them.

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

``make handoff`` builds these views for the frozen design (``ack_proxy``) and for the ECO (``ack_proxy_eco``).

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed layout, SRAMs merged
   * - LEF
     - outline, pins, supply straps and obstructions
   * - Liberty
     - one timing view for each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the ``func`` and ``shift`` constraints
   * - pin order
     - the table of pins written by the floorplan script

The ECO views differ from the frozen ones where the ECO edited cells and wires, and their SPEF and Liberty are
extracted with the updated kit's capacitance. Macros, pins and the power grid are the same in both.

Reply latency
-------------

The reply latency is counted from the cycle that samples ``phy_rx_end`` to the first cycle with ``phy_tx_valid`` high,
with ``phy_tx_ready`` high. The specification's limit is 16 ``clk_core`` cycles for every reply kind. The testbench
measures it in every run that sends a reply and reports the longest as the figure ``reply_latency_cycles``.
