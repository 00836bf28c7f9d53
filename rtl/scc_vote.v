module scc_vote (
  input  wire       clk,
  input  wire       rst,
  input  wire       evaluate,
  input  wire [8:0] distinct,
  input  wire [7:0] coverage,
  input  wire [7:0] edges,
  input  wire [7:0] sharp,
  input  wire [7:0] video_colors,
  input  wire [7:0] video_edges,
  input  wire [7:0] text_colors,
  input  wire [7:0] text_sharp,
  input  wire [7:0] text_coverage,
  output reg        class_valid,
  output reg  [1:0] class_code
);

  wire [7:0] colours = distinct[8] ? 8'd255 : distinct[7:0];

  // compares
  reg compared;
  reg video_colours_met;
  reg video_edges_met;
  reg text_colours_met;
  reg text_sharp_met;
  reg text_coverage_met;

  always @(posedge clk) begin
    if (rst)
      compared <= 1'b0;
    else
      compared <= evaluate;
  end

  always @(posedge clk) begin
    video_colours_met <= colours >= video_colors;
    video_edges_met <= edges <= video_edges;
    text_colours_met <= colours <= text_colors;
    text_sharp_met <= sharp >= text_sharp;
    text_coverage_met <= coverage >= text_coverage;
  end

  // class
  always @(posedge clk) begin
    if (rst)
      class_valid <= 1'b0;
    else
      class_valid <= compared;
  end

  always @(posedge clk) begin
    if (video_colours_met && video_edges_met)
      class_code <= 2'd2;
    else if (text_colours_met && text_sharp_met && text_coverage_met)
      class_code <= 2'd0;
    else
      class_code <= 2'd1;
  end

endmodule
