Design review
=============

Before any design work, reviewers who had no part in the plan read only the requirements and the plan, worked
concrete cases through it, recomputed its budgets and reported only the faults that they could show with a failing
case.

The findings DR-1 to DR-16 come from that review, R2-1 to R2-5 from a second review held the same way, and R3-1 to
R3-7 from a review of the floorplan change that the first routes called for (run r06), held the same way on the
requirements and the plan alone. F1 to F8 come from a reading of the routed and signed-off design at commit b7d69a5
against the requirements, and G4 from a reading of release 1.0 at commit a932a19. H1 to H6 come from a review of the plan's data-flow
floorplan for the 48% outline, held the same way. J1 to J5 come from a reading of release 1.1 at commit 64c3108, and K1
to K5 from a review of the plan's section on the clock tree and the port registers' hold, held the same way. L1 to L4
come from a reading of release 1.2 at commit 8838161, and M1 to M7 from a review of the plan's section on room for the
ECO at the port registers, held the same way. N1 to N3 come from a reading of the repairs of the session starting
SN and the APB response, the documents that came with them and the kept outline (commits e08ef5f to c797f8e), and P1
to P3 from a review of the plan's change to the core reset at the state link, held the same way. Every fix
below is in the implementation plan or the interface specification, except where the row says it is open. The status
is that of the bench run by the sign-off command on the RTL at ``SESSIONS`` = 16 and of the flow runs in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - The bitmap RAM is never cleared, so a slot reused for a new agreement (or the first after power-up) takes new
       SNs for duplicates, which are acknowledged but never buffered.
     - serious
     - Enabling makes the session fresh and its first load returns zeros. Disabling releases its list, and enabling
       before the list is empty ends with PSLVERR.
     - ``+test=config`` (slot reused with old bits inside the new window), netlist runs from random start states
     - passes
   * - DR-2
     - An FCS error at the head of a session lets later MPDUs fill every page, and every retry of the head then finds
       no page, so nothing is released or freed in any session.
     - serious
     - Page reserve of 26 pages, a 1,600-byte MPDU with its descriptor, which only an MPDU that can be released at
       once may use.
     - ``+test=buffer_full`` (1,538-byte MPDUs and an FCS error at the head until the pool fills), message model
     - fails, listed in tb/pending
   * - DR-3
     - A BAR or a later SN moves ``WinStart`` while the release engine still waits for the skipped SN, so that MPDU's
       pages and every later MPDU stay buffered.
     - serious
     - One release pointer per session, moved by window moves, window updates and releases, each move releasing
       older MPDUs in SN order and skipping holes.
     - ``+test=window`` (BAR after repeated FCS errors, SN beyond the window end), message model
     - passes
   * - DR-4
     - After the emulator skips an SN, the retry of that SN is still in the scoreboard's window, joins the list and
       stalls the session or leaks its pages.
     - serious
     - An accepted MPDU behind its release pointer is acknowledged and not kept.
     - ``+test=emulator`` (window update, the skipped SN's retry, then in-order traffic), message model
     - run fails, listed in tb/pending
   * - DR-5
     - MPDUs of 1,538 and 1,539 bytes both end on word 385, so the emulator cannot find the FCS.
     - serious
     - A descriptor word with the length leads each MPDU, flagged by ``emu_rel_first``.
     - every run checks each descriptor, ``+test=emulator`` covers all four last-word byte counts
     - errors passes; emulator fails, listed
   * - DR-6
     - ``rst_emu_n`` alone with the tail of one MPDU and the head of the next in the release FIFO resends only one of
       them, and the jump of the read pointer frees pages still to be sent.
     - serious
     - A core-side queue of MPDUs with words in the FIFO, freed only when their last word was taken. Both FIFO sides
       reset together, and the oldest queued MPDU is sent again.
     - ``+test=reset_emu`` (three MPDUs in the FIFO under back-pressure, each arrives once and whole, all pages free
       afterwards)
     - passes
   * - DR-7
     - ``rst_core_n`` alone in mid-release leaves the emulator with part of an MPDU and no last word, which it joins
       to the next one.
     - serious
     - ``emu_rel_first`` ends a cut frame, and both FIFO sides reset together.
     - ``+test=reset_core`` (the cut frame is dropped and the next MPDU arrives whole)
     - passes
   * - DR-8
     - Two page RAMs abreast and a 190 um spine exceed the 1,550 um core, the outer control pins have no strip, and
       the outer rows' read pins face the core edge with 8 um to route in.
     - serious
     - The core is fixed first, then 12 um strips, a 159 um spine (565 um beside row 3), channels of about 52 um and
       bands of about 26 um.
     - first floorplan and global route with their run record, CI floorplan check
     - floorplan checked; routing open
   * - DR-9
     - The ECO budget counted a banned mux4 as one edit, but 1,000 of them pass a 2.8% count and need at least 3,000
       of the 2,880 edits allowed.
     - serious
     - mux4 is left out from the first synthesis, and every run counts delay cells and drive-1 clock buffers with
       their replacement cost.
     - banned-cell count in every run record, CI settings check
     - passes (no mux4, no delay cell)
   * - DR-10
     - An immediate BAR's TID arrives one word before the FCS, so the bitmap load ends after the sixth reply word
       would have left.
     - serious
     - A reply starts only when the working register is complete, and the latency table is budgeted on the BAR case
       (first word at E + 13).
     - ``+test=latency`` (256-bit BAR with the SSN in the last bitmap word), ``reply_latency_cycles`` in every run
     - passes (12 edges)
   * - DR-11
     - A list walk takes two cycles a link, because the link RAM's data is registered before it can address the next
       read.
     - minor
     - Stated in the plan.
     - ``+test=window`` (release progress through hole fills)
     - passes
   * - DR-12
     - Suspected: an APB reset during a write clears the held address and data while the core still sees the request,
       and writes zero to a register.
     - minor
     - The core acts only on a request whose address and data were held stable.
     - ``+test=reset_apb`` (``rst_apb_n`` in mid-write, no register changes)
     - passes
   * - DR-13
     - Suspected: ``rst_emu_n`` empties the state FIFO, loses a resume and leaves a session paused.
     - minor
     - ``rst_emu_n`` clears every pause.
     - ``+test=reset_emu``
     - passes
   * - DR-14
     - Suspected: a QoS Null matches its session and moves ``WinStart`` with a meaningless SN.
     - minor
     - A QoS Null can fix the PPDU's session, but it is never buffered and changes neither a bitmap nor ``WinStart``.
     - ``+test=window`` (QoS Null between data MPDUs)
     - passes
   * - DR-15
     - Suspected: the middle channels overflow, with 67 PHY signals and 64 to 68 RAM bits running along a channel of
       about 52 um, which holds 76 met3 tracks.
     - minor
     - The first global route decides, and pin order and bus merging change first.
     - global-route run record with the congestion map
     - open: first global route overflows
   * - DR-16
     - Suspected: the 10% derate on the SRAMs' typical-only views understates the slow corner.
     - minor
     - SRAM-path figures are marked as estimates, and SRAM paths keep margin.
     - timing run records list SRAM-path slack apart
     - estimate only
   * - R2-1
     - An asynchronous reset of one domain clears the FIFO pointer copy that the other, running domain samples, so the
       buffer manager reads 15 or 16 more words taken and frees an MPDU the emulator never got. ``rst_core_n`` alone
       likewise drops ``emu_rel_valid`` and ``emu_st_ready`` between ``clk_emu`` edges.
     - serious
     - The surviving side is reset synchronously to its own clock through a two-stage synchronizer, pointers cross
       in three stages, and freeing is gated by ``link_reset``.
     - ``+test=reset_emu``, ``+test=reset_core``, the sign-off crossing check
     - passes
   * - R2-2
     - The release engine reads the link word of the list's only MPDU, an append writes its next field in the next
       cycle, and the engine empties the list with the stale word, so the appended MPDU is acknowledged but never
       released.
     - serious
     - A walk step whose link word was changed by an append between its read and its use is read again.
     - cycle model of the link-RAM walk, ``+test=window`` (a retry fills the head hole while the next MPDU is
       appended)
     - passes
   * - R2-3
     - A bit error puts the wrong TID in the first MPDU of an A-MPDU, that session is fixed for the PPDU, and the 31
       good MPDUs of the real session are neither kept nor acknowledged.
     - serious
     - The session is fixed only by a matching MPDU that passes its FCS, and a bitmap loaded before that is
       provisional.
     - ``+test=errors`` (A-MPDU whose first MPDU carries a corrupted TID)
     - passes
   * - R2-4
     - A session is disabled, rewritten and enabled over APB while one of its MPDUs is being received, and that MPDU
       then joins the new agreement.
     - serious
     - Session writes are carried out between PPDUs, after the reply and the write-back, and enabling with a list
       that is not empty ends with PSLVERR.
     - ``+test=config`` (disable, rewrite and enable during a matched MPDU)
     - passes
   * - R2-5
     - ``rst_emu_n`` falls just after the emulator took the last word of an MPDU and before the read pointer reached
       the core, so the core sends the MPDU again and the emulator gets it twice, whole both times.
     - serious
     - The emulator side's count of words taken is held through ``rst_emu_n`` and cleared by the link's own
       synchronous clear; the core waits four cycles for the held count to cross before it raises ``link_reset``,
       so it frees and never resends an MPDU taken whole.
     - ``+test=reset_emu`` (reset within two ``clk_emu`` cycles of a last word)
     - passes
   * - R3-1
     - The outline target of 48% is dropped for 40%, with one method tried at four sizes and no detailed route at 42% or
       45% to show that 40% is the least growth that routes.
     - serious
     - Three floorplans at 48% (as planned, outer channels blocked, heights moved to the middle channels) overflowed
       the global route by 34,540, 15,335 and 8,061 tracks. The miss stands in the pending list with these figures and
       says that no floorplan above 40% was routed in detail.
     - runs r06 and r07
     - open, listed
   * - R3-2
     - After stitching, each ``scan_out`` is driven by its chain's last flop, so outside shift the netlist shows live
       data where the RTL ties the port low, and a chain that ends on a flop without reset shows an unknown value.
     - serious
     - Each chain drives its ``scan_out`` through an AND gate opened by ``scan_en``.
     - four-state reset simulation of the final netlist, scan shift simulation
     - fixed
   * - R3-3
     - A delay cell replaced by plain buffers costs six to eight edits, so about 350 of them use the whole 8% budget.
     - minor
     - The ECO replaces a ``dlygate4sd*`` by a ``clkdlybuf4s*`` of like delay, which the update does not ban, one edit
       each; the trial extraction counts them, and the drive-1 clock buffer is left out of the layout's repair.
     - trial extraction report (``make eco-trial``)
     - measured
   * - R3-4
     - The outer channels shrink to 32 um, below the 60 um that the closing notes advise, with four macros' write pins
       facing each.
     - minor
     - The detailed route shows whether markers cluster there; if they do, the outer channels widen at the middle
       channels' cost. They did not: the route closes with no marker, and the last two lay at the bitmap RAM's corner
       by the wide spine.
     - run r07, router markers by place
     - passes
   * - R3-5
     - Nothing keeps free sites near the bitmap and link RAM inputs, which face the crowded middle channels, for hold
       buffers in the ECO.
     - minor
     - The trial extraction reports the free area within 10 and 20 um of every SRAM input and of the 100 worst hold
       endpoints.
     - trial extraction report
     - measured, open
   * - R3-6
     - The figures of the change disagree: the quoted core gives 39.4%, not 40%, and the spine takes the whole growth in
       width, not its square root.
     - minor
     - The plan quotes the core that the flow built and the spine arithmetic as it is.
     - run r07 floorplan report
     - fixed
   * - R3-7
     - The floorplan section still gives the 48% tables as current and does not state the session count of the runs
       it quotes.
     - minor
     - The section states 32 sessions and the 40% outline, and keeps the 48% table as the first version.
     - plan
     - fixed
   * - F1
     - The 48% outline was given up after one floorplan topology: the trials of run r06 kept the column arrangement and
       moved only band and channel shares, while about 650 nets cross each macro row through some 500 spine tracks.
     - serious
     - A cut-line budget script counts nets against tracks at every macro row and column. Three kinds of floorplan
       were tried at 48%: the columns with a placement region for the session table and APB registers (refused by the
       placer for lack of rows), page RAMs turned into side columns with a centre stack (1,059 nets on 600 tracks
       across the stack, 67,089 tracks short), and a landscape outline (the macros do not fit). The columns as built
       read 1.04 nets a track at 48% and 0.88 at 40%, where they route. The best of the three, the columns as built,
       was routed in detail at 48% and left 214,562 markers after four rounds. The next floors were routed in detail:
       42% closed and is now the outline, 45% did not. The outline miss stays listed with the 42% figure.
     - runs r08, r09 and r12, ``make cut-lines``
     - open, listed
   * - F2
     - The session count was set to 32 because the bench failed at 30, which proved to be a simulator fault, though 30
       is nearer the 36,000 placed cells of the specification.
     - minor
     - 30 sessions: 36,623 cells placed before the clock tree against 37,596 at 32, on the 42% floorplan. The plan
       gives the planned size and both counts.
     - run r09, bench, coverage and mutants at 30 sessions
     - fixed
   * - F3
     - Hold repair made the port buffer of ``phy_rx_vector[23]`` a ``dlygate4sd3_1`` that drove 105 fF to its register
       over 234 um, past the slew and load limits, and the repair after routing did not see it.
     - serious
     - Hold repair keeps the port buffers, so the delay goes in near the load. The routed repair keeps 30% inside the
       slew and load limits, since its extraction reads long nets up to 13% light.
     - whole sign-off run, electrical check (run r09)
     - fixed
   * - F4
     - The flow's timing does not predict sign-off: its extraction differs by up to 1.8 ns of setup at ss, and its hold
       reading after routing merges the modes.
     - serious
     - The router's ``extract_parasitics`` had left the flow's final timing without any wire (its timer reads wires
       only from a SPEF or with ``-for_timing``), and its own extraction read long nets up to 13% light. The flow now
       extracts the final layout with OpenROAD and the kit's rules at both corners, times each mode with its own
       constraints at each corner (``make timing-report``), and ``make correlation`` holds it within 50 ps of the
       sign-off run. Repair on that extraction was tried and dropped, since its reroutes left markers (run r09).
     - ``make correlation`` after the whole run (run r09)
     - fixed
   * - F5
     - ``clk_core`` reaches its registers 4.48 ns after its pin at ss, 36% of the period, with 0.54 ns of skew.
     - minor
     - The tree builder used 11 to 15 cells a path and a buffer behind each of 390 gates. ``clk_core`` now gets a
       trunk and equal levels of our own (6.17 to 4.24 ns on the placed 30-session design). The aim of 2.5 ns is not
       reached: three long stages, the gate and its buffer take about 3 ns, and widely spread gates set the rest. The
       plan says what would shorten it.
     - clock report of the tree and final stages, sign-off clocks check
     - improved, open
   * - F6
     - The IR-drop figure shows little, because the grid is fed at every point of its met5 straps.
     - minor
     - Sign-off feeds each rail only at both ends of every met5 strap, where the chip's met5 joins the block, from a
       file written from the final DEF and checked against it. The integration notes state the choice.
     - sign-off ir check, ``make power-sources-check``
     - fixed
   * - F7
     - Specification and test gaps: no reset value for ``phy_tx_vector`` (a mutant that keeps the last vector through
       a core reset survives), survivors said to change nothing without proof, PM-2 and PM-3 without a rule, and no
       bound on how soon the release pointer passes an MPDU (a copy with every walk 20 cycles late passed every run).
     - serious
     - The interface specification gives the TX port's reset values, the rules of PM-2 and PM-3 as the block behaves,
       and the release timing (7 + 2n cycles a walk of n MPDUs, then 12 cycles to an idle release port). The model
       and bench use exactly those bounds. The reset check catches the vector mutant. The last three survivors are
       taken up in row G4. The protocol model, run on the PM-2 and PM-3 rules as the block behaves, found the limits under
       which they hold (updates under 2,048 SNs past ``WinStart``, pointer and listed MPDUs under 4,096 past the
       oldest unreleased SN), and the specification now states them.
     - every bench run, ``+test=reset_core``, ``+test=emulator``, mutation run (28 of 30 and 19 of 20 caught),
       ``make model`` and ``make model-counterexamples``
     - fixed
   * - F8
     - The ECO plan banned only ``dlygate4sd*``, ``clkbuf_1`` and ``mux4_*``, and the trial would swap each delay gate
       for a ``clkdlybuf4s``, itself a delay cell. Read strictly, every delay cell of the frozen design stays banned
       (183 in the r07 layout), and plain buffers in their place cost 1,072 edits, not the 167 counted.
     - serious
     - Every delay cell (``dlygate4sd*``, ``dlymetal6s*``, ``clkdlybuf4s*``), ``clkbuf_1`` and ``mux4_*`` is banned, and
       hold is repaired with ``buf_*`` alone; ``scripts/kit_banned.txt`` gives each pattern's edits to the layout
       check, the trial extraction and the ECO.
     - ``check-layout`` banned cells, ``make eco-count`` and its failing case, runs r10 and r11 (no banned instance in
       the ECO, 175 delay cells replaced, sign-off's banned goal passes)
     - fixed
   * - G4
     - Three mutants survive the mutation run on written arguments, and a bounded proof of one of them did not
       finish.
     - minor
     - Each argument is stated as invariants and proved by k-induction on a miter of the RTL and the mutant:
       mutant 26 is equal to the RTL at the ports of ``buffer_release``, mutant 90 at the block's ports. Mutant 12
       is not equal: timed on the final netlist it misses its falling-edge capture when the emulator's inputs use
       their whole 10 ns budget, so it stays a survivor, and the bench case that would catch it waits for the next
       bench release. See the section below.
     - ``make proof-next-page``, ``make proof-rx-active`` and their failing cases in CI, ``make proof-clock-gate``
       (run r14)
     - 26 and 90 proved; 12 open, listed
   * - H1
     - The cut script numbered rows from the south, so the worse cut is page row 2 (592 nets on 505 tracks in r12).
       An APB register file in the north spine would send its rate table, own address and counters, and bank 1's
       register access, across that cut: about 850 nets on 505 tracks.
     - serious
     - The APB slave and register file stay in the middle, the rate table entry is selected in ``apb_regs`` by the
       reply's rate index, and the cut script names rows north to south.
     - cut table by unit at the north cut, runs r16c and r16d (``runs/cut_tables/r16*``)
     - fixed
   * - H2
     - Bank 0 with the APB registers (at least about 100,000 um2) does not fit the 96,400 um2 of spine rows north of
       the cut, so the region would spill and the bank's own buses would cross uncounted.
     - serious
     - A region holds a bank alone, bounded at the cut and the spine, and refuses a density over 0.80. Bank regions
       were measured at 0.61 (run r16a) and then left out: without them the placer put bank 0 north of the cut by
       itself and the cuts came out lower (run r16c).
     - region density in the placement log, run r16a; cut tables of r16a to r16d
     - fixed, regions not used
   * - H3
     - Stage 2 of the lookup was the worst placed path at 32 sessions (-0.046 ns, run r05), and the far bank's result
       drives the bitmap RAM's address directly.
     - serious
     - Three lookup stages: TA compare and bank result registered in each bank, the bank choice registered in the
       middle. The key leaves the parser a cycle earlier, so the immediate BAR still replies after 12 cycles.
     - bench latency (12 of 16), placed timing of r16c (+0.173 ns at global route), sign-off timing of the 48%
       layout (setup +0.284 ns at ss, run r17h) and of the released 42% layout
     - fixed
   * - H4
     - A read merge where no read pins are, or a registered merge stage outside the release queue's credit, would
       overwrite the queue under back-pressure and survive a link reset.
     - serious
     - The outer RAMs' read data are merged into ``read_north`` (RAMs 0 and 4) and ``read_south`` (3 and 7), which
       replace the one read register, so no stage is added and the credit is unchanged. The placer put both in their
       bands (run r16c).
     - bench back-pressure and emulator-reset runs, cut tables of r16c and r16d
     - fixed
   * - H5
     - A global route with no overflow as the screen would reject what routed before: 42% started detailed routing
       7,068 tracks short and ended clean, and the cut count leaves out nets inside a packed region.
     - serious
     - Screens of at most 0.85 nets a track at each cut, a global route no worse than 7,068 tracks short and each
       region's density; acceptance on a detailed route with no marker and a die within 3,581,000 um2.
     - runs r16 and r17: the layout of r17h reads 0.95 nets a track at the north cut and starts detailed routing
       8,171 tracks short, so both screens fail narrowly, and its detailed route ends with no marker and a die of
       3,573,389 um2; the kit update's ECO on it left 1,881 markers, so the release stays at 42%; runs r18 to r25
       find the ECO's hold buffers at the PHY RX pin mouth, caused by the timing derates on the clock that the port
       registers and the port budget's reference do not share; no clock change and no frozen hold repair by plain
       buffers routes at 48%
     - open, listed: the frozen level is accepted on its detailed route, the ECO level does not route; release 1.1
       stays at 42% (signoff/pending)
   * - H6
     - Bank bounds must follow ``SESSIONS`` (8 to 32), exactly one bank must answer an unmapped session, duplicate
       agreements across banks keep the lower index, each bank needs its own clock gates, the 85-bit lookup header
       stays in the middle, the region matcher needs bank instances, and ``buffer_receive``'s pointer selection
       moves into the buffer lists too.
     - minor
     - All as stated: bank 1 ends at ``SESSIONS`` and answers every unmapped session, bank 0 wins in the middle's
       choice, 63 clock gates a bank, the header waits in the middle, regions claim registers by instance name.
     - bench at ``SESSIONS`` 8, 16, 30 and 32; the bench has no duplicate agreement across banks, so the lower index
       is not tested there (listed, waits for the next bench release)
     - fixed, one case untested
   * - J1
     - The 48% ECO put 586 plain hold buffers before the PHY RX input registers at channel 2's west mouth (-0.129 ns
       at ff), and its route ended with 1,881 markers. The timing derates on the clock tree that those registers and
       the port budget's reference do not share put the capture about a tenth of the insertion after the reference.
     - serious
     - The PHY RX input registers hang two levels above the taps, balanced to 0.35 ns before the latest register,
       and the trunk and upper branches take a wide rule. Gate copies were built and taken out, since they lengthened
       the tree.
     - hold budgets (runs/hold_budget_r20_r18.txt, runs/hold_budget_r27.txt), clock report, ECO hold buffers (36 at
       42%, runs r27 and r29; 177 at 48% with release 1.1's tree, run r28), 48% detailed routes (runs r26, r28)
     - fixed at 42%; open at 48%, listed: the tree with early registers does not route at 48%, and release 1.1's
       tree leaves an ECO whose route fails at the PHY RX mouth
   * - J2
     - The 48% frozen route holds with one exact tree only: larger leaves left 27 markers, own leaves for the port
       registers over 1,300, and it routed with both screens failed.
     - serious
     - Markers located for each tree before a cure; acceptance on the detailed routes of both levels at 48%.
     - runs r26a to r26g: every new tree left 1,163 to 2,443 markers at both ends of channel 3 and of channel 2;
       release 1.1's tree routes again (r26f)
     - open, listed; the PHY RX registers were not held in a bounded box
   * - J3
     - 586 buffers on 64 endpoints at -0.129 ns with a 0.05 ns margin is about 20 ps a buffer, not the 50 ps quoted.
     - minor
     - Find the binding corner and where the delay goes.
     - hold budget: ss misses by more (-0.233 ns) and ff needs more buffers (0.08 ns each at ff, 0.24 at ss); about
       280 of the buffers went to scan data pins that had not missed. One call of the repair overshoots (611 buffers
       for ends within 0.058 ns of its margin at 42%); single passes need 36 (run r27).
     - fixed: the ECO repairs one pass at a time
   * - J4
     - The ECO's limits step buffers nets without looking at slack; two buffers took 0.58 ns from an APB read path.
     - minor
     - After each round of slew and load repair, sizing until setup is back at the step's starting figure; the step
       fails if it is not.
     - the step's report (``build/eco/7_6_limits.txt``) with the worst paths before and after; a forced case with a
       20% margin lost 0.77 ns without the sizing and ended 0.06 ns above the start with it
     - fixed
   * - J5
     - The locked bench does not reach the bank 1 ``WinStart`` write-back compare or the bank 1 resume term, and the
       clock-gate mutant survives unequal.
     - minor
     - Cases in the next bench release.
     - mutant run of that release
     - open, listed: the bench is locked
   * - K1
     - An offset equal to the derate gap at every corner is about 0.45 ns at ss, which leaves 20 to 50 ps of the
       500 ps window for registers on port paths. All failures of the ECO were put at ff.
     - serious
     - The offset is sized at ff from the hold budget, and ss holds the offset plus the group's spread inside the
       window on both levels.
     - clock report (0.31 ns before the mean at ss, 0.12 at ff, run r27), sign-off ``port_skew_ns`` of 0.374 and
       0.391 ns on the two levels (run r29)
     - fixed at 42%
   * - K2
     - The registers on the handshake ports drive output ports, so clocking them early doubles the output hold gap
       and moves repair to the east mouths and the north edge.
     - serious
     - Only the PHY RX input registers move. The APB hold registers stay too, since they are on ``clk_apb``, whose
       0.43 ns of insertion at ff leaves a gap of 0.04 ns, and the ECO covers them with a few buffers.
     - hold budget: output hold at ff at least +0.248 ns on both levels, launched paths at least +0.12 ns
     - fixed
   * - K3
     - A new tree changes the 48% route more than the port leaves did, wide wires in the spine can only use met4, and
       such rules on clock nets stopped the tree builder before.
     - serious
     - The frozen 48% route of each new tree as the first screen, markers located; the rule applied by our own
       tree script, where the router takes it.
     - runs r26a to r26g; the 42% routes with the rule end clean (run r27)
     - open, listed: the rule's met4 tracks were not added to the cut-line table, since no layout with it routes at
       48%
   * - K4
     - The ECO sizes every leaf over 140 ps at tt under the raised capacitance, and at 48% a resized leaf with no
       room went 212 um away.
     - serious
     - Frozen leaves sized from 185 ps at ss on the placement's estimate, so that the ECO sizes none; the ECO's list
       of frozen-tree exceptions made again.
     - ECO leaf count (none at 42%, runs r27 and r29), clock slew at tt in sign-off at most 120.2 and 124.9 ps on the
       two levels (run r29)
     - fixed at 42%
   * - K5
     - Chains are stitched by location, so each hop from an early register into an ordinary one loses the offset.
     - minor
     - The early registers run as one part of their chain, and the hop at its end is in the hold budget.
     - chain report (one run per chain), hold budget shift rows, scan shift simulation
     - fixed
   * - L1
     - At 48% the ECO's hold buffers go to the nearest free site with every other cell locked, up to 101 um away in
       full rows, and 177 of them at the PHY RX mouth left 2,245 markers. The frozen layout plans no room for them.
     - serious
     - Room in the tree stage beside each register that the ECO buffers, kept as placement blockages that only the
       hold pass removes, for the registers that miss; each hold buffer put beside its register.
     - hold budgets (runs/hold_budget_r28.txt, runs/hold_budget_r30a.txt), ECO hold buffer distances (mean 11.4 um
       against 34.8 um without room, runs r30e and r30h), ECO route at 48% (1,349 markers, none at the PHY RX mouth)
     - open at 48%, listed: the ECO's markers moved to the ends of channel 3 and of channel 2
   * - L2
     - The 48% layout that routes keeps two leaves at 151 and 152 ps at tt, and its ECO sizes 9 leaves.
     - serious
     - Every frozen leaf sized in the tree stage to the ECO's rule, judged on the frozen route.
     - calibration on r26f (leaves under 0.125 ns at ss on the estimate read at most 0.102 ns at tt once routed at
       the raised capacitance); frozen routes r30, r30b, r30c (890 markers and more)
     - open, listed: with the leaves sized the frozen level does not route at 48%; with release 1.1's leaves the ECO
       sizes 4 (run r30a)
   * - L3
     - The tools notes say that the layout scripts keep to OpenROAD's commands, but the repair, route and ECO stages
       call the router's own detailed-route finish and routed timing repair outside tools/.
     - minor
     - Both calls stand in tools/router.tcl, which flow/ sources through ``ROUTER_HOOKS``.
     - code read, CI, run r31
     - fixed for the two commands; six of the router's own options on OpenROAD's commands stay in flow/ (tools/README.rst)
   * - L4
     - The ECO holds 0.02 ns of hold margin with ``buf_2`` on every input, and misses by 0.026 ns at ff with ideal
       drivers.
     - minor
     - Listed, with the drive requirement in the pin order table.
     - hand-off notes
     - met by 0.021 ns at ff with ideal drivers in run r37, by the layout's margin and not by a fix; the drive
       advice stays in the integration notes
   * - M1
     - Letting the ECO shift neighbours brings back r11's failure of the frozen tree check and r17's 363 rerouted
       nets.
     - serious
     - Lever dropped: the ECO shifts no neighbour, and its legalization locks every frozen cell.
     - ECO frozen check (run r31)
     - fixed
   * - M2
     - Sizing only the two leaves over 150 ps leaves the ECO to size about 7 more, and a grown leaf has no
       same-footprint size.
     - serious
     - Every leaf to the ECO's rule; a grown leaf is a tree change judged on the frozen route.
     - ECO leaves sized (4 on r30a), frozen routes r30 to r30d
     - open, listed: every run that sized more leaves than r26f failed its frozen route
   * - M3
     - Moving the 63 PHY RX registers rebuilds the leaves and groups of their band and their scan order.
     - serious
     - Distance only if room is not enough.
     - not needed: the ECO's buffers left the PHY RX mouth with room alone (run r30h)
     - not built
   * - M4
     - Wire added to the input paths is taken from the 437 paths that these registers launch, which keep +0.090 ns at
       ff.
     - serious
     - Launch rows screened with the input rows.
     - hold budget launch rows: +0.108 ns at ff on r30a
     - not built, as M3
   * - M5
     - The swap step removes every filler, and slew, load and setup repair legalize before hold repair, so they take
       the reserved sites first.
     - serious
     - The room is a placement blockage that only the hold pass removes.
     - ECO report of rooms released and kept (70 released, 122 kept on r30a, run r30h)
     - fixed
   * - M6
     - A port buffer chosen at the frozen limit is grown by the ECO's slew repair, which takes about 0.15 ns from the
       input's hold at ff.
     - minor
     - The frozen repair's 30% margin on the kit's maximum rules covers the ECO's 10% at 12% more capacitance; the
       ECO's repairs hold the port buffers.
     - ECO cell report: no port buffer changed by a repair at 48% (run r30h) or at 42% (run r31)
     - fixed
   * - M7
     - The first register of each scan chain misses hold in shift on the 48% ECO (-0.072 ns at ff) and was not in the
       room list.
     - minor
     - Added to the room list (6 sites), and an end that the repair leaves gets a buffer before its pin.
     - hold budget shift rows; the chain head at -0.069 ns that the repair left for 17 rounds is mended (run r30h)
     - fixed
   * - N1
     - A read of ``ID`` whose acknowledge the APB side's first synchronizer stage has taken when ``rst_core_n`` falls
       ends after the reset with its own data and ``apb_pslverr`` low, which the APB paragraph's "any access while the
       core domain is in reset" contradicts. The bench's reset loop uses unmapped and read-only addresses only.
     - minor
     - The APB paragraph says what a transfer in progress when ``rst_core_n`` falls gets however late it ends, and
       that the error applies to an access whose setup phase falls in the reset.
     - none: the locked bench has no mapped read across a core reset
     - documents fixed, no test
   * - N2
     - The plan still said that the floorplan script derives the core from the netlist, while the outline is given.
     - minor
     - The plan names the given outline.
     - document read
     - fixed
   * - N3
     - ``emu_st_ready`` stays high for up to three ``clk_emu`` edges after ``rst_core_n`` falls. Messages taken then
       are lost, against the rule that no port accepts a transfer while the logic behind it is in reset. The core
       reset disables every session, so no state is lost with them.
     - minor
     - ``rst_core_n`` also clears a two-stage synchronizer on ``clk_emu``, whose output gates the state FIFO's
       write enable and ``emu_st_ready`` (plan section Clocks, resets and crossings).
     - bench run ``reset_core``, which offers messages back to back while ``rst_core_n`` falls at 0.7 ns steps
       (fails on the previous RTL, passes); runs r37 and r38
     - fixed
   * - P1
     - ``rst_core_n`` falls 0.5 ns before a ``clk_emu`` edge while a message is offered. The fall has not yet passed
       the synchronizer's clear, the gate and the port buffer, so ``emu_st_ready`` is still high at that edge and the
       message is taken in the reset, while the State link section gave no time for it. A later fall lands inside
       the emulator's input budget.
     - serious
     - The State link section gives the window as a number, measured by the flow's timing report with clear arcs
       on, and says that a message taken inside it is discarded with the FIFO. The ports table says that
       ``emu_st_ready`` falls asynchronously in a core reset. The sign-off timer does not follow clear arcs, so the
       path has no maximum delay of its own.
     - flow timing report, line ``rst_core_n to emu_st_ready falling``; no netlist simulation with delays
     - documents fixed, measured, no test
   * - P2
     - The synchronizer's clear reaches ``clk_emu`` data pins, the write pointer, ``write_ready`` and the storage
       clock gates' enables, through a clear arc that the timer does not follow, so no check covers it, and the
       plan's sentence that a path missing a synchronizer shows in timing was untrue for it.
     - minor
     - The plan lists the path among the crossings, with the measurement, and names it as the one path that the
       timer leaves out.
     - document read
     - fixed
   * - P3
     - The fall reaches the write pointer 50 ps before a write edge. The pointer can go from 1 to 0 or 3, and a
       storage gate can pass a short pulse, while the plan said only that the gate clears no flop.
     - minor
     - The plan states why the damage is contained (the same fall resets the core side, and the synchronous clear
       by the link request repairs the write side inside the minimum reset) and that this clear must stay.
     - document read
     - fixed

Surviving mutants
-----------------

The mutation run of the sign-off command on the RTL of release 1.0 left three mutants uncaught (numbered below as
in that run). Two of them are proved equal to the RTL at the ports, by k-induction on a miter of the RTL and the
mutant with the invariants that their arguments use. The third is not equal: it changes the state messages when the
emulator's inputs arrive late in their budget. The runs are recorded in run r14, on the RTL of release 1.0; the two
proofs run in CI on the current RTL.

The run on the RTL of the 48% outline (plan section RTL change for the 48% outline) draws the same three mutations
among its five survivors, and two more:

- The resume term of session 25 (``u_session_table.u_bank_1.g_entry[10].state_here`` held low): a resume message
  would leave that session paused. The bench sends resume messages only for sessions 0 and 2, both in ``u_bank_0``,
  so it does not see this. It is a real fault, and the bench is locked, so a pause and resume of a session in
  ``u_bank_1`` waits for the next bench release.
- ``request_lost`` of the APB slave not set in ``CORE_ACCESS`` when the synchronized request is already low. The
  request stays low for at least the length of an APB reset (80 ns, six core cycles), so ``CORE_SESSION`` sets the
  flag one cycle later, and the session table's acknowledge, which is registered from a request that is itself
  registered in ``CORE_ACCESS``, comes no earlier than the cycle after that. This is argued, not proved.
- The run after the banks took their own register access (plan section Register access decoded in each bank) drew
  two more survivors there. The ``WinStart`` write-back compare of session 21 (``u_session_table.u_bank_1``
  entry 6) held low would leave that session's entry at its old ``WinStart``, which the next load after another
  session's PPDU would read. It is a real fault that the bench does not reach, like the resume term above, and waits
  for the next bench release. ``u_session_table.u_bank_1.bank_block`` held at 1 is equivalent by argument, not proof: the APB slave raises
  ``reg_session_request`` only for an address in the session block, and holds that address until the acknowledge, so
  the registered flag is 1 whenever a strobe is. The resume term was not drawn in that run.
- The run on the RTL in which the banks take the write data as it comes (run r17) drew six survivors: the clock-gate
  pin (13), ``next_page[1]`` (27), ``rx_active`` (90), the ``WinStart`` write-back compare of session 21 (91),
  ``bank_block`` of ``u_bank_1`` held at 1 (100) and the ``request_lost`` term of ``CORE_ACCESS`` (108), all
  described above. It caught 28 of 30 and 16 of 20.
- The run on the RTL with the core reset gate at the state link draws the same six survivors with the same numbers,
  and catches 28 of 30 and 16 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - mutant
     - change
     - result
     - command, run time
   * - 26
     - ``buffer_release``: ``next_page[1]`` cleared where a chain read is granted
     - proved equal at the ports of ``buffer_release``
     - ``make proof-next-page``, 3 s
   * - 90
     - ``rx_parser``: ``rx_active`` cleared while ``ppdu_end`` is low, instead of while it is high
     - proved equal at the block's ports
     - ``make proof-rx-active``, 30 s
   * - 12
     - ``emu_link``: the clock pin of the clock gate of the state FIFO's entry 1 inverted, so the entry loads at
       the falling edge of ``clk_emu``
     - not equal: setup misses by 2.419 ns (data) and 3.093 ns (gate enable) at ss with the inputs at 10 ns
     - ``make proof-clock-gate``, 7 s, on the final netlist

Proofs
~~~~~~

``formal/miter.py`` reads the RTL files by name from ``design.json``, writes the mutant into a copy of the mutated
module (and of every module above it up to the proved unit), and builds a miter of both copies with every input
shared and every output compared. Each register of the mutant copy is compared with its twin in every step, except
the registers that the mutant may change, which the proof's invariants bound. The invariants stand in
``formal/next_page.sv`` and ``formal/rx_active.sv``. The SRAM macros return any read data, the same in both copies,
and their input pins are compared. The RTL's own concurrent assertions are left out, as in the mutation run. An
undecided induction step or a time-out fails the target.

The environment is only what the interface specification and the neighbouring units guarantee:

- every input of the proved unit takes any value in every cycle of its clock, changing just after the rising edge;
- ``buffer_release``'s reset is asserted at any time and released at a rising edge of ``clk``, as the core's reset
  synchronizer releases it;
- at the block, the three clocks run in any relation to one another, the PHY, emulator and APB ports are sampled on
  their own clocks, and the three resets are asserted and released at any time;
- ``scan_en`` and ``test_mode`` (``test_enable`` of the unit) are low, as in functional operation;
- both copies start from the same state, and every reset is low until the first clock edge.

No other rule of the specification is assumed: descriptor lengths, chain grants and data, the read pointer and
back-pressure of ``buffer_release`` are free, and at the block the PHY gap, APB and emulator protocols are free too.

Mutant 26 is proved at the ports of ``buffer_release``, which holds all it touches. Its invariants:

- the stream state and chain state hold legal codes;
- a chain read is out (chain state not idle) only in the data state, with ``next_valid`` low and a page change
  ahead, that is, more words left than reads to the end of the page;
- ``next_valid`` high means the data state, no chain read out, and a page change ahead;
- ``next_page`` of the mutant differs from the RTL's only in bit 1, and only while ``next_valid`` is low;
- the registered RAM select ``issued_ram`` differs only when no read was issued.

Mutant 90 needs the parser and the scoreboard, whose ``scoreboard_busy`` holds back the session table's write,
so it is proved at the block's ports. Its invariants, on the RTL's parser and scoreboard:

- ``gap_done`` is high exactly when the gap count has reached ``RX_GAP_CYCLES``, and the two cycles after a PPDU's
  last word lie inside the gap, so ``ppdu_end`` never meets the start pulse of the next PPDU;
- ``ppdu_start`` implies ``rx_active``;
- while ``rx_active`` is high and ``ppdu_end`` low, the scoreboard is started or active;
- while ``rx_active`` is high after the start pulse, the scoreboard has not seen the end of the PPDU;
- the mutant's ``rx_active`` is high only in the start cycle, and wherever the two differ ``scoreboard_busy`` is
  high, so no session write moves in either copy.

Each proof is seen to fail on a bad input in CI: a mutant that clears ``next_page[1]`` as the chain data loads it
(``tests/cases/next_page_on_data.mutant``) fails in the base case at step 13, and the false invariant that the
scoreboard is busy through ignored PPDUs too (``tests/cases/rx_active_ignored_busy.sv``) fails at step 8. Without
the invariants, both inductions fail.

Clock gate of the state FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The argument was that the entry's enable and data settle within the 10 ns input budget and so by the falling edge.
They do not: the budget ends at the falling edge itself, and the input buffer, the hold delay cell and the setup
time lie beyond it. The final netlist was timed at ss on sign-off's extraction with the functional constraints, as
it is and with an inverter at the gate's clock pin. Entry 1 meets timing in the RTL's netlist (setup +7.669 ns, hold
+0.329 ns) and misses it in the mutant's: data setup -2.419 ns, gate enable -3.093 ns. The mutant is safe only while
the emulator's data settles within 7.6 ns and its valid within 6.9 ns. With a later input, entry 1 keeps its old
word, or loads the word of the cycle before, while the write pointer moves on, so the core acts on a wrong state
message, which moves a release pointer or a pause and shows at the ports.

The bench drives the state link 2 ns after each rising edge of ``clk_emu``, so the RTL cannot show the difference.
A bench case that changes ``emu_st_valid`` and ``emu_st_data`` at the falling edge of ``clk_emu`` (with a
nonblocking update, the end of the budget) would catch the mutant in RTL simulation. The bench is locked, so that
case waits for the next bench release, and mutant 12 stays a surviving mutant until then.
