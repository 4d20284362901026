`timescale 1ns / 1ps

module mahaleb_ccd_tb;
  import ccd_ref_model::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_AMP_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_SCORE_MIN = 12'h014;
  localparam logic [11:0] ADDR_TILES_PER_ROW = 12'h018;
  localparam logic [11:0] ADDR_COMMIT = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_EVENTS = 12'h030;
  localparam logic [11:0] ADDR_EVENT_ENABLE = 12'h034;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h040;
  localparam logic [11:0] ADDR_LATENCY = 12'h044;
  localparam logic [11:0] ADDR_FALLBACK_COUNT = 12'h048;
  localparam logic [11:0] ADDR_KNOT = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4344;

  localparam int EVENT_NEW_FRAMING = 0;
  localparam int EVENT_REF_FRAMING = 1;
  localparam int EVENT_PRIOR_CLAMPED = 2;
  localparam int EVENT_KNOT_FALLBACK = 3;
  localparam int EVENT_TILE_DONE = 4;

  localparam int STYLE_TEXTURE = 0;
  localparam int STYLE_BRIGHT = 1;
  localparam int STYLE_EXTREME = 2;

  localparam int PATTERN_LINES = 0;
  localparam int PATTERN_PIXELS = 1;
  localparam int PATTERN_FLAT = 2;
  localparam int PATTERN_CHECKER = 3;
  localparam int PATTERN_DIAGONAL = 4;
  localparam int PATTERN_PIXEL_PAIRS = 5;

  localparam int MAX_REPORTS = 12;

  // ports
  logic clk;
  logic rst_n;
  logic [127:0] s_new_tdata;
  logic s_new_tvalid;
  logic s_new_tlast;
  logic [31:0] s_new_tuser;
  wire s_new_tready;
  logic [127:0] s_ref_tdata;
  logic s_ref_tvalid;
  logic s_ref_tlast;
  wire s_ref_tready;
  wire [63:0] m_coh_tdata;
  wire m_coh_tvalid;
  wire m_coh_tlast;
  logic m_coh_tready;
  logic pclk;
  logic presetn;
  realtime presetn_rise = -1000.0;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic scan_en;
  logic test_mode;

  // the slave leaves its own reset four pclk edges after presetn rises
  always @(posedge presetn) presetn_rise = $realtime;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  mahaleb_ccd dut (.*);

  class tile_entry;
    ccd_tile tile;
    string label;
    int last_beat [2];
    bit tlast_missing [2];
    bit pause [2];
    bit lead_pause [2];
    bit started [2];
    realtime start_time [2];
    bit ended [2];
    realtime end_time [2];
    realtime both_end_time;
    bit first_out_seen;
    realtime first_out_time;
    longint first_valid_cycle = -1;
    longint valid_cycle_255 = -1;
    longint valid_cycle_256 = -1;
    int hold_beat [2] = '{-1, -1};
    int hold_cycles [2];
    bit done;
    longint done_cycle;
    bit discarded;
    int address [2];
    logic [4:0] events;

    function new(string name);
      tile = new();
      label = name;
      last_beat[0] = BEATS - 1;
      last_beat[1] = BEATS - 1;
    endfunction

    function int final_beat(int stream);
      return tlast_missing[stream] ? BEATS - 1 : last_beat[stream];
    endfunction
  endclass

  // run state
  string test_name;
  int seed;
  int errors = 0;
  int reports = 0;
  longint cycle = 0;

  ccd_model model;
  tile_entry entries [$];

  logic [127:0] stream_data [2];
  logic stream_valid [2];
  logic stream_last [2];
  logic [31:0] stream_user;
  int stream_index [2];
  int stream_beat [2];
  int stream_stall [2];
  int gap_percent [2];
  int pause_cycles = 2500;

  int out_index = 0;
  int out_beat = 0;
  int ready_percent = 100;
  logic [63:0] previous_data;
  logic previous_last;
  logic previous_valid;
  logic previous_ready;
  logic previous_rst_n;
  longint tile_done_cycles [$];

  int tiles_since_reset = 0;
  logic [4:0] expected_events = 0;
  int expected_tile_count = 0;

  logic [3:0] staged_amp_shift = 6;
  logic [15:0] staged_score_min = 16'h4000;
  logic [6:0] staged_tiles_per_row = 64;
  logic [4:0] staged_enable = 0;
  int enable_quiet = 0;

  bit apb_lock = 0;
  bit knot_reads = 1;
  int knot_index = 0;
  int knot_words_checked = 0;
  int knot_words_unchecked = 0;

  bit core_reset_seen = 0;
  bit apb_reset_seen = 0;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  realtime last_rst_fall = -1000.0;
  realtime last_rst_rise = -1000.0;

  bit test_episode = 0;
  int episode_core_edges = 0;
  int episode_apb_edges = 0;

  assign s_new_tdata = stream_data[0];
  assign s_new_tvalid = stream_valid[0];
  assign s_new_tlast = stream_last[0];
  assign s_new_tuser = stream_user;
  assign s_ref_tdata = stream_data[1];
  assign s_ref_tvalid = stream_valid[1];
  assign s_ref_tlast = stream_last[1];

  // stimulus functions live in a class so that the simulator keeps them out of line
  class stimulus;
    // one random generator per process, so both simulators see the same stimulus
    static logic [63:0] state [5];

    static function logic [31:0] random_next(int generator);
      state[generator] = state[generator] * 64'd6364136223846793005 + 64'd1442695040888963407;
      return state[generator][63:32];
    endfunction

    static function int random_range(int generator, int low, int high);
      return low + int'(random_next(generator) % 32'(high - low + 1));
    endfunction

    static function bit random_chance(int generator, int percent);
      return int'(random_next(generator) % 100) < percent;
    endfunction

    static function logic [31:0] mix32(logic [31:0] value);
      value = value ^ (value >> 16);
      value = value * 32'h7feb352d;
      value = value ^ (value >> 15);
      value = value * 32'h846ca68b;
      value = value ^ (value >> 16);
      return value;
    endfunction

    static function logic [31:0] hash_point(int scene, int y, int x);
      return mix32(mix32(mix32(32'(scene) ^ 32'h5bd1e995) ^ 32'(y)) ^ 32'(x));
    endfunction

    static function pixel_t scene_pixel(int scene, int style, int y, int x);
      int i_value;
      int q_value;
      logic [31:0] corner;
      i_value = 0;
      q_value = 0;
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++) begin
          corner = hash_point(scene, y + dy, x + dx);
          i_value += int'(corner[9:0]);
          q_value += int'(corner[25:16]);
        end
      i_value = 4 * (i_value - 2048);
      q_value = 4 * (q_value - 2048);
      corner = hash_point(scene + 7, y, x);
      case (style)
        STYLE_BRIGHT: begin
          i_value = 9000 + i_value / 2;
          q_value = 3000 + q_value / 2;
          if (corner[5:0] == 0) begin
            i_value = 32767;
            q_value = 32767;
          end
        end
        STYLE_EXTREME: begin
          if (corner[3:0] == 0) i_value = -32768;
          if (corner[7:4] == 0) q_value = -32768;
          if (corner[11:8] == 0) i_value = 32767;
          if (corner[15:12] == 0) q_value = 32767;
          if (corner[19:16] == 1) begin
            i_value = -32768;
            q_value = -32768;
          end
        end
        default: ;
      endcase
      return {16'(q_value), 16'(i_value)};
    endfunction

    static function pixel_t add_noise(pixel_t pixel, int scene, int y, int x, int noise);
      logic [31:0] value;
      int i_value;
      int q_value;
      if (noise == 0) return pixel;
      value = hash_point(scene + 99, y, x);
      i_value = clamp(pixel_i(pixel) + int'(value[7:0]) * noise / 128 - noise, -32768, 32767);
      q_value = clamp(pixel_q(pixel) + int'(value[23:16]) * noise / 128 - noise, -32768, 32767);
      return {16'(q_value), 16'(i_value)};
    endfunction

    // new pass is the scene moved by the true offset, upper and lower half separately
    static function tile_entry scene_tile(string name, int scene, int style, int origin_y, int origin_x,
                                             int upper_y, int upper_x, int lower_y, int lower_x,
                                             int prior_line, int prior_pixel, int noise);
      tile_entry entry;
      int shift_y;
      int shift_x;
      entry = new(name);
      for (int y = 0; y < tile_lines; y++)
        for (int x = 0; x < tile_pixels; x++) begin
          shift_y = y < 32 ? upper_y : lower_y;
          shift_x = y < 32 ? upper_x : lower_x;
          entry.tile.ref_pixel[y][x] = scene_pixel(scene, style, origin_y + y, origin_x + x);
          entry.tile.new_pixel[y][x] = add_noise(scene_pixel(scene, style, origin_y + y - shift_y, origin_x + x - shift_x),
                                                 scene, y, x, noise);
        end
      entry.tile.prior = {16'(prior_line), 16'(prior_pixel)};
      return entry;
    endfunction

    // tie patterns, amplitude from the scene position only
    static function int tie_texture(int scene, int position);
      return 20 + int'(hash_point(scene, position, 0) % 216);
    endfunction

    static function int tie_amplitude(int pattern, int y, int x);
      case (pattern)
        PATTERN_LINES: return tie_texture(90, y);
        PATTERN_PIXELS: return tie_texture(91, x);
        PATTERN_CHECKER: return (y & 1) == 0 ? ((x & 1) == 0 ? 40 : 200) : ((x & 1) == 0 ? 150 : 70);
        PATTERN_DIAGONAL: return tie_texture(92, y + x);
        PATTERN_PIXEL_PAIRS: return tie_texture((x & 1) == 0 ? 93 : 94, y);
        default: return 120;
      endcase
    endfunction

    // |I| + |Q| is 64 times the amplitude, whatever the signs
    static function pixel_t tie_pixel(int pattern, int y, int x);
      int amplitude_value;
      logic [31:0] signs;
      amplitude_value = tie_amplitude(pattern, y, x);
      signs = hash_point(95, y, x);
      return {16'(signs[1] ? -24 * amplitude_value : 24 * amplitude_value),
              16'(signs[0] ? -40 * amplitude_value : 40 * amplitude_value)};
    endfunction

    // new pass is the reference moved by the rounded prior plus the matched shift
    static function tile_entry tie_tile(string name, int pattern, int match_u, int match_v, int prior_line,
                                        int prior_pixel);
      tile_entry entry;
      int line_shift;
      int pixel_shift;
      entry = new(name);
      entry.tile.prior = {16'(prior_line), 16'(prior_pixel)};
      line_shift = round_offset(16'(prior_line)) + match_u;
      pixel_shift = round_offset(16'(prior_pixel)) + match_v;
      for (int y = 0; y < tile_lines; y++)
        for (int x = 0; x < tile_pixels; x++) begin
          entry.tile.ref_pixel[y][x] = tie_pixel(pattern, y, x);
          entry.tile.new_pixel[y][x] = tie_pixel(pattern, y - line_shift, x - pixel_shift);
        end
      return entry;
    endfunction

    // a true shift of two lines in the upper chip, and of two pixels in the lower chip,
    // puts the peak on the search edge, so the chip's knot falls back
    static function tile_entry edge_tile(string name, int scene, int origin_y, int origin_x, int edges);
      return scene_tile(name, scene, STYLE_TEXTURE, origin_y, origin_x, edges > 0 ? 2 : 0, 0, 0, edges > 1 ? -2 : 0, 0, 0, 0);
    endfunction

    static function tile_entry random_tile(string name, int generator, int origin_y, int origin_x);
      int shift_y;
      int shift_x;
      int lower_y;
      int lower_x;
      shift_y = random_range(generator, -5, 5);
      shift_x = random_range(generator, -5, 5);
      lower_y = shift_y + random_range(generator, -1, 1);
      lower_x = shift_x + random_range(generator, -1, 1);
      return scene_tile(name, int'(random_next(generator) & 32'hffff), STYLE_TEXTURE, origin_y, origin_x,
                        shift_y, shift_x, lower_y, lower_x,
                        256 * shift_y + random_range(generator, -120, 120), 256 * shift_x + random_range(generator, -120, 120),
                        random_range(generator, 0, 3) * 40);
    endfunction
  endclass

  function automatic void fail(string message, bit always_report = 0);
    errors++;
    if (reports < MAX_REPORTS || always_report) $display("ERROR %0.3f ns: %s", $realtime, message);
    reports++;
  endfunction

  // clocks
  real clk_period_ns;
  realtime clk_high;
  realtime clk_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.709;
    clk_high = real'(int'(clk_period_ns * 500.0)) / 1000.0;
    clk_low = real'(int'(clk_period_ns * 1000.0)) / 1000.0 - clk_high;
    clk = 0;
    forever begin
      #(clk_low);
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #1.3;
    forever begin
      #2.5;
      pclk = 1;
      #2.5;
      pclk = 0;
    end
  end

  // tile planning
  function automatic void plan(tile_entry entry);
    model.process(entry.tile);
    entry.address[0] = knot_address(entry.tile.row, entry.tile.column, 0);
    entry.address[1] = knot_address(entry.tile.row, entry.tile.column, 1);
    entry.events = 0;
    entry.events[EVENT_NEW_FRAMING] = entry.tile.new_faulty;
    entry.events[EVENT_REF_FRAMING] = entry.tile.ref_faulty;
    entry.events[EVENT_PRIOR_CLAMPED] = entry.tile.clamped;
    entry.events[EVENT_KNOT_FALLBACK] = entry.tile.fallback;
    entry.events[EVENT_TILE_DONE] = 1;
    entries.push_back(entry);
  endfunction

  function automatic void plan_fallbacks(string name, int scene, int origin_y, int origin_x, int knots);
    tile_entry entry;
    entry = stimulus::edge_tile(name, scene, origin_y, origin_x, knots);
    plan(entry);
    if (entry.tile.fallback_knots() != knots)
      fail($sformatf("%s has %0d knots fallen back in the model, expected %0d", name, entry.tile.fallback_knots(), knots));
  endfunction

  function automatic void set_framing(tile_entry entry, int stream, int last_beat, bit missing);
    entry.last_beat[stream] = last_beat;
    entry.tlast_missing[stream] = missing;
    if (stream == 0) entry.tile.new_faulty = missing || last_beat != BEATS - 1;
    else entry.tile.ref_faulty = missing || last_beat != BEATS - 1;
  endfunction

  // a tile's correlation needs its first beat on both streams, so the next
  // tile must not start before that. the input register and its skid entry
  // may still take the first two beats of the next tile
  function automatic void check_admission(int stream, int index);
    tile_entry previous;
    if (index == 0) return;
    previous = entries[index - 1];
    if (previous.discarded) return;
    if (!(previous.started[1 - stream] && previous.start_time[1 - stream] < $realtime))
      fail($sformatf("%s tile %0d (%s) starts before the %s stream started tile %0d", stream == 0 ? "new" : "ref", index,
                     entries[index].label, stream == 0 ? "ref" : "new", index - 1));
  endfunction

  // stream sources
  task automatic stream_step(int stream);
    logic ready;
    bit holding;
    tile_entry entry;
    ready = stream == 0 ? s_new_tready : s_ref_tready;
    holding = 0;
    if (rst_n !== 1'b1 || test_mode !== 1'b0) begin
      stream_valid[stream] <= 1'b0;
      return;
    end
    if (stream_valid[stream] === 1'b1 && ready === 1'b1) begin
      entry = entries[stream_index[stream]];
      if (stream_beat[stream] == 0) begin
        entry.started[stream] = 1;
        entry.start_time[stream] = $realtime;
      end
      if (stream_beat[stream] == 2) check_admission(stream, stream_index[stream]);
      if (stream_beat[stream] == entry.final_beat(stream)) begin
        entry.ended[stream] = 1;
        entry.end_time[stream] = $realtime;
        if (entry.ended[0] && entry.ended[1]) entry.both_end_time = $realtime;
        stream_index[stream]++;
        stream_beat[stream] = 0;
      end else begin
        if (stream_beat[stream] == 447 && entry.pause[stream]) stream_stall[stream] = pause_cycles;
        stream_beat[stream]++;
      end
    end else if (stream_valid[stream] === 1'b1) begin
      holding = 1;
    end
    if (!holding) begin
      if (stream_index[stream] < entries.size() && stream_beat[stream] == 0 && entries[stream_index[stream]].lead_pause[stream]) begin
        entries[stream_index[stream]].lead_pause[stream] = 0;
        stream_stall[stream] = pause_cycles;
      end
      if (stream_stall[stream] > 0) begin
        stream_stall[stream]--;
        stream_valid[stream] <= 1'b0;
      end else if (stream_index[stream] < entries.size() && !stimulus::random_chance(stream, gap_percent[stream])) begin
        entry = entries[stream_index[stream]];
        stream_valid[stream] <= 1'b1;
        stream_data[stream] <= stream == 0 ? entry.tile.new_beat(stream_beat[stream]) : entry.tile.ref_beat(stream_beat[stream]);
        stream_last[stream] <= stream_beat[stream] == entry.last_beat[stream] && !entry.tlast_missing[stream];
        if (stream == 0) stream_user <= stream_beat[stream] == 0 ? entry.tile.prior : stimulus::random_next(0);
      end else begin
        stream_valid[stream] <= 1'b0;
        stream_data[stream] <= {stimulus::random_next(stream), stimulus::random_next(stream), stimulus::random_next(stream), stimulus::random_next(stream)};
        stream_last[stream] <= stimulus::random_next(stream) % 2 == 0;
      end
    end
  endtask

  always @(posedge clk) begin
    stream_step(0);
    stream_step(1);
  end

  // output consumer and scoreboard
  bit ready_draw;
  int consumer_hold = 0;

  function automatic void note_valid(tile_entry entry);
    if (out_beat == 0 && entry.first_valid_cycle < 0) entry.first_valid_cycle = cycle;
    if (out_beat == 255 && entry.valid_cycle_255 < 0) entry.valid_cycle_255 = cycle;
    if (out_beat == 256 && entry.valid_cycle_256 < 0) entry.valid_cycle_256 = cycle;
  endfunction

  function automatic void start_hold(tile_entry entry);
    for (int hold = 0; hold < 2; hold++)
      if (entry.hold_beat[hold] == out_beat) begin
        entry.hold_beat[hold] = -1;
        consumer_hold = entry.hold_cycles[hold];
      end
  endfunction

  task automatic take_beat();
    tile_entry entry;
    logic [63:0] expected;
    if (out_index >= entries.size()) begin
      fail($sformatf("output beat with no tile pending (data %h)", m_coh_tdata));
      return;
    end
    entry = entries[out_index];
    if (out_beat == 0) begin
      entry.first_out_seen = 1;
      entry.first_out_time = $realtime;
      if (!(entry.ended[0] && entry.ended[1]))
        fail($sformatf("tile %0d (%s) output starts before both streams ended it", out_index, entry.label));
    end
    if (m_coh_tlast !== (out_beat == BEATS - 1))
      fail($sformatf("tile %0d (%s) beat %0d tlast %b", out_index, entry.label, out_beat, m_coh_tlast));
    if (!entry.tile.faulty()) begin
      expected = entry.tile.output_beat(out_beat);
      if (m_coh_tdata !== expected)
        fail($sformatf("tile %0d (%s) row %0d column %0d beat %0d line %0d pixel %0d: got %h expected %h",
                       out_index, entry.label, entry.tile.row, entry.tile.column, out_beat, out_beat / 8,
                       4 * (out_beat % 8), m_coh_tdata, expected));
    end
    out_beat++;
    if (out_beat == BEATS) begin
      entry.done = 1;
      entry.done_cycle = cycle;
      tile_done_cycles.push_back(cycle);
      expected_events |= entry.events;
      expected_tile_count++;
      out_index++;
      out_beat = 0;
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    // core reset seen at the ports
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges >= 5 && test_mode === 1'b0 && !test_episode) begin
        if (s_new_tready !== 1'b0 || s_ref_tready !== 1'b0)
          fail("stream ready not low while rst_n is asserted");
        if (m_coh_tvalid !== 1'b0)
          fail("m_coh_tvalid not low while rst_n is asserted");
      end
      if (core_reset_edges >= 5) core_reset_seen = 1;
    end else begin
      core_reset_edges = 0;
    end

    if (core_reset_seen && test_mode === 1'b0 && !test_episode) begin
      if ($isunknown({s_new_tready, s_ref_tready, m_coh_tvalid}))
        fail("unknown value on a stream handshake");
      if (m_coh_tvalid === 1'b1 && $isunknown({m_coh_tdata, m_coh_tlast}))
        fail("unknown output data with m_coh_tvalid");

      // output stays put while it waits
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && previous_rst_n === 1'b1 && rst_n === 1'b1) begin
        if (m_coh_tvalid !== 1'b1)
          fail("m_coh_tvalid fell before its beat was taken");
        else if (m_coh_tdata !== previous_data || m_coh_tlast !== previous_last)
          fail("m_coh_tdata or m_coh_tlast changed while waiting");
      end

      if (m_coh_tvalid === 1'b1 && rst_n === 1'b1 && out_index < entries.size()) note_valid(entries[out_index]);
      if (m_coh_tvalid === 1'b1 && m_coh_tready === 1'b1 && rst_n === 1'b1) begin
        take_beat();
        if (out_index < entries.size()) start_hold(entries[out_index]);
      end
    end

    previous_valid = m_coh_tvalid;
    previous_ready = m_coh_tready;
    previous_data = m_coh_tdata;
    previous_last = m_coh_tlast;
    previous_rst_n = rst_n;
    ready_draw = stimulus::random_chance(2, ready_percent);
    m_coh_tready <= ready_draw && consumer_hold == 0;
    if (consumer_hold > 0) consumer_hold--;
  end

  // port outputs come from registers, so they move only at their own clock edge
  realtime clk_edge_time = -1.0;
  realtime pclk_edge_time = -1.0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge pclk) pclk_edge_time = $realtime;

  always @(s_new_tready or s_ref_tready or m_coh_tvalid or m_coh_tlast or m_coh_tdata)
    if (core_reset_seen && test_mode === 1'b0 && !test_episode && $realtime != clk_edge_time)
      fail("a stream handshake output changed between clk edges");

  always @(apb_pready or apb_pslverr or apb_prdata or irq)
    if (apb_reset_seen && test_mode === 1'b0 && !test_episode && $realtime != pclk_edge_time)
      fail("an apb output or irq changed between pclk edges");

  // apb side seen at the ports
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 5) apb_reset_seen = 1;
      if (apb_reset_edges >= 5 && !test_episode) begin
        if (apb_pready !== 1'b0) fail("apb_pready not low while presetn is asserted");
        if (irq !== 1'b0) fail("irq not low while presetn is asserted");
      end
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_reset_seen) begin
      if ($isunknown({irq, apb_pready}) && !test_episode)
        fail("unknown value on irq or apb_pready");
      if (staged_enable == 0) enable_quiet++;
      else enable_quiet = 0;
      if (enable_quiet > 4 && irq !== 1'b0 && !test_episode)
        fail("irq high with every event disabled");
    end
  end

  // test episode
  // shift leaves scan data in every register, so the port checks rest from the
  // rise of scan_en or test_mode until both resets have acted in func mode
  always @(posedge scan_en or posedge test_mode) begin
    test_episode = 1;
    episode_core_edges = 0;
    episode_apb_edges = 0;
  end

  always @(posedge clk)
    if (test_episode && {scan_en, test_mode, rst_n} === 3'b000) episode_core_edges++;

  always @(posedge pclk)
    if (test_episode && {scan_en, test_mode, presetn} === 3'b000) episode_apb_edges++;

  always @(posedge rst_n or posedge presetn)
    if (episode_core_edges >= 5 && episode_apb_edges >= 5 && {rst_n, presetn} === 2'b11) test_episode = 0;

  // the apb master is a class so that its tasks stay out of line in the simulator
  class apb_master;
    static task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits, output bit aborted,
                              output realtime start_time, output realtime end_time, input bit unwritten = 0);
      while (apb_lock) @(posedge pclk);
      apb_lock = 1;
      aborted = 0;
      error = 0;
      read_data = 0;
      waits = 0;
      @(posedge pclk);
      while (presetn !== 1'b1) @(posedge pclk);
      start_time = $realtime;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_paddr <= address;
      apb_pwrite <= write;
      apb_pwdata <= write ? write_data : stimulus::random_next(4);
      @(posedge pclk);
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) break;
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown in an access to %h", address));
        waits++;
        if (waits > 100) begin
          fail($sformatf("apb access to %h never ends", address));
          aborted = 1;
          break;
        end
      end
      end_time = $realtime;
      if (!aborted) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown in an access to %h", address));
        if (!write && !unwritten && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown in a read of %h", address));
        if (!write && apb_pslverr === 1'b1 && apb_prdata !== 32'd0)
          fail($sformatf("read of %h ends with PSLVERR and data %h", address, apb_prdata));
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_paddr <= 12'(stimulus::random_next(4));
      apb_pwrite <= stimulus::random_next(4) % 2 == 0;
      apb_lock = 0;
    endtask

    static task automatic apb_write(logic [11:0] address, logic [31:0] data, bit immediate = 0);
      logic [31:0] read_data;
      bit error;
      int waits;
      bit aborted;
      realtime start_time;
      realtime end_time;
      apb_access(address, 1, data, read_data, error, waits, aborted, start_time, end_time);
      if (aborted) fail($sformatf("write of %h aborted", address));
      if (error) fail($sformatf("write of %h to %h ends with PSLVERR", data, address));
      if (immediate && waits > ((start_time - presetn_rise < 30.0) ? 5 : 0)) fail($sformatf("write to %h took %0d wait states", address, waits));
    endtask

    static task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit immediate = 0);
      bit error;
      int waits;
      bit aborted;
      realtime start_time;
      realtime end_time;
      apb_access(address, 0, 0, data, error, waits, aborted, start_time, end_time);
      if (aborted) fail($sformatf("read of %h aborted", address));
      if (error) fail($sformatf("read of %h ends with PSLVERR", address));
      if (immediate && waits > ((start_time - presetn_rise < 30.0) ? 5 : 0)) fail($sformatf("read of %h took %0d wait states", address, waits));
    endtask

    static task automatic check_register(logic [11:0] address, logic [31:0] expected, string name, bit immediate = 0);
      logic [31:0] data;
      apb_read(address, data, immediate);
      if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    static task automatic check_slave_error(logic [11:0] address, bit write, logic [31:0] write_data = 32'h1f);
      logic [31:0] data;
      bit error;
      int waits;
      bit aborted;
      realtime start_time;
      realtime end_time;
      apb_access(address, write, write_data, data, error, waits, aborted, start_time, end_time);
      if (aborted) fail($sformatf("access to %h aborted", address));
      else if (!error) fail($sformatf("%s of %h ends without PSLVERR", write ? "write" : "read", address));
    endtask

    static function automatic bit knot_candidate(int address, bit high, logic [31:0] data, realtime start_time,
                                           realtime end_time, output bit known);
      int candidates [$];
      logic [63:0] word;
      logic [63:0] mask;
      tile_entry entry;
      for (int i = 0; i < entries.size(); i++) begin
        entry = entries[i];
        for (int chip = 0; chip < 2; chip++)
          if (entry.address[chip] == address) begin
            if (entry.first_out_seen && entry.first_out_time < start_time) begin
              candidates.delete();
              candidates.push_back(2 * i + chip);
            end else if (entry.ended[0] && entry.ended[1] && entry.both_end_time < end_time) begin
              candidates.push_back(2 * i + chip);
            end
          end
      end
      known = candidates.size() > 0;
      foreach (candidates[n]) begin
        entry = entries[candidates[n] / 2];
        word = entry.tile.knot[candidates[n] % 2];
        mask = '1;
        if (entry.tile.faulty()) mask[KNOT_EDGE] = 1'b0;
        if (high ? ((data & mask[63:32]) === (word[63:32] & mask[63:32])) : (data === word[31:0])) return 1;
      end
      return 0;
    endfunction

    static function automatic string knot_expectation(int address);
      string text;
      text = "";
      foreach (entries[i])
        for (int chip = 0; chip < 2; chip++)
          if (entries[i].address[chip] == address)
            text = {text, $sformatf(" tile %0d=%h", i, entries[i].tile.knot[chip])};
      return text;
    endfunction

    static task automatic read_knot(int address, bit high, bit reset_allowed = 0);
      logic [31:0] data;
      bit error;
      int waits;
      bit aborted;
      realtime start_time;
      realtime end_time;
      bit known;
      // a knot that was never written reads as the macro holds it
      apb_access(ADDR_KNOT + 12'(8 * address + (high ? 4 : 0)), 0, 0, data, error, waits, aborted, start_time, end_time, 1);
      if (aborted) return;
      if (error) begin
        if (!(reset_allowed || last_rst_fall >= start_time - 50.0 || last_rst_rise >= start_time - 50.0 || rst_n !== 1'b1))
          fail($sformatf("knot %0d read ends with PSLVERR", address));
        return;
      end
      if (!knot_candidate(address, high, data, start_time, end_time, known)) begin
        if (known)
          fail($sformatf("knot %0d %s half reads %h, expected from%s", address, high ? "high" : "low", data,
                         knot_expectation(address)));
        else
          knot_words_unchecked++;
      end else begin
        knot_words_checked++;
      end
    endtask
  endclass

  initial begin
    tile_entry entry;
    forever begin
      @(posedge pclk);
      if (knot_index < entries.size()) begin
        entry = entries[knot_index];
        if (entry.discarded && !entry.first_out_seen) begin
          knot_index++;
        end else if (entry.first_out_seen) begin
          if (knot_reads && presetn === 1'b1 && rst_n === 1'b1) begin
            for (int chip = 0; chip < 2; chip++) begin
              apb_master::read_knot(entry.address[chip], 0);
              apb_master::read_knot(entry.address[chip], 1);
            end
          end
          knot_index++;
        end
      end
    end
  end

  // sequencing tasks
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_streams_idle();
    int limit;
    limit = 0;
    while (stream_index[0] < entries.size() || stream_index[1] < entries.size() || stream_valid[0] === 1'b1 ||
           stream_valid[1] === 1'b1) begin
      @(posedge clk);
      limit++;
      if (limit > 400000) begin
        fail($sformatf("streams stuck at tiles %0d and %0d, beats %0d and %0d", stream_index[0], stream_index[1],
                       stream_beat[0], stream_beat[1]));
        finish_bench();
      end
    end
  endtask

  task automatic wait_output_done();
    int limit;
    limit = 0;
    wait_streams_idle();
    while (out_index < entries.size()) begin
      @(posedge clk);
      limit++;
      if (limit > 200000) begin
        fail($sformatf("output stuck at tile %0d beat %0d of %0d tiles", out_index, out_beat, entries.size()));
        finish_bench();
      end
    end
    while (knot_index < entries.size()) @(posedge pclk);
  endtask

  task automatic check_quiet(bit check_latency = 1);
    logic [31:0] data;
    wait_output_done();
    wait_pclk(12);
    apb_master::check_register(ADDR_EVENTS, {27'd0, expected_events}, "EVENTS", 1);
    apb_master::check_register(ADDR_TILE_COUNT, 32'(expected_tile_count), "TILE_COUNT");
    apb_master::check_register(ADDR_FALLBACK_COUNT, model.fallback_count(), "FALLBACK_COUNT");
    apb_master::check_register(ADDR_STATUS, 32'd0, "STATUS", 1);
    wait_pclk(2);
    if (irq !== |(expected_events & staged_enable))
      fail($sformatf("irq %b with events %b and enables %b", irq, expected_events, staged_enable));
    if (check_latency && expected_tile_count > 0) begin
      apb_master::apb_read(ADDR_LATENCY, data);
      if (data[7:0] !== 8'd1) fail($sformatf("LATENCY read field %0d", data[7:0]));
      if (data[15:8] < 8'd21) fail($sformatf("LATENCY window field %0d, below the 21 cycles of the pipeline", data[15:8]));
    end
  endtask

  task automatic commit_config(int amp_shift, int score_min, int tiles_per_row, bit swath_start, bit wait_idle = 1);
    if (wait_idle) wait_streams_idle();
    apb_master::apb_write(ADDR_AMP_SHIFT, 32'(amp_shift), 1);
    apb_master::apb_write(ADDR_SCORE_MIN, 32'(score_min), 1);
    apb_master::apb_write(ADDR_TILES_PER_ROW, 32'(tiles_per_row), 1);
    staged_amp_shift = 4'(amp_shift);
    staged_score_min = 16'(score_min);
    staged_tiles_per_row = 7'(tiles_per_row);
    apb_master::apb_write(ADDR_COMMIT, swath_start ? 32'd3 : 32'd1);
    model.commit(amp_shift, score_min, tiles_per_row, swath_start);
  endtask

  task automatic set_enable(logic [4:0] value);
    apb_master::apb_write(ADDR_EVENT_ENABLE, 32'(value), 1);
    staged_enable = value;
  endtask

  task automatic clear_events(logic [4:0] value);
    apb_master::apb_write(ADDR_EVENTS, 32'(value));
    expected_events &= ~value;
    wait_pclk(8);
  endtask

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    last_rst_fall = $realtime;
    for (int i = out_index; i < entries.size(); i++) entries[i].discarded = 1;
    out_index = entries.size();
    out_beat = 0;
    for (int stream = 0; stream < 2; stream++) begin
      stream_index[stream] = entries.size();
      stream_beat[stream] = 0;
      stream_stall[stream] = 0;
    end
    stream_valid[0] = 1'b0;
    stream_valid[1] = 1'b0;
    model.reset();
    expected_events = 0;
    expected_tile_count = 0;
    tiles_since_reset = 0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    last_rst_rise = $realtime;
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    staged_amp_shift = 6;
    staged_score_min = 16'h4000;
    staged_tiles_per_row = 64;
    staged_enable = 0;
  endtask

  task automatic apb_reset_release();
    presetn = 1'b1;
  endtask

  task automatic check_defaults();
    apb_master::check_register(ADDR_AMP_SHIFT, 32'd6, "AMP_SHIFT", 1);
    apb_master::check_register(ADDR_SCORE_MIN, 32'h4000, "SCORE_MIN", 1);
    apb_master::check_register(ADDR_TILES_PER_ROW, 32'd64, "TILES_PER_ROW", 1);
    apb_master::check_register(ADDR_EVENT_ENABLE, 32'd0, "EVENT_ENABLE", 1);
  endtask

  task automatic start_reset(realtime core_length, realtime apb_length);
    #3.1;
    core_reset_assert();
    apb_reset_assert();
    fork
      begin
        #(core_length);
        core_reset_release();
      end
      begin
        #(apb_length);
        apb_reset_release();
      end
    join
    wait_pclk(2);
  endtask

  task automatic finish_bench();
    $display("knot words checked %0d, unchecked %0d, tiles planned %0d, output %0d, cycles %0d", knot_words_checked,
             knot_words_unchecked, entries.size(), tile_done_cycles.size(), cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // tests
  task automatic plan_row(int count, int generator, int scene_row);
    for (int i = 0; i < count; i++)
      plan(stimulus::random_tile($sformatf("random %0d.%0d", scene_row, i), generator, 64 * scene_row, 32 * i));
  endtask

  // with the consumer always ready the first beat of a tile follows its pass
  // start by a fixed number of cycles
  function automatic void check_pass_interval(logic [31:0] latency, int index);
    longint spacing;
    spacing = entries[index].first_valid_cycle - entries[index - 1].first_valid_cycle;
    if (latency[31:16] !== 16'(spacing))
      fail($sformatf("LATENCY pass interval %0d, first beats of tiles %0d and %0d are %0d cycles apart", latency[31:16],
                     index - 1, index, spacing));
  endfunction

  task automatic test_workload();
    logic [31:0] latency;
    longint worst;
    commit_config(6, 'h4000, 4, 1);
    plan_row(4, 3, 0);
    plan_row(4, 3, 1);
    wait_output_done();
    apb_master::apb_read(ADDR_LATENCY, latency);
    worst = 0;
    for (int i = 3; i < tile_done_cycles.size(); i++)
      if (tile_done_cycles[i] - tile_done_cycles[i - 1] > worst) worst = tile_done_cycles[i] - tile_done_cycles[i - 1];
    $display("FIGURE tile_cycles %0d", worst);
    $display("FIGURE window_latency_cycles %0d", latency[15:8]);
    $display("FIGURE read_latency_cycles %0d", latency[7:0]);
    $display("pass start interval %0d cycles", latency[31:16]);
    if (tile_done_cycles.size() < 8) fail("fewer than eight tiles measured");
    if (worst > 1100) fail($sformatf("tile interval %0d cycles above 1100", worst));
    if (latency[15:8] != 21) fail($sformatf("window latency %0d, expected 21", latency[15:8]));
    if (latency[7:0] != 1) fail($sformatf("read latency %0d, expected 1", latency[7:0]));
    if (latency[31:16] > 1100 || latency[31:16] < 1050) fail($sformatf("pass start interval %0d", latency[31:16]));
    check_pass_interval(latency, entries.size() - 1);
    check_quiet();
  endtask

  task automatic test_stalls();
    tile_entry entry;
    gap_percent[0] = stimulus::random_range(3, 10, 50);
    gap_percent[1] = stimulus::random_range(3, 10, 50);
    ready_percent = stimulus::random_range(3, 30, 90);
    $display("gaps %0d%% and %0d%%, ready %0d%%", gap_percent[0], gap_percent[1], ready_percent);
    commit_config(6, 'h3000, 3, 1);
    plan_row(3, 3, 0);
    entries[1].pause[0] = 1;
    entries[2].pause[1] = 1;
    plan_row(3, 3, 1);
    entries[3].pause[0] = 1;
    entries[3].pause[1] = 1;
    wait_output_done();
    ready_percent = 15;
    plan_row(2, 3, 2);
    check_quiet();

    // new pass paused after its chip lines, on both tile parities
    ready_percent = 70;
    for (int i = 0; i < 2; i++) begin
      entry = stimulus::scene_tile($sformatf("late new end %0d", i), 80 + i, STYLE_TEXTURE, 192, 32 * i, -3, 1, -3, 1, -768, 230, 0);
      entry.pause[0] = 1;
      plan(entry);
    end
    check_quiet();

    // one stream starts its tile late, so the other runs a tile ahead
    plan_row(1, 3, 4);
    plan_row(2, 3, 5);
    entries[entries.size() - 2].lead_pause[1] = 1;
    plan_row(2, 3, 6);
    entries[entries.size() - 2].lead_pause[0] = 1;
    check_quiet();
  endtask

  task automatic test_errors();
    tile_entry entry;
    gap_percent[0] = 10;
    gap_percent[1] = 10;
    ready_percent = 80;
    commit_config(6, 'h4000, 4, 1);
    set_enable(5'h1f);
    plan_row(1, 3, 0);

    // early tlast on each stream, then good tiles
    entry = stimulus::random_tile("early tlast new", 3, 0, 32);
    set_framing(entry, 0, 200, 0);
    plan(entry);
    plan(stimulus::random_tile("after early new", 3, 0, 64));
    entry = stimulus::random_tile("early tlast ref", 3, 0, 96);
    set_framing(entry, 1, 300, 0);
    plan(entry);
    plan(stimulus::random_tile("after early ref", 3, 64, 0));

    // missing tlast on beat 511
    entry = stimulus::random_tile("missing tlast new", 3, 64, 32);
    set_framing(entry, 0, 511, 1);
    plan(entry);
    entry = stimulus::random_tile("missing tlast ref", 3, 64, 64);
    set_framing(entry, 1, 511, 1);
    plan(entry);
    plan(stimulus::random_tile("after missing", 3, 64, 96));
    wait_output_done();
    check_quiet();
    if (!expected_events[EVENT_NEW_FRAMING] || !expected_events[EVENT_REF_FRAMING]) fail("framing cases made no event");
    clear_events(5'h1f);
    check_quiet();

    // priors beyond six pixels, one correlated and one falling back
    plan(stimulus::scene_tile("clamped valid", 41, STYLE_TEXTURE, 128, 0, 6, -6, 6, -6, 1664, -1700, 0));
    plan(stimulus::scene_tile("clamped fallback", 42, STYLE_TEXTURE, 128, 32, 3, 2, 3, 2, 2600, -2600, 0));
    if (!entries[entries.size() - 2].tile.knot[0][KNOT_VALID]) fail("clamped tile lost its valid knot in the model");

    // peaks on the search edge
    plan(stimulus::scene_tile("edge peak", 43, STYLE_TEXTURE, 128, 64, 2, 0, 0, -2, 0, 0, 0));
    if (entries[entries.size() - 1].tile.knot[0][KNOT_EDGE] !== 1'b1 || entries[entries.size() - 1].tile.knot[1][KNOT_EDGE] !== 1'b1)
      fail("edge case has no edge knot in the model");

    // saturated amplitudes in both chips
    plan(stimulus::scene_tile("saturated", 44, STYLE_BRIGHT, 128, 96, 1, 1, 1, 1, 256, 256, 0));
    plan(stimulus::scene_tile("extreme pixels", 45, STYLE_EXTREME, 192, 0, 0, 1, 0, 1, 0, 200, 0));
    entry = stimulus::scene_tile("dark", 46, STYLE_TEXTURE, 192, 32, 0, 0, 0, 0, 0, 0, 0);
    for (int y = 0; y < tile_lines; y++)
      for (int x = 0; x < tile_pixels; x++) begin
        if (y < 30) entry.tile.ref_pixel[y][x] = 0;
        if (x < 8 || y > 40) entry.tile.new_pixel[y][x] = 0;
      end
    plan(entry);
    wait_output_done();

    // identical passes with a bright column
    entry = new("bright column");
    for (int y = 0; y < tile_lines; y++)
      for (int x = 0; x < tile_pixels; x++) begin
        int amplitude_value;
        amplitude_value = x == 24 ? 100 : (x == 25 ? 25 : 50);
        if (y == 16) amplitude_value = 2 * amplitude_value;
        entry.tile.new_pixel[y][x] = 32'(64 * amplitude_value);
        entry.tile.ref_pixel[y][x] = 32'(64 * amplitude_value);
      end
    plan(entry);

    // the upper reference chip stops short of the bright column, so the shifts v = -2 to 0
    // score equal, and the knot of these identical passes stays at the centre shift
    if (entry.tile.peak_u[0] != 0 || entry.tile.peak_v[0] != 0 || knot_line(entry.tile.knot[0]) != 0 ||
        knot_pixel(entry.tile.knot[0]) != 0 || entry.tile.knot[0][KNOT_VALID] !== 1'b1)
      fail($sformatf("bright column knot is (%0d, %0d) with peak (%0d, %0d) valid %b in the model",
                     knot_line(entry.tile.knot[0]), knot_pixel(entry.tile.knot[0]), entry.tile.peak_u[0],
                     entry.tile.peak_v[0], entry.tile.knot[0][KNOT_VALID]));

    // identical passes whose reference chips have no texture along the pixel axis, with new-pass
    // columns just outside the chips (pixels 7 and 24) that differ from them by unequal amounts:
    // review case 1 with pixel 7 one count darker; amplitude 50 with 100 and 75 there; saturated
    // amplitudes with a random phase and 50 and 250, then 50 and 254 there. The knots stay at the
    // centre shift on the pixel axis
    for (int kind = 0; kind < 4; kind++) begin
      entry = new($sformatf("flat chip %0d", kind));
      for (int y = 0; y < tile_lines; y++)
        for (int x = 0; x < tile_pixels; x++) begin
          int amplitude_value;
          int magnitude;
          int i_value;
          int q_value;
          logic [31:0] phase;
          if (kind < 2) begin
            amplitude_value = 50;
            if (kind == 0 && x == 7) amplitude_value = 49;
            if (kind == 0 && x == 24) amplitude_value = 100;
            if (kind == 0 && x == 25) amplitude_value = 25;
            if (kind == 1 && x == 7) amplitude_value = 100;
            if (kind == 1 && x == 24) amplitude_value = 75;
            if (y == 16 || (kind == 1 && y == 48)) amplitude_value = 2 * amplitude_value;
            entry.tile.new_pixel[y][x] = 32'(64 * amplitude_value);
          end else begin
            magnitude = 24000;
            if (x == 7) magnitude = 64 * 50;
            if (x == 24) magnitude = 64 * (kind == 2 ? 250 : 254);
            if (y == 16 || y == 48) magnitude = 64 * 25;
            phase = stimulus::hash_point(48 + kind, y, x);
            i_value = int'(phase[15:0]) % (magnitude + 1);
            q_value = magnitude - i_value;
            if (phase[16]) i_value = -i_value;
            if (phase[17]) q_value = -q_value;
            entry.tile.new_pixel[y][x] = {16'(q_value), 16'(i_value)};
          end
          entry.tile.ref_pixel[y][x] = entry.tile.new_pixel[y][x];
        end
      plan(entry);
      for (int chip = 0; chip < 2; chip++)
        if (knot_line(entry.tile.knot[chip]) != 0 || knot_pixel(entry.tile.knot[chip]) != 0 ||
            (chip == 0 && entry.tile.knot[chip][KNOT_VALID] !== 1'b1))
          fail($sformatf("flat chip %0d knot %0d is (%0d, %0d) with peak (%0d, %0d) valid %b in the model", kind, chip,
                         knot_line(entry.tile.knot[chip]), knot_pixel(entry.tile.knot[chip]), entry.tile.peak_u[chip],
                         entry.tile.peak_v[chip], entry.tile.knot[chip][KNOT_VALID]));
    end

    // identical passes of amplitudes 100 and 164 in equal numbers on every
    // chip line, so the window energy Dn of every even pixel shift is 2^26
    entry = new("balanced chips");
    for (int y = 0; y < tile_lines; y++)
      for (int x = 0; x < tile_pixels; x += 2) begin
        bit swap;
        swap = (stimulus::hash_point(47, y, x) & 32'd1) != 0;
        entry.tile.new_pixel[y][x] = 32'(64 * (swap ? 164 : 100));
        entry.tile.new_pixel[y][x + 1] = 32'(64 * (swap ? 100 : 164));
        entry.tile.ref_pixel[y][x] = entry.tile.new_pixel[y][x];
        entry.tile.ref_pixel[y][x + 1] = entry.tile.new_pixel[y][x + 1];
      end
    plan(entry);
    for (int chip = 0; chip < 2; chip++)
      if (entry.tile.peak_u[chip] != 0 || entry.tile.peak_v[chip] != 0 || !entry.tile.knot[chip][KNOT_VALID])
        fail($sformatf("balanced chips knot %0d peaks at (%0d, %0d) in the model", chip, entry.tile.peak_u[chip],
                       entry.tile.peak_v[chip]));
    plan(stimulus::random_tile("last", 3, 192, 96));
    check_quiet();
    clear_events(5'h15);
    check_quiet();
    clear_events(5'h0a);
    check_quiet();
  endtask

  task automatic test_reset_core();
    tile_entry entry;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    realtime start_time;
    realtime end_time;

    gap_percent[0] = 20;
    gap_percent[1] = 35;
    ready_percent = 70;
    commit_config(5, 'h3800, 3, 1);
    plan_fallbacks("edge peaks", 48, 0, 96, 2);
    plan_row(3, 3, 0);
    plan_row(3, 3, 1);

    // rst_n alone in mid-traffic
    while (!(out_index >= 2 && stream_beat[0] > 300)) @(posedge clk);
    #(0.05 + 0.01 * stimulus::random_range(3, 0, 60));
    $display("rst_n at new tile %0d beat %0d, ref tile %0d beat %0d, output tile %0d beat %0d", stream_index[0],
             stream_beat[0], stream_index[1], stream_beat[1], out_index, out_beat);
    core_reset_assert();
    wait_pclk(6);
    apb_master::check_register(ADDR_STATUS, 32'd1, "STATUS in core reset", 1);
    apb_master::check_register(ADDR_EVENTS, 32'd0, "EVENTS in core reset", 1);
    apb_master::check_slave_error(ADDR_TILE_COUNT, 0);
    apb_master::check_slave_error(ADDR_LATENCY, 0);
    apb_master::check_slave_error(ADDR_FALLBACK_COUNT, 0);
    apb_master::check_slave_error(ADDR_KNOT + 12'd8, 0);
    apb_master::check_slave_error(ADDR_KNOT + 12'd12, 0);
    apb_master::check_slave_error(ADDR_EVENTS, 1);
    apb_master::apb_write(ADDR_AMP_SHIFT, 32'd2, 1);
    staged_amp_shift = 2;
    apb_master::check_slave_error(ADDR_COMMIT, 1, 32'h3);

    // restart at a tile start, with a beat and an access in the first cycle
    plan(stimulus::random_tile("after reset 0", 3, 0, 0));
    plan(stimulus::random_tile("after reset 1", 3, 0, 32));
    @(negedge pclk);
    core_reset_release();
    apb_master::apb_access(ADDR_TILE_COUNT, 0, 0, data, error, waits, aborted, start_time, end_time);
    if (!error && data !== 32'd0) fail($sformatf("TILE_COUNT reads %0d right after rst_n", data));
    apb_master::apb_access(ADDR_FALLBACK_COUNT, 0, 0, data, error, waits, aborted, start_time, end_time);
    if (!error && data !== 32'd0) fail($sformatf("FALLBACK_COUNT reads %h right after rst_n", data));
    plan_row(3, 3, 2);
    check_quiet();
    commit_config(7, 'h2000, 2, 1);
    plan_row(2, 3, 3);
    plan_row(2, 3, 4);
    check_quiet();

    // rst_n across a knot read
    for (int step = 0; step < 8; step++) begin
      int address;
      int sweep_step;
      bit high;
      sweep_step = step;
      address = entries[entries.size() - 1 - step % 3].address[step % 2];
      high = step % 2 == 1;
      fork
        apb_master::read_knot(address, high, 1);
        begin
          @(posedge pclk);
          #(1.1 + 2.9 * sweep_step);
          core_reset_assert();
          #(25.0 + 0.3 * sweep_step);
          core_reset_release();
        end
      join
      wait_pclk(4);
    end
    commit_config(6, 'h4000, 3, 1);

    // short reset pulses at random points of the traffic
    for (int pulse = 0; pulse < 2; pulse++) begin
      plan_row(3, 3, 5 + pulse);
      wait_clk(stimulus::random_range(3, 200, 1500));
      core_reset_assert();
      #(25.0 + 0.1 * pulse);
      core_reset_release();
      wait_clk(2);
      plan(stimulus::random_tile("after pulse", 3, 0, 0));
      check_quiet();
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    gap_percent[0] = 15;
    gap_percent[1] = 15;
    ready_percent = 75;

    // one commit, then presetn in mid-traffic
    commit_config(4, 'h3000, 3, 1);
    set_enable(5'h10);
    plan_row(3, 3, 0);
    plan_row(3, 3, 1);
    while (out_index < 1) @(posedge clk);
    wait_clk(300);
    knot_reads = 0;
    while (apb_lock) @(posedge pclk);
    @(posedge pclk);
    #0.7;
    apb_reset_assert();
    #36.0;
    @(negedge pclk);
    apb_reset_release();
    apb_master::check_register(ADDR_AMP_SHIFT, 32'd6, "AMP_SHIFT after presetn");
    check_defaults();
    knot_reads = 1;
    check_quiet();

    // three commits, then presetn, and the core keeps the last set
    commit_config(3, 'h2800, 2, 1);
    commit_config(5, 'h2000, 2, 0);
    commit_config(7, 'h1800, 5, 0);
    plan_row(2, 3, 2);
    wait_clk(200);
    apb_reset_assert();
    #40.0;
    apb_reset_release();
    check_defaults();
    plan_row(2, 3, 3);
    check_quiet();

    // two commits, then presetn while a knot read is in flight
    commit_config(8, 'h1000, 3, 1);
    commit_config(2, 'h4800, 3, 0);
    plan_row(3, 3, 4);
    while (out_index < entries.size() - 1) @(posedge clk);
    fork
      apb_master::read_knot(entries[entries.size() - 2].address[1], 1);
      begin
        wait_pclk(3);
        #1.7;
        apb_reset_assert();
        #35.5;
        apb_reset_release();
      end
    join
    apb_master::apb_read(ADDR_EVENT_ENABLE, data, 1);
    if (data !== 32'd0) fail("EVENT_ENABLE not cleared by presetn");
    plan_row(3, 3, 5);
    plan_fallbacks("edge peak", 49, 384, 0, 1);
    check_quiet();

    // irq falls with presetn
    set_enable(5'h1f);
    wait_pclk(4);
    if (irq !== 1'b1) fail("irq low with TILE_DONE set and enabled");
    apb_reset_assert();
    wait_pclk(6);
    apb_reset_release();
    check_defaults();
    check_quiet();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    realtime start_time;
    realtime end_time;

    // sweep both resets over a commit
    for (int step = 0; step < 10; step++) begin
      int sweep_step;
      sweep_step = step;
      apb_master::apb_write(ADDR_AMP_SHIFT, 32'(2 + step % 5), 1);
      apb_master::apb_write(ADDR_TILES_PER_ROW, 32'd2, 1);
      fork
        apb_master::apb_access(ADDR_COMMIT, 1, 32'd3, data, error, waits, aborted, start_time, end_time);
        begin
          @(posedge pclk);
          #(0.2 + 4.0 * sweep_step + 0.137 * sweep_step);
          core_reset_assert();
          apb_reset_assert();
          fork
            begin
              #25.0;
              core_reset_release();
            end
            begin
              #35.0;
              apb_reset_release();
            end
          join
        end
      join
      apb_master::apb_access(ADDR_SCORE_MIN, 0, 0, data, error, waits, aborted, start_time, end_time);
      if (error || data !== 32'h4000) fail($sformatf("SCORE_MIN %h error %b in the first access after the resets", data, error));
      wait_pclk(4);
      apb_master::check_register(ADDR_TILE_COUNT, 32'd0, "TILE_COUNT after the resets");
      if (step % 3 == 2) begin
        plan(stimulus::random_tile("after commit sweep", 3, 0, 0));
        wait_output_done();
      end
    end
    check_quiet();

    // sweep both resets over a core read
    plan_row(2, 3, 1);
    wait_output_done();
    for (int step = 0; step < 8; step++) begin
      int sweep_step;
      sweep_step = step;
      fork
        apb_master::read_knot(entries[entries.size() - 1].address[step % 2], step % 2 == 0, 1);
        begin
          @(posedge pclk);
          #(0.4 + 5.0 * sweep_step + 0.211 * sweep_step);
          core_reset_assert();
          apb_reset_assert();
          fork
            begin
              #25.0;
              core_reset_release();
            end
            begin
              #35.0;
              apb_reset_release();
            end
          join
        end
      join
      check_defaults();
    end
    commit_config(6, 'h4000, 2, 1);
    plan_row(2, 3, 2);
    plan_row(2, 3, 3);
    check_quiet();

    // shift mode, then both resets and traffic again
    wait_streams_idle();
    scan_en = 1'b1;
    test_mode = 1'b1;
    wait_clk(20);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(2);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_clk(20);
    scan_en = 1'b0;
    wait_clk(2);
    test_mode = 1'b0;
    wait_clk(4);
    start_reset(25.0, 35.0);
    check_defaults();
    plan(stimulus::random_tile("after shift", 3, 0, 0));
    check_quiet();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int address;
    logic [11:0] unmapped [13];

    // reset values
    apb_master::check_register(ADDR_ID, ID_VALUE, "ID", 1);
    check_defaults();
    apb_master::check_register(ADDR_STATUS, 32'd0, "STATUS", 1);
    apb_master::check_register(ADDR_EVENTS, 32'd0, "EVENTS", 1);
    apb_master::check_register(ADDR_TILE_COUNT, 32'd0, "TILE_COUNT");
    apb_master::check_register(ADDR_LATENCY, 32'd0, "LATENCY");
    apb_master::check_register(ADDR_FALLBACK_COUNT, 32'd0, "FALLBACK_COUNT");

    // field widths
    apb_master::apb_write(ADDR_AMP_SHIFT, 32'hffff_fff5, 1);
    apb_master::check_register(ADDR_AMP_SHIFT, 32'h5, "AMP_SHIFT", 1);
    apb_master::apb_write(ADDR_AMP_SHIFT, 32'h0000_000a, 1);
    apb_master::check_register(ADDR_AMP_SHIFT, 32'ha, "AMP_SHIFT", 1);
    apb_master::apb_write(ADDR_SCORE_MIN, 32'hffff_ffff, 1);
    apb_master::check_register(ADDR_SCORE_MIN, 32'hffff, "SCORE_MIN", 1);
    apb_master::apb_write(ADDR_SCORE_MIN, 32'h1234_5a5a, 1);
    apb_master::check_register(ADDR_SCORE_MIN, 32'h5a5a, "SCORE_MIN", 1);
    apb_master::apb_write(ADDR_TILES_PER_ROW, 32'hffff_ffaa, 1);
    apb_master::check_register(ADDR_TILES_PER_ROW, 32'h2a, "TILES_PER_ROW", 1);
    apb_master::apb_write(ADDR_TILES_PER_ROW, 32'h0000_0055, 1);
    apb_master::check_register(ADDR_TILES_PER_ROW, 32'h55, "TILES_PER_ROW", 1);
    apb_master::apb_write(ADDR_EVENT_ENABLE, 32'hffff_ffea, 1);
    apb_master::check_register(ADDR_EVENT_ENABLE, 32'h0a, "EVENT_ENABLE", 1);
    apb_master::apb_write(ADDR_EVENT_ENABLE, 32'h0000_0015, 1);
    apb_master::check_register(ADDR_EVENT_ENABLE, 32'h15, "EVENT_ENABLE", 1);
    set_enable(0);

    // read-only registers ignore writes
    apb_master::apb_write(ADDR_ID, 32'h0, 1);
    apb_master::apb_write(ADDR_STATUS, 32'hffff_ffff, 1);
    apb_master::apb_write(ADDR_TILE_COUNT, 32'hffff_ffff);
    apb_master::apb_write(ADDR_LATENCY, 32'hffff_ffff);
    apb_master::apb_write(ADDR_FALLBACK_COUNT, 32'hffff_ffff);
    apb_master::check_register(ADDR_ID, ID_VALUE, "ID", 1);
    apb_master::check_register(ADDR_STATUS, 32'd0, "STATUS", 1);
    apb_master::check_register(ADDR_TILE_COUNT, 32'd0, "TILE_COUNT");
    apb_master::check_register(ADDR_LATENCY, 32'd0, "LATENCY");
    apb_master::check_register(ADDR_FALLBACK_COUNT, 32'd0, "FALLBACK_COUNT");

    // unmapped addresses
    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h01c, 12'h028, 12'h02c, 12'h038, 12'h03c, 12'h04c,
                 12'h050, 12'h100, 12'h400, 12'h7fc};
    foreach (unmapped[i]) begin
      apb_master::check_slave_error(unmapped[i], 0);
      apb_master::check_slave_error(unmapped[i], 1, stimulus::random_next(3));
    end
    apb_master::check_register(ADDR_AMP_SHIFT, 32'ha, "AMP_SHIFT after unmapped writes", 1);
    apb_master::check_register(ADDR_SCORE_MIN, 32'h5a5a, "SCORE_MIN after unmapped writes", 1);
    apb_master::check_register(ADDR_TILES_PER_ROW, 32'h55, "TILES_PER_ROW after unmapped writes", 1);
    apb_master::check_register(ADDR_EVENT_ENABLE, 32'h0, "EVENT_ENABLE after unmapped writes", 1);

    // a commit write with bit 0 clear does nothing
    apb_master::apb_write(ADDR_COMMIT, 32'h2);
    apb_master::apb_write(ADDR_COMMIT, 32'hffff_fffe);

    // tiles per row 0 and 100 both mean 64
    gap_percent[0] = 5;
    gap_percent[1] = 5;
    ready_percent = 90;
    plan_row(2, 3, 0);
    commit_config(6, 'h4000, 0, 1);
    plan_row(3, 3, 1);
    commit_config(6, 'h4000, 100, 1);
    plan_row(2, 3, 2);

    // commit without a swath start keeps the row length
    commit_config(3, 'h2000, 2, 1);
    plan_row(3, 3, 3);
    commit_config(9, 'h6000, 5, 0);
    plan_row(3, 3, 4);
    commit_config(6, 'h0000, 2, 0);
    plan_row(2, 3, 5);
    wait_output_done();

    // knot reads and status during traffic
    plan_row(4, 3, 6);
    for (int i = 0; i < 12; i++) begin
      apb_master::read_knot(stimulus::random_range(3, 0, 255), stimulus::random_next(3) % 2 == 1);
      apb_master::check_register(ADDR_STATUS, 32'd0, "STATUS during traffic", 1);
    end
    check_quiet();

    // irq against each enable and W1C events
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      set_enable(5'(1 << bit_index));
      wait_pclk(3);
      if (irq !== expected_events[bit_index])
        fail($sformatf("irq %b with only event %0d enabled and set %b", irq, bit_index, expected_events[bit_index]));
    end
    set_enable(5'h10);
    clear_events(5'h10);
    if (irq !== 1'b0) fail("irq still high after TILE_DONE cleared");
    check_quiet();
    plan(stimulus::scene_tile("prior clamp", 51, STYLE_TEXTURE, 0, 0, 0, 0, 0, 0, -2000, 1800, 0));
    check_quiet();
    set_enable(5'h04);
    wait_pclk(3);
    if (irq !== 1'b1) fail("irq low with PRIOR_CLAMPED set and enabled");
    clear_events(5'h1f);
    check_quiet();

    // every knot after the traffic
    for (int k = 0; k < 24; k++) begin
      apb_master::read_knot(k, 0);
      apb_master::read_knot(k, 1);
    end
    for (int k = 128; k < 136; k++) begin
      apb_master::read_knot(k, 0);
      apb_master::read_knot(k, 1);
    end
    apb_master::apb_write(ADDR_KNOT + 12'd16, 32'hdead_beef);
    apb_master::read_knot(2, 0);
    apb_master::apb_write(ADDR_FALLBACK_COUNT, 32'h0000_0000);
    apb_master::check_register(ADDR_FALLBACK_COUNT, model.fallback_count(), "FALLBACK_COUNT after a write");
    if (model.fallback_count() == 0) fail("FALLBACK_COUNT is 0 in the model, so the write to it is not checked");

    // extreme amplitude shifts
    commit_config(0, 'h4000, 2, 1);
    plan_row(2, 3, 7);
    commit_config(15, 'h0000, 2, 0);
    plan_row(2, 3, 8);
    check_quiet();
  endtask

  task automatic test_swath();
    tile_entry entry;
    int offset_lane [2];
    int last;
    gap_percent[0] = 5;
    gap_percent[1] = 25;
    ready_percent = 85;
    commit_config(6, 'h3000, 3, 1);

    // uniform stretch across three tiles
    for (int i = 0; i < 3; i++)
      plan(stimulus::scene_tile($sformatf("stretch %0d", i), 60, STYLE_TEXTURE, 0, 32 * i, 0, i, 0, i, 0, 256 * i, 0));
    for (int i = 0; i < 3; i++)
      for (int chip = 0; chip < 2; chip++)
        if (!entries[i].tile.knot[chip][KNOT_VALID] || knot_pixel(entries[i].tile.knot[chip]) < 256 * i - 64 ||
            knot_pixel(entries[i].tile.knot[chip]) > 256 * i + 64)
          fail($sformatf("stretch tile %0d knot %h is not near %0d", i, entries[i].tile.knot[chip], 256 * i));
    offset_lane[0] = warp_offset(0, 0, 0, 256, 47, 46);
    offset_lane[1] = warp_offset(0, 0, 0, 256, 47, 47);
    if (offset_lane[0] == offset_lane[1]) fail("lanes of one group share an offset in the model");

    // rows with knots that differ across and between rows
    plan_row(3, 3, 1);
    plan_row(3, 3, 2);
    plan(stimulus::random_tile("row 3", 3, 192, 0));
    check_quiet();

    // swath start in the middle of a row
    commit_config(6, 'h3000, 2, 1);
    plan_row(2, 3, 4);
    plan_row(2, 3, 5);
    commit_config(6, 'h3000, 4, 1);
    plan_row(3, 3, 6);
    commit_config(5, 'h2000, 2, 1);
    plan_row(2, 3, 7);
    plan_row(1, 3, 8);
    check_quiet();

    // slow reference stream across a swath start. the next swath's first tile passes the
    // new pass's skid buffer while the reference stream still carries the last tile of this
    // swath, so the swath start takes effect before that last tile writes its knots
    gap_percent[0] = 0;
    gap_percent[1] = 75;
    commit_config(6, 'h3000, 3, 1);
    plan_fallbacks("swath of two, first", 66, 512, 0, 2);
    plan_fallbacks("swath of two, last", 67, 512, 32, 1);
    last = entries.size() - 1;
    while (!(entries[last].started[0] && entries[last].started[1])) @(posedge clk);
    commit_config(6, 'h3000, 3, 1, 0);
    plan_fallbacks("after slow swath", 68, 576, 0, 0);
    while (stream_index[1] <= last) @(posedge clk);
    gap_percent[1] = 25;
    $display("slow tile ended on the reference stream at new tile %0d beat %0d", stream_index[0], stream_beat[0]);
    if (stream_index[0] <= last || (stream_index[0] == last + 1 && stream_beat[0] < 3))
      fail("the next swath's first tile did not pass the new pass's skid buffer before the slow tile ended");
    check_quiet();

    // swath starts in consecutive tiles at full rate, so the middle swath holds one tile
    gap_percent[1] = 0;
    commit_config(6, 'h3000, 3, 1);
    plan_fallbacks("swath of one", 69, 576, 32, 2);
    last = entries.size() - 1;
    while (!(entries[last].started[0] && entries[last].started[1])) @(posedge clk);
    commit_config(6, 'h3000, 3, 1, 0);
    plan_fallbacks("after swath of one", 70, 576, 64, 1);
    check_quiet();
  endtask

  task automatic test_first_tiles();
    tile_entry entry;
    logic [31:0] latency;
    longint spacing;
    int expected_window;
    plan(stimulus::scene_tile("first", 70, STYLE_TEXTURE, 0, 0, 1, -1, 1, 0, 256, -200, 0));
    plan(stimulus::scene_tile("second", 71, STYLE_TEXTURE, 0, 32, -2, 3, -1, 3, -512, 700, 0));
    plan(stimulus::scene_tile("third", 72, STYLE_TEXTURE, 0, 64, 0, 0, 1, 1, 0, 0, 20));

    // interval of the first two passes, read before the third pass starts
    while (!entries[1].first_out_seen) @(posedge clk);
    apb_master::apb_read(ADDR_LATENCY, latency);
    if (entries[2].first_valid_cycle >= 0) fail("third tile output before the pass interval was read");
    check_pass_interval(latency, 1);
    check_quiet();
    for (int k = 0; k < 6; k++) begin
      apb_master::read_knot(k, 0);
      apb_master::read_knot(k, 1);
    end
    plan_row(2, 3, 1);
    check_quiet();

    // window latency through the output fifo, one tile at a time: a hold at
    // beat 40 fills every fifo entry, and a hold at beat 255 makes the
    // monitored beat 256 wait in the fifo, in another entry in each tile
    spacing = entries[0].valid_cycle_256 - entries[0].valid_cycle_255;
    for (int step = 0; step < 16; step++) begin
      entry = stimulus::random_tile($sformatf("held output %0d", step), 3, 64 * (2 + step / 4), 32 * (step % 4));
      entry.hold_beat = '{40, 255};
      entry.hold_cycles = '{80, 40 + step};
      plan(entry);
      wait_output_done();

      // unheld, beat 256 follows beat 255 by the spacing of the first tile,
      // and every cycle it waits beyond that adds to its window latency
      expected_window = 21 + int'(entry.valid_cycle_256 - entry.valid_cycle_255 - spacing);
      apb_master::apb_read(ADDR_LATENCY, latency);
      if (latency[15:8] !== 8'(expected_window))
        fail($sformatf("LATENCY window field %0d in tile %0d, expected %0d", latency[15:8], entries.size() - 1,
                       expected_window));
      check_pass_interval(latency, entries.size() - 1);
    end
    check_quiet();
  endtask

  typedef struct {
    string label;
    int pattern;
    int match_u;
    int match_v;
    int prior_line;
    int prior_pixel;
    int score_min;
    int peak_u;
    int peak_v;
    int ties;
    bit valid;
  } tie_case_t;

  function automatic int tie_count(ccd_tile tile, int chip);
    int count;
    count = 0;
    for (int u = 0; u < 5; u++)
      for (int v = 0; v < 5; v++)
        if (tile.score[chip][u][v] == tile.score[chip][tile.peak_u[chip] + 2][tile.peak_v[chip] + 2]) count++;
    return count;
  endfunction

  function automatic string knot_fields(knot_t knot);
    return $sformatf("line %0d pixel %0d valid %b edge %b score %0d", knot_line(knot), knot_pixel(knot), knot[KNOT_VALID],
                     knot[KNOT_EDGE], knot_score(knot));
  endfunction

  // knot lines are shown past the report limit, because the output mismatches
  // of an earlier tile would otherwise hide which tiles lost their knots
  task automatic check_tie_knots(int index);
    tile_entry entry;
    logic [31:0] low;
    logic [31:0] high;
    knot_t word;
    knot_t expected;
    knot_t mask;
    entry = entries[index];
    mask = '0;
    mask[KNOT_EDGE:0] = '1;
    for (int chip = 0; chip < 2; chip++) begin
      apb_master::apb_read(ADDR_KNOT + 12'(8 * entry.address[chip]), low);
      apb_master::apb_read(ADDR_KNOT + 12'(8 * entry.address[chip] + 4), high);
      word = {high, low};
      expected = entry.tile.knot[chip];
      knot_words_checked += 2;
      if ((word & mask) === (expected & mask))
        $display("tile %0d (%s): %s knot matches the model", index, entry.label, chip == 0 ? "upper" : "lower");
      else
        fail($sformatf("tile %0d (%s): %s knot %s, expected %s", index, entry.label, chip == 0 ? "upper" : "lower",
                       knot_fields(word), knot_fields(expected)), 1);
    end
  endtask

  task automatic test_ties();
    tie_case_t cases [$];
    tie_case_t tie;
    tile_entry entry;
    int first;
    int score_min;
    string text;

    // label, pattern, matched shift, prior, SCORE_MIN, peak, ties, valid
    // the equal-rank case goes first, at column 0, so that its output rests on its own
    // knots alone and stays correct whatever knots the other cases get
    cases.push_back('{"tie at equal rank", PATTERN_PIXEL_PAIRS, 0, -1, -30, 520, 'h4000, 0, -1, 2, 1});
    cases.push_back('{"no texture along pixels", PATTERN_LINES, 0, 0, 300, -190, 'h4000, 0, 0, 5, 1});
    cases.push_back('{"no texture along lines", PATTERN_PIXELS, 0, 0, -520, 410, 'h4000, 0, 0, 5, 1});
    cases.push_back('{"flat chip", PATTERN_FLAT, 0, 0, 140, 90, 'h4000, 0, 0, 25, 0});
    cases.push_back('{"tie centre against edge", PATTERN_CHECKER, 0, 0, -100, -300, 'h4000, 0, 0, 9, 1});
    cases.push_back('{"tie inner against edge", PATTERN_DIAGONAL, -1, -1, 600, 250, 'h4000, -1, -1, 3, 1});
    cases.push_back('{"flat chip, zero score floor", PATTERN_FLAT, 0, 0, 770, -640, 'h0000, 0, 0, 25, 1});

    gap_percent[0] = 5;
    gap_percent[1] = 5;
    ready_percent = 90;
    score_min = 'h4000;
    commit_config(6, score_min, 8, 1);
    first = entries.size();

    // one tile a case, the model's peaks checked against the intended tie
    foreach (cases[i]) begin
      tie = cases[i];
      if (tie.score_min != score_min) begin
        score_min = tie.score_min;
        commit_config(6, score_min, 8, 0);
      end
      entry = stimulus::tie_tile(tie.label, tie.pattern, tie.match_u, tie.match_v, tie.prior_line, tie.prior_pixel);
      plan(entry);
      text = "";
      for (int chip = 0; chip < 2; chip++) begin
        text = {text, $sformatf("%s %s (%0d, %0d) score %0d ties %0d knot line %0d pixel %0d valid %b",
                                chip == 0 ? ":" : ",", chip == 0 ? "upper" : "lower", entry.tile.peak_u[chip],
                                entry.tile.peak_v[chip], knot_score(entry.tile.knot[chip]), tie_count(entry.tile, chip),
                                knot_line(entry.tile.knot[chip]), knot_pixel(entry.tile.knot[chip]),
                                entry.tile.knot[chip][KNOT_VALID])};
        if (entry.tile.peak_u[chip] != tie.peak_u || entry.tile.peak_v[chip] != tie.peak_v ||
            tie_count(entry.tile, chip) != tie.ties || entry.tile.knot[chip][KNOT_VALID] !== tie.valid ||
            entry.tile.knot[chip][KNOT_EDGE] !== 1'b0)
          fail($sformatf("tile %0d (%s): model %s peak (%0d, %0d) ties %0d valid %b, expected (%0d, %0d) ties %0d valid %b",
                         entries.size() - 1, tie.label, chip == 0 ? "upper" : "lower", entry.tile.peak_u[chip],
                         entry.tile.peak_v[chip], tie_count(entry.tile, chip), entry.tile.knot[chip][KNOT_VALID],
                         tie.peak_u, tie.peak_v, tie.ties, tie.valid), 1);
      end
      $display("tile %0d (%s) model peaks%s", entries.size() - 1, tie.label, text);
    end
    check_quiet();

    // knots read back against the model
    for (int i = first; i < entries.size(); i++) check_tie_knots(i);
  endtask

  // watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    foreach (stimulus::state[i]) stimulus::state[i] = {32'(seed), 32'(i * 7919 + 1)};
    model = new();
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    stream_index[0] = 0;
    stream_index[1] = 0;
    stream_beat[0] = 0;
    stream_beat[1] = 0;
    stream_stall[0] = 0;
    stream_stall[1] = 0;
    stream_valid[0] = 1'b0;
    stream_valid[1] = 1'b0;
    stream_last[0] = 1'b0;
    stream_last[1] = 1'b0;
    stream_data[0] = '0;
    stream_data[1] = '0;
    stream_user = '0;
    m_coh_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    // first reset, at the minimum lengths for reset_both
    rst_n = 1'b0;
    presetn = 1'b0;
    last_rst_fall = $realtime;
    if (test_name == "reset_both") begin
      fork
        begin
          #25.0;
          core_reset_release();
        end
        begin
          #35.0;
          apb_reset_release();
        end
      join
      wait_pclk(2);
    end else begin
      #60.0;
      core_reset_release();
      apb_reset_release();
      wait_pclk(8);
    end

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "apb": test_apb();
      "swath": test_swath();
      "first_tiles": test_first_tiles();
      "ties": test_ties();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
