const
  SESSIONS : 2;
  WORDS : 8;                  -- bitmap words per session, read one a cycle
  HELD : 4;                   -- accepts held during a load
  MPDUS : 3;                  -- MPDUs in one PPDU
  REPLY_WORDS : 14;           -- block ack with a 256-bit bitmap
  DATA_GAP : 8;               -- previous MPDU end to the lookup of a QoS data MPDU
  BAR_GAP : 6;                -- previous MPDU end to the lookup of a BAR
  FIRST_EXTRA : 1;            -- PPDU start to the first lookup, beyond the gap
  PAD : 2;                    -- padding delimiters after the last MPDU
  RX_GAP : 29;                -- ppdu_end to the next PPDU's first cycle (32 after phy_rx_end)
  TX_GAP : 4;                 -- last reply word to the next PPDU's first cycle
  LOOKUP_STAGES : 3;          -- registered stages of the session table's lookup, 2 before the banks
  WRITE_BACK_MARGIN : 17;     -- end of a write-back to the next sampling of the session entries, at least
  REPLY_LIMIT : 7 + LOOKUP_STAGES; -- ppdu_end to the reply request: E + 12 with two stages, E + 13 with three
  READY_STALLS : 2;           -- cycles the PHY holds phy_tx_ready low in one reply

  -- Rule variants. The values below are the rules that the model passes with.
  FRESH_CLEAR_AT_WRITE_BACK : true; -- a session stops being fresh when its zeros are written back
  WIN_START_WRITE_BACK : true; -- the write-back also writes WinStart into the session table
  SESSION_WRITES_BETWEEN_PPDUS : true; -- a session write waits until the PPDU's work is done

type
  session_t : scalarset(SESSIONS);
  word_t : 0..WORDS-1;
  count_t : 0..WORDS;
  held_count_t : 0..HELD;
  held_index_t : 0..HELD-1;
  countdown_t : 0..DATA_GAP+FIRST_EXTRA;
  stage_t : 0..LOOKUP_STAGES-1;

  -- Bitmap content. Only the word that holds WinStart, read first, and the word read last carry a bit.
  -- The other words stay zero.
  bits_t : record
    oldest : boolean;
    newest : boolean;
  end;

  -- An accept as it acts on the bitmap: a new SN in the first or the last word read, or a window move
  -- (ahead SN or BAR) that clears the bitmap.
  operation_t : enum { SET_OLDEST, SET_NEWEST, MOVE };

  read_t : record
    word : word_t;
    data : boolean;
    generation : boolean;
  end;

  phase_t : enum { GAP, CHOOSE, HEAD, TAIL, PADDING };

  mpdu_t : record
    session : session_t;
    bar : boolean;
    fcs_ok : boolean;
    accepted : boolean;       -- new or ahead, stored whole, not paused
    operation : operation_t;
    last : boolean;
    padding : boolean;        -- padding delimiters after it
  end;

var
  -- PARSER, SESSION TABLE AND PHY
  phase : phase_t;
  countdown : countdown_t;
  mpdus : 0..MPDUS;
  mpdu : mpdu_t;
  since_end : 0..RX_GAP-1;                    -- cycles after ppdu_end
  since_reply : 0..TX_GAP-1;                  -- cycles after the last reply word
  stalls : 0..READY_STALLS;
  padded : 0..PAD;

  -- BITMAP RAM AND SESSION TABLE
  ram : array[session_t] of bits_t;
  fresh : array[session_t] of boolean;
  start_stale : array[session_t] of boolean;  -- the table's WinStart lacks an accepted window move

  -- LOOKUP IN FLIGHT, SAMPLED FROM THE SESSION ENTRIES
  stages_left : stage_t;                      -- cycles until the result reaches the scoreboard
  lookup_fresh : boolean;
  lookup_stale : boolean;
  lookup_missed : boolean;                    -- a write of its session landed while in flight

  -- SCOREBOARD
  loaded : boolean;                           -- the working register holds a session
  working_session : session_t;
  working : bits_t;
  loading : boolean;
  load_fresh : boolean;
  issued : count_t;                           -- reads issued by the current load
  generation : boolean;                       -- toggled by every load start
  read_issued : read_t;                       -- read issued last cycle
  read_data : read_t;                         -- registered read data
  held : array[held_index_t] of operation_t;
  held_count : held_count_t;
  fixed : boolean;                            -- the PPDU's session is fixed
  dirty : boolean;                            -- loaded or changed in this PPDU
  ppdu_ended : boolean;
  since_ppdu_end : 0..REPLY_LIMIT+1;
  decided : boolean;                          -- reply decision taken for this PPDU
  write_back : boolean;
  written : count_t;
  write_session : session_t;
  reply_left : 0..REPLY_WORDS;

  -- CHECKING
  since_write_back : 0..WRITE_BACK_MARGIN;
  reference : array[session_t] of bits_t;     -- the bitmap if every accept acted at once

