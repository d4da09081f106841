const
  PAGES : 3;
  SN_SPACE : 8;
  HALF : 4;
  WINDOW : 2;                 -- RX appends SNs from the release pointer up to this far
  JUMP : 2;                   -- largest pointer move by a window move or update
  APPEND_GAP : 9;             -- least cycles between two appends to one list (a QoS data subframe)

  -- Rule variants. The values below are the rules that the model passes with.
  STALE_FROM_READ : true;     -- an append in the cycle of the read itself makes the word stale
  STALE_IN_USE : true;        -- and so does an append in the cycle that acts on the word

type
  page_t : scalarset(PAGES);
  sn_t : 0..SN_SPACE-1;
  distance_t : 0..SN_SPACE-1;
  length_t : 0..PAGES;
  index_t : 0..PAGES-1;

  -- Link RAM word of a first page: the next MPDU of the list and its SN. The field is not cleared when
  -- a page is taken, so the word of the tail holds whatever the page held before.
  link_t : record
    next : page_t;
    next_sn : sn_t;
  end;

  entry_t : record
    page : page_t;
    sn : sn_t;
  end;

  engine_t : enum { IDLE, STEP, UNLINK };

var
  -- LINK RAM AND LIST FLOPS
  ram : array[page_t] of link_t;
  page_free : array[page_t] of boolean;
  listed : boolean;
  head : page_t;
  head_sn : sn_t;
  tail : page_t;
  release_pointer : sn_t;
  pending : boolean;                          -- a walk may find an MPDU to release

  -- RELEASE ENGINE
  engine : engine_t;
  step_page : page_t;                         -- page whose link word is read
  step_sn : sn_t;
  step_previous : page_t;                     -- undefined when the step is at the head
  step_age : 0..1;                            -- cycles since the read was issued
  step_word : link_t;                         -- the word as the read returns it
  step_stale : boolean;
  found : boolean;
  best_page : page_t;                         -- earliest MPDU due so far
  best_sn : sn_t;
  best_previous : page_t;
  best_link : link_t;                         -- its link word as read
  best_stale : boolean;

  -- ENVIRONMENT
  since_append : 0..APPEND_GAP;
  draining : boolean;

  -- CHECKING
  ghost_length : length_t;
  ghost : array[index_t] of entry_t;          -- the list in arrival order

-- SN ARITHMETIC

function offset(a : sn_t; b : sn_t) : distance_t;
begin
  return (a + SN_SPACE - b) % SN_SPACE;
end;

function later(a : sn_t; b : sn_t) : boolean;
begin
  return offset(a, b) != 0 & offset(a, b) < HALF;
end;

function add(a : sn_t; n : distance_t) : sn_t;
begin
  return (a + n) % SN_SPACE;
end;

function due(n : sn_t) : boolean;
begin
  return !later(n, release_pointer);
end;

-- At full size the window and the page pool keep every listed SN far within half the SN space of the
-- pointer. The small model moves the pointer only as far as keeps the same.
function near_listed(n : sn_t) : boolean;
begin
  return forall i : index_t do
      i < ghost_length -> (offset(n, ghost[i].sn) < HALF | offset(ghost[i].sn, n) < WINDOW)
    endforall;
end;

-- GHOST LIST

function ghost_has(n : sn_t) : boolean;
begin
  return exists i : index_t do i < ghost_length & ghost[i].sn = n endexists;
end;

function ghost_due() : boolean;
begin
  return exists i : index_t do i < ghost_length & due(ghost[i].sn) endexists;
end;

-- The earliest due MPDU, the one to release next
function ghost_earliest(n : sn_t) : boolean;
begin
  return forall i : index_t do
      (i < ghost_length & due(ghost[i].sn) & ghost[i].sn != n) -> later(n, ghost[i].sn) = false
    endforall;
end;

