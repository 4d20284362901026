module ccd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // the only asynchronous clear in the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // keep the asynchronous assertion out of the setup window of synchronous reset users
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  assign rst = test_mode ? ~rst_n_in : ~stage4_q;

endmodule
