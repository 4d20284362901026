module ccd_stream_in
  import ccd_pkg::*;
#(
  parameter bit NEW_PASS = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [127:0]       s_tdata,
  input  logic               s_tvalid,
  input  logic               s_tlast,
  input  logic [31:0]        s_tuser,
  output logic               s_tready,

  output logic               wr_en,
  output logic               wr_copy,
  output logic [5:0]         wr_line,
  output logic [2:0]         wr_beat,
  output logic [127:0]       wr_data,

  input  logic               tile_open,
  output logic               tile_start,
  output logic               tile_end,
  output logic               tile_fault,
  input  logic [3:0]         amp_shift,

  output logic [31:0]        prior,
  output logic signed [3:0]  prior_line,
  output logic signed [3:0]  prior_pixel,
  output logic               prior_clamped,

  output logic               chip_valid,
  output logic               chip_index,
  output logic [4:0]         chip_row,
  output logic [2:0]         chip_slot,
  output logic               chip_last,
  output logic [31:0]        chip_amp
);

  // a first beat is held off for five cycles after the previous one, because
  // tile_start reaches the sequencer and the correlator only two cycles after
  // the take and tile_open and corr_done must answer it first
  localparam logic [2:0] START_HOLDOFF = 3'd5;

  logic         ready_q;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [31:0]  head_user;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_last;
  logic [31:0]  hold_user;

  logic         in_fire;
  logic         head_free;
  logic         take;
  logic         hold_clk;
  logic         line_clk;

  logic [8:0]   beat_count;
  logic         first_beat;
  logic         end_beat;
  logic [2:0]   holdoff;
  logic         copy_q;
  logic [3:0]   amp_shift_q;

  logic         beat_first;
  logic         beat_end;
  logic         beat_fault;
  logic [16:0]  beat_magnitude [4];
  logic [16:0]  magnitude [4];

  logic [7:0]   amplitude [4];
  logic         window_hit;
  logic [4:0]   window_row;
  logic [2:0]   window_slot;
  logic         window_last;

  // port registers and skid entry
  assign s_tready = ready_q;
  assign in_fire = s_tvalid && ready_q;
  assign head_free = !head_valid || take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= hold_valid || in_fire;
      hold_valid <= 1'b0;
      ready_q <= 1'b1;
    end else if (in_fire) begin
      hold_valid <= 1'b1;
      ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= hold_valid ? hold_data : s_tdata;
      head_last <= hold_valid ? hold_last : s_tlast;
      head_user <= hold_valid ? hold_user : s_tuser;
    end
  end

  // skid register, clocked while the port is ready and the head is held
  // the enable leaves out s_tvalid, which arrives late from the port, and a beat
  // taken without it is never read, since hold_valid stays clear
  ccd_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (ready_q && !head_free),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= s_tdata;
    hold_last <= s_tlast;
    hold_user <= s_tuser;
  end

  // beat counting and tile framing
  assign first_beat = (beat_count == 9'd0);
  assign end_beat = head_last || (beat_count == 9'(BEATS_PER_TILE - 1));
  assign take = head_valid && (!first_beat || (tile_open && holdoff == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      copy_q <= 1'b0;
      holdoff <= '0;
    end else begin
      if (take && end_beat) begin
        beat_count <= '0;
        copy_q <= !copy_q;
      end else if (take) begin
        beat_count <= beat_count + 9'd1;
      end
      if (take && first_beat) begin
        holdoff <= START_HOLDOFF;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && first_beat) begin
      amp_shift_q <= amp_shift;
    end
  end

  // tile buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= take;
    end
  end

  // write line registers, clocked on a taken beat
  ccd_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    wr_copy <= copy_q;
    wr_line <= beat_count[8:3];
    wr_beat <= beat_count[2:0];
    wr_data <= head_data;
    beat_first <= first_beat;
    beat_end <= end_beat;
    beat_fault <= !(head_last && beat_count == 9'(BEATS_PER_TILE - 1));
  end

  // |I| + |Q| of the four pixels
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_magnitude
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    logic [15:0] in_phase_abs;
    logic [15:0] quadrature_abs;

    assign in_phase = head_data[32 * pixel +: 16];
    assign quadrature = head_data[32 * pixel + 16 +: 16];
    assign in_phase_abs = in_phase[15] ? 16'(-in_phase) : in_phase;
    assign quadrature_abs = quadrature[15] ? 16'(-quadrature) : quadrature;

    always_ff @(posedge clk) begin
      beat_magnitude[pixel] <= {1'b0, in_phase_abs} + {1'b0, quadrature_abs};
    end

    assign magnitude[pixel] = beat_magnitude[pixel] >> amp_shift_q;
    assign amplitude[pixel] = (magnitude[pixel][16:8] != '0) ? 8'd255 : magnitude[pixel][7:0];
  end

  // chip windows
  if (NEW_PASS) begin : g_new_window
    logic signed [8:0] line_rounded;
    logic signed [8:0] pixel_rounded;
    logic [3:0]        top_line;
    logic [3:0]        first_pixel;
    logic signed [5:0] row_offset;
    logic signed [3:0] slot_offset;

    assign line_rounded = 9'(($signed({head_user[31], head_user[31:16]}) + 17'sd128) >>> 8);
    assign pixel_rounded = 9'(($signed({head_user[15], head_user[15:0]}) + 17'sd128) >>> 8);

    always_ff @(posedge clk) begin
      if (take && first_beat) begin
        prior <= head_user;
        prior_line <= (line_rounded > 9'sd6) ? 4'sd6 : (line_rounded < -9'sd6) ? -4'sd6 : 4'(line_rounded);
        prior_pixel <= (pixel_rounded > 9'sd6) ? 4'sd6 : (pixel_rounded < -9'sd6) ? -4'sd6 : 4'(pixel_rounded);
        prior_clamped <= (line_rounded > 9'sd6) || (line_rounded < -9'sd6) || (pixel_rounded > 9'sd6) || (pixel_rounded < -9'sd6);
      end
    end

    // rows start at line 6 + dl of each tile half, pixels at 6 + dp, and a
    // row is kept as whole beats from the beat that holds pixel 6 + dp
    assign top_line = 4'(4'sd6 + prior_line);
    assign first_pixel = 4'(4'sd6 + prior_pixel);
    assign row_offset = $signed({1'b0, wr_line[4:0]}) - $signed({2'b0, top_line});
    assign slot_offset = $signed({1'b0, wr_beat}) - $signed({2'b0, first_pixel[3:2]});
    assign window_hit = (row_offset >= 0) && (row_offset <= 6'sd19) && (slot_offset >= 0) && (slot_offset <= 4'sd5);
    assign window_row = 5'(row_offset);
    assign window_slot = 3'(slot_offset);
    assign window_last = (slot_offset == 4'sd5) || (wr_beat == 3'd7);
  end else begin : g_reference_window
    assign prior = '0;
    assign prior_line = '0;
    assign prior_pixel = '0;
    assign prior_clamped = 1'b0;
    assign window_hit = (wr_line[4:0] >= 5'd8) && (wr_line[4:0] <= 5'd23) && (wr_beat >= 3'd2) && (wr_beat <= 3'd5);
    assign window_row = wr_line[4:0] - 5'd8;
    assign window_slot = wr_beat - 3'd2;
    assign window_last = (wr_beat == 3'd5);
  end

  // chip beats and tile events, both two cycles after the take
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_valid <= 1'b0;
      tile_start <= 1'b0;
      tile_end <= 1'b0;
      tile_fault <= 1'b0;
    end else begin
      chip_valid <= wr_en && window_hit;
      tile_start <= wr_en && beat_first;
      tile_end <= wr_en && beat_end;
      tile_fault <= wr_en && beat_end && beat_fault;
    end
  end

  always_ff @(posedge clk) begin
    chip_index <= wr_line[5];
    chip_row <= window_row;
    chip_slot <= window_slot;
    chip_last <= window_last;
    chip_amp <= {amplitude[3], amplitude[2], amplitude[1], amplitude[0]};
  end

endmodule
