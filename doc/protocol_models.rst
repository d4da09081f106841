Protocol models
===============

The block's main protocol job is to acknowledge MPDUs for the emulator and then hand every acknowledged MPDU over
exactly once, in SN order per session, through a buffer that must never lock up, and to replay the release link
after an emulator reset. We check that protocol in Murphi with the rumur model checker before the scoreboard and
buffer manager RTL. There are two models:

- a message model of the peer, the scoreboard, the buffer manager, the release and state links and the emulator
  (``murphi/release_protocol.m``);
- a cycle model of the two pipelines that read protocol state and write it later: the scoreboard's bitmap load,
  held accepts and write-back (``murphi/scoreboard_pipeline.m``), and the release engine's walk of a list in the link
  RAM against RX appends (``murphi/link_walk.m``). The two pipelines share no state, so they are checked in separate
  runs.

Each model is written from the interface specification and Unit interfaces, with only the stalls and bypasses that
they state. Where they leave a choice open, the model takes one, and the choices are listed below. Rules that the
models showed to be wrong are kept as rule variants (constants at the top of each model), so that the failing trace
can be reproduced. The values in the files are the rules that the models pass with. For the release these are the
interface specification's own rules, with two assumptions that the specification does not state in this form
(findings PM-2 and PM-3).

Message model
-------------

The model is a set of atomic steps, one for each message or event:

- The peer keeps an originator window per session and sends MPDUs alone or two in an A-MPDU, of one or two pages,
  with a good or a bad FCS. It retries what was not acknowledged, may lose a reply, gives up its oldest MPDU and
  sends BARs.
- The scoreboard keeps ``WinStart``, the circular bitmap and the pause flag per session, classifies each MPDU as new,
  duplicate, ahead or behind, moves the window on an ahead SN or a BAR, and fixes the PPDU's session by the first
  MPDU that passes its FCS.
- The buffer manager keeps the release pointer, the oldest SN not yet released and the arrival-order list per
  session, and the page pool with the reserve. It keeps an accepted MPDU unless it is behind the pointer, and carries
  out an MPDU's verdict before the window move that the MPDU causes. A walk of a list takes the MPDU of the smallest
  SN counted from the oldest unreleased SN, first in arrival order, and releases it when it lies between that SN and
  the pointer or at the pointer, moving the pointer past an MPDU released at it. A walk that finds nothing due moves
  the oldest unreleased SN up to the pointer. A walk can be delayed for any time, as it is while the send queue is
  full.
- The release link carries each MPDU as a descriptor and a data word. The core frees an MPDU's pages once it sees
  the emulator's read pointer past its last word.
- The emulator takes words, sends window updates to any SN later than the pointer, pause and resume on a
  one-message state link, and can be reset at any step. The reset empties the state link, clears every pause and
  makes the core send every MPDU that it has not seen taken whole again, oldest first.

It checks the following.

- Ownership: free pages and the pages of listed and released MPDUs add up to the pool, and no page is freed twice.
- Data: no MPDU is listed at the SN and place of one still waiting, an accepted MPDU behind the pointer is dropped
  only when a window update passed its SN first, and the emulator never receives an MPDU that it already holds
  whole.
- Order: every release is of the listed MPDU that comes first in SN order, and it is due. The model keeps a flag on
  each listed MPDU that the pointer has passed, so it counts SN order from the pointer across the wrap of the SN
  space, as the specification means it. Every MPDU that the pointer has passed is also due for the release engine.
- Deadlock: from every state, the buffer drains when the peer only retries the SN at each release pointer at the
  largest size (or sends a BAR for what it already gave up) and the emulator takes every word and resumes every
  session. Where the peer cannot retry at the pointer, the emulator updates the pointer to the next listed MPDU, as
  the specification expects for MPDUs that wait later than the pointer. The drain is a mode of the model that any
  state can enter. A drain that stops short leaves a state whose every step returns to itself, which the checker
  reports as a deadlock. We use this instead of the checker's liveness property, which did not finish the
  two-session run in five minutes.
- Unexpected messages: the scoreboard receiving an SN of the peer's window that is behind ``WinStart``, and the
  emulator receiving an MPDU it already holds, are errors.

