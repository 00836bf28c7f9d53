module scc_clock_reset (
  input  wire clk,
  input  wire ring_clk,
  input  wire scan_clk,
  input  wire scan_mode,
  input  wire rst_n,
  input  wire ring_rst_n,
  output wire clk_core,
  output wire clk_ring,
  output reg  rst,
  output reg  ring_rst,
  output wire ring_core_rst
);

  // clock roots
  scc_clock_mux u_core_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  scc_clock_mux u_ring_clock_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_ring)
  );

  // core reset synchronizer
  wire core_sync_rst_n = rst_n | scan_mode;
  reg  core_sync_1;
  reg  core_sync_2;

  always @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      core_sync_1 <= 1'b0;
      core_sync_2 <= 1'b0;
    end else begin
      core_sync_1 <= 1'b1;
      core_sync_2 <= core_sync_1;
    end
  end

  // core unit reset
  reg core_reset_1;

  always @(posedge clk_core) begin
    core_reset_1 <= ~(core_sync_2 | scan_mode);
    rst <= core_reset_1 & ~scan_mode;
  end

  // ring reset synchronizer
  wire ring_sync_rst_n = ring_rst_n | scan_mode;
  reg  ring_sync_1;
  reg  ring_sync_2;

  always @(posedge clk_ring or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_sync_1 <= 1'b0;
      ring_sync_2 <= 1'b0;
    end else begin
      ring_sync_1 <= 1'b1;
      ring_sync_2 <= ring_sync_1;
    end
  end

  // ring unit reset
  reg ring_reset_1;

  always @(posedge clk_ring) begin
    ring_reset_1 <= ~(ring_sync_2 | scan_mode);
    ring_rst <= ring_reset_1 & ~scan_mode;
  end

  // core reset seen from the ring, taken as asserted until the ring has sampled it
  scc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (clk_ring),
    .rst (ring_rst),
    .d   (rst),
    .q   (ring_core_rst)
  );

endmodule
