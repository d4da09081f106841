// Writes received MPDUs into buffer pages, chains their pages and reports whether each was stored whole.
module buffer_receive
  import ack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             word_valid,
  input  mpdu_word_t                       word,
  input  logic                             lookup_valid,
  input  lookup_t                          lookup,
  input  logic                             mpdu_end_valid,
  input  mpdu_end_t                        mpdu_end,
  output logic                             store_ok,

  input  logic [8:0]                       reserve_pages,
  input  logic [8:0]                       free_pages,
  input  sn_t                              lookup_pointer,      // release pointer of lookup.session
  input  logic                             next_valid,
  input  page_t                            next_page,
  output logic                             allocate,

  output logic [PAGE_RAMS-1:0]             page_write_enable,
  output logic [8:0]                       page_write_address,
  output logic [31:0]                      page_write_data,
  output logic                             chain_write_valid,   // byte 0 of the link word
  output page_t                            chain_write_page,
  output page_t                            chain_write_next,
  output logic                             chain_write_soon,    // a page link may be written next cycle

  output logic                             entry_valid,
  output page_t                            entry_page,
  output logic [8:0]                       entry_pages,
  output logic                             entry_stored,
  output logic                             count_no_buffer
);

  // MPDU IN PROGRESS
  logic       active;
  logic       looked;                           // the lookup of the MPDU was seen
  logic       failed;                           // a page was refused
  logic       dropped;                          // a class that is never kept
  logic       releasable;                       // default queue, or SN at the release pointer
  page_t      first_page;
  page_t      page;
  logic [3:0] slot;                             // next word of the current page
  logic [8:0] pages;
  logic [5:0] queue;
  sn_t        sn;

  function automatic logic kept_class(input frame_class_t class_code);
    return (class_code == CLASS_GROUP) || (class_code == CLASS_QOS_DATA) || (class_code == CLASS_PLAIN);
  endfunction

  // LOOKUP
  logic lookup_now;
  logic lookup_releasable;
  logic lookup_refused;
  logic writing;

  assign writing = (pages != '0) && !failed && !dropped;
  assign lookup_now = lookup_valid && active;
  assign lookup_releasable = !lookup.hit || (lookup.header.sn == lookup_pointer);
  assign lookup_refused = writing && !lookup_releasable && (free_pages < reserve_pages);

  // PAGE ALLOCATION
  logic start;
  logic follow;
  logic boundary;
  logic first_allowed;
  logic next_allowed;
  logic write_word;
  page_t target_page;
  logic [3:0] target_slot;

  assign start = word_valid && word.first;
  assign follow = word_valid && !word.first && active;
  assign boundary = follow && (slot == 4'd0);
  assign first_allowed = next_valid && (reserve_pages != '0);
  assign next_allowed = next_valid && looked && (pages < reserve_pages)
                        && (releasable || (free_pages > reserve_pages));
  assign allocate = (start && first_allowed) || (boundary && writing && next_allowed);
  assign write_word = (start && first_allowed) || (follow && writing && ((slot != 4'd0) || next_allowed));
  assign target_page = allocate ? next_page : page;
  assign target_slot = start ? 4'd1 : slot;

  // END OF THE MPDU
  logic looked_end;
  logic dropped_end;
  logic failed_end;
  logic stored;
  sn_t  sn_end;
  logic [5:0] queue_end;

  assign looked_end = looked || lookup_now;
  assign dropped_end = dropped || (lookup_now && !kept_class(lookup.header.class_code));
  assign failed_end = failed || (lookup_now && lookup_refused);
  assign stored = active && (pages != '0) && !failed_end && !dropped_end && looked_end;
  assign sn_end = lookup_now ? lookup.header.sn : sn;
  assign queue_end = lookup_now ? (lookup.hit ? {1'b0, lookup.session} : DEFAULT_QUEUE) : queue;

  assign store_ok = stored;
  assign entry_valid = mpdu_end_valid;
  assign entry_page = first_page;
  assign entry_pages = active ? pages : '0;
  assign entry_stored = stored;
  assign count_no_buffer = mpdu_end_valid && active && mpdu_end.fcs_ok && kept_class(mpdu_end.class_code)
                           && looked_end && !dropped_end && ((pages == '0) || failed_end);

  // MPDU STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      looked <= 1'b0;
      failed <= 1'b0;
      dropped <= 1'b0;
      releasable <= 1'b0;
      first_page <= '0;
      page <= '0;
      slot <= '0;
      pages <= '0;
      queue <= '0;
      sn <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        looked <= 1'b0;
        failed <= !first_allowed;
        dropped <= 1'b0;
        releasable <= 1'b0;
        first_page <= next_page;
        page <= next_page;
        slot <= 4'd2;
        pages <= first_allowed ? 9'd1 : 9'd0;
      end else if (mpdu_end_valid) begin
        active <= 1'b0;
      end else begin
        if (follow) begin
          slot <= slot + 4'd1;
        end
        if (boundary && writing) begin
          if (next_allowed) begin
            page <= next_page;
            pages <= pages + 9'd1;
          end else if (looked) begin
            failed <= 1'b1;
          end else begin
            // No lookup by the second page means a class that is never kept
            dropped <= 1'b1;
          end
        end
        if (lookup_now) begin
          looked <= 1'b1;
          releasable <= lookup_releasable;
          queue <= lookup.hit ? {1'b0, lookup.session} : DEFAULT_QUEUE;
          sn <= lookup.header.sn;
          if (!kept_class(lookup.header.class_code)) begin
            dropped <= 1'b1;
          end
          if (lookup_refused) begin
            failed <= 1'b1;
          end
        end
      end
    end
  end

  // PAGE RAM WRITE PORT
  // The port is registered, so a word reaches its RAM one cycle after it was on the word stream. The
  // descriptor follows in the cycle after the last word, which a delimiter or a PPDU gap keeps free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write_enable <= '0;
    end else begin
      page_write_enable <= '0;
      if (write_word) begin
        page_write_enable[target_page[2:0]] <= 1'b1;
      end else if (mpdu_end_valid && stored) begin
        page_write_enable[first_page[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      page_write_address <= {target_page[7:3], target_slot};
      page_write_data <= word.data;
    end else if (mpdu_end_valid) begin
      page_write_address <= {first_page[7:3], 4'd0};
      page_write_data <= {sn_end, queue_end, mpdu_end.length};
    end
  end

  // PAGE CHAIN
  assign chain_write_soon = boundary && writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_write_valid <= 1'b0;
    end else begin
      chain_write_valid <= boundary && writing && next_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary && writing && next_allowed) begin
      chain_write_page <= page;
      chain_write_next <= next_page;
    end
  end

  // CHECKS
  end_after_gap : assert property (@(posedge clk) disable iff (!rst_n)
    mpdu_end_valid |-> !word_valid);
  first_after_end : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !active);

endmodule
