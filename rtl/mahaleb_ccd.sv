module mahaleb_ccd
  import ccd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_new_tdata,
  input  logic         s_new_tvalid,
  input  logic         s_new_tlast,
  input  logic [31:0]  s_new_tuser,
  output logic         s_new_tready,

  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tvalid,
  input  logic         s_ref_tlast,
  output logic         s_ref_tready,

  output logic [63:0]  m_coh_tdata,
  output logic         m_coh_tvalid,
  output logic         m_coh_tlast,
  input  logic         m_coh_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;
  logic prst;

  // stream inputs
  logic         new_wr_en;
  logic         new_wr_copy;
  logic [5:0]   new_wr_line;
  logic [2:0]   new_wr_beat;
  logic [127:0] new_wr_data;
  logic         new_tile_open;
  logic         new_tile_start;
  logic         new_tile_end;
  logic         new_tile_fault;
  logic [3:0]   new_amp_shift;
  logic [31:0]  new_prior;
  logic signed [3:0] new_prior_line;
  logic signed [3:0] new_prior_pixel;
  logic         new_prior_clamped;
  logic         new_chip_valid;
  logic         new_chip_index;
  logic [4:0]   new_chip_row;
  logic [2:0]   new_chip_slot;
  logic         new_chip_last;
  logic [31:0]  new_chip_amp;

  logic         ref_wr_en;
  logic         ref_wr_copy;
  logic [5:0]   ref_wr_line;
  logic [2:0]   ref_wr_beat;
  logic [127:0] ref_wr_data;
  logic         ref_tile_open;
  logic         ref_tile_start;
  logic         ref_tile_end;
  logic         ref_tile_fault;
  logic [3:0]   ref_amp_shift;
  logic         ref_chip_valid;
  logic         ref_chip_index;
  logic [4:0]   ref_chip_row;
  logic [2:0]   ref_chip_slot;
  logic         ref_chip_last;
  logic [31:0]  ref_chip_amp;

  // correlator
  logic         corr_done;
  logic         knot_valid;
  logic [63:0]  knot_upper;
  logic [63:0]  knot_lower;
  logic         knot_take;
  logic [15:0]  score_min;

  // warp grid
  logic         grid_load_req;
  logic [7:0]   grid_load_addr;
  logic         grid_write_req;
  logic [7:0]   grid_write_addr;
  logic [63:0]  grid_write_data;
  logic         grid_write_grant;
  logic         grid_read_req;
  logic [7:0]   grid_read_addr;
  logic         grid_read_grant;
  logic [63:0]  grid_rd_data;

  // pass issue and knots
  logic         issue_valid;
  logic [6:0]   issue_slot;
  logic [3:0]   issue_group;
  logic         issue_copy;
  logic         issue_tag;
  logic         issue_last;
  logic         credit_avail;
  logic signed [15:0] knot_u_line;
  logic signed [15:0] knot_u_pixel;
  logic signed [15:0] knot_l_line;
  logic signed [15:0] knot_l_pixel;
  logic signed [15:0] knot_lu_line;
  logic signed [15:0] knot_lu_pixel;
  logic signed [15:0] knot_ll_line;
  logic signed [15:0] knot_ll_pixel;
  logic signed [15:0] knot_pl_line;
  logic signed [15:0] knot_pl_pixel;
  logic signed [15:0] knot_pll_line;
  logic signed [15:0] knot_pll_pixel;

  // pixel pipeline
  logic         warp_valid;
  logic [6:0]   warp_slot;
  logic [3:0]   warp_group;
  logic         warp_copy;
  logic         warp_tag;
  logic         warp_last;
  logic [LANES-1:0][17:0] warp_line_offset;
  logic [LANES-1:0][17:0] warp_pixel_offset;
  logic         new_rd_copy;
  logic [3:0]   new_rd_en;
  logic [31:0]  new_rd_addr;
  logic [255:0] new_rd_data;
  logic         ref_rd_copy;
  logic [3:0]   ref_rd_en;
  logic [31:0]  ref_rd_addr;
  logic [255:0] ref_rd_data;
  logic         read_last;
  logic         tag_read_addr;
  logic         tag_read_data;
  logic         pix_valid;
  logic [6:0]   pix_slot;
  logic [3:0]   pix_group;
  logic         pix_tag;
  logic         pix_last;
  logic [LANES-1:0][31:0] pix_new;
  logic [LANES-1:0][31:0] pix_ref;
  logic         norm_valid;
  logic         norm_second;
  logic         norm_tag;
  logic         norm_last;
  logic [LANES-1:0][15:0] norm_g;
  logic         tag_window_out;
  logic         tile_out_done;

  // register commands
  logic [EVENT_BITS-1:0] events;
  logic         commit_waiting;
  logic         cmd_start;
  logic         cmd_abort;
  logic [1:0]   cmd_kind;
  logic [3:0]   cmd_amp_shift;
  logic [15:0]  cmd_score_min;
  logic [6:0]   cmd_tiles_per_row;
  logic         cmd_swath;
  logic [EVENT_BITS-1:0] cmd_clear;
  logic [9:0]   cmd_address;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  ccd_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ccd_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // front end
  ccd_stream_in #(.NEW_PASS(1'b1)) u_stream_new (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_tdata       (s_new_tdata),
    .s_tvalid      (s_new_tvalid),
    .s_tlast       (s_new_tlast),
    .s_tuser       (s_new_tuser),
    .s_tready      (s_new_tready),
    .wr_en         (new_wr_en),
    .wr_copy       (new_wr_copy),
    .wr_line       (new_wr_line),
    .wr_beat       (new_wr_beat),
    .wr_data       (new_wr_data),
    .tile_open     (new_tile_open),
    .tile_start    (new_tile_start),
    .tile_end      (new_tile_end),
    .tile_fault    (new_tile_fault),
    .amp_shift     (new_amp_shift),
    .prior         (new_prior),
    .prior_line    (new_prior_line),
    .prior_pixel   (new_prior_pixel),
    .prior_clamped (new_prior_clamped),
    .chip_valid    (new_chip_valid),
    .chip_index    (new_chip_index),
    .chip_row      (new_chip_row),
    .chip_slot     (new_chip_slot),
    .chip_last     (new_chip_last),
    .chip_amp      (new_chip_amp)
  );

  ccd_stream_in #(.NEW_PASS(1'b0)) u_stream_ref (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_tdata       (s_ref_tdata),
    .s_tvalid      (s_ref_tvalid),
    .s_tlast       (s_ref_tlast),
    .s_tuser       ('0),
    .s_tready      (s_ref_tready),
    .wr_en         (ref_wr_en),
    .wr_copy       (ref_wr_copy),
    .wr_line       (ref_wr_line),
    .wr_beat       (ref_wr_beat),
    .wr_data       (ref_wr_data),
    .tile_open     (ref_tile_open),
    .tile_start    (ref_tile_start),
    .tile_end      (ref_tile_end),
    .tile_fault    (ref_tile_fault),
    .amp_shift     (ref_amp_shift),
    .prior         (),
    .prior_line    (),
    .prior_pixel   (),
    .prior_clamped (),
    .chip_valid    (ref_chip_valid),
    .chip_index    (ref_chip_index),
    .chip_row      (ref_chip_row),
    .chip_slot     (ref_chip_slot),
    .chip_last     (ref_chip_last),
    .chip_amp      (ref_chip_amp)
  );

  ccd_tile_buffer u_tb_new (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (new_wr_en),
    .wr_copy (new_wr_copy),
    .wr_line (new_wr_line),
    .wr_beat (new_wr_beat),
    .wr_data (new_wr_data),
    .rd_copy (new_rd_copy),
    .rd_en   (new_rd_en),
    .rd_addr (new_rd_addr),
    .rd_data (new_rd_data)
  );

  ccd_tile_buffer u_tb_ref (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (ref_wr_en),
    .wr_copy (ref_wr_copy),
    .wr_line (ref_wr_line),
    .wr_beat (ref_wr_beat),
    .wr_data (ref_wr_data),
    .rd_copy (ref_rd_copy),
    .rd_en   (ref_rd_en),
    .rd_addr (ref_rd_addr),
    .rd_data (ref_rd_data)
  );

  ccd_correlator u_correlator (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .new_tile_start    (new_tile_start),
    .new_tile_end      (new_tile_end),
    .new_tile_fault    (new_tile_fault),
    .new_prior         (new_prior),
    .new_prior_line    (new_prior_line),
    .new_prior_pixel   (new_prior_pixel),
    .new_prior_clamped (new_prior_clamped),
    .new_chip_valid    (new_chip_valid),
    .new_chip_index    (new_chip_index),
    .new_chip_row      (new_chip_row),
    .new_chip_slot     (new_chip_slot),
    .new_chip_last     (new_chip_last),
    .new_chip_amp      (new_chip_amp),
    .ref_tile_start    (ref_tile_start),
    .ref_tile_end      (ref_tile_end),
    .ref_tile_fault    (ref_tile_fault),
    .ref_chip_valid    (ref_chip_valid),
    .ref_chip_index    (ref_chip_index),
    .ref_chip_row      (ref_chip_row),
    .ref_chip_slot     (ref_chip_slot),
    .ref_chip_last     (ref_chip_last),
    .ref_chip_amp      (ref_chip_amp),
    .score_min         (score_min),
    .corr_done         (corr_done),
    .knot_valid        (knot_valid),
    .knot_upper        (knot_upper),
    .knot_lower        (knot_lower),
    .knot_take         (knot_take)
  );

  // control
  ccd_warp_grid u_warp_grid (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_req    (grid_load_req),
    .load_addr   (grid_load_addr),
    .write_req   (grid_write_req),
    .write_addr  (grid_write_addr),
    .write_data  (grid_write_data),
    .write_grant (grid_write_grant),
    .read_req    (grid_read_req),
    .read_addr   (grid_read_addr),
    .read_grant  (grid_read_grant),
    .rd_data     (grid_rd_data)
  );

  ccd_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .new_tile_start    (new_tile_start),
    .new_tile_end      (new_tile_end),
    .new_tile_fault    (new_tile_fault),
    .new_tile_open     (new_tile_open),
    .new_amp_shift     (new_amp_shift),
    .ref_tile_start    (ref_tile_start),
    .ref_tile_end      (ref_tile_end),
    .ref_tile_fault    (ref_tile_fault),
    .ref_tile_open     (ref_tile_open),
    .ref_amp_shift     (ref_amp_shift),
    .corr_done         (corr_done),
    .knot_valid        (knot_valid),
    .knot_upper        (knot_upper),
    .knot_lower        (knot_lower),
    .knot_take         (knot_take),
    .score_min         (score_min),
    .grid_load_req     (grid_load_req),
    .grid_load_addr    (grid_load_addr),
    .grid_write_req    (grid_write_req),
    .grid_write_addr   (grid_write_addr),
    .grid_write_data   (grid_write_data),
    .grid_write_grant  (grid_write_grant),
    .grid_read_req     (grid_read_req),
    .grid_read_addr    (grid_read_addr),
    .grid_read_grant   (grid_read_grant),
    .grid_rd_data      (grid_rd_data),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_group       (issue_group),
    .issue_copy        (issue_copy),
    .issue_tag         (issue_tag),
    .issue_last        (issue_last),
    .credit_avail      (credit_avail),
    .knot_u_line       (knot_u_line),
    .knot_u_pixel      (knot_u_pixel),
    .knot_l_line       (knot_l_line),
    .knot_l_pixel      (knot_l_pixel),
    .knot_lu_line      (knot_lu_line),
    .knot_lu_pixel     (knot_lu_pixel),
    .knot_ll_line      (knot_ll_line),
    .knot_ll_pixel     (knot_ll_pixel),
    .knot_pl_line      (knot_pl_line),
    .knot_pl_pixel     (knot_pl_pixel),
    .knot_pll_line     (knot_pll_line),
    .knot_pll_pixel    (knot_pll_pixel),
    .read_last         (read_last),
    .tag_read_addr     (tag_read_addr),
    .tag_read_data     (tag_read_data),
    .tag_window_out    (tag_window_out),
    .tile_out_done     (tile_out_done),
    .events            (events),
    .commit_waiting    (commit_waiting),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .cmd_kind          (cmd_kind),
    .cmd_amp_shift     (cmd_amp_shift),
    .cmd_score_min     (cmd_score_min),
    .cmd_tiles_per_row (cmd_tiles_per_row),
    .cmd_swath         (cmd_swath),
    .cmd_clear         (cmd_clear),
    .cmd_address       (cmd_address),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata)
  );

  // pixel pipeline
  ccd_warp u_warp (
    .clk               (clk),
    .rst               (rst),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_group       (issue_group),
    .issue_copy        (issue_copy),
    .issue_tag         (issue_tag),
    .issue_last        (issue_last),
    .knot_u_line       (knot_u_line),
    .knot_u_pixel      (knot_u_pixel),
    .knot_l_line       (knot_l_line),
    .knot_l_pixel      (knot_l_pixel),
    .knot_lu_line      (knot_lu_line),
    .knot_lu_pixel     (knot_lu_pixel),
    .knot_ll_line      (knot_ll_line),
    .knot_ll_pixel     (knot_ll_pixel),
    .knot_pl_line      (knot_pl_line),
    .knot_pl_pixel     (knot_pl_pixel),
    .knot_pll_line     (knot_pll_line),
    .knot_pll_pixel    (knot_pll_pixel),
    .warp_valid        (warp_valid),
    .warp_slot         (warp_slot),
    .warp_group        (warp_group),
    .warp_copy         (warp_copy),
    .warp_tag          (warp_tag),
    .warp_last         (warp_last),
    .warp_line_offset  (warp_line_offset),
    .warp_pixel_offset (warp_pixel_offset)
  );

  ccd_resampler u_resampler (
    .clk               (clk),
    .rst               (rst),
    .warp_valid        (warp_valid),
    .warp_slot         (warp_slot),
    .warp_group        (warp_group),
    .warp_copy         (warp_copy),
    .warp_tag          (warp_tag),
    .warp_last         (warp_last),
    .warp_line_offset  (warp_line_offset),
    .warp_pixel_offset (warp_pixel_offset),
    .new_rd_copy       (new_rd_copy),
    .new_rd_en         (new_rd_en),
    .new_rd_addr       (new_rd_addr),
    .new_rd_data       (new_rd_data),
    .ref_rd_copy       (ref_rd_copy),
    .ref_rd_en         (ref_rd_en),
    .ref_rd_addr       (ref_rd_addr),
    .ref_rd_data       (ref_rd_data),
    .read_last         (read_last),
    .tag_read_addr     (tag_read_addr),
    .tag_read_data     (tag_read_data),
    .pix_valid         (pix_valid),
    .pix_slot          (pix_slot),
    .pix_group         (pix_group),
    .pix_tag           (pix_tag),
    .pix_last          (pix_last),
    .pix_new           (pix_new),
    .pix_ref           (pix_ref)
  );

  ccd_coherence u_coherence (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_slot    (pix_slot),
    .pix_group   (pix_group),
    .pix_tag     (pix_tag),
    .pix_last    (pix_last),
    .pix_new     (pix_new),
    .pix_ref     (pix_ref),
    .norm_valid  (norm_valid),
    .norm_second (norm_second),
    .norm_tag    (norm_tag),
    .norm_last   (norm_last),
    .norm_g      (norm_g)
  );

  ccd_stream_out u_stream_out (
    .clk            (clk),
    .rst            (rst),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .credit_avail   (credit_avail),
    .norm_valid     (norm_valid),
    .norm_second    (norm_second),
    .norm_tag       (norm_tag),
    .norm_last      (norm_last),
    .norm_g         (norm_g),
    .m_coh_tdata    (m_coh_tdata),
    .m_coh_tvalid   (m_coh_tvalid),
    .m_coh_tlast    (m_coh_tlast),
    .m_coh_tready   (m_coh_tready),
    .tag_window_out (tag_window_out),
    .tile_out_done  (tile_out_done)
  );

  // register interface
  ccd_apb u_apb (
    .pclk                (pclk),
    .prst                (prst),
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .core_events         (events),
    .core_commit_waiting (commit_waiting),
    .cmd_start           (cmd_start),
    .cmd_abort           (cmd_abort),
    .cmd_kind            (cmd_kind),
    .cmd_amp_shift       (cmd_amp_shift),
    .cmd_score_min       (cmd_score_min),
    .cmd_tiles_per_row   (cmd_tiles_per_row),
    .cmd_swath           (cmd_swath),
    .cmd_clear           (cmd_clear),
    .cmd_address         (cmd_address),
    .cmd_done            (cmd_done),
    .cmd_rdata           (cmd_rdata)
  );

endmodule
