--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -54,7 +54,7 @@
 except that an access started within 30 ns (six ``pclk`` cycles) after
 ``presetn`` rises waits, at most five cycles, until the slave has left its own
 reset.
-Accesses that need the core (commit, event clear, core status and knots) hold
+Accesses that need the core (commit, event clear, core status, the fallback count and knots) hold
 ``apb_pready`` low until the core answers, usually 4 to 8 ``pclk`` cycles.
 
 Registers
@@ -65,23 +65,25 @@
 ``PSLVERR`` and reads 0. A write to a read-only register is ignored without
 error.
 
-=======  =============  ======  =======  ===============================================
-address  name           access  reset    function
-=======  =============  ======  =======  ===============================================
-0x000    ID             RO      -        0x4D43_4344
-0x010    AMP_SHIFT      RW      6        [3:0] amplitude shift of the chips
-0x014    SCORE_MIN      RW      0x4000   [15:0] least score of a valid knot (unsigned)
-0x018    TILES_PER_ROW  RW      64       [6:0] tiles in a row, 1 to 64; 0 and above 64 mean 64
-0x020    COMMIT         WO      -        [0] commit the three fields above, [1] swath start
-0x024    STATUS         RO      -        [0] core in reset, [1] commit pending
-0x030    EVENTS         RO/W1C  0        event flags, below; writing 1 clears (core)
-0x034    EVENT_ENABLE   RW      0        [4:0] events that raise irq
-0x040    TILE_COUNT     RO      0        tiles whose last beat has left (core)
-0x044    LATENCY        RO      0        [7:0] read, [15:8] window latency in cycles,
-                                         [31:16] cycles between the last two pass starts (core)
-0x800    KNOT           RO      -        knot ``k`` at 0x800 + 8 k (bits 31:0) and
-                                         0x804 + 8 k (bits 63:32), ``k`` from 0 to 255 (core)
-=======  =============  ======  =======  ===============================================
+=======  ==============  ======  =======  ===============================================
+address  name            access  reset    function
+=======  ==============  ======  =======  ===============================================
+0x000    ID              RO      -        0x4D43_4344
+0x010    AMP_SHIFT       RW      6        [3:0] amplitude shift of the chips
+0x014    SCORE_MIN       RW      0x4000   [15:0] least score of a valid knot (unsigned)
+0x018    TILES_PER_ROW   RW      64       [6:0] tiles in a row, 1 to 64; 0 and above 64 mean 64
+0x020    COMMIT          WO      -        [0] commit the three fields above, [1] swath start
+0x024    STATUS          RO      -        [0] core in reset, [1] commit pending
+0x030    EVENTS          RO/W1C  0        event flags, below; writing 1 clears (core)
+0x034    EVENT_ENABLE    RW      0        [4:0] events that raise irq
+0x040    TILE_COUNT      RO      0        tiles whose last beat has left (core)
+0x044    LATENCY         RO      0        [7:0] read, [15:8] window latency in cycles,
+                                          [31:16] cycles between the last two pass starts (core)
+0x048    FALLBACK_COUNT  RO      0        [15:0] knots fallen back in the current swath, held at
+                                          65,535, [31:16] the count of the previous swath (core)
+0x800    KNOT            RO      -        knot ``k`` at 0x800 + 8 k (bits 31:0) and
+                                          0x804 + 8 k (bits 63:32), ``k`` from 0 to 255 (core)
+=======  ==============  ======  =======  ===============================================
 
 ``k`` is the warp grid address ``{row parity, column, chip}``; the knot word
 is given in the specification. Registers marked core are served by the core:
@@ -141,11 +143,23 @@
 commit and a tile boundary in one cycle      the commit applies to the next tile that starts after the
                                              cycle in which the core takes it; the tile starting in
                                              that cycle keeps the previous set
