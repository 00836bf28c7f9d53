module scc_ring (
  input  wire       clk,
  input  wire       rst,
  input  wire       ring_in_valid,
  input  wire [7:0] ring_in_data,
  output reg        ring_out_valid,
  output reg  [7:0] ring_out_data,
  output reg  [6:0] reg_address,
  output wire       reg_write,
  output reg  [7:0] reg_write_data,
  input  wire [7:0] reg_read_data,
  input  wire       reg_exists,
  input  wire       reg_writable
);

  localparam [7:0] NODE_ADDRESS = 8'h53;
  localparam [2:0] BEYOND = 3'd4;

  // input register
  reg       in_valid;
  reg [7:0] in_data;

  always @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // byte position in the run, 4 for every byte past the packet
  reg       mid_valid;
  reg [7:0] mid_data;
  reg [2:0] mid_index;
  reg       packet_ours;
  reg       packet_read;

  wire [2:0] in_index = !mid_valid ? 3'd0 :
                        (mid_index == BEYOND) ? BEYOND : mid_index + 3'd1;

  always @(posedge clk) begin
    if (rst)
      mid_valid <= 1'b0;
    else
      mid_valid <= in_valid;
    mid_data <= in_data;
    mid_index <= in_index;
  end

  // packet header and write data
  always @(posedge clk) begin
    if (in_valid && in_index == 3'd0)
      packet_ours <= in_data == NODE_ADDRESS;
    if (in_valid && in_index == 3'd1) begin
      packet_read <= in_data[7];
      reg_address <= in_data[6:0];
    end
    if (in_valid && in_index == 3'd2)
      reg_write_data <= in_data;
  end

  // access and reply
  wire       mid_ours    = mid_valid & packet_ours;
  wire       read_byte   = mid_ours & packet_read & (mid_index == 3'd2);
  wire       status_byte = mid_ours & (mid_index == 3'd3);
  wire       access_ok   = packet_read ? reg_exists : reg_writable;
  wire [7:0] status      = access_ok ? 8'h01 : 8'h02;

  assign reg_write = status_byte & ~packet_read & reg_writable;

  always @(posedge clk) begin
    if (rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= mid_valid;
    if (read_byte)
      ring_out_data <= reg_read_data;
    else if (status_byte)
      ring_out_data <= mid_data | status;
    else
      ring_out_data <= mid_data;
  end

endmodule
