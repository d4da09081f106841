// 802.11 acknowledgment proxy between a PHY and an emulated MAC.
module ack_proxy
  import ack_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_emu,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_emu_n,
  input  logic        rst_apb_n,

  // PHY RX
  input  logic        phy_rx_valid,
  input  logic        phy_rx_start,
  input  logic        phy_rx_end,
  input  logic [31:0] phy_rx_data,
  input  logic [31:0] phy_rx_vector,

  // PHY TX
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  output logic        phy_tx_last,
  output logic [31:0] phy_tx_data,
  output logic [31:0] phy_tx_vector,

  // RELEASE LINK
  output logic        emu_rel_valid,
  input  logic        emu_rel_ready,
  output logic        emu_rel_first,
  output logic        emu_rel_last,
  output logic [31:0] emu_rel_data,

  // STATE LINK
  input  logic        emu_st_valid,
  output logic        emu_st_ready,
  input  logic [31:0] emu_st_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic emu_rst_n;
  logic apb_rst_n;
  logic core_rst_emu_n;                        // core reset, released on clk_emu

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_emu_reset (
    .clk       (clk_emu),
    .rst_in_n  (rst_emu_n),
    .test_mode (test_mode),
    .rst_out_n (emu_rst_n)
  );

  // The state link stops taking messages as soon as rst_core_n falls, so the pin also clears a
  // synchronizer on clk_emu. Its output gates data, not a reset, so it has no test-mode bypass,
  // which would give the timer a path from the pin to emu_st_ready.
  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_emu (
    .clk      (clk_emu),
    .rst_n    (rst_core_n),
    .data_in  (1'b1),
    .data_out (core_rst_emu_n)
  );

  reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // SCAN
  // The chains are stitched in the layout, which rewires these outputs
  assign scan_out = 8'h00;

  // INTERCONNECT
  logic                                rx_enable;
  logic [47:0]                         own_address;
  logic [7:0]                          sifs;
  logic [8:0]                          reserve_pages;
  logic [31:0]                         rate_entry;

  logic                                ppdu_start;
  ppdu_info_t                          ppdu_info;
  logic                                ppdu_end;
  logic                                rx_active;
  logic                                word_valid;
  mpdu_word_t                          word;
  logic                                key_ta_valid;
  logic [47:0]                         key_ta;
  logic                                key_tid_valid;
  logic [3:0]                          key_tid;
  logic                                header_valid;
  mpdu_header_t                        header;
  logic                                mpdu_end_valid;
  mpdu_end_t                           mpdu_end;

  logic                                lookup_valid;
  lookup_t                             lookup;
  logic                                session_changed_valid;
  session_t                            session_changed;
  logic                                session_enable_valid;
  session_t                            session_enable;
  sn_t                                 session_start_sn;
  logic                                session_disable_valid;
  session_t                            session_disable;

  logic                                store_done_valid;
  logic                                store_ok;
  logic                                verdict_valid;
  verdict_t                            verdict;
  logic                                window_move_valid;
  window_move_t                        window_move;
  logic                                fresh_clear_valid;
  session_t                            fresh_clear_session;
  logic                                win_start_write_valid;
  session_t                            win_start_write_session;
  sn_t                                 win_start_write;
  logic                                scoreboard_busy;

  logic                                reply_request_valid;
  reply_request_t                      reply_request;
  logic [255:0]                        bitmap;
  logic                                reply_busy;

  session_t                            access_session;
  sn_t                                 access_pointer;
  logic                                access_nonempty;
  logic [8:0]                          free_pages;

  logic                                rel_valid;
  logic                                rel_ready;
  release_word_t                       rel_word;
  logic [4:0]                          rel_read_pointer;
  logic                                state_valid;
  logic [31:0]                         state_data;
  logic                                link_reset;

  logic                                reg_session_request;
  logic                                reg_session_write;
  logic [11:0]                         reg_session_address;
  logic [31:0]                         reg_session_write_data;
  logic                                reg_session_ack;
  logic [31:0]                         reg_session_read_data;
  logic                                reg_session_error;

  logic                                count_ppdu;
  logic                                count_mpdu_ok;
  logic                                count_fcs_error;
  logic                                count_delimiter_error;
  logic                                count_rx_ignored;
  logic                                count_ack;
  logic                                count_block_ack;
  logic                                count_no_buffer;
  logic                                count_released;

  logic                                bitmap_write_enable;
  logic [3:0]                          bitmap_write_mask;
  logic [7:0]                          bitmap_write_address;
  logic [31:0]                         bitmap_write_data;
  logic                                bitmap_read_enable;
  logic [7:0]                          bitmap_read_address;
  logic [31:0]                         bitmap_read_data;

  logic [PAGE_RAMS-1:0]                page_write_enable;
  logic [8:0]                          page_write_address;
  logic [31:0]                         page_write_data;
  logic [PAGE_RAMS-1:0]                page_read_enable;
  logic [8:0]                          page_read_address;
  logic [PAGE_RAMS-1:0][31:0]          page_read_data;

  logic                                link_write_enable;
  logic [3:0]                          link_write_mask;
  logic [7:0]                          link_write_address;
  logic [31:0]                         link_write_data;
  logic                                link_read_enable;
  logic [7:0]                          link_read_address;
  logic [31:0]                         link_read_data;

  // RECEIVE PATH
  rx_parser u_rx_parser (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .phy_rx_valid          (phy_rx_valid),
    .phy_rx_start          (phy_rx_start),
    .phy_rx_end            (phy_rx_end),
    .phy_rx_data           (phy_rx_data),
    .phy_rx_vector         (phy_rx_vector),
    .rx_enable             (rx_enable),
    .own_address           (own_address),
    .scoreboard_busy       (scoreboard_busy),
    .ppdu_start            (ppdu_start),
    .ppdu_info             (ppdu_info),
    .ppdu_end              (ppdu_end),
    .rx_active             (rx_active),
    .word_valid            (word_valid),
    .word                  (word),
    .key_ta_valid          (key_ta_valid),
    .key_ta                (key_ta),
    .key_tid_valid         (key_tid_valid),
    .key_tid               (key_tid),
    .header_valid          (header_valid),
    .header                (header),
    .mpdu_end_valid        (mpdu_end_valid),
    .mpdu_end              (mpdu_end),
    .count_ppdu            (count_ppdu),
    .count_mpdu_ok         (count_mpdu_ok),
    .count_fcs_error       (count_fcs_error),
    .count_delimiter_error (count_delimiter_error),
    .count_rx_ignored      (count_rx_ignored)
  );

  session_table u_session_table (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .test_enable             (scan_en),
    .key_ta_valid            (key_ta_valid),
    .key_ta                  (key_ta),
    .key_tid_valid           (key_tid_valid),
    .key_tid                 (key_tid),
    .header_valid            (header_valid),
    .header                  (header),
    .lookup_valid            (lookup_valid),
    .lookup                  (lookup),
    .fresh_clear_valid       (fresh_clear_valid),
    .fresh_clear_session     (fresh_clear_session),
    .win_start_write_valid   (win_start_write_valid),
    .win_start_write_session (win_start_write_session),
    .win_start_write         (win_start_write),
    .state_valid             (state_valid),
    .state_data              (state_data),
    .link_reset              (link_reset),
    .rx_active               (rx_active),
    .scoreboard_busy         (scoreboard_busy),
    .session_changed_valid   (session_changed_valid),
    .session_changed         (session_changed),
    .session_enable_valid    (session_enable_valid),
    .session_enable          (session_enable),
    .session_start_sn        (session_start_sn),
    .session_disable_valid   (session_disable_valid),
    .session_disable         (session_disable),
    .access_session          (access_session),
    .access_pointer          (access_pointer),
    .access_nonempty         (access_nonempty),
    .reg_session_request     (reg_session_request),
    .reg_session_write       (reg_session_write),
    .reg_session_address     (reg_session_address),
    .reg_session_write_data  (reg_session_write_data),
    .reg_session_ack         (reg_session_ack),
    .reg_session_read_data   (reg_session_read_data),
    .reg_session_error       (reg_session_error)
  );

  scoreboard u_scoreboard (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .test_enable             (scan_en),
    .ppdu_start              (ppdu_start),
    .ppdu_info               (ppdu_info),
    .ppdu_end                (ppdu_end),
    .lookup_valid            (lookup_valid),
    .lookup                  (lookup),
    .mpdu_end_valid          (mpdu_end_valid),
    .mpdu_end                (mpdu_end),
    .store_done_valid        (store_done_valid),
    .store_ok                (store_ok),
    .session_changed_valid   (session_changed_valid),
    .session_changed         (session_changed),
    .bitmap_write_enable     (bitmap_write_enable),
    .bitmap_write_mask       (bitmap_write_mask),
    .bitmap_write_address    (bitmap_write_address),
    .bitmap_write_data       (bitmap_write_data),
    .bitmap_read_enable      (bitmap_read_enable),
    .bitmap_read_address     (bitmap_read_address),
    .bitmap_read_data        (bitmap_read_data),
    .verdict_valid           (verdict_valid),
    .verdict                 (verdict),
    .window_move_valid       (window_move_valid),
    .window_move             (window_move),
    .fresh_clear_valid       (fresh_clear_valid),
    .fresh_clear_session     (fresh_clear_session),
    .win_start_write_valid   (win_start_write_valid),
    .win_start_write_session (win_start_write_session),
    .win_start_write         (win_start_write),
    .reply_request_valid     (reply_request_valid),
    .reply_request           (reply_request),
    .bitmap                  (bitmap),
    .reply_busy              (reply_busy),
    .scoreboard_busy         (scoreboard_busy)
  );

  reply_builder u_reply_builder (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .reply_request_valid (reply_request_valid),
    .reply_request       (reply_request),
    .bitmap              (bitmap),
    .own_address         (own_address),
    .sifs                (sifs),
    .rate_entry          (rate_entry),
    .reply_busy          (reply_busy),
    .phy_tx_valid        (phy_tx_valid),
    .phy_tx_ready        (phy_tx_ready),
    .phy_tx_last         (phy_tx_last),
    .phy_tx_data         (phy_tx_data),
    .phy_tx_vector       (phy_tx_vector),
    .count_ack           (count_ack),
    .count_block_ack     (count_block_ack)
  );

  // BUFFER
  buffer_manager u_buffer_manager (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .word_valid            (word_valid),
    .word                  (word),
    .lookup_valid          (lookup_valid),
    .lookup                (lookup),
    .mpdu_end_valid        (mpdu_end_valid),
    .mpdu_end              (mpdu_end),
    .store_done_valid      (store_done_valid),
    .store_ok              (store_ok),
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
    .link_reset            (link_reset),
    .rel_valid             (rel_valid),
    .rel_ready             (rel_ready),
    .rel_word              (rel_word),
    .rel_read_pointer      (rel_read_pointer),
    .page_write_enable     (page_write_enable),
    .page_write_address    (page_write_address),
    .page_write_data       (page_write_data),
    .page_read_enable      (page_read_enable),
    .page_read_address     (page_read_address),
    .page_read_data        (page_read_data),
    .link_write_enable     (link_write_enable),
    .link_write_mask       (link_write_mask),
    .link_write_address    (link_write_address),
    .link_write_data       (link_write_data),
    .link_read_enable      (link_read_enable),
    .link_read_address     (link_read_address),
    .link_read_data        (link_read_data),
    .reserve_pages         (reserve_pages),
    .free_pages            (free_pages),
    .access_session        (access_session),
    .access_pointer        (access_pointer),
    .access_nonempty       (access_nonempty),
    .count_no_buffer       (count_no_buffer),
    .count_released        (count_released)
  );

  // EMULATOR LINKS
  emu_link u_emu_link (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_emu          (clk_emu),
    .emu_rst_n        (emu_rst_n),
    .core_rst_emu_n   (core_rst_emu_n),
    .test_enable      (scan_en),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_word         (rel_word),
    .rel_read_pointer (rel_read_pointer),
    .state_valid      (state_valid),
    .state_data       (state_data),
    .link_reset       (link_reset),
    .emu_rel_valid    (emu_rel_valid),
    .emu_rel_ready    (emu_rel_ready),
    .emu_rel_first    (emu_rel_first),
    .emu_rel_last     (emu_rel_last),
    .emu_rel_data     (emu_rel_data),
    .emu_st_valid     (emu_st_valid),
    .emu_st_ready     (emu_st_ready),
    .emu_st_data      (emu_st_data)
  );

  // CONFIGURATION
  apb_regs u_apb_regs (
    .clk_apb                (clk_apb),
    .apb_rst_n              (apb_rst_n),
    .clk_core               (clk_core),
    .core_rst_n             (core_rst_n),
    .test_enable            (scan_en),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .rx_enable              (rx_enable),
    .own_address            (own_address),
    .sifs                   (sifs),
    .reserve_pages          (reserve_pages),
    .reply_rate_index       (reply_request.rate_index),
    .reply_rate_entry       (rate_entry),
    .reg_session_request    (reg_session_request),
    .reg_session_write      (reg_session_write),
    .reg_session_address    (reg_session_address),
    .reg_session_write_data (reg_session_write_data),
    .reg_session_ack        (reg_session_ack),
    .reg_session_read_data  (reg_session_read_data),
    .reg_session_error      (reg_session_error),
    .free_pages             (free_pages),
    .count_ppdu             (count_ppdu),
    .count_mpdu_ok          (count_mpdu_ok),
    .count_fcs_error        (count_fcs_error),
    .count_delimiter_error  (count_delimiter_error),
    .count_ack              (count_ack),
    .count_block_ack        (count_block_ack),
    .count_no_buffer        (count_no_buffer),
    .count_released         (count_released),
    .count_rx_ignored       (count_rx_ignored)
  );

  // MEMORIES
  ram_256x32 u_bitmap_ram (
    .clk           (clk_core),
    .write_enable  (bitmap_write_enable),
    .write_mask    (bitmap_write_mask),
    .write_address (bitmap_write_address),
    .write_data    (bitmap_write_data),
    .read_enable   (bitmap_read_enable),
    .read_address  (bitmap_read_address),
    .read_data     (bitmap_read_data)
  );

  ram_512x32 u_page_ram [PAGE_RAMS-1:0] (
    .clk           (clk_core),
    .write_enable  (page_write_enable),
    .write_mask    (4'hF),
    .write_address (page_write_address),
    .write_data    (page_write_data),
    .read_enable   (page_read_enable),
    .read_address  (page_read_address),
    .read_data     (page_read_data)
  );

  ram_256x32 u_link_ram (
    .clk           (clk_core),
    .write_enable  (link_write_enable),
    .write_mask    (link_write_mask),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address),
    .read_data     (link_read_data)
  );

endmodule
