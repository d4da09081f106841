// expect: busy_through_ignored_ppdu
// A wrong form of the argument: the scoreboard would be busy through every PPDU on the PHY port,
// ignored ones included. An ignored PPDU never starts the scoreboard, so the base case must fail.
always_comb begin
  if (started) begin
    busy_through_ignored_ppdu : assert (!original.u_rx_parser.ignoring || original.u_scoreboard.scoreboard_busy);
  end
end
