// Receive parser: PHY input registers, A-MPDU delimiter search, FCS check and MAC header decode.
module rx_parser
  import ack_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_start,
  input  logic         phy_rx_end,
  input  logic [31:0]  phy_rx_data,
  input  logic [31:0]  phy_rx_vector,
  input  logic         rx_enable,
  input  logic [47:0]  own_address,
  input  logic         scoreboard_busy,
  output logic         ppdu_start,
  output ppdu_info_t   ppdu_info,
  output logic         ppdu_end,
  output logic         rx_active,
  output logic         word_valid,
  output mpdu_word_t   word,
  output logic         key_ta_valid,            // MPDU word 3 in the input register
  output logic [47:0]  key_ta,
  output logic         key_tid_valid,           // the classifying word in the input register
  output logic [3:0]   key_tid,
  output logic         header_valid,
  output mpdu_header_t header,
  output logic         mpdu_end_valid,
  output mpdu_end_t    mpdu_end,
  output logic         count_ppdu,
  output logic         count_mpdu_ok,
  output logic         count_fcs_error,
  output logic         count_delimiter_error,
  output logic         count_rx_ignored
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [7:0] DELIMITER_SIGNATURE = 8'h4E;
  localparam int GAP_BITS = $clog2(RX_GAP_CYCLES + 1);
  localparam logic [GAP_BITS-1:0] GAP_DONE = GAP_BITS'(RX_GAP_CYCLES);

  // 802.11 delimiter CRC-8, remainder bit 7 placed in field bit 0
  function automatic logic [7:0] delimiter_crc(input logic [15:0] bits);
    logic [7:0] remainder;
    logic [7:0] field;
    logic       feedback;
    remainder = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = remainder[7] ^ bits[i];
      remainder = {remainder[6:0], 1'b0} ^ {5'b00000, {3{feedback}}};
    end
    remainder = ~remainder;
    for (int i = 0; i < 8; i++) begin
      field[i] = remainder[7 - i];
    end
    return field;
  endfunction

  // STAGE A: PHY INPUT REGISTERS
  // Nothing sits between the pins and these flops, to keep the input budget.
  logic        input_valid;
  logic        input_start;
  logic        input_end;
  logic [31:0] input_data;
  logic [27:0] input_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_end <= 1'b0;
    end else begin
      input_valid <= phy_rx_valid;
      input_start <= phy_rx_start;
      input_end <= phy_rx_end;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= phy_rx_data;
    input_vector <= phy_rx_vector[27:0];
  end

  // PPDU ACCEPTANCE
  logic                accepted;                // inside an accepted PPDU
  logic                ignoring;                // inside an ignored PPDU
  logic [GAP_BITS-1:0] gap_count;               // cycles since the last phy_rx_end
  logic                gap_done;
  logic                start_seen;
  logic                start_fresh;
  logic                start_accept;
  logic                start_ignore;
  logic                word_accepted;
  logic                ppdu_finish;
  logic                gap_restart;

  assign start_seen = input_valid && input_start;
  assign start_fresh = start_seen && !accepted && !ignoring;
  assign start_accept = start_fresh && rx_enable && !scoreboard_busy && gap_done;
  assign start_ignore = start_seen && !start_accept;
  assign word_accepted = input_valid && (accepted || start_accept);
  assign ppdu_finish = word_accepted && input_end;
  assign gap_restart = input_valid && input_end && (accepted || ignoring || start_seen);

  // A start inside a PPDU is counted as ignored and changes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      ignoring <= 1'b0;
    end else if (input_valid) begin
      if (input_end) begin
        accepted <= 1'b0;
        ignoring <= 1'b0;
      end else if (start_accept) begin
        accepted <= 1'b1;
      end else if (start_fresh) begin
        ignoring <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= GAP_DONE;
      gap_done <= 1'b1;
    end else if (gap_restart) begin
      gap_count <= GAP_BITS'(1);
      gap_done <= 1'b0;
    end else if (!gap_done) begin
      gap_count <= gap_count + 1'b1;
      gap_done <= gap_count == GAP_DONE - 1'b1;
    end
  end

  // PSDU LENGTH TRACKING
  // The start word takes its length from the RX vector. Flags of the remaining count are
  // kept in flops to keep the compares out of the FCS loop.
  logic [19:0] psdu_remaining;                  // PSDU bytes from the word in stage A on
  logic        psdu_empty;                      // no PSDU byte left
  logic        psdu_tail;                       // at most 4 PSDU bytes left
  logic [19:0] psdu_remaining_now;
  logic        psdu_empty_now;
  logic        aggregated_now;
  logic        psdu_word;
  logic        psdu_last_word;

  assign psdu_remaining_now = start_fresh ? input_vector[19:0] : psdu_remaining;
  assign psdu_empty_now = start_fresh ? (input_vector[19:0] == '0) : psdu_empty;
  assign psdu_last_word = start_fresh ? (input_vector[19:0] <= 20'd4) : psdu_tail;
  assign aggregated_now = start_fresh ? input_vector[20] : ppdu_info.aggregated;
  assign psdu_word = word_accepted && !psdu_empty_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psdu_remaining <= '0;
      psdu_empty <= 1'b1;
      psdu_tail <= 1'b1;
    end else if (psdu_word) begin
      psdu_remaining <= psdu_remaining_now - 20'd4;
      psdu_empty <= psdu_last_word;
      psdu_tail <= psdu_remaining_now <= 20'd8;
    end
  end

  // DELIMITER CHECK
  logic                   delimiter_valid;
  logic [LENGTH_BITS-1:0] delimiter_length;

  assign delimiter_valid = (input_data[31:24] == DELIMITER_SIGNATURE) &&
                           (delimiter_crc(input_data[15:0]) == input_data[23:16]);
  assign delimiter_length = {input_data[3:2], input_data[15:4]};

  // MPDU BOUNDARIES
  logic                   in_mpdu;              // the next PSDU word belongs to an MPDU
  logic                   in_mpdu_now;
  logic [2:0]             word_index;           // MPDU word in stage A, saturating at 7
  logic [2:0]             word_index_now;
  logic [LENGTH_BITS-1:0] mpdu_remaining;       // MPDU bytes from the word in stage A on, A-MPDU only
  logic                   mpdu_word;
  logic                   delimiter_word;
  logic                   mpdu_open;
  logic                   mpdu_tail;            // at most 4 MPDU bytes left
  logic                   mpdu_fits;
  logic                   mpdu_last;
  logic                   mpdu_whole;
  logic [2:0]             word_bytes;

  assign in_mpdu_now = start_fresh ? !input_vector[20] : in_mpdu;
  assign word_index_now = start_fresh ? 3'd0 : word_index;
  assign mpdu_word = psdu_word && in_mpdu_now;
  assign delimiter_word = psdu_word && !in_mpdu_now;
  assign mpdu_open = delimiter_word && delimiter_valid && (delimiter_length != '0);

  assign mpdu_fits = !psdu_last_word || (mpdu_remaining[2:0] <= psdu_remaining_now[2:0]);
  assign mpdu_last = (aggregated_now && mpdu_tail) || psdu_last_word || input_end;
  assign mpdu_whole = aggregated_now ? (mpdu_tail && mpdu_fits) : psdu_last_word;

  always_comb begin
    if (aggregated_now) begin
      word_bytes = mpdu_tail ? mpdu_remaining[2:0] : 3'd4;
    end else begin
      word_bytes = psdu_last_word ? psdu_remaining_now[2:0] : 3'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_mpdu <= 1'b0;
      word_index <= '0;
      mpdu_remaining <= '0;
      mpdu_tail <= 1'b0;
    end else if (mpdu_open) begin
      in_mpdu <= 1'b1;
      word_index <= '0;
      mpdu_remaining <= delimiter_length;
      mpdu_tail <= delimiter_length <= LENGTH_BITS'(4);
    end else if (mpdu_word) begin
      in_mpdu <= !mpdu_last;
      word_index <= (word_index_now == 3'd7) ? 3'd7 : word_index_now + 3'd1;
      mpdu_remaining <= mpdu_remaining - LENGTH_BITS'(4);
      mpdu_tail <= mpdu_remaining <= LENGTH_BITS'(8);
    end else if (start_accept) begin
      in_mpdu <= 1'b0;
    end
  end

  // MPDU LENGTH
  logic                   length_load;
  logic                   length_clk;
  logic [LENGTH_BITS-1:0] mpdu_length;
  logic                   mpdu_unusable;        // too long for a non-aggregated MPDU
  logic                   psdu_oversize;

  assign length_load = mpdu_open || start_accept;
  assign psdu_oversize = input_vector[19:LENGTH_BITS] != '0;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_load),
    .test_enable (test_enable),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      mpdu_length <= '0;
      mpdu_unusable <= 1'b0;
    end else if (mpdu_open) begin
      mpdu_length <= delimiter_length;
      mpdu_unusable <= 1'b0;
    end else begin
      mpdu_length <= psdu_oversize ? '1 : input_vector[LENGTH_BITS-1:0];
      mpdu_unusable <= psdu_oversize;
    end
  end

  // FCS
  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_next;

  assign crc_start = crc | {32{word_index_now == 3'd0}};

  crc32_word u_crc (
    .crc_in  (crc_start),
    .data    (input_data),
    .bytes   (word_bytes),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (mpdu_word) begin
      crc <= crc_next;
    end
  end

  // HEADER CAPTURE
  logic        capture_0;
  logic        capture_1;
  logic        capture_2;
  logic        capture_3;
  logic        capture_sn;
  logic        capture_0_clk;
  logic        capture_1_clk;
  logic        capture_2_clk;
  logic        capture_3_clk;
  logic        capture_sn_clk;
  logic [9:0]  frame_control;
  logic [15:0] duration;
  logic [31:0] receiver_low;                    // RA bytes 0 to 3
  logic        receiver_own;
  logic [15:0] transmitter_low;                 // TA bytes 0 and 1
  logic [47:0] ta;
  sn_t         sequence_number;
  logic        bar_frame;                       // control type, subtype 8

  assign capture_0 = mpdu_word && (word_index_now == 3'd0);
  assign capture_1 = mpdu_word && (word_index_now == 3'd1);
  assign capture_2 = mpdu_word && (word_index_now == 3'd2);
  assign capture_3 = mpdu_word && (word_index_now == 3'd3);
  assign capture_sn = mpdu_word && (word_index_now == (bar_frame ? 3'd4 : 3'd5));

  clock_gate u_capture_0_gate (
    .clk         (clk),
    .enable      (capture_0),
    .test_enable (test_enable),
    .gated_clk   (capture_0_clk)
  );

  clock_gate u_capture_1_gate (
    .clk         (clk),
    .enable      (capture_1),
    .test_enable (test_enable),
    .gated_clk   (capture_1_clk)
  );

  clock_gate u_capture_2_gate (
    .clk         (clk),
    .enable      (capture_2),
    .test_enable (test_enable),
    .gated_clk   (capture_2_clk)
  );

  clock_gate u_capture_3_gate (
    .clk         (clk),
    .enable      (capture_3),
    .test_enable (test_enable),
    .gated_clk   (capture_3_clk)
  );

  clock_gate u_capture_sn_gate (
    .clk         (clk),
    .enable      (capture_sn),
    .test_enable (test_enable),
    .gated_clk   (capture_sn_clk)
  );

  // The BAR flag is decoded as it is captured, because it selects the TID of the lookup key on
  // the way to the far session bank.
  always_ff @(posedge capture_0_clk) begin
    frame_control <= input_data[9:0];
    bar_frame <= (input_data[3:2] == 2'b01) && (input_data[7:4] == 4'd8);
    duration <= input_data[31:16];
  end

  always_ff @(posedge capture_1_clk) begin
    receiver_low <= input_data;
  end

  always_ff @(posedge capture_2_clk) begin
    receiver_own <= {input_data[15:0], receiver_low} == own_address;
    transmitter_low <= input_data[31:16];
  end

  // LOOKUP KEY
  // The key is taken from the input register, a cycle ahead of the header registers, so the
  // session banks register their result in the cycle in which the header is registered and the
  // lookup keeps its latency with a third stage.
  assign key_ta_valid = capture_3;
  assign key_ta = {input_data, transmitter_low};

  // The TA holds until the next MPDU's word 3.
  always_ff @(posedge capture_3_clk) begin
    ta <= key_ta;
  end

  always_ff @(posedge capture_sn_clk) begin
    sequence_number <= input_data[31:20];
  end

  // CLASSIFICATION
  logic         header_point;
  logic         header_clk;
  logic         header_given;
  logic         version_ok;
  logic         both_ds;
  logic         group_address;
  logic         management_frame;
  logic         plain_data;
  logic         qos_data;
  logic         qos_null;
  logic         bar_supported;
  logic         long_enough;
  frame_class_t class_now;
  frame_class_t header_class;
  logic [3:0]   header_tid;
  logic [1:0]   header_ack_policy;

  assign header_point = mpdu_word && (word_index_now == (bar_frame ? 3'd4 : 3'd6));
  assign key_tid_valid = header_point;
  assign key_tid = bar_frame ? input_data[15:12] : input_data[3:0];

  assign version_ok = frame_control[1:0] == 2'b00;
  assign both_ds = frame_control[8] && frame_control[9];
  assign group_address = receiver_low[0];
  assign management_frame = frame_control[3:2] == 2'b00;
  assign plain_data = (frame_control[3:2] == 2'b10) && (frame_control[7:4] == 4'd0);
  assign qos_data = (frame_control[3:2] == 2'b10) && (frame_control[7:4] == 4'd8);
  assign qos_null = (frame_control[3:2] == 2'b10) && (frame_control[7:4] == 4'd12);
  assign bar_supported = bar_frame && input_data[2] && !input_data[1];
  assign long_enough = mpdu_length >= (bar_frame ? LENGTH_BITS'(20) : LENGTH_BITS'(26));

  // A group-addressed frame that the group class does not take (QoS Null, BAR) is dropped
  // as other, because only frames for the own address may be acknowledged.
  always_comb begin
    if (!version_ok || both_ds || !long_enough) begin
      class_now = CLASS_OTHER;
    end else if (group_address) begin
      class_now = (management_frame || plain_data || qos_data) ? CLASS_GROUP : CLASS_OTHER;
    end else if (!(management_frame || plain_data || qos_data || qos_null || bar_supported)) begin
      class_now = CLASS_OTHER;
    end else if (!receiver_own) begin
      class_now = CLASS_FOREIGN;
    end else if (qos_data) begin
      class_now = CLASS_QOS_DATA;
    end else if (qos_null) begin
      class_now = CLASS_QOS_NULL;
    end else if (bar_supported) begin
      class_now = CLASS_BAR;
    end else begin
      class_now = CLASS_PLAIN;
    end
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_point),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_class <= CLASS_OTHER;
      header_tid <= '0;
      header_ack_policy <= '0;
    end else begin
      header_class <= class_now;
      header_tid <= key_tid;
      header_ack_policy <= bar_frame ? {1'b0, input_data[0]} : input_data[6:5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_given <= 1'b0;
    end else if (header_point) begin
      header_given <= 1'b1;
    end else if (capture_0) begin
      header_given <= 1'b0;
    end
  end

  assign header.class_code = header_class;
  assign header.ta = ta;
  assign header.tid = header_tid;
  assign header.sn = sequence_number;
  assign header.ack_policy = header_ack_policy;
  assign header.duration = duration;

  // STAGE B: WORD STREAM AND PULSES
  logic        truncated;                       // the MPDU in stage B ended early
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      truncated <= 1'b0;
      header_valid <= 1'b0;
      ppdu_start <= 1'b0;
      count_rx_ignored <= 1'b0;
      count_delimiter_error <= 1'b0;
    end else begin
      word_valid <= mpdu_word;
      word_first <= capture_0;
      word_last <= mpdu_word && mpdu_last;
      truncated <= !mpdu_whole;
      header_valid <= header_point;
      ppdu_start <= start_accept;
      count_rx_ignored <= start_ignore;
      count_delimiter_error <= delimiter_word && !delimiter_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= input_data;
  end

  assign word.first = word_first;
  assign word.last = word_last;
  assign word.data = word_data;

  assign count_ppdu = ppdu_start;

  // PPDU CONTEXT
  logic info_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (test_enable),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      ppdu_info <= '0;
    end else begin
      ppdu_info.aggregated <= input_vector[20];
      ppdu_info.format <= input_vector[23:21];
      ppdu_info.rate_index <= input_vector[27:24];
    end
  end

  // MPDU END, ONE CYCLE AFTER THE LAST WORD
  // The CRC register already holds the last word, so the residue compare is all that is left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mpdu_end_valid <= 1'b0;
      mpdu_end <= '0;
    end else begin
      mpdu_end_valid <= word_last;
      mpdu_end.fcs_ok <= (crc == CRC_RESIDUE) && !truncated && !mpdu_unusable &&
                         (mpdu_length >= LENGTH_BITS'(4));
      mpdu_end.class_code <= header_given ? header_class : CLASS_OTHER;
      mpdu_end.length <= mpdu_length;
    end
  end

  assign count_mpdu_ok = mpdu_end_valid && mpdu_end.fcs_ok;
  assign count_fcs_error = mpdu_end_valid && !mpdu_end.fcs_ok;

  // PPDU END, ONE CYCLE AFTER THE LAST MPDU END
  logic finish_word;                            // the PPDU's last word is in stage B
  logic finish_end;                             // its MPDU end, if any, is out

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_word <= 1'b0;
      finish_end <= 1'b0;
      ppdu_end <= 1'b0;
      rx_active <= 1'b0;
    end else begin
      finish_word <= ppdu_finish;
      finish_end <= finish_word;
      ppdu_end <= finish_end;
      if (start_accept) begin
        rx_active <= 1'b1;
      end else if (ppdu_end) begin
        rx_active <= 1'b0;
      end
    end
  end

  // CHECKS
  header_once : assert property (@(posedge clk) disable iff (!rst_n) !(header_point && header_given));
  ppdu_apart  : assert property (@(posedge clk) disable iff (!rst_n) !(start_accept && rx_active));

endmodule
