// Sizes, field layouts and the records passed between the units of the acknowledgment proxy.
package ack_pkg;

  // SIZES
  localparam int SESSIONS = 30;                 // block-ack agreements, 8 to 32
  localparam int SESSION_BITS = 5;              // session index width, enough for 32
  localparam int PAGES = 256;                   // 64-byte pages in eight page RAMs
  localparam int PAGE_BITS = 8;
  localparam int PAGE_WORDS = 16;
  localparam int PAGE_RAMS = 8;
  localparam int SN_BITS = 12;
  localparam int LENGTH_BITS = 14;              // MPDU length in bytes
  localparam int RATE_ENTRIES = 16;
  localparam logic [5:0] DEFAULT_QUEUE = 6'd63; // queue field of a default-queue descriptor
  localparam logic [8:0] RESERVE_RESET = 9'd26; // pages of a 1,600-byte MPDU and its descriptor
  localparam logic [7:0] SIFS_RESET = 8'd16;
  localparam logic [31:0] BLOCK_ID = 32'h41434B10;
  localparam int RX_GAP_CYCLES = 32;            // least gap from phy_rx_end to the next phy_rx_start

  typedef logic [SESSION_BITS-1:0] session_t;
  typedef logic [SN_BITS-1:0] sn_t;
  typedef logic [PAGE_BITS-1:0] page_t;

  // FRAME CLASSES
  typedef enum logic [2:0] {
    CLASS_OTHER    = 3'd0,
    CLASS_GROUP    = 3'd1,
    CLASS_FOREIGN  = 3'd2,
    CLASS_QOS_DATA = 3'd3,
    CLASS_QOS_NULL = 3'd4,
    CLASS_PLAIN    = 3'd5,
    CLASS_BAR      = 3'd6
  } frame_class_t;

  // REPLY KINDS
  typedef enum logic [1:0] {
    REPLY_ACK   = 2'd0,
    REPLY_BA64  = 2'd1,
    REPLY_BA256 = 2'd2
  } reply_kind_t;

  // PPDU CONTEXT, FROM THE PARSER AT PHY_RX_START
  typedef struct packed {
    logic       aggregated;
    logic [2:0] format;
    logic [3:0] rate_index;
  } ppdu_info_t;

  // RECEIVED WORD STREAM, PARSER TO BUFFER MANAGER
  typedef struct packed {
    logic        first;                         // first word of an MPDU
    logic        last;                          // last word of an MPDU
    logic [31:0] data;
  } mpdu_word_t;

  // MPDU HEADER, PARSER TO SESSION TABLE
  typedef struct packed {
    frame_class_t class_code;
    logic [47:0]  ta;
    logic [3:0]   tid;                          // QoS TID, or the BAR's TID
    sn_t          sn;                           // SN, or the BAR's SSN
    logic [1:0]   ack_policy;                   // QoS ack policy; for a BAR, {1'b0, BAR ack policy}
    logic [15:0]  duration;
  } mpdu_header_t;

  // LOOKUP RESULT, SESSION TABLE TO SCOREBOARD AND BUFFER MANAGER
  typedef struct packed {
    mpdu_header_t header;
    logic         hit;                          // an enabled session matched TA and TID
    session_t     session;
    logic         bitmap_256;
    logic [8:0]   win_size;                     // 1 to 256, already limited to the bitmap length
    sn_t          win_start;
    logic         fresh;
    logic         paused;
  } lookup_t;

  // BANK RESULT, SESSION BANK TO THE BANK CHOICE OF THE SESSION TABLE
  typedef struct packed {
    logic       hit;                            // an enabled entry of the bank matched TA and TID
    session_t   session;                        // the lowest such entry, 0 on a miss
    logic       bitmap_256;
    logic [8:0] win_size;
    sn_t        win_start;
    logic       fresh;
    logic       paused;
  } bank_result_t;

  // END OF AN MPDU, PARSER TO SCOREBOARD AND BUFFER MANAGER
  typedef struct packed {
    logic                   fcs_ok;             // FCS passed and the MPDU was not truncated
    frame_class_t           class_code;         // CLASS_OTHER when no header was delivered
    logic [LENGTH_BITS-1:0] length;
  } mpdu_end_t;

  // VERDICT, SCOREBOARD TO BUFFER MANAGER, ONE FOR EVERY MPDU END, IN ORDER
  typedef struct packed {
    logic     keep;                             // link the MPDU on its queue
    logic     default_queue;                    // else the session's list
    session_t session;
    sn_t      sn;
  } verdict_t;

  // WINDOW MOVE, SCOREBOARD TO BUFFER MANAGER
  typedef struct packed {
    session_t session;
    sn_t      win_start;
  } window_move_t;

  // REPLY REQUEST, SCOREBOARD TO REPLY BUILDER
  typedef struct packed {
    reply_kind_t kind;
    logic [47:0] receiver;                      // TA of the frame that asked for the reply
    logic [3:0]  tid;
    sn_t         win_start;
    logic [15:0] duration;                      // received duration field
    logic [3:0]  rate_index;
    logic [2:0]  format;
  } reply_request_t;

  // RELEASE WORD, BUFFER MANAGER TO EMULATOR LINK
  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } release_word_t;

  // STATE MESSAGE TYPES
  localparam logic [3:0] STATE_WINDOW_UPDATE = 4'd0;
  localparam logic [3:0] STATE_PAUSE = 4'd1;
  localparam logic [3:0] STATE_RESUME = 4'd2;

  // SN ARITHMETIC
  function automatic logic sn_later(input sn_t a, input sn_t b);
    sn_t difference;
    difference = a - b;
    return (difference != '0) && !difference[SN_BITS-1];
  endfunction

  function automatic logic sn_behind(input sn_t a, input sn_t b);
    sn_t difference;
    difference = a - b;
    return difference[SN_BITS-1];
  endfunction

endpackage
