// Session table driven into the hazards that its assertions exclude, one case per define.
module session_hazard_tb;
  import ack_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // STIMULUS
  logic key_ta_valid = 1'b0;
  logic key_tid_valid = 1'b0;
  logic win_start_write_valid = 1'b0;
  logic reg_session_request = 1'b0;
  logic reg_session_write = 1'b0;

  // OUTPUTS
  logic         lookup_valid;
  lookup_t      lookup;
  logic         changed_valid;
  session_t     changed;
  logic         enable_valid;
  session_t     enable_session;
  sn_t          start_sn;
  logic         disable_valid;
  session_t     disable_session;
  session_t     access_session;
  logic         ack;
  logic [31:0]  read_data;
  logic         error;

  session_table dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_enable             (1'b0),
    .key_ta_valid            (key_ta_valid),
    .key_ta                  (48'd0),
    .key_tid_valid           (key_tid_valid),
    .key_tid                 (4'd0),
    .header_valid            (1'b0),
    .header                  ('0),
    .lookup_valid            (lookup_valid),
    .lookup                  (lookup),
    .fresh_clear_valid       (1'b0),
    .fresh_clear_session     (session_t'(3)),
    .win_start_write_valid   (win_start_write_valid),
    .win_start_write_session (session_t'(3)),
    .win_start_write         (sn_t'(5)),
    .state_valid             (1'b0),
    .state_data              (32'd0),
    .link_reset              (1'b0),
    .rx_active               (1'b0),
    .scoreboard_busy         (1'b0),
    .session_changed_valid   (changed_valid),
    .session_changed         (changed),
    .session_enable_valid    (enable_valid),
    .session_enable          (enable_session),
    .session_start_sn        (start_sn),
    .session_disable_valid   (disable_valid),
    .session_disable         (disable_session),
    .access_session          (access_session),
    .access_pointer          (sn_t'(0)),
    .access_nonempty         (1'b0),
    .reg_session_request     (reg_session_request),
    .reg_session_write       (reg_session_write),
    .reg_session_address     (12'h204),
    .reg_session_write_data  (32'h12345678),
    .reg_session_ack         (ack),
    .reg_session_read_data   (read_data),
    .reg_session_error       (error)
  );

  // Inputs change on the falling edge, away from the sampling edge.
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

`ifdef HAZARD_write
    // a TA write taken while no PPDU is in work, then a lookup in the cycle in which the banks act
    reg_session_request = 1'b1;
    reg_session_write = 1'b1;
    @(negedge clk);
    reg_session_request = 1'b0;
    key_ta_valid = 1'b1;
    @(negedge clk);
    key_ta_valid = 1'b0;
`endif

`ifdef HAZARD_writeback
    // a WinStart write-back, then a lookup in the cycle in which the banks act
    win_start_write_valid = 1'b1;
    @(negedge clk);
    win_start_write_valid = 1'b0;
    key_tid_valid = 1'b1;
    @(negedge clk);
    key_tid_valid = 1'b0;
`endif

    repeat (4) @(negedge clk);
    $display("RESULT pass: no hazard assertion failed");
    $finish;
  end
endmodule
