module scc_output (
  input  wire        clk,
  input  wire        rst,
  input  wire        rec_valid,
  output wire        rec_ready,
  input  wire [63:0] rec_data,
  input  wire        rec_last,
  output wire        out_tvalid,
  output wire [63:0] out_tdata,
  output wire        out_tlast,
  input  wire        out_tready,
  output reg  [23:0] cnt_blocks,
  output reg  [15:0] cnt_frames,
  output reg  [15:0] cnt_unlabeled
);

  // entry register ahead of the skid buffer
  reg        entry_valid;
  reg [64:0] entry_data;

  // skid buffer
  reg [64:0] skid [0:1];
  reg        skid_write;
  reg        skid_read;
  reg [1:0]  skid_count;

  // port registers
  reg        port_valid;
  reg [63:0] port_data;
  reg        port_last;

  // handshake seen at the port, for the counters
  reg        sent;
  reg        sent_last;
  reg        sent_unlabeled;

  wire push = entry_valid & (skid_count != 2'd2);
  wire take = rec_valid & rec_ready;

  assign rec_ready = ~entry_valid | push;

  // out_tready reaches the port register enable directly: a transfer at an edge must
  // replace the record at that same edge, or it would be offered twice
  wire port_load = ~port_valid | out_tready;
  wire pop = port_load & (skid_count != 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
      port_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      if (take) begin
        entry_valid <= 1'b1;
      end else if (push) begin
        entry_valid <= 1'b0;
      end
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (pop) begin
        skid_read <= ~skid_read;
      end
      if (push & ~pop) begin
        skid_count <= skid_count + 2'd1;
      end else if (pop & ~push) begin
        skid_count <= skid_count - 2'd1;
      end
      if (port_load) begin
        port_valid <= (skid_count != 2'd0);
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      entry_data <= {rec_last, rec_data};
    end
    if (push) begin
      skid[skid_write] <= entry_data;
    end
    if (pop) begin
      port_data <= skid[skid_read][63:0];
    end
  end

  // out_tlast is a control output, so it leaves reset known
  always @(posedge clk) begin
    if (rst) begin
      port_last <= 1'b0;
    end else if (pop) begin
      port_last <= skid[skid_read][64];
    end
  end

  assign out_tvalid = port_valid;
  assign out_tdata = port_data;
  assign out_tlast = port_last;

  // counters
  always @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
      sent_last <= 1'b0;
      sent_unlabeled <= 1'b0;
      cnt_blocks <= 24'd0;
      cnt_frames <= 16'd0;
      cnt_unlabeled <= 16'd0;
    end else begin
      sent <= port_valid & out_tready;
      sent_last <= port_last;
      sent_unlabeled <= port_data[43];
      if (sent) begin
        cnt_blocks <= cnt_blocks + 24'd1;
      end
      if (sent & sent_last) begin
        cnt_frames <= cnt_frames + 16'd1;
      end
      if (sent & sent_unlabeled) begin
        cnt_unlabeled <= cnt_unlabeled + 16'd1;
      end
    end
  end

endmodule
