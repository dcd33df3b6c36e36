// Scan shift testbench for the netlist of either level.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PERIOD = 10;
  localparam int CHAIN_COUNT = `CHAINS;
  localparam int CYCLE_COUNT = `CYCLES;

  // CHAIN TABLE
  int  length [CHAIN_COUNT];
  bit  invert [CHAIN_COUNT];
  int  domain [CHAIN_COUNT];    // 0 clk, 1 pclk
  bit  listed [CHAIN_COUNT];

  initial begin
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_invert;
    int    chain_domain;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SHIFT ERROR no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SHIFT ERROR cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d\n", index, chain_length, chain_invert, chain_domain) == 4) begin
      length[index] = chain_length;
      invert[index] = chain_invert;
      domain[index] = chain_domain;
      listed[index] = 1;
    end
    $fclose(file);
  end

  // CLOCKS AND STATIC INPUTS
  // pclk runs at the same period 3 ns behind clk, so the two domains never
  // share an edge.
  logic clk  = 0;
  logic pclk = 0;
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #3;
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  logic                   scan_en = 1;
  logic                   rst_n   = 1;
  logic                   presetn = 1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  // DUT
`ifdef TOP_PORTS
  `DUT dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (),
    .apb_pready         (),
    .apb_pslverr        (),
    .irq                (),
    .s_axis_vox_tdata   (256'd0),
    .s_axis_vox_tvalid  (1'b0),
    .s_axis_vox_tlast   (1'b0),
    .s_axis_vox_tready  (),
    .m_axis_tile_tdata  (),
    .m_axis_tile_tvalid (),
    .m_axis_tile_tlast  (),
    .m_axis_tile_tuser  (),
    .m_axis_tile_tready (1'b0),
    .pt_in_data         (512'd0),
    .pt_in_valid        (1'b0),
    .pt_out_data        (),
    .pt_out_valid       (),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tok_valid (1'b0),
    .tok_ready (),
    .tok_data  (144'd0),
    .drn_valid (),
    .drn_ready (1'b0),
    .drn_data  (),
    .drn_spare (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // SHIFT AND COMPARE
  // Bit e of a chain is driven before rising edge e of its clock. The output
  // strobed before edge u must equal bit u - length, inverted when the chain
  // inverts.
  bit          pattern [CHAIN_COUNT][CYCLE_COUNT + 2];
  logic [31:0] lfsr [CHAIN_COUNT];
  int          edges [2];
  int          checked [CHAIN_COUNT];
  int          mismatches [CHAIN_COUNT];
  int          unknown [CHAIN_COUNT];
  int          first_error [CHAIN_COUNT];
  bit          done [2];

  function automatic bit next_bit(int chain);
    lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'hA300_0001 : lfsr[chain] >> 1;
    return lfsr[chain][0];
  endfunction

  task automatic shift_step(int clock);
    int   strobe;
    logic expected;

    strobe = edges[clock] + 1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (listed[chain] && domain[chain] == clock) begin
        if (strobe > length[chain] && strobe <= CYCLE_COUNT) begin
          expected = pattern[chain][strobe - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end else begin
              mismatches[chain]++;
            end
            if (first_error[chain] < 0) begin
              first_error[chain] = strobe;
            end
          end
        end
        pattern[chain][strobe] = next_bit(chain);
        scan_in[chain] = pattern[chain][strobe];
      end
    end
    if (strobe > CYCLE_COUNT) begin
      done[clock] = 1;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = (32'h1234_5678 ^ (chain * 32'h9E37_79B9)) | 32'd1;
      first_error[chain] = -1;
    end
    #1;
    shift_step(0);
    shift_step(1);
  end

  always @(posedge clk) edges[0]++;
  always @(posedge pclk) edges[1]++;
  always @(negedge clk) shift_step(0);
  always @(negedge pclk) shift_step(1);

  // REPORT
  initial begin
    wait (done[0] && done[1]);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (listed[chain]) begin
        $display("SHIFT chain %0d length %0d checked %0d mismatches %0d unknown %0d first %0d",
                 chain, length[chain], checked[chain], mismatches[chain], unknown[chain], first_error[chain]);
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