Sizes. SNs are 3 bits and compare over half the space (4), ``WinSize`` and the bitmap are 2 SNs, so in window, ahead
and behind all occur and wrap. The pool has 4 pages with a reserve of 2, and an MPDU takes 1 or 2 pages. A window
update moves the pointer 1 to 3 SNs on, which is any later SN. The model compares SNs only by their offsets, so every
rule that can move a window ends by renumbering the session's SNs from ``WinStart``. This merges states that differ
only by a rotation of the SN space, and the traces in the logs show SNs counted from ``WinStart``. Sessions are a
scalarset, so the checker also merges states that differ only by an exchange of the two sessions.

Every MPDU sent again after an emulator reset is flagged, but the flag decides something only where the emulator
already holds the MPDU whole. The model keeps the flag only there, which took the one-session run from 2.28 to
1.53 million states.

Runs
~~~~

Sessions meet only at the page pool, the release link and its emulator reset, the one-message state link and the
A-MPDU's session rule. Every request of one session is checked in the one-session run. The two-session runs take
each request kind to the shared resources that it uses, in five runs that each stay well within five minutes. All
of them have A-MPDUs of both sessions and FCS errors.

.. list-table:: Message model runs
   :header-rows: 1

   * - run
     - sessions
     - pool
     - requests
     - lost replies
   * - ``release_one_session``
     - 1
     - 4 pages
     - window updates, pause and resume, emulator resets, give-ups and BARs
     - yes
   * - ``release_two_sessions``
     - 2
     - 4 pages
     - none
     - yes
   * - ``release_two_sessions_give_ups``
     - 2
     - 3 pages
     - give-ups and BARs, emulator resets
     - yes
   * - ``release_two_sessions_updates``
     - 2
     - 3 pages
     - window updates, emulator resets
     - yes
   * - ``release_two_sessions_state_link``
     - 2
     - 3 pages
     - window updates, pause and resume, emulator resets
     - no
   * - ``release_two_sessions_pauses``
     - 2
     - 4 pages
     - pause and resume, emulator resets
     - yes

Why a pool of 3 pages is enough. The reserve rule compares the free pages with the reserve plus the MPDU's size, and
a pool of one page above the reserve of 2 still allows each of its outcomes with MPDUs of 1 and 2 pages: a waiting
MPDU taken above the reserve, a waiting MPDU refused at the reserve, an MPDU at the pointer that takes the reserve,
one that does not fit while pages wait on the release link, and fewer free pages than the reserve. Without the
reserve rule this pool deadlocks as the larger one does (``no_reserve_three_pages``). What it cannot hold is a
waiting MPDU in each session at once, which needs the reserve plus two pages. That state is reached in the two runs
on 4 pages (cover below). On 4 pages the runs with give-ups or window updates grow too far: give-ups with emulator
resets took 2.6 million states and 294 s, and window updates with emulator resets did not finish in 300 s.

Why ``release_two_sessions_state_link`` runs without lost replies. A lost reply acts only on the peer's view of its
own session. The peer then retries an MPDU that the block holds, which is a duplicate, takes no page and lists
nothing. The other session sees it only when the duplicate fixes an A-MPDU's session, which drops that session's
MPDU just as an FCS error would. Lost replies are checked with window updates and with pauses in the runs above. With
lost replies this run took 4.5 million states and 243 s, too near the limit.

Not covered in two sessions, and why:

- Give-ups together with window updates or with pauses. They meet in one session only. In two sessions, give-ups
  and BARs move one session's window and release its MPDUs as an ahead MPDU does, and reach the other session only
  through the pool and the release link, which the runs above check. On 3 pages and without lost replies, give-ups
  with window updates (no pauses or resets) took 6.7 million states and 191 s, and give-ups with pauses and emulator
  resets 4.2 million and 237 s, both too near the limit on a shared machine.
- Lost replies together with both window updates and pauses, for the reason above.
- Window updates and give-ups on the pool of 4 pages.

Decisions we had to make:

- The ahead class is taken as an SN less than half the space after ``WinStart`` and past the window end. The
  specification's "later than the window end, by less than 2048" overlaps "behind ``WinStart``" (finding PM-7).
- An accepted MPDU behind the pointer must be stored whole, so the reserve rule applies to it (finding PM-8).
- A window update is not bounded by the window, but the emulator keeps it less than half the SN space past
  ``WinStart`` (finding PM-2).
- The core takes a window update before the next PPDU or BAR. At full size the state FIFO is read within a few
  cycles, so no update waits while the window moves half the SN space past it, as a message of the model otherwise
  could.
- The emulator starts an MPDU only once the core has seen the end of the one before. A real MPDU is at least nine
  words on the link and the read pointer crosses in three core cycles, so at most one MPDU is taken whole and not yet
  seen when a reset comes.
