// Pop side of one lane: one grant a cycle from the due set or the drain slot
//
// When both sources have work they take turns, the one that did not serve the
// previous pop going first. The popped grant lands in the head register, which
// is offered to the merge; the head register refills in the cycle the merge
// takes it. A dead calendar entry is popped like any other but releases nothing.

module tre_lane_pop (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] now,
  input  logic [31:0] drain_time,

  // sources
  input  logic        due_valid,
  input  logic [7:0]  due_flow,
  output logic        due_take,
  input  logic        cal_valid,
  input  logic [7:0]  cal_flow,
  input  logic        cal_dead,
  output logic        cal_take,

  // flow flags
  output logic        pop_valid,
  output logic [7:0]  pop_flow,
  output logic        pop_release,
  input  logic [2:0]  pop_gsize,
  input  logic        pop_retx,

  // head register
  output logic        head_valid,
  output logic [7:0]  head_flow,
  output logic [2:0]  head_segs,
  output logic        head_retx,
  output logic [31:0] head_sched_time,
  output logic [31:0] head_stamp,
  input  logic        head_take
);

  // source choice
  logic prefer_calendar;
  logic from_calendar;
  logic pop_enable;

  assign from_calendar = cal_valid && (!due_valid || prefer_calendar);
  assign pop_enable = !head_valid || head_take;
  assign due_take = pop_enable && due_valid && !from_calendar;
  assign cal_take = pop_enable && from_calendar;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_calendar <= 1'b0;
    end else if (pop_valid) begin
      prefer_calendar <= !from_calendar;
    end
  end

  // flags
  assign pop_valid = due_take || cal_take;
  assign pop_flow = from_calendar ? cal_flow : due_flow;
  assign pop_release = !from_calendar || !cal_dead;

  // head register
  logic head_load;

  assign head_load = pop_valid && pop_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (pop_enable) begin
      head_valid <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_flow <= pop_flow;
      head_segs <= pop_gsize;
      head_retx <= pop_retx;
      head_sched_time <= drain_time;
      head_stamp <= now;
    end
  end

endmodule