-- BITMAP OPERATIONS

function apply(b : bits_t; op : operation_t) : bits_t;
var result : bits_t;
begin
  result := b;
  switch op
    case SET_OLDEST:
      result.oldest := true;
    case SET_NEWEST:
      result.newest := true;
    case MOVE:
      result.oldest := false;
      result.newest := false;
  end;
  return result;
end;

function word_data(b : bits_t; w : word_t) : boolean;
begin
  if w = 0 then
    return b.oldest;
  elsif w = WORDS - 1 then
    return b.newest;
  else
    return false;
  end;
end;

function busy() : boolean;
begin
  return phase != GAP | loading | held_count > 0 | reply_left > 0 | write_back
    | (ppdu_ended & !decided);
end;

function load_complete() : boolean;
begin
  return loaded & !loading;
end;

-- SESSION-TABLE WRITE: WINSTART WRITE-BACK OR FRESH CLEAR

-- The lookup result carries the entry as it was sampled, with no bypass, so it misses a write of its
-- session while it is in flight.
procedure table_written(s : session_t);
begin
  if stages_left > 0 then
    if mpdu.session = s then
      lookup_missed := true;
    end;
  end;
end;

-- STARTSTATE: THE BITMAP RAM HOLDS ANYTHING AFTER POWER-UP, AND EVERY SESSION IS FRESH

ruleset oldest_bit : boolean; newest_bit : boolean do
  startstate
  begin
    for s : session_t do
      ram[s].oldest := oldest_bit;
      ram[s].newest := newest_bit;
      fresh[s] := true;
      start_stale[s] := false;
      reference[s].oldest := false;
      reference[s].newest := false;
    end;
    stages_left := 0;
    since_write_back := WRITE_BACK_MARGIN;
    undefine lookup_fresh;
    undefine lookup_stale;
    undefine lookup_missed;
    phase := GAP;
    countdown := 0;
    mpdus := 0;
    undefine mpdu;
    since_end := RX_GAP - 1;
    since_reply := TX_GAP - 1;
    stalls := 0;
    padded := 0;
    loaded := false;
    undefine working_session;
    undefine working;
    loading := false;
    load_fresh := false;
    issued := 0;
    generation := false;
    undefine read_issued;
    undefine read_data;
    undefine held;
    held_count := 0;
    fixed := false;
    dirty := false;
    ppdu_ended := false;
    since_ppdu_end := 0;
    decided := false;
    write_back := false;
    written := 0;
    undefine write_session;
    reply_left := 0;
  end;
end;

-- SESSION WRITES BETWEEN PPDUS

-- Disabling and enabling again takes one cycle each. The scoreboard drops a bitmap that it holds for the
-- session, and the session is fresh.
ruleset s : session_t do
  rule "session disabled and enabled again"
    (!SESSION_WRITES_BETWEEN_PPDUS | (phase = GAP & !busy())) & !fresh[s]
  ==>
  begin
    table_written(s);
    fresh[s] := true;
    start_stale[s] := false;
    reference[s].oldest := false;
    reference[s].newest := false;
    if loaded & working_session = s then
      loaded := false;
      undefine working_session;
      undefine working;
    end;
  end;
end;

-- PPDUS AND MPDUS

rule "PPDU starts"
  phase = GAP & since_end = RX_GAP - 1 & since_reply = TX_GAP - 1 & reply_left = 0
==>
begin
  if busy() then
    error "a PPDU that keeps the gaps would be ignored";
  end;
  phase := CHOOSE;
  mpdus := 0;
  fixed := false;
  dirty := false;
  ppdu_ended := false;
  decided := false;
  since_ppdu_end := 0;
  stalls := 0;
end;

