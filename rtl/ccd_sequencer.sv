module ccd_sequencer
  import ccd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     new_tile_start,
  input  logic                     new_tile_end,
  input  logic                     new_tile_fault,
  output logic                     new_tile_open,
  output logic [3:0]               new_amp_shift,

  input  logic                     ref_tile_start,
  input  logic                     ref_tile_end,
  input  logic                     ref_tile_fault,
  output logic                     ref_tile_open,
  output logic [3:0]               ref_amp_shift,

  input  logic                     corr_done,
  input  logic                     knot_valid,
  input  logic [KNOT_BITS-1:0]     knot_upper,
  input  logic [KNOT_BITS-1:0]     knot_lower,
  output logic                     knot_take,
  output logic [15:0]              score_min,

  output logic                     grid_load_req,
  output logic [7:0]               grid_load_addr,
  output logic                     grid_write_req,
  output logic [7:0]               grid_write_addr,
  output logic [KNOT_BITS-1:0]     grid_write_data,
  input  logic                     grid_write_grant,
  output logic                     grid_read_req,
  output logic [7:0]               grid_read_addr,
  input  logic                     grid_read_grant,
  input  logic [KNOT_BITS-1:0]     grid_rd_data,

  output logic                     issue_valid,
  output logic [6:0]               issue_slot,
  output logic [3:0]               issue_group,
  output logic                     issue_copy,
  output logic                     issue_tag,
  output logic                     issue_last,
  input  logic                     credit_avail,

  output logic signed [15:0]       knot_u_line,
  output logic signed [15:0]       knot_u_pixel,
  output logic signed [15:0]       knot_l_line,
  output logic signed [15:0]       knot_l_pixel,
  output logic signed [15:0]       knot_lu_line,
  output logic signed [15:0]       knot_lu_pixel,
  output logic signed [15:0]       knot_ll_line,
  output logic signed [15:0]       knot_ll_pixel,
  output logic signed [15:0]       knot_pl_line,
  output logic signed [15:0]       knot_pl_pixel,
  output logic signed [15:0]       knot_pll_line,
  output logic signed [15:0]       knot_pll_pixel,

  input  logic                     read_last,
  input  logic                     tag_read_addr,
  input  logic                     tag_read_data,
  input  logic                     tag_window_out,
  input  logic                     tile_out_done,

  output logic [EVENT_BITS-1:0]    events,
  output logic                     commit_waiting,

  input  logic                     cmd_start,
  input  logic                     cmd_abort,
  input  logic [1:0]               cmd_kind,
  input  logic [3:0]               cmd_amp_shift,
  input  logic [15:0]              cmd_score_min,
  input  logic [6:0]               cmd_tiles_per_row,
  input  logic                     cmd_swath,
  input  logic [EVENT_BITS-1:0]    cmd_clear,
  input  logic [9:0]               cmd_address,
  output logic                     cmd_done,
  output logic [31:0]              cmd_rdata
);

  localparam logic [1:0] CMD_COMMIT = 2'd0;
  localparam logic [1:0] CMD_CLEAR = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  localparam logic [9:0] LATENCY_WORD = 10'h011;
  localparam logic [9:0] FALLBACK_COUNT_WORD = 10'h012;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_LOAD,
    PASS_ISSUE
  } pass_state_t;

  typedef enum logic [1:0] {
    KNOT_IDLE,
    KNOT_UPPER,
    KNOT_LOWER
  } knot_state_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_FREEZE,
    SERVE_REQUEST,
    SERVE_DATA
  } serve_state_t;

  // tile slots, indexed by tile parity
  logic [1:0]  new_started;
  logic [1:0]  ref_started;
  logic [1:0]  new_ended;
  logic [1:0]  ref_ended;
  logic [1:0]  knots_written;
  logic [3:0]  snap_amp_shift [2];
  logic [15:0] snap_score_min [2];
  logic        snap_row_parity [2];
  logic [5:0]  snap_column [2];
  logic        snap_previous [2];
  logic        snap_left [2];

  logic        new_parity;
  logic        ref_parity;
  logic        pass_parity;
  logic        knot_parity;
  logic        free_parity;
  logic        load_parity;
  logic        newest_parity;

  logic        corr_pending;
  logic [1:0]  corr_blank;

  logic [3:0]  cfg_amp_shift;
  logic [15:0] cfg_score_min;
  logic [5:0]  cfg_last_column;
  logic        swath_pending;

  logic        position_valid;
  logic        position_row_parity;
  logic        position_row_nonzero;
  logic [5:0]  position_column;

  logic        snapshot;
  logic        snapshot_parity;
  logic        next_row_parity;
  logic        next_row_nonzero;
  logic [5:0]  next_column;

  pass_state_t pass_state;
  logic [2:0]  load_step;
  logic [6:0]  slot_q;
  logic [3:0]  group_q;
  logic        pass_start;
  logic        pass_seen;
  logic [15:0] pass_count;
  logic [15:0] pass_interval;

  logic        load_row_parity;
  logic [5:0]  load_column;
  logic [5:0]  load_left_column;
  logic        load_previous;
  logic        load_left;
  logic        step_needed;
  logic [7:0]  step_addr;
  logic        capture_needed_q;
  logic [2:0]  capture_step_q;
  logic signed [15:0] grid_line;
  logic signed [15:0] grid_pixel;

  knot_state_t knot_state;
  logic        knot_ready;

  logic        latency_running;
  logic [7:0]  latency_count;
  logic [7:0]  read_latency;
  logic [7:0]  window_latency;
  logic [31:0] tile_count;

  logic [1:0]  knot_fallbacks;
  logic        swath_first;
  logic        fallback_take;
  logic [1:0]  fallback_knots;
  logic        fallback_first;
  logic [16:0] fallback_sum;
  logic        fallback_clk;
  logic [15:0] fallback_running;
  logic [15:0] fallback_previous;

  logic [EVENT_BITS-1:0] event_set;
  logic [EVENT_BITS-1:0] event_clear;

  serve_state_t serve_state;
  logic [1:0]  freeze_count;
  logic        freeze;
  logic        commit_apply;
  logic        snap_clk;
  logic        config_clk;

  // stream slots and pointers
  assign snapshot = (new_tile_start && !ref_started[new_parity]) || (ref_tile_start && !new_started[ref_parity]);
  assign snapshot_parity = new_tile_start ? new_parity : ref_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_started <= '0;
      ref_started <= '0;
      new_ended <= '0;
      ref_ended <= '0;
      knots_written <= '0;
      new_parity <= 1'b0;
      ref_parity <= 1'b0;
      free_parity <= 1'b0;
    end else begin
      if (read_last) begin
        new_started[free_parity] <= 1'b0;
        ref_started[free_parity] <= 1'b0;
        new_ended[free_parity] <= 1'b0;
        ref_ended[free_parity] <= 1'b0;
        knots_written[free_parity] <= 1'b0;
        free_parity <= !free_parity;
      end
      if (new_tile_start) begin
        new_started[new_parity] <= 1'b1;
      end
      if (ref_tile_start) begin
        ref_started[ref_parity] <= 1'b1;
      end
      if (new_tile_end) begin
        new_ended[new_parity] <= 1'b1;
        new_parity <= !new_parity;
      end
      if (ref_tile_end) begin
        ref_ended[ref_parity] <= 1'b1;
        ref_parity <= !ref_parity;
      end
      if (knot_take) begin
        knots_written[knot_parity] <= 1'b1;
      end
    end
  end

  // correlation of the newest tile
  // corr_done is ignored for three cycles after a tile start, until the correlator has lowered it
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_pending <= 1'b0;
      corr_blank <= '0;
    end else if (snapshot) begin
      corr_pending <= 1'b1;
      corr_blank <= 2'd3;
    end else if (corr_blank != '0) begin
      corr_blank <= corr_blank - 2'd1;
    end else if (corr_done) begin
      corr_pending <= 1'b0;
    end
  end

  // stream admission
  always_ff @(posedge clk) begin
    if (rst) begin
      new_tile_open <= 1'b0;
      ref_tile_open <= 1'b0;
    end else begin
      new_tile_open <= !new_started[new_parity] && (ref_started[new_parity] || !corr_pending) && !freeze;
      ref_tile_open <= !ref_started[ref_parity] && (new_started[ref_parity] || !corr_pending) && !freeze;
    end
  end

  assign new_amp_shift = ref_started[new_parity] ? snap_amp_shift[new_parity] : cfg_amp_shift;
  assign ref_amp_shift = new_started[ref_parity] ? snap_amp_shift[ref_parity] : cfg_amp_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_parity <= 1'b0;
    end else if (snapshot) begin
      newest_parity <= snapshot_parity;
    end
  end

  assign score_min = snap_score_min[newest_parity];

  // tile position
  always_comb begin
    if (!position_valid || swath_pending) begin
      next_row_parity = 1'b0;
      next_row_nonzero = 1'b0;
      next_column = '0;
    end else if (position_column == cfg_last_column) begin
      next_row_parity = !position_row_parity;
      next_row_nonzero = 1'b1;
      next_column = '0;
    end else begin
      next_row_parity = position_row_parity;
      next_row_nonzero = position_row_nonzero;
      next_column = position_column + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
      position_row_parity <= 1'b0;
      position_row_nonzero <= 1'b0;
      position_column <= '0;
    end else if (snapshot) begin
      position_valid <= 1'b1;
      position_row_parity <= next_row_parity;
      position_row_nonzero <= next_row_nonzero;
      position_column <= next_column;
    end
  end

  // tile snapshots, clocked once a tile
  ccd_clock_gate u_snap_gate (
    .clk     (clk),
    .enable  (snapshot),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_amp_shift[snapshot_parity] <= cfg_amp_shift;
    snap_score_min[snapshot_parity] <= cfg_score_min;
    snap_row_parity[snapshot_parity] <= next_row_parity;
    snap_column[snapshot_parity] <= next_column;
    snap_previous[snapshot_parity] <= next_row_nonzero;
    snap_left[snapshot_parity] <= (next_column != '0);
  end

  // core configuration
  // the gate opens on rst_n too, since the reset is synchronous and a closed gate would miss it
  ccd_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (rst || commit_apply),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_amp_shift <= AMP_SHIFT_RESET;
      cfg_score_min <= SCORE_MIN_RESET;
      cfg_last_column <= 6'(TILES_PER_ROW_RESET - 7'd1);
    end else begin
      cfg_amp_shift <= cmd_amp_shift;
      cfg_score_min <= cmd_score_min;
      if (cmd_swath) begin
        cfg_last_column <= (cmd_tiles_per_row == '0 || cmd_tiles_per_row > 7'd64) ? 6'd63 : 6'(cmd_tiles_per_row - 7'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swath_pending <= 1'b0;
      commit_waiting <= 1'b0;
    end else if (commit_apply) begin
      if (cmd_swath) begin
        swath_pending <= 1'b1;
      end
      commit_waiting <= 1'b1;
    end else if (snapshot) begin
      swath_pending <= 1'b0;
      commit_waiting <= 1'b0;
    end
  end

  // pass control
  assign pass_start = (pass_state == PASS_IDLE) && new_ended[pass_parity] && ref_ended[pass_parity] && knots_written[pass_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state <= PASS_IDLE;
      pass_parity <= 1'b0;
      load_step <= '0;
      slot_q <= '0;
      group_q <= '0;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (pass_start) begin
            pass_state <= PASS_LOAD;
            load_step <= '0;
          end
        end
        PASS_LOAD: begin
          load_step <= load_step + 3'd1;
          if (load_step == 3'd6) begin
            pass_state <= PASS_ISSUE;
            slot_q <= '0;
            group_q <= '0;
          end
        end
        default: begin
          if (issue_valid) begin
            group_q <= group_q + 4'd1;
            if (group_q == 4'(GROUPS - 1)) begin
              slot_q <= slot_q + 7'd1;
            end
            if (issue_last) begin
              pass_state <= PASS_IDLE;
              pass_parity <= !pass_parity;
            end
          end
        end
      endcase
    end
  end

  assign load_parity = (pass_state == PASS_ISSUE) ? !pass_parity : pass_parity;

  // issue
  assign issue_valid = (pass_state == PASS_ISSUE) && (slot_q < 7'd2 || credit_avail);
  assign issue_slot = slot_q;
  assign issue_group = group_q;
  assign issue_copy = pass_parity;
  assign issue_tag = (slot_q == 7'(TAG_SLOT)) && (group_q == 4'(TAG_GROUP));
  assign issue_last = (slot_q == 7'(LINE_SLOTS - 1)) && (group_q == 4'(GROUPS - 1));

  // knot load, in the order U, L, LU, LL, PL, PLL
  assign load_row_parity = snap_row_parity[pass_parity];
  assign load_column = snap_column[pass_parity];
  assign load_left_column = load_column - 6'd1;
  assign load_previous = snap_previous[pass_parity];
  assign load_left = snap_left[pass_parity];

  always_comb begin
    case (load_step)
      3'd0: begin
        step_needed = 1'b1;
        step_addr = {load_row_parity, load_column, 1'b0};
      end
      3'd1: begin
        step_needed = 1'b1;
        step_addr = {load_row_parity, load_column, 1'b1};
      end
      3'd2: begin
        step_needed = load_left;
        step_addr = {load_row_parity, load_left_column, 1'b0};
      end
      3'd3: begin
        step_needed = load_left;
        step_addr = {load_row_parity, load_left_column, 1'b1};
      end
      3'd4: begin
        step_needed = load_previous;
        step_addr = {!load_row_parity, load_column, 1'b1};
      end
      3'd5: begin
        step_needed = load_previous && load_left;
        step_addr = {!load_row_parity, load_left_column, 1'b1};
      end
      default: begin
        step_needed = 1'b0;
        step_addr = '0;
      end
    endcase
  end

  assign grid_load_req = (pass_state == PASS_LOAD) && step_needed;
  assign grid_load_addr = step_addr;

  always_ff @(posedge clk) begin
    capture_needed_q <= step_needed;
    capture_step_q <= load_step;
  end

  assign grid_line = grid_rd_data[15:0];
  assign grid_pixel = grid_rd_data[31:16];

  always_ff @(posedge clk) begin
    if (pass_state == PASS_LOAD && load_step != 3'd0) begin
      case (capture_step_q)
        3'd0: begin
          knot_u_line <= grid_line;
          knot_u_pixel <= grid_pixel;
        end
        3'd1: begin
          knot_l_line <= grid_line;
          knot_l_pixel <= grid_pixel;
        end
        3'd2: begin
          knot_lu_line <= capture_needed_q ? grid_line : knot_u_line;
          knot_lu_pixel <= capture_needed_q ? grid_pixel : knot_u_pixel;
        end
        3'd3: begin
          knot_ll_line <= capture_needed_q ? grid_line : knot_l_line;
          knot_ll_pixel <= capture_needed_q ? grid_pixel : knot_l_pixel;
        end
        3'd4: begin
          knot_pl_line <= capture_needed_q ? grid_line : knot_u_line;
          knot_pl_pixel <= capture_needed_q ? grid_pixel : knot_u_pixel;
        end
        3'd5: begin
          if (capture_needed_q) begin
            knot_pll_line <= grid_line;
            knot_pll_pixel <= grid_pixel;
          end else if (load_previous) begin
            knot_pll_line <= knot_pl_line;
            knot_pll_pixel <= knot_pl_pixel;
          end else begin
            knot_pll_line <= knot_lu_line;
            knot_pll_pixel <= knot_lu_pixel;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // knot write, after both tile ends and after the previous pass's knot load
  assign knot_ready = knot_valid && (knot_parity == load_parity) && new_ended[knot_parity] && ref_ended[knot_parity] && !knots_written[knot_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      knot_state <= KNOT_IDLE;
      knot_parity <= 1'b0;
    end else begin
      case (knot_state)
        KNOT_IDLE: begin
          if (knot_ready) begin
            knot_state <= KNOT_UPPER;
          end
        end
        KNOT_UPPER: begin
          if (grid_write_grant) begin
            knot_state <= KNOT_LOWER;
          end
        end
        default: begin
          if (grid_write_grant) begin
            knot_state <= KNOT_IDLE;
            knot_parity <= !knot_parity;
          end
        end
      endcase
    end
  end

  assign grid_write_req = (knot_state != KNOT_IDLE);
  assign grid_write_addr = {snap_row_parity[knot_parity], snap_column[knot_parity], knot_state == KNOT_LOWER};
  assign grid_write_data = (knot_state == KNOT_LOWER) ? knot_lower : knot_upper;
  assign knot_take = (knot_state == KNOT_LOWER) && grid_write_grant;

  // pass interval
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_seen <= 1'b0;
      pass_count <= '0;
      pass_interval <= '0;
    end else if (pass_start) begin
      pass_seen <= 1'b1;
      pass_count <= 16'd1;
      if (pass_seen) begin
        pass_interval <= pass_count;
      end
    end else if (pass_count != '1) begin
      pass_count <= pass_count + 16'd1;
    end
  end

  // latency monitor
  always_ff @(posedge clk) begin
    if (rst) begin
      latency_running <= 1'b0;
      latency_count <= '0;
      read_latency <= '0;
      window_latency <= '0;
    end else begin
      if (tag_read_addr) begin
        latency_running <= 1'b1;
        latency_count <= 8'd1;
      end else if (latency_running && latency_count != '1) begin
        latency_count <= latency_count + 8'd1;
      end
      if (latency_running && tag_read_data) begin
        read_latency <= latency_count;
      end
      if (latency_running && tag_window_out) begin
        window_latency <= latency_count;
        latency_running <= 1'b0;
      end
    end
  end

  // tile count
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= '0;
    end else if (tile_out_done) begin
      tile_count <= tile_count + 32'd1;
    end
  end

  // knot fallback count
  // a tile adds one for each of its two knots whose valid bit is clear. the swath's first tile is the
  // one whose own snapshot was row 0, column 0, so the count follows the tiles and not the commit: with
  // a slow reference stream the next swath's start can take effect before the last tile of the
  // previous swath writes its knots. the knot write, its fallbacks and the first-tile test are
  // registered, and both fields load in the cycle after, so the count shows a knot write from the
  // second cycle after it.
  assign knot_fallbacks = 2'(!knot_upper[49]) + 2'(!knot_lower[49]);
  assign swath_first = !snap_previous[knot_parity] && (snap_column[knot_parity] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fallback_take <= 1'b0;
    end else begin
      fallback_take <= knot_take;
    end
    fallback_knots <= knot_fallbacks;
    fallback_first <= swath_first;
  end

  // the running field holds at 65,535 rather than wrapping
  assign fallback_sum = 17'(fallback_running) + 17'(fallback_knots);

  // both fields load once a tile, so they take a register gate; it opens on rst_n too, since the
  // reset is synchronous and a closed gate would miss it
  ccd_clock_gate u_fallback_gate (
    .clk     (clk),
    .enable  (rst || fallback_take),
    .scan_en (scan_en),
    .gclk    (fallback_clk)
  );

  always_ff @(posedge fallback_clk) begin
    if (rst) begin
      fallback_running <= '0;
      fallback_previous <= '0;
    end else if (fallback_first) begin
      fallback_running <= 16'(fallback_knots);
      fallback_previous <= fallback_running;
    end else begin
      fallback_running <= fallback_sum[15:0] | {16{fallback_sum[16]}};
    end
  end

  // event flags
  always_comb begin
    event_set = '0;
    event_set[EVENT_NEW_FRAMING] = new_tile_end && new_tile_fault;
    event_set[EVENT_REF_FRAMING] = ref_tile_end && ref_tile_fault;
    event_set[EVENT_PRIOR_CLAMPED] = knot_take && (knot_upper[51] || knot_lower[51]);
    event_set[EVENT_KNOT_FALLBACK] = knot_take && !(knot_upper[49] && knot_lower[49]);
    event_set[EVENT_TILE_DONE] = tile_out_done;
  end

  assign event_clear = (serve_state == SERVE_IDLE && cmd_start && cmd_kind == CMD_CLEAR) ? cmd_clear : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // register commands
  // a commit first holds both streams off for three cycles, so that no first beat
  // taken under the old set is still on its way to the snapshot
  assign freeze = (serve_state == SERVE_FREEZE);
  assign commit_apply = freeze && (freeze_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || cmd_abort) begin
      serve_state <= SERVE_IDLE;
      freeze_count <= '0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          freeze_count <= '0;
          if (cmd_start && cmd_kind == CMD_COMMIT) begin
            serve_state <= SERVE_FREEZE;
          end else if (cmd_start && cmd_kind == CMD_READ && cmd_address[9]) begin
            serve_state <= SERVE_REQUEST;
          end
        end
        SERVE_FREEZE: begin
          freeze_count <= freeze_count + 2'd1;
          if (commit_apply) begin
            serve_state <= SERVE_IDLE;
          end
        end
        SERVE_REQUEST: begin
          if (grid_read_grant) begin
            serve_state <= SERVE_DATA;
          end
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  assign grid_read_req = (serve_state == SERVE_REQUEST);
  assign grid_read_addr = cmd_address[8:1];

  always_comb begin
    cmd_done = 1'b0;
    cmd_rdata = '0;
    case (serve_state)
      SERVE_IDLE: begin
        if (cmd_start && cmd_kind == CMD_CLEAR) begin
          cmd_done = 1'b1;
        end else if (cmd_start && cmd_kind == CMD_READ && !cmd_address[9]) begin
          cmd_done = 1'b1;
          if (cmd_address == LATENCY_WORD) begin
            cmd_rdata = {pass_interval, window_latency, read_latency};
          end else if (cmd_address == FALLBACK_COUNT_WORD) begin
            cmd_rdata = {fallback_previous, fallback_running};
          end else begin
            cmd_rdata = tile_count;
          end
        end
      end
      SERVE_FREEZE: begin
        cmd_done = commit_apply;
      end
      SERVE_DATA: begin
        cmd_done = 1'b1;
        cmd_rdata = cmd_address[0] ? grid_rd_data[63:32] : grid_rd_data[31:0];
      end
      default: begin
      end
    endcase
  end

endmodule
