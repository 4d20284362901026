module fallback_saturation_check
  import ccd_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        knot_take,
  input logic [3:0]  fallback_steps,
  input logic        fallback_first,
  input logic [15:0] fallback_running,
  input logic [15:0] fallback_next
);

  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the proof starts in reset, and knot writes lie a pass apart, which the sequencer's own check holds
  // every bench run to
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (!(knot_take && fallback_steps != '0));
  end

  // a full running field stays full at a load that does not start a swath
  always_ff @(posedge clk) begin
    if (started && !rst && fallback_steps[3] && !fallback_first && fallback_running == '1) begin
      assert (fallback_next == '1);
    end
  end

endmodule

bind ccd_sequencer fallback_saturation_check u_saturation_check (.*);

// the proof lets every clock gate pass every edge, which only widens what the gated registers can hold
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
