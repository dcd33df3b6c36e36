// Column engine: reads a column's voxels and expands them into accumulate tokens.
module col_engine
  import sfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  desc_t       desc,
  output logic        desc_ready,
  input  logic [15:0] amp,
  output logic        rd_req,
  output logic [1:0]  rd_bank,
  output logic [7:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        tok_valid,
  output token_t      tok,
  output logic [4:0]  tok_col_hi,
  input  logic        tok_ready,
  output logic        idle
);

  typedef struct packed {
    logic [3:0]         xi;
    logic [3:0]         yj;
    logic [4:0]         col_lo;
    logic [4:0]         col_hi;
    logic signed [15:0] tau0;
    logic signed [15:0] tau1;
    logic signed [15:0] tau2;
    logic signed [15:0] tau3;
    logic [15:0]        rise_inv;
    logic [15:0]        fall_inv;
    logic [15:0]        amp;
    logic [16:0]        vstep;
    logic               moving;        // vstep is not zero
    logic signed [26:0] low0;          // bottom of voxel 0, vbase
    logic signed [26:0] top0;          // top of voxel 0, vbase + vstep
    logic signed [26:0] top1;          // top of voxel 1
  } slot_t;

  typedef struct packed {
    logic       slot;
    logic [3:0] z;
    logic       rows;                  // voxel covers a tile row
    logic [5:0] row_first;
    logic [5:0] row_last;
    logic [7:0] low_frac;              // bottom offset inside the first row
    logic [8:0] high_frac;             // top offset inside the last row, 1 to 256
  } voxel_t;

  // The token pipeline never stalls part way. Every stage moves while the
  // skid entry of the output buffer is empty, and that flag is a register,
  // so tok_ready reaches no further than the buffer's own control.
  logic advance;

  // DESCRIPTOR SLOTS
  slot_t      slot [2];
  logic [1:0] slot_valid;
  logic [1:0] slot_fetched;
  logic [1:0] slot_walked;
  logic       slot_tail;
  logic       slot_write;
  logic [1:0] slot_free;
  logic [1:0] slot_clock;

  assign desc_ready = ~slot_valid[slot_tail];
  assign slot_write = desc_valid & desc_ready;

  // The voxel bounds of a new descriptor are formed once on the way in.
  slot_t incoming;

  always_comb begin
    incoming.xi = desc.xi;
    incoming.yj = desc.yj;
    incoming.col_lo = desc.col_lo;
    incoming.col_hi = desc.col_hi;
    incoming.tau0 = desc.tau0;
    incoming.tau1 = desc.tau1;
    incoming.tau2 = desc.tau2;
    incoming.tau3 = desc.tau3;
    incoming.rise_inv = desc.rise_inv;
    incoming.fall_inv = desc.fall_inv;
    incoming.amp = amp;
    incoming.vstep = desc.vstep;
    incoming.moving = desc.vstep != 17'd0;
    incoming.low0 = 27'(desc.vbase);
    incoming.top0 = 27'(desc.vbase) + 27'(desc.vstep);
    incoming.top1 = 27'(desc.vbase) + 27'({desc.vstep, 1'b0});
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    slot_t stored;

    clk_gate u_gate (
      .clk     (clk),
      .en      ((slot_write & (slot_tail == 1'(s))) | rst),
      .test_en (scan_en),
      .gclk    (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      stored <= incoming;
    end

    assign slot[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_tail <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_write & (slot_tail == 1'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_free[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (slot_write) begin
        slot_tail <= ~slot_tail;
      end
    end
  end

  // WORD FETCH
  // At most two words per engine are requested and not yet used up.
  logic       fetch_slot;
  logic [1:0] fetch_word;
  logic [1:0] words_held;
  logic       word_used;
  slot_t      fetch_desc;

  assign fetch_desc = slot[fetch_slot];
  assign rd_req = slot_valid[fetch_slot] & ~slot_fetched[fetch_slot] & (words_held != 2'd2);
  assign rd_bank = rd_req ? fetch_desc.xi[3:2] : 2'd0;
  assign rd_addr = rd_req ? {fetch_desc.xi[1:0], fetch_desc.yj, fetch_word} : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_slot <= 1'b0;
      fetch_word <= 2'd0;
      slot_fetched <= '0;
      words_held <= 2'd0;
    end else begin
      if (rd_req & rd_gnt) begin
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd3) begin
          fetch_slot <= ~fetch_slot;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_write & (slot_tail == 1'(s))) begin
          slot_fetched[s] <= 1'b0;
        end else if (rd_req & rd_gnt & (fetch_word == 2'd3) & (fetch_slot == 1'(s))) begin
          slot_fetched[s] <= 1'b1;
        end
      end
      words_held <= words_held + 2'(rd_req & rd_gnt) - 2'(word_used);
    end
  end

  // WORD BUFFER
  logic [63:0] word [2];
  logic [1:0]  word_count;
  logic        word_head;
  logic        word_tail;
  logic [1:0]  word_clock;

  for (genvar w = 0; w < 2; w++) begin : g_word
    clk_gate u_gate (
      .clk     (clk),
      .en      ((rd_valid & (word_tail == 1'(w))) | rst),
      .test_en (scan_en),
      .gclk    (word_clock[w])
    );

    logic [63:0] stored;

    always_ff @(posedge word_clock[w]) begin
      stored <= rd_data;
    end

    assign word[w] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 2'd0;
      word_head <= 1'b0;
      word_tail <= 1'b0;
    end else begin
      word_count <= word_count + 2'(rd_valid) - 2'(word_used);
      if (rd_valid) begin
        word_tail <= ~word_tail;
      end
      if (word_used) begin
        word_head <= ~word_head;
      end
    end
  end

  // VOXEL WALK
  // Walks z for each slot in turn and stores the clipped row span of every
  // voxel, one voxel a cycle, ahead of the expansion. A voxel spans [low, top)
  // in rows with 8 fraction bits, and its top is the next voxel's low. Voxel
  // 0 and the top of voxel 1 come from the slot, so the step adder only sees
  // the walk's own registers.
  localparam logic signed [26:0] TILE_TOP = 27'(TILE_ROWS * 256);

  voxel_t             voxel [2];
  logic [1:0]         voxel_count;
  logic               voxel_head;
  logic               voxel_tail;
  logic               voxel_pop;
  logic [1:0]         voxel_clock;
  logic               walk_slot;
  logic [3:0]         walk_z;
  logic signed [26:0] walk_low;
  logic signed [26:0] walk_top;
  logic [16:0]        walk_step;
  logic               walk_moving;
  logic               walk_go;
  slot_t              walk_desc;
  logic               walk_first;
  logic signed [26:0] emit_low;
  logic signed [26:0] emit_top;
  logic               below_tile;
  logic               above_tile;
  logic               top_whole;
  voxel_t             emit;
  logic               walk_clock;

  assign walk_desc = slot[walk_slot];
  assign walk_go = slot_valid[walk_slot] & ~slot_walked[walk_slot] & (voxel_count != 2'd2);
  assign walk_first = walk_z == 4'd0;
  assign emit_low = walk_first ? walk_desc.low0 : walk_low;
  assign emit_top = walk_first ? walk_desc.top0 : walk_top;
  assign below_tile = emit_low < 27'sd0;
  assign above_tile = emit_top > TILE_TOP;
  assign top_whole = emit_top[7:0] == 8'd0;

  // The last row is floor((top - 1) / 256), so a top on a row boundary ends
  // one row lower with a full weight.
  always_comb begin
    emit.slot = walk_slot;
    emit.z = walk_z;
    emit.rows = (walk_first ? walk_desc.moving : walk_moving) & (emit_low < TILE_TOP) & (emit_top > 27'sd0);
    emit.row_first = below_tile ? 6'd0 : emit_low[13:8];
    emit.row_last = above_tile ? 6'd63 : emit_top[13:8] - 6'(top_whole);
    emit.low_frac = below_tile ? 8'd0 : emit_low[7:0];
    emit.high_frac = (above_tile | top_whole) ? 9'd256 : {1'b0, emit_top[7:0]};
  end

  clk_gate u_walk_gate (
    .clk     (clk),
    .en      (walk_go | rst),
    .test_en (scan_en),
    .gclk    (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (walk_first) begin
      walk_low <= walk_desc.top0;
      walk_top <= walk_desc.top1;
      walk_step <= walk_desc.vstep;
      walk_moving <= walk_desc.moving;
    end else begin
      walk_low <= walk_top;
      walk_top <= walk_top + 27'(walk_step);
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_voxel
    clk_gate u_gate (
      .clk     (clk),
      .en      ((walk_go & (voxel_tail == 1'(v))) | rst),
      .test_en (scan_en),
      .gclk    (voxel_clock[v])
    );

    voxel_t stored;

    always_ff @(posedge voxel_clock[v]) begin
      stored <= emit;
    end

    assign voxel[v] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_slot <= 1'b0;
      walk_z <= 4'd0;
      slot_walked <= '0;
      voxel_count <= 2'd0;
      voxel_head <= 1'b0;
      voxel_tail <= 1'b0;
    end else begin
      if (walk_go) begin
        walk_z <= walk_z + 4'd1;
        voxel_tail <= ~voxel_tail;
        if (walk_z == 4'd15) begin
          walk_slot <= ~walk_slot;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_write & (slot_tail == 1'(s))) begin
          slot_walked[s] <= 1'b0;
        end else if (walk_go & (walk_z == 4'd15) & (walk_slot == 1'(s))) begin
          slot_walked[s] <= 1'b1;
        end
      end
      voxel_count <= voxel_count + 2'(walk_go) - 2'(voxel_pop);
      if (voxel_pop) begin
        voxel_head <= ~voxel_head;
      end
    end
  end

  // EXPANSION
  // One (voxel, row, column group) a cycle. A voxel without a tile row still
  // takes one cycle, so that its word and column end are retired in order.
  voxel_t      current;
  slot_t       current_desc;
  logic        started;
  logic [5:0]  row_next;
  logic [4:0]  col_next;
  logic [5:0]  row;
  logic [4:0]  col;
  logic        last_group;
  logic        last_row;
  logic        voxel_done;
  logic        issue;
  logic [8:0]  weight_low;
  logic [8:0]  weight_high;
  logic [63:0] current_word;

  assign current = voxel[voxel_head];
  assign current_desc = slot[current.slot];
  assign current_word = word[word_head];
  assign row = started ? row_next : current.row_first;
  assign col = started ? col_next : current_desc.col_lo;
  assign last_group = ({1'b0, col} + 6'(COLS)) > {1'b0, current_desc.col_hi};
  assign last_row = row == current.row_last;
  assign voxel_done = ~current.rows | (last_group & last_row);
  assign issue = advance & (voxel_count != 2'd0) & (word_count != 2'd0);
  assign voxel_pop = issue & voxel_done;
  assign word_used = voxel_pop & (current.z[1:0] == 2'd3);
  assign weight_low = (row == current.row_first) ? {1'b0, current.low_frac} : 9'd0;
  assign weight_high = last_row ? current.high_frac : 9'd256;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (issue) begin
      started <= ~voxel_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (last_group) begin
        row_next <= row + 6'd1;
        col_next <= current_desc.col_lo;
      end else begin
        row_next <= row;
        col_next <= col + 5'(COLS);
      end
    end
  end

  // TOKEN PIPELINE
  // The factor is built from multiplies no wider than 16 x 8. Stage 1 forms
  // value x weight, where a weight of 256 is a shift. Stage 2 forms the four
  // products of its 12-bit halves with the bytes of amp, and stages 3 and 4
  // add them. The column's amp is kept in its slot, so a new pass can never
  // change the factor of tokens still in the engine.
  logic                p0_token;
  logic                p0_end;
  logic                p0_slot;
  logic [5:0]          p0_row;
  logic [4:0]          p0_col;
  logic signed [15:0]  p0_value;
  logic [8:0]          p0_weight;
  slot_t               p0_desc;

  logic                p1_token;
  logic                p1_end;
  logic                p1_slot;
  logic [5:0]          p1_row;
  logic [4:0]          p1_col;
  logic signed [24:0]  p1_product;
  logic [15:0]         p1_amp;

  logic                p2_token;
  logic                p2_end;
  logic                p2_slot;
  logic [5:0]          p2_row;
  logic [4:0]          p2_col;
  logic [19:0]         p2_low_low;    // product[11:0] x amp[7:0]
  logic [19:0]         p2_low_high;   // product[11:0] x amp[15:8]
  logic signed [21:0]  p2_high_low;   // product[24:12] x amp[7:0]
  logic signed [21:0]  p2_high_high;  // product[24:12] x amp[15:8]

  logic                p3_token;
  logic                p3_end;
  logic                p3_slot;
  logic [5:0]          p3_row;
  logic [4:0]          p3_col;
  logic [28:0]         p3_low;        // product[11:0] x amp
  logic signed [29:0]  p3_high;       // product[24:12] x amp

  logic [3:0]          stage_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_token <= 1'b0;
      p0_end <= 1'b0;
      p1_token <= 1'b0;
      p1_end <= 1'b0;
      p2_token <= 1'b0;
      p2_end <= 1'b0;
      p3_token <= 1'b0;
      p3_end <= 1'b0;
    end else if (advance) begin
      p0_token <= issue & current.rows;
      p0_end <= voxel_pop & (current.z == 4'd15);
      p1_token <= p0_token;
      p1_end <= p0_end;
      p2_token <= p1_token;
      p2_end <= p1_end;
      p3_token <= p2_token;
      p3_end <= p2_end;
    end
  end

  // STAGE 0: VALUE AND WEIGHT
  clk_gate u_p0_gate (
    .clk     (clk),
    .en      (issue | rst),
    .test_en (scan_en),
    .gclk    (stage_clock[0])
  );

  always_ff @(posedge stage_clock[0]) begin
    p0_slot <= current.slot;
    p0_row <= row;
    p0_col <= col;
    p0_value <= current_word[16 * current.z[1:0] +: 16];
    p0_weight <= weight_high - weight_low;
  end

  // STAGE 1: VALUE X WEIGHT
  // The slot is read whole and its field taken after, because Icarus aborts
  // on a field select of an indexed array element.
  assign p0_desc = slot[p0_slot];

  clk_gate u_p1_gate (
    .clk     (clk),
    .en      ((advance & (p0_token | p0_end)) | rst),
    .test_en (scan_en),
    .gclk    (stage_clock[1])
  );

  always_ff @(posedge stage_clock[1]) begin
    p1_slot <= p0_slot;
    p1_row <= p0_row;
    p1_col <= p0_col;
    if (p0_weight[8]) begin
      p1_product <= 25'(p0_value) <<< 8;
    end else begin
      p1_product <= p0_value * $signed({1'b0, p0_weight[7:0]});
    end
    p1_amp <= p0_desc.amp;
  end

  // STAGE 2: PARTIAL PRODUCTS WITH AMP
  clk_gate u_p2_gate (
    .clk     (clk),
    .en      ((advance & (p1_token | p1_end)) | rst),
    .test_en (scan_en),
    .gclk    (stage_clock[2])
  );

  always_ff @(posedge stage_clock[2]) begin
    p2_slot <= p1_slot;
    p2_row <= p1_row;
    p2_col <= p1_col;
    p2_low_low <= p1_product[11:0] * p1_amp[7:0];
    p2_low_high <= p1_product[11:0] * p1_amp[15:8];
    p2_high_low <= $signed(p1_product[24:12]) * $signed({1'b0, p1_amp[7:0]});
    p2_high_high <= $signed(p1_product[24:12]) * $signed({1'b0, p1_amp[15:8]});
  end

  // STAGE 3: HALF SUMS
  clk_gate u_p3_gate (
    .clk     (clk),
    .en      ((advance & (p2_token | p2_end)) | rst),
    .test_en (scan_en),
    .gclk    (stage_clock[3])
  );

  always_ff @(posedge stage_clock[3]) begin
    p3_slot <= p2_slot;
    p3_row <= p2_row;
    p3_col <= p2_col;
    p3_low <= 29'(p2_low_low) + (29'(p2_low_high) << 8);
    p3_high <= 30'(p2_high_low) + (30'(p2_high_high) <<< 8);
  end

  // Round half up: the carry of adding 2048 below bit 12 is bit 11 of the low half.
  logic signed [31:0] factor;
  slot_t              out_desc;
  token_t             formed;

  assign factor = 32'(p3_high) + 32'(p3_low[28:12]) + 32'(p3_low[11]);
  assign out_desc = slot[p3_slot];

  always_comb begin
    formed = '0;
    formed.kind = KIND_ACC;
    formed.row = p3_row;
    formed.first_col = {2'b00, p3_col};
    formed.tau0 = out_desc.tau0;
    formed.tau1 = out_desc.tau1;
    formed.tau2 = out_desc.tau2;
    formed.tau3 = out_desc.tau3;
    formed.rise_inv = out_desc.rise_inv;
    formed.fall_inv = out_desc.fall_inv;
    formed.factor = factor;
  end

  // The column's slot is freed when its end leaves stage 3, because tokens
  // take their trapezoid fields from the slot on the way out.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = advance & p3_end & (p3_slot == 1'(s));
    end
  end

  // OUTPUT BUFFER
  logic         push;
  logic         pop;
  logic         main_valid;
  logic         skid_valid;
  token_t       main_tok;
  token_t       skid_tok;
  logic [4:0]   main_col_hi;
  logic [4:0]   skid_col_hi;
  logic         main_load;
  logic         skid_load;
  logic [1:0]   out_clock;

  assign push = advance & p3_token;
  assign pop = main_valid & tok_ready;
  assign main_load = (skid_valid & pop) | (~skid_valid & push & (~main_valid | pop));
  assign skid_load = push & main_valid & ~pop & ~skid_valid;

  clk_gate u_main_gate (
    .clk     (clk),
    .en      (main_load | rst),
    .test_en (scan_en),
    .gclk    (out_clock[0])
  );

  clk_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load | rst),
    .test_en (scan_en),
    .gclk    (out_clock[1])
  );

  always_ff @(posedge out_clock[0]) begin
    main_tok <= skid_valid ? skid_tok : formed;
    main_col_hi <= skid_valid ? skid_col_hi : out_desc.col_hi;
  end

  always_ff @(posedge out_clock[1]) begin
    skid_tok <= formed;
    skid_col_hi <= out_desc.col_hi;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      if (skid_valid) begin
        main_valid <= 1'b1;
        if (pop) begin
          skid_valid <= 1'b0;
        end
      end else if (push) begin
        main_valid <= 1'b1;
        if (main_valid & ~pop) begin
          skid_valid <= 1'b1;
        end
      end else if (pop) begin
        main_valid <= 1'b0;
      end
      advance <= ~(skid_valid & ~pop) & ~(push & main_valid & ~pop);
    end
  end

  assign tok_valid = main_valid;
  assign tok = main_tok;
  assign tok_col_hi = main_col_hi;
  assign idle = ~(|slot_valid) & ~main_valid;

endmodule
