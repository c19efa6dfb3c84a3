// Due set of one lane and the calendar state of every flow
//
// A flow whose grant is due at once sets its due bit, and a round-robin pick
// offers the first due flow at or after the pointer every cycle. The queued bit
// marks a flow with an entry in the calendar; a close turns it into dead, and
// the pop side drops a dead entry when it reaches the drain slot. In one cycle
// a schedule request or a pop takes effect before a close of the same flow.

module tre_due_set (
  input  logic       clk,
  input  logic       rst,

  // commands
  input  logic       cmd_open,
  input  logic       cmd_close,
  input  logic [7:0] cmd_flow,

  // schedule request
  input  logic [7:0] sch_flow,
  output logic       sch_dead,
  input  logic       sch_to_due,
  input  logic       sch_to_calendar,

  // round-robin pick
  output logic       due_valid,
  output logic [7:0] due_flow,
  input  logic       due_take,

  // calendar entry at the pop side
  input  logic [7:0] cal_flow,
  output logic       cal_dead,
  input  logic       cal_take
);

  localparam int FLOWS = 256;

  logic [FLOWS-1:0] due;
  logic [FLOWS-1:0] queued;
  logic [FLOWS-1:0] dead;
  logic [7:0]       pointer;

  // pick
  tre_find_next #(
    .WIDTH (FLOWS),
    .GROUP (16)
  ) pick (
    .bits  (due),
    .start (pointer),
    .found (due_valid),
    .index (due_flow)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 8'd0;
    end else if (due_take) begin
      pointer <= due_flow + 8'd1;
    end
  end

  // per-flow updates
  logic [FLOWS-1:0] open_hit;
  logic [FLOWS-1:0] close_hit;
  logic [FLOWS-1:0] due_hit;
  logic [FLOWS-1:0] queue_hit;
  logic [FLOWS-1:0] due_taken;
  logic [FLOWS-1:0] cal_taken;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      open_hit[flow] = cmd_open && (cmd_flow == 8'(flow));
      close_hit[flow] = cmd_close && (cmd_flow == 8'(flow));
      due_hit[flow] = sch_to_due && (sch_flow == 8'(flow));
      queue_hit[flow] = sch_to_calendar && (sch_flow == 8'(flow));
      due_taken[flow] = due_take && (due_flow == 8'(flow));
      cal_taken[flow] = cal_take && (cal_flow == 8'(flow));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= '0;
      queued <= '0;
      dead <= '0;
    end else begin
      due <= ~close_hit & (open_hit | due_hit | (due & ~due_taken));
      queued <= ~close_hit & (queue_hit | (queued & ~cal_taken));
      dead <= (dead & ~cal_taken) | (close_hit & (queue_hit | (queued & ~cal_taken)));
    end
  end

  // lookups
  assign sch_dead = dead[sch_flow];
  assign cal_dead = dead[cal_flow];

endmodule
