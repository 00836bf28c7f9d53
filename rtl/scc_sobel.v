module scc_sobel (
  input  wire        clk,
  input  wire        rst,
  input  wire        pixel_valid,
  input  wire [23:0] pixel,
  input  wire [7:0]  pixel_index,
  input  wire        pixel_parity,
  input  wire [15:0] edge_level,
  input  wire [15:0] sharp_level,
  output reg         done,
  output reg         done_parity,
  output reg  [7:0]  edges,
  output reg  [7:0]  sharp
);

  // The window is taken at its bottom-right pixel (x, y), so the centre is
  // (x-1, y-1) and lies in the interior for x and y from 2 to 15.

  // luma
  wire [10:0] luma_sum = {2'd0, pixel[23:16], 1'b0} + {1'b0, pixel[15:8], 2'b00} + {3'd0, pixel[15:8]} + {3'd0, pixel[7:0]};

  reg       luma_valid;
  reg [7:0] luma_index;
  reg       luma_parity;
  reg [7:0] luma;

  always @(posedge clk) begin
    if (rst)
      luma_valid <= 1'b0;
    else
      luma_valid <= pixel_valid;
  end

  always @(posedge clk) begin
    luma_index <= pixel_index;
    luma_parity <= pixel_parity;
    luma <= luma_sum[10:3];
  end

  // line buffers of rows y-1 and y-2, read a stage ahead of their use
  reg [127:0] row_above;
  reg [127:0] row_second;
  reg [7:0]   above;
  reg [7:0]   second;

  wire [3:0] pixel_x = pixel_index[3:0];
  wire [3:0] luma_x = luma_index[3:0];

  always @(posedge clk) begin
    above <= row_above[8*pixel_x +: 8];
    second <= row_second[8*pixel_x +: 8];
  end

  // one mux a column rather than a variable-index part-select write, which Verilator misreads once elaborated
  wire [127:0] above_next;
  wire [127:0] second_next;

  genvar column;
  generate
    for (column = 0; column < 16; column = column + 1) begin : line_column
      localparam [3:0] INDEX = column;

      assign above_next[8*column +: 8] = (luma_x == INDEX) ? luma : row_above[8*column +: 8];
      assign second_next[8*column +: 8] = (luma_x == INDEX) ? above : row_second[8*column +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (luma_valid) begin
      row_above <= above_next;
      row_second <= second_next;
    end
  end

  // column sums and differences, with the two columns to the left
  reg        column_valid;
  reg [7:0]  column_index;
  reg        column_parity;
  reg [9:0]  column_sum;
  reg [8:0]  column_difference;
  reg [9:0]  left_sum;
  reg [8:0]  left_difference;
  reg [9:0]  far_sum;
  reg [8:0]  far_difference;

  always @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= luma_valid;
  end

  always @(posedge clk) begin
    if (luma_valid) begin
      column_index <= luma_index;
      column_parity <= luma_parity;
      column_sum <= {2'd0, second} + {1'b0, above, 1'b0} + {2'd0, luma};
      column_difference <= {1'b0, luma} - {1'b0, second};
      left_sum <= column_sum;
      left_difference <= column_difference;
      far_sum <= left_sum;
      far_difference <= left_difference;
    end
  end

  // gradients
  reg               gradient_valid;
  reg [7:0]         gradient_index;
  reg               gradient_parity;
  reg               gradient_interior;
  reg signed [10:0] gradient_x;
  reg signed [10:0] gradient_y;

  wire signed [10:0] sum_now = {1'b0, column_sum};
  wire signed [10:0] sum_far = {1'b0, far_sum};
  wire signed [10:0] difference_now = {{2{column_difference[8]}}, column_difference};
  wire signed [10:0] difference_left = {{2{left_difference[8]}}, left_difference};
  wire signed [10:0] difference_far = {{2{far_difference[8]}}, far_difference};

  always @(posedge clk) begin
    if (rst)
      gradient_valid <= 1'b0;
    else
      gradient_valid <= column_valid;
  end

  always @(posedge clk) begin
    gradient_index <= column_index;
    gradient_parity <= column_parity;
    gradient_interior <= column_index[3:1] != 3'd0 && column_index[7:5] != 3'd0;
    gradient_x <= sum_now - sum_far;
    gradient_y <= difference_far + (difference_left <<< 1) + difference_now;
  end

  // magnitudes
  reg        absolute_valid;
  reg [7:0]  absolute_index;
  reg        absolute_parity;
  reg        absolute_interior;
  reg [9:0]  absolute_x;
  reg [9:0]  absolute_y;

  wire [10:0] negated_x = -gradient_x;
  wire [10:0] negated_y = -gradient_y;

  always @(posedge clk) begin
    if (rst)
      absolute_valid <= 1'b0;
    else
      absolute_valid <= gradient_valid;
  end

  always @(posedge clk) begin
    absolute_index <= gradient_index;
    absolute_parity <= gradient_parity;
    absolute_interior <= gradient_interior;
    absolute_x <= gradient_x[10] ? negated_x[9:0] : gradient_x[9:0];
    absolute_y <= gradient_y[10] ? negated_y[9:0] : gradient_y[9:0];
  end

  reg        magnitude_valid;
  reg [7:0]  magnitude_index;
  reg        magnitude_parity;
  reg        magnitude_interior;
  reg [10:0] magnitude;

  always @(posedge clk) begin
    if (rst)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= absolute_valid;
  end

  always @(posedge clk) begin
    magnitude_index <= absolute_index;
    magnitude_parity <= absolute_parity;
    magnitude_interior <= absolute_interior;
    magnitude <= {1'b0, absolute_x} + {1'b0, absolute_y};
  end

  // level compares, with the levels latched for the block
  reg       compare_valid;
  reg [7:0] compare_index;
  reg       compare_parity;
  reg       edge_hit;
  reg       sharp_hit;

  wire [7:0] block_edge_level = magnitude_parity ? edge_level[15:8] : edge_level[7:0];
  wire [7:0] block_sharp_level = magnitude_parity ? sharp_level[15:8] : sharp_level[7:0];

  always @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= magnitude_valid;
  end

  always @(posedge clk) begin
    compare_index <= magnitude_index;
    compare_parity <= magnitude_parity;
    edge_hit <= magnitude_interior && magnitude >= {block_edge_level, 3'b000};
    sharp_hit <= magnitude_interior && magnitude >= {block_sharp_level, 3'b000};
  end

  // counts
  reg [7:0] edge_count;
  reg [7:0] sharp_count;

  wire [7:0] edge_total = (compare_index == 8'd0 ? 8'd0 : edge_count) + {7'd0, edge_hit};
  wire [7:0] sharp_total = (compare_index == 8'd0 ? 8'd0 : sharp_count) + {7'd0, sharp_hit};

  always @(posedge clk) begin
    if (compare_valid) begin
      edge_count <= edge_total;
      sharp_count <= sharp_total;
    end
  end

  always @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= compare_valid && compare_index == 8'd255;
  end

  always @(posedge clk) begin
    if (compare_valid && compare_index == 8'd255) begin
      done_parity <= compare_parity;
      edges <= edge_total;
      sharp <= sharp_total;
    end
  end

endmodule
