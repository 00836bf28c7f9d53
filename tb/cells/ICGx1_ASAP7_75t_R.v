// simulation model of the kit's integrated clock gate: enable latched while CLK is low
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
