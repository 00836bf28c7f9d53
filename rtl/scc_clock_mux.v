module scc_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  // select is static in every mode, so a plain mux cannot glitch
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
