Unit interfaces
===============

The top ``ack_proxy`` holds the three reset synchronizers and the state link's core reset gate, the seven units and the ten SRAM wrappers. Every unit but
``emu_link`` and ``apb_regs`` runs on ``clk_core`` with the synchronized core reset ``core_rst_n``. Records passed
between units are the packed structs of ``ack_pkg``. A pulse is high for exactly one cycle. Cycle numbers below
count ``clk_core`` edges, and "registered" means that the signal leaves a flop.

Every unit that has clock gates takes ``test_enable`` (the top's ``scan_en``) for their test enable.

Top-level signals
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``core_rst_n``, ``emu_rst_n``, ``apb_rst_n``
     - ``reset_sync`` at the top
     - all units of the domain
     - asynchronous assertion, synchronous release, bypassed by ``test_mode``
   * - ``core_rst_emu_n``
     - ``sync_bit`` at the top, cleared by ``rst_core_n``
     - ``emu_link``
     - low from the fall of ``rst_core_n`` to the second ``clk_emu`` edge after its rise, with no ``test_mode``
       bypass. It gates the state FIFO's write enable and ``emu_st_ready``.
   * - ``ppdu_start``, ``ppdu_info``
     - ``rx_parser``
     - ``scoreboard``
     - a PPDU was accepted; ``ppdu_info`` holds until the next ``ppdu_start``
   * - ``ppdu_end``
     - ``rx_parser``
     - ``scoreboard``
     - pulse, no earlier than the cycle of the PPDU's last ``mpdu_end_valid``
   * - ``rx_active``
     - ``rx_parser``
     - ``session_table``
     - a PPDU is being received
   * - ``word_valid``, ``word``
     - ``rx_parser``
     - ``buffer_manager``
     - MPDU words of accepted PPDUs, FCS included, no delimiters or padding words
   * - ``key_ta_valid``, ``key_ta``
     - ``rx_parser``
     - ``session_table``
     - from the input register, not registered: pulse in the cycle in which MPDU word 3 is in the input register,
       one cycle before it is on ``word``
   * - ``key_tid_valid``, ``key_tid``
     - ``rx_parser``
     - ``session_table``
     - from the input register, not registered: pulse in the cycle before ``header_valid``, with the TID
   * - ``header_valid``, ``header``
     - ``rx_parser``
     - ``session_table``
     - pulse in the cycle in which word 6 (word 4 of a BAR) is on ``word``; at most once an MPDU
   * - ``mpdu_end_valid``, ``mpdu_end``
     - ``rx_parser``
     - ``scoreboard``, ``buffer_manager``
     - pulse in the cycle after the MPDU's last word was on ``word``; exactly once for every ``word.first``
   * - ``lookup_valid``, ``lookup``
     - ``session_table``
     - ``scoreboard``, ``buffer_manager``
     - registered, in the cycle after ``header_valid``
   * - ``store_done_valid``, ``store_ok``
     - ``buffer_manager``
     - ``scoreboard``
     - in the same cycle as ``mpdu_end_valid``: the MPDU was written whole into pages
   * - ``verdict_valid``, ``verdict``
     - ``scoreboard``
     - ``buffer_manager``
     - one for every ``mpdu_end_valid``, in order, in that cycle or later
   * - ``window_move_valid``, ``window_move``
     - ``scoreboard``
     - ``buffer_manager``
     - a session's window moved (ahead MPDU or BAR)
   * - ``fresh_clear_valid``, ``fresh_clear_session``
     - ``scoreboard``
     - ``session_table``
     - the fresh session's first load has been done
   * - ``win_start_write_valid``, ``win_start_write_session``, ``win_start_write``
     - ``scoreboard``
     - ``session_table``
     - write-back of ``WinStart``
   * - ``scoreboard_busy``
     - ``scoreboard``
     - ``rx_parser``, ``session_table``
     - PPDU work not finished: a load, held accepts, a reply pending or in flight, or a write-back
   * - ``session_changed_valid``, ``session_changed``
     - ``session_table``
     - ``scoreboard``
     - a session was enabled or disabled; the scoreboard drops a bitmap it holds for it
   * - ``session_enable_valid``, ``session_enable``, ``session_start_sn``
     - ``session_table``
     - ``buffer_manager``
     - a session was enabled; its release pointer starts at the SN
   * - ``session_disable_valid``, ``session_disable``
     - ``session_table``
     - ``buffer_manager``
     - a session was disabled; drain its list in SN order
   * - ``access_session``
     - ``session_table``
     - ``buffer_manager``
     - the session of a session register access, bits 8:4 of its address
   * - ``access_pointer``, ``access_nonempty``
     - ``buffer_manager``
     - ``session_table``
     - release pointer and list flag of ``access_session``, in the same cycle; the banks register the flag with
       the access for the enable check, and the middle takes both for ``SESSION_SN`` reads
   * - ``reply_request_valid``, ``reply_request``, ``bitmap[255:0]``
     - ``scoreboard``
     - ``reply_builder``
     - ``bitmap`` is the working register, circular, held until ``reply_busy`` falls
   * - ``reply_busy``
     - ``reply_builder``
     - ``scoreboard``
     - from the cycle after the request until the last word was taken
   * - ``rel_valid``, ``rel_ready``, ``rel_word``
     - ``buffer_manager``
     - ``emu_link``
     - write side of the release FIFO
   * - ``rel_read_pointer[4:0]``
     - ``emu_link``
     - ``buffer_manager``
     - binary count of release words the emulator took, modulo 32, in ``clk_core``
   * - ``state_valid``, ``state_data``
     - ``emu_link``
     - ``session_table``, ``buffer_manager``
     - one state message, pulse; always taken
   * - ``link_reset``
     - ``emu_link``
     - ``session_table``, ``buffer_manager``
     - level in ``clk_core``: the link is being reset after ``rst_emu_n``
   * - ``rx_enable``, ``own_address``, ``sifs``, ``reserve_pages``
     - ``apb_regs``
     - units
     - core-domain configuration registers
   * - ``reply_request.rate_index``, ``rate_entry``
     - ``scoreboard``, ``apb_regs``
     - ``apb_regs``, ``reply_builder``
     - ``RATE[rate_index]``, selected in ``apb_regs`` in the same cycle
   * - ``reg_session_*``
     - ``apb_regs``
     - ``session_table``
     - core-domain access to the session registers
   * - ``free_pages``
     - ``buffer_manager``
     - ``apb_regs``
     - ``BUFFER_STATUS``
   * - ``count_*``
     - units
     - ``apb_regs``
     - one pulse for each counted event

Parser
------

Stage A is the input register of the PHY RX pins. Stage B registers the word stream with its flags, and the header
fields are captured from stage A into flops in parallel with stage B, so ``header_valid`` rises in the cycle in which
the classifying word is on ``word``. The lookup key (TA and TID) leaves from stage A, in the cycle before. The FCS
is checked on the CRC register's next value in the cycle of the last word, so ``mpdu_end`` follows one cycle later.
The parser ignores a ``phy_rx_start`` while ``rx_enable`` is clear, while ``scoreboard_busy`` is high, or less than
``RX_GAP_CYCLES`` cycles after the previous ``phy_rx_end``, and counts it in ``count_rx_ignored``.

Session table
-------------

The entries stand in two ``session_bank`` instances. ``u_bank_0`` holds sessions 0 to ceil(``SESSIONS`` / 2) - 1 and
``u_bank_1`` the rest, so that each bank can be placed on its own side of the page rows. A bank gets only the lookup
key, never the header. The lookup has three registered stages:

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - registered at
     - work
   * - 1
     - each bank
     - ``key_ta_valid``
     - TA against every entry of the bank
   * - 2
     - each bank
     - ``key_tid_valid``
     - TID and enable, the bank's lowest matching entry and its attributes (the bank result)
   * - 3
     - middle
     - ``header_valid``
     - bank choice, bank 0 winning where both hit, with the header; this register is ``lookup``

Because the key comes from the parser's input register, stage 2 is registered in the same cycle as the header, and
``lookup_valid`` follows ``header_valid`` by one cycle. The banks sample their entries at ``key_tid_valid``.
``hit`` is set only for classes QoS data, QoS Null and BAR.

Register accesses and session events reach both banks, and the bank that holds the session acts. Each bank registers
them at its boundary and decodes them from those registers alone, so the banks share no decode and the write data
tree starts inside each bank. The registered inputs are:

- the read and write strobes, session, offset, block flag, write data and the list flag of the access
- the scoreboard's ``WinStart`` write-back and fresh clear, each with its session
- pause and resume with their session, and ``link_reset``

Every input is therefore acted on one ``clk_core`` cycle after it arrives, in the order in which it arrived. Each
entry keeps the starting SN of the last ``SESSION_SN`` write in a register of its own. The write-back moves only the
running ``WinStart``, and an enable loads ``WinStart`` from the starting SN and hands the starting SN to the buffer
lists as the release pointer. Session
register writes wait in the middle for ``!rx_active && !scoreboard_busy``. A read is taken in the cycle of its
request.

.. list-table:: Session register access, from the cycle n in which the middle takes it
   :header-rows: 1

   * - cycle
     - read
     - write
   * - n
     - ``reg_session_request``
     - ``reg_session_request``, or a later cycle once the PPDU work is done
   * - n + 1
     - both banks hold the access; the middle takes the release pointer and list flag of ``SESSION_SN``
     - both banks hold the access; the holding bank writes the entry at the end of the cycle
   * - n + 2
     - ``reg_session_ack`` with the data and error
     - ``reg_session_ack`` with the error; enable or disable event to the scoreboard and the buffer lists

Each bank registers its own answer. ``u_bank_1`` also answers an unmapped session, with the error. The middle ORs the
three answers.

A write taken in cycle n lands at the end of n + 1. ``rx_active`` is high from the cycle after a PPDU's start word
until after its last word, so the next PPDU is accepted in n at the earliest, and its first lookup
(``key_ta_valid``, MPDU word 3 in stage A) comes in n + 3. So no lookup reads an entry between the decision and the write, and the PPDU sees the new
state. An assertion in each bank checks that a registered write never meets ``key_ta_valid`` or ``key_tid_valid``.
The enable or disable event then reaches the scoreboard at the latest in the PPDU's first active cycle, still ahead
of its first ``lookup_valid``, and the scoreboard's assertion allows that one cycle.

The scoreboard writes back ``WinStart`` and clears a fresh flag after its PPDU's last lookup, in a cycle e in which it
is busy. The banks act in e + 1, while ``scoreboard_busy`` is still high, so the next PPDU starts in e + 2 at the
earliest and its first lookup comes in e + 5. Assertions in the session table and in each bank check that neither a
write-back nor its registered copy meets a lookup. The CI check ``make session-hazard-case`` drives the session table alone
into a write and a write-back followed by a lookup in the next cycle, and passes only when these assertions fail in
both banks. A pause or resume message that arrives in the cycle of
``key_tid_valid`` or in the cycle before counts from the next lookup.

Scoreboard and reply latency
----------------------------

The scoreboard loads the session's bitmap words (eight for a 256-bit bitmap, two for a 64-bit one) on port 1 of
``u_bitmap_ram`` from the cycle of ``lookup_valid``, starting with the word that holds ``WinStart``. A read issued in cycle ``t`` is registered at the
end of cycle ``t + 1`` with no logic ahead of that register, and copied into the working register at the end of cycle
``t + 2``. Accepts that arrive during the load are held, at most four, and applied one a cycle once the load is done.
The reply request is raised in the cycle in which the last held accept is applied, so the first reply word, which does
not depend on the bitmap, is registered in parallel with it.

.. list-table:: Immediate BAR, cycles after the cycle that samples phy_rx_end (E)
   :header-rows: 1

   * - cycle
     - step
   * - E - 1
     - TID word (word 4) on the pins
   * - E
     - TID word in stage A, ``key_tid_valid``; bank results registered at the end of the cycle
   * - E + 1
     - ``header_valid``, TID word on ``word``; bank choice
   * - E + 2
     - ``lookup_valid``; first bitmap read issued
   * - E + 3
     - ``mpdu_end_valid`` of the BAR; its window move is held
   * - E + 9
     - eighth read issued
   * - E + 11
     - eighth word registered from the RAM
   * - E + 12
     - working register complete; the held BAR classified and ``WinStart`` moved; reply request; first reply word
       registered
   * - E + 13
     - first reply word and TX vector at the port; the bits that the window move left behind are cleared

The first word leaves the edge that ends cycle E + 12, twelve edges after the one that sampled ``phy_rx_end``, which is
the latency as the interface specification counts it.

The write-back of the working register takes one cycle a word on port 0 after ``ppdu_end`` and after every held
accept was applied, and starts the cycle after the bits behind a window move are cleared. A fresh session's load returns zeros; its fresh flag is cleared at the end of the write-back,
so a provisional load that is abandoned leaves the session fresh. The session and its bitmap stay in the working register afterwards. A next PPDU of the same session uses
them with no load; a PPDU of another session loads after the write-back, which the gap between PPDUs leaves room for.

Buffer manager
--------------

Page ``p`` lies in ``u_page_ram[p % 8]`` at words ``16 * (p / 8)`` to ``16 * (p / 8) + 15``. Word 0 of an MPDU's first
page holds its descriptor, written in the cycle after the MPDU's last word, when port 0 is free because a delimiter or
a PPDU gap always follows an MPDU. ``u_link_ram`` holds one word for each page.

.. list-table:: Link RAM word of page p
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - next page of the same MPDU (not used on its last page)
   * - 15:8
     - first page of the next MPDU on the same list (first pages only)
   * - 27:16
     - SN of that next MPDU (first pages only)
   * - 31:28
     - zero

The two halves are written with the RAM's byte masks, so a page link and a list append never read the word first.
Each list keeps its head page, head SN and tail page in flops, with the release pointer and the oldest SN not yet
released. A walk reads the link RAM on port 1 at two cycles a link. One list operation (an append, an unlink or a
pointer move) is carried out a cycle. A walk never reads the tail's link word, and an append writes only the tail's
word, so a walk never uses a word that changed after it was read; an entry that was the tail when the walk visited it
and has had an append since is read again before it is unlinked.

The lists hand out only selected values: the release pointer and list flag of ``access_session`` to the session table,
and the release pointer of ``lookup.session`` to the receive side.

The release unit registers the page RAMs' port-1 data by where the RAMs stand, with no logic ahead of the registers
but the merge of two or four RAMs. The band flags registered with the read select among the three registers, so a
read lands one cycle after its issue, as with one register.

.. list-table::
   :header-rows: 1

   * - register
     - page RAMs
     - place
   * - ``u_buffer_manager.u_release.read_north``
     - 0 and 4
     - north band
   * - ``u_buffer_manager.u_release.read_south``
     - 3 and 7
     - south band
   * - ``u_buffer_manager.u_release.read_middle``
     - 1, 2, 5 and 6
     - middle channels

Emulator link
-------------

The release FIFO holds 16 words of 34 bits and the state FIFO 4 words of 32 bits, both with Gray pointers. Each side of
a FIFO is reset asynchronously by its own domain's reset and synchronously, through a two-stage synchronizer, by the
other domain's reset. The state FIFO's write side also stops as soon as ``rst_core_n`` falls, since
``core_rst_emu_n`` gates its write enable and ``emu_st_ready``. The synchronized reset indication alone would let it
take messages for two or three more ``clk_emu`` edges. Pointers cross through three stages, one more than the reset
indication, so the surviving side sees the reset before any pointer that it could move. The release FIFO's read pointer on the emulator side is the one
exception to the emulator reset: it is held, not cleared, until the core has seen its last value, and then cleared by
the link's own synchronous clear. So an MPDU whose last word was taken just before ``rst_emu_n`` is freed and never sent
again. The core side stops taking release words in the cycle after it sees the emulator's reset, waits four
``clk_core`` cycles so that the held count has crossed every synchronizer stage, and then raises ``link_reset`` with
the final count on ``rel_read_pointer``. ``link_reset`` falls once both sides are out of reset with empty FIFOs. While it is high the buffer manager sends nothing and keeps counting words taken from
``rel_read_pointer``, which holds the last count until ``link_reset`` falls and restarts at 0 after it.

APB slave
---------

The APB side holds address, data and direction and raises a request level; the core side captures them when the
synchronized request rises, checks three cycles later that the request is still high, carries out the access and
raises an acknowledge level, which the APB side waits for before it ends the transfer with ``apb_pready``. Both sides
then return to idle. A reset of either side drops its level, so the other side finishes and discards the handshake.
The response data and error bit have no reset. For up to two ``clk_apb`` edges after a core reset the APB side's
synchronized acknowledge can still be high, and a transfer that it ends then gets the response of its own access.
