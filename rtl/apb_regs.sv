// APB slave with a four-phase handshake into clk_core, the global registers and the counters.
module apb_regs
  import ack_pkg::*;
(
  input  logic                          clk_apb,
  input  logic                          apb_rst_n,
  input  logic                          clk_core,
  input  logic                          core_rst_n,
  input  logic                          test_enable,

  // APB
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // CONFIGURATION
  output logic                          rx_enable,
  output logic [47:0]                   own_address,
  output logic [7:0]                    sifs,
  output logic [8:0]                    reserve_pages,
  input  logic [3:0]                    reply_rate_index,
  output logic [31:0]                   reply_rate_entry,   // RATE[reply_rate_index]

  // SESSION REGISTERS
  output logic                          reg_session_request,
  output logic                          reg_session_write,
  output logic [11:0]                   reg_session_address,
  output logic [31:0]                   reg_session_write_data,
  input  logic                          reg_session_ack,
  input  logic [31:0]                   reg_session_read_data,
  input  logic                          reg_session_error,

  // STATUS AND COUNTERS
  input  logic [8:0]                    free_pages,
  input  logic                          count_ppdu,
  input  logic                          count_mpdu_ok,
  input  logic                          count_fcs_error,
  input  logic                          count_delimiter_error,
  input  logic                          count_ack,
  input  logic                          count_block_ack,
  input  logic                          count_no_buffer,
  input  logic                          count_released,
  input  logic                          count_rx_ignored
);

  localparam int COUNTERS = 9;
  localparam int READY_HOLD_BITS = 4;              // core_ready held low for sixteen core cycles

  // Word addresses, byte address bits 11:2
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_OWN_ADDR_LO = 10'h002;
  localparam logic [9:0] WORD_OWN_ADDR_HI = 10'h003;
  localparam logic [9:0] WORD_SIFS = 10'h004;
  localparam logic [9:0] WORD_RESERVE = 10'h005;
  localparam logic [9:0] WORD_BUFFER_STATUS = 10'h006;
  localparam logic [9:0] WORD_PARAMETERS = 10'h007;
  localparam logic [5:0] BLOCK_COUNTERS = 6'h01;  // 0x040 to 0x060
  localparam logic [5:0] BLOCK_RATE = 6'h04;      // 0x100 to 0x13C
  localparam logic [2:0] BLOCK_SESSION = 3'h1;    // 0x200 to 0x3FC

  // Crossing signals
  logic        apb_request;                        // clk_apb: address, direction and data are held
  logic        core_acknowledge;                   // clk_core: the access is done, response held
  logic        core_ready;                         // clk_core: out of reset, held, and seen the request low
  logic [9:0]  held_word;
  logic        held_write;
  logic [31:0] held_data;
  logic [31:0] response_data;
  logic        response_error;

  // APB SIDE
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_REFUSE,
    APB_DONE
  } apb_state_t;

  apb_state_t apb_state;
  logic       acknowledge_seen;
  logic       core_running;
  logic       core_ready_seen;
  logic       held_load;
  logic       refuse_start;
  logic       held_clk;
  logic       finish_done;
  logic       finish_refused;
  logic       read_data_clk;

  // After its own reset the slave waits for the real state of the core side: the acknowledge
  // resets high, the core's reset indication resets to running and core_ready to not ready.
  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk_apb),
    .rst_n    (apb_rst_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk_apb),
    .rst_n    (apb_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk      (clk_apb),
    .rst_n    (apb_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  // A transfer is refused while the core domain is in reset. Otherwise it waits until the core
  // side is ready and the previous acknowledge has dropped. A request that sees core_ready fall
  // was cut by a core reset, and the core never serves it.
  assign refuse_start = (apb_state == APB_IDLE) && apb_psel && !core_running;
  assign held_load = (apb_state == APB_IDLE) && apb_psel && core_running && core_ready_seen
                  && !acknowledge_seen;
  assign finish_done = (apb_state == APB_REQUEST) && apb_penable && acknowledge_seen;
  assign finish_refused = apb_penable
                       && ((apb_state == APB_REFUSE)
                        || ((apb_state == APB_REQUEST) && !acknowledge_seen && !core_ready_seen));

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      apb_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish_done || finish_refused;
      apb_pslverr <= (finish_done && response_error) || finish_refused;
      unique case (apb_state)
        APB_IDLE: begin
          if (held_load) begin
            apb_request <= 1'b1;
            apb_state <= APB_REQUEST;
          end else if (refuse_start) begin
            apb_state <= APB_REFUSE;
          end
        end
        APB_REQUEST: begin
          if (finish_done || finish_refused) begin
            apb_request <= 1'b0;
            apb_state <= APB_DONE;
          end
        end
        APB_REFUSE: begin
          if (finish_refused) begin
            apb_state <= APB_DONE;
          end
        end
        APB_DONE: begin
          apb_state <= APB_IDLE;
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // HELD ADDRESS, DIRECTION AND DATA
  clock_gate u_held_gate (
    .clk         (clk_apb),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      held_word <= '0;
      held_write <= 1'b0;
    end else begin
      held_word <= apb_paddr[11:2];
      held_write <= apb_pwrite;
    end
  end

  always_ff @(posedge held_clk) begin
    held_data <= apb_pwdata;
  end

  // READ DATA
  // Zero outside the cycle that ends a transfer, and zero for writes and errors
  clock_gate u_read_data_gate (
    .clk         (clk_apb),
    .enable      (finish_done || apb_pready),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (finish_done) begin
      apb_prdata <= response_data;
    end else begin
      apb_prdata <= '0;
    end
  end

  // CORE SIDE
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_ACCESS,
    CORE_SESSION,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t                core_state;
  logic [READY_HOLD_BITS-1:0] ready_count;
  logic        request_seen;
  logic        request_lost;
  logic [1:0]  check_count;
  logic        capture_load;
  logic        capture_clk;
  logic [9:0]  capture_word;
  logic        capture_write;
  logic [31:0] capture_data;
  logic        session_selected;
  logic        response_load;
  logic        response_clk;
  logic        access_kept;

  sync_bit #(
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (apb_request),
    .data_out (request_seen)
  );

  assign capture_load = (core_state == CORE_IDLE) && request_seen && core_ready;
  assign session_selected = capture_word[9:7] == BLOCK_SESSION;
  assign access_kept = request_seen && !request_lost;

  // After a core reset, core_ready stays low for sixteen cycles (five APB periods), so that the
  // APB side sees it low and refuses a transfer that it started before, and then until the
  // request is low. A short reset would otherwise let the core serve a transfer that the APB
  // side ends with an error.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (ready_count != '1) begin
      ready_count <= ready_count + 1'b1;
    end else if (!request_seen) begin
      core_ready <= 1'b1;
    end
  end

  // Idle, capture, then check for three cycles that the request stayed high: an APB reset in
  // mid-transfer drops it, and the captured address or data may then be unstable. A request
  // that passed the check is carried out even if it drops later, and its response discarded.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_acknowledge <= 1'b0;
      check_count <= '0;
      request_lost <= 1'b0;
      reg_session_request <= 1'b0;
    end else begin
      reg_session_request <= (core_state == CORE_ACCESS) && session_selected;
      unique case (core_state)
        CORE_IDLE: begin
          if (capture_load) begin
            check_count <= '0;
            request_lost <= 1'b0;
            core_state <= CORE_CHECK;
          end
        end
        CORE_CHECK: begin
          check_count <= check_count + 1'b1;
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (check_count == 2'd3) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (session_selected) begin
            request_lost <= !request_seen;
            core_state <= CORE_SESSION;
          end else if (request_seen) begin
            core_acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_SESSION: begin
          if (!request_seen) begin
            request_lost <= 1'b1;
          end
          if (reg_session_ack && access_kept) begin
            core_acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else if (reg_session_ack) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            core_acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // CAPTURED ADDRESS, DIRECTION AND DATA
  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_load),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_word <= '0;
      capture_write <= 1'b0;
    end else begin
      capture_word <= held_word;
      capture_write <= held_write;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_data <= held_data;
  end

  assign reg_session_write = capture_write;
  assign reg_session_address = {capture_word, 2'b00};
  assign reg_session_write_data = capture_data;

  // COUNTERS
  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]         counter [COUNTERS];

  assign count_pulse = {
    count_rx_ignored,
    count_released,
    count_no_buffer,
    count_block_ack,
    count_ack,
    count_delimiter_error,
    count_fcs_error,
    count_mpdu_ok,
    count_ppdu
  };

  // The upper half counts on a registered carry (the lower half is all ones), so that no path
  // runs through all 32 bits
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] value_low;
    logic [15:0] value_high;
    logic        low_full;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (count_pulse[index]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value_low <= '0;
        value_high <= '0;
        low_full <= 1'b0;
      end else begin
        value_low <= value_low + 1'b1;
        low_full <= value_low == 16'hFFFE;
        if (low_full) begin
          value_high <= value_high + 1'b1;
        end
      end
    end

    assign counter[index] = {value_high, value_low};
  end

  // REGISTER DECODE
  logic [RATE_ENTRIES-1:0][31:0] rate_table;
  logic        rate_selected;
  logic        counter_selected;
  logic        register_mapped;
  logic        register_writable;
  logic [31:0] register_read;
  logic [31:0] counter_read;
  logic        global_write;

  assign rate_selected = capture_word[9:4] == BLOCK_RATE;
  assign counter_selected = (capture_word[9:4] == BLOCK_COUNTERS) && (capture_word[3:0] < 4'(COUNTERS));

  always_comb begin
    counter_read = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (capture_word[3:0] == 4'(index)) begin
        counter_read = counter[index];
      end
    end
  end

  always_comb begin
    register_read = '0;
    register_mapped = 1'b1;
    register_writable = 1'b0;
    if (rate_selected) begin
      register_read = rate_table[capture_word[3:0]];
      register_writable = 1'b1;
    end else if (counter_selected) begin
      register_read = counter_read;
    end else begin
      unique case (capture_word)
        WORD_ID: begin
          register_read = BLOCK_ID;
        end
        WORD_CONFIG: begin
          register_read = {31'd0, rx_enable};
          register_writable = 1'b1;
        end
        WORD_OWN_ADDR_LO: begin
          register_read = own_address_low;
          register_writable = 1'b1;
        end
        WORD_OWN_ADDR_HI: begin
          register_read = {16'd0, own_address_high};
          register_writable = 1'b1;
        end
        WORD_SIFS: begin
          register_read = {24'd0, sifs};
          register_writable = 1'b1;
        end
        WORD_RESERVE: begin
          register_read = {23'd0, reserve_pages};
          register_writable = 1'b1;
        end
        WORD_BUFFER_STATUS: begin
          register_read = {23'd0, free_pages};
        end
        WORD_PARAMETERS: begin
          register_read = 32'(SESSIONS);
        end
        default: begin
          register_mapped = 1'b0;
        end
      endcase
    end
  end

  // An unmapped address or a write to a read-only register writes nothing
  assign global_write = (core_state == CORE_ACCESS) && !session_selected && capture_write
                     && register_mapped && register_writable;

  // RESPONSE
  assign response_load = ((core_state == CORE_ACCESS) && !session_selected)
                      || ((core_state == CORE_SESSION) && reg_session_ack);

  clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  // The response has no reset. The APB side can still end the transfer on its synchronized
  // acknowledge after a core reset has cleared it, so the response must hold until it is taken.
  always_ff @(posedge response_clk) begin
    if (core_state == CORE_SESSION) begin
      response_data <= (capture_write || reg_session_error) ? 32'd0 : reg_session_read_data;
      response_error <= reg_session_error;
    end else begin
      response_data <= (capture_write || !register_mapped) ? 32'd0 : register_read;
      response_error <= !register_mapped || (capture_write && !register_writable);
    end
  end

  // CONFIGURATION REGISTERS
  logic        own_low_clk;
  logic        own_high_clk;
  logic [31:0] own_address_low;
  logic [15:0] own_address_high;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_enable <= 1'b0;
    end else if (global_write && (capture_word == WORD_CONFIG)) begin
      rx_enable <= capture_data[0];
    end
  end

  clock_gate u_own_low_gate (
    .clk         (clk_core),
    .enable      (global_write && (capture_word == WORD_OWN_ADDR_LO)),
    .test_enable (test_enable),
    .gated_clk   (own_low_clk)
  );

  always_ff @(posedge own_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_address_low <= '0;
    end else begin
      own_address_low <= capture_data;
    end
  end

  clock_gate u_own_high_gate (
    .clk         (clk_core),
    .enable      (global_write && (capture_word == WORD_OWN_ADDR_HI)),
    .test_enable (test_enable),
    .gated_clk   (own_high_clk)
  );

  always_ff @(posedge own_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_address_high <= '0;
    end else begin
      own_address_high <= capture_data[15:0];
    end
  end

  assign own_address = {own_address_high, own_address_low};

  // SIFS and RESERVE are the two registers with a non-zero reset value. They are kept off
  // clock gates because a simulator applies an asynchronous reset that is low from time zero only
  // at a clock edge, which a closed gate never delivers.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sifs <= SIFS_RESET;
    end else if (global_write && (capture_word == WORD_SIFS)) begin
      sifs <= capture_data[7:0];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserve_pages <= RESERVE_RESET;
    end else if (global_write && (capture_word == WORD_RESERVE)) begin
      reserve_pages <= capture_data[8:0];
    end
  end

  // RATE TABLE
  // Bits 7:4 of each entry are reserved, read as zero and are not stored
  for (genvar entry = 0; entry < RATE_ENTRIES; entry++) begin : g_rate
    logic        rate_clk;
    logic [3:0]  rate_index;
    logic [23:0] airtime;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (global_write && rate_selected && (capture_word[3:0] == 4'(entry))),
      .test_enable (test_enable),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rate_index <= '0;
        airtime <= '0;
      end else begin
        rate_index <= capture_data[3:0];
        airtime <= capture_data[31:8];
      end
    end

    assign rate_table[entry] = {airtime, 4'd0, rate_index};
  end

  // The reply's entry is selected here, so only the one entry runs to the reply builder.
  assign reply_rate_entry = rate_table[reply_rate_index];

  // ASSERTIONS
  pready_in_access : assert property (@(posedge clk_apb) disable iff (!apb_rst_n)
    apb_pready |-> apb_psel && apb_penable);

  session_request_pulse : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    reg_session_request |=> !reg_session_request);

  acknowledge_after_request : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    $rose(core_acknowledge) |-> $past(request_seen));

endmodule
