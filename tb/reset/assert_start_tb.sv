`timescale 1ns / 1ps

module assert_start_tb;

  localparam realtime CLK_PERIOD = 0.709;
  localparam realtime PCLK_PERIOD = 5.0;
  localparam realtime RESET_TIME = 50.0;
  localparam realtime RUN_TIME = 200.0;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  wire s_new_tready;
  wire s_ref_tready;
  wire [63:0] m_coh_tdata;
  wire m_coh_tvalid;
  wire m_coh_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [15:0] scan_out;
  string fault;

  mahaleb_ccd dut (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .m_coh_tready (1'b1),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.13;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // both resets held from the first instant, longer than their minimum lengths
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_TIME);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("assert_start_tb: resets released at %0t", $time);
    #(RUN_TIME / 2);

    // +fault=NAME plants one fault after reset, which the named module's check must catch
    if ($value$plusargs("fault=%s", fault)) begin
      $display("assert_start_tb: fault %s planted at %0t", fault, $time);
      case (fault)
        "divider": begin
          force dut.u_correlator.pixel_done = ~dut.u_correlator.line_done;
        end
        "credits": begin
          force dut.u_stream_out.credits = 6'd0;
          force dut.u_stream_out.credit_take = 1'b1;
        end
        default: begin
          $fatal(1, "assert_start_tb: unknown fault %s", fault);
        end
      endcase
      repeat (4) @(posedge clk);
      release dut.u_correlator.pixel_done;
      release dut.u_stream_out.credits;
      release dut.u_stream_out.credit_take;
    end

    #(RUN_TIME / 2);
    $display("assert_start_tb: no check fired");
    $finish;
  end

endmodule