- Without a BAR the peer keeps its window within half the SN space of ``WinStart``, as an originator that sends a BAR
  after it discards does. With BARs and window moves it may take the pointer any distance past an MPDU still waiting
  to be released, as long as the pointer and every listed MPDU stay less than the SN space past the list's oldest
  unreleased SN (finding PM-3). A step beyond that is not explored.

What it leaves out: the default queue and group frames, QoS Null, ack policies other than normal, enabling and
disabling sessions (DR-1 is in the cycle model), ``rst_core_n`` and ``rst_apb_n``, the time at which pages are taken
while an MPDU arrives, the depth of the release and state FIFOs and of the send queue (walks are delayed for any
time instead), BARs inside A-MPDUs, a ``WinSize`` shorter than the bitmap, and the old class, which a peer that keeps to
its window never reaches.

Cycle model: scoreboard pipeline
--------------------------------

One step of this model is one ``clk_core`` cycle. The parser and session table are reduced to the cycles of their
events: the session entries sampled at least 7 cycles after the previous MPDU's end for QoS data and 5 for a BAR
(one more for the first MPDU of a PPDU), the MPDU's end at least two cycles after the sampling, and ``ppdu_end``
with the last MPDU's end or after up to two padding cycles, taken as E + 3. The next PPDU starts no earlier than 32
cycles after E and 4 after the last reply word. The reply is the 14-word block ack, with up to two cycles of
``phy_tx_ready`` low.

The number of registered lookup stages is a setting (``LOOKUP_STAGES``). The entries are sampled in the cycle of
``header_valid``, and the result reaches the scoreboard one cycle later with the two stages of release 1.0, or two
cycles later with the third stage of the 48% floorplan, in which each bank registers its result and the bank choice
is registered beside the scoreboard. The result carries the entry's ``WinStart`` and fresh flag as they were
sampled, with no bypass. With three stages the result of an immediate BAR reaches the scoreboard in the cycle of its
``mpdu_end_valid``. The scoreboard takes an MPDU's end one cycle late, so the accept is held behind the load that
the result starts.

The scoreboard holds the working register with its session, the read pipeline (read issued, registered, copied
into the working register), up to four held accepts, the write-back counter and the fresh flags, and the bitmap RAM
holds any content after power-up. A lookup of a session that the PPDU has not fixed starts a load, unless the working
register already holds that session. The first matching MPDU that passes its FCS fixes the session. An accept is a
new SN in the first or last word read, or a window move that clears the bitmap. Between PPDUs a session can be
disabled and enabled again, which makes it fresh and drops a bitmap held for it. The session table's ``WinStart``
lacks a window move from its accept until the write-back that follows ends. The ``WinStart`` write and the fresh
clear are made in the last cycle of the write-back.

It checks that no more than four accepts are ever held, that the reply bitmap and every written-back bitmap equal
the accepts applied in order, that no load reads a RAM word that lacks the last write-back of its session or a word
being written, that no load starts from a lookup result that missed a write of its session while in flight or from
a ``WinStart`` that lacks the last write-back, that the entries are never sampled less than ``WRITE_BACK_MARGIN``
(17) cycles after a write-back ends, that the reply request comes no later than E + 12 with two stages and E + 13
with three, and that a PPDU that keeps the gaps is never ignored because the scoreboard is still busy.

Sizes: two sessions, eight bitmap words read one a cycle, of which the first and the last carry a bit, and up to
three MPDUs in a PPDU.

Decisions we had to make:

- A load writes the working register's session tag when it starts, and reads of an abandoned load that are still in
  the pipeline are discarded.
- A lookup of another session before the session is fixed loads again, so the first load was provisional.
- A PPDU whose working register was loaded or changed writes it back, fixed session or not. The write-back starts in
  the cycle after the reply decision, which is taken in the cycle that applies the last held accept.
- A session stops being fresh when the write-back of its bitmap ends (finding PM-4).

What it leaves out: the reply builder's rotate and CRC, the SN classification (done in the message model), other
reply lengths, ``rst_core_n``, the APB timing of session writes, and the pause flag of the lookup result. The third
stage samples the pause flag in the same cycle as before, so it does not move a pause against an MPDU.

Lookup result in flight
~~~~~~~~~~~~~~~~~~~~~~~

The RTL needs neither a bypass nor a stall for the lookup result in flight. Both runs pass with the result as it was
sampled, and the third stage does not change that, for three reasons:

