module scc_region_table (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         finding,
  input  wire         label_use,
  input  wire         label_write,
  input  wire [2:0]   label_write_select,
  input  wire [10:0]  label_address,
  input  wire [116:0] label_write_data,
  input  wire         sweep_read,
  input  wire [10:0]  sweep_address,
  output wire [116:0] read_data
);

  // find step: the parent just read is the next address, behind one mux
  wire [10:0] parent = read_data[10:0];
  wire [10:0] other_address = label_use ? label_address : sweep_address;
  wire [10:0] address = finding ? parent : other_address;

  wire       write = label_use & label_write;
  wire       read = finding | sweep_read | (label_use & ~label_write);
  wire [2:0] enable = {3{read}} | ({3{write}} & label_write_select);

  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_macro
      scc_sram_2048x39 u_sram (
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (enable[m]),
        .write_enable (write),
        .address      (address),
        .write_data   (label_write_data[39*m +: 39]),
        .read_data    (read_data[39*m +: 39])
      );
    end
  endgenerate

endmodule
