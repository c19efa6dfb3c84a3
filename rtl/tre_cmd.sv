// Flow open and close commands from the north edge.
// One command is held at a time. The held flow goes to every lane, which
// return its open flag and whether an ack of it is still between stages 3
// and 12; both are registered here before the decision. A close acts at
// once; an open waits until the flow has drained from the lane, which is
// safe on a registered view because no ack of a closed flow passes lookup.

module tre_cmd
  import tre_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [8:0]       cmd_flow,
  input  logic [1:0]       cmd_opcode,

  output logic [7:0]       lane_flow,
  output logic [LANES-1:0] lane_open,
  output logic [LANES-1:0] lane_close,
  input  logic [LANES-1:0] lane_flow_busy,
  input  logic [LANES-1:0] lane_flow_open,

  output logic             command_error
);

  typedef enum logic [1:0] {
    IDLE,
    LOOKUP,
    DECIDE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       accept;
  logic       held_lane;
  logic [1:0] held_opcode;
  logic       flow_open;
  logic       flow_busy;
  logic       lane_exists;
  logic       bad_command;
  logic       do_open;
  logic       do_close;

  assign accept = cmd_valid && cmd_ready;

  // port register
  always_ff @(posedge clk) begin
    if (accept) begin
      held_lane <= cmd_flow[8];
      lane_flow <= cmd_flow[7:0];
      held_opcode <= cmd_opcode;
    end
  end

  // flags of the held flow
  assign lane_exists = (held_lane == 1'b0) || (LANES > 1);

  always_ff @(posedge clk) begin
    if (lane_exists) begin
      flow_open <= lane_flow_open[LANES > 1 ? held_lane : 1'b0];
      flow_busy <= lane_flow_busy[LANES > 1 ? held_lane : 1'b0];
    end else begin
      flow_open <= 1'b0;
      flow_busy <= 1'b0;
    end
  end

  // decision
  assign bad_command = !lane_exists
                    || (held_opcode != CMD_OPEN && held_opcode != CMD_CLOSE)
                    || (held_opcode == CMD_OPEN && flow_open)
                    || (held_opcode == CMD_CLOSE && !flow_open);
  assign do_open = (state == DECIDE) && !bad_command && (held_opcode == CMD_OPEN) && !flow_busy;
  assign do_close = (state == DECIDE) && !bad_command && (held_opcode == CMD_CLOSE);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = LOOKUP;
        end
      end
      LOOKUP: begin
        state_next = DECIDE;
      end
      default: begin
        if (bad_command || do_open || do_close) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Ready is cleared as soon as the reset is asserted, so that no command
  // is taken on the first clock edge of a reset and then lost.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (state_next == IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      lane_open <= '0;
      lane_close <= '0;
      command_error <= 1'b0;
    end else begin
      state <= state_next;
      command_error <= (state == DECIDE) && bad_command;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_open[lane] <= do_open && (held_lane == 1'(lane));
        lane_close[lane] <= do_close && (held_lane == 1'(lane));
      end
    end
  end

endmodule