- The scoreboard writes the session table (``WinStart`` and the fresh clear) only in the last cycle of a write-back,
  after its PPDU. The latest write-back ends about ten cycles before the next PPDU can start, and the first sampling
  of a PPDU comes seven cycles into it (an immediate BAR). The entries are therefore sampled at least 17 cycles
  after a write-back ends with three stages and 18 with two, and the result is in flight for at most two cycles
  after the sampling. The variant ``write_back_margin_plus_one`` asks for 18 cycles with three stages and fails, so
  17 is reached.
- A session write over APB waits until the PPDU's work is done, so it never lands while a result is in flight.
  Without that wait the result misses it (``session_write_in_ppdu``, with two stages as with three): session 0 is
  enabled again in the cycle after its entries were sampled for a BAR, the result still says that it is not fresh,
  and the load would read the old agreement's bits, as in DR-1.
- A lookup of the session that the working register holds starts no load, so its result is not used for a load.

The rule for the RTL: each bank's result register and the bank choice register take ``WinStart``, the fresh flag and
the pause flag as sampled, with no forwarding of a write. The write-back, with its ``WinStart`` write and fresh clear,
stays inside ``scoreboard_busy``, and session writes keep waiting until RX and the scoreboard are idle. An assertion
that no ``WinStart`` write or fresh clear names the session of a lookup result in flight guards the first condition.
If a later change lets a write-back or a session write overlap the next PPDU, each of the two registered stages must
take such a write of its session on the way.

The variant ``no_win_start_write_back`` shows that the ``WinStart`` write-back is needed. Without it, a session whose
window moved, then lost the working register to another session, loads again from the old ``WinStart``.

Cycle model: link-RAM walk
--------------------------

One step is one ``clk_core`` cycle, for one session's list in ``u_link_ram``. The list has head page, head SN and
tail page in flops, and the link word of each first page holds the next MPDU's page and SN. A page's word is not
cleared when the page is taken, so the tail's word holds whatever the page held before. RX appends at least 9 cycles
apart, writing the old tail's word on port 0, and other RX writes (page links, other lists) can take port 0 in any
cycle. Window moves and updates move the pointer by 1 or 2.

The release engine walks from the head at two cycles a link (read on port 1, registered, used), finds the earliest
MPDU that is due (not later than the pointer), and removes it. Removing the head changes only the flops, and removing
any other MPDU writes its predecessor's word on port 0 in a cycle without an RX write and moves the tail flop if it
was the tail. A released page is free in the next cycle. A walk step whose word an append wrote from the cycle of
its read up to the cycle that acts on it reads the word again.

It checks, in every cycle, that the list followed from the flops through the link RAM equals the list in arrival
order, that every MPDU is released only when due and earliest, and that a walk that finds nothing leaves nothing due.
A drain mode, as in the message model, checks that the engine releases every due MPDU.

Sizes: three pages, SNs of 3 bits, appends up to two SNs past the pointer.

What it leaves out: the engine's service of several sessions, pages after the first of an MPDU, streaming from the
page RAMs, the in-flight queue, and the release of a whole list when a session is disabled.

Results
-------

Run by ``make model MODEL_THREADS=3`` and ``make model-counterexamples MODEL_THREADS=3`` with rumur 2025.02.02
(Debian package ``rumur``), its C compiled by GCC 12.4 with ``-O2 -mcx16``, three threads, on the shared 15-core
machine while other jobs ran on it (load average 6 to 11). ``make model`` took 4 min 36 s with compilation and
``make model-counterexamples`` 1 min 33 s. The seconds below are the verifier's own and vary with the load.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - run
     - sizes
     - states
     - rules fired
     - seconds
     - result
   * - ``release_one_session``
     - 1 session, every request
     - 1,534,816
     - 18,510,719
     - 32
     - no error, 8 covers hit
   * - ``release_two_sessions``
     - 2 sessions, 4 pages, no requests
     - 9,882
     - 351,279
     - 1
     - no error, 8 covers hit
   * - ``release_two_sessions_give_ups``
     - 2 sessions, 3 pages, give-ups, resets
     - 320,476
     - 16,743,254
     - 31
     - no error, 8 covers hit
   * - ``release_two_sessions_updates``
     - 2 sessions, 3 pages, updates, resets
     - 475,570
     - 7,198,425
     - 16
     - no error, 8 covers hit
   * - ``release_two_sessions_state_link``
     - 2 sessions, 3 pages, updates, pauses, resets, no lost replies
     - 513,113
     - 7,202,975
     - 17
     - no error, 8 covers hit
   * - ``release_two_sessions_pauses``
     - 2 sessions, 4 pages, pauses, resets
     - 347,486
     - 13,037,795
     - 26
     - no error, 8 covers hit
   * - ``scoreboard_pipeline``
     - 3 lookup stages, 2 sessions, 3 MPDUs a PPDU
     - 4,577,652
     - 6,664,074
     - 43
     - no error, 5 covers hit
   * - ``scoreboard_pipeline_two_stages``
     - 2 lookup stages, otherwise the same
     - 3,787,960
     - 5,474,384
     - 34
     - no error, 5 covers hit
   * - ``link_walk``
     - 3 pages, one list
     - 7,964,422
     - 28,858,250
     - 36
     - no error, 4 covers hit

