--- a/tb/sfp_tb.sv
+++ b/tb/sfp_tb.sv
@@ -20,13 +20,15 @@
   localparam int BUF_FULL = 2;
 
   // CASE FILES
-  localparam int MAX_BRICKS = 4;
+  localparam int MAX_BRICKS = 8;
   localparam int MAX_PASSES = 16;
   localparam int PASS_WORDS = 16;
+  localparam int MAX_RECORDS = 16384;
 
   logic [255:0] brick_mem [MAX_BRICKS * 256];
   logic [255:0] tile_mem [MAX_PASSES * 256];
   logic [31:0]  pass_mem [MAX_PASSES * PASS_WORDS];
+  logic [287:0] record_mem [MAX_RECORDS];   // {lane, engine, four addends, token}
 
   // SETTINGS
   real period_ns = 0.943;
@@ -159,6 +161,26 @@
     return longint'(pass_word(p, 12));
   endfunction
 
+  function automatic logic [3:0] lane_flags_of(input int p);
+    return pass_word(p, 14)[3:0];
+  endfunction
+
+  function automatic logic [3:0] order_lanes_of(input int p);
+    return pass_word(p, 14)[7:4];
+  endfunction
+
+  function automatic logic [3:0] recorded_lanes_of(input int p);
+    return pass_word(p, 14)[11:8];
+  endfunction
+
+  function automatic int record_count_of(input int p);
+    return int'(pass_word(p, 14)[31:16]);
+  endfunction
+
+  function automatic int first_record_of(input int p);
+    return int'(pass_word(p, 15));
+  endfunction
+
   // RESET MONITORS
   // Both resets are taken through two synchronizer stages and a port register,
   // so the checks start on the fifth edge of a reset.