+swath start and the previous swath's last    the count follows the tiles, so the last tile of the
+tile's knot write, in either order           previous swath adds to that swath's running count
+                                             however late its knots are written, and the first
+                                             tile of the new swath moves the count to
+                                             FALLBACK_COUNT[31:16] at its own knot write
+FALLBACK_COUNT read within four core         the count changes in the fifth cycle after the knot
+cycles after a knot write                    write, and the core captures both fields in the cycle in
+                                             which it takes the read, so a read taken in the write's
+                                             cycle or the four after it returns the count before the
+                                             write, never a torn word
+FALLBACK_COUNT at 65,535 and a further       the running field stays at 65,535, and a swath's
+fallback                                     first tile still moves it to bits 31:16 and restarts
 commit or event clear while the core is      the access ends with PSLVERR and has no effect
 in reset
-core status or knot read while the core      the access ends with PSLVERR and reads 0
-is in reset, or when the core enters
-reset before it answers
+core status, FALLBACK_COUNT or knot read     the access ends with PSLVERR and reads 0
+while the core is in reset, or when the
+core enters reset before it answers
 APB write and read of one pclk register      APB is one access at a time; a read returns the last
                                              written value
 EVENTS clear and a new event in one cycle    the new event stays set
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -193,6 +193,57 @@
 The knots of a tile are written once both streams have ended the tile, and
 only after the pass of the previous tile has loaded its knots.
 
+Fallback count
+~~~~~~~~~~~~~~
+
+The sequencer counts the knots that fell back to the prior, for each swath.
+A tile adds 0, 1 or 2, one for each of its two knots whose valid bit is
+clear, and the count shows it from the fifth cycle after the tile's lower
+knot is written to the warp grid. The knot write starts a shift of its own;
+the tile's fallbacks and first-tile test are registered in every cycle and
+taken a cycle after the write, and the next count is computed from registers
+that hold still for three cycles, so its logic is timed as a three-cycle
+path. Knot writes lie
+at least three cycles apart (idle, upper knot, lower knot), and a check in
+the sequencer stops any run in which one comes sooner. The count has two
+16-bit fields, read together in FALLBACK_COUNT:
+
+=======  ==========  ========================================================
+bits     field       meaning
+=======  ==========  ========================================================
+15:0     running     knots fallen back in the current swath, held at 65,535
+31:16    previous    the final running count of the previous swath
+=======  ==========  ========================================================
+
+A swath's first tile is the tile whose own snapshot is row 0, column 0,
+which after a reset is the first tile and later the first tile after a
+commit with swath start. At that tile's knot write the previous field takes
+the running count and the running field restarts from the tile's own
+fallbacks. The boundary follows the tiles and not the commit, because with a
+slow reference stream the next swath's first beat can be taken, and the
+swath start take effect, before the previous swath's last tile has written
+its knots. After a reset both fields are 0, so the previous field of the
+first swath reads 0.
+
+The core answers a FALLBACK_COUNT read with the count, in the cycle of the
+request as it answers TILE_COUNT, and the APB slave's holding register takes
+that answer as it takes any other.
+
+The running field holds at 65,535 rather than wrapping, so a long swath over
+water reads as saturated and not as a small count. 16 bits hold 256 full
+rows of 64 tiles with both knots fallen back. ``rst_n`` clears both fields,
+and ``presetn`` leaves them.
+
+Both fields load in the fifth core cycle after the knot write. Registers
+decide each load a cycle ahead (take the next count or hold the running
+field; take the running count or hold the previous field), one set for each
+byte, so that every field bit takes its input one gate after them; the
+previous field's follow a shift of the first-tile knot writes of their own.
+The synchronized core reset holds them low, and so clears both fields, from
+the cycle after it rises to the cycle after it falls; it lasts several
+cycles for any ``rst_n`` pulse, and no APB read reaches the fields while it
+is high.
+
 Warp grid and warp
 ------------------
 
--- a/rtl/ccd_apb.sv
+++ b/rtl/ccd_apb.sv
@@ -39,6 +39,8 @@
   localparam logic [1:0] CMD_CLEAR = 2'd1;
   localparam logic [1:0] CMD_READ = 2'd2;
 
