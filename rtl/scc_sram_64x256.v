module scc_sram_64x256 (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  // the clock runs only on an access, since the macro's clock pin draws on every edge
  wire memory_clk;

  scc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (memory_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
