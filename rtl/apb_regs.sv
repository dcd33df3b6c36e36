// APB registers with the pass-command and status crossings.
module apb_regs
  import sfp_pkg::*;
(
  input  logic            pclk,
  input  logic            apb_reset,         // presetn, synchronized to pclk
  input  logic            core_reset_pclk,   // rst_n, synchronized to pclk
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,
  output logic            irq,

  input  logic            clk,
  input  logic            rst,
  input  logic            apb_reset_clk,     // presetn, synchronized to clk
  output logic            cmd_valid,
  output logic            cmd_buf,
  output logic            cmd_release,
  output geom_t           cmd_geom,
  input  logic            cmd_take,
  input  logic            busy,
  input  logic [1:0][1:0] buf_state,
  input  logic [7:0]      pass_count,
  input  logic            pass_done,
  input  logic            frame_err,
  input  logic            tau_sat,
  input  logic [3:0]      lane_status
);

  localparam logic [31:0] ID_VALUE = 32'h5350_0100;

  // Status word: {events[6:0], cmd_ack, pass_count, buffer B, buffer A, busy}.
  // The command acknowledge travels in this word, so PENDING clears in
  // the same pclk cycle as BUSY shows the pass.
  localparam int STATE_W = 14;
  localparam int WORD_W = STATE_W + 7;

  // Both ends of both handshakes are cleared by either reset.
  logic handshake_reset_pclk;
  logic handshake_reset_clk;
  logic status_req;
  logic status_ack;
  logic cmd_req;
  logic cmd_ack;

  assign handshake_reset_pclk = apb_reset || core_reset_pclk;
  assign handshake_reset_clk = rst || apb_reset_clk;

  // ADDRESS DECODE
  logic [9:0] index;
  logic       setup;
  logic       access;
  logic       is_id;
  logic       is_cmd;
  logic       is_status;
  logic       is_events;
  logic       is_irq_en;
  logic       is_geom;
  logic       mapped;
  logic       pending;
  logic       write_error;
  logic       read_error;
  logic [31:0] read_value;

  assign index = apb_paddr[11:2];
  assign setup = apb_psel && (!apb_penable || !apb_pready);
  assign access = apb_psel && apb_penable && apb_pready;
  assign is_id = index == 10'h000;
  assign is_cmd = index == 10'h001;
  assign is_status = index == 10'h002;
  assign is_events = index == 10'h003;
  assign is_irq_en = index == 10'h004;
  assign is_geom = index >= 10'h008 && index <= 10'h011;
  assign mapped = is_id || is_cmd || is_status || is_events || is_irq_en || is_geom;
  assign read_error = !mapped;
  assign write_error = !mapped || is_id || is_status
                       || (is_cmd && (pending || core_reset_pclk))
                       || (is_geom && pending);

  // REGISTERS
  logic [1:0]         cmd_fields;     // {RELEASE, BUF}
  logic [7:0]         events;
  logic [7:0]         irq_enable;
  geom_t              geometry;
  logic [STATE_W-1:0] status;         // last status word received
  logic               write_ok;
  logic               cmd_write;
  logic [7:0]         events_set;
  logic [7:0]         events_clear;

  assign write_ok = access && apb_pwrite && !apb_pslverr;
  assign cmd_write = write_ok && is_cmd;

  always_comb begin
    read_value = '0;
    case (index)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value[1:0] = cmd_fields;
      10'h002: read_value[15:0] = {status[12:1], 1'b0, core_reset_pclk, pending, status[0]};
      10'h003: read_value[7:0] = events;
      10'h004: read_value[7:0] = irq_enable;
      10'h008: read_value = geometry.t0;
      10'h009: read_value = geometry.tx;
      10'h00A: read_value = geometry.ty;
      10'h00B: read_value = geometry.d0;
      10'h00C: read_value = geometry.dx;
      10'h00D: read_value = geometry.dy;
      10'h00E: read_value = geometry.z0;
      10'h00F: read_value = geometry.v0;
      10'h010: read_value[23:0] = geometry.zp;
      10'h011: read_value[15:0] = geometry.amp;
      default: read_value = '0;
    endcase
  end

  // Response is formed in the setup phase, or in an access phase still
  // waiting on pready after reset, so pready can stay high.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b1;
      if (setup) begin
        apb_pslverr <= apb_pwrite ? write_error : read_error;
      end else begin
        apb_pslverr <= 1'b0;
      end
      if (setup && !apb_pwrite) begin
        apb_prdata <= read_error ? 32'd0 : read_value;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      cmd_fields <= '0;
      irq_enable <= '0;
      geometry <= '0;
    end else if (write_ok) begin
      case (index)
        10'h001: cmd_fields <= apb_pwdata[1:0];
        10'h004: irq_enable <= apb_pwdata[7:0];
        10'h008: geometry.t0 <= apb_pwdata;
        10'h009: geometry.tx <= apb_pwdata;
        10'h00A: geometry.ty <= apb_pwdata;
        10'h00B: geometry.d0 <= apb_pwdata;
        10'h00C: geometry.dx <= apb_pwdata;
        10'h00D: geometry.dy <= apb_pwdata;
        10'h00E: geometry.z0 <= apb_pwdata;
        10'h00F: geometry.v0 <= apb_pwdata;
        10'h010: geometry.zp <= apb_pwdata[23:0];
        10'h011: geometry.amp <= apb_pwdata[15:0];
        default: ;
      endcase
    end
  end

  // COMMAND REQUEST
  logic cmd_live;           // a command was pending in the previous cycle
  logic core_reset_seen;

  assign pending = cmd_req ^ status[13];

  always_ff @(posedge pclk) begin
    if (handshake_reset_pclk) begin
      cmd_req <= 1'b0;
    end else if (cmd_write) begin
      cmd_req <= !cmd_req;
    end
  end

  // A command is dropped when the core reset arrives while it is pending,
  // or lands in the cycle of its own write. A write completed on the edge
  // where the reset arrives is pending only from that edge, and the
  // handshake reset clears it on the next, so pending counts as well.
  logic cmd_drop;

  assign cmd_drop = core_reset_pclk && (((cmd_live || pending) && !core_reset_seen) || cmd_write);

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      cmd_live <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      cmd_live <= pending;
      core_reset_seen <= core_reset_pclk;
    end
  end

  // STATUS RECEIVE
  logic               status_req_pclk;
  logic               status_capture;
  logic [WORD_W-1:0]  status_word;    // core's held word, stable while requested

  cdc_sync #(.W(1)) u_status_req_sync (
    .clk (pclk),
    .rst (handshake_reset_pclk),
    .d   (status_req),
    .q   (status_req_pclk)
  );

  assign status_capture = status_req_pclk != status_ack;

  always_ff @(posedge pclk) begin
    if (handshake_reset_pclk) begin
      status_ack <= 1'b0;
      status <= '0;
    end else if (status_capture) begin
      status_ack <= !status_ack;
      status <= status_word[STATE_W-1:0];
    end
  end

  // EVENTS AND IRQ
  // A W1C write never clears an event arriving in the same cycle.
  always_comb begin
    events_set = '0;
    if (status_capture && !handshake_reset_pclk) begin
      events_set = {status_word[WORD_W-1 -: 4], status_word[STATE_W + 2], 1'b0, status_word[STATE_W +: 2]};
    end
    events_set[2] = cmd_drop;
    events_clear = (write_ok && is_events) ? apb_pwdata[7:0] : 8'd0;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      events <= '0;
      irq <= 1'b0;
    end else begin
      events <= (events & ~events_clear) | events_set;
      irq <= |(events & irq_enable);
    end
  end

  // COMMAND TAKE
  // Command fields and geometry are held by pslverr from the CMD write
  // until the acknowledge returns, so the core reads them in place.
  logic cmd_req_clk;

  cdc_sync #(.W(1)) u_cmd_req_sync (
    .clk (clk),
    .rst (handshake_reset_clk),
    .d   (cmd_req),
    .q   (cmd_req_clk)
  );

  assign cmd_valid = cmd_req_clk != cmd_ack && !handshake_reset_clk;
  assign cmd_buf = cmd_fields[0];
  assign cmd_release = cmd_fields[1];
  assign cmd_geom = geometry;

  always_ff @(posedge clk) begin
    if (handshake_reset_clk) begin
      cmd_ack <= 1'b0;
    end else if (cmd_take) begin
      cmd_ack <= !cmd_ack;
    end
  end

  // STATUS SEND
  // The word is held until acknowledged. The next word then carries the
  // newest state and every event gathered meanwhile.
  logic [STATE_W-1:0] state_now;
  logic [STATE_W-1:0] state_sent;
  logic [6:0]         events_held;
  logic [6:0]         events_now;
  logic               status_ack_clk;
  logic               resend;
  logic               status_send;

  assign state_now = {cmd_ack, pass_count, buf_state[1], buf_state[0], busy};
  assign events_now = {lane_status, tau_sat, frame_err, pass_done};
  assign status_send = status_req == status_ack_clk && !handshake_reset_clk
                       && (resend || state_now != state_sent || events_held != 7'd0);

  cdc_sync #(.W(1)) u_status_ack_sync (
    .clk (clk),
    .rst (handshake_reset_clk),
    .d   (status_ack),
    .q   (status_ack_clk)
  );

  always_ff @(posedge clk) begin
    if (handshake_reset_clk) begin
      status_req <= 1'b0;
      resend <= 1'b1;
    end else if (status_send) begin
      status_req <= !status_req;
      resend <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_word <= {events_held, state_now};
      state_sent <= state_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events_held <= '0;
    end else if (status_send) begin
      events_held <= events_now;
    end else begin
      events_held <= events_held | events_now;
    end
  end

endmodule
