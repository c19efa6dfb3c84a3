// NewReno window rules for one ack
//
// The flight-derived values (recovery and ECN thresholds, partial-ack window)
// are formed in cycle 4 by the precompute half. The update half runs in the
// cycle-5 loop on the window state forwarded from the ack one place ahead,
// and a grant-only pass leaves the state as it found it.

module tre_window_update
  import tre_pkg::*;
(
  // cycle 4 precompute
  input  logic [19:0] flight,
  input  logic [15:0] mss,
  input  logic [19:0] mss2,
  input  logic [19:0] mss3,
  output logic [19:0] entry_ssthresh,
  output logic [19:0] entry_recovery_window,
  output logic [19:0] partial_window,

  // cycle 5 update
  input  logic        pass,
  input  logic        full_ack,
  input  logic        ece,
  input  logic        dup,
  input  logic [19:0] window,
  input  logic [19:0] ssthresh,
  input  logic [1:0]  phase,
  input  logic [1:0]  dupcnt,
  input  logic [19:0] held_entry_ssthresh,
  input  logic [19:0] held_entry_recovery_window,
  input  logic [19:0] held_partial_window,
  input  logic [27:0] mss_sq,
  output logic [19:0] window_next,
  output logic [19:0] ssthresh_next,
  output logic [1:0]  phase_next,
  output logic [1:0]  dupcnt_next,
  output logic        enter,
  output logic        leave,
  output logic        retx_request
);

  localparam logic [19:0] WINDOW_MAX = 20'hF_FFFF;

  // precompute
  logic [19:0] half_flight;
  logic [20:0] recovery_sum;
  logic [20:0] partial_sum;

  assign half_flight = {1'b0, flight[19:1]};
  assign entry_ssthresh = (half_flight > mss2) ? half_flight : mss2;
  assign recovery_sum = {1'b0, entry_ssthresh} + {1'b0, mss3};
  assign entry_recovery_window = recovery_sum[20] ? WINDOW_MAX : recovery_sum[19:0];
  assign partial_sum = {1'b0, flight} + {5'd0, mss};
  assign partial_window = partial_sum[20] ? WINDOW_MAX : partial_sum[19:0];

  // update
  logic [20:0] slow_start_sum;
  logic [19:0] slow_start_window;
  logic [19:0] avoidance_window;
  logic        third_dup;
  logic [1:0]  dupcnt_up;

  tre_cwnd_increment avoidance_step (
    .window    (window),
    .mss_sq    (mss_sq),
    .advanced  (avoidance_window)
  );

  assign slow_start_sum = {1'b0, window} + {5'd0, mss};
  assign slow_start_window = slow_start_sum[20] ? WINDOW_MAX : slow_start_sum[19:0];
  assign third_dup = dupcnt == 2'd2;
  assign dupcnt_up = (dupcnt == 2'd3) ? 2'd3 : dupcnt + 2'd1;

  // The congestion-avoidance result settles last, so it is kept out of the
  // rule select and joins it in a final two-way pick.
  logic [19:0] window_rest;
  logic        avoid;

  always_comb begin
    window_rest = window;
    avoid = 1'b0;
    ssthresh_next = ssthresh;
    phase_next = phase;
    dupcnt_next = dupcnt;
    enter = 1'b0;
    leave = 1'b0;
    retx_request = 1'b0;
    if (!pass) begin
      if (phase == PHASE_RECOVERY) begin
        if (dup) begin
          window_rest = slow_start_window;
        end else if (full_ack) begin
          window_rest = ssthresh;
          phase_next = PHASE_OPEN;
          dupcnt_next = 2'd0;
          leave = 1'b1;
        end else begin
          window_rest = held_partial_window;
          retx_request = 1'b1;
        end
      end else if (dup) begin
        dupcnt_next = dupcnt_up;
        if (third_dup) begin
          ssthresh_next = held_entry_ssthresh;
          window_rest = held_entry_recovery_window;
          phase_next = PHASE_RECOVERY;
          enter = 1'b1;
          retx_request = 1'b1;
        end
      end else if (phase == PHASE_CWR) begin
        dupcnt_next = 2'd0;
        if (full_ack) begin
          phase_next = PHASE_OPEN;
          leave = 1'b1;
        end
      end else begin
        dupcnt_next = 2'd0;
        if (ece) begin
          ssthresh_next = held_entry_ssthresh;
          window_rest = held_entry_ssthresh;
          phase_next = PHASE_CWR;
          enter = 1'b1;
        end else if (window < ssthresh) begin
          window_rest = slow_start_window;
        end else begin
          avoid = 1'b1;
        end
      end
    end
  end

  assign window_next = avoid ? avoidance_window : window_rest;

endmodule
