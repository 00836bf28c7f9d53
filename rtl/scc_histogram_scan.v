module scc_histogram_scan (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire        start_parity,
  input  wire [63:0] read_data_0,
  input  wire [63:0] read_data_1,
  output reg         active,
  output reg         parity,
  output reg  [5:0]  word,
  output reg         done,
  output reg  [8:0]  distinct,
  output reg  [8:0]  dominant,
  output reg  [7:0]  coverage
);

  // Each word is read and cleared at the same edge, and the read returns the old word.
  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      parity <= 1'b0;
      word <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      parity <= start_parity;
      word <= 6'd0;
    end else if (active) begin
      word <= word + 6'd1;
      if (word == 6'd63)
        active <= 1'b0;
    end
  end

  // read tracking
  reg       issued_valid;
  reg       issued_parity;
  reg [5:0] issued_word;

  always @(posedge clk) begin
    if (rst)
      issued_valid <= 1'b0;
    else
      issued_valid <= active;
  end

  always @(posedge clk) begin
    issued_parity <= parity;
    issued_word <= word;
  end

  // word register
  reg        word_valid;
  reg [5:0]  word_number;
  reg [63:0] word_counts;

  always @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= issued_valid;
  end

  always @(posedge clk) begin
    word_number <= issued_word;
    word_counts <= issued_parity ? read_data_1 : read_data_0;
  end

  // maximum of eight lanes over three stages, lower lane on a tie
  reg        quarter_valid;
  reg [5:0]  quarter_word;
  reg [31:0] quarter_count;
  reg [11:0] quarter_lane;
  reg [7:0]  quarter_used;

  localparam [11:0] LANE_EVEN = {3'd6, 3'd4, 3'd2, 3'd0};
  localparam [11:0] LANE_ODD = {3'd7, 3'd5, 3'd3, 3'd1};

  always @(posedge clk) begin
    if (rst)
      quarter_valid <= 1'b0;
    else
      quarter_valid <= word_valid;
  end

  always @(posedge clk) begin : lane_loop_1
    integer k;

    quarter_word <= word_number;
    for (k = 0; k < 4; k = k + 1) begin
      if (word_counts[16*k+8 +: 8] > word_counts[16*k +: 8]) begin
        quarter_count[8*k +: 8] <= word_counts[16*k+8 +: 8];
        quarter_lane[3*k +: 3] <= LANE_ODD[3*k +: 3];
      end else begin
        quarter_count[8*k +: 8] <= word_counts[16*k +: 8];
        quarter_lane[3*k +: 3] <= LANE_EVEN[3*k +: 3];
      end
    end
    for (k = 0; k < 8; k = k + 1) begin
      quarter_used[k] <= word_counts[8*k +: 8] != 8'd0;
    end
  end

  reg        half_valid;
  reg [5:0]  half_word;
  reg [15:0] half_count;
  reg [5:0]  half_lane;
  reg [3:0]  half_used;

  always @(posedge clk) begin
    if (rst)
      half_valid <= 1'b0;
    else
      half_valid <= quarter_valid;
  end

  always @(posedge clk) begin : lane_loop_2
    integer k;

    half_word <= quarter_word;
    for (k = 0; k < 2; k = k + 1) begin
      if (quarter_count[16*k+8 +: 8] > quarter_count[16*k +: 8]) begin
        half_count[8*k +: 8] <= quarter_count[16*k+8 +: 8];
        half_lane[3*k +: 3] <= quarter_lane[6*k+3 +: 3];
      end else begin
        half_count[8*k +: 8] <= quarter_count[16*k +: 8];
        half_lane[3*k +: 3] <= quarter_lane[6*k +: 3];
      end
    end
    half_used <= {3'd0, quarter_used[0]} + {3'd0, quarter_used[1]} + {3'd0, quarter_used[2]} + {3'd0, quarter_used[3]}
               + {3'd0, quarter_used[4]} + {3'd0, quarter_used[5]} + {3'd0, quarter_used[6]} + {3'd0, quarter_used[7]};
  end

  reg       best_valid;
  reg       best_last;
  reg [5:0] best_word;
  reg [7:0] best_count;
  reg [2:0] best_lane;
  reg [3:0] best_used;

  always @(posedge clk) begin
    if (rst)
      best_valid <= 1'b0;
    else
      best_valid <= half_valid;
  end

  always @(posedge clk) begin
    best_word <= half_word;
    best_last <= half_word == 6'd63;
    best_used <= half_used;
    if (half_count[15:8] > half_count[7:0]) begin
      best_count <= half_count[15:8];
      best_lane <= half_lane[5:3];
    end else begin
      best_count <= half_count[7:0];
      best_lane <= half_lane[2:0];
    end
  end

  // running totals over the 64 words, a later word wins only with a larger count
  always @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= best_valid && best_last;
    end
  end

  always @(posedge clk) begin
    if (best_valid) begin
      if (best_word == 6'd0) begin
        distinct <= {5'd0, best_used};
        coverage <= best_count;
        dominant <= {6'd0, best_lane};
      end else begin
        distinct <= distinct + {5'd0, best_used};
        if (best_count > coverage) begin
          coverage <= best_count;
          dominant <= {best_word, best_lane};
        end
      end
    end
  end

endmodule
