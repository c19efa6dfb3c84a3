// Pop side of one lane: one grant a cycle from the due set or the drain slot
//
// When both sources have work they take turns, the one that did not serve the
// previous pop going first. The popped grant lands in the head register, which
// is offered to the merge; the head register refills in the cycle the merge
// takes it. A dead calendar entry is popped like any other but releases nothing.
// A head loaded at the last edge also takes the retransmit mark of an ack whose
// grant step did not see the pop, which comes from grant stages 5 and 6.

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

  // retransmit marks of the grant stages
  input  logic        mark5_valid,
  input  logic [7:0]  mark5_flow,
  input  logic        mark6_valid,
  input  logic [7:0]  mark6_flow,

  // head register
  output logic        head_valid,
  output logic [7:0]  head_flow,
  output logic [2:0]  head_segs,
  output logic        head_retx_marked,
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
      head_sched_time <= drain_time;
      head_stamp <= now;
    end
  end

  // late retransmit marks
  // The grant step of an ack accepted at edge k sees pops up to edge k + 3, and
  // its mark reaches the flags at edge k + 6, where a pop in that cycle still
  // forwards it. A head popped at k + 4 meets the mark in stage 5 in the cycle
  // after its load, and one popped at k + 5 meets it in stage 6. A head loaded
  // earlier was seen by the step, so the mark belongs to a newer grant.
  logic head_retx;
  logic head_fresh;
  logic head_mark;

  always_ff @(posedge clk) begin
    head_fresh <= head_load;
  end

  assign head_mark = head_fresh && ((mark5_valid && (mark5_flow == head_flow)) || (mark6_valid && (mark6_flow == head_flow)));
  assign head_retx_marked = head_retx || head_mark;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_retx <= pop_retx;
    end else if (head_mark) begin
      head_retx <= 1'b1;
    end
  end

endmodule
