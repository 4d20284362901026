module ccd_sram_sp (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // the macro sees an edge only in a cycle that accesses it, and every edge in shift mode
  ccd_macro_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
