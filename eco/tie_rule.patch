diff -ruN a/rtl/ccd_correlator.sv b/rtl/ccd_correlator.sv
--- a/rtl/ccd_correlator.sv
+++ b/rtl/ccd_correlator.sv
@@ -656,7 +656,7 @@
     end
   end
 
-  // peak search in shift order
+  // peak search in shift order, ties to the shift nearest the prior
   logic               score_valid;
   logic               score_negative;
   logic signed [16:0] score;
@@ -668,6 +668,9 @@
   logic               score_first;
   logic               score_last;
   logic               score_better;
+  logic               score_tie;
+  logic [2:0]         score_rank;
+  logic [2:0]         peak_rank;
   logic signed [16:0] peak_score;
   logic [4:0]         peak_index;
   logic [2:0]         peak_lag;
@@ -677,12 +680,27 @@
   logic [2:0]         best_lag;
   logic [2:0]         best_column;
 
+  // distance from the centre, ring max(|u|, |v|) first and then |u| + |v|, so that every inner shift
+  // ranks ahead of every edge shift
+  function automatic logic [2:0] shift_rank(input logic [2:0] lag, input logic [2:0] column);
+    logic [2:0] line_distance;
+    logic [2:0] pixel_distance;
+    logic       outer_ring;
+    line_distance = (lag > 3'd2) ? lag - 3'd2 : 3'd2 - lag;
+    pixel_distance = (column > 3'd2) ? column - 3'd2 : 3'd2 - column;
+    outer_ring = (line_distance == 3'd2) || (pixel_distance == 3'd2);
+    return line_distance + pixel_distance + {2'b00, outer_ring};
+  endfunction
+
   assign {score_negative, score_epoch, score_chip, score_index, score_lag, score_column} = norm_side[7];
   assign score = score_negative ? -$signed({1'b0, norm_out_g}) : $signed({1'b0, norm_out_g});
   assign score_valid = norm_out_valid && engine_run && (score_epoch == tile_epoch);
   assign score_first = (score_index == 5'd0);
   assign score_last = (score_index == 5'(SHIFTS - 1));
-  assign score_better = score_first || (score > peak_score);
+  assign score_rank = shift_rank(score_lag, score_column);
+  assign peak_rank = shift_rank(peak_lag, peak_column);
+  assign score_tie = (score == peak_score) && (score_rank < peak_rank);
+  assign score_better = score_first || (score > peak_score) || score_tie;
   assign best_score = score_better ? score : peak_score;
   assign best_index = score_better ? score_index : peak_index;
   assign best_lag = score_better ? score_lag : peak_lag;
diff -ruN a/tb/ccd_ref_model.sv b/tb/ccd_ref_model.sv
--- a/tb/ccd_ref_model.sv
+++ b/tb/ccd_ref_model.sv
@@ -175,6 +175,17 @@
     return int'(-(128 * numerator) / denominator);
   endfunction
 
+  // rank of a search shift. an edge shift takes one step past its |u| + |v|, so
+  // that every inner shift ranks ahead of it
+  function automatic int shift_rank(int u, int v);
+    int line_distance;
+    int pixel_distance;
+    line_distance = u < 0 ? -u : u;
+    pixel_distance = v < 0 ? -v : v;
+    if (line_distance < 2 && pixel_distance < 2) return line_distance + pixel_distance;
+    return line_distance + pixel_distance + 1;
+  endfunction
+
   function automatic int knot_line(knot_t knot);
     return int'($signed(knot[15:0]));
   endfunction
@@ -309,13 +320,14 @@
             score[chip][u + 2][v + 2] = num >= 0 ? g : -g;
           end
 
-        // peak, first maximum wins
+        // peak, equal scores go to the shift nearer the centre
         best = score[chip][0][0];
         pu = -2;
         pv = -2;
         for (int u = -2; u <= 2; u++)
           for (int v = -2; v <= 2; v++)
-            if (score[chip][u + 2][v + 2] > best) begin
+            if (score[chip][u + 2][v + 2] > best ||
+                (score[chip][u + 2][v + 2] == best && shift_rank(u, v) < shift_rank(pu, pv))) begin
               best = score[chip][u + 2][v + 2];
               pu = u;
               pv = v;
diff -ruN a/tb/mahaleb_ccd_tb.sv b/tb/mahaleb_ccd_tb.sv
--- a/tb/mahaleb_ccd_tb.sv
+++ b/tb/mahaleb_ccd_tb.sv
@@ -27,6 +27,13 @@
   localparam int STYLE_BRIGHT = 1;
   localparam int STYLE_EXTREME = 2;
 
+  localparam int PATTERN_LINES = 0;
+  localparam int PATTERN_PIXELS = 1;
+  localparam int PATTERN_FLAT = 2;
+  localparam int PATTERN_CHECKER = 3;
+  localparam int PATTERN_DIAGONAL = 4;
+  localparam int PATTERN_PIXEL_PAIRS = 5;
+
   localparam int MAX_REPORTS = 12;
 
   // ports
@@ -270,6 +277,50 @@
       return entry;
     endfunction
 
+    // tie patterns, amplitude from the scene position only
+    static function int tie_texture(int scene, int position);
+      return 20 + int'(hash_point(scene, position, 0) % 216);
+    endfunction
+
+    static function int tie_amplitude(int pattern, int y, int x);
+      case (pattern)
+        PATTERN_LINES: return tie_texture(90, y);
+        PATTERN_PIXELS: return tie_texture(91, x);
+        PATTERN_CHECKER: return (y & 1) == 0 ? ((x & 1) == 0 ? 40 : 200) : ((x & 1) == 0 ? 150 : 70);
+        PATTERN_DIAGONAL: return tie_texture(92, y + x);
+        PATTERN_PIXEL_PAIRS: return tie_texture((x & 1) == 0 ? 93 : 94, y);
+        default: return 120;
+      endcase
+    endfunction
+
+    // |I| + |Q| is 64 times the amplitude, whatever the signs
+    static function pixel_t tie_pixel(int pattern, int y, int x);
+      int amplitude_value;
+      logic [31:0] signs;
+      amplitude_value = tie_amplitude(pattern, y, x);
+      signs = hash_point(95, y, x);
+      return {16'(signs[1] ? -24 * amplitude_value : 24 * amplitude_value),
+              16'(signs[0] ? -40 * amplitude_value : 40 * amplitude_value)};
+    endfunction
+
+    // new pass is the reference moved by the rounded prior plus the matched shift
+    static function tile_entry tie_tile(string name, int pattern, int match_u, int match_v, int prior_line,
+                                        int prior_pixel);
+      tile_entry entry;
+      int line_shift;
+      int pixel_shift;
+      entry = new(name);
+      entry.tile.prior = {16'(prior_line), 16'(prior_pixel)};
+      line_shift = round_offset(16'(prior_line)) + match_u;
+      pixel_shift = round_offset(16'(prior_pixel)) + match_v;
+      for (int y = 0; y < tile_lines; y++)
+        for (int x = 0; x < tile_pixels; x++) begin
+          entry.tile.ref_pixel[y][x] = tie_pixel(pattern, y, x);
+          entry.tile.new_pixel[y][x] = tie_pixel(pattern, y - line_shift, x - pixel_shift);
+        end
+      return entry;
+    endfunction
+
     static function tile_entry random_tile(string name, int generator, int origin_y, int origin_x);
       int shift_y;
       int shift_x;
@@ -286,9 +337,9 @@
     endfunction
   endclass
 
-  function automatic void fail(string message);
+  function automatic void fail(string message, bit always_report = 0);
     errors++;
-    if (reports < MAX_REPORTS) $display("ERROR %0.3f ns: %s", $realtime, message);
+    if (reports < MAX_REPORTS || always_report) $display("ERROR %0.3f ns: %s", $realtime, message);
     reports++;
   endfunction
 
@@ -1046,8 +1097,14 @@
         entry.tile.ref_pixel[y][x] = 32'(64 * amplitude_value);
       end
     plan(entry);
-    if (knot_line(entry.tile.knot[0]) != 0 || knot_pixel(entry.tile.knot[0]) != 0)
-      fail("bright column knot is not (0, 0) in the model");
+
+    // the upper reference chip stops short of the bright column, so the shifts v = -2 to 0
+    // score equal and the refinement puts the knot half a pixel away from the column
+    if (entry.tile.peak_u[0] != 0 || entry.tile.peak_v[0] != 0 || knot_line(entry.tile.knot[0]) != 0 ||
+        knot_pixel(entry.tile.knot[0]) != -128)
+      fail($sformatf("bright column knot is (%0d, %0d) with peak (%0d, %0d) valid %b in the model",
+                     knot_line(entry.tile.knot[0]), knot_pixel(entry.tile.knot[0]), entry.tile.peak_u[0],
+                     entry.tile.peak_v[0], entry.tile.knot[0][KNOT_VALID]));
 
     // identical passes of amplitudes 100 and 164 in equal numbers on every
     // chip line, so the window energy Dn of every even pixel shift is 2^26
@@ -1531,6 +1588,118 @@
     check_quiet();
   endtask
 
+  typedef struct {
+    string label;
+    int pattern;
+    int match_u;
+    int match_v;
+    int prior_line;
+    int prior_pixel;
+    int score_min;
+    int peak_u;
+    int peak_v;
+    int ties;
+    bit valid;
+  } tie_case_t;
+
+  function automatic int tie_count(ccd_tile tile, int chip);
+    int count;
+    count = 0;
+    for (int u = 0; u < 5; u++)
+      for (int v = 0; v < 5; v++)
+        if (tile.score[chip][u][v] == tile.score[chip][tile.peak_u[chip] + 2][tile.peak_v[chip] + 2]) count++;
+    return count;
+  endfunction
+
+  function automatic string knot_fields(knot_t knot);
+    return $sformatf("line %0d pixel %0d valid %b edge %b score %0d", knot_line(knot), knot_pixel(knot), knot[KNOT_VALID],
+                     knot[KNOT_EDGE], knot_score(knot));
+  endfunction
+
+  // knot lines are shown past the report limit, because the output mismatches
+  // of an earlier tile would otherwise hide which tiles lost their knots
+  task automatic check_tie_knots(int index);
+    tile_entry entry;
+    logic [31:0] low;
+    logic [31:0] high;
+    knot_t word;
+    knot_t expected;
+    knot_t mask;
+    entry = entries[index];
+    mask = '0;
+    mask[KNOT_EDGE:0] = '1;
+    for (int chip = 0; chip < 2; chip++) begin
+      apb_master::apb_read(ADDR_KNOT + 12'(8 * entry.address[chip]), low);
+      apb_master::apb_read(ADDR_KNOT + 12'(8 * entry.address[chip] + 4), high);
+      word = {high, low};
+      expected = entry.tile.knot[chip];
+      knot_words_checked += 2;
+      if ((word & mask) === (expected & mask))
+        $display("tile %0d (%s): %s knot matches the model", index, entry.label, chip == 0 ? "upper" : "lower");
+      else
+        fail($sformatf("tile %0d (%s): %s knot %s, expected %s", index, entry.label, chip == 0 ? "upper" : "lower",
+                       knot_fields(word), knot_fields(expected)), 1);
+    end
+  endtask
+
+  task automatic test_ties();
+    tie_case_t cases [$];
+    tie_case_t tie;
+    tile_entry entry;
+    int first;
+    int score_min;
+    string text;
+
+    // label, pattern, matched shift, prior, SCORE_MIN, peak, ties, valid
+    // the equal-rank case goes first, at column 0, so that its output rests on its own
+    // knots alone and stays correct whatever knots the other cases get
+    cases.push_back('{"tie at equal rank", PATTERN_PIXEL_PAIRS, 0, -1, -30, 520, 'h4000, 0, -1, 2, 1});
+    cases.push_back('{"no texture along pixels", PATTERN_LINES, 0, 0, 300, -190, 'h4000, 0, 0, 5, 1});
+    cases.push_back('{"no texture along lines", PATTERN_PIXELS, 0, 0, -520, 410, 'h4000, 0, 0, 5, 1});
+    cases.push_back('{"flat chip", PATTERN_FLAT, 0, 0, 140, 90, 'h4000, 0, 0, 25, 0});
+    cases.push_back('{"tie centre against edge", PATTERN_CHECKER, 0, 0, -100, -300, 'h4000, 0, 0, 9, 1});
+    cases.push_back('{"tie inner against edge", PATTERN_DIAGONAL, -1, -1, 600, 250, 'h4000, -1, -1, 3, 1});
+    cases.push_back('{"flat chip, zero score floor", PATTERN_FLAT, 0, 0, 770, -640, 'h0000, 0, 0, 25, 1});
+
+    gap_percent[0] = 5;
+    gap_percent[1] = 5;
+    ready_percent = 90;
+    score_min = 'h4000;
+    commit_config(6, score_min, 8, 1);
+    first = entries.size();
+
+    // one tile a case, the model's peaks checked against the intended tie
+    foreach (cases[i]) begin
+      tie = cases[i];
+      if (tie.score_min != score_min) begin
+        score_min = tie.score_min;
+        commit_config(6, score_min, 8, 0);
+      end
+      entry = stimulus::tie_tile(tie.label, tie.pattern, tie.match_u, tie.match_v, tie.prior_line, tie.prior_pixel);
+      plan(entry);
+      text = "";
+      for (int chip = 0; chip < 2; chip++) begin
+        text = {text, $sformatf("%s %s (%0d, %0d) score %0d ties %0d knot line %0d pixel %0d valid %b",
+                                chip == 0 ? ":" : ",", chip == 0 ? "upper" : "lower", entry.tile.peak_u[chip],
+                                entry.tile.peak_v[chip], knot_score(entry.tile.knot[chip]), tie_count(entry.tile, chip),
+                                knot_line(entry.tile.knot[chip]), knot_pixel(entry.tile.knot[chip]),
+                                entry.tile.knot[chip][KNOT_VALID])};
+        if (entry.tile.peak_u[chip] != tie.peak_u || entry.tile.peak_v[chip] != tie.peak_v ||
+            tie_count(entry.tile, chip) != tie.ties || entry.tile.knot[chip][KNOT_VALID] !== tie.valid ||
+            entry.tile.knot[chip][KNOT_EDGE] !== 1'b0)
+          fail($sformatf("tile %0d (%s): model %s peak (%0d, %0d) ties %0d valid %b, expected (%0d, %0d) ties %0d valid %b",
+                         entries.size() - 1, tie.label, chip == 0 ? "upper" : "lower", entry.tile.peak_u[chip],
+                         entry.tile.peak_v[chip], tie_count(entry.tile, chip), entry.tile.knot[chip][KNOT_VALID],
+                         tie.peak_u, tie.peak_v, tie.ties, tie.valid), 1);
+      end
+      $display("tile %0d (%s) model peaks%s", entries.size() - 1, tie.label, text);
+    end
+    check_quiet();
+
+    // knots read back against the model
+    for (int i = first; i < entries.size(); i++) check_tie_knots(i);
+  endtask
+
   // watchdog
   initial begin
     #400us;
@@ -1602,6 +1771,7 @@
       "apb": test_apb();
       "swath": test_swath();
       "first_tiles": test_first_tiles();
+      "ties": test_ties();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