The covers are scenarios that a run must reach, or it fails: a window move past a listed MPDU (DR-3), the late retry
of an SN that a window update skipped, acknowledged and not kept (DR-4), an emulator reset with an MPDU taken whole
and a second one on the release link (DR-6, PM-1), fewer free pages than the reserve (DR-2), the pointer half the SN
space past a listed MPDU (PM-3), the pointer more than ``WinSize`` past ``WinStart`` with an MPDU listed (PM-2), a
waiting MPDU in each of two sessions, a window update of one session while the other is paused, two accepts held
during a load, a load for a later MPDU of a PPDU with no fixed session (R2-3), an MPDU of the session held in the
working register, a reply request at the limit (E + 12 with two stages, E + 13 with three, DR-10), the write-back of
a fresh session (DR-1), an append in the cycle that reads the tail's word and one while the found MPDU waits to be
removed (R2-2), a walk past the head, and three listed MPDUs. A run without the requests or the pool that a cover
needs counts it as hit: the run without window updates, the runs with one session or without pauses, and the runs on
3 pages for the waiting MPDU in each session.

``make model-counterexamples`` runs each rule variant and passes only when the verifier fails with the expected
message. Three of them run the interface specification's own rules beyond the model's assumptions and keep the
failures of findings PM-2 and PM-3. Steps are the rules in the trace, which can differ from run to run with several
threads.

.. list-table:: Rule variants that must fail
   :header-rows: 1

   * - run
     - variant
     - verifier's message
     - steps
     - states
     - seconds
   * - ``repeat_unflagged``
     - no flag on an MPDU sent again after an emulator reset
     - the emulator received an MPDU that it already holds
     - 10
     - 5,603
     - 0
   * - ``no_reserve``
     - no page reserve, two sessions
     - deadlock
     - 3
     - 2,566
     - 0
   * - ``no_reserve_three_pages``
     - no page reserve, two sessions, 3 pages
     - deadlock
     - 2
     - 602
     - 0
   * - ``updates_past_half``
     - window updates may take the pointer half the SN space past ``WinStart`` (PM-2, the specification's rule)
     - MPDU listed at the SN of one still waiting
     - 11
     - 2,114,618
     - 30
   * - ``far_moves_from_pointer``
     - the old release back from the pointer, with far moves by the peer and no window updates (PM-3)
     - MPDU released out of SN order
     - 16
     - 7,510
     - 0
   * - ``reach_from_listed``
     - the pointer's limit counted from the oldest listed MPDU (PM-3, the specification's first wording)
     - invariant "every MPDU that the pointer passed is due for the release engine" failed
     - 7
     - 52,477
     - 1
   * - ``reach_without_listing``
     - the limit held by the pointer only, not by every MPDU listed (PM-3)
     - MPDU released before it is due
     - 11
     - 356,547
     - 6
   * - ``fresh_clear_at_load``
     - a session stops being fresh when its first load is done
     - bitmap RAM read before it holds the last write-back
     - 32
     - 84,027
     - 1
   * - ``session_write_in_ppdu``
     - a session write may be carried out while a PPDU is in progress
     - load started from a lookup result that missed a write of its session
     - 51
     - 143,775
     - 1
   * - ``no_win_start_write_back``
     - the write-back does not write ``WinStart`` into the session table
     - load started from a WinStart that lacks the last write-back
     - 60
     - 308,653
     - 3
   * - ``write_back_margin_plus_one``
     - the entries must be sampled 18 cycles after a write-back
     - session entries sampled less than WRITE_BACK_MARGIN cycles after a write-back
     - 48
     - 121,241
     - 1
   * - ``stale_read_cycle``
     - an append in the read's own cycle does not force a read again
     - an MPDU dropped off the list
     - 18
     - 597
     - 0
   * - ``stale_use_cycle``
     - an append in the cycle that removes the tail does not force a read again
     - an MPDU dropped off the list
     - 12
     - 445
     - 0

