const
  SESSIONS : 1;
  SN_SPACE : 8;
  HALF : 4;                   -- SNs compare over half the space
  WINDOW : 2;                 -- WinSize, equal to the bitmap length
  PAGES : 4;
  RESERVE : 2;
  LARGEST : 2;                -- pages of the longest MPDU
  MPDU_WORDS : 2;             -- descriptor and one data word on the release link
  UPDATE_REACH : 3;           -- a window update may name any SN later than the pointer

  -- Requests that the run includes
  WINDOW_UPDATES : true;
  PAUSES : true;
  EMULATOR_RESETS : true;
  AMPDUS : true;
  GIVE_UPS : true;            -- the peer discards MPDUs and sends BARs
  LOST_REPLIES : true;        -- a reply to the peer can be lost

  -- Rule variants. The values below are the rules that the model passes with.
  REPEAT_FLAG : true;         -- a descriptor sent again after an emulator reset is flagged
  RESERVE_RULE : true;        -- an MPDU that cannot be released at once leaves RESERVE pages
  RELEASE_FROM_OLDEST : true; -- a list releases from its oldest unreleased SN, not back from the pointer
  REACH_FROM_LISTED : false;  -- the pointer's limit counts from the oldest listed MPDU
  LISTING_REACH : true;       -- every MPDU listed keeps within the limit too
  UPDATES_PAST_HALF : false;  -- a window update may take the pointer half the SN space past WinStart

type
  session_t : scalarset(SESSIONS);
  sn_t : 0..SN_SPACE-1;
  distance_t : 0..SN_SPACE-1;
  position_t : 1-SN_SPACE..HALF-1;
  slot_t : 0..WINDOW-1;
  size_t : 1..LARGEST;
  free_t : 0..PAGES;
  word_t : 0..MPDU_WORDS;
  list_index_t : 0..PAGES-1;
  list_length_t : 0..PAGES;

  entry_t : record
    sn : sn_t;
    size : size_t;            -- pages
    passed : boolean;         -- the pointer has moved past it, for checking only
  end;

  flight_t : record
    size : size_t;
    taken : word_t;           -- words the emulator took
    repeat : boolean;         -- sent again, flagged, while the emulator holds it whole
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
  oldest_unreleased : array[session_t] of sn_t; -- oldest SN not released, up to the pointer
  list_length : array[session_t] of list_length_t;
  list : array[session_t] of array[list_index_t] of entry_t;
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

function accepted(s : session_t; n : sn_t) : boolean;
begin
  return offset(n, win_start[s]) < WINDOW & bitmap[s][n % WINDOW];
end;

-- The core takes a window update within a few cycles, far sooner than the next PPDU can arrive. Rules
-- that move a window wait for it, so that no update is taken after the window has moved half the SN
-- space past its SN.
function update_pending() : boolean;
begin
  return message_valid & message.kind = WINDOW_UPDATE;
end;

-- RELEASE POINTER

-- The pointer passes every listed MPDU that it moves beyond. An empty list keeps its oldest unreleased
-- SN at the pointer.
procedure advance_pointer(s : session_t; target : sn_t);
var d : distance_t;
begin
  d := offset(target, release_pointer[s]);
  for i : list_index_t do
    if i < list_length[s] then
      if !list[s][i].passed & offset(list[s][i].sn, release_pointer[s]) < d then
        list[s][i].passed := true;
      end;
    end;
  end;
  release_pointer[s] := target;
  if list_length[s] = 0 then
    oldest_unreleased[s] := target;
  end;
end;

-- A window move or update. The block's release holds while the pointer and every listed MPDU stay less
-- than SN_SPACE past the list's oldest unreleased SN, so the model does not explore a step beyond that.
-- REACH_FROM_LISTED counts the pointer's limit from the oldest listed MPDU instead, as the specification
-- words it, and so does the old release back from the pointer, which keeps no oldest unreleased SN.
procedure move_pointer(s : session_t; target : sn_t);
var d : distance_t;
begin
  d := offset(target, release_pointer[s]);
  if REACH_FROM_LISTED | !RELEASE_FROM_OLDEST then
    for i : list_index_t do
      if i < list_length[s] then
        if list[s][i].passed then
          assume "pointer less than SN_SPACE past every listed MPDU"
            offset(release_pointer[s], list[s][i].sn) + d < SN_SPACE;
        end;
      end;
    end;
  elsif list_length[s] > 0 then
    assume "pointer less than SN_SPACE past the oldest unreleased SN"
      offset(release_pointer[s], oldest_unreleased[s]) + d < SN_SPACE;
  end;
  advance_pointer(s, target);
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
    move_pointer(s, start);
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