procedure ghost_remove(p : page_t);
var k : index_t;
var hit : boolean;
begin
  hit := false;
  for i : index_t do
    if i < ghost_length & ghost[i].page = p then
      k := i;
      hit := true;
    end;
  end;
  assert hit "released MPDU is not on the list";
  for i : index_t do
    if i >= k & i + 1 < ghost_length then
      ghost[i] := ghost[i + 1];
    end;
  end;
  ghost_length := ghost_length - 1;
  undefine ghost[ghost_length];
end;

-- The list as the flops and the link RAM give it, compared with the ghost
function list_intact() : boolean;
var p : page_t;
var n : sn_t;
begin
  if !listed then
    return ghost_length = 0;
  end;
  if ghost_length = 0 then
    return false;
  end;
  p := head;
  n := head_sn;
  for i : index_t do
    if i < ghost_length then
      if ghost[i].page != p | ghost[i].sn != n then
        return false;
      end;
      if i + 1 = ghost_length then
        return p = tail;
      end;
      if p = tail then
        return false;
      end;
      n := ram[p].next_sn;
      p := ram[p].next;
    end;
  end;
  return false;
end;

-- RELEASE ENGINE

-- Issue the read of the step's link word. The read returns the word as it stands before this cycle's
-- writes.
procedure issue(appending : boolean; old_tail : page_t);
begin
  step_word := ram[step_page];
  step_age := 0;
  step_stale := false;
  if STALE_FROM_READ & appending then
    if old_tail = step_page then
      step_stale := true;
    end;
  end;
end;

procedure release(p : page_t; n : sn_t);
begin
  if !due(n) then
    error "MPDU released before it is due";
  end;
  if !ghost_earliest(n) then
    error "MPDU released out of SN order";
  end;
  ghost_remove(p);
  page_free[p] := true;
  if n = release_pointer then
    release_pointer := add(release_pointer, 1);
  end;
  pending := true;
end;

procedure clear_step();
begin
  engine := IDLE;
  undefine step_page;
  undefine step_sn;
  undefine step_previous;
  undefine step_word;
  step_age := 0;
  step_stale := false;
  found := false;
  undefine best_page;
  undefine best_sn;
  undefine best_previous;
  undefine best_link;
  best_stale := false;
end;

startstate
begin
  for p : page_t do
    page_free[p] := true;
    ram[p].next := p;
    ram[p].next_sn := 0;
  end;
  listed := false;
  undefine head;
  undefine head_sn;
  undefine tail;
  release_pointer := 0;
  pending := false;
  clear_step();
  since_append := APPEND_GAP;
  draining := false;
  ghost_length := 0;
  undefine ghost;
end;

-- ONE CORE CYCLE

