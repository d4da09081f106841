// Free-page bitmap of the MPDU buffer with a prefetched next free page and the free page count.
module buffer_page_pool
  import ack_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       allocate,                  // the prefetched page is taken in this cycle
  output logic       next_valid,
  output page_t      next_page,

  input  logic       free_a_valid,
  input  page_t      free_a_page,
  input  logic       free_b_valid,
  input  page_t      free_b_page,

  output logic [8:0] free_pages
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = PAGES / GROUP_SIZE;

  logic [PAGES-1:0] free_map;                   // free pages, the prefetched one excluded

  // LOWEST FREE PAGE
  // The lowest free page is found one-hot, which clears its bit without a decoder, and encoded
  // alongside for the prefetch register.
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] result;
    logic        below;
    below = 1'b0;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] && !below;
      below = below || bits[i];
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | (4'(i) & {4{one_hot[i]}});
    end
    return index;
  endfunction

  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0]                 group_first;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] group_lowest;
  logic                              map_any;
  logic [PAGES-1:0]                  map_first_bit;
  page_t                             map_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[g*GROUP_SIZE +: GROUP_SIZE];
      group_lowest[g] = lowest_one(free_map[g*GROUP_SIZE +: GROUP_SIZE]);
    end
    map_any = |group_any;
    group_first = lowest_one(group_any);
    map_first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      map_first_bit[g*GROUP_SIZE +: GROUP_SIZE] = group_lowest[g] & {GROUP_SIZE{group_first[g]}};
      map_first = map_first | ({4'(g), encode(group_lowest[g])} & {8{group_first[g]}});
    end
  end

  // PREFETCH AND MAP UPDATE
  // A page freed while the map is empty goes straight into the prefetch register, so it can be
  // taken in the next cycle.
  logic load;
  logic take_map;
  logic bypass_a;
  logic bypass_b;

  assign load = !next_valid || allocate;
  assign take_map = load && map_any;
  assign bypass_a = load && !map_any && free_a_valid;
  assign bypass_b = load && !map_any && !free_a_valid && free_b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      next_valid <= 1'b0;
      next_page <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (take_map && map_first_bit[p]) begin
          free_map[p] <= 1'b0;
        end else if ((free_a_valid && !bypass_a && free_a_page == page_t'(p))
                     || (free_b_valid && !bypass_b && free_b_page == page_t'(p))) begin
          free_map[p] <= 1'b1;
        end
      end
      if (load) begin
        next_valid <= map_any || free_a_valid || free_b_valid;
        if (take_map) begin
          next_page <= map_first;
        end else if (bypass_a) begin
          next_page <= free_a_page;
        end else if (bypass_b) begin
          next_page <= free_b_page;
        end
      end
    end
  end

  // FREE COUNT
  // The sums are formed from the count alone, and the requests, which come late, only pick one.
  logic [8:0] count_less_one;
  logic [8:0] count_and_one;
  logic [8:0] count_and_two;
  logic [8:0] count_next;

  assign count_less_one = free_pages - 9'd1;
  assign count_and_one = free_pages + 9'd1;
  assign count_and_two = free_pages + 9'd2;

  always_comb begin
    case ({free_a_valid, free_b_valid, allocate})
      3'b001: count_next = count_less_one;
      3'b010,
      3'b100: count_next = count_and_one;
      3'b110: count_next = count_and_two;
      3'b111: count_next = count_and_one;
      default: count_next = free_pages;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pages <= 9'(PAGES);
    end else begin
      free_pages <= count_next;
    end
  end

  // CHECKS
  double_free_a : assert property (@(posedge clk) disable iff (!rst_n)
    free_a_valid |-> !free_map[free_a_page] && !(next_valid && next_page == free_a_page));
  double_free_b : assert property (@(posedge clk) disable iff (!rst_n)
    free_b_valid |-> !free_map[free_b_page] && !(next_valid && next_page == free_b_page));
  distinct_frees : assert property (@(posedge clk) disable iff (!rst_n)
    free_a_valid && free_b_valid |-> free_a_page != free_b_page);
  allocate_ready : assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> next_valid);

endmodule
