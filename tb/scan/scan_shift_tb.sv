`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10;
  localparam int WALK_GAP = 16;
  localparam int WALK_SPREAD = 5;

  logic shift_clock;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  wire [63:0] m_coh_tdata;
  wire [31:0] apb_prdata;
  wire s_new_tready;
  wire s_ref_tready;
  wire m_coh_tvalid;
  wire m_coh_tlast;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  int length [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int longest;
  int fill;
  int cycles;
  int failed;

  // both clocks run from one shift clock, since no chain crosses between them
  mahaleb_ccd dut (
    .clk          (shift_clock),
    .rst_n        (1'b1),
    .s_new_tdata  (128'd0),
    .s_new_tvalid (1'b0),
    .s_new_tlast  (1'b0),
    .s_new_tuser  (32'd0),
    .s_new_tready (s_new_tready),
    .s_ref_tdata  (128'd0),
    .s_ref_tvalid (1'b0),
    .s_ref_tlast  (1'b0),
    .s_ref_tready (s_ref_tready),
    .m_coh_tdata  (m_coh_tdata),
    .m_coh_tvalid (m_coh_tvalid),
    .m_coh_tlast  (m_coh_tlast),
    .m_coh_tready (1'b0),
    .pclk         (shift_clock),
    .presetn      (1'b1),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // 0011 repeated, then one walking 1 in zeros, both offset by chain so that swapped chains show
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < 0) begin
      return 1'b0;
    end
    if (cycle < fill) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return cycle == fill + WALK_GAP + WALK_SPREAD * chain;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift_tb: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      compared[chain] = 0;
    end
    fill = longest + 8;
    cycles = fill + WALK_GAP + WALK_SPREAD * CHAINS + longest + 8;
  end

  // shift
  // scan_in changes and scan_out is sampled at the falling edge. After rising edge t the last flop of a
  // chain of length L holds input t - L + 1, and its QN gives it back inverted once more for every flop,
  // so scan_out carries it inverted when L is odd.
  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    #(PERIOD / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stimulus(chain, 0);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain] + 1;
        expected = stimulus(chain, source) ^ length[chain][0];
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, cycle + 1);
      end
    end

    // summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, length[chain], length[chain][0] ? "inverting" : "non-inverting", compared[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift_tb: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan_shift_tb: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
