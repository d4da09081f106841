// ONE COPY
// From the first cycle of an accepted PPDU until its ppdu_end, the scoreboard is either being
// started or active, and has not seen the end. A PPDU end lies at least two cycles inside the
// receive gap, so it never meets the start pulse of the next PPDU.
always_comb begin
  if (started) begin
    gap_count_flag : assert (original.u_rx_parser.gap_done ==
      (original.u_rx_parser.gap_count == ack_pkg::RX_GAP_CYCLES));
    finish_word_in_gap : assert (!original.u_rx_parser.finish_word ||
      (!original.u_rx_parser.gap_done && original.u_rx_parser.gap_count <= 1));
    finish_end_in_gap : assert (!original.u_rx_parser.finish_end ||
      (!original.u_rx_parser.gap_done && original.u_rx_parser.gap_count <= 2));
    start_apart_from_end : assert (!(original.u_rx_parser.ppdu_start && original.u_rx_parser.ppdu_end));
    start_sets_active : assert (!original.u_rx_parser.ppdu_start || original.u_rx_parser.rx_active);
    scoreboard_follows : assert (!(original.u_rx_parser.rx_active && !original.u_rx_parser.ppdu_end) ||
      original.u_rx_parser.ppdu_start || original.u_scoreboard.ppdu_active);
    scoreboard_not_ended : assert (!(original.u_rx_parser.rx_active && !original.u_rx_parser.ppdu_start) ||
      (!original.u_scoreboard.ppdu_ended && !original.u_scoreboard.end_of_ppdu));
  end
end

// BOTH COPIES
// The mutant's rx_active is high only in the start cycle, and wherever the two differ the
// scoreboard is busy, which holds every session write in both copies alike.
always_comb begin
  if (started) begin
    mutant_start_only : assert (!mutant.u_rx_parser.rx_active || original.u_rx_parser.ppdu_start);
    difference_while_busy : assert (original.u_rx_parser.rx_active == mutant.u_rx_parser.rx_active ||
      original.u_scoreboard.scoreboard_busy);
  end
end
