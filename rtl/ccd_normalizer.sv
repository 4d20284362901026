module ccd_normalizer #(
  parameter bit REGISTERED_OUTPUT = 1'b1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [37:0] in_cr,
  input  logic signed [37:0] in_ci,
  input  logic        [36:0] in_pn,
  input  logic        [36:0] in_pr,
  output logic               out_valid,
  output logic        [15:0] out_g
);

  function automatic logic [31:0] isqrt(input logic [63:0] value);
    logic [31:0] root;
    logic [31:0] trial;
    root = '0;
    for (int position = 31; position >= 0; position--) begin
      trial = root | (32'd1 << position);
      if ({32'd0, trial} * {32'd0, trial} <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  // entries below 16 are never addressed because ap[16:15] is never zero
  function automatic logic [20:0] sa_entry(input int index);
    logic [31:0] root;
    root = isqrt(64'(index) << 35);
    return (index < 16) ? 21'd0 : root[20:0];
  endfunction

  function automatic logic [20:0] rb_entry(input int index);
    logic [31:0] root;
    root = isqrt((64'd1 << 46) / 64'(index));
    return root[20:0];
  endfunction

  function automatic logic [5:0] bitlen38(input logic [37:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < 38; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  // interpolation tables
  logic [20:0] sa_base [64];
  logic [14:0] sa_step [64];
  logic [20:0] rb_base [32];
  logic [14:0] rb_step [32];

  for (genvar k = 0; k < 64; k++) begin : g_sa_table
    localparam logic [20:0] BASE = sa_entry(k);
    localparam logic [20:0] NEXT = sa_entry(k + 1);
    localparam logic [20:0] STEP = NEXT - BASE;
    assign sa_base[k] = BASE;
    assign sa_step[k] = (k < 16) ? 15'd0 : STEP[14:0];
  end

  for (genvar k = 0; k < 32; k++) begin : g_rb_table
    localparam logic [20:0] BASE = rb_entry(k + 32);
    localparam logic [20:0] NEXT = rb_entry(k + 33);
    localparam logic [20:0] STEP = BASE - NEXT;
    assign rb_base[k] = BASE;
    assign rb_step[k] = STEP[14:0];
  end

  // stage 1: magnitudes and bit lengths
  logic        [37:0] abs_cr;
  logic        [37:0] abs_ci;
  logic               s1_valid;
  logic        [37:0] s1_ar;
  logic        [37:0] s1_ai;
  logic        [36:0] s1_pn;
  logic        [36:0] s1_pr;
  logic         [5:0] s1_lc;
  logic         [5:0] s1_ln;
  logic         [5:0] s1_lr;
  logic               s1_zero;

  always_comb begin
    abs_cr = in_cr[37] ? 38'(-in_cr) : 38'(in_cr);
    abs_ci = in_ci[37] ? 38'(-in_ci) : 38'(in_ci);
  end

  always_ff @(posedge clk) begin
    s1_ar <= abs_cr;
    s1_ai <= abs_ci;
    s1_pn <= in_pn;
    s1_pr <= in_pr;
    s1_lc <= bitlen38(abs_cr | abs_ci);
    s1_ln <= bitlen38({1'b0, in_pn});
    s1_lr <= bitlen38({1'b0, in_pr});
    s1_zero <= ((abs_cr | abs_ci) == '0) || (in_pn == '0) || (in_pr == '0);
  end

  // stage 2: normalize to 16 bits
  logic        [15:0] s2_cr;
  logic        [15:0] s2_ci;
  logic        [15:0] s2_pn;
  logic        [15:0] s2_pr;
  logic signed  [7:0] s2_e;
  logic               s2_zero;
  logic               s2_valid;

  // a right shift of the value times 2^16 covers both shift directions
  always_ff @(posedge clk) begin
    s2_cr <= 16'({s1_ar, 16'd0} >> s1_lc);
    s2_ci <= 16'({s1_ai, 16'd0} >> s1_lc);
    s2_pn <= 16'({s1_pn, 16'd0} >> s1_ln);
    s2_pr <= 16'({s1_pr, 16'd0} >> s1_lr);
    s2_e <= 8'(2 * int'(s1_lc) - int'(s1_ln) - int'(s1_lr));
    s2_zero <= s1_zero;
  end

  // stage 3: squared magnitude and power product
  logic        [32:0] s3_a;
  logic        [31:0] s3_b;
  logic signed  [7:0] s3_e;
  logic               s3_zero;
  logic               s3_valid;

  always_ff @(posedge clk) begin
    s3_a <= 33'(s2_cr * s2_cr) + 33'(s2_ci * s2_ci);
    s3_b <= s2_pn * s2_pr;
    s3_e <= s2_e;
    s3_zero <= s2_zero;
  end

  // stage 4: renormalize and split the exponent
  logic        [15:0] a16;
  logic        [15:0] b16;
  logic         [1:0] a_extra;
  logic               b_extra;
  logic signed  [8:0] exponent;
  logic        [15:0] s4_a16;
  logic        [15:0] s4_b16;
  logic               s4_p;
  logic signed  [7:0] s4_h;
  logic               s4_zero;
  logic               s4_valid;

  // A is at least 2^30 and B at least 2^30 unless the zero flag is set
  always_comb begin
    if (s3_a[32]) begin
      a16 = s3_a[32:17];
      a_extra = 2'd2;
    end else if (s3_a[31]) begin
      a16 = s3_a[31:16];
      a_extra = 2'd1;
    end else begin
      a16 = s3_a[30:15];
      a_extra = 2'd0;
    end
    if (s3_b[31]) begin
      b16 = s3_b[31:16];
      b_extra = 1'b1;
    end else begin
      b16 = s3_b[30:15];
      b_extra = 1'b0;
    end
    exponent = 9'(s3_e) + 9'(a_extra) - 9'(b_extra);
  end

  always_ff @(posedge clk) begin
    s4_a16 <= a16;
    s4_b16 <= b16;
    s4_p <= exponent[0];
    s4_h <= exponent[8:1];
    s4_zero <= s3_zero;
  end

  // stage 5: table interpolation
  logic        [16:0] ap;
  logic         [5:0] sa_index;
  logic         [4:0] rb_index;
  logic        [25:0] sa_product;
  logic        [24:0] rb_product;
  logic        [20:0] s5_sa;
  logic        [20:0] s5_rb;
  logic signed  [7:0] s5_s;
  logic               s5_zero;
  logic               s5_valid;

  always_comb begin
    ap = {1'b0, s4_a16} << s4_p;
    sa_index = ap[16:11];
    rb_index = s4_b16[14:10];
    sa_product = sa_step[sa_index] * ap[10:0];
    rb_product = rb_step[rb_index] * s4_b16[9:0];
  end

  always_ff @(posedge clk) begin
    s5_sa <= sa_base[sa_index] + 21'(sa_product[25:11]);
    s5_rb <= rb_base[rb_index] - 21'(rb_product[24:10]);
    s5_s <= 8'sd24 - s4_h;
    s5_zero <= s4_zero;
  end

  // stage 6: G = sa rb
  logic        [41:0] s6_g;
  logic         [5:0] s6_shift;
  logic               s6_clear;
  logic               s6_full;
  logic               s6_valid;

  always_ff @(posedge clk) begin
    s6_g <= s5_sa * s5_rb;
    s6_shift <= s5_s[5:0];
    s6_clear <= s5_zero || (s5_s >= 8'sd42);
    s6_full <= (s5_s <= 8'sd0);
  end

  // stage 7: shift and saturate
  logic        [41:0] shifted;
  logic        [15:0] g_next;

  always_comb begin
    shifted = s6_g >> s6_shift;
    if (s6_clear) begin
      g_next = 16'd0;
    end else if (s6_full || (shifted[41:16] != '0)) begin
      g_next = 16'hffff;
    end else begin
      g_next = shifted[15:0];
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // the caller can take the seventh register into its own output register
  if (REGISTERED_OUTPUT) begin : g_output_register
    logic        s7_valid;
    logic [15:0] s7_g;

    always_ff @(posedge clk) begin
      if (rst) begin
        s7_valid <= 1'b0;
      end else begin
        s7_valid <= s6_valid;
      end
    end

    always_ff @(posedge clk) begin
      s7_g <= g_next;
    end

    assign out_valid = s7_valid;
    assign out_g = s7_g;
  end else begin : g_output_open
    assign out_valid = s6_valid;
    assign out_g = g_next;
  end

endmodule
