// RTT sample and smoothed RTT and variance update (RFC 6298 gains)
//
// The update runs on both the state read for this ack and the state left by
// the ack one place ahead, and the forwarding select picks a result at the
// end, so the select is off the arithmetic path of the cycle-5 loop.

module tre_rtt_update (
  // cycle 2
  input  logic [31:0] now,
  input  logic [31:0] echo,
  output logic [16:0] elapsed_low,
  output logic [15:0] elapsed_high,
  output logic [15:0] elapsed_high_borrow,

  // cycle 3
  input  logic [16:0] held_elapsed_low,
  input  logic [15:0] held_elapsed_high,
  input  logic [15:0] held_elapsed_high_borrow,
  input  logic [3:0]  rtt_shift,
  output logic        negative,
  output logic [15:0] sample,

  // cycle 5
  input  logic        sample_valid,
  input  logic [15:0] held_sample,
  input  logic        follow,
  input  logic [15:0] srtt,
  input  logic [15:0] rttvar,
  input  logic [15:0] srtt_ahead,
  input  logic [15:0] rttvar_ahead,
  output logic [15:0] srtt_next,
  output logic [15:0] rttvar_next
);

  // The elapsed time is a carry-select subtract: both upper halves are formed
  // in cycle 2 and the lower half's borrow picks one in cycle 3.
  assign elapsed_low = {1'b0, now[15:0]} - {1'b0, echo[15:0]};
  assign elapsed_high = now[31:16] - echo[31:16];
  assign elapsed_high_borrow = now[31:16] - echo[31:16] - 16'd1;

  logic [31:0] elapsed;
  logic [31:0] scaled;

  assign elapsed = {held_elapsed_low[16] ? held_elapsed_high_borrow : held_elapsed_high, held_elapsed_low[15:0]};
  assign negative = elapsed[31];
  assign scaled = elapsed >> rtt_shift;
  assign sample = (scaled[31:16] != '0) ? 16'hFFFF : scaled[15:0];

  // Both gains are applied in one carry-save sum each, scaled up so that the
  // shifts of the reference come out as exact floors. Neither result can
  // leave 16 bits when srtt is not zero, and srtt only reaches zero for
  // srtt = 1 and a zero sample, so the clamps reduce to that one case.
  function automatic logic [31:0] smoothed(logic [15:0] sample_value, logic [15:0] srtt_value, logic [15:0] rttvar_value);
    logic [17:0] variance_rise;
    logic [17:0] variance_fall;
    logic [18:0] srtt_scaled;
    logic        sample_above;
    logic        srtt_floor;
    logic [15:0] srtt_result;
    logic [15:0] rttvar_result;
    variance_rise = {rttvar_value, 2'd0} - {2'd0, rttvar_value[15:2], 2'd0} + {2'd0, sample_value} - {2'd0, srtt_value};
    variance_fall = {rttvar_value, 2'd0} - {2'd0, rttvar_value[15:2], 2'd0} + {2'd0, srtt_value} - {2'd0, sample_value};
    srtt_scaled = {srtt_value, 3'd0} - {3'd0, srtt_value} + {3'd0, sample_value};
    sample_above = sample_value >= srtt_value;
    srtt_floor = (srtt_value == 16'd1) && (sample_value == 16'd0);
    if (srtt_value == 16'd0) begin
      srtt_result = (sample_value == 16'd0) ? 16'd1 : sample_value;
      rttvar_result = {1'b0, sample_value[15:1]};
    end else begin
      rttvar_result = sample_above ? variance_rise[17:2] : variance_fall[17:2];
      srtt_result = {srtt_scaled[18:4], srtt_scaled[3] || srtt_floor};
    end
    return {rttvar_result, srtt_result};
  endfunction

  logic [31:0] own_result;
  logic [31:0] ahead_result;

  assign own_result = smoothed(held_sample, srtt, rttvar);
  assign ahead_result = smoothed(held_sample, srtt_ahead, rttvar_ahead);

  always_comb begin
    srtt_next = follow ? srtt_ahead : srtt;
    rttvar_next = follow ? rttvar_ahead : rttvar;
    if (sample_valid) begin
      srtt_next = follow ? ahead_result[15:0] : own_result[15:0];
      rttvar_next = follow ? ahead_result[31:16] : own_result[31:16];
    end
  end

endmodule
