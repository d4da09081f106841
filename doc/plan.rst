Animas-ACK implementation plan
==============================

Animas-ACK answers 802.11 frames for a MAC that runs in an emulator, far too slowly to reply within SIFS. It takes
every PPDU from the PHY at one 32-bit word per 80 MHz core cycle (2.56 Gb/s, no back-pressure), checks delimiters and
FCS, keeps a block-ack scoreboard for each agreement, sends an ACK or a compressed block ack within 16 core cycles of
the end of reception, and buffers the accepted MPDUs until the emulator takes them in sequence order. The block is one
flat level on sky130hd with about 36,000 cells and ten SRAM macros. A late kit update is applied to the routed
database by an ECO. What is seen at the ports and registers is given in the interface specification, and the unit
ports and their cycle timing in Unit interfaces.

Units and data flow
-------------------

::

   PHY RX -> rx_parser -> session_table -> scoreboard -> reply_builder -> PHY TX
                 |                              | window moves
                 +--> buffer_manager <----------+
                           |
                           +--> page RAMs --> emu_link --> release link
   state link --> emu_link --> buffer_manager (window update), session_table (pause)
   APB --> apb_regs --> session_table, rate table, counters

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - clock
     - contents
   * - ``rx_parser`` (``u_rx_parser``)
     - core
     - PHY input registers, delimiter search (CRC-8, signature 0x4E), FCS as a CRC-32 over one word a cycle with a
       last word of 1 to 4 bytes, header decode and frame class
   * - ``session_table`` (``u_session_table``)
     - core
     - ``SESSIONS`` entries in flops (30 in this design) in two banks, ``u_bank_0`` and ``u_bank_1``; TA and TID
       compared against every entry in two registered stages in each bank, then the bank choice registered in the
       middle
   * - ``scoreboard`` (``u_scoreboard``)
     - core
     - bitmap RAM, a 256-bit working register for the PPDU's session, SN classification, window moves, write-back
       after the PPDU
   * - ``reply_builder`` (``u_reply_builder``)
     - core
     - ACK and compressed block ack (64 or 256 bits), duration and TX vector from the rate table, bitmap rotated to
       ``WinStart`` 32 bits a cycle, CRC-32, PHY TX handshake
   * - ``buffer_manager`` (``u_buffer_manager``)
     - core
     - free-page bitmap with the reserve, page writes, link RAM, per-session lists and release pointers, release in
       SN order, the queue of MPDUs with words in the release FIFO
   * - ``emu_link`` (``u_emu_link``)
     - emu and core
     - release FIFO (core to emu) and state FIFO (emu to core), link ports, reset exchange between the two domains
   * - ``apb_regs`` (``u_apb_regs``)
     - apb and core
     - APB slave, registers, request and acknowledge handshake into ``clk_core``
   * - common modules
     -
     - ``crc32_word``, ``async_fifo``, ``sync_bit``, ``reset_sync``, ``clock_gate``, ``ram_512x32``, ``ram_256x32``

Rules that span units:

- The PPDU's session is fixed by the first MPDU that matches an enabled session and passes its FCS. A bitmap loaded for
  a matching MPDU that then fails its FCS is provisional, and a later MPDU of another session loads its own. MPDUs of
  any other session in the PPDU are neither buffered nor acknowledged, so the peer retries them.
- Unicast MPDUs for the own address that match no session go on the default queue and get an ACK when they are alone
  in the PPDU and ask for one. Group-addressed data and management MPDUs go on the default queue with no reply. Other addresses are
  dropped.
- A new MPDU is acknowledged as received only when it passed its FCS and was buffered whole. If pages run out in the
  middle of an MPDU, its pages are given back and its bit stays clear, so the peer retries it.
- Each session keeps an arrival-order list in the link RAM and one release pointer. RX only appends. The release
  engine looks for the pointer's SN at the head of the list, and walks the list when a retry has filled a hole. A walk
  takes two cycles a link on port 1 and never stalls RX. A walk step whose link word was changed by an append between
  its read and its use is read again.
- A scoreboard window move, an emulator window update and the release of the MPDU at the pointer each move the
  release pointer forward. Each move releases every older MPDU of the session in SN order, skipping holes. An accepted
  MPDU whose SN is behind its pointer is acknowledged and not kept, so a late retry neither stalls a list nor leaks
  pages.
- An MPDU that cannot be released at once may not take the last ``RESERVE`` free pages (section Page reserve).
- Session register writes are carried out between PPDUs, after the reply and the write-back, so every PPDU sees one
  session state from its start to its end. Enabling makes a session fresh, and its first bitmap load returns zeros.
  Enabling a session whose list is not yet empty ends with PSLVERR.
- A QoS Null frame is looked up by TA and TID like QoS data and can fix the PPDU's session. It is acknowledged, never
  buffered, and changes no bitmap.

The outcome of requests that meet on one address or resource is given in the interface specification, section
Requests that meet.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
     - port 0 (write)
     - port 1 (read)
   * - ``u_bitmap_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5
     - eight words per session at {session, word}, room for 32 sessions
     - write-back
     - bitmap load
   * - ``u_page_ram[0..7]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54
     - 256 pages of 64 bytes, page ``p`` in RAM ``p mod 8``
     - RX writes and descriptors
     - release reads
   * - ``u_link_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5
     - one word per page (next page, next MPDU of the list and its SN)
     - links and appends, by byte mask
     - walks

All SRAMs run on ``clk_core``. A read issued in one cycle changes the read data after the falling edge of the next
(0.383 to 0.529 ns for the 512-word macro and 0.339 to 0.484 ns for the 256-word one in the typical view). The data
is registered at the following rising edge with no logic ahead of the register but the merge of the page RAMs. Inputs
need 0.103 ns of setup in the typical view.

The kit gives typical Liberty only for these macros. Every slow-corner figure on an SRAM path is therefore an
estimate, timed with a 10% derate on the macro, and the SRAM paths keep margin for a slow-corner macro that is worse
than that.

Reply latency
-------------

The session's bitmap is loaded into the working register as soon as TA and TID are known (word 6 of a QoS MPDU,
word 4 of a BAR). The load is eight reads on port 1, starting with the word that holds ``WinStart``. Accepts that
arrive during the load are held, at most four, and applied one a cycle after it. A reply starts only when the working
register is complete and every held accept is applied, because a PHY frame cannot pause once it has started.

The worst case is an MPDU whose TID arrives in the word before the FCS. The table follows an immediate BAR. An ACK to
a short QoS data MPDU or QoS Null waits for the same load and can take as long. Cycles count from E, the cycle that
samples ``phy_rx_end``, as in Unit interfaces.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - E - 1
     - TID word on the pins
   * - E
     - TID word in the input register, TID compared in both session banks
   * - E + 1
     - ``header_valid``, bank choice
   * - E + 2
     - ``lookup_valid``, first bitmap read issued
   * - E + 3
     - ``mpdu_end_valid`` of the BAR, window move held
   * - E + 9
     - eighth read issued
   * - E + 11
     - eighth word registered from the RAM
   * - E + 12
     - working register complete, held move applied, reply request, first reply word registered
   * - E + 13
     - first reply word and TX vector at the port

The first word leaves at E + 13 against the specification's bound of 16, which leaves 3 cycles. For a long MPDU the
bitmap was loaded long before the end, so the reply waits only for the FCS verdict (``mpdu_end_valid`` at E + 3, the
accept and the request at E + 4) and leaves at E + 5. Any stage that closure adds on the TID, load or reply path is
counted against this table, and the bench measures every reply kind, including a 256-bit BAR whose SSN falls in the
last bitmap word.

