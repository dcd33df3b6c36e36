// Voxel stream input, brick framing and bank writes.
module vox_load (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [255:0]    s_axis_vox_tdata,
  input  logic            s_axis_vox_tvalid,
  input  logic            s_axis_vox_tlast,
  output logic            s_axis_vox_tready,

  input  logic [3:0]      lane_ready,
  input  logic [1:0][1:0] buf_state,
  input  logic            pass_wait,
  input  logic            pass_buf,

  output logic            wr_en,
  output logic            wr_buf,
  output logic [7:0]      wr_addr,
  output logic [255:0]    wr_data,
  output logic            ld_begin,
  output logic            ld_done,
  output logic            ld_buf,
  output logic            frame_err
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  // PIN SKID BUFFER
  logic         head_valid;
  logic         head_last;
  logic [255:0] head_data;
  logic         skid_valid;
  logic         skid_last;
  logic [255:0] skid_data;
  logic         accept;
  logic         pop;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  logic         lanes_cleared;    // every lane has finished its clear since reset
  logic         discarding;
  logic         next_buf;
  logic [7:0]   word;
  logic         owned;
  logic         take;

  assign accept = s_axis_vox_tvalid && s_axis_vox_tready;
  assign pop = head_valid && take;
  assign head_load = (!head_valid || pop) && (skid_valid || accept);
  assign skid_load = accept && head_valid && !pop;
  assign skid_valid_next = skid_load || (skid_valid && head_valid && !pop);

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
      head_data <= skid_data;
      head_last <= skid_last;
    end else begin
      head_data <= s_axis_vox_tdata;
      head_last <= s_axis_vox_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_vox_tdata;
    skid_last <= s_axis_vox_tlast;
  end

  // Ready waits for the lanes' clear after a reset, and drops a cycle
  // after the next buffer in turn stops being free. The skid entry holds
  // the beat that may arrive in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_vox_tready <= 1'b0;
      lanes_cleared <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      s_axis_vox_tready <= lanes_cleared && !skid_valid_next && (discarding || owned);
      if (&lane_ready) begin
        lanes_cleared <= 1'b1;
      end
    end
  end

  // FRAMING
  // An early tlast ends the broken brick on its own beat, and a missing
  // tlast at word 255 discards beats through the next tlast. Either way
  // the same buffer restarts at word 0 and is not marked full.
  logic last_word;
  logic write;
  logic early_end;
  logic missing_end;
  logic turn;

  assign owned = buf_state[next_buf] == EMPTY || buf_state[next_buf] == FILLING;
  assign take = discarding || owned;
  assign last_word = word == 8'd255;
  assign write = pop && !discarding;
  assign early_end = write && head_last && !last_word;
  assign missing_end = write && !head_last && last_word;

  // A pass waiting for the other buffer while it is empty and the next
  // buffer in turn is full would wait for good, because only a later pass
  // frees the full one. The loader fills the waiting pass's buffer next.
  assign turn = pass_wait && pass_buf != next_buf
                && buf_state[next_buf] == FULL && buf_state[pass_buf] == EMPTY;

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      discarding <= 1'b0;
      next_buf <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      frame_err <= early_end || missing_end;
      if (pop && discarding) begin
        discarding <= !head_last;
      end
      if (write) begin
        word <= head_last ? 8'd0 : word + 8'd1;
      end
      if (missing_end) begin
        discarding <= 1'b1;
      end
      if ((write && head_last && last_word) || turn) begin
        next_buf <= !next_buf;
      end
    end
  end

  // BANK WRITES
  assign wr_en = write;
  assign wr_buf = next_buf;
  assign wr_addr = word;
  assign wr_data = head_data;
  assign ld_begin = write && word == 8'd0;
  assign ld_done = write && head_last && last_word;
  assign ld_buf = next_buf;

endmodule
