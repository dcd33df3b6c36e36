`timescale 1ns / 1ps

// Four-state check of the lane's control outputs after a power-up reset.
module reset_x_lane_tb;

  import sfp_pkg::*;

  // SETTINGS
  // rst_n is held for exactly 48 clk cycles, the core reset's minimum, which
  // the top repeats at the lane pins.
  localparam int RESET_CYCLES = 48;
  localparam int SETTLE_CYCLES = 300;      // the clear takes 64 cycles
  localparam int AFTER_CYCLES = 200;
  localparam int WAIT_CYCLES = 2000;
  localparam int DRAIN_BEATS = 256;

  real period_ns = 0.943;

  // CLOCK
  logic clk = 1'b0;
  real  high_ns;

  initial begin
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b0;
      #(period_ns - high_ns) clk = 1'b1;
    end
  end

  // DUT
  logic             rst_n = 1'b0;
  logic             tok_valid = 1'b0;
  wire              tok_ready;
  logic [TOK_W-1:0] tok_data = '0;
  wire              drn_valid;
  logic             drn_ready = 1'b1;
  wire  [63:0]      drn_data;
  wire              drn_spare;
  logic             scan_en = 1'b0;
  logic [3:0]       scan_in = '0;
  wire  [3:0]       scan_out;

  sfp_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tok_valid (tok_valid),
    .tok_ready (tok_ready),
    .tok_data  (tok_data),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .drn_spare (drn_spare),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHECK
  // The control outputs are tok_ready, drn_valid and the spare status bit,
  // checked in every cycle. drn_data is checked under a high drn_valid, where
  // it must also be zero, because the clear wrote every row and the one token
  // adds zero. scan_out is tied off in the RTL and is left to the scan shift
  // simulation.
  logic checking = 1'b0;
  int   cycle = 0;
  int   checked = 0;
  int   known_from = -1;
  int   beats = 0;

  task automatic fail(input string what);
    $display("RESET-X FAIL sfp_lane %s at %0.3f ns, cycle %0d after reset", what, $realtime, checked);
    $fatal(1);
  endtask

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      fail({name, " unknown"});
    end
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
    // Icarus 13 reports a concatenation of nets as unknown even when every
    // bit is known, so $isunknown is only given single signals.
    if (known_from < 0 && !$isunknown(tok_ready) && !$isunknown(drn_valid) && !$isunknown(drn_spare)) begin
      known_from <= cycle;
    end
    if (checking) begin
      check("tok_ready", tok_ready);
      check("drn_valid", drn_valid);
      check("drn_spare", drn_spare);
      if (drn_valid && $isunknown(drn_data)) begin
        fail($sformatf("drn_data unknown (%h) with drn_valid high, beat %0d", drn_data, beats));
      end
      if (drn_valid && drn_data !== 64'd0) begin
        fail($sformatf("drn_data %h not zero, beat %0d", drn_data, beats));
      end
      checked <= checked + 1;
    end
  end

  always @(posedge clk) begin
    if (drn_valid === 1'b1 && drn_ready) begin
      beats <= beats + 1;
    end
  end

  // TOKEN
  task automatic send(input token_t token);
    int waited;
    @(negedge clk);
    tok_data = token;
    tok_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES) begin
        fail("tok_ready not high");
      end
    end while (tok_ready !== 1'b1);
    @(negedge clk);
    tok_valid = 1'b0;
    tok_data = '0;
  endtask

  // SEQUENCE
  token_t accumulate;
  token_t end_of_tile;
  int     waited;

  initial begin
    #(RESET_CYCLES * period_ns) rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    $display("reset-x: rst_n low from 0.000 to %0.3f ns", RESET_CYCLES * period_ns);
    $display("reset-x: control outputs known from clk cycle %0d, checked from cycle %0d",
             known_from, cycle);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // A trapezoid over columns 0 to 2 of row 5 with a zero factor
    accumulate = '0;
    accumulate.kind = KIND_ACC;
    accumulate.row = 6'd5;
    accumulate.first_col = 7'sd0;
    accumulate.tau0 = 16'sd0;
    accumulate.tau1 = 16'sd256;
    accumulate.tau2 = 16'sd512;
    accumulate.tau3 = 16'sd768;
    accumulate.rise_inv = 16'd1024;
    accumulate.fall_inv = 16'd1024;
    accumulate.factor = 32'sd0;
    send(accumulate);

    end_of_tile = '0;
    end_of_tile.kind = KIND_EOT;
    send(end_of_tile);

    waited = 0;
    while (beats < DRAIN_BEATS || tok_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_CYCLES) begin
        fail($sformatf("drain not finished, %0d beats", beats));
      end
    end

    repeat (AFTER_CYCLES) @(negedge clk);
    #0.001;
    if (beats != DRAIN_BEATS) begin
      fail($sformatf("%0d drain beats, not %0d", beats, DRAIN_BEATS));
    end
    $display("RESET-X PASS sfp_lane: %0d clk cycles checked after reset, with one token and a drain of %0d zero beats",
             checked, beats);
    $finish;
  end

endmodule