-- append: 0 for none, else RX appends the SN append - 1 places past the release pointer.
-- busy: another RX write (a page link or another list's append) takes port 0 of the link RAM.
-- jump: a window move or window update moves the release pointer.
ruleset append : 0..WINDOW; busy : boolean; jump : 0..JUMP do
  rule "clock"
    (append > 0 -> (!draining & since_append = APPEND_GAP & !busy
                    & !ghost_has(add(release_pointer, append - 1))
                    & exists p : page_t do page_free[p] endexists))
    & (jump > 0 -> (!draining & near_listed(add(release_pointer, jump))))
    & (busy -> !draining)
  ==>
  var appending : boolean;
  var new_page : page_t;
  var new_sn : sn_t;
  var old_tail : page_t;
  var was_listed : boolean;
  var port_free : boolean;
  var taken : boolean;
  begin
    -- RX append: takes a free page and writes the old tail's next fields on port 0
    appending := append > 0;
    was_listed := listed;
    if appending then
      new_sn := add(release_pointer, append - 1);
      taken := false;
      for p : page_t do
        if page_free[p] & !taken then
          new_page := p;
          taken := true;
        end;
      end;
      page_free[new_page] := false;
      if listed then
        old_tail := tail;
      end;
    end;
    port_free := !appending & !busy;

    -- release engine, acting on the registers as they stand at the start of the cycle
    switch engine
      case IDLE:
        if listed & pending then
          pending := false;
          engine := STEP;
          step_page := head;
          step_sn := head_sn;
          undefine step_previous;
          issue(appending, old_tail);
        end;

      case STEP:
        if step_age = 0 then
          step_age := 1;
          if appending & old_tail = step_page then
            step_stale := true;
          end;
        elsif step_stale then
          issue(appending, old_tail);
        else
          if due(step_sn) then
            if !found | later(best_sn, step_sn) then
              found := true;
              best_page := step_page;
              best_sn := step_sn;
              if isundefined(step_previous) then
                undefine best_previous;
              else
                best_previous := step_previous;
              end;
              best_link := step_word;
              best_stale := false;
            end;
          end;
          if step_page = tail then
            if found then
              engine := UNLINK;
              undefine step_page;
              undefine step_sn;
              undefine step_previous;
              undefine step_word;
              step_age := 0;
            else
              if ghost_due() then
                error "walk found no MPDU although one is due";
              end;
              clear_step();
            end;
          else
            step_previous := step_page;
            step_sn := step_word.next_sn;
            step_page := step_word.next;
            issue(appending, old_tail);
          end;
        end;

      case UNLINK:
        if best_stale | (STALE_IN_USE & appending & old_tail = best_page) then
          -- read the found MPDU's word again
          engine := STEP;
          step_page := best_page;
          step_sn := best_sn;
          if isundefined(best_previous) then
            undefine step_previous;
          else
            step_previous := best_previous;
          end;
          found := false;
          undefine best_page;
          undefine best_sn;
          undefine best_previous;
          undefine best_link;
          best_stale := false;
          issue(appending, old_tail);
        elsif isundefined(best_previous) then
          -- the head: the flops change, the RAM does not
          if best_page = tail then
            listed := false;
            undefine head;
            undefine head_sn;
            undefine tail;
          else
            head := best_link.next;
            head_sn := best_link.next_sn;
          end;
          release(best_page, best_sn);
          clear_step();
        elsif port_free then
          ram[best_previous].next := best_link.next;
          ram[best_previous].next_sn := best_link.next_sn;
          if best_page = tail then
            tail := best_previous;
          end;
          release(best_page, best_sn);
          clear_step();
        end;
    end;

    if engine = UNLINK & appending & old_tail = best_page then
      best_stale := true;
    end;

    -- the append's own writes, to the tail that the flops held at the start of the cycle
    if appending then
      if was_listed then
        ram[old_tail].next := new_page;
        ram[old_tail].next_sn := new_sn;
        tail := new_page;
      else
        listed := true;
        head := new_page;
        head_sn := new_sn;
        tail := new_page;
      end;
      ghost[ghost_length].page := new_page;
      ghost[ghost_length].sn := new_sn;
      ghost_length := ghost_length + 1;
      if due(new_sn) then
        pending := true;
      end;
      since_append := 0;
    elsif since_append < APPEND_GAP then
      since_append := since_append + 1;
    end;

    -- window move or window update
    if jump > 0 then
      release_pointer := add(release_pointer, jump);
      pending := true;
    end;

    if !list_intact() then
      error "an MPDU dropped off the list";
    end;
  end;
end;

-- DRAINING

-- With RX and the pointer still, every due MPDU must be released; a release engine that stops short
-- leaves a state whose every rule returns to it, which the checker reports as a deadlock.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & !ghost_due() & engine = IDLE
==>
begin
  draining := false;
end;

-- SCENARIOS THAT THE RUN MUST REACH

cover "append in the cycle that reads the tail's link word"
  engine = STEP & step_age = 0 & step_stale;

cover "append while the found MPDU waits to be removed"
  engine = UNLINK & best_stale;

cover "walk past the head"
  engine = STEP & !isundefined(step_previous);

cover "three MPDUs listed"
  ghost_length = 3;