-- Place of a listed MPDU counted from the pointer, negative once the pointer has passed it. This is the
-- SN order that the release must keep, free of the wrap of the SN space.
function position(e : entry_t; pointer : sn_t) : position_t;
begin
  if e.passed then
    return 0 - offset(pointer, e.sn);
  end;
  return offset(e.sn, pointer);
end;

-- A second MPDU of one SN at the same place in SN order, a copy or one a lap later
function listed_ahead(s : session_t; n : sn_t) : boolean;
begin
  return exists i : list_index_t do
      i < list_length[s] & list[s][i].sn = n & !list[s][i].passed
    endexists;
end;

-- RECEPTION OF ONE MPDU THAT PASSED ITS FCS

-- Returns whether the MPDU is acknowledged: accepted, or a duplicate. The verdict is carried out before
-- the window move that an ahead MPDU causes, as in the buffer manager.
function receive(s : session_t; n : sn_t; size : size_t) : boolean;
var d : distance_t;
var room : free_t;
var e : entry_t;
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

  if listed_ahead(s, n) then
    error "MPDU listed at the SN of one still waiting";
  end;
  if behind(n, release_pointer[s]) then
    if !waived[s][n] then
      error "acknowledged MPDU dropped without a window update";
    end;
  else
    if RELEASE_FROM_OLDEST & !REACH_FROM_LISTED & LISTING_REACH & list_length[s] > 0 then
      assume "listed MPDU less than SN_SPACE past the oldest unreleased SN"
        offset(release_pointer[s], oldest_unreleased[s]) + offset(n, release_pointer[s]) < SN_SPACE;
    end;
    e.sn := n;
    e.size := size;
    e.passed := false;
    free := free - size;
    list[s][list_length[s]] := e;
    list_length[s] := list_length[s] + 1;
  end;
  cover "late retry of an SN that a window update skipped, acknowledged and not kept"
    !WINDOW_UPDATES | behind(n, release_pointer[s]);

  if d >= WINDOW then
    move_window(s, add(n, SN_SPACE - WINDOW + 1));
  end;
  bitmap[s][n % WINDOW] := true;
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
    oldest_unreleased[s] := 0;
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

-- SYMMETRY

-- A rule that may move a window ends by turning the session's SNs round so that WinStart is 0. The model
-- compares SNs only by their offsets, so this merges states that differ by a rotation of the SN space.
procedure rotate(s : session_t);
var r : distance_t;
var acked : array[slot_t] of boolean;
var bits : array[slot_t] of boolean;
var skipped : array[sn_t] of boolean;
begin
  r := win_start[s];
  if r != 0 then
    peer_start[s] := offset(peer_start[s], r);
    win_start[s] := 0;
    release_pointer[s] := offset(release_pointer[s], r);
    oldest_unreleased[s] := offset(oldest_unreleased[s], r);
    for i : list_index_t do
      if i < list_length[s] then
        list[s][i].sn := offset(list[s][i].sn, r);
      end;
    end;
    for k : slot_t do
      acked[k] := peer_acked[s][(k + r) % WINDOW];
      bits[k] := bitmap[s][(k + r) % WINDOW];
    end;
    peer_acked[s] := acked;
    bitmap[s] := bits;
    for n : sn_t do
      skipped[n] := waived[s][add(n, r)];
    end;
    waived[s] := skipped;
  end;
end;

-- PEER TRANSMITS

ruleset s : session_t; k : slot_t; fcs_ok : boolean; size : size_t; delivered : boolean do
  rule "MPDU alone"
    (LOST_REPLIES | delivered) & !draining & !update_pending()
    & (fcs_ok | size = 1)
    & !peer_acked[s][add(peer_start[s], k) % WINDOW]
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
    rotate(s);
  end;
end;

-- The second MPDU passes its FCS and takes one page.
ruleset first : session_t; first_k : slot_t; fcs_ok : boolean; size : size_t;
        second : session_t; second_k : slot_t; delivered : boolean do
  rule "A-MPDU of two"
    (LOST_REPLIES | delivered) & AMPDUS & !draining & !update_pending()
    & (fcs_ok | size = 1)
    & !(first = second & first_k = second_k)
    & !peer_acked[first][add(peer_start[first], first_k) % WINDOW]
    & !peer_acked[second][add(peer_start[second], second_k) % WINDOW]
  ==>
  begin
    receive_in_ampdu(first, add(peer_start[first], first_k), fcs_ok, size);
    receive_in_ampdu(second, add(peer_start[second], second_k), true, 1);
    if ampdu_block_ack & delivered then
      block_ack(ampdu_session);
    end;
    undefine ampdu_session;
    ampdu_block_ack := false;
    rotate(first);
    rotate(second);
  end;
