// RTT sample and smoothed RTT and variance update (RFC 6298 gains)
//
// The update runs on both the state read for this ack and the state left by
// the ack one place ahead, and the forwarding select picks a result at the
// end, so the select is off the arithmetic path of the cycle-5 loop.

module tre_rtt_update (
  // cycle 2
  input  logic [31:0] now,
  input  logic [31:0] echo,
  output logic [31:0] elapsed,

  // cycle 3
  input  logic [31:0] held_elapsed,
  input  logic [3:0]  rtt_shift,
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

  assign elapsed = now - echo;

  logic [31:0] scaled;

  assign scaled = held_elapsed >> rtt_shift;
  assign sample = (scaled[31:16] != '0) ? 16'hFFFF : scaled[15:0];

  function automatic logic [31:0] smoothed(logic [15:0] sample_value, logic [15:0] srtt_value, logic [15:0] rttvar_value);
    logic [16:0] difference;
    logic [16:0] reverse;
    logic [16:0] magnitude;
    logic [16:0] variance_sum;
    logic [17:0] srtt_sum;
    logic [15:0] srtt_result;
    logic [15:0] rttvar_result;
    difference = {1'b0, sample_value} - {1'b0, srtt_value};
    reverse = {1'b0, srtt_value} - {1'b0, sample_value};
    magnitude = difference[16] ? reverse : difference;
    variance_sum = {1'b0, rttvar_value} - {3'd0, rttvar_value[15:2]} + {2'd0, magnitude[16:2]};
    srtt_sum = {2'd0, srtt_value} + {{4{difference[16]}}, difference[16:3]};
    if (srtt_value == 16'd0) begin
      srtt_result = (sample_value == 16'd0) ? 16'd1 : sample_value;
      rttvar_result = {1'b0, sample_value[15:1]};
    end else begin
      rttvar_result = variance_sum[16] ? 16'hFFFF : variance_sum[15:0];
      if (srtt_sum[17]) begin
        srtt_result = 16'd1;
      end else if (srtt_sum[16]) begin
        srtt_result = 16'hFFFF;
      end else if (srtt_sum[15:0] == 16'd0) begin
        srtt_result = 16'd1;
      end else begin
        srtt_result = srtt_sum[15:0];
      end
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