A next PPDU of the same session uses the bitmap still held in the working register and does not read the RAM. A PPDU
of another session loads after the write-back.

Clocks, resets and crossings
----------------------------

The three functional clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - logic
   * - ``clk_core``
     - 12.5 (80 MHz)
     - 0.375
     - 0.05
     - parser, session table, scoreboard, reply builder, buffer manager, all SRAMs, and the core sides of
       ``emu_link`` and ``apb_regs``
   * - ``clk_emu``
     - 20 (50 MHz)
     - 0.6
     - 0.05
     - the emulator side of both link FIFOs and the link ports
   * - ``clk_apb``
     - 40 (25 MHz)
     - 1.2
     - 0.05
     - the APB side of ``apb_regs``
   * - every clock in ``shift``
     - 50 (20 MHz)
     - 1.5
     - 0.05
     - scan chains

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Banks of registers that load rarely (session
entries, working bitmap, header capture, FIFO storage, APB banks) are gated by ``clock_gate``, a wrapper of
``sky130_fd_sc_hd__sdlclkp_4`` whose test enable is ``scan_en``.

Crossings:

- Release FIFO, core to emu, 16 words of 34 bits (data, first, last), Gray pointers. Its read pointer, brought into
  ``clk_core``, tells the buffer manager which words the emulator has taken.
- State FIFO, emu to core, 4 words of 32 bits, Gray pointers.
- APB request and acknowledge levels through ``sync_bit``, with address, data and direction held stable while the
  request crosses.
- The reset indications between the domains, and the three reset pins, ``rst_core_n`` into both ``clk_core`` and
  ``clk_emu``.
- The assertion of ``u_core_reset_emu`` at the state FIFO's write side and at ``emu_st_ready``. It passes the
  synchronizer's clear arc, which the timer does not follow, so the flow's timing report measures the path from
  ``rst_core_n`` to ``emu_st_ready`` with clear arcs on, against the interface specification's window.

Every crossing has ``clk_core`` on one side. Each is bounded in the constraints by a maximum delay of 12.5 ns that
ignores clock latency, with no hold check, and each exception carries its reason. We use no clock groups and no
blanket false paths, so a path that misses a synchronizer still shows in timing. The clear arc above is the one
path that the timer leaves out.

Resets:

- Each domain's reset pin is asserted asynchronously and released through ``reset_sync`` on its own clock.
  ``test_mode`` bypasses the synchronizers so that scan controls the resets from the pins.
- A domain in reset keeps its outputs idle and accepts no transfer. What each reset alone does is given in the
  interface specification, section Resets.
- Each side of a link FIFO is reset asynchronously by its own domain and synchronously, through a two-stage
  ``sync_bit``, by the other domain. The surviving side therefore never has a flop cleared between its own clock edges.
  When ``rst_core_n`` alone is asserted, ``emu_rel_valid`` falls on a ``clk_emu`` edge, inside its port budget.
- The state link must take no message once ``rst_core_n`` is low, but the request synchronizer tells the emulator
  side two or three ``clk_emu`` edges late. ``rst_core_n`` therefore also clears a two-stage ``sync_bit`` on
  ``clk_emu`` (``u_core_reset_emu``), whose output gates the state FIFO's write enable and ``emu_st_ready``. It gates
  data, not a reset, so it has no ``test_mode`` bypass, which would give the timer a path from the pin to the port
  through the bypass mux. ``emu_st_ready``
  falls between ``clk_emu`` edges as soon as ``rst_core_n`` falls, and rises on a ``clk_emu`` edge once the link is
  up again. The emulator can therefore see it fall inside its setup window at one edge, and a message offered there
  is either taken and discarded with the FIFO or held.
- That fall can also reach the write pointer and the storage clock gates just before a ``clk_emu`` edge, so a pointer
  can take a wrong value and an entry a wrong word. The same fall resets the core side, which therefore reads
  neither, and the write side's synchronous clear by the synchronized link request, two or three ``clk_emu`` edges
  later and inside the 80 ns minimum reset, repairs both before the core side leaves reset. That clear must
  therefore stay.
- Gray pointers cross in three stages, one more than the reset indication. A reset can move a pointer only after the
  reset itself has changed, so the surviving side sees the indication no later than any pointer value that the reset
  produced. When a first stage goes metastable the two can arrive in the same cycle, so each side gates its use of
  the other side's pointer with the indication as it leaves the synchronizer, with no register between.
- While ``link_reset`` is high the buffer manager frees no page and sends nothing.

Clock trees
~~~~~~~~~~~

The clock pins stand on the north edge, and the farthest ``clk_core`` registers lie about 2.3 mm south of them. The
tree builder spent 11 to 15 cells from the pin to each register on ``clk_core`` (4.48 ns at ss in run r07, and 6.17 ns
on the placed 30-session design), because it joins sinks two to four at a time over the whole die, and 7,719 of the
9,157 register clock pins sit behind one of 390 clock gates, each of which it followed with a buffer of its own.

``clk_core`` therefore gets a tree of our own (``flow/clock_trunk.tcl``), built before the tree builder runs: two
``clkbuf_16`` trunk stages down the spine to the registers' centroid, then branches, taps and leaves with the same
number of levels to every register, gated or not. Every gate is an ``sdlclkp_4``. The tree builder then builds only
the trees of ``clk_emu`` and ``clk_apb``, whose gated trees are built first so that it balances their roots against
them.

- Balancing. The latest register before any pad sets the target. Each round pads every subtree that runs more than
  0.25 ns early with whole 0.30 ns pad buffers (``clkbuf_4``), rounded down, and the next round measures again,
  up to four rounds. A pad behind a slow edge takes up to twice its nominal delay, so a target taken afresh after
  each round, as the first version did, climbed with every round.
- Wide wires. The trunk and the branches that span 1 mm or more (six nets at 42%) take a rule of twice the width
  and spacing on met2 to met4.
- Port registers clocked early. The port budgets count from the mean arrival, and hold times the reference early
  and the capture register late with no common path between them, so a register at the mean loses about a tenth of
  the insertion delay to the derates. The PHY RX input registers (``u_rx_parser.input_*``), which ports alone feed
  and which drive no output port, get leaves and a group of their own, hung two levels above the taps and balanced
  to 0.35 ns before the latest register. The offset is made of cells, so at ff it is about a third of that at ss.
  The handshake registers behind ``emu_rel_ready``, ``emu_st_valid``, ``apb_penable`` and ``phy_tx_ready`` drive
  output ports and stay at the mean, as do the APB hold registers (``u_apb_regs.held_*``), which are on
  ``clk_apb``, whose 0.43 ns of insertion at ff leaves a derate gap of 0.04 ns that the ECO covers with a few
  buffers.
- Leaves. A leaf driver whose registers pass 185 ps at ss on the placement's estimate goes up one size, so that the
  routed leaves read about 130 ps at tt and the kit update's 12% of capacitance leaves them under the ECO's 140 ps.

The aim of 2.5 ns mean insertion at ss is not reached. At ss one ``clkbuf_16`` stage costs 0.25 ns unloaded and 0.6
to 0.9 ns on the wire of a trunk or upper branch. On the routed 42% layout the trunk and two branch levels take 2.87
ns, and the latest sink is an SRAM clock pin behind a ``clkbuf_8`` that its two clock pins load to 0.83 ns (run
r27). Without the wide rule the same tree reads 4.547 ns instead of 4.478 ns at ss on OpenROAD's extraction.

