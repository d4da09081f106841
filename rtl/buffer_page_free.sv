// Returns the pages of dropped and delivered MPDUs to the pool by following their page chains.
module buffer_page_free
  import ack_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic        job_space,
  input  logic        job_valid,
  input  page_t       job_page,
  input  logic [8:0]  job_pages,

  input  logic        done_valid,
  input  page_t       done_page,
  input  logic [8:0]  done_pages,
  output logic        done_take,

  output logic        chain_read_request,
  output page_t       chain_read_page,
  input  logic        chain_read_grant,
  input  logic        chain_data_valid,
  input  logic [31:0] link_data,

  output logic        free_valid,
  output page_t       free_page
);

  localparam int JOB_DEPTH = 4;
  localparam int JOB_BITS = 2;

  typedef enum logic [1:0] {
    FREE_IDLE = 2'd0,
    FREE_RUN  = 2'd1,
    FREE_WAIT = 2'd2
  } free_state_t;

  // DROPPED MPDUS
  logic [JOB_BITS:0]                   job_write;
  logic [JOB_BITS:0]                   job_read;
  logic [JOB_DEPTH-1:0][PAGE_BITS-1:0] queued_page;
  logic [JOB_DEPTH-1:0][8:0]           queued_pages;
  logic                                job_queued;

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job
    logic       job_clk;
    page_t      stored_page;
    logic [8:0] stored_pages;

    clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_valid && (job_write[JOB_BITS-1:0] == JOB_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      stored_page <= job_page;
      stored_pages <= job_pages;
    end

    assign queued_page[i] = stored_page;
    assign queued_pages[i] = stored_pages;
  end

  // Room for two, as the job of a verdict taken now may follow one written in this cycle.
  assign job_space = (job_write - job_read) < (JOB_BITS+1)'(JOB_DEPTH - 1);
  assign job_queued = job_write != job_read;

  // CHAIN FOLLOWER
  // A page is freed in the cycle in which the read of its link word is issued, so it can't be
  // taken and linked again before that read.
  free_state_t state;
  page_t       page;
  logic [8:0]  remaining;                       // pages of the MPDU not yet freed
  logic        stepping;
  page_t       page_now;
  logic        last_page;

  assign page_now = (state == FREE_WAIT) ? link_data[PAGE_BITS-1:0] : page;
  assign stepping = (state == FREE_RUN) || ((state == FREE_WAIT) && chain_data_valid);
  assign last_page = remaining == 9'd1;
  assign chain_read_request = stepping && !last_page;
  assign chain_read_page = page_now;
  assign free_valid = stepping && (last_page || chain_read_grant);
  assign free_page = page_now;
  assign done_take = (state == FREE_IDLE) && !job_queued && done_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE_IDLE;
      page <= '0;
      remaining <= '0;
      job_write <= '0;
      job_read <= '0;
    end else begin
      if (job_valid) begin
        job_write <= job_write + 1'b1;
      end
      case (state)
        FREE_IDLE: begin
          if (job_queued) begin
            page <= queued_page[job_read[JOB_BITS-1:0]];
            remaining <= queued_pages[job_read[JOB_BITS-1:0]];
            job_read <= job_read + 1'b1;
            state <= FREE_RUN;
          end else if (done_valid) begin
            page <= done_page;
            remaining <= done_pages;
            state <= FREE_RUN;
          end
        end
        default: begin
          if (stepping) begin
            page <= page_now;
            if (last_page) begin
              state <= FREE_IDLE;
            end else if (chain_read_grant) begin
              remaining <= remaining - 9'd1;
              state <= FREE_WAIT;
            end else begin
              state <= FREE_RUN;
            end
          end
        end
      endcase
    end
  end

  // CHECKS
  job_room : assert property (@(posedge clk) disable iff (!rst_n)
    job_valid |-> (job_write - job_read) != (JOB_BITS+1)'(JOB_DEPTH));
  job_size : assert property (@(posedge clk) disable iff (!rst_n)
    (state == FREE_IDLE) && (job_queued || done_valid) |=> remaining != '0);

endmodule
