module scc_regs #(
  parameter ENGINES = 8
) (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        ring_core_rst,
  input  wire [6:0]  reg_address,
  input  wire        reg_write,
  input  wire [7:0]  reg_write_data,
  output reg  [7:0]  reg_read_data,
  output reg         reg_exists,
  output reg         reg_writable,

  input  wire        clk,
  input  wire        rst,
  input  wire [23:0] cnt_blocks,
  input  wire [15:0] cnt_frames,
  input  wire [15:0] cnt_unlabeled,
  output wire [7:0]  thr_video_colors,
  output wire [7:0]  thr_video_edges,
  output wire [7:0]  thr_text_colors,
  output wire [7:0]  thr_text_sharp,
  output wire [7:0]  thr_text_coverage,
  output wire [7:0]  thr_edge_level,
  output wire [7:0]  thr_sharp_level,
  output wire [7:0]  thr_video_width,
  output wire [7:0]  thr_video_height
);

  localparam [7:0] ENGINE_COUNT = ENGINES;
  localparam [7:0] VERSION = 8'h01;

  // threshold bank, register 0x08 + i in byte i
  localparam [71:0] BANK_RESET = {
    8'd2,    // video height
    8'd2,    // video width
    8'd48,   // sharp level
    8'd12,   // edge level
    8'd128,  // text coverage
    8'd16,   // text sharp
    8'd8,    // text colors
    8'd40,   // video edges
    8'd64    // video colors
  };

  wire [3:0] bank_offset = reg_address[3:0] - 4'h8;
  wire [6:0] bank_bit    = {bank_offset, 3'b000};
  wire       bank_select = reg_address >= 7'h08 && reg_address <= 7'h10;
  wire       bank_write  = reg_write && bank_select;

  reg  [71:0] bank;
  wire [71:0] bank_next;

  // one mux a byte rather than a variable-index part-select write, which Verilator misreads once elaborated
  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 9; byte_index = byte_index + 1) begin : bank_byte
      localparam [3:0] INDEX = byte_index;

      assign bank_next[8*byte_index +: 8] = (bank_offset == INDEX) ? reg_write_data : bank[8*byte_index +: 8];
    end
  endgenerate

  always @(posedge ring_clk) begin
    if (ring_rst)
      bank <= BANK_RESET;
    else if (bank_write)
      bank <= bank_next;
  end

  // bank transfer, ring side
  wire bank_ack_seen;
  wire bank_req_seen;
  reg  bank_dirty;
  reg  bank_armed;
  reg  bank_req;
  reg  bank_ack;
  reg  [71:0] bank_hold;
  reg  [71:0] bank_core;

  // a new request waits for the previous acknowledge to fall, so a stale one cannot complete it
  wire bank_start = bank_dirty & ~bank_armed & ~bank_req & ~bank_ack_seen & ~ring_core_rst;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      bank_dirty <= 1'b1;
      bank_armed <= 1'b0;
      bank_req <= 1'b0;
    end else begin
      bank_dirty <= bank_write | ring_core_rst | (bank_dirty & ~bank_start);
      bank_armed <= bank_start;
      bank_req <= bank_armed | (bank_req & ~bank_ack_seen);
    end
  end

  // held from one cycle before the request until the next start
  always @(posedge ring_clk) begin
    if (bank_start)
      bank_hold <= bank;
  end

  wire bank_pending = bank_dirty | bank_armed | bank_req;

  scc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_bank_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (bank_ack),
    .q   (bank_ack_seen)
  );

  // bank transfer, core side
  scc_sync #(
    .WIDTH (1)
  ) u_bank_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (bank_req),
    .q   (bank_req_seen)
  );

  wire bank_load = bank_req_seen & ~bank_ack;

  always @(posedge clk) begin
    if (rst)
      bank_ack <= 1'b0;
    else
      bank_ack <= bank_req_seen;
  end

  always @(posedge clk) begin
    if (rst)
      bank_core <= BANK_RESET;
    else if (bank_load)
      bank_core <= bank_hold;
  end

  assign thr_video_colors  = bank_core[7:0];
  assign thr_video_edges   = bank_core[15:8];
  assign thr_text_colors   = bank_core[23:16];
  assign thr_text_sharp    = bank_core[31:24];
  assign thr_text_coverage = bank_core[39:32];
  assign thr_edge_level    = bank_core[47:40];
  assign thr_sharp_level   = bank_core[55:48];
  assign thr_video_width   = bank_core[63:56];
  assign thr_video_height  = bank_core[71:64];

  // counter snapshot, ring side
  wire snap_ack_seen;
  wire snap_req_seen;
  reg  snap_ack;
  reg  [55:0] snap_hold;
  reg  snap_pending;
  reg  snap_valid;
  reg  snap_abandoned;
  reg  snap_req;
  reg  [23:0] snap_blocks;
  reg  [15:0] snap_frames;
  reg  [15:0] snap_unlabeled;

  wire snap_accept  = reg_write && reg_address == 7'h03 && reg_write_data[0] && !snap_pending;
  wire snap_abandon = snap_pending & ring_core_rst;
  wire snap_raise   = snap_pending & ~snap_req & ~snap_ack_seen & ~ring_core_rst;
  wire snap_done    = snap_req & snap_ack_seen & ~ring_core_rst;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_pending <= 1'b0;
      snap_valid <= 1'b0;
      snap_abandoned <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      snap_pending <= snap_accept | (snap_pending & ~snap_done & ~snap_abandon);
      snap_req <= snap_raise | (snap_req & ~snap_ack_seen & ~snap_abandon);
      if (snap_abandon)
        snap_valid <= 1'b0;
      else if (snap_done)
        snap_valid <= 1'b1;
      if (snap_abandon)
        snap_abandoned <= 1'b1;
      else if (snap_accept)
        snap_abandoned <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_blocks <= 24'd0;
      snap_frames <= 16'd0;
      snap_unlabeled <= 16'd0;
    end else if (snap_done) begin
      snap_blocks <= snap_hold[55:32];
      snap_frames <= snap_hold[31:16];
      snap_unlabeled <= snap_hold[15:0];
    end
  end

  scc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_snap_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  // counter snapshot, core side
  scc_sync #(
    .WIDTH (1)
  ) u_snap_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (snap_req),
    .q   (snap_req_seen)
  );

  wire snap_capture = snap_req_seen & ~snap_ack;

  always @(posedge clk) begin
    if (rst)
      snap_ack <= 1'b0;
    else
      snap_ack <= snap_req_seen;
  end

  always @(posedge clk) begin
    if (snap_capture)
      snap_hold <= {cnt_blocks, cnt_frames, cnt_unlabeled};
  end

  // register map
  wire [7:0] status = {4'b0000, snap_abandoned, snap_valid, snap_pending, bank_pending};

  always @(*) begin
    reg_read_data = 8'h00;
    reg_exists = 1'b1;
    reg_writable = 1'b0;
    case (reg_address)
      7'h00:
        reg_read_data = ENGINE_COUNT;
      7'h01:
        reg_read_data = VERSION;
      7'h02:
        reg_read_data = status;
      7'h03:
        reg_writable = 1'b1;
      7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h10: begin
        reg_read_data = bank[bank_bit +: 8];
        reg_writable = 1'b1;
      end
      7'h18:
        reg_read_data = snap_blocks[7:0];
      7'h19:
        reg_read_data = snap_blocks[15:8];
      7'h1A:
        reg_read_data = snap_blocks[23:16];
      7'h1B:
        reg_read_data = snap_frames[7:0];
      7'h1C:
        reg_read_data = snap_frames[15:8];
      7'h1D:
        reg_read_data = snap_unlabeled[7:0];
      7'h1E:
        reg_read_data = snap_unlabeled[15:8];
      default:
        reg_exists = 1'b0;
    endcase
  end

endmodule
