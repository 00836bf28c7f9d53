module scc_collect #(
  parameter ENGINES = 8
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire [ENGINES-1:0]   eng_rec_valid,
  output wire [ENGINES-1:0]   eng_rec_ready,
  input  wire [ENGINES*43-1:0] eng_rec_data,
  output wire                 rec_valid,
  input  wire                 rec_ready,
  output wire [42:0]          rec_data
);

  // engine whose turn it is, one-hot
  reg [ENGINES-1:0] turn;
  reg               station_valid;
  reg [42:0]        station_data;

  // second station
  reg               hold_valid;
  reg [42:0]        hold_data;

  // the station loads only while empty, so the engines see a ready taken from flops
  assign eng_rec_ready = station_valid ? {ENGINES{1'b0}} : turn;

  wire [ENGINES-1:0] take_vector = eng_rec_valid & eng_rec_ready;
  wire               take = |take_vector;
  wire               move = station_valid & (~hold_valid | rec_ready);

  reg [42:0] selected;
  integer e;
  always @(*) begin
    selected = 43'd0;
    for (e = 0; e < ENGINES; e = e + 1) begin
      selected = selected | (eng_rec_data[43*e +: 43] & {43{turn[e]}});
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      turn <= {{(ENGINES-1){1'b0}}, 1'b1};
      station_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (take) begin
        turn <= {turn[ENGINES-2:0], turn[ENGINES-1]};
        station_valid <= 1'b1;
      end else if (move) begin
        station_valid <= 1'b0;
      end
      if (move) begin
        hold_valid <= 1'b1;
      end else if (rec_ready) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      station_data <= selected;
    end
    if (move) begin
      hold_data <= station_data;
    end
  end

  assign rec_valid = hold_valid;
  assign rec_data = hold_data;

endmodule
