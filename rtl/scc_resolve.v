module scc_resolve (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         rst,
  input  wire         start,
  input  wire [11:0]  start_count,
  input  wire [7:0]   thr_video_width,
  input  wire [7:0]   thr_video_height,
  input  wire         table_free,
  output wire         sweep_read,
  output wire [10:0]  sweep_address,
  input  wire [116:0] table_data,
  output wire         sweep_issuing,
  output reg  [11:0]  sweep_pointer,
  output reg  [11:0]  sweep_count,
  output reg  [11:0]  written_count,
  output reg          written_all,
  output reg          busy,
  input  wire         pass_read_request,
  input  wire [7:0]   pass_read_address,
  output wire         pass_read_grant,
  output wire [127:0] resolved_data
);

  // issue
  reg        inflight;
  reg [10:0] inflight_label;

  assign sweep_issuing = busy & (sweep_pointer != sweep_count);
  assign sweep_address = sweep_pointer[10:0];

  // two-entry buffer behind the region table: label, parent, votes, extent
  reg [101:0] buffer [0:1];
  reg         buffer_write;
  reg         buffer_read;
  reg [1:0]   buffer_count;

  // class stage
  reg        class_valid;
  reg [10:0] class_label;
  reg [10:0] class_parent;
  reg [15:0] class_text;
  reg [15:0] class_graphics;
  reg [15:0] class_video;
  reg [7:0]  class_min_column;
  reg [7:0]  class_max_column;
  reg [7:0]  class_min_row;
  reg [7:0]  class_max_row;

  // result stage
  reg        result_valid;
  reg [10:0] result_label;
  reg [10:0] result_parent;
  reg        result_root;
  reg        result_text_wins;
  reg        result_graphics_wins;

  // open word and the word closed last
  reg [127:0] open_word;
  reg [127:0] closing_word;
  reg [7:0]   closing_index;
  reg         closing_valid;
  reg         closing_pending;
  reg         closing_last;

  // resolved-class table port: the closing write first, then the sweep and the pass in turn
  reg  served_pass;
  wire class_root = (class_parent == class_label);
  wire class_needs_read = class_valid & ~class_root;
  wire grant_write = closing_pending;
  wire grant_class = ~closing_pending & class_needs_read & (~pass_read_request | served_pass);
  assign pass_read_grant = ~closing_pending & pass_read_request & ~grant_class;

  wire class_done = class_valid & (class_root | grant_class);
  wire class_load = (buffer_count != 2'd0) & (~class_valid | class_done);

  // issue only when the buffer is sure to hold the data
  wire [1:0] slots_used = buffer_count + {1'b0, inflight};
  wire       room = (slots_used < 2'd2) | ((slots_used == 2'd2) & class_load);
  assign sweep_read = sweep_issuing & table_free & room;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      sweep_pointer <= 12'd0;
      sweep_count <= 12'd0;
      inflight <= 1'b0;
    end else begin
      inflight <= sweep_read;
      if (start) begin
        busy <= (start_count != 12'd0);
        sweep_pointer <= 12'd0;
        sweep_count <= start_count;
      end else begin
        if (sweep_read) begin
          sweep_pointer <= sweep_pointer + 12'd1;
        end
        if (grant_write & closing_last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    inflight_label <= sweep_pointer[10:0];
  end

  // buffer
  wire [101:0] table_entry = {inflight_label, table_data[10:0], table_data[26:11], table_data[54:39],
                              table_data[70:55], table_data[34:27], table_data[85:78], table_data[93:86],
                              table_data[101:94]};

  always @(posedge clk) begin
    if (rst | start) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (inflight) begin
        buffer_write <= ~buffer_write;
      end
      if (class_load) begin
        buffer_read <= ~buffer_read;
      end
      if (inflight & ~class_load) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (class_load & ~inflight) begin
        buffer_count <= buffer_count - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (inflight) begin
      buffer[buffer_write] <= table_entry;
    end
  end

  // class stage
  wire [101:0] head = buffer[buffer_read];

  always @(posedge clk) begin
    if (rst | start) begin
      class_valid <= 1'b0;
    end else if (class_load) begin
      class_valid <= 1'b1;
    end else if (class_done) begin
      class_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (class_load) begin
      class_label <= head[101:91];
      class_parent <= head[90:80];
      class_text <= head[79:64];
      class_graphics <= head[63:48];
      class_video <= head[47:32];
      class_min_column <= head[31:24];
      class_max_column <= head[23:16];
      class_min_row <= head[15:8];
      class_max_row <= head[7:0];
    end
  end

  // most votes, ties to the lower class; video needs the least width and height
  wire [9:0] width = {2'b00, class_max_column} + 10'd1 - {2'b00, class_min_column};
  wire [9:0] height = {2'b00, class_max_row} + 10'd1 - {2'b00, class_min_row};
  wire       narrow = (width < {2'b00, thr_video_width}) | (height < {2'b00, thr_video_height});

  always @(posedge clk) begin
    if (rst | start) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= class_done;
    end
  end

  always @(posedge clk) begin
    if (class_done) begin
      result_label <= class_label;
      result_parent <= class_parent;
      result_root <= class_root;
      result_text_wins <= (class_text >= class_graphics) & (class_text >= class_video);
      result_graphics_wins <= (class_graphics >= class_video) | narrow;
    end
  end

  // result: a root decides, every other label copies its parent
  wire [127:0] table_word;
  wire [7:0]   parent_word = result_parent[10:3];
  wire [127:0] parent_source = (parent_word == result_label[10:3]) ? open_word :
                               (closing_valid & (parent_word == closing_index)) ? closing_word : table_word;
  wire [15:0]  parent_result = parent_source[16*result_parent[2:0] +: 16];
  wire [1:0]   root_class = result_text_wins ? 2'd0 : (result_graphics_wins ? 2'd1 : 2'd2);
  wire [15:0]  result = result_root ? {3'b000, root_class, result_label} : parent_result;

  // one mux a slot: a part-select write at a variable index comes back from elaboration as a
  // select with a negative base, which Verilator takes as base 0
  wire [127:0] open_next;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : open_slot
      localparam [2:0] INDEX = slot;

      assign open_next[16*slot +: 16] = (result_label[2:0] == INDEX) ? result : open_word[16*slot +: 16];
    end
  endgenerate

  wire last_label = ({1'b0, result_label} == sweep_count - 12'd1);
  wire close = result_valid & ((result_label[2:0] == 3'd7) | last_label);

  always @(posedge clk) begin
    if (result_valid) begin
      open_word <= open_next;
    end
    if (close) begin
      closing_word <= open_next;
      closing_index <= result_label[10:3];
      closing_last <= last_label;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      closing_valid <= 1'b0;
      closing_pending <= 1'b0;
      served_pass <= 1'b0;
      written_count <= 12'd0;
      written_all <= 1'b0;
    end else if (start) begin
      closing_valid <= 1'b0;
      closing_pending <= 1'b0;
      written_count <= 12'd0;
      written_all <= (start_count == 12'd0);
    end else begin
      if (grant_write) begin
        closing_pending <= 1'b0;
        written_count <= closing_last ? sweep_count : {{1'b0, closing_index} + 9'd1, 3'b000};
        written_all <= closing_last;
      end
      if (close) begin
        closing_valid <= 1'b1;
        closing_pending <= 1'b1;
      end
      if (class_needs_read & pass_read_request & ~closing_pending) begin
        served_pass <= pass_read_grant;
      end
    end
  end

  scc_sram_256x128 u_resolved (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (grant_write | grant_class | pass_read_grant),
    .write_enable (grant_write),
    .address      (grant_write ? closing_index : (grant_class ? class_parent[10:3] : pass_read_address)),
    .write_data   (closing_word),
    .read_data    (table_word)
  );

  assign resolved_data = table_word;

endmodule
