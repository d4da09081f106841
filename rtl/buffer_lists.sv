// MPDU lists of the sessions and the default queue with their release pointers, the verdict queue and the list walk.
module buffer_lists
  import ack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  input  logic                             entry_valid,
  input  page_t                            entry_page,
  input  logic [8:0]                       entry_pages,
  input  logic                             entry_stored,
  input  logic                             verdict_valid,
  input  verdict_t                         verdict,

  input  logic                             window_move_valid,
  input  window_move_t                     window_move,
  input  logic                             session_enable_valid,
  input  session_t                         session_enable,
  input  sn_t                              session_start_sn,
  input  logic                             session_disable_valid,
  input  session_t                         session_disable,
  input  logic                             state_valid,
  input  logic [31:0]                      state_data,

  input  session_t                         access_session,      // session of a session register access
  output sn_t                              access_pointer,
  output logic                             access_nonempty,
  input  session_t                         lookup_session,
  output sn_t                              lookup_pointer,

  input  logic                             link_port_soon,      // a page link may take port 0 of the link RAM next cycle
  output logic                             link_write_valid,    // bytes 1 to 3 of the link word
  output page_t                            link_write_page,
  output page_t                            link_write_next,
  output sn_t                              link_write_sn,
  output logic                             walk_read_request,
  output page_t                            walk_read_page,
  input  logic                             walk_read_grant,
  input  logic                             walk_data_valid,
  input  logic [31:0]                      link_data,

  input  logic                             release_space,
  output logic                             release_valid,
  output page_t                            release_page,

  output logic                             free_valid,          // the one page of a dropped MPDU
  output page_t                            free_page,
  input  logic                             job_space,
  output logic                             job_valid,           // a dropped MPDU of several pages
  output page_t                            job_page,
  output logic [8:0]                       job_pages
);

  localparam int PENDING_DEPTH = 8;
  localparam int PENDING_BITS = 3;
  localparam int EVENT_DEPTH = 8;
  localparam int EVENT_BITS = 3;

  typedef enum logic [1:0] {
    EVENT_MOVE    = 2'd0,
    EVENT_ENABLE  = 2'd1,
    EVENT_DISABLE = 2'd2
  } event_kind_t;

  typedef struct packed {
    event_kind_t               kind;
    session_t                  session;
    sn_t                       sn;
    logic [PENDING_BITS:0]     stamp;           // verdicts received before the event
  } event_t;

  typedef enum logic [2:0] {
    WALK_IDLE      = 3'd0,
    WALK_FIRST     = 3'd1,
    WALK_READ      = 3'd2,
    WALK_WAIT      = 3'd3,
    WALK_DECIDE    = 3'd4,
    WALK_NEXT_READ = 3'd5,
    WALK_NEXT_WAIT = 3'd6,
    WALK_START     = 3'd7
  } walk_state_t;

  // SESSION SELECTION
  function automatic logic [SESSIONS-1:0] decode(input session_t index);
    logic [SESSIONS-1:0] result;
    for (int s = 0; s < SESSIONS; s++) begin
      result[s] = index == session_t'(s);
    end
    return result;
  endfunction

  function automatic sn_t select_sn(input logic [SESSIONS-1:0][SN_BITS-1:0] values, input logic [SESSIONS-1:0] select);
    sn_t result;
    result = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      result = result | (values[s] & {SN_BITS{select[s]}});
    end
    return result;
  endfunction

  function automatic page_t select_page(input logic [SESSIONS-1:0][PAGE_BITS-1:0] values, input logic [SESSIONS-1:0] select);
    page_t result;
    result = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      result = result | (values[s] & {PAGE_BITS{select[s]}});
    end
    return result;
  endfunction

  function automatic logic select_bit(input logic [SESSIONS-1:0] values, input logic [SESSIONS-1:0] select);
    return (values & select) != '0;
  endfunction

  // SESSION ENTRIES
  logic [SESSIONS-1:0]                 enabled;
  logic [SESSIONS-1:0]                 draining;  // disabled, its list is released whole
  logic [SESSIONS-1:0]                 nonempty;
  logic [SESSIONS-1:0][PAGE_BITS-1:0]  head_page;
  logic [SESSIONS-1:0][SN_BITS-1:0]    head_sn;
  logic [SESSIONS-1:0][PAGE_BITS-1:0]  tail_page;
  logic [SESSIONS-1:0][SN_BITS-1:0]    pointer;   // release pointer
  logic [SESSIONS-1:0][SN_BITS-1:0]    base;      // oldest SN not yet released, up to the pointer
  logic [SESSIONS-1:0]                 work;      // the list may hold an MPDU to release
  logic [SESSIONS-1:0]                 disable_pending;

  // DEFAULT QUEUE
  logic  queue_nonempty;
  page_t queue_head;
  page_t queue_tail;

  // LIST OPERATION, ONE A CYCLE
  logic        event_go;
  logic        update_go;
  logic        verdict_go;
  logic        walk_go;
  logic        drop_go;
  logic        walk_op_request;
  session_t    walk_session;
  session_t    op_session;
  logic        run_event;                         // operation carried out in this cycle
  logic        run_update;
  logic        run_verdict;
  logic        run_walk;
  event_kind_t run_kind;
  session_t    run_session;
  sn_t         run_sn;
  page_t       run_page;
  logic [8:0]  run_pages;
  logic        run_default;
  sn_t         run_pointer;                       // the session's entry as the operation starts
  logic        run_nonempty;
  page_t       run_tail;
  logic        run_enabled;
  logic        run_best_tail;                     // the walk step's tail test, taken with the choice
  logic        write_front;
  logic        write_tail;
  logic        write_pointer;
  logic        write_base;
  logic        write_mode;
  logic        set_work;
  logic        clear_disable;
  logic        new_nonempty;
  page_t       new_head_page;
  sn_t         new_head_sn;
  page_t       new_tail;
  sn_t         new_pointer;
  sn_t         new_base;
  logic        new_enabled;

  for (genvar s = 0; s < SESSIONS; s++) begin : g_session
    logic  target;
    logic  front_clk;
    logic  tail_clk;
    logic  pointer_clk;
    logic  base_clk;
    logic  entry_nonempty;
    page_t entry_head;
    sn_t   entry_head_sn;
    page_t entry_tail;
    sn_t   entry_pointer;
    sn_t   entry_base;
    logic  entry_enabled;
    logic  entry_draining;

    assign target = run_session == session_t'(s);

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (target && write_front),
      .test_enable (test_enable),
      .gated_clk   (front_clk)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (target && write_tail),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (target && write_pointer),
      .test_enable (test_enable),
      .gated_clk   (pointer_clk)
    );

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (target && write_base),
      .test_enable (test_enable),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge front_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_nonempty <= 1'b0;
      end else begin
        entry_nonempty <= new_nonempty;
      end
    end

    always_ff @(posedge front_clk) begin
      entry_head <= new_head_page;
      entry_head_sn <= new_head_sn;
    end

    always_ff @(posedge tail_clk) begin
      entry_tail <= new_tail;
    end

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_pointer <= '0;
      end else begin
        entry_pointer <= new_pointer;
      end
    end

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_base <= '0;
      end else begin
        entry_base <= new_base;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_enabled <= 1'b0;
        entry_draining <= 1'b0;
      end else if (target && write_mode) begin
        entry_enabled <= new_enabled;
        entry_draining <= !new_enabled;
      end
    end

    assign nonempty[s] = entry_nonempty;
    assign head_page[s] = entry_head;
    assign head_sn[s] = entry_head_sn;
    assign tail_page[s] = entry_tail;
    assign pointer[s] = entry_pointer;
    assign base[s] = entry_base;
    assign enabled[s] = entry_enabled;
    assign draining[s] = entry_draining;
  end

  // SELECTED ENTRIES
  // Only the selected values leave the unit, so no per-session vector runs to the session banks.
  logic [SESSIONS-1:0] access_select;

  assign access_select = decode(access_session);
  assign access_pointer = select_sn(pointer, access_select);
  assign access_nonempty = select_bit(nonempty | disable_pending, access_select);
  assign lookup_pointer = select_sn(pointer, decode(lookup_session));

  // VERDICT QUEUE
  // An entry is pushed at every MPDU end and takes its verdict in order. The verdict pointer counts
  // verdicts received and the pop pointer verdicts carried out, which stamps the ordered events.
  logic [PENDING_BITS:0]                  push_pointer;
  logic [PENDING_BITS:0]                  verdict_pointer;
  logic [PENDING_BITS:0]                  pop_pointer;
  logic [PENDING_DEPTH-1:0][PAGE_BITS-1:0] pending_page;
  logic [PENDING_DEPTH-1:0][8:0]          pending_pages;
  logic [PENDING_DEPTH-1:0]               pending_stored;
  verdict_t [PENDING_DEPTH-1:0]           pending_verdict;

  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_pending
    logic       entry_clk;
    logic       verdict_clk;
    page_t      stored_page;
    logic [8:0] stored_pages;
    logic       stored_whole;
    verdict_t   stored_verdict;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_valid && (push_pointer[PENDING_BITS-1:0] == PENDING_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    clock_gate u_verdict_gate (
      .clk         (clk),
      .enable      (verdict_valid && (verdict_pointer[PENDING_BITS-1:0] == PENDING_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (verdict_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_page <= entry_page;
      stored_pages <= entry_pages;
      stored_whole <= entry_stored;
    end

    always_ff @(posedge verdict_clk) begin
      stored_verdict <= verdict;
    end

    assign pending_page[i] = stored_page;
    assign pending_pages[i] = stored_pages;
    assign pending_stored[i] = stored_whole;
    assign pending_verdict[i] = stored_verdict;
  end

  // The head entry is held in registers, so the list operation starts from flops. A write into the
  // slot that becomes the head is taken straight from the inputs.
  logic [PENDING_BITS-1:0] head_index;
  logic [PENDING_BITS-1:0] after_index;
  logic                    head_ready;
  logic                    pop;
  page_t                   head_page_number;
  logic [8:0]              head_pages;
  logic                    head_stored;
  verdict_t                head_verdict;
  logic                    head_keep;
  logic [PENDING_BITS-1:0] head_source;
  logic                    head_entry_load;
  logic                    head_verdict_load;
  logic                    head_clk;

  assign head_index = pop_pointer[PENDING_BITS-1:0];
  assign after_index = head_index + 1'b1;
  assign head_ready = verdict_pointer != pop_pointer;
  assign head_keep = head_verdict.keep && head_stored;
  assign head_source = pop ? after_index : head_index;
  assign head_entry_load = entry_valid && (push_pointer[PENDING_BITS-1:0] == head_source);
  assign head_verdict_load = verdict_valid && (verdict_pointer[PENDING_BITS-1:0] == head_source);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || head_entry_load || head_verdict_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_entry_load) begin
      head_page_number <= entry_page;
      head_pages <= entry_pages;
      head_stored <= entry_stored;
    end else begin
      head_page_number <= pending_page[head_source];
      head_pages <= pending_pages[head_source];
      head_stored <= pending_stored[head_source];
    end
    if (head_verdict_load) begin
      head_verdict <= verdict;
    end else begin
      head_verdict <= pending_verdict[head_source];
    end
  end

  // ORDERED EVENTS
  // Window moves and session changes are carried out after the verdicts that came before them and
  // before any that came later, whatever the lag of the verdict queue.
  logic [EVENT_BITS:0]              event_push_pointer;
  logic [EVENT_BITS:0]              event_pop_pointer;
  event_t [EVENT_DEPTH-1:0]         events;
  event_t                           event_in;
  logic                             event_in_valid;
  event_t                           event_head;
  logic                             event_ready;

  always_comb begin
    event_in.kind = EVENT_MOVE;
    event_in.session = window_move.session;
    event_in.sn = window_move.win_start;
    if (session_enable_valid) begin
      event_in.kind = EVENT_ENABLE;
      event_in.session = session_enable;
      event_in.sn = session_start_sn;
    end else if (session_disable_valid) begin
      event_in.kind = EVENT_DISABLE;
      event_in.session = session_disable;
      event_in.sn = '0;
    end
    event_in.stamp = verdict_pointer + (PENDING_BITS+1)'(verdict_valid);
  end

  assign event_in_valid = window_move_valid || session_enable_valid || session_disable_valid;

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_event
    logic   event_clk;
    event_t stored_event;

    clock_gate u_event_gate (
      .clk         (clk),
      .enable      (event_in_valid && (event_push_pointer[EVENT_BITS-1:0] == EVENT_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
      stored_event <= event_in;
    end

    assign events[i] = stored_event;
  end

  logic [EVENT_BITS-1:0] event_after;
  logic                  event_head_load;
  logic                  event_head_clk;

  assign event_after = event_pop_pointer[EVENT_BITS-1:0] + 1'b1;
  assign event_head_load = event_in_valid
                           && (event_push_pointer[EVENT_BITS-1:0] == (event_go ? event_after : event_pop_pointer[EVENT_BITS-1:0]));

  clock_gate u_event_head_gate (
    .clk         (clk),
    .enable      (event_go || event_head_load),
    .test_enable (test_enable),
    .gated_clk   (event_head_clk)
  );

  always_ff @(posedge event_head_clk) begin
    if (event_head_load) begin
      event_head <= event_in;
    end else begin
      event_head <= events[event_after];
    end
  end

  assign event_ready = (event_push_pointer != event_pop_pointer) && (event_head.stamp == pop_pointer);

  // WINDOW UPDATES FROM THE EMULATOR
  logic       update_in;
  logic [1:0] update_count;
  logic       update_write;
  logic       update_read;
  logic [1:0][SESSION_BITS-1:0] update_session;
  logic [1:0][SN_BITS-1:0]      update_sn;
  session_t   update_head_session;
  sn_t        update_head_sn;

  assign update_in = state_valid && (state_data[31:28] == STATE_WINDOW_UPDATE)
                     && ({1'b0, state_data[20:16]} < 6'(SESSIONS));

  for (genvar i = 0; i < 2; i++) begin : g_update
    logic     update_clk;
    session_t stored_session;
    sn_t      stored_sn;

    clock_gate u_update_gate (
      .clk         (clk),
      .enable      (update_in && (update_write == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
      stored_session <= state_data[20:16];
      stored_sn <= state_data[SN_BITS-1:0];
    end

    assign update_session[i] = stored_session;
    assign update_sn[i] = stored_sn;
  end

  assign update_head_session = update_session[update_read];
  assign update_head_sn = update_sn[update_read];

  // WALK STATE
  walk_state_t walk_state;
  logic [5:0]  walk_last;                       // round-robin position, SESSIONS is the default queue
  logic        walk_default;
  logic        walk_found;                      // the list was not empty at the start
  page_t       walk_tail;                       // tail of the walked list, kept up to date
  sn_t         walk_base;
  sn_t         walk_pointer;
  logic        walk_drain;
  page_t       cur_page;
  logic        cur_is_best;
  page_t       best_page;
  sn_t         best_sn;
  page_t       best_prev;
  logic        best_is_head;
  page_t       best_next_page;
  sn_t         best_next_sn;
  logic        best_next_valid;

  page_t tail_now;
  logic  best_tail;
  logic  walk_releasable;
  logic  release_flush;
  logic  release_at_pointer;
  logic  release_empties;
  logic  release_moves_pointer;
  sn_t   pointer_after;

  assign tail_now = walk_default ? queue_tail : walk_tail;
  assign best_tail = best_page == tail_now;

  // Order from the base is tested as intervals of SN values, so no distance is formed. A span that
  // wraps past 4095 holds the values above the base or below the pointer.
  logic span_empty;
  logic pointer_above_base;
  logic best_above_base;
  logic best_below_pointer;
  logic best_flush;
  logic best_in_span;
  logic best_at_pointer;

  assign span_empty = walk_pointer == walk_base;
  assign pointer_above_base = walk_pointer >= walk_base;
  assign best_above_base = best_sn >= walk_base;
  assign best_below_pointer = best_sn < walk_pointer;
  assign best_flush = pointer_above_base ? (best_above_base && best_below_pointer)
                                         : (best_above_base || best_below_pointer);
  assign release_flush = !walk_drain && best_in_span;
  assign walk_releasable = walk_default || walk_drain || release_flush || best_at_pointer;
  assign release_at_pointer = !walk_drain && !release_flush;
  assign release_empties = best_is_head && run_best_tail;
  assign release_moves_pointer = release_at_pointer && (run_pointer == walk_pointer);
  assign pointer_after = release_moves_pointer ? best_sn + 1'b1 : run_pointer;
  assign walk_op_request = (walk_state == WALK_DECIDE)
                           && (walk_releasable ? (best_tail || best_next_valid) : !span_empty);

  // OPERATION CHOICE
  // A page link can be written in the cycle after a page boundary, so an operation that may write
  // the link RAM is not chosen in a boundary cycle. A walk step waits while an append to its list is
  // carried out, so the tail it saw stays the tail. A drop waits while a verdict is carried out,
  // which may free pages itself.
  logic                walk_blocked;
  logic                chosen;
  logic [SESSIONS-1:0] op_select;

  assign walk_blocked = run_verdict && (walk_default ? run_default : !run_default && (run_session == walk_session));
  assign event_go = event_ready;
  assign update_go = !event_go && (update_count != 2'd0);
  assign verdict_go = !event_go && !update_go && head_ready && head_keep && !link_port_soon && job_space;
  assign walk_go = !event_go && !update_go && !verdict_go && walk_op_request && !walk_blocked && !link_port_soon;
  assign drop_go = !event_ready && head_ready && !head_keep && !run_verdict && ((head_pages < 9'd2) || job_space);
  assign pop = drop_go || verdict_go;
  assign chosen = event_go || update_go || verdict_go || walk_go;

  always_comb begin
    op_session = walk_session;
    if (event_go) begin
      op_session = event_head.session;
    end else if (update_go) begin
      op_session = update_head_session;
    end else if (verdict_go) begin
      op_session = head_verdict.session;
    end
  end

  // Each source decodes its own session, so only the choice itself is late.
  always_comb begin
    op_select = decode(walk_session);
    if (event_go) begin
      op_select = decode(event_head.session);
    end else if (update_go) begin
      op_select = decode(update_head_session);
    end else if (verdict_go) begin
      op_select = decode(head_verdict.session);
    end
  end

  // SELECTED ENTRY
  logic same_session;
  logic run_clk;

  assign same_session = op_session == run_session;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_event <= 1'b0;
      run_update <= 1'b0;
      run_verdict <= 1'b0;
      run_walk <= 1'b0;
    end else begin
      run_event <= event_go;
      run_update <= update_go;
      run_verdict <= verdict_go;
      run_walk <= walk_go;
    end
  end

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (chosen),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_kind <= event_head.kind;
    run_session <= op_session;
    run_page <= head_page_number;
    run_pages <= head_pages;
    run_default <= walk_go ? walk_default : head_verdict.default_queue;
    if (event_go) begin
      run_sn <= event_head.sn;
    end else if (update_go) begin
      run_sn <= update_head_sn;
    end else begin
      run_sn <= head_verdict.sn;
    end
    run_pointer <= (same_session && write_pointer) ? new_pointer : select_sn(pointer, op_select);
    run_nonempty <= (same_session && write_front) ? new_nonempty : select_bit(nonempty, op_select);
    run_tail <= (same_session && write_tail) ? new_tail : select_page(tail_page, op_select);
    run_enabled <= (same_session && write_mode) ? new_enabled : select_bit(enabled, op_select);
    run_best_tail <= best_tail;
  end

  // OPERATION
  logic  behind;
  logic  queue_write;
  logic  queue_new_nonempty;
  page_t queue_new_head;
  page_t queue_new_tail;

  assign behind = !run_default && sn_behind(run_sn, run_pointer);

  always_comb begin
    write_front = 1'b0;
    write_tail = 1'b0;
    write_pointer = 1'b0;
    write_base = 1'b0;
    write_mode = 1'b0;
    set_work = 1'b0;
    clear_disable = 1'b0;
    new_nonempty = 1'b1;
    new_head_page = run_page;
    new_head_sn = run_sn;
    new_tail = run_page;
    new_pointer = run_sn;
    new_base = run_sn;
    new_enabled = 1'b0;
    link_write_valid = 1'b0;
    link_write_page = run_tail;
    link_write_next = run_page;
    link_write_sn = run_sn;
    queue_write = 1'b0;
    queue_new_nonempty = 1'b1;
    queue_new_head = queue_head;
    queue_new_tail = queue_tail;

    if (run_event) begin
      case (run_kind)
        EVENT_ENABLE: begin
          write_pointer = 1'b1;
          write_base = 1'b1;
          write_mode = 1'b1;
          new_enabled = 1'b1;
        end
        EVENT_DISABLE: begin
          write_mode = 1'b1;
          clear_disable = 1'b1;
          set_work = run_nonempty;
        end
        default: begin
          if (sn_later(run_sn, run_pointer)) begin
            write_pointer = 1'b1;
            write_base = !run_nonempty;
            set_work = run_nonempty;
          end
        end
      endcase
    end else if (run_update) begin
      if (run_enabled && sn_later(run_sn, run_pointer)) begin
        write_pointer = 1'b1;
        write_base = !run_nonempty;
        set_work = run_nonempty;
      end
    end else if (run_verdict) begin
      if (run_default) begin
        queue_write = 1'b1;
        queue_new_tail = run_page;
        if (queue_nonempty) begin
          link_write_valid = 1'b1;
          link_write_page = queue_tail;
        end else begin
          queue_new_head = run_page;
        end
      end else if (!behind) begin
        write_tail = 1'b1;
        set_work = run_sn == run_pointer;
        if (run_nonempty) begin
          link_write_valid = 1'b1;
        end else begin
          write_front = 1'b1;
        end
      end
    end else if (run_walk) begin
      if (!walk_releasable) begin
        write_base = 1'b1;
        new_base = walk_pointer;
      end else if (run_default) begin
        queue_write = 1'b1;
        queue_new_nonempty = !run_best_tail;
        queue_new_head = best_next_page;
      end else begin
        write_pointer = release_moves_pointer;
        new_pointer = best_sn + 1'b1;
        write_base = 1'b1;
        new_base = release_empties ? pointer_after : best_sn + 1'b1;
        set_work = !release_empties;
        new_nonempty = !run_best_tail;
        new_head_page = best_next_page;
        new_head_sn = best_next_sn;
        new_tail = best_prev;
        link_write_page = best_prev;
        link_write_next = best_next_page;
        link_write_sn = best_next_sn;
        if (best_is_head) begin
          write_front = 1'b1;
        end else if (run_best_tail) begin
          write_tail = 1'b1;
        end else begin
          link_write_valid = 1'b1;
        end
      end
    end
  end

  // The release is handed on when the step is chosen, so the next walk sees the room that is left.
  assign release_valid = walk_go && walk_releasable;
  assign release_page = best_page;

  // FREEING DROPPED MPDUS
  logic       drop_now;
  page_t      drop_page;
  logic [8:0] drop_pages;

  assign drop_now = drop_go || (run_verdict && behind);
  assign drop_page = run_verdict ? run_page : head_page_number;
  assign drop_pages = run_verdict ? run_pages : head_pages;
  assign free_valid = drop_now && (drop_pages == 9'd1);
  assign free_page = drop_page;
  assign job_valid = drop_now && (drop_pages > 9'd1);
  assign job_page = drop_page;
  assign job_pages = drop_pages;

  // QUEUE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pointer <= '0;
      verdict_pointer <= '0;
      pop_pointer <= '0;
      event_push_pointer <= '0;
      event_pop_pointer <= '0;
      update_count <= '0;
      update_write <= 1'b0;
      update_read <= 1'b0;
    end else begin
      if (entry_valid) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (verdict_valid) begin
        verdict_pointer <= verdict_pointer + 1'b1;
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 1'b1;
      end
      if (event_in_valid) begin
        event_push_pointer <= event_push_pointer + 1'b1;
      end
      if (event_go) begin
        event_pop_pointer <= event_pop_pointer + 1'b1;
      end
      if (update_in) begin
        update_write <= !update_write;
      end
      if (update_go) begin
        update_read <= !update_read;
      end
      update_count <= update_count + 2'(update_in) - 2'(update_go);
    end
  end

  // DEFAULT QUEUE AND SESSION FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_nonempty <= 1'b0;
    end else if (queue_write) begin
      queue_nonempty <= queue_new_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_head <= queue_new_head;
      queue_tail <= queue_new_tail;
    end
  end

  logic       walk_start;
  logic [5:0] walk_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
      disable_pending <= '0;
    end else begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (set_work && (run_session == session_t'(s))) begin
          work[s] <= 1'b1;
        end else if (walk_start && (walk_pick == 6'(s))) begin
          work[s] <= 1'b0;
        end
        if (session_disable_valid && (session_disable == session_t'(s))) begin
          disable_pending[s] <= 1'b1;
        end else if (clear_disable && (run_session == session_t'(s))) begin
          disable_pending[s] <= 1'b0;
        end
      end
    end
  end

  // WALK
  // The walk looks for the buffered MPDU of the smallest SN counted from the base, two cycles a
  // link. It reads only link words of entries that are not the tail, and only an append writes the
  // tail's word, so no read can return a word that changes before its use. The walk keeps its own
  // copy of the list's tail, written with the session's tail, and no append is carried out between
  // the choice of a walk step and the step. An entry found as the tail that an append has since
  // passed is read again before it is unlinked.
  function automatic logic [5:0] next_queue(input logic [SESSIONS:0] requests, input logic [5:0] last);
    logic [5:0] lowest;
    logic [5:0] above;
    logic       found_above;
    lowest = '0;
    above = '0;
    found_above = 1'b0;
    for (int i = SESSIONS; i >= 0; i--) begin
      if (requests[i]) begin
        lowest = 6'(i);
        if (6'(i) > last) begin
          above = 6'(i);
          found_above = 1'b1;
        end
      end
    end
    return found_above ? above : lowest;
  endfunction

  logic [SESSIONS:0] walk_requests;

  assign walk_requests = {queue_nonempty, work};
  assign walk_start = (walk_state == WALK_IDLE) && release_space && (walk_requests != '0);
  assign walk_pick = next_queue(walk_requests, walk_last);

  // The entry of the walked session is registered in WALK_FIRST and used from WALK_START on.
  logic [SESSIONS-1:0] walk_select;
  logic                snap_nonempty;
  page_t               snap_head;
  sn_t                 snap_head_sn;
  sn_t                 snap_base;
  sn_t                 snap_pointer;
  logic                snap_drain;
  page_t               snap_tail;
  logic                tail_follows;

  assign walk_select = decode(walk_session);
  assign snap_nonempty = walk_default ? queue_nonempty : select_bit(nonempty, walk_select);
  assign snap_head = walk_default ? queue_head : select_page(head_page, walk_select);
  assign snap_head_sn = select_sn(head_sn, walk_select);
  assign snap_base = select_sn(base, walk_select);
  assign snap_pointer = select_sn(pointer, walk_select);
  assign snap_drain = select_bit(draining, walk_select);
  assign snap_tail = select_page(tail_page, walk_select);
  assign tail_follows = write_tail && (run_session == walk_session);

  // A step is better when its SN lies in the interval from the base up to the best SN.
  page_t step_page;
  sn_t   step_sn;
  logic  step_exact;
  logic  step_above_base;
  logic  step_below_best;
  logic  step_below_pointer;
  logic  step_taken;
  logic  step_better;
  logic  step_tail;

  assign step_page = link_data[15:8];
  assign step_sn = link_data[27:16];
  assign step_exact = step_sn == walk_base;
  assign step_above_base = step_sn >= walk_base;
  assign step_below_best = step_sn < best_sn;
  assign step_below_pointer = step_sn < walk_pointer;
  assign step_better = step_exact || (best_above_base ? (step_above_base && step_below_best)
                                                      : (step_above_base || step_below_best));
  assign step_tail = step_page == tail_now;
  assign step_taken = (walk_state == WALK_WAIT) && walk_data_valid && step_better;

  // The release decision follows best_sn, which changes in WALK_FIRST and with a better step, so it
  // is registered and holds from the cycle after WALK_START.
  always_ff @(posedge clk) begin
    if (step_taken) begin
      best_in_span <= pointer_above_base ? (step_above_base && step_below_pointer)
                                         : (step_above_base || step_below_pointer);
      best_at_pointer <= step_sn == walk_pointer;
    end else begin
      best_in_span <= best_flush;
      best_at_pointer <= best_sn == walk_pointer;
    end
  end

  always_comb begin
    walk_read_request = 1'b0;
    walk_read_page = cur_page;
    case (walk_state)
      WALK_READ: begin
        walk_read_request = 1'b1;
      end
      WALK_WAIT: begin
        walk_read_request = walk_data_valid && !step_exact && !step_tail;
        walk_read_page = step_page;
      end
      WALK_NEXT_READ: begin
        walk_read_request = 1'b1;
        walk_read_page = best_page;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_last <= '0;
      walk_session <= '0;
      walk_default <= 1'b0;
      walk_found <= 1'b0;
      best_next_valid <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_last <= walk_pick;
            walk_default <= walk_pick == 6'(SESSIONS);
            walk_session <= session_t'(walk_pick);
            walk_state <= WALK_FIRST;
          end
        end
        WALK_FIRST: begin
          best_next_valid <= 1'b0;
          walk_found <= snap_nonempty;
          walk_state <= WALK_START;
        end
        WALK_START: begin
          if (!walk_found) begin
            walk_state <= WALK_IDLE;
          end else if (walk_default || (best_sn == walk_base) || (best_page == tail_now)) begin
            walk_state <= WALK_DECIDE;
          end else begin
            walk_state <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (walk_read_grant) begin
            walk_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (walk_data_valid) begin
            if (cur_is_best) begin
              best_next_valid <= 1'b1;
            end
            if (step_better) begin
              best_next_valid <= 1'b0;
            end
            if (step_exact || step_tail) begin
              walk_state <= WALK_DECIDE;
            end else if (!walk_read_grant) begin
              walk_state <= WALK_READ;
            end
          end
        end
        WALK_DECIDE: begin
          if (walk_releasable) begin
            if (!best_tail && !best_next_valid) begin
              walk_state <= WALK_NEXT_READ;
            end else if (walk_go) begin
              walk_state <= WALK_IDLE;
            end
          end else if (span_empty || walk_go) begin
            walk_state <= WALK_IDLE;
          end
        end
        WALK_NEXT_READ: begin
          if (walk_read_grant) begin
            walk_state <= WALK_NEXT_WAIT;
          end
        end
        default: begin
          if (walk_data_valid) begin
            best_next_valid <= 1'b1;
            walk_state <= WALK_DECIDE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (walk_state)
      WALK_FIRST: begin
        walk_base <= snap_base;
        walk_pointer <= snap_pointer;
        walk_drain <= snap_drain;
        cur_page <= snap_head;
        cur_is_best <= 1'b1;
        best_page <= snap_head;
        best_sn <= snap_head_sn;
        best_is_head <= 1'b1;
      end
      WALK_WAIT: begin
        if (walk_data_valid) begin
          if (cur_is_best) begin
            best_next_page <= step_page;
            best_next_sn <= step_sn;
          end
          if (step_better) begin
            best_page <= step_page;
            best_sn <= step_sn;
            best_prev <= cur_page;
            best_is_head <= 1'b0;
          end
          cur_is_best <= step_better;
          cur_page <= step_page;
        end
      end
      WALK_NEXT_WAIT: begin
        if (walk_data_valid) begin
          best_next_page <= step_page;
          best_next_sn <= step_sn;
        end
      end
      default: begin
      end
    endcase
  end

  // An append carried out in WALK_FIRST is taken into the copy at once.
  always_ff @(posedge clk) begin
    if (tail_follows) begin
      walk_tail <= new_tail;
    end else if (walk_state == WALK_FIRST) begin
      walk_tail <= snap_tail;
    end
  end

  // CHECKS
  pending_room : assert property (@(posedge clk) disable iff (!rst_n)
    entry_valid |-> (push_pointer - pop_pointer) != (PENDING_BITS+1)'(PENDING_DEPTH));
  verdict_after_entry : assert property (@(posedge clk) disable iff (!rst_n)
    verdict_valid |-> (verdict_pointer - pop_pointer) < (push_pointer - pop_pointer) + (PENDING_BITS+1)'(entry_valid));
  event_room : assert property (@(posedge clk) disable iff (!rst_n)
    event_in_valid |-> (event_push_pointer - event_pop_pointer) != (EVENT_BITS+1)'(EVENT_DEPTH));
  one_event : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({window_move_valid, session_enable_valid, session_disable_valid}));
  update_room : assert property (@(posedge clk) disable iff (!rst_n)
    update_in |-> (update_count != 2'd2) || update_go);
  kept_session : assert property (@(posedge clk) disable iff (!rst_n)
    verdict_go && !head_verdict.default_queue |-> {1'b0, head_verdict.session} < 6'(SESSIONS));
  kept_whole : assert property (@(posedge clk) disable iff (!rst_n)
    head_ready && head_verdict.keep |-> head_stored);
  head_entry : assert property (@(posedge clk) disable iff (!rst_n)
    (push_pointer != pop_pointer) |-> head_page_number == pending_page[head_index] && head_pages == pending_pages[head_index]);
  head_verdict_copy : assert property (@(posedge clk) disable iff (!rst_n)
    head_ready |-> head_verdict == pending_verdict[head_index]);
  event_head_copy : assert property (@(posedge clk) disable iff (!rst_n)
    (event_push_pointer != event_pop_pointer) |-> event_head == events[event_pop_pointer[EVENT_BITS-1:0]]);
  run_entry_copy : assert property (@(posedge clk) disable iff (!rst_n)
    run_event || run_update || ((run_verdict || run_walk) && !run_default)
    |-> run_pointer == select_sn(pointer, decode(run_session)) && run_nonempty == select_bit(nonempty, decode(run_session))
        && (!run_nonempty || run_tail == select_page(tail_page, decode(run_session)))
        && run_enabled == select_bit(enabled, decode(run_session)));
  walk_tail_copy : assert property (@(posedge clk) disable iff (!rst_n)
    (walk_state != WALK_IDLE) && (walk_state != WALK_FIRST) && walk_found && !walk_default
    |-> walk_tail == snap_tail);
  walk_step_tail : assert property (@(posedge clk) disable iff (!rst_n)
    run_walk |-> run_best_tail == best_tail);
  walk_decision : assert property (@(posedge clk) disable iff (!rst_n)
    walk_state == WALK_DECIDE && !walk_default |-> best_in_span == best_flush && best_at_pointer == (best_sn == walk_pointer));
  one_drop : assert property (@(posedge clk) disable iff (!rst_n)
    !(drop_go && run_verdict));

endmodule