Two variants of the earlier table are gone, because what they tried is now the rule that the default runs pass
with. ``update_unlimited`` let window updates take the pointer past ``WinStart + WinSize`` and failed only on the
model's own bound, which the specification does not have. ``far_moves`` let the peer take the pointer half the SN
space past a waiting MPDU and failed with the old release back from the pointer. ``updates_past_half`` and
``far_moves_from_pointer`` take their places and show where each rule stops.

Findings for the specification
------------------------------

The traces below are the checker's shortest, told at full size where the small model stands for a larger case.

PM-1, an MPDU sent twice after an emulator reset (confirms R2-5). The interface specification, section Resets, says
that after ``rst_emu_n`` alone the core sends again every MPDU that the emulator had not taken whole.

#. MPDU 0 of a session is kept and released to the link.
#. The emulator takes its descriptor and its last word.
#. ``rst_emu_n`` falls before the read pointer reaches the core.
#. The core sends MPDU 0 again from its descriptor, and the emulator takes it whole a second time.

The core cannot know of a word taken within the crossing time, so the rule cannot be met as written. We propose
that an MPDU sent again after an emulator reset is flagged on its descriptor word, and that the emulator discards a
flagged MPDU equal (queue, SN, length) to the last one it received whole. The descriptor has no spare bit, so the
flag needs either a new port or ``emu_rel_last`` together with ``emu_rel_first`` on the descriptor, which no MPDU uses
otherwise. The model passes with the flag.

PM-2, a window update far past the window. The specification moves the pointer to the SN of any window update that is
later than the pointer. The first model bounded updates at ``WinStart + WinSize``, because with the release back from
the pointer an update far past the window stranded an MPDU listed before it: MPDU 0 listed, a BAR and two updates
taking the pointer to 5, and MPDU 0 never due again.

The interface specification, section Buffering, now takes the block's own behaviour as the rule. An update is not
bounded by the window, and the block releases from the oldest unreleased SN of each list (PM-3), so the MPDU listed
before the updates is not stranded. The message model runs with this rule, and the emulator may send an update to
any later SN. It passes (``release_one_session``) as long as each update stays less than half the SN space past
``WinStart``, and it reaches the pointer more than ``WinSize`` past ``WinStart`` with an MPDU listed. Past half the
space the rule fails (``updates_past_half``):

#. A session's list is empty and ``WinStart`` is at W. Window updates take the pointer to W + 2,048 or more (W + 5
   in the model).
#. The peer sends MPDU W. It compares as later than the pointer, so the block keeps it, acknowledged, in the place of
   SN W + 4,096. The peer's next MPDUs compare as behind the pointer and are acknowledged and dropped, as the rule
   says.
#. The peer moves on, and a further update takes the pointer to W + 4,096.
#. The peer sends its MPDU W + 4,096, which has the same 12-bit SN. The scoreboard takes it as ahead, and the block
   lists it beside MPDU W at the same place in SN order.

The release engine takes the one that arrived first, so the emulator receives MPDU W in the place of W + 4,096. With
the listing check taken out by hand, the same search ended with MPDU W released there and MPDU W + 4,096 acknowledged
and then dropped behind the pointer, so it is lost. The specification says only that the emulator should keep its
updates within ``WinStart + WinSize``. The specification now also says that it must keep every update less than
2,048 SNs past ``WinStart``, and that the release beyond that is not defined.

PM-3, the window moved half the SN space past a waiting MPDU. The first model released the earliest MPDU that is not
later than the pointer, and such SN compares hold only while every listed MPDU of a session is within 2,047 SNs of the
pointer.

#. MPDU X of a session is due, but the emulator holds ``emu_rel_ready`` low, so X stays listed (or on the link).
#. The peer discards the MPDUs after X and sends BARs, for example two that each move ``WinStart`` 1,500 on.
#. The pointer follows ``WinStart`` to X + 3,000, so X now compares as 1,096 later than the pointer. It is held
   until the pointer comes round, out of order, and a new MPDU with X's SN can be listed beside it.

The page pool and ``WinSize`` keep acknowledged progress to a few hundred SNs, so only discards with BARs (or window
updates) get this far, and the emulator must stall for about that long, which an emulator can.

