// Dual-clock FIFO with Gray-coded pointers and a registered head on the read side.
module async_fifo
  import ack_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter bit HELD_READ_POINTER = 1'b0,           // read pointers kept through read_rst_n, cleared by read_clear
  localparam int ADDRESS_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = ADDRESS_BITS + 1
) (
  // WRITE SIDE
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    write_active,     // low clears the write side on the next edge
  input  logic                    write_valid,
  output logic                    write_ready,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    write_count_enable, // low holds write_read_count
  output logic [POINTER_BITS-1:0] write_read_count, // words taken from the head, seen in the write domain

  // READ SIDE
  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    read_active,      // low drops the head on the next edge
  input  logic                    read_clear,       // clears the read pointers on the next edge
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [WIDTH-1:0]        read_data,

  input  logic                    test_enable
);

  // GRAY CODE
  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // WRITE POINTER
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_fill_next;
  logic                    push;

  assign push = write_valid && write_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(push);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_active) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  // READ POINTER INTO THE WRITE DOMAIN
  // The settling register puts one more cycle between the synchronizer and every use, so that
  // the other side's reset indication, which crosses in two stages, is seen first even when its
  // path is up to a clock period slower than the pointer's.
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_settled;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_pointer_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_binary_settled <= '0;
    end else begin
      read_binary_settled <= to_binary(read_gray_synced);
    end
  end

  // READ COUNT
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_read_count <= '0;
    end else if (write_count_enable) begin
      write_read_count <= read_binary_settled;
    end
  end

  // FULL
  assign write_fill_next = write_binary_next - read_binary_settled;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_active && (write_fill_next != POINTER_BITS'(DEPTH));
    end
  end

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_load;
    logic [WIDTH-1:0] entry_data;

    assign entry_load = push && (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // WRITE POINTER INTO THE READ DOMAIN
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_binary_settled;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_pointer_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_binary_settled <= '0;
    end else begin
      write_binary_settled <= to_binary(write_gray_synced);
    end
  end

  // READ POINTERS
  // The fetch pointer selects the next word for the head. The read pointer counts the words
  // taken from the head and is the one that crosses, so a word is freed only once it was taken.
  // An inactive side drops its head and steps the fetch pointer back to the read pointer.
  logic [POINTER_BITS-1:0] fetch_binary;
  logic [POINTER_BITS-1:0] fetch_binary_next;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_step;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic                    available;
  logic                    load;
  logic                    take;

  assign available = read_active && (fetch_binary != write_binary_settled);
  assign take = read_valid && read_ready;
  assign load = available && (!read_valid || read_ready);
  assign read_binary_step = read_binary + POINTER_BITS'(take);

  always_comb begin
    if (read_clear) begin
      fetch_binary_next = '0;
      read_binary_next = '0;
    end else if (read_active) begin
      fetch_binary_next = fetch_binary + POINTER_BITS'(load);
      read_binary_next = read_binary_step;
    end else begin
      fetch_binary_next = read_binary_step;
      read_binary_next = read_binary_step;
    end
  end

  // The held pointers have no reset, so that the count of words taken survives the read side's
  // reset until the write side has seen it. No word is taken in that reset, because read_valid
  // is reset, and read_clear defines the pointers before the side is first active.
  if (HELD_READ_POINTER) begin : g_held_pointers
    always_ff @(posedge read_clk) begin
      fetch_binary <= fetch_binary_next;
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end else begin : g_reset_pointers
    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        fetch_binary <= '0;
        read_binary <= '0;
        read_gray <= '0;
      end else begin
        fetch_binary <= fetch_binary_next;
        read_binary <= read_binary_next;
        read_gray <= to_gray(read_binary_next);
      end
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else if (read_clear || !read_active) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= load || (read_valid && !read_ready);
    end
  end

  // HEAD REGISTER
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (read_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= storage[fetch_binary[ADDRESS_BITS-1:0]];
    end
  end

  // ASSERTIONS
  // Outside a clear the Gray pointers move by one bit at most
  write_gray_step : assert property (@(posedge write_clk) disable iff (!write_rst_n)
    $past(write_active) |-> $onehot0(write_gray ^ $past(write_gray)));

  read_gray_step : assert property (@(posedge read_clk) disable iff (!read_rst_n)
    $past(read_active) && !$past(read_clear) |-> $onehot0(read_gray ^ $past(read_gray)));

  // The head holds exactly the word between the fetch and read pointers
  head_pointers : assert property (@(posedge read_clk) disable iff (!read_rst_n)
    read_active |-> POINTER_BITS'(fetch_binary - read_binary) == POINTER_BITS'(read_valid));

endmodule
