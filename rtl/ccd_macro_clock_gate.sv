module ccd_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // a strong gate, since it alone drives the macro's clock pin
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