end;

ruleset s : session_t; delivered : boolean do
  rule "BAR"
    (LOST_REPLIES | delivered) & GIVE_UPS & !draining & !update_pending()
  ==>
  begin
    if later(peer_start[s], win_start[s]) then
      move_window(s, peer_start[s]);
    end;
    if delivered then
      block_ack(s);
    end;
    rotate(s);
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

-- A walk picks the first listed MPDU, in arrival order, of the smallest SN counted from the list's oldest
-- unreleased SN. By the old rule it picks the earliest MPDU that is not later than the pointer.
function walk_pick(s : session_t) : list_index_t;
var pick : list_index_t;
var found : boolean;
begin
  pick := 0;
  found := false;
  for i : list_index_t do
    if i < list_length[s] then
      if RELEASE_FROM_OLDEST then
        if offset(list[s][i].sn, oldest_unreleased[s]) < offset(list[s][pick].sn, oldest_unreleased[s]) then
          pick := i;
        end;
      elsif !later(list[s][i].sn, release_pointer[s]) then
        if !found then
          pick := i;
          found := true;
        elsif offset(release_pointer[s], list[s][i].sn) > offset(release_pointer[s], list[s][pick].sn) then
          pick := i;
        end;
      end;
    end;
  end;
  return pick;
end;

-- The block releases the picked MPDU when it lies from the oldest unreleased SN up to the pointer.
function walk_releases(s : session_t) : boolean;
var n : sn_t;
begin
  n := list[s][walk_pick(s)].sn;
  if RELEASE_FROM_OLDEST then
    return offset(n, oldest_unreleased[s]) < offset(release_pointer[s], oldest_unreleased[s])
      | n = release_pointer[s];
  end;
  return !later(n, release_pointer[s]);
end;

ruleset s : session_t do
  rule "release"
    list_length[s] > 0 & walk_releases(s)
  ==>
  var pick : list_index_t;
  var e : entry_t;
  var f : flight_t;
  begin
    pick := walk_pick(s);
    e := list[s][pick];
    if !e.passed & e.sn != release_pointer[s] then
      error "MPDU released before it is due";
    end;
    for i : list_index_t do
      if i < list_length[s] & i != pick then
        if position(list[s][i], release_pointer[s]) < position(e, release_pointer[s]) then
          error "MPDU released out of SN order";
        end;
      end;
    end;

    f.size := e.size;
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

    if e.sn = release_pointer[s] then
      advance_pointer(s, add(e.sn, 1));
    end;
    if list_length[s] = 0 then
      oldest_unreleased[s] := release_pointer[s];
    else
      oldest_unreleased[s] := add(e.sn, 1);
    end;
  end;

  rule "walk finds nothing due"
    RELEASE_FROM_OLDEST & list_length[s] > 0 & !walk_releases(s)
    & oldest_unreleased[s] != release_pointer[s]
  ==>
  begin
    oldest_unreleased[s] := release_pointer[s];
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
  free := free + flight[0].size;
  for i : list_index_t do
    if i + 1 < flight_length then
      flight[i] := flight[i + 1];
    end;
  end;
  flight_length := flight_length - 1;
  undefine flight[flight_length];
end;

-- STATE LINK

-- The emulator keeps an update less than half the SN space past WinStart, unless UPDATES_PAST_HALF
ruleset s : session_t; k : 1..UPDATE_REACH do
  rule "emulator sends a window update"
    WINDOW_UPDATES & !draining & !message_valid
    & (UPDATES_PAST_HALF | offset(add(release_pointer[s], k), win_start[s]) < HALF)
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
begin
  s := message.session;
  switch message.kind
    case WINDOW_UPDATE:
      if later(message.sn, release_pointer[s]) then
        n := release_pointer[s];
        -- An SN behind the peer's window is one that the peer is done with, unless updates may run
        -- half the SN space ahead of the peer.
        while n != message.sn do
          if !accepted(s, n) & (UPDATES_PAST_HALF | !behind(n, peer_start[s])) then
            waived[s][n] := true;
          end;
          n := add(n, 1);
        end;
        move_pointer(s, message.sn);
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
  -- Every MPDU sent again is flagged, but the flag decides something only where the emulator already
  -- holds the MPDU whole, so the model keeps it only there to avoid splitting states on an idle bit.
  for i : list_index_t do
    if i < flight_length then
      flight[i].taken := 0;
      flight[i].repeat := flight[i].held;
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
-- largest size, or sends a BAR for what it gave up, and the emulator takes every word, resumes every
-- session and, where the peer cannot retry at the pointer, updates the pointer to the next listed MPDU.
-- A drain that stops short leaves a state whose every rule returns to it, which the checker reports as
-- a deadlock.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

