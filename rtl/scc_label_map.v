module scc_label_map (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rst,
  output reg         init_done,
  input  wire        label_request,
  input  wire [13:0] label_word,
  input  wire [38:0] label_data,
  output wire        label_grant,
  input  wire        pass_request,
  input  wire        pass_write,
  input  wire [13:0] pass_word,
  input  wire [15:0] pass_tag,
  output wire        pass_grant,
  output reg         return_valid,
  output reg  [38:0] return_data,
  output reg  [15:0] return_tag,
  output wire        busy
);

  localparam [38:0] NO_BLOCKS = {39{1'b1}};

  // arbiter, labeler first
  assign label_grant = init_done & label_request;
  assign pass_grant = init_done & pass_request & ~label_request;

  // request register
  reg        request_valid;
  reg        request_write;
  reg [13:0] request_word;
  reg [38:0] request_data;
  reg        request_read_pass;
  reg [15:0] request_tag;

  always @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_read_pass <= 1'b0;
    end else begin
      request_valid <= label_grant | pass_grant;
      request_read_pass <= pass_grant & ~pass_write;
    end
  end

  always @(posedge clk) begin
    if (label_grant) begin
      request_write <= 1'b1;
      request_word <= label_word;
      request_data <= label_data;
    end else begin
      request_write <= pass_write;
      request_word <= pass_word;
      request_data <= NO_BLOCKS;
    end
    request_tag <= pass_tag;
  end

  // clear after reset
  reg [10:0] clear_address;

  always @(posedge clk) begin
    if (rst) begin
      clear_address <= 11'd0;
      init_done <= 1'b0;
    end else if (~init_done) begin
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'd2047) begin
        init_done <= 1'b1;
      end
    end
  end

  // station at the macros, one copy a macro, loaded only when that macro is addressed
  reg [5:0]  station_enable;
  reg [5:0]  station_write;
  reg [10:0] station_address [0:5];
  reg [38:0] station_data [0:5];
  reg        station_read_pass;
  reg [2:0]  station_macro;
  reg [15:0] station_tag;

  wire [2:0] request_macro = request_word[13:11];
  wire [5:0] request_select = {6{request_valid}} & (6'd1 << request_macro);

  always @(posedge clk) begin
    if (rst) begin
      station_enable <= 6'd0;
      station_read_pass <= 1'b0;
    end else if (~init_done) begin
      station_enable <= 6'b111111;
      station_read_pass <= 1'b0;
    end else begin
      station_enable <= request_select;
      station_read_pass <= request_valid & request_read_pass;
    end
  end

  always @(posedge clk) begin
    station_macro <= request_macro;
    station_tag <= request_tag;
  end

  // macros
  wire [38:0] read_data [0:5];

  genvar m;
  generate
    for (m = 0; m < 6; m = m + 1) begin : g_macro
      always @(posedge clk) begin
        if (~init_done) begin
          station_write[m] <= 1'b1;
          station_address[m] <= clear_address;
          station_data[m] <= NO_BLOCKS;
        end else if (request_select[m]) begin
          station_write[m] <= request_write;
          station_address[m] <= request_word[10:0];
          station_data[m] <= request_data;
        end
      end

      scc_sram_2048x39 u_sram (
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (station_enable[m]),
        .write_enable (station_write[m]),
        .address      (station_address[m]),
        .write_data   (station_data[m]),
        .read_data    (read_data[m])
      );
    end
  endgenerate

  // return station
  reg        read_pass;
  reg [2:0]  read_macro;
  reg [15:0] read_tag;

  always @(posedge clk) begin
    if (rst) begin
      read_pass <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pass <= station_read_pass;
      return_valid <= read_pass;
    end
  end

  always @(posedge clk) begin
    read_macro <= station_macro;
    read_tag <= station_tag;
    return_data <= read_data[read_macro];
    return_tag <= read_tag;
  end

  assign busy = request_valid | (station_enable != 6'd0) | read_pass | return_valid;

endmodule
