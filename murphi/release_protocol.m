const
  SESSIONS : 1;
  SN_SPACE : 8;
  HALF : 4;                   -- SNs compare over half the space
  WINDOW : 2;                 -- WinSize, equal to the bitmap length
  PAGES : 4;
  RESERVE : 2;
  LARGEST : 2;                -- pages of the longest MPDU
  MPDU_WORDS : 2;             -- descriptor and one data word on the release link
  UPDATE_REACH : 2;           -- a window update moves the pointer by at most this many SNs

  -- Requests that the run includes
  WINDOW_UPDATES : true;
  PAUSES : true;
  EMULATOR_RESETS : true;
  AMPDUS : true;
  GIVE_UPS : true;            -- the peer discards MPDUs and sends BARs

  -- Rule variants. The values below are the rules that the model passes with.
  REPEAT_FLAG : true;         -- a descriptor sent again after an emulator reset is flagged
  RESERVE_RULE : true;        -- an MPDU that cannot be released at once leaves RESERVE pages
  UPDATE_LIMIT : true;        -- a window update takes the pointer no further than WinStart + WinSize
  FAR_MOVES : false;          -- the peer may take the pointer half the SN space past a waiting MPDU

type
  session_t : scalarset(SESSIONS);
  sn_t : 0..SN_SPACE-1;
  distance_t : 0..SN_SPACE-1;
  slot_t : 0..WINDOW-1;
  size_t : 1..LARGEST;
  free_t : 0..PAGES;
  word_t : 0..MPDU_WORDS;
  list_index_t : 0..PAGES-1;
  list_length_t : 0..PAGES;

  mpdu_t : record
    sn : sn_t;
    size : size_t;            -- pages
  end;

  flight_t : record
    session : session_t;
    mpdu : mpdu_t;
    taken : word_t;           -- words the emulator took
    repeat : boolean;         -- sent again after an emulator reset
    held : boolean;           -- the emulator already holds it whole
  end;

  message_kind_t : enum { WINDOW_UPDATE, PAUSE, RESUME };

  message_t : record
    kind : message_kind_t;
    session : session_t;
    sn : sn_t;
  end;

var
  -- PEER
  peer_start : array[session_t] of sn_t;
  peer_acked : array[session_t] of array[slot_t] of boolean;

  -- A-MPDU IN PROGRESS
  ampdu_session : session_t;                  -- fixed session, undefined until fixed
  ampdu_block_ack : boolean;

  -- SCOREBOARD
  win_start : array[session_t] of sn_t;
  bitmap : array[session_t] of array[slot_t] of boolean;
  paused : array[session_t] of boolean;

  -- BUFFER MANAGER
  release_pointer : array[session_t] of sn_t;
  list_length : array[session_t] of list_length_t;
  list : array[session_t] of array[list_index_t] of mpdu_t;
  free : free_t;                              -- free pages
  flight_length : list_length_t;
  flight : array[list_index_t] of flight_t;

  -- STATE LINK, ONE MESSAGE DEEP
  message_valid : boolean;
  message : message_t;

  -- CHECKING
  waived : array[session_t] of array[sn_t] of boolean; -- a window update passed it before it was accepted
  draining : boolean;                         -- only retries, releases and the emulator act

-- SN ARITHMETIC

function offset(a : sn_t; b : sn_t) : distance_t;
begin
  return (a + SN_SPACE - b) % SN_SPACE;
end;

function later(a : sn_t; b : sn_t) : boolean;
begin
  return offset(a, b) != 0 & offset(a, b) < HALF;
end;

function behind(a : sn_t; b : sn_t) : boolean;
begin
  return offset(a, b) >= HALF;
end;

function add(a : sn_t; n : distance_t) : sn_t;
begin
  return (a + n) % SN_SPACE;
end;

function in_peer_window(s : session_t; n : sn_t) : boolean;
begin
  return offset(n, peer_start[s]) < WINDOW;
