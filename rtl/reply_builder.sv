// Reply builder for ACK and compressed block-ack frames, with their FCS, on the PHY TX port.
module reply_builder
  import ack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          reply_request_valid,
  input  reply_request_t                reply_request,
  input  logic [255:0]                  bitmap,
  input  logic [47:0]                   own_address,
  input  logic [7:0]                    sifs,
  input  logic [31:0]                   rate_entry,         // RATE[reply_request.rate_index]
  output logic                          reply_busy,

  output logic                          phy_tx_valid,
  input  logic                          phy_tx_ready,
  output logic                          phy_tx_last,
  output logic [31:0]                   phy_tx_data,
  output logic [31:0]                   phy_tx_vector,

  output logic                          count_ack,
  output logic                          count_block_ack
);

  localparam logic [15:0] CONTROL_ACK       = 16'h00D4;
  localparam logic [15:0] CONTROL_BLOCK_ACK = 16'h0094;
  localparam logic [11:0] BLOCK_ACK_CONTROL = 12'h004;  // compressed bitmap, immediate, single TID

  // Each borrow only selects between the two results of the next nibble, because synthesis builds
  // a plain difference as one chain of full adders, too slow ahead of the first word.
  function automatic logic [15:0] remaining_duration(input logic [15:0] received, input logic [8:0] gap);
    logic [15:0] subtrahend;
    logic [4:0]  nibble [2];
    logic [15:0] difference;
    logic        borrow;
    subtrahend = {7'd0, gap};
    borrow     = 1'b0;
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 2; b++) begin
        nibble[b] = {1'b0, received[4 * n +: 4]} - {1'b0, subtrahend[4 * n +: 4]} - 5'(b);
      end
      difference[4 * n +: 4] = nibble[borrow][3:0];
      borrow                 = nibble[borrow][4];
    end
    return (received[15] || borrow) ? 16'h0000 : difference;
  endfunction

  function automatic logic [2:0] next_word(input logic [2:0] word, input logic long_bitmap);
    return long_bitmap ? word + 3'd1 : {2'b00, ~word[0]};
  endfunction

  // REPLY GAPS
  // The rate index holds for the whole PPDU, so SIFS plus each airtime is registered ahead of
  // the request, which then only subtracts the received duration.
  logic [8:0]  gap_ack;
  logic [8:0]  gap_ba64;
  logic [8:0]  gap_ba256;

  always_ff @(posedge clk) begin
    gap_ack   <= {1'b0, sifs} + {1'b0, rate_entry[15:8]};
    gap_ba64  <= {1'b0, sifs} + {1'b0, rate_entry[23:16]};
    gap_ba256 <= {1'b0, sifs} + {1'b0, rate_entry[31:24]};
  end

  // FIRST WORD AND TX VECTOR
  logic [15:0] duration_ack;
  logic [15:0] duration_ba64;
  logic [15:0] duration_ba256;
  logic [31:0] first_word;
  logic [5:0]  reply_length;

  assign duration_ack   = remaining_duration(reply_request.duration, gap_ack);
  assign duration_ba64  = remaining_duration(reply_request.duration, gap_ba64);
  assign duration_ba256 = remaining_duration(reply_request.duration, gap_ba256);

  always_comb begin
    case (reply_request.kind)
      REPLY_BA64: begin
        first_word   = {duration_ba64, CONTROL_BLOCK_ACK};
        reply_length = 6'd32;
      end
      REPLY_BA256: begin
        first_word   = {duration_ba256, CONTROL_BLOCK_ACK};
        reply_length = 6'd56;
      end
      default: begin
        first_word   = {duration_ack, CONTROL_ACK};
        reply_length = 6'd14;
      end
    endcase
  end

  // REQUEST CAPTURE
  logic        request_clk;
  reply_kind_t kind;
  logic [47:0] receiver;
  logic [3:0]  tid;
  sn_t         win_start;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reply_request_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    kind      <= reply_request.kind;
    receiver  <= reply_request.receiver;
    tid       <= reply_request.tid;
    win_start <= reply_request.win_start;
  end

  // WORD POSITION
  logic       transfer;
  logic [3:0] word_index;
  logic [3:0] next_index;
  logic [3:0] last_index;
  logic       long_bitmap;

  assign transfer    = phy_tx_valid && phy_tx_ready;
  assign next_index  = word_index + 4'd1;
  assign long_bitmap = kind == REPLY_BA256;

  always_comb begin
    case (kind)
      REPLY_BA64:  last_index = 4'd7;
      REPLY_BA256: last_index = 4'd13;
      default:     last_index = 4'd3;
    endcase
  end

  // CRC
  // For an ACK the FCS starts in the middle of word 2, so the two RA bytes before it are
  // folded in behind the word update.
  logic [31:0] crc;
  logic [31:0] crc_word;
  logic [31:0] crc_tail;

  crc32_word u_crc_word (
    .crc_in  (crc),
    .data    (phy_tx_data),
    .bytes   (3'd4),
    .crc_out (crc_word)
  );

  crc32_word u_crc_tail (
    .crc_in  (crc_word),
    .data    ({16'h0000, receiver[47:32]}),
    .bytes   (3'd2),
    .crc_out (crc_tail)
  );

  // BITMAP ROTATE
  // Frame bitmap word j takes working word WinStart / 32 + j and the one after, counted modulo
  // the bitmap's words, shifted down by WinStart mod 32.
  logic [2:0]  low_word;
  logic [2:0]  high_word;
  logic [63:0] word_pair;
  logic [31:0] bitmap_word;

  assign word_pair   = {bitmap[32 * high_word +: 32], bitmap[32 * low_word +: 32]};
  assign bitmap_word = 32'(word_pair >> win_start[4:0]);

  // NEXT WORD
  logic [31:0] following_word;

  always_comb begin
    if (kind == REPLY_ACK) begin
      case (next_index)
        4'd1:    following_word = receiver[31:0];
        4'd2:    following_word = {~crc_tail[15:0], receiver[47:32]};
        default: following_word = {16'h0000, ~crc[31:16]};
      endcase
    end else if (next_index == last_index) begin
      following_word = ~crc_word;
    end else begin
      case (next_index)
        4'd1:    following_word = receiver[31:0];
        4'd2:    following_word = {own_address[15:0], receiver[47:32]};
        4'd3:    following_word = own_address[47:16];
        4'd4:    following_word = {win_start, long_bitmap ? 4'd4 : 4'd0, tid, BLOCK_ACK_CONTROL};
        default: following_word = bitmap_word;
      endcase
    end
  end

  // OUTPUT REGISTERS
  // A request comes only while idle, so the registers below select on phy_tx_valid and the late
  // request reaches no more than the clock gates and phy_tx_valid.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reply_request_valid || transfer),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_data <= '0;
    end else if (!phy_tx_valid) begin
      phy_tx_data <= first_word;
    end else begin
      phy_tx_data <= following_word;
    end
  end

  // The bitmap word pointers start from the captured WinStart while the header words leave.
  always_ff @(posedge data_clk) begin
    if (!phy_tx_valid) begin
      crc <= 32'hFFFF_FFFF;
    end else begin
      crc <= ((kind == REPLY_ACK) && (word_index == 4'd1)) ? crc_tail : crc_word;
      if (next_index >= 4'd5) begin
        low_word  <= next_word(low_word, long_bitmap);
        high_word <= next_word(high_word, long_bitmap);
      end else begin
        low_word  <= long_bitmap ? win_start[7:5] : {2'b00, win_start[5]};
        high_word <= long_bitmap ? win_start[7:5] + 3'd1 : {2'b00, ~win_start[5]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_valid  <= 1'b0;
      phy_tx_last   <= 1'b0;
      phy_tx_vector <= '0;
      word_index    <= '0;
    end else if (!phy_tx_valid) begin
      phy_tx_valid  <= reply_request_valid;
      phy_tx_last   <= 1'b0;
      phy_tx_vector <= {4'd0, rate_entry[3:0], reply_request.format, 15'd0, reply_length};
      word_index    <= '0;
    end else if (transfer) begin
      if (phy_tx_last) begin
        phy_tx_valid <= 1'b0;
        phy_tx_last  <= 1'b0;
      end else begin
        phy_tx_last <= next_index == last_index;
        word_index  <= next_index;
      end
    end
  end

  assign reply_busy = phy_tx_valid;

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ack       <= 1'b0;
      count_block_ack <= 1'b0;
    end else begin
      count_ack       <= transfer && phy_tx_last && (kind == REPLY_ACK);
      count_block_ack <= transfer && phy_tx_last && (kind != REPLY_ACK);
    end
  end

  // ASSERTIONS
  request_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !(reply_request_valid && phy_tx_valid));

endmodule
