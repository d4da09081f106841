// A bank of block-ack session entries with its own lookup stages and register answers.
module session_bank
  import ack_pkg::*;
#(
  parameter int FIRST = 0,                      // first session of the bank
  parameter int COUNT = SESSIONS                // sessions in the bank
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // LOOKUP KEY AND RESULT
  input  logic         key_ta_valid,
  input  logic [47:0]  key_ta,
  input  logic         key_tid_valid,
  input  logic [3:0]   key_tid,
  output bank_result_t result,                  // registered at key_tid_valid

  // SESSION EVENTS
  input  logic         fresh_clear_valid,
  input  session_t     fresh_clear_session,
  input  logic         win_start_write_valid,
  input  session_t     win_start_write_session,
  input  sn_t          win_start_write,
  input  logic         pause_valid,
  input  logic         resume_valid,
  input  session_t     state_session,
  input  logic         link_reset,

  // REGISTER ACCESS
  input  logic         write_now,
  input  logic         read_now,
  input  logic         access_block,            // the address lies in the session registers
  input  session_t     access_session,
  input  logic [1:0]   access_offset,
  input  logic [31:0]  write_data,
  input  logic         access_nonempty,
  output logic         answer_error,
  output logic [31:0]  answer_data,             // zero unless this bank answered a read
  output logic         enable_event,
  output logic         disable_event,
  output sn_t          change_start_sn          // starting SN of the session that changed in this bank
);

  localparam int LAST = FIRST + COUNT;

  // The bank that ends at SESSIONS also answers every unmapped session, with the error.
  localparam bit OPEN_END = LAST == SESSIONS;

  // Register offsets within a session's 16 bytes
  localparam logic [1:0] OFFSET_CTRL = 2'd0;
  localparam logic [1:0] OFFSET_TA_LO = 2'd1;
  localparam logic [1:0] OFFSET_TA_HI = 2'd2;
  localparam logic [1:0] OFFSET_SN = 2'd3;

  // ENTRIES
  logic [COUNT-1:0]              entry_enable;
  logic [COUNT-1:0][31:0]        entry_ta_low;     // TA bytes 0 to 3
  logic [COUNT-1:0][15:0]        entry_ta_high;    // TA bytes 4 and 5
  logic [COUNT-1:0][3:0]         entry_tid;
  logic [COUNT-1:0]              entry_bitmap_256;
  logic [COUNT-1:0][8:0]         entry_win_size;
  logic [COUNT-1:0][SN_BITS-1:0] entry_start_sn;   // last SESSION_SN write
  logic [COUNT-1:0][SN_BITS-1:0] entry_win_start;  // running WinStart
  logic [COUNT-1:0]              entry_fresh;
  logic [COUNT-1:0]              entry_paused;

  // REGISTERS AT THE BANK BOUNDARY
  // The access and the session events are registered as they enter the bank and decoded from
  // these registers alone, so the other bank shares no decode. Everything lands one cycle later
  // than its strobe, and in the same order. The write data is taken as it comes, because the
  // APB side holds it until the acknowledge, a cycle after the bank acts.
  logic        bank_write;
  logic        bank_read;
  logic        bank_block;
  session_t    bank_session;
  logic [1:0]  bank_offset;
  logic        bank_nonempty;
  logic        access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (write_now || read_now),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      bank_write <= write_now;
      bank_read <= read_now;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_block <= 1'b0;
      bank_session <= '0;
      bank_offset <= '0;
      bank_nonempty <= 1'b0;
    end else begin
      bank_block <= access_block;
      bank_session <= access_session;
      bank_offset <= access_offset;
      bank_nonempty <= access_nonempty;
    end
  end

  logic     bank_fresh_clear_valid;
  session_t bank_fresh_clear_session;
  logic     bank_win_start_valid;
  session_t bank_win_start_session;
  sn_t      bank_win_start;
  logic     bank_pause;
  logic     bank_resume;
  session_t bank_state_session;
  logic     bank_link_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_fresh_clear_valid <= 1'b0;
      bank_win_start_valid <= 1'b0;
      bank_pause <= 1'b0;
      bank_resume <= 1'b0;
      bank_link_reset <= 1'b0;
    end else begin
      bank_fresh_clear_valid <= fresh_clear_valid;
      bank_win_start_valid <= win_start_write_valid;
      bank_pause <= pause_valid;
      bank_resume <= resume_valid;
      bank_link_reset <= link_reset;
    end
  end

  always_ff @(posedge clk) begin
    bank_fresh_clear_session <= fresh_clear_session;
    bank_win_start_session <= win_start_write_session;
    bank_win_start <= win_start_write;
    bank_state_session <= state_session;
  end

  // REGISTER ACCESS DECODE
  logic [COUNT-1:0] access_hit;                 // one-hot, the accessed entry if it is in this bank
  logic             in_bank;
  logic             answers;
  logic             access_enabled;
  logic             enable_bit;
  logic             write_error;
  logic             do_enable;
  logic             do_disable;
  logic             do_fields;
  logic             do_ta_lo;
  logic             do_ta_hi;
  logic             do_sn;
  logic [8:0]       buffer_size;

  always_comb begin
    for (int e = 0; e < COUNT; e++) begin
      access_hit[e] = bank_block && (bank_session == session_t'(FIRST + e));
    end
  end

  assign in_bank = access_hit != '0;
  assign answers = OPEN_END ? !(bank_block && (int'(bank_session) < FIRST)) : in_bank;
  assign access_enabled = (access_hit & entry_enable) != '0;
  assign enable_bit = write_data[0];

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
    if (!in_bank) begin
      write_error = 1'b1;
    end else if (access_enabled) begin
      if (bank_offset == OFFSET_CTRL && !enable_bit) begin
        do_disable = 1'b1;
      end else begin
        write_error = 1'b1;
      end
    end else begin
      case (bank_offset)
        OFFSET_CTRL: begin
          if (!enable_bit) begin
            do_fields = 1'b1;
          end else if (bank_nonempty) begin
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
    if (write_data[24:16] == 9'd0) begin
      buffer_size = 9'd1;
    end else if (!write_data[1] && write_data[24:16] > 9'd64) begin
      buffer_size = 9'd64;
    end else if (write_data[24:16] > 9'd256) begin
      buffer_size = 9'd256;
    end else begin
      buffer_size = write_data[24:16];
    end
  end

  // ENTRY REGISTERS
  for (genvar e = 0; e < COUNT; e++) begin : g_entry
    localparam session_t INDEX = session_t'(FIRST + e);

    logic        selected;
    logic        ta_lo_write;
    logic        ta_hi_write;
    logic        fields_write;
    logic        start_sn_write;
    logic        win_start_load;
    logic        win_start_from_scoreboard;
    logic        ta_lo_clk;
    logic        ta_hi_clk;
    logic        fields_clk;
    logic        start_sn_clk;
    logic        win_start_clk;
    logic [31:0] ta_low;
    logic [15:0] ta_high;
    logic [3:0]  tid;
    logic        bitmap_256;
    logic [8:0]  win_size;
    sn_t         start_sn;
    sn_t         win_start;

    assign selected = bank_write && access_hit[e];
    assign ta_lo_write = selected && do_ta_lo;
    assign ta_hi_write = selected && do_ta_hi;
    assign fields_write = selected && do_fields;
    assign win_start_from_scoreboard = bank_win_start_valid && (bank_win_start_session == INDEX);
    assign start_sn_write = selected && do_sn;
    assign win_start_load = (selected && (do_sn || do_enable)) || win_start_from_scoreboard;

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

    clock_gate u_start_sn_gate (
      .clk         (clk),
      .enable      (start_sn_write),
      .test_enable (test_enable),
      .gated_clk   (start_sn_clk)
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
        ta_low <= write_data;
      end
    end

    always_ff @(posedge ta_hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        ta_high <= '0;
      end else begin
        ta_high <= write_data[15:0];
      end
    end

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        tid <= '0;
        bitmap_256 <= 1'b0;
        win_size <= '0;
      end else begin
        tid <= write_data[7:4];
        bitmap_256 <= write_data[1];
        win_size <= buffer_size;
      end
    end

    always_ff @(posedge start_sn_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_sn <= '0;
      end else begin
        start_sn <= write_data[SN_BITS-1:0];
      end
    end

    // The scoreboard writes back only while busy, so it never meets a register write. The
    // write-back moves WinStart alone: each enable starts again from the written starting SN.
    always_ff @(posedge win_start_clk or negedge rst_n) begin
      if (!rst_n) begin
        win_start <= '0;
      end else if (win_start_from_scoreboard) begin
        win_start <= bank_win_start;
      end else if (do_sn) begin
        win_start <= write_data[SN_BITS-1:0];
      end else begin
        win_start <= start_sn;
      end
    end

    assign entry_ta_low[e] = ta_low;
    assign entry_ta_high[e] = ta_high;
    assign entry_tid[e] = tid;
    assign entry_bitmap_256[e] = bitmap_256;
    assign entry_win_size[e] = win_size;
    assign entry_start_sn[e] = start_sn;
    assign entry_win_start[e] = win_start;

    // Enable, fresh and pause flags
    logic state_here;
    logic pause_request;
    logic resume_request;

    assign state_here = (bank_state_session == INDEX) && entry_enable[e];
    assign pause_request = state_here && bank_pause;
    assign resume_request = state_here && bank_resume;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_enable[e] <= 1'b0;
        entry_fresh[e] <= 1'b0;
        entry_paused[e] <= 1'b0;
      end else begin
        if (selected && do_enable) begin
          entry_enable[e] <= 1'b1;
        end else if (selected && do_disable) begin
          entry_enable[e] <= 1'b0;
        end

        if (selected && do_enable) begin
          entry_fresh[e] <= 1'b1;
        end else if (bank_fresh_clear_valid && (bank_fresh_clear_session == INDEX)) begin
          entry_fresh[e] <= 1'b0;
        end

        if (bank_link_reset || (selected && (do_enable || do_disable))) begin
          entry_paused[e] <= 1'b0;
        end else if (pause_request) begin
          entry_paused[e] <= 1'b1;
        end else if (resume_request) begin
          entry_paused[e] <= 1'b0;
        end
      end
    end
  end

  // REGISTER ANSWER
  // The release pointer and list flag of SESSION_SN are added by the session table.
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < COUNT; e++) begin
      if (access_hit[e]) begin
        case (bank_offset)
          OFFSET_CTRL: begin
            read_data[0] = entry_enable[e];
            read_data[1] = entry_bitmap_256[e];
            read_data[7:4] = entry_tid[e];
            read_data[24:16] = entry_win_size[e];
          end
          OFFSET_TA_LO: read_data = entry_ta_low[e];
          OFFSET_TA_HI: read_data[15:0] = entry_ta_high[e];
          OFFSET_SN: begin
            read_data[11:0] = entry_win_start[e];
            read_data[31] = entry_paused[e];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_error <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_error <= answers && ((bank_read && !in_bank) || (bank_write && write_error));
      answer_data <= bank_read ? read_data : '0;
    end
  end

  // SESSION CHANGES
  logic change_now;
  logic change_clk;
  sn_t  access_start_sn;

  assign change_now = bank_write && (do_enable || do_disable);

  always_comb begin
    access_start_sn = '0;
    for (int e = 0; e < COUNT; e++) begin
      access_start_sn = access_start_sn | ({SN_BITS{access_hit[e]}} & entry_start_sn[e]);
    end
  end

  clock_gate u_change_gate (
    .clk         (clk),
    .enable      (change_now),
    .test_enable (test_enable),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk or negedge rst_n) begin
    if (!rst_n) begin
      change_start_sn <= '0;
    end else begin
      change_start_sn <= access_start_sn;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_event <= 1'b0;
      disable_event <= 1'b0;
    end else begin
      enable_event <= bank_write && do_enable;
      disable_event <= bank_write && do_disable;
    end
  end

  // LOOKUP STAGE 1: TA AGAINST EVERY ENTRY
  logic [COUNT-1:0] ta_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ta_match <= '0;
    end else if (key_ta_valid) begin
      for (int e = 0; e < COUNT; e++) begin
        ta_match[e] <= {entry_ta_high[e], entry_ta_low[e]} == key_ta;
      end
    end
  end

  // LOOKUP STAGE 2: TID, ENABLE, LOWEST MATCHING ENTRY
  logic [COUNT-1:0] candidate;
  logic [COUNT-1:0] chosen;                     // one-hot, lowest candidate
  session_t         chosen_session;
  logic             chosen_bitmap_256;
  logic [8:0]       chosen_win_size;
  sn_t              chosen_win_start;
  logic             chosen_fresh;
  logic             chosen_paused;
  logic             result_clk;

  always_comb begin
    for (int e = 0; e < COUNT; e++) begin
      candidate[e] = ta_match[e] && entry_enable[e] && (entry_tid[e] == key_tid);
    end
  end

  assign chosen = candidate & ~(candidate - 1'b1);

  always_comb begin
    chosen_session = '0;
    chosen_bitmap_256 = 1'b0;
    chosen_win_size = '0;
    chosen_win_start = '0;
    chosen_fresh = 1'b0;
    chosen_paused = 1'b0;
    for (int e = 0; e < COUNT; e++) begin
      chosen_session = chosen_session | ({SESSION_BITS{chosen[e]}} & session_t'(FIRST + e));
      chosen_bitmap_256 = chosen_bitmap_256 | (chosen[e] & entry_bitmap_256[e]);
      chosen_win_size = chosen_win_size | ({9{chosen[e]}} & entry_win_size[e]);
      chosen_win_start = chosen_win_start | ({SN_BITS{chosen[e]}} & entry_win_start[e]);
      chosen_fresh = chosen_fresh | (chosen[e] & entry_fresh[e]);
      chosen_paused = chosen_paused | (chosen[e] & entry_paused[e]);
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (key_tid_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  logic       result_hit;
  session_t   result_session;
  logic       result_bitmap_256;
  logic [8:0] result_win_size;
  sn_t        result_win_start;
  logic       result_fresh;
  logic       result_paused;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= candidate != '0;
    end
  end

  always_ff @(posedge result_clk) begin
    result_session <= chosen_session;
    result_bitmap_256 <= chosen_bitmap_256;
    result_win_size <= chosen_win_size;
    result_win_start <= chosen_win_start;
    result_fresh <= chosen_fresh;
    result_paused <= chosen_paused;
  end

  always_comb begin
    result.hit = result_hit;
    result.session = result_session;
    result.bitmap_256 = result_bitmap_256;
    result.win_size = result_win_size;
    result.win_start = result_win_start;
    result.fresh = result_fresh;
    result.paused = result_paused;
  end

  // ASSERTIONS
  // The middle decides a write only while no PPDU is in work, and the scoreboard writes back
  // only while busy, so neither lands in the bank while a lookup reads the entries.
  write_in_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_write && (key_ta_valid || key_tid_valid)));
  event_in_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !(key_tid_valid && (bank_win_start_valid || bank_fresh_clear_valid)));
  write_data_held: assert property (@(posedge clk) disable iff (!rst_n)
    bank_write |-> $stable(write_data));
  write_meets_writeback: assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_write && bank_win_start_valid));

endmodule
