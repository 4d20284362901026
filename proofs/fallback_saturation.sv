// saturation of FALLBACK_COUNT's running field, proved on the sequencer alone, since no bench run
// reaches 65,535 fallbacks in a swath
module fallback_saturation_check
  import ccd_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        knot_take,
  input logic        fallback_take,
  input logic        fallback_first,
  input logic [15:0] fallback_running
);

  logic       started;
  logic [1:0] since_knot;

  initial started = 1'b0;
  initial since_knot = 2'd3;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (knot_take) begin
      since_knot <= '0;
    end else if (since_knot != 2'd3) begin
      since_knot <= since_knot + 2'd1;
    end
  end

  // assumptions: the proof starts in reset, and knot writes lie at least three cycles apart (idle,
  // upper knot, lower knot), which the sequencer's knot writer gives
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (since_knot < 2'd2) begin
      assume (!knot_take);
    end
  end

  // a full running field stays full at a load that does not start a swath
  always_ff @(posedge clk) begin
    if (started && !rst && !$past(rst) && $past(fallback_take) && !$past(fallback_first)
        && $past(fallback_running) == '1) begin
      assert (fallback_running == '1);
    end
  end

endmodule

bind ccd_sequencer fallback_saturation_check u_saturation_check (.*);

// the proof lets every clock gate pass every edge; the fields then take their input at every edge,
// which only widens what they can hold, so a full field that holds at every edge holds at a load
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
