// Merge of the lane heads, release formatter and east output register
//
// Every cycle the merge takes one lane head: the earlier scheduled time wins,
// compared modulo 2^32, and on equal times the lanes take turns, lane 0 first
// after reset. The taken head is registered, formatted with the release
// sequence number in the next stage and driven out of the east register after.

module tre_merge (
  input  logic        clk,
  input  logic        rst,

  // lane 0 head
  input  logic        head0_valid,
  input  logic [7:0]  head0_flow,
  input  logic [2:0]  head0_segs,
  input  logic        head0_retx,
  input  logic [31:0] head0_sched_time,
  input  logic [31:0] head0_stamp,
  output logic        head0_take,

  // lane 1 head
  input  logic        head1_valid,
  input  logic [7:0]  head1_flow,
  input  logic [2:0]  head1_segs,
  input  logic        head1_retx,
  input  logic [31:0] head1_sched_time,
  input  logic [31:0] head1_stamp,
  output logic        head1_take,

  // release port
  output logic        rel_valid,
  output logic [95:0] rel_data
);

  // choice
  // Lane 0 is earlier when bit 31 of the time difference is set. That bit is
  // the XOR of both bit 31s with the borrow out of bits 30:0, and the borrow
  // is an unsigned compare, which we build as a tree to keep the take signals
  // early in the cycle.
  function automatic logic [1:0] below_and_equal(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] below;
    logic [31:0] equal;
    below = ~left & right;
    equal = ~(left ^ right);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 0; bit_index + span < 32; bit_index = bit_index + 2 * span) begin
        below[bit_index] = below[bit_index + span] | (equal[bit_index + span] & below[bit_index]);
        equal[bit_index] = equal[bit_index + span] & equal[bit_index];
      end
    end
    return {below[0], equal[0]};
  endfunction

  logic [1:0] low_compare;
  logic       tie;
  logic       lane0_earlier;
  logic       tie_to_lane1;
  logic       lane1_wins;

  assign low_compare = below_and_equal({1'b0, head0_sched_time[30:0]}, {1'b0, head1_sched_time[30:0]});
  assign tie = low_compare[0] && (head0_sched_time[31] == head1_sched_time[31]);
  assign lane0_earlier = head0_sched_time[31] ^ head1_sched_time[31] ^ low_compare[1];
  assign lane1_wins = tie ? tie_to_lane1 : !lane0_earlier;
  assign head0_take = head0_valid && (!head1_valid || !lane1_wins);
  assign head1_take = head1_valid && (!head0_valid || lane1_wins);

  always_ff @(posedge clk) begin
    if (rst) begin
      tie_to_lane1 <= 1'b0;
    end else if (head0_valid && head1_valid && tie) begin
      tie_to_lane1 <= !tie_to_lane1;
    end
  end

  // merge register
  logic        merged_valid;
  logic        merged_lane;
  logic [7:0]  merged_flow;
  logic [2:0]  merged_segs;
  logic        merged_retx;
  logic [31:0] merged_sched_time;
  logic [31:0] merged_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= head0_take || head1_take;
    end
  end

  always_ff @(posedge clk) begin
    if (head1_take) begin
      merged_lane <= 1'b1;
      merged_flow <= head1_flow;
      merged_segs <= head1_segs;
      merged_retx <= head1_retx;
      merged_sched_time <= head1_sched_time;
      merged_stamp <= head1_stamp;
    end else if (head0_take) begin
      merged_lane <= 1'b0;
      merged_flow <= head0_flow;
      merged_segs <= head0_segs;
      merged_retx <= head0_retx;
      merged_sched_time <= head0_sched_time;
      merged_stamp <= head0_stamp;
    end
  end

  // format
  logic [15:0] sequence_number;
  logic        formatted_valid;
  logic [95:0] formatted;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 16'd0;
      formatted_valid <= 1'b0;
    end else begin
      formatted_valid <= merged_valid;
      if (merged_valid) begin
        sequence_number <= sequence_number + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      formatted <= {merged_sched_time, merged_stamp, sequence_number, 2'b00, merged_lane, merged_retx, merged_segs, merged_lane, merged_flow};
    end
  end

  // east output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= formatted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (formatted_valid) begin
      rel_data <= formatted;
    end
  end

endmodule