end;

-- At full size the page pool and WinSize bound what the peer can have acknowledged while an MPDU waits
-- for the release link to a few hundred SNs, far less than half the SN space. The small model keeps that
-- bound by letting the peer take the pointer no further than this past an MPDU still to be released.
function near(n : sn_t; waiting : sn_t) : boolean;
begin
  return offset(n, waiting) < HALF | offset(waiting, n) < WINDOW;
end;

function near_waiting(s : session_t; n : sn_t) : boolean;
begin
  return FAR_MOVES
    | ((forall i : list_index_t do
          i < list_length[s] -> near(n, list[s][i].sn)
        endforall)
       & (forall i : list_index_t do
            (i < flight_length & flight[i].session = s) -> near(n, flight[i].mpdu.sn)
          endforall));
end;

-- SCOREBOARD WINDOW

procedure move_window(s : session_t; start : sn_t);
var n : sn_t;
begin
  n := win_start[s];
  while n != start do
    bitmap[s][n % WINDOW] := false;
    n := add(n, 1);
  end;
  win_start[s] := start;
  if later(start, release_pointer[s]) then
    release_pointer[s] := start;
  end;
end;

-- PEER

procedure peer_advance(s : session_t);
var n : sn_t;
begin
  while peer_acked[s][peer_start[s] % WINDOW] do
    n := peer_start[s];
    peer_acked[s][n % WINDOW] := false;
    waived[s][n] := false;
    peer_start[s] := add(n, 1);
  end;
end;

procedure peer_acknowledged(s : session_t; n : sn_t);
begin
  if in_peer_window(s, n) then
    peer_acked[s][n % WINDOW] := true;
  end;
end;

function waiting(s : session_t; n : sn_t) : boolean;
begin
  return (exists i : list_index_t do i < list_length[s] & list[s][i].sn = n endexists)
    | (exists i : list_index_t do
         i < flight_length & flight[i].session = s & flight[i].mpdu.sn = n & !flight[i].held
       endexists);
end;

procedure block_ack(s : session_t);
var n : sn_t;
begin
  for k := 0 to WINDOW - 1 do
    n := add(win_start[s], k);
    if bitmap[s][n % WINDOW] then
      peer_acknowledged(s, n);
    end;
  end;
  peer_advance(s);
end;

-- ORDER

-- The release pointer only moves forward and an MPDU behind it is never kept. Checking each MPDU against
-- those on the release link as it is listed and as it is released then gives release in SN order.
function later_than_released(s : session_t; n : sn_t) : boolean;
begin
  return forall i : list_index_t do
      (i < flight_length & flight[i].session = s) -> later(n, flight[i].mpdu.sn)
    endforall;
end;

-- RECEPTION OF ONE MPDU THAT PASSED ITS FCS

-- Returns whether the MPDU is acknowledged: accepted, or a duplicate.
function receive(s : session_t; n : sn_t; size : size_t) : boolean;
var d : distance_t;
var room : free_t;
var m : mpdu_t;
begin
  d := offset(n, win_start[s]);
  if d < WINDOW & bitmap[s][n % WINDOW] then
    return true;
  end;
  if d >= HALF then
    error "an SN of the peer's window is behind WinStart";
  end;
  if paused[s] then
    return false;
  end;

  room := free;
  if RESERVE_RULE & n != release_pointer[s] then
    if room >= RESERVE then
      room := room - RESERVE;
    else
      room := 0;
    end;
  end;
  if size > room then
    return false;
  end;

  if waiting(s, n) then
    error "MPDU accepted twice";
  end;
  if d >= WINDOW then
    move_window(s, add(n, SN_SPACE - WINDOW + 1));
  end;
  bitmap[s][n % WINDOW] := true;
  if behind(n, release_pointer[s]) then
    if !waived[s][n] then
      error "acknowledged MPDU dropped without a window update";
    end;
  else
    m.sn := n;
    m.size := size;
    free := free - size;
    if !later_than_released(s, n) then
      error "MPDU listed behind one already released";
    end;
    list[s][list_length[s]] := m;
    list_length[s] := list_length[s] + 1;
  end;
  return true;
