// PAGE CHANGE AHEAD
// More words remain than reads to the end of the page in the stream slot
function automatic logic page_change_ahead(input logic [11:0] words, input logic [3:0] slot);
  logic [3:0] reads_to_page_end;
  reads_to_page_end = 4'd0 - slot;
  return words > {8'd0, reads_to_page_end};
endfunction

// ONE COPY
// Stream state 2 is STREAM_DATA and chain state 0 is CHAIN_IDLE. A chain read is out only while streaming data with a page change ahead, and the flag is low
// until its data has loaded next_page. A raised flag likewise means a page change ahead, and no
// chain read out.
always_comb begin
  if (started) begin
    stream_state_known : assert (original.stream_state != 2'd3);
    chain_state_known : assert (original.chain_state != 2'd3);
    chain_read_flag_low : assert (original.chain_state == 2'd0 ||
      (original.stream_state == 2'd2 && !original.next_valid &&
       page_change_ahead(original.stream_words, original.stream_slot)));
    flag_page_change_ahead : assert (!original.next_valid ||
      (original.stream_state == 2'd2 && original.chain_state == 2'd0 &&
       page_change_ahead(original.stream_words, original.stream_slot)));
  end
end

// BOTH COPIES
// next_page differs only in bit 1 and only while the flag is low, and the RAM select that the
// read path registers in every cycle differs only when no read was issued.
always_comb begin
  if (started) begin
    next_page_other_bits : assert (original.next_page[7:2] == mutant.next_page[7:2] &&
      original.next_page[0] == mutant.next_page[0]);
    next_page_when_flagged : assert (!original.next_valid || original.next_page == mutant.next_page);
    read_ram_when_issued : assert (!original.issued_valid || original.issued_ram == mutant.issued_ram);
  end
end
