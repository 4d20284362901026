module ccd_apb
  import ccd_pkg::*;
(
  input  logic                  pclk,
  input  logic                  prst,
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  irq,

  input  logic [EVENT_BITS-1:0] core_events,
  input  logic                  core_commit_waiting,

  output logic                  cmd_start,
  output logic                  cmd_abort,
  output logic [1:0]            cmd_kind,
  output logic [3:0]            cmd_amp_shift,
  output logic [15:0]           cmd_score_min,
  output logic [6:0]            cmd_tiles_per_row,
  output logic                  cmd_swath,
  output logic [EVENT_BITS-1:0] cmd_clear,
  output logic [9:0]            cmd_address,
  input  logic                  cmd_done,
  input  logic [31:0]           cmd_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4344;

  localparam logic [1:0] CMD_COMMIT = 2'd0;
  localparam logic [1:0] CMD_CLEAR = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_IDLE,
    APB_WAIT_ACK,
    APB_DONE
  } apb_state_t;

  logic [3:0]            amp_shift_q;
  logic [15:0]           score_min_q;
  logic [6:0]            tiles_per_row_q;
  logic [EVENT_BITS-1:0] event_enable_q;

  // transfer registers, sampled by the core while a request is open
  logic [1:0]            xfer_kind;
  logic [3:0]            xfer_amp_shift;
  logic [15:0]           xfer_score_min;
  logic [6:0]            xfer_tiles_per_row;
  logic                  xfer_swath;
  logic [EVENT_BITS-1:0] xfer_clear;
  logic [9:0]            xfer_address;

  logic [31:0]           hold_q;

  logic                  request_q;
  logic                  ack_q;
  logic                  request_core;
  logic                  ack_apb;
  logic                  core_reset_apb;
  logic                  apb_reset_core;
  logic [EVENT_BITS:0]   mirror;
  logic [EVENT_BITS-1:0] events_apb;
  logic                  commit_waiting_apb;

  apb_state_t            state;
  logic                  start;
  logic                  word_aligned;
  logic [9:0]            word;
  logic                  hit_id;
  logic                  hit_amp_shift;
  logic                  hit_score_min;
  logic                  hit_tiles_per_row;
  logic                  hit_commit;
  logic                  hit_status;
  logic                  hit_events;
  logic                  hit_event_enable;
  logic                  hit_tile_count;
  logic                  hit_latency;
  logic                  hit_fallback_count;
  logic                  hit_knot;
  logic                  needs_core;
  logic                  unmapped;
  logic [31:0]           local_rdata;

  logic                  core_busy;
  logic                  core_serving;
  logic [1:0]            core_wait;

  logic                  config_load;
  logic                  config_clk;
  logic                  xfer_load;
  logic                  xfer_clk;
  logic                  hold_load;
  logic                  hold_clk;

  // crossings
  ccd_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request_q),
    .q   (request_core)
  );

  ccd_sync #(.WIDTH(1)) u_sync_apb_reset (
    .clk (clk),
    .d   (prst),
    .q   (apb_reset_core)
  );

  ccd_sync #(.WIDTH(1)) u_sync_ack (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_apb)
  );

  ccd_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (pclk),
    .d   (rst),
    .q   (core_reset_apb)
  );

  ccd_sync #(.WIDTH(EVENT_BITS + 1)) u_sync_mirror (
    .clk (pclk),
    .d   ({core_commit_waiting, core_events}),
    .q   (mirror)
  );

  assign events_apb = mirror[EVENT_BITS-1:0];
  assign commit_waiting_apb = mirror[EVENT_BITS];

  // address decode
  // an access whose setup phase fell while the slave was still in reset is taken in its
  // access phase, since the master may start in the first cycle after presetn rises
  assign start = apb_psel;
  assign word_aligned = (apb_paddr[1:0] == 2'b00);
  assign word = apb_paddr[11:2];

  assign hit_id = word_aligned && (word == 10'h000);
  assign hit_amp_shift = word_aligned && (word == 10'h004);
  assign hit_score_min = word_aligned && (word == 10'h005);
  assign hit_tiles_per_row = word_aligned && (word == 10'h006);
  assign hit_commit = word_aligned && (word == 10'h008);
  assign hit_status = word_aligned && (word == 10'h009);
  assign hit_events = word_aligned && (word == 10'h00C);
  assign hit_event_enable = word_aligned && (word == 10'h00D);
  assign hit_tile_count = word_aligned && (word == 10'h010);
  assign hit_latency = word_aligned && (word == 10'h011);
  assign hit_fallback_count = word_aligned && (word == 10'h012);
  assign hit_knot = word_aligned && word[9];

  assign unmapped = !(hit_id || hit_amp_shift || hit_score_min || hit_tiles_per_row || hit_commit || hit_status
                      || hit_events || hit_event_enable || hit_tile_count || hit_latency || hit_fallback_count
                      || hit_knot);

  // a commit or clear with nothing to do, and writes to read-only registers, stay local
  always_comb begin
    if (apb_pwrite) begin
      needs_core = (hit_commit && apb_pwdata[0]) || (hit_events && apb_pwdata[EVENT_BITS-1:0] != '0);
    end else begin
      needs_core = hit_tile_count || hit_latency || hit_fallback_count || hit_knot;
    end
  end

  always_comb begin
    local_rdata = '0;
    if (!apb_pwrite) begin
      if (hit_id) begin
        local_rdata = ID_VALUE;
      end
      if (hit_amp_shift) begin
        local_rdata[3:0] = amp_shift_q;
      end
      if (hit_score_min) begin
        local_rdata[15:0] = score_min_q;
      end
      if (hit_tiles_per_row) begin
        local_rdata[6:0] = tiles_per_row_q;
      end
      if (hit_status) begin
        local_rdata[1:0] = {commit_waiting_apb, core_reset_apb};
      end
      if (hit_events) begin
        local_rdata[EVENT_BITS-1:0] = events_apb;
      end
      if (hit_event_enable) begin
        local_rdata[EVENT_BITS-1:0] = event_enable_q;
      end
    end
  end

  // access control
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= APB_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      request_q <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (core_reset_apb) begin
        request_q <= 1'b0;
      end
      case (state)
        APB_IDLE: begin
          if (start) begin
            if (needs_core && core_reset_apb) begin
              state <= APB_DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (needs_core) begin
              state <= APB_WAIT_IDLE;
            end else begin
              state <= APB_DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= unmapped;
              apb_prdata <= local_rdata;
            end
          end
        end
        APB_WAIT_IDLE: begin
          if (core_reset_apb) begin
            state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (request_q == ack_apb) begin
            state <= APB_WAIT_ACK;
            request_q <= !request_q;
          end
        end
        APB_WAIT_ACK: begin
          if (core_reset_apb) begin
            state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (request_q == ack_apb) begin
            state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_prdata <= apb_pwrite ? '0 : hold_q;
          end
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // staged configuration and event enables
  // the gate opens on presetn too, since the reset is synchronous and a closed gate would miss it
  assign config_load = state == APB_IDLE && start && apb_pwrite;

  ccd_clock_gate u_config_gate (
    .clk     (pclk),
    .enable  (prst || config_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (prst) begin
      amp_shift_q <= AMP_SHIFT_RESET;
      score_min_q <= SCORE_MIN_RESET;
      tiles_per_row_q <= TILES_PER_ROW_RESET;
      event_enable_q <= '0;
    end else begin
      if (hit_amp_shift) begin
        amp_shift_q <= apb_pwdata[3:0];
      end
      if (hit_score_min) begin
        score_min_q <= apb_pwdata[15:0];
      end
      if (hit_tiles_per_row) begin
        tiles_per_row_q <= apb_pwdata[6:0];
      end
      if (hit_event_enable) begin
        event_enable_q <= apb_pwdata[EVENT_BITS-1:0];
      end
    end
  end

  // transfer registers
  assign xfer_load = state == APB_IDLE && start && needs_core;

  ccd_clock_gate u_xfer_gate (
    .clk     (pclk),
    .enable  (xfer_load),
    .scan_en (scan_en),
    .gclk    (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_kind <= apb_pwrite ? (hit_commit ? CMD_COMMIT : CMD_CLEAR) : CMD_READ;
    xfer_amp_shift <= amp_shift_q;
    xfer_score_min <= score_min_q;
    xfer_tiles_per_row <= tiles_per_row_q;
    xfer_swath <= apb_pwdata[1];
    xfer_clear <= apb_pwdata[EVENT_BITS-1:0];
    xfer_address <= word;
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events_apb & event_enable_q);
    end
  end

  // core side of the request
  // a request is taken only after the crossed presetn stayed low for two further
  // cycles, since a presetn clears the request toggle and must not read as a request
  assign cmd_start = !core_busy && (request_core != ack_q) && (core_wait == 2'd2) && !apb_reset_core && !rst;
  assign cmd_abort = apb_reset_core;
  assign core_serving = core_busy || cmd_start;

  always_ff @(posedge clk) begin
    if (rst || apb_reset_core) begin
      ack_q <= 1'b0;
      core_busy <= 1'b0;
      core_wait <= '0;
    end else if (core_serving && cmd_done) begin
      core_busy <= 1'b0;
      ack_q <= !ack_q;
      core_wait <= '0;
    end else if (cmd_start) begin
      core_busy <= 1'b1;
    end else if (!core_busy && request_core != ack_q) begin
      core_wait <= core_wait + 2'd1;
    end else if (!core_busy) begin
      core_wait <= '0;
    end
  end

  // holding register, clocked on the core's answer
  assign hold_load = core_serving && cmd_done;

  ccd_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= cmd_rdata;
  end

  assign cmd_kind = xfer_kind;
  assign cmd_amp_shift = xfer_amp_shift;
  assign cmd_score_min = xfer_score_min;
  assign cmd_tiles_per_row = xfer_tiles_per_row;
  assign cmd_swath = xfer_swath;
  assign cmd_clear = xfer_clear;
  assign cmd_address = xfer_address;

endmodule
