module ccd_warp
  import ccd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          issue_valid,
  input  logic [6:0]                    issue_slot,
  input  logic [3:0]                    issue_group,
  input  logic                          issue_copy,
  input  logic                          issue_tag,
  input  logic                          issue_last,

  input  logic signed [15:0]            knot_u_line,
  input  logic signed [15:0]            knot_u_pixel,
  input  logic signed [15:0]            knot_l_line,
  input  logic signed [15:0]            knot_l_pixel,
  input  logic signed [15:0]            knot_lu_line,
  input  logic signed [15:0]            knot_lu_pixel,
  input  logic signed [15:0]            knot_ll_line,
  input  logic signed [15:0]            knot_ll_pixel,
  input  logic signed [15:0]            knot_pl_line,
  input  logic signed [15:0]            knot_pl_pixel,
  input  logic signed [15:0]            knot_pll_line,
  input  logic signed [15:0]            knot_pll_pixel,

  output logic                          warp_valid,
  output logic [6:0]                    warp_slot,
  output logic [3:0]                    warp_group,
  output logic                          warp_copy,
  output logic                          warp_tag,
  output logic                          warp_last,
  output logic [LANES-1:0][17:0]        warp_line_offset,
  output logic [LANES-1:0][17:0]        warp_pixel_offset
);

  typedef struct packed {
    logic [6:0] slot;
    logic [3:0] group;
    logic       copy;
    logic       tag;
    logic       last;
  } issue_t;

  issue_t issue;
  issue_t knot_issue_q;
  issue_t edge_issue_q;
  issue_t slope_issue_q;
  issue_t offset_issue_q;
  logic   knot_valid_q;
  logic   edge_valid_q;
  logic   slope_valid_q;
  logic   offset_valid_q;

  assign issue.slot = issue_slot;
  assign issue.group = issue_group;
  assign issue.copy = issue_copy;
  assign issue.tag = issue_tag;
  assign issue.last = issue_last;

  // knots of the line pair
  // take the knots with the issue because they can change after the last issue of a pass
  logic        [5:0] line;
  logic              upper;
  logic signed [15:0] knot_line [4];
  logic signed [15:0] knot_pixel [4];
  logic signed [15:0] knot_line_q [4];
  logic signed [15:0] knot_pixel_q [4];
  logic        [5:0] ty_q;

  always_comb begin
    line = (issue_slot > 7'd63) ? 6'd63 : issue_slot[5:0];
    upper = (line < 6'd16);
    if (upper) begin
      knot_line[0] = knot_pll_line;
      knot_line[1] = knot_pl_line;
      knot_line[2] = knot_lu_line;
      knot_line[3] = knot_u_line;
      knot_pixel[0] = knot_pll_pixel;
      knot_pixel[1] = knot_pl_pixel;
      knot_pixel[2] = knot_lu_pixel;
      knot_pixel[3] = knot_u_pixel;
    end else begin
      knot_line[0] = knot_lu_line;
      knot_line[1] = knot_u_line;
      knot_line[2] = knot_ll_line;
      knot_line[3] = knot_l_line;
      knot_pixel[0] = knot_lu_pixel;
      knot_pixel[1] = knot_u_pixel;
      knot_pixel[2] = knot_ll_pixel;
      knot_pixel[3] = knot_l_pixel;
    end
  end

  always_ff @(posedge clk) begin
    knot_line_q <= knot_line;
    knot_pixel_q <= knot_pixel;
    ty_q <= upper ? line + 6'd16 : line - 6'd16;
  end

  // vertical interpolation at the left and own knot columns
  logic signed [6:0]  weight_top;
  logic signed [6:0]  weight_bottom;
  logic signed [22:0] left_line_q;
  logic signed [22:0] right_line_q;
  logic signed [22:0] left_pixel_q;
  logic signed [22:0] right_pixel_q;

  assign weight_top = 7'sd32 - $signed({1'b0, ty_q});
  assign weight_bottom = $signed({1'b0, ty_q});

  always_ff @(posedge clk) begin
    left_line_q <= 23'(knot_line_q[0] * weight_top) + 23'(knot_line_q[2] * weight_bottom);
    right_line_q <= 23'(knot_line_q[1] * weight_top) + 23'(knot_line_q[3] * weight_bottom);
    left_pixel_q <= 23'(knot_pixel_q[0] * weight_top) + 23'(knot_pixel_q[2] * weight_bottom);
    right_pixel_q <= 23'(knot_pixel_q[1] * weight_top) + 23'(knot_pixel_q[3] * weight_bottom);
  end

  // slope along the line
  logic signed [23:0] slope_line_q;
  logic signed [23:0] slope_pixel_q;
  logic signed [27:0] base_line_q;
  logic signed [27:0] base_pixel_q;

  always_ff @(posedge clk) begin
    slope_line_q <= 24'(right_line_q) - 24'(left_line_q);
    slope_pixel_q <= 24'(right_pixel_q) - 24'(left_pixel_q);
    base_line_q <= 28'(left_line_q) * 28'sd32 + 28'sd512;
    base_pixel_q <= 28'(left_pixel_q) * 28'sd32 + 28'sd512;
  end

  // offset at each lane's own pixel
  // partial terms may wrap, but the full sum fits 28 bits for any knots
  logic signed [6:0]  sx [LANES];
  logic signed [27:0] sum_line [LANES];
  logic signed [27:0] sum_pixel [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sx[lane] = $signed({2'b00, slope_issue_q.group, 1'(lane)}) + 7'sd16;
      sum_line[lane] = base_line_q + 28'(slope_line_q * sx[lane]);
      sum_pixel[lane] = base_pixel_q + 28'(slope_pixel_q * sx[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      warp_line_offset[lane] <= sum_line[lane][27:10];
      warp_pixel_offset[lane] <= sum_pixel[lane][27:10];
    end
  end

  // issue pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      knot_valid_q <= 1'b0;
      edge_valid_q <= 1'b0;
      slope_valid_q <= 1'b0;
      offset_valid_q <= 1'b0;
    end else begin
      knot_valid_q <= issue_valid;
      edge_valid_q <= knot_valid_q;
      slope_valid_q <= edge_valid_q;
      offset_valid_q <= slope_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    knot_issue_q <= issue;
    edge_issue_q <= knot_issue_q;
    slope_issue_q <= edge_issue_q;
    offset_issue_q <= slope_issue_q;
  end

  assign warp_valid = offset_valid_q;
  assign warp_slot = offset_issue_q.slot;
  assign warp_group = offset_issue_q.group;
  assign warp_copy = offset_issue_q.copy;
  assign warp_tag = offset_issue_q.tag;
  assign warp_last = offset_issue_q.last;

endmodule
