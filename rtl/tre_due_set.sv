// Due set of one lane and the calendar state of every flow
//
// A flow whose grant is due at once sets its due bit, and a round-robin pick
// offers the first due flow at or after the pointer. The queued bit marks a
// flow with an entry in the calendar; a close turns it into dead, and the pop
// side drops a dead entry when it reaches the drain slot. In one cycle a
// schedule request or a pop takes effect before a close of the same flow. The
// pick and the dead flag of the calendar's head entry are registers loaded
// with what a plain search of the next state would give.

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

  // calendar entry at the pop side, and the ones it can offer after this
  // edge: from a copy filled at the edge, or from the copy it holds
  input  logic [7:0] cal_flow,
  input  logic       cal_fill,
  input  logic [7:0] cal_flow_filled,
  input  logic [7:0] cal_flow_held,
  output logic       cal_dead,
  input  logic       cal_take
);

  localparam int FLOWS = 256;

  logic [FLOWS-1:0] due;
  logic [FLOWS-1:0] queued;
  logic [FLOWS-1:0] dead;
  logic [7:0]       pointer;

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
  logic [FLOWS-1:0] offered;
  logic [FLOWS-1:0] due_taken;
  logic [FLOWS-1:0] cal_taken;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      open_hit[flow] = cmd_open && (cmd_flow == 8'(flow));
      close_hit[flow] = cmd_close && (cmd_flow == 8'(flow));
      due_hit[flow] = sch_to_due && (sch_flow == 8'(flow));
      queue_hit[flow] = sch_to_calendar && (sch_flow == 8'(flow));
      offered[flow] = due_flow == 8'(flow);
      cal_taken[flow] = cal_take && (cal_flow == 8'(flow));
    end
  end

  assign due_taken = offered & {FLOWS{due_take}};

  logic [FLOWS-1:0] dead_or_closing;
  logic [FLOWS-1:0] dead_next;

  assign dead_or_closing = dead | (close_hit & queued);
  assign dead_next = (dead_or_closing & ~cal_taken) | (close_hit & queue_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= '0;
      queued <= '0;
      dead <= '0;
    end else begin
      due <= ~close_hit & (open_hit | due_hit | (due & ~due_taken));
      queued <= ~close_hit & (queue_hit | (queued & ~cal_taken));
      dead <= dead_next;
    end
  end

  // next pick
  // Rest is the first flow after the offered one in the due set as this
  // cycle's command leaves it, with the offered flow itself left out. It is
  // the next pick when the offered flow is taken or closed, because no flow
  // between the pointer and the offered one is due.
  logic [FLOWS-1:0] kept;
  logic             open_set;
  logic             close_offered;
  logic             rest_valid;
  logic [7:0]       rest_flow;

  assign open_set = cmd_open && !cmd_close;
  assign close_offered = cmd_close && (cmd_flow == due_flow);
  assign kept = ~close_hit & (open_hit | (due & ~offered));

  tre_find_next #(
    .WIDTH (FLOWS),
    .GROUP (16),
    .AFTER (1)
  ) rest_pick (
    .bits  (kept),
    .start (due_flow),
    .found (rest_valid),
    .index (rest_flow)
  );

  // The schedule request settles too late to join the search. Instead we
  // test beside the search whether kept has a flow between the offered flow
  // and the scheduled one, by the group summaries and the two end words.
  logic [3:0]  offered_group;
  logic [3:0]  offered_bit;
  logic [3:0]  schedule_group;
  logic [3:0]  schedule_bit;
  logic [15:0] group_any;
  logic [15:0] offered_word;
  logic [15:0] schedule_word;
  logic [15:0] above_offered;
  logic [15:0] below_schedule;
  logic [15:0] group_between;
  logic        schedule_first;

  assign offered_group = due_flow[7:4];
  assign offered_bit = due_flow[3:0];
  assign schedule_group = sch_flow[7:4];
  assign schedule_bit = sch_flow[3:0];
  assign above_offered = 16'hFFFF << offered_bit << 1;
  assign below_schedule = ~(16'hFFFF << schedule_bit);

  always_comb begin
    offered_word = '0;
    schedule_word = '0;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |kept[group*16 +: 16];
      offered_word = offered_word | (kept[group*16 +: 16] & {16{offered_group == 4'(group)}});
      schedule_word = schedule_word | (kept[group*16 +: 16] & {16{schedule_group == 4'(group)}});
      if (offered_group < schedule_group) begin
        group_between[group] = (4'(group) > offered_group) && (4'(group) < schedule_group);
      end else begin
        group_between[group] = (4'(group) > offered_group) || (4'(group) < schedule_group);
      end
    end
    if ((offered_group == schedule_group) && (offered_bit < schedule_bit)) begin
      schedule_first = (offered_word & above_offered & below_schedule) == 16'd0;
    end else begin
      schedule_first = ((offered_word & above_offered) == 16'd0)
                    && ((group_any & group_between) == 16'd0)
                    && ((schedule_word & below_schedule) == 16'd0);
    end
  end

  // Unsigned compare as a prefix tree.
  function automatic logic below(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] less;
    logic [7:0] equal;
    less = ~left & right;
    equal = ~(left ^ right);
    for (int span = 1; span < 8; span = span * 2) begin
      for (int bit_index = 0; bit_index + span < 8; bit_index = bit_index + 2 * span) begin
        less[bit_index] = less[bit_index + span] | (equal[bit_index + span] & less[bit_index]);
        equal[bit_index] = equal[bit_index + span] & equal[bit_index];
      end
    end
    return less[0];
  endfunction

  // True when flow a comes before flow b in round-robin order from start.
  function automatic logic earlier(input logic [7:0] a, input logic [7:0] b, input logic [7:0] start);
    logic a_wrapped;
    logic b_wrapped;
    a_wrapped = below(a, start);
    b_wrapped = below(b, start);
    if (a_wrapped != b_wrapped) begin
      return b_wrapped;
    end
    return below(a, b);
  endfunction

  // Without a take the pick stays on the offered flow unless an open lands
  // ahead of it or it is closed. A closed pick moves to rest, unless the
  // scheduled flow lies between the pointer and the closed one.
  logic       schedule_set;
  logic       stay_valid;
  logic [7:0] stay_flow;
  logic       schedule_first_stay;
  logic       schedule_in_gap;
  logic       next_valid;
  logic [7:0] next_flow;

  assign schedule_set = sch_to_due && !(cmd_close && (cmd_flow == sch_flow));

  always_comb begin
    if (open_set && (!due_valid || earlier(cmd_flow, due_flow, pointer))) begin
      stay_valid = 1'b1;
      stay_flow = cmd_flow;
    end else begin
      stay_valid = due_valid;
      stay_flow = due_flow;
    end
  end

  assign schedule_first_stay = !stay_valid || earlier(sch_flow, stay_flow, pointer);
  assign schedule_in_gap = !earlier(due_flow, sch_flow, pointer);

  always_comb begin
    if (due_take || close_offered) begin
      next_valid = rest_valid || schedule_set;
      if (schedule_set && (schedule_first || (!due_take && schedule_in_gap))) begin
        next_flow = sch_flow;
      end else begin
        next_flow = rest_flow;
      end
    end else begin
      next_valid = stay_valid || schedule_set;
      if (schedule_set && schedule_first_stay) begin
        next_flow = sch_flow;
      end else begin
        next_flow = stay_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_valid <= 1'b0;
      due_flow <= 8'd0;
    end else begin
      due_valid <= next_valid;
      due_flow <= next_flow;
    end
  end

  // dead flag of the calendar's next head entry
  // The flag is read for both candidates, because the fill is known late.
  // The pop and the schedule request of this cycle are applied after the
  // read, by compares.
  function automatic logic dead_after(input logic [7:0] flow);
    logic popped;
    logic closed_queued;
    popped = cal_take && (cal_flow == flow);
    closed_queued = cmd_close && (cmd_flow == flow) && sch_to_calendar && (sch_flow == flow);
    return (dead_or_closing[flow] && !popped) || closed_queued;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      cal_dead <= 1'b0;
    end else if (cal_fill) begin
      cal_dead <= dead_after(cal_flow_filled);
    end else begin
      cal_dead <= dead_after(cal_flow_held);
    end
  end

  // lookups
  assign sch_dead = dead[sch_flow];

  // The registered picks must equal the plain searches of the current state.
  logic       search_valid;
  logic [7:0] search_flow;

  tre_find_next #(
    .WIDTH (FLOWS),
    .GROUP (16)
  ) search (
    .bits  (due),
    .start (pointer),
    .found (search_valid),
    .index (search_flow)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      pick_equals_search: assert ((due_valid == search_valid) && (due_flow == search_flow));
      head_dead_equals_read: assert (cal_dead == dead[cal_flow]);
    end
  end

  // A flow with a dead entry sends its grants to the due set, so it never
  // has a second calendar entry whose queued flag the dead pop would clear.
  always_ff @(posedge clk) begin
    if (!rst) begin
      dead_never_queued: assert ((dead & queued) == '0);
    end
  end

endmodule
