// One ack lane: ack capture, per-flow state, window, RTT, grant and pacing
//
// Acks (and grant-only regrant passes in idle cycles) run down a fixed
// twelve-stage pipeline with no stalls. At lookup each entry finds the
// youngest older entry of its flow still in flight and keeps its distance;
// every later stage takes that entry's result from the pipeline register
// where it sits at that moment, or from the macros and flags when there is
// none, so the outcome equals processing acks strictly one after another.
// The schedule request leaves at the end of cycle 11 for the calendar and
// due set, whose pop side sends the lane head to the merge.

module tre_lane
  import tre_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // ack port
  input  logic        ack_valid,
  input  logic [95:0] ack_data,
  output logic        ack_ready,

  input  logic [31:0] now,

  // configuration
  input  logic [15:0] cfg_mss,
  input  logic [19:0] cfg_mss2,
  input  logic [19:0] cfg_mss3,
  input  logic [19:0] cfg_mss4,
  input  logic [27:0] cfg_mss_sq,
  input  logic [19:0] cfg_init_cwnd,
  input  logic [19:0] cfg_init_ssthresh,
  input  logic [3:0]  cfg_rtt_shift,
  input  logic [4:0]  cfg_slot_shift,
  input  logic [2:0][4:0] cfg_slot_shift_pacing,

  // commands
  input  logic        cmd_open,
  input  logic        cmd_close,
  input  logic [7:0]  cmd_flow,
  output logic        cmd_flow_busy,
  output logic        cmd_flow_open,

  // release head
  output logic        head_valid,
  output logic [7:0]  head_flow,
  output logic [2:0]  head_segs,
  output logic        head_retx,
  output logic [31:0] head_sched_time,
  output logic [31:0] head_stamp,
  input  logic        head_take,

  // events
  output logic        ev_ack_accepted,
  output logic        ev_ack_dropped,
  output logic        ev_grant,
  output logic        ev_retx,
  output logic        ev_clamp,
  output logic        ev_back_spill
);

  // Register stage n holds the entry that has finished cycle n. An entry at
  // distance d behind another sees it in register stage (own stage + d).
  localparam int LAST = 14;
  localparam int DEPTH = 11;

  logic [19:0] mss1;
  logic [20:0] mss5;
  logic [20:0] mss6;
  logic [20:0] mss7;
  logic [20:0] mss8;

  // segment multiples for the room compares
  assign mss1 = {4'd0, cfg_mss};
  assign mss5 = {1'b0, cfg_mss4} + {5'd0, cfg_mss};
  assign mss6 = {1'b0, cfg_mss4} + {1'b0, cfg_mss2};
  assign mss7 = {1'b0, cfg_mss4} + {1'b0, cfg_mss3};
  assign mss8 = {cfg_mss4, 1'b0};

  // pipeline registers
  logic             stage_valid [2:LAST];
  logic [7:0]       stage_flow [2:LAST];
  logic             stage_pass [2:10];
  logic [DEPTH:1]   stage_source [2:10];
  logic [DEPTH:1]   source_window [2:5];
  logic [DEPTH:1]   source_released [2:5];
  logic [DEPTH:1]   source_recover [2:5];
  logic [DEPTH:1]   source_rtt [2:4];
  logic [DEPTH:1]   source_next_send [2:10];
  logic             stage_from_entry;
  logic [19:0]      stage_sequence_plus [5];
  logic             stage_fresh [2:3];
  logic             stage_behind_second [2:4];
  logic             stage_behind_third [2:4];
  logic [19:0]      stage_sequence [2:4];
  logic             stage_ece [2:4];
  logic             stage_dup [2:4];
  logic             stage_sample_valid [2:4];
  logic [16:0]      stage_elapsed_low;
  logic [15:0]      stage_elapsed_high;
  logic [15:0]      stage_elapsed_high_borrow;
  logic [15:0]      stage_sample [3:4];
  logic [31:0]      stage_now [2:10];

  // rel chain and window state
  logic [19:0]      stage_released [4:9];
  logic [19:0]      stage_waiting [4:9];
  logic [19:0]      stage_flight;
  logic [20:0]      stage_threshold [1:8];
  logic [19:0]      stage_window [4:9];
  logic [19:0]      stage_ssthresh [4:9];
  logic [1:0]       stage_phase [4:LAST];
  logic [1:0]       stage_dupcnt [4:9];
  logic [19:0]      stage_recover [4:LAST];
  logic [19:0]      stage_send_end [4:9];
  logic             stage_enter;
  logic             stage_leave [5:10];
  logic             stage_retx_request;
  logic             stage_closed [2:11];

  // grant state view and grant results
  logic             stage_pending [4:5];
  logic [2:0]       stage_gsize [4:5];
  logic [2:0]       stage_spare [4:5];
  logic             stage_granted [6:10];
  logic [2:0]       stage_segs [6:10];
  logic [2:0]       stage_spare_next;
  logic             stage_grant_retx;
  logic             stage_mark_retx;
  logic [2:0]       stage_spare_held;
  logic [19:0]      waiting5;

  // RTT state
  logic [15:0]      stage_srtt [4:LAST];
  logic [15:0]      stage_rttvar [4:LAST];

  // next-send view carried by each entry, and results
  logic [31:0]      stage_view_next_send [4:10];
  logic [1:0]       stage_view_phase [4:10];
  logic             stage_view_stale [4:10];
  logic [1:0]       stage_age;
  logic [31:0]      stage_next_send [11:LAST];
  logic             stage_next_stale [11:LAST];

  // capture and lookup
  logic                 capture_valid;
  logic [8:0]           capture_flow;
  logic                 capture_ece;
  logic                 capture_dup;
  logic [19:0]          capture_sequence;
  logic [31:0]          capture_echo;
  logic [31:0]          capture_now;
  logic [7:0]           lookup_flow;
  logic                 ack_accept;
  logic                 regrant_take;
  logic                 pass_accept;
  logic                 regrant_valid;
  logic [7:0]           regrant_flow;
  logic                 lane_match;
  logic                 entry_accept;
  logic [DEPTH:1]       capture_match;
  logic [DEPTH:1]       regrant_match;
  logic [DEPTH:1]       capture_pick;
  logic [DEPTH:1]       regrant_pick;
  logic [DEPTH:1]       source_match;
  logic [DEPTH:1]       source_pick;
  logic                 capture_open;
  logic                 capture_new;
  logic                 regrant_open;
  logic                 regrant_new;
  logic                 regrant_still;
  logic [7:0]           stage_view_flow;
  logic [7:0]           stage_view_pending_flow;
  logic [7:0]           stage_view_gsize_flow;
  logic [16:0]          elapsed_low;
  logic [15:0]          elapsed_high;
  logic [15:0]          elapsed_high_borrow;
  logic                 elapsed_negative;

  // flag reads and writes
  logic                 view_pending;
  logic [2:0]           view_gsize;
  logic [2:0]           view_spare;
  logic                 view_stale;
  logic                 schedule_open;
  logic [1:0]           pace_read_age;
  logic                 pop_valid;
  logic                 pop_release;
  logic [7:0]           pop_flow;
  logic [2:0]           pop_gsize;
  logic                 pop_retx;
  logic                 age_advance;
  logic                 stale_next;
  logic                 paced;
  logic                 pace_age_clear;
  logic                 now_bit30;

  // RTT update
  logic [15:0]          rtt_sample;
  logic [15:0]          rtt_srtt_next;
  logic [15:0]          rtt_rttvar_next;

  // state macros
  logic [63:0]          window_word;
  logic [63:0]          rtt_word;
  logic [63:0]          window_write_word;
  logic [63:0]          rtt_write_word;

  // cycle 4
  logic                 fresh4;
  logic                 cleared_here;
  logic                 pending4;
  logic [19:0]          waiting4;
  logic [19:0]          released4;
  logic                 from_entry4;
  logic [19:0]          source_released4;
  logic [19:0]          early_released3;
  logic [19:0]          early_waiting3;
  logic [19:0]          early_released;
  logic                 early_waiting_any;
  logic [19:0]          early_popped_released;
  logic [19:0]          early_kept_flight;
  logic [19:0]          early_popped_flight;
  logic                 source_waiting_any4;
  logic [19:0]          kept_flight_clean4;
  logic [19:0]          cleared_flight_clean4;
  logic [19:0]          mss_multiple [5];
  logic [19:0]          kept_flight4;
  logic [19:0]          popped_released4;
  logic [19:0]          popped_flight4;
  logic                 kept_popped4;
  logic [2:0]           kept_segs4;
  logic [19:0]          kept_waiting4;
  logic [19:0]          fresh_send_end4;
  logic [19:0]          kept_released4;
  logic [19:0]          kept_flight_raw4;
  logic [19:0]          cleared_released4;
  logic [19:0]          cleared_flight_raw4;
  logic [19:0]          memory_released4 [5];
  logic [19:0]          memory_flight4 [5];
  logic [4:0]           kept_pick4;
  logic [19:0]          memory_kept_released4;
  logic [19:0]          memory_kept_flight4;
  logic [19:0]          flight4;
  logic [19:0]          window4;
  logic [19:0]          ssthresh4;
  logic [1:0]           phase4;
  logic [1:0]           dupcnt4;
  logic [19:0]          recover4;
  logic [19:0]          send_end4;
  logic [15:0]          srtt4;
  logic [15:0]          rttvar4;
  logic [31:0]          next_send4;
  logic [1:0]           next_phase4;
  logic                 next_stale4;

  // cycle 5
  logic [19:0]          entry_ssthresh5;
  logic [19:0]          entry_recovery_window5;
  logic [19:0]          partial_window5;
  logic                 follow5;
  logic                 second5;
  logic [19:0]          own_window_next5;
  logic [19:0]          own_ssthresh_next5;
  logic [1:0]           own_phase_next5;
  logic [1:0]           own_dupcnt_next5;
  logic                 own_enter5;
  logic                 own_leave5;
  logic                 own_retx_request5;
  logic [19:0]          ahead_window_next5;
  logic [19:0]          ahead_ssthresh_next5;
  logic [1:0]           ahead_phase_next5;
  logic [1:0]           ahead_dupcnt_next5;
  logic                 ahead_enter5;
  logic                 ahead_leave5;
  logic                 ahead_retx_request5;
  logic [19:0]          recover5;
  logic                 full_ack5;
  logic [19:0]          send_end5;
  logic [19:0]          window_next5;
  logic [19:0]          grant_window_next5;
  logic [19:0]          stage_grant_window;
  logic [19:0]          ssthresh_next5;
  logic [1:0]           phase_next5;
  logic [1:0]           dupcnt_next5;
  logic                 enter5;
  logic                 leave5;
  logic                 retx_request5;
  logic                 ahead_follows5;
  logic                 pending5;
  logic [2:0]           gsize5;
  logic [2:0]           spare5;

  // cycle 6
  logic                 follow6;
  logic                 pending6;
  logic [2:0]           gsize6;
  logic [2:0]           spare6;
  logic [19:0]          send_end6;
  logic                 follow_send_end6;
  logic [19:0]          own_send_end_after6 [5];
  logic [19:0]          ahead_send_end_after6 [5];
  logic [19:0]          send_end_next6;
  logic                 grant_granted;
  logic [2:0]           grant_segs;
  logic                 grant_retx;
  logic                 grant_mark_retx;
  logic [2:0]           grant_spare_next;

  // cycle 11
  logic [31:0]          pacing_next_send;
  logic                 pacing_stale;
  logic [15:0]          pacing_slot;

  // scheduler
  logic                 sch_valid;
  logic [7:0]           sch_flow;
  logic [15:0]          sch_slot;
  logic                 sch_due_now;
  logic                 sch_dead;
  logic                 sch_to_due;
  logic                 sch_to_calendar;
  logic                 cal_valid;
  logic [7:0]           cal_flow;
  logic                 cal_fill;
  logic [7:0]           cal_flow_filled;
  logic [7:0]           cal_flow_held;
  logic                 cal_take;
  logic                 cal_dead;
  logic [31:0]          drain_time;
  logic                 due_valid;
  logic [7:0]           due_flow;
  logic                 due_take;

  // ack capture
  tre_ack_in ack_in (
    .clk              (clk),
    .rst              (rst),
    .ack_valid        (ack_valid),
    .ack_data         (ack_data),
    .ack_ready        (ack_ready),
    .now              (now),
    .capture_valid    (capture_valid),
    .capture_flow     (capture_flow),
    .capture_ece      (capture_ece),
    .capture_dup      (capture_dup),
    .capture_sequence (capture_sequence),
    .capture_echo     (capture_echo),
    .capture_now      (capture_now)
  );

  // flags
  tre_flow_flags flags (
    .clk                   (clk),
    .rst                   (rst),
    .cmd_open              (cmd_open),
    .cmd_close             (cmd_close),
    .cmd_flow              (cmd_flow),
    .cmd_flow_open         (cmd_flow_open),
    .capture_flow          (capture_flow[7:0]),
    .capture_open          (capture_open),
    .capture_new           (capture_new),
    .regrant_open          (regrant_open),
    .regrant_new           (regrant_new),
    .regrant_still         (regrant_still),
    .lookup_flow           (lookup_flow),
    .lookup_clear_new      (capture_valid && lane_match),
    .lookup_clear_regrant  (capture_valid ? lane_match : regrant_valid),
    .view_pending_flow     (stage_view_pending_flow),
    .view_gsize_flow       (stage_view_gsize_flow),
    .view_flow             (stage_view_flow),
    .view_pending          (view_pending),
    .view_gsize            (view_gsize),
    .view_spare            (view_spare),
    .view_stale            (view_stale),
    // The grant result is written from its stage-6 registers, so the write
    // lands at the end of cycle 7 and the 256-way fan-out starts at flops.
    .grant_write           (stage_valid[6]),
    .grant_write_flow      (stage_flow[6]),
    .grant_write_new       (stage_granted[6]),
    .grant_write_gsize     (stage_segs[6]),
    .grant_write_retx      (stage_grant_retx),
    .grant_write_mark_retx (stage_mark_retx),
    .grant_write_spare     (stage_spare_next),
    .pace_read_flow        (stage_flow[9]),
    .pace_read_age         (pace_read_age),
    .pace_write            (stage_valid[10]),
    .pace_write_flow       (stage_flow[10]),
    .pace_write_stale      (stale_next),
    .pace_write_age_clear  (pace_age_clear),
    .age_advance           (age_advance),
    .due_take              (due_take),
    .due_flow              (due_flow),
    .cal_take              (cal_take),
    .cal_dead              (cal_dead),
    .cal_flow              (cal_flow),
    .pop_flow              (pop_flow),
    .pop_gsize             (pop_gsize),
    .pop_retx              (pop_retx),
    .regrant_valid         (regrant_valid),
    .regrant_flow          (regrant_flow)
  );

  // cycle 2: lookup

  // The flags and the source are looked up for the captured flow and for
  // the regrant candidate side by side, and capture_valid picks one at the
  // end. The new and regrant flags are cleared without waiting for the open
  // flag, because neither can be set on a closed flow.
  assign lookup_flow = capture_valid ? capture_flow[7:0] : regrant_flow;
  assign lane_match = capture_flow[8] == LANE[0];
  assign ack_accept = capture_valid && lane_match && capture_open;
  assign regrant_take = !capture_valid && regrant_valid && regrant_still;
  assign pass_accept = regrant_take && regrant_open && !regrant_new;
  assign entry_accept = ack_accept || pass_accept;

  // youngest older entry of the same flow
  always_comb begin
    for (int distance = 1; distance <= DEPTH; distance++) begin
      capture_match[distance] = stage_valid[distance + 1] && (stage_flow[distance + 1] == capture_flow[7:0]);
      regrant_match[distance] = stage_valid[distance + 1] && (stage_flow[distance + 1] == regrant_flow);
    end
  end

  always_comb begin
    capture_pick = '0;
    regrant_pick = '0;
    for (int distance = DEPTH; distance >= 1; distance--) begin
      if (capture_match[distance]) begin
        capture_pick = '0;
        capture_pick[distance] = 1'b1;
      end
      if (regrant_match[distance]) begin
        regrant_pick = '0;
        regrant_pick[distance] = 1'b1;
      end
    end
  end

  assign source_match = capture_valid ? capture_match : regrant_match;
  assign source_pick = capture_valid ? capture_pick : regrant_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ack_accepted <= 1'b0;
      ev_ack_dropped <= 1'b0;
    end else begin
      ev_ack_accepted <= capture_valid;
      ev_ack_dropped <= capture_valid && !ack_accept;
    end
  end

  tre_rtt_update rtt (
    .now                      (capture_now),
    .echo                     (capture_echo),
    .elapsed_low              (elapsed_low),
    .elapsed_high             (elapsed_high),
    .elapsed_high_borrow      (elapsed_high_borrow),
    .held_elapsed_low         (stage_elapsed_low),
    .held_elapsed_high        (stage_elapsed_high),
    .held_elapsed_high_borrow (stage_elapsed_high_borrow),
    .negative                 (elapsed_negative),
    .rtt_shift                (cfg_rtt_shift),
    .sample                   (rtt_sample),
    .sample_valid             (stage_sample_valid[4]),
    .held_sample              (stage_sample[4]),
    .follow                   (source_rtt[4][1]),
    .srtt                     (stage_srtt[4]),
    .rttvar                   (stage_rttvar[4]),
    .srtt_ahead               (stage_srtt[5]),
    .rttvar_ahead             (stage_rttvar[5]),
    .srtt_next                (rtt_srtt_next),
    .rttvar_next              (rtt_rttvar_next)
  );

  // valid and flow of every stage
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 2; stage <= LAST; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= entry_accept;
      for (int stage = 3; stage <= LAST; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_flow[2] <= lookup_flow;
    stage_pass[2] <= !capture_valid;
    stage_source[2] <= source_pick;

    // Each group of forwarding muxes has its own copy of the source select so
    // that no select bit drives more than one group. The copies are masked
    // by different terms that hold for every accepted entry, which keeps
    // synthesis from merging them back into one register. A first ack of a
    // flow has no source, and that is applied on the way into cycle 3.
    source_window[2] <= source_pick & {DEPTH{capture_valid ? lane_match : regrant_valid}};
    source_released[2] <= source_pick & {DEPTH{capture_valid || regrant_valid}};
    source_recover[2] <= source_pick & {DEPTH{lane_match || !capture_valid || regrant_valid}};
    source_rtt[2] <= source_pick & {DEPTH{lane_match || !capture_valid}};
    source_next_send[2] <= source_pick & {DEPTH{lane_match || regrant_valid}};
    stage_fresh[2] <= ack_accept && capture_new;
    stage_behind_second[2] <= source_match[2];
    stage_behind_third[2] <= source_match[3];
    stage_sequence[2] <= capture_sequence;
    stage_ece[2] <= capture_ece;
    stage_dup[2] <= capture_dup;
    stage_sample_valid[2] <= capture_valid && !capture_dup;
    stage_elapsed_low <= elapsed_low;
    stage_elapsed_high <= elapsed_high;
    stage_elapsed_high_borrow <= elapsed_high_borrow;
    stage_now[2] <= capture_now;
    for (int stage = 3; stage <= LAST; stage++) begin
      stage_flow[stage] <= stage_flow[stage - 1];
    end
    stage_source[3] <= stage_source[2] & {DEPTH{!stage_fresh[2]}};
    source_next_send[3] <= source_next_send[2] & {DEPTH{!stage_fresh[2]}};
    for (int stage = 4; stage <= 10; stage++) begin
      stage_source[stage] <= stage_source[stage - 1];
      source_next_send[stage] <= source_next_send[stage - 1];
    end
    for (int stage = 3; stage <= 10; stage++) begin
      stage_pass[stage] <= stage_pass[stage - 1];
      stage_now[stage] <= stage_now[stage - 1];
    end
    source_window[3] <= source_window[2] & {DEPTH{!stage_fresh[2]}};
    source_released[3] <= source_released[2] & {DEPTH{!stage_fresh[2]}};
    source_recover[3] <= source_recover[2] & {DEPTH{!stage_fresh[2]}};
    for (int stage = 4; stage <= 5; stage++) begin
      source_window[stage] <= source_window[stage - 1];
      source_released[stage] <= source_released[stage - 1];
      source_recover[stage] <= source_recover[stage - 1];
    end
    source_rtt[3] <= source_rtt[2] & {DEPTH{!stage_fresh[2]}};
    source_rtt[4] <= source_rtt[3];
    stage_from_entry <= (|source_released[2][6:1]) && !stage_fresh[2];
    for (int segs = 0; segs <= 4; segs++) begin
      stage_sequence_plus[segs] <= stage_sequence[2] + mss_multiple[segs];
    end
    stage_fresh[3] <= stage_fresh[2];

    // The pending and grant size reads lead into the cycle-4 flight
    // arithmetic, so each has its own copy of the flow index. The copies
    // differ from one another only for an empty stage, which keeps synthesis
    // from merging them.
    stage_view_flow <= stage_flow[2] & {8{stage_valid[2]}};
    stage_view_pending_flow <= stage_flow[2] | {8{!stage_valid[2]}};
    stage_view_gsize_flow <= stage_flow[2] ^ {8{!stage_valid[2]}};

    stage_behind_second[3] <= stage_behind_second[2] && !stage_fresh[2];
    stage_behind_second[4] <= stage_behind_second[3];
    stage_behind_third[3] <= stage_behind_third[2] && !stage_fresh[2];
    stage_behind_third[4] <= stage_behind_third[3];
    for (int stage = 3; stage <= 4; stage++) begin
      stage_sequence[stage] <= stage_sequence[stage - 1];
      stage_ece[stage] <= stage_ece[stage - 1];
      stage_dup[stage] <= stage_dup[stage - 1];
    end
    stage_sample_valid[3] <= stage_sample_valid[2] && !elapsed_negative;
    stage_sample_valid[4] <= stage_sample_valid[3];
    stage_sample[3] <= rtt_sample;
    stage_sample[4] <= stage_sample[3];
  end

  // Closes that land while an entry is in flight. The grant in cycle 6 and
  // the schedule in cycle 12 act only if the flow stayed open.
  always_ff @(posedge clk) begin
    stage_closed[2] <= cmd_close && (cmd_flow == lookup_flow);
    for (int stage = 3; stage <= 11; stage++) begin
      stage_closed[stage] <= stage_closed[stage - 1] || (cmd_close && (cmd_flow == stage_flow[stage - 1]));
    end
  end

  assign schedule_open = !stage_closed[11];

  // state macros

  assign window_write_word = {stage_dupcnt[6], stage_phase[6], stage_send_end[6], stage_ssthresh[6], stage_window[6]};
  assign rtt_write_word = {stage_next_send[11], stage_rttvar[11], stage_srtt[11]};

  tre_state_banks banks (
    .clk               (clk),
    .rst               (rst),
    .read_enable       (capture_valid || regrant_valid),
    .read_flow         (lookup_flow),
    .window_read_data  (window_word),
    .rtt_read_data     (rtt_word),
    .window_write      (stage_valid[6]),
    .window_write_flow (stage_flow[6]),
    .window_write_data (window_write_word),
    .rtt_write         (stage_valid[11]),
    .rtt_write_flow    (stage_flow[11]),
    .rtt_write_data    (rtt_write_word)
  );

  // cycle 4: views of the state and the rel chain

  assign fresh4 = stage_fresh[3];

  // A pop or close at the end of this cycle is part of the entry's view.
  // The pop is matched per source, so the compare does not wait for the
  // pop side's source choice.
  assign cleared_here = (due_take && (due_flow == stage_flow[3])) || (cal_take && !cal_dead && (cal_flow == stage_flow[3])) || (cmd_close && (cmd_flow == stage_flow[3]));
  assign pending4 = view_pending && !cleared_here;

  // The pop and close compares settle late, so every value they touch is
  // formed both ways and picked last.
  assign kept_segs4 = (view_pending && (view_gsize <= 3'd4)) ? view_gsize : 3'd0;
  assign kept_waiting4 = mss_multiple[kept_segs4];
  assign waiting4 = cleared_here ? 20'd0 : kept_waiting4;
  assign fresh_send_end4 = cleared_here ? stage_sequence[3] : stage_sequence_plus[kept_segs4];

  // Released end of data, which changes only when a waiting grant is popped.
  // Every candidate is formed before the flag read settles, which then only
  // selects.
  assign from_entry4 = stage_from_entry;

  // An entry three to six places ahead has its released end and waiting
  // grant settled a cycle early, so they are picked and summed in cycle 3.
  // The entries one and two places ahead are summed in this cycle, each on
  // its own, and picked after the sums.
  always_comb begin
    early_released3 = 20'd0;
    early_waiting3 = 20'd0;
    for (int distance = 3; distance <= 6; distance++) begin
      if (source_released[2][distance]) begin
        early_released3 = stage_released[distance + 2];
        early_waiting3 = stage_waiting[distance + 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    early_released <= early_released3;
    early_waiting_any <= early_waiting3 != 20'd0;
    early_popped_released <= early_released3 + early_waiting3;
    early_kept_flight <= early_released3 - stage_sequence[2];
    early_popped_flight <= early_released3 + early_waiting3 - stage_sequence[2];
  end

  always_comb begin
    source_waiting_any4 = early_waiting_any;
    source_released4 = early_released;
    popped_released4 = early_popped_released;
    kept_flight4 = early_kept_flight;
    popped_flight4 = early_popped_flight;
    for (int distance = 2; distance >= 1; distance--) begin
      if (source_released[3][distance]) begin
        source_waiting_any4 = stage_waiting[distance + 3] != 20'd0;
        source_released4 = stage_released[distance + 3];
        popped_released4 = stage_released[distance + 3] + stage_waiting[distance + 3];
        kept_flight4 = stage_released[distance + 3] - stage_sequence[3];
        popped_flight4 = stage_released[distance + 3] + stage_waiting[distance + 3] - stage_sequence[3];
      end
    end
  end

  assign mss_multiple[0] = 20'd0;
  assign mss_multiple[1] = mss1;
  assign mss_multiple[2] = cfg_mss2;
  assign mss_multiple[3] = cfg_mss3;
  assign mss_multiple[4] = cfg_mss4;
  assign kept_popped4 = source_waiting_any4 && !view_pending;

  // Memory candidates, one per waiting grant size. An ack beyond the
  // released data counts as nothing in flight, and that is applied to each
  // candidate before the flag read picks one. The pick is an AND-OR, because
  // yosys merges subtracts behind a plain multiplexer and then put the flag
  // read ahead of the subtract.
  always_comb begin
    for (int segs = 0; segs <= 4; segs++) begin
      memory_released4[segs] = window_word[59:40] - mss_multiple[segs];
      memory_flight4[segs] = window_word[59:40] - stage_sequence_plus[segs];
      if (memory_flight4[segs][19]) begin
        memory_flight4[segs] = 20'd0;
      end
    end
  end

  always_comb begin
    memory_kept_released4 = 20'd0;
    memory_kept_flight4 = 20'd0;
    for (int segs = 0; segs <= 4; segs++) begin
      kept_pick4[segs] = kept_segs4 == 3'(segs);
      memory_kept_released4 = memory_kept_released4 | (memory_released4[segs] & {20{kept_pick4[segs]}});
      memory_kept_flight4 = memory_kept_flight4 | (memory_flight4[segs] & {20{kept_pick4[segs]}});
    end
  end

  assign kept_flight_raw4 = kept_popped4 ? popped_flight4 : kept_flight4;
  assign cleared_flight_raw4 = source_waiting_any4 ? popped_flight4 : kept_flight4;

  always_comb begin
    if (fresh4) begin
      kept_released4 = stage_sequence[3];
      kept_flight_clean4 = 20'd0;
      cleared_released4 = stage_sequence[3];
      cleared_flight_clean4 = 20'd0;
    end else if (!from_entry4) begin
      kept_released4 = memory_kept_released4;
      kept_flight_clean4 = memory_kept_flight4;
      cleared_released4 = memory_released4[0];
      cleared_flight_clean4 = memory_flight4[0];
    end else begin
      kept_released4 = kept_popped4 ? popped_released4 : source_released4;
      cleared_released4 = source_waiting_any4 ? popped_released4 : source_released4;
      kept_flight_clean4 = kept_flight_raw4[19] ? 20'd0 : kept_flight_raw4;
      cleared_flight_clean4 = cleared_flight_raw4[19] ? 20'd0 : cleared_flight_raw4;
    end
  end

  assign released4 = cleared_here ? cleared_released4 : kept_released4;
  assign flight4 = cleared_here ? cleared_flight_clean4 : kept_flight_clean4;

  // window, send end and recover point
  always_comb begin
    window4 = window_word[19:0];
    ssthresh4 = window_word[39:20];
    phase4 = window_word[61:60];
    dupcnt4 = window_word[63:62];
    send_end4 = window_word[59:40];
    recover4 = rtt_word[63:44];
    for (int distance = 2; distance <= 6; distance++) begin
      if (source_window[3][distance]) begin
        window4 = stage_window[distance + 3];
        ssthresh4 = stage_ssthresh[distance + 3];
        phase4 = stage_phase[distance + 3];
        dupcnt4 = stage_dupcnt[distance + 3];
      end
    end
    for (int distance = 3; distance <= 6; distance++) begin
      if (source_window[3][distance]) begin
        send_end4 = stage_send_end[distance + 3];
      end
    end
    for (int distance = 3; distance <= DEPTH; distance++) begin
      if (source_recover[3][distance]) begin
        recover4 = stage_recover[distance + 3];
      end
    end
    if (fresh4) begin
      window4 = cfg_init_cwnd;
      ssthresh4 = cfg_init_ssthresh;
      phase4 = PHASE_OPEN;
      dupcnt4 = 2'd0;
      send_end4 = fresh_send_end4;
      recover4 = stage_sequence[3];
    end
  end

  // RTT state and next-send time
  always_comb begin
    srtt4 = rtt_word[15:0];
    rttvar4 = rtt_word[31:16];
    next_send4 = rtt_word[63:32];
    next_phase4 = window_word[61:60];
    next_stale4 = view_stale;
    for (int distance = 2; distance <= DEPTH; distance++) begin
      if (source_rtt[3][distance]) begin
        srtt4 = stage_srtt[distance + 3];
        rttvar4 = stage_rttvar[distance + 3];
      end
    end
    for (int distance = 8; distance <= DEPTH; distance++) begin
      if (source_next_send[3][distance]) begin
        next_send4 = stage_next_send[distance + 3];
        next_phase4 = stage_phase[distance + 3];
        next_stale4 = stage_next_stale[distance + 3];
      end
    end
    if (fresh4) begin
      srtt4 = 16'd0;
      rttvar4 = 16'd0;
      next_send4 = stage_now[3];
      next_phase4 = PHASE_OPEN;
      next_stale4 = 1'b1;
    end
  end

  // The window rules run on the state read for this entry and on the state
  // left by the entry one place ahead, and the follow select picks a result
  // at the end, so it stays off the loop's arithmetic.
  tre_window_update window_update (
    .flight                     (stage_flight),
    .mss                        (cfg_mss),
    .mss2                       (cfg_mss2),
    .mss3                       (cfg_mss3),
    .entry_ssthresh             (entry_ssthresh5),
    .entry_recovery_window      (entry_recovery_window5),
    .partial_window             (partial_window5),
    .pass                       (stage_pass[4]),
    .full_ack                   (full_ack5),
    .ece                        (stage_ece[4]),
    .dup                        (stage_dup[4]),
    .window                     (stage_window[4]),
    .ssthresh                   (stage_ssthresh[4]),
    .phase                      (stage_phase[4]),
    .dupcnt                     (stage_dupcnt[4]),
    .held_entry_ssthresh        (entry_ssthresh5),
    .held_entry_recovery_window (entry_recovery_window5),
    .held_partial_window        (partial_window5),
    .mss_sq                     (cfg_mss_sq),
    .window_next                (own_window_next5),
    .ssthresh_next              (own_ssthresh_next5),
    .phase_next                 (own_phase_next5),
    .dupcnt_next                (own_dupcnt_next5),
    .enter                      (own_enter5),
    .leave                      (own_leave5),
    .retx_request               (own_retx_request5)
  );

  tre_window_update window_update_ahead (
    .flight                     (stage_flight),
    .mss                        (cfg_mss),
    .mss2                       (cfg_mss2),
    .mss3                       (cfg_mss3),
    .entry_ssthresh             (),
    .entry_recovery_window      (),
    .partial_window             (),
    .pass                       (stage_pass[4]),
    .full_ack                   (full_ack5),
    .ece                        (stage_ece[4]),
    .dup                        (stage_dup[4]),
    .window                     (stage_window[5]),
    .ssthresh                   (stage_ssthresh[5]),
    .phase                      (stage_phase[5]),
    .dupcnt                     (stage_dupcnt[5]),
    .held_entry_ssthresh        (entry_ssthresh5),
    .held_entry_recovery_window (entry_recovery_window5),
    .held_partial_window        (partial_window5),
    .mss_sq                     (cfg_mss_sq),
    .window_next                (ahead_window_next5),
    .ssthresh_next              (ahead_ssthresh_next5),
    .phase_next                 (ahead_phase_next5),
    .dupcnt_next                (ahead_dupcnt_next5),
    .enter                      (ahead_enter5),
    .leave                      (ahead_leave5),
    .retx_request               (ahead_retx_request5)
  );

  assign window_next5 = follow5 ? ahead_window_next5 : own_window_next5;

  // The grant and the pacing take the window from a copy of stage 5, so
  // the loop register drives little beyond the loop. The copy is cleared
  // for an empty stage on its own side only, which keeps synthesis from
  // merging it with the loop register and leaves the ahead side unchanged.
  assign grant_window_next5 = follow5 ? ahead_window_next5 : (own_window_next5 & {20{stage_valid[4]}});
  assign ssthresh_next5 = follow5 ? ahead_ssthresh_next5 : own_ssthresh_next5;
  assign phase_next5 = follow5 ? ahead_phase_next5 : own_phase_next5;
  assign dupcnt_next5 = follow5 ? ahead_dupcnt_next5 : own_dupcnt_next5;
  assign enter5 = follow5 ? ahead_enter5 : own_enter5;
  assign leave5 = follow5 ? ahead_leave5 : own_leave5;
  assign retx_request5 = follow5 ? ahead_retx_request5 : own_retx_request5;

  always_ff @(posedge clk) begin
    stage_released[4] <= released4;
    stage_waiting[4] <= waiting4;
    stage_flight <= flight4;
    stage_window[4] <= window4;
    stage_ssthresh[4] <= ssthresh4;
    stage_phase[4] <= phase4;
    stage_dupcnt[4] <= dupcnt4;
    stage_recover[4] <= recover4;
    stage_send_end[4] <= send_end4;
    stage_srtt[4] <= srtt4;
    stage_rttvar[4] <= rttvar4;
    stage_view_next_send[4] <= next_send4;
    stage_view_phase[4] <= next_phase4;
    stage_view_stale[4] <= next_stale4;
    stage_pending[4] <= pending4;
    stage_gsize[4] <= view_gsize;
    stage_spare[4] <= view_spare;
  end

  // cycle 5: window and RTT loops

  assign follow5 = source_window[4][1];
  assign second5 = source_recover[4][2];
  assign ahead_follows5 = source_released[5][1];

  always_comb begin
    recover5 = stage_recover[4];
    send_end5 = stage_send_end[4];
    if (second5) begin
      recover5 = stage_recover[6];
      send_end5 = stage_send_end[6];
    end
    if (source_recover[4][1]) begin
      if (stage_enter) begin
        recover5 = ahead_follows5 ? stage_send_end[6] : stage_send_end[5];
      end else begin
        recover5 = stage_recover[5];
      end
    end
  end

  // The full-ack test is made against every recover candidate and picked
  // like the recover point itself, so the pick is off the compare.
  function automatic logic covers(logic [19:0] sequence_value, logic [19:0] point);
    logic [19:0] distance;
    distance = sequence_value - point;
    return !distance[19];
  endfunction

  always_comb begin
    full_ack5 = covers(stage_sequence[4], stage_recover[4]);
    if (second5) begin
      full_ack5 = covers(stage_sequence[4], stage_recover[6]);
    end
    if (source_recover[4][1]) begin
      if (stage_enter) begin
        full_ack5 = ahead_follows5 ? covers(stage_sequence[4], stage_send_end[6]) : covers(stage_sequence[4], stage_send_end[5]);
      end else begin
        full_ack5 = covers(stage_sequence[4], stage_recover[5]);
      end
    end
  end

  // Grant state as left by the entries two and three places ahead, whose
  // flag writes land too late for the read in cycle 4. Each counts even when
  // a nearer entry is of the same flow too, and the nearer one is applied
  // last. A new grant three places ahead also becomes this entry's waiting
  // grant, because it can be popped before an entry six places behind this
  // one takes its view.
  always_comb begin
    pending5 = stage_pending[4];
    gsize5 = stage_gsize[4];
    spare5 = stage_spare[4];
    waiting5 = stage_waiting[4];
    if (stage_behind_third[4]) begin
      spare5 = stage_spare_held;
      if (stage_granted[7]) begin
        pending5 = 1'b1;
        gsize5 = stage_segs[7];
        waiting5 = mss_multiple[stage_segs[7]];
      end
    end
    if (stage_behind_second[4]) begin
      spare5 = stage_spare_next;
      if (stage_granted[6]) begin
        pending5 = 1'b1;
        gsize5 = stage_segs[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_released[5] <= stage_released[4];
    stage_waiting[5] <= waiting5;
    stage_threshold[1] <= {1'b0, stage_flight} + {1'b0, mss1};
    stage_threshold[2] <= {1'b0, stage_flight} + {1'b0, cfg_mss2};
    stage_threshold[3] <= {1'b0, stage_flight} + {1'b0, cfg_mss3};
    stage_threshold[4] <= {1'b0, stage_flight} + {1'b0, cfg_mss4};
    stage_threshold[5] <= {1'b0, stage_flight} + mss5;
    stage_threshold[6] <= {1'b0, stage_flight} + mss6;
    stage_threshold[7] <= {1'b0, stage_flight} + mss7;
    stage_threshold[8] <= {1'b0, stage_flight} + mss8;
    stage_window[5] <= window_next5;
    stage_grant_window <= grant_window_next5;
    stage_ssthresh[5] <= ssthresh_next5;
    stage_phase[5] <= phase_next5;
    stage_dupcnt[5] <= dupcnt_next5;
    stage_recover[5] <= recover5;
    stage_send_end[5] <= send_end5;
    stage_enter <= enter5;
    stage_leave[5] <= leave5;
    stage_retx_request <= retx_request5;
    stage_srtt[5] <= rtt_srtt_next;
    stage_rttvar[5] <= rtt_rttvar_next;
    stage_pending[5] <= pending5;
    stage_gsize[5] <= gsize5;
    stage_spare[5] <= spare5;
  end

  // The copies must agree for every entry in flight.
  always_ff @(posedge clk) begin
    if (!rst && stage_valid[3]) begin
      view_copies_agree: assert ((stage_view_pending_flow == stage_view_flow) && (stage_view_gsize_flow == stage_view_flow));
    end
    if (!rst && stage_valid[5]) begin
      grant_window_agrees: assert (stage_grant_window == stage_window[5]);
    end
  end

  // cycle 6: grant loop

  assign follow6 = source_window[5][1];
  assign pending6 = (follow6 && stage_granted[6]) || stage_pending[5];
  assign gsize6 = (follow6 && stage_granted[6]) ? stage_segs[6] : stage_gsize[5];
  assign spare6 = follow6 ? stage_spare_next : stage_spare[5];
  assign follow_send_end6 = source_recover[5][1];
  assign send_end6 = follow_send_end6 ? stage_send_end[6] : stage_send_end[5];

  tre_grant grant (
    .open          (!stage_closed[5]),
    .pass          (stage_pass[5]),
    .window        (stage_grant_window),
    .pending       (pending6),
    .pending_gsize (gsize6),
    .spare         (spare6),
    .retx_request  (stage_retx_request),
    .threshold     (stage_threshold),
    .granted       (grant_granted),
    .segs          (grant_segs),
    .retx          (grant_retx),
    .mark_retx     (grant_mark_retx),
    .spare_next    (grant_spare_next)
  );

  // Send end after each possible grant, from both the entry's own value and
  // the value the loop left one cycle ago. The grant and the follow select
  // pick one through an AND-OR, which keeps synthesis from sharing the adds
  // behind the select.
  always_comb begin
    for (int segs = 0; segs <= 4; segs++) begin
      own_send_end_after6[segs] = stage_send_end[5] + mss_multiple[segs];
      ahead_send_end_after6[segs] = stage_send_end[6] + mss_multiple[segs];
    end
  end

  always_comb begin
    send_end_next6 = 20'd0;
    for (int segs = 0; segs <= 4; segs++) begin
      if (grant_segs == 3'(segs)) begin
        send_end_next6 = send_end_next6 | (own_send_end_after6[segs] & {20{!follow_send_end6}});
        send_end_next6 = send_end_next6 | (ahead_send_end_after6[segs] & {20{follow_send_end6}});
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_released[6] <= stage_released[5];
    stage_waiting[6] <= stage_waiting[5];
    stage_window[6] <= stage_window[5];
    stage_ssthresh[6] <= stage_ssthresh[5];
    stage_phase[6] <= stage_phase[5];
    stage_dupcnt[6] <= stage_dupcnt[5];
    stage_send_end[6] <= send_end_next6;
    stage_recover[6] <= stage_enter ? send_end6 : stage_recover[5];
    stage_leave[6] <= stage_leave[5];
    stage_srtt[6] <= stage_srtt[5];
    stage_rttvar[6] <= stage_rttvar[5];
    stage_granted[6] <= grant_granted;
    stage_segs[6] <= grant_segs;
    stage_spare_next <= grant_spare_next;
    stage_grant_retx <= grant_retx;
    stage_mark_retx <= grant_mark_retx;
    stage_spare_held <= stage_spare_next;
  end

  // The grant counts come from the stage-6 registers, which sit beside the
  // grant logic. A register of their own was placed toward the counters and
  // put that wire into the grant cycle.
  assign ev_grant = stage_valid[6] && stage_granted[6];
  assign ev_retx = stage_valid[6] && ((stage_granted[6] && stage_grant_retx) || stage_mark_retx);

  // cycles 7 to 10: carry, and catch the next-send result of the entry ahead
  always_ff @(posedge clk) begin
    for (int stage = 7; stage <= 9; stage++) begin
      stage_released[stage] <= stage_released[stage - 1];
      stage_waiting[stage] <= stage_waiting[stage - 1];
      stage_window[stage] <= stage_window[stage - 1];
      stage_ssthresh[stage] <= stage_ssthresh[stage - 1];
      stage_dupcnt[stage] <= stage_dupcnt[stage - 1];
      stage_send_end[stage] <= stage_send_end[stage - 1];
    end
    for (int stage = 7; stage <= LAST; stage++) begin
      stage_phase[stage] <= stage_phase[stage - 1];
      stage_recover[stage] <= stage_recover[stage - 1];
      stage_srtt[stage] <= stage_srtt[stage - 1];
      stage_rttvar[stage] <= stage_rttvar[stage - 1];
    end
    for (int stage = 7; stage <= 10; stage++) begin
      stage_granted[stage] <= stage_granted[stage - 1];
      stage_segs[stage] <= stage_segs[stage - 1];
      stage_leave[stage] <= stage_leave[stage - 1];
    end
  end

  // In cycle n the entry in register stage 11 is the one at distance 12 - n.
  always_ff @(posedge clk) begin
    for (int stage = 5; stage <= 10; stage++) begin
      if (stage_source[stage - 1][12 - stage]) begin
        stage_view_next_send[stage] <= stage_next_send[11];
        stage_view_phase[stage] <= stage_phase[11];
        stage_view_stale[stage] <= stage_next_stale[11];
      end else begin
        stage_view_next_send[stage] <= stage_view_next_send[stage - 1];
        stage_view_phase[stage] <= stage_view_phase[stage - 1];
        stage_view_stale[stage] <= stage_view_stale[stage - 1];
      end
    end
  end

  // age as seen at the end of cycle 10

  always_ff @(posedge clk) begin
    if (rst) begin
      now_bit30 <= now[30];
    end else begin
      now_bit30 <= now[30];
    end
  end

  assign age_advance = now[30] != now_bit30;

  always_ff @(posedge clk) begin
    if (age_advance && (pace_read_age != 2'd3)) begin
      stage_age <= pace_read_age + 2'd1;
    end else begin
      stage_age <= pace_read_age;
    end
  end

  // cycle 11: next-send loop and schedule request

  assign paced = stage_granted[10] && (stage_segs[10] != 3'd0);

  tre_pacing pacing (
    .clk             (clk),
    .window          (stage_grant_window),
    .srtt            (stage_srtt[5]),
    .segs            (stage_segs[7]),
    .mss1            (mss1),
    .mss2            (cfg_mss2),
    .mss3            (cfg_mss3),
    .mss4            (cfg_mss4),
    .rtt_shift       (cfg_rtt_shift),
    .follow          (source_next_send[10][1]),
    .view_next_send  (stage_view_next_send[10]),
    .view_phase      (stage_view_phase[10]),
    .view_stale      (stage_view_stale[10]),
    .view_age        (stage_age),
    .phase           (stage_phase[10]),
    .recover         (stage_recover[10]),
    .leave           (stage_leave[10]),
    .paced           (paced),
    .now             (stage_now[10]),
    .slot_shift_now  (cfg_slot_shift_pacing[0]),
    .slot_shift_own  (cfg_slot_shift_pacing[1]),
    .slot_shift_ahead (cfg_slot_shift_pacing[2]),
    .stale_next      (stale_next),
    .age_clear       (pace_age_clear),
    .next_send       (pacing_next_send),
    .next_send_stale (pacing_stale),
    .slot            (pacing_slot)
  );

  // Stage 11 is the pacing result itself; one process builds the whole view,
  // since simulators reject an array driven by both assign and always_ff.
  logic [31:0] next_send_held [12:LAST];
  logic        next_stale_held [12:LAST];

  always_comb begin
    stage_next_send[11] = pacing_next_send;
    stage_next_stale[11] = pacing_stale;
    for (int stage = 12; stage <= LAST; stage++) begin
      stage_next_send[stage] = next_send_held[stage];
      stage_next_stale[stage] = next_stale_held[stage];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 12; stage <= LAST; stage++) begin
      next_send_held[stage] <= stage_next_send[stage - 1];
      next_stale_held[stage] <= stage_next_stale[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_valid <= 1'b0;
    end else begin
      sch_valid <= stage_valid[10] && stage_granted[10];
    end
  end

  always_ff @(posedge clk) begin
    sch_flow <= stage_flow[10];
    sch_due_now <= stage_segs[10] == 3'd0;
  end

  assign sch_slot = pacing_slot;

  // busy for commands: an entry of the flow in stages 3 to 12
  always_comb begin
    cmd_flow_busy = 1'b0;
    for (int stage = 2; stage <= 12; stage++) begin
      if (stage_valid[stage] && (stage_flow[stage] == cmd_flow)) begin
        cmd_flow_busy = 1'b1;
      end
    end
  end

  // calendar, due set and pop side

  tre_calendar calendar (
    .clk             (clk),
    .rst             (rst),
    .now             (now),
    .cfg_slot_shift  (cfg_slot_shift),
    .sch_valid       (sch_valid),
    .sch_flow        (sch_flow),
    .sch_slot        (sch_slot),
    .sch_due_now     (sch_due_now),
    .sch_open        (schedule_open),
    .sch_dead        (sch_dead),
    .sch_to_due      (sch_to_due),
    .sch_to_calendar (sch_to_calendar),
    .cal_valid       (cal_valid),
    .cal_flow        (cal_flow),
    .cal_fill        (cal_fill),
    .cal_flow_filled (cal_flow_filled),
    .cal_flow_held   (cal_flow_held),
    .cal_take        (cal_take),
    .drain_time      (drain_time),
    .ev_clamp        (ev_clamp),
    .ev_back_spill   (ev_back_spill)
  );

  tre_due_set due_set (
    .clk             (clk),
    .rst             (rst),
    .cmd_open        (cmd_open),
    .cmd_close       (cmd_close),
    .cmd_flow        (cmd_flow),
    .sch_flow        (sch_flow),
    .sch_dead        (sch_dead),
    .sch_to_due      (sch_to_due),
    .sch_to_calendar (sch_to_calendar),
    .due_valid       (due_valid),
    .due_flow        (due_flow),
    .due_take        (due_take),
    .cal_flow        (cal_flow),
    .cal_fill        (cal_fill),
    .cal_flow_filled (cal_flow_filled),
    .cal_flow_held   (cal_flow_held),
    .cal_dead        (cal_dead),
    .cal_take        (cal_take)
  );

  tre_lane_pop lane_pop (
    .clk             (clk),
    .rst             (rst),
    .now             (now),
    .drain_time      (drain_time),
    .due_valid       (due_valid),
    .due_flow        (due_flow),
    .due_take        (due_take),
    .cal_valid       (cal_valid),
    .cal_flow        (cal_flow),
    .cal_dead        (cal_dead),
    .cal_take        (cal_take),
    .pop_valid       (pop_valid),
    .pop_flow        (pop_flow),
    .pop_release     (pop_release),
    .pop_gsize       (pop_gsize),
    .pop_retx        (pop_retx),
    .mark5_valid     (stage_valid[5] && grant_mark_retx),
    .mark5_flow      (stage_flow[5]),
    .mark6_valid     (stage_valid[6] && stage_mark_retx),
    .mark6_flow      (stage_flow[6]),
    .head_valid      (head_valid),
    .head_flow       (head_flow),
    .head_segs       (head_segs),
    .head_retx_marked (head_retx),
    .head_sched_time (head_sched_time),
    .head_stamp      (head_stamp),
    .head_take       (head_take)
  );

endmodule
