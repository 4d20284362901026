// Behavioural models of the kit's two integrated clock gates, for RTL runs in Verilator: the enable
// (or the scan enable) is latched while the clock is low and gates the clock while it is high.
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