ruleset s : session_t; bar : boolean; fcs_ok : boolean; accepted : boolean; op : operation_t;
        last : boolean; padding : boolean do
  rule "next MPDU"
    phase = CHOOSE
    & (bar -> op = MOVE)
    & (!fcs_ok -> !accepted)
    & (!accepted -> op = SET_OLDEST)
    & (!last -> !padding)
    & (last | mpdus + 1 < MPDUS)
  ==>
  begin
    mpdu.session := s;
    mpdu.bar := bar;
    mpdu.fcs_ok := fcs_ok;
    mpdu.accepted := accepted;
    mpdu.operation := op;
    mpdu.last := last;
    mpdu.padding := padding;
    -- counted from the cycle after the PPDU's first cycle or after the previous MPDU's end, up to the
    -- cycle in which the session entries are sampled, one before a two-stage result
    countdown := (bar ? BAR_GAP : DATA_GAP) - 2;
    if mpdus = 0 then
      countdown := countdown + 1 + FIRST_EXTRA;
    end;
    mpdus := mpdus + 1;
    phase := HEAD;
  end;
end;

-- ONE CORE CYCLE

-- stretch: the parser's next event comes a cycle later (a longer MPDU or more padding).
-- ready: phy_tx_ready in this cycle.
ruleset stretch : boolean; ready : boolean do
  rule "clock"
    phase != CHOOSE
    & (ready | (reply_left > 0 & stalls < READY_STALLS))
    & (stretch -> (phase = HEAD | phase = TAIL | phase = PADDING) & countdown = 0)
    & (phase = PADDING & stretch -> padded < PAD)
  ==>
  var lookup : boolean;
  var ending : boolean;
  var ppdu_end : boolean;
  var start_load : boolean;
  var accept : boolean;
  var op : operation_t;
  var was_complete : boolean;
  var next_working : bits_t;
  var next_held : array[held_index_t] of operation_t;
  var next_held_count : held_count_t;
  var copied_last : boolean;
  var read : read_t;
  begin
    if since_write_back < WRITE_BACK_MARGIN then
      since_write_back := since_write_back + 1;
    end;

    -- lookup result reaching the scoreboard
    lookup := false;
    if stages_left > 0 then
      stages_left := stages_left - 1;
      lookup := stages_left = 0;
    end;

    -- parser events of this cycle
    ending := false;
    ppdu_end := false;
    switch phase
      case HEAD:
        if countdown > 0 then
          countdown := countdown - 1;
        elsif !stretch then
          if since_write_back < WRITE_BACK_MARGIN then
            error "session entries sampled less than WRITE_BACK_MARGIN cycles after a write-back";
          end;
          stages_left := LOOKUP_STAGES - 1;
          lookup_fresh := fresh[mpdu.session];
          lookup_stale := start_stale[mpdu.session];
          lookup_missed := false;
          phase := TAIL;
          countdown := 1;
        end;
      case TAIL:
        if countdown > 0 then
          countdown := countdown - 1;
        elsif !stretch then
          ending := true;
          ppdu_end := mpdu.last & !mpdu.padding;
        end;
      case PADDING:
        if stretch then
          padded := padded + 1;
        else
          ppdu_end := true;
        end;
      case GAP:
        if since_end < RX_GAP - 1 then
          since_end := since_end + 1;
        end;
        if reply_left = 0 & since_reply < TX_GAP - 1 then
          since_reply := since_reply + 1;
        end;
    end;

    -- The PPDU's session is fixed by the first matching MPDU that passes its FCS. Until then a lookup
    -- of another session loads again. Once fixed, an MPDU of another session is dropped.
    start_load := lookup & !fixed & (!loaded | working_session != mpdu.session);
    if start_load then
      if lookup_missed then
        error "load started from a lookup result that missed a write of its session";
      end;
      if lookup_stale then
        error "load started from a WinStart that lacks the last write-back";
      end;
      if !lookup_fresh & ram[mpdu.session] != reference[mpdu.session] then
        error "bitmap RAM read before it holds the last write-back";
      end;
    end;

    -- With three stages a result can arrive in the cycle of its MPDU's end. The scoreboard takes the
    -- end a cycle late, so the accept is held behind the load that starts here.
    was_complete := load_complete() & !start_load;

    accept := false;
    if ending & mpdu.fcs_ok & (!fixed | working_session = mpdu.session | start_load) then
      if !fixed then
        assert start_load | (loaded & working_session = mpdu.session) "MPDU ends with no bitmap for its session";
        fixed := true;
      end;
      if mpdu.accepted then
        accept := true;
        op := mpdu.operation;
        reference[mpdu.session] := apply(reference[mpdu.session], op);
        if op = MOVE then
          start_stale[mpdu.session] := true;
        end;
      end;
    end;

    -- load pipeline: copy registered data, register the read issued last cycle, issue a read
    next_working := working;
    copied_last := false;
    if !isundefined(read_data.word) then
      if read_data.generation = generation & loading then
        if read_data.word = 0 then
          next_working.oldest := read_data.data;
        elsif read_data.word = WORDS - 1 then
          next_working.newest := read_data.data;
          copied_last := true;
        end;
      end;
    end;
    read_data := read_issued;
    undefine read_issued;

    if start_load then
      generation := !generation;
      loading := true;
      load_fresh := lookup_fresh;
      issued := 0;
      loaded := true;
      working_session := mpdu.session;
      dirty := true;
      copied_last := false;
    end;

    if loading & issued < WORDS then
      read.word := issued;
      read.generation := generation;
      if load_fresh then
        read.data := false;
      else
        read.data := word_data(ram[working_session], issued);
      end;
      if write_back & written = issued & write_session = working_session then
        error "bitmap word read while it is written";
      end;
      read_issued := read;
      issued := issued + 1;
    end;

    if copied_last then
      loading := false;
      if load_fresh & !FRESH_CLEAR_AT_WRITE_BACK then
        fresh[working_session] := false;
        table_written(working_session);
      end;
    end;

    -- held accepts, applied one a cycle in order once the load is complete
    next_held := held;
    next_held_count := held_count;
    if was_complete & held_count > 0 then
      next_working := apply(next_working, held[0]);
      for i : held_index_t do
        if i + 1 < held_count then
          next_held[i] := held[i + 1];
        end;
      end;
      next_held_count := held_count - 1;
      undefine next_held[next_held_count];
    end;
    if accept then
      dirty := true;
      if was_complete & held_count = 0 then
        next_working := apply(next_working, op);
      else
        if next_held_count = HELD then
          error "more than four accepts held";
        end;
        next_held[next_held_count] := op;
        next_held_count := next_held_count + 1;
      end;
    end;

    -- write-back, one word a cycle on port 0, of the register as it stands
    if write_back then
      if written = 0 then
        ram[write_session].oldest := working.oldest;
      elsif written = WORDS - 1 then
        ram[write_session].newest := working.newest;
      end;
      written := written + 1;
      if written = WORDS then
        if ram[write_session] != reference[write_session] then
          error "bitmap written back differs from the accepts applied";
        end;
        if FRESH_CLEAR_AT_WRITE_BACK then
          fresh[write_session] := false;
        end;
        if WIN_START_WRITE_BACK then
          start_stale[write_session] := false;
        end;
        table_written(write_session);
        since_write_back := 0;
        write_back := false;
        written := 0;
        undefine write_session;
      end;
    end;

    working := next_working;
    held := next_held;
    held_count := next_held_count;

    -- reply builder
    if reply_left > 0 then
      if ready then
        reply_left := reply_left - 1;
      else
        stalls := stalls + 1;
      end;
    end;

    -- end of the MPDU and of the PPDU
    if ending then
      if !mpdu.last then
        phase := CHOOSE;
      elsif mpdu.padding then
        phase := PADDING;
        padded := 0;
      end;
    end;
    if ppdu_end then
      ppdu_ended := true;
      phase := GAP;
      since_end := 0;
      countdown := 0;
      padded := 0;
    end;
    if phase = GAP | phase = CHOOSE then
      undefine mpdu;
    end;
    if lookup then
      undefine lookup_fresh;
      undefine lookup_stale;
      undefine lookup_missed;
    end;

    -- reply decision in the cycle that applies the last accept, once ppdu_end is seen
    if ppdu_ended & !decided then
      if since_ppdu_end > REPLY_LIMIT then
        error "reply request later than the latency table allows";
      end;
      if !loading & held_count = 0 & (was_complete | !loaded) then
        decided := true;
        if fixed then
          if working != reference[working_session] then
            error "reply bitmap differs from the accepts applied";
          end;
          reply_left := REPLY_WORDS;
          since_reply := 0;
          stalls := 0;
        end;
        if dirty then
          write_back := true;
          written := 0;
          write_session := working_session;
        end;
      else
        since_ppdu_end := since_ppdu_end + 1;
      end;
    end;
  end;
end;

-- SCENARIOS THAT THE RUN MUST REACH

cover "two accepts held during a load"
  held_count = 2;

cover "load for a later MPDU of a PPDU whose session is not fixed"
  loading & mpdus > 1 & !fixed;

cover "MPDU of the session held in the working register, no load"
  phase = TAIL & stages_left = 0 & mpdus = 1 & loaded & !loading & working_session = mpdu.session;

cover "reply request at the limit of the latency table"
  decided & fixed & since_ppdu_end = REPLY_LIMIT;

cover "write-back of a fresh session"
  write_back & fresh[write_session];
