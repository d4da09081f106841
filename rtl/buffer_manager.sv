// MPDU buffer: page allocation, per-session release lists and the release stream to the emulator link.
module buffer_manager
  import ack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // RECEIVED MPDUS
  input  logic                             word_valid,
  input  mpdu_word_t                       word,
  input  logic                             lookup_valid,
  input  lookup_t                          lookup,
  input  logic                             mpdu_end_valid,
  input  mpdu_end_t                        mpdu_end,
  output logic                             store_done_valid,
  output logic                             store_ok,

  // VERDICTS AND WINDOW MOVES
  input  logic                             verdict_valid,
  input  verdict_t                         verdict,
  input  logic                             window_move_valid,
  input  window_move_t                     window_move,

  // SESSION CHANGES
  input  logic                             session_enable_valid,
  input  session_t                         session_enable,
  input  sn_t                              session_start_sn,
  input  logic                             session_disable_valid,
  input  session_t                         session_disable,

  // EMULATOR LINK
  input  logic                             state_valid,
  input  logic [31:0]                      state_data,
  input  logic                             link_reset,
  output logic                             rel_valid,
  input  logic                             rel_ready,
  output release_word_t                    rel_word,
  input  logic [4:0]                       rel_read_pointer,

  // PAGE RAMS
  output logic [PAGE_RAMS-1:0]             page_write_enable,
  output logic [8:0]                       page_write_address,
  output logic [31:0]                      page_write_data,
  output logic [PAGE_RAMS-1:0]             page_read_enable,
  output logic [8:0]                       page_read_address,
  input  logic [PAGE_RAMS-1:0][31:0]       page_read_data,

  // LINK RAM
  output logic                             link_write_enable,
  output logic [3:0]                       link_write_mask,
  output logic [7:0]                       link_write_address,
  output logic [31:0]                      link_write_data,
  output logic                             link_read_enable,
  output logic [7:0]                       link_read_address,
  input  logic [31:0]                      link_read_data,

  // CONFIGURATION AND STATUS
  input  logic [8:0]                       reserve_pages,
  output logic [8:0]                       free_pages,
  input  session_t                         access_session,
  output sn_t                              access_pointer,
  output logic                             access_nonempty,
  output logic                             count_no_buffer,
  output logic                             count_released
);

  // PAGE POOL
  logic  allocate;
  logic  next_valid;
  page_t next_page;
  logic  free_a_valid;
  page_t free_a_page;
  logic  free_b_valid;
  page_t free_b_page;

  buffer_page_pool u_page_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .allocate     (allocate),
    .next_valid   (next_valid),
    .next_page    (next_page),
    .free_a_valid (free_a_valid),
    .free_a_page  (free_a_page),
    .free_b_valid (free_b_valid),
    .free_b_page  (free_b_page),
    .free_pages   (free_pages)
  );

  // RECEIVE
  logic       chain_write_valid;
  page_t      chain_write_page;
  page_t      chain_write_next;
  logic       chain_write_soon;
  logic       entry_valid;
  page_t      entry_page;
  logic [8:0] entry_pages;
  logic       entry_stored;
  sn_t        lookup_pointer;

  assign store_done_valid = mpdu_end_valid;

  buffer_receive u_receive (
    .clk                (clk),
    .rst_n              (rst_n),
    .word_valid         (word_valid),
    .word               (word),
    .lookup_valid       (lookup_valid),
    .lookup             (lookup),
    .mpdu_end_valid     (mpdu_end_valid),
    .mpdu_end           (mpdu_end),
    .store_ok           (store_ok),
    .reserve_pages      (reserve_pages),
    .free_pages         (free_pages),
    .lookup_pointer     (lookup_pointer),
    .next_valid         (next_valid),
    .next_page          (next_page),
    .allocate           (allocate),
    .page_write_enable  (page_write_enable),
    .page_write_address (page_write_address),
    .page_write_data    (page_write_data),
    .chain_write_valid  (chain_write_valid),
    .chain_write_page   (chain_write_page),
    .chain_write_next   (chain_write_next),
    .chain_write_soon   (chain_write_soon),
    .entry_valid        (entry_valid),
    .entry_page         (entry_page),
    .entry_pages        (entry_pages),
    .entry_stored       (entry_stored),
    .count_no_buffer    (count_no_buffer)
  );

  // LINK RAM READ PORT
  // Three users share port 1. Each request is granted in its cycle or repeated, and the data of a
  // granted read is registered straight from the RAM and flagged to its user two cycles later.
  logic        stream_read_request;
  page_t       stream_read_page;
  logic        free_read_request;
  page_t       free_read_page;
  logic        walk_read_request;
  page_t       walk_read_page;
  logic [2:0]  read_grant;                      // walk, free, stream
  logic [2:0]  read_issued;
  logic [2:0]  read_returned;
  logic [31:0] link_data;
  logic        link_data_clk;

  assign read_grant[0] = stream_read_request;
  assign read_grant[1] = free_read_request && !stream_read_request;
  assign read_grant[2] = walk_read_request && !stream_read_request && !free_read_request;
  assign link_read_enable = stream_read_request || free_read_request || walk_read_request;
  assign link_read_address = stream_read_request ? stream_read_page
                           : free_read_request ? free_read_page
                           : walk_read_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_returned <= '0;
    end else begin
      read_issued <= read_grant;
      read_returned <= read_issued;
    end
  end

  clock_gate u_link_data_gate (
    .clk         (clk),
    .enable      (read_issued != '0),
    .test_enable (test_enable),
    .gated_clk   (link_data_clk)
  );

  always_ff @(posedge link_data_clk) begin
    link_data <= link_read_data;
  end

  // LINK RAM WRITE PORT
  // A page link of the MPDU being received has the port. The lists choose no operation that may
  // write the link RAM in the cycle before a page link.
  logic  list_write_valid;
  page_t list_write_page;
  page_t list_write_next;
  sn_t   list_write_sn;

  assign link_write_enable = chain_write_valid || list_write_valid;
  assign link_write_mask = chain_write_valid ? 4'b0001 : 4'b1110;
  assign link_write_address = chain_write_valid ? chain_write_page : list_write_page;
  assign link_write_data = chain_write_valid ? {24'd0, chain_write_next}
                                             : {4'd0, list_write_sn, list_write_next, 8'd0};

  // LISTS
  logic       release_space;
  logic       release_valid;
  page_t      release_page;
  logic       job_space;
  logic       job_valid;
  page_t      job_page;
  logic [8:0] job_pages;

  buffer_lists u_lists (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .entry_valid           (entry_valid),
    .entry_page            (entry_page),
    .entry_pages           (entry_pages),
    .entry_stored          (entry_stored),
    .verdict_valid         (verdict_valid),
    .verdict               (verdict),
    .window_move_valid     (window_move_valid),
    .window_move           (window_move),
    .session_enable_valid  (session_enable_valid),
    .session_enable        (session_enable),
    .session_start_sn      (session_start_sn),
    .session_disable_valid (session_disable_valid),
    .session_disable       (session_disable),
    .state_valid           (state_valid),
    .state_data            (state_data),
    .access_session        (access_session),
    .access_pointer        (access_pointer),
    .access_nonempty       (access_nonempty),
    .lookup_session        (lookup.session),
    .lookup_pointer        (lookup_pointer),
    .link_port_soon        (chain_write_soon),
    .link_write_valid      (list_write_valid),
    .link_write_page       (list_write_page),
    .link_write_next       (list_write_next),
    .link_write_sn         (list_write_sn),
    .walk_read_request     (walk_read_request),
    .walk_read_page        (walk_read_page),
    .walk_read_grant       (read_grant[2]),
    .walk_data_valid       (read_returned[2]),
    .link_data             (link_data),
    .release_space         (release_space),
    .release_valid         (release_valid),
    .release_page          (release_page),
    .free_valid            (free_b_valid),
    .free_page             (free_b_page),
    .job_space             (job_space),
    .job_valid             (job_valid),
    .job_page              (job_page),
    .job_pages             (job_pages)
  );

  // RELEASE
  logic       done_valid;
  page_t      done_page;
  logic [8:0] done_pages;
  logic       done_take;

  buffer_release u_release (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .link_reset         (link_reset),
    .release_space      (release_space),
    .release_valid      (release_valid),
    .release_page       (release_page),
    .page_read_enable   (page_read_enable),
    .page_read_address  (page_read_address),
    .page_read_data     (page_read_data),
    .chain_read_request (stream_read_request),
    .chain_read_page    (stream_read_page),
    .chain_read_grant   (read_grant[0]),
    .chain_data_valid   (read_returned[0]),
    .link_data          (link_data),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_word           (rel_word),
    .rel_read_pointer   (rel_read_pointer),
    .done_valid         (done_valid),
    .done_page          (done_page),
    .done_pages         (done_pages),
    .done_take          (done_take),
    .count_released     (count_released)
  );

  // FREEING
  buffer_page_free u_page_free (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .job_space          (job_space),
    .job_valid          (job_valid),
    .job_page           (job_page),
    .job_pages          (job_pages),
    .done_valid         (done_valid),
    .done_page          (done_page),
    .done_pages         (done_pages),
    .done_take          (done_take),
    .chain_read_request (free_read_request),
    .chain_read_page    (free_read_page),
    .chain_read_grant   (read_grant[1]),
    .chain_data_valid   (read_returned[1]),
    .link_data          (link_data),
    .free_valid         (free_a_valid),
    .free_page          (free_a_page)
  );

  // CHECKS
  link_port_shared : assert property (@(posedge clk) disable iff (!rst_n)
    !(chain_write_valid && list_write_valid));

endmodule
