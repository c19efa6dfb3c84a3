// RTT sample and smoothed RTT and variance update (RFC 6298 gains)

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
  input  logic [15:0] srtt,
  input  logic [15:0] rttvar,
  output logic [15:0] srtt_next,
  output logic [15:0] rttvar_next
);

  assign elapsed = now - echo;

  logic [31:0] scaled;

  assign scaled = held_elapsed >> rtt_shift;
  assign sample = (scaled[31:16] != '0) ? 16'hFFFF : scaled[15:0];

  logic [16:0] difference;
  logic [16:0] magnitude;
  logic [16:0] variance_sum;
  logic [17:0] srtt_sum;

  assign difference = {1'b0, held_sample} - {1'b0, srtt};
  assign magnitude = difference[16] ? -difference : difference;
  assign variance_sum = {1'b0, rttvar} - {3'd0, rttvar[15:2]} + {2'd0, magnitude[16:2]};
  assign srtt_sum = {2'd0, srtt} + {{4{difference[16]}}, difference[16:3]};

  always_comb begin
    srtt_next = srtt;
    rttvar_next = rttvar;
    if (sample_valid) begin
      if (srtt == 16'd0) begin
        srtt_next = (held_sample == 16'd0) ? 16'd1 : held_sample;
        rttvar_next = {1'b0, held_sample[15:1]};
      end else begin
        rttvar_next = variance_sum[16] ? 16'hFFFF : variance_sum[15:0];
        if (srtt_sum[17]) begin
          srtt_next = 16'd1;
        end else if (srtt_sum[16]) begin
          srtt_next = 16'hFFFF;
        end else if (srtt_sum[15:0] == 16'd0) begin
          srtt_next = 16'd1;
        end else begin
          srtt_next = srtt_sum[15:0];
        end
      end
    end
  end

endmodule
