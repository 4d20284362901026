module ccd_resampler
  import ccd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          warp_valid,
  input  logic [6:0]                    warp_slot,
  input  logic [3:0]                    warp_group,
  input  logic                          warp_copy,
  input  logic                          warp_tag,
  input  logic                          warp_last,
  input  logic [LANES-1:0][17:0]        warp_line_offset,
  input  logic [LANES-1:0][17:0]        warp_pixel_offset,

  output logic                          new_rd_copy,
  output logic [3:0]                    new_rd_en,
  output logic [31:0]                   new_rd_addr,
  input  logic [255:0]                  new_rd_data,
  output logic                          ref_rd_copy,
  output logic [3:0]                    ref_rd_en,
  output logic [31:0]                   ref_rd_addr,
  input  logic [255:0]                  ref_rd_data,

  output logic                          read_last,
  output logic                          tag_read_addr,
  output logic                          tag_read_data,

  output logic                          pix_valid,
  output logic [6:0]                    pix_slot,
  output logic [3:0]                    pix_group,
  output logic                          pix_tag,
  output logic                          pix_last,
  output logic [LANES-1:0][31:0]        pix_new,
  output logic [LANES-1:0][31:0]        pix_ref
);

  typedef struct packed {
    logic [6:0] slot;
    logic [3:0] group;
    logic       tag;
    logic       last;
  } group_t;

  // registers are named after the cycle in which they hold their group, cycle 0 being the read
  group_t warp_info;
  group_t position_info_q;
  group_t info_c0;
  group_t info_c1;
  group_t info_c2;
  group_t info_c3;
  group_t info_c4;
  group_t info_c5;
  group_t info_c6;
  logic   position_valid_q;
  logic   valid_c0;
  logic   valid_c1;
  logic   valid_c2;
  logic   valid_c3;
  logic   valid_c4;
  logic   valid_c5;
  logic   valid_c6;
  logic   position_copy_q;

  assign warp_info.slot = warp_slot;
  assign warp_info.group = warp_group;
  assign warp_info.tag = warp_tag;
  assign warp_info.last = warp_last;

  // positions and shared base
  logic        [5:0]  line;
  logic        [5:0]  line_q;
  logic signed [19:0] position_y [LANES];
  logic signed [19:0] position_x [LANES];
  logic signed [19:0] position_y_q [LANES];
  logic signed [19:0] position_x_q [LANES];
  logic signed [11:0] floor_y;
  logic signed [11:0] floor_x;
  logic        [5:0]  base_y_q;
  logic        [4:0]  base_x_q;

  always_comb begin
    line = (warp_slot > 7'd63) ? 6'd63 : warp_slot[5:0];
    for (int lane = 0; lane < LANES; lane++) begin
      position_y[lane] = $signed({6'd0, line, 8'd0}) + 20'($signed(warp_line_offset[lane]));
      position_x[lane] = $signed({7'd0, warp_group, 1'(lane), 8'd0}) + 20'($signed(warp_pixel_offset[lane]));
    end
    floor_y = position_y[0][19:8];
    floor_x = position_x[0][19:8];
  end

  always_ff @(posedge clk) begin
    line_q <= line;
    position_y_q <= position_y;
    position_x_q <= position_x;
    position_copy_q <= warp_copy;
    if (floor_y < 12'sd0) begin
      base_y_q <= 6'd0;
    end else if (floor_y > 12'sd62) begin
      base_y_q <= 6'd62;
    end else begin
      base_y_q <= floor_y[5:0];
    end
    if (floor_x < 12'sd0) begin
      base_x_q <= 5'd0;
    end else if (floor_x > 12'sd29) begin
      base_x_q <= 5'd29;
    end else begin
      base_x_q <= floor_x[4:0];
    end
  end

  // fractions
  logic signed [19:0] rest_y [LANES];
  logic signed [19:0] rest_x [LANES];
  logic        [8:0]  fraction_y [LANES];
  logic        [8:0]  fraction_x [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rest_y[lane] = position_y_q[lane] - $signed({6'd0, base_y_q, 8'd0});
      rest_x[lane] = position_x_q[lane] - $signed({7'd0, base_x_q, 8'd0}) - $signed(20'(lane * 256));
      if (rest_y[lane] < 20'sd0) begin
        fraction_y[lane] = 9'd0;
      end else if (rest_y[lane] > 20'sd256) begin
        fraction_y[lane] = 9'd256;
      end else begin
        fraction_y[lane] = rest_y[lane][8:0];
      end
      if (rest_x[lane] < 20'sd0) begin
        fraction_x[lane] = 9'd0;
      end else if (rest_x[lane] > 20'sd256) begin
        fraction_x[lane] = 9'd256;
      end else begin
        fraction_x[lane] = rest_x[lane][8:0];
      end
    end
  end

  // read addresses
  // bank (p, w) holds line base_y or base_y + 1 and word first_word or first_word + 1
  logic [3:0] first_word;
  logic [5:0] next_line;
  logic [3:0] next_word;
  logic [5:0] bank_line [4];
  logic [3:0] bank_word [4];

  always_comb begin
    first_word = base_x_q[4:1];
    next_line = base_y_q + 6'd1;
    next_word = first_word + 4'd1;
    for (int bank = 0; bank < 4; bank++) begin
      bank_line[bank] = (base_y_q[0] == 1'(bank / 2)) ? base_y_q : next_line;
      bank_word[bank] = (first_word[0] == 1'(bank % 2)) ? first_word : next_word;
    end
  end

  logic [8:0] fraction_y_c0 [LANES];
  logic [8:0] fraction_x_c0 [LANES];
  logic       line_parity_c0;
  logic       word_parity_c0;
  logic       pixel_parity_c0;
  logic [1:0] reference_bank_c0;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      new_rd_addr[8 * bank +: 8] <= {bank_line[bank][5:1], bank_word[bank][3:1]};
      ref_rd_addr[8 * bank +: 8] <= {line_q[5:1], position_info_q.group[3:1]};
    end
    new_rd_copy <= position_copy_q;
    ref_rd_copy <= position_copy_q;
    fraction_y_c0 <= fraction_y;
    fraction_x_c0 <= fraction_x;
    line_parity_c0 <= base_y_q[0];
    word_parity_c0 <= first_word[0];
    pixel_parity_c0 <= base_x_q[0];
    reference_bank_c0 <= {line_q[0], position_info_q.group[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_rd_en <= '0;
      ref_rd_en <= '0;
    end else begin
      new_rd_en <= {4{position_valid_q}};
      ref_rd_en <= position_valid_q ? 4'(1 << {line_q[0], position_info_q.group[0]}) : 4'd0;
    end
  end

  // bank order and pixel alignment
  logic [63:0]  bank_data [4];
  logic [127:0] top_words;
  logic [127:0] bottom_words;
  logic [31:0]  top_pixels [3];
  logic [31:0]  bottom_pixels [3];
  logic         line_parity_c1;
  logic         word_parity_c1;
  logic         pixel_parity_c1;
  logic [1:0]   reference_bank_c1;
  logic [8:0]   fraction_y_c1 [LANES];
  logic [8:0]   fraction_x_c1 [LANES];

  always_ff @(posedge clk) begin
    line_parity_c1 <= line_parity_c0;
    word_parity_c1 <= word_parity_c0;
    pixel_parity_c1 <= pixel_parity_c0;
    reference_bank_c1 <= reference_bank_c0;
    fraction_y_c1 <= fraction_y_c0;
    fraction_x_c1 <= fraction_x_c0;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank] = new_rd_data[64 * bank +: 64];
    end
    top_words = {bank_data[{line_parity_c1, ~word_parity_c1}], bank_data[{line_parity_c1, word_parity_c1}]};
    bottom_words = {bank_data[{~line_parity_c1, ~word_parity_c1}], bank_data[{~line_parity_c1, word_parity_c1}]};
    for (int index = 0; index < 3; index++) begin
      top_pixels[index] = pixel_parity_c1 ? top_words[32 * index + 32 +: 32] : top_words[32 * index +: 32];
      bottom_pixels[index] = pixel_parity_c1 ? bottom_words[32 * index + 32 +: 32] : bottom_words[32 * index +: 32];
    end
  end

  logic [31:0] top_c2 [3];
  logic [31:0] bottom_c2 [3];
  logic [63:0] reference_c2;
  logic [8:0]  fraction_y_c2 [LANES];
  logic [8:0]  fraction_x_c2 [LANES];

  always_ff @(posedge clk) begin
    top_c2 <= top_pixels;
    bottom_c2 <= bottom_pixels;
    reference_c2 <= ref_rd_data[64 * reference_bank_c1 +: 64];
    fraction_y_c2 <= fraction_y_c1;
    fraction_x_c2 <= fraction_x_c1;
  end

  // horizontal interpolation
  logic signed [15:0] start_top_c3 [LANES][2];
  logic signed [15:0] start_bottom_c3 [LANES][2];
  logic signed [16:0] step_top_c3 [LANES][2];
  logic signed [16:0] step_bottom_c3 [LANES][2];
  logic        [8:0]  fraction_y_c3 [LANES];
  logic        [8:0]  fraction_x_c3 [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        start_top_c3[lane][part] <= $signed(top_c2[lane][16 * part +: 16]);
        start_bottom_c3[lane][part] <= $signed(bottom_c2[lane][16 * part +: 16]);
        step_top_c3[lane][part] <= 17'($signed(top_c2[lane + 1][16 * part +: 16])) - 17'($signed(top_c2[lane][16 * part +: 16]));
        step_bottom_c3[lane][part] <= 17'($signed(bottom_c2[lane + 1][16 * part +: 16])) - 17'($signed(bottom_c2[lane][16 * part +: 16]));
      end
    end
    fraction_y_c3 <= fraction_y_c2;
    fraction_x_c3 <= fraction_x_c2;
  end

  logic signed [24:0] top_c4 [LANES][2];
  logic signed [24:0] bottom_c4 [LANES][2];
  logic        [8:0]  fraction_y_c4 [LANES];

  // a (256 - FX) + b FX is formed as 256 a + (b - a) FX
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        top_c4[lane][part] <= 25'(start_top_c3[lane][part]) * 25'sd256
          + 25'(step_top_c3[lane][part] * $signed({1'b0, fraction_x_c3[lane]}));
        bottom_c4[lane][part] <= 25'(start_bottom_c3[lane][part]) * 25'sd256
          + 25'(step_bottom_c3[lane][part] * $signed({1'b0, fraction_x_c3[lane]}));
      end
    end
    fraction_y_c4 <= fraction_y_c3;
  end

  // vertical interpolation, rounding and clamp
  logic signed [33:0] upper_product_c5 [LANES][2];
  logic signed [33:0] lower_product_c5 [LANES][2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        upper_product_c5[lane][part] <= 34'(top_c4[lane][part] * $signed({1'b0, 9'd256 - fraction_y_c4[lane]}));
        lower_product_c5[lane][part] <= 34'(bottom_c4[lane][part] * $signed({1'b0, fraction_y_c4[lane]}));
      end
    end
  end

  logic signed [33:0] vertical_sum [LANES][2];
  logic signed [17:0] rounded [LANES][2];
  logic        [15:0] clamped [LANES][2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        vertical_sum[lane][part] = upper_product_c5[lane][part] + lower_product_c5[lane][part] + 34'sd32768;
        rounded[lane][part] = vertical_sum[lane][part][33:16];
        if (rounded[lane][part] < -18'sd32767) begin
          clamped[lane][part] = 16'h8001;
        end else if (rounded[lane][part] > 18'sd32767) begin
          clamped[lane][part] = 16'h7fff;
        end else begin
          clamped[lane][part] = rounded[lane][part][15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pix_new[lane] <= {clamped[lane][1], clamped[lane][0]};
    end
  end

  // reference pixels
  logic [15:0] reference_clamped [LANES][2];
  logic [31:0] reference_c3 [LANES];
  logic [31:0] reference_c4 [LANES];
  logic [31:0] reference_c5 [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        reference_clamped[lane][part] = reference_c2[32 * lane + 16 * part +: 16];
        if (reference_clamped[lane][part] == 16'h8000) begin
          reference_clamped[lane][part] = 16'h8001;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      reference_c3[lane] <= {reference_clamped[lane][1], reference_clamped[lane][0]};
    end
    reference_c4 <= reference_c3;
    reference_c5 <= reference_c4;
    for (int lane = 0; lane < LANES; lane++) begin
      pix_ref[lane] <= reference_c5[lane];
    end
  end

  // group pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid_q <= 1'b0;
      valid_c0 <= 1'b0;
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
    end else begin
      position_valid_q <= warp_valid;
      valid_c0 <= position_valid_q;
      valid_c1 <= valid_c0;
      valid_c2 <= valid_c1;
      valid_c3 <= valid_c2;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
    end
  end

  always_ff @(posedge clk) begin
    position_info_q <= warp_info;
    info_c0 <= position_info_q;
    info_c1 <= info_c0;
    info_c2 <= info_c1;
    info_c3 <= info_c2;
    info_c4 <= info_c3;
    info_c5 <= info_c4;
    info_c6 <= info_c5;
  end

  assign read_last = valid_c0 && info_c0.last;
  assign tag_read_addr = valid_c0 && info_c0.tag;
  assign tag_read_data = valid_c1 && info_c1.tag;

  assign pix_valid = valid_c6;
  assign pix_slot = info_c6.slot;
  assign pix_group = info_c6.group;
  assign pix_tag = info_c6.tag;
  assign pix_last = info_c6.last;

endmodule
