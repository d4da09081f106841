// Streams released MPDUs from the page RAMs into the release FIFO and keeps them until the emulator has taken them.
module buffer_release
  import ack_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        link_reset,

  output logic                        release_space,
  input  logic                        release_valid,
  input  page_t                       release_page,

  output logic [PAGE_RAMS-1:0]        page_read_enable,
  output logic [8:0]                  page_read_address,
  input  logic [PAGE_RAMS-1:0][31:0]  page_read_data,

  output logic                        chain_read_request,
  output page_t                       chain_read_page,
  input  logic                        chain_read_grant,
  input  logic                        chain_data_valid,
  input  logic [31:0]                 link_data,

  output logic                        rel_valid,
  input  logic                        rel_ready,
  output release_word_t               rel_word,
  input  logic [4:0]                  rel_read_pointer,

  output logic                        done_valid,
  output page_t                       done_page,
  output logic [8:0]                  done_pages,
  input  logic                        done_take,
  output logic                        count_released
);

  localparam int FLIGHT_DEPTH = 8;
  localparam int FLIGHT_BITS = 3;
  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_BITS = 2;

  typedef enum logic [1:0] {
    STREAM_IDLE       = 2'd0,
    STREAM_DESCRIPTOR = 2'd1,
    STREAM_DATA       = 2'd2
  } stream_state_t;

  typedef enum logic [1:0] {
    CHAIN_IDLE = 2'd0,
    CHAIN_READ = 2'd1,
    CHAIN_WAIT = 2'd2
  } chain_state_t;

  // IN-FLIGHT QUEUE
  // Entries from head to done are delivered and wait for their pages to be freed, from done to sent
  // their last word is in the release FIFO, the entry at stream is being read, and the rest wait.
  logic [FLIGHT_BITS:0]                   flight_head;
  logic [FLIGHT_BITS:0]                   flight_done;
  logic [FLIGHT_BITS:0]                   flight_sent;
  logic [FLIGHT_BITS:0]                   flight_stream;
  logic [FLIGHT_BITS:0]                   flight_tail;
  logic [FLIGHT_DEPTH-1:0][PAGE_BITS-1:0] flight_page;
  logic [FLIGHT_DEPTH-1:0][8:0]           flight_pages;
  logic [FLIGHT_DEPTH-1:0][4:0]           flight_end;   // words written once its last word was written

  logic       descriptor_arrived;
  logic [8:0] descriptor_pages;
  logic       last_popped;
  logic [4:0] written;                          // words written into the release FIFO, modulo 32

  for (genvar i = 0; i < FLIGHT_DEPTH; i++) begin : g_flight
    logic       page_clk;
    logic       pages_clk;
    logic       end_clk;
    page_t      stored_page;
    logic [8:0] stored_pages;
    logic [4:0] stored_end;

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (release_valid && (flight_tail[FLIGHT_BITS-1:0] == FLIGHT_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (page_clk)
    );

    clock_gate u_pages_gate (
      .clk         (clk),
      .enable      (descriptor_arrived && (flight_stream[FLIGHT_BITS-1:0] == FLIGHT_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (pages_clk)
    );

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (last_popped && (flight_sent[FLIGHT_BITS-1:0] == FLIGHT_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge page_clk) begin
      stored_page <= release_page;
    end

    always_ff @(posedge pages_clk) begin
      stored_pages <= descriptor_pages;
    end

    always_ff @(posedge end_clk) begin
      stored_end <= written + 5'd1;
    end

    assign flight_page[i] = stored_page;
    assign flight_pages[i] = stored_pages;
    assign flight_end[i] = stored_end;
  end

  assign release_space = (flight_tail - flight_head) != (FLIGHT_BITS+1)'(FLIGHT_DEPTH);

  // DELIVERY
  // The emulator holds at most 16 words, so both differences stay below 32 while the entry at done
  // is checked in every cycle. The link keeps the pointer valid in the cycle in which link_reset
  // rises, and the queue is rewound at its end, so no pointer seen later in the reset is used.
  logic [4:0] outstanding;
  logic [4:0] after_end;
  logic       delivered;

  assign outstanding = written - rel_read_pointer;
  assign after_end = written - flight_end[flight_done[FLIGHT_BITS-1:0]];
  assign delivered = (flight_done != flight_sent) && (outstanding <= after_end);
  assign count_released = delivered;

  assign done_valid = !link_reset && (flight_head != flight_done);
  assign done_page = flight_page[flight_head[FLIGHT_BITS-1:0]];
  assign done_pages = flight_pages[flight_head[FLIGHT_BITS-1:0]];

  // READ PIPELINE
  // A read issued in a cycle lands in a merge register at the end of the next one and enters the
  // output queue a cycle later, so at most three words are on their way.
  logic       read_issue;
  page_t      read_page;
  logic [3:0] read_slot;
  logic       read_first;
  logic       read_last;
  logic       issued_valid;
  logic       issued_first;
  logic       issued_last;
  logic [2:0] issued_ram;
  logic       merged_valid;
  logic       merged_first;
  logic       merged_last;
  logic       merged_north;
  logic       merged_south;
  logic [31:0] merged_data;
  logic [OUTPUT_BITS:0] output_count;
  logic       credit;

  assign credit = (output_count + 3'(issued_valid) + 3'(merged_valid)) < 3'(OUTPUT_DEPTH);

  always_comb begin
    page_read_enable = '0;
    page_read_enable[read_page[2:0]] = read_issue;
  end

  assign page_read_address = {read_page[7:3], read_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_first <= 1'b0;
      issued_last <= 1'b0;
      issued_ram <= '0;
      merged_valid <= 1'b0;
      merged_first <= 1'b0;
      merged_last <= 1'b0;
    end else begin
      issued_valid <= read_issue;
      issued_first <= read_first;
      issued_last <= read_last;
      issued_ram <= read_page[2:0];
      merged_valid <= issued_valid && !link_reset;
      merged_first <= issued_first;
      merged_last <= issued_last;
    end
  end

  // READ MERGE BY POSITION
  // Each register merges the RAMs that stand together: 0 and 4 in the north band, 3 and 7 in the
  // south band, the rest beside the middle channels. Only the selection among the three follows
  // the registers, so the read still lands one cycle after its issue.
  logic        issued_north;
  logic        issued_south;
  logic        north_clk;
  logic        south_clk;
  logic        middle_clk;
  logic [31:0] read_north;
  logic [31:0] read_south;
  logic [31:0] read_middle;

  assign issued_north = issued_ram[1:0] == 2'd0;
  assign issued_south = issued_ram[1:0] == 2'd3;

  clock_gate u_north_gate (
    .clk         (clk),
    .enable      (issued_valid && issued_north),
    .test_enable (test_enable),
    .gated_clk   (north_clk)
  );

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (issued_valid && issued_south),
    .test_enable (test_enable),
    .gated_clk   (south_clk)
  );

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (issued_valid && !issued_north && !issued_south),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge north_clk) begin
    read_north <= issued_ram[2] ? page_read_data[4] : page_read_data[0];
  end

  always_ff @(posedge south_clk) begin
    read_south <= issued_ram[2] ? page_read_data[7] : page_read_data[3];
  end

  always_ff @(posedge middle_clk) begin
    case (issued_ram)
      3'd1:    read_middle <= page_read_data[1];
      3'd2:    read_middle <= page_read_data[2];
      3'd5:    read_middle <= page_read_data[5];
      default: read_middle <= page_read_data[6];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_north <= 1'b0;
      merged_south <= 1'b0;
    end else if (issued_valid) begin
      merged_north <= issued_north;
      merged_south <= issued_south;
    end
  end

  always_comb begin
    if (merged_north) begin
      merged_data = read_north;
    end else if (merged_south) begin
      merged_data = read_south;
    end else begin
      merged_data = read_middle;
    end
  end

  // DESCRIPTOR
  logic [LENGTH_BITS-1:0] length;
  logic [11:0]            descriptor_words;
  logic                   empty_mpdu;

  assign length = merged_data[LENGTH_BITS-1:0];
  assign descriptor_words = 12'((length + 14'd3) >> 2);
  assign descriptor_pages = 9'((15'(length) + 15'd67) >> 6);
  assign empty_mpdu = length == '0;
  assign descriptor_arrived = merged_valid && merged_first;

  // OUTPUT QUEUE
  logic                 output_push;
  logic                 output_pop;
  logic [OUTPUT_BITS-1:0] output_write;
  logic [OUTPUT_BITS-1:0] output_read;
  release_word_t [OUTPUT_DEPTH-1:0] output_words;
  release_word_t        output_in;

  assign output_push = merged_valid && !link_reset;
  assign output_in.first = merged_first;
  assign output_in.last = merged_last || (merged_first && empty_mpdu);
  assign output_in.data = merged_data;

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_output
    logic          output_clk;
    release_word_t stored_word;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_push && (output_write == OUTPUT_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      stored_word <= output_in;
    end

    assign output_words[i] = stored_word;
  end

  assign rel_valid = (output_count != '0) && !link_reset;
  assign rel_word = output_words[output_read];
  assign output_pop = rel_valid && rel_ready;
  assign last_popped = output_pop && rel_word.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      output_write <= '0;
      output_read <= '0;
      written <= '0;
    end else if (link_reset) begin
      output_count <= '0;
      output_write <= '0;
      output_read <= '0;
      written <= '0;
    end else begin
      output_count <= output_count + (OUTPUT_BITS+1)'(output_push) - (OUTPUT_BITS+1)'(output_pop);
      if (output_push) begin
        output_write <= output_write + 1'b1;
      end
      if (output_pop) begin
        output_read <= output_read + 1'b1;
        written <= written + 5'd1;
      end
    end
  end

  // STREAMER
  stream_state_t stream_state;
  page_t         stream_page;
  logic [3:0]    stream_slot;
  logic [11:0]   stream_words;                  // data words still to read
  chain_state_t  chain_state;
  page_t         next_page;
  logic          next_valid;
  logic          page_ready;
  logic          page_change;

  assign page_ready = (stream_slot != 4'd0) || next_valid;
  assign page_change = stream_slot == 4'd0;

  always_comb begin
    read_issue = 1'b0;
    read_page = stream_page;
    read_slot = stream_slot;
    read_first = 1'b0;
    read_last = 1'b0;
    case (stream_state)
      STREAM_IDLE: begin
        read_issue = (flight_stream != flight_tail) && credit && !link_reset;
        read_page = flight_page[flight_stream[FLIGHT_BITS-1:0]];
        read_slot = 4'd0;
        read_first = 1'b1;
      end
      STREAM_DATA: begin
        read_issue = credit && page_ready && !link_reset;
        read_page = page_change ? next_page : stream_page;
        read_last = stream_words == 12'd1;
      end
      default: begin
      end
    endcase
  end

  assign chain_read_request = chain_state == CHAIN_READ;
  assign chain_read_page = stream_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state <= STREAM_IDLE;
      stream_page <= '0;
      stream_slot <= '0;
      stream_words <= '0;
      chain_state <= CHAIN_IDLE;
      next_page <= '0;
      next_valid <= 1'b0;
    end else if (link_reset) begin
      stream_state <= STREAM_IDLE;
      chain_state <= CHAIN_IDLE;
      next_valid <= 1'b0;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (read_issue) begin
            stream_page <= read_page;
            stream_state <= STREAM_DESCRIPTOR;
          end
        end
        STREAM_DESCRIPTOR: begin
          if (descriptor_arrived) begin
            stream_words <= descriptor_words;
            stream_slot <= 4'd1;
            if (empty_mpdu) begin
              stream_state <= STREAM_IDLE;
            end else begin
              stream_state <= STREAM_DATA;
            end
            if (descriptor_words > 12'd15) begin
              chain_state <= CHAIN_READ;
            end
          end
        end
        default: begin
          if (read_issue) begin
            stream_words <= stream_words - 12'd1;
            stream_slot <= stream_slot + 4'd1;
            if (page_change) begin
              stream_page <= next_page;
              next_valid <= 1'b0;
              if (stream_words > 12'd16) begin
                chain_state <= CHAIN_READ;
              end
            end
            if (read_last) begin
              stream_state <= STREAM_IDLE;
            end
          end
        end
      endcase

      if (chain_state == CHAIN_READ && chain_read_grant) begin
        chain_state <= CHAIN_WAIT;
      end else if (chain_state == CHAIN_WAIT && chain_data_valid) begin
        chain_state <= CHAIN_IDLE;
        next_page <= link_data[PAGE_BITS-1:0];
        next_valid <= 1'b1;
      end
    end
  end

  // QUEUE POINTERS
  logic stream_finished;

  assign stream_finished = ((stream_state == STREAM_DATA) && read_issue && read_last)
                           || ((stream_state == STREAM_DESCRIPTOR) && descriptor_arrived && empty_mpdu);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_head <= '0;
      flight_done <= '0;
      flight_sent <= '0;
      flight_stream <= '0;
      flight_tail <= '0;
    end else begin
      if (release_valid) begin
        flight_tail <= flight_tail + 1'b1;
      end
      if (done_take) begin
        flight_head <= flight_head + 1'b1;
      end
      if (delivered) begin
        flight_done <= flight_done + 1'b1;
      end
      if (link_reset) begin
        // Every MPDU not yet delivered is sent again from its descriptor
        flight_sent <= flight_done + (FLIGHT_BITS+1)'(delivered);
        flight_stream <= flight_done + (FLIGHT_BITS+1)'(delivered);
      end else begin
        if (last_popped) begin
          flight_sent <= flight_sent + 1'b1;
        end
        if (stream_finished) begin
          flight_stream <= flight_stream + 1'b1;
        end
      end
    end
  end

  // CHECKS
  push_room : assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> release_space);
  take_ready : assert property (@(posedge clk) disable iff (!rst_n)
    done_take |-> done_valid);
  page_linked : assert property (@(posedge clk) disable iff (!rst_n)
    (stream_state == STREAM_DESCRIPTOR) && descriptor_arrived && (descriptor_words > 12'd15) |-> chain_state == CHAIN_IDLE);

endmodule
