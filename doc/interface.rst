Animas-ACK interface specification
==================================

The acknowledgment proxy sits between an 802.11 PHY and a MAC that runs in an emulator. It parses every
received PPDU at one 32-bit word per ``clk_core`` cycle, keeps a block-ack scoreboard for each agreement, answers with
an ACK or a compressed block ack within 16 core cycles of the end of reception, and buffers the accepted MPDUs until
the emulator takes them in sequence order. This document gives everything that can be seen at the ports and in the
registers, so that the block can be verified from it. The implementation plan gives the structure behind it.

Conventions
-----------

- Bytes are numbered in order of transmission. Byte ``n`` of a frame is carried in word ``n / 4`` at bits
  ``8 * (n % 4) + 7 : 8 * (n % 4)``, so byte 0 is in bits 7:0. Multi-byte fields are little-endian, as on the air.
- Sequence numbers (SN) are 12 bits and compare modulo 4096 over half the space. SN ``a`` is *later* than ``b`` when
  ``(a - b) mod 4096`` lies in 1 to 2047, and *earlier* (behind) when it lies in 2048 to 4095.
- A transfer on a valid/ready port takes place in a cycle in which both are high.
- ``SESSIONS`` is the number of block-ack agreements, a parameter of the package ``ack_pkg`` (8 to 32, read in
  ``PARAMETERS``). Session registers beyond ``SESSIONS`` are unmapped.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``clk_emu``
     - in
     - 1
     -
     - emulator link clock, 50 MHz
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 25 MHz
   * - ``rst_core_n``, ``rst_emu_n``, ``rst_apb_n``
     - in
     - 1
     - async
     - resets of the three domains, asserted low, asynchronous assertion
   * - ``phy_rx_valid``
     - in
     - 1
     - core
     - a received word is present
   * - ``phy_rx_start``
     - in
     - 1
     - core
     - first word of a PPDU, with ``phy_rx_valid``
   * - ``phy_rx_end``
     - in
     - 1
     - core
     - last word of a PPDU, with ``phy_rx_valid``
   * - ``phy_rx_data``
     - in
     - 32
     - core
     - PSDU word
   * - ``phy_rx_vector``
     - in
     - 32
     - core
     - RX vector, valid with ``phy_rx_start``
   * - ``phy_tx_valid``
     - out
     - 1
     - core
     - a reply word is present
   * - ``phy_tx_ready``
     - in
     - 1
     - core
     - the PHY takes the word
   * - ``phy_tx_last``
     - out
     - 1
     - core
     - last word of the reply
   * - ``phy_tx_data``
     - out
     - 32
     - core
     - reply word
   * - ``phy_tx_vector``
     - out
     - 32
     - core
     - TX vector, valid with every word of the reply
   * - ``emu_rel_valid``, ``emu_rel_ready``
     - out, in
     - 1
     - emu
     - release link handshake
   * - ``emu_rel_first``
     - out
     - 1
     - emu
     - the word is a descriptor word, the first of an MPDU
   * - ``emu_rel_last``
     - out
     - 1
     - emu
     - last word of an MPDU
   * - ``emu_rel_data``
     - out
     - 32
     - emu
     - descriptor or MPDU word
   * - ``emu_st_valid``, ``emu_st_ready``
     - in, out
     - 1
     - emu
     - state link handshake. ``emu_st_ready`` also falls asynchronously in a core reset (section State link).
   * - ``emu_st_data``
     - in
     - 32
     - emu
     - state message
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains 0 to 7; the chains are stitched in the layout, so ``scan_out`` is low in the RTL

PHY receive port
----------------

A PPDU is a run of words from the word with ``phy_rx_start`` to the word with ``phy_rx_end``, each qualified by
``phy_rx_valid``. ``phy_rx_valid`` may be low between words of a PPDU. A one-word PPDU has both flags on its word.
The port has no back-pressure. The RX vector is sampled with ``phy_rx_start``.

.. list-table:: RX vector
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - PSDU length in bytes
   * - 20
     - aggregation: the PSDU is an A-MPDU
   * - 23:21
     - format (0 non-HT, 1 HT, 2 VHT, 3 HE); copied into the TX vector of the reply
   * - 27:24
     - rate index; selects the entry of the rate table for the reply
   * - 31:28
     - reserved, ignored

