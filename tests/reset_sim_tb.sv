`timescale 1ns / 1ps

module reset_sim_tb;
  localparam real CORE_PERIOD = 12.5;
  localparam real EMU_PERIOD = 20.0;
  localparam real APB_PERIOD = 40.0;
  localparam real RESET_NS = 403.0;           // ten clk_apb cycles, and off every clock edge
  localparam real CHECK_NS = 10000.0;

  // DUT
  logic clk_core = 1'b0;
  logic clk_emu = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_emu_n = 1'b0;
  logic rst_apb_n = 1'b0;
  wire phy_tx_valid;
  wire phy_tx_last;
  wire [31:0] phy_tx_data;
  wire [31:0] phy_tx_vector;
  wire emu_rel_valid;
  wire emu_rel_first;
  wire emu_rel_last;
  wire [31:0] emu_rel_data;
  wire emu_st_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  // Every other input is held low
  ack_proxy dut (
    .clk_core      (clk_core),
    .clk_emu       (clk_emu),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_emu_n     (rst_emu_n),
    .rst_apb_n     (rst_apb_n),
    .phy_rx_valid  (1'b0),
    .phy_rx_start  (1'b0),
    .phy_rx_end    (1'b0),
    .phy_rx_data   (32'd0),
    .phy_rx_vector (32'd0),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_ready  (1'b0),
    .phy_tx_last   (phy_tx_last),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_vector (phy_tx_vector),
    .emu_rel_valid (emu_rel_valid),
    .emu_rel_ready (1'b0),
    .emu_rel_first (emu_rel_first),
    .emu_rel_last  (emu_rel_last),
    .emu_rel_data  (emu_rel_data),
    .emu_st_valid  (1'b0),
    .emu_st_ready  (emu_st_ready),
    .emu_st_data   (32'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(EMU_PERIOD / 2) clk_emu = !clk_emu;
  always #(APB_PERIOD / 2) clk_apb = !clk_apb;

  // CONTROL OUTPUTS
  // Each is strobed at the falling edge of its own clock, half a period from any change
  bit checking = 1'b0;
  realtime first_unknown[string];
  realtime last_unknown[string];
  logic last_value[string];

  function automatic void strobe(string name, logic value);
    last_value[name] = value;
    if (checking && $isunknown(value)) begin
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
        $display("%s is %b at %t", name, value, $realtime);
      end
      last_unknown[name] = $realtime;
    end
  endfunction

  always @(negedge clk_core) begin
    strobe("phy_tx_valid", phy_tx_valid);
    strobe("phy_tx_last", phy_tx_last);
    for (int chain = 0; chain <= 5; chain++) begin
      strobe($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  always @(negedge clk_emu) begin
    strobe("emu_rel_valid", emu_rel_valid);
    strobe("emu_rel_first", emu_rel_first);
    strobe("emu_rel_last", emu_rel_last);
    strobe("emu_st_ready", emu_st_ready);
    strobe("scan_out[6]", scan_out[6]);
  end

  always @(negedge clk_apb) begin
    strobe("apb_pready", apb_pready);
    strobe("apb_pslverr", apb_pslverr);
    strobe("scan_out[7]", scan_out[7]);
  end

  // RESET AND RESULT
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_emu_n = 1'b1;
    rst_apb_n = 1'b1;
    checking = 1'b1;
    #(CHECK_NS);

    foreach (last_value[name]) begin
      if (first_unknown.exists(name) && $isunknown(last_value[name])) begin
        $display("FAIL %s: unknown from %t to the end", name, first_unknown[name]);
      end else if (first_unknown.exists(name)) begin
        $display("FAIL %s: unknown from %t to %t, last %b", name, first_unknown[name], last_unknown[name],
          last_value[name]);
      end else begin
        $display("PASS %s: known, last %b", name, last_value[name]);
      end
    end
    if (first_unknown.num() != 0) begin
      $display("RESULT fail: %0d of %0d control outputs unknown after reset", first_unknown.num(), last_value.num());
      $fatal(1, "control outputs unknown after reset");
    end
    $display("RESULT pass: no control output unknown in %0.1f us after reset", CHECK_NS / 1000.0);
    $finish;
  end
endmodule
