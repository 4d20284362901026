module ccd_tile_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_copy,
  input  logic [5:0]   wr_line,
  input  logic [2:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic         rd_copy,
  input  logic [3:0]   rd_en,
  input  logic [31:0]  rd_addr,
  output logic [255:0] rd_data
);

  logic [7:0]  write_address;
  logic [3:0]  read_half_q;
  logic        read_copy_q;
  logic        macro_ce [2][4][2];
  logic        macro_we [2][4];
  logic        macro_read [2][4];
  logic [7:0]  macro_address [2][4];
  logic [6:0]  macro_addr [2][4];
  logic [63:0] macro_wdata [4];
  logic [63:0] macro_rdata [2][4][2];

  assign write_address = {wr_line[5:1], wr_beat};

  // enables and addresses
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 4; bank++) begin
        macro_we[copy][bank] = wr_en && (wr_copy == 1'(copy)) && (wr_line[0] == 1'(bank / 2));
        macro_read[copy][bank] = rd_en[bank] && (rd_copy == 1'(copy));
        macro_address[copy][bank] = macro_we[copy][bank] ? write_address : rd_addr[8 * bank +: 8];
        macro_addr[copy][bank] = macro_address[copy][bank][6:0];
        macro_ce[copy][bank][0] = (macro_we[copy][bank] || macro_read[copy][bank]) && !macro_address[copy][bank][7];
        macro_ce[copy][bank][1] = (macro_we[copy][bank] || macro_read[copy][bank]) && macro_address[copy][bank][7];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      macro_wdata[bank] = wr_data[64 * (bank % 2) +: 64];
    end
  end

  // bank select registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rd_en[bank]) begin
        read_half_q[bank] <= rd_addr[8 * bank + 7];
      end
    end
    if (rd_en != '0) begin
      read_copy_q <= rd_copy;
    end
  end

  ccd_sram_sp u_copy0_bank0_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][0][0]),
    .we      (macro_we[0][0]),
    .addr    (macro_addr[0][0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[0][0][0])
  );

  ccd_sram_sp u_copy0_bank0_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][0][1]),
    .we      (macro_we[0][0]),
    .addr    (macro_addr[0][0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[0][0][1])
  );

  ccd_sram_sp u_copy0_bank1_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][1][0]),
    .we      (macro_we[0][1]),
    .addr    (macro_addr[0][1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[0][1][0])
  );

  ccd_sram_sp u_copy0_bank1_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][1][1]),
    .we      (macro_we[0][1]),
    .addr    (macro_addr[0][1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[0][1][1])
  );

  ccd_sram_sp u_copy0_bank2_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][2][0]),
    .we      (macro_we[0][2]),
    .addr    (macro_addr[0][2]),
    .wdata   (macro_wdata[2]),
    .rdata   (macro_rdata[0][2][0])
  );

  ccd_sram_sp u_copy0_bank2_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][2][1]),
    .we      (macro_we[0][2]),
    .addr    (macro_addr[0][2]),
    .wdata   (macro_wdata[2]),
    .rdata   (macro_rdata[0][2][1])
  );

  ccd_sram_sp u_copy0_bank3_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][3][0]),
    .we      (macro_we[0][3]),
    .addr    (macro_addr[0][3]),
    .wdata   (macro_wdata[3]),
    .rdata   (macro_rdata[0][3][0])
  );

  ccd_sram_sp u_copy0_bank3_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][3][1]),
    .we      (macro_we[0][3]),
    .addr    (macro_addr[0][3]),
    .wdata   (macro_wdata[3]),
    .rdata   (macro_rdata[0][3][1])
  );

  ccd_sram_sp u_copy1_bank0_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][0][0]),
    .we      (macro_we[1][0]),
    .addr    (macro_addr[1][0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[1][0][0])
  );

  ccd_sram_sp u_copy1_bank0_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][0][1]),
    .we      (macro_we[1][0]),
    .addr    (macro_addr[1][0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[1][0][1])
  );

  ccd_sram_sp u_copy1_bank1_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][1][0]),
    .we      (macro_we[1][1]),
    .addr    (macro_addr[1][1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[1][1][0])
  );

  ccd_sram_sp u_copy1_bank1_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][1][1]),
    .we      (macro_we[1][1]),
    .addr    (macro_addr[1][1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[1][1][1])
  );

  ccd_sram_sp u_copy1_bank2_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][2][0]),
    .we      (macro_we[1][2]),
    .addr    (macro_addr[1][2]),
    .wdata   (macro_wdata[2]),
    .rdata   (macro_rdata[1][2][0])
  );

  ccd_sram_sp u_copy1_bank2_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][2][1]),
    .we      (macro_we[1][2]),
    .addr    (macro_addr[1][2]),
    .wdata   (macro_wdata[2]),
    .rdata   (macro_rdata[1][2][1])
  );

  ccd_sram_sp u_copy1_bank3_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][3][0]),
    .we      (macro_we[1][3]),
    .addr    (macro_addr[1][3]),
    .wdata   (macro_wdata[3]),
    .rdata   (macro_rdata[1][3][0])
  );

  ccd_sram_sp u_copy1_bank3_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][3][1]),
    .we      (macro_we[1][3]),
    .addr    (macro_addr[1][3]),
    .wdata   (macro_wdata[3]),
    .rdata   (macro_rdata[1][3][1])
  );

  // no register between the macros and this multiplexer
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rd_data[64 * bank +: 64] = macro_rdata[read_copy_q][bank][read_half_q[bank]];
    end
  end

endmodule