The PSDU fills ``ceil(length / 4)`` words, and the last word holds 1 to 4 valid bytes. Words after the PSDU length are
ignored. A PPDU that ends before its PSDU length is *truncated*: the MPDU in progress is dropped as if its FCS had
failed.

A non-aggregated PSDU is one MPDU, and one of length 0 holds no MPDU. An MPDU is at most 16,383 bytes long, and a
longer non-aggregated PSDU is dropped as if its FCS had failed. An A-MPDU is a run of subframes, each made of a
delimiter word, the MPDU, and padding up to the next word boundary. Because every subframe starts on a word boundary,
a delimiter always fills one word.

.. list-table:: MPDU delimiter word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - EOF, ignored
   * - 1
     - reserved, ignored
   * - 3:2
     - MPDU length, bits 13:12
   * - 15:4
     - MPDU length, bits 11:0
   * - 23:16
     - CRC-8
   * - 31:24
     - signature 0x4E

The CRC-8 is that of 802.11: polynomial x^8 + x^2 + x + 1, preset to all ones, taken over bits 0 to 15 in that
order, complemented, and sent with the remainder's bit 7 first, that is in bit 16. For example, the delimiter of a
zero-length subframe is 0x4E140000, and that of a 100-byte MPDU is 0x4EA40640. A delimiter is valid when its
signature and CRC-8 match. A valid delimiter of length zero is padding and is skipped. After an invalid delimiter the
parser takes the next word as a candidate delimiter, until it finds a valid one or the PSDU ends, and counts one
delimiter error for every invalid candidate. A last word of 1 to 3 bytes where a delimiter is due counts as an
invalid delimiter. An MPDU whose length passes the end of the PSDU is truncated. An MPDU of which no byte was received
is not counted.

An MPDU's last four bytes are its FCS: the CRC-32 of IEEE 802.3 (the function ``crc32`` of zlib) over the bytes
before it, least significant byte first. An MPDU shorter than 4 bytes fails its FCS.

Frame classification
--------------------

Fields are read from the MPDU as 802.11 places them: frame control in bytes 0 and 1 (protocol version in bits 1:0,
type in bits 3:2, subtype in bits 7:4, To DS in bit 8, From DS in bit 9), duration in bytes 2 and 3, RA in bytes 4 to
9, TA in bytes 10 to 15, sequence control in bytes 22 and 23 (SN in bits 15:4), and the QoS control field in bytes 24
and 25 (TID in bits 3:0, ack policy in bits 6:5). A block ack request (BAR) has the BAR control field in bytes 16 and
17 (BAR ack policy in bit 0, multi-TID in bit 1, compressed bitmap in bit 2, TID in bits 15:12) and the starting
sequence control in bytes 18 and 19 (SSN in bits 15:4).

An MPDU whose FCS fails is dropped: it is neither buffered nor acknowledged, and it changes no state but the counters.
Every other MPDU falls into one of the classes below, in this order.

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - handling
   * - other
     - protocol version not 0, both To DS and From DS set, an MPDU too short for the fields that its class reads, or a
       type or subtype not listed below
     - dropped
   * - group
     - RA is a group address (bit 0 of byte 0 set)
     - data of subtype 0 or 8 and management frames are buffered on the default queue with no reply; any other frame
       is dropped
   * - foreign
     - RA is neither a group address nor the own address
     - dropped
   * - QoS data
     - type data, subtype 8 (QoS data)
     - looked up in the session table by TA and TID, see below
   * - QoS Null
     - type data, subtype 12
     - looked up in the session table by TA and TID like QoS data, so it can fix the PPDU's session. It is
       acknowledged and never buffered, and changes no bitmap.
   * - plain
     - type data with subtype 0, or type management
     - buffered on the default queue, ACK in a non-aggregated PPDU
   * - BAR
     - type control, subtype 8, compressed bitmap set, multi-TID clear
     - looked up in the session table by TA and TID, see below

The class needs the header up to byte 25 (byte 19 for a BAR); an MPDU that ends earlier is of class other.

A QoS data MPDU that matches no enabled session is treated as plain: it is buffered on the default queue and gets an
ACK in a non-aggregated PPDU when its ack policy is 0 (normal). A BAR that matches no session is dropped.

Block-ack scoreboard
--------------------