end;

-- One MPDU of an A-MPDU. The PPDU's session is fixed by the first MPDU that passes its FCS, and MPDUs of
-- another session are neither kept nor acknowledged.
procedure receive_in_ampdu(s : session_t; n : sn_t; fcs_ok : boolean; size : size_t);
begin
  if fcs_ok then
    if isundefined(ampdu_session) then
      ampdu_session := s;
    end;
    if ampdu_session = s then
      if receive(s, n, size) then
        ampdu_block_ack := true;
      end;
    end;
  end;
end;

-- EMULATOR

procedure emulator_complete(f : flight_t);
begin
  if f.held & !(REPEAT_FLAG & f.repeat) then
    error "the emulator received an MPDU that it already holds";
  end;
end;

startstate
begin
  for s : session_t do
    peer_start[s] := 0;
    for k : slot_t do
      peer_acked[s][k] := false;
      bitmap[s][k] := false;
    end;
    win_start[s] := 0;
    paused[s] := false;
    release_pointer[s] := 0;
    list_length[s] := 0;
    undefine list[s];
    for n : sn_t do
      waived[s][n] := false;
    end;
  end;
  undefine ampdu_session;
  ampdu_block_ack := false;
  free := PAGES;
  flight_length := 0;
  undefine flight;
  message_valid := false;
  undefine message;
  draining := false;
end;

-- PEER TRANSMITS

ruleset s : session_t; k : slot_t; fcs_ok : boolean; size : size_t; delivered : boolean do
  rule "MPDU alone"
    !draining
    & (fcs_ok | size = 1)
    & !peer_acked[s][add(peer_start[s], k) % WINDOW]
    & near_waiting(s, add(peer_start[s], k + 1))
  ==>
  var n : sn_t;
  begin
    n := add(peer_start[s], k);
    if fcs_ok then
      if receive(s, n, size) & delivered then
        peer_acknowledged(s, n);
        peer_advance(s);
      end;
    end;
  end;
end;

-- The second MPDU passes its FCS and takes one page.
ruleset first : session_t; first_k : slot_t; fcs_ok : boolean; size : size_t;
        second : session_t; second_k : slot_t; delivered : boolean do
  rule "A-MPDU of two"
    AMPDUS & !draining
    & (fcs_ok | size = 1)
    & !(first = second & first_k = second_k)
    & !peer_acked[first][add(peer_start[first], first_k) % WINDOW]
    & !peer_acked[second][add(peer_start[second], second_k) % WINDOW]
    & near_waiting(first, add(peer_start[first], first_k + 1))
    & near_waiting(second, add(peer_start[second], second_k + 1))
  ==>
  begin
    receive_in_ampdu(first, add(peer_start[first], first_k), fcs_ok, size);
    receive_in_ampdu(second, add(peer_start[second], second_k), true, 1);
    if ampdu_block_ack & delivered then
      block_ack(ampdu_session);
    end;
    undefine ampdu_session;
    ampdu_block_ack := false;
  end;
end;

ruleset s : session_t; delivered : boolean do
  rule "BAR"
    GIVE_UPS & !draining & near_waiting(s, add(peer_start[s], WINDOW))
  ==>
  begin
    if later(peer_start[s], win_start[s]) then
      move_window(s, peer_start[s]);
    end;
    if delivered then
      block_ack(s);
    end;
  end;
end;

