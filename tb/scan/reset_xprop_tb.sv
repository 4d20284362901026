`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam realtime CLK_PERIOD = 0.709;
  localparam realtime PCLK_PERIOD = 5.0;
  localparam realtime RESET_TIME = 100.0;
  localparam realtime SETTLE_TIME = 100.0;
  localparam realtime CHECK_TIME = 400.0;
  localparam int OUTPUTS = 7;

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

  string names [OUTPUTS] = '{"s_new_tready", "s_ref_tready", "m_coh_tvalid", "m_coh_tlast", "apb_pready", "apb_pslverr", "irq"};
  logic [OUTPUTS-1:0] controls;
  int unknown [OUTPUTS];
  int samples;
  int failed;
  bit checking;

  // every input known and idle, with the consumer stalled so that the output register must hold its own
  // reset value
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
    .m_coh_tready (1'b0),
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

  assign controls = {irq, apb_pslverr, apb_pready, m_coh_tlast, m_coh_tvalid, s_ref_tready, s_new_tready};

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // pclk starts off the clk grid, as the two are asynchronous
  initial begin
    pclk = 1'b0;
    #0.13;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always @(posedge clk or posedge pclk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            $display("reset_xprop_tb: %s unknown at %0t", names[index], $time);
          end
          unknown[index]++;
        end
      end
    end
  end

  // both resets from the first instant, released apart
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    checking = 1'b0;
    samples = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
    #(RESET_TIME);
    rst_n = 1'b1;
    #(PCLK_PERIOD * 1.3);
    presetn = 1'b1;
    #(SETTLE_TIME);
    checking = 1'b1;
    #(CHECK_TIME);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_xprop_tb: %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
      if (unknown[index] != 0) begin
        failed++;
      end
    end
    if (samples == 0 || failed != 0) begin
      $error("reset_xprop_tb: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("reset_xprop_tb: every control output known after reset");
    end
    $finish;
  end

endmodule
