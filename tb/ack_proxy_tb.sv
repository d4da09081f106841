module ack_proxy_tb;
  import ack_model_pkg::*;

  typedef int int_queue_t[$];
  typedef byte_queue_t mpdu_queue_t[$];

  localparam bit [47:0] OWN = 48'h55_44_33_22_11_02;
  localparam bit [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;
  localparam bit [47:0] MULTICAST = 48'h01_00_00_5E_00_01;
  localparam bit [47:0] STRANGER = 48'h99_88_77_66_55_04;
  localparam int LATENCY_LIMIT = 16;
  localparam int ERROR_LIMIT = 12;
  localparam real WATCHDOG_US = 4000.0;
  localparam int ST_FIFO_DEPTH = 4;
  localparam int ST_DRAIN_CYCLES = 64;        // clk_emu cycles in which the core empties the state FIFO

  // RUN SETTINGS
  real core_period = 12.5;
  real emu_period = 20.02;                    // slightly off 20 and 40 ns, so the phases keep moving
  real apb_period = 40.05;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;

  // DUT
  logic clk_core = 1'b0;
  logic clk_emu = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_emu_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic phy_rx_valid = 1'b0;
  logic phy_rx_start = 1'b0;
  logic phy_rx_end = 1'b0;
  logic [31:0] phy_rx_data = 32'd0;
  logic [31:0] phy_rx_vector = 32'd0;
  logic phy_tx_valid;
  logic phy_tx_ready = 1'b1;
  logic phy_tx_last;
  logic [31:0] phy_tx_data;
  logic [31:0] phy_tx_vector;
  logic emu_rel_valid;
  logic emu_rel_ready = 1'b0;
  logic emu_rel_first;
  logic emu_rel_last;
  logic [31:0] emu_rel_data;
  logic emu_st_valid = 1'b0;
  logic emu_st_ready;
  logic [31:0] emu_st_data = 32'd0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  ack_proxy dut (.*);

  // BENCH STATE
  ack_model model;
  random_source random;                       // stimulus
  random_source noise;                        // idle APB and state link values
  random_source rx_noise;                     // idle PHY RX values
  random_source tx_pressure;                  // phy_tx_ready
  random_source release_pressure;             // emu_rel_ready
  int errors = 0;
  bit finished = 1'b0;
  bit checking = 1'b0;

  longint core_edge = 0;
  longint emu_edge = 0;
  realtime core_edge_time = 0.0;
  realtime emu_edge_time = 0.0;
  realtime apb_edge_time = 0.0;
  realtime core_reset_time = -1.0;
  realtime emu_reset_time = -1.0;
  realtime apb_reset_time = -1.0;

  // reception and replies
  longint last_end_edge = -1000;
  longint reply_done_edge = -1000;
  reply_record reply_queue[$];
  longint reply_end_edge[$];
  reply_record reply_current;
  bit reply_active = 1'b0;
  int reply_index = 0;
  int tx_ready_mode = 0;                      // 0 always ready, 1 random
  int latency_max = 0;
  int latency_count = 0;
  bit rx_abort = 1'b0;
  bit ppdu_bad[int];
  int ppdu_words[int];
  bit measuring = 1'b0;
  longint measured_valid_cycles = 0;
  int measured_ppdus[$];

  // release link
  int release_mode = 0;                       // 0 full rate, 1 random, 2 held low, 3 one MPDU at a time
  bit release_step_done = 1'b0;               // mode 3: an MPDU was taken, so the link is held
  int release_percent = 100;
  bit frame_open = 1'b0;
  bit [31:0] frame[$];
  bit cut_allowed = 1'b0;
  longint last_mpdu_end_emu_edge = -1000;
  int released_total = 0;
  mpdu_record flushed[64][$];
  bit flush_active = 1'b0;
  int core_reset_emu_edges = 0;
  longint st_ready_due = 0;
  longint st_last_taken_edge = -1000;
  int st_taken_recent = 0;                    // messages taken since the state FIFO was last drained
  int st_taken_total = 0;

  int_queue_t no_sns;

  // sessions as the bench set them up
  bit [47:0] session_peer[SESSIONS];
  int session_tid[SESSIONS];
  int next_sn[SESSIONS];

  // REPORTING
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.2f ns, core cycle %0d: %s", $realtime, core_edge, message);
  endfunction

  function automatic void mark_bad(int ppdu);
    ppdu_bad[ppdu] = 1'b1;
  endfunction

  task automatic finish_bench();
    real gbps;
    longint good_words;
    if (finished) return;
    if (model.races != 0) fail($sformatf("%0d page decisions rested on a race: %s", model.races, model.last_problem));
    if (latency_count != 0) $display("FIGURE reply_latency_cycles %0d", latency_max);
    if (test_name == "workload") begin
      good_words = 0;
      foreach (measured_ppdus[i]) if (!ppdu_bad.exists(measured_ppdus[i])) good_words += ppdu_words[measured_ppdus[i]];
      gbps = measured_valid_cycles == 0 ? 0.0 : 32.0 * good_words / (measured_valid_cycles * core_period);
      $display("FIGURE rx_gbps %0.3f", gbps);
    end
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    wait (errors >= ERROR_LIMIT);
    finish_bench();
  end

  // CLOCKS
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    #(1.1ns);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0 * 1ns);
      clk_core = 1'b0;
      #(core_period / 2.0 * 1ns);
    end
  end

  initial begin
    #(3.7ns);
    forever begin
      clk_emu = 1'b1;
      #(emu_period / 2.0 * 1ns);
      clk_emu = 1'b0;
      #(emu_period / 2.0 * 1ns);
    end
  end

  initial begin
    #(11.9ns);
    forever begin
      clk_apb = 1'b1;
      #(apb_period / 2.0 * 1ns);
      clk_apb = 1'b0;
      #(apb_period / 2.0 * 1ns);
    end
  end

  always @(posedge clk_core) begin
    core_edge++;
    core_edge_time = $realtime;
    if (model != null) model.now = core_edge;
  end

  always @(posedge clk_emu) begin
    emu_edge++;
    emu_edge_time = $realtime;
    if (rst_core_n !== 1'b1) core_reset_emu_edges++;
    if (flush_active && core_reset_emu_edges >= 4) begin
      flush_active = 1'b0;
      for (int q = 0; q < 64; q++) flushed[q].delete();
    end
    if (rst_core_n !== 1'b1 || rst_emu_n !== 1'b1) begin
      st_ready_due = emu_edge + 1000000;
      st_taken_recent = 0;
    end
    if (emu_edge - st_last_taken_edge >= ST_DRAIN_CYCLES) st_taken_recent = 0;
  end

  always @(posedge clk_apb) apb_edge_time = $realtime;

  always @(negedge rst_core_n) core_reset_time = $realtime;
  always @(negedge rst_emu_n) emu_reset_time = $realtime;
  always @(negedge rst_apb_n) apb_reset_time = $realtime;
  always @(posedge rst_core_n) st_ready_due = emu_edge + 24;
  always @(posedge rst_emu_n) st_ready_due = emu_edge + 24;

  task automatic core_step(int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(1ns);
    end
  endtask

  task automatic emu_step(int count = 1);
    repeat (count) begin
      @(posedge clk_emu);
      #(2ns);
    end
  endtask

  task automatic apb_step(int count = 1);
    repeat (count) begin
      @(posedge clk_apb);
      #(3ns);
    end
  endtask

  // OUTPUTS CHANGE ONLY ON THEIR OWN CLOCK
  // A reset of another domain must reach these outputs through a synchronizer (R2-1).
  always @(phy_tx_valid) begin
    if (checking && $realtime != core_edge_time && $realtime != core_reset_time)
      fail("phy_tx_valid changed between clk_core edges");
  end

  always @(emu_rel_valid) begin
    if (checking && $realtime != emu_edge_time && $realtime != emu_reset_time)
      fail("emu_rel_valid changed between clk_emu edges");
  end

  // emu_st_ready also falls with rst_core_n, because no message may be taken once the core reset has begun
  always @(emu_st_ready) begin
    if (checking && $realtime != emu_edge_time && $realtime != emu_reset_time && !(rst_core_n === 1'b0 && emu_st_ready === 1'b0))
      fail("emu_st_ready changed between clk_emu edges");
  end

  // STATE LINK IN A CORE RESET
  always @(posedge clk_emu) begin
    if (checking && !finished && rst_core_n === 1'b0 && rst_emu_n === 1'b1 && $realtime - core_reset_time > 1.0
        && emu_st_ready !== 1'b0)
      fail(emu_st_valid === 1'b1 ? "a state message was taken at a clk_emu edge after rst_core_n fell"
                                 : "emu_st_ready was high at a clk_emu edge after rst_core_n fell");
  end

  always @(apb_pready) begin
    if (checking && $realtime != apb_edge_time && $realtime != apb_reset_time)
      fail("apb_pready changed between clk_apb edges");
  end

  // PHY TX PORT IN AND AFTER A CORE RESET
  // The port is zero in the reset and up to the edge that ends it. From the next edge the vector is that of an ACK at
  // RATE[0], until a PPDU is received or RATE[0] is written.
  localparam bit [31:0] TX_VECTOR_AFTER_RESET = 32'h0000000E;
  longint core_release_edge = 0;
  bit tx_vector_fresh = 1'b1;

  always @(posedge rst_core_n) begin
    core_release_edge = core_edge;
    tx_vector_fresh = 1'b1;
  end

  always @(negedge clk_core) if (!finished && core_edge >= 2) tx_reset_monitor();

  function automatic void tx_reset_monitor();
    if (rst_core_n !== 1'b1 || core_edge - core_release_edge <= 2) begin
      if ({phy_tx_valid, phy_tx_last, phy_tx_data, phy_tx_vector} !== '0)
        fail($sformatf("PHY TX port in the core reset: valid %b last %b data %h vector %h, expected zeros",
                       phy_tx_valid, phy_tx_last, phy_tx_data, phy_tx_vector));
    end else if (tx_vector_fresh) begin
      if ({phy_tx_valid, phy_tx_last, phy_tx_data} !== '0 || phy_tx_vector !== TX_VECTOR_AFTER_RESET)
        fail($sformatf("PHY TX port after the core reset: valid %b last %b data %h vector %h, expected vector %h",
                       phy_tx_valid, phy_tx_last, phy_tx_data, phy_tx_vector, TX_VECTOR_AFTER_RESET));
    end
  endfunction

  // PHY TX MONITOR
  always @(negedge clk_core) if (checking && !finished) reply_monitor();

  function automatic void reply_monitor();
    longint end_edge;
    int latency;
    int deadline;
    if (rst_core_n !== 1'b1) begin
      if (phy_tx_valid !== 1'b0) fail("phy_tx_valid is not low in the core reset");
      reply_active = 1'b0;
      return;
    end
    if ($isunknown(phy_tx_valid)) begin
      fail("phy_tx_valid is unknown");
      return;
    end
    if (phy_tx_valid) begin
      if (!reply_active) begin
        reply_active = 1'b1;
        reply_index = 0;
        reply_current = null;
        if (reply_queue.size() == 0) begin
          fail("phy_tx_valid with no reply due");
        end else begin
          reply_current = reply_queue.pop_front();
          end_edge = reply_end_edge.pop_front();
          latency = int'(core_edge - end_edge);
          if (verbose) $display("PPDU %0d: %s after %0d cycles", reply_current.ppdu, reply_name(reply_current.kind),
                                latency);
          if (tx_ready_mode == 0 && phy_tx_ready) begin
            latency_count++;
            if (latency > latency_max) latency_max = latency;
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("%s of PPDU %0d started %0d cycles after phy_rx_end", reply_name(reply_current.kind),
                             reply_current.ppdu, latency));
              mark_bad(reply_current.ppdu);
            end
          end
        end
      end
      if (phy_tx_ready === 1'b1) begin
        if (reply_current != null) begin
          if (reply_index >= reply_current.words.size()) begin
            fail($sformatf("%s of PPDU %0d is longer than %0d words", reply_name(reply_current.kind),
                           reply_current.ppdu, reply_current.words.size()));
            mark_bad(reply_current.ppdu);
            reply_current = null;
          end else if (phy_tx_data !== reply_current.words[reply_index] || phy_tx_vector !== reply_current.vector
                       || phy_tx_last !== (reply_index == reply_current.words.size() - 1)) begin
            fail($sformatf("%s of PPDU %0d word %0d: expected %08h vector %08h last %0d, seen %08h vector %08h last %0d",
                           reply_name(reply_current.kind), reply_current.ppdu, reply_index,
                           reply_current.words[reply_index], reply_current.vector,
                           reply_index == reply_current.words.size() - 1, phy_tx_data, phy_tx_vector, phy_tx_last));
            mark_bad(reply_current.ppdu);
          end
        end
        reply_index++;
        if (phy_tx_last === 1'b1) begin
          reply_active = 1'b0;
          reply_done_edge = core_edge + 1;
        end
      end
    end else begin
      if (reply_active) begin
        fail("phy_tx_valid fell before the last reply word was taken");
        reply_active = 1'b0;
      end
      deadline = tx_ready_mode == 0 ? LATENCY_LIMIT : 200;
      if (reply_queue.size() != 0 && core_edge >= reply_end_edge[0] + deadline) begin
        fail($sformatf("no %s for PPDU %0d within %0d cycles", reply_name(reply_queue[0].kind), reply_queue[0].ppdu,
                       deadline));
        mark_bad(reply_queue[0].ppdu);
        void'(reply_queue.pop_front());
        void'(reply_end_edge.pop_front());
      end
    end
  endfunction

  always @(posedge clk_core) begin
    #(1ns);
    phy_tx_ready = tx_ready_mode == 0 ? 1'b1 : tx_pressure.chance(60);
  end

  // RELEASE AND STATE LINK MONITOR
  always @(posedge clk_emu) begin
    #(2ns);
    case (release_mode)
      0: emu_rel_ready = 1'b1;
      2: emu_rel_ready = 1'b0;
      3: emu_rel_ready = !release_step_done;
      default: emu_rel_ready = release_pressure.chance(release_percent);
    endcase
  end

  always @(negedge clk_emu) if (checking && !finished) release_monitor();

  function automatic int flushed_count();
    int total = 0;
    for (int q = 0; q < 64; q++) total += flushed[q].size();
    return total;
  endfunction

  function automatic void release_monitor();
    if (rst_emu_n !== 1'b1) begin
      if (emu_rel_valid !== 1'b0 || emu_st_ready !== 1'b0) fail("release or state link not idle in the emulator reset");
      return;
    end
    if ($isunknown({emu_rel_valid, emu_st_ready})) begin
      fail("emu_rel_valid or emu_st_ready is unknown");
      return;
    end
    if (rst_core_n !== 1'b1) begin
      if (emu_rel_valid && core_reset_emu_edges >= 3) fail("the release link still runs three clk_emu cycles into the core reset");
      if (emu_st_ready && $realtime - core_reset_time > 1.0) fail("emu_st_ready is high in the core reset");
    end
    // state link: ready may fall only in the cycle after a transfer, while the FIFO is full, or near a reset
    if (emu_edge >= st_ready_due && !emu_st_ready && rst_core_n === 1'b1) begin
      if (emu_edge - st_last_taken_edge >= ST_DRAIN_CYCLES)
        fail($sformatf("emu_st_ready still low %0d clk_emu cycles after the last state message", ST_DRAIN_CYCLES));
      else if (st_taken_recent < ST_FIFO_DEPTH && st_last_taken_edge != emu_edge)
        fail($sformatf("emu_st_ready low with %0d state messages taken since the FIFO drained", st_taken_recent));
    end
    if (emu_st_valid === 1'b1 && emu_st_ready === 1'b1) begin
      st_last_taken_edge = emu_edge + 1;
      st_taken_recent++;
      st_taken_total++;
    end
    if (emu_rel_valid && !frame_open && model.expected_count() == 0 && flushed_count() == 0)
      fail("emu_rel_valid is high with no MPDU released");
    if (emu_rel_valid && emu_rel_ready) release_word(emu_rel_first, emu_rel_last, emu_rel_data);
  endfunction

  function automatic void release_word(logic first, logic last, logic [31:0] data);
    int queue;
    if ($isunknown({first, last, data})) begin
      fail($sformatf("unknown release word: first %b, last %b, data %h", first, last, data));
      return;
    end
    queue = int'(first ? data[19:14] : frame.size() != 0 ? frame[0][19:14] : 0);
    if ((first || frame_open) && !(flush_active && flushed[queue].size() != 0)) model.word_taken(queue, first);
    if (first) begin
      if (last) fail("emu_rel_first and emu_rel_last on one word");
      if (frame_open && !cut_allowed) fail($sformatf("descriptor %08h before the last word of the MPDU", data));
      cut_allowed = 1'b0;
      frame.delete();
      frame.push_back(data);
      frame_open = 1'b1;
      return;
    end
    if (!frame_open) begin
      fail($sformatf("release word %08h outside an MPDU", data));
      return;
    end
    frame.push_back(data);
    if (last) begin
      frame_open = 1'b0;
      if (release_mode == 3) release_step_done = 1'b1;
      last_mpdu_end_emu_edge = emu_edge;
      mpdu_complete();
    end
  endfunction

  function automatic void mpdu_complete();
    bit [31:0] descriptor = frame[0];
    int queue = int'(descriptor[19:14]);
    int length = int'(descriptor[13:0]);
    mpdu_record record;
    bit [31:0] mask;
    bit flushing = flush_active && flushed[queue].size() != 0;

    if (queue != DEFAULT_QUEUE && queue >= SESSIONS) begin
      fail($sformatf("descriptor %08h names queue %0d", descriptor, queue));
      return;
    end
    if (flushing) record = flushed[queue].pop_front();
    else if (model.expected[queue].size() != 0) record = model.expected[queue].pop_front();
    if (record == null) begin
      fail($sformatf("MPDU released that was not due: queue %0d SN %0d length %0d", queue, descriptor[31:20], length));
      return;
    end
    if (frame[0] != record.words[0] || frame.size() != record.words.size()) begin
      fail($sformatf("queue %0d: expected descriptor %08h with %0d words (SN %0d of PPDU %0d), seen %08h with %0d words",
                     queue, record.words[0], record.words.size() - 1, record.sn, record.ppdu, frame[0],
                     frame.size() - 1));
      mark_bad(record.ppdu);
    end else begin
      for (int i = 1; i < frame.size(); i++) begin
        mask = 32'hFFFFFFFF;
        if (i == frame.size() - 1 && record.length % 4 != 0) mask = (32'd1 << (8 * (record.length % 4))) - 1;
        if ((frame[i] & mask) != (record.words[i] & mask)) begin
          fail($sformatf("queue %0d SN %0d word %0d: expected %08h, seen %08h", queue, record.sn, i - 1,
                         record.words[i], frame[i]));
          mark_bad(record.ppdu);
          break;
        end
      end
    end
    if (!flushing) model.taken(record, core_edge);
    released_total++;
  endfunction

  // RELEASE TIMING
  // While the emulator is ready and the release port shows no word, an MPDU that the model has for certain in the send
  // queue must reach the port within the stream bound. The check waits for the link's first word after a reset.
  longint link_busy_edge = 0;
  bit link_armed = 1'b0;

  always @(negedge clk_core) if (checking && !finished) release_deadline();

  function automatic void release_deadline();
    mpdu_record record;
    if (rst_core_n !== 1'b1 || rst_emu_n !== 1'b1 || flush_active) link_armed = 1'b0;
    if (emu_rel_valid === 1'b1) link_armed = 1'b1;
    if (!link_armed || emu_rel_valid !== 1'b0 || emu_rel_ready !== 1'b1) begin
      link_busy_edge = core_edge;
      return;
    end
    if (core_edge - link_busy_edge <= STREAM_CYCLES || model.expected_count() == 0) return;
    for (int q = 0; q < 64; q++) begin
      if (model.expected[q].size() == 0) continue;
      record = model.expected[q][0];
      if (!record.descriptor_taken && model.surely_queued(record, core_edge - STREAM_CYCLES)) begin
        fail($sformatf("queue %0d SN %0d of PPDU %0d is not at the idle release port %0d cycles after its bound", q,
                       record.sn, record.ppdu, STREAM_CYCLES));
        link_busy_edge = core_edge;
        return;
      end
    end
  endfunction

  // RESET EVENTS AS THE BENCH SEES THEM
  function automatic void core_reset_asserted();
    for (int q = 0; q < 64; q++) begin
      flushed[q] = model.expected[q];
    end
    flush_active = 1'b1;
    core_reset_emu_edges = 0;
    model.core_reset();
    reply_queue.delete();
    reply_end_edge.delete();
    cut_allowed = 1'b1;
    rx_abort = 1'b1;
    for (int s = 0; s < SESSIONS; s++) session_peer[s] = 0;
  endfunction

  function automatic void emu_reset_asserted();
    frame_open = 1'b0;
    frame.delete();
    cut_allowed = 1'b1;
    model.emulator_reset();
  endfunction

  // APB MONITOR
  always @(negedge clk_apb) begin
    if (checking && !finished) begin
      if (rst_apb_n !== 1'b1 && apb_pready !== 1'b0) fail("apb_pready is not low in the APB reset");
      if (rst_apb_n === 1'b1 && $isunknown(apb_pready)) fail("apb_pready is unknown");
    end
  end

  // PHY RX DRIVER
  function automatic void rx_idle();
    phy_rx_valid = 1'b0;
    phy_rx_start = 1'b0;
    phy_rx_end = 1'b0;
    phy_rx_data = rx_noise.next();
    phy_rx_vector = rx_noise.next();
  endfunction

  function automatic bit gap_kept();
    return !reply_active && reply_queue.size() == 0 && core_edge + 1 >= last_end_edge + 32
           && core_edge + 1 >= reply_done_edge + 8;
  endfunction

  // Send a PPDU at the least gap after the previous PPDU and its reply. With no_wait it goes now, and with aligned the
  // caller is already one step past a clk_core edge.
  task automatic send_ppdu_body(ppdu_record ppdu, bit no_wait, bit aligned);
    reply_record reply;
    longint end_edge = 0;
    bit early;
    int count = ppdu.words.size();
    int guard = 0;
    if (!aligned) core_step();
    while (!no_wait && !gap_kept()) begin
      core_step();
      if (++guard == 200000) begin
        fail("the previous reply never ended");
        return;
      end
    end
    early = !gap_kept();
    rx_abort = 1'b0;
    if (model.rx_enable && !early) tx_vector_fresh = 1'b0;
    reply = model.receive(ppdu, early, core_edge);
    ppdu_words[reply.ppdu] = count;
    if (measuring) begin
      measured_ppdus.push_back(reply.ppdu);
      measured_valid_cycles += count;
    end
    for (int i = 0; i < count; i++) begin
      int idle = i < ppdu.idle_before.size() ? ppdu.idle_before[i] : 0;
      if (i != 0) core_step();
      repeat (idle) begin
        rx_idle();
        core_step();
      end
      if (rx_abort) break;
      phy_rx_valid = 1'b1;
      phy_rx_start = i == 0;
      phy_rx_end = i == count - 1;
      phy_rx_data = ppdu.words[i];
      phy_rx_vector = i == 0 ? ppdu.vector : rx_noise.next();
      end_edge = core_edge + 1;
    end
    core_step();
    rx_idle();
    if (rx_abort) return;
    last_end_edge = end_edge;
    if (reply.kind != REPLY_NONE) begin
      reply_queue.push_back(reply);
      reply_end_edge.push_back(end_edge);
    end
  endtask

  // APB MASTER
  // done is low when an APB reset abandoned the transfer.
  task automatic apb_transfer_body(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                                   output bit error, output bit done, input bit aligned);
    int waited = 0;
    read_data = 0;
    error = 0;
    done = 0;
    if (!aligned) apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : noise.next();
    apb_step();
    apb_penable = 1'b1;
    forever begin
      @(negedge clk_apb);
      if (rst_apb_n !== 1'b1) break;
      if (apb_pready === 1'b1) begin
        if (waited == 0) fail($sformatf("APB transfer at %03h ended in its first access cycle", address));
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
          fail($sformatf("APB transfer at %03h ended with unknown apb_pslverr or apb_prdata", address));
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1;
        break;
      end
      if (++waited == 20000) begin
        fail($sformatf("APB transfer at %03h never ended", address));
        break;
      end
    end
    apb_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = noise.next() & 1;
    apb_paddr = noise.next();
    apb_pwdata = noise.next();
  endtask

  // STATE LINK DRIVER
  task automatic send_message_body(bit [31:0] message, bit aligned, int settle);
    int waited = 0;
    if (!aligned) emu_step();
    emu_st_valid = 1'b1;
    emu_st_data = message;
    forever begin
      @(negedge clk_emu);
      if (emu_st_ready === 1'b1 && rst_emu_n === 1'b1) break;
      if (++waited == 1000) begin
        fail("emu_st_ready never rose");
        break;
      end
    end
    emu_step();
    emu_st_valid = 1'b0;
    emu_st_data = noise.next();
    model.state_message(message);
    core_step(settle);
  endtask

  // SET-UP
  function automatic bit [47:0] peer_address(int i);
    return {8'h30 + 8'(i), 32'h5A776655, 8'h12};
  endfunction

  function automatic bit [31:0] rate_entry(int i);
    return {8'(40 + 2 * i), 8'(24 + i), 8'(10 + i), 4'd0, 4'((7 * i + 3) % 16)};
  endfunction

  function automatic void set_release(int mode, int percent = 100);
    release_mode = mode;
    release_percent = percent;
    model.emulator_stalled = mode == 2;
  endfunction

  // Wait until every reply went out and the emulator took every released MPDU.
  task automatic drain_body(int limit);
    int waited = 0;
    core_step();
    while ((reply_active || reply_queue.size() != 0 || model.expected_count() != 0 || frame_open) && waited < limit) begin
      core_step();
      waited++;
    end
    if (waited >= limit) begin
      for (int q = 0; q < 64; q++) begin
        if (model.expected[q].size() != 0)
          fail($sformatf("queue %0d: %0d MPDUs never released, the first SN %0d of PPDU %0d", q,
                         model.expected[q].size(), model.expected[q][0].sn, model.expected[q][0].ppdu));
      end
      if (reply_queue.size() != 0 || reply_active) fail("a reply never ended");
    end
    core_step(64);
  endtask

  // WORKERS
  // Each driver runs in one process of its own, so that its body exists once in the compiled bench.
  ppdu_record rx_job;
  bit rx_job_no_wait = 1'b0;
  bit rx_job_aligned = 1'b0;
  bit rx_busy = 1'b0;
  bit apb_busy = 1'b0;
  bit apb_job_write = 1'b0;
  bit [11:0] apb_job_address = 12'd0;
  bit [31:0] apb_job_data = 32'd0;
  bit apb_job_aligned = 1'b0;
  bit [31:0] apb_result_data = 32'd0;
  bit apb_result_error = 1'b0;
  bit apb_result_done = 1'b0;
  bit message_busy = 1'b0;
  bit [31:0] message_job = 32'd0;
  bit message_job_aligned = 1'b0;
  int message_job_settle = 0;
  bit drain_busy = 1'b0;
  int drain_job_limit = 0;

  initial forever begin
    wait (rx_busy);
    send_ppdu_body(rx_job, rx_job_no_wait, rx_job_aligned);
    rx_busy = 1'b0;
  end

  initial forever begin
    wait (apb_busy);
    apb_transfer_body(apb_job_write, apb_job_address, apb_job_data, apb_result_data, apb_result_error,
                      apb_result_done, apb_job_aligned);
    apb_busy = 1'b0;
  end

  initial forever begin
    wait (message_busy);
    send_message_body(message_job, message_job_aligned, message_job_settle);
    message_busy = 1'b0;
  end

  initial forever begin
    wait (drain_busy);
    drain_body(drain_job_limit);
    drain_busy = 1'b0;
  end

  task automatic send_ppdu(ppdu_record ppdu, bit no_wait = 0, bit aligned = 0);
    rx_job = ppdu;
    rx_job_no_wait = no_wait;
    rx_job_aligned = aligned;
    rx_busy = 1'b1;
    wait (!rx_busy);
  endtask

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                              output bit error, output bit done, input bit aligned = 0);
    apb_job_write = write;
    apb_job_address = address;
    apb_job_data = data;
    apb_job_aligned = aligned;
    apb_busy = 1'b1;
    wait (!apb_busy);
    read_data = apb_result_data;
    error = apb_result_error;
    done = apb_result_done;
  endtask

  task automatic send_message(bit [31:0] message, bit aligned = 0, int settle = 40);
    message_job = message;
    message_job_aligned = aligned;
    message_job_settle = settle;
    message_busy = 1'b1;
    wait (!message_busy);
  endtask

  task automatic drain(int limit = 20000);
    drain_job_limit = limit;
    drain_busy = 1'b1;
    wait (!drain_busy);
  endtask

  // FRAMES
  // MODEL AGAINST KNOWN VALUES
  function automatic void model_self_test();
    byte_queue_t digits;
    for (int i = 0; i < 9; i++) digits.push_back(8'h31 + 8'(i));
    if (crc32(digits, 9) != 32'hCBF43926) fail("the model's CRC-32 of 123456789 is not CBF43926");
    if (delimiter(0) != 32'h4E140000 || delimiter(100) != 32'h4EA40640)
      fail("the model's delimiters for 0 and 100 bytes are not 4E140000 and 4EA40640");
    if (!delimiter_valid(32'h4EA40640) || delimiter_valid(32'h4EA50640) || delimiter_length(32'h4EA40640) != 100)
      fail("the model's delimiter check is wrong");
  endfunction

  // POWER-UP
  task automatic power_up();
    #(97ns);
    rst_apb_n = 1'b1;
    #(31.3ns);
    rst_emu_n = 1'b1;
    #(17.9ns);
    rst_core_n = 1'b1;
    core_step(24);
    checking = 1'b1;
  endtask

  // TESTS
  class bench;

    task write_register(bit [11:0] address, bit [31:0] data, bit core_in_reset = 0, bit aligned = 0);
      bit [31:0] unused;
      bit error;
      bit expected_error;
      bit done;
      if ({address[11:2], 2'b00} == REG_RATE) tx_vector_fresh = 1'b0;
      apb_transfer(1, address, data, unused, error, done, aligned);
      if (!done) return;
      if (core_in_reset) expected_error = 1;
      else model.register_write(address, data, expected_error);
      if (error !== expected_error)
        fail($sformatf("write of %08h to %03h: apb_pslverr %0d, expected %0d", data, address, error, expected_error));
    endtask

    task read_register(bit [11:0] address, bit core_in_reset = 0, bit aligned = 0);
      bit [31:0] mask = 32'hFFFFFFFF;
      bit [31:0] data;
      bit [31:0] expected;
      bit error;
      bit expected_error;
      bit done;
      apb_transfer(0, address, 0, data, error, done, aligned);
      if (!done) return;
      if (core_in_reset) begin
        expected = 0;
        expected_error = 1;
      end else begin
        model.register_read(address, expected, expected_error);
        mask = model.settled_bits(address);
      end
      if (error !== expected_error || (data & mask) !== (expected & mask))
        fail($sformatf("read of %03h: %08h with apb_pslverr %0d, expected %08h with %0d", address, data, error,
                       expected, expected_error));
    endtask

    task check_counters();
      for (int offset = 'h40; offset <= 'h60; offset += 4) read_register(12'(offset));
      read_register(REG_BUFFER_STATUS);
    endtask

    task check_session(int s);
      for (int offset = 0; offset < 16; offset += 4) read_register(session_register(s, offset));
    endtask

    task check_all_registers();
      for (int offset = 0; offset <= 'h1C; offset += 4) read_register(12'(offset));
      check_counters();
      for (int i = 0; i < 16; i++) read_register(12'(REG_RATE + 4 * i));
      for (int s = 0; s < SESSIONS; s++) check_session(s);
    endtask

    task setup_block(bit enable_rx = 1);
      write_register(REG_OWN_ADDR_LO, OWN[31:0]);
      write_register(REG_OWN_ADDR_HI, {16'd0, OWN[47:32]});
      for (int i = 0; i < 16; i++) write_register(12'(REG_RATE + 4 * i), rate_entry(i));
      write_register(REG_CONFIG, {31'd0, enable_rx});
    endtask

    task enable_session(int s, bit [47:0] peer, int tid, bit wide, int size, int start);
      write_register(session_register(s, 4), peer[31:0]);
      write_register(session_register(s, 8), {16'd0, peer[47:32]});
      write_register(session_register(s, 12), 32'(start));
      write_register(session_register(s, 0), {7'd0, 9'(size), 8'd0, 4'(tid), 2'b00, wide, 1'b1});
      session_peer[s] = peer;
      session_tid[s] = tid;
      next_sn[s] = start;
    endtask

    task disable_session(int s);
      write_register(session_register(s, 0), 32'd0);
    endtask

    function byte_queue_t session_mpdu(int s, int sn, int length, int policy = 0);
      return qos_data(OWN, session_peer[s], session_tid[s], sn & 12'hFFF, length, random, policy);
    endfunction

    function int random_length(int low = 40, int high = 400);
      return random.range(low, high);
    endfunction

    // An A-MPDU of one session; SNs listed in bad fail their FCS
    function ppdu_record session_ampdu(int s, int_queue_t sns, int_queue_t bad = no_sns, int length = 0,
                                                 int rate_index = 0);
      mpdu_queue_t mpdus;
      foreach (sns[i]) begin
        byte_queue_t mpdu = session_mpdu(s, sns[i], length == 0 ? random_length() : length);
        if (sns[i] inside {bad}) mpdu = corrupt(mpdu, mpdu.size() / 2);
        mpdus.push_back(mpdu);
      end
      return aggregate(mpdus, 1, rate_index);
    endfunction

    function int_queue_t sn_run(int first, int count);
      int_queue_t sns;
      for (int i = 0; i < count; i++) sns.push_back((first + i) & 12'hFFF);
      return sns;
    endfunction

    task send_run(int s, int count, int length = 0);
      transmit(session_ampdu(s, sn_run(next_sn[s], count), no_sns, length));
      next_sn[s] = (next_sn[s] + count) & 12'hFFF;
    endtask

    task transmit(ppdu_record ppdu);
      send_ppdu(ppdu);
    endtask

    // TEST: WORKLOAD
    // A-MPDUs back to back at the least gap, four sessions, the emulator at its full rate.
    task test_workload();
      int s;
      int count;
      int failed_sn[SESSIONS];
      mpdu_queue_t mpdus;
      byte_queue_t mpdu;
      ppdu_record ppdu;

      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 8, 4060);
      enable_session(1, peer_address(0), 5, 1'b1, 16, 100);
      enable_session(2, peer_address(1), 0, 1'b0, 64, 2000);
      enable_session(3, peer_address(2), 3, 1'b1, 256, 4000);
      for (int i = 0; i < SESSIONS; i++) failed_sn[i] = -1;
      set_release(0);
      measuring = 1'b1;
      for (int p = 0; p < 12; p++) begin
        s = p % 4;
        count = random.range(5, 8);
        mpdus.delete();
        if (failed_sn[s] >= 0) mpdus.push_back(session_mpdu(s, failed_sn[s], random_length(60, 500)));
        failed_sn[s] = -1;
        for (int i = 0; i < count; i++) begin
          mpdu = session_mpdu(s, next_sn[s], random_length(60, 500));
          if (i == count - 1 && random.chance(40)) begin
            mpdu = corrupt(mpdu, 40);
            failed_sn[s] = next_sn[s];
          end
          mpdus.push_back(mpdu);
          if (i == 2 && random.chance(40)) mpdus.push_back(session_mpdu(s, next_sn[s] - 1, random_length(60, 200)));
          if (i == 3 && random.chance(30)) mpdus.push_back(qos_null(OWN, session_peer[s], session_tid[s], 0, random));
          next_sn[s] = (next_sn[s] + 1) & 12'hFFF;
        end
        ppdu = aggregate(mpdus, 1 + p % 3, p % 16);
        transmit(ppdu);
      end
      measuring = 1'b0;
      drain();
      check_counters();
      for (int i = 0; i < 4; i++) check_session(i);
    endtask

    // TEST: WINDOW
    task test_window();
      int base;
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 100);
      enable_session(1, peer_address(1), 6, 1'b1, 256, 4000);
      enable_session(2, peer_address(0), 3, 1'b0, 16, 4090);
      enable_session(3, peer_address(2), 1, 1'b0, 64, 500);
      set_release(0);

      // holes, retries and duplicates on a 64-bit session
      transmit(session_ampdu(0, sn_run(100, 8), '{101, 104}));
      transmit(session_ampdu(0, '{101, 108, 109}));
      transmit(session_ampdu(0, '{100, 102, 110, 105}));
      transmit(session_ampdu(0, '{104, 111}, '{104}));
      transmit(session_ampdu(0, '{104}, '{104}));

      // DR-3: a BAR after repeated FCS errors releases past the hole
      transmit(single_ppdu(block_ack_request(OWN, session_peer[0], 0, 106)));
      transmit(single_ppdu(session_mpdu(0, 104, 200)));
      check_session(0);

      // DR-3: a later SN beyond the window end moves the window and releases past the holes
      transmit(session_ampdu(0, '{112, 113, 114}, '{112}));
      transmit(session_ampdu(0, '{200}));
      transmit(session_ampdu(0, sn_run(137, 4)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[0], 0, 190)));
      transmit(session_ampdu(0, sn_run(190, 10)));
      transmit(session_ampdu(0, '{50, 201}));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[0], 0, 150)));

      // DR-14: a QoS Null between data MPDUs leaves the window alone
      begin
        mpdu_queue_t mpdus;
        mpdus.push_back(session_mpdu(0, 202, 100));
        mpdus.push_back(qos_null(OWN, session_peer[0], 0, 3000, random));
        mpdus.push_back(session_mpdu(0, 203, 100));
        transmit(aggregate(mpdus));
        transmit(single_ppdu(qos_null(OWN, session_peer[0], 0, 1000, random)));
      end
      // a BAR that asks for no block ack still moves the window
      transmit(single_ppdu(block_ack_request(OWN, session_peer[0], 0, 230, 1)));
      transmit(session_ampdu(0, sn_run(230, 3)));
      drain();
      check_session(0);

      // 256-bit session across the SN wrap
      transmit(session_ampdu(1, sn_run(4000, 12), '{4003, 4007}));
      transmit(session_ampdu(1, sn_run(4088, 20), '{4095}));
      transmit(session_ampdu(1, '{4003, 4007, 4095, 4090}));
      transmit(session_ampdu(1, '{300, 12}));
      transmit(session_ampdu(1, sn_run(45, 5)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[1], 6, 4000)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[1], 6, 200)));
      drain();
      check_session(1);

      // 64-bit bitmap with a 16-SN window across the wrap: bits beyond the window stay clear
      transmit(session_ampdu(2, sn_run(4090, 10)));
      transmit(session_ampdu(2, '{14, 4095, 0}));
      transmit(session_ampdu(2, sn_run(15, 3)));
      transmit(session_ampdu(2, '{40, 30}));
      drain();
      check_session(2);

      // R2-2: a retry fills the head hole while the next MPDU is appended
      base = 500;
      for (int round = 0; round < 24; round++) begin
        int padding = round % 12;
        ppdu_builder builder = new();
        if (round == 12) set_release(1, 30);
        // the list holds only the MPDU at the pointer when the next is appended
        builder.add_mpdu(session_mpdu(3, base, 32 + 4 * (round % 5)));
        builder.add_padding(padding);
        builder.add_mpdu(session_mpdu(3, base + 1, 40));
        transmit(builder.finish());
        // a retry fills the hole at the head; the tail is unlinked while the next is appended
        transmit(session_ampdu(3, '{base + 3}, no_sns, 48));
        builder = new();
        builder.add_mpdu(session_mpdu(3, base + 2, 32 + 4 * (round % 3)));
        builder.add_padding(padding);
        builder.add_mpdu(session_mpdu(3, base + 4, 36));
        builder.add_mpdu(session_mpdu(3, base + 5, 36));
        transmit(builder.finish());
        base += 6;
      end
      set_release(0);
      drain();
      check_session(3);

      // long walks: a list that arrives in reverse order, pages filled exactly
      begin
        int_queue_t sns;
        for (int i = 20; i >= 1; i--) sns.push_back(base + i);
        transmit(session_ampdu(3, sns, no_sns, 60));
        transmit(session_ampdu(3, '{base + 22, base + 21}, no_sns, 124));
        transmit(session_ampdu(3, '{base}, no_sns, 61));
      end
      drain();
      check_session(3);

      // PM-5, PM-6: a BAR makes the only listed MPDU due while the next SN is appended, at several offsets
      for (int offset = 0; offset <= 12; offset++) begin
        int pointer = model.release_pointer[0];
        ppdu_builder builder = new();
        if (offset == 7) set_release(1, 40);
        transmit(single_ppdu(session_mpdu(0, pointer + 1, 40)));
        builder.add_mpdu(block_ack_request(OWN, session_peer[0], 0, (pointer + 1) & 12'hFFF));
        builder.add_padding(offset);
        builder.add_mpdu(session_mpdu(0, pointer + 2, 30 + 4 * (offset % 3)));
        transmit(builder.finish());
      end
      set_release(0);
      drain();
      check_session(0);

      // a BAR while a long list drains at the pointer, then an MPDU later than the new pointer
      enable_session(4, peer_address(3), 2, 1'b1, 256, 1100);
      for (int i = 0; i < 3; i++) transmit(session_ampdu(4, sn_run(1101 + 20 * i, 20), no_sns, 30));
      transmit(single_ppdu(session_mpdu(4, 1100, 30)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[4], 2, 1420)));
      transmit(single_ppdu(session_mpdu(4, 1670, 40)));
      check_session(4);
      transmit(single_ppdu(block_ack_request(OWN, session_peer[4], 2, 1671)));
      drain();
      check_session(4);

      // PM-7: 2,048 SNs on from WinStart is behind it, and 2,047 on is ahead
      base = model.win_start[2];
      transmit(single_ppdu(session_mpdu(2, base + 2048, 80)));
      transmit(session_ampdu(2, '{base + 2050, base + 3000}));
      check_session(2);
      transmit(single_ppdu(session_mpdu(2, base + 2047, 80)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[2], 3, base + 2048)));
      drain();
      check_session(2);
      check_counters();
    endtask

    // TEST: BUFFER FULL
    task test_buffer_full();
      int needed;
      int sn;
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 100);
      enable_session(1, peer_address(1), 2, 1'b1, 256, 700);

      // DR-2: a hole at the head and 1,538-byte MPDUs until the pool is full
      set_release(2);
      transmit(session_ampdu(0, sn_run(100, 11), '{100}, 1538));
      if (model.free_pages != 31 || model.held[0].size() != 9) fail("the DR-2 fill did not end 31 pages short");
      core_step(64);
      read_register(REG_BUFFER_STATUS);
      check_session(0);
      // the retry that fills the hole may take the reserve
      transmit(single_ppdu(session_mpdu(0, 100, 1538)));
      core_step(64);
      read_register(REG_BUFFER_STATUS);
      // a plain frame that does not fit, then one that does
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(5), 17, 1538, random)));
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(5), 18, 300, random)));
      core_step(64);
      read_register(REG_BUFFER_STATUS);
      set_release(0);
      drain();
      read_register(REG_BUFFER_STATUS);
      transmit(single_ppdu(session_mpdu(0, 110, 1538)));
      // more pages than the reserve: never kept
      transmit(single_ppdu(session_mpdu(0, 111, 1700)));
      transmit(single_ppdu(plain_frame(FC_ACTION, OWN, peer_address(5), 19, 1700, random)));
      drain();
      check_counters();

      // the reserve boundary, exactly, with another reserve value
      write_register(REG_RESERVE, 30);
      set_release(2);
      sn = 701;
      while (model.free_pages - 30 > 30) begin
        transmit(single_ppdu(session_mpdu(1, sn, 64 * 30 - 4)));
        sn++;
      end
      needed = model.free_pages - 30;
      transmit(single_ppdu(session_mpdu(1, sn, 64 * needed - 4)));
      if (model.free_pages != 30) fail("the test missed the reserve boundary");
      core_step(64);
      read_register(REG_BUFFER_STATUS);
      sn++;
      transmit(single_ppdu(session_mpdu(1, sn, 60)));
      // default queue and the MPDU at the pointer may use the reserve, to the last page
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(6), 1, 64 * 10 - 4, random)));
      transmit(single_ppdu(session_mpdu(0, model.release_pointer[0], 64 * (model.free_pages - 8) - 4)));
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(6), 2, 64 * 8 - 4, random)));
      if (model.free_pages != 0) fail("the test did not use the last page");
      core_step(64);
      read_register(REG_BUFFER_STATUS);
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(6), 3, 60, random)));
      transmit(single_ppdu(session_mpdu(1, 700, 60)));
      set_release(0);
      drain();

      // The retry at the pointer releases the list of nine, but the pointer passes each MPDU only as it enters the
      // send queue. With the link held the queue takes eight, so the pointer stops at the ninth and the MPDU after
      // the list is refused the reserve until the list has gone.
      set_release(2);
      transmit(single_ppdu(session_mpdu(1, 700, 60)));
      if (model.expected[1].size() != 9) fail("the retry did not release a list of nine");
      transmit(single_ppdu(session_mpdu(1, sn, 60)));
      core_step(512);
      read_register(REG_BUFFER_STATUS);
      check_session(1);
      set_release(0);
      drain();
      transmit(single_ppdu(session_mpdu(1, sn, 60)));
      drain();
      check_counters();
      check_session(0);
      check_session(1);

      // PM-8: an MPDU behind the pointer can't be released at once, so it may not take the reserve
      needed = model.release_pointer[1];
      send_message(state_message(MESSAGE_WINDOW_UPDATE, 1, needed + 3));
      set_release(2);
      sn = needed + 4;
      while (model.free_pages - 30 > 30) begin
        transmit(single_ppdu(session_mpdu(1, sn, 64 * 30 - 4)));
        sn++;
      end
      transmit(single_ppdu(session_mpdu(1, sn, 64 * (model.free_pages - 30) - 4)));
      if (model.free_pages != 30) fail("the test missed the reserve boundary behind the pointer");
      transmit(single_ppdu(session_mpdu(1, needed + 1, 60)));
      transmit(single_ppdu(session_mpdu(1, needed + 3, 60)));
      set_release(0);
      drain();
      transmit(single_ppdu(session_mpdu(1, needed + 1, 60)));
      drain();
      check_counters();
      check_session(1);

      // With the link held the send queue still has room for 2000 and 2001, so the pointer passes both once the walk
      // had time, and 2002 takes the reserve.
      enable_session(2, peer_address(2), 0, 1'b1, 256, 1000);
      enable_session(3, peer_address(3), 0, 1'b1, 256, 2000);
      set_release(2);
      transmit(single_ppdu(session_mpdu(3, 2001, 200)));
      sn = 1001;
      while (model.free_pages - 34 > 30) begin
        transmit(single_ppdu(session_mpdu(2, sn, 64 * 30 - 4)));
        sn++;
      end
      needed = model.free_pages - 34;
      if (needed > 0) transmit(single_ppdu(session_mpdu(2, sn, 64 * needed - 4)));
      transmit(single_ppdu(session_mpdu(3, 2000, 200)));
      if (model.free_pages != 30) fail("the test missed the reserve boundary behind the held link");
      core_step(256);
      transmit(single_ppdu(session_mpdu(3, 2002, 60)));
      if (model.free_pages != 29) fail("2002 was not kept at the pointer");
      core_step(256);
      read_register(REG_BUFFER_STATUS);
      check_session(3);
      set_release(0);
      drain();
      transmit(single_ppdu(session_mpdu(2, 1000, 60)));
      drain();
      check_counters();
      check_session(2);
      check_session(3);

      // The send queue serves every queue. Seven default-queue MPDUs wait in it on the held link, so it takes 2003
      // and not 2004, and 2005 is refused the reserve.
      set_release(2);
      transmit(single_ppdu(session_mpdu(3, 2004, 200)));
      for (int i = 0; i < 7; i++) transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(6), 20 + i, 60, random)));
      sn = model.release_pointer[2] + 1;
      while (model.free_pages - 34 > 30) begin
        transmit(single_ppdu(session_mpdu(2, sn, 64 * 30 - 4)));
        sn++;
      end
      needed = model.free_pages - 34;
      if (needed > 0) transmit(single_ppdu(session_mpdu(2, sn, 64 * needed - 4)));
      transmit(single_ppdu(session_mpdu(3, 2003, 200)));
      if (model.free_pages != 30) fail("the test missed the reserve boundary behind the shared queue");
      transmit(single_ppdu(session_mpdu(3, 2005, 60)));
      if (model.free_pages != 30) fail("2005 was kept");
      core_step(512);
      read_register(REG_BUFFER_STATUS);
      check_session(3);
      set_release(0);
      drain();
      transmit(single_ppdu(session_mpdu(3, 2005, 60)));
      transmit(single_ppdu(session_mpdu(2, model.release_pointer[2], 60)));
      drain();
      check_counters();
      check_session(2);
      check_session(3);
    endtask

    // TEST: SESSIONS
    task test_sessions();
      mpdu_queue_t mpdus;
      setup_block();
      // every slot, peers shared across TIDs
      for (int s = 0; s < SESSIONS; s++)
        enable_session(s, peer_address(s / 2), (s % 2) * 5 + s / 8, s % 3 == 0, 16 + 8 * s, 37 * s);
      set_release(0);
      for (int s = 0; s < SESSIONS; s++) send_run(s, 3, 60 + 4 * s);
      for (int s = SESSIONS - 1; s >= 0; s -= 3) send_run(s, 2, 80);

      // MPDUs of another session in the PPDU are neither buffered nor acknowledged
      mpdus.delete();
      mpdus.push_back(session_mpdu(2, next_sn[2], 100));
      mpdus.push_back(session_mpdu(3, next_sn[3], 100));
      mpdus.push_back(session_mpdu(2, next_sn[2] + 1, 100));
      mpdus.push_back(block_ack_request(OWN, session_peer[3], session_tid[3], next_sn[3] + 40));
      transmit(aggregate(mpdus));
      next_sn[2] += 2;

      // an MPDU that matches but fails its FCS, then one of another session fixes the PPDU's session
      mpdus.delete();
      mpdus.push_back(corrupt(session_mpdu(6, next_sn[6], 80), 60));
      mpdus.push_back(session_mpdu(7, next_sn[7], 80));
      mpdus.push_back(session_mpdu(6, next_sn[6] + 1, 80));
      mpdus.push_back(session_mpdu(7, next_sn[7] + 1, 80));
      transmit(aggregate(mpdus));
      next_sn[7] += 2;

      // unmatched, non-agreement, group, foreign and management frames
      transmit(single_ppdu(qos_data(OWN, session_peer[0], 7, 55, 120, random)));
      transmit(single_ppdu(qos_data(OWN, peer_address(20), 0, 56, 120, random)));
      transmit(single_ppdu(qos_data(OWN, peer_address(20), 0, 57, 120, random, 1)));
      transmit(single_ppdu(qos_data(STRANGER, session_peer[0], 0, 58, 120, random)));
      transmit(single_ppdu(plain_frame(FC_DATA, BROADCAST, peer_address(3), 59, 200, random)));
      transmit(single_ppdu(plain_frame(FC_BEACON, BROADCAST, peer_address(3), 60, 120, random)));
      transmit(single_ppdu(qos_data(MULTICAST, peer_address(3), 0, 61, 90, random)));
      transmit(single_ppdu(plain_frame(FC_ACTION, OWN, peer_address(3), 62, 40, random)));
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(3), 63, 333, random)));
      transmit(single_ppdu(qos_null(OWN, peer_address(21), 4, 0, random)));
      transmit(single_ppdu(block_ack_request(OWN, peer_address(21), 0, 10)));
      transmit(single_ppdu(session_mpdu(1, next_sn[1], 100, 1)));
      transmit(single_ppdu(session_mpdu(1, next_sn[1] + 1, 100, 3)));
      next_sn[1] += 2;
      mpdus.delete();
      mpdus.push_back(plain_frame(FC_DATA, OWN, peer_address(3), 64, 100, random));
      mpdus.push_back(qos_data(OWN, peer_address(20), 0, 65, 100, random));
      mpdus.push_back(plain_frame(FC_DATA, BROADCAST, peer_address(3), 66, 100, random));
      mpdus.push_back(session_mpdu(1, next_sn[1], 100, 3));
      mpdus.push_back(session_mpdu(1, next_sn[1] + 1, 100, 3));
      transmit(aggregate(mpdus));
      next_sn[1] += 2;
      mpdus.delete();
      mpdus.push_back(qos_data(OWN, peer_address(20), 0, 67, 100, random));
      mpdus.push_back(block_ack_request(OWN, session_peer[8], session_tid[8], next_sn[8]));
      mpdus.push_back(session_mpdu(8, next_sn[8], 100));
      transmit(aggregate(mpdus));
      next_sn[8]++;
      drain();

      // every slot holds MPDUs behind two holes; a retry releases up to the second, a window update past it
      for (int s = 0; s < SESSIONS; s++) transmit(session_ampdu(s, '{next_sn[s] + 1, next_sn[s] + 3}, no_sns, 60));
      for (int s = 0; s < SESSIONS; s++) transmit(single_ppdu(session_mpdu(s, next_sn[s], 60)));
      drain();
      for (int s = 0; s < SESSIONS; s++) check_session(s);
      for (int s = 0; s < SESSIONS; s++) send_message(state_message(MESSAGE_WINDOW_UPDATE, s, next_sn[s] + 3));
      drain();
      for (int s = 0; s < SESSIONS; s++) begin
        transmit(single_ppdu(session_mpdu(s, next_sn[s] + 2, 60)));
        next_sn[s] = (next_sn[s] + 4) & 12'hFFF;
      end
      drain();
      check_counters();

      // PM-4: a fresh session loaded and then left for another stays fresh, so old bits in its RAM slot are unseen
      for (int variant = 0; variant < 4; variant++) begin
        disable_session(0);
        drain();
        enable_session(0, peer_address(0), 0, 1'b1, 16, 0);
        mpdus.delete();
        mpdus.push_back(corrupt(session_mpdu(0, 5, 30 + 4 * variant), 20));
        mpdus.push_back(corrupt(session_mpdu(1, next_sn[1], 34), 20));
        mpdus.push_back(session_mpdu(0, 1, 60));
        transmit(aggregate(mpdus));
        drain();
        check_session(0);
      end
      check_counters();
      for (int s = 0; s < SESSIONS; s++) check_session(s);
    endtask

    // TEST: CORE RESET
    task test_reset_core();
      ppdu_record long_ppdu;
      int taken_before_resets;
      bit [31:0] value;
      bit error;
      bit done;
      for (int round = 0; round < 2; round++) begin
        setup_block();
        enable_session(0, peer_address(0), 0, 1'b0, 64, 10 + round);
        enable_session(1, peer_address(1), 1, 1'b1, 256, 3000);
        set_release(round == 0 ? 1 : 0, 35);
        send_run(0, 6, 300);
        send_run(1, 4, 200);
        long_ppdu = session_ampdu(0, sn_run(next_sn[0], 12), no_sns, 400);
        // reset in mid-PPDU with releases in flight and an APB read under way
        fork
          send_ppdu(long_ppdu);
          begin
            core_step(round == 0 ? 300 : 700);
            fork
              begin
                apb_transfer(0, REG_ID, 0, value, error, done);
                if (done && !(error == 0 && value == ID_VALUE) && !(error == 1 && value == 0))
                  fail($sformatf("ID read across the core reset gave %08h with apb_pslverr %0d", value, error));
              end
              begin
                #(37.3ns + 5.1ns * round);
                rst_core_n = 1'b0;
                core_reset_asserted();
              end
            join
          end
        join
        rx_idle();
        // accesses in reset end with an error
        write_register(REG_SIFS, 9, 1);
        read_register(REG_ID, 1);
        read_register(REG_CONFIG, 1);
        emu_step(6);
        core_step(40);
        // a PPDU in the first cycle after the reset ends, at the third clk_core edge after rst_core_n rises, is
        // served: RX_ENABLE is clear again, so it is counted as ignored
        core_step();
        #(0.7ns);
        rst_core_n = 1'b1;
        core_step(2);
        send_ppdu(session_ampdu(0, '{1}, no_sns, 60), 1, 1);
        core_step(40);
        check_all_registers();
        set_release(0);
      end
      // DR-7: after the cut frame the next MPDUs arrive whole
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 20);
      send_run(0, 5, 250);
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(9), 4, 77, random)));
      drain();
      check_counters();

      // an error response outlasts a core reset that falls after the core served the access: unmapped reads and
      // writes and read-only writes, with rst_core_n asserted from before the setup phase to after the transfer
      for (int step = 0; step < 120; step++) begin
        bit [11:0] unmapped[8] = '{'h020, 'h03C, 'h064, 'h0FC, 'h140, 'h1FC, 'h400, 'hFFC};
        bit [11:0] read_only[4] = '{REG_ID, REG_BUFFER_STATUS, REG_PARAMETERS, REG_CNT_PPDU};
        bit [11:0] address = step % 3 == 2 ? read_only[step % 4] : unmapped[step % 8];
        bit write = step % 3 != 0;
        fork
          begin
            apb_transfer(write, address, 32'hA5A50000 + 32'(step), value, error, done);
            if (done && (error !== 1'b1 || (!write && value !== 32'd0)))
              fail($sformatf("%s of %03h with rst_core_n asserted %0d ns after the transfer began: apb_pslverr %0d, data %08h",
                             write ? "write" : "read", address, 4 * step, error, value));
          end
          begin
            #(4ns * step);
            // away from every clock edge, so that no domain sees the assertion and its own edge at once
            while ($realtime - core_edge_time < 0.3 || core_edge_time + core_period - $realtime < 0.3
                   || $realtime - emu_edge_time < 0.3 || emu_edge_time + emu_period - $realtime < 0.3
                   || $realtime - apb_edge_time < 0.3 || apb_edge_time + apb_period - $realtime < 0.3)
              #(0.4ns);
            rst_core_n = 1'b0;
            core_reset_asserted();
            #(100ns);
            core_step();
            #(0.7ns);
            rst_core_n = 1'b1;
          end
        join
        core_step(40);
      end
      check_counters();

      // no state message is taken once rst_core_n has fallen: messages offered back to back while rst_core_n
      // falls at 0.7 ns steps across two clk_emu periods
      taken_before_resets = st_taken_total;
      for (int step = 0; step < 60; step++) begin
        emu_step(2);
        emu_st_valid = 1'b1;
        emu_st_data = state_message(4'd3, 0, step);
        #(5ns + 0.7ns * step);
        while ($realtime - core_edge_time < 0.3 || core_edge_time + core_period - $realtime < 0.3
               || $realtime - emu_edge_time < 0.3 || emu_edge_time + emu_period - $realtime < 0.3)
          #(0.4ns);
        rst_core_n = 1'b0;
        core_reset_asserted();
        emu_step(6);
        emu_st_valid = 1'b0;
        emu_st_data = noise.next();
        core_step();
        #(0.7ns);
        rst_core_n = 1'b1;
        core_step(40);
        emu_step(30);
      end
      if (st_taken_total - taken_before_resets < 30)
        fail($sformatf("only %0d state messages were taken ahead of the core resets", st_taken_total - taken_before_resets));
      check_counters();
    endtask

    // TEST: EMULATOR RESET
    task test_reset_emu();
      real offset[4] = '{0.2, 1.0, 3.3, 6.1};
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 100);
      enable_session(1, peer_address(1), 4, 1'b1, 256, 2000);
      set_release(0);
      // pause session 1 before the resets; a reset clears it (DR-13)
      send_message(state_message(MESSAGE_PAUSE, 1, 0));
      transmit(session_ampdu(1, sn_run(2000, 3)));
      for (int round = 0; round < 6; round++) begin
        int guard = 0;
        // DR-6 and R2-1: MPDUs in flight under back-pressure
        set_release(1, round < 4 ? 30 : 70);
        send_run(0, 5, 250 + 4 * round + round % 4);
        if (round < 4) begin
          while (guard < 20000 && !(frame_open && frame.size() >= 4 && model.expected_count() >= 3
                                    && emu_edge - last_mpdu_end_emu_edge >= 8)) begin
            core_step();
            guard++;
          end
          // just before a clk_core edge
          @(posedge clk_core);
          #((core_period - offset[round]) * 1ns);
        end else begin
          // R2-5: within two clk_emu cycles of a last word taken
          do begin
            @(negedge clk_emu);
            #(1ns);
            guard++;
          end while (guard < 20000 && !(last_mpdu_end_emu_edge == emu_edge && model.expected_count() >= 2));
          @(posedge clk_emu);
          #((round == 4 ? 5.0 : 27.0) * 1ns);
        end
        if (guard == 20000) fail("the release link never reached the reset point");
        if (verbose) $display("emulator reset %0d at %0.2f ns", round, $realtime);
        rst_emu_n = 1'b0;
        emu_reset_asserted();
        set_release(0);
        emu_step(4 + 3 * round);
        // a state message and a release handshake in the first cycle after the reset
        emu_step();
        rst_emu_n = 1'b1;
        if (round % 2 == 0) send_message(state_message(MESSAGE_PAUSE, 0, 0), 1);
        else send_message(state_message(MESSAGE_WINDOW_UPDATE, 0, next_sn[0] + 2), 1);
        if (round % 2 == 0) begin
          transmit(session_ampdu(0, sn_run(next_sn[0], 2)));
          send_message(state_message(MESSAGE_RESUME, 0, 0));
        end else begin
          next_sn[0] += 2;
        end
        send_run(0, 2, 90);
        drain();
        read_register(REG_BUFFER_STATUS);
        read_register(REG_CNT_RELEASED);
      end
      transmit(session_ampdu(1, sn_run(2000, 5)));
      drain();
      check_counters();
      check_session(0);
      check_session(1);
    endtask

    // TEST: APB RESET
    task test_reset_apb();
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 300);
      enable_session(1, peer_address(1), 2, 1'b1, 128, 900);
      set_release(1, 70);
      fork
        begin
          for (int i = 0; i < 14; i++) send_run(i % 2, 4, random_length(60, 300));
        end
        begin
          // DR-12: a reset in mid-write leaves the old or the new value, nothing else
          for (int round = 0; round < 8; round++) begin
            bit [31:0] old_value = model.rate[15];
            bit [31:0] new_value = 32'hA0000000 | (32'(round) << 24) | 32'h00_5A_3C_0F;
            bit [31:0] value;
            bit error;
            bit done;
            fork
              apb_transfer(1, 12'(REG_RATE + 60), new_value, value, error, done);
              begin
                apb_step(1 + round / 2);
                #((round % 2 == 0 ? 1.5 : 17.0) * 1ns);
                rst_apb_n = 1'b0;
              end
            join
            if (done) model.rate[15] = new_value;
            apb_step(3 + round % 3);
            rst_apb_n = 1'b1;
            // a transfer whose setup phase is in the first cycle after the reset ends, at the third clk_apb edge
            apb_step(2);
            apb_transfer(0, 12'(REG_RATE + 60), 0, value, error, done, 1);
            if (!done || error) fail("the first APB transfer after the APB reset failed");
            else if (value != old_value && value != new_value)
              fail($sformatf("RATE[15] holds %08h after a reset in mid-write of %08h over %08h", value, new_value,
                             old_value));
            model.rate[15] = value;
            read_register(REG_ID);
            apb_step(5 + 7 * round);
          end
        end
      join
      set_release(0);
      drain();
      check_counters();
      read_register(12'(REG_RATE + 60));
      check_session(0);
      check_session(1);
    endtask

    // TEST: CONFIGURATION
    task test_config();
      int_queue_t unmapped;
      check_all_registers();
      // read-only registers keep their values
      write_register(REG_ID, 32'h12345678);
      write_register(REG_BUFFER_STATUS, 3);
      write_register(REG_PARAMETERS, 1);
      write_register(REG_CNT_PPDU, 5);
      write_register(REG_CNT_RELEASED, 5);
      unmapped = '{'h020, 'h03C, 'h064, 'h080, 'h0FC, 'h140, 'h1FC, 'h200 + 16 * SESSIONS, 'h3FC, 'h400, 'hFFC};
      foreach (unmapped[i]) begin
        read_register(12'(unmapped[i]));
        write_register(12'(unmapped[i]), 32'hFFFFFFFF);
      end
      // address bits 1:0 are ignored
      write_register(12'(REG_SIFS + 1), 32'd33);
      read_register(12'(REG_SIFS + 3));
      // unlisted bits read as zero
      write_register(REG_RESERVE, 32'hFFFFFFFF);
      read_register(REG_RESERVE);
      write_register(REG_RESERVE, 26);
      write_register(REG_CONFIG, 32'hFFFFFFFE);
      read_register(REG_CONFIG);
      write_register(REG_OWN_ADDR_HI, 32'hFFFFFFFF);
      read_register(REG_OWN_ADDR_HI);
      write_register(REG_OWN_ADDR_LO, 32'hFFFFFFFF);
      read_register(REG_OWN_ADDR_LO);
      write_register(REG_SIFS, 32'hFFFFFF00);
      read_register(REG_SIFS);
      write_register(12'(REG_RATE + 20), 32'hFFFFFFFF);
      read_register(12'(REG_RATE + 20));
      write_register(session_register(SESSIONS - 1, 8), 32'hFFFFFFFF);
      read_register(session_register(SESSIONS - 1, 8));
      write_register(session_register(SESSIONS - 1, 4), 32'hFFFFFFFF);
      read_register(session_register(SESSIONS - 1, 4));
      write_register(REG_CONFIG, 0);
      setup_block(0);
      check_all_registers();

      // RX_ENABLE clear: PPDUs are ignored whole
      enable_session(0, peer_address(0), 2, 1'b0, 0, 10);
      set_release(0);
      transmit(session_ampdu(0, '{10, 11}));
      write_register(REG_CONFIG, 1);
      transmit(session_ampdu(0, '{10, 11}));
      check_session(0);

      // session registers: writes while enabled fail, ENABLE clear disables
      write_register(session_register(0, 4), 32'h1);
      write_register(session_register(0, 8), 32'h1);
      write_register(session_register(0, 12), 32'h1);
      write_register(session_register(0, 0), 32'h0040_0023);
      check_session(0);

      // buffer size 0 acts as 1: every later SN moves the window
      transmit(single_ppdu(session_mpdu(0, 12, 60)));
      transmit(session_ampdu(0, '{14, 13, 20}));
      drain();
      check_session(0);

      // Enabling while MPDUs of the session are still buffered fails (DR-1 slot reuse). The held link keeps two of
      // the ten out of the send queue, so they stay buffered.
      enable_session(1, peer_address(1), 4, 1'b0, 200, 300);
      set_release(2);
      transmit(session_ampdu(1, sn_run(301, 10), no_sns, 600));
      disable_session(1);
      write_register(session_register(1, 12), 310);
      write_register(session_register(1, 0), 32'h0040_0041);
      core_step(512);
      check_session(1);
      set_release(0);
      drain();
      check_session(1);
      transmit(session_ampdu(1, sn_run(300, 1)));
      drain();
      enable_session(1, peer_address(1), 4, 1'b0, 64, 290);
      transmit(session_ampdu(1, sn_run(290, 20)));
      transmit(single_ppdu(block_ack_request(OWN, peer_address(1), 4, 290)));
      drain();
      // the old agreement's bits overlap the new window (DR-1)
      disable_session(1);
      drain();
      enable_session(1, peer_address(1), 4, 1'b1, 256, 295);
      transmit(session_ampdu(1, sn_run(295, 10)));
      transmit(single_ppdu(block_ack_request(OWN, peer_address(1), 4, 295)));
      disable_session(1);
      drain();
      enable_session(1, peer_address(7), 9, 1'b0, 64, 298);
      transmit(session_ampdu(1, sn_run(298, 10)));
      drain();
      check_session(1);

      // MPDUs in the send queue are not buffered: a new agreement takes the slot while they wait on the held link,
      // and they leave ahead of its MPDUs with the same queue number
      set_release(2);
      transmit(session_ampdu(1, '{309, 310, 311}, no_sns, 100));
      disable_session(1);
      core_step(512);
      check_session(1);
      enable_session(1, peer_address(7), 9, 1'b0, 64, 100);
      transmit(session_ampdu(1, sn_run(100, 3), no_sns, 80));
      core_step(512);
      check_session(1);
      set_release(0);
      drain();
      check_session(1);
      check_counters();

      // SIFS, rate table, duration limits and formats
      write_register(REG_SIFS, 10);
      for (int i = 0; i < 16; i++) begin
        byte_queue_t frame = plain_frame(FC_DATA, OWN, peer_address(4), i, 60, random, 16'(40 * i));
        transmit(single_ppdu(frame, i % 4, i));
      end
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(4), 17, 60, random, 16'h8123)));
      transmit(single_ppdu(session_mpdu(1, 308, 60)));
      transmit(session_ampdu(1, '{309, 310}, no_sns, 0, 9));

      // own address change
      write_register(REG_OWN_ADDR_LO, 32'hC0FFEE02);
      write_register(REG_OWN_ADDR_HI, 32'h0000BEEF);
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(4), 20, 60, random)));
      transmit(single_ppdu(plain_frame(FC_DATA, 48'hBEEF_C0FFEE02, peer_address(4), 21, 60, random)));
      transmit(single_ppdu(block_ack_request(48'hBEEF_C0FFEE02, peer_address(7), 9, 311)));
      write_register(REG_OWN_ADDR_LO, OWN[31:0]);
      write_register(REG_OWN_ADDR_HI, {16'd0, OWN[47:32]});

      // a session write during a PPDU is carried out after it
      fork
        transmit(session_ampdu(1, sn_run(320, 6), no_sns, 400));
        begin
          core_step(60);
          write_register(session_register(1, 0), 32'h0);
          if (rx_busy || reply_active || reply_queue.size() != 0)
            fail("a session write ended before the PPDU in progress and its reply");
        end
      join

      // R2-4: disable, rewrite and enable during a matched MPDU
      enable_session(2, peer_address(2), 3, 1'b0, 64, 700);
      set_release(2);
      fork
        transmit(session_ampdu(2, sn_run(700, 4), no_sns, 1500));
        begin
          core_step(40);
          disable_session(2);
          if (rx_busy || reply_active || reply_queue.size() != 0)
            fail("a disable ended before the PPDU in progress and its reply");
          write_register(session_register(2, 4), peer_address(8) & 32'hFFFFFFFF);
          write_register(session_register(2, 8), 32'(peer_address(8) >> 32));
          write_register(session_register(2, 12), 900);
          write_register(session_register(2, 0), 32'h0040_0031);
        end
      join
      check_session(2);
      set_release(0);
      drain();
      enable_session(2, peer_address(8), 3, 1'b0, 64, 900);
      transmit(session_ampdu(2, sn_run(900, 3)));
      transmit(single_ppdu(session_mpdu(2, 703, 100)));
      drain();
      check_session(1);
      check_counters();

      // a session enabled again with no SESSION_SN write starts at its starting SN, the value last written
      enable_session(3, peer_address(3), 5, 1'b0, 64, 1700);
      transmit(single_ppdu(session_mpdu(3, 1900, 60)));
      drain();
      disable_session(3);
      drain();
      write_register(session_register(3, 0), {7'd0, 9'd64, 8'd0, 4'd5, 2'b00, 1'b0, 1'b1});
      read_register(session_register(3, 12));
      transmit(single_ppdu(session_mpdu(3, 1700, 60)));
      drain();
      check_session(3);
      check_counters();
    endtask

    // TEST: ERRORS
    task test_errors();
      ppdu_builder builder;
      ppdu_record ppdu;
      byte_queue_t mpdu;
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 10);
      enable_session(1, peer_address(1), 1, 1'b1, 256, 20);
      enable_session(2, peer_address(3), 0, 1'b0, 64, 3000);
      enable_session(3, peer_address(3), 1, 1'b1, 256, 1000);
      set_release(0);

      // R2-3: a corrupted first header names another session of the peer
      for (int variant = 0; variant < 4; variant++) begin
        int wanted = variant % 2 == 0 ? 2 : 3;
        int other = variant % 2 == 0 ? 3 : 2;
        byte_queue_t first;
        mpdu_queue_t mpdus;
        send_run(other, 2, 60);
        mpdus.delete();
        first = session_mpdu(wanted, next_sn[wanted], variant < 2 ? 40 : 300);
        first[24] = {first[24][7:4], 4'(session_tid[other])};
        mpdus.push_back(first);
        for (int i = 0; i < 31; i++) mpdus.push_back(session_mpdu(wanted, next_sn[wanted] + 1 + i, 36));
        transmit(aggregate(mpdus));
        transmit(session_ampdu(wanted, '{next_sn[wanted]}));
        next_sn[wanted] = (next_sn[wanted] + 32) & 12'hFFF;
      end

      // delimiter errors: bad CRC, bad signature, stray words, padding
      builder = new();
      builder.add_mpdu(session_mpdu(0, 10, 100));
      builder.add_mpdu(session_mpdu(0, 11, 100));
      builder.words[builder.words.size() - 26] ^= 32'h00010000;
      builder.add_word(32'h12345678);
      builder.add_word(32'h4F140000);
      builder.add_padding(3);
      builder.add_mpdu(session_mpdu(0, 12, 103));
      builder.add_mpdu(session_mpdu(0, 13, 101));
      transmit(builder.finish());

      // FCS errors, an MPDU shorter than its FCS, an MPDU running past the PSDU
      builder = new();
      builder.add_mpdu(corrupt(session_mpdu(0, 11, 90), 89, 7));
      builder.add_mpdu(session_mpdu(0, 14, 90));
      mpdu.delete();
      mpdu.push_back(8'hAB);
      mpdu.push_back(8'hCD);
      builder.add_mpdu(mpdu);
      builder.add_mpdu(session_mpdu(0, 15, 62));
      builder.add_mpdu(session_mpdu(0, 16, 90), 400);
      transmit(builder.finish());
      builder = new();
      builder.add_mpdu(session_mpdu(1, 20, 90));
      builder.add_mpdu(session_mpdu(1, 21, 90), 5000);
      transmit(builder.finish());

      // truncated PPDUs
      ppdu = session_ampdu(1, sn_run(22, 4), no_sns, 200);
      repeat (60) void'(ppdu.words.pop_back());
      transmit(ppdu);
      ppdu = single_ppdu(session_mpdu(0, 16, 300));
      repeat (5) void'(ppdu.words.pop_back());
      transmit(ppdu);
      ppdu = single_ppdu(corrupt(session_mpdu(0, 16, 300), 200));
      transmit(ppdu);

      // words after the PSDU length are ignored
      ppdu = session_ampdu(1, sn_run(22, 3), no_sns, 101);
      repeat (9) ppdu.words.push_back(rx_noise.next());
      transmit(ppdu);
      ppdu = single_ppdu(plain_frame(FC_DATA, OWN, peer_address(2), 3, 61, random));
      repeat (3) ppdu.words.push_back(delimiter(40));
      transmit(ppdu);

      // gaps inside a PPDU
      ppdu = session_ampdu(0, sn_run(16, 3), no_sns, 150);
      foreach (ppdu.words[i]) ppdu.idle_before.push_back(i % 7 == 3 ? 1 + i % 3 : 0);
      transmit(ppdu);

      // one-word PPDUs
      ppdu = new();
      ppdu.vector = rx_vector(4, 1'b0, 0, 0);
      ppdu.words.push_back(32'd0);
      transmit(ppdu);
      ppdu = new();
      ppdu.vector = rx_vector(3, 1'b0, 0, 0);
      ppdu.words.push_back(32'h00FFFFFF);
      transmit(ppdu);

      // classes that are dropped
      begin
        byte_queue_t frame;
        frame = session_mpdu(0, 19, 80);
        frame[0][0] = 1'b1;
        transmit(single_ppdu(refresh_fcs(frame)));
        frame = session_mpdu(0, 19, 80);
        frame[1][1:0] = 2'b11;
        transmit(single_ppdu(refresh_fcs(frame)));
        frame = session_mpdu(0, 19, 80);
        frame[0] = 8'h48;
        transmit(single_ppdu(refresh_fcs(frame)));
        frame.delete();
        put16(frame, FC_ACK);
        put16(frame, 16'd0);
        put48(frame, OWN);
        append_fcs(frame);
        transmit(single_ppdu(frame));
        transmit(single_ppdu(block_ack_request(OWN, session_peer[0], 0, 40, 0, 16'd300, 1'b0)));
        transmit(single_ppdu(block_ack_request(OWN, session_peer[0], 0, 40, 0, 16'd300, 1'b1, 1'b1)));
        frame = session_mpdu(0, 19, 30);
        repeat (10) void'(frame.pop_back());
        transmit(single_ppdu(refresh_fcs(frame)));
        frame = block_ack_request(OWN, session_peer[0], 0, 40);
        repeat (10) void'(frame.pop_back());
        transmit(single_ppdu(refresh_fcs(frame)));
        transmit(single_ppdu(qos_data(STRANGER, session_peer[0], 0, 19, 80, random)));
        transmit(single_ppdu(session_mpdu(0, 19, 80)));
      end

      // PPDUs that start too early are ignored whole
      transmit(single_ppdu(session_mpdu(0, 20, 60)));
      core_step(10);
      send_ppdu(single_ppdu(session_mpdu(0, 21, 60)), 1);
      transmit(session_ampdu(1, '{27}));
      while (!reply_active) core_step();
      send_ppdu(single_ppdu(session_mpdu(0, 22, 60)), 1);
      core_step(40);
      transmit(session_ampdu(0, '{21, 22}));

      // last-word byte counts in an A-MPDU
      transmit(session_ampdu(1, '{28}, no_sns, 61));
      transmit(session_ampdu(1, '{29}, no_sns, 62));
      transmit(session_ampdu(1, '{30}, no_sns, 63));
      transmit(session_ampdu(1, '{31}, no_sns, 64));
      drain();
      check_counters();
      check_session(0);
      check_session(1);
    endtask

    // TEST: EMULATOR
    task test_emulator();
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 10);
      enable_session(1, peer_address(1), 1, 1'b1, 256, 4090);
      enable_session(2, peer_address(2), 2, 1'b0, 32, 600);

      // DR-5: every last-word byte count, under several back-pressure levels
      set_release(1, 10);
      for (int i = 0; i < 4; i++) transmit(single_ppdu(session_mpdu(1, 4090 + i, 1536 + i)));
      set_release(1, 50);
      for (int i = 0; i < 4; i++) transmit(single_ppdu(session_mpdu(1, 4094 + i, 100 + i)));
      set_release(1, 90);
      for (int i = 0; i < 4; i++) transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(5), i, 29 + i, random)));
      set_release(2);
      transmit(session_ampdu(1, sn_run(2, 6)));
      core_step(300);
      set_release(0);
      drain();
      check_session(1);

      // DR-4: the emulator skips an SN, then its retry arrives, then in-order traffic
      set_release(1, 40);
      transmit(session_ampdu(0, sn_run(10, 6), '{10}));
      send_message(state_message(MESSAGE_WINDOW_UPDATE, 0, 12));
      check_session(0);
      transmit(single_ppdu(session_mpdu(0, 10, 500)));
      transmit(session_ampdu(0, '{10, 16, 17}));
      send_message(state_message(MESSAGE_WINDOW_UPDATE, 0, 5));
      send_message(state_message(MESSAGE_WINDOW_UPDATE, 0, 30));
      transmit(session_ampdu(0, '{18, 29, 30, 31}));
      drain();
      read_register(REG_BUFFER_STATUS);
      check_session(0);

      // pause and resume
      send_message(state_message(MESSAGE_PAUSE, 2, 0));
      check_session(2);
      transmit(session_ampdu(2, sn_run(600, 4)));
      transmit(single_ppdu(session_mpdu(2, 604, 80)));
      send_message(state_message(MESSAGE_RESUME, 2, 0));
      transmit(session_ampdu(2, sn_run(600, 5)));
      send_message(state_message(MESSAGE_PAUSE, 2, 0));
      transmit(session_ampdu(2, '{600, 605}));
      send_message(state_message(MESSAGE_RESUME, 2, 0));

      // messages back to back with emu_st_valid held high fill the state FIFO, and none is lost
      send_message(state_message(MESSAGE_PAUSE, 2, 0), 0, 0);
      for (int i = 1; i < 9; i++) send_message(state_message(i % 2 == 0 ? MESSAGE_PAUSE : MESSAGE_RESUME, 2, 0), 1,
                                               i == 8 ? 40 : 0);
      check_session(2);

      // messages that are ignored, and two for one session back to back
      send_message(state_message(MESSAGE_PAUSE, 20, 0), 0, 0);
      send_message(state_message(4'd7, 2, 0), 0, 0);
      send_message(state_message(MESSAGE_PAUSE, 5, 0), 0, 0);
      send_message(state_message(MESSAGE_WINDOW_UPDATE, 6, 100), 0, 0);
      send_message(state_message(MESSAGE_PAUSE, 2, 0), 0, 0);
      send_message(state_message(MESSAGE_RESUME, 2, 0), 0, 0);
      send_message(state_message(MESSAGE_PAUSE, 0, 0), 0, 0);
      send_message(state_message(MESSAGE_WINDOW_UPDATE, 0, 40));
      check_session(0);
      check_session(2);
      transmit(session_ampdu(2, sn_run(606, 3)));
      transmit(session_ampdu(0, '{40, 41}));
      send_message(state_message(MESSAGE_RESUME, 0, 0));

      // disabling releases the list in SN order, under back-pressure
      set_release(1, 25);
      transmit(session_ampdu(0, '{45, 44, 46, 43, 48}));
      drain();
      set_release(1, 25);
      transmit(session_ampdu(0, '{44, 47, 49, 52}));
      disable_session(0);
      set_release(0);
      drain();
      check_session(0);
      check_counters();

      // PM-2: window updates carry the pointer 1,500 and then 3,000 SNs past WinStart, so the SNs of the window are
      // later than the pointer again. They are kept until the next window move brings the pointer to WinStart.
      begin
        int start;
        enable_session(3, peer_address(3), 5, 1'b0, 16, 3500);
        start = model.win_start[3];
        send_message(state_message(MESSAGE_WINDOW_UPDATE, 3, start + 1500));
        check_session(3);
        send_message(state_message(MESSAGE_WINDOW_UPDATE, 3, start + 3000));
        check_session(3);
        transmit(session_ampdu(3, sn_run(start, 4)));
        transmit(single_ppdu(session_mpdu(3, start + 5, 80)));
        core_step(200);
        check_session(3);
        read_register(REG_BUFFER_STATUS);
        transmit(session_ampdu(3, '{start + 20, start + 4}));
        drain();
        check_session(3);
      end

      // PM-3: with the send queue full on a held link, MPDU X at the pointer stays listed while two BARs move the
      // window 1,500 and then 3,000 SNs on. X still leaves first, ahead of the MPDUs of the new window.
      begin
        int start = 200;
        enable_session(4, peer_address(4), 6, 1'b0, 64, start);
        set_release(2);
        transmit(session_ampdu(4, sn_run(start, 9), no_sns, 60));
        core_step(200);
        check_session(4);
        transmit(single_ppdu(block_ack_request(OWN, session_peer[4], 6, start + 1500)));
        check_session(4);
        transmit(single_ppdu(block_ack_request(OWN, session_peer[4], 6, start + 3000)));
        transmit(session_ampdu(4, sn_run(start + 3000, 3), no_sns, 60));
        core_step(200);
        check_session(4);
        set_release(0);
        drain();
        check_session(4);
        transmit(session_ampdu(4, sn_run(start + 3003, 2), no_sns, 60));
        drain();
        check_session(4);
        check_counters();
      end

      // the emulator takes one MPDU at a time, and the pages of each are freed before it takes the next
      set_release(2);
      for (int i = 0; i < 10; i++) transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(5), 40 + i, 36, random)));
      for (int i = 0; i < 10; i++) begin
        int released_before = released_total;
        int guard = 0;
        release_step_done = 1'b0;
        set_release(3);
        while (released_total == released_before && guard < 2000) begin
          core_step();
          guard++;
        end
        core_step(64);
        read_register(REG_BUFFER_STATUS);
        read_register(REG_CNT_RELEASED);
      end
      set_release(0);
      drain();
      check_counters();
    endtask

    // TEST: LATENCY
    task test_latency();
      mpdu_queue_t mpdus;
      setup_block();
      enable_session(0, peer_address(0), 0, 1'b0, 64, 100);
      enable_session(1, peer_address(1), 1, 1'b1, 256, 40);
      enable_session(2, peer_address(2), 2, 1'b1, 200, 1000);
      set_release(0);

      // ACKs
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(5), 1, 28, random)));
      transmit(single_ppdu(plain_frame(FC_ACTION, OWN, peer_address(5), 2, 1500, random)));
      transmit(single_ppdu(session_mpdu(0, 100, 31)));
      transmit(single_ppdu(qos_null(OWN, session_peer[0], 0, 0, random)));
      transmit(single_ppdu(qos_data(OWN, peer_address(6), 3, 9, 33, random)));

      // block acks after long and short last MPDUs
      transmit(session_ampdu(0, sn_run(101, 4), no_sns, 1200));
      mpdus.delete();
      for (int i = 0; i < 3; i++) mpdus.push_back(session_mpdu(0, 105 + i, 900));
      mpdus.push_back(session_mpdu(0, 108, 30));
      transmit(aggregate(mpdus));
      mpdus.delete();
      mpdus.push_back(session_mpdu(2, 1000, 800));
      mpdus.push_back(session_mpdu(0, 109, 34));
      transmit(aggregate(mpdus));

      // DR-10: immediate BAR on a 256-bit session with the SSN in the last bitmap word loaded
      transmit(session_ampdu(1, '{270, 275, 280, 289, 295, 41}));
      transmit(session_ampdu(0, '{110}));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[1], 1, 266)));
      transmit(session_ampdu(2, '{1001, 1002}));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[0], 0, 105)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[1], 1, 300)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[2], 2, 1150)));

      // the next PPDU of the same session, at the least gap, sees the previous one's bits
      for (int i = 0; i < 6; i++) transmit(session_ampdu(1, '{301 + 2 * i, 300 + 2 * i}, no_sns, 40));
      for (int i = 0; i < 6; i++) transmit(session_ampdu(i % 3, '{i % 3 == 0 ? 120 + i : i % 3 == 1 ? 320 + i : 1160 + i}, no_sns, 40));

      // a BAR as the last subframe
      mpdus.delete();
      mpdus.push_back(session_mpdu(2, 1170, 300));
      mpdus.push_back(session_mpdu(2, 1172, 100));
      mpdus.push_back(block_ack_request(OWN, session_peer[2], 2, 1171));
      transmit(aggregate(mpdus));

      // back-pressure on the PHY TX port
      tx_ready_mode = 1;
      transmit(session_ampdu(1, sn_run(330, 5)));
      transmit(single_ppdu(plain_frame(FC_DATA, OWN, peer_address(5), 3, 50, random)));
      transmit(single_ppdu(block_ack_request(OWN, session_peer[2], 2, 1175)));
      tx_ready_mode = 0;
      drain();
      check_counters();
    endtask

    // TEST: RANDOM
    task random_session_ppdu(int s);
      int size = model.window_size(s);
      int start = model.win_start[s];
      int count = random.range(1, 6);
      bit aggregated = random.chance(50) || count > 1;
      int format;
      int rate_index;
      mpdu_queue_t mpdus;
      for (int i = 0; i < count; i++) begin
        int pick = random.below(100);
        int sn;
        byte_queue_t mpdu;
        if (pick < 55) begin
          sn = next_sn[s];
          next_sn[s] = (next_sn[s] + 1) & 12'hFFF;
        end else if (pick < 75) begin
          sn = (start + random.below(size)) & 12'hFFF;
        end else if (pick < 85) begin
          sn = (start + size + random.below(40)) & 12'hFFF;
        end else if (pick < 92) begin
          sn = (start - 1 - random.below(600)) & 12'hFFF;
        end else begin
          sn = -1;
        end
        // keep clear of the SNs that are both ahead of the window and behind it
        if (sn >= 0 && (unclear_sn(sn, start, size) || unclear_sn(sn, model.win_start[s], size))) begin
          sn = (start + random.below(size)) & 12'hFFF;
          next_sn[s] = (sn + 1) & 12'hFFF;
        end
        // one draw a statement, so that every simulator draws in the same order
        if (sn < 0) begin
          int ssn = (start + random.range(-20, 60)) & 12'hFFF;
          int policy = random.chance(80) ? 0 : 1;
          mpdu = block_ack_request(OWN, session_peer[s], session_tid[s], ssn, policy);
          if (sn_later(ssn, start)) start = ssn;
        end else begin
          int length = random_length(30, 700);
          int policy = random.chance(85) ? 0 : random.range(1, 3);
          mpdu = session_mpdu(s, sn, length, policy);
        end
        if (random.chance(12)) mpdu = corrupt(mpdu, random.below(mpdu.size()));
        mpdus.push_back(mpdu);
        if (random.chance(10)) begin
          bit [47:0] receiver = random.chance(50) ? OWN : BROADCAST;
          int plain_sn = random.below(4096);
          int length = random_length(30, 300);
          mpdus.push_back(plain_frame(FC_DATA, receiver, peer_address(9), plain_sn, length, random));
        end
        if (sn > 0 && ((sn - start) & 12'hFFF) > size) start = (sn - size + 1) & 12'hFFF;
      end
      format = random.below(4);
      rate_index = random.below(16);
      if (aggregated) transmit(aggregate(mpdus, format, rate_index));
      else transmit(single_ppdu(mpdus[0], format, rate_index));
    endtask

    function bit unclear_sn(int sn, int start, int size);
      int distance = (sn - start) & 12'hFFF;
      return distance >= 1900 && distance <= size + 2200;
    endfunction

    task random_session(int s);
      int tid = random.below(8);
      bit wide = random.chance(50);
      int size = random.range(1, 256);
      int start = random.below(4096);
      enable_session(s, peer_address(s / 2), tid, wide, size, start);
    endtask

    task test_random();
      int sessions = random.range(3, 6);
      setup_block();
      write_register(REG_SIFS, random.range(5, 20));
      for (int s = 0; s < sessions; s++)
        random_session(s);
      set_release(0);
      for (int step = 0; step < 110; step++) begin
        int action = random.below(100);
        int s = random.below(sessions);
        if (model.pages_held() + model.pages_in_flight() > 110) begin
          set_release(0);
          drain();
        end
        if (action < 62) begin
          random_session_ppdu(s);
        end else if (action < 70) begin
          bit [15:0] frame_control = random.chance(50) ? FC_DATA : FC_ACTION;
          bit [47:0] receiver = random.chance(70) ? OWN : random.chance(50) ? BROADCAST : STRANGER;
          int plain_sn = random.below(4096);
          int length = random_length(30, 900);
          transmit(single_ppdu(plain_frame(frame_control, receiver, peer_address(10), plain_sn, length, random)));
        end else if (action < 80) begin
          int kind = random.below(3);
          send_message(state_message(4'(kind), s, (model.release_pointer[s] + random.range(-5, 30)) & 12'hFFF));
        end else if (action < 86) begin
          int mode = random.below(2);
          set_release(mode, random.range(10, 90));
          tx_ready_mode = random.chance(30);
        end else if (action < 90) begin
          set_release(0);
          drain();
          disable_session(s);
          drain();
          check_session(s);
          random_session(s);
        end else if (action < 94) begin
          set_release(0);
          drain();
          check_counters();
          check_session(s);
        end else begin
          ppdu_record ppdu = session_ampdu(s, sn_run(next_sn[s], 3), no_sns, 300);
          repeat (random.range(1, 100)) void'(ppdu.words.pop_back());
          transmit(ppdu);
        end
      end
      tx_ready_mode = 0;
      set_release(0);
      drain();
      check_all_registers();
    endtask

  endclass

  // MAIN
  bench tests;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random = new(seed);
    noise = new(seed + 1000);
    rx_noise = new(seed + 4000);
    tx_pressure = new(seed + 2000);
    release_pressure = new(seed + 3000);
    model = new();
    fork
      begin
        #(WATCHDOG_US * 1us);
        fail($sformatf("watchdog: test %s did not end within %0.0f us", test_name, WATCHDOG_US));
        finish_bench();
      end
    join_none
    model_self_test();
    power_up();
    tests = new();
    case (test_name)
      "workload": tests.test_workload();
      "window": tests.test_window();
      "buffer_full": tests.test_buffer_full();
      "sessions": tests.test_sessions();
      "reset_core": tests.test_reset_core();
      "reset_emu": tests.test_reset_emu();
      "reset_apb": tests.test_reset_apb();
      "config": tests.test_config();
      "errors": tests.test_errors();
      "emulator": tests.test_emulator();
      "latency": tests.test_latency();
      "random": tests.test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    core_step(20);
    finish_bench();
  end

endmodule
