module scc_record_queue #(
  parameter DEPTH = 16,
  parameter POINTER_BITS = 4,
  parameter WIDTH = 43
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_pop,
  output wire [WIDTH-1:0] out_data
);

  reg [WIDTH-1:0]        storage [0:DEPTH-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS:0]   count;

  wire push = in_valid & in_ready;
  wire pop = out_pop & out_valid;

  assign in_ready = (count != DEPTH);
  assign out_valid = (count != 0);
  assign out_data = storage[read_pointer];

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      count <= {(POINTER_BITS+1){1'b0}};
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= in_data;
    end
  end

endmodule
