module scc_histogram_counter (
  input  wire        clk,
  input  wire        rst,
  input  wire        pixel_valid,
  input  wire [8:0]  pixel_bin,
  input  wire        pixel_parity,
  input  wire [63:0] read_data_0,
  input  wire [63:0] read_data_1,
  output wire        read_enable,
  output wire        read_parity,
  output wire [5:0]  read_word,
  output wire        write_enable,
  output wire        write_parity,
  output wire [5:0]  write_word,
  output wire [63:0] write_data,
  output wire [63:0] write_mask
);

  // read request
  assign read_enable = pixel_valid;
  assign read_parity = pixel_parity;
  assign read_word = pixel_bin[8:3];

  // read stage
  reg       read_valid;
  reg [9:0] read_key;

  always @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= pixel_valid;
  end

  always @(posedge clk) begin
    read_key <= {pixel_parity, pixel_bin};
  end

  // update stage
  reg       update_valid;
  reg [9:0] update_key;
  reg [7:0] update_stored;
  reg [7:0] update_lane;
  reg       update_hit_newer;
  reg       update_hit_older;

  // last two updates, not yet visible to a read
  reg       newer_valid;
  reg [9:0] newer_key;
  reg [7:0] newer_count;
  reg [7:0] older_count;

  wire [63:0] read_word_data = read_key[9] ? read_data_1 : read_data_0;

  always @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      newer_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
      newer_valid <= update_valid;
    end
  end

  // the update now in this stage and the one ahead of it are next cycle's two bypass sources
  always @(posedge clk) begin
    update_key <= read_key;
    update_stored <= read_word_data[8*read_key[2:0] +: 8];
    update_lane <= 8'd1 << read_key[2:0];
    update_hit_newer <= update_valid && update_key == read_key;
    update_hit_older <= newer_valid && newer_key == read_key;
  end

  wire [7:0] base_count = update_hit_newer ? newer_count : (update_hit_older ? older_count : update_stored);
  wire [7:0] new_count = (base_count == 8'd255) ? 8'd255 : base_count + 8'd1;

  always @(posedge clk) begin
    newer_key <= update_key;
    newer_count <= new_count;
    older_count <= newer_count;
  end

  // write request
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : mask
      assign write_mask[8*lane +: 8] = {8{update_lane[lane]}};
    end
  endgenerate

  assign write_enable = update_valid;
  assign write_parity = update_key[9];
  assign write_word = update_key[8:3];
  assign write_data = {8{new_count}};

endmodule
