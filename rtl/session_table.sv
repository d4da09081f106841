// Block-ack session table in two banks, with the bank choice of the lookup and the session registers.
module session_table
  import ack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             key_ta_valid,
  input  logic [47:0]                      key_ta,
  input  logic                             key_tid_valid,
  input  logic [3:0]                       key_tid,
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

  // Bank 0 holds the lower half of the sessions, rounded up, and bank 1 the rest.
  localparam int LOWER_COUNT = (SESSIONS + 1) / 2;
  localparam int UPPER_COUNT = SESSIONS - LOWER_COUNT;

  localparam logic [1:0] OFFSET_SN = 2'd3;

  // REGISTER ACCESS DECODE
  logic       pending_write;                    // a write waits for the end of PPDU work
  logic       write_waiting;
  logic       write_now;
  logic       read_now;
  logic       access_block;
  logic [1:0] access_offset;
  logic       access_mapped;

  assign write_waiting = (reg_session_request && reg_session_write) || pending_write;
  assign write_now = write_waiting && !rx_active && !scoreboard_busy;
  assign read_now = reg_session_request && !reg_session_write;

  assign access_session = reg_session_address[8:4];
  assign access_offset = reg_session_address[3:2];
  assign access_block = reg_session_address[11:9] == 3'b001;
  assign access_mapped = access_block && (int'(access_session) < SESSIONS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= write_waiting && !write_now;
    end
  end

  // STATE MESSAGES
  logic pause_valid;
  logic resume_valid;

  assign pause_valid = state_valid && (state_data[31:28] == STATE_PAUSE);
  assign resume_valid = state_valid && (state_data[31:28] == STATE_RESUME);

  // BANKS
  bank_result_t lower_result;
  bank_result_t upper_result;
  logic         lower_error;
  logic         upper_error;
  logic [31:0]  lower_data;
  logic [31:0]  upper_data;
  logic         lower_enable;
  logic         upper_enable;
  logic         lower_disable;
  logic         upper_disable;
  sn_t          lower_start_sn;
  sn_t          upper_start_sn;

  session_bank #(
    .FIRST (0),
    .COUNT (LOWER_COUNT)
  ) u_bank_0 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_enable             (test_enable),
    .key_ta_valid            (key_ta_valid),
    .key_ta                  (key_ta),
    .key_tid_valid           (key_tid_valid),
    .key_tid                 (key_tid),
    .result                  (lower_result),
    .fresh_clear_valid       (fresh_clear_valid),
    .fresh_clear_session     (fresh_clear_session),
    .win_start_write_valid   (win_start_write_valid),
    .win_start_write_session (win_start_write_session),
    .win_start_write         (win_start_write),
    .pause_valid             (pause_valid),
    .resume_valid            (resume_valid),
    .state_session           (state_data[20:16]),
    .link_reset              (link_reset),
    .write_now               (write_now),
    .read_now                (read_now),
    .access_block            (access_block),
    .access_session          (access_session),
    .access_offset           (access_offset),
    .write_data              (reg_session_write_data),
    .access_nonempty         (access_nonempty),
    .answer_error            (lower_error),
    .answer_data             (lower_data),
    .enable_event            (lower_enable),
    .disable_event           (lower_disable),
    .change_start_sn         (lower_start_sn)
  );

  session_bank #(
    .FIRST (LOWER_COUNT),
    .COUNT (UPPER_COUNT)
  ) u_bank_1 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_enable             (test_enable),
    .key_ta_valid            (key_ta_valid),
    .key_ta                  (key_ta),
    .key_tid_valid           (key_tid_valid),
    .key_tid                 (key_tid),
    .result                  (upper_result),
    .fresh_clear_valid       (fresh_clear_valid),
    .fresh_clear_session     (fresh_clear_session),
    .win_start_write_valid   (win_start_write_valid),
    .win_start_write_session (win_start_write_session),
    .win_start_write         (win_start_write),
    .pause_valid             (pause_valid),
    .resume_valid            (resume_valid),
    .state_session           (state_data[20:16]),
    .link_reset              (link_reset),
    .write_now               (write_now),
    .read_now                (read_now),
    .access_block            (access_block),
    .access_session          (access_session),
    .access_offset           (access_offset),
    .write_data              (reg_session_write_data),
    .access_nonempty         (access_nonempty),
    .answer_error            (upper_error),
    .answer_data             (upper_data),
    .enable_event            (upper_enable),
    .disable_event           (upper_disable),
    .change_start_sn         (upper_start_sn)
  );

  // REGISTER RESPONSE
  // The banks register the access as it arrives and answer a cycle later, so the acknowledge
  // and the buffer lists' fields of SESSION_SN follow them. The address is held until the
  // acknowledge, and the list fields are taken in the cycle in which the banks act.
  logic        access_taken;
  logic        read_taken;
  logic [31:0] list_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_taken <= 1'b0;
      read_taken <= 1'b0;
      reg_session_ack <= 1'b0;
      list_data <= '0;
    end else begin
      access_taken <= read_now || write_now;
      read_taken <= read_now;
      reg_session_ack <= access_taken;
      list_data <= '0;
      if (read_taken && access_mapped && (access_offset == OFFSET_SN)) begin
        list_data[27:16] <= access_pointer;
        list_data[30] <= access_nonempty;
      end
    end
  end

  assign reg_session_error = lower_error || upper_error;
  assign reg_session_read_data = lower_data | upper_data | list_data;

  // SESSION CHANGES
  logic     change_clk;
  session_t changed_session;

  clock_gate u_change_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (test_enable),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_session <= '0;
    end else begin
      changed_session <= access_session;
    end
  end

  assign session_enable_valid = lower_enable || upper_enable;
  assign session_disable_valid = lower_disable || upper_disable;
  assign session_changed_valid = session_enable_valid || session_disable_valid;
  assign session_start_sn = (int'(changed_session) < LOWER_COUNT) ? lower_start_sn : upper_start_sn;
  assign session_changed = changed_session;
  assign session_enable = changed_session;
  assign session_disable = changed_session;

  // LOOKUP STAGE 3: BANK CHOICE
  // Bank 0 holds the lower indices, so it wins where both banks hit.
  bank_result_t chosen;
  logic         session_class;
  logic         lookup_clk;

  assign chosen = lower_result.hit ? lower_result : upper_result;
  assign session_class = (header.class_code == CLASS_QOS_DATA) || (header.class_code == CLASS_QOS_NULL) ||
                         (header.class_code == CLASS_BAR);

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  logic         lookup_hit;
  frame_class_t lookup_class;
  mpdu_header_t lookup_header;
  session_t     lookup_session;
  logic         lookup_bitmap_256;
  logic [8:0]   lookup_win_size;
  sn_t          lookup_win_start;
  logic         lookup_fresh;
  logic         lookup_paused;

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_class <= CLASS_OTHER;
    end else begin
      lookup_hit <= (lower_result.hit || upper_result.hit) && session_class;
      lookup_class <= header.class_code;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_header <= header;
    lookup_session <= chosen.session;
    lookup_bitmap_256 <= chosen.bitmap_256;
    lookup_win_size <= chosen.win_size;
    lookup_win_start <= chosen.win_start;
    lookup_fresh <= chosen.fresh;
    lookup_paused <= chosen.paused;
  end

  always_comb begin
    lookup.header = lookup_header;
    lookup.header.class_code = lookup_class;
    lookup.hit = lookup_hit;
    lookup.session = lookup_session;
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

  // ASSERTIONS
  // The banks sample their entries at key_tid_valid and the result is chosen a cycle later. The
  // scoreboard writes back only after its PPDU's last lookup, and the parser starts a PPDU only
  // while the scoreboard is idle, so no write-back lands while a bank result is in flight. The
  // banks take a write-back a cycle late, and the next lookup is at least five cycles away.
  writeback_in_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !((key_tid_valid || header_valid) && (win_start_write_valid || fresh_clear_valid)));
  writeback_before_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    (win_start_write_valid || fresh_clear_valid) |=> !key_ta_valid && !key_tid_valid);
  one_answer: assert property (@(posedge clk) disable iff (!rst_n)
    !(lower_error && upper_error) && ((lower_data & upper_data) == '0));

endmodule