Each enabled session has a window of ``WinSize`` SNs (the session's buffer size) starting at ``WinStart``, and a
receive bitmap of 64 or 256 bits, which keeps one bit for each SN in the window. The bitmap is circular: the bit of
SN ``n`` sits at position ``n mod 64`` or ``n mod 256``. ``WinSize`` is at most the bitmap length.

One agreement is served per PPDU. The PPDU's session is fixed by the first MPDU that matches an enabled session and
passes its FCS. Where two enabled sessions have the same TA and TID, the one with the lower index matches. MPDUs that
match another session in the same PPDU are neither buffered nor acknowledged, so the peer retries them. An MPDU that
matches a session but fails its FCS does not fix the session.

A QoS data MPDU of the PPDU's session that passed its FCS is classified by its SN against the window at that moment:

.. list-table::
   :header-rows: 1

   * - SN
     - handling
   * - in the window, bit clear
     - new: accepted if it was buffered whole and the session is not paused, and its bit is then set
   * - in the window, bit set
     - duplicate: acknowledged (the bit stays set), not buffered
   * - later than the window end, and not behind ``WinStart``
     - ahead: if accepted, the window moves so that it ends at the SN, the bits of the SNs that leave the window are
       cleared, and the SN's bit is set
   * - behind ``WinStart``
     - old: not buffered, no bit changes

A new or ahead MPDU that was not buffered whole (no free page, or the reserve rule below) or that arrives while its
session is paused is not accepted: its bit stays clear, the window does not move, and the peer will retry.

A BAR of the PPDU's session with an SSN later than ``WinStart`` moves the window to start at the SSN and clears the
bits of the SNs that leave the window. Every bit outside the window is therefore zero, including the bits beyond
``WinSize`` when the window is shorter than the bitmap. A BAR with an SSN that is not later changes nothing. Either way a BAR with BAR
ack policy 0 asks for a block ack.

When a session is enabled it is *fresh*: its first bitmap is all zeros whatever the bitmap RAM holds, so a slot can be
reused for a new agreement without clearing the RAM.

Replies
-------

After the PPDU the block sends at most one reply:

- A compressed block ack when the PPDU's session was fixed and either a BAR of it asked for a block ack, or the PPDU
  is aggregated and an MPDU of that session with ack policy 0 passed its FCS (a QoS Null counts; duplicates and old
  SNs count).
- Otherwise an ACK when the PPDU is not aggregated and its MPDU passed its FCS, is addressed to the own address and
  asks for an acknowledgment: QoS data or QoS Null with ack policy 0, or a plain frame. A QoS data MPDU that was new or
  ahead but not accepted gets no ACK. A plain frame that was not buffered whole gets no ACK. A duplicate or old QoS
  data MPDU of a session gets an ACK.
- Otherwise no reply.

The reply's RA is the TA of the frame that asked for it, and its duration follows that frame's duration field. When
several MPDUs of a PPDU ask for the block ack, the last of them gives the duration. The duration field is the received duration less the SIFS
register and less the reply's airtime from the rate table, and 0 when that is negative or when bit 15 of the received
duration is set.

.. list-table:: Reply frames (bytes, before the FCS)
   :header-rows: 1

   * - reply
     - frame control
     - fields
     - length with FCS
   * - ACK
     - 0x00D4
     - duration, RA
     - 14
   * - block ack, 64-bit bitmap
     - 0x0094
     - duration, RA, TA (own address), BA control, starting sequence control, bitmap of 8 bytes
     - 32
   * - block ack, 256-bit bitmap
     - 0x0094
     - the same with a bitmap of 32 bytes
     - 56

The BA control field is 0x0004 with the TID in bits 15:12 (compressed bitmap, immediate, single TID). The starting
sequence control holds ``WinStart`` in bits 15:4 and a fragment number of 0 for a 64-bit bitmap or 4 for a 256-bit
bitmap (bits 2:1 of the fragment number give the bitmap length, as 802.11ax encodes it). Bit ``k`` of the bitmap
(byte ``k / 8``, bit ``k % 8``) is the bit of SN ``WinStart + k`` after every MPDU of
the PPDU was applied. The FCS is computed as on reception.

The reply leaves on the PHY TX port, one word per transfer, with ``phy_tx_last`` on the last word and unused bytes of
the last word at zero. ``phy_tx_vector`` is valid with every word: bits 19:0 give the reply's length in bytes, bits
23:21 the format of the received PPDU, bits 27:24 the reply rate from the rate table, and the other bits are zero.
Once the first word is presented, ``phy_tx_valid`` stays high until the last word is taken.

Reply latency is the number of ``clk_core`` rising edges from the edge that samples ``phy_rx_end`` to the edge after
which ``phy_tx_valid`` is first high. With ``phy_tx_ready`` high it is at most 16 for every reply kind, and the design
takes no more than 12 for any of them.

The PHY starts the next PPDU no earlier than 32 cycles after ``phy_rx_end`` and no earlier than 4 cycles after the
last reply word was taken. A PPDU that starts less than 32 cycles after ``phy_rx_end``, before the last reply word was
taken, or while ``RX_ENABLE`` is clear is ignored whole and counted in ``CNT_RX_IGNORED``, and so is a
``phy_rx_start`` inside a PPDU, which is otherwise ignored. A PPDU that starts less than 4 cycles after the last reply
word was taken is either ignored and counted in this way or received. These gaps are far shorter than the SIFS and the
reply's airtime, so a real PHY never comes near them.

Buffering
---------

Accepted MPDUs are kept in 256 pages of 64 bytes. The first page of an MPDU starts with its descriptor word, so an MPDU
of ``L`` bytes takes ``ceil((L + 4) / 64)`` pages. Pages are taken as the MPDU arrives, before its class is known, and
given back when the MPDU is not kept.

Page reserve: an MPDU that cannot be released at once may not take the last ``RESERVE`` free pages. An MPDU can be
released at once when it goes on the default queue, or when its SN equals its session's release pointer. An MPDU that
needs more than ``RESERVE`` pages is never kept. After reset ``RESERVE`` is 26, the page count of a 1,600-byte MPDU
with its descriptor word. So a full buffer always drains: the retry that fills the hole at a release pointer can take
the reserve.

Each session has a release pointer, the next SN to release, which starts at the session's starting SN. Three events
move it forward, and each releases every buffered MPDU of the session that is earlier than the new pointer, in SN
order, skipping holes:

- the scoreboard's window move (an ahead MPDU or a BAR), to the new ``WinStart``;
- a window update from the emulator, to its SN, when that is later than the pointer;
- the sending of the MPDU at the pointer, to the next SN. The pointer passes an MPDU when the release unit takes it into
  its send queue, which holds at most eight MPDUs that are being sent or wait to be sent. An MPDU leaves that queue
  once the emulator has taken its last word, so the pointer can wait while the emulator holds the release link and
  eight MPDUs are queued.

An accepted MPDU whose SN is behind its session's release pointer is acknowledged and not kept. MPDUs of the default
queue are released in arrival order. Disabling a session releases all of its MPDUs in SN order. The order between
queues is free.

A window update is not bounded by the window. Its SN becomes the release pointer whenever it is later than the
pointer, however far past ``WinStart + WinSize`` it lies. If updates carry the pointer 2,048 or more SNs past
``WinStart``, the SNs of the window compare as later than the pointer again. MPDUs accepted there are then kept, and
they wait until a window move or a further update takes the pointer to them. They are then released in SN order.
The emulator should keep its updates within ``WinStart + WinSize`` and must keep every update less than 2,048 SNs
past ``WinStart``. Beyond that, an MPDU of the window is kept in the place of its SN plus 4,096, and the release of
the later MPDU with the same 12-bit SN is not defined.

A window move or update also never strands an MPDU that it makes due. The block keeps, for each list, the oldest SN
that it has not released, and releases the listed MPDUs from that SN up to the pointer in SN order, ahead of every
MPDU appended later. This holds however long the send queue keeps them waiting and however far the window moves, as
long as the pointer and every listed MPDU stay less than 4,096 SNs past the oldest SN that the list has not
released. That SN can lie up to 2,047 SNs before the oldest listed MPDU, and an ahead MPDU is listed up to 2,047 SNs
past the pointer, so while the peer may send ahead MPDUs the pointer must stay less than 2,048 SNs past it. In the
protocol model the pointer ran that far only while the emulator held the release link.

Release link
------------

Each MPDU leaves on the release link (``clk_emu``) as one descriptor word, flagged by ``emu_rel_first``, followed by
``ceil(L / 4)`` MPDU words, the last flagged by ``emu_rel_last``. The MPDU words are the MPDU as received, FCS
included, with unused bytes of the last word undefined.

.. list-table:: Descriptor word
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - MPDU length ``L`` in bytes, FCS included
   * - 19:14
     - queue: the session index, or 63 for the default queue
   * - 31:20
     - SN from the MPDU's sequence control field

The emulator may hold ``emu_rel_ready`` low for any time. Outside a reset, ``emu_rel_valid``, ``emu_rel_first``,
``emu_rel_last`` and ``emu_rel_data`` hold until the word is taken. A page is freed only when the emulator has taken
the last word of its MPDU.

Release timing
--------------

The release unit serves one list at a time in a walk, and takes the sessions and the default queue that have work in
turn. A walk starts only while the send queue has room, and hands at most one MPDU to it. The bounds below are in
``clk_core`` cycles at the specified clocks.

.. list-table::
   :header-rows: 1

   * - step
     - bound
   * - a walk of a list of ``n`` MPDUs, from its start to the release pointer moving past the MPDU that it hands on
     - 7 + 2n cycles
   * - the next walk
     - starts in the cycle after the previous one hands on its MPDU
   * - other work ahead of a walk
     - one cycle for each list operation (append, drop, window move, window update, session change) and each link RAM
       read of the page stream or the page free that goes first, and two for an append to the walked list
   * - from the pointer moving to the descriptor in the release FIFO
     - 4 cycles, when no earlier MPDU is being streamed and the FIFO has room
   * - from the release FIFO to the release port
     - the fifth ``clk_emu`` rising edge after the write, when the FIFO holds no earlier word, so 12 cycles from the
       pointer moving in all

So once an MPDU is due (its SN is at the release pointer or earlier) and the send queue has room, the pointer passes
it at the end of at most one walk of every other list with work, one walk for each due MPDU ahead of it in its own
list, and its own walk. An idle release port shows its descriptor 12 cycles later.

An MPDU becomes due, and the send queue gets room, at these times:

.. list-table::
   :header-rows: 1

   * - event
     - carried out
   * - the verdicts and window moves of the MPDUs of a PPDU
     - within 15 cycles of the edge that samples ``phy_rx_end``
   * - a window update
     - within 8 cycles of the ``clk_emu`` edge that takes the state message
   * - room in the send queue
     - within 8 cycles of the ``clk_emu`` edge at which the emulator takes the last word of an MPDU, once the page free
       has freed the pages of the MPDUs that left before it and of any dropped MPDUs queued ahead of it, 3 cycles a
       page

State link
----------

The emulator sends 32-bit messages on the state link (``clk_emu``). The state FIFO holds four messages, and
``emu_st_ready`` is low while it is full, during a reset of either domain and for a few cycles after. Messages are
taken at up to one in two ``clk_emu`` cycles when sent back to back.

A core reset stops the link at once. ``emu_st_ready`` falls at most 5 ns after ``rst_core_n`` falls, between
``clk_emu`` edges, and stays low at every ``clk_emu`` edge until the reset has ended and the link is up again. A
message taken at an edge inside those 5 ns is discarded with the FIFO, like the messages it already holds. The fall
can meet the emulator's setup window at that one edge, so the emulator must take either outcome there.

.. list-table:: State message
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - type: 0 window update, 1 pause, 2 resume; other types are ignored
   * - 20:16
     - session index
   * - 11:0
     - SN of a window update
   * - other
     - ignored

A window update moves the session's release pointer to the SN when that is later. Pause marks the session paused:
its new MPDUs are not accepted, so they are not acknowledged. Resume clears it. A message for a disabled or unmapped
session is ignored.

A pause or resume acts on every MPDU of the session whose TID word (word 6) is sampled 8 or more ``clk_core`` cycles
after the ``clk_emu`` edge that takes the message, and on none whose TID word is sampled 5 or fewer cycles after that
edge, or before it. An emulator reset clears the pauses for every MPDU whose TID word is sampled 10 or more cycles
after ``rst_emu_n`` falls, and for none whose TID word is sampled 7 or fewer cycles after it falls.

APB registers
-------------

The APB slave follows AMBA 3 APB. Every transfer takes several ``clk_apb`` cycles, because registers live in the core
domain. An access to an unmapped address, a write to a read-only register, and any access whose setup phase falls
while the core domain is in reset end with ``apb_pslverr`` high. Such a write changes nothing and such a read returns
0. A transfer in progress when ``rst_core_n`` falls, however late it ends, gets ``apb_pslverr`` and read data 0, or
the response of its own access where the core carried out that access before the reset. Which of the two it gets is
not specified. Bits without a field read as 0, and writes to them are ignored.

.. list-table:: Global registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41434B10
     - identification and version
   * - 0x004
     - ``CONFIG``
     - RW
     - 0
     - bit 0 ``RX_ENABLE``: PPDUs are received
   * - 0x008
     - ``OWN_ADDR_LO``
     - RW
     - 0
     - bytes 0 to 3 of the own address (byte 0 in bits 7:0)
   * - 0x00C
     - ``OWN_ADDR_HI``
     - RW
     - 0
     - bits 15:0: bytes 4 and 5 of the own address
   * - 0x010
     - ``SIFS``
     - RW
     - 16
     - bits 7:0: SIFS in microseconds
   * - 0x014
     - ``RESERVE``
     - RW
     - 26
     - bits 8:0: reserve pages
   * - 0x018
     - ``BUFFER_STATUS``
     - RO
     - 256
     - bits 8:0: free pages
   * - 0x01C
     - ``PARAMETERS``
     - RO
     - ``SESSIONS``
     - bits 5:0: ``SESSIONS``
   * - 0x040
     - ``CNT_PPDU``
     - RO
     - 0
     - PPDUs received (ignored ones not counted)
   * - 0x044
     - ``CNT_MPDU_OK``
     - RO
     - 0
     - MPDUs whose FCS passed
   * - 0x048
     - ``CNT_FCS_ERROR``
     - RO
     - 0
     - MPDUs whose FCS failed or that were truncated
   * - 0x04C
     - ``CNT_DELIMITER_ERROR``
     - RO
     - 0
     - invalid delimiters
   * - 0x050
     - ``CNT_ACK``
     - RO
     - 0
     - ACKs sent
   * - 0x054
     - ``CNT_BLOCK_ACK``
     - RO
     - 0
     - block acks sent
   * - 0x058
     - ``CNT_NO_BUFFER``
     - RO
     - 0
     - MPDUs with a good FCS, of a class that is buffered, that could not be written whole for lack of pages or
       by the reserve rule
   * - 0x05C
     - ``CNT_RELEASED``
     - RO
     - 0
     - MPDUs whose last word the emulator took
   * - 0x060
     - ``CNT_RX_IGNORED``
     - RO
     - 0
     - PPDUs ignored whole
   * - 0x100 + 4i
     - ``RATE[i]``, i = 0 to 15
     - RW
     - 0
     - bits 3:0 reply rate index, 15:8 ACK airtime, 23:16 64-bit block ack airtime, 31:24 256-bit block ack
       airtime, in microseconds; entry i serves PPDUs received at rate index i

Counters are 32 bits, wrap, and are cleared by the core reset alone. A global register write takes effect at one
``clk_core`` edge before its transfer ends, and a PPDU received across that edge may use the old value in one place
and the new value in another.

.. list-table:: Session registers, s = 0 to SESSIONS - 1
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x200 + 16s
     - ``SESSION_CTRL``
     - RW
     - bit 0 ``ENABLE``, bit 1 ``BITMAP_256`` (0: 64 bits), bits 7:4 ``TID``, bits 24:16 ``BUFFER_SIZE`` (1 to 256; a
       written 0 is stored as 1, and a value above the bitmap length as the bitmap length)
   * - 0x204 + 16s
     - ``SESSION_TA_LO``
     - RW
     - bytes 0 to 3 of the peer's address
   * - 0x208 + 16s
     - ``SESSION_TA_HI``
     - RW
     - bits 15:0: bytes 4 and 5 of the peer's address
   * - 0x20C + 16s
     - ``SESSION_SN``
     - RW
     - write: bits 11:0, the starting SN, which only the next such write changes. Read: bits 11:0 ``WinStart``,
       bits 27:16 release pointer, bit 30 MPDUs buffered, bit 31 paused. While the session is disabled, bits 27:0 of
       a read have no specified value.

All session registers reset to 0. The rules below decide what a session write does:

- While a session is enabled, a write to ``SESSION_CTRL`` with ``ENABLE`` clear disables it (the other fields are not
  written). Any other write to its registers ends with ``apb_pslverr`` and changes nothing.
- While it is disabled, writes to ``SESSION_TA_LO``, ``SESSION_TA_HI`` and ``SESSION_SN`` take effect, and so does a
  write to ``SESSION_CTRL`` with ``ENABLE`` clear, which stores the other fields. A write to
  ``SESSION_CTRL`` with ``ENABLE`` set enables it with the written fields, fresh, with ``WinStart`` and the release
  pointer at the starting SN, and not paused, unless MPDUs of the session are still buffered. It then ends with
  ``apb_pslverr`` and changes nothing. MPDUs in the send queue do not count as buffered here: they leave on the
  release link with the old agreement's queue number, and ``SESSION_SN`` bit 30 does not count them either.
- Disabling releases every buffered MPDU of the session in SN order and clears its pause.
- A session write is carried out between PPDUs, once the previous PPDU's reply and scoreboard write-back are done, and
  the APB transfer ends after it. So the PPDU in progress sees the old state and the next PPDU the new one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an accepted MPDU and a window update of the same session
     - both apply; the release pointer ends at the later of the two, and an MPDU whose SN ends behind it is released
       or not kept, never held
   * - an APB write and traffic of the same session
     - the write is carried out between PPDUs, as above
   * - the release walk and an RX append on the same list
     - the append always succeeds; a walk step that read a link word the append changed is read again, so no MPDU is
       lost from a list
   * - a scoreboard write-back and the next PPDU's load of the same session
     - the next PPDU uses the bitmap still held in the scoreboard and does not read the RAM
   * - a page allocation and a page free in the same cycle
     - both take effect; a page freed in a cycle can be taken in the next one
   * - two state messages for one session
     - applied in arrival order
   * - releases of different queues
     - the order between queues is free

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock. A reset must be held low for at
least 80 ns, two cycles of the slowest clock, with all three clocks running, so that the other domains see it. A domain in reset keeps its
outputs idle (``phy_tx_valid``, ``emu_rel_valid``, ``emu_st_ready`` and ``apb_pready`` low) and accepts no transfer.

- ``rst_core_n`` alone disables every session, frees every page, clears the counters and the registers of the core
  domain, and ignores RX until the next ``phy_rx_start`` after the reset ends. The PHY TX port shows zeros
  (``phy_tx_valid``, ``phy_tx_last``, ``phy_tx_data`` and ``phy_tx_vector``) in the reset and up to the edge at which
  it ends. From the next edge ``phy_tx_vector`` is 0x0000000E, the vector of an ACK with every register at its reset
  value, until a PPDU is received or ``RATE[0]`` is written. ``phy_tx_data`` and ``phy_tx_last`` stay zero until the
  first reply. Between replies the vector has no other specified value. APB accesses that start during the reset
  end with ``apb_pslverr``, those in progress when it starts end as the APB registers section gives, and so may an access that starts less than four ``clk_apb`` cycles after the reset ends, because the
  APB side sees the core's reset through a synchronizer; later accesses wait until the core is ready and are served.
  The release link stops within three ``clk_emu`` cycles and may begin a new MPDU in them. An MPDU cut short on it is
  ended by the next ``emu_rel_first``, and the emulator must drop it. Both link FIFOs are emptied.
- ``rst_emu_n`` alone empties both link FIFOs and clears every pause. The core then sends again, from its descriptor
  word, every MPDU that the emulator had not taken whole, oldest first. An MPDU whose last word the emulator took before
  the reset is never sent again, however close the reset came: the count of words taken is held through the reset
  until the core has read it. Pages of MPDUs that were taken whole are freed, and no other page is.
- ``rst_apb_n`` alone idles the APB slave. A transfer in progress is abandoned; the core finishes and discards a
  request that it had already seen, and acts on no request whose address and data were not held stable, so an APB reset
  never writes a register.

A domain's reset ends at the second rising edge of its clock after its reset input rises, when the reset synchronizer
releases it. Input transfers sampled before that edge are ignored, and a PPDU that started then is ignored whole
without being counted. A ``phy_rx_start`` sampled at that edge is ignored with its PPDU and not counted, while an APB
transfer whose setup phase is sampled at it is served. An access in the first cycle after a reset ends is served
normally: a PPDU whose ``phy_rx_start`` is sampled at the third ``clk_core`` edge after ``rst_core_n`` rises (it is
then counted in ``CNT_RX_IGNORED`` if ``RX_ENABLE`` is clear, as it is after a core reset), an APB transfer whose
setup phase is sampled at the third ``clk_apb`` edge after ``rst_apb_n`` rises, and a state message or release
handshake as soon as ``emu_st_ready`` or ``emu_rel_valid`` is high after ``rst_emu_n`` rises.
