// Block-ack scoreboard with the working bitmap, SN classification, window moves, reply decision and write-back.
module scoreboard
  import ack_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic           ppdu_start,
  input  ppdu_info_t     ppdu_info,
  input  logic           ppdu_end,
  input  logic           lookup_valid,
  input  lookup_t        lookup,
  input  logic           mpdu_end_valid,
  input  mpdu_end_t      mpdu_end,
  input  logic           store_done_valid,
  input  logic           store_ok,
  input  logic           session_changed_valid,
  input  session_t       session_changed,

  output logic           bitmap_write_enable,
  output logic [3:0]     bitmap_write_mask,
  output logic [7:0]     bitmap_write_address,
  output logic [31:0]    bitmap_write_data,
  output logic           bitmap_read_enable,
  output logic [7:0]     bitmap_read_address,
  input  logic [31:0]    bitmap_read_data,

  output logic           verdict_valid,
  output verdict_t       verdict,
  output logic           window_move_valid,
  output window_move_t   window_move,
  output logic           fresh_clear_valid,
  output session_t       fresh_clear_session,
  output logic           win_start_write_valid,
  output session_t       win_start_write_session,
  output sn_t            win_start_write,

  output logic           reply_request_valid,
  output reply_request_t reply_request,
  output logic [255:0]   bitmap,
  input  logic           reply_busy,
  output logic           scoreboard_busy
);

  // MPDU QUEUE ENTRY
  // A 256-bit load ends ten cycles after its lookup and MPDU ends are at least two cycles apart,
  // so five MPDUs can wait for verdicts. One of them is still in the end register below.
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    ENTRY_FINAL = 2'd0,                         // verdict known at the MPDU end
    ENTRY_DATA  = 2'd1,                         // QoS data of the PPDU's session
    ENTRY_BAR   = 2'd2                          // BAR of the PPDU's session
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t kind;
    logic        keep;
    logic        default_queue;
    session_t    session;
    sn_t         sn;
    sn_t         target;                        // WinStart after a move: the SSN, or SN - WinSize + 1
    logic        accept_allowed;                // buffered whole and the session not paused
    logic        ack_request;                   // a lone QoS data MPDU with ack policy 0
  } entry_t;

  // THERMOMETER OF BITMAP POSITIONS AT OR ABOVE A POSITION
  // Kept as its word and bit parts, which are registered, and expanded to 256 bits after the register.
  typedef struct packed {
    logic [7:0]  word_above;                    // words after the position's word
    logic [7:0]  word_at;                       // the position's word
    logic [31:0] bit_from;                      // bits at or above the position's bit
  } thermometer_t;

  function automatic thermometer_t thermometer(input logic [7:0] position);
    thermometer_t result;
    for (int w = 0; w < 8; w++) begin
      result.word_above[w] = 3'(w) > position[7:5];
      result.word_at[w]    = 3'(w) == position[7:5];
    end
    for (int b = 0; b < 32; b++) begin
      result.bit_from[b] = 5'(b) >= position[4:0];
    end
    return result;
  endfunction

  function automatic logic [255:0] at_or_above(input thermometer_t parts);
    logic [255:0] result;
    for (int p = 0; p < 256; p++) begin
      result[p] = parts.word_above[p / 32] | (parts.word_at[p / 32] & parts.bit_from[p % 32]);
    end
    return result;
  endfunction

  // SN DIFFERENCE BY NIBBLES
  // Each borrow only selects between the two results of the next nibble, because synthesis builds
  // a plain difference as one chain of full adders, too slow for the classification.
  function automatic sn_t sn_difference(input sn_t minuend, input sn_t subtrahend);
    logic [4:0] low;
    logic [4:0] middle [2];
    logic [4:0] high [2];
    logic [4:0] middle_selected;
    low = {1'b0, minuend[3:0]} - {1'b0, subtrahend[3:0]};
    for (int borrow = 0; borrow < 2; borrow++) begin
      middle[borrow] = {1'b0, minuend[7:4]} - {1'b0, subtrahend[7:4]} - 5'(borrow);
      high[borrow]   = {1'b0, minuend[11:8]} - {1'b0, subtrahend[11:8]} - 5'(borrow);
    end
    middle_selected = middle[low[4]];
    return {high[middle_selected[4]][3:0], middle_selected[3:0], low[3:0]};
  endfunction

  // The sign bit alone, from comparisons of the lower eleven bits in three groups.
  function automatic logic sn_sign(input sn_t minuend, input sn_t subtrahend);
    logic below;
    below = minuend[3:0] < subtrahend[3:0];
    below = (minuend[7:4] < subtrahend[7:4]) || ((minuend[7:4] == subtrahend[7:4]) && below);
    below = (minuend[10:8] < subtrahend[10:8]) || ((minuend[10:8] == subtrahend[10:8]) && below);
    return minuend[SN_BITS-1] ^ subtrahend[SN_BITS-1] ^ below;
  endfunction

  function automatic logic [2:0] next_word(input logic [2:0] word, input logic long_bitmap);
    return long_bitmap ? word + 3'd1 : {2'b00, ~word[0]};
  endfunction

  // DELAYED MPDU END
  // The end is handled one cycle late so that a lookup given in the same cycle is already captured.
  logic         end_valid;
  logic         end_fcs_ok;
  frame_class_t end_class;
  logic         end_stored;
  logic         end_of_ppdu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid   <= 1'b0;
      end_fcs_ok  <= 1'b0;
      end_class   <= CLASS_OTHER;
      end_stored  <= 1'b0;
      end_of_ppdu <= 1'b0;
    end else begin
      end_valid   <= mpdu_end_valid;
      end_fcs_ok  <= mpdu_end.fcs_ok;
      end_class   <= mpdu_end.class_code;
      end_stored  <= store_done_valid && store_ok;
      end_of_ppdu <= ppdu_end;
    end
  end

  // LOOKUP CAPTURE
  logic        lookup_seen;
  logic        lookup_clk;
  logic        pending_hit;
  session_t    pending_session;
  sn_t         pending_sn;
  logic [1:0]  pending_ack_policy;
  logic        pending_paused;
  logic [3:0]  pending_tid;
  logic [47:0] pending_ta;
  logic [15:0] pending_duration;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    pending_hit        <= lookup.hit;
    pending_session    <= lookup.session;
    pending_sn         <= lookup.header.sn;
    pending_ack_policy <= lookup.header.ack_policy;
    pending_paused     <= lookup.paused;
    pending_tid        <= lookup.header.tid;
    pending_ta         <= lookup.header.ta;
    pending_duration   <= lookup.header.duration;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_seen <= 1'b0;
    end else if (lookup_valid) begin
      lookup_seen <= 1'b1;
    end else if (end_valid) begin
      lookup_seen <= 1'b0;
    end
  end

  // WORKING REGISTER STATE
  logic            tag_valid;                   // the working register holds or loads tag_session
  session_t        tag_session;
  logic            tag_fresh;                   // loaded as zeros, not yet written back
  logic            loaded;
  sn_t             win_start;
  logic [7:0]      win_size_less_one;
  logic            bitmap_256;
  logic [7:0][31:0] working;

  assign bitmap = working;

  // LOAD START
  logic       tag_match;
  logic       load_start;
  logic       fresh_start;
  logic [2:0] start_word;
  logic       fixed;                            // the PPDU's session is fixed

  assign tag_match   = tag_valid && (tag_session == lookup.session);
  assign load_start  = lookup_valid && lookup.hit && !fixed && !tag_match;
  assign fresh_start = load_start && lookup.fresh;
  assign start_word  = lookup.bitmap_256 ? lookup.win_start[7:5] : {2'b00, lookup.win_start[5]};

  // BITMAP READS
  logic       load_issuing;
  logic [2:0] load_word;
  logic [2:0] load_left;                        // reads after the one at load_word
  logic       stage1_valid;
  logic       stage1_last;
  logic [2:0] stage1_word;
  logic       stage2_valid;
  logic       stage2_last;
  logic [2:0] stage2_word;
  logic       capture_clk;
  logic [31:0] read_word;
  logic       copy_enable;

  always_comb begin
    if (load_start) begin
      bitmap_read_enable  = !lookup.fresh;
      bitmap_read_address = {lookup.session, start_word};
    end else begin
      bitmap_read_enable  = load_issuing;
      bitmap_read_address = {tag_session, load_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_issuing <= 1'b0;
      load_word    <= '0;
      load_left    <= '0;
      stage1_valid <= 1'b0;
      stage1_last  <= 1'b0;
      stage1_word  <= '0;
      stage2_valid <= 1'b0;
      stage2_last  <= 1'b0;
      stage2_word  <= '0;
    end else begin
      if (load_start) begin
        load_issuing <= !lookup.fresh;
        load_word    <= next_word(start_word, lookup.bitmap_256);
        load_left    <= lookup.bitmap_256 ? 3'd6 : 3'd0;
      end else if (load_issuing) begin
        load_word <= next_word(load_word, bitmap_256);
        load_left <= load_left - 3'd1;
        if (load_left == 3'd0) begin
          load_issuing <= 1'b0;
        end
      end
      stage1_valid <= bitmap_read_enable;
      stage1_last  <= load_start ? 1'b0 : load_issuing && (load_left == 3'd0);
      stage1_word  <= bitmap_read_address[2:0];
      stage2_valid <= stage1_valid && !load_start;
      stage2_last  <= stage1_last;
      stage2_word  <= stage1_word;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // Read data goes straight into this register, because it settles late in the cycle.
  always_ff @(posedge capture_clk) begin
    read_word <= bitmap_read_data;
  end

  assign copy_enable = stage2_valid && !load_start;

  // QUEUE HEAD
  entry_t                     queue [QUEUE_DEPTH];
  logic [2:0]                 queue_count;
  entry_t                     head;
  logic                       head_valid;
  logic                       pop;
  logic                       apply_data;
  logic                       apply_bar;

  assign head       = queue[0];
  assign head_valid = queue_count != 3'd0;
  assign pop        = head_valid && ((head.kind == ENTRY_FINAL) || loaded);
  assign apply_data = pop && (head.kind == ENTRY_DATA);
  assign apply_bar  = pop && (head.kind == ENTRY_BAR);

  // SN CLASSIFICATION
  // The head is classified and WinStart moved in the cycle of the pop, and the bitmap bits follow
  // one cycle later from registered operands. The window end is compared through the entry's
  // target, which already holds the SN less WinSize - 1.
  sn_t        distance;
  logic       behind;
  logic       later;
  logic       in_window;
  logic       ahead;
  logic [7:0] position;
  logic       bit_held;
  logic       bit_leaves;
  logic       bit_set;
  logic       duplicate;
  logic       accept;
  logic       move;

  assign distance  = sn_difference(head.target, win_start);
  assign behind    = sn_sign(head.sn, win_start);
  assign later     = (head.target != win_start) && !sn_sign(head.target, win_start);
  assign in_window = !behind && !later;
  assign ahead     = !behind && later;
  assign position  = bitmap_256 ? head.sn[7:0] : {2'b00, head.sn[5:0]};
  assign bit_held  = bitmap[position];
  assign duplicate = in_window && bit_held;
  assign accept    = apply_data && head.accept_allowed && !behind && (later || !bit_set);
  assign move      = ahead && (apply_bar || (apply_data && head.accept_allowed));

  // BIT OF THE PENDING UPDATE
  // The update of the previous entry is not yet in the register, so its set bit and its
  // cleared range are applied to the bit read here.
  logic       update_move;
  logic       update_accept;
  logic       update_whole;
  logic       update_wraps;
  logic [7:0] update_position;
  logic [7:0] update_old_position;
  logic [7:0] update_new_position;
  thermometer_t update_old_parts;
  thermometer_t update_new_parts;

  assign bit_leaves = update_whole ||
                      ((position >= update_old_position) ^ (position >= update_new_position) ^ update_wraps);
  assign bit_set    = (bit_held && !(update_move && bit_leaves)) || (update_accept && (position == update_position));

  // WINDOW MOVE
  logic       whole_bitmap;
  logic [7:0] old_position;
  logic [7:0] new_position;
  logic       wraps;
  sn_t        start_after;
  logic       update_clk;

  assign whole_bitmap = distance >= (bitmap_256 ? 12'd256 : 12'd64);
  assign old_position = bitmap_256 ? win_start[7:0] : {2'b00, win_start[5:0]};
  assign new_position = bitmap_256 ? head.target[7:0] : {2'b00, head.target[5:0]};
  assign wraps        = old_position > new_position;
  assign start_after  = move ? head.target : win_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_move   <= 1'b0;
      update_accept <= 1'b0;
    end else begin
      update_move   <= move;
      update_accept <= accept;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (move || accept),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_whole        <= whole_bitmap;
    update_wraps        <= wraps;
    update_position     <= position;
    update_old_position <= old_position;
    update_new_position <= new_position;
    update_old_parts    <= thermometer(old_position);
    update_new_parts    <= thermometer(new_position);
  end

  // WORKING REGISTER UPDATE
  // The bits of the SNs that leave are cleared in one step with a mask of the circular range
  // from the old to the new WinStart, or of every bit when the move reaches the bitmap length.
  logic         update_valid;
  logic [255:0] leaving;
  logic [255:0] receiving;
  logic [255:0] applied;
  logic [7:0]   working_enable;
  logic [7:0]   working_clk;

  assign update_valid = update_move || update_accept;
  assign leaving      = {256{update_whole}} |
                        (at_or_above(update_old_parts) ^ at_or_above(update_new_parts) ^ {256{update_wraps}});
  assign receiving    = 256'(1) << update_position;
  assign applied      = (bitmap & ~(leaving & {256{update_move}})) | (receiving & {256{update_accept}});

  for (genvar w = 0; w < 8; w++) begin : g_working
    assign working_enable[w] = fresh_start || update_valid || (copy_enable && (stage2_word == 3'(w)));

    clock_gate u_working_gate (
      .clk         (clk),
      .enable      (working_enable[w]),
      .test_enable (test_enable),
      .gated_clk   (working_clk[w])
    );

    logic [31:0] word_bits;

    always_ff @(posedge working_clk[w]) begin
      if (fresh_start) begin
        word_bits <= '0;
      end else if (update_valid) begin
        word_bits <= applied[32 * w +: 32];
      end else begin
        word_bits <= read_word;
      end
    end

    assign working[w] = word_bits;
  end

  // TAG AND WINDOW
  logic decide;
  logic writeback_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid         <= 1'b0;
      tag_session       <= '0;
      tag_fresh         <= 1'b0;
      loaded            <= 1'b0;
      win_start         <= '0;
      win_size_less_one <= '0;
      bitmap_256        <= 1'b0;
    end else begin
      if (load_start) begin
        tag_valid         <= 1'b1;
        tag_session       <= lookup.session;
        tag_fresh         <= lookup.fresh;
        loaded            <= lookup.fresh;
        win_start         <= lookup.win_start;
        win_size_less_one <= 8'(lookup.win_size - 9'd1);
        bitmap_256        <= lookup.bitmap_256;
      end else begin
        if (session_changed_valid && (session_changed == tag_session)) begin
          tag_valid <= 1'b0;
        end
        if (copy_enable && stage2_last) begin
          loaded <= 1'b1;
        end
        if (writeback_done) begin
          tag_fresh <= 1'b0;
        end
        win_start <= start_after;
      end
    end
  end

  // MPDU CLASSIFICATION AT THE END
  logic   is_qos_data;
  logic   is_qos_null;
  logic   is_bar;
  logic   is_plain;
  logic   is_group;
  logic   end_hit;
  logic   session_mpdu;
  logic   own_session;
  logic   normal_ack;
  logic   ask_block_ack;
  logic   ask_ack;
  entry_t new_entry;

  assign is_qos_data  = end_class == CLASS_QOS_DATA;
  assign is_qos_null  = end_class == CLASS_QOS_NULL;
  assign is_bar       = end_class == CLASS_BAR;
  assign is_plain     = end_class == CLASS_PLAIN;
  assign is_group     = end_class == CLASS_GROUP;
  assign end_hit      = lookup_seen && pending_hit;
  assign session_mpdu = end_fcs_ok && end_hit;
  assign own_session  = session_mpdu && tag_valid && (pending_session == tag_session);
  assign normal_ack   = pending_ack_policy == 2'd0;

  assign ask_block_ack = own_session && normal_ack && (is_bar || (ppdu_info.aggregated && (is_qos_data || is_qos_null)));
  assign ask_ack       = !ppdu_info.aggregated && end_fcs_ok &&
                         ((is_qos_null && normal_ack) ||
                          (is_qos_data && !end_hit && normal_ack && end_stored) ||
                          (is_plain && end_stored));

  always_comb begin
    new_entry.kind           = ENTRY_FINAL;
    new_entry.keep           = end_fcs_ok && end_stored && (is_group || is_plain || (is_qos_data && !end_hit));
    new_entry.default_queue  = !(is_qos_data && end_hit);
    new_entry.session        = pending_session;
    new_entry.sn             = pending_sn;
    new_entry.target         = is_bar ? pending_sn : sn_difference(pending_sn, sn_t'(win_size_less_one));
    new_entry.accept_allowed = end_stored && !pending_paused;
    new_entry.ack_request    = !ppdu_info.aggregated && normal_ack;
    if (own_session && is_qos_data) begin
      new_entry.kind = ENTRY_DATA;
    end else if (own_session && is_bar) begin
      new_entry.kind = ENTRY_BAR;
    end
  end

  // QUEUE
  logic       push;
  logic       queue_clk;
  logic [2:0] write_slot;

  assign push       = end_valid;
  assign write_slot = queue_count - 3'(pop);

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    always_ff @(posedge queue_clk) begin
      if (push && (write_slot == 3'(i))) begin
        queue[i] <= new_entry;
      end else if (pop && (i < QUEUE_DEPTH - 1)) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // PPDU STATE
  logic ppdu_active;
  logic ppdu_ended;
  logic block_ack_due;
  logic ack_due;
  logic ack_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppdu_active   <= 1'b0;
      ppdu_ended    <= 1'b0;
      fixed         <= 1'b0;
      block_ack_due <= 1'b0;
      ack_due       <= 1'b0;
    end else if (ppdu_start) begin
      ppdu_active   <= 1'b1;
      ppdu_ended    <= 1'b0;
      fixed         <= 1'b0;
      block_ack_due <= 1'b0;
      ack_due       <= 1'b0;
    end else begin
      if (end_of_ppdu) begin
        ppdu_ended <= 1'b1;
      end
      if (decide) begin
        ppdu_active <= 1'b0;
      end
      if (end_valid && session_mpdu) begin
        fixed <= 1'b1;
      end
      if (end_valid && ask_block_ack) begin
        block_ack_due <= 1'b1;
      end
      if ((end_valid && ask_ack) || ack_now) begin
        ack_due <= 1'b1;
      end
    end
  end

  // REPLY FIELDS OF THE FRAME THAT ASKED
  logic        reply_clk;
  logic [47:0] reply_receiver;
  logic [3:0]  reply_tid;
  logic [15:0] reply_duration;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (end_valid && (ask_block_ack || !ppdu_info.aggregated)),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_receiver <= pending_ta;
    reply_tid      <= pending_tid;
    reply_duration <= pending_duration;
  end

  // REPLY DECISION
  // Raised in the cycle that classifies the last held MPDU, so the first reply word is registered
  // in parallel with its bitmap update. A lone MPDU never follows a pending update, so its ACK
  // reads the duplicate bit from the register.
  assign ack_now = apply_data && head.ack_request && (head.accept_allowed || behind || duplicate);
  assign decide  = ppdu_active && ppdu_ended &&
                   ((queue_count == 3'd0) || ((queue_count == 3'd1) && pop)) &&
                   (!fixed || loaded);

  assign reply_request_valid      = decide && (block_ack_due || ack_due || ack_now);
  assign reply_request.kind       = !block_ack_due ? REPLY_ACK : (bitmap_256 ? REPLY_BA256 : REPLY_BA64);
  assign reply_request.receiver   = reply_receiver;
  assign reply_request.tid        = reply_tid;
  assign reply_request.win_start  = start_after;
  assign reply_request.duration   = reply_duration;
  assign reply_request.rate_index = ppdu_info.rate_index;
  assign reply_request.format     = ppdu_info.format;

  // VERDICTS AND WINDOW MOVES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid     <= 1'b0;
      verdict           <= '0;
      window_move_valid <= 1'b0;
      window_move       <= '0;
    end else begin
      verdict_valid     <= pop;
      window_move_valid <= move;
      if (pop) begin
        verdict.keep          <= (head.kind == ENTRY_DATA) ? accept : head.keep;
        verdict.default_queue <= head.default_queue;
        verdict.session       <= head.session;
        verdict.sn            <= head.sn;
      end
      if (pop) begin
        window_move.session   <= tag_session;
        window_move.win_start <= head.target;
      end
    end
  end

  // WRITE-BACK
  // It starts one cycle after the decision, once the last bitmap update is in the register.
  logic       writeback_start;
  logic       writeback_active;
  logic [2:0] writeback_word;
  logic       writeback_last;

  assign writeback_last = writeback_word == (bitmap_256 ? 3'd7 : 3'd1);
  assign writeback_done = writeback_active && writeback_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_start  <= 1'b0;
      writeback_active <= 1'b0;
      writeback_word   <= '0;
    end else begin
      writeback_start <= decide && fixed;
      if (writeback_start) begin
        writeback_active <= 1'b1;
        writeback_word   <= '0;
      end else if (writeback_active) begin
        writeback_word <= writeback_word + 3'd1;
        if (writeback_last) begin
          writeback_active <= 1'b0;
        end
      end
    end
  end

  assign bitmap_write_enable     = writeback_active;
  assign bitmap_write_mask       = 4'hF;
  assign bitmap_write_address    = {tag_session, writeback_word};
  assign bitmap_write_data       = working[writeback_word];
  assign win_start_write_valid   = writeback_done;
  assign win_start_write_session = tag_session;
  assign win_start_write         = win_start;
  assign fresh_clear_valid       = writeback_done && tag_fresh;
  assign fresh_clear_session     = tag_session;

  // BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoreboard_busy <= 1'b0;
    end else begin
      scoreboard_busy <= ppdu_start || ppdu_active || load_start || load_issuing || stage1_valid || stage2_valid ||
                         (decide && fixed) || writeback_start || writeback_active || reply_request_valid || reply_busy;
    end
  end

  // ASSERTIONS
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && (queue_count == 3'(QUEUE_DEPTH))));
  first_match_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    !(end_valid && session_mpdu && !fixed && !own_session));
  start_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !(ppdu_start && scoreboard_busy));
  // A session write decided in the cycle in which the parser accepts a start reaches the
  // scoreboard in the PPDU's first active cycle, still ahead of its first lookup.
  change_during_ppdu: assert property (@(posedge clk) disable iff (!rst_n)
    !(session_changed_valid && ppdu_active && !$past(ppdu_start)));
  lone_after_update: assert property (@(posedge clk) disable iff (!rst_n)
    !(apply_data && head.ack_request && update_valid));
  update_during_load: assert property (@(posedge clk) disable iff (!rst_n)
    !(update_valid && (fresh_start || copy_enable)));

endmodule