Two further changes were built and measured on the placement of release 1.1 and taken out again (run r27): a copy
of each clock gate for every 250 or 400 um cluster of its registers, and large leaves of their own for the SRAM
clock pins. Both added loads at the taps, the copies a fourth branch level, and the mean insertion on the
placement's estimate rose from 4.29 ns without either to 4.65 ns with both. At 48% the copies added up to 3,400
tracks to the first global route.

Scan and test
-------------

Every flop is a scan flop. Flops are swapped after the floorplan and stitched by location after the first global
placement into eight chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
   * - 0 to 5
     - ``clk_core``
   * - 6
     - ``clk_emu``
   * - 7
     - ``clk_apb``

Each chain stays on one clock, so no lockup latch is needed. The registers clocked early (see Clock trees) run as
one part of their chain, where the first of them stands, so that only the hop out of that part crosses to a later
clock, and its hold is in the hold budget of the port registers. No chain ends on a synchronizer's first stage. In the
``shift`` mode every clock runs at 20 MHz with ``scan_en`` and ``test_mode`` high. The scan ports stand in the RTL
with ``scan_out`` tied low until the chains are stitched, and the sign-off configuration lists them as inserted.

Each chain's last flop drives its ``scan_out`` through an AND gate opened by ``scan_en``. Outside shift the scan
outputs then stay low as in the RTL, and a chain that ends on a flop without reset, or on one that a crossing feeds,
shows no unknown value after reset. A four-state reset simulation of the placed netlist found three such chain ends
before the gates were added.

Floorplan
---------

Utilization is the standard-cell area of the synthesized netlist with every flop counted as its scan flop, without
taps, fill or clock tree, over the core area less the macro footprints. The macro sizes are those of the kit's LEF.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - page RAMs
     - 8 x 683.1 x 416.54 um
     - 2.276 mm2
   * - bitmap and link RAMs
     - 2 x 479.78 x 397.5 um
     - 0.381 mm2
   * - macros
     -
     - 2.658 mm2
   * - standard cells (estimate)
     -
     - 0.45 mm2
   * - core at 48%
     - 2.658 + 0.45 / 0.48
     - 3.596 mm2
   * - core, 3:2, long side north to south
     - width sqrt(3.596 / 1.5), height 1.5 x width
     - 1,549 x 2,323 um

The cell area is the plan's estimate. The first synthesis replaces it, and the floorplan script derives the core and
everything below from the netlist it reads, rounded to the site and row grid, unless the outline is given (see the
end of this section). Rounding up gives 47.8% here.

The design has 30 sessions. The specification plans about 36,000 cells as placed, and each session adds 135 registers
(9,416 at 32 sessions, 9,146 at 30) with their compare and select logic. On the 42% floorplan, detailed placement before the clock
tree gave 37,596 cells at 32 sessions and 36,623 at 30 (run r09), and synthesis 31,800 and 31,210. We use 30, the
count nearer the plan. The clock tree, the repairs and the hold cells add about 4,500 cells more to the routed
design. The synthesized netlist with scan flops has 0.4262 mm2 of cells. At 48% the script gave a core of
1,545.14 x 2,312.00 um (run r05, 32 sessions), which did not route (see Routing and the outline below). Release 1.0
was sized at 42% (run r09). At 48% the RTL of the 48% outline (436,052 um2 of cells) gives a die of 1,543.76 x 2,314.72 um, a core 2,309.28 um
high, a spine of 153.6 um beside the page RAMs and 560.3 um beside row 3, channels of 25.1, 73.4, 78.6 and 25.1 um
from north to south, and bands of 20.4 and 23.1 um (run r17h); release 1.1 stays at 42% (see Floorplan of the 48%
outline). The flow keeps release 1.1's outline of 1,571.36 x 2,358.24 um (setting ``die_outline``), so that the
chip's floorplan and pin places hold, and the current netlist's cells with scan flops (450,756 um2) fill it to 43.4%.
The table below keeps the first version's arithmetic at 48%.

The long side runs north to south so that the 683.1 um page RAMs fit two abreast and five high without turning them. A
west to east long side fits only three abreast, and a macro turned by 90 degrees would lay its met4 supply pins
parallel to the met5 straps.

.. list-table::
   :header-rows: 1

   * - dimension
     - arithmetic
     - um
   * - west and east strips
     -
     - 12
   * - spine beside the page RAMs
     - 1,549 - 2 x 683.1 - 2 x 12
     - 159
   * - spine beside row 3
     - 1,549 - 2 x 479.78 - 2 x 12
     - 565
   * - height left to the channels and bands
     - 2,323 - (4 x 416.54 + 397.5)
     - 259.3
   * - each of four channels
     - 259.3 / 5
     - about 52
   * - north and south bands, half a channel each
     - 259.3 / 10
     - about 26

The strips carry the read ports' select and part of their address pins, which lie on the macros' outer sides, to the
channels.
Rows shorter than 14 um get no tap cell, so the strips hold no cells and the flow drops their rows. The bands carry
the outer rows' read data.

.. list-table::
   :header-rows: 1

   * - row, north to south
     - west column
     - east column
     - port 0 faces
     - port 1 read data faces
   * - 1
     - ``u_page_ram[0]``, MY
     - ``u_page_ram[4]``, R0
     - channel 1
     - north band
   * - 2
     - ``u_page_ram[1]``, R180
     - ``u_page_ram[5]``, MX
     - channel 1
     - channel 2
   * - 3
     - ``u_bitmap_ram``, MY
     - ``u_link_ram``, R0
     - channel 3
     - channel 2
   * - 4
     - ``u_page_ram[2]``, MY
     - ``u_page_ram[6]``, R0
     - channel 4
     - channel 3
   * - 5
     - ``u_page_ram[3]``, R180
     - ``u_page_ram[7]``, MX
     - channel 4
     - south band

- The west column is mirrored about the spine, so both columns turn their write-port control pins to it. Rows 1 and 2,
  and rows 4 and 5, are mirrored about the channel between them, so that both rows' write pins face one channel.
