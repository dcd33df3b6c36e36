`timescale 1ns / 1ps

// Four-state check of the top's control outputs after a power-up reset.
module reset_x_tb;

  localparam logic [31:0] ID_VALUE = 32'h5350_0100;

  // SETTINGS
  // Both resets are held for exactly their minimum length, 48 clk cycles,
  // which is longer than 4 pclk cycles. +rst_n_at_ns and +presetn_at_ns move
  // the two windows apart, so that one side leaves reset while the other is
  // still in it.
  localparam int RESET_CYCLES = 48;
  localparam real PCLK_NS = 10.0;
  localparam int SETTLE_CYCLES = 400;      // lane clear ends by cycle 80
  localparam int AFTER_CYCLES = 200;
  localparam int WAIT_CYCLES = 2000;

  real period_ns = 0.943;
  real rst_n_at_ns = 0.0;
  real presetn_at_ns = 0.0;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  high_ns;

  initial begin
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b0;
      #(period_ns - high_ns) clk = 1'b1;
    end
  end

  initial begin
    #3.1;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DUT
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [255:0] vox_tdata = '0;
  logic         vox_tvalid = 1'b0;
  logic         vox_tlast = 1'b0;
  wire          vox_tready;
  wire  [255:0] tile_tdata;
  wire          tile_tvalid;
  wire          tile_tlast;
  wire  [3:0]   tile_tuser;
  logic         tile_tready = 1'b1;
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
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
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
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CHECK
  // The control outputs are the handshakes, valids, readies, tlast, the lane
  // status bits on tuser, the APB response and irq. They are checked in every
  // cycle. Data buses are checked only under a high valid, and apb_prdata in
  // the read. scan_out is tied off in the RTL and is left to the scan shift
  // simulation.
  //
  // Outputs are sampled on every falling edge of clk, so every value that a
  // rising edge of either clock leaves is seen at least once.
  logic checking = 1'b0;
  int   cycle = 0;
  int   checked = 0;
  int   known_from = -1;
  int   pt_beats_checked = 0;
  logic all_known;

  // Icarus 13 reports a concatenation of nets as unknown even when every bit
  // is known, so $isunknown is only given single signals.
  assign all_known = !$isunknown(vox_tready) && !$isunknown(tile_tvalid)
                     && !$isunknown(tile_tlast) && !$isunknown(tile_tuser)
                     && !$isunknown(pready) && !$isunknown(pslverr)
                     && !$isunknown(irq) && !$isunknown(pt_out_valid);

  task automatic fail(input string what);
    $display("RESET-X FAIL sfp_top %s at %0.3f ns, cycle %0d after reset", what, $realtime, checked);
    $fatal(1);
  endtask

  task automatic check(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      fail({name, " unknown"});
    end
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (known_from < 0 && all_known) begin
      known_from <= cycle;
    end
    if (checking) begin
      check("s_axis_vox_tready", vox_tready);
      check("m_axis_tile_tvalid", tile_tvalid);
      check("m_axis_tile_tlast", tile_tlast);
      check("m_axis_tile_tuser", tile_tuser);
      check("apb_pready", pready);
      check("apb_pslverr", pslverr);
      check("irq", irq);
      check("pt_out_valid", pt_out_valid);
      if (tile_tvalid && $isunknown(tile_tdata)) begin
        fail("m_axis_tile_tdata unknown with m_axis_tile_tvalid high");
      end
      if (pt_out_valid) begin
        if ($isunknown(pt_out_data)) begin
          fail("pt_out_data unknown with pt_out_valid high");
        end
        pt_beats_checked <= pt_beats_checked + 1;
      end
      checked <= checked + 1;
    end
  end

  // PASS-THROUGH TRAFFIC
  // Valid beats alternate with gaps from power-up, so the stations hold known
  // data long before the check starts.
  always @(negedge clk) begin
    pt_in_valid <= !pt_in_valid;
    pt_in_data <= {16{32'(cycle) ^ 32'hA5A5_0000}};
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    data = prdata;
    error = pslverr;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // SEQUENCE
  real         rst_n_release;
  real         presetn_release;
  logic [31:0] read_data;
  logic        read_error;
  int          waited;

  initial begin
    void'($value$plusargs("rst_n_at_ns=%f", rst_n_at_ns));
    void'($value$plusargs("presetn_at_ns=%f", presetn_at_ns));
    rst_n_release = rst_n_at_ns + RESET_CYCLES * period_ns;
    presetn_release = presetn_at_ns + RESET_CYCLES * period_ns;

    fork
      begin
        #(rst_n_at_ns) rst_n = 1'b0;
        #(RESET_CYCLES * period_ns) rst_n = 1'b1;
      end
      begin
        #(presetn_at_ns) presetn = 1'b0;
        #(RESET_CYCLES * period_ns) presetn = 1'b1;
      end
    join

    @(negedge clk);
    checking = 1'b1;
    $display("reset-x: rst_n low from %0.3f to %0.3f ns, presetn low from %0.3f to %0.3f ns",
             rst_n_at_ns, rst_n_release, presetn_at_ns, presetn_release);
    $display("reset-x: control outputs known from clk cycle %0d, checked from cycle %0d",
             known_from, cycle);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // One read of ID
    apb_read(12'h000, read_data, read_error);
    if ($isunknown(read_data) || $isunknown(read_error)) begin
      fail($sformatf("apb_prdata or apb_pslverr unknown in the ID read (%h, %b)", read_data, read_error));
    end
    if (read_data !== ID_VALUE || read_error !== 1'b0) begin
      fail($sformatf("ID read returned %h with pslverr %b", read_data, read_error));
    end

    // One voxel beat
    @(negedge clk);
    vox_tdata = {8{32'h0123_4567}};
    vox_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES) begin
        fail("s_axis_vox_tready not high");
      end
    end while (vox_tready !== 1'b1);
    @(negedge clk);
    vox_tvalid = 1'b0;

    repeat (AFTER_CYCLES) @(negedge clk);
    #0.001;
    if (pt_beats_checked == 0) begin
      fail("pt_out_valid never high");
    end
    $display("RESET-X PASS sfp_top: %0d clk cycles checked after reset, with one ID read and one voxel beat",
             checked);
    $finish;
  end

endmodule
