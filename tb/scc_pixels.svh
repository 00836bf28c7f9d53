// beat b of a block from its case-file descriptor, equal bit for bit to beat_data in model/gen_cases.py
function automatic logic [191:0] scc_beat(input logic [119:0] desc, input int beat);
  logic [3:0] kind;
  logic [3:0] variant;
  logic [23:0] colour0;
  logic [23:0] colour1;
  logic [31:0] seed;
  logic [31:0] hash [0:11];
  logic [31:0] value;
  logic [31:0] index;
  logic [15:0] columns;
  logic [15:0] rows;
  logic [23:0] pixel;
  logic [23:0] noise_mask;
  logic [191:0] data;
  int x;
  int y;
  int u;
  int v;
  int red;
  int green;
  int blue;

  kind = desc[83:80];
  variant = desc[87:84];
  colour0 = desc[79:56];
  colour1 = desc[55:32];
  seed = desc[31:0];
  y = beat / 2;

  // words 0-3 for the glyph strokes, 4-11 for the lanes
  for (int i = 0; i < 12; i++) begin
    if (i < 4)
      index = 32'(256 + i);
    else
      index = 32'(16 * y + 8 * (beat % 2) + i - 4);
    value = seed ^ (index * 32'h9E3779B9);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    hash[i] = value;
  end

  columns = 16'hFFFF;
  rows = 16'hFFFF;
  for (int i = 0; i < 4; i++) begin
    if (i <= int'(variant[1:0])) begin
      columns = columns & hash[i][15:0];
      rows = rows & hash[i][31:16];
    end
  end

  case (variant[1:0])
    2'd0: noise_mask = 24'h000000;
    2'd1: noise_mask = 24'h030303;
    2'd2: noise_mask = 24'h070707;
    default: noise_mask = 24'h0F0F0F;
  endcase

  data = '0;
  for (int lane = 0; lane < 8; lane++) begin
    x = 8 * (beat % 2) + lane;
    value = hash[4 + lane];
    case (kind)
      4'd1: begin
        if (x >= 2 && x <= 13 && y >= 2 && y <= 13 && (columns[x] || rows[y])) begin
          pixel = colour1;
          if (variant[2])
            pixel[22:21] = pixel[22:21] ^ 2'((x + y) % 4);
          if (variant[3])
            pixel[23:21] = pixel[23:21] ^ value[31:29];
        end
        else begin
          pixel = colour0;
        end
      end
      4'd2: begin
        if (variant[2]) begin
          u = y;
          v = x;
        end
        else begin
          u = x;
          v = y;
        end
        red = (int'(colour0[23:16]) * (16 - u) + int'(colour1[23:16]) * u) >> 4;
        green = (int'(colour0[15:8]) * (32 - u - v) + int'(colour1[15:8]) * (u + v)) >> 5;
        blue = (int'(colour0[7:0]) * (16 - v) + int'(colour1[7:0]) * v) >> 4;
        pixel = {red[7:0], green[7:0], blue[7:0]} ^ (value[23:0] & noise_mask);
      end
      4'd3, 4'd4: begin
        if (value[31:28] >= variant)
          pixel = colour0 ^ (value[23:0] & colour1);
        else
          pixel = colour0;
        if (kind == 4'd4)
          pixel = pixel & 24'h1F1FFF;
      end
      default: begin
        pixel = colour0;
      end
    endcase
    data[24 * lane +: 24] = pixel;
  end
  return data;
endfunction
