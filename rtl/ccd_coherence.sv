module ccd_coherence
  import ccd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          pix_valid,
  input  logic [6:0]                    pix_slot,
  input  logic [3:0]                    pix_group,
  input  logic                          pix_tag,
  input  logic                          pix_last,
  input  logic [LANES-1:0][31:0]        pix_new,
  input  logic [LANES-1:0][31:0]        pix_ref,

  output logic                          norm_valid,
  output logic                          norm_second,
  output logic                          norm_tag,
  output logic                          norm_last,
  output logic [LANES-1:0][15:0]        norm_g
);

  typedef struct packed {
    logic [31:0] cre;
    logic [31:0] cim;
    logic [30:0] pn;
    logic [30:0] pr;
  } product_t;

  // powers are unsigned, and a negative update wraps back into range
  typedef struct packed {
    logic [34:0] cre;
    logic [34:0] cim;
    logic [33:0] pn;
    logic [33:0] pr;
  } column_t;

  typedef struct packed {
    logic [3:0] group;
    logic [2:0] ring;
    logic       first;
    logic       early;
    logic       emit;
    logic       tag;
    logic       last;
  } group_t;

  // registers are named after the cycle of the window latency table in which they hold their group
  group_t info_c7;
  group_t info_c8;
  group_t info_c9;
  group_t info_c10;
  logic   valid_c7;
  logic   valid_c8;
  logic   valid_c9;
  logic   valid_c10;

  // operands beside the multipliers
  // this register carries n and r from the resampler to the products, which are placed apart
  logic signed [15:0] new_i_c7 [LANES];
  logic signed [15:0] new_q_c7 [LANES];
  logic signed [15:0] ref_i_c7 [LANES];
  logic signed [15:0] ref_q_c7 [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_i_c7[lane] <= $signed(pix_new[lane][15:0]);
      new_q_c7[lane] <= $signed(pix_new[lane][31:16]);
      ref_i_c7[lane] <= $signed(pix_ref[lane][15:0]);
      ref_q_c7[lane] <= $signed(pix_ref[lane][31:16]);
    end
    info_c7.group <= pix_group;
    info_c7.ring <= 3'(pix_slot % 7'd5);
    info_c7.first <= (pix_slot == 7'd0);
    info_c7.early <= (pix_slot < 7'd5);
    info_c7.emit <= (pix_slot >= 7'd2);
    info_c7.tag <= pix_tag;
    info_c7.last <= pix_last;
  end

  // products
  logic signed [31:0] ii_c8 [LANES];
  logic signed [31:0] qq_c8 [LANES];
  logic signed [31:0] qi_c8 [LANES];
  logic signed [31:0] iq_c8 [LANES];
  logic        [29:0] new_ii_c8 [LANES];
  logic        [29:0] new_qq_c8 [LANES];
  logic        [29:0] ref_ii_c8 [LANES];
  logic        [29:0] ref_qq_c8 [LANES];

  // clamped I and Q keep every square below 2^30
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      ii_c8[lane] <= new_i_c7[lane] * ref_i_c7[lane];
      qq_c8[lane] <= new_q_c7[lane] * ref_q_c7[lane];
      qi_c8[lane] <= new_q_c7[lane] * ref_i_c7[lane];
      iq_c8[lane] <= new_i_c7[lane] * ref_q_c7[lane];
      new_ii_c8[lane] <= 30'(new_i_c7[lane] * new_i_c7[lane]);
      new_qq_c8[lane] <= 30'(new_q_c7[lane] * new_q_c7[lane]);
      ref_ii_c8[lane] <= 30'(ref_i_c7[lane] * ref_i_c7[lane]);
      ref_qq_c8[lane] <= 30'(ref_q_c7[lane] * ref_q_c7[lane]);
    end
  end

  product_t product_c9 [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_c9[lane].cre <= ii_c8[lane] + qq_c8[lane];
      product_c9[lane].cim <= qi_c8[lane] - iq_c8[lane];
      product_c9[lane].pn <= 31'(new_ii_c8[lane]) + 31'(new_qq_c8[lane]);
      product_c9[lane].pr <= 31'(ref_ii_c8[lane]) + 31'(ref_qq_c8[lane]);
    end
  end

  // products line store, a ring of five lines
  logic         line_read_en_c8;
  logic [6:0]   line_read_addr_c8;
  logic         line_write_en_c9;
  logic [6:0]   line_write_addr_c9;
  logic [255:0] line_read_word;
  logic [255:0] line_write_word;

  // slots 1 to 4 read the line of slot 0
  always_ff @(posedge clk) begin
    line_read_addr_c8 <= info_c7.early ? {3'd0, info_c7.group} : 7'(16 * info_c7.ring + info_c7.group);
    line_write_addr_c9 <= 7'(16 * info_c8.ring + info_c8.group);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_read_en_c8 <= 1'b0;
      line_write_en_c9 <= 1'b0;
    end else begin
      line_read_en_c8 <= valid_c7 && !info_c7.first;
      line_write_en_c9 <= valid_c8;
    end
  end

  assign line_write_word = {4'd0, product_c9[1], product_c9[0]};

  ccd_sram_2p u_products0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (line_read_en_c8),
    .rd_addr (line_read_addr_c8),
    .rd_data (line_read_word[64 * 0 +: 64]),
    .wr_en   (line_write_en_c9),
    .wr_addr (line_write_addr_c9),
    .wr_data (line_write_word[64 * 0 +: 64])
  );

  ccd_sram_2p u_products1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (line_read_en_c8),
    .rd_addr (line_read_addr_c8),
    .rd_data (line_read_word[64 * 1 +: 64]),
    .wr_en   (line_write_en_c9),
    .wr_addr (line_write_addr_c9),
    .wr_data (line_write_word[64 * 1 +: 64])
  );

  ccd_sram_2p u_products2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (line_read_en_c8),
    .rd_addr (line_read_addr_c8),
    .rd_data (line_read_word[64 * 2 +: 64]),
    .wr_en   (line_write_en_c9),
    .wr_addr (line_write_addr_c9),
    .wr_data (line_write_word[64 * 2 +: 64])
  );

  ccd_sram_2p u_products3 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (line_read_en_c8),
    .rd_addr (line_read_addr_c8),
    .rd_data (line_read_word[64 * 3 +: 64]),
    .wr_en   (line_write_en_c9),
    .wr_addr (line_write_addr_c9),
    .wr_data (line_write_word[64 * 3 +: 64])
  );

  // column sum update
  product_t oldest [LANES];
  column_t  delta_c10 [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      oldest[lane] = line_read_word[126 * lane +: 126];
    end
  end

  // CS(0) = 5 p(0) on the first slot
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (info_c9.first) begin
        delta_c10[lane].cre <= 35'($signed(product_c9[lane].cre)) * 35'sd5;
        delta_c10[lane].cim <= 35'($signed(product_c9[lane].cim)) * 35'sd5;
        delta_c10[lane].pn <= 34'(product_c9[lane].pn) * 34'd5;
        delta_c10[lane].pr <= 34'(product_c9[lane].pr) * 34'd5;
      end else begin
        delta_c10[lane].cre <= 35'($signed(product_c9[lane].cre)) - 35'($signed(oldest[lane].cre));
        delta_c10[lane].cim <= 35'($signed(product_c9[lane].cim)) - 35'($signed(oldest[lane].cim));
        delta_c10[lane].pn <= 34'(product_c9[lane].pn) - 34'(oldest[lane].pn);
        delta_c10[lane].pr <= 34'(product_c9[lane].pr) - 34'(oldest[lane].pr);
      end
    end
  end

  logic         sum_read_en_c9;
  logic [3:0]   sum_read_addr_c9;
  logic         sum_write_en_c11;
  logic [3:0]   sum_write_addr_c11;
  logic [319:0] sum_read_word;
  logic [319:0] sum_write_word;
  column_t      column_old [LANES];
  column_t      column_new [LANES];
  column_t      column_c11 [LANES];

  always_ff @(posedge clk) begin
    sum_read_addr_c9 <= info_c8.group;
    sum_write_addr_c11 <= info_c10.group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_read_en_c9 <= 1'b0;
      sum_write_en_c11 <= 1'b0;
    end else begin
      sum_read_en_c9 <= valid_c8 && !info_c8.first;
      sum_write_en_c11 <= valid_c10;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_old[lane] = sum_read_word[138 * lane +: 138];
      if (info_c10.first) begin
        column_new[lane] = delta_c10[lane];
      end else begin
        column_new[lane].cre = column_old[lane].cre + delta_c10[lane].cre;
        column_new[lane].cim = column_old[lane].cim + delta_c10[lane].cim;
        column_new[lane].pn = column_old[lane].pn + delta_c10[lane].pn;
        column_new[lane].pr = column_old[lane].pr + delta_c10[lane].pr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c10) begin
      column_c11 <= column_new;
    end
  end

  assign sum_write_word = {44'd0, column_c11[1], column_c11[0]};

  ccd_sram_2p u_sums0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sum_read_en_c9),
    .rd_addr ({3'd0, sum_read_addr_c9}),
    .rd_data (sum_read_word[64 * 0 +: 64]),
    .wr_en   (sum_write_en_c11),
    .wr_addr ({3'd0, sum_write_addr_c11}),
    .wr_data (sum_write_word[64 * 0 +: 64])
  );

  ccd_sram_2p u_sums1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sum_read_en_c9),
    .rd_addr ({3'd0, sum_read_addr_c9}),
    .rd_data (sum_read_word[64 * 1 +: 64]),
    .wr_en   (sum_write_en_c11),
    .wr_addr ({3'd0, sum_write_addr_c11}),
    .wr_data (sum_write_word[64 * 1 +: 64])
  );

  ccd_sram_2p u_sums2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sum_read_en_c9),
    .rd_addr ({3'd0, sum_read_addr_c9}),
    .rd_data (sum_read_word[64 * 2 +: 64]),
    .wr_en   (sum_write_en_c11),
    .wr_addr ({3'd0, sum_write_addr_c11}),
    .wr_data (sum_write_word[64 * 2 +: 64])
  );

  ccd_sram_2p u_sums3 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sum_read_en_c9),
    .rd_addr ({3'd0, sum_read_addr_c9}),
    .rd_data (sum_read_word[64 * 3 +: 64]),
    .wr_en   (sum_write_en_c11),
    .wr_addr ({3'd0, sum_write_addr_c11}),
    .wr_data (sum_write_word[64 * 3 +: 64])
  );

  ccd_sram_2p u_sums4 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sum_read_en_c9),
    .rd_addr ({3'd0, sum_read_addr_c9}),
    .rd_data (sum_read_word[64 * 4 +: 64]),
    .wr_en   (sum_write_en_c11),
    .wr_addr ({3'd0, sum_write_addr_c11}),
    .wr_data (sum_write_word[64 * 4 +: 64])
  );

  // box sum window
  // a group is summed when the next one arrives, and group 15 one cycle after its own arrival
  column_t    middle_c11 [LANES];
  column_t    left_c11 [LANES];
  group_t     right_info_c11;
  group_t     middle_info_c11;
  logic       box_go_c11;
  logic       pending_last_group;
  logic       window_shift;

  assign window_shift = valid_c10 || pending_last_group;

  always_ff @(posedge clk) begin
    if (valid_c10) begin
      right_info_c11 <= info_c10;
    end
    if (window_shift) begin
      middle_c11 <= column_c11;
      left_c11 <= middle_c11;
      middle_info_c11 <= right_info_c11;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_last_group <= 1'b0;
      box_go_c11 <= 1'b0;
    end else begin
      pending_last_group <= valid_c10 && (info_c10.group == 4'd15);
      box_go_c11 <= (valid_c10 && (info_c10.group != 4'd0)) || pending_last_group;
    end
  end

  // horizontal box sums with edge replication
  typedef struct packed {
    logic [36:0] cre;
    logic [36:0] cim;
    logic [35:0] pn;
    logic [35:0] pr;
  } partial_t;

  typedef struct packed {
    logic [37:0] cre;
    logic [37:0] cim;
    logic [36:0] pn;
    logic [36:0] pr;
  } box_t;

  column_t  edge_left;
  column_t  inner_left;
  column_t  inner_right;
  column_t  edge_right;
  partial_t inner;
  partial_t inner_c12;
  column_t  edge_left_c12;
  column_t  edge_right_c12;
  logic     box_valid_c12;
  logic     box_second_c12;
  logic     box_tag_c12;
  logic     box_last_c12;

  always_comb begin
    if (middle_info_c11.group == 4'd0) begin
      edge_left = middle_c11[0];
      inner_left = middle_c11[0];
    end else begin
      edge_left = left_c11[0];
      inner_left = left_c11[1];
    end
    if (middle_info_c11.group == 4'd15) begin
      inner_right = middle_c11[1];
      edge_right = middle_c11[1];
    end else begin
      inner_right = column_c11[0];
      edge_right = column_c11[1];
    end
    inner.cre = 37'($signed(inner_left.cre)) + 37'($signed(middle_c11[0].cre))
      + 37'($signed(middle_c11[1].cre)) + 37'($signed(inner_right.cre));
    inner.cim = 37'($signed(inner_left.cim)) + 37'($signed(middle_c11[0].cim))
      + 37'($signed(middle_c11[1].cim)) + 37'($signed(inner_right.cim));
    inner.pn = 36'(inner_left.pn) + 36'(middle_c11[0].pn) + 36'(middle_c11[1].pn) + 36'(inner_right.pn);
    inner.pr = 36'(inner_left.pr) + 36'(middle_c11[0].pr) + 36'(middle_c11[1].pr) + 36'(inner_right.pr);
  end

  always_ff @(posedge clk) begin
    inner_c12 <= inner;
    edge_left_c12 <= edge_left;
    edge_right_c12 <= edge_right;
    box_second_c12 <= middle_info_c11.group[0];
    box_tag_c12 <= right_info_c11.tag;
    box_last_c12 <= middle_info_c11.last;
  end

  box_t box_c13 [LANES];
  logic box_valid_c13;
  logic box_second_c13;
  logic box_tag_c13;
  logic box_last_c13;

  always_ff @(posedge clk) begin
    box_c13[0].cre <= 38'($signed(inner_c12.cre)) + 38'($signed(edge_left_c12.cre));
    box_c13[0].cim <= 38'($signed(inner_c12.cim)) + 38'($signed(edge_left_c12.cim));
    box_c13[0].pn <= 37'(inner_c12.pn) + 37'(edge_left_c12.pn);
    box_c13[0].pr <= 37'(inner_c12.pr) + 37'(edge_left_c12.pr);
    box_c13[1].cre <= 38'($signed(inner_c12.cre)) + 38'($signed(edge_right_c12.cre));
    box_c13[1].cim <= 38'($signed(inner_c12.cim)) + 38'($signed(edge_right_c12.cim));
    box_c13[1].pn <= 37'(inner_c12.pn) + 37'(edge_right_c12.pn);
    box_c13[1].pr <= 37'(inner_c12.pr) + 37'(edge_right_c12.pr);
    box_second_c13 <= box_second_c12;
    box_tag_c13 <= box_tag_c12;
    box_last_c13 <= box_last_c12;
  end

  // normalizer lanes
  // the seventh register of a group is the pair register or the output register in the stream output,
  // which puts the later group of a beat on m_coh in cycle 21
  logic [LANES-1:0] lane_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ccd_normalizer #(
      .REGISTERED_OUTPUT (1'b0)
    ) u_normalizer (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (box_valid_c13),
      .in_cr     ($signed(box_c13[lane].cre)),
      .in_ci     ($signed(box_c13[lane].cim)),
      .in_pn     (box_c13[lane].pn),
      .in_pr     (box_c13[lane].pr),
      .out_valid (lane_valid[lane]),
      .out_g     (norm_g[lane])
    );
  end

  logic [2:0] side_c14;
  logic [2:0] side_c15;
  logic [2:0] side_c16;
  logic [2:0] side_c17;
  logic [2:0] side_c18;
  logic [2:0] side_c19;

  always_ff @(posedge clk) begin
    side_c14 <= {box_second_c13, box_tag_c13, box_last_c13};
    side_c15 <= side_c14;
    side_c16 <= side_c15;
    side_c17 <= side_c16;
    side_c18 <= side_c17;
    side_c19 <= side_c18;
  end

  assign norm_valid = lane_valid[0];
  assign norm_second = side_c19[2];
  assign norm_tag = side_c19[1];
  assign norm_last = side_c19[0];

  // group pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c7 <= 1'b0;
      valid_c8 <= 1'b0;
      valid_c9 <= 1'b0;
      valid_c10 <= 1'b0;
      box_valid_c12 <= 1'b0;
      box_valid_c13 <= 1'b0;
    end else begin
      valid_c7 <= pix_valid;
      valid_c8 <= valid_c7;
      valid_c9 <= valid_c8;
      valid_c10 <= valid_c9;
      box_valid_c12 <= box_go_c11 && middle_info_c11.emit;
      box_valid_c13 <= box_valid_c12;
    end
  end

  always_ff @(posedge clk) begin
    info_c8 <= info_c7;
    info_c9 <= info_c8;
    info_c10 <= info_c9;
  end

endmodule
