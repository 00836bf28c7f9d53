module scc_labeler (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [7:0]  thr_video_width,
  input  wire [7:0]  thr_video_height,
  input  wire        rec_valid,
  output wire        rec_ready,
  input  wire [42:0] rec_data,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [63:0] out_data,
  output wire        out_last,
  output wire        init_done
);

  // record queue, on the free-running clock
  wire        queue_valid;
  wire        queue_pop;
  wire [42:0] queue_data;

  scc_record_queue #(
    .DEPTH        (16),
    .POINTER_BITS (4),
    .WIDTH        (43)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   (rec_data),
    .out_valid (queue_valid),
    .out_pop   (queue_pop),
    .out_data  (queue_data)
  );

  // clock gate
  wire find_busy;
  wire resolve_busy;
  wire pass_busy;
  wire map_busy;
  wire core_clk;

  scc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | queue_valid | find_busy | resolve_busy | pass_busy | map_busy | ~init_done),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // region table
  wire         finding;
  wire         table_use;
  wire         table_write;
  wire [2:0]   table_write_select;
  wire [10:0]  table_address;
  wire [116:0] table_write_data;
  wire [116:0] table_data;
  wire         sweep_read;
  wire [10:0]  sweep_address;

  scc_region_table u_region_table (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .finding            (finding),
    .label_use          (table_use),
    .label_write        (table_write),
    .label_write_select (table_write_select),
    .label_address      (table_address),
    .label_write_data   (table_write_data),
    .sweep_read         (sweep_read),
    .sweep_address      (sweep_address),
    .read_data          (table_data)
  );

  // labeling
  wire         label_map_request;
  wire [13:0]  label_map_word;
  wire [38:0]  label_map_data;
  wire         label_map_grant;
  wire         sweep_issuing;
  wire [11:0]  sweep_pointer;
  wire [11:0]  sweep_count;
  wire         pass_scanning;
  wire [13:0]  pass_word;
  wire         handover_valid;
  wire         handover_ready = ~resolve_busy & ~pass_busy;
  wire         handover = handover_valid & handover_ready;
  wire [11:0]  frame_labels;
  wire [143:0] frame_rows;
  wire [7:0]   frame_number;
  wire [3:0]   frame_desktop;
  wire [15:0]  frame_last;

  scc_region_find u_region_find (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .rst                (rst),
    .init_done          (init_done),
    .record_valid       (queue_valid),
    .record_pop         (queue_pop),
    .record_data        (queue_data),
    .finding            (finding),
    .table_use          (table_use),
    .table_write        (table_write),
    .table_write_select (table_write_select),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_data         (table_data),
    .map_request        (label_map_request),
    .map_word           (label_map_word),
    .map_data           (label_map_data),
    .map_grant          (label_map_grant),
    .sweep_issuing      (sweep_issuing),
    .sweep_pointer      (sweep_pointer),
    .sweep_count        (sweep_count),
    .pass_scanning      (pass_scanning),
    .pass_word          (pass_word),
    .handover_valid     (handover_valid),
    .handover_ready     (handover_ready),
    .frame_labels       (frame_labels),
    .frame_rows         (frame_rows),
    .frame_number       (frame_number),
    .frame_desktop      (frame_desktop),
    .frame_last         (frame_last),
    .busy               (find_busy)
  );

  // resolve
  wire [11:0]  written_count;
  wire         written_all;
  wire         resolved_read_request;
  wire [7:0]   resolved_read_address;
  wire         resolved_read_grant;
  wire [127:0] resolved_data;

  scc_resolve u_resolve (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst               (rst),
    .start             (handover),
    .start_count       (frame_labels),
    .thr_video_width   (thr_video_width),
    .thr_video_height  (thr_video_height),
    .table_free        (~table_use & ~finding),
    .sweep_read        (sweep_read),
    .sweep_address     (sweep_address),
    .table_data        (table_data),
    .sweep_issuing     (sweep_issuing),
    .sweep_pointer     (sweep_pointer),
    .sweep_count       (sweep_count),
    .written_count     (written_count),
    .written_all       (written_all),
    .busy              (resolve_busy),
    .pass_read_request (resolved_read_request),
    .pass_read_address (resolved_read_address),
    .pass_read_grant   (resolved_read_grant),
    .resolved_data     (resolved_data)
  );

  // label map
  wire        pass_map_request;
  wire        pass_map_write;
  wire [13:0] pass_map_word;
  wire [15:0] pass_map_tag;
  wire        pass_map_grant;
  wire        return_valid;
  wire [38:0] return_data;
  wire [15:0] return_tag;

  scc_label_map u_label_map (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .init_done     (init_done),
    .label_request (label_map_request),
    .label_word    (label_map_word),
    .label_data    (label_map_data),
    .label_grant   (label_map_grant),
    .pass_request  (pass_map_request),
    .pass_write    (pass_map_write),
    .pass_word     (pass_map_word),
    .pass_tag      (pass_map_tag),
    .pass_grant    (pass_map_grant),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_tag    (return_tag),
    .busy          (map_busy)
  );

  // output pass
  scc_output_pass u_output_pass (
    .clk           (core_clk),
    .rst           (rst),
    .start         (handover),
    .start_rows    (frame_rows),
    .start_frame   (frame_number),
    .start_desktop (frame_desktop),
    .start_last    (frame_last),
    .written_count (written_count),
    .written_all   (written_all),
    .map_request   (pass_map_request),
    .map_write     (pass_map_write),
    .map_word      (pass_map_word),
    .map_tag       (pass_map_tag),
    .map_grant     (pass_map_grant),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_tag    (return_tag),
    .read_request  (resolved_read_request),
    .read_address  (resolved_read_address),
    .read_grant    (resolved_read_grant),
    .resolved_data (resolved_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .scanning      (pass_scanning),
    .pass_word     (pass_word),
    .busy          (pass_busy)
  );

endmodule
