// Joins the four lane drain links into the tile stream.
module drain_collect (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       drn_valid,
  output logic [3:0]       drn_ready,
  input  logic [3:0][63:0] drn_data,
  input  logic [3:0]       drn_spare,

  output logic [255:0]     m_axis_tile_tdata,
  output logic             m_axis_tile_tvalid,
  output logic             m_axis_tile_tlast,
  output logic [3:0]       m_axis_tile_tuser,
  input  logic             m_axis_tile_tready,

  output logic             tile_done,
  output logic [3:0]       lane_status
);

  // LINK SKID BUFFERS
  // A two-entry slice per link keeps drn_ready a flop at the collector,
  // so no ready path runs from one lane through the join to another.
  logic [3:0]       link_valid;
  logic [3:0][64:0] link_beat;      // {spare, data}
  logic             collect;
  logic             beat_ready;     // tile stage can take a beat

  assign collect = (&link_valid) && beat_ready;

  for (genvar k = 0; k < 4; k++) begin : g_link
    logic        accept;
    logic        head_load;
    logic        skid_load;
    logic        skid_valid;
    logic        skid_valid_next;
    logic [64:0] head_beat;
    logic [64:0] skid_beat;
    logic        head_clk;
    logic        skid_clk;

    assign accept = drn_valid[k] && drn_ready[k];
    assign head_load = (!link_valid[k] || collect) && (skid_valid || accept);
    assign skid_load = accept && link_valid[k] && !collect;
    assign skid_valid_next = skid_load || (skid_valid && link_valid[k] && !collect);

    clk_gate u_head_gate (
      .clk     (clk),
      .en      (head_load || rst),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    clk_gate u_skid_gate (
      .clk     (clk),
      .en      (skid_load || rst),
      .test_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      if (skid_valid) begin
        head_beat <= skid_beat;
      end else begin
        head_beat <= {drn_spare[k], drn_data[k]};
      end
    end

    assign link_beat[k] = head_beat;

    always_ff @(posedge skid_clk) begin
      skid_beat <= {drn_spare[k], drn_data[k]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        link_valid[k] <= 1'b0;
        skid_valid <= 1'b0;
        drn_ready[k] <= 1'b0;
      end else begin
        if (!link_valid[k] || collect) begin
          link_valid[k] <= skid_valid || accept;
        end
        skid_valid <= skid_valid_next;
        drn_ready[k] <= !skid_valid_next;
      end
    end
  end

  // BEAT ASSEMBLY
  // Lane k's beat fills tdata[64k+63:64k], and beat 255 ends the tile.
  logic [7:0]   beat;
  logic [255:0] beat_data;
  logic [3:0]   beat_user;

  for (genvar k = 0; k < 4; k++) begin : g_beat
    assign beat_data[64*k +: 64] = link_beat[k][63:0];
    assign beat_user[k] = link_beat[k][64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      lane_status <= '0;
    end else begin
      if (collect) begin
        beat <= beat + 8'd1;
      end
      lane_status <= collect ? beat_user : 4'd0;
    end
  end

  // TILE STREAM SKID BUFFER
  // The pin tready steers only the output registers' enable and select. These
  // registers take plain enables, not clock gates, because a gate's clock pin
  // runs about 230 ps ahead of its registers and left tready's path 75 ps
  // short of its budget.
  logic         tile_pop;
  logic         out_load;
  logic         spare_load;
  logic         spare_valid;
  logic         spare_valid_next;
  logic         spare_last;
  logic [3:0]   spare_user;
  logic [255:0] spare_data;

  assign tile_pop = m_axis_tile_tvalid && m_axis_tile_tready;
  assign out_load = (!m_axis_tile_tvalid || m_axis_tile_tready) && (spare_valid || collect);
  assign spare_load = collect && m_axis_tile_tvalid && !m_axis_tile_tready;
  assign spare_valid_next = spare_load || (spare_valid && m_axis_tile_tvalid && !m_axis_tile_tready);

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (spare_valid) begin
        m_axis_tile_tdata <= spare_data;
      end else begin
        m_axis_tile_tdata <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tile_tlast <= 1'b0;
      m_axis_tile_tuser <= '0;
    end else if (out_load) begin
      if (spare_valid) begin
        m_axis_tile_tlast <= spare_last;
        m_axis_tile_tuser <= spare_user;
      end else begin
        m_axis_tile_tlast <= beat == 8'd255;
        m_axis_tile_tuser <= beat_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= beat_data;
      spare_last <= beat == 8'd255;
      spare_user <= beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tile_tvalid <= 1'b0;
      spare_valid <= 1'b0;
      beat_ready <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      if (!m_axis_tile_tvalid || m_axis_tile_tready) begin
        m_axis_tile_tvalid <= spare_valid || collect;
      end
      spare_valid <= spare_valid_next;
      beat_ready <= !spare_valid_next;
      tile_done <= tile_pop && m_axis_tile_tlast;
    end
  end

endmodule
