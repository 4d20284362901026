module ccd_chip_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ref_tile_start,
  input  logic        ref_chip_valid,
  input  logic        ref_chip_index,
  input  logic [4:0]  ref_chip_row,
  input  logic [2:0]  ref_chip_slot,
  input  logic        ref_chip_last,
  input  logic [31:0] ref_chip_amp,

  input  logic        new_tile_start,
  input  logic        new_chip_valid,
  input  logic        new_chip_index,
  input  logic [4:0]  new_chip_row,
  input  logic [2:0]  new_chip_slot,
  input  logic        new_chip_last,
  input  logic [31:0] new_chip_amp,

  output logic [5:0]  ref_rows,
  output logic [5:0]  new_rows,
  output logic [31:0] ref_sum,
  output logic [47:0] ref_energy,
  output logic [1:0]  ref_flat_pixel,
  output logic [1:0]  ref_flat_line,

  input  logic        ref_request,
  input  logic        ref_write,
  input  logic [6:0]  ref_address,
  input  logic [63:0] ref_write_data,
  output logic        ref_grant,
  output logic [63:0] ref_read_data,

  input  logic        new_request,
  input  logic [6:0]  new_address,
  output logic        new_grant,
  output logic [63:0] new_read_data
);

  logic [31:0] ref_low_half;
  logic        ref_put;
  logic        ref_put_row_end;
  logic [6:0]  ref_put_address;
  logic [63:0] ref_put_data;

  logic [31:0] new_low_half;
  logic        new_put;
  logic        new_put_row_end;
  logic [6:0]  new_put_address;
  logic [63:0] new_put_data;
  logic [5:0]  new_row_word;

  logic        sums_valid;
  logic        sums_first;
  logic        sums_first_line;
  logic        sums_index;
  logic [9:0]  beat_sum;
  logic [17:0] beat_energy;
  logic [15:0] chip_sum [2];
  logic [23:0] chip_energy [2];

  // word assembly, two beats of four amplitudes a word
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_put <= 1'b0;
      ref_put_row_end <= 1'b0;
      new_put <= 1'b0;
      new_put_row_end <= 1'b0;
    end else begin
      ref_put <= ref_chip_valid && (ref_chip_slot[0] || ref_chip_last);
      ref_put_row_end <= ref_chip_valid && ref_chip_last;
      new_put <= new_chip_valid && (new_chip_slot[0] || new_chip_last);
      new_put_row_end <= new_chip_valid && new_chip_last;
    end
  end

  assign new_row_word = {1'b0, new_chip_row} + {new_chip_row, 1'b0} + {4'b0, new_chip_slot[2:1]};

  always_ff @(posedge clk) begin
    if (ref_chip_valid && !ref_chip_slot[0]) begin
      ref_low_half <= ref_chip_amp;
    end
    if (new_chip_valid && !new_chip_slot[0]) begin
      new_low_half <= new_chip_amp;
    end
    ref_put_address <= {1'b0, ref_chip_index, ref_chip_row[3:0], ref_chip_slot[1]};
    ref_put_data <= {ref_chip_amp, ref_chip_slot[0] ? ref_low_half : ref_chip_amp};
    new_put_address <= {new_chip_index, new_row_word};
    new_put_data <= {new_chip_amp, new_chip_slot[0] ? new_low_half : new_chip_amp};
  end

  // rows stored in the tile now arriving
  always_ff @(posedge clk) begin
    if (rst || ref_tile_start) begin
      ref_rows <= '0;
    end else if (ref_put && ref_put_row_end) begin
      ref_rows <= ref_rows + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || new_tile_start) begin
      new_rows <= '0;
    end else if (new_put && new_put_row_end) begin
      new_rows <= new_rows + 6'd1;
    end
  end

  // reference chip sums
  logic [9:0]  amp_wide [4];
  logic [17:0] amp_square [4];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_square
    logic [15:0] product;
    assign product = {8'b0, ref_chip_amp[8 * pixel +: 8]} * {8'b0, ref_chip_amp[8 * pixel +: 8]};
    assign amp_wide[pixel] = {2'b0, ref_chip_amp[8 * pixel +: 8]};
    assign amp_square[pixel] = {2'b0, product};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= ref_chip_valid;
    end
  end

  always_ff @(posedge clk) begin
    sums_first <= (ref_chip_row == 5'd0) && (ref_chip_slot == 3'd0);
    sums_first_line <= (ref_chip_row == 5'd0);
    sums_index <= ref_chip_index;
    beat_sum <= amp_wide[0] + amp_wide[1] + amp_wide[2] + amp_wide[3];
    beat_energy <= amp_square[0] + amp_square[1] + amp_square[2] + amp_square[3];
  end

  always_ff @(posedge clk) begin
    if (sums_valid && sums_first) begin
      chip_sum[sums_index] <= 16'(beat_sum);
      chip_energy[sums_index] <= 24'(beat_energy);
    end else if (sums_valid) begin
      chip_sum[sums_index] <= chip_sum[sums_index] + 16'(beat_sum);
      chip_energy[sums_index] <= chip_energy[sums_index] + 24'(beat_energy);
    end
  end

  assign ref_sum = {chip_sum[1], chip_sum[0]};
  assign ref_energy = {chip_energy[1], chip_energy[0]};

  // reference chip texture: a chip has none along the pixel axis when each of its 16 lines holds one
  // amplitude, and none along the line axis when each of its 16 columns does. A beat carries four
  // pixels of a line; the line's first amplitude and the chip's first line are kept to compare the
  // later beats with. The two chips arrive one after the other, so one copy of each serves both
  logic [31:0]      texture_amp;
  logic [1:0]       texture_slot;
  logic             texture_beat_level;
  logic [7:0]       line_first;
  logic [3:0][31:0] chip_first_line;
  logic             beat_pixel_flat;
  logic             beat_line_flat;
  logic [1:0]       chip_flat_pixel;
  logic [1:0]       chip_flat_line;

  always_ff @(posedge clk) begin
    texture_amp <= ref_chip_amp;
    texture_slot <= ref_chip_slot[1:0];
    texture_beat_level <= (ref_chip_amp[15:8] == ref_chip_amp[7:0]) && (ref_chip_amp[23:16] == ref_chip_amp[7:0]) &&
                          (ref_chip_amp[31:24] == ref_chip_amp[7:0]);
  end

  assign beat_pixel_flat = texture_beat_level && ((texture_slot == 2'd0) || (texture_amp[7:0] == line_first));
  assign beat_line_flat = sums_first_line || (texture_amp == chip_first_line[texture_slot]);

  always_ff @(posedge clk) begin
    if (sums_valid && texture_slot == 2'd0) begin
      line_first <= texture_amp[7:0];
    end
    if (sums_valid && sums_first_line) begin
      chip_first_line[texture_slot] <= texture_amp;
    end
    if (sums_valid && sums_first) begin
      chip_flat_pixel[sums_index] <= beat_pixel_flat;
      chip_flat_line[sums_index] <= 1'b1;
    end else if (sums_valid) begin
      chip_flat_pixel[sums_index] <= chip_flat_pixel[sums_index] && beat_pixel_flat;
      chip_flat_line[sums_index] <= chip_flat_line[sums_index] && beat_line_flat;
    end
  end

  assign ref_flat_pixel = chip_flat_pixel;
  assign ref_flat_line = chip_flat_line;

  // macros, arrival writes first
  assign ref_grant = ref_request && !ref_put;
  assign new_grant = new_request && !new_put;

  ccd_sram_sp u_ref (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ref_put || ref_request),
    .we(ref_put || ref_write),
    .addr(ref_put ? ref_put_address : ref_address),
    .wdata(ref_put ? ref_put_data : ref_write_data),
    .rdata(ref_read_data)
  );

  ccd_sram_sp u_new (
    .clk(clk),
    .scan_en(scan_en),
    .ce(new_put || new_request),
    .we(new_put),
    .addr(new_put ? new_put_address : new_address),
    .wdata(new_put_data),
    .rdata(new_read_data)
  );

endmodule
