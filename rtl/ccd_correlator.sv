module ccd_correlator
  import ccd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               new_tile_start,
  input  logic               new_tile_end,
  input  logic               new_tile_fault,
  input  logic [31:0]        new_prior,
  input  logic signed [3:0]  new_prior_line,
  input  logic signed [3:0]  new_prior_pixel,
  input  logic               new_prior_clamped,
  input  logic               new_chip_valid,
  input  logic               new_chip_index,
  input  logic [4:0]         new_chip_row,
  input  logic [2:0]         new_chip_slot,
  input  logic               new_chip_last,
  input  logic [31:0]        new_chip_amp,

  input  logic               ref_tile_start,
  input  logic               ref_tile_end,
  input  logic               ref_tile_fault,
  input  logic               ref_chip_valid,
  input  logic               ref_chip_index,
  input  logic [4:0]         ref_chip_row,
  input  logic [2:0]         ref_chip_slot,
  input  logic               ref_chip_last,
  input  logic [31:0]        ref_chip_amp,

  input  logic [15:0]        score_min,
  output logic               corr_done,
  output logic               knot_valid,
  output logic [63:0]        knot_upper,
  output logic [63:0]        knot_lower,
  input  logic               knot_take
);

  localparam int SHIFTS = 25;
  localparam int NEW_CHIP_ROWS = 20;
  localparam int REF_CHIP_ROWS = 16;
  localparam int SIDE_BITS = 14;

  // chip store
  logic [5:0]  ref_rows;
  logic [5:0]  new_rows;
  logic [31:0] ref_sum;
  logic [47:0] ref_energy;
  logic [1:0]  ref_flat_pixel;
  logic [1:0]  ref_flat_line;
  logic        ref_request;
  logic        ref_write;
  logic [6:0]  ref_address;
  logic [63:0] ref_write_data;
  logic        ref_grant;
  logic [63:0] ref_read_data;
  logic        new_request;
  logic [6:0]  new_address;
  logic        new_grant;
  logic [63:0] new_read_data;

  ccd_chip_store u_chip_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ref_tile_start(ref_tile_start),
    .ref_chip_valid(ref_chip_valid),
    .ref_chip_index(ref_chip_index),
    .ref_chip_row(ref_chip_row),
    .ref_chip_slot(ref_chip_slot),
    .ref_chip_last(ref_chip_last),
    .ref_chip_amp(ref_chip_amp),
    .new_tile_start(new_tile_start),
    .new_chip_valid(new_chip_valid),
    .new_chip_index(new_chip_index),
    .new_chip_row(new_chip_row),
    .new_chip_slot(new_chip_slot),
    .new_chip_last(new_chip_last),
    .new_chip_amp(new_chip_amp),
    .ref_rows(ref_rows),
    .new_rows(new_rows),
    .ref_sum(ref_sum),
    .ref_energy(ref_energy),
    .ref_flat_pixel(ref_flat_pixel),
    .ref_flat_line(ref_flat_line),
    .ref_request(ref_request),
    .ref_write(ref_write),
    .ref_address(ref_address),
    .ref_write_data(ref_write_data),
    .ref_grant(ref_grant),
    .ref_read_data(ref_read_data),
    .new_request(new_request),
    .new_address(new_address),
    .new_grant(new_grant),
    .new_read_data(new_read_data)
  );

  // tile being correlated
  logic tile_active;
  logic tile_epoch;
  logic new_started;
  logic ref_started;
  logic new_ended;
  logic ref_ended;
  logic tile_faulty;
  logic tile_finished;
  logic new_end_here;
  logic ref_end_here;
  logic fault_here;
  logic engine_run;
  logic transfer;
  logic refine_store;
  logic refine_chip;

  // knots held for the sequencer
  logic held_valid;
  logic held_new_ended;
  logic held_ref_ended;
  logic held_faulty;

  // an end event belongs to the tile being correlated once its stream has
  // started it, otherwise to the held tile
  assign new_end_here = new_tile_end && (new_started || new_tile_start);
  assign ref_end_here = ref_tile_end && (ref_started || ref_tile_start);
  assign fault_here = (new_end_here && new_tile_fault) || (ref_end_here && ref_tile_fault);
  assign engine_run = tile_active && !tile_faulty;
  assign transfer = tile_active && new_started && ref_started && (tile_finished || tile_faulty) && !held_valid;
  assign corr_done = !tile_active;

  always_ff @(posedge clk) begin
    if (rst || transfer) begin
      tile_active <= 1'b0;
      new_started <= 1'b0;
      ref_started <= 1'b0;
      new_ended <= 1'b0;
      ref_ended <= 1'b0;
      tile_faulty <= 1'b0;
      tile_finished <= 1'b0;
    end else begin
      if (new_tile_start || ref_tile_start) begin
        tile_active <= 1'b1;
      end
      if (new_tile_start) begin
        new_started <= 1'b1;
      end
      if (ref_tile_start) begin
        ref_started <= 1'b1;
      end
      if (new_end_here) begin
        new_ended <= 1'b1;
      end
      if (ref_end_here) begin
        ref_ended <= 1'b1;
      end
      if (fault_here) begin
        tile_faulty <= 1'b1;
      end
      if (refine_store && refine_chip) begin
        tile_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_epoch <= 1'b0;
    end else if (!tile_active && (new_tile_start || ref_tile_start)) begin
      tile_epoch <= !tile_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_new_ended <= 1'b0;
      held_ref_ended <= 1'b0;
      held_faulty <= 1'b0;
    end else if (transfer) begin
      held_valid <= 1'b1;
      held_new_ended <= new_ended || new_end_here;
      held_ref_ended <= ref_ended || ref_end_here;
      held_faulty <= tile_faulty || fault_here;
    end else begin
      if (knot_take) begin
        held_valid <= 1'b0;
      end
      if (new_tile_end && !new_end_here) begin
        held_new_ended <= 1'b1;
      end
      if (ref_tile_end && !ref_end_here) begin
        held_ref_ended <= 1'b1;
      end
      if ((new_tile_end && !new_end_here && new_tile_fault) || (ref_tile_end && !ref_end_here && ref_tile_fault)) begin
        held_faulty <= 1'b1;
      end
    end
  end

  // the state before the first reset is arbitrary, so the checks start after it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(new_tile_end && !new_end_here) || (held_valid && !held_new_ended));
      assert (!(ref_tile_end && !ref_end_here) || (held_valid && !held_ref_ended));
    end
  end

  assign knot_valid = held_valid && held_new_ended && held_ref_ended;

  // row prefetch
  logic        fetch_chip;
  logic [4:0]  fetch_row;
  logic        fetch_done;
  logic [1:0]  new_words_asked;
  logic        new_returning;
  logic [1:0]  new_returning_word;
  logic        next_new_ready;
  logic [63:0] next_new [3];
  logic        ref_needed;
  logic        ref_words_asked;
  logic        ref_words_all;
  logic        next_ref_ready;
  logic [63:0] next_ref [2];
  logic        new_available;
  logic        ref_available;
  logic        prefetch_ref_request;
  logic        prefetch_ref_grant;
  logic        ref_returning;
  logic        ref_returning_refine;
  logic [1:0]  ref_returning_index;
  logic        step_start;

  assign new_available = new_started && (new_rows > ((fetch_chip ? 6'(NEW_CHIP_ROWS) : 6'd0) + {1'b0, fetch_row}));
  assign ref_available = ref_started && (ref_rows > {1'b0, fetch_chip, fetch_row[3:0]});
  assign ref_needed = (fetch_row < 5'(REF_CHIP_ROWS));

  assign new_request = engine_run && !fetch_done && !next_new_ready && (new_words_asked != 2'd3) && new_available;
  assign new_address = {fetch_chip, 6'({1'b0, fetch_row} + {fetch_row, 1'b0} + {4'b0, new_words_asked})};
  assign prefetch_ref_request = engine_run && !fetch_done && !next_ref_ready && ref_needed && !ref_words_all && ref_available;

  always_ff @(posedge clk) begin
    if (rst || !engine_run) begin
      fetch_chip <= 1'b0;
      fetch_row <= '0;
      fetch_done <= 1'b0;
      new_words_asked <= '0;
      new_returning <= 1'b0;
      next_new_ready <= 1'b0;
      ref_words_asked <= 1'b0;
      ref_words_all <= 1'b0;
      next_ref_ready <= 1'b0;
    end else begin
      new_returning <= new_grant;
      if (step_start) begin
        new_words_asked <= '0;
        next_new_ready <= 1'b0;
        ref_words_asked <= 1'b0;
        ref_words_all <= 1'b0;
        next_ref_ready <= 1'b0;
        if (fetch_row == 5'(NEW_CHIP_ROWS - 1)) begin
          fetch_row <= '0;
          fetch_chip <= 1'b1;
          fetch_done <= fetch_chip;
        end else begin
          fetch_row <= fetch_row + 5'd1;
        end
      end else begin
        if (new_grant) begin
          new_words_asked <= new_words_asked + 2'd1;
        end
        if (new_returning && new_returning_word == 2'd2) begin
          next_new_ready <= 1'b1;
        end
        if (prefetch_ref_grant) begin
          ref_words_asked <= 1'b1;
          ref_words_all <= ref_words_asked;
        end
        if (ref_returning && !ref_returning_refine && ref_returning_index[0]) begin
          next_ref_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    new_returning_word <= new_words_asked;
    if (new_returning) begin
      next_new[new_returning_word] <= new_read_data;
    end
    if (ref_returning && !ref_returning_refine) begin
      next_ref[ref_returning_index[0]] <= ref_read_data;
    end
  end

  // step through the chip rows, one new-pass row a step
  logic         step_active;
  logic         step_chip;
  logic [4:0]   step_row;
  logic [2:0]   step_lag;
  logic [2:0]   step_column;
  logic [2:0]   lag_min;
  logic         step_ending;
  logic [191:0] new_row;
  logic [127:0] ref_window [5];
  logic [7:0][127:0] ref_by_lag;

  assign lag_min = (step_row > 5'd15) ? 3'(step_row - 5'd15) : 3'd0;
  assign step_ending = step_active && (step_column == 3'd4) && (step_lag == lag_min);
  assign step_start = engine_run && !fetch_done && next_new_ready && (next_ref_ready || !ref_needed) && (!step_active || step_ending);

  always_ff @(posedge clk) begin
    if (rst || !engine_run) begin
      step_active <= 1'b0;
    end else if (step_start) begin
      step_active <= 1'b1;
    end else if (step_ending) begin
      step_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      step_chip <= fetch_chip;
      step_row <= fetch_row;
      step_lag <= (fetch_row > 5'd4) ? 3'd4 : fetch_row[2:0];
      step_column <= 3'd0;
    end else if (step_active && step_column == 3'd4) begin
      step_column <= 3'd0;
      step_lag <= step_lag - 3'd1;
    end else if (step_active) begin
      step_column <= step_column + 3'd1;
    end
  end

  // ref_window[4] holds reference row j, ref_window[0] row j - 4
  always_ff @(posedge clk) begin
    if (step_start) begin
      new_row <= {next_new[2], next_new[1], next_new[0]};
      ref_window[0] <= ref_window[1];
      ref_window[1] <= ref_window[2];
      ref_window[2] <= ref_window[3];
      ref_window[3] <= ref_window[4];
      ref_window[4] <= {next_ref[1], next_ref[0]};
    end
  end

  // rows by lag, with zero rows past lag 4 so that every value of the lag counter reads a defined row
  assign ref_by_lag = {{3{128'd0}}, ref_window[0], ref_window[1], ref_window[2], ref_window[3], ref_window[4]};

  // issue one window row
  logic [1:0]   pixel_phase;
  logic [2:0]   window_offset;
  logic [191:0] window_shifted;
  logic [4:0]   issue_shift;

  logic         issue_valid;
  logic [127:0] issue_ref;
  logic [127:0] issue_window;
  logic [4:0]   issue_index;
  logic [2:0]   issue_lag;
  logic [2:0]   issue_column;
  logic         issue_first;
  logic         issue_last;
  logic         issue_chip;
  logic         issue_epoch;

  assign pixel_phase = 2'd2 + new_prior_pixel[1:0];
  assign window_offset = {1'b0, pixel_phase} + step_column;
  assign window_shifted = new_row >> {window_offset, 3'b000};
  assign issue_shift = {step_lag, 2'b00} + {2'b00, step_lag} + {2'b00, step_column};

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= step_active && engine_run;
    end
  end

  always_ff @(posedge clk) begin
    issue_ref <= ref_by_lag[step_lag];
    issue_window <= window_shifted[127:0];
    issue_index <= issue_shift;
    issue_lag <= step_lag;
    issue_column <= step_column;
    issue_first <= (step_row == {2'b00, step_lag});
    issue_last <= (step_row - {2'b00, step_lag} == 5'd15);
    issue_chip <= step_chip;
    issue_epoch <= tile_epoch;
  end

  // products, squares and window sums of four
  logic [15:0] product [16];
  logic [15:0] square [16];
  logic [9:0]  window_quad [4];
  logic        mac1_valid;
  logic [4:0]  mac1_index;
  logic [2:0]  mac1_lag;
  logic [2:0]  mac1_column;
  logic        mac1_first;
  logic        mac1_last;
  logic        mac1_chip;
  logic        mac1_epoch;

  for (genvar pixel = 0; pixel < 16; pixel++) begin : g_mac
    logic [7:0] ref_byte;
    logic [7:0] window_byte;

    assign ref_byte = issue_ref[8 * pixel +: 8];
    assign window_byte = issue_window[8 * pixel +: 8];

    always_ff @(posedge clk) begin
      product[pixel] <= {8'b0, ref_byte} * {8'b0, window_byte};
      square[pixel] <= {8'b0, window_byte} * {8'b0, window_byte};
    end
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 4; quad++) begin
      window_quad[quad] <= {2'b0, issue_window[32 * quad +: 8]} + {2'b0, issue_window[32 * quad + 8 +: 8]}
                         + {2'b0, issue_window[32 * quad + 16 +: 8]} + {2'b0, issue_window[32 * quad + 24 +: 8]};
    end
    mac1_index <= issue_index;
    mac1_lag <= issue_lag;
    mac1_column <= issue_column;
    mac1_first <= issue_first;
    mac1_last <= issue_last;
    mac1_chip <= issue_chip;
    mac1_epoch <= issue_epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mac1_valid <= 1'b0;
    end else begin
      mac1_valid <= issue_valid;
    end
  end

  // adder trees
  logic [17:0] product_quad [4];
  logic [17:0] square_quad [4];
  logic [11:0] window_row;
  logic        mac2_valid;
  logic [4:0]  mac2_index;
  logic [2:0]  mac2_lag;
  logic [2:0]  mac2_column;
  logic        mac2_first;
  logic        mac2_last;
  logic        mac2_chip;
  logic        mac2_epoch;

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 4; quad++) begin
      product_quad[quad] <= {2'b0, product[4 * quad]} + {2'b0, product[4 * quad + 1]}
                          + {2'b0, product[4 * quad + 2]} + {2'b0, product[4 * quad + 3]};
      square_quad[quad] <= {2'b0, square[4 * quad]} + {2'b0, square[4 * quad + 1]}
                         + {2'b0, square[4 * quad + 2]} + {2'b0, square[4 * quad + 3]};
    end
    window_row <= {2'b0, window_quad[0]} + {2'b0, window_quad[1]} + {2'b0, window_quad[2]} + {2'b0, window_quad[3]};
    mac2_index <= mac1_index;
    mac2_lag <= mac1_lag;
    mac2_column <= mac1_column;
    mac2_first <= mac1_first;
    mac2_last <= mac1_last;
    mac2_chip <= mac1_chip;
    mac2_epoch <= mac1_epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mac2_valid <= 1'b0;
    end else begin
      mac2_valid <= mac1_valid;
    end
  end

  logic [19:0] row_product;
  logic [19:0] row_square;
  logic [11:0] row_window;
  logic        mac3_valid;
  logic [4:0]  mac3_index;
  logic [2:0]  mac3_lag;
  logic [2:0]  mac3_column;
  logic        mac3_first;
  logic        mac3_last;
  logic        mac3_chip;
  logic        mac3_epoch;

  always_ff @(posedge clk) begin
    row_product <= {2'b0, product_quad[0]} + {2'b0, product_quad[1]} + {2'b0, product_quad[2]} + {2'b0, product_quad[3]};
    row_square <= {2'b0, square_quad[0]} + {2'b0, square_quad[1]} + {2'b0, square_quad[2]} + {2'b0, square_quad[3]};
    row_window <= window_row;
    mac3_index <= mac2_index;
    mac3_lag <= mac2_lag;
    mac3_column <= mac2_column;
    mac3_first <= mac2_first;
    mac3_last <= mac2_last;
    mac3_chip <= mac2_chip;
    mac3_epoch <= mac2_epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mac3_valid <= 1'b0;
    end else begin
      mac3_valid <= mac2_valid;
    end
  end

  // accumulator bank, one gated word of C, Sn and Snn for each shift
  logic [SHIFTS-1:0][63:0] bank;
  logic [31:0][63:0] bank_by_index;
  logic [63:0] bank_word;
  logic [23:0] total_product;
  logic [15:0] total_window;
  logic [23:0] total_square;

  // indices past the last shift read zero, so that every value of the 5-bit index is defined
  assign bank_by_index = {{(32 - SHIFTS){64'd0}}, bank};
  assign bank_word = mac3_first ? 64'd0 : bank_by_index[mac3_index];
  assign total_product = bank_word[63:40] + {4'b0, row_product};
  assign total_window = bank_word[39:24] + {4'b0, row_window};
  assign total_square = bank_word[23:0] + {4'b0, row_square};

  for (genvar shift = 0; shift < SHIFTS; shift++) begin : g_bank
    logic        bank_clock;
    logic [63:0] word;

    ccd_clock_gate u_gate (
      .clk(clk),
      .enable(mac3_valid && (mac3_index == 5'(shift))),
      .scan_en(scan_en),
      .gclk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      word <= {total_product, total_window, total_square};
    end

    assign bank[shift] = word;
  end

  // final sums of a shift go to scoring
  logic        final_valid;
  logic [23:0] final_product;
  logic [15:0] final_window;
  logic [23:0] final_square;
  logic [4:0]  final_index;
  logic [2:0]  final_lag;
  logic [2:0]  final_column;
  logic        final_chip;
  logic        final_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= mac3_valid && mac3_last;
    end
  end

  always_ff @(posedge clk) begin
    final_product <= total_product;
    final_window <= total_window;
    final_square <= total_square;
    final_index <= mac3_index;
    final_lag <= mac3_lag;
    final_column <= mac3_column;
    final_chip <= mac3_chip;
    final_epoch <= mac3_epoch;
  end

  // Num, Dn and Dr
  logic [15:0] chip_sum;
  logic [23:0] chip_energy;
  logic        term_valid;
  logic [31:0] cross_term;
  logic [31:0] window_term;
  logic [31:0] ref_term;
  logic [23:0] term_product;
  logic [23:0] term_square;
  logic [23:0] term_energy;
  logic [SIDE_BITS-2:0] term_side;

  // a chip's sums are complete two cycles after its last reference row
  // arrives, long before the first of its scores needs them
  assign chip_sum = final_chip ? ref_sum[31:16] : ref_sum[15:0];
  assign chip_energy = final_chip ? ref_energy[47:24] : ref_energy[23:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    cross_term <= {16'b0, chip_sum} * {16'b0, final_window};
    window_term <= {16'b0, final_window} * {16'b0, final_window};
    ref_term <= {16'b0, chip_sum} * {16'b0, chip_sum};
    term_product <= final_product;
    term_square <= final_square;
    term_energy <= chip_energy;
    term_side <= {final_epoch, final_chip, final_index, final_lag, final_column};
  end

  logic               norm_in_valid;
  logic signed [32:0] numerator_next;
  logic signed [32:0] numerator;
  logic [31:0]        window_power;
  logic [31:0]        ref_power;
  logic [SIDE_BITS-1:0] norm_side [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_in_valid <= 1'b0;
    end else begin
      norm_in_valid <= term_valid;
    end
  end

  assign numerator_next = $signed({1'b0, term_product, 8'b0}) - $signed({1'b0, cross_term});

  always_ff @(posedge clk) begin
    numerator <= numerator_next;
    window_power <= {term_square, 8'b0} - window_term;
    ref_power <= {term_energy, 8'b0} - ref_term;
  end

  logic        norm_out_valid;
  logic [15:0] norm_out_g;

  ccd_normalizer u_normalizer (
    .clk(clk),
    .rst(rst),
    .in_valid(norm_in_valid),
    .in_cr({{5{numerator[32]}}, numerator}),
    .in_ci(38'sd0),
    .in_pn({5'b0, window_power}),
    .in_pr({5'b0, ref_power}),
    .out_valid(norm_out_valid),
    .out_g(norm_out_g)
  );

  // sign of Num and shift, delayed with the normalizer
  always_ff @(posedge clk) begin
    norm_side[0] <= {numerator_next[32], term_side};
    for (int stage = 1; stage < 8; stage++) begin
      norm_side[stage] <= norm_side[stage - 1];
    end
  end

  // peak search in shift order, ties to the shift nearest the prior. On an axis along which the
  // reference chip has no texture only the centre shift is searched, since the scores along it differ
  // only by new-pass pixels outside the chip and by the normalizer's rounding
  logic               score_valid;
  logic               score_negative;
  logic signed [16:0] score;
  logic               score_epoch;
  logic               score_chip;
  logic [4:0]         score_index;
  logic [2:0]         score_lag;
  logic [2:0]         score_column;
  logic               score_first;
  logic               score_last;
  logic               score_better;
  logic               score_tie;
  logic               score_searched;
  logic               peak_taken;
  logic [2:0]         score_rank;
  logic [2:0]         peak_rank;
  logic signed [16:0] peak_score;
  logic [4:0]         peak_index;
  logic [2:0]         peak_lag;
  logic [2:0]         peak_column;
  logic signed [16:0] best_score;
  logic [4:0]         best_index;
  logic [2:0]         best_lag;
  logic [2:0]         best_column;

  // distance from the centre, ring max(|u|, |v|) first and then |u| + |v|, so that every inner shift
  // ranks ahead of every edge shift
  function automatic logic [2:0] shift_rank(input logic [2:0] lag, input logic [2:0] column);
    logic [2:0] line_distance;
    logic [2:0] pixel_distance;
    logic       outer_ring;
    line_distance = (lag > 3'd2) ? lag - 3'd2 : 3'd2 - lag;
    pixel_distance = (column > 3'd2) ? column - 3'd2 : 3'd2 - column;
    outer_ring = (line_distance == 3'd2) || (pixel_distance == 3'd2);
    return line_distance + pixel_distance + {2'b00, outer_ring};
  endfunction

  assign {score_negative, score_epoch, score_chip, score_index, score_lag, score_column} = norm_side[7];
  assign score = score_negative ? -$signed({1'b0, norm_out_g}) : $signed({1'b0, norm_out_g});
  assign score_valid = norm_out_valid && engine_run && (score_epoch == tile_epoch);
  assign score_first = (score_index == 5'd0);
  assign score_last = (score_index == 5'(SHIFTS - 1));
  assign score_rank = shift_rank(score_lag, score_column);
  assign peak_rank = shift_rank(peak_lag, peak_column);
  assign score_tie = (score == peak_score) && (score_rank < peak_rank);
  assign score_searched = !(ref_flat_line[score_chip] && score_lag != 3'd2) && !(ref_flat_pixel[score_chip] && score_column != 3'd2);
  assign score_better = score_searched && (score_first || !peak_taken || (score > peak_score) || score_tie);
  assign best_score = score_better ? score : peak_score;
  assign best_index = score_better ? score_index : peak_index;
  assign best_lag = score_better ? score_lag : peak_lag;
  assign best_column = score_better ? score_column : peak_column;

  // a searched shift has been taken since the first shift of the chip
  always_ff @(posedge clk) begin
    if (score_valid) begin
      peak_taken <= (peak_taken && !score_first) || score_searched;
    end
  end

  // the centre shift is always searched, so the search ends on a searched shift
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && score_valid && score_last) begin
      assert (peak_taken || score_searched);
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      peak_score <= best_score;
      peak_index <= best_index;
      peak_lag <= best_lag;
      peak_column <= best_column;
    end
  end

  // surface writes into the chip store wait behind arrival writes
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_request;
  logic        queue_grant;
  logic        queue_chip [4];
  logic [4:0]  queue_index [4];
  logic [16:0] queue_score [4];

  assign queue_request = (queue_count != 3'd0);
  assign queue_grant = ref_grant && queue_request;

  always_ff @(posedge clk) begin
    if (rst || !engine_run) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (score_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_grant) begin
        queue_head <= queue_head + 2'd1;
      end
      if (score_valid && !queue_grant) begin
        queue_count <= queue_count + 3'd1;
      end else if (!score_valid && queue_grant) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      queue_chip[queue_tail] <= score_chip;
      queue_index[queue_tail] <= score_index;
      queue_score[queue_tail] <= score;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(score_valid && !queue_grant && queue_count == 3'd4));
    end
  end

  // refinement
  typedef enum logic [2:0] {
    REFINE_IDLE,
    REFINE_WAIT,
    REFINE_READ,
    REFINE_LANDING,
    REFINE_START,
    REFINE_DIVIDE,
    REFINE_STORE
  } refine_state_t;

  refine_state_t      refine_state;
  logic               refine_request;
  logic               refine_grant;
  logic [1:0]         refine_asked;
  logic [4:0]         refine_neighbour;
  logic signed [16:0] refine_score;
  logic [4:0]         refine_index;
  logic [2:0]         refine_lag;
  logic [2:0]         refine_column;
  logic               refine_edge;
  logic               refine_pass;
  logic               refine_flat_line;
  logic               refine_flat_pixel;
  logic signed [16:0] neighbour [4];
  logic               divide_start;
  logic               line_done;
  logic               pixel_done;
  logic signed [8:0]  line_delta;
  logic signed [8:0]  pixel_delta;
  logic signed [17:0] line_slope;
  logic signed [18:0] line_curvature;
  logic signed [17:0] pixel_slope;
  logic signed [18:0] pixel_curvature;
  logic               line_level;
  logic               pixel_level;
  logic               best_edge;
  logic               best_pass;

  assign refine_request = (refine_state == REFINE_READ);
  assign refine_grant = ref_grant && !queue_request && refine_request;
  assign refine_store = (refine_state == REFINE_STORE);
  assign divide_start = (refine_state == REFINE_START);

  // neighbours in the order u - 1, u + 1, v - 1, v + 1
  always_comb begin
    case (refine_asked)
      2'd0: refine_neighbour = refine_index - 5'd5;
      2'd1: refine_neighbour = refine_index + 5'd5;
      2'd2: refine_neighbour = refine_index - 5'd1;
      default: refine_neighbour = refine_index + 5'd1;
    endcase
  end

  assign best_edge = (best_lag == 3'd0) || (best_lag == 3'd4) || (best_column == 3'd0) || (best_column == 3'd4);
  assign best_pass = !best_edge && (best_score >= $signed({1'b0, score_min}));

  always_ff @(posedge clk) begin
    if (rst || !engine_run) begin
      refine_state <= REFINE_IDLE;
      refine_asked <= '0;
    end else begin
      case (refine_state)
        REFINE_IDLE: begin
          if (score_valid && score_last) begin
            refine_state <= best_pass ? REFINE_WAIT : REFINE_STORE;
          end
        end
        REFINE_WAIT: begin
          if (!queue_request) begin
            refine_state <= REFINE_READ;
          end
        end
        REFINE_READ: begin
          if (refine_grant) begin
            refine_asked <= refine_asked + 2'd1;
            if (refine_asked == 2'd3) begin
              refine_state <= REFINE_LANDING;
            end
          end
        end
        REFINE_LANDING: begin
          refine_state <= REFINE_START;
        end
        REFINE_START: begin
          refine_state <= REFINE_DIVIDE;
        end
        REFINE_DIVIDE: begin
          if (line_done) begin
            refine_state <= REFINE_STORE;
          end
        end
        default: begin
          refine_state <= REFINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(score_valid && score_last && refine_state != REFINE_IDLE));
    end
  end

  always_ff @(posedge clk) begin
    if (refine_state == REFINE_IDLE && score_valid && score_last) begin
      refine_chip <= score_chip;
      refine_score <= best_score;
      refine_index <= best_index;
      refine_lag <= best_lag;
      refine_column <= best_column;
      refine_edge <= best_edge;
      refine_pass <= best_pass;
      refine_flat_line <= ref_flat_line[score_chip];
      refine_flat_pixel <= ref_flat_pixel[score_chip];
    end
    if (ref_returning && ref_returning_refine) begin
      neighbour[ref_returning_index] <= ref_read_data[16:0];
    end
  end

  assign line_slope = {neighbour[0][16], neighbour[0]} - {neighbour[1][16], neighbour[1]};
  assign line_curvature = {{2{neighbour[0][16]}}, neighbour[0]} + {{2{neighbour[1][16]}}, neighbour[1]} - {refine_score[16], refine_score, 1'b0};
  assign pixel_slope = {neighbour[2][16], neighbour[2]} - {neighbour[3][16], neighbour[3]};
  assign pixel_curvature = {{2{neighbour[2][16]}}, neighbour[2]} + {{2{neighbour[3][16]}}, neighbour[3]} - {refine_score[16], refine_score, 1'b0};

  // a neighbour level with the peak leaves the axis without a single peak, and a reference chip
  // without texture along the axis gives no position on it: either way the knot keeps the
  // whole-pixel shift on that axis
  assign line_level = refine_flat_line || (neighbour[0] == refine_score) || (neighbour[1] == refine_score);
  assign pixel_level = refine_flat_pixel || (neighbour[2] == refine_score) || (neighbour[3] == refine_score);

  ccd_corr_divider u_divide_line (
    .clk(clk),
    .rst(rst),
    .start(divide_start),
    .slope(line_slope),
    .curvature(line_curvature),
    .level(line_level),
    .done(line_done),
    .delta(line_delta)
  );

  ccd_corr_divider u_divide_pixel (
    .clk(clk),
    .rst(rst),
    .start(divide_start),
    .slope(pixel_slope),
    .curvature(pixel_curvature),
    .level(pixel_level),
    .done(pixel_done),
    .delta(pixel_delta)
  );

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (line_done == pixel_done);
    end
  end

  // the peak is the largest searched score and its neighbours on an axis with texture are searched,
  // so a zero curvature comes only with level neighbours or an axis without texture
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && divide_start) begin
      assert (line_level || line_curvature != '0);
      assert (pixel_level || pixel_curvature != '0);
    end
  end

  // reference macro port: surface writes, then neighbour reads, then rows
  assign prefetch_ref_grant = ref_grant && !queue_request && !refine_request && prefetch_ref_request;
  assign ref_request = queue_request || refine_request || prefetch_ref_request;
  assign ref_write = queue_request;
  assign ref_write_data = {{47{queue_score[queue_head][16]}}, queue_score[queue_head]};

  always_comb begin
    if (queue_request) begin
      ref_address = {1'b1, queue_chip[queue_head], queue_index[queue_head]};
    end else if (refine_request) begin
      ref_address = {1'b1, refine_chip, refine_neighbour};
    end else begin
      ref_address = {1'b0, fetch_chip, fetch_row[3:0], ref_words_asked};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !engine_run) begin
      ref_returning <= 1'b0;
    end else begin
      ref_returning <= refine_grant || prefetch_ref_grant;
    end
  end

  always_ff @(posedge clk) begin
    ref_returning_refine <= refine_grant;
    ref_returning_index <= refine_grant ? refine_asked : {1'b0, ref_words_asked};
  end

  // chip results
  logic signed [16:0] result_score [2];
  logic [2:0]         result_lag [2];
  logic [2:0]         result_column [2];
  logic               result_edge [2];
  logic               result_pass [2];
  logic signed [8:0]  result_line_delta [2];
  logic signed [8:0]  result_pixel_delta [2];

  always_ff @(posedge clk) begin
    if (refine_store) begin
      result_score[refine_chip] <= refine_score;
      result_lag[refine_chip] <= refine_lag;
      result_column[refine_chip] <= refine_column;
      result_edge[refine_chip] <= refine_edge;
      result_pass[refine_chip] <= refine_pass;
      result_line_delta[refine_chip] <= line_delta;
      result_pixel_delta[refine_chip] <= pixel_delta;
    end
  end

  // knots handed to the sequencer
  logic signed [15:0] prior_line_raw;
  logic signed [15:0] prior_pixel_raw;
  logic signed [15:0] fallback_line;
  logic signed [15:0] fallback_pixel;
  logic signed [15:0] held_fallback_line;
  logic signed [15:0] held_fallback_pixel;
  logic               held_clamped;
  logic signed [15:0] held_line [2];
  logic signed [15:0] held_pixel [2];
  logic signed [16:0] held_score [2];
  logic               held_edge [2];
  logic               held_pass [2];

  assign prior_line_raw = $signed(new_prior[31:16]);
  assign prior_pixel_raw = $signed(new_prior[15:0]);
  assign fallback_line = (prior_line_raw > 16'sd1536) ? 16'sd1536 : (prior_line_raw < -16'sd1536) ? -16'sd1536 : prior_line_raw;
  assign fallback_pixel = (prior_pixel_raw > 16'sd1536) ? 16'sd1536 : (prior_pixel_raw < -16'sd1536) ? -16'sd1536 : prior_pixel_raw;

  always_ff @(posedge clk) begin
    if (transfer) begin
      held_fallback_line <= fallback_line;
      held_fallback_pixel <= fallback_pixel;
      held_clamped <= new_prior_clamped;
    end
  end

  for (genvar chip = 0; chip < 2; chip++) begin : g_knot
    logic signed [5:0]  line_whole;
    logic signed [5:0]  pixel_whole;
    logic               knot_used;
    logic signed [15:0] line_out;
    logic signed [15:0] pixel_out;
    logic signed [16:0] score_out;
    logic               edge_out;

    assign line_whole = $signed({{2{new_prior_line[3]}}, new_prior_line}) + $signed({3'b000, result_lag[chip]}) - 6'sd2;
    assign pixel_whole = $signed({{2{new_prior_pixel[3]}}, new_prior_pixel}) + $signed({3'b000, result_column[chip]}) - 6'sd2;

    always_ff @(posedge clk) begin
      if (transfer) begin
        held_line[chip] <= {{2{line_whole[5]}}, line_whole, 8'b0} + {{7{result_line_delta[chip][8]}}, result_line_delta[chip]};
        held_pixel[chip] <= {{2{pixel_whole[5]}}, pixel_whole, 8'b0} + {{7{result_pixel_delta[chip][8]}}, result_pixel_delta[chip]};
        held_score[chip] <= result_score[chip];
        held_edge[chip] <= result_edge[chip];
        held_pass[chip] <= result_pass[chip];
      end
    end

    assign knot_used = held_pass[chip] && !held_faulty;
    assign line_out = knot_used ? held_line[chip] : held_fallback_line;
    assign pixel_out = knot_used ? held_pixel[chip] : held_fallback_pixel;
    assign score_out = held_faulty ? 17'sd0 : held_score[chip];
    assign edge_out = held_edge[chip] && !held_faulty;

    if (chip == 0) begin : g_upper
      assign knot_upper = {11'b0, held_faulty, held_clamped, edge_out, knot_used, score_out, pixel_out, line_out};
    end else begin : g_lower
      assign knot_lower = {11'b0, held_faulty, held_clamped, edge_out, knot_used, score_out, pixel_out, line_out};
    end
  end

endmodule