- The 256-word RAMs of row 3 are pushed out to the strips, which opens the spine to 565 um beside them.
- Each SRAM's top edge lies 0.8 um above a multiple of 6.9 um. Offsets of 2.5 and 3.6 um overflowed in routing on this
  kit (the sign-off command's closing notes for sky130hd). Keeping the rule moves a row by at most 3.45 um, so the
  channels and bands above are approximate.
- In each channel the write data and address form one bus shared by its RAMs, and the read data of its RAMs is merged
  before it runs to the spine.
- The parser, scoreboard and reply builder sit in the wide spine beside row 3. The buffer manager and the release logic
  sit around the link RAM, and the APB slave at the north end of the spine. Port registers sit at the channel mouths
  and in the wide spine.
- The closing notes advise 60 um between SRAMs. Four such channels and two bands would need 2,355.7 um of height
  against 2,323, so we start at about 52 um and let the first global route decide.

Pins by side:

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - count
     - place
   * - west
     - PHY RX (67), PHY TX (67)
     - 134
     - RX at the mouth of channel 2, TX at the mouth of channel 3, on met3
   * - east
     - state link (34), release link (36)
     - 70
     - state at channel 2, release at channel 3, on met3
   * - north
     - APB (81), clocks (3), resets (3), test (18)
     - 105
     - above the spine, on met2

A PHY group of 67 pins at the met3 pitch of 0.68 um takes 45.6 um. A 52 um mouth with 3 um kept clear of each macro
edge leaves 45.9 um, so a channel narrowed by the row-edge rule spills the group along the strip. The north pins take
105 x 0.46 = 48.3 um of the 159 um spine.

Power: met1 followpins, met4 straps in the spine and the channels, and met5 straps west to east across the core over
the SRAMs' met4 supply pins (``vccd1`` and ``vssd1`` join ``VDD`` and ``VSS``). The block's supply pins are the met5
straps. Signals stay on met1 to met4.

Routing and the outline
~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs block met1 to met4 over their whole footprint, so each macro row is a wall from strip to spine, and every
wire between the rows runs through the spine. At 48% the spine beside the page RAMs is 155 um wide, which gives about
500 vertical tracks on met2 and met4 before the cells and straps take their share. The first routes of the placed
design (run r06) show where that fails. The placer filled the outer channels and bands with logic of every unit,
because their area counts in the utilization, and 684 nets crossed the middle of row 4 and 688 the middle of row 2.
The global route overflowed by 34,540 tracks, most of it over the macros beside the spine.

We made three changes, in this order, each measured by a global route of the placed design:

- Soft placement blockages over the outer channels and the bands, outside the spine. Only repair and legalization may
  put cells there, so these gaps carry the SRAM buses and the outer rows' read data and little else. Overflow fell to
  15,335 tracks at 48%.
- The free height is shared 8% to each band, 11% to each outer channel and 31% to each middle channel. The middle
  channels hold logic beside the wide spine, and the outer ones need only the write buses of four RAMs.
- The outline grows to 40% utilization. The macros keep their width, so the spine takes the whole growth in width,
  from 155 to 193 um (about 640 vertical tracks on met2 and met4), and the middle channels grow to 94 and 92 um. At 48%, 45% and 42% the same floorplan overflowed by 8,061, 5,288
  and 850 tracks, and at 40% by 203.

Floorplans of other kinds were then tried at 48% (run r08) and judged by a cut-line budget (``make cut-lines``),
which counts the nets with pins on both sides of a line through a macro row or column against the tracks in the gaps
along it. It also counts the nets at each cut by the units that they join, and gives the cell density between the
cuts. Across a page row about 570 nets must cross at any outline, because the wide spine beside row 3 holds only a
third of the cells. At 40% the spine offers 667 tracks and the design routed at 0.88 nets a track. At 48% it offers
549 and every cut is over 1.0:

- the column floorplan as built: 1.04 nets a track at page row 4, 9,083 tracks short in the global route;
- the session table and APB registers held north of page row 2 by a placement region: their cells exceed the rows
  there, and the placer refuses it;
- page RAMs turned a quarter into west and east columns with a stack in the centre, every page RAM on port 0: the
  stack splits the logic into two channels, 1,059 nets cross it on 600 tracks, and the route is 67,089 tracks short;
- a landscape outline of the same area: the ten macros do not fit unturned (a row of two page RAMs and both small
  RAMs is 2,325.8 um wide against 2,317.4 um).

The column floorplan as built was then routed in detail at 48% and 30 sessions (run r12): 1.17 and 1.05 nets a
track at page rows 2 and 4, and 214,562 markers after four rounds. The next floors were routed in detail too (run
r09). 42% routed with no marker left after three rounds, and 45% did not close. Release 1.0 was therefore sized at 42%,
a die 2.8% larger in area than the 3,581,000 um2 of the specification's 48% outline. The RTL change and the
placement of the next section route the frozen level at 48%, but not the ECO (runs r16 to r18).

Routability-driven placement swells the cells where the routes crowd, which are the corners of the bitmap and link
RAMs by the wide spine. The router is followed by rounds of marker repair and further detailed routing until no marker
is left. A last stage on the routed design swaps the ``and2_0`` cells, which break the kit's npc.2 rule beside a
``buf_1``, for ``and2_1`` of the same size. It then mends slew and load on the router's extraction with the kit's
maximum rules, 30% inside the limits, because that extraction read one port net at 90 fF where sign-off read 103 fF
(run r07). A pass on OpenROAD's extraction, which is sign-off's, found 144 slew and load violations and mended
them, but rerouted 364 nets and left markers at the bitmap and link RAM corners, so it was dropped (run r09). In a
crowded layout the router's repair keeps less than its margin, and a pin could still end just over a limit at sign-off
(run r36). The stage therefore ends with rounds on OpenROAD's extraction that only give the driver of a net with a pin
over its limit its next drive strength, placed with every other cell held, and fails if a pin is still over after
four rounds. The timing report by mode and corner then
reads OpenROAD's extraction of the final layout, and the correlation against sign-off checks it. Hold repair leaves
the port buffers alone, so a delay goes in near its load and no delay cell at a port drives the whole wire to its
register, as one did in run r07.

Timing budgets
--------------

Budgets are at ss, 100 C, 1.60 V with 5% OCV. A ``clk_core`` stage has 12.5 - 0.375 = 12.1 ns, about 11.5 ns after
OCV.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic
     - budget
     - expected use
   * - CRC-32 word update, a one-cycle loop
     - 12.5 - 0.375, less 5% OCV
     - about 11.5 ns
     - about 4 ns: one XOR with the data word, five XOR2 levels for the at most 17 terms of a next-state bit, two
       mux2 levels for the last word's byte count
   * - PHY input to the input register
     - 12.5 - 5.0 - 0.375
     - 7.1 ns less OCV
     - input buffer and up to about 0.7 mm of wire from the west edge
   * - register to PHY output
     - 12.5 - 5.0 - 0.375
     - 7.1 ns less OCV
     - clock to output and the wire to the west edge
   * - SRAM read data to register
     - 12.5 - 6.25 - 1.1 x 0.529 - 0.375
     - 5.3 ns, about 5 after setup and OCV
     - wire from the macro pin and the page-RAM merge
   * - address compare, three stages
     - one ``clk_core`` stage each
     - about 11.5 ns each
     - in each bank the key's wire from the parser's input register, TA against the bank's entries, then TID, enable,
       lowest match and the entry's attributes, registered in the bank; then the wire from the far bank and the bank
       choice, registered beside the scoreboard
   * - emulator ports
     - 20 - 10 - 0.6
     - 9.4 ns
     - port register to pin, or pin to port register
   * - APB ports
     - 40 - 18 - 1.2
     - 20.8 ns
     - port register to pin, or pin to port register

Port budgets count from the mean clock arrival at the port registers. The trial netlist is accepted when placed timing
at ss, with scan flops, clock gates, OCV and uncertainty, is within 0.625 ns (5%) of the core period.

Page reserve
------------

An MPDU of ``L`` bytes takes ``ceil((L + 4) / 64)`` pages, because its first page starts with the 4-byte descriptor
word. A 1,600-byte MPDU therefore needs ``ceil(1604 / 64)`` = 26 pages, and ``RESERVE`` is 26 after reset.

A full buffer always drains, for these reasons:

- An MPDU that cannot be released at once never takes the last ``RESERVE`` free pages, so such MPDUs hold at most
  256 - 26 = 230 pages.
- Every other page is free or belongs to an MPDU that is being released (at its release pointer, or on the default
  queue). The emulator takes those, and their pages come back.
- The retry that fills the hole at a release pointer may use the reserve, and it fits, since an MPDU that needs more
  than ``RESERVE`` pages is never kept. Once it is accepted, the pointer moves and the MPDUs behind it are released in
  SN order.

Least gap between PPDUs
-----------------------

The PHY starts the next PPDU no earlier than 32 cycles after ``phy_rx_end`` and no earlier than 4 cycles after the
last reply word was taken.

- The write-back of the working register takes 8 cycles and starts with the reply. The shortest reply after a bitmap
  change is an ACK of 4 words (14 bytes), so the write-back ends 8 - 4 = 4 cycles after its last word.
- The longest reply is a 256-bit block ack of 14 words (56 bytes). In the BAR case it leaves from E + 13 to E + 26
  with ``phy_tx_ready`` high, and its write-back ends at E + 20. Four cycles after the last word gives E + 30, and 32
  leaves 2 cycles spare.

If closure adds a stage on the reply path, the second rule still holds the PHY off, and only the 2 spare cycles of the
first shrink. A real PHY waits a SIFS (16 us, 1,280 cycles, at 5 GHz) before the reply goes on the air and the peer a
SIFS after it, and the reply's airtime comes on top, so the real gap is thousands of cycles.

ECO budget
----------

The kit update bans ``dlygate4sd*``, ``clkbuf_1`` and ``mux4_*`` and raises met1 to met4 capacitance by 12%. At most 8%
of the standard-cell instances may be added, removed or resized, which is 2,880 edits at 36,000 cells.

.. list-table::
   :header-rows: 1

   * - banned cell
     - replacement
     - edits each
   * - ``mux4_*``
     - two or three mux2 or and-or cells
     - 3 to 4
   * - ``dlygate4sd*``
     - buffers giving the same hold delay
     - 1 for the removal, 1 for each buffer
   * - ``clkbuf_1``
     - ``clkbuf_2``, resized in place
     - 1

- mux4 is left out of the frozen flow from the first synthesis, because 1,000 of them would cost more than the whole
  budget. At ss a mux4 costs about 1.2 ns, and two mux2 levels cost less.
- Delay cells and drive-1 clock buffers stay available to the frozen flow. Every run record counts them with their
  replacement cost, and the frozen design keeps that count plus the expected capacitance repair inside the budget.
- Without delay cells, hold repair falls to buffers in rows that are already full. We leave whitespace near
  hold-critical endpoints (SRAM inputs, short paths).
- We keep setup slack for the 12% rise, as much as a trial extraction at the raised capacitance shows to be needed.

Kit update and ECO
------------------

The kit update is applied by script (``make kit-update``) to run-time copies of the kit in ``build/eco/kit``, never to
the installed kit and never to the repository. Each copy opens with a line that names its generator and its source.

.. list-table::
   :header-rows: 1

   * - copy
     - change
   * - technology LEF
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of met1 to met4 times 1.12
   * - extraction rules, min, nom and max
     - every coupling and fringe figure of a met1 to met4 wire times 1.12, resistance unchanged
   * - layer RC settings of the platform
     - ``set_layer_rc -capacitance`` of met1 to met4 times 1.12, for the estimates of the ECO's repair
   * - banned cell list
     - the cells of the kit's LEF that match the banned patterns, passed to the ECO as dont-use
   * - Liberty at ss, tt and ff
     - ``dont_use : true`` on every banned cell, for the sign-off corners

The rules number the routing layers of the technology LEF from 1, so their Metal 1 is li1 and Metal 5 is met4. The
script maps layer names through the LEF and checks each table's width against the layer's. The first trial
extraction had raised Metal 1 to 4, which is li1 to met3, and missed met4: total net capacitance rose 9.5% there, and
12.0% at both corners now.

We take the cautious reading of the update. Every capacitance figure of a met1 to met4 wire is raised, its coupling
to met5 above and to li1 below included, although the dielectric between met4 and met5 might be read as unchanged.
The tables of li1 and met5 wires stay as they are, because li1 carries only cell wiring and met5 only the supply
straps, which the timer never sees.

Banned cells
~~~~~~~~~~~~

We read the ban strictly: every delay cell (``dlygate4sd*``, ``dlymetal6s*`` and ``clkdlybuf4s*``, which is a delay
cell too), ``clkbuf_1`` and ``mux4_*``. The trial's plan to swap delay gates for ``clkdlybuf4s`` is dropped. Hold is
repaired with plain buffers (``buf_*``) only. A delay cell costs as many ``buf_1`` as give its delay at ff (0.061 ns
each at a light load), the first of them taking its place as a resize. ``scripts/kit_banned.txt`` holds the list,
and the layout check and the trial count with it.

.. list-table::
   :header-rows: 1

   * - banned cell
     - delay at ff, ns
     - replacement
     - edits each
     - in the frozen layout
   * - ``dlygate4sd1_1``, ``dlygate4sd2_1``
     - 0.133, 0.144
     - ``buf_1``
     - 3
     - 34, 12
   * - ``dlygate4sd3_1``
     - 0.381
     - ``buf_1``
     - 7
     - 121
   * - ``dlymetal6s2s``, ``4s``, ``6s``
     - 0.075, 0.127, 0.170
     - ``buf_1``
     - 2, 3, 3
     - 0
   * - ``clkdlybuf4s15``, ``18``, ``25``
     - 0.124, 0.134, 0.169
     - ``buf_1``
     - 3
     - 0, 0, 3
   * - ``clkdlybuf4s50``
     - 0.323
     - ``buf_1``
     - 6
     - 13
   * - ``clkbuf_1``
     - 0.060
     - ``clkbuf_2`` in place
     - 1
     - 0
   * - ``mux4_*``
     - 0.137
     - three ``mux2_1``
     - 4
     - 0

The counts in the last column are those of the r07 layout, which held 183 banned cells, 1,072 edits by this table
against a budget of 3,398 (8% of 42,477 standard cells without fill, taps and decaps). The 42% layout of run r11
holds 175 (41 ``dlygate4sd1_1``, 22 ``dlygate4sd2_1``, 87 ``dlygate4sd3_1``, 4 ``clkdlybuf4s25_1`` and 21
``clkdlybuf4s50_1``) against a budget of 3,328 (8% of 41,607). The budget must also carry the repair at the raised capacitance and
the antenna cells of the new routes, so the table is a planning figure and the ECO's own count is the one that binds.

ECO stage
~~~~~~~~~

``make eco`` starts from the frozen final database (``$(FLOW_OUT)/6_final.odb``) and saves a database after each step,
so a rerun starts at the step whose inputs changed.

.. list-table::
   :header-rows: 1

   * - step
     - database
     - work
   * - swap
     - ``7_1_swap``
     - fill removed, each banned cell replaced (same pins in place, a mux4 by three mux2); clock leaves sized for
       the clock slew limit at tt
   * - func, shift
     - ``7_2_func``, ``7_3_shift``
     - the mode's own constraints at ss (raised max rules) and ff (raised min rules): slew and load, setup by
       sizing only, hold by plain buffers to a 0.02 ns margin, one pass of the repair at a time
   * - route
     - ``7_4_route``
     - every net on a new, resized or moved cell routed again; if markers remain, every signal net outside the
       clock network routed again on a new global route; antenna rounds
   * - clean
     - ``7_5_clean``
     - every net with wire within 3, 6 and then 10 um of a marker that the route left is routed again
   * - limits
     - ``7_6_limits``
     - diodes at SRAM inputs that OpenROAD's antenna check names; then up to six rounds that extract the routed
       design at ss with the raised rules, repair slew and load, size cells until setup is back at the step's
       starting figure, and route the changed nets
   * - final
     - ``7_eco``
     - fill, DEF, netlist, netlist without physical cells, GDS

- Rows are full around the logic, so only new and resized cells may move. Every other cell is locked around
  ``detailed_placement``, and a new cell takes the nearest free site, most often a former fill site beside its
  endpoint. The repairs legalize as they go and can shift unchanged cells, so every cell that keeps its frozen
  master is put back at its frozen place before each legalization.
- The clock network is dont-touch during every repair. It is found by a walk from the clock ports through buffers,
  inverters and clock gates, since gated clock nets keep the signal type that synthesis gave them. In the full route
  the clock nets keep their wires, so insertion and skew stay as frozen.
- At 12% more wire capacitance some clock leaves pass the 150 ps clock slew limit at tt. In the swap step, every
  clock driver whose register pins pass 140 ps at tt goes one size up. A sized leaf would be an exception of the
  frozen clock tree, so the frozen leaves are sized so that none passes there (see Clock trees), and the ECO's
  sign-off configuration keeps the whole tree.
- The repairs time ss and ff only, where hold is signed off. Hold is repaired one pass at a time, each placed
  before the next is timed. One call of the repair on the 42% layout inserted 611 buffers for ends that missed its
  0.05 ns margin by at most 0.058 ns, where single passes met a 0.02 ns margin with 36 (run r27). The margin is
  smaller than the frozen flow's because the ECO repairs on the extraction of the routed layout, and only the route
  of the nets that it changes moves the figures before sign-off. A round that adds nothing leaves ends that the
  repair gives up on, and each of them gets a ``buf_1`` before its pin.
- The frozen layout can keep room for the hold buffers: free sites on the input side of named registers, held as
  placement blockages (settings ``hold_room`` and ``chain_head_room``, none at 42%). Before each hold round the
  rooms of the registers that miss are removed, and each new hold buffer is put beside the register that it
  delays, found through its chain of buffers, before the locked legalization. The slew, load and setup repairs
  therefore never take those sites.
- The port buffers are dont-touch in every repair of the ECO, since a port buffer grown or shrunk by one size moves
  its input's hold by about 0.15 ns at ff.
- Each repair step and the final step list every new cell with its distance from the nearest pin that it drives
  (``7_2_func_cells.txt``, ``7_3_shift_cells.txt``, ``7_eco_cells.txt``), the hold buffers' distances summed up, and
  every port buffer whose cell changed.
- Macros, pins and the supply grid are never touched. ``scripts/eco_count.py`` compares the frozen and ECO DEFs:
  cells added, removed or resized within 8%, no banned instance, and macros, pins, supply wiring and outline
  unchanged. ``make eco-count-case`` shows it failing a bad ECO.
- Each timing of the ECO extracts the step's DEF with OpenROAD on the raised rules, as sign-off does, and reads the
  SPEF before the constraints. ``make eco-timing`` times each mode in its own session on the
  frozen and the ECO database, and ``make eco-correlation`` holds the ECO's figures within 50 ps of the ECO level's
  sign-off run.
- Detailed routes end on their iteration count and have no time limit, and OpenROAD runs on one thread, so that the
  ECO of one frozen database is the same on any machine and at any load.
- The ECO's sign-off configuration is ``signoff/ack_proxy_eco.toml``: the same limits, the updated LEF, rules and
  Liberty for each corner, and a ``[frozen]`` table on the frozen DEF that keeps ports, logic, pins, pin order,
  outline, clock tree and the met5 straps with their vias.

Results on the frozen layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO ran on the frozen layout of the flow at commit aa123b7 (run r11), with the scripts of run r15. The first two
columns are the ECO stage's own timing (``make eco-timing``, each mode alone, raised rules), the last is the whole
sign-off command on the ECO with the updated kit. SRAM paths at ss are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, updated kit
     - ECO
     - ECO, sign-off
   * - setup, func, ss
     - +0.605 ns
     - +0.060 ns
     - +0.060 ns
   * - setup, shift, ss
     - +8.135 ns
     - +8.288 ns
     - +8.288 ns
   * - hold, func and shift, ss
     - +0.305 ns
     - +0.332 ns
     - +0.332 ns
   * - hold, func and shift, ff
     - +0.052 ns
     - +0.063 ns
     - +0.062 ns
   * - pins over their slew or load limit
     - 8
     - 0
     - 0
   * - banned instances
     - 175
     - 0
     - 0
   * - edits (added, removed, resized)
     -
     - 1,687 of 3,328 (4.1%)
     -
   * - standard cells without fill, taps and decaps
     - 41,607
     - 43,033
     -
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

- Every timing of the ECO reads OpenROAD's extraction of the step's DEF, as sign-off does, and agrees with sign-off
  within 1 ps at every mode and corner (``make eco-correlation``). The router's own extraction, used until run r11,
  read setup at ss 0.19 ns below sign-off.
- Replacing the 175 delay cells by ``buf_1`` in place took hold at ff to -0.087 ns (func, 58 endpoints). Hold repair
  with plain buffers added 1,146 buffers in func and 113 in shift.
- Of the edits, 1,426 are added cells and 261 resized, 175 of them the banned cells and 11 of them clock leaf
  drivers. No cell was removed.
- The route of the 2,431 changed nets left 30 markers, so the full route followed, and its second round left no
  marker. The ECO's detailed routes end on their iteration count, never on wall time, so two runs from one frozen
  database give the same files (run r15, 25 and 28 minutes on 8 threads).
- The limits step found 23 pins over their slew or load limit at ss, 4 after its first repair round and none after
  the second. Its buffers take no account of slack: two of them on one APB read path leave the ECO's worst setup at
  +0.060 ns, against +0.641 ns on that path in run r11. The step now sizes cells after each round until setup is
  back at its starting figure (section ECO stage).
- The ECO of a copy of the r07 layout (32 sessions, 40%, run r10) gave +0.562 ns setup at ss and +0.079 ns hold at
  ff in sign-off's timing group.

Verification
------------

- The specification and an executable reference model (``model/``, SystemVerilog) come before the RTL.
- The block-ack window, duplicate, reorder and release rules are model-checked in Murphi before the scoreboard and
  buffer manager RTL. One model covers the messages between peer, scoreboard, buffer and emulator. The other is a cycle
  model of the scoreboard's load, held accepts and write-back, and of the link-RAM walk against an RX append. The
  protocol models note gives their sizes, results and what they leave out, and ``make model`` runs them outside CI.
- The self-checking testbench ``ack_proxy_tb`` is written from the specification, independently of the RTL. It checks
  every reply word, every released MPDU and every register read against the reference model, and prints the figures
  ``rx_gbps`` and ``reply_latency_cycles``.
- Our own scripts cover a scan shift simulation through every chain, a four-state reset simulation in which no control
  output is unknown after reset, utilization, skew and latency, and the floorplan and scan targets.
- The block is one flat level, so there is no flat timing across a hierarchy to run.

.. list-table:: Testbench runs, under 40 s together
   :header-rows: 1

   * - run
     - covers
   * - ``+test=workload``
     - A-MPDUs at one word per cycle with the least gap, several sessions, the emulator at full rate, activity for
       power
   * - ``+test=window``
     - window moves, BARs, duplicates, SN wrap, hole fills and list walks, QoS Null
   * - ``+test=buffer_full``
     - a full buffer and the reserve
   * - ``+test=sessions``
     - several sessions, unmatched, non-agreement and group-addressed frames
   * - ``+test=reset_core``, ``+test=reset_emu``, ``+test=reset_apb``
     - each reset alone in mid-traffic, and an access in the first cycle after it
   * - ``+test=config``
     - APB configuration, enable, disable, slot reuse, PSLVERR cases
   * - ``+test=errors``
     - delimiter and FCS errors, truncated PPDUs
   * - ``+test=emulator``
     - back-pressure, window updates, pause and resume, descriptor lengths
   * - ``+test=latency``
     - every reply kind uncontended, both bitmap lengths
   * - ``+test=random +seed=1``
     - random traffic against the model

RTL freeze
----------

The RTL is frozen at commit 028a458, the first whose bench passes every run with the specification's release-pointer
rule, and at which lines and branches are covered at 98.8% and 97.8% with no exclusion. From there CI runs coverage
and mutants at every landing. A later RTL change needs a reason from a report, a review or a failing test, named in its
commit. The kit update's ECO leaves the frozen RTL as it is and carries any RTL change as a patch in ``eco/``.

RTL change for the 48% outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reason for this change is the cut-line count of the 48% placement at 30 sessions (run r12). The line through
page row 2 has 592 nets on 505 spine tracks and the line through page row 4 has 554 on 530. Only about 120 of each
are SRAM pin nets. The rest join logic that the placer put beside the page rows to logic in the middle, and part of
it is wide vectors drawn between units and read through one narrow selection. We changed the RTL so that the logic
beside the page rows can be chosen and its interfaces are narrow:

- Selections move to the unit that holds the registers, and only the selected value crosses. ``buffer_lists``
  returns the release pointer and list flag of the session register access, 13 bits where the session table took
  390, and the release pointer of the looked-up session to ``buffer_receive``. ``apb_regs`` returns the rate table
  entry at the reply's rate index, where the reply builder took the whole table.
- The session table stands in two banks of ``session_bank``. ``u_bank_0`` holds the lower ceil(``SESSIONS`` / 2)
  sessions and ``u_bank_1`` the rest, for any ``SESSIONS`` from 8 to 32. Each bank has its entries, TA and TID
  compare, lowest-hit encode, field selection, its own clock gates and a registered result, and exchanges about 200
  nets with the middle: the lookup key, the register access and its answer, the session events and the result. The
  bank choice is registered in the middle, beside the scoreboard whose bitmap RAM address it drives, so the far
  bank's wire has a stage of its own.
- The key leaves the parser from its input register, a cycle ahead of the header registers, so the third stage costs
  no cycle. The immediate BAR's reply still leaves after 12 cycles, and every bound of the interface specification
  holds as released. With the key a cycle later, the lookup of a QoS MPDU of 26 to 28 bytes, or of a BAR of 20,
  would have come after its MPDU end. The BAR flag is registered with frame control, so the key's TID select is one
  mux from flops.
- The page read merge is split by position into ``read_north`` (page RAMs 0 and 4), ``read_south`` (3 and 7) and
  ``read_middle`` (1, 2, 5 and 6), each with its own clock gate, and the selection follows the registers. A read
  lands in the same cycle as before, so the release queue's credit is unchanged.

Results on the changed RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 RTL
     - changed RTL
   * - bench runs passed (``make bench``)
     - 12 of 12
     - 12 of 12
   * - ``reply_latency_cycles``, largest
     - 12
     - 12
   * - ``rx_gbps``
     - 2.56
     - 2.56
   * - lines and branches covered (``make coverage``)
     - 98.8%, 97.8%
     - 98.8%, 97.9%
   * - mutants caught, all and control logic (``make mutants``)
     - 28 of 30, 19 of 20 (run r11)
     - 27 of 30, 18 of 20
   * - synthesized cells, registers (``make synth``)
     - 31,210, 9,146
     - 31,587, 9,349
   * - standard-cell area before the scan flops (``make synth``)
     - 368,532 um2
     - 375,185 um2
   * - registers and clock gates of ``u_bank_0``, ``u_bank_1`` and the middle
     - 2,631 in one table
     - 1,308, 1,308 and 156
   * - synthesized netlist against the RTL (``make equiv-synth``)
     -
     - equivalent

The registers and clock gates of each bank take about 32,440 um2 of the 375,185. In the netlist the bank registers
are named ``u_session_table.u_bank_0.*`` and ``u_session_table.u_bank_1.*``, the outer read merges
``u_buffer_manager.u_release.read_north[*]`` and ``u_buffer_manager.u_release.read_south[*]``, and their clock gates
``u_buffer_manager.u_release.u_north_gate.u_cell`` and ``u_buffer_manager.u_release.u_south_gate.u_cell``.

The changed column is the RTL at commit 2a9e4cd. The release 1.0 column is ``make bench``, ``make coverage`` and
``make synth`` on commit a932a19, except the mutants, which are run r11's. On copies with ``SESSIONS`` set to 8, 16
and 32 the bench passes all 12 runs too, with the same latency and throughput. The draw of mutants follows the RTL, so the two runs did not try the same mutants. Of the five
survivors, the resume term of a ``u_bank_1`` session is a gap in the bench, which sends resume messages to bank 0
sessions alone. The review table's section Surviving mutants lists all five. The bench also has no pair of
agreements with the same TA and TID in both banks, so it does not test that bank 0 wins. Both tests wait for the next
bench release, since the bench is locked.

We placed this RTL at 48% with run r12's trial settings and no placement regions (``make place cut-lines`` with
``FLOW_TRIAL=flow/trials/t48.tcl``), and the release 1.0 RTL by the same commands, which gave run r12's count again.
The cut-line script numbers rows from the south, so its row 4 is page row 2 here.

