// Calendar of one lane: 128 time slots of six flow entries in one macro
//
// Slot counts live in flip-flops, so an insert picks its slot from the counts
// alone and writes one entry by byte mask a cycle later. A slot count is the
// number of places handed out since the drain slot last passed that slot; it
// is cleared when the drain slot moves on. The pop side keeps copies of whole
// slots (a read in flight, the prefetched slot and the drain slot), and every
// write to a slot also goes into each copy of it, so a copy never misses an
// entry written after its read.

module tre_calendar (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] now,
  input  logic [4:0]  cfg_slot_shift,

  // schedule request, registered at the end of cycle 11
  input  logic        sch_valid,
  input  logic [7:0]  sch_flow,
  input  logic [15:0] sch_slot,
  input  logic        sch_due_now,
  input  logic        sch_open,
  input  logic        sch_dead,
  output logic        sch_to_due,
  output logic        sch_to_calendar,

  // drain slot entries for the pop side
  output logic        cal_valid,
  output logic [7:0]  cal_flow,
  output logic        cal_fill,
  output logic [7:0]  cal_flow_filled,
  output logic [7:0]  cal_flow_held,
  input  logic        cal_take,
  output logic [31:0] drain_time,

  // events
  output logic        ev_clamp,
  output logic        ev_back_spill
);

  localparam int SLOTS = 128;
  localparam int ENTRIES = 6;

  // drain slot and counts
  logic [31:0] drain_slot;
  logic [6:0]  drain_index;
  logic [6:0]  horizon_index;
  logic [6:0]  after_index;
  logic [2:0]  count [SLOTS];
  logic [SLOTS-1:0] not_full;
  logic [SLOTS-1:0] occupied;
  logic        write_valid;
  logic [6:0]  write_index;
  logic [15:0] write_group;
  logic [7:0]  write_bit;

  assign drain_index = drain_slot[6:0];

  // A count takes its insert in the cycle of the entry write, from the
  // registered choice, so no count waits for the search. The insert being
  // written is added back here: its slot is occupied, and full if it takes
  // the sixth place. The choice is also kept as a group and a bit within the
  // group, one-hot, so that each slot's match is one gate from registers.
  // The insert search reads its own copy of the choice, because the choice
  // registers also load the occupied flags, the counts and the write place.
  // The copy's bit is cleared without an insert and its group is not, so
  // each copy differs from its original only where the product is zero.
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] written_search;
  logic [15:0]      search_group;
  logic [7:0]       search_bit;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      written[slot] = write_group[slot / 8] && write_bit[slot % 8];
      written_search[slot] = search_group[slot / 8] && search_bit[slot % 8];
      not_full[slot] = !(count[slot][2] && (count[slot][1] || (count[slot][0] && written_search[slot])));
      occupied[slot] = (count[slot] != 3'd0) || written[slot];
    end
  end

  // slot width
  // Masks for the slot arithmetic are registered from the configuration, so
  // no compare waits for a variable shift. Slot numbers have 32 - W bits and
  // are compared modulo 2^(32 - W), which the 16-bit compare below covers
  // by taking the sign from bit min(15, 31 - W).
  logic [31:0] slot_mask;
  logic [15:0] distance_sign_bit;
  logic [15:0] distance_mask;

  always_ff @(posedge clk) begin
    slot_mask <= 32'hFFFF_FFFF << cfg_slot_shift;
    if (cfg_slot_shift > 5'd16) begin
      distance_sign_bit <= 16'h8000 >> (cfg_slot_shift - 5'd16);
      distance_mask <= 16'h7FFF >> (cfg_slot_shift - 5'd16);
    end else begin
      distance_sign_bit <= 16'h8000;
      distance_mask <= 16'h7FFF;
    end
  end

  // due or calendar
  // The request is compared with D without forming the difference, which
  // would put a 16-bit borrow chain ahead of the slot choice. The sign of
  // the difference is bit p of both operands and the borrow out of the bits
  // below it, and the difference reaches 128 unless its bits from 7 up are
  // zero, which is an equality with D or with D + 128 after the borrow out
  // of bits 6:0.
  function automatic logic is_below(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] less;
    logic [15:0] equal;
    less = ~left & right;
    equal = ~(left ^ right);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int bit_index = 0; bit_index + span < 16; bit_index = bit_index + 2 * span) begin
        less[bit_index] = less[bit_index + span] | (equal[bit_index + span] & less[bit_index]);
        equal[bit_index] = equal[bit_index + span] & equal[bit_index];
      end
    end
    return less[0];
  endfunction

  logic [15:0] drain_low;
  logic [15:0] drain_low_next;
  logic [15:0] differ;
  logic [15:0] differ_next;
  logic        low_borrow;
  logic        short_borrow;
  logic        behind;
  logic        reached;
  logic        near;
  logic        beyond;
  logic        accept;
  logic        insert;

  assign drain_low = drain_slot[15:0];
  assign drain_low_next = {drain_low[15:7] + 9'd1, drain_low[6:0]};
  assign differ = sch_slot ^ drain_low;
  assign differ_next = sch_slot ^ drain_low_next;
  assign low_borrow = is_below(sch_slot & distance_mask, drain_low & distance_mask);
  assign short_borrow = is_below({9'd0, sch_slot[6:0]}, {9'd0, drain_low[6:0]});
  assign behind = (|(differ & distance_sign_bit)) ^ low_borrow;
  assign reached = behind || ((differ & distance_mask) == 16'd0);
  assign near = short_borrow ? ((differ_next & distance_mask & 16'hFF80) == 16'd0)
                             : ((differ & distance_mask & 16'hFF80) == 16'd0);
  assign beyond = !behind && !near;
  assign accept = sch_valid && sch_open;
  assign sch_to_due = accept && (sch_due_now || sch_dead || reached);
  assign insert = accept && !(sch_due_now || sch_dead || reached);
  assign sch_to_calendar = insert;

  // forward spill from the requested slot to the horizon
  logic [6:0]  request_index;
  logic [6:0]  forward_index;
  logic [15:0] forward_group_hot;
  logic [7:0]  forward_bit_hot;
  logic        forward_in_range;

  assign request_index = sch_slot[6:0];

  tre_find_next #(
    .WIDTH (SLOTS),
    .GROUP (8)
  ) forward_search (
    .bits      (not_full),
    .start     (request_index),
    .found     (),
    .index     (forward_index),
    .group_hot (forward_group_hot),
    .bit_hot   (forward_bit_hot)
  );

  // The search wraps, so a hit past the horizon means the span is full. The
  // span is tested for a free slot beside the search, so that the choice does
  // not wait for a compare of the search result.
  logic [SLOTS-1:0] span;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (request_index <= horizon_index) begin
        span[slot] = (7'(slot) >= request_index) && (7'(slot) <= horizon_index);
      end else begin
        span[slot] = (7'(slot) >= request_index) || (7'(slot) <= horizon_index);
      end
    end
  end

  assign forward_in_range = |(not_full & span);

  // backward spill
  // When the forward span is full, every slot from the request up to the
  // horizon is full, so the nearest free slot below the request is the latest
  // free slot of the whole window. Searching the reversed vector from the
  // horizon finds it without waiting for the request.
  logic [SLOTS-1:0] not_full_reversed;
  logic             backward_found;
  logic [6:0]       backward_reversed;
  logic [6:0]       backward_index;
  logic [15:0]      backward_group_reversed;
  logic [7:0]       backward_bit_reversed;
  logic [15:0]      backward_group_hot;
  logic [7:0]       backward_bit_hot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_reverse
    assign not_full_reversed[slot] = not_full[SLOTS-1-slot];
  end

  tre_find_next #(
    .WIDTH (SLOTS),
    .GROUP (8)
  ) backward_search (
    .bits      (not_full_reversed),
    .start     (~horizon_index),
    .found     (backward_found),
    .index     (backward_reversed),
    .group_hot (backward_group_reversed),
    .bit_hot   (backward_bit_reversed)
  );

  assign backward_index = ~backward_reversed;

  for (genvar group = 0; group < 16; group++) begin : gen_backward_group
    assign backward_group_hot[group] = backward_group_reversed[15-group];
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_backward_bit
    assign backward_bit_hot[bit_index] = backward_bit_reversed[7-bit_index];
  end

  // slot choice
  logic       use_horizon;
  logic       use_forward;
  logic [6:0] target_index;

  assign use_horizon = beyond && not_full[horizon_index];
  assign use_forward = !beyond && forward_in_range;

  always_comb begin
    if (use_horizon) begin
      target_index = horizon_index;
    end else if (use_forward) begin
      target_index = forward_index;
    end else begin
      target_index = backward_index;
    end
  end

  // The choice registers take the searches' one-hot results, so that no
  // encode and decode lies between the search and the registers.
  logic        use_backward;
  logic [15:0] horizon_group_hot;
  logic [7:0]  horizon_bit_hot;
  logic [15:0] target_group_hot;
  logic [7:0]  target_bit_hot;

  assign use_backward = !use_horizon && !use_forward;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      horizon_group_hot[group] = horizon_index[6:3] == 4'(group);
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      horizon_bit_hot[bit_index] = horizon_index[2:0] == 3'(bit_index);
    end
  end

  assign target_group_hot = ({16{use_horizon}} & horizon_group_hot) | ({16{use_forward && !use_horizon}} & forward_group_hot) | ({16{use_backward}} & backward_group_hot);
  assign target_bit_hot = ({8{use_horizon}} & horizon_bit_hot) | ({8{use_forward && !use_horizon}} & forward_bit_hot) | ({8{use_backward}} & backward_bit_hot);

  // At most 256 entries wait against 762 places, so a free slot always exists.
  always_ff @(posedge clk) begin
    if (!rst && insert) begin
      free_slot_exists: assert (use_horizon || use_forward || backward_found);
    end
  end

  // entry write, one cycle after the choice
  logic [2:0] write_position;
  logic [7:0] write_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_group <= 16'd0;
      ev_clamp <= 1'b0;
      ev_back_spill <= 1'b0;
    end else begin
      write_valid <= insert;
      write_group <= {16{insert}} & target_group_hot;
      ev_clamp <= insert && beyond;
      ev_back_spill <= insert && !use_horizon && !use_forward;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= target_index;
    write_bit <= target_bit_hot;
    write_flow <= sch_flow;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_bit <= 8'd0;
    end else begin
      search_bit <= {8{insert}} & target_bit_hot;
    end
  end

  always_ff @(posedge clk) begin
    search_group <= target_group_hot;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      search_copy_agrees: assert (written_search == written);
      group_hot_agrees: assert (write_group == (write_valid ? (16'd1 << write_index[6:3]) : 16'd0));
    end
    if (!rst && write_valid) begin
      bit_hot_agrees: assert (write_bit == (8'd1 << write_index[2:0]));
    end
  end

  // The count of the written slot has not yet taken this entry, so it is
  // the entry's place.
  always_comb begin
    write_position = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_position = write_position | (written[slot] ? count[slot] : 3'd0);
    end
  end

  // drain slot
  // The drain slot is kept both as a slot number and as its start time
  // (D << W), each registered. The start time is compared with the start of
  // now's slot, so the advance test needs no shift, and it is the slot time
  // that the pop side hands out.
  logic [31:0] slot_now;
  logic [31:0] now_start;
  logic [31:0] drain_start;
  logic [31:0] drain_slot_next;
  logic [31:0] lead;
  logic        ahead;
  logic        calendar_empty;
  logic        drain_done;
  logic        jump;
  logic        advance;

  logic       drain_valid;
  logic [5:0] drain_live;
  logic [7:0] drain_entry [ENTRIES];

  assign slot_now = now >> cfg_slot_shift;
  assign now_start = now & slot_mask;
  assign lead = now_start - drain_start;
  assign ahead = !lead[31] && (now_start != drain_start);
  assign calendar_empty = !(|occupied);

  always_comb begin
    if (drain_valid) begin
      drain_done = drain_live == 6'd0;
    end else begin
      drain_done = !occupied[drain_index];
    end
  end

  // A slot width change carries D into the new unit. D keeps its place in
  // the calendar, its low seven bits, and takes the slot at or behind now's
  // slot in the new width that has that place, so that every queued entry
  // is reached in slot order within 127 slots. The width register copy below
  // marks the cycle of the change, in which D does not advance.
  logic [4:0]  slot_shift_seen;
  logic        width_change;
  logic        rebase;
  logic [31:0] drain_slot_rebased;
  logic [31:0] rebased_start;

  always_ff @(posedge clk) begin
    slot_shift_seen <= cfg_slot_shift;
  end

  assign width_change = cfg_slot_shift != slot_shift_seen;
  assign rebase = width_change && !jump;
  assign drain_slot_rebased = {slot_now[31:7] - 25'(drain_index > slot_now[6:0]), drain_index};
  assign rebased_start = drain_slot_rebased << cfg_slot_shift;

  // An empty calendar follows the time base directly, so the drain slot never
  // has to walk up from a stale value after reset or a slot width change.
  // A jump takes priority over a width change and an advance. Elsewhere
  // the advance is used alone, which keeps the insert off its fan-out: with
  // the calendar empty every count is zero and no copy is valid, so an
  // advance there clears nothing that is set.
  assign jump = calendar_empty && !insert;
  assign advance = drain_done && ahead && !width_change;

  // The slots just below and just above the drain slot are kept in their own
  // registers, because the insert and prefetch searches start from them.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_slot <= 32'd0;
      horizon_index <= 7'd127;
      after_index <= 7'd1;
    end else if (jump) begin
      drain_slot <= slot_now;
      horizon_index <= slot_now[6:0] - 7'd1;
      after_index <= slot_now[6:0] + 7'd1;
    end else if (rebase) begin
      drain_slot <= drain_slot_rebased;
    end else if (advance) begin
      drain_slot <= drain_slot_next;
      horizon_index <= drain_index;
      after_index <= after_index + 7'd1;
    end
  end

  // Every candidate start time is shifted from registers in parallel with
  // the choice. The width is the one the masks take at the same edge, so at
  // a width change the carried D << W and the masks change together.
  logic [31:0] hold_start;
  logic [31:0] next_start;

  assign drain_slot_next = drain_slot + 32'd1;
  assign hold_start = drain_slot << cfg_slot_shift;
  assign next_start = drain_slot_next << cfg_slot_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start <= 32'd0;
    end else if (jump) begin
      drain_start <= now & (32'hFFFF_FFFF << cfg_slot_shift);
    end else if (rebase) begin
      drain_start <= rebased_start;
    end else if (advance) begin
      drain_start <= next_start;
    end else begin
      drain_start <= hold_start;
    end
  end

  assign drain_time = drain_start;

  // counts
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        count[slot] <= 3'd0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (advance && (drain_index == 7'(slot))) begin
          count[slot] <= 3'd0;
        end else if (written[slot]) begin
          count[slot] <= count[slot] + 3'd1;
        end
      end
    end
  end

  // count check
  // The reference counts take each insert in the cycle of its choice, as the
  // counts did before they lagged by one cycle. They feed assertions only, so
  // synthesis drops them.
  logic [2:0] rule_count [SLOTS];
  logic [2:0] rule_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        rule_count[slot] <= 3'd0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (advance && (drain_index == 7'(slot))) begin
          rule_count[slot] <= 3'd0;
        end else if (insert && (target_index == 7'(slot))) begin
          rule_count[slot] <= rule_count[slot] + 3'd1;
        end
      end
    end
    rule_position <= rule_count[target_index];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        count_with_write: assert (count[slot] + 3'(written[slot]) == rule_count[slot]);
        full_seen: assert (not_full[slot] == !(rule_count[slot][2] && rule_count[slot][1]));
        occupied_seen: assert (occupied[slot] == (rule_count[slot] != 3'd0));
      end
      if (write_valid) begin
        place_of_write: assert (write_position == rule_position);
      end
      if (insert) begin
        outside_drain: assert (target_index != drain_index);
      end
    end
  end

  // macro
  logic        request_valid;
  logic [6:0]  request_slot;
  logic [63:0] read_word;
  logic [63:0] write_word;
  logic [63:0] write_mask;

  assign write_word = {16'd0, {ENTRIES{write_flow}}};

  always_comb begin
    write_mask = 64'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_mask[entry*8 +: 8] = {8{write_position == 3'(entry)}};
    end
  end

  tre_mem_128x64 slots (
    .clk     (clk),
    .rd_en   (request_valid),
    .rd_addr (request_slot),
    .rd_data (read_word),
    .wr_en   (write_valid),
    .wr_addr (write_index),
    .wr_data (write_word),
    .wr_mask (write_mask)
  );

  // The write port applies to every copy of the written slot in the same cycle.
  logic [5:0] write_live;

  always_comb begin
    write_live = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_live[entry] = write_valid && (write_position == 3'(entry));
    end
  end

  // read in flight
  // A read of the word being written returns nothing usable, so it is dropped
  // and issued again. A slot takes at most six writes before the drain slot
  // reaches it, which bounds the retries.
  logic       collision;
  logic       read_valid;
  logic [6:0] read_slot;
  logic [5:0] read_live;
  logic [2:0] request_count;
  logic [5:0] request_live;

  assign collision = write_valid && (write_index == request_slot);
  assign request_count = count[request_slot];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      request_live[entry] = request_count > 3'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid && !collision;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= request_slot;
    read_live <= request_live;
  end

  logic       read_hit;
  logic [5:0] landed_live;
  logic [7:0] landed_entry [ENTRIES];

  assign read_hit = write_index == read_slot;
  assign landed_live = read_live | (read_hit ? write_live : 6'd0);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_hit && write_live[entry]) begin
        landed_entry[entry] = write_flow;
      end else begin
        landed_entry[entry] = read_word[entry*8 +: 8];
      end
    end
  end

  // prefetched slot
  logic       prefetch_valid;
  logic [6:0] prefetch_slot;
  logic [5:0] prefetch_live;
  logic [7:0] prefetch_entry [ENTRIES];
  logic       prefetch_hit;
  logic [5:0] prefetch_live_now;
  logic [7:0] prefetch_entry_now [ENTRIES];

  assign prefetch_hit = write_index == prefetch_slot;
  assign prefetch_live_now = prefetch_live | (prefetch_hit ? write_live : 6'd0);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (prefetch_hit && write_live[entry]) begin
        prefetch_entry_now[entry] = write_flow;
      end else begin
        prefetch_entry_now[entry] = prefetch_entry[entry];
      end
    end
  end

  // drain slot copy
  // The head entry (take position, flow and valid) is registered from the
  // copy's next state. A write into a copy can become its head only when it
  // lands at or below the oldest live entry, so the head candidates compare
  // the write position with the registered head instead of waiting for the
  // write decode. The late fill and take only pick among the candidates.
  logic       drain_hit;
  logic       fill_at_advance;
  logic       fill_in_place;
  logic       drain_fill;
  logic [2:0] take_position;
  logic [5:0] take_select;
  logic       drain_write;
  logic       prefetch_write;
  logic [5:0] drain_rest;

  // The head candidates take the write's valid from a copy of write_valid.
  // Otherwise synthesis shares it with the macro's write mask, whose pins
  // load it heavily.
  logic head_write_valid;

  always_ff @(posedge clk) begin
    head_write_valid <= insert && !rst;
  end

  assign drain_hit = write_index == drain_index;
  assign fill_at_advance = advance && prefetch_valid && (prefetch_slot == after_index);
  assign fill_in_place = !drain_valid && prefetch_valid && (prefetch_slot == drain_index);
  assign drain_fill = fill_at_advance || fill_in_place;
  assign drain_write = head_write_valid && drain_hit;
  assign prefetch_write = head_write_valid && prefetch_hit;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      take_select[entry] = take_position == 3'(entry);
    end
  end

  assign drain_rest = drain_live & ~take_select;

  // oldest entry first
  function automatic logic [2:0] oldest(input logic [5:0] live);
    logic [2:0] position;
    position = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (live[entry]) begin
        position = 3'(entry);
      end
    end
    return position;
  endfunction

  logic       keep_valid;
  logic [2:0] keep_position;
  logic [7:0] keep_flow;
  logic       after_valid;
  logic [2:0] after_position;
  logic [7:0] after_flow;
  logic       fill_valid;
  logic [2:0] fill_position;
  logic [7:0] fill_flow;
  logic [2:0] rest_position;
  logic [2:0] prefetch_position;
  logic       drain_valid_next;
  logic [2:0] take_position_next;
  logic [7:0] cal_flow_next;
  logic       cal_valid_next;

  assign rest_position = oldest(drain_rest);
  assign prefetch_position = oldest(prefetch_live);

  // head without a take, after a take, and of a copy filled at this edge
  // A write takes the slot's next free place, above every entry that its
  // copies hold, so it becomes a copy's head only when the copy has no live
  // entry, and the candidates need no compare with the write place. A take
  // comes only from a valid head, so the entries left after it lie below the
  // write as well.
  always_comb begin
    keep_valid = 1'b1;
    if (drain_write && (drain_live == 6'd0)) begin
      keep_position = write_position;
      keep_flow = write_flow;
    end else if (drain_live != 6'd0) begin
      keep_position = take_position;
      keep_flow = cal_flow;
    end else begin
      keep_valid = 1'b0;
      keep_position = 3'd0;
      keep_flow = drain_entry[0];
    end

    after_valid = 1'b1;
    if (drain_write && (drain_rest == 6'd0)) begin
      after_position = write_position;
      after_flow = write_flow;
    end else if (drain_rest != 6'd0) begin
      after_position = rest_position;
      after_flow = drain_entry[rest_position];
    end else begin
      after_valid = 1'b0;
      after_position = 3'd0;
      after_flow = drain_entry[0];
    end

    fill_valid = 1'b1;
    if (prefetch_write && (prefetch_live == 6'd0)) begin
      fill_position = write_position;
      fill_flow = write_flow;
    end else if (prefetch_live != 6'd0) begin
      fill_position = prefetch_position;
      fill_flow = prefetch_entry[prefetch_position];
    end else begin
      fill_valid = 1'b0;
      fill_position = 3'd0;
      fill_flow = prefetch_entry[0];
    end
  end

  assign cal_fill = drain_fill;
  assign cal_flow_filled = fill_flow;
  assign cal_flow_held = cal_take ? after_flow : keep_flow;

  always_comb begin
    if (drain_fill) begin
      drain_valid_next = 1'b1;
      take_position_next = fill_position;
      cal_flow_next = fill_flow;
      cal_valid_next = fill_valid;
    end else if (cal_take) begin
      drain_valid_next = drain_valid && !advance;
      take_position_next = after_position;
      cal_flow_next = after_flow;
      cal_valid_next = drain_valid && !advance && after_valid;
    end else begin
      drain_valid_next = drain_valid && !advance;
      take_position_next = keep_position;
      cal_flow_next = keep_flow;
      cal_valid_next = drain_valid && !advance && keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      cal_valid <= 1'b0;
    end else begin
      drain_valid <= drain_valid_next;
      cal_valid <= cal_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    take_position <= take_position_next;
    cal_flow <= cal_flow_next;
    if (drain_fill) begin
      drain_live <= prefetch_live_now;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        drain_entry[entry] <= prefetch_entry_now[entry];
      end
    end else begin
      drain_live <= (drain_live | (drain_hit ? write_live : 6'd0)) & ~(cal_take ? take_select : 6'd0);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (drain_hit && write_live[entry]) begin
          drain_entry[entry] <= write_flow;
        end
      end
    end
  end

  // The write lands in a free place above every live entry of the copies
  // of its slot, which the head candidates above rely on. A prefetch copy
  // that is not valid keeps stale entries, which no fill uses.
  always_ff @(posedge clk) begin
    if (!rst && write_valid) begin
      write_in_free_place: assert (write_position < 3'd6);
      write_above_drain_entries: assert (!drain_hit || !drain_valid || ((drain_live >> write_position) == 6'd0));
      write_above_prefetch_entries: assert (!prefetch_hit || !prefetch_valid || ((prefetch_live >> write_position) == 6'd0));
    end
    if (!rst && cal_take) begin
      take_from_valid_head: assert (cal_valid);
    end
  end

  // The registered head must equal the plain pick from the copy.
  always_ff @(posedge clk) begin
    if (!rst) begin
      head_equals_copy: assert ((cal_valid == (drain_valid && (drain_live != 6'd0))) && (!cal_valid || ((take_position == oldest(drain_live)) && (cal_flow == drain_entry[oldest(drain_live)]))));
    end
  end

  // Copies exist only of occupied slots, which the advance that ignores a
  // jump relies on.
  always_ff @(posedge clk) begin
    if (!rst && calendar_empty) begin
      empty_without_copies: assert (!drain_valid && !prefetch_valid);
    end
  end

  // prefetch register
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
    end else if (read_valid) begin
      prefetch_valid <= 1'b1;
    end else if (drain_fill) begin
      prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      prefetch_slot <= read_slot;
      prefetch_live <= landed_live;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        prefetch_entry[entry] <= landed_entry[entry];
      end
    end else begin
      prefetch_live <= prefetch_live_now;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        prefetch_entry[entry] <= prefetch_entry_now[entry];
      end
    end
  end

  // read request
  // The drain slot itself is read when it has entries and no copy; otherwise
  // the next occupied slot after it is prefetched. A slot already held by a
  // copy or a read in flight is not read again.
  logic       next_found;
  logic [6:0] next_index;
  logic       need_drain;
  logic       want_valid;
  logic [6:0] want_slot;
  logic       held;

  tre_find_next #(
    .WIDTH (SLOTS),
    .GROUP (8)
  ) next_search (
    .bits  (occupied),
    .start (after_index),
    .found (next_found),
    .index (next_index)
  );

  assign need_drain = !drain_valid && occupied[drain_index];
  assign want_slot = need_drain ? drain_index : next_index;
  assign want_valid = need_drain || (next_found && (next_index != drain_index));
  assign held = (prefetch_valid && (prefetch_slot == want_slot))
             || (read_valid && (read_slot == want_slot))
             || (request_valid && (request_slot == want_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= want_valid && !held;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= want_slot;
  end

endmodule