-- Without a BAR the peer stays within half the SN space of WinStart, as an originator that sends a BAR
-- after it discards does.
ruleset s : session_t do
  rule "peer gives up its oldest MPDU"
    GIVE_UPS & !draining & !peer_acked[s][peer_start[s] % WINDOW]
    & offset(add(peer_start[s], WINDOW), win_start[s]) < HALF
  ==>
  var n : sn_t;
  begin
    n := peer_start[s];
    waived[s][n] := false;
    peer_start[s] := add(n, 1);
    peer_advance(s);
  end;
end;

-- RELEASE ENGINE

ruleset s : session_t do
  rule "release"
    exists i : list_index_t do
      i < list_length[s] & !later(list[s][i].sn, release_pointer[s])
    endexists
  ==>
  var pick : list_index_t;
  var found : boolean;
  var f : flight_t;
  begin
    found := false;
    for i : list_index_t do
      if i < list_length[s] & !later(list[s][i].sn, release_pointer[s]) then
        if !found then
          pick := i;
          found := true;
        elsif offset(release_pointer[s], list[s][i].sn) > offset(release_pointer[s], list[s][pick].sn) then
          pick := i;
        end;
      end;
    end;
    if !later_than_released(s, list[s][pick].sn) then
      error "MPDU released out of SN order";
    end;
    if list[s][pick].sn = release_pointer[s] then
      release_pointer[s] := add(release_pointer[s], 1);
    end;
    f.session := s;
    f.mpdu := list[s][pick];
    f.taken := 0;
    f.repeat := false;
    f.held := false;
    flight[flight_length] := f;
    flight_length := flight_length + 1;
    for i : list_index_t do
      if i >= pick & i + 1 < list_length[s] then
        list[s][i] := list[s][i + 1];
      end;
    end;
    list_length[s] := list_length[s] - 1;
    undefine list[s][list_length[s]];
  end;
end;

-- RELEASE LINK

function next_word() : list_index_t;
var pick : list_index_t;
begin
  for i : list_index_t do
    if i < flight_length & flight[i].taken < MPDU_WORDS & (i = 0 | flight[i - 1].taken = MPDU_WORDS) then
      pick := i;
    end;
  end;
  return pick;
end;

-- The core keeps the release FIFO filled. The emulator starts an MPDU only once the core has seen the end
-- of the one before: a real MPDU is at least nine words long, far longer than the three core cycles that
-- the read pointer takes to cross.
rule "emulator takes a word"
  (exists i : list_index_t do i < flight_length & flight[i].taken < MPDU_WORDS endexists)
  & !(flight[next_word()].taken = 0 & next_word() > 0)
==>
var pick : list_index_t;
begin
  pick := next_word();
  flight[pick].taken := flight[pick].taken + 1;
  if flight[pick].taken = MPDU_WORDS then
    emulator_complete(flight[pick]);
    flight[pick].held := true;
  end;
end;

rule "core sees the read pointer"
  flight_length > 0 & flight[0].taken = MPDU_WORDS
==>
begin
  free := free + flight[0].mpdu.size;
  for i : list_index_t do
    if i + 1 < flight_length then
      flight[i] := flight[i + 1];
    end;
  end;
  flight_length := flight_length - 1;
  undefine flight[flight_length];
end;

-- STATE LINK

ruleset s : session_t; k : 1..UPDATE_REACH do
  rule "emulator sends a window update"
    WINDOW_UPDATES & !draining & !message_valid
  ==>
  begin
    message_valid := true;
    message.kind := WINDOW_UPDATE;
    message.session := s;
    message.sn := add(release_pointer[s], k);
  end;
end;

ruleset s : session_t; pause : boolean do
  rule "emulator sends pause or resume"
    PAUSES & !draining & !message_valid
  ==>
  begin
    message_valid := true;
    message.kind := pause ? PAUSE : RESUME;
    message.session := s;
    message.sn := 0;
  end;
end;

rule "core takes a state message"
  message_valid
