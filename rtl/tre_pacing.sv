// Pacing interval and next-send time
//
// The interval is srtt times a table reciprocal of the window, times the
// granted bytes, shifted by the window's leading-one position and the RTT
// unit. Both 16x16 multiplies are split into two 16x8 halves over two
// cycles. The cycle-11 loop takes the next-send time left by the previous
// ack of the flow, moves it up to now if it is stale or past, and adds the
// interval; outside OPEN it runs on slot numbers below the recover point.

module tre_pacing
  import tre_pkg::*;
(
  input  logic        clk,

  // cycle 6
  input  logic [19:0] window,
  input  logic [15:0] srtt,

  // cycle 8
  input  logic [2:0]  segs,
  input  logic [19:0] mss1,
  input  logic [19:0] mss2,
  input  logic [19:0] mss3,
  input  logic [19:0] mss4,

  // cycle 10
  input  logic [3:0]  rtt_shift,

  // cycle 11
  input  logic        follow,
  input  logic [31:0] view_next_send,
  input  logic [1:0]  view_phase,
  input  logic        view_stale,
  input  logic [1:0]  view_age,
  input  logic [1:0]  phase,
  input  logic [19:0] recover,
  input  logic        leave,
  input  logic        paced,
  input  logic [31:0] now,
  input  logic [4:0]  slot_shift_now,
  input  logic [4:0]  slot_shift_own,
  input  logic [4:0]  slot_shift_ahead,
  output logic        stale_next,
  output logic        age_clear,
  output logic [31:0] next_send,
  output logic        next_send_stale,
  output logic [15:0] slot
);

  // reciprocal table, 2^21 / (64 + index)
  function automatic logic [15:0] reciprocal_entry(int index);
    return 16'((32'd1 << 21) / (32'd64 + 32'(index)));
  endfunction

  logic [15:0] reciprocal_table [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      reciprocal_table[index] = reciprocal_entry(index);
    end
  end

  // cycle 6: leading one and reciprocal lookup
  logic [4:0]  lead;
  logic [25:0] aligned;
  logic [5:0]  fraction;

  always_comb begin
    lead = 5'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (window[bit_index]) begin
        lead = bit_index[4:0];
      end
    end
  end

  assign aligned = {window, 6'd0} >> lead;
  assign fraction = aligned[5:0];

  logic [15:0] reciprocal_held;
  logic [15:0] srtt_held;
  logic [4:0]  lead_held [3];

  always_ff @(posedge clk) begin
    reciprocal_held <= reciprocal_table[fraction];
    srtt_held <= srtt;
    lead_held[0] <= lead;
    for (int stage = 1; stage < 3; stage++) begin
      lead_held[stage] <= lead_held[stage - 1];
    end
  end

  // cycles 7 and 8: srtt times reciprocal
  logic [23:0] first_low;
  logic [23:0] first_high;
  logic [31:0] first_product;
  logic [15:0] first_scaled;
  logic [15:0] granted_bytes;

  always_ff @(posedge clk) begin
    first_low <= srtt_held * reciprocal_held[7:0];
    first_high <= srtt_held * reciprocal_held[15:8];
  end

  assign first_product = {8'd0, first_low} + {first_high, 8'd0};

  always_comb begin
    case (segs)
      3'd1: granted_bytes = mss1[15:0];
      3'd2: granted_bytes = mss2[15:0];
      3'd3: granted_bytes = mss3[15:0];
      3'd4: granted_bytes = mss4[15:0];
      default: granted_bytes = 16'd0;
    endcase
  end

  logic [15:0] bytes_held;

  always_ff @(posedge clk) begin
    first_scaled <= first_product[31:16];
    bytes_held <= granted_bytes;
  end

  // cycles 9 and 10: times granted bytes, then scaled
  logic [23:0] second_low;
  logic [23:0] second_high;
  logic [31:0] second_product;
  logic signed [6:0] scale;
  logic [4:0]  scale_negated;
  logic        scale_left;
  logic [4:0]  left_shift;
  logic [4:0]  right_shift;
  logic [31:0] overflow_mask;
  logic [31:0] interval;
  logic [31:0] interval_held;

  always_ff @(posedge clk) begin
    second_low <= first_scaled * bytes_held[7:0];
    second_high <= first_scaled * bytes_held[15:8];
  end

  // Shift amounts and the overflow mask are set up from the leading one a
  // cycle early, so that cycle 10 holds only the add, the shift and the
  // saturation.
  assign scale = $signed({3'd0, rtt_shift}) + 7'sd1 - $signed({2'd0, lead_held[2]});
  assign scale_negated = 5'(-scale);

  always_ff @(posedge clk) begin
    scale_left <= scale >= 0;
    left_shift <= (scale >= 0) ? scale[4:0] : 5'd0;
    right_shift <= (scale >= 0) ? 5'd0 : scale_negated;
    overflow_mask <= (scale >= 0) ? ~(32'hFFFF_FFFF >> scale[4:0]) : 32'd0;
  end

  assign second_product = {8'd0, second_low} + {second_high, 8'd0};

  always_comb begin
    if (scale_left) begin
      interval = ((second_product & overflow_mask) != '0) ? 32'hFFFF_FFFF : second_product << left_shift;
    end else begin
      interval = second_product >> right_shift;
    end
  end

  always_ff @(posedge clk) begin
    interval_held <= interval;
  end

  // cycle 11: next-send loop
  // The step is worked out both from the next-send view carried by this
  // entry and from the result the loop left one cycle ago, and the follow
  // select picks one at the end. We take the slot width as it stands rather
  // than from a register set up a cycle early, since a width change must
  // reach the step in the same cycle as now.
  //
  // Every select below whose inputs are adds or shifts is an AND-OR. Yosys
  // merges arithmetic behind a plain multiplexer and moves the select ahead
  // of it, which put the time compare in series with the interval add and
  // the follow select ahead of both.
  logic [1:0]  next_send_phase;
  logic        next_send_age_clear;
  logic [1:0]  source_phase;
  logic        entry;
  logic [15:0] now_slot;
  logic [3:0]  now_slot_high_next;
  logic [31:0] now_next;
  logic [31:0] slot_low_mask;
  logic [11:0] interval_shifted;
  logic        interval_rest;
  logic [11:0] now_slot_next;
  logic        own_too_old;
  logic        ahead_too_old;
  logic [47:0] own_step;
  logic [47:0] ahead_step;
  logic [47:0] step;

  // a + b + carry, with the carry in below bit 0 of one add
  function automatic logic [11:0] add_with_carry(logic [11:0] a, logic [11:0] b, logic carry);
    logic [12:0] sum;
    sum = {a, 1'b1} + {b, carry};
    return sum[12:1];
  endfunction

  function automatic logic [11:0] pick12(logic select, logic [11:0] chosen, logic [11:0] other);
    return (chosen & {12{select}}) | (other & {12{!select}});
  endfunction

  function automatic logic [15:0] pick16(logic select, logic [15:0] chosen, logic [15:0] other);
    return (chosen & {16{select}}) | (other & {16{!select}});
  endfunction

  function automatic logic [31:0] pick32(logic select, logic [31:0] chosen, logic [31:0] other);
    return (chosen & {32{select}}) | (other & {32{!select}});
  endfunction

  function automatic logic [47:0] pick48(logic select, logic [47:0] chosen, logic [47:0] other);
    return (chosen & {48{select}}) | (other & {48{!select}});
  endfunction

  assign now_slot = 16'(now >> slot_shift_now);
  assign now_slot_high_next = now_slot[15:12] + 4'd1;
  assign now_next = now + interval_held;

  // The interval in slots is rounded up by shifting first and adding one,
  // as the carry of the slot add, when a shifted-out bit is set.
  assign slot_low_mask = ~(32'hFFFF_FFFF << slot_shift_now);
  assign interval_shifted = 12'(interval_held >> slot_shift_now);
  assign interval_rest = (interval_held & slot_low_mask) != '0;
  assign now_slot_next = add_with_carry(now_slot[11:0], interval_shifted, interval_rest);

  // next send and slot number from one base time
  function automatic logic [47:0] advance(logic [31:0] base_time, logic [4:0] base_shift, logic [1:0] base_phase, logic too_old);
    logic [31:0] time_ahead;
    logic [31:0] time_next;
    logic [15:0] base_shifted;
    logic [11:0] base_slot;
    logic [12:0] slot_ahead;
    logic [11:0] base_slot_next;
    logic        from_now;
    logic        entry_from_now;
    logic        slot_from_now;
    logic [31:0] open_next;
    logic [15:0] open_slot;
    logic [11:0] held_slot_next;
    logic [15:0] held_slot_ahead;
    logic [15:0] held_slot;
    time_ahead = base_time - now;
    time_next = base_time + interval_held;
    base_shifted = 16'(base_time >> base_shift);
    from_now = too_old || time_ahead[31];
    base_slot = pick12(base_phase == PHASE_OPEN, base_shifted[11:0], base_time[11:0]);
    slot_ahead = {1'b0, base_slot} - {1'b0, now_slot[11:0]};
    // On entry from OPEN the stored next send is a time, so the OPEN rule's
    // test applies to it as well: one behind now starts from now's slot.
    entry_from_now = (base_phase == PHASE_OPEN) && time_ahead[31];
    slot_from_now = too_old || slot_ahead[11] || entry_from_now;
    base_slot_next = add_with_carry(base_slot, interval_shifted, interval_rest);

    // open: times in ticks
    open_next = pick32(from_now, now_next, time_next);
    open_next = pick32(paced, open_next, base_time);
    open_slot = pick16(from_now, now_slot, base_shifted);

    // recovery and ECN reduction: slot numbers below the recover point
    // The slot is now_slot plus slot_ahead: its low bits are base_slot,
    // and its high bits take one more when the subtract borrowed.
    held_slot_next = pick12(slot_from_now, now_slot_next, base_slot_next);
    held_slot_next = pick12(paced, held_slot_next, pick12(entry_from_now || too_old && (base_phase == PHASE_OPEN), now_slot[11:0], base_slot));
    held_slot_ahead = {slot_ahead[12] ? now_slot_high_next : now_slot[15:12], base_slot};
    held_slot = pick16(slot_from_now, now_slot, held_slot_ahead);

    return pick48(phase == PHASE_OPEN, {open_slot, open_next}, {held_slot, recover, held_slot_next});
  endfunction

  // A paced grant and an entry to RECOVERY or CWR from OPEN both write a
  // fresh next send, so both clear the age, also for a following entry.
  assign source_phase = follow ? next_send_phase : view_phase;
  assign entry = (phase != PHASE_OPEN) && (source_phase == PHASE_OPEN);
  assign age_clear = paced || entry;

  assign own_too_old = view_stale || leave || view_age[1];
  assign ahead_too_old = next_send_stale || leave || (view_age[1] && !next_send_age_clear);
  assign own_step = advance(view_next_send, slot_shift_own, view_phase, own_too_old);
  assign ahead_step = advance(next_send, slot_shift_ahead, next_send_phase, ahead_too_old);
  assign step = pick48(follow, ahead_step, own_step);
  assign stale_next = paced ? 1'b0 : ((follow ? next_send_stale : view_stale) || leave);

  always_ff @(posedge clk) begin
    next_send_phase <= phase;
    next_send_stale <= stale_next;
    next_send_age_clear <= age_clear;
    next_send <= step[31:0];
    slot <= step[47:32];
  end

endmodule
