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

  output logic [SESSIONS-1:0]              list_nonempty,
  output logic [SESSIONS-1:0][SN_BITS-1:0] release_pointer,

  input  logic                             link_port_busy,      // a page link takes port 0 of the link RAM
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
    WALK_NEXT_WAIT = 3'd6
  } walk_state_t;

  // SESSION SELECTION
  function automatic sn_t select_sn(input logic [SESSIONS-1:0][SN_BITS-1:0] values, input session_t index);
    sn_t result;
    result = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      result = result | (values[s] & {SN_BITS{index == session_t'(s)}});
    end
    return result;
  endfunction

  function automatic page_t select_page(input logic [SESSIONS-1:0][PAGE_BITS-1:0] values, input session_t index);
    page_t result;
    result = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      result = result | (values[s] & {PAGE_BITS{index == session_t'(s)}});
    end
    return result;
  endfunction

  function automatic logic select_bit(input logic [SESSIONS-1:0] values, input session_t index);
    logic result;
    result = 1'b0;
    for (int s = 0; s < SESSIONS; s++) begin
      result = result | (values[s] && (index == session_t'(s)));
    end
    return result;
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
  logic     event_go;
  logic     update_go;
  logic     verdict_go;
  logic     walk_go;
  logic     drop_go;
  logic     walk_op_request;
  session_t walk_session;
  session_t op_session;
  logic     write_front;
  logic     write_tail;
  logic     write_pointer;
  logic     write_base;
  logic     write_mode;
  logic     set_work;
  logic     clear_disable;
  logic     new_nonempty;
  page_t    new_head_page;
  sn_t      new_head_sn;
  page_t    new_tail;
  sn_t      new_pointer;
  sn_t      new_base;
  logic     new_enabled;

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

    assign target = op_session == session_t'(s);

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

  assign list_nonempty = nonempty | disable_pending;
  assign release_pointer = pointer;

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

  // OPERATION SELECT

  assign event_go = event_ready;
  assign update_go = !event_go && (update_count != 2'd0);
  assign verdict_go = !event_go && !update_go && head_ready && head_keep && !link_port_busy && job_space;
  assign walk_go = !event_go && !update_go && !verdict_go && walk_op_request && !link_port_busy;
  assign drop_go = !event_ready && head_ready && !head_keep && ((head_pages < 9'd2) || job_space);
  assign pop = drop_go || verdict_go;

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

  logic  current_nonempty;
  page_t current_tail;
  sn_t   current_pointer;
  logic  current_enabled;

  assign current_nonempty = select_bit(nonempty, op_session);
  assign current_tail = select_page(tail_page, op_session);
  assign current_pointer = select_sn(pointer, op_session);
  assign current_enabled = select_bit(enabled, op_session);

  // WALK STATE
  walk_state_t walk_state;
  logic [5:0]  walk_last;                       // round-robin position, SESSIONS is the default queue
  logic        walk_default;
  sn_t         walk_base;
  sn_t         walk_pointer;
  sn_t         walk_span;                       // pointer less base at the start of the walk
  logic        walk_drain;
  page_t       cur_page;
  logic        cur_is_best;
  page_t       best_page;
  sn_t         best_sn;
  sn_t         best_distance;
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

  assign tail_now = walk_default ? queue_tail : select_page(tail_page, walk_session);
  assign best_tail = best_page == tail_now;
  assign release_flush = !walk_drain && (best_distance < walk_span);
  assign walk_releasable = walk_default || walk_drain || release_flush || (best_sn == walk_pointer);
  assign release_at_pointer = !walk_drain && !release_flush;
  assign release_empties = best_is_head && best_tail;
  assign release_moves_pointer = release_at_pointer && (current_pointer == walk_pointer);
  assign pointer_after = release_moves_pointer ? best_sn + 1'b1 : current_pointer;
  assign walk_op_request = (walk_state == WALK_DECIDE)
                           && (walk_releasable ? (best_tail || best_next_valid) : (walk_span != '0));

  // OPERATION
  logic  behind;
  logic  queue_write;
  logic  queue_new_nonempty;
  page_t queue_new_head;
  page_t queue_new_tail;

  assign behind = !head_verdict.default_queue && sn_behind(head_verdict.sn, current_pointer);

  always_comb begin
    write_front = 1'b0;
    write_tail = 1'b0;
    write_pointer = 1'b0;
    write_base = 1'b0;
    write_mode = 1'b0;
    set_work = 1'b0;
    clear_disable = 1'b0;
    new_nonempty = 1'b1;
    new_head_page = head_page_number;
    new_head_sn = head_verdict.sn;
    new_tail = head_page_number;
    new_pointer = event_head.sn;
    new_base = event_head.sn;
    new_enabled = 1'b0;
    link_write_valid = 1'b0;
    link_write_page = current_tail;
    link_write_next = head_page_number;
    link_write_sn = head_verdict.sn;
    queue_write = 1'b0;
    queue_new_nonempty = 1'b1;
    queue_new_head = queue_head;
    queue_new_tail = queue_tail;

    if (event_go) begin
      case (event_head.kind)
        EVENT_ENABLE: begin
          write_pointer = 1'b1;
          write_base = 1'b1;
          write_mode = 1'b1;
          new_enabled = 1'b1;
        end
        EVENT_DISABLE: begin
          write_mode = 1'b1;
          clear_disable = 1'b1;
          set_work = current_nonempty;
        end
        default: begin
          if (sn_later(event_head.sn, current_pointer)) begin
            write_pointer = 1'b1;
            write_base = !current_nonempty;
            set_work = current_nonempty;
          end
        end
      endcase
    end else if (update_go) begin
      new_pointer = update_head_sn;
      new_base = update_head_sn;
      if (current_enabled && sn_later(update_head_sn, current_pointer)) begin
        write_pointer = 1'b1;
        write_base = !current_nonempty;
        set_work = current_nonempty;
      end
    end else if (verdict_go) begin
      if (head_verdict.default_queue) begin
        queue_write = 1'b1;
        queue_new_tail = head_page_number;
        if (queue_nonempty) begin
          link_write_valid = 1'b1;
          link_write_page = queue_tail;
        end else begin
          queue_new_head = head_page_number;
        end
      end else if (!behind) begin
        write_tail = 1'b1;
        set_work = head_verdict.sn == current_pointer;
        if (current_nonempty) begin
          link_write_valid = 1'b1;
        end else begin
          write_front = 1'b1;
        end
      end
    end else if (walk_go) begin
      if (!walk_releasable) begin
        write_base = 1'b1;
        new_base = walk_pointer;
      end else if (walk_default) begin
        queue_write = 1'b1;
        queue_new_nonempty = !best_tail;
        queue_new_head = best_next_page;
      end else begin
        write_pointer = release_moves_pointer;
        new_pointer = best_sn + 1'b1;
        write_base = 1'b1;
        new_base = release_empties ? pointer_after : best_sn + 1'b1;
        set_work = !release_empties;
        new_nonempty = !best_tail;
        new_head_page = best_next_page;
        new_head_sn = best_next_sn;
        new_tail = best_prev;
        link_write_page = best_prev;
        link_write_next = best_next_page;
        link_write_sn = best_next_sn;
        if (best_is_head) begin
          write_front = 1'b1;
        end else if (best_tail) begin
          write_tail = 1'b1;
        end else begin
          link_write_valid = 1'b1;
        end
      end
    end
  end

  assign release_valid = walk_go && walk_releasable;
  assign release_page = best_page;

  // FREEING DROPPED MPDUS
  logic drop_now;

  assign drop_now = drop_go || (verdict_go && behind);
  assign free_valid = drop_now && (head_pages == 9'd1);
  assign free_page = head_page_number;
  assign job_valid = drop_now && (head_pages > 9'd1);
  assign job_page = head_page_number;
  assign job_pages = head_pages;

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
        if (set_work && (op_session == session_t'(s))) begin
          work[s] <= 1'b1;
        end else if (walk_start && (walk_pick == 6'(s))) begin
          work[s] <= 1'b0;
        end
        if (session_disable_valid && (session_disable == session_t'(s))) begin
          disable_pending[s] <= 1'b1;
        end else if (clear_disable && (op_session == session_t'(s))) begin
          disable_pending[s] <= 1'b0;
        end
      end
    end
  end

  // WALK
  // The walk looks for the buffered MPDU of the smallest SN counted from the base, two cycles a
  // link. It reads only link words of entries that are not the tail, and only an append writes the
  // tail's word, so no read can return a word that changes before its use. Whether an entry is the
  // tail is taken from the flops in the cycle of use, in which no other list operation runs. An
  // entry found as the tail that an append has since passed is read again before it is unlinked.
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

  logic  snap_nonempty;
  page_t snap_head;
  sn_t   snap_head_sn;
  sn_t   snap_base;
  sn_t   snap_pointer;

  assign snap_nonempty = walk_default ? queue_nonempty : select_bit(nonempty, walk_session);
  assign snap_head = walk_default ? queue_head : select_page(head_page, walk_session);
  assign snap_head_sn = select_sn(head_sn, walk_session);
  assign snap_base = select_sn(base, walk_session);
  assign snap_pointer = select_sn(pointer, walk_session);

  page_t step_page;
  sn_t   step_sn;
  sn_t   step_distance;
  logic  step_exact;
  logic  step_better;
  logic  step_tail;

  assign step_page = link_data[15:8];
  assign step_sn = link_data[27:16];
  assign step_distance = step_sn - walk_base;
  assign step_exact = step_sn == walk_base;
  assign step_better = step_exact || (step_distance < best_distance);
  assign step_tail = step_page == tail_now;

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
          if (!snap_nonempty) begin
            walk_state <= WALK_IDLE;
          end else if (walk_default || (snap_head_sn == snap_base) || (snap_head == tail_now)) begin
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
          end else if ((walk_span == '0) || walk_go) begin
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
        walk_span <= snap_pointer - snap_base;
        walk_drain <= select_bit(draining, walk_session);
        cur_page <= snap_head;
        cur_is_best <= 1'b1;
        best_page <= snap_head;
        best_sn <= snap_head_sn;
        best_distance <= snap_head_sn - snap_base;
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
            best_distance <= step_distance;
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

endmodule