The interface specification, section Buffering, now takes the block's own behaviour as the rule. The block keeps, for
each list, the oldest SN that it has not released, and releases from there up to the pointer in SN order, ahead of
every MPDU appended later. The specification says that this holds while the pointer stays less than 4,096 SNs past
the oldest listed MPDU. The message model runs with this release, and the peer may take the pointer any distance
past waiting MPDUs. X then leaves first, and the run reaches the pointer half the SN space past a listed MPDU. The old
release fails as in the trace above (``far_moves_from_pointer``).

The condition as worded is not enough. The oldest unreleased SN is where the pointer stood when the list was last
empty, or the SN after the last MPDU released, and it can lie up to 2,047 SNs before the oldest listed MPDU. The
trace of ``reach_from_listed``:

#. A session's list is empty, and the pointer and the oldest unreleased SN are at P. The peer gives up P and sends a
   later MPDU, which is listed. The oldest unreleased SN stays at P.
#. The emulator holds ``emu_rel_ready`` low with eight MPDUs in the send queue, so no walk starts.
#. BARs, window moves and an update take the pointer to P + 4,096, which is less than 4,096 past the oldest listed
   MPDU and inside the condition.
#. The next walk finds nothing from P up to the pointer, which is P again. The listed MPDUs are due, but they compare
   as later than the pointer, and each leaves only when the pointer reaches its SN again, 4,096 SNs later, in the
   place of the MPDU of that SN.

The limit must also hold for every MPDU listed, not only for the pointer. An MPDU is listed up to 2,047 SNs past the
pointer, and one listed 4,096 or more past the oldest unreleased SN is taken for an early SN and released before it
is due, ahead of the MPDUs that the pointer has passed (``reach_without_listing``).

The default runs assume that the pointer and every listed MPDU stay less than the SN space past the list's oldest
unreleased SN, and they pass. The specification, section Buffering, now states its limit that way: less than 4,096
SNs past the oldest SN that the list has not released, for the pointer and for every MPDU listed. Because an ahead MPDU is
listed up to 2,047 SNs past the pointer, the pointer itself must then stay within 2,048 SNs of that SN while the peer
may send ahead MPDUs.

PM-4, a fresh session cleared by a provisional load. Unit interfaces says that ``fresh_clear_valid`` means the fresh
session's first load has been done. With provisional loads (R2-3) that is too early.

#. Session 0 is newly enabled in a slot whose bitmap RAM words hold set bits of the old agreement.
#. An A-MPDU starts. MPDU 1 matches session 0 and fails its FCS. The scoreboard loads zeros for session 0, and the
   load completes while MPDU 2 arrives, so session 0 stops being fresh.
#. MPDU 2 matches session 1 and also fails its FCS. The session is not fixed, so the scoreboard loads session 1 and
   session 0's zeros are never written back.
#. MPDU 3 matches session 0 and passes. Its bitmap is loaded from the RAM with the old bits, so an SN whose old bit is
   set is taken for a duplicate: acknowledged, not buffered and lost, as in DR-1.

We propose that a session stays fresh until the write-back of its bitmap ends, and that a PPDU writes back a bitmap
that it loaded even when its session was never fixed.

PM-5, an append in the cycle of the walk's read. Unit interfaces says that a walk step whose word was the tail's at
an append "in the cycles between its read and its use" is read again.

#. A session's list holds only MPDU A, and a window move makes A due.
#. In cycle t the engine reads A's link word on port 1, and in the same cycle RX appends B and writes A's word on
   port 0. The read returns the old word.
#. In cycle t + 2 A is no longer the tail, so the walk follows the stale next field of A (what the page held before)
   and B drops off the list when A is removed.

The cycle of the read itself must count.

PM-6, an append in the cycle that removes the tail.

#. A session's list holds only MPDU A, due, and the walk has read A's word and found A at the tail.
#. In the cycle in which the engine removes A and empties the list, RX appends B, writes A's word and sets the tail
   to B. The list is empty with B as its tail, so B is lost.

We propose one rule for PM-5 and PM-6: a walk step whose link word an append writes in any cycle from its read up to
and including the cycle that acts on it (removes the MPDU or moves on) is read again, and an unlink writes port 0
only in a cycle without an RX write. The same holds for the unlink of a tail after a walk.

PM-7, the ahead class (found while writing the model). "Later than the window end, by less than 2048" covers the
offsets ``WinSize`` to ``WinSize + 2046`` from ``WinStart``, and "behind ``WinStart``" covers 2,048 to 4,095, so the
two overlap. As in 802.11, ahead should read "later than the window end and less than 2048 after ``WinStart``".

