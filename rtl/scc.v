module scc #(
  parameter ENGINES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_clk,
  input  wire         scan_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,
  input  wire         in_valid,
  input  wire [191:0] in_data,
  input  wire [31:0]  in_pos,
  output wire         in_credit,
  output wire         out_tvalid,
  output wire [63:0]  out_tdata,
  output wire         out_tlast,
  input  wire         out_tready,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data
);

  // chains are stitched in the layout
  assign scan_out = 16'h0000;

  // clocks and resets
  wire clk_core;
  wire clk_ring;
  wire rst;
  wire ring_rst;
  wire ring_core_rst;

  scc_clock_reset u_clock_reset (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst           (rst),
    .ring_rst      (ring_rst),
    .ring_core_rst (ring_core_rst)
  );

  // ring node and register bank
  wire [6:0] reg_address;
  wire       reg_write;
  wire [7:0] reg_write_data;
  wire [7:0] reg_read_data;
  wire       reg_exists;
  wire       reg_writable;

  wire [7:0]  thr_video_colors;
  wire [7:0]  thr_video_edges;
  wire [7:0]  thr_text_colors;
  wire [7:0]  thr_text_sharp;
  wire [7:0]  thr_text_coverage;
  wire [7:0]  thr_edge_level;
  wire [7:0]  thr_sharp_level;
  wire [7:0]  thr_video_width;
  wire [7:0]  thr_video_height;
  wire [23:0] cnt_blocks;
  wire [15:0] cnt_frames;
  wire [15:0] cnt_unlabeled;

  scc_ring u_ring (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_exists     (reg_exists),
    .reg_writable   (reg_writable)
  );

  scc_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .ring_clk          (clk_ring),
    .ring_rst          (ring_rst),
    .ring_core_rst     (ring_core_rst),
    .reg_address       (reg_address),
    .reg_write         (reg_write),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_exists        (reg_exists),
    .reg_writable      (reg_writable),
    .clk               (clk_core),
    .rst               (rst),
    .cnt_blocks        (cnt_blocks),
    .cnt_frames        (cnt_frames),
    .cnt_unlabeled     (cnt_unlabeled),
    .thr_video_colors  (thr_video_colors),
    .thr_video_edges   (thr_video_edges),
    .thr_text_colors   (thr_text_colors),
    .thr_text_sharp    (thr_text_sharp),
    .thr_text_coverage (thr_text_coverage),
    .thr_edge_level    (thr_edge_level),
    .thr_sharp_level   (thr_sharp_level),
    .thr_video_width   (thr_video_width),
    .thr_video_height  (thr_video_height)
  );

  // input unit and feature engines
  wire [ENGINES-1:0]     engine_beat_valid;
  wire [ENGINES*3-1:0]   engine_beat_engine;
  wire [ENGINES*6-1:0]   engine_beat_address;
  wire [ENGINES*192-1:0] engine_beat_data;
  wire [ENGINES*32-1:0]  engine_beat_pos;
  wire [ENGINES*2-1:0]   engine_slot_busy;
  wire [ENGINES-1:0]     engine_init_done;
  wire [ENGINES-1:0]     eng_rec_valid;
  wire [ENGINES-1:0]     eng_rec_ready;
  wire [ENGINES*43-1:0]  eng_rec_data;
  wire                   labeler_init_done;
  wire                   init_done = &engine_init_done & labeler_init_done;

  scc_input #(
    .ENGINES (ENGINES)
  ) u_input (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_pos       (in_pos),
    .in_credit    (in_credit),
    .beat_valid   (engine_beat_valid),
    .beat_engine  (engine_beat_engine),
    .beat_address (engine_beat_address),
    .beat_data    (engine_beat_data),
    .beat_pos     (engine_beat_pos),
    .slot_busy    (engine_slot_busy)
  );

  genvar engine_number;
  generate
    for (engine_number = 0; engine_number < ENGINES; engine_number = engine_number + 1) begin : engine
      scc_engine #(
        .INDEX (engine_number)
      ) u_engine (
        .clk               (clk_core),
        .rst               (rst),
        .scan_en           (scan_en),
        .beat_valid        (engine_beat_valid[engine_number]),
        .beat_engine       (engine_beat_engine[3*engine_number +: 3]),
        .beat_address      (engine_beat_address[6*engine_number +: 6]),
        .beat_data         (engine_beat_data[192*engine_number +: 192]),
        .beat_pos          (engine_beat_pos[32*engine_number +: 32]),
        .slot_busy         (engine_slot_busy[2*engine_number +: 2]),
        .thr_video_colors  (thr_video_colors),
        .thr_video_edges   (thr_video_edges),
        .thr_text_colors   (thr_text_colors),
        .thr_text_sharp    (thr_text_sharp),
        .thr_text_coverage (thr_text_coverage),
        .thr_edge_level    (thr_edge_level),
        .thr_sharp_level   (thr_sharp_level),
        .rec_valid         (eng_rec_valid[engine_number]),
        .rec_ready         (eng_rec_ready[engine_number]),
        .rec_data          (eng_rec_data[43*engine_number +: 43]),
        .init_done         (engine_init_done[engine_number])
      );
    end
  endgenerate

  // records in block order to the labeler
  wire        record_valid;
  wire        record_ready;
  wire [42:0] record_data;

  scc_collect #(
    .ENGINES (ENGINES)
  ) u_collect (
    .clk           (clk_core),
    .rst           (rst),
    .eng_rec_valid (eng_rec_valid),
    .eng_rec_ready (eng_rec_ready),
    .eng_rec_data  (eng_rec_data),
    .rec_valid     (record_valid),
    .rec_ready     (record_ready),
    .rec_data      (record_data)
  );

  // labeler and output stream
  wire        result_valid;
  wire        result_ready;
  wire [63:0] result_data;
  wire        result_last;

  scc_labeler u_labeler (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .thr_video_width  (thr_video_width),
    .thr_video_height (thr_video_height),
    .rec_valid        (record_valid),
    .rec_ready        (record_ready),
    .rec_data         (record_data),
    .out_valid        (result_valid),
    .out_ready        (result_ready),
    .out_data         (result_data),
    .out_last         (result_last),
    .init_done        (labeler_init_done)
  );

  scc_output u_output (
    .clk           (clk_core),
    .rst           (rst),
    .rec_valid     (result_valid),
    .rec_ready     (result_ready),
    .rec_data      (result_data),
    .rec_last      (result_last),
    .out_tvalid    (out_tvalid),
    .out_tdata     (out_tdata),
    .out_tlast     (out_tlast),
    .out_tready    (out_tready),
    .cnt_blocks    (cnt_blocks),
    .cnt_frames    (cnt_frames),
    .cnt_unlabeled (cnt_unlabeled)
  );

endmodule
