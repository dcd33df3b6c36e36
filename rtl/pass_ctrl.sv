// Pass sequencing, shadow geometry and the core's status word.
module pass_ctrl
  import sfp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            cmd_valid,
  input  logic            cmd_buf,
  input  logic            cmd_release,
  input  geom_t           cmd_geom,
  output logic            cmd_take,
  output geom_t           geom,

  input  logic [1:0][1:0] buf_state,
  output logic            pass_take,
  output logic            pass_buf,
  output logic            pass_free,
  output logic            pass_release,
  output logic            pass_wait,
  output logic            start,
  input  logic            eot_sent,
  input  logic            tile_done,

  output logic            busy,
  output logic [7:0]      pass_count,
  output logic            pass_done
);

  localparam logic [1:0] FULL = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FULL,
    RUN
  } state_t;

  state_t     state;
  // Passes copied whose tile has not left. While the drains wait on
  // back-pressure, end-of-tile tokens queue in both entries of each token
  // slice, so more than three passes can be outstanding.
  logic [2:0] tiles;

  assign cmd_take = state == IDLE && cmd_valid;
  assign pass_wait = state == WAIT_FULL;
  assign busy = tiles != 3'd0;

  // SHADOW GEOMETRY
  logic geom_clk;

  clk_gate u_geom_gate (
    .clk     (clk),
    .en      (cmd_take || rst),
    .test_en (scan_en),
    .gclk    (geom_clk)
  );

  always_ff @(posedge geom_clk) begin
    if (rst) begin
      geom <= '0;
    end else begin
      geom <= cmd_geom;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass_buf <= 1'b0;
      pass_release <= 1'b0;
      pass_take <= 1'b0;
      start <= 1'b0;
      pass_free <= 1'b0;
    end else begin
      pass_take <= 1'b0;
      start <= 1'b0;
      pass_free <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            pass_buf <= cmd_buf;
            pass_release <= cmd_release;
            state <= WAIT_FULL;
          end
        end
        WAIT_FULL: begin
          if (buf_state[pass_buf] == FULL) begin
            pass_take <= 1'b1;
            start <= 1'b1;
            state <= RUN;
          end
        end
        default: begin
          if (eot_sent) begin
            pass_free <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // TILE COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      tiles <= '0;
      pass_count <= '0;
      pass_done <= 1'b0;
    end else begin
      tiles <= tiles + {2'b0, cmd_take} - {2'b0, tile_done};
      pass_done <= tile_done;
      if (tile_done) begin
        pass_count <= pass_count + 8'd1;
      end
    end
  end

endmodule
