// Release and state links to the emulator, with the reset exchange between clk_core and clk_emu.
module emu_link
  import ack_pkg::*;
(
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic          clk_emu,
  input  logic          emu_rst_n,
  input  logic          core_rst_emu_n,        // low from rst_core_n falling to the second clk_emu edge after it rises
  input  logic          test_enable,

  // CORE SIDE
  input  logic          rel_valid,
  output logic          rel_ready,
  input  release_word_t rel_word,
  output logic [4:0]    rel_read_pointer,
  output logic          state_valid,
  output logic [31:0]   state_data,
  output logic          link_reset,

  // EMULATOR SIDE
  output logic          emu_rel_valid,
  input  logic          emu_rel_ready,
  output logic          emu_rel_first,
  output logic          emu_rel_last,
  output logic [31:0]   emu_rel_data,
  input  logic          emu_st_valid,
  output logic          emu_st_ready,
  input  logic [31:0]   emu_st_data
);

  localparam int WAIT_BITS = 3;                // request held low for eight core cycles
  localparam int DRAIN_CYCLES = 4;             // from seeing the emulator's reset to link_reset

  logic core_request;                          // core side cleared and asking for the link
  logic emu_acknowledge;                       // emulator side cleared and following the request

  // CORE SIDE LINK CONTROL
  // The request stays low until the emulator side is out of reset and has dropped its
  // acknowledge, and for eight more cycles (five clk_emu periods), so that an emulator side that
  // has just left reset always sees it low. The link is up once the acknowledge follows the
  // request. When either indication from the emulator side falls, the link drains for
  // DRAIN_CYCLES and then goes down.
  logic                 emu_running;
  logic                 emu_acknowledge_seen;
  logic                 core_up;
  logic                 core_active;
  logic                 draining;
  logic                 count_follow;
  logic [WAIT_BITS-1:0] wait_count;            // request hold, then drain

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_emu_reset_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (emu_rst_n),
    .data_out (emu_running)
  );

  // Resets high, so that only a real low of the acknowledge lets the core raise its request
  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_emu_acknowledge_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (emu_acknowledge),
    .data_out (emu_acknowledge_seen)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b0;
      core_up <= 1'b0;
      wait_count <= '0;
    end else if (core_up) begin
      if (wait_count == WAIT_BITS'(DRAIN_CYCLES)) begin
        core_request <= 1'b0;
        core_up <= 1'b0;
        wait_count <= '0;
      end else if (draining || !emu_running || !emu_acknowledge_seen) begin
        wait_count <= wait_count + 1'b1;
      end
    end else if (core_request) begin
      if (!emu_running) begin
        core_request <= 1'b0;
      end else if (emu_acknowledge_seen) begin
        core_up <= 1'b1;
      end
    end else if (emu_running && !emu_acknowledge_seen) begin
      wait_count <= wait_count + 1'b1;
      if (wait_count == '1) begin
        core_request <= 1'b1;
      end
    end else begin
      wait_count <= '0;
    end
  end

  // The synchronizer outputs stop the core side in the cycle in which they fall, ahead of the
  // state FIFO's write pointer, which the emulator's reset clears. The release FIFO's read
  // pointer is held through that reset, and the count of words taken keeps following it while
  // the link drains. A take just before the reset crosses in three stages and the settling
  // register, against two stages for the reset indication. It may also reach its first stage up
  // to a core period after the reset indication and resolve there a cycle late, so the drain
  // lasts four cycles and link_reset rises with the final count.
  assign draining = core_up && (wait_count != '0);
  assign core_active = core_up && !draining && emu_running && emu_acknowledge_seen;
  assign count_follow = core_up || (core_request && emu_running && emu_acknowledge_seen);
  assign link_reset = !core_up;

  // EMULATOR SIDE LINK CONTROL
  // After its own reset the emulator side must see the request low (armed) before it follows a
  // high one, because a high request seen first may still predate the reset.
  logic core_request_seen;
  logic armed;
  logic emu_active;

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_request_sync (
    .clk      (clk_emu),
    .rst_n    (emu_rst_n),
    .data_in  (core_request),
    .data_out (core_request_seen)
  );

  always_ff @(posedge clk_emu or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      armed <= 1'b0;
      emu_acknowledge <= 1'b0;
    end else begin
      armed <= armed || !core_request_seen;
      emu_acknowledge <= armed && core_request_seen;
    end
  end

  assign emu_active = emu_acknowledge && core_request_seen;

  // RELEASE FIFO
  // The read pointer is cleared only once the core has dropped its request, which it does after
  // taking the final count. The request synchronizer resets high, so the pointer holds while the
  // emulator side is in reset.
  release_word_t release_head;
  logic          release_clear;

  assign release_clear = !core_request_seen;

  async_fifo #(
    .WIDTH             ($bits(release_word_t)),
    .DEPTH             (16),
    .HELD_READ_POINTER (1'b1)
  ) u_release_fifo (
    .write_clk          (clk_core),
    .write_rst_n        (core_rst_n),
    .write_active       (core_active),
    .write_valid        (rel_valid),
    .write_ready        (rel_ready),
    .write_data         (rel_word),
    .write_count_enable (count_follow),
    .write_read_count   (rel_read_pointer),
    .read_clk           (clk_emu),
    .read_rst_n         (emu_rst_n),
    .read_active        (emu_active),
    .read_clear         (release_clear),
    .read_valid         (emu_rel_valid),
    .read_ready         (emu_rel_ready),
    .read_data          (release_head),
    .test_enable        (test_enable)
  );

  assign emu_rel_first = release_head.first;
  assign emu_rel_last = release_head.last;
  assign emu_rel_data = release_head.data;

  // STATE FIFO
  // emu_active learns of a core reset only through the request synchronizer, two or three
  // clk_emu edges late. The core reset itself therefore gates the write enable and
  // emu_st_ready, which falls between clk_emu edges, so that no message is taken once
  // rst_core_n is low. The core takes every message in the cycle after it reaches the head.
  logic state_write_valid;
  logic state_write_ready;

  assign state_write_valid = emu_st_valid && core_rst_emu_n;
  assign emu_st_ready = state_write_ready && core_rst_emu_n;

  async_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_state_fifo (
    .write_clk          (clk_emu),
    .write_rst_n        (emu_rst_n),
    .write_active       (emu_active),
    .write_valid        (state_write_valid),
    .write_ready        (state_write_ready),
    .write_data         (emu_st_data),
    .write_count_enable (1'b0),
    .write_read_count   (),
    .read_clk           (clk_core),
    .read_rst_n         (core_rst_n),
    .read_active        (core_active),
    .read_clear         (!core_active),
    .read_valid         (state_valid),
    .read_ready         (1'b1),
    .read_data          (state_data),
    .test_enable        (test_enable)
  );

  // ASSERTIONS
  rel_ready_when_up : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    rel_ready |-> $past(!link_reset));

  release_count_held : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    link_reset && $past(link_reset) |-> $stable(rel_read_pointer));

  drain_inactive : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    draining |-> !rel_ready);

endmodule
