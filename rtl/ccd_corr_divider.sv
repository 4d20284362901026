module ccd_corr_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [17:0] slope,
  input  logic signed [18:0] curvature,
  input  logic               level,
  output logic               done,
  output logic signed [8:0]  delta
);

  logic        busy;
  logic [2:0]  count;
  logic [23:0] remainder;
  logic [24:0] divisor;
  logic [7:0]  quotient;
  logic        negate;
  logic        flat;

  logic [17:0] slope_magnitude;
  logic [18:0] curvature_magnitude;
  logic        fits;

  assign slope_magnitude = slope[17] ? 18'(-slope) : 18'(slope);
  assign curvature_magnitude = curvature[18] ? 19'(-curvature) : 19'(curvature);
  assign fits = {1'b0, remainder} >= divisor;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 3'd7;
    end else begin
      done <= busy && (count == 3'd0);
      if (busy && count == 3'd0) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count - 3'd1;
      end
    end
  end

  // restoring division of 128 |N| by |D|, quotient bit 7 first. level (a neighbour's
  // score equal to the peak's) gives delta 0; it covers D = 0, since the peak is the
  // largest of the 25 scores, so D = 0 only when both neighbours are level with it
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {slope_magnitude[16:0], 7'd0};
      divisor <= {curvature_magnitude[17:0], 7'd0};
      quotient <= '0;
      negate <= !slope[17] && (slope != '0);
      flat <= level;
    end else if (busy) begin
      if (fits) begin
        remainder <= remainder - divisor[23:0];
      end
      divisor <= divisor >> 1;
      quotient <= {quotient[6:0], fits};
    end
  end

  assign delta = flat ? 9'sd0 : negate ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});

endmodule