.. list-table::
   :header-rows: 1

   * - cut
     - release 1.0 RTL
     - changed RTL
   * - page row 2
     - 592 nets on 505 tracks (1.17)
     - 455 nets on 542 tracks (0.84)
   * - page row 4
     - 554 nets on 530 tracks (1.05)
     - 407 nets on 542 tracks (0.75)
   * - the middle of row 3
     - 1,114 nets on 1,773 tracks
     - 862 nets on 1,680 tracks
   * - die
     - 1,539.16 x 2,309.28 um
     - 1,542.84 x 2,314.72 um (3,571,262 um2)

Without regions the placer put ``read_north`` and ``read_south`` in their bands and most of ``u_bank_0`` north of
page row 2 (median 1,937 um from the south edge, cut at 1,642 um), but ``u_bank_1`` stayed in the middle (median
1,322 um), so the south cut does not yet have the bank that the floorplan plans for it. Both cuts pass the screen of
0.85 nets a track. This is a placement only: the global and detailed routes, the regions and placed timing at 48%
were not run on this RTL.

Register access decoded in each bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 48% placement with the banks in placement regions (trial ``t48_banks``) put 655 nets across the north page-row
cut on 542 tracks, above the screen of 0.85 a track. We traced the crossing nets back through buffers to their
sources. Flat synthesis had shared the register-access decode between the banks:

