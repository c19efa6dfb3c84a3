// Calendar insert checked against counts kept by the same-cycle rule

module tre_calendar_check (
  input logic         clk,
  input logic         rst,
  input logic         insert,
  input logic         advance,
  input logic [6:0]   target_index,
  input logic [6:0]   drain_index,
  input logic         write_valid,
  input logic [6:0]   write_index,
  input logic [2:0]   write_position,
  input logic [2:0]   count [128],
  input logic [127:0] not_full,
  input logic [127:0] occupied
);

  // The reference counts take an insert in the cycle of its slot choice, as
  // the calendar did before its counts lagged by one cycle.
  logic [2:0] rule_count [128];
  logic [2:0] rule_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < 128; slot++) begin
        rule_count[slot] <= 3'd0;
      end
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        if (advance && (drain_index == 7'(slot))) begin
          rule_count[slot] <= 3'd0;
        end else if (insert && (target_index == 7'(slot))) begin
          rule_count[slot] <= rule_count[slot] + 3'd1;
        end
      end
    end
    rule_position <= rule_count[target_index];
  end

  // every cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < 128; slot++) begin
        count_with_write: assert (count[slot] + 3'(write_valid && (write_index == 7'(slot))) == rule_count[slot])
          else $error("calendar: slot %0d count %0d with the write does not match %0d", slot, count[slot], rule_count[slot]);
        full_seen: assert (not_full[slot] == !(rule_count[slot][2] && rule_count[slot][1]))
          else $error("calendar: slot %0d not-full bit %0b against count %0d", slot, not_full[slot], rule_count[slot]);
        occupied_seen: assert (occupied[slot] == (rule_count[slot] != 3'd0))
          else $error("calendar: slot %0d occupied bit %0b against count %0d", slot, occupied[slot], rule_count[slot]);
      end
      if (write_valid) begin
        place_of_write: assert (write_position == rule_position)
          else $error("calendar: write to slot %0d at place %0d, expected %0d", write_index, write_position, rule_position);
      end
      if (insert) begin
        outside_drain: assert (target_index != drain_index)
          else $error("calendar: insert chose the drain slot %0d", drain_index);
      end
    end
  end

endmodule

bind tre_calendar tre_calendar_check insert_check (.*);
