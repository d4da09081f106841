// Block-ack session entries with the two-stage TA and TID lookup and the session registers.
module session_table
  import ack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             ta_valid,
  input  logic [47:0]                      ta,
  input  logic                             header_valid,
  input  mpdu_header_t                     header,
  output logic                             lookup_valid,
  output lookup_t                          lookup,
  input  logic                             fresh_clear_valid,
  input  session_t                         fresh_clear_session,
  input  logic                             win_start_write_valid,
  input  session_t                         win_start_write_session,
  input  sn_t                              win_start_write,
  input  logic                             state_valid,
  input  logic [31:0]                      state_data,
  input  logic                             link_reset,
  input  logic                             rx_active,
  input  logic                             scoreboard_busy,
  output logic                             session_changed_valid,
  output session_t                         session_changed,
  output logic                             session_enable_valid,
  output session_t                         session_enable,
  output sn_t                              session_start_sn,
  output logic                             session_disable_valid,
  output session_t                         session_disable,
  output session_t                         access_session,
  input  sn_t                              access_pointer,      // release pointer of access_session
  input  logic                             access_nonempty,     // MPDUs of access_session are buffered
  input  logic                             reg_session_request,
  input  logic                             reg_session_write,
  input  logic [11:0]                      reg_session_address,
  input  logic [31:0]                      reg_session_write_data,
  output logic                             reg_session_ack,
  output logic [31:0]                      reg_session_read_data,
  output logic                             reg_session_error
);

  localparam int INDEX_BITS = $clog2(SESSIONS);

  // Register offsets within a session's 16 bytes
  localparam logic [1:0] OFFSET_CTRL = 2'd0;
  localparam logic [1:0] OFFSET_TA_LO = 2'd1;
  localparam logic [1:0] OFFSET_TA_HI = 2'd2;
  localparam logic [1:0] OFFSET_SN = 2'd3;

  // ENTRIES
  logic [SESSIONS-1:0]              entry_enable;
  logic [SESSIONS-1:0][31:0]        entry_ta_low;     // TA bytes 0 to 3
  logic [SESSIONS-1:0][15:0]        entry_ta_high;    // TA bytes 4 and 5
  logic [SESSIONS-1:0][3:0]         entry_tid;
  logic [SESSIONS-1:0]              entry_bitmap_256;
  logic [SESSIONS-1:0][8:0]         entry_win_size;
  logic [SESSIONS-1:0][SN_BITS-1:0] entry_win_start;  // the starting SN while disabled
  logic [SESSIONS-1:0]              entry_fresh;
  logic [SESSIONS-1:0]              entry_paused;

  // REGISTER ACCESS DECODE
  logic                  pending_write;         // a write waits for the end of PPDU work
  logic                  write_waiting;
  logic                  write_now;
  logic                  read_now;
  logic [INDEX_BITS-1:0] access_index;
  logic [1:0]            access_offset;
  logic                  access_mapped;
  logic                  access_enabled;
  logic                  enable_bit;
  logic                  write_error;
  logic                  do_enable;
  logic                  do_disable;
  logic                  do_fields;
  logic                  do_ta_lo;
  logic                  do_ta_hi;
  logic                  do_sn;
  logic [8:0]            buffer_size;

  assign write_waiting = (reg_session_request && reg_session_write) || pending_write;
  assign write_now = write_waiting && !rx_active && !scoreboard_busy;
  assign read_now = reg_session_request && !reg_session_write;

  assign access_session = reg_session_address[8:4];
  assign access_index = access_session[INDEX_BITS-1:0];
  assign access_offset = reg_session_address[3:2];
  assign access_mapped = (reg_session_address[11:9] == 3'b001) && (int'(access_session) < SESSIONS);
  assign access_enabled = entry_enable[access_index];
  assign enable_bit = reg_session_write_data[0];

  // Enabled: only a disable is taken. Disabled: every write is taken but an enable while
  // the session still has buffered MPDUs.
  always_comb begin
    do_enable = 1'b0;
    do_disable = 1'b0;
    do_fields = 1'b0;
    do_ta_lo = 1'b0;
    do_ta_hi = 1'b0;
    do_sn = 1'b0;
    write_error = 1'b0;
    if (!access_mapped) begin
      write_error = 1'b1;
    end else if (access_enabled) begin
      if (access_offset == OFFSET_CTRL && !enable_bit) begin
        do_disable = 1'b1;
      end else begin
        write_error = 1'b1;
      end
    end else begin
      case (access_offset)
        OFFSET_CTRL: begin
          if (!enable_bit) begin
            do_fields = 1'b1;
          end else if (access_nonempty) begin
            write_error = 1'b1;
          end else begin
            do_enable = 1'b1;
            do_fields = 1'b1;
          end
        end
        OFFSET_TA_LO: do_ta_lo = 1'b1;
        OFFSET_TA_HI: do_ta_hi = 1'b1;
        OFFSET_SN:    do_sn = 1'b1;
      endcase
    end
  end

  // Buffer size 0 reads as 1 and is limited to the bitmap length
  always_comb begin
    if (reg_session_write_data[24:16] == 9'd0) begin
      buffer_size = 9'd1;
    end else if (!reg_session_write_data[1] && reg_session_write_data[24:16] > 9'd64) begin
      buffer_size = 9'd64;
    end else if (reg_session_write_data[24:16] > 9'd256) begin
      buffer_size = 9'd256;
    end else begin
      buffer_size = reg_session_write_data[24:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= write_waiting && !write_now;
    end
  end

  // ENTRY BANKS
  for (genvar s = 0; s < SESSIONS; s++) begin : g_entry
    logic        selected;
    logic        ta_lo_write;
    logic        ta_hi_write;
    logic        fields_write;
    logic        win_start_load;
    logic        win_start_from_scoreboard;
    logic        ta_lo_clk;
    logic        ta_hi_clk;
    logic        fields_clk;
    logic        win_start_clk;
    logic [31:0] ta_low;
    logic [15:0] ta_high;
    logic [3:0]  tid;
    logic        bitmap_256;
    logic [8:0]  win_size;
    sn_t         win_start;

    assign selected = write_now && (access_session == session_t'(s));
    assign ta_lo_write = selected && do_ta_lo;
    assign ta_hi_write = selected && do_ta_hi;
    assign fields_write = selected && do_fields;
    assign win_start_from_scoreboard = win_start_write_valid && (win_start_write_session == session_t'(s));
    assign win_start_load = (selected && do_sn) || win_start_from_scoreboard;

    clock_gate u_ta_lo_gate (
      .clk         (clk),
      .enable      (ta_lo_write),
      .test_enable (test_enable),
      .gated_clk   (ta_lo_clk)
    );

    clock_gate u_ta_hi_gate (
      .clk         (clk),
      .enable      (ta_hi_write),
      .test_enable (test_enable),
      .gated_clk   (ta_hi_clk)
    );

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_write),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    clock_gate u_win_start_gate (
      .clk         (clk),
      .enable      (win_start_load),
      .test_enable (test_enable),
      .gated_clk   (win_start_clk)
    );

    always_ff @(posedge ta_lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        ta_low <= '0;
      end else begin
        ta_low <= reg_session_write_data;
      end
    end

    always_ff @(posedge ta_hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        ta_high <= '0;
      end else begin
        ta_high <= reg_session_write_data[15:0];
      end
    end

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        tid <= '0;
        bitmap_256 <= 1'b0;
        win_size <= '0;
      end else begin
        tid <= reg_session_write_data[7:4];
        bitmap_256 <= reg_session_write_data[1];
        win_size <= buffer_size;
      end
    end

    // The scoreboard writes back only while busy, so it never meets a register write.
    always_ff @(posedge win_start_clk or negedge rst_n) begin
      if (!rst_n) begin
        win_start <= '0;
      end else if (win_start_from_scoreboard) begin
        win_start <= win_start_write;
      end else begin
        win_start <= reg_session_write_data[SN_BITS-1:0];
      end
    end

    assign entry_ta_low[s] = ta_low;
    assign entry_ta_high[s] = ta_high;
    assign entry_tid[s] = tid;
    assign entry_bitmap_256[s] = bitmap_256;
    assign entry_win_size[s] = win_size;
    assign entry_win_start[s] = win_start;

    // Enable, fresh and pause flags
    logic state_here;
    logic pause_request;
    logic resume_request;

    assign state_here = state_valid && (state_data[20:16] == 5'(s)) && entry_enable[s];
    assign pause_request = state_here && (state_data[31:28] == STATE_PAUSE);
    assign resume_request = state_here && (state_data[31:28] == STATE_RESUME);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_enable[s] <= 1'b0;
        entry_fresh[s] <= 1'b0;
        entry_paused[s] <= 1'b0;
      end else begin
        if (selected && do_enable) begin
          entry_enable[s] <= 1'b1;
        end else if (selected && do_disable) begin
          entry_enable[s] <= 1'b0;
        end

        if (selected && do_enable) begin
          entry_fresh[s] <= 1'b1;
        end else if (fresh_clear_valid && (fresh_clear_session == session_t'(s))) begin
          entry_fresh[s] <= 1'b0;
        end

        if (link_reset || (selected && (do_enable || do_disable))) begin
          entry_paused[s] <= 1'b0;
        end else if (pause_request) begin
          entry_paused[s] <= 1'b1;
        end else if (resume_request) begin
          entry_paused[s] <= 1'b0;
        end
      end
    end
  end

  // REGISTER RESPONSE
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (access_mapped) begin
      case (access_offset)
        OFFSET_CTRL: begin
          read_data[0] = entry_enable[access_index];
          read_data[1] = entry_bitmap_256[access_index];
          read_data[7:4] = entry_tid[access_index];
          read_data[24:16] = entry_win_size[access_index];
        end
        OFFSET_TA_LO: read_data = entry_ta_low[access_index];
        OFFSET_TA_HI: read_data[15:0] = entry_ta_high[access_index];
        OFFSET_SN: begin
          read_data[11:0] = entry_win_start[access_index];
          read_data[27:16] = access_pointer;
          read_data[30] = access_nonempty;
          read_data[31] = entry_paused[access_index];
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_session_ack <= 1'b0;
      reg_session_error <= 1'b0;
      reg_session_read_data <= '0;
    end else begin
      reg_session_ack <= read_now || write_now;
      reg_session_error <= (read_now && !access_mapped) || (write_now && write_error);
      reg_session_read_data <= read_now ? read_data : '0;
    end
  end

  // SESSION CHANGES
  logic                  change_now;
  logic                  change_clk;
  logic [INDEX_BITS-1:0] changed_session;

  assign change_now = write_now && (do_enable || do_disable);

  clock_gate u_change_gate (
    .clk         (clk),
    .enable      (change_now),
    .test_enable (test_enable),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_session <= '0;
      session_start_sn <= '0;
    end else begin
      changed_session <= access_index;
      session_start_sn <= entry_win_start[access_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session_enable_valid <= 1'b0;
      session_disable_valid <= 1'b0;
    end else begin
      session_enable_valid <= write_now && do_enable;
      session_disable_valid <= write_now && do_disable;
    end
  end

  assign session_changed_valid = session_enable_valid || session_disable_valid;
  assign session_changed = session_t'(changed_session);
  assign session_enable = session_t'(changed_session);
  assign session_disable = session_t'(changed_session);

  // LOOKUP STAGE 1: TA AGAINST EVERY ENTRY
  logic [SESSIONS-1:0] ta_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ta_match <= '0;
    end else if (ta_valid) begin
      for (int s = 0; s < SESSIONS; s++) begin
        ta_match[s] <= {entry_ta_high[s], entry_ta_low[s]} == ta;
      end
    end
  end

  // LOOKUP STAGE 2: TID, ENABLE, LOWEST MATCHING ENTRY
  logic [SESSIONS-1:0]   candidate;
  logic [SESSIONS-1:0]   chosen;                // one-hot, lowest candidate
  logic                  session_class;
  logic [INDEX_BITS-1:0] chosen_session;
  logic                  chosen_bitmap_256;
  logic [8:0]            chosen_win_size;
  sn_t                   chosen_win_start;
  logic                  chosen_fresh;
  logic                  chosen_paused;
  logic                  lookup_clk;

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      candidate[s] = ta_match[s] && entry_enable[s] && (entry_tid[s] == header.tid);
    end
  end

  assign chosen = candidate & ~(candidate - 1'b1);
  assign session_class = (header.class_code == CLASS_QOS_DATA) || (header.class_code == CLASS_QOS_NULL) ||
                         (header.class_code == CLASS_BAR);

  always_comb begin
    chosen_session = '0;
    chosen_bitmap_256 = 1'b0;
    chosen_win_size = '0;
    chosen_win_start = '0;
    chosen_fresh = 1'b0;
    chosen_paused = 1'b0;
    for (int s = 0; s < SESSIONS; s++) begin
      chosen_session = chosen_session | ({INDEX_BITS{chosen[s]}} & INDEX_BITS'(s));
      chosen_bitmap_256 = chosen_bitmap_256 | (chosen[s] & entry_bitmap_256[s]);
      chosen_win_size = chosen_win_size | ({9{chosen[s]}} & entry_win_size[s]);
      chosen_win_start = chosen_win_start | ({SN_BITS{chosen[s]}} & entry_win_start[s]);
      chosen_fresh = chosen_fresh | (chosen[s] & entry_fresh[s]);
      chosen_paused = chosen_paused | (chosen[s] & entry_paused[s]);
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  logic                  lookup_hit;
  frame_class_t          lookup_class;
  mpdu_header_t          lookup_header;
  logic [INDEX_BITS-1:0] lookup_session;
  logic                  lookup_bitmap_256;
  logic [8:0]            lookup_win_size;
  sn_t                   lookup_win_start;
  logic                  lookup_fresh;
  logic                  lookup_paused;

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_class <= CLASS_OTHER;
    end else begin
      lookup_hit <= (candidate != '0) && session_class;
      lookup_class <= header.class_code;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_header <= header;
    lookup_session <= chosen_session;
    lookup_bitmap_256 <= chosen_bitmap_256;
    lookup_win_size <= chosen_win_size;
    lookup_win_start <= chosen_win_start;
    lookup_fresh <= chosen_fresh;
    lookup_paused <= chosen_paused;
  end

  always_comb begin
    lookup.header = lookup_header;
    lookup.header.class_code = lookup_class;
    lookup.hit = lookup_hit;
    lookup.session = session_t'(lookup_session);
    lookup.bitmap_256 = lookup_bitmap_256;
    lookup.win_size = lookup_win_size;
    lookup.win_start = lookup_win_start;
    lookup.fresh = lookup_fresh;
    lookup.paused = lookup_paused;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= header_valid;
    end
  end

endmodule
