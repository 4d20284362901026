package ccd_ref_model;

  localparam int LINES = 64;
  localparam int PIXELS = 32;
  localparam int SLOTS = LINES + 2;
  localparam int BEATS = LINES * PIXELS / 4;

  // loop bounds kept in variables so that the simulator does not unroll the tile loops
  int tile_lines = LINES;
  int tile_pixels = PIXELS;
  int chip_pixels = 16;
  int search_pixels = 20;
  int root_bits = 27;
  int table_last = 64;

  typedef logic [31:0] pixel_t;
  typedef logic [63:0] knot_t;

  // knot word fields
  localparam int KNOT_VALID = 49;
  localparam int KNOT_EDGE = 50;
  localparam int KNOT_CLAMPED = 51;
  localparam int KNOT_FAULTY = 52;

  function automatic int clamp(longint value, longint low, longint high);
    if (value < low) return int'(low);
    if (value > high) return int'(high);
    return int'(value);
  endfunction

  function automatic int bitlen(longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root;
    longint unsigned trial;
    root = 0;
    for (int bit_index = root_bits - 1; bit_index >= 0; bit_index--) begin
      trial = root | (64'd1 << bit_index);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  // interpolation tables
  longint unsigned sqrt_table [65];
  longint unsigned rsqrt_table [65];
  bit tables_ready = 0;

  function automatic void build_tables();
    if (tables_ready) return;
    for (int k = 16; k <= table_last; k++) sqrt_table[k] = isqrt(longint'(k) << 35);
    for (int k = 32; k <= table_last; k++) rsqrt_table[k] = isqrt((64'd1 << 46) / longint'(k));
    tables_ready = 1;
  endfunction

  function automatic longint unsigned scale16(longint unsigned value, int length);
    if (length >= 16) return value >> (length - 16);
    return value << (16 - length);
  endfunction

  function automatic int normalize(longint cr, longint ci, longint unsigned pn, longint unsigned pr);
    longint unsigned ar;
    longint unsigned ai;
    int lc;
    int ln;
    int lr;
    longint unsigned cr16;
    longint unsigned ci16;
    longint unsigned pn16;
    longint unsigned pr16;
    int e;
    longint unsigned a;
    longint unsigned b;
    int la;
    int lb;
    longint unsigned a16;
    longint unsigned b16;
    int f;
    int p;
    int h;
    longint unsigned ap;
    int index_a;
    int index_b;
    longint unsigned sa;
    longint unsigned rb;
    longint unsigned g_wide;
    int s;

    build_tables();

    // stage 1
    ar = cr < 0 ? -cr : cr;
    ai = ci < 0 ? -ci : ci;
    lc = bitlen(ar | ai);
    ln = bitlen(pn);
    lr = bitlen(pr);
    if (lc == 0 || ln == 0 || lr == 0) return 0;

    // stage 2
    cr16 = scale16(ar, lc);
    ci16 = scale16(ai, lc);
    pn16 = scale16(pn, ln);
    pr16 = scale16(pr, lr);
    e = 2 * lc - ln - lr;

    // stage 3
    a = cr16 * cr16 + ci16 * ci16;
    b = pn16 * pr16;

    // stage 4
    la = bitlen(a);
    lb = bitlen(b);
    a16 = a >> (la - 16);
    b16 = b >> (lb - 16);
    f = e + la - lb;
    p = f & 1;
    h = (f - p) / 2;

    // stage 5
    ap = a16 << p;
    index_a = int'(ap >> 11);
    sa = sqrt_table[index_a] + (((sqrt_table[index_a + 1] - sqrt_table[index_a]) * (ap & 2047)) >> 11);
    index_b = int'(b16 >> 10);
    rb = rsqrt_table[index_b] - (((rsqrt_table[index_b] - rsqrt_table[index_b + 1]) * (b16 & 1023)) >> 10);

    // stages 6 and 7
    g_wide = sa * rb;
    s = 24 - h;
    if (s >= 42) return 0;
    if (s <= 0) return 65535;
    if ((g_wide >> s) > 65535) return 65535;
    return int'(g_wide >> s);
  endfunction

  function automatic int pixel_i(pixel_t pixel);
    return int'($signed(pixel[15:0]));
  endfunction

  function automatic int pixel_q(pixel_t pixel);
    return int'($signed(pixel[31:16]));
  endfunction

  function automatic int amplitude(pixel_t pixel, int shift);
    int i_value;
    int q_value;
    int magnitude;
    i_value = pixel_i(pixel);
    q_value = pixel_q(pixel);
    magnitude = (i_value < 0 ? -i_value : i_value) + (q_value < 0 ? -q_value : q_value);
    magnitude = magnitude >> shift;
    return magnitude > 255 ? 255 : magnitude;
  endfunction

  function automatic int round_offset(logic [15:0] raw);
    int value;
    value = int'($signed(raw));
    return (value + 128) >>> 8;
  endfunction

  function automatic int refine(int left, int centre, int right);
    longint numerator;
    longint denominator;
    // a neighbour level with the peak gives the axis no single peak, so it keeps the whole-pixel shift
    if (left == centre || right == centre) return 0;
    numerator = longint'(left) - longint'(right);
    denominator = longint'(left) - 2 * longint'(centre) + longint'(right);
    if (denominator == 0) return 0;
    if (denominator < 0) denominator = -denominator;
    return int'(-(128 * numerator) / denominator);
  endfunction

  // rank of a search shift. an edge shift takes one step past its |u| + |v|, so
  // that every inner shift ranks ahead of it
  function automatic int shift_rank(int u, int v);
    int line_distance;
    int pixel_distance;
    line_distance = u < 0 ? -u : u;
    pixel_distance = v < 0 ? -v : v;
    if (line_distance < 2 && pixel_distance < 2) return line_distance + pixel_distance;
    return line_distance + pixel_distance + 1;
  endfunction

  function automatic int knot_line(knot_t knot);
    return int'($signed(knot[15:0]));
  endfunction

  function automatic int knot_pixel(knot_t knot);
    return int'($signed(knot[31:16]));
  endfunction

  function automatic int knot_score(knot_t knot);
    return int'($signed(knot[48:32]));
  endfunction

  function automatic int warp_offset(int k00, int k01, int k10, int k11, int ty, int sx);
    longint sum;
    sum = longint'(k00) * (32 - ty) * (32 - sx)
        + longint'(k01) * (32 - ty) * sx
        + longint'(k10) * ty * (32 - sx)
        + longint'(k11) * ty * sx
        + 512;
    return int'(sum >>> 10);
  endfunction

  function automatic int knot_address(int row, int column, int chip);
    return ((row & 1) << 7) | ((column & 63) << 1) | chip;
  endfunction

  class ccd_tile;
    pixel_t new_pixel [LINES][PIXELS];
    pixel_t ref_pixel [LINES][PIXELS];
    logic [31:0] prior;
    int amp_shift;
    int score_min;
    bit new_faulty;
    bit ref_faulty;

    int row;
    int column;
    bit left_flag;
    bit previous_flag;

    int rounded_line;
    int rounded_pixel;
    bit clamped;
    bit fallback;
    int score [2][5][5];
    int peak_u [2];
    int peak_v [2];
    knot_t knot [2];
    knot_t warp_knot [6];
    logic [15:0] coherence [LINES][PIXELS];

    function new();
      amp_shift = 6;
      score_min = 'h4000;
      prior = 0;
    endfunction

    function bit faulty();
      return new_faulty || ref_faulty;
    endfunction

    function int fallback_knots();
      return int'(!knot[0][KNOT_VALID]) + int'(!knot[1][KNOT_VALID]);
    endfunction

    function void compute_knots();
      int prior_line;
      int prior_pixel;
      int base;
      int ref_chip [16][16];
      int new_chip [20][20];
      longint sr;
      longint srr;
      longint c;
      longint sn;
      longint snn;
      longint num;
      longint dn;
      longint dr;
      int g;
      int best;
      int pu;
      int pv;
      int delta_u;
      int delta_v;
      bit on_edge;
      bit valid;
      int line_offset;
      int pixel_offset;
      logic [16:0] score_field;
      bit flat_pixel;
      bit flat_line;
      bit first;

      prior_line = int'($signed(prior[31:16]));
      prior_pixel = int'($signed(prior[15:0]));
      rounded_line = round_offset(prior[31:16]);
      rounded_pixel = round_offset(prior[15:0]);
      clamped = rounded_line < -6 || rounded_line > 6 || rounded_pixel < -6 || rounded_pixel > 6;
      rounded_line = clamp(rounded_line, -6, 6);
      rounded_pixel = clamp(rounded_pixel, -6, 6);
      fallback = 0;

      for (int chip = 0; chip < 2; chip++) begin
        base = chip == 0 ? 8 : 40;

        // chips
        for (int y = 0; y < chip_pixels; y++)
          for (int x = 0; x < chip_pixels; x++)
            ref_chip[y][x] = amplitude(ref_pixel[base + y][8 + x], amp_shift);
        for (int y = 0; y < search_pixels; y++)
          for (int x = 0; x < search_pixels; x++)
            new_chip[y][x] = amplitude(new_pixel[base - 2 + rounded_line + y][6 + rounded_pixel + x], amp_shift);

        sr = 0;
        srr = 0;
        for (int y = 0; y < chip_pixels; y++)
          for (int x = 0; x < chip_pixels; x++) begin
            sr += ref_chip[y][x];
            srr += ref_chip[y][x] * ref_chip[y][x];
          end
        dr = 256 * srr - sr * sr;

        // axes along which the reference chip has no texture: every chip line holds one amplitude
        // (pixel axis), every chip column holds one amplitude (line axis)
        flat_pixel = 1;
        flat_line = 1;
        for (int y = 0; y < chip_pixels; y++)
          for (int x = 0; x < chip_pixels; x++) begin
            if (ref_chip[y][x] != ref_chip[y][0]) flat_pixel = 0;
            if (ref_chip[y][x] != ref_chip[0][x]) flat_line = 0;
          end

        // scores over the search
        for (int u = -2; u <= 2; u++)
          for (int v = -2; v <= 2; v++) begin
            c = 0;
            sn = 0;
            snn = 0;
            for (int y = 0; y < chip_pixels; y++)
              for (int x = 0; x < chip_pixels; x++) begin
                c += ref_chip[y][x] * new_chip[y + u + 2][x + v + 2];
                sn += new_chip[y + u + 2][x + v + 2];
                snn += new_chip[y + u + 2][x + v + 2] * new_chip[y + u + 2][x + v + 2];
              end
            num = 256 * c - sr * sn;
            dn = 256 * snn - sn * sn;
            g = normalize(num, 0, dn, dr);
            score[chip][u + 2][v + 2] = num >= 0 ? g : -g;
          end

        // peak, equal scores go to the shift nearer the centre. on an axis without texture in the
        // reference chip only the centre shift is searched, since the scores along it differ only by
        // new-pass pixels outside the chip and by rounding
        best = 0;
        pu = 0;
        pv = 0;
        first = 1;
        for (int u = -2; u <= 2; u++)
          for (int v = -2; v <= 2; v++)
            if (!(flat_line && u != 0) && !(flat_pixel && v != 0))
              if (first || score[chip][u + 2][v + 2] > best ||
                  (score[chip][u + 2][v + 2] == best && shift_rank(u, v) < shift_rank(pu, pv))) begin
                best = score[chip][u + 2][v + 2];
                pu = u;
                pv = v;
                first = 0;
              end
        peak_u[chip] = pu;
        peak_v[chip] = pv;

        on_edge = pu == -2 || pu == 2 || pv == -2 || pv == 2;
        delta_u = 0;
        delta_v = 0;
        if (!on_edge) begin
          if (!flat_line) delta_u = refine(score[chip][pu + 1][pv + 2], best, score[chip][pu + 3][pv + 2]);
          if (!flat_pixel) delta_v = refine(score[chip][pu + 2][pv + 1], best, score[chip][pu + 2][pv + 3]);
        end
        valid = !on_edge && best >= score_min && !faulty();

        if (valid) begin
          line_offset = 256 * (rounded_line + pu) + delta_u;
          pixel_offset = 256 * (rounded_pixel + pv) + delta_v;
        end else begin
          line_offset = clamp(prior_line, -1536, 1536);
          pixel_offset = clamp(prior_pixel, -1536, 1536);
          fallback = 1;
        end

        score_field = faulty() ? 17'd0 : 17'(best);
        knot[chip] = {11'd0, faulty(), clamped, on_edge, valid, score_field, 16'(pixel_offset), 16'(line_offset)};
      end
    endfunction

    // knots in the order U, L, LU, LL, PL, PLL
    function void compute_coherence();
      int knot_value [6][2];
      int k00;
      int k01;
      int k10;
      int k11;
      int ty;
      int sx;
      int x;
      int offset_line [2];
      int offset_pixel [2];
      int position_y [2];
      int position_x [2];
      int cy;
      int cx;
      int fy;
      int fx;
      longint top;
      longint bottom;
      longint blend;
      int n_value [2];
      int r_value [2];
      longint product [LINES][PIXELS][4];
      longint column_sum [PIXELS][4];
      longint box [4];
      int line;
      int old_line;

      for (int k = 0; k < 6; k++) begin
        knot_value[k][0] = knot_line(warp_knot[k]);
        knot_value[k][1] = knot_pixel(warp_knot[k]);
      end

      // warp, resample and products
      for (int y = 0; y < tile_lines; y++)
        for (int group = 0; group < tile_pixels / 2; group++) begin
          for (int lane = 0; lane < 2; lane++) begin
            x = 2 * group + lane;
            sx = x + 16;
            for (int axis = 0; axis < 2; axis++) begin
              if (y < 16) begin
                ty = y + 16;
                k00 = knot_value[5][axis];
                k01 = knot_value[4][axis];
                k10 = knot_value[2][axis];
                k11 = knot_value[0][axis];
              end else begin
                ty = y - 16;
                k00 = knot_value[2][axis];
                k01 = knot_value[0][axis];
                k10 = knot_value[3][axis];
                k11 = knot_value[1][axis];
              end
              if (axis == 0) offset_line[lane] = warp_offset(k00, k01, k10, k11, ty, sx);
              else offset_pixel[lane] = warp_offset(k00, k01, k10, k11, ty, sx);
            end
            position_y[lane] = 256 * y + offset_line[lane];
            position_x[lane] = 256 * x + offset_pixel[lane];
          end

          cy = clamp(position_y[0] >>> 8, 0, 62);
          cx = clamp(position_x[0] >>> 8, 0, 29);

          for (int lane = 0; lane < 2; lane++) begin
            x = 2 * group + lane;
            fy = clamp(position_y[lane] - 256 * cy, 0, 256);
            fx = clamp(position_x[lane] - 256 * (cx + lane), 0, 256);
            for (int part = 0; part < 2; part++) begin
              if (part == 0) begin
                top = longint'(pixel_i(new_pixel[cy][cx + lane])) * (256 - fx) + longint'(pixel_i(new_pixel[cy][cx + lane + 1])) * fx;
                bottom = longint'(pixel_i(new_pixel[cy + 1][cx + lane])) * (256 - fx) + longint'(pixel_i(new_pixel[cy + 1][cx + lane + 1])) * fx;
              end else begin
                top = longint'(pixel_q(new_pixel[cy][cx + lane])) * (256 - fx) + longint'(pixel_q(new_pixel[cy][cx + lane + 1])) * fx;
                bottom = longint'(pixel_q(new_pixel[cy + 1][cx + lane])) * (256 - fx) + longint'(pixel_q(new_pixel[cy + 1][cx + lane + 1])) * fx;
              end
              blend = top * (256 - fy) + bottom * fy;
              n_value[part] = clamp((blend + 32768) >>> 16, -32767, 32767);
            end
            r_value[0] = clamp(pixel_i(ref_pixel[y][x]), -32767, 32767);
            r_value[1] = clamp(pixel_q(ref_pixel[y][x]), -32767, 32767);

            product[y][x][0] = longint'(n_value[0]) * r_value[0] + longint'(n_value[1]) * r_value[1];
            product[y][x][1] = longint'(n_value[1]) * r_value[0] - longint'(n_value[0]) * r_value[1];
            product[y][x][2] = longint'(n_value[0]) * n_value[0] + longint'(n_value[1]) * n_value[1];
            product[y][x][3] = longint'(r_value[0]) * r_value[0] + longint'(r_value[1]) * r_value[1];
          end
        end

      // column sums over the line slots, box sums and normalizer
      for (int slot = 0; slot < tile_lines + 2; slot++) begin
        line = slot < LINES ? slot : LINES - 1;
        old_line = slot >= 5 ? slot - 5 : 0;
        for (int column_index = 0; column_index < tile_pixels; column_index++)
          for (int term = 0; term < 4; term++)
            if (slot == 0) column_sum[column_index][term] = 5 * product[0][column_index][term];
            else column_sum[column_index][term] += product[line][column_index][term] - product[old_line][column_index][term];

        if (slot >= 2)
          for (int column_index = 0; column_index < tile_pixels; column_index++) begin
            for (int term = 0; term < 4; term++) begin
              box[term] = 0;
              for (int j = -2; j <= 2; j++)
                box[term] += column_sum[clamp(column_index + j, 0, PIXELS - 1)][term];
            end
            coherence[slot - 2][column_index] = 16'(normalize(box[0], box[1], box[2], box[3]));
          end
      end
    endfunction

    function logic [63:0] output_beat(int beat);
      int y;
      int x;
      y = beat / 8;
      x = 4 * (beat % 8);
      return {coherence[y][x + 3], coherence[y][x + 2], coherence[y][x + 1], coherence[y][x]};
    endfunction

    function logic [127:0] new_beat(int beat);
      int y;
      int x;
      y = beat / 8;
      x = 4 * (beat % 8);
      return {new_pixel[y][x + 3], new_pixel[y][x + 2], new_pixel[y][x + 1], new_pixel[y][x]};
    endfunction

    function logic [127:0] ref_beat(int beat);
      int y;
      int x;
      y = beat / 8;
      x = 4 * (beat % 8);
      return {ref_pixel[y][x + 3], ref_pixel[y][x + 2], ref_pixel[y][x + 1], ref_pixel[y][x]};
    endfunction
  endclass

  class ccd_model;
    knot_t grid [256];
    int amp_shift;
    int score_min;
    int tiles_per_row;
    int row;
    int column;
    bit restart;
    int fallback_running;
    int fallback_previous;

    function new();
      reset();
    endfunction

    function void reset();
      amp_shift = 6;
      score_min = 'h4000;
      tiles_per_row = 64;
      row = 0;
      column = 0;
      restart = 1;
      fallback_running = 0;
      fallback_previous = 0;
    endfunction

    function void commit(int new_amp_shift, int new_score_min, int new_tiles_per_row, bit swath_start);
      amp_shift = new_amp_shift & 15;
      score_min = new_score_min & 'hffff;
      if (swath_start) begin
        tiles_per_row = new_tiles_per_row & 127;
        restart = 1;
      end
    endfunction

    function int row_length();
      return (tiles_per_row == 0 || tiles_per_row > 64) ? 64 : tiles_per_row;
    endfunction

    function logic [31:0] fallback_count();
      return {16'(fallback_previous), 16'(fallback_running)};
    endfunction

    function void process(ccd_tile tile);
      knot_t left_upper;
      knot_t left_lower;
      knot_t previous_lower;
      knot_t previous_left_lower;

      // tile position
      if (restart) begin
        row = 0;
        column = 0;
        restart = 0;
      end else if (column + 1 >= row_length()) begin
        row++;
        column = 0;
      end else begin
        column++;
      end
      tile.row = row;
      tile.column = column;
      tile.left_flag = column > 0;
      tile.previous_flag = row > 0;
      tile.amp_shift = amp_shift;
      tile.score_min = score_min;

      tile.compute_knots();

      // fallback count, moved to the previous field by a swath's first tile
      if (row == 0 && column == 0) begin
        fallback_previous = fallback_running;
        fallback_running = tile.fallback_knots();
      end else begin
        fallback_running = clamp(fallback_running + tile.fallback_knots(), 0, 65535);
      end

      // knot substitution
      left_upper = tile.left_flag ? grid[knot_address(row, column - 1, 0)] : tile.knot[0];
      left_lower = tile.left_flag ? grid[knot_address(row, column - 1, 1)] : tile.knot[1];
      previous_lower = tile.previous_flag ? grid[knot_address(row - 1, column, 1)] : tile.knot[0];
      if (!tile.previous_flag) previous_left_lower = left_upper;
      else if (!tile.left_flag) previous_left_lower = previous_lower;
      else previous_left_lower = grid[knot_address(row - 1, column - 1, 1)];
      tile.warp_knot[0] = tile.knot[0];
      tile.warp_knot[1] = tile.knot[1];
      tile.warp_knot[2] = left_upper;
      tile.warp_knot[3] = left_lower;
      tile.warp_knot[4] = previous_lower;
      tile.warp_knot[5] = previous_left_lower;

      grid[knot_address(row, column, 0)] = tile.knot[0];
      grid[knot_address(row, column, 1)] = tile.knot[1];

      tile.compute_coherence();
    endfunction
  endclass

endpackage
