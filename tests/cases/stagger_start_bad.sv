// Clock hub whose start tap is the longest, past the loop's capture range

module hb_clock_hub #(
  parameter int START_COARSE = 63,
  parameter int START_FINE   = 5
) ();
endmodule