- partial decodes of the access address (``u_apb_regs.capture_word`` with ``capture_write`` and
  ``reg_session_request``) were built once in the middle, and their per-entry selects crossed the cut, about 80 nets
- decodes of the scoreboard's write-back session (``u_scoreboard.tag_session``) and of the state link's session
  (``u_emu_link.u_state_fifo.read_data``) added about 20
- the write data (``capture_data``) reached 15 x 32 TA flops in each bank from a tree rooted in the middle and
  crossed twice, 61 nets for 32 bits

Each bank now registers what reaches it at its own boundary and decodes it from those registers only: the read and
write strobes, session, offset, block flag, write data and list flag of the access, the write-back and fresh clear
with their session, pause and resume with their session, and ``link_reset``. The registers are named
``u_session_table.u_bank_N.bank_*``. Every one of these inputs is acted on a cycle later than before and in the same
order, so a session register access takes two ``clk_core`` cycles from ``reg_session_request`` to
``reg_session_ack`` instead of one. The unit interfaces, section Session table, give the cycle table and why no
lookup can read an entry between a write's decision and its landing, or between a write-back and its landing. Every
bound of the interface specification holds: the APB transfer has no stated length, and the bench and model are
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit b567527)
     - after
   * - bench runs passed (``make bench``)
     - 12 of 12
     - 12 of 12
   * - ``reply_latency_cycles``, largest, and ``rx_gbps``
     - 12, 2.56
     - 12, 2.56
   * - request to acknowledge of a session register access
     - 1 cycle
     - 2 cycles
   * - lines and branches covered (``make coverage``)
     - 98.8%, 97.9%
     - 98.98%, 98.05%
   * - mutants caught, all and control logic (``make mutants``)
     - 27 of 30, 18 of 20
     - 28 of 30, 16 of 20
   * - synthesized cells, registers (``make synth``)
     - 31,587, 9,349
     - 33,076, 9,501
   * - standard-cell area before the scan flops (``make synth``)
     - 375,185 um2
     - 382,811 um2
   * - synthesized netlist against the RTL (``make equiv-synth``)
     - equivalent
     - equivalent

