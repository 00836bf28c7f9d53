module scc_region_find (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         rst,
  input  wire         init_done,
  input  wire         record_valid,
  output wire         record_pop,
  input  wire [42:0]  record_data,
  output reg          finding,
  output wire         table_use,
  output wire         table_write,
  output wire [2:0]   table_write_select,
  output wire [10:0]  table_address,
  output reg  [116:0] table_write_data,
  input  wire [116:0] table_data,
  output wire         map_request,
  output wire [13:0]  map_word,
  output wire [38:0]  map_data,
  input  wire         map_grant,
  input  wire         sweep_issuing,
  input  wire [11:0]  sweep_pointer,
  input  wire [11:0]  sweep_count,
  input  wire         pass_scanning,
  input  wire [13:0]  pass_word,
  output wire         handover_valid,
  input  wire         handover_ready,
  output wire [11:0]  frame_labels,
  output wire [143:0] frame_rows,
  output wire [7:0]   frame_number,
  output wire [3:0]   frame_desktop,
  output wire [15:0]  frame_last,
  output wire         busy
);

  localparam [4:0] IDLE = 5'd0;
  localparam [4:0] FLUSH = 5'd1;
  localparam [4:0] PREVIOUS = 5'd2;
  localparam [4:0] DECIDE = 5'd3;
  localparam [4:0] NEW = 5'd4;
  localparam [4:0] FIND_START = 5'd5;
  localparam [4:0] FIND = 5'd6;
  localparam [4:0] MERGE = 5'd7;
  localparam [4:0] WRITE_ROOT = 5'd8;
  localparam [4:0] LINK_LARGER = 5'd9;
  localparam [4:0] LINK_RUN = 5'd10;
  localparam [4:0] LINK_PATH = 5'd11;
  localparam [4:0] REWALK_READ = 5'd12;
  localparam [4:0] REWALK_WAIT = 5'd13;
  localparam [4:0] REWALK_WRITE = 5'd14;
  localparam [4:0] FINISH = 5'd15;
  localparam [4:0] EOF_FLUSH = 5'd16;
  localparam [4:0] HANDOVER = 5'd17;

  localparam [38:0] NO_BLOCKS = {39{1'b1}};

  reg [4:0] state;

  // decode: label-map word and entry, p / 3 = 85 row + (row + column) / 3
  reg        valid1;
  reg        valid2;
  reg        valid3;
  reg        valid4;
  reg        valid5;
  reg        valid6;
  reg [42:0] record1;
  reg [42:0] record2;
  reg [42:0] record3;
  reg [42:0] record4;
  reg [42:0] record5;
  reg [42:0] record6;
  reg [8:0]  sum2;
  reg [10:0] row_times5;
  reg [8:0]  sum3;
  reg [10:0] sum_times5;
  reg [14:0] row_times85_3;
  reg [8:0]  sum4;
  reg [15:0] sum_times85;
  reg [14:0] row_times85_4;
  reg [8:0]  sum5;
  reg [7:0]  quotient;
  reg [14:0] row_times85_5;
  reg [13:0] block_word;
  reg [1:0]  block_entry;

  wire [16:0] quotient_next = {sum_times85, 1'b0} + {8'd0, sum4};

  wire take = (state == FINISH);
  wire ready6 = ~valid6 | take;
  wire ready5 = ~valid5 | ready6;
  wire ready4 = ~valid4 | ready5;
  wire ready3 = ~valid3 | ready4;
  wire ready2 = ~valid2 | ready3;
  wire ready1 = ~valid1 | ready2;

  assign record_pop = record_valid & ready1;

  always @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      if (ready1) begin
        valid1 <= record_valid;
      end
      if (ready2) begin
        valid2 <= valid1;
      end
      if (ready3) begin
        valid3 <= valid2;
      end
      if (ready4) begin
        valid4 <= valid3;
      end
      if (ready5) begin
        valid5 <= valid4;
      end
      if (ready6) begin
        valid6 <= valid5;
      end
    end
  end

  always @(posedge clk) begin
    if (ready1) begin
      record1 <= record_data;
    end
    if (ready2) begin
      record2 <= record1;
      sum2 <= {1'b0, record1[15:8]} + {1'b0, record1[7:0]};
      row_times5 <= {1'b0, record1[15:8], 2'b00} + {3'b000, record1[15:8]};
    end
    if (ready3) begin
      record3 <= record2;
      sum3 <= sum2;
      sum_times5 <= {sum2, 2'b00} + {2'b00, sum2};
      row_times85_3 <= {row_times5, 4'b0000} + {4'b0000, row_times5};
    end
    if (ready4) begin
      record4 <= record3;
      sum4 <= sum3;
      sum_times85 <= {1'b0, sum_times5, 4'b0000} + {5'b00000, sum_times5};
      row_times85_4 <= row_times85_3;
    end
    if (ready5) begin
      record5 <= record4;
      sum5 <= sum4;
      quotient <= quotient_next[16:9];
      row_times85_5 <= row_times85_4;
    end
    if (ready6) begin
      record6 <= record5;
      block_word <= row_times85_5[13:0] + {6'd0, quotient};
      block_entry <= sum5[1:0] - {quotient[0], 1'b0} - quotient[1:0];
    end
  end

  wire [7:0]  block_column = record6[7:0];
  wire [7:0]  block_row = record6[15:8];
  wire        block_last = record6[28];
  wire [1:0]  block_class = record6[33:32];
  wire [8:0]  block_bin = record6[42:34];

  // frame state
  reg         first_block;
  reg [7:0]   frame_number_held;
  reg [3:0]   frame_desktop_held;
  reg [11:0]  next_label;
  reg [255:0] column_valid;
  reg [143:0] rows;
  reg [15:0]  last_position;

  // previous block, its run and the cached statistics of the run root
  reg        previous_valid;
  reg [7:0]  previous_row;
  reg [7:0]  previous_column;
  reg        previous_labeled;
  reg [1:0]  previous_class;
  reg [8:0]  previous_bin;
  reg [10:0] run_label;
  reg [10:0] run_root;
  reg [15:0] cache_text;
  reg [15:0] cache_graphics;
  reg [15:0] cache_video;
  reg [7:0]  cache_min_column;
  reg [7:0]  cache_max_column;
  reg [7:0]  cache_min_row;
  reg [7:0]  cache_max_row;

  // label-map word being filled
  reg        word_valid;
  reg [13:0] word_index;
  reg [38:0] word_data;

  // up neighbour
  reg        up_present;
  reg [10:0] up_label;
  reg [1:0]  up_class;
  reg [8:0]  up_bin;
  reg [7:0]  up_row;
  reg        up_labeled;

  // find and union
  reg        left_agree;
  reg        up_agree;
  reg [10:0] find_address;
  reg [10:0] path [0:15];
  reg [4:0]  path_count;
  reg [10:0] overflow_node;
  reg [15:0] root_text;
  reg [15:0] root_graphics;
  reg [15:0] root_video;
  reg [7:0]  root_min_column;
  reg [7:0]  root_max_column;
  reg [7:0]  root_min_row;
  reg [7:0]  root_max_row;
  reg [15:0] other_text;
  reg [15:0] other_graphics;
  reg [15:0] other_video;
  reg [7:0]  other_min_column;
  reg [7:0]  other_max_column;
  reg [7:0]  other_min_row;
  reg [7:0]  other_max_row;
  reg        root_equal_run;
  reg        root_below_run;
  reg        union_roots;
  reg [10:0] new_root;
  reg [10:0] larger_root;
  reg [4:0]  link_index;
  reg [4:0]  link_end;
  reg        rewalk_needed;
  reg [10:0] rewalk_node;
  reg [10:0] rewalk_next;
  reg [10:0] request_address;
  reg [15:0] result_text;
  reg [15:0] result_graphics;
  reg [15:0] result_video;
  reg [7:0]  result_min_column;
  reg [7:0]  result_max_column;
  reg [7:0]  result_min_row;
  reg [7:0]  result_max_row;
  reg        block_labeled;
  reg [10:0] block_label;

  // previous-row buffer: run label, class, bin, row, labeled
  wire        start_block = (state == IDLE) & valid6 & init_done & ~(word_valid & (block_word != word_index));
  wire [63:0] previous_row_read;
  wire [63:0] previous_row_entry = {33'd0, block_labeled, block_row, block_bin, block_class, run_label};

  scc_sram_256x64 u_previous_row (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (start_block | take),
    .write_enable (take),
    .address      (block_column),
    .write_data   (previous_row_entry),
    .read_data    (previous_row_read)
  );

  // agreement
  wire both_video_left = (previous_class == 2'd2) & (block_class == 2'd2);
  wire both_video_up = (up_class == 2'd2) & (block_class == 2'd2);
  wire left_present = previous_valid & (previous_row == block_row) &
                      ({1'b0, previous_column} + 9'd1 == {1'b0, block_column});
  wire up_adjacent = up_present & ({1'b0, up_row} + 9'd1 == {1'b0, block_row});
  wire left_matches = left_present & previous_labeled & ((previous_bin == block_bin) | both_video_left);
  wire up_matches = up_adjacent & up_labeled & ((up_bin == block_bin) | both_video_up);
  wire labels_left = ~next_label[11];
  wire label_free = ~sweep_issuing | (next_label < sweep_pointer) | (next_label >= sweep_count);
  wire word_free = ~pass_scanning | (word_index < pass_word);

  // statistics: root + other + block, the other root empty unless two roots are united
  wire        union_roots_next = left_agree & up_agree & ~root_equal_run;
  wire        root_changed_next = union_roots_next & ~root_below_run;
  wire        unite_found = left_agree & (find_address != run_root);
  wire [10:0] merge_root = (~up_agree | root_changed_next) ? run_root : find_address;

  wire [7:0] both_min_column = (root_min_column < other_min_column) ? root_min_column : other_min_column;
  wire [7:0] both_max_column = (root_max_column > other_max_column) ? root_max_column : other_max_column;
  wire [7:0] both_min_row = (root_min_row < other_min_row) ? root_min_row : other_min_row;
  wire [7:0] both_max_row = (root_max_row > other_max_row) ? root_max_row : other_max_row;

  wire [4:0] path_limit = root_changed_next ? path_count - 5'd1 : path_count - 5'd2;

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      finding <= 1'b0;
      first_block <= 1'b1;
      next_label <= 12'd0;
      previous_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (valid6 & init_done) begin
            if (word_valid & (block_word != word_index)) begin
              state <= FLUSH;
            end else begin
              state <= PREVIOUS;
              first_block <= 1'b0;
              if (~word_valid) begin
                word_valid <= 1'b1;
              end
            end
          end
        end
        FLUSH: begin
          if (map_grant) begin
            word_valid <= 1'b0;
            state <= IDLE;
          end
        end
        PREVIOUS: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (up_matches) begin
            state <= FIND_START;
            request_address <= up_label;
          end else if (left_matches) begin
            state <= MERGE;
          end else if (~labels_left) begin
            state <= FINISH;
          end else if (label_free) begin
            state <= NEW;
            request_address <= next_label[10:0];
          end
        end
        NEW: begin
          next_label <= next_label + 12'd1;
          state <= FINISH;
        end
        FIND_START: begin
          finding <= 1'b1;
          state <= FIND;
        end
        FIND: begin
          if (table_data[10:0] == find_address) begin
            finding <= 1'b0;
            state <= MERGE;
          end
        end
        MERGE: begin
          state <= WRITE_ROOT;
          request_address <= merge_root;
        end
        WRITE_ROOT: begin
          if (union_roots) begin
            state <= LINK_LARGER;
            request_address <= larger_root;
          end else if (link_end != 5'd0) begin
            state <= LINK_PATH;
            request_address <= path[0];
          end else if (rewalk_needed) begin
            state <= REWALK_READ;
            request_address <= overflow_node;
          end else begin
            state <= FINISH;
          end
        end
        LINK_LARGER: begin
          if ((run_label != new_root) & (run_label != larger_root)) begin
            state <= LINK_RUN;
            request_address <= run_label;
          end else if (link_end != 5'd0) begin
            state <= LINK_PATH;
            request_address <= path[0];
          end else if (rewalk_needed) begin
            state <= REWALK_READ;
            request_address <= rewalk_node;
          end else begin
            state <= FINISH;
          end
        end
        LINK_RUN: begin
          if (link_end != 5'd0) begin
            state <= LINK_PATH;
            request_address <= path[0];
          end else if (rewalk_needed) begin
            state <= REWALK_READ;
            request_address <= rewalk_node;
          end else begin
            state <= FINISH;
          end
        end
        LINK_PATH: begin
          if (link_index + 5'd1 == link_end) begin
            state <= rewalk_needed ? REWALK_READ : FINISH;
            request_address <= rewalk_node;
          end else begin
            request_address <= path[link_index[3:0] + 4'd1];
          end
        end
        REWALK_READ: begin
          state <= REWALK_WAIT;
        end
        REWALK_WAIT: begin
          state <= REWALK_WRITE;
        end
        REWALK_WRITE: begin
          if ((rewalk_next == find_address) | (rewalk_next == new_root)) begin
            state <= FINISH;
          end else begin
            state <= REWALK_READ;
            request_address <= rewalk_next;
          end
        end
        FINISH: begin
          previous_valid <= 1'b1;
          state <= block_last ? EOF_FLUSH : IDLE;
        end
        EOF_FLUSH: begin
          if (map_grant) begin
            word_valid <= 1'b0;
            state <= HANDOVER;
          end
        end
        HANDOVER: begin
          if (handover_ready) begin
            first_block <= 1'b1;
            next_label <= 12'd0;
            previous_valid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  wire frame_end = (state == HANDOVER) & handover_ready;
  wire [12:0] map_entry = block_labeled ? {block_class, block_label} : {2'b11, 9'd0, block_class};

  always @(posedge clk) begin
    if (start_block) begin
      up_present <= column_valid[block_column];
      if (first_block) begin
        frame_number_held <= record6[23:16];
        frame_desktop_held <= record6[27:24];
      end
      if (~word_valid) begin
        word_index <= block_word;
        word_data <= NO_BLOCKS;
      end
    end

    if (state == PREVIOUS) begin
      up_label <= previous_row_read[10:0];
      up_class <= previous_row_read[12:11];
      up_bin <= previous_row_read[21:13];
      up_row <= previous_row_read[29:22];
      up_labeled <= previous_row_read[30];
    end

    if (state == DECIDE) begin
      left_agree <= left_matches;
      up_agree <= up_matches;
      path_count <= 5'd0;
      root_text <= cache_text;
      root_graphics <= cache_graphics;
      root_video <= cache_video;
      root_min_column <= cache_min_column;
      root_max_column <= cache_max_column;
      root_min_row <= cache_min_row;
      root_max_row <= cache_max_row;
      other_text <= 16'd0;
      other_graphics <= 16'd0;
      other_video <= 16'd0;
      other_min_column <= 8'hff;
      other_max_column <= 8'h00;
      other_min_row <= 8'hff;
      other_max_row <= 8'h00;
      if (~up_matches & ~left_matches) begin
        block_labeled <= 1'b0;
      end
    end

    if (state == NEW) begin
      run_label <= next_label[10:0];
      run_root <= next_label[10:0];
      block_label <= next_label[10:0];
      block_labeled <= 1'b1;
      cache_text <= {15'd0, block_class == 2'd0};
      cache_graphics <= {15'd0, block_class == 2'd1};
      cache_video <= {15'd0, block_class == 2'd2};
      cache_min_column <= block_column;
      cache_max_column <= block_column;
      cache_min_row <= block_row;
      cache_max_row <= block_row;
    end

    if (state == FIND_START) begin
      find_address <= up_label;
      path[0] <= up_label;
      path_count <= 5'd1;
    end

    // one parent a cycle; the path is kept for compression
    if (state == FIND) begin
      if (table_data[10:0] == find_address) begin
        root_text <= table_data[26:11];
        root_graphics <= table_data[54:39];
        root_video <= table_data[70:55];
        root_min_column <= table_data[34:27];
        root_max_column <= table_data[85:78];
        root_min_row <= table_data[93:86];
        root_max_row <= table_data[101:94];
        root_equal_run <= (find_address == run_root);
        root_below_run <= (find_address < run_root);
        other_text <= unite_found ? cache_text : 16'd0;
        other_graphics <= unite_found ? cache_graphics : 16'd0;
        other_video <= unite_found ? cache_video : 16'd0;
        other_min_column <= unite_found ? cache_min_column : 8'hff;
        other_max_column <= unite_found ? cache_max_column : 8'h00;
        other_min_row <= unite_found ? cache_min_row : 8'hff;
        other_max_row <= unite_found ? cache_max_row : 8'h00;
      end else begin
        find_address <= table_data[10:0];
        if (path_count < 5'd16) begin
          path[path_count[3:0]] <= table_data[10:0];
        end
        if (path_count == 5'd16) begin
          overflow_node <= table_data[10:0];
        end
        if (path_count != 5'd17) begin
          path_count <= path_count + 5'd1;
        end
      end
    end

    if (state == MERGE) begin
      union_roots <= union_roots_next;
      new_root <= merge_root;
      larger_root <= root_below_run ? run_root : find_address;
      result_text <= root_text + other_text + {15'd0, block_class == 2'd0};
      result_graphics <= root_graphics + other_graphics + {15'd0, block_class == 2'd1};
      result_video <= root_video + other_video + {15'd0, block_class == 2'd2};
      result_min_column <= (both_min_column < block_column) ? both_min_column : block_column;
      result_max_column <= (both_max_column > block_column) ? both_max_column : block_column;
      result_min_row <= (both_min_row < block_row) ? both_min_row : block_row;
      result_max_row <= (both_max_row > block_row) ? both_max_row : block_row;
      // rewrite every label the find met, the last one only if its root was united away
      if (~up_agree) begin
        link_end <= 5'd0;
        rewalk_needed <= 1'b0;
      end else if (path_count == 5'd17) begin
        link_end <= 5'd16;
        rewalk_needed <= (overflow_node != find_address);
      end else begin
        link_end <= ((path_count < 5'd3) & ~root_changed_next) ? 5'd0 : path_limit;
        rewalk_needed <= 1'b0;
      end
      link_index <= 5'd0;
    end

    if (state == WRITE_ROOT) begin
      run_root <= new_root;
      block_label <= new_root;
      block_labeled <= 1'b1;
      if (~left_agree) begin
        run_label <= new_root;
      end
      cache_text <= result_text;
      cache_graphics <= result_graphics;
      cache_video <= result_video;
      cache_min_column <= result_min_column;
      cache_max_column <= result_max_column;
      cache_min_row <= result_min_row;
      cache_max_row <= result_max_row;
      rewalk_node <= overflow_node;
    end

    if (state == LINK_PATH) begin
      link_index <= link_index + 5'd1;
    end

    if (state == REWALK_WAIT) begin
      rewalk_next <= table_data[10:0];
    end

    if (state == REWALK_WRITE) begin
      rewalk_node <= rewalk_next;
    end

    // the pass takes the rows at the handover edge
    if (rst | frame_end) begin
      column_valid <= 256'd0;
      rows <= 144'd0;
    end else if (take) begin
      column_valid[block_column] <= 1'b1;
      rows[block_row] <= 1'b1;
    end

    if (take) begin
      previous_row <= block_row;
      previous_column <= block_column;
      previous_labeled <= block_labeled;
      previous_class <= block_class;
      previous_bin <= block_bin;
      case (block_entry)
        2'd0: word_data[12:0] <= map_entry;
        2'd1: word_data[25:13] <= map_entry;
        default: word_data[38:26] <= map_entry;
      endcase
      if (block_last) begin
        last_position <= {block_row, block_column};
      end
    end
  end

  // region table port
  wire [116:0] block_statistics = {15'd0, block_row, block_row, block_column, 7'd0, {15'd0, block_class == 2'd2},
                                   {15'd0, block_class == 2'd1}, 4'd0, block_column, {15'd0, block_class == 2'd0},
                                   next_label[10:0]};
  wire [116:0] root_statistics = {15'd0, result_max_row, result_min_row, result_max_column, 7'd0, result_video,
                                  result_graphics, 4'd0, result_min_column, result_text, new_root};

  assign table_use = (state == NEW) | (state == FIND_START) | (state == WRITE_ROOT) | (state == LINK_LARGER) |
                     (state == LINK_RUN) | (state == LINK_PATH) | (state == REWALK_READ) | (state == REWALK_WRITE);
  assign table_write = (state == NEW) | (state == WRITE_ROOT) | (state == LINK_LARGER) | (state == LINK_RUN) |
                       (state == LINK_PATH) | (state == REWALK_WRITE);
  assign table_write_select = ((state == NEW) | (state == WRITE_ROOT)) ? 3'b111 : 3'b001;

  assign table_address = request_address;

  always @(*) begin
    case (state)
      NEW: table_write_data = block_statistics;
      WRITE_ROOT: table_write_data = root_statistics;
      default: table_write_data = {106'd0, new_root};
    endcase
  end

  // label map
  assign map_request = ((state == FLUSH) | (state == EOF_FLUSH)) & word_free;
  assign map_word = word_index;
  assign map_data = word_data;

  // handover to the resolve and the pass
  assign handover_valid = (state == HANDOVER);
  assign frame_labels = next_label;
  assign frame_rows = rows;
  assign frame_number = frame_number_held;
  assign frame_desktop = frame_desktop_held;
  assign frame_last = last_position;

  assign busy = (state != IDLE) | valid1 | valid2 | valid3 | valid4 | valid5 | valid6;

endmodule