==>
var s : session_t;
var n : sn_t;
var target : sn_t;
begin
  s := message.session;
  switch message.kind
    case WINDOW_UPDATE:
      target := message.sn;
      if UPDATE_LIMIT & later(target, add(win_start[s], WINDOW)) then
        target := add(win_start[s], WINDOW);
      end;
      if later(target, release_pointer[s]) then
        n := release_pointer[s];
        while n != target do
          if !waiting(s, n) & !behind(n, peer_start[s]) then
            waived[s][n] := true;
          end;
          n := add(n, 1);
        end;
        release_pointer[s] := target;
      end;
    case PAUSE:
      paused[s] := true;
    case RESUME:
      paused[s] := false;
  end;
  message_valid := false;
  undefine message;
end;

-- EMULATOR RESET

rule "emulator reset"
  EMULATOR_RESETS & !draining
  & (flight_length > 0 | message_valid | exists s : session_t do paused[s] endexists)
==>
begin
  for i : list_index_t do
    if i < flight_length then
      flight[i].taken := 0;
      flight[i].repeat := true;
    end;
  end;
  message_valid := false;
  undefine message;
  for s : session_t do
    paused[s] := false;
  end;
end;

-- DRAINING

-- From any state the buffer must drain when the peer only retries the SN at each release pointer, at the
-- largest size, or sends a BAR for what it gave up, and the emulator takes every word and resumes every
-- session. A drain that stops short leaves a state whose every rule returns to it, which the checker
-- reports as a deadlock.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

ruleset s : session_t do
  rule "retry at the release pointer"
    draining & list_length[s] > 0 & !paused[s]
    & in_peer_window(s, release_pointer[s]) & !peer_acked[s][release_pointer[s] % WINDOW]
    & near_waiting(s, add(release_pointer[s], 1))
  ==>
  var n : sn_t;
  begin
    n := release_pointer[s];
    if receive(s, n, LARGEST) then
      peer_acknowledged(s, n);
      peer_advance(s);
    end;
  end;

  rule "BAR for what the peer gave up"
    draining & list_length[s] > 0 & later(peer_start[s], win_start[s])
    & near_waiting(s, add(peer_start[s], WINDOW))
  ==>
  begin
    move_window(s, peer_start[s]);
    block_ack(s);
  end;

  rule "resume"
    draining & paused[s] & !message_valid
  ==>
  begin
    message_valid := true;
    message.kind := RESUME;
    message.session := s;
    message.sn := 0;
  end;
end;

rule "drained"
  draining & flight_length = 0 & forall s : session_t do list_length[s] = 0 endforall
==>
begin
  draining := false;
end;

-- PROPERTIES

function held_pages() : 0..2 * PAGES;
var count : 0..2 * PAGES;
begin
  count := 0;
  for s : session_t do
    for i : list_index_t do
      if i < list_length[s] then
        count := count + list[s][i].size;
      end;
    end;
  end;
  for i : list_index_t do
    if i < flight_length then
      count := count + flight[i].mpdu.size;
    end;
  end;
  return count;
end;

invariant "every page free or held by one MPDU"
  free + held_pages() = PAGES;

invariant "release pointer within WinSize of WinStart"
  forall s : session_t do
    offset(release_pointer[s], win_start[s]) <= WINDOW
  endforall;

-- SCENARIOS THAT THE RUN MUST REACH

cover "window moved past an MPDU still listed"
  exists s : session_t do
    exists i : list_index_t do i < list_length[s] & behind(list[s][i].sn, release_pointer[s]) endexists
  endexists;

cover "late retry of an SN that a window update skipped, acknowledged and not kept"
  WINDOW_UPDATES -> exists s : session_t do
    exists k : slot_t do
      bitmap[s][add(win_start[s], k) % WINDOW] & waived[s][add(win_start[s], k)]
    endexists
  endexists;

cover "emulator reset with two MPDUs on the release link"
  EMULATOR_RESETS -> (flight_length >= 2 & flight[1].repeat & flight[1].taken = 0);

cover "fewer free pages than the reserve"
  free < RESERVE;