function retry_at_pointer(s : session_t) : boolean;
begin
  return list_length[s] > 0 & !paused[s]
    & in_peer_window(s, release_pointer[s]) & !peer_acked[s][release_pointer[s] % WINDOW];
end;

-- Index of the listed MPDU that is nearest after the pointer
function next_waiting(s : session_t) : list_index_t;
var pick : list_index_t;
var found : boolean;
begin
  found := false;
  for i : list_index_t do
    if i < list_length[s] & !list[s][i].passed & list[s][i].sn != release_pointer[s] then
      if !found then
        pick := i;
        found := true;
      elsif offset(list[s][i].sn, release_pointer[s]) < offset(list[s][pick].sn, release_pointer[s]) then
        pick := i;
      end;
    end;
  end;
  return pick;
end;

ruleset s : session_t do
  rule "retry at the release pointer"
    draining & !update_pending() & retry_at_pointer(s)
  ==>
  var n : sn_t;
  begin
    n := release_pointer[s];
    if receive(s, n, LARGEST) then
      peer_acknowledged(s, n);
      peer_advance(s);
    end;
    rotate(s);
  end;

  rule "BAR for what the peer gave up"
    draining & !update_pending() & list_length[s] > 0 & later(peer_start[s], win_start[s])
  ==>
  begin
    move_window(s, peer_start[s]);
    block_ack(s);
    rotate(s);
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

  rule "window update to the next listed MPDU"
    draining & WINDOW_UPDATES & !message_valid & !paused[s] & !retry_at_pointer(s)
    & exists i : list_index_t do
        i < list_length[s] & !list[s][i].passed & list[s][i].sn != release_pointer[s]
      endexists
  ==>
  begin
    message_valid := true;
    message.kind := WINDOW_UPDATE;
    message.session := s;
    message.sn := list[s][next_waiting(s)].sn;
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
      count := count + flight[i].size;
    end;
  end;
  return count;
end;

invariant "every page free or held by one MPDU"
  free + held_pages() = PAGES;

invariant "every MPDU that the pointer passed is due for the release engine"
  RELEASE_FROM_OLDEST -> forall s : session_t do
    forall i : list_index_t do
      (i < list_length[s] & list[s][i].passed)
      -> offset(list[s][i].sn, oldest_unreleased[s]) < offset(release_pointer[s], oldest_unreleased[s])
    endforall
  endforall;

-- SCENARIOS THAT THE RUN MUST REACH

cover "window moved past an MPDU still listed"
  exists s : session_t do
    exists i : list_index_t do i < list_length[s] & list[s][i].passed endexists
  endexists;

cover "emulator reset with an MPDU taken whole and a second one on the release link"
  EMULATOR_RESETS -> (flight_length >= 2 & flight[0].repeat & flight[0].taken = 0 & flight[1].taken = 0);

cover "fewer free pages than the reserve"
  free < RESERVE;

cover "pointer half the SN space past a listed MPDU"
  WINDOW_UPDATES -> exists s : session_t do
    exists i : list_index_t do
      i < list_length[s] & list[s][i].passed & offset(release_pointer[s], list[s][i].sn) >= HALF
    endexists
  endexists;

cover "pointer more than WinSize past WinStart with an MPDU listed"
  WINDOW_UPDATES -> exists s : session_t do
    offset(release_pointer[s], win_start[s]) > WINDOW & list_length[s] > 0
  endexists;

-- A pool of RESERVE + 1 pages holds one waiting MPDU at most.
cover "two sessions each hold an MPDU that waits for the pointer"
  (SESSIONS > 1 & PAGES >= RESERVE + 2) -> exists s : session_t do
    exists t : session_t do
      s != t
      & (exists i : list_index_t do
          i < list_length[s] & !list[s][i].passed & list[s][i].sn != release_pointer[s]
        endexists)
      & (exists i : list_index_t do
          i < list_length[t] & !list[t][i].passed & list[t][i].sn != release_pointer[t]
        endexists)
    endexists
  endexists;

cover "window update of one session while the other is paused"
  (SESSIONS > 1 & WINDOW_UPDATES & PAUSES) -> (message_valid & message.kind = WINDOW_UPDATE
    & exists s : session_t do s != message.session & paused[s] endexists);
