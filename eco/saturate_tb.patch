--- a/tb/sfp_tb.sv
+++ b/tb/sfp_tb.sv
@@ -20,13 +20,15 @@
   localparam int BUF_FULL = 2;
 
   // CASE FILES
-  localparam int MAX_BRICKS = 4;
+  localparam int MAX_BRICKS = 8;
   localparam int MAX_PASSES = 16;
   localparam int PASS_WORDS = 16;
+  localparam int MAX_BOUNDS = 4;
 
   logic [255:0] brick_mem [MAX_BRICKS * 256];
   logic [255:0] tile_mem [MAX_PASSES * 256];
   logic [31:0]  pass_mem [MAX_PASSES * PASS_WORDS];
+  logic [255:0] bounds_mem [MAX_BOUNDS * 512];   // lowest then highest tile over the legal orders
 
   // SETTINGS
   real period_ns = 0.943;
@@ -159,6 +161,23 @@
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
+  // Bounds are kept only for passes with a lane that depends on the order.
+  function automatic int bounds_of(input int p);
+    int index = 0;
+    for (int q = 0; q < p; q++) begin
+      if (order_lanes_of(q) != 4'd0) index++;
+    end
+    return index * 512;
+  endfunction
+
   // RESET MONITORS
   // Both resets are taken through two synchronizer stages and a port register,
   // so the checks start on the fifth edge of a reset.
@@ -184,8 +203,9 @@
       if (core_low > 4 && tile_tlast !== 1'b0) fail("m_axis_tile_tlast high in core reset");
       if (rst_n && core_high <= 64 && vox_tready) fail($sformatf("s_axis_vox_tready high %0d cycles after core reset", core_high));
 
+      if (core_low > 4 && tile_tuser !== 4'd0) fail("m_axis_tile_tuser set in core reset");
+
       // The tile port registers load only with a beat, so they hold between beats.
-      if (tile_tuser !== 4'd0) fail($sformatf("m_axis_tile_tuser %h", tile_tuser));
       if (core_high > 4 && !tile_tvalid && {tile_tdata, tile_tlast, tile_tuser} !== tile_port_before) begin
         fail("tile stream outputs changed with tvalid low");
       end
@@ -383,11 +403,44 @@
     end
   end
 
+  bit one_lane_flagged = 1'b0;
+  int order_moved = 0;                    // sums inside the bounds but off the model's own order
+
+  // A lane whose sums depend on the order in which it accepts tokens from
+  // several engines is held to the lowest and highest sum over every legal
+  // order. Its flag is the same in every order of these cases.
+  task automatic check_order_lane(input int p, input int n, input int k, inout logic [255:0] expected);
+    logic signed [31:0] value;
+    logic signed [31:0] lowest;
+    logic signed [31:0] highest;
+    for (int h = 0; h < 2; h++) begin
+      value = tile_tdata[64 * k + 32 * h +: 32];
+      lowest = bounds_mem[bounds_of(p) + n][64 * k + 32 * h +: 32];
+      highest = bounds_mem[bounds_of(p) + 256 + n][64 * k + 32 * h +: 32];
+      if ($isunknown(value) || value < lowest || value > highest) begin
+        tile_errors++;
+        fail($sformatf("pass %0d row %0d column %0d: %h, outside %h to %h over the legal orders", p, n >> 2,
+                       8 * k + 2 * (n & 3) + h, value, lowest, highest));
+      end else begin
+        if (value != expected[64 * k + 32 * h +: 32]) order_moved++;
+        expected[64 * k + 32 * h +: 32] = value;
+      end
+    end
+  endtask
+
   task automatic check_beat(input int p, input int n);
     logic [255:0] expected;
     expected = tile_mem[p * 256 + n];
     if (tile_tlast !== (n == 255)) fail($sformatf("pass %0d beat %0d: tlast %b", p, n, tile_tlast));
-    if (tile_tuser !== 4'd0) fail($sformatf("pass %0d beat %0d: tuser %h", p, n, tile_tuser));
+    if (tile_tuser !== lane_flags_of(p)) begin
+      fail($sformatf("pass %0d beat %0d: tuser %b, expected %b", p, n, tile_tuser, lane_flags_of(p)));
+    end
+    for (int k = 0; k < 4; k++) begin
+      if (order_lanes_of(p)[k]) check_order_lane(p, n, k, expected);
+    end
+    if (one_lane_flagged && !$onehot(tile_tuser)) begin
+      fail($sformatf("pass %0d beat %0d: tuser %b flags other than exactly one lane", p, n, tile_tuser));
+    end
     if (tile_tdata !== expected) begin
       for (int k = 0; k < 4; k++) begin
         for (int h = 0; h < 2; h++) begin
@@ -676,12 +729,15 @@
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
 
@@ -1371,17 +1427,403 @@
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
+  int     tiles_before_stops = 0;
+  longint tile_beats_at_reset = 0;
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
+  task automatic next_part(input string what);
+    ready_mode = READY_ON;
+    wait_idle();
+    apb_write(ADDR_IRQ_EN, 32'h00);
+    clear_events();
+    note(what);
+  endtask
+
+  // Lane 0 takes tokens from engine 0 alone, so its clamped sums and the sums
+  // moved back inside are exact at the port.
+  task automatic test_sat_limits();
+    check(words_at(PASS_HIGH, 32'h7FFF_FFFF) > 0, "no sum at the upper limit in the case");
+    check(words_at(PASS_LOW, 32'h8000_0000) > 0, "no sum at the lower limit in the case");
+    check(order_lanes_of(PASS_BACK_HIGH) == 4'd0 && order_lanes_of(PASS_BACK_LOW) == 4'd0,
+          "the passes that move a sum back inside depend on the order");
+    run_pass_list('{PASS_HIGH, PASS_LOW});
+    wait_idle();
+    expect_lane_status(lane_flags_of(PASS_HIGH) | lane_flags_of(PASS_LOW), "LANE_STATUS after both limits");
+    clear_events();
+    run_pass_list('{PASS_BACK_HIGH, PASS_BACK_LOW});
+    wait_idle();
+    expect_lane_status(4'b0001, "LANE_STATUS after the sums moved back");
+  endtask
+
+  task automatic test_sat_order();
+    check(order_lanes_of(PASS_SPLIT) == 4'b0010 && order_lanes_of(PASS_MIRROR) == 4'b0010,
+          "the z-split bricks do not leave lane 1 to the order");
+    order_moved = 0;
+    run_pass_list('{PASS_SPLIT, PASS_MIRROR});
+    note($sformatf("%0d sums of lane 1 differ from the model's own order and lie inside the bounds", order_moved));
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
+    one_lane_flagged = 1'b0;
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
+  // is full and the lanes' beat 255 waits on drn_ready after their drains
+  // end. The lane's own bench shows that wait at the lane pins.
+  task automatic stop_at_beat(input int stop, input int cycles);
+    ready_mode = READY_MANUAL;
+    tile_tready = 1'b1;
+    wait (beat_index == stop);
+    @(posedge clk);
+    #(skew_ns);
+    tile_tready = 1'b0;
+    wait (tile_tvalid);
+    repeat (cycles) @(posedge clk);
+    note($sformatf("tile held with beat %0d at the port for %0d cycles", stop, cycles));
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
+          wait (tiles_done == n + tiles_before_stops && expected_tiles.size() > 0);
+          stop_at_beat(stops[n], 300);
+        end
+        wait (tiles_done == 4 + tiles_before_stops);
+        ready_percent = 30;
+        ready_mode = READY_RANDOM;
+      end
+    join
+    ready_mode = READY_ON;
+    wait_idle();
+    expect_lane_status(4'b1111, "LANE_STATUS after the stalled tiles");
+  endtask
+
+  task automatic test_sat_tiles();
+    test_sat_limits();
+    next_part("z-split bricks");
+    test_sat_order();
+    next_part("one lane flagged");
+    test_sat_lanes();
+    next_part("sticky LANE_STATUS");
+    test_sat_sticky();
+    next_part("back-pressure on flagged tiles");
+    tiles_before_stops = tiles_done;
+    test_sat_backpressure();
+  endtask
+
+  // Cycles from a loaded brick to the first beat of PASS_HIGH, measured on a
+  // full pass, place a reset inside the accumulation.
+  longint accumulate_cycles = 0;
+
+  task automatic measure_pass(input int p);
+    longint start;
+    start_pass(p);
+    start = cycle;
+    wait (tile_tvalid);
+    accumulate_cycles = cycle - start;
+    note($sformatf("pass %0d: first tile beat %0d cycles after its brick", p, accumulate_cycles));
+    wait_tiles();
+  endtask
+
+  // Core reset late in the accumulation, with the first beat of a flagged
+  // tile held at the port, and at tile beat 180 of a flagged tile.
+  task automatic test_sat_rst_core();
+    note("core reset late in the accumulation");
+    clear_events();
+    measure_pass(PASS_HIGH);
+    wait_idle();
+    clear_events();
+    start_pass(PASS_HIGH);
+    tile_beats_at_reset = tile_beats;
+    repeat (accumulate_cycles - 60) @(posedge clk);
+    #(period_ns / 3.0);
+    check(tile_beats_at_reset == tile_beats && !tile_tvalid, "a tile beat left before the reset in the accumulation");
+    core_reset();
+    repeat (100) @(posedge clk);
+    settle();
+    expect_lane_status(4'b0000, "LANE_STATUS after a core reset in the accumulation");
+    run_pass_list('{PASS_PLAIN});
+    wait_idle();
+    expect_lane_status(4'b0000, "LANE_STATUS after a plain pass behind the reset");
+
+    // Every add of the tile is done once its first beat is at the port, and
+    // its drain can't end while tready is low. The beats joined behind the
+    // held one have set LANE_STATUS, which the core reset keeps.
+    note("core reset with the first beat of a flagged tile held");
+    clear_events();
+    ready_mode = READY_OFF;
+    start_pass(PASS_HIGH);
+    wait (tile_tvalid);
+    repeat (200) @(posedge clk);
+    check(tile_tuser === lane_flags_of(PASS_HIGH), $sformatf("tuser %b on the held first beat", tile_tuser));
+    #(period_ns / 3.0);
+    core_reset();
+    ready_mode = READY_ON;
+    repeat (100) @(posedge clk);
+    settle();
+    expect_lane_status(lane_flags_of(PASS_HIGH), "LANE_STATUS after a core reset with joined beats held");
+    clear_events();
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
+  // both resets in the accumulation and across the status transfer of a
+  // flagged tile's last beat.
+  task automatic test_sat_rst_apb();
+    note("APB reset in mid-accumulation");
+    run_pass_list('{PASS_PLAIN});
+    settle();
+    start_pass(PASS_HIGH);
+    repeat (accumulate_cycles / 2) @(posedge clk);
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
+    note("both resets late in the accumulation");
+    start_pass(PASS_HIGH);
+    tile_beats_at_reset = tile_beats;
+    repeat (accumulate_cycles - 60) @(posedge clk);
+    #(period_ns / 3.0);
+    check(tile_beats_at_reset == tile_beats && !tile_tvalid, "a tile beat left before both resets");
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
+  task automatic test_sat_resets();
+    test_sat_rst_core();
+    next_part("APB reset with flagged tiles");
+    test_sat_rst_apb();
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
@@ -1392,6 +1834,7 @@
     $readmemh({cases, "_bricks.hex"}, brick_mem);
     $readmemh({cases, "_passes.hex"}, pass_mem);
     $readmemh({cases, "_tiles.hex"}, tile_mem);
+    if (case_name(test) == "saturate") $readmemh({cases, "_bounds.hex"}, bounds_mem);
     note($sformatf("test %s, clk %0.3f ns, seed %0d", test, period_ns, seed));
 
     power_up();
@@ -1406,6 +1849,8 @@
       "rst_apb": test_rst_apb();
       "rst_cmd": test_rst_cmd();
       "rst_status": test_rst_status();
+      "sat_tiles": test_sat_tiles();
+      "sat_resets": test_sat_resets();
       default: fail({"unknown test ", test});
     endcase
 
--- /dev/null
+++ b/tb/sfp_lane_tb.sv
@@ -0,0 +1,460 @@
+`timescale 1ns / 1ps
+
+// Lane testbench that drives tokens in a chosen order and checks the saturated tile on the drain link.
+module sfp_lane_tb;
+
+  import sfp_pkg::*;
+
+  // CASE FILES
+  localparam int MAX_CASES = 16;
+  localparam int CASE_WORDS = 4;
+  localparam int MAX_TOKENS = 32768;
+  localparam int BEATS = 256;
+
+  logic [31:0]  case_mem [MAX_CASES * CASE_WORDS];
+  logic [147:0] token_mem [MAX_TOKENS];   // {moves off a limit, clamps, token}
+  logic [63:0]  tile_mem [MAX_CASES * BEATS];
+
+  localparam int CASE_SPLIT_TURNS = 0;
+  localparam int CASE_SPLIT_ENGINES = 1;
+  localparam int CASE_SPLIT_REVERSED = 2;
+  localparam int CASE_MIRROR_TURNS = 3;
+  localparam int CASE_MIRROR_ENGINES = 4;
+  localparam int CASE_LAST_CLAMP = 5;
+  localparam int CASE_ROW_REPEATS = 6;
+  localparam int CASE_PLAIN = 7;
+
+  // SETTINGS
+  real period_ns = 0.943;
+  real skew_ns = 0.09;
+  string test = "order";
+  int unsigned seed = 1;
+  int errors = 0;
+  localparam int RESET_CYCLES = 48;
+  localparam int CLEAR_CYCLES = 64;
+
+  // CLOCK
+  logic clk = 1'b0;
+  longint cycle = 0;
+
+  initial begin
+    real high_ns;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    skew_ns = period_ns / 10.0;
+    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
+    forever begin
+      #(high_ns) clk = 1'b0;
+      #(period_ns - high_ns) clk = 1'b1;
+    end
+  end
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  // DUT
+  logic             rst_n = 1'b0;
+  logic             tok_valid = 1'b0;
+  wire              tok_ready;
+  logic [TOK_W-1:0] tok_data = '0;
+  wire              drn_valid;
+  logic             drn_ready = 1'b0;
+  wire  [63:0]      drn_data;
+  wire              drn_spare;
+  wire  [3:0]       scan_out;
+
+  sfp_lane dut (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .tok_valid (tok_valid),
+    .tok_ready (tok_ready),
+    .tok_data  (tok_data),
+    .drn_valid (drn_valid),
+    .drn_ready (drn_ready),
+    .drn_data  (drn_data),
+    .drn_spare (drn_spare),
+    .scan_en   (1'b0),
+    .scan_in   (4'd0),
+    .scan_out  (scan_out)
+  );
+
+  // REPORTING
+  task automatic fail(input string message);
+    errors++;
+    if (errors <= 25) $display("[%0d] ERROR %s", cycle, message);
+  endtask
+
+  task automatic note(input string message);
+    $display("[%0d] %s", cycle, message);
+  endtask
+
+  task automatic check(input bit condition, input string message);
+    if (!condition) fail(message);
+  endtask
+
+  // CASE RECORDS
+  function automatic int first_token_of(input int c);
+    return int'(case_mem[c * CASE_WORDS]);
+  endfunction
+
+  function automatic int token_count_of(input int c);
+    return int'(case_mem[c * CASE_WORDS + 1]);
+  endfunction
+
+  function automatic bit flag_of(input int c);
+    return case_mem[c * CASE_WORDS + 2][0];
+  endfunction
+
+  function automatic int pass_of(input int c);
+    return int'(case_mem[c * CASE_WORDS + 2][15:8]);
+  endfunction
+
+  function automatic int differing_case_of(input int c);
+    return case_mem[c * CASE_WORDS + 3] == 32'hFFFF_FFFF ? -1 : int'(case_mem[c * CASE_WORDS + 3]);
+  endfunction
+
+  function automatic int tile_differences(input int a, input int b);
+    int count = 0;
+    for (int n = 0; n < BEATS; n++) begin
+      if (tile_mem[a * BEATS + n][31:0] != tile_mem[b * BEATS + n][31:0]) count++;
+      if (tile_mem[a * BEATS + n][63:32] != tile_mem[b * BEATS + n][63:32]) count++;
+    end
+    return count;
+  endfunction
+
+  // RESET MONITOR
+  // drn_spare is 0 from the second clk edge with rst_n low. tok_ready is low
+  // in reset and through the 64-cycle clear after it.
+  bit judged = 1'b0;
+  int reset_edges = 0;
+  int release_cycles = 0;
+
+  always @(negedge clk) begin
+    if (judged) begin
+      if (reset_edges >= 2 && drn_spare !== 1'b0) fail("drn_spare high in reset");
+      if (reset_edges >= 2 && drn_valid !== 1'b0) fail("drn_valid high in reset");
+      if (reset_edges >= 1 && tok_ready !== 1'b0) fail("tok_ready high in reset");
+      if (rst_n && release_cycles <= CLEAR_CYCLES && tok_ready) fail($sformatf("tok_ready high %0d cycles after reset", release_cycles));
+    end
+    reset_edges = rst_n ? 0 : reset_edges + 1;
+    release_cycles = rst_n ? release_cycles + 1 : 0;
+  end
+
+  // DRAIN LINK
+  typedef enum int {READY_ON, READY_RANDOM, READY_MANUAL} ready_mode_t;
+
+  ready_mode_t ready_mode = READY_ON;
+  int     ready_percent = 50;
+  int     expected_tiles [$];
+  int     beat_index = 0;
+  int     tiles_done = 0;
+  int     tile_errors = 0;
+  bit     stalled = 1'b0;
+  logic [64:0] stalled_beat;
+  logic   spare_before = 1'b0;
+  bit     link_free_before = 1'b1;
+
+  always @(posedge clk) begin
+    #(skew_ns);
+    case (ready_mode)
+      READY_ON: drn_ready = 1'b1;
+      READY_RANDOM: drn_ready = $urandom_range(0, 99) < ready_percent;
+      default: ;
+    endcase
+  end
+
+  task automatic check_beat(input int c, input int n);
+    logic [63:0] expected;
+    expected = tile_mem[c * BEATS + n];
+    if (drn_spare !== flag_of(c)) fail($sformatf("case %0d beat %0d: drn_spare %b, expected %b", c, n, drn_spare, flag_of(c)));
+    for (int h = 0; h < 2; h++) begin
+      if (drn_data[32 * h +: 32] !== expected[32 * h +: 32]) begin
+        tile_errors++;
+        fail($sformatf("case %0d row %0d column %0d: %h, expected %h", c, n >> 2, 2 * (n & 3) + h,
+                       drn_data[32 * h +: 32], expected[32 * h +: 32]));
+      end
+    end
+  endtask
+
+  always @(negedge clk) begin
+    if (judged && reset_edges == 0) begin
+      // a beat waits under drn_valid until it is taken
+      if (stalled && (drn_valid !== 1'b1 || {drn_spare, drn_data} !== stalled_beat)) fail("drain beat changed while stalled");
+
+      // the spare bit is loaded with a beat and holds otherwise
+      if (release_cycles > 1 && drn_spare !== spare_before && !(drn_valid && link_free_before)) begin
+        fail($sformatf("drn_spare changed to %b without a beat load", drn_spare));
+      end
+
+      if (drn_valid && drn_ready) begin
+        if (expected_tiles.size() == 0) fail($sformatf("drain beat %0d with no tile outstanding", beat_index));
+        else check_beat(expected_tiles[0], beat_index);
+        beat_index++;
+        if (beat_index == BEATS) begin
+          beat_index = 0;
+          tiles_done++;
+          if (expected_tiles.size() != 0) begin
+            note($sformatf("tile of case %0d done, drn_spare %b", expected_tiles[0], flag_of(expected_tiles[0])));
+            void'(expected_tiles.pop_front());
+          end
+        end
+      end
+    end
+    stalled = drn_valid === 1'b1 && !drn_ready;
+    stalled_beat = {drn_spare, drn_data};
+    spare_before = drn_spare;
+    link_free_before = !drn_valid || drn_ready;
+  end
+
+  // TOKEN PORT
+  // Clamps, and adds that move a sum off a limit, by the distance in tokens
+  // to the last token on the same row.
+  int  tokens_taken = 0;
+  int  row_taken [64];
+  int  cover_clamp [4] = '{0, 0, 0, 0};
+  int  cover_back [4] = '{0, 0, 0, 0};
+  bit  tile_closed = 1'b0;                // end of tile taken, drain not ended
+  int  closed_beats = 0;
+  logic [147:0] presented;
+
+  function automatic int distance_bin(input int distance);
+    return distance >= 4 ? 3 : distance - 1;
+  endfunction
+
+  task automatic open_tile();
+    tokens_taken = 0;
+    for (int row = 0; row < 64; row++) row_taken[row] = -1000;
+  endtask
+
+  always @(negedge clk) begin
+    if (judged && reset_edges == 0) begin
+      if (tile_closed && tok_ready) begin
+        check(tiles_done * BEATS + beat_index >= closed_beats + BEATS - 1,
+              $sformatf("tok_ready high after end of tile with %0d beats left", closed_beats + BEATS - tiles_done * BEATS - beat_index));
+        tile_closed = 1'b0;
+      end
+      if (tok_valid && tok_ready) begin
+        if (tok_data[1:0] == KIND_EOT) begin
+          tile_closed = 1'b1;
+          closed_beats = (tiles_done + expected_tiles.size() - 1) * BEATS;
+        end else begin
+          int row;
+          row = int'(tok_data[7:2]);
+          if (presented[144]) cover_clamp[distance_bin(tokens_taken - row_taken[row])]++;
+          if (presented[145]) cover_back[distance_bin(tokens_taken - row_taken[row])]++;
+          row_taken[row] = tokens_taken;
+          tokens_taken++;
+        end
+      end
+    end
+  end
+
+  // Present one token from posedge + skew and wait for its transfer.
+  task automatic send(input logic [147:0] word);
+    bit taken;
+    presented = word;
+    tok_data = word[TOK_W-1:0];
+    tok_valid = 1'b1;
+    do begin
+      @(negedge clk);
+      taken = tok_ready;
+      @(posedge clk);
+      #(skew_ns);
+    end while (!taken);
+    tok_valid = 1'b0;
+  endtask
+
+  task automatic align();
+    @(posedge clk);
+    #(skew_ns);
+  endtask
+
+  // Tokens first to first + count - 1 of a case, with random valid gaps.
+  task automatic send_tokens(input int c, input int count, input int gap_percent);
+    for (int n = 0; n < count; n++) begin
+      if (gap_percent > 0) begin
+        while ($urandom_range(0, 99) < gap_percent) align();
+      end
+      send(token_mem[first_token_of(c) + n]);
+    end
+  endtask
+
+  // The drain's tile is expected once its end-of-tile token is on the pins.
+  task automatic run_case(input int c, input int gap_percent = 0);
+    note($sformatf("case %0d: pass %0d, %0d tokens, flag %b", c, pass_of(c), token_count_of(c), flag_of(c)));
+    align();
+    open_tile();
+    send_tokens(c, token_count_of(c), gap_percent);
+    expected_tiles.push_back(c);
+    send(148'(KIND_EOT));
+  endtask
+
+  task automatic wait_tiles();
+    wait (expected_tiles.size() == 0);
+    wait (!tile_closed);
+    align();
+  endtask
+
+  // RESETS
+  int resets = 0;
+
+  task automatic lane_reset();
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES) @(posedge clk);
+    #(skew_ns);
+    rst_n = 1'b1;
+    resets++;
+    expected_tiles.delete();
+    beat_index = 0;
+    tile_closed = 1'b0;
+    tok_valid = 1'b0;
+  endtask
+
+  task automatic power_up();
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    judged = 1'b1;
+    repeat (RESET_CYCLES) @(posedge clk);
+    #(skew_ns);
+    rst_n = 1'b1;
+    repeat (CLEAR_CYCLES + 8) @(posedge clk);
+  endtask
+
+  // TESTS
+  // Both bricks split at z = 8 give lane 1 tokens of both signs from engines
+  // 0 and 1, so the order of the two engines decides some sums.
+  task automatic test_order();
+    int differences;
+    int compared [2] = '{CASE_SPLIT_ENGINES, CASE_MIRROR_ENGINES};
+    foreach (compared[n]) begin
+      int c;
+      c = compared[n];
+      check(differing_case_of(c) >= 0, $sformatf("case %0d gives the same tile as every earlier order", c));
+      if (differing_case_of(c) >= 0) begin
+        differences = tile_differences(c, differing_case_of(c));
+        note($sformatf("cases %0d and %0d: two orders of pass %0d differ in %0d sums", differing_case_of(c), c, pass_of(c), differences));
+        check(differences > 0, "case data gives no two orders with different sums");
+      end
+    end
+
+    ready_percent = 70;
+    ready_mode = READY_RANDOM;
+    run_case(CASE_SPLIT_TURNS);
+    run_case(CASE_SPLIT_ENGINES, 10);
+    run_case(CASE_SPLIT_REVERSED, 30);
+    run_case(CASE_MIRROR_TURNS, 10);
+    run_case(CASE_MIRROR_ENGINES);
+
+    // row repeats 1, 2 and 3 tokens after a clamp, without gaps
+    ready_mode = READY_ON;
+    run_case(CASE_ROW_REPEATS);
+    wait_tiles();
+    for (int d = 0; d < 3; d++) check(cover_back[d] > 0, $sformatf("no sum moved off a limit %0d tokens after the row's last add", d + 1));
+  endtask
+
+  // Hold the last beat of the next tile until the drain has ended behind it.
+  bit last_beat_waited = 1'b0;
+
+  task automatic hold_last_beat(input int cycles);
+    ready_mode = READY_MANUAL;
+    drn_ready = 1'b1;
+    wait (beat_index == BEATS - 1 && drn_valid);
+    align();
+    drn_ready = 1'b0;
+    for (int n = 0; n < cycles; n++) begin
+      @(negedge clk);
+      if (tok_ready && drn_valid && !drn_ready) last_beat_waited = 1'b1;
+    end
+    align();
+    ready_mode = READY_ON;
+  endtask
+
+  task automatic test_spare();
+    int start;
+
+    // the only clamp on the last token, then a tile without one
+    note("clamp on the last token, last beat held past the drain");
+    fork
+      run_case(CASE_LAST_CLAMP);
+      hold_last_beat(200);
+    join
+    run_case(CASE_PLAIN, 20);
+    wait_tiles();
+    check(last_beat_waited, "the last beat never waited after the drain ended");
+
+    // reset once the first clamping token is in
+    note("reset after the first clamp");
+    start = first_token_of(CASE_SPLIT_ENGINES);
+    align();
+    open_tile();
+    for (int n = 0; n < token_count_of(CASE_SPLIT_ENGINES); n++) begin
+      send(token_mem[start + n]);
+      if (token_mem[start + n][144]) begin
+        note($sformatf("first clamping token is token %0d", n));
+        break;
+      end
+    end
+    repeat (16) @(posedge clk);
+    #(period_ns / 3.0);
+    lane_reset();
+    run_case(CASE_PLAIN);
+    wait_tiles();
+
+    // reset in a flagged drain, at beat 100
+    note("reset in a flagged drain");
+    ready_percent = 60;
+    ready_mode = READY_RANDOM;
+    fork
+      run_case(CASE_SPLIT_TURNS, 10);
+      begin
+        wait (expected_tiles.size() != 0 && beat_index == 100);
+        #(period_ns / 5.0);
+        lane_reset();
+      end
+    join
+    ready_mode = READY_ON;
+    run_case(CASE_PLAIN);
+    run_case(CASE_LAST_CLAMP);
+    wait_tiles();
+  endtask
+
+  // RUN
+  longint watchdog_ns = 200_000;
+
+  initial begin
+    void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
+    void'($urandom(seed));
+    $readmemh("tests/cases_saturate/lane_cases.hex", case_mem);
+    $readmemh("tests/cases_saturate/lane_tokens.hex", token_mem);
+    $readmemh("tests/cases_saturate/lane_tiles.hex", tile_mem);
+    note($sformatf("test %s, clk %0.3f ns, seed %0d", test, period_ns, seed));
+
+    power_up();
+    case (test)
+      "order": test_order();
+      "spare": test_spare();
+      default: fail({"unknown test ", test});
+    endcase
+
+    repeat (20) @(posedge clk);
+    $display("COVER clamp at row distance 1 %0d, 2 %0d, 3 %0d, 4 or more %0d",
+             cover_clamp[0], cover_clamp[1], cover_clamp[2], cover_clamp[3]);
+    $display("COVER moved off a limit at row distance 1 %0d, 2 %0d, 3 %0d, 4 or more %0d",
+             cover_back[0], cover_back[1], cover_back[2], cover_back[3]);
+    note($sformatf("%0d tiles, %0d resets", tiles_done, resets));
+    if (errors == 0 && tile_errors == 0) $display("BENCH PASS");
+    else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+  initial begin
+    #(watchdog_ns * 1.0);
+    $display("[%0d] ERROR watchdog after %0d ns in test %s, %0d tiles done", cycle, watchdog_ns, test, tiles_done);
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
