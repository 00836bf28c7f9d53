module scc_block_reader (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         rst,
  input  wire         beat_write,
  input  wire [5:0]   beat_address,
  input  wire [191:0] beat_data,
  input  wire [31:0]  beat_pos,
  input  wire [1:0]   start_allowed,
  output reg  [1:0]   slot_busy,
  output reg          pixel_valid,
  output reg  [23:0]  pixel,
  output reg  [7:0]   pixel_index,
  output reg          pixel_parity,
  output wire [31:0]  pixel_pos,
  output wire         active
);

  localparam [2:0] DEPTH = 3'd6;

  // engine write register
  reg         write_valid;
  reg [5:0]   write_address;
  reg [191:0] write_data;
  reg [31:0]  slot_pos_0;
  reg [31:0]  slot_pos_1;

  wire first_beat = beat_write && beat_address[4:0] == 5'd0;

  always @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= beat_write;
  end

  always @(posedge clk) begin
    if (beat_write) begin
      write_address <= beat_address;
      write_data <= beat_data;
    end
  end

  always @(posedge clk) begin
    if (first_beat && !beat_address[5])
      slot_pos_0 <= beat_pos;
    if (first_beat && beat_address[5])
      slot_pos_1 <= beat_pos;
  end

  // read-ahead queue
  reg            read_slot;
  reg [4:0]      read_word;
  reg [5:0]      written_0;
  reg [5:0]      written_1;
  reg [2:0]      queue_used;
  reg [2:0]      fill_pointer;
  reg [2:0]      take_pointer;
  reg            landing;
  reg [2:0]      landing_pointer;
  reg [5:0]      entry_valid;
  reg [6*192-1:0] entries;
  reg [7:0]      index;
  reg            parity;
  reg [47:0]     take_select;

  wire [5:0] written = read_slot ? written_1 : written_0;

  // The write of a beat always takes the port, so a write burst of a whole block
  // holds off reads for 32 cycles. Six queued words carry the pixel stream over it.
  wire read_issue = !write_valid && written > {1'b0, read_word} && queue_used != DEPTH;
  wire take = entry_valid[take_pointer] && (index != 8'd0 || start_allowed[parity]);
  wire pop = take && index[2:0] == 3'd7;

  wire [255:0] read_data;

  scc_sram_64x256 u_buffer (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (write_valid | read_issue),
    .write_enable (write_valid),
    .address      (write_valid ? write_address : {read_slot, read_word}),
    .write_data   ({64'd0, write_data}),
    .read_data    (read_data)
  );

  // slot state
  always @(posedge clk) begin
    if (rst) begin
      slot_busy <= 2'b00;
      written_0 <= 6'd0;
      written_1 <= 6'd0;
      read_slot <= 1'b0;
      read_word <= 5'd0;
    end else begin
      if (first_beat)
        slot_busy[beat_address[5]] <= 1'b1;
      if (write_valid && !write_address[5])
        written_0 <= {1'b0, write_address[4:0]} + 6'd1;
      if (write_valid && write_address[5])
        written_1 <= {1'b0, write_address[4:0]} + 6'd1;
      if (read_issue) begin
        read_word <= read_word + 5'd1;
        if (read_word == 5'd31) begin
          read_slot <= ~read_slot;
          slot_busy[read_slot] <= 1'b0;
          if (read_slot)
            written_1 <= 6'd0;
          else
            written_0 <= 6'd0;
        end
      end
    end
  end

  // queue pointers
  function [2:0] next_pointer;
    input [2:0] pointer;
    begin
      next_pointer = (pointer == DEPTH - 3'd1) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      queue_used <= 3'd0;
      fill_pointer <= 3'd0;
      take_pointer <= 3'd0;
      landing <= 1'b0;
      entry_valid <= 6'd0;
    end else begin
      landing <= read_issue;
      queue_used <= queue_used + {2'd0, read_issue} - {2'd0, pop};
      if (read_issue)
        fill_pointer <= next_pointer(fill_pointer);
      if (landing)
        entry_valid[landing_pointer] <= 1'b1;
      if (pop) begin
        entry_valid[take_pointer] <= 1'b0;
        take_pointer <= next_pointer(take_pointer);
      end
    end
  end

  always @(posedge clk) begin
    if (read_issue)
      landing_pointer <= fill_pointer;
  end

  integer n;

  always @(posedge clk) begin
    for (n = 0; n < 6; n = n + 1) begin
      if (landing && {29'd0, landing_pointer} == n)
        entries[192*n +: 192] <= read_data[191:0];
    end
  end

  // pixel stream
  // take_select is one-hot on entry * 8 + lane, which steps by one for every pixel
  reg [23:0] take_pixel;
  integer m;

  always @(*) begin
    take_pixel = 24'd0;
    for (m = 0; m < 48; m = m + 1) begin
      if (take_select[m])
        take_pixel = take_pixel | entries[24*m +: 24];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      index <= 8'd0;
      parity <= 1'b0;
      take_select <= 48'd1;
    end else begin
      pixel_valid <= take;
      if (take) begin
        take_select <= {take_select[46:0], take_select[47]};
        index <= index + 8'd1;
        if (index == 8'd255)
          parity <= ~parity;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      pixel <= take_pixel;
      pixel_index <= index;
      pixel_parity <= parity;
    end
  end

  assign pixel_pos = pixel_parity ? slot_pos_1 : slot_pos_0;
  assign active = write_valid || slot_busy != 2'b00 || queue_used != 3'd0;

endmodule
