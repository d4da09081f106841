package ack_model_pkg;

  localparam int SESSIONS = ack_pkg::SESSIONS;
  localparam int PAGES = 256;
  localparam int DEFAULT_QUEUE = 63;
  localparam int SEND_QUEUE_MPDUS = 8;

  // RELEASE TIMING
  // The bounds of the interface specification (section Release timing), in clk_core cycles. The model takes an MPDU
  // for certain in the send queue only once they have all run out.
  localparam int WALK_CYCLES = 7;             // one walk to the pointer move, plus two for each MPDU of its list
  localparam int VERDICT_CYCLES = 15;         // from the edge that samples phy_rx_end to the PPDU's last list operation
  localparam int MESSAGE_CYCLES = 8;          // from the core edge before a state message's transfer to its update
  localparam int LEAVE_CYCLES = 9;            // from the core edge before the last word's take to room in the queue
  localparam int FREE_PAGE_CYCLES = 3;        // the page free, for each page ahead of a departure
  localparam int STREAM_CYCLES = 12;          // from the pointer move to the descriptor at an idle release port

  // The core reads a session register one core cycle and three clk_apb edges (11 cycles) before apb_pready rises, and
  // the bench compares at most one clk_apb cycle and a half (5 cycles) after that.
  localparam int APB_CYCLES = 16;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_OWN_ADDR_LO = 12'h008;
  localparam bit [11:0] REG_OWN_ADDR_HI = 12'h00C;
  localparam bit [11:0] REG_SIFS = 12'h010;
  localparam bit [11:0] REG_RESERVE = 12'h014;
  localparam bit [11:0] REG_BUFFER_STATUS = 12'h018;
  localparam bit [11:0] REG_PARAMETERS = 12'h01C;
  localparam bit [11:0] REG_CNT_PPDU = 12'h040;
  localparam bit [11:0] REG_CNT_MPDU_OK = 12'h044;
  localparam bit [11:0] REG_CNT_FCS_ERROR = 12'h048;
  localparam bit [11:0] REG_CNT_DELIMITER_ERROR = 12'h04C;
  localparam bit [11:0] REG_CNT_ACK = 12'h050;
  localparam bit [11:0] REG_CNT_BLOCK_ACK = 12'h054;
  localparam bit [11:0] REG_CNT_NO_BUFFER = 12'h058;
  localparam bit [11:0] REG_CNT_RELEASED = 12'h05C;
  localparam bit [11:0] REG_CNT_RX_IGNORED = 12'h060;
  localparam bit [11:0] REG_RATE = 12'h100;
  localparam bit [11:0] REG_SESSION = 12'h200;

  localparam bit [31:0] ID_VALUE = 32'h41434B10;
  localparam bit [7:0] SIFS_AT_RESET = 8'd16;
  localparam bit [8:0] RESERVE_AT_RESET = 9'd26;

  function automatic bit [11:0] session_register(int session, int offset);
    return REG_SESSION + 12'(16 * session + offset);
  endfunction

  // REPLY KINDS
  localparam int REPLY_NONE = 0;
  localparam int REPLY_ACK = 1;
  localparam int REPLY_BA64 = 2;
  localparam int REPLY_BA256 = 3;

  // STATE MESSAGES
  localparam bit [3:0] MESSAGE_WINDOW_UPDATE = 4'd0;
  localparam bit [3:0] MESSAGE_PAUSE = 4'd1;
  localparam bit [3:0] MESSAGE_RESUME = 4'd2;

  function automatic bit [31:0] state_message(bit [3:0] kind, int session, int sn);
    return {kind, 7'd0, 5'(session), 4'd0, 12'(sn)};
  endfunction

  typedef bit [7:0] byte_queue_t[$];
  typedef bit [31:0] word_queue_t[$];

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator so that a seed gives the same stimulus in every simulator.
  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ (32'(seed) * 32'h01000193);
      if (state == 0) state = 32'h1234567;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // CRC
  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] data);
    crc ^= 32'(data);
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32(byte_queue_t data, int count);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) crc = crc32_update(crc, data[i]);
    return ~crc;
  endfunction

  function automatic bit [7:0] delimiter_crc(bit [15:0] field);
    bit [7:0] remainder = 8'hFF;
    bit [7:0] sent;
    bit feedback;
    for (int i = 0; i < 16; i++) begin
      feedback = field[i] ^ remainder[7];
      remainder = {remainder[6:0], 1'b0};
      if (feedback) remainder ^= 8'h07;
    end
    remainder = ~remainder;
    // remainder bit 7 goes first on the air, so into bit 16 of the word
    for (int i = 0; i < 8; i++) sent[i] = remainder[7 - i];
    return sent;
  endfunction

  function automatic bit [31:0] delimiter(int length);
    bit [15:0] field;
    field = {12'(length), 2'(length >> 12), 2'b00};
    return {8'h4E, delimiter_crc(field), field};
  endfunction

  function automatic bit delimiter_valid(bit [31:0] word);
    return word[31:24] == 8'h4E && word[23:16] == delimiter_crc(word[15:0]);
  endfunction

  function automatic int delimiter_length(bit [31:0] word);
    return int'({word[3:2], word[15:4]});
  endfunction

  // BYTE AND WORD PACKING
  function automatic word_queue_t pack_words(byte_queue_t data);
    word_queue_t words;
    bit [31:0] word;
    for (int i = 0; i < data.size(); i += 4) begin
      word = 0;
      for (int j = 0; j < 4; j++) if (i + j < data.size()) word[8*j +: 8] = data[i + j];
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic void put16(ref byte_queue_t data, input bit [15:0] value);
    data.push_back(value[7:0]);
    data.push_back(value[15:8]);
  endfunction

  function automatic void put48(ref byte_queue_t data, input bit [47:0] value);
    for (int i = 0; i < 6; i++) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic void append_fcs(ref byte_queue_t data);
    bit [31:0] fcs;
    fcs = crc32(data, data.size());
    for (int i = 0; i < 4; i++) data.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic bit [47:0] get48(byte_queue_t data, int offset);
    bit [47:0] value;
    for (int i = 0; i < 6; i++) value[8*i +: 8] = data[offset + i];
    return value;
  endfunction

  function automatic bit [15:0] get16(byte_queue_t data, int offset);
    return {data[offset + 1], data[offset]};
  endfunction

  // FRAME BUILDERS
  // frame control values: {flags, subtype, type, version}
  localparam bit [15:0] FC_QOS_DATA = 16'h0088;
  localparam bit [15:0] FC_QOS_NULL = 16'h00C8;
  localparam bit [15:0] FC_DATA = 16'h0008;
  localparam bit [15:0] FC_ACTION = 16'h00D0;
  localparam bit [15:0] FC_BEACON = 16'h0080;
  localparam bit [15:0] FC_BAR = 16'h0084;
  localparam bit [15:0] FC_ACK = 16'h00D4;
  localparam bit [47:0] BSSID = 48'h5A_4B_3C_2D_1E_02;
  localparam bit [3:0] FRAGMENT_256 = 4'd4;    // fragment number that marks a 256-bit bitmap

  function automatic byte_queue_t data_frame(bit [15:0] frame_control, bit [15:0] duration, bit [47:0] receiver,
                                             bit [47:0] transmitter, bit [11:0] sn, bit [15:0] qos, int body,
                                             random_source random);
    byte_queue_t data;
    put16(data, frame_control);
    put16(data, duration);
    put48(data, receiver);
    put48(data, transmitter);
    put48(data, BSSID);
    put16(data, {sn, 4'd0});
    if (frame_control[7:4] >= 8 && frame_control[3:2] == 2) put16(data, qos);
    for (int i = 0; i < body; i++) data.push_back(random.next() & 8'hFF);
    append_fcs(data);
    return data;
  endfunction

  // A QoS data MPDU of exactly length bytes, FCS included
  function automatic byte_queue_t qos_data(bit [47:0] receiver, bit [47:0] transmitter, int tid, int sn, int length,
                                           random_source random, int ack_policy = 0, bit [15:0] duration = 16'd300);
    return data_frame(FC_QOS_DATA, duration, receiver, transmitter, 12'(sn),
                      {9'd0, 2'(ack_policy), 1'b0, 4'(tid)}, length - 30, random);
  endfunction

  function automatic byte_queue_t qos_null(bit [47:0] receiver, bit [47:0] transmitter, int tid, int sn,
                                           random_source random, int ack_policy = 0, bit [15:0] duration = 16'd300);
    return data_frame(FC_QOS_NULL, duration, receiver, transmitter, 12'(sn),
                      {9'd0, 2'(ack_policy), 1'b0, 4'(tid)}, 0, random);
  endfunction

  // A plain data or management MPDU of exactly length bytes
  function automatic byte_queue_t plain_frame(bit [15:0] frame_control, bit [47:0] receiver, bit [47:0] transmitter,
                                              int sn, int length, random_source random,
                                              bit [15:0] duration = 16'd300);
    return data_frame(frame_control, duration, receiver, transmitter, 12'(sn), 16'd0, length - 28, random);
  endfunction

  function automatic byte_queue_t block_ack_request(bit [47:0] receiver, bit [47:0] transmitter, int tid, int ssn,
                                                    int ack_policy = 0, bit [15:0] duration = 16'd300,
                                                    bit compressed = 1, bit multi_tid = 0);
    byte_queue_t data;
    put16(data, FC_BAR);
    put16(data, duration);
    put48(data, receiver);
    put48(data, transmitter);
    put16(data, {4'(tid), 9'd0, compressed, multi_tid, 1'(ack_policy)});
    put16(data, {12'(ssn), 4'd0});
    append_fcs(data);
    return data;
  endfunction

  function automatic byte_queue_t corrupt(byte_queue_t data, int offset, int bit_index = 0);
    data[offset][bit_index] = ~data[offset][bit_index];
    return data;
  endfunction

  // change a field and keep the FCS good
  function automatic byte_queue_t refresh_fcs(byte_queue_t data);
    repeat (4) void'(data.pop_back());
    append_fcs(data);
    return data;
  endfunction

  // PPDUS
  class ppdu_record;
    bit [31:0] vector;
    bit [31:0] words[$];
    int idle_before[$];                 // cycles with phy_rx_valid low before each word
    string note;

    function new();
      vector = 0;
      note = "";
    endfunction

    function int psdu_length();
      return int'(vector[19:0]);
    endfunction
  endclass

  function automatic bit [31:0] rx_vector(int length, bit aggregated, int format, int rate_index);
    return {4'd0, 4'(rate_index), 3'(format), aggregated, 20'(length)};
  endfunction

  class ppdu_builder;
    bit [31:0] words[$];
    int length;

    function new();
      length = 0;
    endfunction

    function void add_word(bit [31:0] word);
      words.push_back(word);
      length = 4 * words.size();
    endfunction

    function void add_mpdu(byte_queue_t mpdu, int delimiter_length_field = -1);
      word_queue_t body;
      words.push_back(delimiter(delimiter_length_field < 0 ? mpdu.size() : delimiter_length_field));
      length = 4 * words.size() + mpdu.size();
      body = pack_words(mpdu);
      foreach (body[i]) words.push_back(body[i]);
    endfunction

    function void add_padding(int count);
      repeat (count) add_word(delimiter(0));
    endfunction

    function ppdu_record finish(int format = 1, int rate_index = 0);
      ppdu_record ppdu = new();
      ppdu.vector = rx_vector(length, 1'b1, format, rate_index);
      foreach (words[i]) ppdu.words.push_back(words[i]);
      return ppdu;
    endfunction
  endclass

  function automatic ppdu_record single_ppdu(byte_queue_t mpdu, int format = 0, int rate_index = 0);
    ppdu_record ppdu = new();
    ppdu.vector = rx_vector(mpdu.size(), 1'b0, format, rate_index);
    ppdu.words = pack_words(mpdu);
    return ppdu;
  endfunction

  function automatic ppdu_record aggregate(byte_queue_t mpdus[$], int format = 1, int rate_index = 0);
    ppdu_builder builder = new();
    foreach (mpdus[i]) builder.add_mpdu(mpdus[i]);
    return builder.finish(format, rate_index);
  endfunction

  // EXPECTED RELEASES AND REPLIES
  class mpdu_record;
    bit [31:0] words[$];                // descriptor word, then the MPDU
    int length;
    int queue;
    int sn;
    int pages;
    int ppdu;
    bit passes;                         // released at the pointer, which passes it as it enters the send queue
    bit descriptor_taken;
    bit done;                           // the emulator took its last word
    longint descriptor_cycle;
    longint released_early;             // bounds on the cycle of its release
    longint released_late;
    mpdu_record ahead[$];               // MPDUs of other queues surely in the send queue when it was released

    function new();
      length = 0;
      queue = 0;
      sn = 0;
      pages = 0;
      ppdu = 0;
      passes = 0;
      descriptor_taken = 0;
      done = 0;
      descriptor_cycle = 0;
      released_early = 0;
      released_late = 0;
    endfunction
  endclass

  class reply_record;
    int kind;
    bit [31:0] vector;
    bit [31:0] words[$];
    int ppdu;

    function new();
      kind = REPLY_NONE;
      vector = 0;
      ppdu = 0;
    endfunction
  endclass

  function automatic string reply_name(int kind);
    case (kind)
      REPLY_ACK: return "ACK";
      REPLY_BA64: return "block ack 64";
      REPLY_BA256: return "block ack 256";
      default: return "none";
    endcase
  endfunction

  function automatic int pages_for(int length);
    return (length + 4 + 63) / 64;
  endfunction

  function automatic bit sn_later(int a, int b);
    int difference = (a - b) & 12'hFFF;
    return difference >= 1 && difference <= 2047;
  endfunction

  // THE BLOCK
  class ack_model;
    // configuration
    bit rx_enable;
    bit [47:0] own_address;
    bit [7:0] sifs;
    bit [8:0] reserve;
    bit [31:0] rate[16];

    // counters
    bit [31:0] count_ppdu;
    bit [31:0] count_mpdu_ok;
    bit [31:0] count_fcs_error;
    bit [31:0] count_delimiter_error;
    bit [31:0] count_ack;
    bit [31:0] count_block_ack;
    bit [31:0] count_no_buffer;
    bit [31:0] count_released;
    bit [31:0] count_rx_ignored;

    // sessions
    bit enable[SESSIONS];
    bit bitmap_256[SESSIONS];
    bit [3:0] tid[SESSIONS];
    bit [8:0] buffer_size[SESSIONS];
    bit [47:0] peer[SESSIONS];
    bit [11:0] start_sn[SESSIONS];
    bit [11:0] win_start[SESSIONS];
    bit [11:0] release_pointer[SESSIONS];
    bit paused[SESSIONS];
    bit bitmap[SESSIONS][256];
    // Sized at 64, not SESSIONS: Verilator 5.046 runs queue methods on a copy, and loses the
    // queue, in an array whose size is not a power of two
    mpdu_record held[64][$];            // buffered, waiting for the release pointer

    // buffer and release link
    mpdu_record expected[64][$];        // released, in order per queue, not yet taken whole
    int words_taken[64];                // words of the oldest MPDU of each queue that the emulator took
    int free_pages;
    bit emulator_stalled;               // the bench holds emu_rel_ready low
    longint freed_cycle[$];
    int freed_pages[$];
    longint left_cycle[$];              // latest cycle at which an MPDU that the emulator took leaves the send queue
    int left_pages[$];
    longint free_busy;                  // the page free has work up to this cycle
    longint busy_cycle[$];              // list operations and link RAM reads that can delay a walk
    int busy_units[$];
    longint now;                        // clk_core cycle, kept by the bench

    // bookkeeping
    int ppdu_index;
    int races;
    string last_problem;

    // per-PPDU context
    protected int fixed_session;
    protected bit aggregated;
    protected bit block_ack_asked;
    protected bit ack_due;
    protected bit [47:0] reply_receiver;
    protected bit [15:0] reply_duration_field;
    protected int free_low;
    protected int free_high;
    protected int pointer_slack;
    protected longint ppdu_cycle;
    protected longint lookup_cycle;
    protected longint release_early;
    protected longint release_late;
    protected int mpdu_ends;

    function new();
      now = 0;
      core_reset();
      races = 0;
      last_problem = "";
    endfunction

    // RESETS
    function void core_reset();
      rx_enable = 0;
      own_address = 0;
      sifs = SIFS_AT_RESET;
      reserve = RESERVE_AT_RESET;
      foreach (rate[i]) rate[i] = 0;
      count_ppdu = 0;
      count_mpdu_ok = 0;
      count_fcs_error = 0;
      count_delimiter_error = 0;
      count_ack = 0;
      count_block_ack = 0;
      count_no_buffer = 0;
      count_released = 0;
      count_rx_ignored = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        enable[s] = 0;
        bitmap_256[s] = 0;
        tid[s] = 0;
        buffer_size[s] = 0;
        peer[s] = 0;
        start_sn[s] = 0;
        win_start[s] = 0;
        release_pointer[s] = 0;
        paused[s] = 0;
        for (int b = 0; b < 256; b++) bitmap[s][b] = 0;
        held[s].delete();
      end
      for (int q = 0; q < 64; q++) begin
        foreach (expected[q][i]) expected[q][i].done = 1;
        expected[q].delete();
        words_taken[q] = 0;
      end
      free_pages = PAGES;
      emulator_stalled = 0;
      freed_cycle.delete();
      freed_pages.delete();
      left_cycle.delete();
      left_pages.delete();
      free_busy = now;
      busy_cycle.delete();
      busy_units.delete();
      release_early = now;
      release_late = now;
      ppdu_index = 0;
    endfunction

    function void emulator_reset();
      for (int s = 0; s < SESSIONS; s++) paused[s] = 0;
      for (int q = 0; q < 64; q++) words_taken[q] = 0;
    endfunction

    // SESSION HELPERS
    function int window_size(int s);
      int size = buffer_size[s] == 0 ? 1 : int'(buffer_size[s]);
      int limit = bitmap_256[s] ? 256 : 64;
      return size > limit ? limit : size;
    endfunction

    function int bitmap_length(int s);
      return bitmap_256[s] ? 256 : 64;
    endfunction

    function int lookup(bit [47:0] transmitter, bit [3:0] traffic_id);
      for (int s = 0; s < SESSIONS; s++) if (enable[s] && peer[s] == transmitter && tid[s] == traffic_id) return s;
      return -1;
    endfunction

    function int pages_in_flight();
      int total = 0;
      for (int q = 0; q < 64; q++) for (int i = 0; i < expected[q].size(); i++) total += expected[q][i].pages;
      return total;
    endfunction

    function int pages_held();
      int total = 0;
      for (int s = 0; s < SESSIONS; s++) for (int i = 0; i < held[s].size(); i++) total += held[s][i].pages;
      return total;
    endfunction

    function int expected_count();
      int total = 0;
      for (int q = 0; q < 64; q++) total += expected[q].size();
      return total;
    endfunction

    // clear the bits of the SNs from win_start up to new_start, then move win_start
    function void move_window(int s, int new_start);
      int distance = (new_start - win_start[s]) & 12'hFFF;
      int length = bitmap_length(s);
      if (distance >= length) for (int b = 0; b < length; b++) bitmap[s][b] = 0;
      else for (int k = 0; k < distance; k++) bitmap[s][(win_start[s] + k) % length] = 0;
      win_start[s] = 12'(new_start);
      move_release_pointer(s, new_start);
    endfunction

    // RELEASES
    function void release_mpdu(mpdu_record record);
      record.released_early = release_early;
      record.released_late = release_late;
      for (int q = 0; q < 64; q++) begin
        if (q == record.queue) continue;
        foreach (expected[q][i]) begin
          if (surely_queued(expected[q][i], release_early)) record.ahead.push_back(expected[q][i]);
        end
      end
      expected[record.queue].push_back(record);
      free_high += record.pages;
    endfunction

    function void release_at_pointer(int s);
      bit found;
      do begin
        found = 0;
        for (int i = 0; i < held[s].size(); i++) begin
          if (held[s][i].sn == int'(release_pointer[s])) begin
            held[s][i].passes = 1;
            release_mpdu(held[s][i]);
            held[s].delete(i);
            release_pointer[s] = release_pointer[s] + 1;
            found = 1;
            break;
          end
        end
      end while (found);
    endfunction

    // release every held MPDU earlier than the limit, in SN order from the pointer
    function void release_before(int s, int limit);
      int span = (limit - release_pointer[s]) & 12'hFFF;
      for (int k = 0; k < span; k++) begin
        for (int i = 0; i < held[s].size(); i++) begin
          if (held[s][i].sn == ((release_pointer[s] + k) & 12'hFFF)) begin
            release_mpdu(held[s][i]);
            held[s].delete(i);
            break;
          end
        end
      end
    endfunction

    // A move also carries a pointer that still waits on MPDUs before the target past them.
    function void move_release_pointer(int s, int target);
      foreach (expected[s][i]) if (sn_later(target, expected[s][i].sn)) expected[s][i].passes = 0;
      if (!sn_later(target, release_pointer[s])) return;
      release_before(s, target);
      release_pointer[s] = 12'(target);
      release_at_pointer(s);
    endfunction

    function void release_all(int s);
      for (int k = 0; k < 4096 && held[s].size() != 0; k++) begin
        for (int i = 0; i < held[s].size(); i++) begin
          if (held[s][i].sn == ((release_pointer[s] + k) & 12'hFFF)) begin
            release_mpdu(held[s][i]);
            held[s].delete(i);
            break;
          end
        end
      end
    endfunction

    // SEND QUEUE
    function void note_busy(longint cycle, int units);
      busy_cycle.push_back(cycle);
      busy_units.push_back(units);
      while (busy_cycle[0] < cycle - 8192) begin
        void'(busy_cycle.pop_front());
        void'(busy_units.pop_front());
      end
    endfunction

    // Cycles by which the walks surely hand on every released MPDU while the send queue has room, counted from the
    // given cycle: one walk of each list for each MPDU to hand on and one more, and a cycle for every list operation
    // and link RAM read that may take precedence from then on. Every page in flight may still be streamed and freed.
    function int walk_cycles(longint since);
      int total = 0;
      for (int q = 0; q < 64; q++) begin
        int steps = expected[q].size() + (held[q].size() != 0 ? 1 : 0);
        total += steps * (WALK_CYCLES + 2 * (expected[q].size() + held[q].size()));
      end
      foreach (busy_cycle[i]) if (busy_cycle[i] >= since) total += busy_units[i];
      foreach (left_cycle[i]) if (left_cycle[i] >= since) total += left_pages[i];
      return total + 2 * pages_in_flight();
    endfunction

    // MPDUs that may share the send queue with this one from the given cycle on, itself included
    function int queue_sharers(mpdu_record record, longint since);
      int total = 0;
      for (int q = 0; q < 64; q++) begin
        if (q != record.queue) begin
          total += expected[q].size();
          continue;
        end
        foreach (expected[q][i]) begin
          total++;
          if (expected[q][i] == record) break;
        end
      end
      foreach (left_cycle[i]) if (left_cycle[i] >= since) total++;
      return total;
    endfunction

    // The MPDU was in the send queue by the given cycle: the emulator took its descriptor, or the walk had time to
    // hand it on while the queue had room for it.
    function bit surely_queued(mpdu_record record, longint cycle);
      int window;
      if (record.descriptor_taken && record.descriptor_cycle <= cycle) return 1;
      window = walk_cycles(record.released_late);
      // the departures and the walk's competitors go back 4,096 cycles
      if (cycle - window < record.released_late || window > 4096) return 0;
      return queue_sharers(record, cycle - window) <= SEND_QUEUE_MPDUS;
    endfunction

    function int words_left(mpdu_record record);
      int queue = record.queue;
      if (expected[queue].size() != 0 && expected[queue][0] == record) return record.words.size() - words_taken[queue];
      return record.words.size();
    endfunction

    // The MPDU can't have entered the send queue: eight MPDUs ahead of it stay there, even if the emulator takes
    // slack more words and spends them on the shortest.
    function bit surely_waiting(mpdu_record record, int slack);
      int remaining[$];
      int finished = 0;
      foreach (expected[record.queue][i]) begin
        if (expected[record.queue][i] == record) break;
        remaining.push_back(words_left(expected[record.queue][i]));
      end
      foreach (record.ahead[i]) if (!record.ahead[i].done) remaining.push_back(words_left(record.ahead[i]));
      remaining.sort();
      foreach (remaining[i]) begin
        if (remaining[i] > slack) break;
        slack -= remaining[i];
        finished++;
      end
      return remaining.size() - finished >= SEND_QUEUE_MPDUS;
    endfunction

    // The pointer has passed every MPDU released at it before certain, and none from possible on.
    function void pointer_bounds(int s, longint cycle, int slack, output int certain, output int possible);
      bit certain_found = 0;
      bit possible_found = 0;
      certain = int'(release_pointer[s]);
      possible = int'(release_pointer[s]);
      foreach (expected[s][i]) begin
        bit queued;
        if (!expected[s][i].passes) continue;
        queued = surely_queued(expected[s][i], cycle);
        if (!certain_found && !queued) begin
          certain = expected[s][i].sn;
          certain_found = 1;
        end
        if (!possible_found && surely_waiting(expected[s][i], slack)) begin
          possible = expected[s][i].sn;
          possible_found = 1;
          if (queued) begin
            races++;
            $sformat(last_problem, "session %0d: SN %0d is both in the send queue and waiting for it", s,
                     expected[s][i].sn);
          end
        end
      end
    endfunction

    // 1 while the walk surely has MPDUs of the session to hand on, 0 when surely not, -1 when unknown
    function int list_state(int s, longint cycle);
      bit all_queued = 1;
      if (held[s].size() != 0) return 1;
      foreach (expected[s][i]) begin
        if (surely_waiting(expected[s][i], 0)) return 1;
        if (!surely_queued(expected[s][i], cycle)) all_queued = 0;
      end
      return all_queued ? 0 : -1;
    endfunction

    // THE EMULATOR TOOK A WORD
    function void word_taken(int queue, bit first);
      if (expected[queue].size() == 0) return;
      if (first) begin
        words_taken[queue] = 0;
        if (!expected[queue][0].descriptor_taken) expected[queue][0].descriptor_cycle = now;
        expected[queue][0].descriptor_taken = 1;
      end
      words_taken[queue]++;
    endfunction

    // THE EMULATOR TOOK THE LAST WORD OF AN MPDU
    function void taken(mpdu_record record, longint cycle);
      words_taken[record.queue] = 0;
      record.done = 1;
      // The MPDU leaves the send queue once the page free has finished the work ahead of it.
      if (free_busy < cycle + LEAVE_CYCLES) free_busy = cycle + LEAVE_CYCLES;
      left_cycle.push_back(free_busy);
      left_pages.push_back(record.pages);
      free_busy += FREE_PAGE_CYCLES * record.pages + 1;
      while (left_cycle[0] < cycle - 4096) begin
        void'(left_cycle.pop_front());
        void'(left_pages.pop_front());
      end
      free_pages += record.pages;
      count_released++;
      freed_cycle.push_back(cycle);
      freed_pages.push_back(record.pages);
    endfunction

    // STATE LINK
    function void state_message(bit [31:0] message);
      int s = int'(message[20:16]);
      if (s >= SESSIONS || !enable[s]) return;
      case (message[31:28])
        MESSAGE_WINDOW_UPDATE: begin
          note_busy(now, 1);
          free_high = free_pages;
          release_early = now;
          release_late = now + MESSAGE_CYCLES;
          move_release_pointer(s, int'(message[11:0]));
        end
        MESSAGE_PAUSE: paused[s] = 1;
        MESSAGE_RESUME: paused[s] = 0;
        default: ;
      endcase
    endfunction

    // APB REGISTERS
    function void register_read(bit [11:0] address, output bit [31:0] data, output bit error);
      bit [11:0] offset = {address[11:2], 2'b00};
      data = 0;
      error = 0;
      if (offset >= REG_SESSION && offset < REG_SESSION + 16 * SESSIONS) begin
        int s = (offset - REG_SESSION) / 16;
        case (offset[3:0])
          4'h0: data = {7'd0, buffer_size[s], 8'd0, tid[s], 2'b00, bitmap_256[s], enable[s]};
          4'h4: data = peer[s][31:0];
          4'h8: data = {16'd0, peer[s][47:32]};
          default: begin
            int certain;
            int possible;
            pointer_bounds(s, now - APB_CYCLES, 0, certain, possible);
            data = {paused[s], list_state(s, now - APB_CYCLES) != 0, 2'b00, 12'(certain), 4'd0, win_start[s]};
          end
        endcase
        return;
      end
      if (offset >= REG_RATE && offset < REG_RATE + 64) begin
        data = rate[(offset - REG_RATE) / 4];
        return;
      end
      case (offset)
        REG_ID: data = ID_VALUE;
        REG_CONFIG: data = {31'd0, rx_enable};
        REG_OWN_ADDR_LO: data = own_address[31:0];
        REG_OWN_ADDR_HI: data = {16'd0, own_address[47:32]};
        REG_SIFS: data = {24'd0, sifs};
        REG_RESERVE: data = {23'd0, reserve};
        REG_BUFFER_STATUS: data = 32'(free_pages);
        REG_PARAMETERS: data = 32'(SESSIONS);
        REG_CNT_PPDU: data = count_ppdu;
        REG_CNT_MPDU_OK: data = count_mpdu_ok;
        REG_CNT_FCS_ERROR: data = count_fcs_error;
        REG_CNT_DELIMITER_ERROR: data = count_delimiter_error;
        REG_CNT_ACK: data = count_ack;
        REG_CNT_BLOCK_ACK: data = count_block_ack;
        REG_CNT_NO_BUFFER: data = count_no_buffer;
        REG_CNT_RELEASED: data = count_released;
        REG_CNT_RX_IGNORED: data = count_rx_ignored;
        default: error = 1;
      endcase
    endfunction

    // Bits of a register read that the model can predict now. Whether a released MPDU is still listed, and how far
    // the release pointer has moved, rest on whether it has entered the send queue.
    function bit [31:0] settled_bits(bit [11:0] address);
      bit [11:0] offset = {address[11:2], 2'b00};
      if (offset >= REG_SESSION && offset < REG_SESSION + 16 * SESSIONS && offset[3:0] == 4'hC) begin
        int s = (offset - REG_SESSION) / 16;
        bit [31:0] mask = 32'hFFFFFFFF;
        int certain;
        int possible;
        // a disabled session's window is not specified
        if (!enable[s]) mask = 32'hC0000000;
        if (list_state(s, now - APB_CYCLES) < 0) mask[30] = 0;
        pointer_bounds(s, now - APB_CYCLES, 0, certain, possible);
        if (certain != possible) mask[27:16] = 0;
        return mask;
      end
      return 32'hFFFFFFFF;
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data, output bit error);
      bit [11:0] offset = {address[11:2], 2'b00};
      error = 0;
      if (offset >= REG_SESSION && offset < REG_SESSION + 16 * SESSIONS) begin
        session_write((offset - REG_SESSION) / 16, offset[3:0], data, error);
        return;
      end
      if (offset >= REG_RATE && offset < REG_RATE + 64) begin
        rate[(offset - REG_RATE) / 4] = data & 32'hFFFFFF0F;
        return;
      end
      case (offset)
        REG_CONFIG: rx_enable = data[0];
        REG_OWN_ADDR_LO: own_address[31:0] = data;
        REG_OWN_ADDR_HI: own_address[47:32] = data[15:0];
        REG_SIFS: sifs = data[7:0];
        REG_RESERVE: reserve = data[8:0];
        default: error = 1;
      endcase
    endfunction

    function void session_write(int s, bit [3:0] register, bit [31:0] data, output bit error);
      error = 0;
      if (register == 4'h0) note_busy(now - APB_CYCLES, 1);
      if (enable[s]) begin
        if (register == 4'h0 && !data[0]) begin
          free_high = free_pages;
          enable[s] = 0;
          paused[s] = 0;
          release_early = now - APB_CYCLES;
          release_late = now;
          release_all(s);
        end else begin
          error = 1;
        end
        return;
      end
      case (register)
        4'h4: peer[s][31:0] = data;
        4'h8: peer[s][47:32] = data[15:0];
        4'hC: start_sn[s] = data[11:0];
        default: begin
          // MPDUs in the send queue don't keep a session from being enabled
          if (data[0]) begin
            int listed = list_state(s, now - APB_CYCLES);
            if (listed < 0) begin
              races++;
              $sformat(last_problem, "enabling session %0d rests on whether its MPDUs have entered the send queue", s);
            end
            if (listed != 0) begin
              error = 1;
              return;
            end
          end
          bitmap_256[s] = data[1];
          tid[s] = data[7:4];
          buffer_size[s] = data[24:16];
          // stored as the window size: a written 0 as 1, and no more than the bitmap length
          buffer_size[s] = 9'(window_size(s));
          if (data[0]) begin
            foreach (expected[s][i]) expected[s][i].passes = 0;
            enable[s] = 1;
            paused[s] = 0;
            win_start[s] = start_sn[s];
            release_pointer[s] = start_sn[s];
            for (int b = 0; b < 256; b++) bitmap[s][b] = 0;
          end
        end
      endcase
    endfunction

    // PAGES
    function bit fits(int free, int needed, bit at_once);
      if (needed > int'(reserve)) return 0;
      return at_once ? needed <= free : needed + int'(reserve) <= free;
    endfunction

    // take the pages of an MPDU that is to be kept; note when the outcome rests on page frees in flight, or on
    // whether the release pointer has yet reached the MPDU
    function bit take_pages(int length, bit at_once, bit at_once_later = at_once);
      int needed = pages_for(length);
      bit low_fits = fits(free_low, needed, at_once);
      bit high_fits = fits(free_high, needed, at_once);
      if (low_fits != high_fits) begin
        races++;
        $sformat(last_problem, "PPDU %0d: keeping a %0d-byte MPDU depends on page frees in flight (%0d to %0d free)",
                 ppdu_index, length, free_low, free_high);
      end
      if (fits(free_low, needed, at_once_later) != low_fits || fits(free_high, needed, at_once_later) != high_fits) begin
        races++;
        $sformat(last_problem, "PPDU %0d: keeping a %0d-byte MPDU depends on whether the release pointer has reached it",
                 ppdu_index, length);
      end
      if (!low_fits) begin
        count_no_buffer++;
        return 0;
      end
      free_pages -= needed;
      free_low -= needed;
      free_high -= needed;
      return 1;
    endfunction

    function mpdu_record make_record(byte_queue_t mpdu, int queue, int sn);
      mpdu_record record = new();
      word_queue_t body = pack_words(mpdu);
      record.length = mpdu.size();
      record.queue = queue;
      record.sn = sn;
      record.pages = pages_for(mpdu.size());
      record.ppdu = ppdu_index;
      record.words.push_back({12'(sn), 6'(queue), 14'(mpdu.size())});
      foreach (body[i]) record.words.push_back(body[i]);
      return record;
    endfunction

    // RECEPTION
    // Call at the start of a PPDU. early marks a PPDU that breaks the gap rules.
    function reply_record receive(ppdu_record ppdu, bit early, longint cycle);
      reply_record reply = new();
      int length = ppdu.psdu_length();
      int psdu_words = (length + 3) / 4;
      int received = ppdu.words.size();
      int available = received < psdu_words ? received : psdu_words;
      byte_queue_t psdu;
      int recent = 0;
      int idle = 0;

      ppdu_index++;
      reply.ppdu = ppdu_index;
      if (!rx_enable || early) begin
        count_rx_ignored++;
        return reply;
      end
      count_ppdu++;

      for (int i = 0; i < available; i++) for (int j = 0; j < 4; j++) psdu.push_back(ppdu.words[i][8*j +: 8]);

      // page bounds: frees the block may not have seen yet, and frees that may come during the PPDU
      while (freed_cycle.size() != 0 && freed_cycle[0] < cycle - 64) begin
        void'(freed_cycle.pop_front());
        void'(freed_pages.pop_front());
      end
      foreach (freed_pages[i]) recent += freed_pages[i];
      free_low = free_pages - recent;
      free_high = emulator_stalled ? free_pages : free_pages + pages_in_flight();
      foreach (ppdu.idle_before[i]) idle += ppdu.idle_before[i];
      pointer_slack = emulator_stalled ? 2 : received + idle + 64;
      ppdu_cycle = cycle;
      release_late = cycle + received + idle + VERDICT_CYCLES;

      mpdu_ends = 0;
      fixed_session = -1;
      aggregated = ppdu.vector[20];
      block_ack_asked = 0;
      ack_due = 0;
      reply_receiver = 0;
      reply_duration_field = 0;

      if (!aggregated) begin
        if (received < psdu_words) count_fcs_error++;
        else receive_mpdu(psdu, 0, length);
      end else begin
        int w = 0;
        while (w < available) begin
          bit [31:0] word = ppdu.words[w];
          if (delimiter_valid(word)) begin
            int mpdu_length = delimiter_length(word);
            if (mpdu_length == 0) begin
              w++;
              continue;
            end
            // an MPDU is in progress once one of its words has arrived
            if (4 * (w + 1) + mpdu_length > length || (w + 1 < received && w + 1 + (mpdu_length + 3) / 4 > received)) begin
              count_fcs_error++;
              break;
            end
            if (w + 1 >= received) break;
            receive_mpdu(psdu, 4 * (w + 1), mpdu_length);
            w += 1 + (mpdu_length + 3) / 4;
          end else begin
            count_delimiter_error++;
            w++;
          end
        end
      end

      // Each MPDU end may bring a list operation, a window move and a blocked walk step, and each page a page link and
      // a free. The frees of dropped MPDUs go ahead of departures still waiting for the page free.
      begin
        int pages = (4 * received + 63) / 64 + mpdu_ends;
        note_busy(release_late, 3 * (mpdu_ends + 1) + pages);
        foreach (left_cycle[i]) if (left_cycle[i] >= cycle) left_cycle[i] += FREE_PAGE_CYCLES * pages;
        if (free_busy < cycle) free_busy = cycle;
        free_busy += FREE_PAGE_CYCLES * pages;
      end

      build_reply(ppdu, reply);
      return reply;
    endfunction

    protected function void receive_mpdu(byte_queue_t psdu, int offset, int length);
      byte_queue_t mpdu;
      bit [31:0] fcs;
      bit [15:0] frame_control;
      int kind;
      int subtype;
      bit [47:0] receiver;
      bit [47:0] transmitter;
      int sn;

      mpdu_ends++;
      lookup_cycle = ppdu_cycle + offset / 4;
      release_early = lookup_cycle;
      for (int i = 0; i < length; i++) mpdu.push_back(psdu[offset + i]);
      if (length < 4) begin
        count_fcs_error++;
        return;
      end
      fcs = {mpdu[length - 1], mpdu[length - 2], mpdu[length - 3], mpdu[length - 4]};
      if (crc32(mpdu, length - 4) != fcs) begin
        count_fcs_error++;
        return;
      end
      count_mpdu_ok++;

      // class other
      frame_control = get16(mpdu, 0);
      kind = int'(frame_control[3:2]);
      subtype = int'(frame_control[7:4]);
      if (frame_control[1:0] != 0 || (frame_control[8] && frame_control[9])) return;
      if (kind == 1 && subtype == 8) begin
        bit [15:0] control;
        if (length < 20) return;
        control = get16(mpdu, 16);
        if (!control[2] || control[1]) return;
      end else if (kind == 0 || (kind == 2 && (subtype == 0 || subtype == 8 || subtype == 12))) begin
        if (length < 26) return;
      end else begin
        return;
      end

      receiver = get48(mpdu, 4);
      transmitter = get48(mpdu, 10);
      sn = int'(get16(mpdu, 22) >> 4);

      // group and foreign
      if (receiver[0] && (kind == 0 || (kind == 2 && subtype != 12))) begin
        keep_default(mpdu, sn);
        return;
      end
      if (!receiver[0] && receiver != own_address) return;

      if (kind == 2 && subtype == 8) receive_qos_data(mpdu, transmitter, sn);
      else if (kind == 2 && subtype == 12) receive_qos_null(mpdu, transmitter);
      else if (kind == 1) receive_bar(mpdu, transmitter);
      else if (keep_default(mpdu, sn) && !aggregated) ask_ack(mpdu, transmitter);
    endfunction

    protected function bit keep_default(byte_queue_t mpdu, int sn);
      if (!take_pages(mpdu.size(), 1)) return 0;
      release_mpdu(make_record(mpdu, DEFAULT_QUEUE, sn));
      return 1;
    endfunction

    protected function void ask_ack(byte_queue_t mpdu, bit [47:0] transmitter);
      ack_due = 1;
      reply_receiver = transmitter;
      reply_duration_field = get16(mpdu, 2);
    endfunction

    protected function void ask_block_ack(byte_queue_t mpdu);
      block_ack_asked = 1;
      reply_duration_field = get16(mpdu, 2);
    endfunction

    // the PPDU's session for an MPDU that passed its FCS: -1 when none applies, -2 for another session
    protected function int session_of(bit [47:0] transmitter, bit [3:0] traffic_id);
      int s = lookup(transmitter, traffic_id);
      if (s < 0) return -1;
      if (fixed_session < 0) fixed_session = s;
      return s == fixed_session ? s : -2;
    endfunction

    protected function void receive_qos_data(byte_queue_t mpdu, bit [47:0] transmitter, int sn);
      bit [15:0] qos = get16(mpdu, 24);
      int policy = int'(qos[6:5]);
      int s = session_of(transmitter, qos[3:0]);
      int size;
      int length;
      int distance;
      bit acknowledged;

      if (s == -2) return;
      if (s == -1) begin
        if (keep_default(mpdu, sn) && !aggregated && policy == 0) ask_ack(mpdu, transmitter);
        return;
      end

      size = window_size(s);
      length = bitmap_length(s);
      distance = (sn - win_start[s]) & 12'hFFF;

      // duplicate or old
      acknowledged = 1;
      if (distance <= 2047 && !(distance < size && bitmap[s][sn % length])) begin
        // new or ahead
        acknowledged = 0;
        if (!paused[s]) begin
          bit behind = sn_later(release_pointer[s], sn);
          int certain;
          int possible;
          pointer_bounds(s, lookup_cycle, pointer_slack, certain, possible);
          if (take_pages(mpdu.size(), sn == certain, sn == possible)) begin
            acknowledged = 1;
            if (distance >= size) move_window(s, (sn - size + 1) & 12'hFFF);
            bitmap[s][sn % length] = 1;
            if (behind) begin
              free_pages += pages_for(mpdu.size());
              free_low += pages_for(mpdu.size());
              free_high += pages_for(mpdu.size());
            end else begin
              held[s].push_back(make_record(mpdu, s, sn));
              release_at_pointer(s);
            end
          end
        end
      end

      if (policy != 0) return;
      if (aggregated) ask_block_ack(mpdu);
      else if (acknowledged) ask_ack(mpdu, transmitter);
    endfunction

    protected function void receive_qos_null(byte_queue_t mpdu, bit [47:0] transmitter);
      bit [15:0] qos = get16(mpdu, 24);
      int s = session_of(transmitter, qos[3:0]);
      if (s == -2 || qos[6:5] != 0) return;
      if (aggregated) begin
        if (s >= 0) ask_block_ack(mpdu);
      end else begin
        ask_ack(mpdu, transmitter);
      end
    endfunction

    protected function void receive_bar(byte_queue_t mpdu, bit [47:0] transmitter);
      bit [15:0] control = get16(mpdu, 16);
      int ssn = int'(get16(mpdu, 18) >> 4);
      int s = session_of(transmitter, control[15:12]);
      if (s < 0) return;
      if (sn_later(ssn, win_start[s])) move_window(s, ssn);
      if (!control[0]) ask_block_ack(mpdu);
    endfunction

    protected function void build_reply(ppdu_record ppdu, reply_record reply);
      byte_queue_t frame;
      int rate_index = int'(ppdu.vector[27:24]);
      int airtime;
      int duration;
      int s = fixed_session;

      if (s >= 0 && block_ack_asked) begin
        reply.kind = bitmap_256[s] ? REPLY_BA256 : REPLY_BA64;
        reply_receiver = peer[s];
      end else if (!aggregated && ack_due) begin
        reply.kind = REPLY_ACK;
      end else begin
        return;
      end

      case (reply.kind)
        REPLY_ACK: airtime = int'(rate[rate_index][15:8]);
        REPLY_BA64: airtime = int'(rate[rate_index][23:16]);
        default: airtime = int'(rate[rate_index][31:24]);
      endcase
      duration = int'(reply_duration_field) - int'(sifs) - airtime;
      if (reply_duration_field[15] || duration < 0) duration = 0;

      put16(frame, reply.kind == REPLY_ACK ? FC_ACK : 16'h0094);
      put16(frame, 16'(duration));
      put48(frame, reply_receiver);
      if (reply.kind != REPLY_ACK) begin
        int length = bitmap_length(s);
        bit [7:0] value;
        put48(frame, own_address);
        put16(frame, {tid[s], 12'h004});
        put16(frame, {win_start[s], reply.kind == REPLY_BA256 ? FRAGMENT_256 : 4'd0});
        for (int i = 0; i < length / 8; i++) begin
          for (int j = 0; j < 8; j++) value[j] = bitmap[s][(win_start[s] + 8 * i + j) % length];
          frame.push_back(value);
        end
        count_block_ack++;
      end else begin
        count_ack++;
      end
      append_fcs(frame);
      reply.words = pack_words(frame);
      reply.vector = {4'd0, rate[rate_index][3:0], ppdu.vector[23:21], 1'b0, 20'(frame.size())};
    endfunction
  endclass

endpackage