@@ -184,8 +206,9 @@
       if (core_low > 4 && tile_tlast !== 1'b0) fail("m_axis_tile_tlast high in core reset");
       if (rst_n && core_high <= 64 && vox_tready) fail($sformatf("s_axis_vox_tready high %0d cycles after core reset", core_high));
 
+      if (core_low > 4 && tile_tuser !== 4'd0) fail("m_axis_tile_tuser set in core reset");
+
       // The tile port registers load only with a beat, so they hold between beats.
-      if (tile_tuser !== 4'd0) fail($sformatf("m_axis_tile_tuser %h", tile_tuser));
       if (core_high > 4 && !tile_tvalid && {tile_tdata, tile_tlast, tile_tuser} !== tile_port_before) begin
         fail("tile stream outputs changed with tvalid low");
       end
@@ -383,11 +406,249 @@
     end
   end
 
+  // LANE TOKENS
+  // Each lane's accepted tokens are recorded at its token port. For a lane
+  // that the pass record names, every accumulate token is matched to the next
+  // token of one engine's model stream, and its addends are replayed with the
+  // clamp in the order the port took them. The replayed sums and flag then
+  // stand for the model's tile, whose own order is one of many.
+  localparam longint SUM_HIGH = 64'sd2147483647;
+  localparam longint SUM_LOW = -64'sd2147483648;
+
+  wire  [3:0]   lane_tok_valid = {dut.u_lane3.tok_valid, dut.u_lane2.tok_valid, dut.u_lane1.tok_valid, dut.u_lane0.tok_valid};
+  wire  [3:0]   lane_tok_ready = {dut.u_lane3.tok_ready, dut.u_lane2.tok_ready, dut.u_lane1.tok_ready, dut.u_lane0.tok_ready};
+  wire  [3:0]   lane_rst_n = {dut.u_lane3.rst_n, dut.u_lane2.rst_n, dut.u_lane1.rst_n, dut.u_lane0.rst_n};
+  wire  [3:0]   lane_drn_valid = {dut.u_lane3.drn_valid, dut.u_lane2.drn_valid, dut.u_lane1.drn_valid, dut.u_lane0.drn_valid};
+  wire  [3:0]   lane_drn_ready = {dut.u_lane3.drn_ready, dut.u_lane2.drn_ready, dut.u_lane1.drn_ready, dut.u_lane0.drn_ready};
+  wire  [3:0]   lane_drn_spare = {dut.u_lane3.drn_spare, dut.u_lane2.drn_spare, dut.u_lane1.drn_spare, dut.u_lane0.drn_spare};
+  wire  [143:0] lane_tok_data [4];
+
+  assign lane_tok_data[0] = dut.u_lane0.tok_data;
+  assign lane_tok_data[1] = dut.u_lane1.tok_data;
+  assign lane_tok_data[2] = dut.u_lane2.tok_data;
+  assign lane_tok_data[3] = dut.u_lane3.tok_data;
+
+  int     tiles_at_flush = 0;
+  int     lane_tiles [4];                 // end-of-tile tokens since the last core reset
+  bit     lane_started [4];
+  bit     replaying [4];
+  int     replay_pass [4];
+  int     replay_head [4][4];
+  int     replay_stop [4][4];
+  longint replay_sum [4][64][8];
+  bit     replay_flag [4];
+  int     lane_takes [4];                 // accumulate tokens of the lane's tile
+  int     lane_clamps [4];                // clamping adds of the lane's tile, replayed
+  int     row_taken [4][64];
+  logic [31:0] result_sum [4][4][64][8];  // replayed tiles by lane and tile serial
+  bit     result_flag [4][4];
+  int     result_pass [4][4];
+  bit     result_valid [4][4];
+  bit     one_lane_flagged = 1'b0;
+
+  // clamps, and adds that move a sum off a limit, by distance to the row's last token
+  int     cover_clamp [4];
+  int     cover_back [4];
+  int     moved_high = 0;
+  int     moved_low = 0;
+  int     order_differences = 0;
+
+  function automatic int result_slot();
+    return (tiles_done - tiles_at_flush) % 4;
+  endfunction
+
+  function automatic bit lane_result_ready(input int k, input int p);
+    return result_valid[k][result_slot()] && result_pass[k][result_slot()] == p;
+  endfunction
+
+  function automatic int distance_bin(input int distance);
+    return distance >= 4 ? 3 : distance - 1;
+  endfunction
+
+  task automatic flush_lanes();
+    tiles_at_flush = tiles_done;
+    for (int k = 0; k < 4; k++) begin
+      lane_tiles[k] = 0;
+      lane_started[k] = 1'b0;
+      replaying[k] = 1'b0;
+      lane_takes[k] = 0;
+      lane_clamps[k] = 0;
+      for (int slot = 0; slot < 4; slot++) result_valid[k][slot] = 1'b0;
+    end
+  endtask
+
+  // The lane's tile belongs to the pass whose tile is that many places behind
+  // the one now leaving on the stream.
+  task automatic start_lane_tile(input int k);
+    int ahead;
+    int p;
+    int first;
+    ahead = lane_tiles[k] - (tiles_done - tiles_at_flush);
+    p = ahead < expected_tiles.size() ? expected_tiles[ahead] : -1;
+    lane_started[k] = 1'b1;
+    lane_takes[k] = 0;
+    lane_clamps[k] = 0;
+    replay_flag[k] = 1'b0;
+    replaying[k] = p >= 0 && recorded_lanes_of(p)[k];
+    replay_pass[k] = p;
+    if (!replaying[k]) return;
+    for (int e = 0; e < 4; e++) begin
+      replay_head[k][e] = 0;
+      replay_stop[k][e] = 0;
+    end
+    first = first_record_of(p);
+    for (int r = first + record_count_of(p) - 1; r >= first; r--) begin
+      if (int'(record_mem[r][279:276]) == k) begin
+        replay_head[k][record_mem[r][275:272]] = r;
+        if (replay_stop[k][record_mem[r][275:272]] == 0) replay_stop[k][record_mem[r][275:272]] = r + 1;
+      end
+    end
+    for (int row = 0; row < 64; row++) begin
+      row_taken[k][row] = -1000;
+      for (int c = 0; c < 8; c++) replay_sum[k][row][c] = 0;
+    end
+  endtask
+
+  task automatic replay_token(input int k, input logic [143:0] data);
+    int engine;
+    int row;
+    int column;
+    int distance;
+    longint previous;
+    longint updated;
+    engine = -1;
+    for (int e = 0; e < 4; e++) begin
+      if (replay_head[k][e] < replay_stop[k][e] && record_mem[replay_head[k][e]][143:0] == data) engine = e;
+    end
+    if (engine < 0) begin
+      fail($sformatf("lane %0d token %0d of pass %0d is no engine's next token: %h", k, lane_takes[k],
+                     replay_pass[k], data));
+      replaying[k] = 1'b0;
+      return;
+    end
+    row = int'(data[7:2]);
+    distance = lane_takes[k] - row_taken[k][row];
+    for (int m = 0; m < 4; m++) begin
+      column = int'($signed(data[14:8])) + m;
+      if (column >= 0 && column < 8) begin
+        previous = replay_sum[k][row][column];
+        updated = previous + longint'($signed(record_mem[replay_head[k][engine]][144 + 32 * m +: 32]));
+        if (updated > SUM_HIGH || updated < SUM_LOW) begin
+          updated = updated > SUM_HIGH ? SUM_HIGH : SUM_LOW;
+          replay_flag[k] = 1'b1;
+          lane_clamps[k]++;
+          cover_clamp[distance_bin(distance)]++;
+        end else if ((previous == SUM_HIGH || previous == SUM_LOW) && updated != previous) begin
+          if (previous == SUM_HIGH) moved_high++;
+          else moved_low++;
+          cover_back[distance_bin(distance)]++;
+        end
+        replay_sum[k][row][column] = updated;
+      end
+    end
+    row_taken[k][row] = lane_takes[k];
+    replay_head[k][engine]++;
+  endtask
+
+  task automatic end_lane_tile(input int k);
+    int slot;
+    int p;
+    int differences;
+    slot = lane_tiles[k] % 4;
+    p = replay_pass[k];
+    result_valid[k][slot] = 1'b0;
+    if (replaying[k]) begin
+      differences = 0;
+      for (int e = 0; e < 4; e++) begin
+        if (replay_head[k][e] != replay_stop[k][e]) begin
+          fail($sformatf("lane %0d pass %0d: engine %0d has %0d tokens the lane never took", k, p, e,
+                         replay_stop[k][e] - replay_head[k][e]));
+        end
+      end
+      for (int row = 0; row < 64; row++) begin
+        for (int c = 0; c < 8; c++) begin
+          result_sum[k][slot][row][c] = 32'(replay_sum[k][row][c]);
+          if (32'(replay_sum[k][row][c]) !== tile_mem[p * 256 + 4 * row + c / 2][64 * k + 32 * (c % 2) +: 32]) differences++;
+        end
+      end
+      // Only a lane that takes tokens from two engines may differ from the model's order.
+      if (!order_lanes_of(p)[k] && (differences != 0 || replay_flag[k] != lane_flags_of(p)[k])) begin
+        fail($sformatf("lane %0d pass %0d: replay differs from the model in %0d sums", k, p, differences));
+      end
+      if (order_lanes_of(p)[k]) begin
+        order_differences += differences;
+        note($sformatf("lane %0d pass %0d: %0d tokens replayed in port order, flag %b, %0d sums differ from the model's order",
+                       k, p, lane_takes[k], replay_flag[k], differences));
+      end
+      result_flag[k][slot] = replay_flag[k];
+      result_pass[k][slot] = p;
+      result_valid[k][slot] = 1'b1;
+    end
+    lane_tiles[k]++;
+    lane_started[k] = 1'b0;
+    replaying[k] = 1'b0;
+  endtask
+
+  always @(negedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      if (rst_n && lane_rst_n[k] && lane_tok_valid[k] && lane_tok_ready[k]) begin
+        if (!lane_started[k]) start_lane_tile(k);
+        case (lane_tok_data[k][1:0])
+          2'd0: begin
+            if (replaying[k]) replay_token(k, lane_tok_data[k]);
+            lane_takes[k]++;
+          end
+          2'd1: end_lane_tile(k);
+          default: ;
+        endcase
+      end
+    end
+  end
+
+  // LANE SPARE BITS
+  // drn_spare is 0 from the second edge of the lane's reset, and otherwise
+  // changes only where a beat is loaded into the drain register.
+  int   lane_reset_edges [4];
+  bit   spare_before [4];
+  bit   link_free_before [4];
+
+  always @(negedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      if (judged) begin
+        if (lane_reset_edges[k] >= 2 && lane_drn_spare[k] !== 1'b0) begin
+          fail($sformatf("lane %0d drn_spare high in its reset", k));
+        end
+        if (lane_reset_edges[k] == 0 && lane_rst_n[k] && lane_drn_spare[k] !== spare_before[k]
+            && !(lane_drn_valid[k] && link_free_before[k])) begin
+          fail($sformatf("lane %0d drn_spare changed to %b without a beat load", k, lane_drn_spare[k]));
+        end
+      end
+      lane_reset_edges[k] = lane_rst_n[k] ? 0 : lane_reset_edges[k] + 1;
+      spare_before[k] = lane_drn_spare[k];
+      link_free_before[k] = !lane_drn_valid[k] || lane_drn_ready[k];
+    end
+  end
+
   task automatic check_beat(input int p, input int n);
     logic [255:0] expected;
+    logic [3:0]   expected_user;
     expected = tile_mem[p * 256 + n];
     if (tile_tlast !== (n == 255)) fail($sformatf("pass %0d beat %0d: tlast %b", p, n, tile_tlast));
-    if (tile_tuser !== 4'd0) fail($sformatf("pass %0d beat %0d: tuser %h", p, n, tile_tuser));
+    expected_user = lane_flags_of(p);
+    for (int k = 0; k < 4; k++) begin
+      if (lane_result_ready(k, p)) begin
+        expected_user[k] = result_flag[k][result_slot()];
+        for (int h = 0; h < 2; h++) begin
+          expected[64 * k + 32 * h +: 32] = result_sum[k][result_slot()][n >> 2][2 * (n & 3) + h];
+        end
+      end
+    end
+    if (tile_tuser !== expected_user) begin
+      fail($sformatf("pass %0d beat %0d: tuser %b, expected %b", p, n, tile_tuser, expected_user));
+    end
+    if (one_lane_flagged && !$onehot(tile_tuser)) begin
+      fail($sformatf("pass %0d beat %0d: tuser %b flags other than exactly one lane", p, n, tile_tuser));
+    end
     if (tile_tdata !== expected) begin
       for (int k = 0; k < 4; k++) begin
         for (int h = 0; h < 2; h++) begin
@@ -521,6 +782,7 @@
     beat_index = 0;
     fill_count = 0;
     vox_first_cycle = -1;
+    flush_lanes();
   endtask
 
   task automatic hold_reset(input int cycles);
@@ -676,12 +938,15 @@
   task automatic check_tau_sat(input int first, input int last);
     bit known = 1'b1;
     bit saturated = 1'b0;
+    logic [3:0] lanes = 4'd0;
     for (int p = first; p <= last; p++) begin
       known &= tau_sat_known(p);
       saturated |= tau_sat_of(p);
+      lanes |= lane_flags_of(p);
     end
     wait_idle();
-    if (known) expect_events(8'hFE, {4'd0, saturated, 3'd0}, $sformatf("events after passes %0d to %0d", first, last));
+    if (known) expect_events(8'hFE, {lanes, saturated, 3'd0}, $sformatf("events after passes %0d to %0d", first, last));
+    else expect_events(8'hF0, {lanes, 4'd0}, $sformatf("LANE_STATUS after passes %0d to %0d", first, last));
     clear_events();
   endtask
 
@@ -1371,17 +1636,351 @@
     load_brick(0);
   endtask
 
+  // SATURATING SUMS
+  // Passes of the saturate cases: 0 and 1 reach the upper and lower limit in
+  // lanes 0 and 1; 2 to 5 flag lane 0, 1, 2 and 3 alone; 6 and 7 are the
+  // z-split bricks whose lane 1 follows the engines' interleaving; 8 and 9
+  // never clamp; 10 and 11 move a clamped sum of lane 0 back inside.
+  localparam int PASS_HIGH = 0;
+  localparam int PASS_LOW = 1;
+  localparam int PASS_LANE = 2;
+  localparam int PASS_SPLIT = 6;
+  localparam int PASS_MIRROR = 7;
+  localparam int PASS_PLAIN = 8;
+  localparam int PASS_BACK_HIGH = 10;
+  localparam int PASS_BACK_LOW = 11;
+
+  // Passes in the order given; consecutive passes on one brick share a buffer.
+  task automatic run_pass_list(input int passes [$]);
+    int group = 0;
+    int base;
+    base = fill_count & 1;
+    foreach (passes[n]) begin
+      if (n == 0 || brick_of(passes[n]) != brick_of(passes[n - 1])) brick_queue.push_back(brick_of(passes[n]));
+    end
+    foreach (passes[n]) begin
+      bit release_buffer;
+      if (n > 0 && brick_of(passes[n]) != brick_of(passes[n - 1])) group++;
+      release_buffer = n == passes.size() - 1 || brick_of(passes[n + 1]) != brick_of(passes[n]);
+      wait_not_pending();
+      write_geometry(passes[n]);
+      write_cmd((base + group) & 1, release_buffer);
+      note($sformatf("command for pass %0d", passes[n]));
+      expected_tiles.push_back(passes[n]);
+    end
+    wait (stream_idle);
+    wait_tiles();
+  endtask
+
+  // Command one pass and return once its brick is loaded.
+  task automatic start_pass(input int p);
+    int filled;
+    filled = fill_count;
+    brick_queue.push_back(brick_of(p));
+    write_geometry(p);
+    write_cmd(filled & 1, 1'b1);
+    expected_tiles.push_back(p);
+    wait (fill_count == filled + 1);
+  endtask
+
+  function automatic int words_at(input int p, input logic [31:0] value);
+    int count = 0;
+    for (int n = 0; n < 256; n++) begin
+      for (int h = 0; h < 8; h++) begin
+        if (tile_mem[p * 256 + n][32 * h +: 32] == value) count++;
+      end
+    end
+    return count;
+  endfunction
+
+  task automatic expect_lane_status(input logic [3:0] lanes, input string what);
+    expect_events(8'hF0, {lanes, 4'd0}, what);
+  endtask
+
+  task automatic test_sat_limits();
+    check(words_at(PASS_HIGH, 32'h7FFF_FFFF) > 0, "no sum at the upper limit in the case");
+    check(words_at(PASS_LOW, 32'h8000_0000) > 0, "no sum at the lower limit in the case");
+    run_pass_list('{PASS_HIGH, PASS_LOW});
+    wait_idle();
+    expect_lane_status(lane_flags_of(PASS_HIGH) | lane_flags_of(PASS_LOW), "LANE_STATUS after both limits");
+    clear_events();
+    run_pass_list('{PASS_BACK_HIGH, PASS_BACK_LOW});
+    note($sformatf("sums moved back inside from the upper limit %0d, from the lower %0d", moved_high, moved_low));
+    check(moved_high > 0, "no clamped sum moved back from the upper limit");
+    check(moved_low > 0, "no clamped sum moved back from the lower limit");
+    wait_idle();
+    expect_lane_status(4'b0001, "LANE_STATUS after the sums moved back");
+  endtask
+
+  task automatic test_sat_order();
+    run_pass_list('{PASS_SPLIT, PASS_MIRROR});
+    note($sformatf("sums moved back inside from the upper limit %0d, from the lower %0d", moved_high, moved_low));
+    note($sformatf("%0d sums differ from the model's own order", order_differences));
+    wait_idle();
+    expect_lane_status(lane_flags_of(PASS_SPLIT) | lane_flags_of(PASS_MIRROR), "LANE_STATUS after the z-split bricks");
+  endtask
+
+  // The passes differ only in the tile column of the central ray.
+  task automatic test_sat_lanes();
+    int ray_column [4] = '{12, 20, 28, 34};
+    one_lane_flagged = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      note($sformatf("central ray at tile column %0d, lane %0d flagged alone", ray_column[k], k));
+      check(lane_flags_of(PASS_LANE + k) == 4'(1 << k), $sformatf("pass %0d does not flag lane %0d alone", PASS_LANE + k, k));
+      clear_events();
+      run_pass_list('{PASS_LANE + k});
+      wait_idle();
+      expect_lane_status(4'(1 << k), $sformatf("LANE_STATUS after a clamp in lane %0d alone", k));
+    end
+  endtask
+
+  task automatic test_sat_sticky();
+    int rewritten;
+
+    // flagged tile, then two without a clamp right behind it
+    apb_write(ADDR_IRQ_EN, 32'h10);
+    run_pass_list('{PASS_HIGH, PASS_PLAIN, PASS_PLAIN + 1});
+    wait_idle();
+    expect_lane_status(4'b0011, "LANE_STATUS after a flagged and two plain tiles");
+    expect_lane_status(4'b0011, "LANE_STATUS read twice");
+    check(irq === 1'b1, "irq low with LANE_STATUS[0] and its IRQ_EN bit set");
+
+    // write 1 to clear, bit by bit
+    apb_write(ADDR_EVENTS, 32'h0F);
+    expect_lane_status(4'b0011, "LANE_STATUS after writing 1 to other bits");
+    apb_write(ADDR_EVENTS, 32'h20);
+    expect_lane_status(4'b0001, "LANE_STATUS after clearing lane 1");
+    settle();
+    check(irq === 1'b1, "irq low with LANE_STATUS[0] still set");
+    apb_write(ADDR_EVENTS, 32'h10);
+    expect_lane_status(4'b0000, "LANE_STATUS after clearing lane 0");
+    settle();
+    check(irq === 1'b0, "irq high after clearing LANE_STATUS[0]");
+
+    // a clear in mid-tile is undone by the beats still to come
+    apb_write(ADDR_IRQ_EN, 32'h00);
+    rewritten = 0;
+    fork
+      run_pass_list('{PASS_LANE + 1});
+      begin
+        wait (beat_index == 100);
+        apb_write(ADDR_EVENTS, 32'h20);
+        rewritten = beat_index;
+      end
+    join
+    note($sformatf("LANE_STATUS[1] cleared by the write that completed at tile beat %0d", rewritten));
+    check(rewritten > 100 && rewritten < 250, "the clear did not fall inside the tile");
+    wait_idle();
+    check(irq === 1'b0, "irq high with IRQ_EN clear");
+    expect_lane_status(4'b0010, "LANE_STATUS after a clear in mid-tile");
+    apb_write(ADDR_IRQ_EN, 32'h20);
+    settle();
+    check(irq === 1'b1, "irq low after setting IRQ_EN[5]");
+    apb_write(ADDR_EVENTS, 32'hFF);
+    settle();
+    check(irq === 1'b0, "irq high after clearing every event");
+    apb_write(ADDR_IRQ_EN, 32'h00);
+
+    // the next tiles start with a clear flag
+    run_pass_list('{PASS_PLAIN});
+    wait_idle();
+    expect_events(8'hF7, 8'h01, "events after a plain pass");
+  endtask
+
+  // Hold tready low from the cycle when beat `stop` is at the port, for
+  // `cycles` cycles. With beat 251 held, every link buffer of the collector
+  // is full and the lanes' beat 255 waits on drn_ready after their drains end.
+  int stops_past_drain = 0;
+
+  task automatic stop_at_beat(input int stop, input int cycles);
+    bit ended = 1'b0;
+    bit waited = 1'b0;
+    ready_mode = READY_MANUAL;
+    tile_tready = 1'b1;
+    wait (beat_index == stop);
+    @(posedge clk);
+    #(skew_ns);
+    tile_tready = 1'b0;
+    wait (tile_tvalid);
+    for (int n = 0; n < cycles; n++) begin
+      @(negedge clk);
+      if (lane_tok_ready != 4'd0) ended = 1'b1;
+      if ((lane_tok_ready & lane_drn_valid & ~lane_drn_ready) != 4'd0) waited = 1'b1;
+    end
+    note($sformatf("tile held with beat %0d at the port for %0d cycles: drain ended %b, last beat waiting after it %b",
+                   stop, cycles, ended, waited));
+    stops_past_drain += waited;
+    @(posedge clk);
+    #(skew_ns);
+    ready_mode = READY_ON;
+  endtask
+
+  task automatic test_sat_backpressure();
+    int stops [4] = '{253, 251, 249, 255};
+    fork
+      run_pass_list('{PASS_LANE, PASS_LANE + 1, PASS_LANE + 2, PASS_LANE + 3, PASS_HIGH});
+      begin
+        for (int n = 0; n < 4; n++) begin
+          wait (tiles_done == n && expected_tiles.size() > 0);
+          stop_at_beat(stops[n], 300);
+        end
+        wait (tiles_done == 4);
+        ready_percent = 30;
+        ready_mode = READY_RANDOM;
+      end
+    join
+    ready_mode = READY_ON;
+    check(stops_past_drain > 0, "no stop held a lane's last beat past the end of its drain");
+    wait_idle();
+    expect_lane_status(4'b1111, "LANE_STATUS after the stalled tiles");
+  endtask
+
+  // Core reset once lane 0 has taken its first clamping token, and at tile
+  // beat 180 of a flagged tile.
+  task automatic test_sat_rst_core();
+    note("core reset after the first clamp");
+    clear_events();
+    start_pass(PASS_HIGH);
+    wait (lane_clamps[0] > 0);
+    note($sformatf("lane 0 took its first clamping token as token %0d", lane_takes[0]));
+    repeat (16) @(posedge clk);
+    #(period_ns / 3.0);
+    core_reset();
+    repeat (100) @(posedge clk);
+    settle();
+    expect_lane_status(4'b0000, "LANE_STATUS after a core reset before the drain");
+    run_pass_list('{PASS_PLAIN});
+    wait_idle();
+    expect_lane_status(4'b0000, "LANE_STATUS after a plain pass behind the reset");
+    run_pass_list('{PASS_HIGH});
+    wait_idle();
+    expect_lane_status(lane_flags_of(PASS_HIGH), "LANE_STATUS after the pass again");
+
+    note("core reset at tile beat 180");
+    clear_events();
+    start_pass(PASS_HIGH);
+    ready_percent = 70;
+    ready_mode = READY_RANDOM;
+    wait (beat_index == 180);
+    #(period_ns / 5.0);
+    core_reset();
+    ready_mode = READY_ON;
+    repeat (100) @(posedge clk);
+    settle();
+    expect_lane_status(lane_flags_of(PASS_HIGH), "LANE_STATUS kept through a core reset");
+    clear_events();
+    run_pass_list('{PASS_PLAIN});
+    wait_idle();
+    expect_events(8'hF7, 8'h01, "events after a plain pass behind the reset");
+  endtask
+
+  // APB reset alone in mid-accumulation, in mid-drain and after the tile;
+  // both resets in mid-accumulation and across the status transfer of a
+  // flagged tile's last beat.
+  task automatic test_sat_rst_apb();
+    int last_cycle;
+
+    note("APB reset in mid-accumulation");
+    run_pass_list('{PASS_PLAIN});
+    settle();
+    start_pass(PASS_HIGH);
+    wait (lane_clamps[0] > 0);
+    #(period_ns / 3.0);
+    apb_reset();
+    expect_events(8'hFF, 8'h00, "events right after an APB reset");
+    wait_tiles();
+    wait_idle();
+    expect_events(8'hF7, {lane_flags_of(PASS_HIGH), 4'h1}, "events after a flagged tile behind an APB reset");
+    clear_events();
+
+    note("APB reset at tile beat 180");
+    start_pass(PASS_LANE + 3);
+    ready_percent = 60;
+    ready_mode = READY_RANDOM;
+    wait (beat_index == 180);
+    #(period_ns / 5.0);
+    apb_reset();
+    ready_mode = READY_ON;
+    wait_tiles();
+    wait_idle();
+    expect_events(8'hF7, 8'h81, "events after an APB reset at tile beat 180");
+    clear_events();
+
+    note("APB reset after the flagged tile");
+    run_pass_list('{PASS_LANE + 2});
+    repeat (12) @(posedge pclk);
+    apb_reset();
+    expect_events(8'hFF, 8'h00, "events after an APB reset behind a flagged tile");
+    repeat (2000) @(posedge clk);
+    expect_events(8'hFF, 8'h00, "events 2000 cycles after the APB reset");
+    run_pass_list('{PASS_PLAIN});
+    wait_idle();
+    expect_events(8'hF7, 8'h01, "events after a plain pass");
+    clear_events();
+
+    note("both resets in mid-accumulation");
+    start_pass(PASS_HIGH);
+    wait (lane_clamps[0] > 0);
+    repeat (16) @(posedge clk);
+    #(period_ns / 3.0);
+    both_reset();
+    repeat (100) @(posedge clk);
+    settle();
+    expect_events(8'hFF, 8'h00, "events after both resets");
+    run_pass_list('{PASS_PLAIN});
+    wait_idle();
+    expect_events(8'hF7, 8'h01, "events after a plain pass behind both resets");
+    clear_events();
+
+    note("both resets across the status transfer");
+    for (int offset = 0; offset <= 96; offset += 4 * step) begin
+      int tiles_before;
+      tiles_before = tiles_done;
+      fork
+        run_pass_list('{PASS_LANE + 3});
+        begin
+          wait (tiles_done == tiles_before + 1);
+          repeat (offset) @(posedge clk);
+          #(period_ns / 2.0);
+          both_reset();
+        end
+      join
+      repeat (100) @(posedge clk);
+      settle();
+      expect_events(8'hFF, 8'h00, $sformatf("events after both resets %0d cycles after the last beat", offset));
+    end
+    run_pass_list('{PASS_PLAIN});
+    wait_idle();
+    expect_events(8'hF7, 8'h01, "events after a plain pass behind the sweep");
+  endtask
+
+  task automatic report_cover();
+    if (cover_clamp[0] + cover_clamp[1] + cover_clamp[2] + cover_clamp[3] == 0) return;
+    $display("COVER clamp at row distance 1 %0d, 2 %0d, 3 %0d, 4 or more %0d",
+             cover_clamp[0], cover_clamp[1], cover_clamp[2], cover_clamp[3]);
+    $display("COVER moved off a limit at row distance 1 %0d, 2 %0d, 3 %0d, 4 or more %0d",
+             cover_back[0], cover_back[1], cover_back[2], cover_back[3]);
+  endtask
+
   // RUN
   function automatic string case_name(input string name);
     if (name == "rst_cmd" || name == "rst_status") return "rst_sweep";
+    if (name.substr(0, 3) == "sat_") return "saturate";
     return name;
   endfunction
 
+  // The edges passes 12 and 13 clamp, so that run takes the saturating cases too.
+  function automatic string case_folder(input string name);
+    if (name == "edges" || name.substr(0, 3) == "sat_") return "tests/cases_saturate";
+    return "tests/cases";
+  endfunction
+
   longint watchdog_ns = 400_000;
 
   initial begin
-    automatic string cases = "tests/cases";
+    automatic string cases;
     void'($value$plusargs("test=%s", test));
+    cases = case_folder(test);
     void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("step=%d", step));
@@ -1392,6 +1991,7 @@
     $readmemh({cases, "_bricks.hex"}, brick_mem);
     $readmemh({cases, "_passes.hex"}, pass_mem);
     $readmemh({cases, "_tiles.hex"}, tile_mem);
+    if (case_name(test) == "saturate") $readmemh({cases, "_tokens.hex"}, record_mem);
     note($sformatf("test %s, clk %0.3f ns, seed %0d", test, period_ns, seed));
 
     power_up();
@@ -1406,10 +2006,18 @@
       "rst_apb": test_rst_apb();
       "rst_cmd": test_rst_cmd();
       "rst_status": test_rst_status();
+      "sat_limits": test_sat_limits();
+      "sat_order": test_sat_order();
+      "sat_lanes": test_sat_lanes();
+      "sat_sticky": test_sat_sticky();
+      "sat_backpressure": test_sat_backpressure();
+      "sat_rst_core": test_sat_rst_core();
+      "sat_rst_apb": test_sat_rst_apb();
       default: fail({"unknown test ", test});
     endcase
 
     repeat (20) @(posedge clk);
+    report_cover();
     note($sformatf("%0d tiles, %0d tile beats, %0d voxel beats, %0d pass-through beats, %0d core resets",
                    tiles_done, tile_beats, vox_beats, pt_beats, core_resets));
     if (errors == 0 && tile_errors == 0) $display("BENCH PASS");