The before column is the previous table's, whose RTL is the same, and its synthesis was run again on a copy of
b567527 with the same figures. The bench with assertions on passed all 12 runs with no assertion message, and so did
copies with ``SESSIONS`` at 8, 16 and 32 (``make bench``, and the assertion build at 8 and 32). A synthesis that
keeps the banks as modules gives 55,239 and 55,814 um2 for ``u_bank_0`` and ``u_bank_1``, against 53,192 and
53,101 um2 before, so the regions' sizes stand. In that synthesis the banks gain 500 cells and the rest of the
design about 1,090, with no change to its RTL, because the synthesis trades the period differently. The latest path
of the synthesis estimate ran from ``u_apb_regs.capture_word`` to a bank's answer register before, and runs from
``u_session_table.lookup_session`` into the buffer manager now.

The mutant draw follows the RTL, so this run tried other mutants than the last. Two of its survivors lie in the new
bank boundary: the write-back session compare of session 21 is a gap of the bench, and ``bank_block`` held at 1 in
``u_bank_1`` is equivalent, because the APB slave raises ``reg_session_request`` only for the session block. The
review table's section Surviving mutants lists them.

Floorplan of the 48% outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We placed each RTL step at 48% and 30 sessions and judged it by cut lines and global route (run r16). Holding each
bank in a placement region in the spine beyond its page-row cut (``flow/trials/t48_banks.tcl``) raised the north cut
to 655 nets, because it put more of the session logic beside the cut than the placer chose to. Splitting the scan
enable, reset and write-data trees at the region's cut (``flow/global_place.tcl``) took it to 544. Without regions the
placer put bank 0 and both read merges where this plan puts them, and the cuts came out lower: 455 and 407 nets on
542 tracks, then 449 and 428 on 557 once the banks decoded their own access, with a first global route only 46 tracks
short. So the 48% trial runs without regions, and the region and split code stays in the flow, unused unless
``placement_regions`` is set.

