module scc_output_pass (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire [143:0] start_rows,
  input  wire [7:0]   start_frame,
  input  wire [3:0]   start_desktop,
  input  wire [15:0]  start_last,
  input  wire [11:0]  written_count,
  input  wire         written_all,
  output wire         map_request,
  output wire         map_write,
  output wire [13:0]  map_word,
  output wire [15:0]  map_tag,
  input  wire         map_grant,
  input  wire         return_valid,
  input  wire [38:0]  return_data,
  input  wire [15:0]  return_tag,
  output wire         read_request,
  output wire [7:0]   read_address,
  input  wire         read_grant,
  input  wire [127:0] resolved_data,
  output reg          out_valid,
  input  wire         out_ready,
  output reg  [63:0]  out_data,
  output reg          out_last,
  output wire         scanning,
  output reg  [13:0]  pass_word,
  output wire         busy
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ROW = 3'd1;
  localparam [2:0] READ = 3'd2;
  localparam [2:0] CLEAR = 3'd3;
  localparam [2:0] DRAIN = 3'd4;
  localparam [2:0] ROW_DONE = 3'd5;

  reg [2:0]   state;
  reg [143:0] rows;
  reg [7:0]   row;
  reg [1:0]   row_mod3;
  reg [13:0]  row_first;
  reg [15:0]  pass_position;
  reg [7:0]   frame;
  reg [3:0]   desktop;
  reg [15:0]  last_position;

  // word queue behind the label map
  reg [54:0] fifo [0:3];
  reg [1:0]  fifo_write;
  reg [1:0]  fifo_read;
  reg [2:0]  fifo_count;
  reg [2:0]  inflight;

  // entries of one word
  reg        entry_valid;
  reg [38:0] entry_word;
  reg [15:0] entry_position;
  reg [1:0]  entry_index;

  // last resolved word read
  reg         cache_valid;
  reg [7:0]   cache_index;
  reg [127:0] cache_word;
  reg         waiting;
  reg [7:0]   waiting_index;

  wire fifo_pop;
  wire room = ({1'b0, fifo_count} + {1'b0, inflight}) < 4'd4;
  wire labels_ready = written_all | ({4'd0, written_count} > pass_position + 16'd2);
  wire row_end = (pass_word == row_first + 14'd85);

  assign scanning = (state == ROW) | (state == READ) | (state == CLEAR) | (state == ROW_DONE);
  assign map_request = ((state == READ) & room & labels_ready) | (state == CLEAR);
  assign map_write = (state == CLEAR);
  assign map_word = pass_word;
  assign map_tag = pass_position;

  wire read_granted = map_grant & (state == READ);
  wire row_touched = rows[row];
  wire next_row = ((state == ROW) & (row != 8'd144) & ~row_touched) | (state == ROW_DONE);

  // row scan
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ROW;
          end
        end
        ROW: begin
          if (row == 8'd144) begin
            state <= DRAIN;
          end else if (row_touched) begin
            state <= READ;
          end
        end
        READ: begin
          if (map_grant) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (map_grant) begin
            state <= row_end ? ROW_DONE : READ;
          end
        end
        ROW_DONE: begin
          state <= ROW;
        end
        DRAIN: begin
          if ((fifo_count == 3'd0) & (inflight == 3'd0) & ~entry_valid & ~waiting & ~out_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (start & (state == IDLE)) begin
      rows <= start_rows;
      row <= 8'd0;
      row_mod3 <= 2'd0;
      row_first <= 14'd0;
      pass_word <= 14'd0;
      pass_position <= 16'd0;
      frame <= start_frame;
      desktop <= start_desktop;
      last_position <= start_last;
    end else begin
      if (next_row) begin
        row <= row + 8'd1;
        row_mod3 <= (row_mod3 == 2'd2) ? 2'd0 : row_mod3 + 2'd1;
        row_first <= row_first + ((row_mod3 == 2'd2) ? 14'd86 : 14'd85);
      end
      // skip the words of untouched rows
      if ((state == ROW) & (row != 8'd144) & row_touched & (row_first > pass_word)) begin
        pass_word <= row_first;
        pass_position <= {row, 8'd0} - {14'd0, row_mod3};
      end
      if ((state == CLEAR) & map_grant) begin
        pass_word <= pass_word + 14'd1;
        pass_position <= pass_position + 16'd3;
      end
    end
  end

  // word queue
  always @(posedge clk) begin
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
      inflight <= 3'd0;
    end else begin
      if (return_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (return_valid & ~fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop & ~return_valid) begin
        fifo_count <= fifo_count - 3'd1;
      end
      if (read_granted & ~return_valid) begin
        inflight <= inflight + 3'd1;
      end else if (return_valid & ~read_granted) begin
        inflight <= inflight - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (return_valid) begin
      fifo[fifo_write] <= {return_tag, return_data};
    end
  end

  assign fifo_pop = ~entry_valid & (fifo_count != 3'd0);

  wire [12:0] entry = (entry_index == 2'd0) ? entry_word[12:0] :
                      (entry_index == 2'd1) ? entry_word[25:13] : entry_word[38:26];
  wire        no_block = (entry == 13'h1fff);
  wire        unlabeled = (entry[12:11] == 2'd3);
  wire [10:0] label = entry[10:0];
  wire        hit = cache_valid & (cache_index == label[10:3]);
  wire [15:0] resolved = cache_word[16*label[2:0] +: 16];
  wire        record_ready = unlabeled | hit;
  wire        out_free = ~out_valid | out_ready;
  wire        emit = entry_valid & ~no_block & record_ready & out_free;
  wire        advance = entry_valid & (no_block | (record_ready & out_free));

  assign read_request = entry_valid & ~unlabeled & ~hit & ~waiting;
  assign read_address = label[10:3];

  wire [1:0]  own_class = unlabeled ? label[1:0] : entry[12:11];
  wire [1:0]  region_class = unlabeled ? label[1:0] : resolved[12:11];
  wire [10:0] region_label = unlabeled ? 11'd0 : resolved[10:0];
  wire [63:0] record = {20'd0, unlabeled, region_label, region_class, own_class, desktop, frame, entry_position};

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      waiting <= 1'b0;
      cache_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (fifo_pop) begin
        entry_valid <= 1'b1;
      end else if (advance & (entry_index == 2'd2)) begin
        entry_valid <= 1'b0;
      end
      waiting <= read_grant;
      if (start & (state == IDLE)) begin
        cache_valid <= 1'b0;
      end else if (waiting) begin
        cache_valid <= 1'b1;
      end
      if (emit) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (fifo_pop) begin
      entry_word <= fifo[fifo_read][38:0];
      entry_position <= fifo[fifo_read][54:39];
      entry_index <= 2'd0;
    end else if (advance) begin
      entry_position <= entry_position + 16'd1;
      entry_index <= entry_index + 2'd1;
    end
    if (read_grant) begin
      waiting_index <= label[10:3];
    end
    if (waiting) begin
      cache_word <= resolved_data;
      cache_index <= waiting_index;
    end
    if (emit) begin
      out_data <= record;
      out_last <= (entry_position == last_position);
    end
  end

  assign busy = (state != IDLE);

endmodule