+  localparam logic [9:0] FALLBACK_WORD = 10'h012;
+
   typedef enum logic [1:0] {
     APB_IDLE,
     APB_WAIT_IDLE,
@@ -86,6 +88,7 @@
   logic                  hit_event_enable;
   logic                  hit_tile_count;
   logic                  hit_latency;
+  logic                  hit_fallback;
   logic                  hit_knot;
   logic                  needs_core;
   logic                  unmapped;
@@ -153,17 +156,18 @@
   assign hit_event_enable = word_aligned && (word == 10'h00D);
   assign hit_tile_count = word_aligned && (word == 10'h010);
   assign hit_latency = word_aligned && (word == 10'h011);
+  assign hit_fallback = word_aligned && (word == FALLBACK_WORD);
   assign hit_knot = word_aligned && word[9];
 
   assign unmapped = !(hit_id || hit_amp_shift || hit_score_min || hit_tiles_per_row || hit_commit || hit_status
-                      || hit_events || hit_event_enable || hit_tile_count || hit_latency || hit_knot);
+                      || hit_events || hit_event_enable || hit_tile_count || hit_latency || hit_fallback || hit_knot);
 
   // a commit or clear with nothing to do, and writes to read-only registers, stay local
   always_comb begin
     if (apb_pwrite) begin
       needs_core = (hit_commit && apb_pwdata[0]) || (hit_events && apb_pwdata[EVENT_BITS-1:0] != '0);
     end else begin
-      needs_core = hit_tile_count || hit_latency || hit_knot;
+      needs_core = hit_tile_count || hit_latency || hit_fallback || hit_knot;
     end
   end
 
@@ -218,6 +222,11 @@
               apb_prdata <= '0;
             end else if (needs_core) begin
               state <= APB_WAIT_IDLE;
+              // a FALLBACK_COUNT read clears PRDATA while it waits, as the address did while it was
+              // unmapped, so that the metal-only change leaves the PRDATA register inputs alone
+              if (hit_fallback) begin
+                apb_prdata <= '0;
+              end
             end else begin
               state <= APB_DONE;
               apb_pready <= 1'b1;
--- a/rtl/ccd_sequencer.sv
+++ b/rtl/ccd_sequencer.sv
@@ -83,6 +83,7 @@
   localparam logic [1:0] CMD_READ = 2'd2;
 
   localparam logic [9:0] LATENCY_WORD = 10'h011;
+  localparam logic [9:0] FALLBACK_WORD = 10'h012;
 
   typedef enum logic [1:0] {
     PASS_IDLE,
@@ -173,6 +174,26 @@
   logic [7:0]  window_latency;
   logic [31:0] tile_count;
 
+  logic [1:0]  knot_fallbacks;
+  logic        swath_first;
+  logic [3:0]  fallback_steps;
+  logic        fallback_first;
+  logic [1:0]  fallback_knots;
+  logic [15:0] fallback_next;
+  logic        fallback_armed;
+  logic [4:0]  fallback_gap;
+  logic [16:0] fallback_sum;
+  logic [15:0] fallback_running;
+  logic [15:0] fallback_swath;
+  logic [31:0] fallback_count;
+  logic [2:0]  fallback_first_steps;
+  logic [1:0]  fallback_seen_knots;
+  logic        fallback_seen_first;
+  logic [1:0]  fallback_load;
+  logic [1:0]  fallback_keep_running;
+  logic [1:0]  fallback_move;
+  logic [1:0]  fallback_keep_swath;
+
   logic [EVENT_BITS-1:0] event_set;
   logic [EVENT_BITS-1:0] event_clear;
 
@@ -580,6 +601,97 @@
     end
   end
 
+  // knot fallback count
+  // the swath's first tile is the one whose own snapshot was row 0, column 0, so the count follows
+  // the tiles even where the next swath's first beat is taken before the last tile writes its knots.
+  // the knot write is registered and the count loaded five cycles after it, so the next count has
+  // three cycles from the count and from the registered fallbacks and first-tile flag, registers that
+  // hold still (a multicycle path of the constraints). knot writes lie a pass apart, since a tile's
+  // knots wait for the previous pass to load its own, and the check below holds the bench to sixteen
+  // cycles at least.
+  assign knot_fallbacks = 2'(!knot_upper[49]) + 2'(!knot_lower[49]);
+  // a snapshot's column is 0 exactly when its snap_left is clear, which the snapshot registers with it;
+  // the check below holds every bench run to that
+  assign swath_first = !snap_previous[knot_parity] && !snap_left[knot_parity];
+  assign fallback_sum = 17'(fallback_running) + 17'(fallback_knots);
+
+  // the knot write enters only fallback_steps[0]; its fallbacks and first-tile test are registered in
+  // every cycle and taken from there one cycle after it, so that the late knot write meets one register
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fallback_steps <= '0;
+    end else begin
+      fallback_steps <= {fallback_steps[2:0], knot_take};
+    end
+    fallback_seen_knots <= knot_fallbacks;
+    fallback_seen_first <= swath_first;
+    if (fallback_steps[0]) begin
+      fallback_first <= fallback_seen_first;
+      fallback_knots <= fallback_seen_knots;
+    end
+    if (fallback_first) begin
+      fallback_next <= 16'(fallback_knots);
+    end else if (fallback_sum[16]) begin
+      fallback_next <= '1;
+    end else begin
+      fallback_next <= fallback_sum[15:0];
+    end
+  end
+
+  // both fields are loaded in the cycle after fallback_steps[3], as decided in it by registers of
+  // their own, one for each byte, so that each field bit takes its input one gate after them:
+  // fallback_load or fallback_keep_running picks the running field's next count or its own value,
+  // fallback_move or fallback_keep_swath the swath field's running count or its own value. rst holds
+  // them low, and with them both fields, from the cycle after it rises until the cycle after it falls.
+  // fallback_first_steps follows fallback_steps[3:1] for the knot writes of a swath's first tile, so that the
+  // swath field's load registers take a register of their own and not the first-tile flag, whose fanout
+  // serves the next count
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fallback_first_steps <= '0;
+    end else begin
+      fallback_first_steps <= {fallback_first_steps[1:0], fallback_steps[0] && fallback_seen_first};
+    end
+    fallback_load <= {2{!rst && fallback_steps[3]}};
+    fallback_keep_running <= {2{!rst && !fallback_steps[3]}};
+    fallback_move <= {2{!rst && fallback_first_steps[2]}};
+    fallback_keep_swath <= {2{!rst && !fallback_first_steps[2]}};
+  end
+
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_fallback_bit
+    always_ff @(posedge clk) begin
+      fallback_running[bit_index] <= (fallback_load[bit_index / 8] && fallback_next[bit_index])
+                                     || (fallback_keep_running[bit_index / 8] && fallback_running[bit_index]);
+      fallback_swath[bit_index] <= (fallback_move[bit_index / 8] && fallback_running[bit_index])
+                                   || (fallback_keep_swath[bit_index / 8] && fallback_swath[bit_index]);
+    end
+  end
+
+  assign fallback_count = {fallback_swath, fallback_running};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fallback_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fallback_gap <= '0;
+    end else if (knot_take) begin
+      fallback_gap <= 5'd16;
+    end else if (fallback_gap != '0) begin
+      fallback_gap <= fallback_gap - 5'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fallback_armed && !rst) begin
+      assert (!(knot_take && fallback_gap != '0));
+      assert (!knot_take || swath_first == (!snap_previous[knot_parity] && (snap_column[knot_parity] == '0)));
+    end
+  end
+
   // event flags
   always_comb begin
     event_set = '0;
@@ -650,7 +762,13 @@
           cmd_done = 1'b1;
         end else if (cmd_start && cmd_kind == CMD_READ && !cmd_address[9]) begin
           cmd_done = 1'b1;
-          cmd_rdata = (cmd_address == LATENCY_WORD) ? {pass_interval, window_latency, read_latency} : tile_count;
+          if (cmd_address == LATENCY_WORD) begin
+            cmd_rdata = {pass_interval, window_latency, read_latency};
+          end else if (cmd_address == FALLBACK_WORD) begin
+            cmd_rdata = fallback_count;
+          end else begin
+            cmd_rdata = tile_count;
+          end
         end
       end
       SERVE_FREEZE: begin
--- a/tb/ccd_ref_model.sv
+++ b/tb/ccd_ref_model.sv
@@ -247,6 +247,10 @@
       return new_faulty || ref_faulty;
     endfunction
 
+    function int fallback_knots();
+      return int'(!knot[0][KNOT_VALID]) + int'(!knot[1][KNOT_VALID]);
+    endfunction
+
     function void compute_knots();
       int prior_line;
       int prior_pixel;
@@ -501,6 +505,8 @@
     int row;
     int column;
     bit restart;
+    int fallback_running;
+    int fallback_previous;
 
     function new();
       reset();
@@ -513,6 +519,8 @@
       row = 0;
       column = 0;
       restart = 1;
+      fallback_running = 0;
+      fallback_previous = 0;
     endfunction
 
     function void commit(int new_amp_shift, int new_score_min, int new_tiles_per_row, bit swath_start);
@@ -528,6 +536,10 @@
       return (tiles_per_row == 0 || tiles_per_row > 64) ? 64 : tiles_per_row;
     endfunction
 
+    function logic [31:0] fallback_count();
+      return {16'(fallback_previous), 16'(fallback_running)};
+    endfunction
+
     function void process(ccd_tile tile);
       knot_t left_upper;
       knot_t left_lower;
@@ -554,6 +566,14 @@
 
       tile.compute_knots();
 
+      // fallback count, moved to the previous field by a swath's first tile
+      if (row == 0 && column == 0) begin
+        fallback_previous = fallback_running;
+        fallback_running = tile.fallback_knots();
+      end else begin
+        fallback_running = clamp(fallback_running + tile.fallback_knots(), 0, 65535);
+      end
+
       // knot substitution
       left_upper = tile.left_flag ? grid[knot_address(row, column - 1, 0)] : tile.knot[0];
       left_lower = tile.left_flag ? grid[knot_address(row, column - 1, 1)] : tile.knot[1];
--- a/tb/mahaleb_ccd_tb.sv
+++ b/tb/mahaleb_ccd_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] ADDR_EVENT_ENABLE = 12'h034;
   localparam logic [11:0] ADDR_TILE_COUNT = 12'h040;
   localparam logic [11:0] ADDR_LATENCY = 12'h044;
+  localparam logic [11:0] ADDR_FALLBACK_COUNT = 12'h048;
   localparam logic [11:0] ADDR_KNOT = 12'h800;
 
   localparam logic [31:0] ID_VALUE = 32'h4D43_4344;
@@ -321,6 +322,12 @@
       return entry;
     endfunction
 
+    // a true shift of two lines in the upper chip, and of two pixels in the lower chip,
+    // puts the peak on the search edge, so the chip's knot falls back
+    static function tile_entry edge_tile(string name, int scene, int origin_y, int origin_x, int edges);
+      return scene_tile(name, scene, STYLE_TEXTURE, origin_y, origin_x, edges > 0 ? 2 : 0, 0, 0, edges > 1 ? -2 : 0, 0, 0, 0);
+    endfunction
+
     static function tile_entry random_tile(string name, int generator, int origin_y, int origin_x);
       int shift_y;
       int shift_x;
@@ -386,6 +393,14 @@
     entries.push_back(entry);
   endfunction
 
+  function automatic void plan_fallbacks(string name, int scene, int origin_y, int origin_x, int knots);
+    tile_entry entry;
+    entry = stimulus::edge_tile(name, scene, origin_y, origin_x, knots);
+    plan(entry);
+    if (entry.tile.fallback_knots() != knots)
+      fail($sformatf("%s has %0d knots fallen back in the model, expected %0d", name, entry.tile.fallback_knots(), knots));
+  endfunction
+
   function automatic void set_framing(tile_entry entry, int stream, int last_beat, bit missing);
     entry.last_beat[stream] = last_beat;
     entry.tlast_missing[stream] = missing;
@@ -848,6 +863,7 @@
     wait_pclk(12);
     apb_master::check_register(ADDR_EVENTS, {27'd0, expected_events}, "EVENTS", 1);
     apb_master::check_register(ADDR_TILE_COUNT, 32'(expected_tile_count), "TILE_COUNT");
+    apb_master::check_register(ADDR_FALLBACK_COUNT, model.fallback_count(), "FALLBACK_COUNT");
     apb_master::check_register(ADDR_STATUS, 32'd0, "STATUS", 1);
     wait_pclk(2);
     if (irq !== |(expected_events & staged_enable))
@@ -859,8 +875,8 @@
     end
   endtask
 
-  task automatic commit_config(int amp_shift, int score_min, int tiles_per_row, bit swath_start);
-    wait_streams_idle();
+  task automatic commit_config(int amp_shift, int score_min, int tiles_per_row, bit swath_start, bit wait_idle = 1);
+    if (wait_idle) wait_streams_idle();
     apb_master::apb_write(ADDR_AMP_SHIFT, 32'(amp_shift), 1);
     apb_master::apb_write(ADDR_SCORE_MIN, 32'(score_min), 1);
     apb_master::apb_write(ADDR_TILES_PER_ROW, 32'(tiles_per_row), 1);
@@ -1144,6 +1160,7 @@
     gap_percent[1] = 35;
     ready_percent = 70;
     commit_config(5, 'h3800, 3, 1);
+    plan_fallbacks("edge peaks", 48, 0, 96, 2);
     plan_row(3, 3, 0);
     plan_row(3, 3, 1);
 
@@ -1158,6 +1175,7 @@
     apb_master::check_register(ADDR_EVENTS, 32'd0, "EVENTS in core reset", 1);
     apb_master::check_slave_error(ADDR_TILE_COUNT, 0);
     apb_master::check_slave_error(ADDR_LATENCY, 0);
+    apb_master::check_slave_error(ADDR_FALLBACK_COUNT, 0);
     apb_master::check_slave_error(ADDR_KNOT + 12'd8, 0);
     apb_master::check_slave_error(ADDR_KNOT + 12'd12, 0);
     apb_master::check_slave_error(ADDR_EVENTS, 1);
@@ -1172,6 +1190,8 @@
     core_reset_release();
     apb_master::apb_access(ADDR_TILE_COUNT, 0, 0, data, error, waits, aborted, start_time, end_time);
     if (!error && data !== 32'd0) fail($sformatf("TILE_COUNT reads %0d right after rst_n", data));
+    apb_master::apb_access(ADDR_FALLBACK_COUNT, 0, 0, data, error, waits, aborted, start_time, end_time);
+    if (!error && data !== 32'd0) fail($sformatf("FALLBACK_COUNT reads %h right after rst_n", data));
     plan_row(3, 3, 2);
     check_quiet();
     commit_config(7, 'h2000, 2, 1);
@@ -1271,6 +1291,7 @@
     apb_master::apb_read(ADDR_EVENT_ENABLE, data, 1);
     if (data !== 32'd0) fail("EVENT_ENABLE not cleared by presetn");
     plan_row(3, 3, 5);
+    plan_fallbacks("edge peak", 49, 384, 0, 1);
     check_quiet();
 
     // irq falls with presetn
@@ -1384,7 +1405,7 @@
   task automatic test_apb();
     logic [31:0] data;
     int address;
-    logic [11:0] unmapped [14];
+    logic [11:0] unmapped [13];
 
     // reset values
     apb_master::check_register(ADDR_ID, ID_VALUE, "ID", 1);
@@ -1393,6 +1414,7 @@
     apb_master::check_register(ADDR_EVENTS, 32'd0, "EVENTS", 1);
     apb_master::check_register(ADDR_TILE_COUNT, 32'd0, "TILE_COUNT");
     apb_master::check_register(ADDR_LATENCY, 32'd0, "LATENCY");
+    apb_master::check_register(ADDR_FALLBACK_COUNT, 32'd0, "FALLBACK_COUNT");
 
     // field widths
     apb_master::apb_write(ADDR_AMP_SHIFT, 32'hffff_fff5, 1);
@@ -1418,13 +1440,15 @@
     apb_master::apb_write(ADDR_STATUS, 32'hffff_ffff, 1);
     apb_master::apb_write(ADDR_TILE_COUNT, 32'hffff_ffff);
     apb_master::apb_write(ADDR_LATENCY, 32'hffff_ffff);
+    apb_master::apb_write(ADDR_FALLBACK_COUNT, 32'hffff_ffff);
     apb_master::check_register(ADDR_ID, ID_VALUE, "ID", 1);
     apb_master::check_register(ADDR_STATUS, 32'd0, "STATUS", 1);
     apb_master::check_register(ADDR_TILE_COUNT, 32'd0, "TILE_COUNT");
     apb_master::check_register(ADDR_LATENCY, 32'd0, "LATENCY");
+    apb_master::check_register(ADDR_FALLBACK_COUNT, 32'd0, "FALLBACK_COUNT");
 
     // unmapped addresses
-    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h01c, 12'h028, 12'h02c, 12'h038, 12'h03c, 12'h048, 12'h04c,
+    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h01c, 12'h028, 12'h02c, 12'h038, 12'h03c, 12'h04c,
                  12'h050, 12'h100, 12'h400, 12'h7fc};
     foreach (unmapped[i]) begin
       apb_master::check_slave_error(unmapped[i], 0);
@@ -1496,6 +1520,9 @@
     end
     apb_master::apb_write(ADDR_KNOT + 12'd16, 32'hdead_beef);
     apb_master::read_knot(2, 0);
+    apb_master::apb_write(ADDR_FALLBACK_COUNT, 32'h0000_0000);
+    apb_master::check_register(ADDR_FALLBACK_COUNT, model.fallback_count(), "FALLBACK_COUNT after a write");
+    if (model.fallback_count() == 0) fail("FALLBACK_COUNT is 0 in the model, so the write to it is not checked");
 
     // extreme amplitude shifts
     commit_config(0, 'h4000, 2, 1);
@@ -1508,6 +1535,7 @@
   task automatic test_swath();
     tile_entry entry;
     int offset_lane [2];
+    int last;
     gap_percent[0] = 5;
     gap_percent[1] = 25;
     ready_percent = 85;
@@ -1541,6 +1569,35 @@
     plan_row(2, 3, 7);
     plan_row(1, 3, 8);
     check_quiet();
+
+    // slow reference stream across a swath start. the next swath's first tile passes the
+    // new pass's skid buffer while the reference stream still carries the last tile of this
+    // swath, so the swath start takes effect before that last tile writes its knots
+    gap_percent[0] = 0;
+    gap_percent[1] = 75;
+    commit_config(6, 'h3000, 3, 1);
+    plan_fallbacks("swath of two, first", 66, 512, 0, 2);
+    plan_fallbacks("swath of two, last", 67, 512, 32, 1);
+    last = entries.size() - 1;
+    while (!(entries[last].started[0] && entries[last].started[1])) @(posedge clk);
+    commit_config(6, 'h3000, 3, 1, 0);
+    plan_fallbacks("after slow swath", 68, 576, 0, 0);
+    while (stream_index[1] <= last) @(posedge clk);
+    gap_percent[1] = 25;
+    $display("slow tile ended on the reference stream at new tile %0d beat %0d", stream_index[0], stream_beat[0]);
+    if (stream_index[0] <= last || (stream_index[0] == last + 1 && stream_beat[0] < 3))
+      fail("the next swath's first tile did not pass the new pass's skid buffer before the slow tile ended");
+    check_quiet();
+
+    // swath starts in consecutive tiles at full rate, so the middle swath holds one tile
+    gap_percent[1] = 0;
+    commit_config(6, 'h3000, 3, 1);
+    plan_fallbacks("swath of one", 69, 576, 32, 2);
+    last = entries.size() - 1;
+    while (!(entries[last].started[0] && entries[last].started[1])) @(posedge clk);
+    commit_config(6, 'h3000, 3, 1, 0);
+    plan_fallbacks("after swath of one", 70, 576, 64, 1);
+    check_quiet();
   endtask
 
   task automatic test_first_tiles();
