module scc_engine #(
  parameter INDEX = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         beat_valid,
  input  wire [2:0]   beat_engine,
  input  wire [5:0]   beat_address,
  input  wire [191:0] beat_data,
  input  wire [31:0]  beat_pos,
  output wire [1:0]   slot_busy,
  input  wire [7:0]   thr_video_colors,
  input  wire [7:0]   thr_video_edges,
  input  wire [7:0]   thr_text_colors,
  input  wire [7:0]   thr_text_sharp,
  input  wire [7:0]   thr_text_coverage,
  input  wire [7:0]   thr_edge_level,
  input  wire [7:0]   thr_sharp_level,
  output reg          rec_valid,
  input  wire         rec_ready,
  output reg  [42:0]  rec_data,
  output reg          init_done
);

  localparam [2:0] ENGINE_NUMBER = INDEX;

  wire beat_write = beat_valid && beat_engine == ENGINE_NUMBER;

  // clock gate
  wire engine_clk;
  wire engine_active;

  scc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | beat_write | engine_active),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // histogram bank clear after reset
  reg       clearing;
  reg [5:0] clear_word;

  always @(posedge engine_clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_word <= 6'd0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_word <= clear_word + 6'd1;
      if (clear_word == 6'd63) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  wire clear_write = clearing && !rst;

  // block buffer and pixel stream
  reg  [1:0]  block_busy;
  wire        reader_active;
  wire        pixel_valid;
  wire [23:0] pixel;
  wire [7:0]  pixel_index;
  wire        pixel_parity;
  wire [31:0] pixel_pos;

  scc_block_reader u_reader (
    .clk           (engine_clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .beat_write    (beat_write),
    .beat_address  (beat_address),
    .beat_data     (beat_data),
    .beat_pos      (beat_pos),
    .start_allowed ({2{init_done}} & ~block_busy),
    .slot_busy     (slot_busy),
    .pixel_valid   (pixel_valid),
    .pixel         (pixel),
    .pixel_index   (pixel_index),
    .pixel_parity  (pixel_parity),
    .pixel_pos     (pixel_pos),
    .active        (reader_active)
  );

  // block header, latched as the first pixel leaves the reader
  wire [55:0] thresholds = {thr_video_colors, thr_video_edges, thr_text_colors, thr_text_sharp,
                            thr_text_coverage, thr_edge_level, thr_sharp_level};
  wire        block_start = pixel_valid && pixel_index == 8'd0;

  reg [31:0] header_pos_0;
  reg [31:0] header_pos_1;
  reg [55:0] header_thresholds_0;
  reg [55:0] header_thresholds_1;

  always @(posedge engine_clk) begin
    if (block_start && !pixel_parity) begin
      header_pos_0 <= pixel_pos;
      header_thresholds_0 <= thresholds;
    end
    if (block_start && pixel_parity) begin
      header_pos_1 <= pixel_pos;
      header_thresholds_1 <= thresholds;
    end
  end

  // histogram counter
  wire        counter_read_enable;
  wire        counter_read_parity;
  wire [5:0]  counter_read_word;
  wire        counter_write_enable;
  wire        counter_write_parity;
  wire [5:0]  counter_write_word;
  wire [63:0] counter_write_data;
  wire [63:0] counter_write_mask;
  wire [63:0] bank_read_data_0;
  wire [63:0] bank_read_data_1;

  scc_histogram_counter u_counter (
    .clk          (engine_clk),
    .rst          (rst),
    .pixel_valid  (pixel_valid),
    .pixel_bin    ({pixel[23:21], pixel[15:13], pixel[7:5]}),
    .pixel_parity (pixel_parity),
    .read_data_0  (bank_read_data_0),
    .read_data_1  (bank_read_data_1),
    .read_enable  (counter_read_enable),
    .read_parity  (counter_read_parity),
    .read_word    (counter_read_word),
    .write_enable (counter_write_enable),
    .write_parity (counter_write_parity),
    .write_word   (counter_write_word),
    .write_data   (counter_write_data),
    .write_mask   (counter_write_mask)
  );

  // sobel statistics
  wire       sobel_done;
  wire       sobel_parity;
  wire [7:0] sobel_edges;
  wire [7:0] sobel_sharp;

  scc_sobel u_sobel (
    .clk          (engine_clk),
    .rst          (rst),
    .pixel_valid  (pixel_valid),
    .pixel        (pixel),
    .pixel_index  (pixel_index),
    .pixel_parity (pixel_parity),
    .edge_level   ({header_thresholds_1[15:8], header_thresholds_0[15:8]}),
    .sharp_level  ({header_thresholds_1[7:0], header_thresholds_0[7:0]}),
    .done         (sobel_done),
    .done_parity  (sobel_parity),
    .edges        (sobel_edges),
    .sharp        (sobel_sharp)
  );

  // Sobel finishes after the counter's last write of the block, so a block is
  // handed to the scan only once its bank has drained.
  reg [1:0] result_valid;
  reg [7:0] result_edges_0;
  reg [7:0] result_edges_1;
  reg [7:0] result_sharp_0;
  reg [7:0] result_sharp_1;

  always @(posedge engine_clk) begin
    if (sobel_done && !sobel_parity) begin
      result_edges_0 <= sobel_edges;
      result_sharp_0 <= sobel_sharp;
    end
    if (sobel_done && sobel_parity) begin
      result_edges_1 <= sobel_edges;
      result_sharp_1 <= sobel_sharp;
    end
  end

  // scan and vote stage
  reg        stage_busy;
  reg        stage_ready;
  reg        stage_next;
  reg [31:0] stage_pos;
  reg [39:0] stage_thresholds;
  reg [7:0]  stage_edges;
  reg [7:0]  stage_sharp;
  reg [1:0]  stage_class;

  wire stage_load = !stage_busy && result_valid[stage_next];
  wire record_load = stage_ready && (!rec_valid || rec_ready);

  wire        scan_active;
  wire        scan_parity;
  wire [5:0]  scan_word;
  wire        scan_done;
  wire [8:0]  scan_distinct;
  wire [8:0]  scan_dominant;
  wire [7:0]  scan_coverage;
  wire        vote_valid;
  wire [1:0]  vote_class;

  scc_histogram_scan u_scan (
    .clk          (engine_clk),
    .rst          (rst),
    .start        (stage_load),
    .start_parity (stage_next),
    .read_data_0  (bank_read_data_0),
    .read_data_1  (bank_read_data_1),
    .active       (scan_active),
    .parity       (scan_parity),
    .word         (scan_word),
    .done         (scan_done),
    .distinct     (scan_distinct),
    .dominant     (scan_dominant),
    .coverage     (scan_coverage)
  );

  scc_vote u_vote (
    .clk           (engine_clk),
    .rst           (rst),
    .evaluate      (scan_done),
    .distinct      (scan_distinct),
    .coverage      (scan_coverage),
    .edges         (stage_edges),
    .sharp         (stage_sharp),
    .video_colors  (stage_thresholds[39:32]),
    .video_edges   (stage_thresholds[31:24]),
    .text_colors   (stage_thresholds[23:16]),
    .text_sharp    (stage_thresholds[15:8]),
    .text_coverage (stage_thresholds[7:0]),
    .class_valid   (vote_valid),
    .class_code    (vote_class)
  );

  always @(posedge engine_clk) begin
    if (rst) begin
      block_busy <= 2'b00;
      result_valid <= 2'b00;
      stage_busy <= 1'b0;
      stage_ready <= 1'b0;
      stage_next <= 1'b0;
    end else begin
      if (block_start)
        block_busy[pixel_parity] <= 1'b1;
      if (scan_active && scan_word == 6'd63)
        block_busy[scan_parity] <= 1'b0;
      if (sobel_done)
        result_valid[sobel_parity] <= 1'b1;
      if (stage_load) begin
        result_valid[stage_next] <= 1'b0;
        stage_busy <= 1'b1;
        stage_next <= ~stage_next;
      end
      if (vote_valid)
        stage_ready <= 1'b1;
      if (record_load) begin
        stage_busy <= 1'b0;
        stage_ready <= 1'b0;
      end
    end
  end

  always @(posedge engine_clk) begin
    if (stage_load && !stage_next) begin
      stage_pos <= header_pos_0;
      stage_thresholds <= header_thresholds_0[55:16];
      stage_edges <= result_edges_0;
      stage_sharp <= result_sharp_0;
    end
    if (stage_load && stage_next) begin
      stage_pos <= header_pos_1;
      stage_thresholds <= header_thresholds_1[55:16];
      stage_edges <= result_edges_1;
      stage_sharp <= result_sharp_1;
    end
    if (vote_valid)
      stage_class <= vote_class;
  end

  // feature record
  always @(posedge engine_clk) begin
    if (rst)
      rec_valid <= 1'b0;
    else if (record_load)
      rec_valid <= 1'b1;
    else if (rec_ready)
      rec_valid <= 1'b0;
  end

  always @(posedge engine_clk) begin
    if (record_load)
      rec_data <= {scan_dominant, stage_class, stage_pos};
  end

  // histogram banks
  wire [127:0] bank_read_data;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      wire counter_reads = counter_read_enable && counter_read_parity == b;
      wire counter_writes = counter_write_enable && counter_write_parity == b;
      wire scan_here = scan_active && scan_parity == b;

      scc_regfile_64x64 u_bank (
        .clk           (engine_clk),
        .test_enable   (scan_en),
        .write_enable  (clear_write | counter_writes | scan_here),
        .write_address (clear_write ? clear_word : (counter_writes ? counter_write_word : scan_word)),
        .write_data    (counter_writes ? counter_write_data : 64'd0),
        .write_mask    (counter_writes ? counter_write_mask : {64{1'b1}}),
        .read_enable   (counter_reads | scan_here),
        .read_address  (counter_reads ? counter_read_word : scan_word),
        .read_data     (bank_read_data[64*b +: 64])
      );
    end
  endgenerate

  assign bank_read_data_0 = bank_read_data[63:0];
  assign bank_read_data_1 = bank_read_data[127:64];

  assign engine_active = clearing || reader_active || block_busy != 2'b00 || stage_busy || rec_valid;

endmodule
