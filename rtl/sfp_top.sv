// Top level of the separable-footprint forward projector.
module sfp_top
  import sfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_vox_tdata,
  input  logic         s_axis_vox_tvalid,
  input  logic         s_axis_vox_tlast,
  output logic         s_axis_vox_tready,

  output logic [255:0] m_axis_tile_tdata,
  output logic         m_axis_tile_tvalid,
  output logic         m_axis_tile_tlast,
  output logic [3:0]   m_axis_tile_tuser,
  input  logic         m_axis_tile_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESETS
  // Each reset is synchronized into both clocks. The core reset then fans
  // out through one registered copy per unit group and per lane, so the
  // top's units leave reset together and each lane one cycle later,
  // behind its own pin register.
  logic core_reset;
  logic apb_reset;
  logic core_reset_pclk;
  logic apb_reset_clk;

  rst_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (core_reset)
  );

  rst_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (apb_reset)
  );

  rst_sync u_core_reset_pclk_sync (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .rst         (core_reset_pclk)
  );

  rst_sync u_apb_reset_clk_sync (
    .clk         (clk),
    .rst_n_async (presetn),
    .rst         (apb_reset_clk)
  );

  // The copies are kept apart in synthesis, so each can be placed by the
  // logic it resets.
  logic       rst_load;     // vox_load, vox_banks
  logic       rst_sched;    // fp_gen, engines, tok_route, slices
  logic       rst_ctrl;     // pass_ctrl, apb_regs core side
  logic       rst_drain;    // drain_collect
  logic [3:0] lane_rst_n;   // at each lane's pins

  (* keep *) always_ff @(posedge clk) rst_load <= core_reset;
  (* keep *) always_ff @(posedge clk) rst_sched <= core_reset;
  (* keep *) always_ff @(posedge clk) rst_ctrl <= core_reset;
  (* keep *) always_ff @(posedge clk) rst_drain <= core_reset;
  (* keep *) always_ff @(posedge clk) lane_rst_n[0] <= !core_reset;
  (* keep *) always_ff @(posedge clk) lane_rst_n[1] <= !core_reset;
  (* keep *) always_ff @(posedge clk) lane_rst_n[2] <= !core_reset;
  (* keep *) always_ff @(posedge clk) lane_rst_n[3] <= !core_reset;

  // APB REGISTERS
  logic            cmd_valid;
  logic            cmd_buf;
  logic            cmd_release;
  geom_t           cmd_geom;
  logic            cmd_take;
  logic            busy;
  logic [7:0]      pass_count;
  logic            pass_done;
  logic            frame_err;
  logic            tau_sat;
  logic [3:0]      lane_status;
  logic [1:0][1:0] buf_state;

  apb_regs u_apb_regs (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .core_reset_pclk (core_reset_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .clk             (clk),
    .rst             (rst_ctrl),
    .apb_reset_clk   (apb_reset_clk),
    .cmd_valid       (cmd_valid),
    .cmd_buf         (cmd_buf),
    .cmd_release     (cmd_release),
    .cmd_geom        (cmd_geom),
    .cmd_take        (cmd_take),
    .busy            (busy),
    .buf_state       (buf_state),
    .pass_count      (pass_count),
    .pass_done       (pass_done),
    .frame_err       (frame_err),
    .tau_sat         (tau_sat),
    .lane_status     (lane_status)
  );

  // PASS CONTROL
  geom_t geom;
  logic  pass_take;
  logic  pass_buf;
  logic  pass_free;
  logic  pass_release;
  logic  pass_wait;
  logic  start;
  logic  eot_sent;
  logic  tile_done;

  pass_ctrl u_pass_ctrl (
    .clk          (clk),
    .rst          (rst_ctrl),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_buf      (cmd_buf),
    .cmd_release  (cmd_release),
    .cmd_geom     (cmd_geom),
    .cmd_take     (cmd_take),
    .geom         (geom),
    .buf_state    (buf_state),
    .pass_take    (pass_take),
    .pass_buf     (pass_buf),
    .pass_free    (pass_free),
    .pass_release (pass_release),
    .pass_wait    (pass_wait),
    .start        (start),
    .eot_sent     (eot_sent),
    .tile_done    (tile_done),
    .busy         (busy),
    .pass_count   (pass_count),
    .pass_done    (pass_done)
  );

  // VOXEL LOADER AND BANKS
  logic             wr_en;
  logic             wr_buf;
  logic [7:0]       wr_addr;
  logic [255:0]     wr_data;
  logic             ld_begin;
  logic             ld_done;
  logic             ld_buf;
  logic [3:0]       lane_tok_ready;
  logic [3:0]       rd_req;
  logic [3:0][1:0]  rd_bank;
  logic [3:0][7:0]  rd_addr;
  logic [3:0]       rd_gnt;
  logic [3:0]       rd_valid;
  logic [3:0][63:0] rd_data;

  vox_load u_vox_load (
    .clk               (clk),
    .rst               (rst_load),
    .scan_en           (scan_en),
    .s_axis_vox_tdata  (s_axis_vox_tdata),
    .s_axis_vox_tvalid (s_axis_vox_tvalid),
    .s_axis_vox_tlast  (s_axis_vox_tlast),
    .s_axis_vox_tready (s_axis_vox_tready),
    .lane_ready        (lane_tok_ready),
    .buf_state         (buf_state),
    .pass_wait         (pass_wait),
    .pass_buf          (pass_buf),
    .wr_en             (wr_en),
    .wr_buf            (wr_buf),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .ld_begin          (ld_begin),
    .ld_done           (ld_done),
    .ld_buf            (ld_buf),
    .frame_err         (frame_err)
  );

  vox_banks u_vox_banks (
    .clk          (clk),
    .rst          (rst_load),
    .wr_en        (wr_en),
    .wr_buf       (wr_buf),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_buf       (pass_buf),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .buf_state    (buf_state),
    .ld_begin     (ld_begin),
    .ld_done      (ld_done),
    .ld_buf       (ld_buf),
    .pass_take    (pass_take),
    .pass_buf     (pass_buf),
    .pass_free    (pass_free),
    .pass_release (pass_release)
  );

  // FOOTPRINT GENERATOR
  logic [3:0] desc_valid;
  logic [3:0] desc_ready;
  desc_t      desc;
  logic       gen_done;

  fp_gen u_fp_gen (
    .clk        (clk),
    .rst        (rst_sched),
    .scan_en    (scan_en),
    .start      (start),
    .geom       (geom),
    .desc_valid (desc_valid),
    .desc       (desc),
    .desc_ready (desc_ready),
    .gen_done   (gen_done),
    .tau_sat    (tau_sat)
  );

  // COLUMN ENGINES
  logic [3:0]      eng_valid;
  token_t [3:0]    eng_tok;
  logic [3:0][4:0] eng_col_hi;
  logic [3:0]      eng_ready;
  logic [3:0]      eng_idle;

  for (genvar k = 0; k < 4; k++) begin : g_engine
    col_engine u_engine (
      .clk        (clk),
      .rst        (rst_sched),
      .scan_en    (scan_en),
      .desc_valid (desc_valid[k]),
      .desc       (desc),
      .desc_ready (desc_ready[k]),
      .amp        (geom.amp),
      .rd_req     (rd_req[k]),
      .rd_bank    (rd_bank[k]),
      .rd_addr    (rd_addr[k]),
      .rd_gnt     (rd_gnt[k]),
      .rd_valid   (rd_valid[k]),
      .rd_data    (rd_data[k]),
      .tok_valid  (eng_valid[k]),
      .tok        (eng_tok[k]),
      .tok_col_hi (eng_col_hi[k]),
      .tok_ready  (eng_ready[k]),
      .idle       (eng_idle[k])
    );
  end

  // TOKEN ROUTING
  logic [3:0]   route_valid;
  token_t [3:0] route_tok;
  logic [3:0]   route_ready;

  tok_route u_tok_route (
    .clk        (clk),
    .rst        (rst_sched),
    .start      (start),
    .gen_done   (gen_done),
    .eng_idle   (eng_idle),
    .eng_valid  (eng_valid),
    .eng_tok    (eng_tok),
    .eng_col_hi (eng_col_hi),
    .eng_ready  (eng_ready),
    .lane_valid (route_valid),
    .lane_tok   (route_tok),
    .lane_ready (route_ready),
    .eot_sent   (eot_sent)
  );

  // LANE SLICES
  logic [3:0]          lane_tok_valid;
  logic [3:0][143:0]   lane_tok_data;

  tok_slice u_slice0 (
    .clk       (clk),
    .rst       (rst_sched),
    .in_valid  (route_valid[0]),
    .in_ready  (route_ready[0]),
    .in_data   (route_tok[0]),
    .out_valid (lane_tok_valid[0]),
    .out_ready (lane_tok_ready[0]),
    .out_data  (lane_tok_data[0])
  );

  tok_slice u_slice1 (
    .clk       (clk),
    .rst       (rst_sched),
    .in_valid  (route_valid[1]),
    .in_ready  (route_ready[1]),
    .in_data   (route_tok[1]),
    .out_valid (lane_tok_valid[1]),
    .out_ready (lane_tok_ready[1]),
    .out_data  (lane_tok_data[1])
  );

  tok_slice u_slice2 (
    .clk       (clk),
    .rst       (rst_sched),
    .in_valid  (route_valid[2]),
    .in_ready  (route_ready[2]),
    .in_data   (route_tok[2]),
    .out_valid (lane_tok_valid[2]),
    .out_ready (lane_tok_ready[2]),
    .out_data  (lane_tok_data[2])
  );

  tok_slice u_slice3 (
    .clk       (clk),
    .rst       (rst_sched),
    .in_valid  (route_valid[3]),
    .in_ready  (route_ready[3]),
    .in_data   (route_tok[3]),
    .out_valid (lane_tok_valid[3]),
    .out_ready (lane_tok_ready[3]),
    .out_data  (lane_tok_data[3])
  );

  // LANES
  logic [3:0]       drn_valid;
  logic [3:0]       drn_ready;
  logic [3:0][63:0] drn_data;
  logic [3:0]       drn_spare;

  sfp_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .tok_valid (lane_tok_valid[0]),
    .tok_ready (lane_tok_ready[0]),
    .tok_data  (lane_tok_data[0]),
    .drn_valid (drn_valid[0]),
    .drn_ready (drn_ready[0]),
    .drn_data  (drn_data[0]),
    .drn_spare (drn_spare[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  sfp_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .tok_valid (lane_tok_valid[1]),
    .tok_ready (lane_tok_ready[1]),
    .tok_data  (lane_tok_data[1]),
    .drn_valid (drn_valid[1]),
    .drn_ready (drn_ready[1]),
    .drn_data  (drn_data[1]),
    .drn_spare (drn_spare[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  sfp_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .tok_valid (lane_tok_valid[2]),
    .tok_ready (lane_tok_ready[2]),
    .tok_data  (lane_tok_data[2]),
    .drn_valid (drn_valid[2]),
    .drn_ready (drn_ready[2]),
    .drn_data  (drn_data[2]),
    .drn_spare (drn_spare[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  sfp_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .tok_valid (lane_tok_valid[3]),
    .tok_ready (lane_tok_ready[3]),
    .tok_data  (lane_tok_data[3]),
    .drn_valid (drn_valid[3]),
    .drn_ready (drn_ready[3]),
    .drn_data  (drn_data[3]),
    .drn_spare (drn_spare[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // Top chains 16 to 23 are stitched at scan insertion.
  assign scan_out[23:16] = '0;

  // TILE STREAM
  drain_collect u_drain_collect (
    .clk                (clk),
    .rst                (rst_drain),
    .scan_en            (scan_en),
    .drn_valid          (drn_valid),
    .drn_ready          (drn_ready),
    .drn_data           (drn_data),
    .drn_spare          (drn_spare),
    .m_axis_tile_tdata  (m_axis_tile_tdata),
    .m_axis_tile_tvalid (m_axis_tile_tvalid),
    .m_axis_tile_tlast  (m_axis_tile_tlast),
    .m_axis_tile_tuser  (m_axis_tile_tuser),
    .m_axis_tile_tready (m_axis_tile_tready),
    .tile_done          (tile_done),
    .lane_status        (lane_status)
  );

  // PASS-THROUGH BUS
  logic         pt_mid_valid;
  logic [511:0] pt_mid_data;

  pt_station u_pt_station1 (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_mid_valid),
    .out_data  (pt_mid_data)
  );

  pt_station u_pt_station2 (
    .clk       (clk),
    .in_valid  (pt_mid_valid),
    .in_data   (pt_mid_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
