`timescale 1ns / 1ps

module scan_flush_tb;
  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int MARGIN_CYCLES = 16;

  // DUT
  logic clk_core = 1'b0;
  logic clk_emu = 1'b0;
  logic clk_apb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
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

  // Test mode takes the resets straight from the pins, so they stay released for the shift
  ack_proxy dut (
    .clk_core      (clk_core),
    .clk_emu       (clk_emu),
    .clk_apb       (clk_apb),
    .rst_core_n    (1'b1),
    .rst_emu_n     (1'b1),
    .rst_apb_n     (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // All three run in phase at the shift period
  always #(SHIFT_PERIOD / 2) begin
    clk_core = !clk_core;
    clk_emu = !clk_emu;
    clk_apb = !clk_apb;
  end

  // CHAIN LENGTHS
  int length[CHAINS];
  bit inverted[CHAINS];
  int longest;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "chain %0d: no length given", chain);
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 1'b0;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and scan_out is strobed a quarter period after the falling edge, away from every
  // capture, so that a falling-edge flop at the head of a chain adds no cycle. The bit sent at
  // strobe j must leave at strobe j + length. The shift runs for twice the longest chain, so every
  // flop carries the sequence in and out.
  logic [31:0] lfsr[CHAINS];
  bit sent[CHAINS][$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int failed_chains;

  initial begin
    int cycles;
    #1;
    cycles = 2 * longest + MARGIN_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0001 + 32'h1F35_9A07 * chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int strobe = 0; strobe < cycles; strobe++) begin
      @(negedge clk_core);
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (strobe >= length[chain]) begin
          logic expected;
          expected = sent[chain][strobe - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b at %t, expected %b",
                chain, strobe - length[chain], scan_out[chain], $realtime, expected);
            end
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'd0);
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], mismatches[chain],
          compared[chain]);
        failed_chains++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end
    end
    if (failed_chains != 0) begin
      $display("RESULT fail: %0d of %0d chains failed the shift", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("RESULT pass: all %0d chains shifted", CHAINS);
    $finish;
  end
endmodule
