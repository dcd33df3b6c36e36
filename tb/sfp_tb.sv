`timescale 1ns / 1ps

// Self-checking top-level testbench of the projector against the reference model's cases.
module sfp_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_GEOM = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5350_0100;

  localparam int ST_BUSY = 0;
  localparam int ST_PENDING = 1;
  localparam int ST_CORE_RESET = 2;

  localparam int BUF_EMPTY = 0;
  localparam int BUF_FULL = 2;

  // CASE FILES
  localparam int MAX_BRICKS = 4;
  localparam int MAX_PASSES = 16;
  localparam int PASS_WORDS = 16;

  logic [255:0] brick_mem [MAX_BRICKS * 256];
  logic [255:0] tile_mem [MAX_PASSES * 256];
  logic [31:0]  pass_mem [MAX_PASSES * PASS_WORDS];

  // SETTINGS
  real period_ns = 0.943;
  real skew_ns = 0.09;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_SKEW_NS = 1.0;
  string test = "workload";
  int unsigned seed = 1;
  int step = 1;
  int errors = 0;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  // Split the period on the 1 ps grid so that the two halves add up to it.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 10.0;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b0;
      #(period_ns - high_ns) clk = 1'b1;
    end
  end

  // The APB clock starts off any multiple of the core period.
  initial begin
    #3.1;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] vox_tdata = '0;
  logic         vox_tvalid = 1'b0;
  logic         vox_tlast = 1'b0;
  wire          vox_tready;
  wire  [255:0] tile_tdata;
  wire          tile_tvalid;
  wire          tile_tlast;
  wire  [3:0]   tile_tuser;
  logic         tile_tready = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  logic [511:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  wire  [511:0] pt_out_data;
  wire          pt_out_valid;
  wire  [23:0]  scan_out;

  sfp_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .s_axis_vox_tdata   (vox_tdata),
    .s_axis_vox_tvalid  (vox_tvalid),
    .s_axis_vox_tlast   (vox_tlast),
    .s_axis_vox_tready  (vox_tready),
    .m_axis_tile_tdata  (tile_tdata),
    .m_axis_tile_tvalid (tile_tvalid),
    .m_axis_tile_tlast  (tile_tlast),
    .m_axis_tile_tuser  (tile_tuser),
    .m_axis_tile_tready (tile_tready),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .irq                (irq),
    .pt_in_data         (pt_in_data),
    .pt_in_valid        (pt_in_valid),
    .pt_out_data        (pt_out_data),
    .pt_out_valid       (pt_out_valid),
    .scan_en            (1'b0),
    .scan_in            (24'd0),
    .scan_out           (scan_out)
  );

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("[%0d] ERROR %s", cycle, message);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // PASS RECORDS
  function automatic logic [31:0] pass_word(input int p, input int k);
    return pass_mem[p * PASS_WORDS + k];
  endfunction

  function automatic int brick_of(input int p);
    return int'(pass_word(p, 10));
  endfunction

  function automatic bit tau_sat_of(input int p);
    return pass_word(p, 11)[0];
  endfunction

  function automatic bit tau_sat_known(input int p);
    return pass_word(p, 11)[0] == pass_word(p, 11)[1];
  endfunction

  function automatic longint acceptances_of(input int p);
    return longint'(pass_word(p, 12));
  endfunction

  // RESET MONITORS
  // Both resets are taken through two synchronizer stages and a port register,
  // so the checks start on the fifth edge of a reset.
  bit  judged = 1'b0;                   // outputs are judged once reset has acted
  int  core_low = 0;
  int  core_high = 0;
  int  apb_low = 0;
  int  apb_high = 0;
  longint core_release_cycle = -1000;
  logic [260:0] tile_port_before;         // {tdata, tlast, tuser} of the last cycle

  always @(negedge clk) begin
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end
    if (judged) begin
      if (core_low > 4 && vox_tready) fail("s_axis_vox_tready high in core reset");
      if (core_low > 4 && tile_tvalid) fail("m_axis_tile_tvalid high in core reset");
      if (core_low > 4 && tile_tlast !== 1'b0) fail("m_axis_tile_tlast high in core reset");
      if (rst_n && core_high <= 64 && vox_tready) fail($sformatf("s_axis_vox_tready high %0d cycles after core reset", core_high));

      // The tile port registers load only with a beat, so they hold between beats.
      if (tile_tuser !== 4'd0) fail($sformatf("m_axis_tile_tuser %h", tile_tuser));
      if (core_high > 4 && !tile_tvalid && {tile_tdata, tile_tlast, tile_tuser} !== tile_port_before) begin
        fail("tile stream outputs changed with tvalid low");
      end
    end
    tile_port_before = {tile_tdata, tile_tlast, tile_tuser};
  end

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_low++;
      apb_high = 0;
    end else begin
      apb_high++;
      apb_low = 0;
    end
    if (judged) begin
      if (apb_low > 4 && pready) fail("apb_pready high in APB reset");
      if (presetn && apb_high > 4 && !pready) fail("apb_pready low outside APB reset");
    end
  end

  // PASS-THROUGH
  // Random traffic with valid gaps in every run, resets included. The output
  // two cycles on must repeat the input, and hold its data after a gap.
  logic [511:0] pt_data_seen [3];
  logic         pt_valid_seen [3];
  int           pt_samples = 0;
  int           pt_mode = 0;
  longint       pt_beats = 0;

  always @(posedge clk) begin
    #(skew_ns);
    if (cycle % 64 == 0) pt_mode = $urandom_range(0, 3);
    case (pt_mode)
      0: pt_in_valid = 1'b1;
      1: pt_in_valid = 1'b0;
      2: pt_in_valid = cycle[0];
      default: pt_in_valid = 1'($urandom_range(0, 1));
    endcase
    for (int k = 0; k < 16; k++) pt_in_data[32 * k +: 32] = $urandom;
  end

  logic [511:0] pt_out_previous;

  always @(negedge clk) begin
    pt_data_seen[2] = pt_data_seen[1];
    pt_valid_seen[2] = pt_valid_seen[1];
    pt_data_seen[1] = pt_data_seen[0];
    pt_valid_seen[1] = pt_valid_seen[0];
    pt_data_seen[0] = pt_in_data;
    pt_valid_seen[0] = pt_in_valid;
    pt_samples++;
    if (pt_samples > 3) begin
      if (pt_out_valid !== pt_valid_seen[2]) fail("pt_out_valid is not pt_in_valid of two cycles before");
      if (pt_valid_seen[2] && pt_out_data !== pt_data_seen[2]) fail("pt_out_data is not pt_in_data of two cycles before");
      if (!pt_valid_seen[2] && pt_out_data !== pt_out_previous) fail("pt_out_data changed after a valid gap");
      if (pt_valid_seen[2]) pt_beats++;
    end
    pt_out_previous = pt_out_data;
  end

  // VOXEL STREAM
  longint vox_beats = 0;
  longint vox_beat_cycle = 0;
  longint vox_first_cycle = -1;           // first beat after the last core reset
  int     vox_gap_percent = 0;
  int     fill_count = 0;
  int     brick_queue [$];
  bit     stream_idle = 1'b1;

  always @(negedge clk) begin
    if (vox_tvalid && vox_tready) begin
      vox_beats++;
      vox_beat_cycle = cycle + 1;
      if (vox_first_cycle < 0) vox_first_cycle = cycle + 1;
    end
  end

  // Present one beat from posedge + skew and wait for its transfer.
  task automatic vox_send(input logic [255:0] data, input bit last, output int waited);
    bit taken;
    waited = 0;
    vox_tdata = data;
    vox_tlast = last;
    vox_tvalid = 1'b1;
    do begin
      @(negedge clk);
      taken = vox_tready;
      @(posedge clk);
      #(skew_ns);
      if (!taken) waited++;
    end while (!taken);
    vox_tvalid = 1'b0;
    vox_tlast = 1'b0;
  endtask

  task automatic vox_align();
    @(posedge clk);
    #(skew_ns);
  endtask

  // Beats first to first + count - 1 of a brick, tlast on beat last_beat.
  task automatic send_beats(input int brick, input int first, input int count, input int last_beat);
    int waited;
    for (int n = first; n < first + count; n++) begin
      if (vox_gap_percent > 0) begin
        while ($urandom_range(0, 99) < vox_gap_percent) vox_align();
      end
      vox_send(brick_mem[brick * 256 + (n & 255)], n == last_beat, waited);
    end
  endtask

  task automatic load_brick(input int brick);
    send_beats(brick, 0, 256, 255);
    fill_count++;
  endtask

  // Queued bricks follow one another without a gap.
  initial begin : stream_source
    forever begin
      wait (brick_queue.size() != 0);
      stream_idle = 1'b0;
      vox_align();
      while (brick_queue.size() != 0) begin
        load_brick(brick_queue[0]);
        void'(brick_queue.pop_front());
      end
      stream_idle = 1'b1;
    end
  end

  // TILE STREAM
  typedef enum int {READY_ON, READY_OFF, READY_PATTERN, READY_RANDOM, READY_MANUAL} ready_mode_t;

  ready_mode_t ready_mode = READY_ON;
  int     ready_on = 1;
  int     ready_off = 1;
  int     ready_percent = 50;
  int     ready_phase = 0;
  int     expected_tiles [$];
  int     beat_index = 0;
  int     tiles_done = 0;
  longint tile_beats = 0;
  longint tile_beat_cycle = 0;
  longint last_tile_cycle = 0;
  int     tile_errors = 0;
  logic   stalled = 1'b0;
  logic [255:0] stalled_data;
  logic   stalled_last;

  always @(posedge clk) begin
    #(skew_ns);
    case (ready_mode)
      READY_ON: tile_tready = 1'b1;
      READY_OFF: tile_tready = 1'b0;
      READY_PATTERN: begin
        tile_tready = ready_phase < ready_on;
        ready_phase = (ready_phase + 1) % (ready_on + ready_off);
      end
      READY_RANDOM: tile_tready = $urandom_range(0, 99) < ready_percent;
      default: ;
    endcase
  end

  always @(negedge clk) begin
    if (judged) begin
      // source must hold a beat until it is taken
      if (stalled && rst_n) begin
        if (!tile_tvalid) fail("m_axis_tile_tvalid dropped before its beat was taken");
        else if (tile_tdata !== stalled_data || tile_tlast !== stalled_last) fail("tile beat changed while stalled");
      end
      stalled = tile_tvalid && !tile_tready;
      stalled_data = tile_tdata;
      stalled_last = tile_tlast;

      if (tile_tvalid && tile_tready) begin
        tile_beats++;
        tile_beat_cycle = cycle + 1;
        if (expected_tiles.size() == 0) begin
          fail($sformatf("tile beat %0d with no pass outstanding", beat_index));
        end else begin
          check_beat(expected_tiles[0], beat_index);
        end
        beat_index++;
        if (beat_index == 256) begin
          beat_index = 0;
          tiles_done++;
          last_tile_cycle = cycle + 1;
          if (expected_tiles.size() != 0) begin
            note($sformatf("tile of pass %0d done", expected_tiles[0]));
            void'(expected_tiles.pop_front());
          end
        end
      end
    end
  end

  task automatic check_beat(input int p, input int n);
    logic [255:0] expected;
    expected = tile_mem[p * 256 + n];
    if (tile_tlast !== (n == 255)) fail($sformatf("pass %0d beat %0d: tlast %b", p, n, tile_tlast));
    if (tile_tuser !== 4'd0) fail($sformatf("pass %0d beat %0d: tuser %h", p, n, tile_tuser));
    if (tile_tdata !== expected) begin
      for (int k = 0; k < 4; k++) begin
        for (int h = 0; h < 2; h++) begin
          if (tile_tdata[64 * k + 32 * h +: 32] !== expected[64 * k + 32 * h +: 32]) begin
            tile_errors++;
            fail($sformatf("pass %0d row %0d column %0d: %h, expected %h", p, n >> 2,
                           8 * k + 2 * (n & 3) + h, tile_tdata[64 * k + 32 * h +: 32],
                           expected[64 * k + 32 * h +: 32]));
          end
        end
      end
    end
  endtask

  // Status and events reach pclk some cycles after the last beat.
  task automatic wait_tiles();
    wait (expected_tiles.size() == 0);
    settle();
  endtask

  task automatic wait_tiles_for(input int cycles, output bit done);
    longint limit;
    limit = cycle + cycles;
    while (expected_tiles.size() != 0 && cycle < limit) @(posedge clk);
    done = expected_tiles.size() == 0;
    if (done) settle();
  endtask

  // APB MASTER
  longint apb_done_cycle = 0;

  // Starts at once when now is set (the caller stands just after a pclk edge).
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    bit ready;
    if (!now) begin
      @(posedge pclk);
      #(PCLK_SKEW_NS);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #(PCLK_SKEW_NS);
    penable = 1'b1;
    do begin
      @(negedge pclk);
      ready = pready;
      rdata = prdata;
      error = pslverr;
      @(posedge pclk);
    end while (!ready);
    apb_done_cycle = cycle;
    #(PCLK_SKEW_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error !== expect_error) fail($sformatf("write %03h: pslverr %b, expected %b", addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, addr, 32'd0, data, error);
    if (error !== expect_error) fail($sformatf("read %03h: pslverr %b, expected %b", addr, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: read %03h = %h, expected %h under %h", what, addr, data, value, mask));
  endtask

  task automatic settle();
    repeat (10) @(posedge pclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls == 20000) fail("PENDING never cleared");
    end while (status[ST_PENDING] && polls < 20000);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    settle();
    do begin
      read_status(status);
      polls++;
    end while ((status[ST_BUSY] || status[ST_PENDING]) && polls < 20000);
    if (polls == 20000) fail("core never went idle");
  endtask

  task automatic write_geometry(input int p);
    for (int k = 0; k < 10; k++) apb_write(ADDR_GEOM + 12'(4 * k), pass_word(p, k));
  endtask

  task automatic write_cmd(input int buffer, input bit release_buffer, input bit expect_error = 1'b0);
    apb_write(ADDR_CMD, {30'd0, release_buffer, buffer[0]}, expect_error);
  endtask

  task automatic clear_events();
    apb_write(ADDR_EVENTS, 32'hFF);
  endtask

  task automatic expect_events(input logic [7:0] mask, input logic [7:0] value, input string what);
    apb_expect(ADDR_EVENTS, {24'd0, mask}, {24'd0, value}, what);
  endtask

  function automatic int buffer_state(input logic [31:0] status, input int buffer);
    return buffer == 0 ? int'(status[5:4]) : int'(status[7:6]);
  endfunction

  // RESETS
  // A reset starts at the caller's time and lasts its minimum length: 48 clk
  // cycles, which always span at least 4 pclk cycles.
  localparam int RESET_CYCLES = 48;
  int core_resets = 0;

  task automatic flush_core();
    expected_tiles.delete();
    beat_index = 0;
    fill_count = 0;
    vox_first_cycle = -1;
  endtask

  task automatic hold_reset(input int cycles);
    longint pclk_start;
    pclk_start = pclk_cycle;
    repeat (cycles) @(posedge clk);
    while (pclk_cycle < pclk_start + 4) @(posedge clk);
    #(skew_ns);
  endtask

  task automatic core_reset(input int cycles = RESET_CYCLES);
    rst_n = 1'b0;
    hold_reset(cycles);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_resets++;
    flush_core();
  endtask

  task automatic apb_reset(input int cycles = RESET_CYCLES);
    presetn = 1'b0;
    hold_reset(cycles);
    presetn = 1'b1;
  endtask

  task automatic both_reset(input int cycles = RESET_CYCLES, input int apb_delay = 0, input int apb_cycles = RESET_CYCLES);
    fork
      core_reset(cycles);
      begin
        repeat (apb_delay) @(posedge clk);
        apb_reset(apb_cycles);
      end
    join
  endtask

  // Release the APB reset on a pclk edge and start an access in that cycle.
  task automatic apb_reset_then_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                       output logic [31:0] rdata, output bit error);
    longint pclk_start;
    presetn = 1'b0;
    pclk_start = pclk_cycle;
    repeat (RESET_CYCLES) @(posedge clk);
    while (pclk_cycle < pclk_start + 5) @(posedge clk);
    @(posedge pclk);
    #(PCLK_SKEW_NS);
    presetn = 1'b1;
    apb_access(write, addr, wdata, rdata, error, 1'b1);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    judged = 1'b1;
    repeat (52) @(posedge clk);
    #(skew_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_release_cycle = cycle;
    flush_core();
    repeat (100) @(posedge clk);
    settle();
  endtask

  // PASS SEQUENCES
  // Passes run back to back. Consecutive passes on one brick form a group,
  // each group is loaded into the next buffer in turn, and its last pass
  // releases the buffer.
  longint first_cmd_cycle = -1;

  task automatic run_passes(input int first, input int last, input bit preloaded = 1'b0);
    int group = 0;
    int base;
    base = preloaded ? (fill_count - 1) & 1 : fill_count & 1;
    for (int p = first; p <= last; p++) begin
      if ((p == first && !preloaded) || (p > first && brick_of(p) != brick_of(p - 1))) brick_queue.push_back(brick_of(p));
    end
    for (int p = first; p <= last; p++) begin
      bit release_buffer;
      if (p > first && brick_of(p) != brick_of(p - 1)) group++;
      release_buffer = p == last || brick_of(p + 1) != brick_of(p);
      wait_not_pending();
      write_geometry(p);
      write_cmd((base + group) & 1, release_buffer);
      note($sformatf("command for pass %0d", p));
      if (first_cmd_cycle < 0) first_cmd_cycle = apb_done_cycle;
      expected_tiles.push_back(p);
    end
    wait (stream_idle);
    wait_tiles();
  endtask

  // Hold the last beat of the running tile, then let it go "gap" cycles
  // before (gap < 0) or after (gap > 0) the beat that the voxel task sends.
  longint measured_gap;

  task automatic hold_last_tile_beat();
    ready_mode = READY_MANUAL;
    tile_tready = 1'b1;
    wait (beat_index == 255);
    @(posedge clk);
    #(skew_ns);
    tile_tready = 1'b0;
    wait (tile_tvalid);
    repeat (8) @(posedge clk);
    #(skew_ns);
  endtask

  task automatic tile_and_voxel_apart(input int gap, input logic [255:0] data, input bit last);
    int waited;
    if (gap >= 0) begin
      tile_tready = 1'b1;
      repeat (gap) @(posedge clk);
      #(skew_ns);
      vox_send(data, last, waited);
    end else begin
      fork
        vox_send(data, last, waited);
        begin
          repeat (-gap) @(posedge clk);
          #(skew_ns);
          tile_tready = 1'b1;
          @(posedge clk);
          #(skew_ns);
          tile_tready = 1'b0;
        end
      join
    end
    repeat (4) @(posedge clk);
    measured_gap = vox_beat_cycle - last_tile_cycle;
    if (measured_gap != longint'(gap)) fail($sformatf("bench could not place the two events %0d cycles apart (%0d)", gap, measured_gap));
    ready_mode = READY_ON;
  endtask

  // TESTS
  task automatic test_workload();
    longint total = 0;
    longint cycles;
    brick_queue.push_back(brick_of(0));
    wait (stream_idle && fill_count == 1);
    run_passes(0, 15, 1'b1);
    cycles = last_tile_cycle - first_cmd_cycle;
    for (int p = 0; p < 16; p++) total += acceptances_of(p);
    note($sformatf("%0d lane acceptances in %0d cycles", total, cycles));
    $display("FIGURE lane_tokens_per_kcycle %0d", total * 1000 / cycles);
    wait_idle();
    apb_expect(ADDR_STATUS, 32'h0000_FFF7, 32'h0000_1000, "status after the workload");
    expect_events(8'hFF, 8'h01, "events after the workload");
  endtask

  // TAU_SAT is judged only where the model gives the same answer whether or
  // not columns outside the tile count.
  task automatic check_tau_sat(input int first, input int last);
    bit known = 1'b1;
    bit saturated = 1'b0;
    for (int p = first; p <= last; p++) begin
      known &= tau_sat_known(p);
      saturated |= tau_sat_of(p);
    end
    wait_idle();
    if (known) expect_events(8'hFE, {4'd0, saturated, 3'd0}, $sformatf("events after passes %0d to %0d", first, last));
    clear_events();
  endtask

  task automatic test_edges();
    run_passes(0, 9);
    check_tau_sat(0, 9);
    run_passes(10, 10);
    check_tau_sat(10, 10);
    expect_events(8'hFF, 8'h00, "events after clearing");
    run_passes(11, 13);
    check_tau_sat(11, 13);
    apb_expect(ADDR_STATUS, 32'h0000_FFF7, 32'h0000_0E00, "status after 14 passes");
  endtask

  task automatic test_rows();
    vox_gap_percent = 20;
    run_passes(0, 4);
    wait_idle();
    expect_events(8'hFE, 8'h00, "events after the row passes");
  endtask

  task automatic test_backpressure();
    vox_gap_percent = 30;
    fork
      run_passes(0, 4);
      begin
        // tile 0: stopped while the next pass waits behind it
        ready_mode = READY_OFF;
        wait (tile_tvalid);
        repeat (700) @(posedge clk);
        ready_mode = READY_ON;
        wait (tiles_done == 1);
        ready_on = 1;
        ready_off = 1;
        ready_mode = READY_PATTERN;
        wait (tiles_done == 2);
        ready_on = 2;
        ready_off = 5;
        ready_mode = READY_PATTERN;
        wait (beat_index == 255);
        ready_mode = READY_OFF;
        repeat (50) @(posedge clk);
        ready_mode = READY_PATTERN;
        wait (tiles_done == 3);
        ready_percent = 50;
        ready_mode = READY_RANDOM;
        wait (tiles_done == 4);
        ready_percent = 10;
        ready_mode = READY_RANDOM;
      end
    join
    ready_mode = READY_ON;
    wait_idle();
    apb_expect(ADDR_STATUS, 32'h0000_FFF7, 32'h0000_0500, "status after the stalled tiles");
  endtask

  task automatic test_framing();
    logic [31:0] status;
    int waited;
    int stalls;

    // early tlast, then a one-beat frame
    vox_align();
    send_beats(0, 0, 100, 99);
    settle();
    expect_events(8'hFF, 8'h02, "FRAME_ERR after an early tlast");
    read_status(status);
    check(buffer_state(status, 0) != BUF_FULL, "buffer A full after a short frame");
    clear_events();
    vox_align();
    send_beats(0, 0, 1, 0);
    settle();
    expect_events(8'hFF, 8'h02, "FRAME_ERR after a one-beat frame");
    clear_events();

    // Commands may wait for their bricks, one behind the other. The second
    // arrives while the first waits, and only the second releases its buffer.
    note("passes before their bricks");
    write_geometry(0);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(0);
    wait_not_pending();
    write_geometry(1);
    write_cmd(1, 1'b1);
    expected_tiles.push_back(1);
    repeat (500) @(posedge clk);
    check(tiles_done == 0, "a tile before its brick");
    vox_align();
    load_brick(0);
    load_brick(1);
    wait_tiles();
    wait_idle();
    read_status(status);
    check(buffer_state(status, 0) == BUF_FULL, $sformatf("buffer A in state %0d after a pass without RELEASE",
                                                        buffer_state(status, 0)));
    check(buffer_state(status, 1) == BUF_EMPTY, "buffer B not released");
    if (buffer_state(status, 0) == BUF_FULL) begin
      write_geometry(0);
      write_cmd(0, 1'b1);
      expected_tiles.push_back(0);
      wait_tiles();
    end
    wait_idle();
    read_status(status);
    check(buffer_state(status, 0) == BUF_EMPTY, "buffer A not released");
    expect_events(8'hFF, 8'h01, "events after the recovered brick");
    clear_events();

    // missing tlast: the loader keeps tready high while it discards
    note("missing tlast");
    vox_align();
    send_beats(1, 0, 256, -1);
    stalls = 0;
    for (int n = 0; n < 20; n++) begin
      vox_send(~brick_mem[256 + n], n == 19, waited);
      stalls += waited;
    end
    check(stalls == 0, $sformatf("tready low for %0d cycles while discarding", stalls));
    settle();
    expect_events(8'hFF, 8'h02, "FRAME_ERR after a missing tlast");
    read_status(status);
    check(buffer_state(status, 0) != BUF_FULL, "buffer A full after a missing tlast");
    clear_events();

    // one beat short
    vox_align();
    send_beats(1, 0, 255, 254);
    settle();
    expect_events(8'hFF, 8'h02, "FRAME_ERR after a frame one beat short");
    clear_events();

    // Three bricks back to back: the third goes to A again and must wait for
    // its release, so its first beat meets tready falling.
    note("brick waiting for a release");
    brick_queue.push_back(2);
    brick_queue.push_back(0);
    brick_queue.push_back(1);
    do begin
      settle();
      read_status(status);
    end while (buffer_state(status, 0) != BUF_FULL || buffer_state(status, 1) != BUF_FULL);
    write_geometry(2);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(2);
    wait_not_pending();
    write_geometry(0);
    write_cmd(1, 1'b1);
    expected_tiles.push_back(0);
    wait_not_pending();
    write_geometry(1);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(1);
    wait_tiles();
    wait_idle();
    expect_events(8'hFF, 8'h01, "events after the framing run");
    apb_expect(ADDR_STATUS, 32'h0000_00F7, 32'h0000_0000, "status after the framing run");
  endtask

  // A pass copied for buffer B while B is empty and A, the loader's next
  // buffer in turn, still holds a brick. The loader must fill B next, or the
  // pass and the command behind it wait for good.
  localparam int TURN_CYCLES = 40_000;

  task automatic test_buf_turn();
    logic [31:0] status;
    bit done;

    check(brick_of(2) != brick_of(0) && brick_of(2) != brick_of(1), "the case set has no third brick");

    // brick of pass 0 into A, kept
    vox_align();
    load_brick(brick_of(0));
    write_geometry(0);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(0);
    wait_tiles_for(TURN_CYCLES, done);
    check(done, "tile of the first pass on A did not leave");

    // brick of pass 1 into B, released
    vox_align();
    load_brick(brick_of(1));
    write_geometry(1);
    write_cmd(1, 1'b1);
    expected_tiles.push_back(1);
    wait_tiles_for(TURN_CYCLES, done);
    check(done, "tile of the pass on B did not leave");
    wait_idle();
    read_status(status);
    check(buffer_state(status, 0) == BUF_FULL && buffer_state(status, 1) == BUF_EMPTY,
          $sformatf("status %h before the turn, expected A full and B empty", status));

    // pass on B before its brick, the brick offered, then a releasing pass on A
    note("pass waiting for B with A full");
    write_geometry(2);
    write_cmd(1, 1'b0);
    expected_tiles.push_back(2);
    wait_not_pending();
    brick_queue.push_back(brick_of(2));
    repeat (100) @(posedge clk);
    write_geometry(0);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(0);
    wait_tiles_for(TURN_CYCLES, done);
    if (!done) begin
      read_status(status);
      fail($sformatf("%0d tiles still expected %0d cycles after the command on A, %0d voxel beats taken, STATUS %h",
                     expected_tiles.size(), TURN_CYCLES, vox_beats, status));
      return;
    end
    note($sformatf("%0d voxel beats taken, both passes done", vox_beats));
    wait_idle();
    apb_expect(ADDR_STATUS, 32'h0000_FFF7, 32'h0000_0480, "status after the turn");
    expect_events(8'hFF, 8'h01, "events after the turn");
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h048, 12'h0FC, 12'h400, 12'hFFC};

    // map
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(ADDR_ID | 12'h3, 32'hFFFF_FFFF, ID_VALUE, "ID with byte address bits set");
    apb_expect(ADDR_STATUS, 32'h0000_FFFF, 32'h0000_0000, "STATUS after power-up");
    apb_expect(ADDR_EVENTS, 32'h0000_00FF, 32'h0000_0000, "EVENTS after power-up");
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_expect(ADDR_STATUS, 32'h0000_FFFF, 32'h0000_0000, "STATUS after a write");
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data, 1'b1);
      check(data === 32'd0, $sformatf("unmapped read %03h returned %h", unmapped[k], data));
      apb_write(unmapped[k], 32'hDEAD_BEEF, 1'b1);
    end
    for (int k = 0; k < 10; k++) begin
      logic [31:0] mask;
      logic [31:0] value;
      mask = k == 8 ? 32'h00FF_FFFF : k == 9 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      value = 32'h9E37_79B9 * (k + 1);
      apb_write(ADDR_GEOM + 12'(4 * k), value);
      apb_expect(ADDR_GEOM + 12'(4 * k), mask, value, $sformatf("geometry register %0d", k));
    end
    apb_write(ADDR_IRQ_EN, 32'hA5);
    apb_expect(ADDR_IRQ_EN, 32'hFF, 32'hA5, "IRQ_EN");
    apb_write(ADDR_IRQ_EN, 32'h01);
    check(irq === 1'b0, "irq high with no event");

    // pending command
    note("pending command");
    brick_queue.push_back(brick_of(0));
    brick_queue.push_back(brick_of(2));
    write_geometry(0);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(0);
    apb_expect(ADDR_CMD, 32'h3, 32'h0, "CMD read back");
    wait_not_pending();
    write_geometry(1);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(1);
    read_status(status);
    check(status[ST_PENDING] === 1'b1, "PENDING not shown after a CMD write during a pass");
    check(status[ST_BUSY] === 1'b1, "BUSY not shown during a pass");
    write_cmd(1, 1'b0, 1'b1);
    apb_expect(ADDR_CMD, 32'h3, 32'h2, "CMD after a rejected write");
    apb_write(ADDR_GEOM, 32'h1234_5678, 1'b1);
    apb_expect(ADDR_GEOM, 32'hFFFF_FFFF, pass_word(1, 0), "T0 after a rejected write");
    apb_write(ADDR_GEOM + 12'h024, 32'h0000_0FFF, 1'b1);
    wait_not_pending();
    // pass 1 runs on its own copy
    apb_write(ADDR_GEOM, 32'h1234_5678);
    apb_expect(ADDR_GEOM, 32'hFFFF_FFFF, 32'h1234_5678, "T0 written while a pass runs");
    wait (tiles_done == 1);
    settle();
    check(irq === 1'b1, "irq low after PASS_DONE with IRQ_EN set");
    expect_events(8'hFF, 8'h01, "PASS_DONE");
    expect_events(8'hFF, 8'h01, "PASS_DONE read twice");
    apb_write(ADDR_EVENTS, 32'h0);
    expect_events(8'hFF, 8'h01, "PASS_DONE after writing 0");
    clear_events();
    settle();
    check(irq === 1'b0, "irq high after clearing");
    expect_events(8'hFF, 8'h00, "events after clearing");
    apb_write(ADDR_IRQ_EN, 32'h00);
    wait_tiles();
    settle();
    check(irq === 1'b0, "irq high with IRQ_EN clear");
    expect_events(8'hFF, 8'h01, "PASS_DONE of the second pass");
    clear_events();
    wait (stream_idle);
    settle();
    read_status(status);
    check(status[15:8] == 8'd2, $sformatf("PASS_COUNT %0d after two passes", status[15:8]));
    check(buffer_state(status, 0) == BUF_EMPTY, "buffer A not released");
    check(buffer_state(status, 1) == BUF_FULL, "buffer B not full");

    // two status changes three core cycles apart, in both orders
    note("status changes three cycles apart");
    apb_write(ADDR_IRQ_EN, 32'h02);
    write_geometry(2);
    write_cmd(1, 1'b1);
    expected_tiles.push_back(2);
    vox_align();
    send_beats(0, 0, 255, 255);
    hold_last_tile_beat();
    tile_and_voxel_apart(3, brick_mem[255], 1'b1);
    wait_tiles();
    settle();
    read_status(status);
    check(status[15:8] == 8'd3, $sformatf("PASS_COUNT %0d, expected 3", status[15:8]));
    check(buffer_state(status, 0) == BUF_FULL, "brick completed 3 cycles after a tile is not shown");
    check(buffer_state(status, 1) == BUF_EMPTY, "buffer B not released");
    check(!status[ST_BUSY], "BUSY after the last tile");
    expect_events(8'hFF, 8'h01, "PASS_DONE with a brick 3 cycles later");
    clear_events();

    write_geometry(3);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(3);
    hold_last_tile_beat();
    tile_and_voxel_apart(3, brick_mem[256], 1'b1);
    wait_tiles();
    settle();
    check(irq === 1'b1, "irq low after FRAME_ERR with IRQ_EN set");
    expect_events(8'hFF, 8'h03, "PASS_DONE and FRAME_ERR 3 cycles apart");
    clear_events();

    vox_align();
    send_beats(1, 0, 255, 255);
    write_geometry(4);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(4);
    hold_last_tile_beat();
    tile_and_voxel_apart(-3, brick_mem[256 + 255], 1'b1);
    wait_tiles();
    settle();
    read_status(status);
    check(status[15:8] == 8'd5, $sformatf("PASS_COUNT %0d, expected 5", status[15:8]));
    check(buffer_state(status, 0) == BUF_EMPTY && buffer_state(status, 1) == BUF_FULL,
          "buffer states after a brick 3 cycles before a tile");
    expect_events(8'hFF, 8'h01, "PASS_DONE after a brick 3 cycles before");
    clear_events();

    write_geometry(5);
    write_cmd(1, 1'b1);
    expected_tiles.push_back(5);
    hold_last_tile_beat();
    tile_and_voxel_apart(-3, brick_mem[0], 1'b1);
    wait_tiles();
    settle();
    expect_events(8'hFF, 8'h03, "FRAME_ERR 3 cycles before PASS_DONE");
    clear_events();
    settle();
    check(irq === 1'b0, "irq high after clearing");
    wait_idle();
    // buffer A holds a failed frame, so its state is left out
    apb_expect(ADDR_STATUS, 32'h0000_FFC7, 32'h0000_0600, "status after the register run");
  endtask

  // Five passes that are only their end-of-tile tokens, behind a stopped tile
  // stream. BUSY must stay 1 while any copied pass has a tile in the core.
  // The last pass slot is free in the cases of this run. It takes a view
  // whose footprints all lie left of column 0, so that every pass is only its
  // end-of-tile token and its tile is all zero.
  localparam int ZERO_PASS = MAX_PASSES - 1;

  task automatic test_busy_depth();
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] geometry [10] = '{32'hFFFF_D800, 32'd16, 32'd16, 32'h0001_0000, 32'd0, 32'd0, 32'd0, 32'd0,
                                   32'd256, 32'd4096};
    bit error;
    bit done;
    bit copied = 1'b0;
    int accepted = 0;
    int tries = 0;
    int reads = 0;
    int idle_reads = 0;
    logic [31:0] idle_status;
    longint hold_end;

    for (int k = 0; k < PASS_WORDS; k++) pass_mem[ZERO_PASS * PASS_WORDS + k] = k < 10 ? geometry[k] : 32'd0;
    for (int n = 0; n < 256; n++) tile_mem[ZERO_PASS * 256 + n] = '0;
    vox_align();
    load_brick(brick_of(ZERO_PASS));
    ready_mode = READY_OFF;
    write_geometry(ZERO_PASS);

    // five commands on A, each written until accepted
    while (accepted < 5 && tries < 500) begin
      apb_access(1'b1, ADDR_CMD, 32'h0, rdata, error);
      tries++;
      if (!error) begin
        accepted++;
        expected_tiles.push_back(ZERO_PASS);
      end
      read_status(status);
      copied |= status[ST_BUSY];
      if (copied && !status[ST_BUSY]) begin
        if (idle_reads == 0) idle_status = status;
        idle_reads++;
      end
    end
    check(accepted == 5, $sformatf("%0d of 5 commands accepted in %0d writes", accepted, tries));
    note($sformatf("5 commands accepted in %0d writes, STATUS %h", tries, status));

    // keep the stream stopped a while
    hold_end = cycle + 2000;
    while (cycle < hold_end) begin
      read_status(status);
      reads++;
      if (!status[ST_BUSY]) begin
        if (idle_reads == 0) idle_status = status;
        idle_reads++;
      end
    end
    note($sformatf("STATUS %h after %0d reads with the tile stream stopped", status, reads));
    check(idle_reads == 0, $sformatf("BUSY 0 in %0d reads after the first copy with the stream stopped, first STATUS %h",
                                     idle_reads, idle_status));

    // BUSY may clear only once the fifth tile has left
    ready_mode = READY_ON;
    reads = 0;
    idle_reads = 0;
    while (tiles_done < 5 && expected_tiles.size() != 0) begin
      read_status(status);
      reads++;
      if (!status[ST_BUSY] && tiles_done < 5) begin
        if (idle_reads == 0) idle_status = status;
        if (idle_reads == 0) note($sformatf("BUSY 0 with %0d of 5 tiles left, STATUS %h", tiles_done, status));
        idle_reads++;
      end
    end
    check(idle_reads == 0, $sformatf("BUSY 0 in %0d of %0d reads before the fifth tile left, first STATUS %h",
                                     idle_reads, reads, idle_status));
    wait_tiles_for(20_000, done);
    check(done, $sformatf("%0d of 5 tiles left", tiles_done));
    apb_expect(ADDR_STATUS, 32'h0000_FFF7, 32'h0000_0520, "status after the five passes");
  endtask

  // Core reset in mid-brick, mid-pass with a command pending, mid-drain and
  // a long one with APB traffic, each followed by the pass again.
  task automatic test_rst_core();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    longint start;

    // mid-brick: the source goes on with the rest of the brick
    note("core reset in mid-brick");
    write_geometry(0);
    start = vox_beats;
    fork
      begin
        vox_align();
        send_beats(0, 0, 256, 255);
      end
      begin
        wait (vox_beats == start + 100);
        #(period_ns / 4.0);
        core_reset();
      end
    join
    note($sformatf("first beat after the reset taken %0d cycles after release", vox_first_cycle - core_release_cycle));
    check(vox_first_cycle - core_release_cycle <= 81, $sformatf("first beat after reset taken %0d cycles after release",
                                                                 vox_first_cycle - core_release_cycle));
    settle();
    expect_events(8'hFF, 8'h02, "FRAME_ERR after a core reset in mid-brick");
    clear_events();
    vox_align();
    load_brick(0);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(0);
    wait_tiles();

    // mid-pass with a command pending
    note("core reset in mid-pass");
    clear_events();
    write_geometry(1);
    write_cmd(0, 1'b0);
    wait_not_pending();
    write_cmd(0, 1'b0);
    read_status(status);
    check(status[ST_PENDING] === 1'b1, "PENDING not shown");
    repeat (1500) @(posedge clk);
    check(tiles_done == 1 && beat_index == 0, "tile started before the mid-pass reset");
    #(period_ns / 3.0);
    // the first APB access after release is a command
    rst_n = 1'b0;
    hold_reset(RESET_CYCLES);
    @(posedge pclk);
    #(PCLK_SKEW_NS);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_resets++;
    flush_core();
    apb_access(1'b1, ADDR_CMD, 32'h0, data, error, 1'b1);
    note($sformatf("command in the first APB cycle after a core reset: pslverr %b", error));
    if (!error) expected_tiles.push_back(1);
    settle();
    expect_events(8'hFF, 8'h04, "CMD_DROP after a core reset with a command pending");
    clear_events();
    read_status(status);
    check(status[ST_PENDING] === 1'b0, "PENDING after a core reset");
    check(buffer_state(status, 0) == BUF_EMPTY && buffer_state(status, 1) == BUF_EMPTY, "buffers not empty after a core reset");
    if (error) write_cmd(0, 1'b0);
    if (error) expected_tiles.push_back(1);
    vox_align();
    load_brick(0);
    wait_tiles();

    // mid-drain, with tready high in the first cycle after release
    note("core reset in mid-drain");
    write_geometry(2);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(2);
    ready_percent = 50;
    ready_mode = READY_RANDOM;
    wait (beat_index == 100);
    #(period_ns / 5.0);
    ready_mode = READY_ON;
    core_reset();
    check(expected_tiles.size() == 0, "tile still expected");
    repeat (400) @(posedge clk);
    read_status(status);
    check(!status[ST_BUSY] && !status[ST_PENDING], "core busy after a reset in mid-drain");
    vox_align();
    load_brick(0);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(2);
    wait_tiles();

    // mid-drain with a beat stalled through the reset, tready rising with it
    note("core reset in a stalled drain");
    write_cmd(0, 1'b0);
    expected_tiles.push_back(2);
    ready_mode = READY_RANDOM;
    wait (beat_index == 180);
    #(period_ns / 5.0);
    ready_mode = READY_OFF;
    repeat (20) @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b0;
    hold_reset(RESET_CYCLES);
    rst_n = 1'b1;
    ready_mode = READY_ON;
    tile_tready = 1'b1;
    core_release_cycle = cycle;
    core_resets++;
    flush_core();
    repeat (400) @(posedge clk);
    vox_align();
    load_brick(0);
    write_cmd(0, 1'b0);
    expected_tiles.push_back(2);
    wait_tiles();

    // long reset: CORE_RESET shown, commands refused, geometry kept
    note("long core reset");
    #(period_ns / 7.0);
    rst_n = 1'b0;
    repeat (300) @(posedge clk);
    read_status(status);
    check(status[ST_CORE_RESET] === 1'b1, "CORE_RESET not shown in a core reset");
    write_cmd(0, 1'b0, 1'b1);
    write_geometry(0);
    apb_expect(ADDR_GEOM, 32'hFFFF_FFFF, pass_word(0, 0), "T0 written in a core reset");
    vox_align();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_resets++;
    flush_core();
    settle();
    read_status(status);
    check(status[ST_CORE_RESET] === 1'b0, "CORE_RESET after release");
    vox_align();
    load_brick(0);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(0);
    wait_tiles();
    wait_idle();
    expect_events(8'hFF, 8'h01, "events after the core reset run");
  endtask

  // APB reset alone in mid-pass with a command pending, and in a drain held
  // by back-pressure; the core goes on with the running pass.
  task automatic test_rst_apb();
    logic [31:0] status;
    logic [31:0] data;
    bit error;

    brick_queue.push_back(brick_of(0));
    brick_queue.push_back(brick_of(1));
    apb_write(ADDR_IRQ_EN, 32'hFF);
    write_geometry(0);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(0);
    wait_not_pending();
    write_geometry(1);
    write_cmd(1, 1'b0);
    read_status(status);
    check(status[ST_PENDING] === 1'b1, "PENDING not shown");
    repeat (1000) @(posedge clk);
    #(period_ns / 3.0);
    apb_reset_then_access(1'b1, ADDR_GEOM, pass_word(1, 0), data, error);
    check(error === 1'b0, "write in the first cycle after an APB reset refused");
    apb_expect(ADDR_GEOM, 32'hFFFF_FFFF, pass_word(1, 0), "T0 written in the first cycle after an APB reset");
    for (int k = 1; k < 10; k++) apb_expect(ADDR_GEOM + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "geometry after an APB reset");
    apb_expect(ADDR_IRQ_EN, 32'hFF, 32'h0, "IRQ_EN after an APB reset");
    check(irq === 1'b0, "irq after an APB reset");
    settle();
    read_status(status);
    check(status[ST_PENDING] === 1'b0, "command still pending after an APB reset");
    check(status[ST_BUSY] === 1'b1, "running pass not shown after an APB reset");
    wait_tiles();
    repeat (4000) @(posedge clk);
    settle();
    read_status(status);
    check(!status[ST_BUSY], "dropped command ran");
    check(status[15:8] == 8'd1, $sformatf("PASS_COUNT %0d after an APB reset and one pass", status[15:8]));
    expect_events(8'hFF, 8'h01, "events after an APB reset with a command pending");
    clear_events();

    // the dropped pass again, then one whose drain is held across an APB reset
    note("APB reset in a drain");
    write_geometry(1);
    write_cmd(1, 1'b0);
    expected_tiles.push_back(1);
    wait_tiles();
    write_geometry(2);
    write_cmd(1, 1'b1);
    expected_tiles.push_back(2);
    ready_mode = READY_OFF;
    wait (tile_tvalid);
    ready_mode = READY_PATTERN;
    wait (beat_index == 60);
    ready_mode = READY_OFF;
    #(period_ns / 2.5);
    apb_reset();
    ready_mode = READY_ON;
    wait_tiles();
    wait_idle();
    expect_events(8'hFF, 8'h01, "events after an APB reset in a drain");
  endtask

  // Resets that start in every core cycle of a pass-command transfer and of a
  // status transfer, and resets from a random state.
  task automatic sweep_reset(input int kind);
    case (kind)
      0: core_reset();
      1: apb_reset();
      default: both_reset();
    endcase
  endtask

  // The command write starts after a pclk edge and completes two edges later.
  // The reset starts from 9 core cycles before that edge, which the write
  // still meets outside reset, to 48 after it.
  task automatic command_sweep(input int kind, inout int copied);
    int since_drop = 100;
    bit loaded = 1'b0;
    for (int n = -9; n <= 48; n += step) begin
      logic [31:0] rdata;
      logic [31:0] status;
      bit error;
      if (kind == 1 && !loaded) begin
        vox_align();
        load_brick(0);
        loaded = 1'b1;
      end
      if (kind == 1 || n == -9) write_geometry(0);
      fork
        apb_access(1'b1, ADDR_CMD, 32'h0, rdata, error);
        begin
          @(posedge pclk);
          #(2.0 * PCLK_NS + n * period_ns);
          sweep_reset(kind);
        end
      join
      settle();
      read_status(status);
      check(!status[ST_PENDING], $sformatf("reset %0d at %0d: PENDING after reset", kind, n));
      if (kind == 1) begin
        check(!error, $sformatf("APB reset at %0d: command refused", n));
        if (!status[ST_BUSY]) begin
          since_drop = 0;
        end else begin
          copied++;
          // passes near the edge between dropped and copied run to the end
          if (since_drop < 4 || n % 8 == 0) begin
            expected_tiles.push_back(0);
            wait_tiles();
          end else begin
            core_reset();
            loaded = 1'b0;
          end
          since_drop++;
        end
        settle();
        expect_events(8'h04, 8'h00, $sformatf("APB reset at %0d: CMD_DROP", n));
      end else begin
        check(!status[ST_BUSY], $sformatf("reset %0d at %0d: BUSY after reset", kind, n));
      end
      clear_events();
    end
  endtask

  task automatic test_rst_cmd();
    logic [31:0] status;
    int copied = 0;
    int tiles_before;

    command_sweep(1, copied);
    note($sformatf("APB reset alone: %0d of %0d commands had been copied", copied, 58 / step));
    command_sweep(0, copied);
    command_sweep(2, copied);

    // no pass from resets alone: a brick is waiting and nothing may start
    tiles_before = tiles_done;
    core_reset();
    vox_align();
    load_brick(0);
    repeat (3000) @(posedge clk);
    read_status(status);
    check(!status[ST_BUSY] && tiles_done == tiles_before, "a pass started after the reset sweep");

    random_resets();

    write_geometry(1);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(1);
    wait_tiles();
  endtask

  // The core reset falls 0 to 4 pclk cycles before a CMD write completes, in
  // tenths of a cycle, each step with its own reset of minimum length. The
  // write is refused, or its command is dropped with CMD_DROP, or it runs.
  task automatic test_rst_cmd_edge();
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] rdata;
    bit error;
    bit done;
    int steps = 0;
    int refused = 0;
    int dropped = 0;
    int ran = 0;
    string outcome;
    string outcome_before = "";

    write_geometry(0);
    for (int tenths = 0; tenths <= 40; tenths += step) begin
      real lead;
      lead = tenths / 10.0;

      // The write starts after the third pclk edge and completes on the fifth.
      @(posedge pclk);
      fork
        begin
          repeat (3) @(posedge pclk);
          #(PCLK_SKEW_NS);
          apb_access(1'b1, ADDR_CMD, 32'h0, rdata, error, 1'b1);
        end
        begin
          #((5.0 - lead) * PCLK_NS);
          core_reset();
        end
      join
      settle();
      read_status(status);
      apb_read(ADDR_EVENTS, events);
      steps++;
      check(!status[ST_PENDING], $sformatf("rst_n %0.1f cycles before the write: PENDING after the reset", lead));

      if (error) begin
        outcome = "refused";
        refused++;
        check(!events[2] && !status[ST_BUSY], $sformatf("rst_n %0.1f cycles before the write: refused, but STATUS %h EVENTS %h",
                                                        lead, status, events));
      end else if (events[2]) begin
        outcome = "dropped";
        dropped++;
        check(!status[ST_BUSY], $sformatf("rst_n %0.1f cycles before the write: dropped, but BUSY", lead));
      end else if (!status[ST_BUSY]) begin
        outcome = "lost";
        fail($sformatf("rst_n %0.1f cycles before the write: no pslverr, no CMD_DROP and no pass, STATUS %h EVENTS %h",
                       lead, status, events));
      end else begin
        outcome = "run";
        vox_align();
        load_brick(brick_of(0));
        expected_tiles.push_back(0);
        wait_tiles_for(10_000, done);
        if (done) ran++;
        else fail($sformatf("rst_n %0.1f cycles before the write: pass copied but no tile", lead));
      end
      if (outcome != outcome_before) note($sformatf("rst_n %0.1f pclk cycles before the write completes: %s", lead, outcome));
      outcome_before = outcome;
      clear_events();
    end
    note($sformatf("%0d steps checked: %0d refused, %0d dropped with CMD_DROP, %0d run", steps, refused, dropped, ran));

    // a command after the sweep
    core_reset();
    vox_align();
    load_brick(brick_of(1));
    write_geometry(1);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(1);
    wait_tiles_for(10_000, done);
    check(done, "no tile from the command after the sweep");
  endtask

  task automatic test_rst_status();
    logic [31:0] status;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 48; offset += step) begin
        if (kind == 1) begin
          vox_align();
          send_beats(0, 0, 255, 255);
          send_beats(0, 255, 1, 255);
        end else begin
          vox_align();
          send_beats(0, 0, 1, 0);
        end
        repeat (offset) @(posedge clk);
        #(period_ns / 2.0);
        sweep_reset(kind);
        settle();
        read_status(status);
        check(!status[ST_BUSY] && !status[ST_PENDING], $sformatf("reset %0d at %0d: pass after reset", kind, offset));
        if (kind == 1) begin
          check(buffer_state(status, 0) == BUF_FULL, $sformatf("APB reset %0d cycles after a brick: buffer A shown as %0d",
                                                              offset, buffer_state(status, 0)));
          // empty the buffers for the next offset
          core_reset();
          repeat (80) @(posedge clk);
        end else begin
          check(buffer_state(status, 0) == BUF_EMPTY, $sformatf("reset %0d at %0d: buffer A not empty", kind, offset));
        end
        clear_events();
      end
    end
    vox_align();
    load_brick(0);
    write_geometry(1);
    write_cmd(0, 1'b1);
    expected_tiles.push_back(1);
    wait_tiles();
  endtask

  // From a random state: a brick partly loaded, a short pass anywhere from
  // its start to the end of its drain, random back-pressure and IRQ_EN.
  task automatic random_resets();
    logic [31:0] status;
    for (int round = 0; round < 8; round++) begin
      int kind;
      int beats;
      int delay;
      kind = round % 4;
      beats = $urandom_range(1, 254);
      delay = $urandom_range(0, 3000);
      core_reset();
      clear_events();
      vox_align();
      load_brick(0);
      write_geometry(0);
      write_cmd(0, 1'b1);
      expected_tiles.push_back(0);
      wait_not_pending();
      ready_percent = $urandom_range(5, 95);
      ready_mode = READY_RANDOM;
      vox_align();
      send_beats(0, 0, beats, -1);
      repeat (delay) @(posedge clk);
      apb_write(ADDR_IRQ_EN, $urandom);
      #(period_ns * $urandom_range(0, 99) / 100.0);
      note($sformatf("random reset %0d after %0d beats and %0d cycles, tile beat %0d, %0d tiles outstanding",
                     kind, beats, delay, beat_index, expected_tiles.size()));
      case (kind)
        0: both_reset();
        1: both_reset(RESET_CYCLES, $urandom_range(1, 40), RESET_CYCLES);
        2: core_reset();
        default: apb_reset();
      endcase
      if (kind == 3) begin
        // the core goes on: finish the brick and the pass
        vox_align();
        send_beats(0, beats, 256 - beats, 255);
        ready_mode = READY_ON;
        wait_tiles();
      end
      ready_mode = READY_ON;
      settle();
      read_status(status);
      if (kind != 3) begin
        check(buffer_state(status, 0) == BUF_EMPTY && buffer_state(status, 1) == BUF_EMPTY, "buffers after a random reset");
      end
      repeat (200) @(posedge clk);
      check(expected_tiles.size() == 0, "tile expected after a random reset");
    end
    core_reset();
    clear_events();
    vox_align();
    load_brick(0);
  endtask

  // RUN
  function automatic string case_name(input string name);
    if (name == "rst_cmd" || name == "rst_status") return "rst_sweep";
    return name;
  endfunction

  longint watchdog_ns = 400_000;

  initial begin
    automatic string cases = "tests/cases";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($urandom(seed));
    if (step < 1) step = 1;
    cases = {cases, "/", case_name(test)};
    $readmemh({cases, "_bricks.hex"}, brick_mem);
    $readmemh({cases, "_passes.hex"}, pass_mem);
    $readmemh({cases, "_tiles.hex"}, tile_mem);
    note($sformatf("test %s, clk %0.3f ns, seed %0d", test, period_ns, seed));

    power_up();
    case (test)
      "workload": test_workload();
      "edges": test_edges();
      "rows": test_rows();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "apb": test_apb();
      "rst_core": test_rst_core();
      "rst_apb": test_rst_apb();
      "rst_cmd": test_rst_cmd();
      "rst_status": test_rst_status();
      default: fail({"unknown test ", test});
    endcase

    // SECOND TESTS
    // Three runs go on to a second test after a core reset, which keeps the
    // bench within the sign-off command's twelve runs.
    if (test == "framing" || test == "rst_cmd" || test == "rst_status") core_reset();
    case (test)
      "framing": test_buf_turn();
      "rst_cmd": test_rst_cmd_edge();
      "rst_status": test_busy_depth();
      default: ;
    endcase

    repeat (20) @(posedge clk);
    note($sformatf("%0d tiles, %0d tile beats, %0d voxel beats, %0d pass-through beats, %0d core resets",
                   tiles_done, tile_beats, vox_beats, pt_beats, core_resets));
    if (errors == 0 && tile_errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(watchdog_ns * 1.0);
    $display("[%0d] ERROR watchdog after %0d ns in test %s, %0d tiles done", cycle, watchdog_ns, test, tiles_done);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