The banks then copied the register write data into flops of their own, which the APB side already holds until the
acknowledge. Without the copies the cell area with scan flops is 436,052 um2 and the die at 48% is 1,543.76 x
2,314.72 um (3,573,389 um2), inside the limit. Each bit of the write data and of the lookup key was then one net
with loads in both banks, and the placer took the APB registers north and spread bank 0 over the north cut (0.97
nets a track). Each bank now gets its own buffer on the nets that the banks share (``split_units``), so its tree
starts inside it as the copies' did, and rows stop 5.52 um from the macros' sides, where the last shorts of the
detailed route lay (trial ``t48_split_halo``, run r17h). The north cut reads 0.95 nets a track and the global route
before detailed routing is 8,171 tracks short, so both screens fail narrowly, but the detailed route ends with no
marker after three rounds, and the frozen level's sign-off run leaves only 29 clock pins 1.7 ps over the tt slew
limit. The kit update's ECO on that layout does not route: its 586 hold buffers at ff crowd the west pin mouths of
the middle channels and channel 3 at the bitmap RAM, the incremental route left 2,551 markers and a full reroute
1,881. The release therefore stays at 42% with the narrowed RTL, which routes there with room to spare. A fence for the APB registers in the middle,
blockages at the middle channels' corners and open outer gaps all placed worse (run r17).

Clock and hold at 48%
~~~~~~~~~~~~~~~~~~~~~

The ECO's buffers at 48% came from two causes. The PHY RX input registers need about 0.2 ns at ss and 0.15 ns at ff
without delay cells, because the derates on the clock tree that they and the port budget's reference do not share
put their capture late. And one call of the ECO's hold repair inserts several times the buffers that the ends need
(section ECO stage). The tree of section Clock trees clocks those registers early, and the ECO now repairs one pass
at a time.

At 42% the two together left the ECO 36 hold buffers and 241 edits in release 1.2, against 695 and 1,131 in
release 1.1, and the current RTL, whose frozen layout has 139 delay cells, needs 51 and 434 (run r37). At 48%
neither is enough (run r26, r28). Every tree that clocks the PHY RX registers early, with or without the wide rule,
gate copies or SRAM leaves, left 1,163 to 1,854 markers on the frozen level's detailed route, at both ends of
channel 3 beside the bitmap and link RAMs and at the mouths of channel 2. Release 1.1's tree still routes there
(trial ``t48_release_tree``), and its ECO then needs 177 hold buffers at the PHY RX pin mouth, where the route
left 2,245 markers.

Room for the ECO at 48%
~~~~~~~~~~~~~~~~~~~~~~~

The fifth attempt keeps release 1.1's tree and plans the ECO's needs into the frozen layout (trial ``t48_room``, runs
r30 to r30j, runs/r30_room_for_the_eco.rst):

- Room. Three ``buf_1`` of free sites at each PHY RX input register, one at each state link entry and APB hold
  register and two at each scan chain's first register, sized from the hold budget of r28's ECO (PHY RX at -0.144 ns
  at ff, one ``buf_1`` beside its register about 0.07 ns): 963 sites beside 192 registers. Kept at detailed
  placement, the room changed the tree that grew from it, and the global route ended 1,800 tracks further short, so
  it is kept after the tree stage's repairs.
- Leaves. On r26f's layout every leaf at or under 0.125 ns at ss on the placement's estimate read at most 0.102 ns
  at tt once routed at the raised capacitance, against the ECO's 140 ps. Sizing leaves from 0.125 or 0.150 ns
  grows 109 to 325 of them, and every such frozen route ended with 890 markers or more at the ends of channel 3 and
  of channel 2. With release 1.1's leaves and the room the frozen route came down to 19 markers at the bitmap RAM's
  inner corner (run r30a), and its ECO sized 4 leaves.
- ECO. On that layout the ECO put 179 hold buffers within 11.6 um of their pins on average (34.8 um without room),
  held every port buffer, and met hold at +0.194 ns at ss and +0.027 ns at ff in six rounds. Its incremental route
  left 1,168 to 1,393 markers, none of them at the PHY RX mouth any more, and nearly all at the west end of channel 3
  beside the bitmap RAM, at its east end and at the east end of channel 2, where the frozen route had no margin.
- Wider middle channels (one macro grid step from each outer channel to each middle one) took about 2,300 tracks off
  the global route but left 901 and 910 markers in the detailed route (runs r30b, r30d).
- Moving the PHY RX registers along channel 2 was not built: room alone took the ECO's buffers out of the mouth.

The 48% outline stays listed with these figures, and the flow keeps the outline sized at 42%.
