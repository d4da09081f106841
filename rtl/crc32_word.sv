// CRC-32 register update over one to four bytes of a word, in flat XOR equations.
module crc32_word
  import ack_pkg::*;
(
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [2:0]  bytes,                    // 1 to 4, byte 0 in data[7:0] first
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  typedef logic [31:0][31:0] matrix_t;          // [output bit] = mask of input bits

  // EQUATIONS FROM THE BIT-SERIAL UPDATE
  // Data bit j enters the register exactly as register bit j does, so one mask per
  // output bit covers crc_in ^ data over the consumed bits.
  function automatic logic [31:0] serial_update(input logic [31:0] crc, input int bits);
    logic [31:0] state;
    state = crc;
    for (int step = 0; step < bits; step++) begin
      if (state[0]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  function automatic matrix_t consumed_mask(input int byte_count);
    matrix_t     mask;
    logic [31:0] column;
    mask = '0;
    for (int j = 0; j < 8 * byte_count; j++) begin
      column = serial_update(32'd1 << j, 8 * byte_count);
      for (int i = 0; i < 32; i++) begin
        mask[i][j] = column[i];
      end
    end
    return mask;
  endfunction

  localparam matrix_t MASK_1 = consumed_mask(1);
  localparam matrix_t MASK_2 = consumed_mask(2);
  localparam matrix_t MASK_3 = consumed_mask(3);
  localparam matrix_t MASK_4 = consumed_mask(4);

  // UPDATES FOR EACH BYTE COUNT
  logic [31:0] combined;
  logic [31:0] update_1;
  logic [31:0] update_2;
  logic [31:0] update_3;
  logic [31:0] update_4;

  assign combined = crc_in ^ data;

  // Register bits beyond the consumed bytes only shift down
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      update_1[i] = ^(combined & MASK_1[i]) ^ ((i < 24) ? crc_in[(i + 8) % 32] : 1'b0);
      update_2[i] = ^(combined & MASK_2[i]) ^ ((i < 16) ? crc_in[(i + 16) % 32] : 1'b0);
      update_3[i] = ^(combined & MASK_3[i]) ^ ((i < 8) ? crc_in[(i + 24) % 32] : 1'b0);
      update_4[i] = ^(combined & MASK_4[i]);
    end
  end

  // BYTE COUNT SELECT
  always_comb begin
    case (bytes)
      3'd1:    crc_out = update_1;
      3'd2:    crc_out = update_2;
      3'd3:    crc_out = update_3;
      default: crc_out = update_4;
    endcase
  end

endmodule