PM-8, pages for an MPDU behind the pointer. An accepted MPDU behind its release pointer is acknowledged and not kept,
but accepting it needs it to be stored whole, and it cannot be released at once, so the reserve rule applies to it.
When the pool is down to the reserve such an MPDU is therefore not acknowledged, and the peer retries it. That is
safe, and the model passes with it, but the specification should say so or exempt it.

The models also confirm DR-2: without the reserve, two sessions that each hold a later MPDU behind a failed one fill
the pool, and neither retry at the pointer finds a page. The cases of DR-1, DR-3, DR-4, DR-6, DR-10 and R2-3 are
reached by the covers above and pass.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - finding
     - sequence
     - expected outcome
     - run
   * - PM-1
     - Hold a short MPDU A on the link, let the emulator take its last word, and assert ``rst_emu_n`` within two
       ``clk_emu`` cycles of it.
     - A comes again flagged and the emulator model discards it. No MPDU reaches the MAC twice, and every page is
       free after draining.
     - ``+test=reset_emu``
   * - DR-2
     - In sessions 0 and 1 an FCS error hits the MPDU at the pointer, and later MPDUs of both fill the pool down to
       the reserve. Then both retries arrive.
     - Both retries are acknowledged and kept, and both sessions release in order.
     - ``+test=buffer_full``
   * - PM-2
     - With the session idle, the emulator sends window updates to ``WinStart`` + 1,500 and then + 3,000, and the peer
       sends the next SNs of its window.
     - The pointer goes to each SN. The MPDUs of the window are kept, and the next window move releases them in SN
       order.
     - ``+test=emulator``
   * - PM-3
     - Hold ``emu_rel_ready`` low with MPDU X due and listed, then two BARs each moving ``WinStart`` 1,500 on, then
       MPDUs of the new window.
     - X stays listed while the pointer follows the BARs. Once the link runs, X leaves first, then the MPDUs of the
       new window in SN order.
     - ``+test=emulator``
   * - PM-4
     - Enable session 0 in a slot whose bitmap RAM holds set bits inside the new window. A-MPDU: MPDU 1 of session 0
       with a bad FCS, MPDU 2 of session 1 with a bad FCS and one word longer than the least, MPDU 3 of session 0
       with a good FCS and an SN whose old bit is set.
     - MPDU 3 is new: kept, acknowledged in a block ack for session 0 and released.
     - ``+test=sessions``
   * - PM-5, PM-6, R2-2
     - A session's list holds only A. A BAR moves the pointer onto A, and the retry B of the next SN ends 0 to 12
       cycles after the BAR, one PPDU for each offset.
     - B is released after A for every offset, and the list is empty at the end.
     - ``+test=window``
   * - ``session_write_in_ppdu``
     - Disable or enable a session over APB while a PPDU with an MPDU of that session is received.
     - The write ends after the PPDU's reply and write-back, and the PPDU sees the old entry, the next one the new.
     - ``+test=config``
   * - ``no_win_start_write_back``
     - A BAR of session 0 moves its window. In the next A-MPDU an MPDU of session 1 fails its FCS, then a BAR of
       session 0 with the same SSN follows.
     - The second BAR changes nothing, and its block ack starts at the moved ``WinStart``.
     - none yet

The ``no_win_start_write_back`` case is not in the bench, which stays as released with the third lookup stage. The
``write_back_margin_plus_one`` variant shows a bound of the model, not a fault, and has no bench case. The bench's
``reply_latency_cycles`` figure covers the extra cycle of the third stage against the limit of 16.

The PM-2 case above takes updates 3,000 SNs past ``WinStart``, beyond the specification's limit of 2,048, and checks
only what the specification still defines there. It ends before the peer reaches the next lap, where
``updates_past_half`` fails. The traces of ``updates_past_half``, ``reach_from_listed`` and ``reach_without_listing``
lie outside the specification's limits and have no bench case.

Running the models
------------------

``make model`` builds each verifier in ``build/murphi/`` from a copy of its model with the run's constants set,
and runs it for at most five minutes. It fails on an error, a cover not hit, or a run past the limit, and keeps the
checker's output and any trace in ``build/murphi/RUN.log``. ``make model-counterexamples`` does the same for the rule
variants. Both need the Debian package ``rumur`` and run outside CI. ``MODEL_THREADS`` sets the verifier's threads
(2 by default, 3 for the figures above).
