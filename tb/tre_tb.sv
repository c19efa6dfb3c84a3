// Self-checking top-level testbench of tre_engine

`timescale 1ns / 1ps

module tre_tb;

  localparam int FLOWS = 512;
  localparam int HISTORY = 16384;
  localparam int HISTORY_MASK = HISTORY - 1;
  localparam int MERGE_WAIT_MAX = 400;
  localparam int MAX_ERRORS_SHOWN = 30;

  localparam int EV_ACK = 0;
  localparam int EV_OPEN = 1;
  localparam int EV_CLOSE = 2;

  localparam logic [1:0] PH_OPEN = 2'd0;
  localparam logic [1:0] PH_RECOVERY = 2'd1;
  localparam logic [1:0] PH_CWR = 2'd2;

  localparam int GEN_IDLE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_REGRANT = 2;
  localparam int GEN_COMMANDS = 3;

  // clocks and resets
  real period_ns;
  real half_period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.2412;
    end
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns);
      clk = ~clk;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against clk.
  initial begin
    #3.713;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // design under test
  logic        ack0_valid = 1'b0;
  logic        ack0_ready;
  logic [95:0] ack0_data = '0;
  logic        ack1_valid = 1'b0;
  logic        ack1_ready;
  logic [95:0] ack1_data = '0;
  logic        rel_valid;
  logic [95:0] rel_data;
  logic [31:0] timebase = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  scan_out;

  tre_engine dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ack0_valid     (ack0_valid),
    .ack0_ready     (ack0_ready),
    .ack0_data      (ack0_data),
    .ack1_valid     (ack1_valid),
    .ack1_ready     (ack1_ready),
    .ack1_data      (ack1_data),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .timebase       (timebase),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // error reporting
  int errors = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_index, message);
    end
  endfunction

  // configuration as the bench has set it
  int cfg_mss = 1448;
  int cfg_init_cwnd = 14480;
  int cfg_init_ssthresh = 20'hFFFFF;
  int cfg_rtt_shift = 10;
  int cfg_slot_shift = 8;

  // edge bookkeeping
  // Everything runs at the falling edge of clk. edge_index names the rising
  // edge that follows: inputs driven now are sampled there, and outputs read
  // now are the values that the receiver captures there.
  int edge_index = 0;
  logic [31:0] tb_history [HISTORY];
  bit lane_busy_history [2][HISTORY];
  int toggle_edges [$];
  int tb_step = 16;
  int tb_step_max = 16;
  logic [31:0] tb_jump = '0;
  bit tb_jump_pending = 1'b0;
  int last_ack_edge = -1000;

  function automatic logic [31:0] tb_at(int e);
    return tb_history[e & HISTORY_MASK];
  endfunction

  function automatic logic [31:0] now_at(int e);
    return tb_history[(e - 2) & HISTORY_MASK];
  endfunction

  function automatic bit lane_idle_at(int lane, int e);
    return !lane_busy_history[lane][e & HISTORY_MASK];
  endfunction

  // arithmetic of the specification
  function automatic logic [31:0] slot_of(logic [31:0] t);
    return t >> cfg_slot_shift;
  endfunction

  // signed difference of two slot numbers, modulo 2^(32 - W)
  function automatic longint slot_diff(logic [31:0] slot_a, logic [31:0] slot_b);
    int bits;
    longint modulus;
    longint diff;
    bits = 32 - cfg_slot_shift;
    modulus = longint'(1) << bits;
    diff = (longint'(slot_a) - longint'(slot_b)) & (modulus - 1);
    if (diff >= modulus / 2) begin
      diff = diff - modulus;
    end
    return diff;
  endfunction

  function automatic bit time_behind(logic [31:0] x, logic [31:0] now);
    logic [31:0] diff;
    diff = x - now;
    return diff[31];
  endfunction

  function automatic bit seq_ahead_or_equal(logic [19:0] x, logic [19:0] y);
    logic [19:0] diff;
    diff = x - y;
    return !diff[19];
  endfunction

  function automatic int leading_one(longint value);
    for (int i = 31; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic longint ca_increment(logic [19:0] cwnd);
    int e;
    int f2;
    longint msq;
    longint value;
    int table_value [4] = '{16, 13, 11, 9};
    e = leading_one(longint'(cwnd));
    f2 = (e >= 2) ? int'((longint'(cwnd) >> (e - 2)) & 3) : 0;
    msq = longint'(cfg_mss) * longint'(cfg_mss);
    value = ((msq >> e) * table_value[f2]) >> 4;
    if (value < 1) begin
      value = 1;
    end
    return value;
  endfunction

  function automatic longint pacing_interval(logic [15:0] srtt, logic [19:0] cwnd, int segments);
    int e;
    int f6;
    longint r6;
    longint p1;
    longint m1;
    longint p2;
    int shift;
    longint value;
    e = leading_one(longint'(cwnd));
    f6 = int'(((longint'(cwnd) << 6) >> e) & 63);
    r6 = 2097152 / (64 + f6);
    p1 = longint'(srtt) * r6;
    m1 = p1 >> 16;
    p2 = m1 * longint'(segments) * longint'(cfg_mss);
    shift = cfg_rtt_shift + 1 - e;
    if (shift >= 0) begin
      value = p2 << shift;
      if (value > 64'hFFFF_FFFF) begin
        value = 64'hFFFF_FFFF;
      end
    end else begin
      value = p2 >> (-shift);
    end
    return value;
  endfunction

  function automatic logic [19:0] saturate20(longint value);
    if (value > 20'hFFFFF) begin
      return 20'hFFFFF;
    end
    return value[19:0];
  endfunction

  // scoreboard state
  typedef struct {
    bit open;
    bit fresh;
    bit pending;
    int gsize;
    bit retx;
    bit stale;
    int ns_edge;
    bit regrant;
    int regrant_edge;
    // the design's regrant flag, set since flag_since and not yet taken or cleared
    bit flag_held;
    int flag_since;
    int spare;
    logic [19:0] una;
    logic [19:0] cwnd;
    logic [19:0] ssthresh;
    logic [19:0] send_end;
    logic [1:0] phase;
    logic [1:0] dupcnt;
    logic [15:0] srtt;
    logic [15:0] rttvar;
    logic [31:0] ns;
    logic [31:0] ns_span;
    int last_live_ack;
    int open_edge;
    int close_edge;
    bit dead_maybe;
    logic [31:0] dead_until;
    // the grant that the flow has waiting
    bit exp_valid;
    int exp_segs;
    bit exp_retx;
    int exp_mark_edge;
    bit exp_open;
    bit exp_loose;
    bit exp_exact;
    bit exp_due;
    bit exp_calendar;
    bit exp_clamp;
    bit exp_clamp_maybe;
    logic [31:0] exp_t_lo;
    logic [31:0] exp_t_hi;
    logic [31:0] exp_d_lo;
    logic [31:0] exp_d_hi;
    int exp_k_lo;
    int exp_k_hi;
    int exp_group;
  } flow_t;

  typedef struct {
    int kind;
    int edge_at;
    logic [95:0] word;
  } event_t;

  typedef struct {
    int capture;
    int pop;
    logic [95:0] word;
  } observed_t;

  // a matched release, kept for the retransmit mark cases
  typedef struct {
    int grant_edge;
    int mark_edge;
    int pop;
    int capture;
    bit retx;
    int segments;
    logic [31:0] slot_time;
  } release_t;

  flow_t flows [FLOWS];
  event_t event_queue [FLOWS][$];
  observed_t observed_queue [FLOWS][$];
  bit dirty [FLOWS];
  release_t release_log [FLOWS][$];

  bit scoreboard_on = 1'b1;
  bit verbose = 1'b0;
  int drain_lag_slots = 0;
  int late_slack = -1;
  int lane_outstanding [2];
  int current_group = 0;

  // expected counters
  longint exp_accepted [2];
  longint exp_dropped [2];
  longint exp_grants [2];
  longint exp_retransmits [2];
  longint exp_clamps_min [2];
  longint exp_clamps_max [2];
  longint exp_releases;
  longint exp_command_errors;
  int release_sequence;

  // statistics
  longint releases_seen = 0;
  longint lane_releases [2];
  int worst_latency = 0;
  int latency_samples = 0;
  bit latency_probe [FLOWS];
  int latency_probe_edge [FLOWS];

  // flow of the reopen run and the edge at which its last close took effect
  int reopen_flow = -1;
  int reopen_closed_at = -1;
  bit reopen_armed = 1'b0;

  // spill group checks: slot time of each release of a tagged grant
  logic [31:0] group_slot_times [int][$];

  function automatic void scoreboard_clear();
    for (int f = 0; f < FLOWS; f++) begin
      flows[f] = '{default: 0};
      event_queue[f].delete();
      observed_queue[f].delete();
      release_log[f].delete();
      dirty[f] = 1'b0;
      latency_probe[f] = 1'b0;
    end
    for (int l = 0; l < 2; l++) begin
      lane_outstanding[l] = 0;
      exp_accepted[l] = 0;
      exp_dropped[l] = 0;
      exp_grants[l] = 0;
      exp_retransmits[l] = 0;
      exp_clamps_min[l] = 0;
      exp_clamps_max[l] = 0;
    end
    exp_releases = 0;
    exp_command_errors = 0;
    release_sequence = 0;
    cfg_mss = 1448;
    cfg_init_cwnd = 14480;
    cfg_init_ssthresh = 20'hFFFFF;
    cfg_rtt_shift = 10;
    cfg_slot_shift = 8;
  endfunction

  // age of a stored next send: toggles of bit 30 of the lane's now since it was written
  function automatic int age_of(int written, int use_edge, output bit near);
    int count;
    near = 1'b0;
    count = 0;
    foreach (toggle_edges[i]) begin
      if (toggle_edges[i] > written && toggle_edges[i] <= use_edge) begin
        count++;
      end
      if ((toggle_edges[i] > written - 4 && toggle_edges[i] <= written + 16) ||
          (toggle_edges[i] > use_edge - 4 && toggle_edges[i] <= use_edge + 16)) begin
        near = 1'b1;
      end
    end
    return (count > 3) ? 3 : count;
  endfunction

  bit next_send_straddles = 1'b0;

  // next send valid and ahead of now (OPEN rule)
  function automatic bit next_send_valid(int f, logic [31:0] now, int use_edge);
    bit near;
    int age;
    bit valid_lo;
    bit valid_hi;
    if (flows[f].stale) begin
      return 1'b0;
    end
    age = age_of(flows[f].ns_edge, use_edge, near);
    valid_lo = age < 2 && !time_behind(flows[f].ns, now);
    valid_hi = age < 2 && !time_behind(flows[f].ns + flows[f].ns_span, now);
    // A next send known only as a range may straddle now; the caller then
    // takes the grant time as the union of both outcomes.
    next_send_straddles = valid_lo != valid_hi;
    if (near && age_of(flows[f].ns_edge - 16, use_edge + 16, near) != age_of(flows[f].ns_edge + 16, use_edge - 4, near)) begin
      if ((age_of(flows[f].ns_edge - 16, use_edge + 16, near) >= 2) != (age_of(flows[f].ns_edge + 16, use_edge - 4, near) >= 2)) begin
        fail($sformatf("undecidable: flow %0d age changes near edge %0d", f, use_edge));
      end
    end
    return valid_lo;
  endfunction

  function automatic logic [31:0] next_send_slot(int f, logic [31:0] now, int use_edge);
    logic [31:0] n;
    logic [11:0] s;
    logic [11:0] ahead;
    bit near;
    int age;
    n = slot_of(now);
    s = flows[f].ns[11:0];
    ahead = s - n[11:0];
    age = age_of(flows[f].ns_edge, use_edge, near);
    if (!flows[f].stale && age < 2 && ahead < 2048) begin
      return n + 32'(ahead);
    end
    return n;
  endfunction

  // due set order
  // Within a window of ack edges every grant must be due at once, so the due
  // bit of an ack taken at edge k is set at edge k + 11 and every pop of the
  // lane comes from the due set. Each pop at edge p must then be the first
  // flow at or after the one following the last pop whose due bit was set by
  // edge p - 1 and which is still waiting.
  int due_check_from = -1;
  int due_check_to = -1;
  bit due_check_unsure [2];
  int due_mark_flow [2][$];
  int due_mark_edge [2][$];
  int due_pop_flow [2][$];
  int due_pop_edge [2][$];

  function automatic void note_due_grant(int f, int k_lo, int k_hi);
    int lane;
    lane = f >> 8;
    if (due_check_from < 0 || k_hi < due_check_from || k_lo > due_check_to) begin
      return;
    end
    if (k_lo != k_hi || !flows[f].exp_due) begin
      due_check_unsure[lane] = 1'b1;
      return;
    end
    foreach (due_mark_flow[lane][i]) begin
      if (due_mark_flow[lane][i] == (f & 255)) begin
        due_check_unsure[lane] = 1'b1;
      end
    end
    due_mark_flow[lane].push_back(f & 255);
    due_mark_edge[lane].push_back(k_lo + 11);
  endfunction

  function automatic void note_pop(int f, int p);
    int lane;
    lane = f >> 8;
    if (due_check_from >= 0 && p > due_check_from && p <= due_check_to + 11) begin
      due_pop_flow[lane].push_back(f & 255);
      due_pop_edge[lane].push_back(p);
    end
  endfunction

  function automatic void due_check_begin(int from_edge, int to_edge);
    due_check_from = from_edge;
    due_check_to = to_edge;
    for (int lane = 0; lane < 2; lane++) begin
      due_check_unsure[lane] = 1'b0;
      due_mark_flow[lane].delete();
      due_mark_edge[lane].delete();
      due_pop_flow[lane].delete();
      due_pop_edge[lane].delete();
    end
  endfunction

  function automatic void due_check_end(int min_pops);
    int pointer;
    int best;
    int best_distance;
    int distance;
    bit waiting;
    for (int lane = 0; lane < 2; lane++) begin
      if (due_check_unsure[lane]) begin
        fail($sformatf("bench: due order check of lane %0d has a grant that may not be due", lane));
        continue;
      end
      if (due_pop_flow[lane].size() < min_pops) begin
        fail($sformatf("bench: due order check of lane %0d saw only %0d pops", lane, due_pop_flow[lane].size()));
      end
      pointer = -1;
      foreach (due_pop_flow[lane][i]) begin
        best = -1;
        best_distance = 1000;
        for (int j = 0; j < due_mark_flow[lane].size(); j++) begin
          if (due_mark_edge[lane][j] > due_pop_edge[lane][i] - 1) begin
            continue;
          end
          waiting = 1'b1;
          for (int m = 0; m < i; m++) begin
            if (due_pop_flow[lane][m] == due_mark_flow[lane][j]) begin
              waiting = 1'b0;
            end
          end
          if (!waiting) begin
            continue;
          end
          distance = (pointer < 0) ? 0 : ((due_mark_flow[lane][j] - pointer) & 255);
          if (due_mark_flow[lane][j] == due_pop_flow[lane][i] && pointer < 0) begin
            best = due_mark_flow[lane][j];
            best_distance = -1;
          end else if (distance < best_distance) begin
            best = due_mark_flow[lane][j];
            best_distance = distance;
          end
        end
        if (best != due_pop_flow[lane][i]) begin
          fail($sformatf("due set of lane %0d popped flow %0d at edge %0d after flow %0d, round robin gives flow %0d",
                         lane, due_pop_flow[lane][i], due_pop_edge[lane][i], (pointer - 1) & 255, best));
        end
        pointer = (due_pop_flow[lane][i] + 1) & 255;
      end
    end
    due_check_from = -1;
    due_check_to = -1;
  endfunction

  // grant step (steps 2, 5, 6 and the schedule class of step 7)
  function automatic void grant_step(int f, logic [19:0] a, bit retx_request, bit pass, logic [1:0] old_phase,
                                     logic [31:0] now_lo, logic [31:0] now_hi, int k_lo, int k_hi);
    int lane;
    int pend;
    logic [19:0] rel;
    logic [19:0] flight;
    longint room;
    int room_segments;
    int segments;
    longint interval;
    logic [31:0] t_lo;
    logic [31:0] t_hi;
    bit valid;
    bit straddle;
    logic [31:0] slot_lo;
    logic [31:0] slot_hi;
    longint interval_slots;
    logic [31:0] d_lo;
    logic [31:0] d_hi;
    longint d_min;
    longint d_max;
    lane = f >> 8;
    if (!flows[f].open) begin
      return;
    end
    pend = flows[f].pending ? flows[f].gsize * cfg_mss : 0;
    rel = flows[f].send_end - 20'(pend);
    flight = rel - a;
    if (flight[19]) begin
      flight = '0;
    end
    if (retx_request) begin
      exp_retransmits[lane]++;
    end

    // room in whole segments, up to eight
    room = longint'(flows[f].cwnd) - longint'(flight);
    room_segments = 0;
    for (int k = 1; k <= 8; k++) begin
      if (room >= longint'(k) * longint'(cfg_mss)) begin
        room_segments = k;
      end
    end

    // a pass grants the spare of the last ack and records none
    if (pass) begin
      if (flows[f].pending || flows[f].spare == 0) begin
        return;
      end
      segments = flows[f].spare;
      flows[f].spare = 0;
    end else if (flows[f].pending) begin
      if (retx_request) begin
        // Pops up to edge k + 3 are already applied, so every later pop of
        // the waiting grant carries the mark.
        if (flows[f].exp_mark_edge < 0) begin
          flows[f].exp_mark_edge = k_lo;
        end
        flows[f].retx = 1'b1;
        flows[f].exp_retx = 1'b1;
      end
      flows[f].spare = (room_segments - flows[f].gsize > 4) ? 4 :
                       (room_segments - flows[f].gsize < 0) ? 0 : room_segments - flows[f].gsize;
      return;
    end else begin
      segments = (room_segments > 4) ? 4 : room_segments;
      flows[f].spare = room_segments - segments;
      if (segments == 0 && !retx_request) begin
        return;
      end
    end
    exp_grants[lane]++;
    flows[f].pending = 1'b1;
    flows[f].gsize = segments;
    flows[f].retx = retx_request;
    flows[f].send_end = flows[f].send_end + 20'(segments * cfg_mss);
    flows[f].exp_valid = 1'b1;
    flows[f].exp_segs = segments;
    flows[f].exp_retx = retx_request;
    flows[f].exp_mark_edge = -1;
    flows[f].exp_open = 1'b0;
    flows[f].exp_k_lo = k_lo;
    flows[f].exp_k_hi = k_hi;
    flows[f].exp_group = current_group;
    flows[f].exp_clamp = 1'b0;
    flows[f].exp_clamp_maybe = 1'b0;
    flows[f].exp_exact = 1'b0;
    lane_outstanding[lane]++;
    if (segments == 0) begin
      flows[f].exp_loose = 1'b1;
      flows[f].exp_due = 1'b1;
      flows[f].exp_calendar = 1'b0;
      flows[f].exp_t_lo = now_lo;
      flows[f].exp_t_hi = now_hi;
      note_due_grant(f, k_lo, k_hi);
      return;
    end
    interval = pacing_interval(flows[f].srtt, flows[f].cwnd, segments);
    if (flows[f].phase == PH_OPEN) begin
      valid = 1'b0;
      straddle = 1'b0;
      if (old_phase == PH_OPEN) begin
        valid = next_send_valid(f, now_lo, k_lo);
        straddle = next_send_straddles;
        if (next_send_valid(f, now_hi, k_hi) != valid || next_send_straddles) begin
          straddle = 1'b1;
        end
      end
      if (straddle) begin
        // t is either the stored next send or now: keep the range of both
        t_lo = time_behind(flows[f].ns, now_lo) ? flows[f].ns : now_lo;
        t_hi = time_behind(flows[f].ns + flows[f].ns_span, now_hi) ? now_hi : flows[f].ns + flows[f].ns_span;
      end else if (valid) begin
        t_lo = flows[f].ns;
        t_hi = flows[f].ns + flows[f].ns_span;
      end else begin
        t_lo = now_lo;
        t_hi = now_hi;
      end
      flows[f].ns = t_lo + interval[31:0];
      flows[f].ns_span = t_hi - t_lo;
      flows[f].ns_edge = k_lo;
      flows[f].stale = 1'b0;
    end else begin
      slot_lo = next_send_slot(f, now_lo, k_lo);
      slot_hi = next_send_slot(f, now_hi, k_hi);
      if (slot_lo != slot_hi) begin
        fail($sformatf("undecidable: flow %0d recovery slot over the pass window", f));
      end
      interval_slots = (interval + (longint'(1) << cfg_slot_shift) - 1) >> cfg_slot_shift;
      if (interval_slots > 2047) begin
        interval_slots = 2047;
      end
      flows[f].ns[11:0] = slot_lo[11:0] + interval_slots[11:0];
      flows[f].ns_span = '0;
      flows[f].ns_edge = k_lo;
      flows[f].stale = 1'b0;
      t_lo = slot_lo << cfg_slot_shift;
      t_hi = t_lo;
    end
    flows[f].exp_t_lo = t_lo;
    flows[f].exp_t_hi = t_hi;
    if (verbose) begin
      $display("  model: flow %0d grant %0d segments retx %0d at edge %0d..%0d, t %08h..%08h, cwnd %0d srtt %0d interval %0d",
               f, segments, retx_request, k_lo, k_hi, t_lo, t_hi, flows[f].cwnd, flows[f].srtt, interval);
    end

    // due set or calendar, with the drain slot bounded from both sides
    d_lo = slot_of(now_lo) - 32'(drain_lag_slots);
    d_hi = slot_of(now_hi + 32'(16 * tb_step_max));
    flows[f].exp_d_lo = d_lo;
    flows[f].exp_d_hi = d_hi;
    d_min = slot_diff(slot_of(t_lo), d_hi);
    d_max = slot_diff(slot_of(t_hi), d_lo);
    flows[f].exp_due = d_max <= 0;
    flows[f].exp_calendar = d_min > 0;
    flows[f].exp_clamp = d_min > 127;
    flows[f].exp_clamp_maybe = d_max > 127;
    if (flows[f].exp_clamp) begin
      exp_clamps_min[lane]++;
    end
    if (flows[f].exp_clamp_maybe) begin
      exp_clamps_max[lane]++;
    end
    flows[f].exp_loose = flows[f].dead_maybe && time_behind(now_lo, flows[f].dead_until);
    flows[f].exp_exact = flows[f].exp_calendar && !flows[f].exp_clamp_maybe && !flows[f].exp_loose &&
                         slot_of(t_lo) == slot_of(t_hi) && lane_outstanding[lane] <= 6;
    note_due_grant(f, k_lo, k_hi);
  endfunction

  // one ack of flow f accepted at edge k (steps 1 to 7)
  function automatic void ack_step(int f, int k, logic [95:0] word);
    int lane;
    logic [19:0] a;
    bit dup;
    bit ece;
    logic [31:0] echo;
    logic [31:0] now;
    int pend;
    logic [19:0] rel;
    logic [19:0] flight;
    logic [1:0] old_phase;
    bit retx_request;
    bit entered;
    logic [19:0] recover;
    logic [31:0] sample;
    longint r;
    longint d;
    longint srtt;
    longint rttvar;
    logic [31:0] t0;
    lane = f >> 8;
    a = word[51:32];
    dup = word[10];
    ece = word[9];
    echo = word[95:64];
    now = now_at(k);
    if (!flows[f].open) begin
      exp_dropped[lane]++;
      return;
    end
    flows[f].last_live_ack = k;
    if (flows[f].fresh) begin
      pend = flows[f].pending ? flows[f].gsize * cfg_mss : 0;
      flows[f].cwnd = cfg_init_cwnd[19:0];
      flows[f].ssthresh = cfg_init_ssthresh[19:0];
      flows[f].send_end = a + 20'(pend);
      flows[f].phase = PH_OPEN;
      flows[f].dupcnt = '0;
      flows[f].srtt = '0;
      flows[f].rttvar = '0;
      flows[f].ns = now;
      flows[f].ns_span = '0;
      flows[f].ns_edge = k;
      flows[f].stale = 1'b1;
      flows[f].fresh = 1'b0;
    end
    flows[f].una = a;
    // The lookup clears the flag at edge k + 1, and a pop at that edge wins.
    if (!(flows[f].flag_held && flows[f].regrant_edge == k + 1)) begin
      flows[f].regrant = 1'b0;
      flows[f].flag_held = 1'b0;
    end

    pend = flows[f].pending ? flows[f].gsize * cfg_mss : 0;
    rel = flows[f].send_end - 20'(pend);
    flight = rel - a;
    if (flight[19]) begin
      flight = '0;
    end

    // window rules
    old_phase = flows[f].phase;
    retx_request = 1'b0;
    entered = 1'b0;
    recover = flows[f].ns[31:12];
    if ((flows[f].phase == PH_OPEN || flows[f].phase == PH_CWR) && dup) begin
      if (flows[f].dupcnt != 2'd3) begin
        flows[f].dupcnt = flows[f].dupcnt + 2'd1;
      end
      if (flows[f].dupcnt == 2'd3) begin
        flows[f].ssthresh = (flight >> 1) > 20'(2 * cfg_mss) ? (flight >> 1) : 20'(2 * cfg_mss);
        flows[f].cwnd = saturate20(longint'(flows[f].ssthresh) + 3 * cfg_mss);
        recover = flows[f].send_end;
        flows[f].phase = PH_RECOVERY;
        retx_request = 1'b1;
        entered = 1'b1;
      end
    end else if (flows[f].phase == PH_OPEN) begin
      flows[f].dupcnt = '0;
      if (ece) begin
        flows[f].ssthresh = (flight >> 1) > 20'(2 * cfg_mss) ? (flight >> 1) : 20'(2 * cfg_mss);
        flows[f].cwnd = flows[f].ssthresh;
        recover = flows[f].send_end;
        flows[f].phase = PH_CWR;
        entered = 1'b1;
      end else if (flows[f].cwnd < flows[f].ssthresh) begin
        flows[f].cwnd = saturate20(longint'(flows[f].cwnd) + cfg_mss);
      end else begin
        flows[f].cwnd = saturate20(longint'(flows[f].cwnd) + ca_increment(flows[f].cwnd));
      end
    end else if (flows[f].phase == PH_RECOVERY) begin
      if (dup) begin
        flows[f].cwnd = saturate20(longint'(flows[f].cwnd) + cfg_mss);
      end else if (seq_ahead_or_equal(a, recover)) begin
        flows[f].cwnd = flows[f].ssthresh;
        flows[f].dupcnt = '0;
        flows[f].phase = PH_OPEN;
        flows[f].stale = 1'b1;
      end else begin
        flows[f].cwnd = saturate20(longint'(flight) + cfg_mss);
        retx_request = 1'b1;
      end
    end else begin
      flows[f].dupcnt = '0;
      if (seq_ahead_or_equal(a, recover)) begin
        flows[f].phase = PH_OPEN;
        flows[f].stale = 1'b1;
      end
    end

    // RTT
    if (!dup) begin
      sample = now - echo;
      if (!sample[31]) begin
        r = longint'(sample) >> cfg_rtt_shift;
        if (r > 65535) begin
          r = 65535;
        end
        if (flows[f].srtt == 0) begin
          flows[f].srtt = (r < 1) ? 16'd1 : 16'(r);
          flows[f].rttvar = 16'(r >> 1);
        end else begin
          d = r - longint'(flows[f].srtt);
          rttvar = longint'(flows[f].rttvar) - (longint'(flows[f].rttvar) >> 2) + ((d < 0 ? -d : d) >> 2);
          srtt = longint'(flows[f].srtt) + (d >>> 3);
          if (srtt < 1) srtt = 1;
          if (srtt > 65535) srtt = 65535;
          if (rttvar < 0) rttvar = 0;
          if (rttvar > 65535) rttvar = 65535;
          flows[f].srtt = 16'(srtt);
          flows[f].rttvar = 16'(rttvar);
        end
      end
    end

    // recover point and next send slot on entry
    if (entered) begin
      if (old_phase == PH_OPEN) begin
        t0 = next_send_valid(f, now, k) ? flows[f].ns : now;
        if ((next_send_valid(f, now, k) || next_send_straddles) &&
            slot_of(flows[f].ns) != slot_of(flows[f].ns + flows[f].ns_span)) begin
          fail($sformatf("undecidable: flow %0d entry slot", f));
        end
        if (next_send_straddles && slot_of(flows[f].ns) != slot_of(now)) begin
          fail($sformatf("undecidable: flow %0d entry slot against now", f));
        end
        flows[f].ns = {recover, 12'(slot_of(t0))};
        flows[f].ns_span = '0;
        flows[f].ns_edge = k;
        flows[f].stale = 1'b0;
      end else begin
        flows[f].ns = {recover, flows[f].ns[11:0]};
      end
    end

    // A close accepted at edge c takes effect at edge c + 3, and the grant
    // step of this ack writes its flags at edge k + 5: from c = k + 1 down
    // the ack still updates the window but grants nothing.
    foreach (event_queue[f][i]) begin
      if (event_queue[f][i].kind == EV_CLOSE && event_queue[f][i].edge_at <= k + 1) begin
        return;
      end
    end
    grant_step(f, a, retx_request, 1'b0, old_phase, now, now, k, k);
  endfunction

  // regrant pass of flow f somewhere in edges q_lo..q_hi
  function automatic bit pass_would_grant(int f);
    return flows[f].open && !flows[f].fresh && !flows[f].pending && flows[f].spare != 0;
  endfunction

  function automatic void regrant_pass(int f, int q_lo, int q_hi);
    flows[f].regrant = 1'b0;
    flows[f].flag_held = 1'b0;
    if (!pass_would_grant(f)) begin
      return;
    end
    grant_step(f, flows[f].una, 1'b0, 1'b1, flows[f].phase, now_at(q_lo), now_at(q_hi), q_lo, q_hi);
  endfunction

  function automatic int first_idle_edge(int lane, int from_edge, int to_edge);
    for (int e = from_edge; e <= to_edge; e++) begin
      if (lane_idle_at(lane, e)) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Other flows of the lane whose regrant flag may be set. A pass that grants
  // nothing cannot be seen, so every open flow popped since its last ack counts.
  function automatic int regrant_flags_in_lane(int lane, int except_flow);
    int count;
    int g;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      g = lane * 256 + i;
      if (g != except_flow && flows[g].open &&
          (flows[g].regrant || flows[g].regrant_edge > flows[g].last_live_ack || observed_queue[g].size() != 0)) begin
        count++;
      end
    end
    return count;
  endfunction

  // last edge by which the pass for the grant popped at edge p is certain,
  // given an idle port: one turn of the 32-group scan plus one edge for
  // every other flag that it may stop at
  function automatic int pass_deadline(int f);
    return flows[f].regrant_edge + 33 + regrant_flags_in_lane(f >> 8, f);
  endfunction

  function automatic bit pass_certain(int f, int before_edge);
    int lane;
    int p;
    int deadline;
    lane = f >> 8;
    p = flows[f].regrant_edge;
    deadline = pass_deadline(f);
    if (before_edge <= deadline) begin
      return 1'b0;
    end
    for (int e = p + 1; e <= deadline; e++) begin
      if (!lane_idle_at(lane, e)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // check one released descriptor against the waiting grant
  function automatic void match_release(int f, observed_t obs);
    int lane;
    logic [31:0] stamp;
    logic [31:0] slot_time;
    int segments;
    bit retx;
    bit expected_retx;
    release_t record;
    lane = f >> 8;
    stamp = obs.word[63:32];
    slot_time = obs.word[95:64];
    segments = int'(obs.word[11:9]);
    retx = obs.word[12];
    expected_retx = flows[f].exp_retx;
    if (segments != flows[f].exp_segs || retx != expected_retx) begin
      fail($sformatf("flow %0d release (captured edge %0d): segments %0d retransmit %0d, expected %0d %0d",
                     f, obs.capture, segments, retx, flows[f].exp_segs, expected_retx));
    end
    if (flows[f].exp_group != 0) begin
      group_slot_times[flows[f].exp_group].push_back(slot_time);
    end
    record.grant_edge = flows[f].exp_k_lo;
    record.mark_edge = flows[f].exp_mark_edge;
    record.pop = obs.pop;
    record.capture = obs.capture;
    record.retx = retx;
    record.segments = segments;
    record.slot_time = slot_time;
    release_log[f].push_back(record);
    if (flows[f].exp_open && obs.pop < flows[f].exp_k_lo + 4) begin
      fail($sformatf("flow %0d: grant of the open accepted at edge %0d popped at edge %0d", f, flows[f].exp_k_lo,
                     obs.pop));
    end
    if (!flows[f].exp_open && obs.pop < flows[f].exp_k_lo + 12) begin
      fail($sformatf("flow %0d popped at edge %0d, only %0d edges after its ack or pass", f, obs.pop,
                     obs.pop - flows[f].exp_k_lo));
    end
    if (!flows[f].exp_loose && !flows[f].exp_open) begin
      if (!flows[f].exp_clamp_maybe) begin
        if (slot_diff(slot_of(stamp), slot_of(flows[f].exp_t_lo)) < 0 ||
            slot_diff(slot_of(slot_time), slot_of(flows[f].exp_t_lo)) < 0) begin
          fail($sformatf("flow %0d released before its slot: t %08h, slot time %08h, stamp %08h", f,
                         flows[f].exp_t_lo, slot_time, stamp));
        end
      end
      if (flows[f].exp_exact && slot_of(slot_time) != slot_of(flows[f].exp_t_lo)) begin
        fail($sformatf("flow %0d released from slot %0d, expected slot %0d (t %08h, stamp %08h)", f,
                       slot_of(slot_time), slot_of(flows[f].exp_t_lo), flows[f].exp_t_lo, stamp));
      end
      if (flows[f].exp_clamp && lane_outstanding[lane] <= 6 &&
          (slot_diff(slot_of(slot_time), flows[f].exp_d_lo + 126) < 0 ||
           slot_diff(slot_of(slot_time), flows[f].exp_d_hi + 127) > 0)) begin
        fail($sformatf("flow %0d clamped grant released from slot %0d, expected %0d..%0d", f,
                       slot_of(slot_time), flows[f].exp_d_lo + 126, flows[f].exp_d_hi + 127));
      end
      if (late_slack >= 0) begin
        if (flows[f].exp_due && obs.pop > flows[f].exp_k_hi + 12 + late_slack) begin
          fail($sformatf("flow %0d due grant popped at edge %0d, %0d edges after edge %0d", f, obs.pop,
                         obs.pop - flows[f].exp_k_hi, flows[f].exp_k_hi));
        end
        if (flows[f].exp_calendar && !flows[f].exp_clamp_maybe &&
            slot_diff(slot_of(stamp), slot_of(flows[f].exp_t_hi)) > 1 + late_slack / 16) begin
          fail($sformatf("flow %0d released late: t %08h, stamp %08h", f, flows[f].exp_t_hi, stamp));
        end
      end
    end
    if (latency_probe[f]) begin
      latency_probe[f] = 1'b0;
      if (obs.capture - latency_probe_edge[f] > worst_latency) begin
        worst_latency = obs.capture - latency_probe_edge[f];
      end
      latency_samples++;
    end
    flows[f].exp_valid = 1'b0;
    lane_outstanding[lane]--;
    flows[f].pending = 1'b0;
    flows[f].gsize = 0;
    flows[f].retx = 1'b0;
    if (!flows[f].flag_held) begin
      flows[f].flag_since = obs.pop;
    end
    flows[f].flag_held = 1'b1;
    flows[f].regrant = 1'b1;
    flows[f].regrant_edge = obs.pop;
  endfunction

  // visibility edge of an event: pops up to this edge come before it
  function automatic int visibility(event_t ev);
    if (ev.kind == EV_ACK) begin
      return ev.edge_at + 3;
    end
    if (ev.kind == EV_CLOSE) begin
      return ev.edge_at + 3;
    end
    return ev.edge_at;
  endfunction

  function automatic void process_open(int f, int o);
    int lane;
    lane = f >> 8;
    if (flows[f].open) begin
      exp_command_errors++;
      return;
    end
    flows[f].open = 1'b1;
    flows[f].fresh = 1'b1;
    flows[f].pending = 1'b1;
    flows[f].gsize = 1;
    flows[f].retx = 1'b0;
    flows[f].stale = 1'b0;
    flows[f].regrant = 1'b0;
    flows[f].flag_held = 1'b0;
    flows[f].spare = 0;
    flows[f].open_edge = o;
    flows[f].exp_valid = 1'b1;
    flows[f].exp_segs = 1;
    flows[f].exp_retx = 1'b0;
    flows[f].exp_mark_edge = -1;
    flows[f].exp_open = 1'b1;
    flows[f].exp_loose = 1'b1;
    flows[f].exp_due = 1'b1;
    flows[f].exp_calendar = 1'b0;
    flows[f].exp_exact = 1'b0;
    flows[f].exp_clamp = 1'b0;
    flows[f].exp_clamp_maybe = 1'b0;
    flows[f].exp_k_lo = o;
    flows[f].exp_k_hi = o + 3;
    flows[f].exp_group = 0;
    lane_outstanding[lane]++;
  endfunction

  function automatic void process_close(int f, int c);
    int lane;
    lane = f >> 8;
    if (!flows[f].open) begin
      exp_command_errors++;
      return;
    end
    if (flows[f].exp_valid) begin
      // a waiting grant is withdrawn; in the calendar it stays as a dead entry
      if (!flows[f].exp_due) begin
        flows[f].dead_maybe = 1'b1;
        flows[f].dead_until = flows[f].exp_clamp_maybe ?
                              now_at(c) + (32'd130 << cfg_slot_shift) :
                              flows[f].exp_t_hi + (32'd3 << cfg_slot_shift);
      end
      flows[f].exp_valid = 1'b0;
      lane_outstanding[lane]--;
    end
    flows[f].open = 1'b0;
    flows[f].pending = 1'b0;
    flows[f].fresh = 1'b0;
    flows[f].regrant = 1'b0;
    flows[f].flag_held = 1'b0;
    flows[f].retx = 1'b0;
    flows[f].close_edge = c;
  endfunction

  // an event of flow f, in order, with pops before it already applied
  function automatic void process_event(int f, event_t ev);
    int lane;
    int idle;
    lane = f >> 8;
    if (ev.kind == EV_OPEN) begin
      process_open(f, ev.edge_at);
      return;
    end
    if (ev.kind == EV_CLOSE) begin
      process_close(f, ev.edge_at);
      return;
    end

    // ordering of an ack against the flow's own commands
    if (flows[f].close_edge != 0 && ev.edge_at > flows[f].close_edge && ev.edge_at < flows[f].close_edge + 3 &&
        !flows[f].open) begin
      fail($sformatf("bench: ack of flow %0d at edge %0d ordered after its close at edge %0d", f, ev.edge_at,
                     flows[f].close_edge));
    end
    if (flows[f].open && flows[f].fresh &&
        (ev.edge_at < flows[f].open_edge + 3 || ev.edge_at < flows[f].last_live_ack + 16)) begin
      fail($sformatf("undecidable: ack of flow %0d at edge %0d too close to its open at edge %0d", f,
                     ev.edge_at, flows[f].open_edge));
    end

    // a pass between the pop and this ack
    if (flows[f].open && flows[f].regrant && flows[f].regrant_edge < ev.edge_at) begin
      idle = first_idle_edge(lane, flows[f].regrant_edge + 1, ev.edge_at - 1);
      if (idle >= 0 && pass_would_grant(f)) begin
        if (pass_certain(f, ev.edge_at)) begin
          regrant_pass(f, flows[f].regrant_edge + 1, pass_deadline(f));
        end else begin
          fail($sformatf("undecidable: regrant pass of flow %0d against its ack at edge %0d", f, ev.edge_at));
        end
      end
      flows[f].regrant = 1'b0;
    end
    ack_step(f, ev.edge_at, ev.word);
  endfunction

  // run flow f as far as the observations decide
  function automatic void advance_flow(int f, int now_edge);
    int guard;
    int lane;
    int q_lo;
    int q_hi;
    event_t head;
    observed_t obs;
    lane = f >> 8;
    guard = 0;
    while (guard < 10000) begin
      guard++;
      if (flows[f].exp_valid) begin
        if (observed_queue[f].size() != 0) begin
          obs = observed_queue[f][0];
          if (event_queue[f].size() != 0 && visibility(event_queue[f][0]) < obs.pop) begin
            head = event_queue[f].pop_front();
            process_event(f, head);
            continue;
          end
          void'(observed_queue[f].pop_front());
          match_release(f, obs);
          continue;
        end
        if (event_queue[f].size() != 0) begin
          head = event_queue[f][0];
          if (now_edge > visibility(head) + 4 + MERGE_WAIT_MAX) begin
            void'(event_queue[f].pop_front());
            process_event(f, head);
            continue;
          end
        end
        break;
      end
      if (observed_queue[f].size() != 0) begin
        obs = observed_queue[f][0];
        if (event_queue[f].size() != 0 && event_queue[f][0].edge_at < obs.pop) begin
          head = event_queue[f].pop_front();
          process_event(f, head);
          continue;
        end
        if (flows[f].regrant && pass_would_grant(f)) begin
          q_lo = first_idle_edge(lane, flows[f].regrant_edge + 1, obs.pop - 12);
          q_hi = obs.pop - 12;
          // A flag already set when this release was popped lets an earlier
          // pass grant, since a pass sees the pops up to its edge + 3.
          if (q_lo < 0 && flows[f].flag_since < flows[f].regrant_edge) begin
            q_lo = first_idle_edge(lane, (flows[f].flag_since + 1 > flows[f].regrant_edge - 3) ?
                                   flows[f].flag_since + 1 : flows[f].regrant_edge - 3, obs.pop - 12);
          end
          if (q_lo < 0) begin
            fail($sformatf("flow %0d: release at edge %0d has no idle edge for its regrant pass", f, obs.capture));
            q_lo = q_hi;
          end
          regrant_pass(f, q_lo, q_hi);
          if (flows[f].exp_valid) begin
            continue;
          end
        end
        void'(observed_queue[f].pop_front());
        fail($sformatf("unexpected release of flow %0d captured at edge %0d (%024h)", f, obs.capture, obs.word));
        continue;
      end
      if (event_queue[f].size() != 0) begin
        if ((event_queue[f][0].kind == EV_ACK && now_edge < event_queue[f][0].edge_at + 2) ||
            (event_queue[f][0].kind == EV_CLOSE && now_edge < event_queue[f][0].edge_at + 3)) begin
          dirty[f] = 1'b1;
          break;
        end
        head = event_queue[f].pop_front();
        process_event(f, head);
        continue;
      end
      if (flows[f].regrant && flows[f].open) begin
        if (!pass_would_grant(f)) begin
          flows[f].regrant = 1'b0;
        end else if (pass_certain(f, now_edge - 2)) begin
          regrant_pass(f, flows[f].regrant_edge + 1, pass_deadline(f));
          continue;
        end
      end
      break;
    end
  endfunction

  // descriptor checks common to every run
  function automatic void capture_release(int e, logic [95:0] word);
    int f;
    int j;
    int found;
    observed_t obs;
    logic [31:0] stamp;
    f = int'(word[8:0]);
    stamp = word[63:32];
    if (word[13] != word[8]) begin
      fail($sformatf("release lane bit %0d for flow %0d", word[13], f));
    end
    if (word[15:14] != 2'b00) begin
      fail("release reserved bits set");
    end
    if (word[11:9] > 3'd4 || (word[11:9] == 3'd0 && !word[12])) begin
      fail($sformatf("release of flow %0d with %0d segments, retransmit %0d", f, word[11:9], word[12]));
    end
    if (int'(word[31:16]) != (release_sequence & 16'hFFFF)) begin
      fail($sformatf("release sequence %0d, expected %0d", word[31:16], release_sequence & 16'hFFFF));
    end
    release_sequence++;
    if (time_behind(stamp, word[95:64])) begin
      fail($sformatf("release of flow %0d: slot time %08h after stamp %08h", f, word[95:64], stamp));
    end
    // A grant popped at edge p carries the time base of edge p - 2 and is
    // captured at edge p + 4 + w after w cycles in the merge.
    found = -1;
    for (j = e - 6; j >= e - 6 - MERGE_WAIT_MAX; j--) begin
      if (tb_at(j) == stamp) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("release of flow %0d: stamp %08h is no time base value of edges %0d..%0d", f, stamp,
                     e - 6 - MERGE_WAIT_MAX, e - 6));
      return;
    end
    if (verbose) begin
      $display("edge %0d: release flow %0d segments %0d retx %0d seq %0d stamp %08h slot time %08h pop edge %0d",
               e, f, word[11:9], word[12], word[31:16], stamp, word[95:64], found + 2);
    end
    if (f == reopen_flow && reopen_closed_at >= 0 && found + 2 > reopen_closed_at) begin
      fail($sformatf("closed flow %0d released %0d segments (popped at edge %0d, captured at edge %0d), its close took effect at edge %0d",
                     f, word[11:9], found + 2, e, reopen_closed_at));
    end
    releases_seen++;
    exp_releases++;
    lane_releases[word[8]]++;
    if (!scoreboard_on) begin
      return;
    end
    obs.capture = e;
    obs.pop = found + 2;
    obs.word = word;
    observed_queue[f].push_back(obs);
    dirty[f] = 1'b1;
    note_pop(f, obs.pop);
  endfunction

  // stimulus and receiver state
  typedef struct {
    int edge_at;
    int flow;
    logic [19:0] seq;
    bit dup;
    bit ece;
    int rtt;
    bit raw;
    logic [95:0] word;
  } ack_item_t;

  ack_item_t ack_script [2][$];
  bit filler_on [2];
  int filler_flow [2] = '{255, 511};
  logic [63:0] cmd_queue [$];
  int cmd_block_until [FLOWS];
  bit cmd_block_active [FLOWS];
  int generator = GEN_IDLE;
  int cmd_accept_edge [$];
  int cmd_timed_edge [$];
  logic [63:0] cmd_timed_word [$];
  logic [31:0] last_slot_time [FLOWS];
  int rx_delay_edges [FLOWS];
  longint bytes_window [FLOWS];
  bit count_bytes = 1'b0;

  // receiver model: bytes released and acknowledged per flow
  logic [19:0] rx_sent [FLOWS];
  logic [19:0] rx_acked [FLOWS];
  bit rx_started [FLOWS];
  int rx_rtt [FLOWS];
  int rx_last_capture [FLOWS];
  int lane_flows [2][$];
  int lane_pointer [2];
  longint lane_acks_window [2];
  longint releases_window = 0;
  bit count_window = 1'b0;
  bit count_release_window = 1'b0;
  int window_edges = 0;
  int release_window_edges = 0;

  // regrant run: segments released with the edge at which the receiver may ack them
  int rx_delivery_edge [FLOWS][$];
  logic [19:0] rx_delivery_seq [FLOWS][$];
  logic [19:0] rx_deliverable [FLOWS];
  int regrant_ack_every = 8;
  bit regrant_fill = 1'b0;

  function automatic logic [95:0] ack_word(int f, logic [19:0] seq, bit dup, bit ece, logic [31:0] echo);
    logic [95:0] w;
    w = '0;
    w[8:0] = 9'(f);
    w[9] = ece;
    w[10] = dup;
    w[51:32] = seq;
    w[95:64] = echo;
    return w;
  endfunction

  function automatic bit flow_blocked(int f, int e);
    return cmd_block_active[f] || e < cmd_block_until[f];
  endfunction

  // workload acks: every lane sends one ack per cycle, round robin over its flows
  function automatic bit workload_ack(int lane, int e, output logic [95:0] w);
    int f;
    int tries;
    logic [19:0] outstanding;
    logic [19:0] a;
    tries = 0;
    while (tries < lane_flows[lane].size()) begin
      f = lane_flows[lane][lane_pointer[lane]];
      lane_pointer[lane] = (lane_pointer[lane] + 1) % lane_flows[lane].size();
      tries++;
      if (flow_blocked(f, e)) begin
        continue;
      end
      if (!rx_started[f]) begin
        rx_started[f] = 1'b1;
        rx_sent[f] = 20'(f * 1537);
        rx_acked[f] = rx_sent[f];
      end
      outstanding = rx_sent[f] - rx_acked[f];
      a = (outstanding > 20'(2 * cfg_mss)) ? rx_acked[f] + 20'(2 * cfg_mss) : rx_sent[f];
      rx_acked[f] = a;
      w = ack_word(f, a, 1'b0, 1'b0, now_at(e) - 32'(rx_rtt[f]));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // stretched acks: the receiver acks every eighth segment after a fixed delay
  function automatic bit regrant_ack(int lane, int e, output logic [95:0] w);
    int f;
    foreach (lane_flows[lane][i]) begin
      f = lane_flows[lane][i];
      if (flow_blocked(f, e) || !rx_started[f]) begin
        continue;
      end
      while (rx_delivery_edge[f].size() != 0 && rx_delivery_edge[f][0] <= e) begin
        void'(rx_delivery_edge[f].pop_front());
        rx_deliverable[f] = rx_delivery_seq[f].pop_front();
      end
      if (rx_deliverable[f] == rx_acked[f]) begin
        continue;
      end
      // Keep acks clear of the flow's pops and passes, whose order against
      // an ack is not fixed within a few edges.
      if (e - rx_last_capture[f] < 12) begin
        continue;
      end
      if (flows[f].regrant && pass_would_grant(f)) begin
        continue;
      end
      if (flows[f].exp_valid &&
          slot_diff(slot_of(now_at(e) + 32'(40 * tb_step)), slot_of(flows[f].exp_t_lo)) >= 0) begin
        continue;
      end
      if (20'(rx_deliverable[f] - rx_acked[f]) >= 20'(regrant_ack_every * cfg_mss) ||
          rx_delivery_edge[f].size() == 0) begin
        rx_acked[f] = rx_deliverable[f];
        w = ack_word(f, rx_acked[f], 1'b0, 1'b0, now_at(e) - 32'(rx_rtt[f]));
        return 1'b1;
      end
    end
    // While filling, an ack that repeats the last sequence lets the flow
    // grant another eight segments of its room.
    foreach (lane_flows[lane][i]) begin
      f = lane_flows[lane][i];
      if (regrant_fill && rx_started[f] && !flow_blocked(f, e) && e - rx_last_capture[f] >= 12 &&
          !flows[f].exp_valid && !flows[f].regrant && event_queue[f].size() == 0 &&
          longint'(20'(released_end(f) - rx_acked[f])) + longint'(8 * cfg_mss) <= longint'(flows[f].cwnd)) begin
        w = ack_word(f, rx_acked[f], 1'b0, 1'b0, now_at(e) - 32'(rx_rtt[f]));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // receiver bookkeeping on every release
  function automatic void receiver_release(int e, logic [95:0] word);
    int f;
    f = int'(word[8:0]);
    rx_last_capture[f] = e;
    last_slot_time[f] = word[95:64];
    if (count_bytes) begin
      bytes_window[f] += longint'(word[11:9]) * cfg_mss;
    end
    if (!rx_started[f]) begin
      return;
    end
    rx_sent[f] = rx_sent[f] + 20'(int'(word[11:9]) * cfg_mss);
    if (generator == GEN_REGRANT) begin
      rx_delivery_edge[f].push_back(e + rx_delay_edges[f]);
      rx_delivery_seq[f].push_back(rx_sent[f]);
    end
  endfunction

  // reset tracking
  bit reset_acted = 1'b0;
  int reset_low_edges = 0;
  realtime rst_rise_time = 0;
  int first_edge_after_reset = -1;
  bit reset_exact = 1'b1;
  bit ready_seen_after_reset [3];
  int reset_generation = 0;

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    first_edge_after_reset = -1;
  end

  // release hold: rel_data keeps the last descriptor while rel_valid is 0
  bit rel_held_known = 1'b0;
  logic [95:0] rel_held = '0;
  bit rel_hold_reported = 1'b0;
  bit ready_drop_reported = 1'b0;
  int last_cmd_edge = -1;
  int last_cmd_opcode = 0;

  // rising edges with rst_n low: no transfer, and the count for the hold check
  int reset_edges_at_rise = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges_at_rise++;
      if (reset_acted && ((ack0_valid && ack0_ready !== 1'b0) || (ack1_valid && ack1_ready !== 1'b0))) begin
        fail($sformatf("ack transferred at a clk edge with rst_n low (ack0 %b/%b ack1 %b/%b)", ack0_valid, ack0_ready,
                       ack1_valid, ack1_ready));
      end
      if (reset_acted && cmd_valid && cmd_ready !== 1'b0) begin
        fail("command transferred at a clk edge with rst_n low");
      end
    end else begin
      reset_edges_at_rise = 0;
    end
  end

  // the clk-side monitor and driver
  logic [95:0] lane_word;
  bit lane_valid;
  bit next_valid [2];
  logic [95:0] next_word [2];

  always @(negedge clk) begin
    edge_index = edge_index + 1;

    // time base for this edge
    if (tb_jump_pending) begin
      timebase = timebase + tb_jump;
      tb_jump_pending = 1'b0;
      if (edge_index - last_ack_edge < 40) begin
        fail("bench: time base jump within 40 edges of an ack");
      end
    end else begin
      timebase = timebase + 32'(tb_step);
    end
    tb_history[edge_index & HISTORY_MASK] = timebase;
    if (now_at(edge_index)[30] != now_at(edge_index - 1)[30]) begin
      toggle_edges.push_back(edge_index);
    end

    // reset checks: ready and valid low once the reset has acted
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges >= 2) begin
        reset_acted = 1'b1;
      end
      if (reset_acted) begin
        if (ack0_ready !== 1'b0 || ack1_ready !== 1'b0 || cmd_ready !== 1'b0) begin
          fail($sformatf("ready high during core reset (ack0 %b ack1 %b cmd %b)", ack0_ready, ack1_ready, cmd_ready));
        end
        if (reset_low_edges >= 2 && rel_valid !== 1'b0) begin
          fail("rel_valid high during core reset");
        end
      end
      scoreboard_clear();
      last_cmd_edge = -1;
      reset_generation++;
    end else begin
      if (reset_low_edges > 0) begin
        first_edge_after_reset = -1;
      end
      reset_low_edges = 0;
      // e1 is the first rising edge at least 100 ps after rst_n rose
      if (reset_acted && first_edge_after_reset < 0) begin
        reset_exact = 1'b1;
        if (rst_rise_time <= $realtime - half_period_ns - 0.1) begin
          first_edge_after_reset = edge_index - 1;
        end else begin
          first_edge_after_reset = edge_index;
          if (rst_rise_time <= $realtime - half_period_ns) begin
            reset_exact = 1'b0;
          end
        end
      end
    end

    // rel_data holds the last descriptor, except that the first edge of a
    // core reset may load one from the merge that is then lost
    if (rel_valid === 1'b1) begin
      rel_held = rel_data;
      rel_held_known = reset_acted;
    end else if (rel_held_known && rel_data !== rel_held) begin
      if (!rst_n && reset_edges_at_rise == 1) begin
        rel_held = rel_data;
      end else if (!rel_hold_reported) begin
        rel_hold_reported = 1'b1;
        fail($sformatf("rel_data changed to %024h from %024h with rel_valid 0 (reported once)", rel_data, rel_held));
      end
    end

    // X checks on control outputs
    if (reset_acted && rst_n) begin
      if ($isunknown(ack0_ready) || $isunknown(ack1_ready) || $isunknown(cmd_ready) || $isunknown(rel_valid)) begin
        fail("unknown value on a control output");
      end
    end

    // first transfers after a reset: ready after e3, transfer at e4
    if (reset_acted && rst_n && first_edge_after_reset > 0 && reset_exact) begin
      if (edge_index < first_edge_after_reset + 3) begin
        if (ack0_ready || ack1_ready || cmd_ready) begin
          fail($sformatf("ready high at edge e%0d after reset", edge_index - first_edge_after_reset + 1));
        end
      end else if (edge_index == first_edge_after_reset + 3) begin
        if (!ack0_ready || !ack1_ready || !cmd_ready) begin
          fail($sformatf("ready low at edge e4 after reset (ack0 %b ack1 %b cmd %b)", ack0_ready, ack1_ready, cmd_ready));
        end
      end
    end
    if (reset_acted && rst_n && first_edge_after_reset > 0 && edge_index > first_edge_after_reset + 3 &&
        (ack0_ready !== 1'b1 || ack1_ready !== 1'b1) && !ready_drop_reported) begin
      ready_drop_reported = 1'b1;
      fail($sformatf("ack ready fell without a reset (ack0 %b ack1 %b, reported once)", ack0_ready, ack1_ready));
    end

    // releases captured at this edge
    if (reset_acted && rst_n) begin
      if (rel_valid) begin
        capture_release(edge_index, rel_data);
        receiver_release(edge_index, rel_data);
        if (count_release_window) begin
          releases_window++;
        end
      end
      if (count_release_window) begin
        release_window_edges++;
      end
    end

    // acks for this edge
    for (int lane = 0; lane < 2; lane++) begin
      next_valid[lane] = 1'b0;
      next_word[lane] = '0;
      if (ack_script[lane].size() != 0 && ack_script[lane][0].edge_at <= edge_index) begin
        if (ack_script[lane][0].edge_at < edge_index) begin
          fail($sformatf("bench: scripted ack for edge %0d missed", ack_script[lane][0].edge_at));
        end
        next_valid[lane] = 1'b1;
        if (ack_script[lane][0].raw) begin
          next_word[lane] = ack_script[lane][0].word;
        end else begin
          next_word[lane] = ack_word(ack_script[lane][0].flow, ack_script[lane][0].seq, ack_script[lane][0].dup,
                                     ack_script[lane][0].ece, now_at(edge_index) - 32'(ack_script[lane][0].rtt));
        end
        void'(ack_script[lane].pop_front());
      end else if (generator == GEN_WORKLOAD || generator == GEN_COMMANDS) begin
        next_valid[lane] = workload_ack(lane, edge_index, next_word[lane]);
      end else if (generator == GEN_REGRANT) begin
        next_valid[lane] = regrant_ack(lane, edge_index, next_word[lane]);
      end
      if (!next_valid[lane] && filler_on[lane]) begin
        next_valid[lane] = 1'b1;
        next_word[lane] = ack_word(filler_flow[lane], 20'h0, 1'b0, 1'b0, now_at(edge_index));
      end
    end
    ack0_valid = next_valid[0];
    ack0_data = next_word[0];
    ack1_valid = next_valid[1];
    ack1_data = next_word[1];

    // cmd_ready is 0 after edges c and c + 1 of an accepted command, and a
    // command that never waits lets the next one in at edge c + 3
    if (reset_acted && rst_n && last_cmd_edge > 0) begin
      if ((edge_index == last_cmd_edge + 1 || edge_index == last_cmd_edge + 2) && cmd_ready !== 1'b0) begin
        fail($sformatf("cmd_ready high at edge %0d after a command accepted at edge %0d", edge_index, last_cmd_edge));
      end
      if (edge_index == last_cmd_edge + 3 && last_cmd_opcode != 1 && cmd_ready !== 1'b1) begin
        fail($sformatf("cmd_ready low at edge %0d after a command (opcode %0d) accepted at edge %0d", edge_index,
                       last_cmd_opcode, last_cmd_edge));
      end
    end

    // command for this edge
    if (cmd_timed_edge.size() != 0 && cmd_timed_edge[0] <= edge_index) begin
      if (cmd_timed_edge[0] < edge_index) begin
        fail($sformatf("bench: timed command for edge %0d missed", cmd_timed_edge[0]));
      end
      cmd_valid = 1'b1;
      cmd_data = cmd_timed_word[0];
      if (!cmd_ready) begin
        fail($sformatf("cmd_ready low at edge %0d, where the vectors place a command", edge_index));
      end
      void'(cmd_timed_edge.pop_front());
      void'(cmd_timed_word.pop_front());
    end else if (cmd_queue.size() != 0) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_queue[0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = '0;
    end

    // transfers that take place at this edge
    lane_busy_history[0][edge_index & HISTORY_MASK] = ack0_valid && ack0_ready;
    lane_busy_history[1][edge_index & HISTORY_MASK] = ack1_valid && ack1_ready;
    if (rst_n && reset_acted) begin
      if (ack0_valid && ack0_ready) begin
        record_ack(0, edge_index, ack0_data);
      end
      if (ack1_valid && ack1_ready) begin
        record_ack(1, edge_index, ack1_data);
      end
      if (count_window) begin
        window_edges++;
        lane_acks_window[0] += (ack0_valid && ack0_ready) ? 1 : 0;
        lane_acks_window[1] += (ack1_valid && ack1_ready) ? 1 : 0;
      end
      if (cmd_valid && cmd_ready) begin
        last_cmd_edge = edge_index;
        last_cmd_opcode = int'(cmd_data[13:12]);
        record_command(edge_index, cmd_data);
        if (cmd_queue.size() != 0 && cmd_queue[0] == cmd_data) begin
          void'(cmd_queue.pop_front());
        end
      end
    end

    // scoreboard progress
    if (scoreboard_on) begin
      for (int f = 0; f < FLOWS; f++) begin
        if (dirty[f] || (edge_index % 32) == (f % 32)) begin
          dirty[f] = 1'b0;
          advance_flow(f, edge_index);
        end
      end
    end
  end

  function automatic void record_ack(int lane, int e, logic [95:0] word);
    event_t ev;
    int f;
    int position;
    f = int'(word[8:0]);
    exp_accepted[lane]++;
    if (word[7:0] != 8'hFF) begin
      last_ack_edge = e;
    end
    if (word[8] != lane[0]) begin
      exp_dropped[lane]++;
      return;
    end
    if (!scoreboard_on) begin
      return;
    end
    if (latency_probe_edge[f] == -1) begin
      latency_probe[f] = 1'b1;
      latency_probe_edge[f] = e;
    end
    if (verbose && word[7:0] != 8'hFF) begin
      $display("edge %0d: ack flow %0d seq %05h dup %0d ece %0d echo %08h now %08h", e, f, word[51:32], word[10],
               word[9], word[95:64], now_at(e));
    end
    ev.kind = EV_ACK;
    ev.edge_at = e;
    ev.word = word;
    position = event_queue[f].size();
    while (position > 0 && event_queue[f][position - 1].kind == EV_CLOSE && event_queue[f][position - 1].edge_at + 3 > e) begin
      position--;
    end
    event_queue[f].insert(position, ev);
    dirty[f] = 1'b1;
  endfunction

  function automatic void record_command(int e, logic [63:0] word);
    event_t ev;
    int f;
    f = int'(word[8:0]);
    cmd_accept_edge.push_back(e);
    cmd_block_active[f] = 1'b0;
    cmd_block_until[f] = e + 24;
    if (word[13:12] != 2'd1 && word[13:12] != 2'd2) begin
      exp_command_errors++;
      return;
    end
    if (!scoreboard_on) begin
      return;
    end
    if (reopen_armed && f == reopen_flow && word[13:12] == 2'd2) begin
      reopen_closed_at = e + 3;
    end
    ev.kind = (word[13:12] == 2'd1) ? EV_OPEN : EV_CLOSE;
    ev.edge_at = e;
    ev.word = {32'h0, word};
    event_queue[f].push_back(ev);
    dirty[f] = 1'b1;
  endfunction

  // ring side driver and monitor
  int ring_cycle = 0;
  logic [47:0] ring_tx [$];
  logic [47:0] ring_rx [$];
  int ring_rx_cycle [$];
  int ring_sent_cycle [$];
  bit ring_loop = 1'b0;
  bit ring_checks = 1'b1;
  bit ring_in_reset_seen = 1'b0;
  bit ring_last_valid = 1'b0;
  logic [47:0] ring_last_data = '0;

  int ring_rise_cycle = 0;
  bit ring_was_reset = 1'b0;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_was_reset = 1'b1;
      // one edge is allowed for the synchronous clear to act
      if (ring_in_reset_seen && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
      ring_in_reset_seen = 1'b1;
    end else begin
      if (ring_was_reset) begin
        ring_rise_cycle = ring_cycle;
      end
      ring_was_reset = 1'b0;
      ring_in_reset_seen = 1'b0;
    end
    if (ring_out_valid === 1'b1 && ring_rst_n) begin
      ring_rx.push_back(ring_out_data);
      ring_rx_cycle.push_back(ring_cycle);
    end
    // frames that are not for this node pass with one cycle of delay
    if (ring_checks && ring_rst_n && ring_last_valid && ring_cycle > ring_rise_cycle + 4) begin
      if (ring_last_data[47:46] == 2'd3 || ring_last_data[45:40] != 6'd0) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring: frame %012h was not passed on", ring_last_data));
        end else if (ring_last_data[47:46] == 2'd3 && ring_out_data != ring_last_data) begin
          fail($sformatf("ring: response %012h came out as %012h", ring_last_data, ring_out_data));
        end else if (ring_last_data[47:46] != 2'd3 &&
                     ring_out_data != {ring_last_data[47:46], ring_last_data[45:40] - 6'd1, ring_last_data[39:0]}) begin
          fail($sformatf("ring: request %012h came out as %012h", ring_last_data, ring_out_data));
        end
      end else if (ring_out_valid === 1'b1 &&
                   (ring_out_data[47:46] != 2'd3 || ring_out_data[39:32] != ring_last_data[39:32] ||
                    ring_out_data[45:44] < 2'd2)) begin
        // a request for this node leaves its slot empty unless answered at once (busy or reset)
        fail($sformatf("ring: request %012h for this node left %012h in its slot", ring_last_data, ring_out_data));
      end
    end
    if (ring_loop && ring_out_valid === 1'b1 && ring_out_data[47:46] != 2'd3) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_out_data;
    end else if (ring_tx.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx.pop_front();
      ring_sent_cycle.push_back(ring_cycle);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
    ring_last_valid = ring_in_valid && ring_rst_n;
    ring_last_data = ring_in_data;
  end

  // one register access; returns the response
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, output bit answered);
    int start;
    int waited;
    ring_rx.delete();
    ring_rx_cycle.delete();
    start = ring_cycle;
    ring_tx.push_back({kind, 6'd0, index, data});
    answered = 1'b0;
    status = 2'd0;
    read_data = '0;
    waited = 0;
    while (!answered && waited < 60) begin
      @(posedge ring_clk);
      waited++;
      while (ring_rx.size() != 0) begin
        logic [47:0] frame;
        frame = ring_rx.pop_front();
        void'(ring_rx_cycle.pop_front());
        if (frame[47:46] == 2'd3 && frame[39:32] == index) begin
          answered = 1'b1;
          status = frame[45:44];
          read_data = frame[31:0];
          if (frame[43:40] != 4'd0) begin
            fail($sformatf("ring: response %012h with bits [43:40] set", frame));
          end
          if (ring_cycle - start > 10) begin
            fail($sformatf("ring: response after %0d ring cycles", ring_cycle - start));
          end
        end else begin
          fail($sformatf("ring: unexpected frame %012h", frame));
        end
      end
    end
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] value);
    logic [1:0] status;
    bit answered;
    ring_access(2'd1, index, 32'h0, status, value, answered);
    if (!answered) begin
      fail($sformatf("ring: no response to a read of register %02h", index));
    end else if (status != 2'd0) begin
      fail($sformatf("ring: read of register %02h answered with status %0d", index, status));
    end
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] echo_data;
    bit answered;
    ring_access(2'd2, index, value, status, echo_data, answered);
    if (!answered) begin
      fail($sformatf("ring: no response to a write of register %02h", index));
    end else if (status != 2'd0) begin
      fail($sformatf("ring: write of register %02h answered with status %0d", index, status));
    end else if (echo_data != value) begin
      fail($sformatf("ring: write response data %08h, expected %08h", echo_data, value));
    end
    case (index)
      8'h01: cfg_mss = (value[15:0] < 64) ? 64 : (value[15:0] > 16383) ? 16383 : int'(value[15:0]);
      8'h02: cfg_init_cwnd = int'(value[19:0]);
      8'h03: cfg_init_ssthresh = int'(value[19:0]);
      8'h04: cfg_rtt_shift = int'(value[3:0]);
      8'h05: cfg_slot_shift = (value[4:0] > 20) ? 20 : int'(value[4:0]);
      default: ;
    endcase
  endtask

  task automatic expect_register(input logic [7:0] index, input longint lo, input longint hi, input string what);
    logic [31:0] value;
    ring_read(index, value);
    if (longint'(value) < lo || longint'(value) > hi) begin
      if (lo == hi) begin
        fail($sformatf("register %02h (%s) reads %0d, expected %0d", index, what, value, lo));
      end else begin
        fail($sformatf("register %02h (%s) reads %0d, expected %0d..%0d", index, what, value, lo, hi));
      end
    end
  endtask

  // test helpers
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send_command(int f, int opcode);
    logic [63:0] w;
    w = '0;
    w[8:0] = 9'(f);
    w[13:12] = 2'(opcode);
    cmd_block_active[f] = 1'b1;
    cmd_queue.push_back(w);
  endtask

  task automatic wait_commands();
    int guard;
    guard = 0;
    while (cmd_queue.size() != 0 && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (cmd_queue.size() != 0) begin
      fail("commands not accepted");
    end
    cycles(4);
  endtask

  task automatic open_flows(int first, int count, int stride);
    for (int i = 0; i < count; i++) begin
      send_command(first + i * stride, 1);
    end
    wait_commands();
  endtask

  function automatic void script_ack(int e, int f, logic [19:0] seq, bit dup, bit ece, int rtt);
    ack_item_t item;
    int lane;
    lane = f >> 8;
    item.edge_at = e;
    item.flow = f;
    item.seq = seq;
    item.dup = dup;
    item.ece = ece;
    item.rtt = rtt;
    item.raw = 1'b0;
    item.word = '0;
    // keep the script in edge order
    for (int i = 0; i < ack_script[lane].size(); i++) begin
      if (ack_script[lane][i].edge_at == e) begin
        $display("ERROR bench: two scripted acks for lane %0d at edge %0d", lane, e);
        errors++;
        return;
      end
      if (ack_script[lane][i].edge_at > e) begin
        ack_script[lane].insert(i, item);
        return;
      end
    end
    ack_script[lane].push_back(item);
  endfunction

  function automatic void script_raw(int e, int lane, logic [95:0] word);
    ack_item_t item;
    item.edge_at = e;
    item.flow = int'(word[8:0]);
    item.seq = '0;
    item.dup = 1'b0;
    item.ece = 1'b0;
    item.rtt = 0;
    item.raw = 1'b1;
    item.word = word;
    for (int i = 0; i < ack_script[lane].size(); i++) begin
      if (ack_script[lane][i].edge_at > e) begin
        ack_script[lane].insert(i, item);
        return;
      end
    end
    ack_script[lane].push_back(item);
  endfunction

  task automatic wait_script();
    int guard;
    guard = 0;
    while ((ack_script[0].size() != 0 || ack_script[1].size() != 0) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  function automatic bit flow_settled(int f);
    return !flows[f].exp_valid && event_queue[f].size() == 0 && observed_queue[f].size() == 0;
  endfunction

  // wait until flow f has no waiting grant and nothing unprocessed
  task automatic wait_flow(int f, int limit);
    int guard;
    guard = 0;
    while (!flow_settled(f) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (!flow_settled(f)) begin
      fail($sformatf("flow %0d did not settle: waiting grant %0d, events %0d, releases %0d", f,
                     flows[f].exp_valid, event_queue[f].size(), observed_queue[f].size()));
    end
  endtask

  function automatic bit all_settled();
    for (int f = 0; f < FLOWS; f++) begin
      if (!flow_settled(f)) begin
        return 1'b0;
      end
      if (flows[f].regrant && flows[f].open && pass_would_grant(f)) begin
        return 1'b0;
      end
    end
    return ack_script[0].size() == 0 && ack_script[1].size() == 0 && cmd_queue.size() == 0;
  endfunction

  // let every waiting grant go out, with the time base at one slot per edge
  task automatic drain(int limit);
    int guard;
    int saved_step;
    int saved_lag;
    int quiet;
    // regrant passes need idle ports
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
    cycles(24);
    saved_step = tb_step;
    saved_lag = drain_lag_slots;
    // the drain slot may fall far behind a time base that moves a slot per edge
    drain_lag_slots = 128;
    tb_step = 1 << cfg_slot_shift;
    if (tb_step > tb_step_max) tb_step_max = tb_step;
    guard = 0;
    quiet = 0;
    while (guard < limit && quiet < 64) begin
      @(posedge clk);
      guard++;
      quiet = (all_settled() && !rel_valid) ? quiet + 1 : 0;
    end
    tb_step = saved_step;
    drain_lag_slots = saved_lag;
    for (int f = 0; f < FLOWS; f++) begin
      if (flows[f].exp_valid) begin
        fail($sformatf("flow %0d: grant of %0d segments (retransmit %0d) never released", f, flows[f].exp_segs,
                       flows[f].exp_retx));
      end else if (event_queue[f].size() != 0 || observed_queue[f].size() != 0) begin
        fail($sformatf("flow %0d: %0d events and %0d releases left undecided", f, event_queue[f].size(),
                       observed_queue[f].size()));
      end else if (flows[f].regrant && flows[f].open && pass_would_grant(f)) begin
        fail($sformatf("flow %0d: regrant pass with spare segments made no grant", f));
      end
    end
  endtask

  task automatic check_counters(bit with_clamps);
    // counters are compared with the port idle, so that they stand still
    generator = GEN_IDLE;
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
    drain(2000);
    for (int lane = 0; lane < 2; lane++) begin
      expect_register(8'(8'h10 + lane * 8 + 0), exp_accepted[lane], exp_accepted[lane], "acks accepted");
      expect_register(8'(8'h10 + lane * 8 + 1), exp_dropped[lane], exp_dropped[lane], "acks dropped");
      expect_register(8'(8'h10 + lane * 8 + 2), exp_grants[lane], exp_grants[lane], "grants");
      expect_register(8'(8'h10 + lane * 8 + 5), exp_retransmits[lane], exp_retransmits[lane], "retransmit requests");
      if (with_clamps) begin
        expect_register(8'(8'h10 + lane * 8 + 3), exp_clamps_min[lane], exp_clamps_max[lane], "horizon clamps");
      end
    end
    expect_register(8'h20, exp_releases, exp_releases, "releases");
    expect_register(8'h21, exp_command_errors, exp_command_errors, "command errors");
  endtask

  // resets
  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(60);
    @(negedge clk);
    #(0.2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycles(8);
    // let the ring domain see both resets released
    repeat (6) @(posedge ring_clk);
  endtask

  // helpers shared by the runs
  task automatic wait_quiet_flow(int f, int limit);
    int guard;
    guard = 0;
    while ((!flow_settled(f) || (flows[f].regrant && flows[f].open && pass_would_grant(f))) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (!flow_settled(f)) begin
      fail($sformatf("flow %0d did not settle: waiting grant %0d, events %0d, releases %0d", f,
                     flows[f].exp_valid, event_queue[f].size(), observed_queue[f].size()));
    end
  endtask

  function automatic logic [19:0] released_end(int f);
    return flows[f].send_end - 20'(flows[f].pending ? flows[f].gsize * cfg_mss : 0);
  endfunction

  // one scripted ack a few edges ahead, then wait until the flow settles
  task automatic ack_and_settle(int f, logic [19:0] seq, bit dup, bit ece, int rtt);
    script_ack(edge_index + 3, f, seq, dup, ece, rtt);
    wait_script();
    cycles(2);
    wait_flow(f, 20000);
  endtask

  function automatic real rate_mps(longint count, longint edges);
    if (edges == 0) begin
      return 0.0;
    end
    return real'(count) / real'(edges) * 1000.0 / period_ns;
  endfunction

  // sustained workload on both lanes
  task automatic test_workload();
    real ack_rate;
    real release_rate;
    int f;
    watchdog_ns = 30000.0;
    late_slack = -1;
    drain_lag_slots = 16;
    start_up();
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 64; i++) begin
        f = lane * 256 + i * 3 + lane;
        lane_flows[lane].push_back(f);
        rx_rtt[f] = 3000 + (i * 7919) % 60000;
        send_command(f, 1);
      end
      lane_pointer[lane] = 0;
    end
    wait_commands();
    cycles(30);

    // paced phase
    generator = GEN_WORKLOAD;
    count_window = 1'b1;
    cycles(2200);

    // due phase: short round trips, so every grant is due when it is made
    foreach (lane_flows[lane, i]) begin
      rx_rtt[lane_flows[lane][i]] = 0;
    end
    cycles(600);
    count_release_window = 1'b1;
    cycles(1000);
    count_release_window = 1'b0;
    count_window = 1'b0;
    generator = GEN_IDLE;
    ack_rate = rate_mps(lane_acks_window[0], window_edges);
    release_rate = rate_mps(releases_window, release_window_edges);
    $display("FIGURE ack_rate_mps %0.2f", ack_rate);
    $display("FIGURE release_rate_mps %0.2f", release_rate);
    if (ack_rate < 805.66) begin
      fail($sformatf("lane 0 accepted %0d acks in %0d edges", lane_acks_window[0], window_edges));
    end
    if (release_rate < 805.66) begin
      fail($sformatf("%0d descriptors in %0d edges while due grants waited", releases_window, release_window_edges));
    end
    if (lane_releases[0] == 0 || lane_releases[1] == 0) begin
      fail("one lane released nothing");
    end
    drain(4000);
    check_counters(1'b0);
  endtask

  // ack-to-release latency of a flow that is already due
  task automatic test_latency();
    int f;
    int list [4] = '{5, 130, 257, 511 - 2};
    logic [19:0] seq;
    watchdog_ns = 20000.0;
    late_slack = 8;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    foreach (list[i]) begin
      send_command(list[i], 1);
    end
    wait_commands();
    foreach (list[i]) begin
      wait_flow(list[i], 200);
    end
    for (int round = 0; round < 6; round++) begin
      foreach (list[i]) begin
        f = list[i];
        seq = (round == 0) ? 20'(f * 1000) : released_end(f);
        latency_probe_edge[f] = -1;
        ack_and_settle(f, seq, 1'b0, 1'b0, 100);
        if (latency_probe[f]) begin
          fail($sformatf("flow %0d: the probe ack made no release", f));
          latency_probe[f] = 1'b0;
        end
        latency_probe_edge[f] = 0;
        wait_quiet_flow(f, 200);
        cycles(20);
      end
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (latency_samples < 20) begin
      fail($sformatf("only %0d latency samples", latency_samples));
    end
    if (worst_latency > 16) begin
      fail($sformatf("worst ack-to-release latency %0d edges, limit 16", worst_latency));
    end
    if (worst_latency != 16) begin
      fail($sformatf("ack-to-release latency %0d edges, the interface gives 16", worst_latency));
    end
    regrant_scan_check();
    drain(2000);
    check_counters(1'b1);
  endtask

  // The scan stays on the group of a flagged flow while acks of another flow
  // are looked up, so the pass takes the first ack slot that the port leaves
  // idle. The other flow differs from it in one bit of the group number, and
  // every bit and every place in the group is tried in both lanes.
  task automatic regrant_scan_check();
    int x;
    int y;
    int k;
    int idle_edge;
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      wait_quiet_flow(f, 400);
    end
    // no other flag may hold the scan, so every pass runs out first
    cycles(80);
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < 8; i++) begin
        x = (2 + 4 * b) * 8 + i;
        y = x ^ (8 << b);
        send_command(x, 1);
        send_command(256 + x, 1);
        wait_commands();
        wait_quiet_flow(x, 400);
        wait_quiet_flow(256 + x, 400);
        cycles(40);

        // four segments now and four in the pass, which is due at once
        k = edge_index + 4;
        for (int lane = 0; lane < 2; lane++) begin
          script_ack(k, lane * 256 + x, 20'(x * 4001), 1'b0, 1'b0, 100);
          for (int j = 1; j <= 60; j++) begin
            script_raw(k + j, lane, ack_word(lane * 256 + y, 20'd0, 1'b0, 1'b0, 32'd0));
          end
        end
        idle_edge = k + 61;
        wait_script();
        wait_quiet_flow(x, 400);
        wait_quiet_flow(256 + x, 400);
        // the two passes tie in the merge, which sends one a cycle later
        for (int lane = 0; lane < 2; lane++) begin
          if (rx_last_capture[lane * 256 + x] != idle_edge + 16 && rx_last_capture[lane * 256 + x] != idle_edge + 17) begin
            fail($sformatf("flow %0d: pass after acks of flow %0d captured at edge %0d, expected %0d or %0d",
                           lane * 256 + x, lane * 256 + y, rx_last_capture[lane * 256 + x], idle_edge + 16,
                           idle_edge + 17));
          end
        end
        send_command(x, 2);
        send_command(256 + x, 2);
        wait_commands();
        cycles(40);
      end
    end
  endtask

  // same-flow acks at every spacing
  task automatic run_spacing_burst(int f, int spacing, int pattern);
    logic [19:0] base;
    logic [19:0] seq;
    int start;
    bit dup;
    bit ece;
    wait_flow(f, 20000);
    base = flows[f].una;
    start = edge_index + 4;
    seq = base;
    for (int i = 0; i < 8; i++) begin
      dup = 1'b0;
      ece = 1'b0;
      case (pattern)
        0: seq = seq + 20'(cfg_mss / 2);
        1: begin
          dup = (i >= 1 && i <= 4);
          if (i == 5) seq = seq + 20'(cfg_mss);
          if (i >= 6) seq = seq + 20'(4 * cfg_mss);
        end
        default: begin
          ece = (i == 2);
          seq = seq + 20'(cfg_mss);
        end
      endcase
      script_ack(start + i * spacing, f, seq, dup, ece, 20000 + i * 9000 + spacing * 700);
    end
  endtask

  task automatic test_spacing();
    watchdog_ns = 60000.0;
    late_slack = 16;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    for (int s = 1; s <= 12; s++) begin
      send_command(16 + s * 2, 1);
      send_command(256 + 17 + s * 2, 1);
    end
    wait_commands();
    for (int s = 1; s <= 12; s++) begin
      wait_flow(16 + s * 2, 200);
      wait_flow(256 + 17 + s * 2, 200);
      ack_and_settle(16 + s * 2, 20'(s * 40000), 1'b0, 1'b0, 30000);
      ack_and_settle(256 + 17 + s * 2, 20'(s * 40000), 1'b0, 1'b0, 30000);
    end
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int s = 1; s <= 12; s++) begin
        run_spacing_burst(16 + s * 2, s, pattern);
        run_spacing_burst(256 + 17 + s * 2, 13 - s, pattern);
        wait_script();
        wait_flow(16 + s * 2, 20000);
        wait_flow(256 + 17 + s * 2, 20000);
      end
    end
    drain(4000);
    check_counters(1'b1);
  endtask

  // NewReno rules on scripted ack sequences
  task automatic newreno_flow(int f, int variant);
    logic [19:0] seq;
    logic [19:0] recover;
    int start;
    wait_flow(f, 500);
    seq = 20'(f * 3000 + 77);
    ack_and_settle(f, seq, 1'b0, 1'b0, 8000 + variant * 3000);

    // slow start up to ssthresh and on into congestion avoidance
    for (int i = 0; i < 24; i++) begin
      seq = flows[f].una + 20'(2 * cfg_mss);
      if (seq_ahead_or_equal(seq, released_end(f))) begin
        seq = released_end(f);
      end
      ack_and_settle(f, seq, 1'b0, 1'b0, 8000 + variant * 3000 + i * 200);
    end
    if (flows[f].cwnd < flows[f].ssthresh) begin
      fail($sformatf("bench: flow %0d did not reach congestion avoidance", f));
    end

    // three duplicates back to back enter recovery, then a duplicate storm
    start = edge_index + 4;
    seq = flows[f].una;
    for (int i = 0; i < 3 + 2 * variant; i++) begin
      script_ack(start + i, f, seq, 1'b1, 1'b0, 0);
    end
    script_ack(start + 3 + 2 * variant, f, seq + 20'(cfg_mss), 1'b0, 1'b0, 9000);
    wait_script();
    wait_flow(f, 20000);
    if (flows[f].phase != PH_RECOVERY) begin
      fail($sformatf("bench: flow %0d not in recovery", f));
    end
    recover = flows[f].ns[31:12];
    for (int i = 0; i < 12; i++) begin
      script_ack(edge_index + 4 + i * (1 + variant), f, flows[f].una, 1'b1, 1'b0, 0);
    end
    wait_script();
    wait_flow(f, 20000);

    // partial acks, then the full ack
    for (int i = 0; i < 3; i++) begin
      ack_and_settle(f, flows[f].una + 20'(cfg_mss), 1'b0, 1'b0, 9000);
    end
    script_ack(edge_index + 4, f, recover, 1'b0, 1'b0, 9000);
    script_ack(edge_index + 5, f, recover + 20'(cfg_mss), 1'b0, 1'b0, 9000);
    wait_script();
    wait_flow(f, 20000);
    for (int i = 0; i < 4; i++) begin
      ack_and_settle(f, released_end(f), 1'b0, 1'b0, 9000);
    end

    // ECN: reduction, a partial and a full ack, back to back and spaced
    script_ack(edge_index + 4, f, flows[f].una + 20'(cfg_mss), 1'b0, 1'b1, 9000);
    script_ack(edge_index + 5, f, flows[f].una + 20'(cfg_mss), 1'b0, 1'b1, 9000);
    wait_script();
    wait_flow(f, 20000);
    if (flows[f].phase != PH_CWR) begin
      fail($sformatf("bench: flow %0d not in ECN reduction", f));
    end
    recover = flows[f].ns[31:12];
    ack_and_settle(f, flows[f].una + 20'(cfg_mss / 2), 1'b0, 1'b1, 9000);

    // three duplicates in CWR enter recovery
    start = edge_index + 4;
    for (int i = 0; i < 3; i++) begin
      script_ack(start + i * (variant + 1), f, flows[f].una, 1'b1, 1'b0, 0);
    end
    wait_script();
    wait_flow(f, 20000);
    if (flows[f].phase != PH_RECOVERY) begin
      fail($sformatf("bench: flow %0d not in recovery after CWR", f));
    end
    recover = flows[f].ns[31:12];
    ack_and_settle(f, recover + 20'(16), 1'b0, 1'b0, 9000);
    ack_and_settle(f, released_end(f), 1'b0, 1'b1, 9000);
    for (int i = 0; i < 3; i++) begin
      ack_and_settle(f, flows[f].ns[31:12], 1'b0, 1'b0, 9000);
    end
  endtask

  task automatic test_newreno();
    watchdog_ns = 80000.0;
    late_slack = 16;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    ring_write(8'h03, 32'd40000);
    send_command(9, 1);
    send_command(300, 1);
    send_command(40, 1);
    send_command(301, 1);
    wait_commands();
    fork
      begin
        newreno_flow(9, 0);
        newreno_flow(40, 2);
      end
      begin
        newreno_flow(300, 1);
        newreno_flow(301, 0);
      end
    join
    drain(4000);
    avoidance_sweep();
    check_counters(1'b1);
    mark_cases();
    entry_cases();
    aged_entry_cases();
    slot_cases();
  endtask

  // Retransmit mark against the pop of the waiting grant. A mark made by the
  // grant step of an ack accepted at edge k reaches every pop at edge k + 4
  // or later, and a pop at or before k + 3 comes before the ack. Each case
  // below checks its own setup (the pop edge against k, the source of the
  // pop and the cycles that the head waited in the merge) from the stamp and
  // capture edge of the release, so a setup that did not happen fails.
  int mark_flow_count [2];
  int mark_flows [$];
  int calendar_pop_delay [2];
  int far_grant_edge [FLOWS];
  int far_mark_edge [FLOWS];

  // fresh flows, whose bits take both values across the cases
  function automatic int mark_flow(int lane);
    int f;
    f = 255;
    while (f == 255) begin
      mark_flow_count[lane]++;
      f = (85 * mark_flow_count[lane]) & 255;
    end
    mark_flows.push_back(lane * 256 + f);
    return lane * 256 + f;
  endfunction

  // A flow left in recovery with spare room makes a regrant pass that the
  // scoreboard cannot place in a drain, so every flow of the cases is
  // closed while the filler acks still keep the passes away.
  task automatic close_mark_flows();
    foreach (mark_flows[i]) begin
      if (flows[mark_flows[i]].open) begin
        send_command(mark_flows[i], 2);
      end
    end
    wait_commands();
    mark_flows.delete();
  endtask

  task automatic open_mark_flow(int f);
    send_command(f, 1);
    wait_commands();
    wait_flow(f, 500);
  endtask

  function automatic bit find_release(int f, int grant_edge, output release_t found);
    found = '{default: 0};
    foreach (release_log[f][i]) begin
      if (release_log[f][i].grant_edge == grant_edge) begin
        found = release_log[f][i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // check the release of the grant made at grant_edge; returns the cycles it waited in the merge
  function automatic int check_mark_case(string name, int f, int grant_edge, int k, int offset, int min_wait,
                                         bit retx);
    release_t r;
    int waited;
    if (!find_release(f, grant_edge, r)) begin
      fail($sformatf("bench: %s: flow %0d has no release of its grant of edge %0d", name, f, grant_edge));
      return -1;
    end
    waited = r.capture - r.pop - 4;
    if (verbose) begin
      $display("mark case %s: flow %0d popped at k + %0d, waited %0d, retransmit %0d", name, f, r.pop - k, waited,
               r.retx);
    end
    if (r.pop != k + offset) begin
      fail($sformatf("bench: %s: flow %0d popped at edge %0d, k + %0d, where k + %0d was set up", name, f, r.pop,
                     r.pop - k, offset));
    end
    if (waited < min_wait) begin
      fail($sformatf("bench: %s: flow %0d waited %0d cycles in the merge, the case needs %0d", name, f, waited,
                     min_wait));
    end
    if (r.retx != retx) begin
      fail($sformatf("%s: flow %0d popped at k + %0d and held %0d cycles has retransmit %0d, expected %0d", name, f,
                     r.pop - k, waited, r.retx, retx));
    end
    return waited;
  endfunction

  // One flow in each lane, both due at edge s + 11 and popped at s + 12, so
  // that the merge sees a tie and holds one head for a cycle. The third
  // duplicate at k = s + 12 - offset enters recovery and makes the request,
  // and with second_mark a partial ack at k + 1 makes another.
  task automatic due_mark_round(int offset, bit second_mark, output int waited [2]);
    int f [2];
    int s;
    int k;
    logic [19:0] seq;
    string name;
    for (int lane = 0; lane < 2; lane++) begin
      f[lane] = mark_flow(lane);
      send_command(f[lane], 1);
    end
    wait_commands();
    wait_flow(f[0], 500);
    wait_flow(f[1], 500);
    s = edge_index + 4;
    k = s + 12 - offset;
    for (int lane = 0; lane < 2; lane++) begin
      seq = 20'(f[lane] * 3000);
      script_ack(s, f[lane], seq, 1'b0, 1'b0, 0);
      script_ack(s + 2, f[lane], seq, 1'b1, 1'b0, 0);
      script_ack(s + 4, f[lane], seq, 1'b1, 1'b0, 0);
      script_ack(k, f[lane], seq, 1'b1, 1'b0, 0);
      if (second_mark) begin
        script_ack(k + 1, f[lane], seq, 1'b0, 1'b0, 0);
      end
    end
    wait_script();
    cycles(4);
    for (int lane = 0; lane < 2; lane++) begin
      wait_flow(f[lane], 4000);
      name = $sformatf("due set, lane %0d, %0s at k + %0d", lane, second_mark ? "two marks" : "pop", offset);
      waited[lane] = check_mark_case(name, f[lane], s, k, offset, 0, offset >= 4);
    end
  endtask

  // A grant paced about eleven slots ahead waits in the calendar. The probe
  // finds the pop edge against the first edge of the slot, and the case then
  // places the third duplicate offset edges before that pop.
  task automatic calendar_mark_case(int lane, int offset, bit probe);
    int f;
    int s;
    int k2;
    int k;
    int e;
    logic [19:0] seq;
    logic [31:0] target;
    logic [31:0] t;
    release_t r;
    string name;
    f = mark_flow(lane);
    open_mark_flow(f);
    seq = 20'(f * 3000);
    s = edge_index + 4;
    script_ack(s, f, seq, 1'b0, 1'b0, 4500);
    wait_script();
    cycles(2);
    wait_flow(f, 400);
    k2 = edge_index + 4;
    script_ack(k2, f, released_end(f), 1'b0, 1'b0, 4500);
    wait_script();
    cycles(3);
    target = slot_of(flows[f].exp_t_lo);
    if (!flows[f].exp_valid || slot_of(flows[f].exp_t_hi) != target ||
        slot_diff(target, slot_of(now_at(edge_index))) < 4) begin
      fail($sformatf("bench: calendar mark case: flow %0d has no grant a few slots ahead", f));
    end

    // first edge whose lane time lies in the target slot
    e = edge_index;
    t = now_at(e);
    while (slot_diff(slot_of(t), target) < 0) begin
      e++;
      t = t + 32'(tb_step);
    end
    if (probe) begin
      wait_flow(f, 4000);
      if (find_release(f, k2, r) && r.slot_time == (target << cfg_slot_shift)) begin
        calendar_pop_delay[lane] = r.pop - e;
      end else begin
        fail($sformatf("bench: calendar probe: flow %0d not released from slot %0d", f, target));
      end
      return;
    end
    k = e + calendar_pop_delay[lane] - offset;
    if (k - 4 <= edge_index + 2) begin
      fail($sformatf("bench: calendar mark case: flow %0d slot too close", f));
    end
    script_ack(k - 4, f, flows[f].una, 1'b1, 1'b0, 0);
    script_ack(k - 2, f, flows[f].una, 1'b1, 1'b0, 0);
    script_ack(k, f, flows[f].una, 1'b1, 1'b0, 0);
    wait_script();
    cycles(4);
    wait_flow(f, 4000);
    name = $sformatf("calendar, lane %0d, pop at k + %0d", lane, offset);
    void'(check_mark_case(name, f, k2, k, offset, 0, offset >= 4));
    if (find_release(f, k2, r) && r.slot_time != (target << cfg_slot_shift)) begin
      fail($sformatf("bench: %s: flow %0d released with slot time %08h, not from slot %0d", name, f, r.slot_time,
                     target));
    end
  endtask

  // The third duplicate of flow y, whose grant waits far ahead in the
  // calendar, is taken offset edges before the pop of flow x in the same
  // lane. Flow x's own third duplicate comes at k + 3, so nothing may mark
  // its grant.
  task automatic other_flow_mark_round(int offset, int y [2]);
    int x [2];
    int s;
    logic [19:0] seq;
    string name;
    for (int lane = 0; lane < 2; lane++) begin
      x[lane] = mark_flow(lane);
      send_command(x[lane], 1);
    end
    wait_commands();
    wait_flow(x[0], 500);
    wait_flow(x[1], 500);
    s = edge_index + 4;
    for (int lane = 0; lane < 2; lane++) begin
      seq = 20'(x[lane] * 3000);
      script_ack(s, x[lane], seq, 1'b0, 1'b0, 0);
      script_ack(s + 2, x[lane], seq, 1'b1, 1'b0, 0);
      script_ack(s + 4, x[lane], seq, 1'b1, 1'b0, 0);
      script_ack(s + 9, x[lane], seq, 1'b1, 1'b0, 0);
      script_ack(s + 1, y[lane], flows[y[lane]].una, 1'b1, 1'b0, 0);
      script_ack(s + 3, y[lane], flows[y[lane]].una, 1'b1, 1'b0, 0);
      script_ack(s + 12 - offset, y[lane], flows[y[lane]].una, 1'b1, 1'b0, 0);
      far_mark_edge[y[lane]] = s + 12 - offset;
    end
    wait_script();
    cycles(4);
    for (int lane = 0; lane < 2; lane++) begin
      wait_flow(x[lane], 4000);
      name = $sformatf("lane %0d, mark of flow %0d at k + %0d of the pop of flow %0d", lane, y[lane], offset, x[lane]);
      void'(check_mark_case(name, x[lane], s, s + 9, 3, 0, 1'b0));
    end
  endtask

  // A duplicate on the lane's port for the other lane's flow of the same
  // index is dropped, and it comes offset edges before the pop of flow x,
  // whose duplicate count stands at two. It must neither mark the grant nor
  // count as a duplicate, so flow x's own third duplicate at k + 3 still
  // enters recovery and makes a new grant.
  task automatic wrong_lane_mark_round(int offset);
    int x [2];
    int s;
    logic [19:0] seq;
    release_t r;
    string name;
    for (int lane = 0; lane < 2; lane++) begin
      x[lane] = mark_flow(lane);
      send_command(x[lane], 1);
    end
    wait_commands();
    wait_flow(x[0], 500);
    wait_flow(x[1], 500);
    s = edge_index + 4;
    for (int lane = 0; lane < 2; lane++) begin
      seq = 20'(x[lane] * 3000);
      script_ack(s, x[lane], seq, 1'b0, 1'b0, 0);
      script_ack(s + 2, x[lane], seq, 1'b1, 1'b0, 0);
      script_ack(s + 4, x[lane], seq, 1'b1, 1'b0, 0);
      script_raw(s + 12 - offset, lane, ack_word(x[lane] ^ 256, seq, 1'b1, 1'b0, 32'h0));
      script_ack(s + 9, x[lane], seq, 1'b1, 1'b0, 0);
    end
    wait_script();
    cycles(4);
    for (int lane = 0; lane < 2; lane++) begin
      wait_flow(x[lane], 4000);
      name = $sformatf("lane %0d, dropped duplicate of flow %0d at k + %0d of the pop of flow %0d", lane,
                       x[lane] ^ 256, offset, x[lane]);
      void'(check_mark_case(name, x[lane], s, s + 9, 3, 0, 1'b0));
      if (flows[x[lane]].phase != PH_RECOVERY || !find_release(x[lane], s + 9, r) || !r.retx) begin
        fail($sformatf("%s: flow %0d made no retransmit grant at its own third duplicate", name, x[lane]));
      end
    end
  endtask

  // A dropped ack still runs down the pipeline as an empty entry, and its
  // grant step looks up the waiting grant of flow 255 of the lane whatever
  // its own flow. So flow 255 holds a paced grant in the calendar, with its
  // duplicate count at two, and a duplicate for the other lane's flow 255
  // comes offset edges before the pop. The grant must leave without the
  // retransmit bit, and the flow's own third duplicate afterwards must
  // still enter recovery. The filler moves to the other lane's flow 255
  // while this one is open.
  task automatic wrong_lane_calendar_case(int lane, int offset);
    int f;
    int s;
    int k2;
    int k;
    int e;
    logic [19:0] seq;
    logic [31:0] target;
    logic [31:0] t;
    release_t r;
    string name;
    f = lane * 256 + 255;
    filler_flow[lane] = f ^ 256;
    open_mark_flow(f);
    seq = 20'(f * 3000);
    s = edge_index + 4;
    script_ack(s, f, seq, 1'b0, 1'b0, 4500);
    wait_script();
    cycles(2);
    wait_flow(f, 400);
    k2 = edge_index + 4;
    script_ack(k2, f, released_end(f), 1'b0, 1'b0, 4500);
    wait_script();
    cycles(3);
    target = slot_of(flows[f].exp_t_lo);
    if (!flows[f].exp_valid || slot_of(flows[f].exp_t_hi) != target ||
        slot_diff(target, slot_of(now_at(edge_index))) < 4) begin
      fail($sformatf("bench: wrong lane calendar case: flow %0d has no grant a few slots ahead", f));
    end

    // first edge whose lane time lies in the target slot
    e = edge_index;
    t = now_at(e);
    while (slot_diff(slot_of(t), target) < 0) begin
      e++;
      t = t + 32'(tb_step);
    end
    k = e + calendar_pop_delay[lane] - offset;
    if (k - 12 <= edge_index + 2) begin
      fail($sformatf("bench: wrong lane calendar case: flow %0d slot too close", f));
    end

    // the second duplicate is written back well before the dropped one looks up
    script_ack(k - 12, f, flows[f].una, 1'b1, 1'b0, 0);
    script_ack(k - 10, f, flows[f].una, 1'b1, 1'b0, 0);
    script_raw(k, lane, ack_word(f ^ 256, flows[f].una, 1'b1, 1'b0, 32'h0));
    wait_script();
    cycles(4);
    wait_flow(f, 4000);
    name = $sformatf("calendar, lane %0d, dropped duplicate of flow %0d at k + %0d of the pop of flow %0d", lane,
                     f ^ 256, offset, f);
    void'(check_mark_case(name, f, k2, k, offset, 0, 1'b0));
    if (find_release(f, k2, r) && r.slot_time != (target << cfg_slot_shift)) begin
      fail($sformatf("bench: %s: flow %0d released with slot time %08h, not from slot %0d", name, f, r.slot_time,
                     target));
    end
    if (flows[f].phase != PH_OPEN || flows[f].dupcnt != 2'd2) begin
      fail($sformatf("bench: %s: flow %0d not left in open with two duplicates", name, f));
    end

    k = edge_index + 4;
    script_ack(k, f, flows[f].una, 1'b1, 1'b0, 0);
    wait_script();
    cycles(4);
    wait_flow(f, 4000);
    if (flows[f].phase != PH_RECOVERY || !find_release(f, k, r) || !r.retx) begin
      fail($sformatf("%s: flow %0d made no retransmit grant at its own third duplicate", name, f));
    end
    send_command(f, 2);
    wait_commands();
    filler_flow[lane] = f;
  endtask

  // A grant clamped to the horizon, so that it waits in the calendar for
  // the rest of the mark cases
  task automatic far_grant(int f);
    logic [19:0] seq;
    open_mark_flow(f);
    seq = 20'(f * 3000);
    ack_and_settle(f, seq, 1'b0, 1'b0, 400000);
    far_grant_edge[f] = edge_index + 4;
    script_ack(far_grant_edge[f], f, released_end(f), 1'b0, 1'b0, 400000);
    wait_script();
    cycles(3);
    if (!flows[f].exp_valid || !flows[f].exp_clamp) begin
      fail($sformatf("bench: flow %0d has no grant at the horizon", f));
    end
  endtask

  // Six grants clamped into one slot h of the other lane keep that lane's
  // drain slot on h while they are popped, and with the time base at one
  // slot per edge the drain slot of the marked flow's lane is then past h.
  // So the backlog's heads are earlier and win the merge for several
  // cycles while the marked head waits. With second_mark a partial ack at
  // k + 1 marks the grant that the third duplicate made after seeing the
  // pop, while the popped head of the same flow still waits.
  task automatic held_mark_case(int lane, int offset, bit second_mark, int min_wait, int backlog [6]);
    int x;
    int e0;
    int e;
    int p;
    int k;
    logic [31:0] h;
    logic [31:0] base;
    logic [19:0] seq;
    release_t r;
    string name;
    x = mark_flow(lane);
    open_mark_flow(x);
    foreach (backlog[i]) begin
      wait_flow(backlog[i], 500);
    end

    // six acks whose grants are scheduled against one drain slot
    base = tb_at(edge_index);
    e0 = edge_index + 4;
    while (slot_of(base + 32'(16 * (e0 + 8 - edge_index))) != slot_of(base + 32'(16 * (e0 + 13 - edge_index)))) begin
      e0++;
    end
    h = slot_of(base + 32'(16 * (e0 + 8 - edge_index))) + 32'd127;
    foreach (backlog[i]) begin
      script_ack(e0 + i, backlog[i], released_end(backlog[i]), 1'b0, 1'b0, 400000);
    end
    wait_script();
    cycles(14);
    tb_step = 256;
    tb_step_max = 256;
    cycles(1);
    e = edge_index;
    while (slot_diff(slot_of(tb_at(edge_index) + 32'(256 * (e - 2 - edge_index))), h) < 0) begin
      e++;
    end

    // the marked flow's due grant is popped three edges after the drain
    // slot of the other lane reaches h
    p = e + 3;
    k = p - offset;
    seq = 20'(x * 3000);
    script_ack(p - 12, x, seq, 1'b0, 1'b0, 0);
    script_ack(p - 10, x, seq, 1'b1, 1'b0, 0);
    script_ack(p - 8, x, seq, 1'b1, 1'b0, 0);
    script_ack(k, x, seq, 1'b1, 1'b0, 0);
    if (second_mark) begin
      script_ack(k + 1, x, seq, 1'b0, 1'b0, 0);
    end
    wait_script();
    cycles(4);
    wait_flow(x, 4000);
    foreach (backlog[i]) begin
      wait_flow(backlog[i], 4000);
    end
    tb_step = 16;
    name = $sformatf("merge hold, lane %0d, %0s at k + %0d", lane, second_mark ? "two marks" : "pop", offset);
    void'(check_mark_case(name, x, p - 12, k, offset, min_wait, offset >= 4));
    foreach (backlog[i]) begin
      if (!find_release(backlog[i], e0 + i, r) || slot_of(r.slot_time) != h) begin
        fail($sformatf("bench: %s: backlog flow %0d not released from slot %0d", name, backlog[i], h));
      end
    end
    if (find_release(x, p - 12, r) && slot_diff(slot_of(r.slot_time), h) <= 0) begin
      fail($sformatf("bench: %s: flow %0d has slot time %08h, not after slot %0d", name, x, r.slot_time, h));
    end
  endtask

  task automatic mark_cases();
    int waited_a [2];
    int waited_b [2];
    int y [4];
    int pair [2];
    release_t r;
    int backlog [2][6];
    drain_lag_slots = 2;
    start_up();
    tb_step_max = 16;
    // an initial window of three segments leaves no spare room
    ring_write(8'h02, 32'(3 * 1448));
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    mark_flow_count[0] = 0;
    mark_flow_count[1] = 0;
    mark_flows.delete();

    // due set pops at k + 3 to k + 6 on both lanes, each lane held once on a tie
    for (int offset = 3; offset <= 6; offset++) begin
      due_mark_round(offset, 1'b0, waited_a);
      // A pop at k + 3 leaves a second tie, of the new grants, so one more
      // round passes the turn before the repeat.
      if (offset == 3) begin
        due_mark_round(7, 1'b0, waited_b);
      end
      due_mark_round(offset, 1'b0, waited_b);
      for (int lane = 0; lane < 2; lane++) begin
        if (waited_a[lane] < 1 && waited_b[lane] < 1) begin
          fail($sformatf("bench: due set, pop at k + %0d: the lane %0d head never waited on a tie", offset, lane));
        end
      end
    end

    // two marking acks in consecutive cycles
    for (int offset = 3; offset <= 6; offset++) begin
      due_mark_round(offset, 1'b1, waited_a);
    end

    // calendar pops at k + 3 to k + 6 on both lanes
    fork
      begin
        calendar_mark_case(0, 0, 1'b1);
        for (int offset = 3; offset <= 6; offset++) begin
          calendar_mark_case(0, offset, 1'b0);
        end
      end
      begin
        calendar_mark_case(1, 0, 1'b1);
        for (int offset = 3; offset <= 6; offset++) begin
          calendar_mark_case(1, offset, 1'b0);
        end
      end
    join
    for (int lane = 0; lane < 2; lane++) begin
      wrong_lane_calendar_case(lane, 4);
      wrong_lane_calendar_case(lane, 5);
    end

    // marks of another flow of the lane against the pop
    for (int i = 0; i < 4; i++) begin
      y[i] = mark_flow(i % 2);
      far_grant(y[i]);
    end
    pair = '{y[0], y[1]};
    other_flow_mark_round(4, pair);
    pair = '{y[2], y[3]};
    other_flow_mark_round(5, pair);
    wrong_lane_mark_round(4);
    wrong_lane_mark_round(5);

    // the far grants leave with their marks, the time base at one slot per edge
    tb_step = 256;
    tb_step_max = 256;
    foreach (y[i]) begin
      wait_flow(y[i], 1000);
      if (!find_release(y[i], far_grant_edge[y[i]], r) || !r.retx || r.mark_edge != far_mark_edge[y[i]]) begin
        fail($sformatf("flow %0d: grant waiting at the horizon not released with the mark of edge %0d", y[i],
                       far_mark_edge[y[i]]));
      end
    end
    tb_step = 16;
    close_mark_flows();

    // marked heads held while the other lane wins
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 6; i++) begin
        backlog[lane][i] = mark_flow(lane);
        open_mark_flow(backlog[lane][i]);
        ack_and_settle(backlog[lane][i], 20'(backlog[lane][i] * 3000), 1'b0, 1'b0, 400000);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      held_mark_case(lane, 4, 1'b0, 2, backlog[1 - lane]);
      held_mark_case(lane, 5, 1'b0, 2, backlog[1 - lane]);
      held_mark_case(lane, 3, 1'b0, 2, backlog[1 - lane]);
      held_mark_case(lane, 3, 1'b1, 3, backlog[1 - lane]);
    end
    close_mark_flows();
    drain(4000);
    check_counters(1'b1);
  endtask

  // Entry to CWR or RECOVERY from OPEN with a stored next send far behind
  // now. A due first ack sets ns to its own now, and 3000 idle cycles at one
  // slot per cycle leave ns 2049 to 4095 slots behind, where its low 12 slot
  // bits would read as a slot ahead of now. The entering grant starts from
  // now's slot, so it is due at once, popped at k + 12 and captured at
  // k + 16 with the slot time of D_(k+11), and no horizon clamp is counted.
  // The third kind enters with a retransmit-only grant, and the duplicate
  // at k + 20 makes the phase's first paced grant from the entry slot.
  localparam int ENTRY_ECN = 0;
  localparam int ENTRY_DUPLICATES = 1;
  localparam int ENTRY_NO_GRANT = 2;

  function automatic void check_entry_release(string name, int f, int grant_edge, int segments, bit retx);
    release_t r;
    logic [31:0] slot_time;
    if (!find_release(f, grant_edge, r)) begin
      fail($sformatf("%s: flow %03h has no release of its grant of edge %0d", name, f, grant_edge));
      return;
    end
    slot_time = tb_at(grant_edge + 9) & (32'hFFFF_FFFF << cfg_slot_shift);
    if (r.capture != grant_edge + 16 || r.segments != segments || r.retx != retx || r.slot_time != slot_time) begin
      fail($sformatf("%s: flow %03h grant of edge k = %0d captured at k + %0d, %0d segments, retransmit %0d, slot time %08h; expected k + 16, %0d, %0d, %08h",
                     name, f, grant_edge, r.capture - grant_edge, r.segments, r.retx, r.slot_time, segments, retx,
                     slot_time));
    end
  endfunction

  task automatic entry_case(int f, int kind, int k0);
    int k;
    int last_paced;
    int lag;
    bit near;
    logic [31:0] now_k;
    release_t r;
    string name;
    logic [19:0] seq;
    name = (kind == ENTRY_ECN) ? "entry to CWR" : (kind == ENTRY_DUPLICATES) ? "entry to RECOVERY" :
           "entry to RECOVERY without a paced grant";
    seq = 20'h01000;
    k = k0 + 3000;
    last_paced = k0;
    script_ack(k0, f, seq, 1'b0, 1'b0, 3000);
    if (kind == ENTRY_NO_GRANT) begin
      // two more acks at the same sequence take cwnd to five segments, all sent
      script_ack(k0 + 30, f, seq, 1'b0, 1'b0, 3000);
      script_ack(k0 + 60, f, seq, 1'b0, 1'b0, 3000);
      last_paced = k0 + 60;
    end
    cycles_to(k - 8);

    // setup: first grants released, window full where needed, ns behind now
    if (!find_release(f, k0, r) || r.segments != 3) begin
      fail($sformatf("bench: %s: flow %03h first grant of three segments not released", name, f));
    end
    if (kind == ENTRY_NO_GRANT && (!find_release(f, k0 + 60, r) || r.segments != 1)) begin
      fail($sformatf("bench: %s: flow %03h third grant of one segment not released", name, f));
    end
    now_k = tb_at(edge_index) + 32'((k - 2 - edge_index) * tb_step);
    lag = int'((slot_of(now_k) - slot_of(flows[f].ns)) & 32'hFFF);
    if (flows[f].phase != PH_OPEN || flows[f].stale || !flow_settled(f) || flows[f].ns_edge != last_paced ||
        age_of(flows[f].ns_edge, edge_index, near) != 0 || !time_behind(flows[f].ns, now_k) || lag <= 2048) begin
      fail($sformatf("bench: %s: flow %03h next send %08h is not a valid one %0d slots behind now %08h", name, f,
                     flows[f].ns, lag, now_k));
    end
    if (kind != ENTRY_ECN && 20'(released_end(f) - flows[f].una) != flows[f].cwnd) begin
      fail($sformatf("bench: %s: flow %03h window not full", name, f));
    end

    if (kind == ENTRY_ECN) begin
      script_ack(k, f, seq + 20'(3 * cfg_mss), 1'b0, 1'b1, 3000);
    end else begin
      for (int i = 2; i >= 0; i--) begin
        script_ack(k - i, f, seq, 1'b1, 1'b0, 0);
      end
      if (kind == ENTRY_NO_GRANT) begin
        script_ack(k + 20, f, seq, 1'b1, 1'b0, 0);
      end
    end
    cycles_to(k + 60);
    wait_flow(f, 400);

    if (kind == ENTRY_ECN) begin
      if (flows[f].phase != PH_CWR || flows[f].cwnd != 20'(2 * cfg_mss)) begin
        fail($sformatf("bench: %s: flow %03h phase %0d cwnd %0d", name, f, flows[f].phase, flows[f].cwnd));
      end
      check_entry_release(name, f, k, 2, 1'b0);
    end else if (kind == ENTRY_DUPLICATES) begin
      if (flows[f].phase != PH_RECOVERY || flows[f].cwnd != 20'(5 * cfg_mss)) begin
        fail($sformatf("bench: %s: flow %03h phase %0d cwnd %0d", name, f, flows[f].phase, flows[f].cwnd));
      end
      check_entry_release(name, f, k, 2, 1'b1);
    end else begin
      if (flows[f].phase != PH_RECOVERY) begin
        fail($sformatf("bench: %s: flow %03h phase %0d", name, f, flows[f].phase));
      end
      check_entry_release(name, f, k, 0, 1'b1);
      check_entry_release({name, ", next grant"}, f, k + 20, 1, 1'b0);
    end
  endtask

  task automatic entry_cases();
    int start;
    watchdog_ns = watchdog_ns + 10000.0;
    start_up();
    drain_lag_slots = 0;
    tb_step = 256;
    tb_step_max = 256;
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    ring_write(8'h02, 32'(2 * cfg_mss));
    for (int i = 0; i < 3; i++) begin
      send_command(8'h21 + i, 1);
      send_command(9'h121 + i, 1);
    end
    wait_commands();
    for (int i = 0; i < 3; i++) begin
      wait_flow(8'h21 + i, 500);
      wait_flow(9'h121 + i, 500);
    end

    // one case every 100 edges, the lanes taking turns
    start = edge_index + 8;
    fork
      entry_case(9'h021, ENTRY_ECN, start);
      entry_case(9'h121, ENTRY_ECN, start + 100);
      entry_case(9'h022, ENTRY_DUPLICATES, start + 200);
      entry_case(9'h122, ENTRY_DUPLICATES, start + 300);
      entry_case(9'h023, ENTRY_NO_GRANT, start + 400);
      entry_case(9'h123, ENTRY_NO_GRANT, start + 500);
    join
    tb_step = 16;
    expect_register(8'h13, 0, 0, "lane 0 horizon clamps after the entry cases");
    expect_register(8'h1B, 0, 0, "lane 1 horizon clamps after the entry cases");
    for (int i = 0; i < 3; i++) begin
      send_command(8'h21 + i, 2);
      send_command(9'h121 + i, 2);
    end
    wait_commands();
    drain(4000);
    check_counters(1'b1);
  endtask

  // Entry to CWR or RECOVERY from OPEN while a paced grant of the flow
  // waits, so the entering ack grants nothing, and the entry alone must
  // restart the age of the next send. With W = 20 and one slot per edge, bit
  // 30 of now toggles every 1024 edges. Edges are counted from b, a toggle
  // edge in lane 0 and two edges after one in lane 1. That toggle ages the
  // next send written at b - 76 to 1 before the entry at b + 9, and the next
  // one must take it only to 1 for the partial ack at kg = b + 1054. That ack
  // grants one segment at the stored slot, about 541 slots ahead, so the
  // grant is clamped to the horizon and counted, and its pop follows D into
  // slot D_(kg+10) + 127 (capture at kg + 142 to kg + 147). A next send left
  // at age 2 makes the grant due at once, captured at kg + 16.
  localparam int AGED_ENTRY_RTT = 983040000;

  // the lane's now at edge e, with the time base moving tb_step per edge from here on
  function automatic logic [31:0] now_ahead(int e);
    return tb_at(edge_index) + 32'(longint'(e - 2 - edge_index) * longint'(tb_step));
  endfunction

  task automatic aged_entry_case(int f, bit duplicates, int b);
    int entry;
    int kg;
    bit near;
    bit found;
    logic [19:0] seq;
    logic [31:0] slot_time;
    release_t r;
    string name;
    name = duplicates ? "aged entry to RECOVERY" : "aged entry to CWR";
    seq = 20'h01000;
    entry = b + 9;
    kg = b + 1054;

    // a due grant of four segments, then four more paced from its next send
    script_ack(b - 98, f, seq, 1'b0, 1'b0, AGED_ENTRY_RTT);
    // The duplicates case leaves one segment unacked, so that no spare room
    // is left for a regrant pass, whose paced grant would clear the age.
    script_ack(b - 76, f, seq + 20'((duplicates ? 3 : 4) * cfg_mss), 1'b0, 1'b0, AGED_ENTRY_RTT);
    cycles_to(entry - 6);
    if (!find_release(f, b - 98, r) || r.segments != 4 || r.capture != b - 98 + 16) begin
      fail($sformatf("bench: %s: flow %03h first grant not released as a due grant of four segments", name, f));
    end
    if (flows[f].phase != PH_OPEN || flows[f].stale || !flows[f].exp_valid || flows[f].exp_k_lo != b - 76 ||
        !flows[f].exp_clamp || flows[f].ns_edge != b - 76 || age_of(flows[f].ns_edge, entry, near) != 1 ||
        time_behind(flows[f].ns, now_ahead(entry))) begin
      fail($sformatf("bench: %s: flow %03h has no clamped grant waiting with a next send of age 1", name, f));
    end

    // entry with the grant still waiting
    if (duplicates) begin
      for (int i = 2; i >= 0; i--) begin
        script_ack(entry - 2 * i, f, flows[f].una, 1'b1, 1'b0, 0);
      end
    end else begin
      script_ack(entry, f, flows[f].una, 1'b0, 1'b1, AGED_ENTRY_RTT);
    end

    // partial ack after the second toggle
    cycles_to(kg - 8);
    found = find_release(f, b - 76, r);
    if (!found || r.segments != 4 || r.retx != duplicates || release_log[f].size() != 3) begin
      fail($sformatf("bench: %s: flow %03h grant of edge %0d found %0d, %0d segments, retransmit %0d, %0d releases before edge kg = %0d",
                     name, f, b - 76, found, r.segments, r.retx, release_log[f].size(), kg));
    end
    if (flows[f].phase != (duplicates ? PH_RECOVERY : PH_CWR) || flows[f].pending || flows[f].spare != 0 ||
        flows[f].ns_edge != entry || age_of(flows[f].ns_edge, kg, near) != 1) begin
      fail($sformatf("bench: %s: flow %03h phase %0d, spare %0d, next send written at edge %0d, entry at %0d", name,
                     f, flows[f].phase, flows[f].spare, flows[f].ns_edge, entry));
    end
    script_ack(kg, f, seq + 20'(7 * cfg_mss), 1'b0, 1'b0, AGED_ENTRY_RTT);
    cycles_to(kg + 4);
    if (!flows[f].exp_valid || flows[f].exp_k_lo != kg || !flows[f].exp_clamp) begin
      fail($sformatf("bench: %s: flow %03h grant of edge kg = %0d is not a clamped one", name, f, kg));
    end
    cycles_to(kg + 160);
    wait_flow(f, 400);
    slot_time = (slot_of(tb_at(kg + 8)) + 32'd127) << cfg_slot_shift;

    if (!find_release(f, kg, r)) begin
      fail($sformatf("%s: flow %03h has no release of its grant of edge kg = %0d", name, f, kg));
    end else begin
      $display("%s: flow %03h grant of edge kg = %0d captured at kg + %0d, slot time %08h", name, f, kg,
               r.capture - kg, r.slot_time);
      if (r.capture < kg + 142 || r.capture > kg + 147 || r.segments != 1 || r.retx != duplicates ||
          r.slot_time != slot_time) begin
        fail($sformatf("%s: flow %03h grant of edge kg = %0d captured at kg + %0d, %0d segments, retransmit %0d, slot time %08h; expected kg + 142 to kg + 147, 1, %0d, %08h",
                       name, f, kg, r.capture - kg, r.segments, r.retx, r.slot_time, duplicates, slot_time));
      end
    end
  endtask

  task automatic aged_entry_cases();
    int b;
    watchdog_ns = watchdog_ns + 10000.0;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    ring_write(8'h01, 32'd1448);
    ring_write(8'h02, 32'd4344);
    ring_write(8'h03, 32'h000F_FFFF);
    ring_write(8'h04, 32'd14);
    ring_write(8'h05, 32'd20);
    cycles(40);
    drain_lag_slots = 0;
    tb_step = 1 << 20;
    tb_step_max = 1 << 20;
    send_command(9'h031, 1);
    send_command(9'h131, 1);
    wait_commands();
    wait_flow(9'h031, 500);
    wait_flow(9'h131, 500);

    // lane 1 two edges later, so that no grants tie in the merge
    b = edge_index + 120;
    while (((now_ahead(b) ^ now_ahead(b - 1)) & 32'h4000_0000) == 32'h0) begin
      b++;
    end
    fork
      aged_entry_case(9'h031, 1'b0, b);
      aged_entry_case(9'h131, 1'b1, b + 2);
    join
    expect_register(8'h13, 2, 2, "lane 0 horizon clamps after the aged entry cases");
    expect_register(8'h1B, 2, 2, "lane 1 horizon clamps after the aged entry cases");
    send_command(9'h031, 2);
    send_command(9'h131, 2);
    wait_commands();
    drain(4000);
    check_counters(1'b1);
    tb_step = 16;
  endtask

  // Next send slots with mss = 1024, an initial window of two segments and
  // the time base one slot (W = 8) per edge. In each case the grant under
  // test is paced from a stored slot that lies in the calendar, so its
  // release gives the slot exactly.
  //
  // Held slot. An ECN ack at k1 enters CWR with the window full, grants
  // nothing and sets the slot s to slot(now). A duplicate at k1 + 1000
  // finds the window still full and s about 1000 slots behind now; it grants
  // nothing and leaves s as it is. The partial ack at k3 = k1 + 4056 then
  // finds (s - n) mod 4096 = 40, under 2048, and its grant of one segment
  // goes to slot n + 40. Had the duplicate written s, the grant would be
  // about 1040 slots ahead and clamped to the horizon.
  //
  // Whole-slot interval. Three duplicates enter RECOVERY from a next send
  // about 112 slots ahead and grant two segments with an interval of 15360
  // ticks, exactly 60 slots. The duplicate that follows that grant's release
  // grants one segment in the slot 60 slots after it.
  localparam int SLOT_CASE_RTT = 40000;

  task automatic held_slot_case(int f, int k1);
    int k2;
    int k3;
    int ahead;
    logic [19:0] seq;
    logic [31:0] slot_time;
    release_t r;
    string name;
    name = "slot held by an ack without a grant";
    seq = 20'h01000;
    k2 = k1 + 1000;
    k3 = k1 + 4056;
    script_ack(k1 - 40, f, seq, 1'b0, 1'b0, 3000);
    cycles_to(k1 - 8);
    if (!find_release(f, k1 - 40, r) || r.segments != 3) begin
      fail($sformatf("bench: %s: flow %03h first grant of three segments not released", name, f));
    end
    script_ack(k1, f, seq + 20'(cfg_mss), 1'b0, 1'b1, 3000);
    script_ack(k2, f, seq + 20'(cfg_mss), 1'b1, 1'b0, 0);
    cycles_to(k3 - 8);
    ahead = int'((slot_of(now_at(k1)) - slot_of(now_ahead(k3))) & 32'hFFF);
    if (flows[f].phase != PH_CWR || flows[f].pending || flows[f].stale || flows[f].ns_edge != k1 ||
        flows[f].dupcnt != 2'd1 || 20'(released_end(f) - flows[f].una) != flows[f].cwnd ||
        ahead < 20 || ahead > 100) begin
      fail($sformatf("bench: %s: flow %03h phase %0d, next send written at edge %0d (entry at %0d), slot %0d ahead of now at k3",
                     name, f, flows[f].phase, flows[f].ns_edge, k1, ahead));
    end
    script_ack(k3, f, seq + 20'(2 * cfg_mss), 1'b0, 1'b0, 3000);
    cycles_to(k3 + ahead + 40);
    wait_flow(f, 400);
    slot_time = (slot_of(now_at(k3)) + 32'(ahead)) << cfg_slot_shift;
    if (!find_release(f, k3, r)) begin
      fail($sformatf("%s: flow %03h has no release of its grant of edge k3 = %0d", name, f, k3));
    end else begin
      $display("%s: flow %03h grant of edge k3 = %0d captured at k3 + %0d, slot time %08h", name, f, k3,
               r.capture - k3, r.slot_time);
      if (r.segments != 1 || r.retx || r.slot_time != slot_time) begin
        fail($sformatf("%s: flow %03h grant of edge k3 = %0d: %0d segments, retransmit %0d, slot time %08h; expected 1, 0, %08h",
                       name, f, k3, r.segments, r.retx, r.slot_time, slot_time));
      end
    end
  endtask

  task automatic whole_slot_case(int f, int k0);
    int k1;
    int k3;
    longint interval;
    logic [19:0] seq;
    logic [31:0] slot_time;
    release_t r;
    string name;
    name = "interval of whole slots";
    seq = 20'h01000;
    k1 = k0 + 30;
    script_ack(k0, f, seq, 1'b0, 1'b0, SLOT_CASE_RTT);
    cycles_to(k1 - 4);
    if (!find_release(f, k0, r) || r.segments != 3) begin
      fail($sformatf("bench: %s: flow %03h first grant of three segments not released", name, f));
    end
    for (int i = 2; i >= 0; i--) begin
      script_ack(k1 - i, f, seq, 1'b1, 1'b0, 0);
    end
    cycles_to(k1 + 4);
    interval = pacing_interval(flows[f].srtt, flows[f].cwnd, 2);
    if (flows[f].phase != PH_RECOVERY || !flows[f].exp_valid || flows[f].exp_k_lo != k1 || !flows[f].exp_exact ||
        interval <= 0 || interval % (longint'(1) << cfg_slot_shift) != 0) begin
      fail($sformatf("bench: %s: flow %03h phase %0d, grant of edge %0d in the calendar %0d, interval %0d ticks",
                     name, f, flows[f].phase, k1, flows[f].exp_exact, interval));
    end
    while (!find_release(f, k1, r) && edge_index < k1 + 200) begin
      @(posedge clk);
    end
    k3 = edge_index + 4;
    slot_time = r.slot_time + 32'(interval);
    if (r.segments != 2 || !r.retx ||
        slot_diff(slot_of(slot_time), slot_of(now_ahead(k3))) < 20) begin
      fail($sformatf("bench: %s: flow %03h grant of edge %0d released with %0d segments, retransmit %0d, slot time %08h, before edge %0d",
                     name, f, k1, r.segments, r.retx, r.slot_time, k3));
    end
    script_ack(k3, f, seq, 1'b1, 1'b0, 0);
    cycles_to(k3 + 120);
    wait_flow(f, 400);
    if (!find_release(f, k3, r)) begin
      fail($sformatf("%s: flow %03h has no release of its grant of edge k3 = %0d", name, f, k3));
    end else begin
      $display("%s: flow %03h grant of edge k3 = %0d captured at k3 + %0d, slot time %08h", name, f, k3,
               r.capture - k3, r.slot_time);
      if (r.segments != 1 || r.retx || r.slot_time != slot_time) begin
        fail($sformatf("%s: flow %03h grant of edge k3 = %0d: %0d segments, retransmit %0d, slot time %08h; expected 1, 0, %08h",
                       name, f, k3, r.segments, r.retx, r.slot_time, slot_time));
      end
    end
  endtask

  task automatic slot_cases();
    int start;
    watchdog_ns = watchdog_ns + 10000.0;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    ring_write(8'h01, 32'd1024);
    ring_write(8'h02, 32'd2048);
    ring_write(8'h03, 32'h000F_FFFF);
    ring_write(8'h04, 32'd10);
    ring_write(8'h05, 32'd8);
    cycles(40);
    drain_lag_slots = 0;
    tb_step = 256;
    tb_step_max = 256;
    for (int i = 0; i < 2; i++) begin
      send_command(9'h041 + i, 1);
      send_command(9'h141 + i, 1);
    end
    wait_commands();
    for (int i = 0; i < 2; i++) begin
      wait_flow(9'h041 + i, 500);
      wait_flow(9'h141 + i, 500);
    end

    // lane 1 two edges later, so that no grants tie in the merge
    start = edge_index + 60;
    fork
      whole_slot_case(9'h041, start);
      whole_slot_case(9'h141, start + 2);
      held_slot_case(9'h042, start + 300);
      held_slot_case(9'h142, start + 302);
    join
    expect_register(8'h13, 0, 0, "lane 0 horizon clamps after the slot cases");
    expect_register(8'h1B, 0, 0, "lane 1 horizon clamps after the slot cases");
    for (int i = 0; i < 2; i++) begin
      send_command(9'h041 + i, 2);
      send_command(9'h141 + i, 2);
    end
    wait_commands();
    drain(4000);
    check_counters(1'b1);
    tb_step = 16;
  endtask

  task automatic filled_window_flow(int f, int acks);
    logic [19:0] seq;
    wait_flow(f, 500);
    ack_and_settle(f, 20'(f * 7000 + 11), 1'b0, 1'b0, 5000);
    wait_quiet_flow(f, 20000);
    for (int i = 0; i < acks; i++) begin
      seq = flows[f].una + 20'(cfg_mss);
      if (seq_ahead_or_equal(seq, released_end(f))) begin
        seq = released_end(f);
      end
      ack_and_settle(f, seq, 1'b0, 1'b0, 5000 + i * 37);
      wait_quiet_flow(f, 20000);
    end
    if (flows[f].cwnd < flows[f].ssthresh) begin
      fail($sformatf("bench: flow %0d left congestion avoidance", f));
    end
    send_command(f, 2);
  endtask

  task automatic avoidance_sweep();
    int mss_list [10] = '{700, 1000, 1448, 1448, 2800, 4000, 5000, 8000, 11000, 16383};
    int acks;
    int mss;
    logic [19:0] window;
    watchdog_ns = watchdog_ns + 90000.0;
    foreach (flows[g]) begin
      if (flows[g].open) begin
        send_command(g, 2);
      end
    end
    wait_commands();
    drain(4000);
    // below 1024 bytes the smallest segment size is used
    for (int octave = 0; octave < 20; octave++) begin
      mss = (octave < 10) ? 64 : mss_list[octave - 10];
      window = 20'((3 << octave) >> 1);
      ring_write(8'h01, 32'(mss));
      ring_write(8'h02, 32'(window));
      ring_write(8'h03, 32'(window));
      cycles(40);
      acks = int'(window) / mss * 3 / 2 + 12;
      send_command(60 + octave, 1);
      send_command(316 + octave, 1);
      wait_commands();
      fork
        filled_window_flow(60 + octave, acks);
        filled_window_flow(316 + octave, acks);
      join
      wait_commands();
      drain(4000);
    end

    // slow start up to the 20-bit ceiling
    ring_write(8'h01, 32'd1448);
    ring_write(8'h02, 32'h000F_FF00);
    ring_write(8'h03, 32'h000F_FFFF);
    cycles(40);
    send_command(90, 1);
    send_command(346, 1);
    wait_commands();
    fork
      filled_window_flow(90, 3);
      filled_window_flow(346, 3);
    join
    wait_commands();
    drain(4000);
  endtask

  // commands under full ack load
  task automatic test_commands();
    int f;
    int big;
    real ack_rate;
    logic [63:0] w;
    watchdog_ns = 60000.0;
    late_slack = -1;
    drain_lag_slots = 16;
    start_up();
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 24; i++) begin
        f = lane * 256 + 100 + i * 5;
        lane_flows[lane].push_back(f);
        rx_rtt[f] = (i % 4 == 0) ? 250000 : 4000 + i * 1500;
        send_command(f, 1);
      end
    end
    wait_commands();
    cycles(30);
    generator = GEN_COMMANDS;
    count_window = 1'b1;
    cycles(600);

    // close and reopen, with and without a grant waiting, under full ack load
    for (int round = 0; round < 12; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        f = lane_flows[lane][(round * 7 + lane) % 24];
        send_command(f, 2);
        if (round % 3 == 0) begin
          send_command(f, 1);
        end
      end
      // a flow whose grant waits in the calendar (C4)
      big = lane_flows[round % 2][(round / 2) * 4 % 24];
      if (flows[big].exp_valid && flows[big].exp_calendar) begin
        send_command(big, 2);
        send_command(big, 1);
      end
      // command errors
      w = '0;
      w[8:0] = 9'(lane_flows[0][0]);
      w[13:12] = 2'(round % 4);
      cmd_queue.push_back(w);
      cycles(60);
      for (int lane = 0; lane < 2; lane++) begin
        f = lane_flows[lane][(round * 7 + lane) % 24];
        if (round % 3 != 0) begin
          send_command(f, 1);
        end
      end
      // wrong-lane acks
      script_raw(edge_index + 5, 0, ack_word(300, 20'd5, 1'b0, 1'b0, 32'd0));
      script_raw(edge_index + 6, 1, ack_word(7, 20'd5, 1'b0, 1'b0, 32'd0));
      cycles(80);
    end
    wait_commands();
    cycles(300);
    count_window = 1'b0;
    generator = GEN_IDLE;
    ack_rate = rate_mps(lane_acks_window[0], window_edges);
    $display("commands: lane 0 accepted %0d acks in %0d edges (%0.2f per us)", lane_acks_window[0], window_edges,
             ack_rate);
    if (lane_acks_window[0] != window_edges || lane_acks_window[1] != window_edges) begin
      fail($sformatf("ack rate not held under commands: %0d and %0d acks in %0d edges", lane_acks_window[0],
                     lane_acks_window[1], window_edges));
    end
    drain(4000);
    sweep_flows();
    open_size_sweep();
    check_counters(1'b0);
  endtask

  // every flow opened, acked twice and closed, even and odd flows apart
  task automatic sweep_flows();
    int slot_index [2];
    int start;
    int saved_lag;
    for (int f = 0; f < FLOWS; f++) begin
      if (flows[f].open) begin
        send_command(f, 2);
      end
    end
    wait_commands();
    drain(4000);
    for (int parity = 0; parity < 2; parity++) begin
      for (int f = parity; f < FLOWS; f += 2) begin
        send_command(f, 1);
      end
      wait_commands();
      drain(8000);
    end
    for (int round = 0; round < 2; round++) begin
      slot_index[0] = 0;
      slot_index[1] = 0;
      for (int f = 0; f < FLOWS; f++) begin
        script_ack(edge_index + 4 + slot_index[f >> 8] * 2, f, released_end(f), 1'b0, 1'b0, 2000 + (f * 37) % 6000);
        slot_index[f >> 8]++;
      end
      wait_script();
      drain(20000);
    end

    // one ack per cycle in each lane, so that the due sets back up behind the
    // merge; the calendars are empty, so D follows the time base
    start = edge_index + 4;
    saved_lag = drain_lag_slots;
    drain_lag_slots = 0;
    due_check_begin(start, start + 255);
    for (int f = 0; f < FLOWS; f++) begin
      script_ack(start + (f & 255), f, released_end(f), 1'b0, 1'b0, 2000 + (f * 53) % 6000);
    end
    wait_script();
    cycles(16);
    drain_lag_slots = saved_lag;
    drain(20000);
    due_check_end(100);
    for (int f = 0; f < FLOWS; f++) begin
      send_command(f, 2);
    end
    wait_commands();
    drain(4000);

    // an open grants one segment whatever the last grant of the flow was
    for (int f = 0; f < FLOWS; f++) begin
      send_command(f, 1);
    end
    wait_commands();
    drain(8000);
    for (int f = 0; f < FLOWS; f++) begin
      send_command(f, 2);
    end
    wait_commands();
    drain(4000);
  endtask

  // An open grants one segment whatever the last grant of the flow's previous
  // connection was. Every flow is reopened once after a last grant of two
  // segments and once after one of four, so that each bit of the grant size
  // must be written by the open. The initial window sets the size: the first
  // ack of a connection finds nothing in flight and one segment more than
  // the initial window.
  task automatic open_size_round(int segments);
    int slot_index [2];
    ring_write(8'h02, 32'((segments - 1) * cfg_mss));
    for (int f = 0; f < FLOWS; f++) begin
      send_command(f, 1);
    end
    wait_commands();
    drain(8000);
    slot_index[0] = 0;
    slot_index[1] = 0;
    for (int f = 0; f < FLOWS; f++) begin
      script_ack(edge_index + 4 + slot_index[f >> 8] * 2, f, released_end(f), 1'b0, 1'b0, 2000 + (f * 29) % 6000);
      slot_index[f >> 8]++;
    end
    wait_script();
    drain(20000);
    for (int f = 0; f < FLOWS; f++) begin
      if (flows[f].exp_segs != segments) begin
        fail($sformatf("bench: flow %0d was granted %0d segments, not %0d", f, flows[f].exp_segs, segments));
      end
      send_command(f, 2);
    end
    wait_commands();
    for (int f = 0; f < FLOWS; f++) begin
      send_command(f, 1);
    end
    wait_commands();
    drain(8000);
    for (int f = 0; f < FLOWS; f++) begin
      send_command(f, 2);
    end
    wait_commands();
    drain(4000);
  endtask

  task automatic open_size_sweep();
    watchdog_ns = watchdog_ns + 40000.0;
    for (int f = 0; f < FLOWS; f++) begin
      if (flows[f].open) begin
        send_command(f, 2);
      end
    end
    wait_commands();
    drain(4000);
    open_size_round(2);
    open_size_round(4);
    ring_write(8'h02, 32'd14480);
  endtask

  task automatic test_open_size();
    watchdog_ns = 2000.0;
    late_slack = -1;
    drain_lag_slots = 16;
    start_up();
    open_size_sweep();
    check_counters(1'b0);
  endtask

  task automatic cycles_to(int e);
    while (edge_index < e) begin
      @(posedge clk);
    end
  endtask

  // Close with a grant in the calendar, reopen, give the new connection a
  // paced grant and close again before the old entry has drained (review
  // case B7). The new grant is scheduled at edge a1 + 172 + offset, which
  // the offsets sweep across the old entry's slot, and the second close takes
  // effect close_delay edges later. A pop of the flow after that edge fails
  // in capture_release.
  task automatic reopen_case(int f, int offset, int close_delay);
    int a1;
    int b1;
    int b2;
    logic [19:0] seq;
    logic [31:0] old_slot;
    logic [31:0] new_slot;
    reopen_flow = f;
    reopen_closed_at = -1;
    seq = 20'(f * 4000);

    // first connection: a due grant, then one paced into the calendar
    a1 = edge_index + 4;
    script_ack(a1, f, seq, 1'b0, 1'b0, 4500);
    script_ack(a1 + 20, f, seq + 20'(cfg_mss), 1'b0, 1'b0, 4500);
    cycles_to(a1 + 34);
    old_slot = slot_of(flows[f].exp_t_lo);
    if (!flows[f].exp_valid || !flows[f].exp_calendar) begin
      fail($sformatf("bench: flow %0d has no grant in the calendar", f));
    end

    // close with the entry waiting, then reopen
    send_command(f, 2);
    send_command(f, 1);
    wait_commands();

    // the new connection's first grant is due, its second paced
    b1 = a1 + 141 + offset;
    b2 = b1 + 20;
    script_ack(b1, f, seq + 20'(9 * cfg_mss), 1'b0, 1'b0, 4500);
    script_ack(b2, f, seq + 20'(10 * cfg_mss), 1'b0, 1'b0, 4500);
    cycles_to(b2 + 8 + close_delay);
    reopen_armed = 1'b1;
    send_command(f, 2);
    wait_commands();
    reopen_armed = 1'b0;
    if (verbose) begin
      $display("edge %0d: flow %0d closed again at edge %0d, old entry slot %0d", edge_index, f, reopen_closed_at,
               old_slot);
    end
    new_slot = slot_of(now_at(b1)) + 32'd16;
    if (slot_diff(slot_of(now_at(reopen_closed_at)), old_slot) > 1) begin
      fail($sformatf("bench: flow %0d closed again %0d slots after its old entry's slot", f,
                     slot_diff(slot_of(now_at(reopen_closed_at)), old_slot)));
    end

    // both entries' slots pass with the flow closed
    while (slot_diff(slot_of(now_at(edge_index)), old_slot + 32'd4) < 0 ||
           slot_diff(slot_of(now_at(edge_index)), new_slot + 32'd4) < 0) begin
      @(posedge clk);
    end
    reopen_flow = -1;
    send_command(f, 1);
    wait_commands();
    wait_flow(f, 400);
  endtask

  // A close that takes effect at edge k + close_delay around the pop of a
  // marked grant, then a reopen. The grant is due at once and popped at
  // edge k + offset. Acks of the closed flow come four and five edges before
  // the pop of the new connection's open grant, and one of the new
  // connection after it; the open grant must leave without the mark.
  task automatic close_mark_case(int f, int offset, int close_delay);
    int s;
    int k;
    int c;
    int o;
    logic [19:0] seq;
    logic [63:0] w;
    release_t r;
    string name;
    name = $sformatf("close at k + %0d, pop at k + %0d, lane %0d", close_delay, offset, f >> 8);
    send_command(f, 1);
    wait_commands();
    wait_flow(f, 500);
    seq = 20'(f * 3000);
    s = edge_index + 4;
    k = s + 12 - offset;
    c = k + close_delay - 3;
    o = k + 14;
    script_ack(s, f, seq, 1'b0, 1'b0, 0);
    script_ack(s + 2, f, seq, 1'b1, 1'b0, 0);
    script_ack(s + 4, f, seq, 1'b1, 1'b0, 0);
    script_ack(k, f, seq, 1'b1, 1'b0, 0);
    w = '0;
    w[8:0] = 9'(f);
    w[13:12] = 2'd2;
    cmd_timed_edge.push_back(c);
    cmd_timed_word.push_back(w);
    w[13:12] = 2'd1;
    cmd_timed_edge.push_back(o);
    cmd_timed_word.push_back(w);
    script_ack(o - 1, f, seq, 1'b1, 1'b0, 0);
    script_ack(o, f, seq, 1'b1, 1'b0, 0);
    script_ack(o + 6, f, seq + 20'(cfg_mss), 1'b1, 1'b0, 0);
    wait_script();
    cycles(4);
    wait_flow(f, 4000);

    // the marked grant is released when its pop is not after the close
    if (offset <= close_delay) begin
      void'(check_mark_case(name, f, s, k, offset, 0, offset >= 4 && close_delay >= 5));
    end else if (find_release(f, s, r)) begin
      fail($sformatf("%s: flow %0d released at edge %0d after its close", name, f, r.capture));
    end

    // the new connection's open grant, popped at edge o + 4
    void'(check_mark_case({name, ", open grant against the open's edge"}, f, o, o, 4, 0, 1'b0));
  endtask

  task automatic close_mark_cases();
    int f;
    // filler acks keep regrant passes away from the closes
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      f = lane * 256 + 100;
      close_mark_case(f, 4, 5);
      close_mark_case(f + 1, 5, 5);
      close_mark_case(f + 2, 4, 4);
      close_mark_case(f + 3, 3, 5);
      close_mark_case(f + 4, 5, 4);
      close_mark_case(f + 5, 6, 5);
    end
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
  endtask

  task automatic test_reopen();
    int f;
    watchdog_ns = 30000.0;
    late_slack = -1;
    drain_lag_slots = 16;
    start_up();
    // three segments of initial window leave no spare room, so no regrant pass runs
    ring_write(8'h02, 32'(3 * 1448));
    for (int i = 0; i < 26; i++) begin
      f = (i % 2) * 256 + 20 + i;
      send_command(f, 1);
      wait_commands();
      wait_flow(f, 400);
      reopen_case(f, i / 2 - 6, (i % 2) ? 3 : 1);
    end
    close_mark_cases();
    drain(4000);
    check_counters(1'b0);
  endtask

  // calendar inserts at every offset, full slots, spill and clamp
  int calendar_skipped = 0;

  task automatic calendar_case(int f, int resident, int delta, int offset);
    logic [31:0] target;
    int insert_edge;
    int k2;
    logic [19:0] seq;
    seq = 20'(f * 2000);
    // first ack: the grant is due at once and sets the next send one interval ahead
    script_ack(edge_index + 4, f, seq, 1'b0, 1'b0, 5000);
    script_ack(edge_index + 5, resident, 20'(resident * 2000), 1'b0, 1'b0, 5000);
    wait_script();
    wait_flow(f, 2000);
    wait_flow(resident, 2000);

    // the resident grant goes into the calendar early
    target = ((slot_of(flows[resident].ns) - 32'd3) << cfg_slot_shift);
    insert_edge = edge_index + int'((target - tb_at(edge_index)) / 32'(tb_step)) + 2;
    k2 = insert_edge - 10;
    if (k2 > edge_index + 3 && !time_behind(target, tb_at(edge_index))) begin
      script_ack(k2, resident, 20'(resident * 2000), 1'b0, 1'b0, 5000);
    end

    // the probe grant lands at the given distance from the drain slot and cycle offset
    target = ((slot_of(flows[f].ns) - 32'(delta)) << cfg_slot_shift) + 32'(offset * tb_step);
    insert_edge = edge_index + int'((target - tb_at(edge_index)) / 32'(tb_step)) + 2;
    k2 = insert_edge - 10;
    if (time_behind(target, tb_at(edge_index)) || k2 <= edge_index + 3) begin
      calendar_skipped++;
    end else begin
      script_ack(k2, f, seq, 1'b0, 1'b0, 5000);
    end
    wait_script();
    wait_flow(f, 4000);
    wait_flow(resident, 4000);
  endtask

  task automatic test_calendar();
    logic [31:0] slot_list [$];
    logic [31:0] base_slot;
    int spill_flows [7];
    longint interval;
    int start;
    int count_base;
    int count_next;
    logic [31:0] target;
    watchdog_ns = 80000.0;
    late_slack = 16;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;

    // inserts aimed at the drain, prefetch and read slots, every cycle offset
    for (int i = 0; i < 24; i++) begin
      send_command(32 + i, 1);
      send_command(256 + 32 + i, 1);
    end
    send_command(30, 1);
    send_command(256 + 30, 1);
    wait_commands();
    cycles(40);
    for (int i = 0; i < 24; i++) begin
      fork
        calendar_case(32 + i, 30, i / 8, (i * 2) % 16);
        calendar_case(256 + 32 + i, 256 + 30, i / 8, (i * 2 + 1) % 16);
      join
    end
    if (calendar_skipped > 4) begin
      fail($sformatf("bench: %0d calendar cases could not be placed", calendar_skipped));
    end

    // seven grants for one slot: six fill it, the seventh spills to the next
    for (int i = 0; i < 7; i++) begin
      spill_flows[i] = 64 + i * 3;
      send_command(spill_flows[i], 1);
    end
    wait_commands();
    cycles(30);
    // first acks in one slot phase, so that every next send falls in one slot
    interval = pacing_interval(16'd4, 20'(cfg_init_cwnd + cfg_mss), 4);
    target = ((slot_of(tb_at(edge_index)) + 32'd2) << cfg_slot_shift) + ((32'd264 - 32'(interval)) & 32'hFF);
    start = edge_index + int'((target - tb_at(edge_index)) / 32'(tb_step)) + 2;
    for (int i = 0; i < 7; i++) begin
      script_ack(start + i, spill_flows[i], 20'(i * 5000), 1'b0, 1'b0, 5000);
    end
    wait_script();
    for (int i = 0; i < 7; i++) begin
      wait_flow(spill_flows[i], 2000);
    end
    base_slot = slot_of(flows[spill_flows[0]].ns);
    for (int i = 1; i < 7; i++) begin
      if (slot_of(flows[spill_flows[i]].ns) != base_slot) begin
        fail("bench: spill flows do not share a slot");
      end
    end
    target = ((base_slot - 32'd2) << cfg_slot_shift);
    start = edge_index + int'((target - tb_at(edge_index)) / 32'(tb_step)) + 2 - 10;
    if (start <= edge_index + 3) begin
      fail("bench: spill inserts cannot be placed");
    end
    current_group = 1;
    for (int i = 0; i < 7; i++) begin
      script_ack(start + i, spill_flows[i], 20'(i * 5000), 1'b0, 1'b0, 5000);
    end
    wait_script();
    current_group = 0;
    for (int i = 0; i < 7; i++) begin
      wait_flow(spill_flows[i], 4000);
    end
    for (int i = 0; i < 7; i++) begin
      if (slot_of(last_slot_time[spill_flows[i]]) != base_slot + ((i == 6) ? 32'd1 : 32'd0)) begin
        fail($sformatf("spill: grant %0d of one slot released from slot %0d, expected %0d", i + 1,
                       slot_of(last_slot_time[spill_flows[i]]), base_slot + ((i == 6) ? 32'd1 : 32'd0)));
      end
    end

    // seven intervals past the horizon: clamps and one backward spill in lane 1
    for (int i = 0; i < 7; i++) begin
      spill_flows[i] = 256 + 80 + i * 3;
      send_command(spill_flows[i], 1);
    end
    wait_commands();
    cycles(30);
    for (int i = 0; i < 7; i++) begin
      script_ack(edge_index + 4 + i, spill_flows[i], 20'(i * 5000), 1'b0, 1'b0, 2000000);
    end
    wait_script();
    for (int i = 0; i < 7; i++) begin
      wait_flow(spill_flows[i], 2000);
    end
    // all seven inserts inside one drain slot
    target = ((slot_of(tb_at(edge_index)) + 32'd2) << cfg_slot_shift) + 32'(tb_step);
    start = edge_index + int'((target - tb_at(edge_index)) / 32'(tb_step)) + 2 - 10;
    for (int i = 0; i < 7; i++) begin
      script_ack(start + i, spill_flows[i], 20'(i * 5000), 1'b0, 1'b0, 2000000);
    end
    wait_script();
    cycles(20);
    base_slot = slot_of(now_at(start + 10));
    tb_step = 64;
    tb_step_max = 256;
    for (int i = 0; i < 7; i++) begin
      wait_flow(spill_flows[i], 6000);
    end
    tb_step = 16;
    for (int i = 0; i < 7; i++) begin
      if (slot_of(last_slot_time[spill_flows[i]]) != base_slot + ((i == 6) ? 32'd126 : 32'd127)) begin
        fail($sformatf("clamp: grant %0d released from slot %0d, expected %0d", i + 1,
                       slot_of(last_slot_time[spill_flows[i]]) - base_slot,
                       (i == 6) ? 126 : 127));
      end
    end
    expect_register(8'h1B, exp_clamps_min[1], exp_clamps_max[1], "lane 1 horizon clamps");
    expect_register(8'h1C, 1, 1, "lane 1 backward spills");
    expect_register(8'h14, 0, 0, "lane 0 backward spills");
    drain(4000);
    slot_boundary_sweep();
    horizon_fill();
    drain_insert_cases();
    backward_spill_cases();
    check_counters(1'b1);
    width_change_case(32'h0FF0_0000, 10);
  endtask

  // A slot width change with grants queued. Each of six flows gets a first
  // ack whose due grant leaves four segments of spare room, so its regrant
  // pass puts a 4-segment grant in the calendar a few tens of slots ahead.
  // slot_shift is then written over the ring, and the time base moves one
  // new slot per cycle. D keeps its place in the calendar and takes the slot
  // at or behind slot(now) in the new width with that place, so the entries
  // leave in slot order within 127 slots, each with slot_time (D + d) << W
  // for its distance d from D. The write's edge w is not seen at the ports,
  // so one w within the ring access must explain every slot time. Opens
  // after the drain show that D follows the lane's time again.
  task automatic width_change_case(logic [31:0] start_time, int new_shift);
    int width_flows [6] = '{9'h040, 9'h141, 9'h042, 9'h143, 9'h044, 9'h145};
    int probe_flows [2] = '{9'h046, 9'h147};
    int old_shift;
    int start;
    int grant_edge [6];
    logic [31:0] old_slot [6];
    release_t found [6];
    bit released [6];
    int write_from;
    int write_to;
    int limit;
    int match_edge;
    bit match;
    logic [31:0] old_drain;
    logic [31:0] slot_now;
    logic [31:0] new_drain;
    logic [31:0] expected;
    int c;
    release_t r;
    string name;
    name = $sformatf("slot width 8 to %0d", new_shift);
    watchdog_ns = watchdog_ns + 8000.0;
    timebase = start_time;
    start_up();
    old_shift = cfg_slot_shift;
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
    drain_lag_slots = 0;
    tb_step = 16;
    tb_step_max = 16;
    foreach (width_flows[i]) begin
      send_command(width_flows[i], 1);
    end
    wait_commands();
    foreach (width_flows[i]) begin
      wait_flow(width_flows[i], 500);
    end
    start = edge_index + 4;
    // 40 edges apart, so that the pass grants take different slots
    foreach (width_flows[i]) begin
      script_ack(start + i * 40, width_flows[i], 20'(width_flows[i] * 4000), 1'b0, 1'b0, 30000);
    end
    cycles_to(start + 320);

    // setup: first grants out, the passes' grants waiting in the calendars
    foreach (width_flows[i]) begin
      if (!find_release(width_flows[i], start + i * 40, r) || r.segments != 4 || !flows[width_flows[i]].exp_valid ||
          !flows[width_flows[i]].exp_calendar || !flows[width_flows[i]].exp_exact ||
          flows[width_flows[i]].exp_segs != 4) begin
        fail($sformatf("bench: %s: flow %03h has no pass grant of 4 segments waiting in the calendar", name,
                       width_flows[i]));
      end
      grant_edge[i] = flows[width_flows[i]].exp_k_lo;
      old_slot[i] = slot_of(flows[width_flows[i]].exp_t_lo);
      if (slot_diff(old_slot[i], slot_of(now_at(edge_index))) < 8) begin
        fail($sformatf("bench: %s: flow %03h grant only %0d slots ahead", name, width_flows[i],
                       slot_diff(old_slot[i], slot_of(now_at(edge_index)))));
      end
      // the entry's release time no longer follows t
      flows[width_flows[i]].exp_loose = 1'b1;
    end
    foreach (width_flows[i]) begin
      for (int j = i + 2; j < 6; j += 2) begin
        if (old_slot[i] == old_slot[j]) begin
          fail($sformatf("bench: %s: flows %03h and %03h wait in one slot", name, width_flows[i], width_flows[j]));
        end
      end
    end

    write_from = edge_index;
    ring_write(8'h05, 32'(new_shift));
    write_to = edge_index;
    tb_step = 1 << new_shift;
    if (tb_step > tb_step_max) tb_step_max = tb_step;
    limit = write_to + 127 + 24;
    while (edge_index < limit) begin
      @(posedge clk);
      match = 1'b1;
      foreach (width_flows[i]) begin
        match = match && flow_settled(width_flows[i]);
      end
      if (match) break;
    end
    cycles(2);

    // released within the new horizon
    foreach (width_flows[i]) begin
      released[i] = find_release(width_flows[i], grant_edge[i], found[i]);
      if (!released[i] || found[i].capture > limit) begin
        fail($sformatf("%s: flow %03h queued grant not released within %0d edges of the register write", name,
                       width_flows[i], limit - write_to));
        released[i] = 1'b0;
      end
    end

    // slot order within each lane
    foreach (width_flows[i]) begin
      foreach (width_flows[j]) begin
        if (released[i] && released[j] && (width_flows[i] >> 8) == (width_flows[j] >> 8) &&
            old_slot[i] < old_slot[j] && found[i].capture >= found[j].capture) begin
          fail($sformatf("%s: flow %03h (slot %0d) released at edge %0d, not before flow %03h (slot %0d) at edge %0d",
                         name, width_flows[i], old_slot[i], found[i].capture, width_flows[j], old_slot[j],
                         found[j].capture));
        end
      end
    end

    // slot times of one change edge w: D_w = slot(tb(w - 2)) in the old width,
    // now's slot in the new width is slot(tb(w - 1))
    match_edge = -1;
    for (int w = write_from; w <= write_to && match_edge < 0; w++) begin
      match = 1'b1;
      old_drain = tb_at(w - 2) >> old_shift;
      slot_now = tb_at(w - 1) >> new_shift;
      new_drain = slot_now - ((slot_now - old_drain) & 32'h7F);
      foreach (width_flows[i]) begin
        expected = (new_drain + (old_slot[i] - old_drain)) << new_shift;
        match = match && released[i] && found[i].slot_time == expected;
      end
      if (match) begin
        match_edge = w;
      end
    end
    if (verbose) begin
      $display("%s: slot times match a write at edge %0d of %0d..%0d", name, match_edge, write_from, write_to);
    end
    if (match_edge < 0) begin
      old_drain = tb_at(write_to - 2) >> old_shift;
      slot_now = tb_at(write_to - 1) >> new_shift;
      new_drain = slot_now - ((slot_now - old_drain) & 32'h7F);
      foreach (width_flows[i]) begin
        if (released[i]) begin
          fail($sformatf("%s: flow %03h released with slot time %08h, expected %08h for a write at edge %0d (D %0d, old slot %0d)",
                         name, width_flows[i], found[i].slot_time, (new_drain + (old_slot[i] - old_drain)) << new_shift,
                         write_to, old_drain, old_slot[i]));
        end
      end
    end

    // D follows the lane's time again: an open's grant carries slot(tb(c + 1))
    foreach (probe_flows[i]) begin
      send_command(probe_flows[i], 1);
      wait_commands();
      c = cmd_accept_edge[$];
      wait_flow(probe_flows[i], 500);
      expected = tb_at(c + 1) & (32'hFFFF_FFFF << new_shift);
      if (!find_release(probe_flows[i], c, r) || r.capture != c + 8 || r.slot_time != expected) begin
        fail($sformatf("%s: open of flow %03h at edge c = %0d captured at c + %0d with slot time %08h, expected c + 8, %08h",
                       name, probe_flows[i], c, r.capture - c, r.slot_time, expected));
      end
    end
    expect_register(8'h13, 0, 0, "lane 0 horizon clamps after the width change");
    expect_register(8'h1B, 0, 0, "lane 1 horizon clamps after the width change");
    tb_step = 16;
    foreach (width_flows[i]) begin
      send_command(width_flows[i], 2);
    end
    foreach (probe_flows[i]) begin
      send_command(probe_flows[i], 2);
    end
    wait_commands();
    check_counters(1'b1);
  endtask

  // An insert into the slot that D reaches at the same edge. Flows a and b
  // wait in slot s, flow y in slot s - 1, and the grant of flow c is
  // scheduled against D = s - 1 at the edge j at which D moves to s, so it is
  // written into the drain slot while a and b are still there. With a due
  // grant ready at edge j + 1 (the open of flow x) the due set wins the pop
  // after y's, so the drain slot keeps its head for a cycle; without it the
  // head a is popped in that cycle. Either way a, b and c leave in the order
  // of insertion, all from slot s.
  task automatic drain_insert_case(int lane, int first, bit with_due, int offset);
    int y;
    int a;
    int b;
    int c;
    int x;
    int start;
    int j;
    longint interval;
    logic [31:0] target;
    logic [31:0] s;
    logic [63:0] w;
    y = lane * 256 + first;
    a = y + 1;
    b = y + 2;
    c = y + 3;
    x = y + 4;
    for (int f = y; f <= c; f++) begin
      send_command(f, 1);
    end
    wait_commands();
    for (int f = y; f <= c; f++) begin
      wait_flow(f, 400);
    end

    // first acks: a, b and c get next sends in one slot, y one slot earlier
    interval = pacing_interval(16'd4, 20'(cfg_init_cwnd + cfg_mss), 4);
    target = ((slot_of(tb_at(edge_index)) + 32'd3) << cfg_slot_shift) + ((32'd264 - 32'(interval)) & 32'hFF);
    start = edge_index + int'((target - tb_at(edge_index)) / 32'(tb_step)) + 2;
    script_ack(start - 16, y, 20'(y * 3000), 1'b0, 1'b0, 5000);
    for (int i = 0; i < 3; i++) begin
      script_ack(start + i, a + i, 20'((a + i) * 3000), 1'b0, 1'b0, 5000);
    end
    wait_script();
    for (int f = y; f <= c; f++) begin
      wait_flow(f, 400);
    end
    s = slot_of(flows[a].ns);
    if (slot_of(flows[b].ns) != s || slot_of(flows[c].ns) != s || slot_of(flows[y].ns) != s - 32'd1) begin
      fail($sformatf("bench: next sends of flows %0d..%0d not in slots %0d and %0d", y, c, s - 32'd1, s));
    end

    // j is the edge at which the lane's time enters slot s
    j = edge_index + int'(((s << cfg_slot_shift) - tb_at(edge_index)) / 32'(tb_step)) + 2;
    if (j - 40 <= edge_index + 3) begin
      fail("bench: drain slot inserts cannot be placed");
    end
    script_ack(j - 40, y, 20'(y * 3000), 1'b0, 1'b0, 5000);
    script_ack(j - 39, a, 20'(a * 3000), 1'b0, 1'b0, 5000);
    script_ack(j - 38, b, 20'(b * 3000), 1'b0, 1'b0, 5000);
    script_ack(j - 11 + offset, c, 20'(c * 3000), 1'b0, 1'b0, 5000);
    if (with_due) begin
      w = '0;
      w[8:0] = 9'(x);
      w[13:12] = 2'd1;
      cmd_timed_edge.push_back(j - 3);
      cmd_timed_word.push_back(w);
    end
    wait_script();
    cycles(20);
    for (int f = y; f <= x; f++) begin
      wait_flow(f, 400);
    end

    // c was scheduled against D = s - 1, so it went into slot s
    if (last_slot_time[a] != s << cfg_slot_shift || last_slot_time[b] != s << cfg_slot_shift ||
        last_slot_time[c] != s << cfg_slot_shift) begin
      fail($sformatf("drain insert: flows %0d, %0d, %0d released from slot times %08h, %08h, %08h, expected %08h",
                     a, b, c, last_slot_time[a], last_slot_time[b], last_slot_time[c], s << cfg_slot_shift));
    end
    if (!(rx_last_capture[a] < rx_last_capture[b] && rx_last_capture[b] < rx_last_capture[c])) begin
      fail($sformatf("drain insert: slot %0d released flows %0d, %0d, %0d at edges %0d, %0d, %0d, out of insertion order",
                     s, a, b, c, rx_last_capture[a], rx_last_capture[b], rx_last_capture[c]));
    end
    for (int f = y; f <= (with_due ? x : c); f++) begin
      send_command(f, 2);
    end
    wait_commands();
    cycles(20);
  endtask

  // The drain slot and backward spill cases time their grants from the
  // initial window and threshold at their reset values, and keep both ports
  // busy so that no regrant pass runs.
  task automatic calendar_case_setup();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    if (cfg_init_cwnd != 14480) begin
      ring_write(8'h02, 32'd14480);
    end
    if (cfg_init_ssthresh != 20'hFFFFF) begin
      ring_write(8'h03, 32'h000F_FFFF);
    end
  endtask

  task automatic drain_insert_cases();
    int first;
    watchdog_ns = watchdog_ns + 8000.0;
    calendar_case_setup();
    first = 140;
    for (int lane = 0; lane < 2; lane++) begin
      for (int with_due = 0; with_due < 2; with_due++) begin
        for (int offset = -1; offset <= 0; offset++) begin
          drain_insert_case(lane, first, with_due[0], offset);
          first += 5;
        end
      end
    end
  endtask

  task automatic test_drain_insert();
    watchdog_ns = 2000.0;
    late_slack = 16;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    drain_insert_cases();
    drain(4000);
    check_counters(1'b1);
  endtask

  // Seven clamped grants in each lane, all scheduled against one drain slot
  // d: six fill the horizon slot h = d + 127 and the seventh spills back to
  // d + 126. Each case puts h at a chosen place in a chosen group of eight
  // slots, so that the free slot lies in the same group (place 1 to 7) or in
  // the group below (place 0). The same seven flows serve every case, each
  // acked up to its released data, and a round trip of 500,000 ticks keeps
  // their next sends past the horizon.
  int spill_flows_of [2][7];

  task automatic backward_spill_case(int group, int place);
    int f;
    int start;
    logic [31:0] drain;

    // the calendar is empty, so D jumps with the time base to three slots before d
    cycles(45);
    drain = slot_of(tb_at(edge_index)) + 32'd8;
    while (((drain + 32'd127) & 32'd127) != 32'(group * 8 + place)) begin
      drain++;
    end
    tb_jump = ((drain - 32'd3) << cfg_slot_shift) - timebase;
    tb_jump_pending = 1'b1;
    cycles(2);

    start = edge_index + int'(((drain << cfg_slot_shift) + 32'(tb_step) - tb_at(edge_index)) / 32'(tb_step)) + 2 - 10;
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 7; i++) begin
        f = spill_flows_of[lane][i];
        script_ack(start + i, f, released_end(f), 1'b0, 1'b0, 500000);
      end
    end
    wait_script();
    cycles(12);
    tb_step = 256;
    tb_step_max = 256;
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 7; i++) begin
        wait_flow(spill_flows_of[lane][i], 1000);
      end
    end
    tb_step = 16;

    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 7; i++) begin
        f = spill_flows_of[lane][i];
        if (slot_of(last_slot_time[f]) != drain + ((i == 6) ? 32'd126 : 32'd127)) begin
          fail($sformatf("backward spill, horizon at place %0d of group %0d: grant %0d of lane %0d released from slot d + %0d, expected d + %0d",
                         place, group, i + 1, lane, slot_diff(slot_of(last_slot_time[f]), drain), (i == 6) ? 126 : 127));
        end
      end
    end
  endtask

  task automatic backward_spill_cases();
    int f;
    int cases;
    logic [31:0] spills_before [2];
    logic [31:0] spills_after [2];
    watchdog_ns = watchdog_ns + 9000.0;
    calendar_case_setup();
    for (int lane = 0; lane < 2; lane++) begin
      ring_read(8'(8'h14 + lane * 8), spills_before[lane]);
      for (int i = 0; i < 7; i++) begin
        spill_flows_of[lane][i] = lane * 256 + 180 + i;
        send_command(spill_flows_of[lane][i], 1);
      end
    end
    wait_commands();
    cycles(30);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 7; i++) begin
        f = spill_flows_of[lane][i];
        script_ack(edge_index + 4 + i, f, 20'(f * 3000), 1'b0, 1'b0, 500000);
      end
    end
    wait_script();
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 7; i++) begin
        wait_flow(spill_flows_of[lane][i], 2000);
      end
    end

    // every group, then the place below a group boundary
    cases = 0;
    for (int group = 0; group < 16; group++) begin
      backward_spill_case(group, 1 + group % 7);
      cases++;
    end
    backward_spill_case(5, 0);
    cases++;

    for (int lane = 0; lane < 2; lane++) begin
      ring_read(8'(8'h14 + lane * 8), spills_after[lane]);
      if (spills_after[lane] != spills_before[lane] + 32'(cases)) begin
        fail($sformatf("backward spill: lane %0d counted %0d backward spills in %0d cases", lane,
                       spills_after[lane] - spills_before[lane], cases));
      end
      for (int i = 0; i < 7; i++) begin
        send_command(spill_flows_of[lane][i], 2);
      end
    end
    wait_commands();
    drain(4000);
  endtask

  task automatic test_backward_spill();
    watchdog_ns = 2000.0;
    late_slack = 16;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    backward_spill_cases();
    drain(4000);
    check_counters(1'b1);
  endtask

  // One clamped grant per slot in each lane fills the whole calendar, so
  // that the drain slot leaves every slot while all the others hold entries.
  task automatic horizon_fill();
    int start;
    watchdog_ns = watchdog_ns + 12000.0;
    for (int i = 0; i < 128; i++) begin
      send_command(120 + i, 1);
      send_command(376 + i, 1);
    end
    wait_commands();
    drain(4000);

    // a due grant with a round trip far beyond the horizon
    start = edge_index + 4;
    for (int i = 0; i < 128; i++) begin
      script_ack(start + i * 2, 120 + i, 20'(i * 7001), 1'b0, 1'b0, 2000000);
      script_ack(start + i * 2, 376 + i, 20'(i * 7001), 1'b0, 1'b0, 2000000);
    end
    wait_script();
    cycles(30);

    // then one grant per slot time, each clamped to the last slot
    start = edge_index + 4;
    for (int i = 0; i < 128; i++) begin
      script_ack(start + i * 16, 120 + i, released_end(120 + i), 1'b0, 1'b0, 2000000);
      script_ack(start + i * 16 + 8, 376 + i, released_end(376 + i), 1'b0, 1'b0, 2000000);
    end
    wait_script();
    tb_step = 64;
    for (int i = 0; i < 128; i++) begin
      wait_flow(120 + i, 4000);
      wait_flow(376 + i, 4000);
    end
    tb_step = 16;
    for (int i = 0; i < 128; i++) begin
      send_command(120 + i, 2);
      send_command(376 + i, 2);
    end
    wait_commands();
    drain(4000);
  endtask

  // A grant about 100 slots ahead is inserted across each power-of-two
  // boundary of the low 16 bits of the slot number, where only that bit and
  // the bits below it change.
  task automatic slot_boundary_sweep();
    int lane_flow [2] = '{110, 370};
    longint slot_now;
    longint span;
    longint target;
    watchdog_ns = watchdog_ns + 30000.0;
    ring_write(8'h02, 32'(3 * cfg_mss));
    ring_write(8'h03, 32'(3 * cfg_mss));
    cycles(40);
    for (int b = 7; b < 16; b++) begin
      // a new connection each time, so that no spare room is left
      foreach (lane_flow[lane]) begin
        send_command(lane_flow[lane], 1);
      end
      wait_commands();
      drain(4000);

      // twelve slots below the boundary
      span = longint'(1) << (b + 1);
      slot_now = longint'(slot_of(tb_at(edge_index))) + 8;
      target = (slot_now & ~(span - 1)) + (longint'(1) << b) - 12;
      if (target < slot_now) begin
        target = target + span;
      end
      tb_jump = 32'(target << cfg_slot_shift) - timebase;
      tb_jump_pending = 1'b1;
      cycles(50);

      // a due grant sets the next send about 100 slots ahead, and the next
      // grant is inserted there
      foreach (lane_flow[lane]) begin
        script_ack(edge_index + 4 + lane, lane_flow[lane], released_end(lane_flow[lane]), 1'b0, 1'b0, 30000);
      end
      wait_script();
      foreach (lane_flow[lane]) begin
        wait_flow(lane_flow[lane], 200);
      end
      foreach (lane_flow[lane]) begin
        script_ack(edge_index + 4 + lane, lane_flow[lane], released_end(lane_flow[lane]), 1'b0, 1'b0, 30000);
      end
      wait_script();
      cycles(16);
      foreach (lane_flow[lane]) begin
        if (!flows[lane_flow[lane]].exp_valid || !flows[lane_flow[lane]].exp_calendar ||
            ((slot_of(flows[lane_flow[lane]].exp_t_lo) ^ 32'(slot_now)) >> b) == 32'd0) begin
          fail($sformatf("bench: flow %0d has no grant across bit %0d of the slot number", lane_flow[lane], b));
        end
      end
      tb_step = 64;
      foreach (lane_flow[lane]) begin
        wait_flow(lane_flow[lane], 4000);
      end
      tb_step = 16;
      foreach (lane_flow[lane]) begin
        send_command(lane_flow[lane], 2);
      end
      wait_commands();
    end
    drain(4000);
  endtask

  // time base wrap, aged next send, recovery exit
  task automatic test_timebase();
    int f;
    int g;
    logic [19:0] recover;
    watchdog_ns = 80000.0;
    late_slack = 16;
    timebase = 32'hFFFF_D000;
    start_up();
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    f = 20;
    g = 300;
    send_command(f, 1);
    send_command(g, 1);
    wait_commands();
    wait_flow(f, 500);
    wait_flow(g, 500);

    // paced grants across the wrap of the time base
    ack_and_settle(f, 20'd1000, 1'b0, 1'b0, 6000);
    ack_and_settle(g, 20'd9000, 1'b0, 1'b0, 40000);
    for (int i = 0; i < 30; i++) begin
      script_ack(edge_index + 4, f, released_end(f), 1'b0, 1'b0, 6000 + i * 100);
      script_ack(edge_index + 5, g, released_end(g) - 20'(cfg_mss), 1'b0, 1'b0, 40000);
      wait_script();
      cycles(10 + (i % 5) * 7);
    end
    wait_flow(f, 4000);
    wait_flow(g, 4000);

    // pacing in recovery (slot units), then the exit and a paced grant
    for (int i = 0; i < 3; i++) begin
      script_ack(edge_index + 4 + i * 3, g, flows[g].una, 1'b1, 1'b0, 0);
    end
    wait_script();
    wait_flow(g, 4000);
    recover = flows[g].ns[31:12];
    for (int i = 0; i < 10; i++) begin
      script_ack(edge_index + 4, g, flows[g].una, 1'b1, 1'b0, 0);
      wait_script();
      cycles(30);
    end
    wait_flow(g, 8000);
    ack_and_settle(g, flows[g].una + 20'(cfg_mss), 1'b0, 1'b0, 40000);
    ack_and_settle(g, recover, 1'b0, 1'b0, 40000);
    for (int i = 0; i < 4; i++) begin
      ack_and_settle(g, released_end(g), 1'b0, 1'b0, 40000);
    end
    wait_quiet_flow(g, 8000);

    // idle flow while bit 30 of the time base toggles three times
    ack_and_settle(f, released_end(f), 1'b0, 1'b0, 6000);
    ack_and_settle(f, flows[f].una, 1'b0, 1'b0, 6000);
    wait_quiet_flow(f, 8000);
    wait_quiet_flow(g, 8000);
    for (int i = 0; i < 3; i++) begin
      cycles(60);
      tb_jump = 32'h4000_0000;
      tb_jump_pending = 1'b1;
    end
    cycles(60);
    ack_and_settle(f, released_end(f), 1'b0, 1'b0, 6000);
    ack_and_settle(f, released_end(f), 1'b0, 1'b0, 6000);
    ack_and_settle(g, released_end(g), 1'b0, 1'b0, 40000);

    // one toggle only: the stored next send is still compared, in both lanes
    wait_quiet_flow(f, 8000);
    wait_quiet_flow(g, 8000);
    cycles(60);
    tb_jump = 32'h0000_0100;
    tb_jump_pending = 1'b1;
    cycles(60);
    ack_and_settle(f, released_end(f), 1'b0, 1'b0, 6000);
    ack_and_settle(g, released_end(g), 1'b0, 1'b0, 40000);
    drain(4000);
    age_sweep(f, g);
    stale_sweep(f, g);
    check_counters(1'b1);
    width_change_case(32'hC000_0000, 6);
  endtask

  // Every flow whose index is a multiple of eight is left closed with
  // stale = 1: its first ack is a duplicate with a window below one segment,
  // so it grants nothing. Then every other flow, with no ack for 50 cycles
  // before it, makes a grant that must start from its valid next send. An
  // idle lane sends empty entries of the stale flows down its pipeline, so a
  // stale flag written to the wrong flow shows in that grant.
  task automatic stale_sweep(int skip_a, int skip_b);
    watchdog_ns = watchdog_ns + 40000.0;
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
    ring_write(8'h02, 32'd1000);
    cycles(40);
    for (int f = 0; f < FLOWS; f += 8) begin
      send_command(f, 1);
    end
    wait_commands();
    drain(4000);
    for (int f = 0; f < FLOWS; f += 8) begin
      script_ack(edge_index + 4 + (f & 255) / 2, f, 20'(f * 5003), 1'b1, 1'b0, 0);
    end
    wait_script();
    cycles(20);
    for (int f = 0; f < FLOWS; f += 8) begin
      if (flows[f].pending || !flows[f].stale) begin
        fail($sformatf("bench: flow %0d is not left stale", f));
      end
      send_command(f, 2);
    end
    wait_commands();

    ring_write(8'h02, 32'(3 * cfg_mss));
    ring_write(8'h03, 32'(3 * cfg_mss));
    cycles(40);
    for (int f = 0; f < FLOWS; f++) begin
      if ((f & 7) != 0 && f != skip_a && f != skip_b) begin
        send_command(f, 1);
      end
    end
    wait_commands();
    drain(4000);
    fork
      stale_lane(0, skip_a, skip_b);
      stale_lane(1, skip_a, skip_b);
    join
    for (int f = 0; f < FLOWS; f++) begin
      wait_flow(f, 4000);
    end
    for (int f = 0; f < FLOWS; f++) begin
      if ((f & 7) != 0 && f != skip_a && f != skip_b) begin
        send_command(f, 2);
      end
    end
    wait_commands();
    drain(4000);

    // then each multiple of eight in turn, the others staying stale
    tb_step_max = 256;
    for (int g = 0; g < 32; g++) begin
      send_command(g * 8, 1);
      send_command(256 + g * 8, 1);
      wait_commands();
      cycles(30);
      for (int lane = 0; lane < 2; lane++) begin
        script_ack(edge_index + 4 + lane, lane * 256 + g * 8, 20'(g * 3001), 1'b0, 1'b0, 30000);
      end
      wait_script();
      wait_flow(g * 8, 400);
      wait_flow(256 + g * 8, 400);
      cycles(50);
      for (int lane = 0; lane < 2; lane++) begin
        script_ack(edge_index + 4 + lane, lane * 256 + g * 8, released_end(lane * 256 + g * 8), 1'b0, 1'b0, 30000);
      end
      wait_script();
      cycles(20);
      tb_step = 256;
      wait_flow(g * 8, 4000);
      wait_flow(256 + g * 8, 4000);
      tb_step = 16;

      // stale again for the next ones
      send_command(g * 8, 2);
      send_command(256 + g * 8, 2);
      wait_commands();
      ring_write(8'h02, 32'd1000);
      cycles(40);
      send_command(g * 8, 1);
      send_command(256 + g * 8, 1);
      wait_commands();
      cycles(30);
      for (int lane = 0; lane < 2; lane++) begin
        script_ack(edge_index + 4 + lane, lane * 256 + g * 8, 20'(g * 5003), 1'b1, 1'b0, 0);
      end
      wait_script();
      cycles(20);
      send_command(g * 8, 2);
      send_command(256 + g * 8, 2);
      wait_commands();
      ring_write(8'h02, 32'(3 * cfg_mss));
      cycles(40);
    end
    drain(4000);
  endtask

  task automatic stale_lane(int lane, int skip_a, int skip_b);
    int batch [$];
    int f;
    int start;
    for (int i = 0; i < 256; i++) begin
      f = lane * 256 + i;
      if ((f & 7) != 0 && f != skip_a && f != skip_b) begin
        batch.push_back(f);
      end
      if (batch.size() == 8 || (i == 255 && batch.size() != 0)) begin
        // due grants, their releases and the regrant passes that follow
        start = edge_index + 4;
        foreach (batch[j]) begin
          script_ack(start + j, batch[j], 20'(batch[j] * 3001), 1'b0, 1'b0, 30000);
        end
        wait_script();
        foreach (batch[j]) begin
          wait_flow(batch[j], 400);
        end
        cycles(60);

        // nine cycles apart, so that eight empty entries lead each ack
        start = edge_index + 4;
        foreach (batch[j]) begin
          script_ack(start + j * 9, batch[j], released_end(batch[j]), 1'b0, 1'b0, 30000);
        end
        wait_script();
        batch.delete();
      end
    end
  endtask

  // every flow of both lanes: a stored next send is used while it is valid
  // and replaced by now once bit 30 of the time base has toggled three times
  task automatic age_sweep(int skip_a, int skip_b);
    int start;
    watchdog_ns = watchdog_ns + 40000.0;
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
    // three segments of window in congestion avoidance, so no spare is left
    ring_write(8'h02, 32'(3 * cfg_mss));
    ring_write(8'h03, 32'(3 * cfg_mss));
    cycles(40);
    for (int f = 0; f < FLOWS; f++) begin
      if (f != skip_a && f != skip_b) begin
        send_command(f, 1);
      end
    end
    wait_commands();
    drain(8000);

    // the first grant is due and sets the next send about 100 slots ahead
    start = edge_index + 4;
    for (int f = 0; f < FLOWS; f++) begin
      if (f != skip_a && f != skip_b) begin
        script_ack(start + (f & 255) * 4, f, 20'(f * 3001), 1'b0, 1'b0, 30000);
      end
    end
    wait_script();
    cycles(30);

    // the second grant goes to the calendar at the stored next send, four
    // grants to a slot in each lane, so none spills
    start = edge_index + 4;
    for (int f = 0; f < FLOWS; f++) begin
      if (f != skip_a && f != skip_b) begin
        if (flows[f].exp_valid) begin
          fail($sformatf("bench: flow %0d still has its first grant waiting", f));
        end
        script_ack(start + (f & 255) * 4, f, released_end(f), 1'b0, 1'b0, 30000);
      end
    end
    wait_script();
    for (int f = 0; f < FLOWS; f++) begin
      wait_flow(f, 4000);
    end

    // three toggles put the stored next send 2^30 ticks ahead, where it is too old
    for (int i = 0; i < 3; i++) begin
      cycles(60);
      tb_jump = 32'h4000_0000;
      tb_jump_pending = 1'b1;
    end
    cycles(60);
    start = edge_index + 4;
    for (int f = 0; f < FLOWS; f++) begin
      if (f != skip_a && f != skip_b) begin
        script_ack(start + (f & 255) * 4, f, released_end(f), 1'b0, 1'b0, 30000);
      end
    end
    wait_script();
    for (int f = 0; f < FLOWS; f++) begin
      wait_flow(f, 4000);
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (f != skip_a && f != skip_b) begin
        send_command(f, 2);
      end
    end
    wait_commands();
    drain(4000);
  endtask

  // resets
  task automatic ring_expect(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data,
                             input int want_status, input string what);
    logic [1:0] status;
    logic [31:0] value;
    bit answered;
    ring_access(kind, index, data, status, value, answered);
    if (!answered) begin
      fail($sformatf("%s: no ring response", what));
    end else if (want_status >= 0 && int'(status) != want_status) begin
      fail($sformatf("%s: ring status %0d, expected %0d", what, status, want_status));
    end
  endtask

  task automatic light_traffic_setup();
    int f;
    for (int lane = 0; lane < 2; lane++) begin
      lane_flows[lane].delete();
      for (int i = 0; i < 6; i++) begin
        f = lane * 256 + 10 + i * 9;
        lane_flows[lane].push_back(f);
        rx_rtt[f] = 3000 + i * 2000;
        rx_started[f] = 1'b0;
        send_command(f, 1);
      end
      lane_pointer[lane] = 0;
    end
  endtask

  // ring access started, then a reset after the given number of ring cycles
  task automatic reset_during_access(int delay, bit core, bit ring);
    logic [1:0] status;
    logic [31:0] value;
    bit answered;
    bit outstanding;
    int start;
    int reset_cycle;
    ring_write(8'h06, 32'h1);
    ring_rx.delete();
    ring_rx_cycle.delete();
    @(negedge ring_clk);
    start = ring_cycle;
    ring_tx.push_back({2'd2, 6'd0, 8'h01, 32'd1448});
    repeat (delay) @(posedge ring_clk);
    #(2.3);
    // keep the reset edge clear of clk edges
    @(negedge clk);
    #(0.3);
    reset_cycle = ring_cycle;
    answered = 1'b0;
    foreach (ring_rx[i]) begin
      if (ring_rx[i][47:46] == 2'd3) begin
        answered = 1'b1;
      end
    end
    outstanding = !answered && delay >= 1;
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(60.0);
    if (core) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    // what came back for the access
    answered = 1'b0;
    // The ring node sees the core reset two ring edges late, so a response
    // that it builds before then still carries status 0 and leaves within
    // five ring cycles.
    foreach (ring_rx[i]) begin
      if (ring_rx[i][47:46] == 2'd3) begin
        answered = 1'b1;
        status = ring_rx[i][45:44];
        if (core && outstanding && status != 2'd3 && !(status == 2'd0 && ring_rx_cycle[i] <= reset_cycle + 5)) begin
          fail($sformatf("core reset %0d ring cycles into an access: response status %0d in ring cycle %0d, reset at %0d",
                         delay, status, ring_rx_cycle[i], reset_cycle));
        end
      end
    end
    if (core && !ring && outstanding && !answered) begin
      fail($sformatf("core reset %0d ring cycles into an access: no response", delay));
    end
    if (ring && !core && outstanding) begin
      // frames are only taken while ring_rst_n is high, so a later one is an answer after the reset
      foreach (ring_rx[i]) begin
        if (ring_rx[i][47:46] == 2'd3 && ring_rx_cycle[i] > reset_cycle) begin
          fail($sformatf("ring reset %0d ring cycles into an access: response %012h in ring cycle %0d, reset at %0d",
                         delay, ring_rx[i], ring_rx_cycle[i], reset_cycle));
        end
      end
      // status[0] records drops by a core reset only, and a ring reset
      // forgets a remembered drop
      ring_read(8'h06, value);
      if (value[0] != 1'b0) begin
        fail($sformatf("ring reset %0d ring cycles into an access: status[0] is 1", delay));
      end
    end else if (core && !ring && outstanding && status == 2'd3) begin
      // the drop is carried in with the next access
      ring_read(8'h06, value);
      if (value[0] != 1'b1) begin
        fail($sformatf("core reset %0d ring cycles into an access: status[0] is 0 after the drop", delay));
      end
      ring_write(8'h06, 32'h1);
      ring_read(8'h06, value);
      if (value[0] != 1'b0) begin
        fail("status[0] not cleared by a write of 1");
      end
    end
    ring_read(8'h00, value);
    if (value != 32'h5452_4501) begin
      fail($sformatf("id after reset reads %08h", value));
    end
  endtask

  // A 60 ns reset of one domain in the given ring cycle of a write of
  // init_cwnd, then a write of init_cwnd that reaches ring_in at ring edge
  // first_edge after the release. init_ssthresh holds a marker that only a
  // core reset may clear.
  task automatic reset_then_access(int delay, bit core, int first_edge);
    logic [31:0] value;
    logic [31:0] old_cwnd;
    logic [31:0] inflight_cwnd;
    logic [31:0] new_cwnd;
    bit answered;
    logic [1:0] status;
    int release_cycle;
    old_cwnd = 32'h0ABC;
    inflight_cwnd = 32'h1000 + 32'(delay);
    new_cwnd = 32'h2000 + 32'(delay);
    ring_write(8'h03, 32'h12345);
    ring_write(8'h02, old_cwnd);
    ring_rx.delete();
    ring_rx_cycle.delete();
    // In case 0 the reset comes before the ring edge that takes the frame.
    if (delay == 0) begin
      @(posedge ring_clk);
      ring_tx.push_back({2'd2, 6'd0, 8'h02, inflight_cwnd});
    end else begin
      @(negedge ring_clk);
      ring_tx.push_back({2'd2, 6'd0, 8'h02, inflight_cwnd});
      repeat (delay) @(posedge ring_clk);
    end
    #(2.3);
    @(negedge clk);
    #(0.3);
    if (core) rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    #(60.0);
    if (core) rst_n = 1'b1;
    else ring_rst_n = 1'b1;

    // The release falls in the high phase of ring_clk, so a frame queued now
    // reaches ring_in at the first ring edge after it.
    if (ring_clk !== 1'b1) begin
      fail("bench: reset released outside the high phase of ring_clk");
    end
    repeat (first_edge - 1) @(posedge ring_clk);
    ring_rx.delete();
    ring_rx_cycle.delete();
    release_cycle = ring_cycle;
    ring_tx.push_back({2'd2, 6'd0, 8'h02, new_cwnd});
    repeat (14) @(posedge ring_clk);

    answered = 1'b0;
    status = 2'd0;
    foreach (ring_rx[i]) begin
      if (ring_rx[i][47:46] == 2'd3 && ring_rx[i][39:32] == 8'h02 && ring_rx[i][31:0] == new_cwnd) begin
        answered = 1'b1;
        status = ring_rx[i][45:44];
      end else if (ring_rx[i][47:46] != 2'd3 || ring_rx[i][31:0] != inflight_cwnd) begin
        fail($sformatf("%s reset in ring cycle %0d of a write: frame %012h after the release", core ? "core" : "ring",
                       delay, ring_rx[i]));
      end
    end

    // what the first access must get
    if (core) begin
      if (!answered) begin
        fail($sformatf("core reset in ring cycle %0d of a write: no response to a write at ring edge %0d after the release",
                       delay, first_edge));
      end else if (status != 2'd0 && (first_edge > 3 || status != 2'd3)) begin
        fail($sformatf("core reset in ring cycle %0d of a write: status %0d for a write at ring edge %0d after the release",
                       delay, status, first_edge));
      end
    end else begin
      if (first_edge <= 2 && answered) begin
        fail($sformatf("ring reset in ring cycle %0d of a write: a write at ring edge %0d after the release was answered",
                       delay, first_edge));
      end
      if (first_edge >= 3 && (!answered || status != 2'd0)) begin
        fail($sformatf("ring reset in ring cycle %0d of a write: a write at ring edge %0d after the release got %s",
                       delay, first_edge, answered ? $sformatf("status %0d", status) : "no response"));
      end
    end

    // configuration registers after the reset and the first access
    ring_read(8'h02, value);
    if (answered && status == 2'd0) begin
      if (value != new_cwnd) begin
        fail($sformatf("%s reset in ring cycle %0d: init_cwnd %08h after the first write, expected %08h",
                       core ? "core" : "ring", delay, value, new_cwnd));
      end
    end else if (core && value != 32'd14480) begin
      fail($sformatf("core reset in ring cycle %0d: init_cwnd %08h, expected the reset value", delay, value));
    end else if (!core && value != old_cwnd && value != inflight_cwnd) begin
      fail($sformatf("ring reset in ring cycle %0d: init_cwnd %08h, expected %08h or %08h", delay, value, old_cwnd,
                     inflight_cwnd));
    end
    ring_read(8'h03, value);
    if (value != (core ? 32'hFFFFF : 32'h12345)) begin
      fail($sformatf("%s reset in ring cycle %0d: init_ssthresh %08h", core ? "core" : "ring", delay, value));
    end
    ring_write(8'h06, 32'h1);
    ring_write(8'h02, 32'd14480);
    ring_write(8'h03, 32'hFFFFF);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] status;
    bit answered;
    int saw;
    watchdog_ns = 90000.0;
    late_slack = -1;
    drain_lag_slots = 16;
    start_up();
    light_traffic_setup();
    wait_commands();
    cycles(30);
    generator = GEN_WORKLOAD;
    cycles(300);

    // core reset alone in mid-traffic, at several phases of clk
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      #(0.15 + 0.27 * i);
      core_reset(60.0);
      // acks stay offered through the reset; the first transfer is checked at e4
      light_traffic_setup();
      cycles(200);
      ring_expect(2'd1, 8'h00, 32'h0, 0, "read after core reset");
      cycles(100);
    end

    // ring access during a core reset
    @(negedge clk);
    #(0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(1.0);
    ring_expect(2'd1, 8'h00, 32'h0, 3, "read during core reset");
    @(negedge clk);
    #(0.3);
    rst_n = 1'b1;
    light_traffic_setup();
    repeat (5) @(posedge ring_clk);
    ring_expect(2'd1, 8'h00, 32'h0, 0, "read 5 ring cycles after core reset");
    cycles(200);

    // each reset in every ring cycle of a transfer
    generator = GEN_IDLE;
    cycles(40);
    for (int delay = 0; delay < 10; delay++) begin
      reset_during_access(delay, 1'b0, 1'b1);
      cycles(20);
    end
    for (int delay = 0; delay < 10; delay++) begin
      reset_during_access(delay, 1'b1, 1'b0);
      cycles(20);
    end
    for (int delay = 0; delay < 6; delay++) begin
      reset_during_access(delay, 1'b1, 1'b1);
      cycles(20);
    end

    // ring reset alone in mid-traffic; the core keeps its flows
    light_traffic_setup();
    wait_commands();
    cycles(30);
    generator = GEN_WORKLOAD;
    cycles(200);
    @(negedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b0;
    #(60.0);
    // frames at the first two ring edges after the release are lost, the third is handled
    @(posedge ring_clk);
    ring_rx.delete();
    ring_tx.push_back({2'd1, 6'd1, 8'h00, 32'h0});
    ring_tx.push_back({2'd1, 6'd1, 8'h01, 32'h0});
    ring_tx.push_back({2'd1, 6'd0, 8'h00, 32'h0});
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    repeat (14) @(posedge ring_clk);
    saw = 0;
    foreach (ring_rx[i]) begin
      if (ring_rx[i][47:46] == 2'd3 && ring_rx[i][39:32] == 8'h00 && ring_rx[i][45:44] == 2'd0 &&
          ring_rx[i][31:0] == 32'h5452_4501) begin
        saw++;
      end else begin
        fail($sformatf("frame %012h came out after a ring reset; the first two edges must lose theirs",
                       ring_rx[i]));
      end
    end
    if (saw != 1) begin
      fail("the request at the third ring edge after a ring reset was not answered");
    end
    ring_write(8'h06, 32'h1);
    cycles(200);

    // both resets together at the minimum length, acks and a command offered throughout
    @(negedge clk);
    #(0.4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(60.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    light_traffic_setup();
    wait_commands();
    repeat (5) @(posedge ring_clk);
    ring_expect(2'd1, 8'h00, 32'h0, 0, "read after both resets");
    cycles(400);
    generator = GEN_IDLE;
    drain(4000);
    check_counters(1'b0);

    // each reset alone in every ring cycle of a write, with a write in the
    // first ring cycle after the release and at the first edge that must
    // take it; no flow is open after the core reset of the first case
    for (int delay = 0; delay < 10; delay++) begin
      reset_then_access(delay, 1'b1, 1);
      reset_then_access(delay, 1'b1, 4);
      reset_then_access(delay, 1'b0, 1);
      reset_then_access(delay, 1'b0, 3);
    end
  endtask

  // register ring
  task automatic test_ring();
    logic [31:0] value;
    logic [1:0] status;
    bit answered;
    int first_empty;
    int got;
    int f;
    watchdog_ns = 60000.0;
    late_slack = 16;
    start_up();

    // identity and reset values
    expect_register(8'h00, 32'h5452_4501, 32'h5452_4501, "id");
    expect_register(8'h01, 1448, 1448, "mss");
    expect_register(8'h02, 14480, 14480, "init_cwnd");
    expect_register(8'h03, 32'hFFFFF, 32'hFFFFF, "init_ssthresh");
    expect_register(8'h04, 10, 10, "rtt_shift");
    expect_register(8'h05, 8, 8, "slot_shift");
    expect_register(8'h06, 0, 0, "status");
    for (int i = 0; i < 6; i++) begin
      expect_register(8'(8'h10 + i), 0, 0, "lane 0 counter");
      expect_register(8'(8'h18 + i), 0, 0, "lane 1 counter");
    end
    expect_register(8'h20, 0, 0, "releases");
    expect_register(8'h21, 0, 0, "command errors");

    // writes, masks and clamps
    ring_write(8'h01, 32'd10);
    expect_register(8'h01, 64, 64, "mss clamped low");
    ring_write(8'h01, 32'hFFFF_5000);
    expect_register(8'h01, 16383, 16383, "mss clamped high");
    ring_write(8'h01, 32'd1000);
    expect_register(8'h01, 1000, 1000, "mss");
    ring_write(8'h02, 32'hABC1_2345);
    expect_register(8'h02, 32'h12345, 32'h12345, "init_cwnd masked");
    ring_write(8'h02, 32'd8000);
    ring_write(8'h03, 32'd30000);
    expect_register(8'h03, 30000, 30000, "init_ssthresh");
    ring_write(8'h04, 32'hFFFF_FFF8);
    expect_register(8'h04, 8, 8, "rtt_shift masked");
    ring_write(8'h05, 32'd25);
    expect_register(8'h05, 20, 20, "slot_shift clamped");
    ring_write(8'h05, 32'd6);
    expect_register(8'h05, 6, 6, "slot_shift");

    // errors: unknown index, write to a read-only register
    for (int i = 0; i < 6; i++) begin
      logic [7:0] index;
      index = (i == 0) ? 8'h07 : (i == 1) ? 8'h16 : (i == 2) ? 8'h1F : (i == 3) ? 8'h22 : (i == 4) ? 8'h80 : 8'hFF;
      ring_access(2'd1, index, 32'h0, status, value, answered);
      if (!answered || status != 2'd1 || value != 32'h0) begin
        fail($sformatf("read of unused index %02h: answered %0d status %0d data %08h", index, answered, status, value));
      end
    end
    ring_access(2'd2, 8'h00, 32'h1234, status, value, answered);
    if (!answered || status != 2'd1) begin
      fail($sformatf("write to id: answered %0d status %0d", answered, status));
    end
    ring_access(2'd2, 8'h10, 32'h1234, status, value, answered);
    if (!answered || status != 2'd1) begin
      fail($sformatf("write to a counter: answered %0d status %0d", answered, status));
    end
    expect_register(8'h00, 32'h5452_4501, 32'h5452_4501, "id after a write");
    expect_register(8'h10, 0, 0, "counter after a write");

    // busy: a second request for this node while the first is outstanding
    ring_rx.delete();
    @(negedge ring_clk);
    ring_tx.push_back({2'd1, 6'd0, 8'h01, 32'h0});
    ring_tx.push_back({2'd1, 6'd0, 8'h02, 32'h0});
    repeat (14) @(posedge ring_clk);
    got = 0;
    foreach (ring_rx[i]) begin
      if (ring_rx[i][47:46] == 2'd3 && ring_rx[i][39:32] == 8'h02 && ring_rx[i][45:44] == 2'd2) begin
        got = got | 1;
      end else if (ring_rx[i][47:46] == 2'd3 && ring_rx[i][39:32] == 8'h01 && ring_rx[i][45:44] == 2'd0 &&
                   ring_rx[i][31:0] == 32'd1000) begin
        got = got | 2;
      end else begin
        fail($sformatf("busy case: unexpected frame %012h", ring_rx[i]));
      end
    end
    if (got != 3) begin
      fail($sformatf("busy case: responses seen %0d (1 busy, 2 first access)", got));
    end

    // hop counts: with the ring closed on itself a request comes back until its count runs out
    ring_rx.delete();
    ring_loop = 1'b1;
    @(negedge ring_clk);
    ring_tx.push_back({2'd1, 6'd5, 8'h04, 32'h0});
    repeat (24) @(posedge ring_clk);
    ring_loop = 1'b0;
    got = 0;
    foreach (ring_rx[i]) begin
      if (ring_rx[i][47:46] == 2'd3) begin
        got++;
        if (ring_rx[i][39:32] != 8'h04 || ring_rx[i][45:44] != 2'd0 || ring_rx[i][31:0] != 32'd8) begin
          fail($sformatf("looped request answered with %012h", ring_rx[i]));
        end
      end else if (ring_rx[i][47:46] != 2'd1 || ring_rx[i][45:40] > 6'd4) begin
        fail($sformatf("looped request came out as %012h", ring_rx[i]));
      end
    end
    if (got != 1 || ring_rx.size() != 6) begin
      fail($sformatf("looped request: %0d frames, %0d responses (expected 6 and 1)", ring_rx.size(), got));
    end

    // the response waits for the first empty slot
    ring_rx.delete();
    ring_rx_cycle.delete();
    @(negedge ring_clk);
    ring_tx.push_back({2'd1, 6'd0, 8'h05, 32'h0});
    for (int i = 0; i < 14; i++) begin
      ring_tx.push_back({2'd3, 6'd0, 8'(8'h40 + i), 32'(i * 3)});
    end
    repeat (24) @(posedge ring_clk);
    got = 0;
    foreach (ring_rx[i]) begin
      if (ring_rx[i][47:46] == 2'd3 && ring_rx[i][39:32] == 8'h05) begin
        got++;
        if (ring_rx[i][31:0] != 32'd6) begin
          fail($sformatf("slot_shift read through a busy ring returned %012h", ring_rx[i]));
        end
        if (i != 14) begin
          fail($sformatf("response left in frame %0d, not in the first empty slot", i));
        end
      end
    end
    if (got != 1) begin
      fail("no response through a busy ring");
    end

    // configuration takes effect: flows run with mss 1000, init_cwnd 8000, rtt_shift 8, slot_shift 6
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    send_command(3, 1);
    send_command(259, 1);
    wait_commands();
    wait_flow(3, 500);
    wait_flow(259, 500);
    for (int i = 0; i < 12; i++) begin
      ack_and_settle(3, (i == 0) ? 20'd500 : released_end(3) - 20'(cfg_mss), 1'b0, 1'b0, 3000 + i * 500);
      ack_and_settle(259, (i == 0) ? 20'd700 : released_end(259), 1'b0, 1'b0, 9000);
    end
    drain(4000);
    check_counters(1'b1);
    ring_reset_cases();
  endtask

  // A core reset cuts off an access, and the node remembers the drop.
  task automatic drop_access();
    ring_rx.delete();
    @(posedge ring_clk);
    ring_tx.push_back({2'd1, 6'd0, 8'h00, 32'h0});
    @(posedge ring_clk);
    #(1.0);
    core_reset(60.0);
    repeat (8) @(posedge ring_clk);
    if (ring_rx.size() != 1 || ring_rx[0][47:46] != 2'd3 || ring_rx[0][45:44] != 2'd3) begin
      fail($sformatf("access cut off by a core reset: %0d frames, first %012h", ring_rx.size(),
                     (ring_rx.size() != 0) ? ring_rx[0] : 48'h0));
    end
  endtask

  // A ring reset loses the frames that arrive during it, passes nothing on
  // and forgets a dropped access, while the core keeps running.
  task automatic ring_reset_cases();
    ring_checks = 1'b0;
    drop_access();
    ring_checks = 1'b1;
    expect_register(8'h06, 1, 1, "status after a dropped access");
    ring_write(8'h06, 32'h1);

    ring_checks = 1'b0;
    drop_access();
    ring_checks = 1'b1;
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_rx.delete();
    ring_tx.push_back({2'd1, 6'd1, 8'h00, 32'h0});
    ring_tx.push_back({2'd3, 6'd0, 8'h07, 32'h5});
    ring_tx.push_back({2'd1, 6'd0, 8'h00, 32'h0});
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    foreach (ring_rx[i]) begin
      fail($sformatf("frame %012h sent into a ring reset came out", ring_rx[i]));
    end
    expect_register(8'h06, 0, 0, "status after a dropped access and a ring reset");

    request_at_ring_release(1'b0);
    request_at_ring_release(1'b1);
  endtask

  // A request for this node at the second ring edge after a ring reset, the
  // last edge that loses its frame, and a read of mss at the third. With
  // with_core a core reset starts with the ring reset and ends four ring
  // cycles before it, so the node no longer sees the core in reset.
  task automatic request_at_ring_release(bit with_core);
    logic [31:0] mss_value;
    logic [31:0] cwnd_value;
    int got;
    ring_write(8'h01, 32'd1200);
    ring_write(8'h02, 32'd9000);
    mss_value = with_core ? 32'd1448 : 32'd1200;
    cwnd_value = with_core ? 32'd14480 : 32'd9000;

    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    if (with_core) begin
      rst_n = 1'b0;
    end
    #(60.0);
    if (with_core) begin
      rst_n = 1'b1;
      repeat (3) @(posedge ring_clk);
    end

    @(posedge ring_clk);
    ring_rx.delete();
    ring_rx_cycle.delete();
    ring_tx.push_back({2'd1, 6'd1, 8'h00, 32'h0});
    ring_tx.push_back({2'd2, 6'd0, 8'h02, 32'h7777});
    ring_tx.push_back({2'd1, 6'd0, 8'h01, 32'h0});
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    repeat (14) @(posedge ring_clk);

    // one response, with the read data of mss
    got = 0;
    foreach (ring_rx[i]) begin
      if (ring_rx[i] == {2'd3, 2'd0, 4'd0, 8'h01, mss_value}) begin
        got++;
      end else begin
        fail($sformatf("%s reset: frame %012h after a request at the last lost edge, expected a read of mss %0d",
                       with_core ? "core and ring" : "ring", ring_rx[i], mss_value));
      end
    end
    if (got != 1) begin
      fail($sformatf("%s reset: %0d responses to a read of mss at the third ring edge after the release",
                     with_core ? "core and ring" : "ring", got));
    end
    expect_register(8'h02, cwnd_value, cwnd_value, "init_cwnd after a write at the last lost edge");
  endtask

  // stretched acks and retransmit grants
  task automatic test_regrant();
    int f;
    int lane_flow [2] = '{12, 268};
    longint expected;
    longint window_cycles;
    int start;
    logic [19:0] seq;
    watchdog_ns = 120000.0;
    late_slack = -1;
    drain_lag_slots = 2;
    start_up();
    ring_write(8'h02, 32'(64 * 1448));
    ring_write(8'h03, 32'(64 * 1448));
    // The round trip is long enough for each ack's grant and its pass to
    // go out before the next ack, as in the case of an ack every eighth
    // segment with the whole window in flight.
    foreach (lane_flow[lane]) begin
      f = lane_flow[lane];
      lane_flows[lane].delete();
      lane_flows[lane].push_back(f);
      rx_delay_edges[f] = 1200;
      rx_rtt[f] = 1200 * tb_step;
      send_command(f, 1);
    end
    wait_commands();
    foreach (lane_flow[lane]) begin
      wait_flow(lane_flow[lane], 500);
    end
    generator = GEN_REGRANT;
    foreach (lane_flow[lane]) begin
      f = lane_flow[lane];
      seq = 20'(f * 4000);
      rx_sent[f] = seq;
      rx_acked[f] = seq;
      rx_deliverable[f] = seq;
      rx_started[f] = 1'b1;
      script_ack(edge_index + 4 + lane, f, seq, 1'b0, 1'b0, rx_rtt[f]);
    end

    // An ack releases at most eight segments, so the window is first filled
    // by acks that repeat the last sequence.
    regrant_fill = 1'b1;
    cycles(1800);
    regrant_fill = 1'b0;
    foreach (lane_flow[lane]) begin
      f = lane_flow[lane];
      $display("regrant: flow %0d has %0d bytes in flight, cwnd %0d", f, 20'(released_end(f) - flows[f].una),
               flows[f].cwnd);
      if (longint'(20'(released_end(f) - flows[f].una)) + longint'(8 * cfg_mss) < longint'(flows[f].cwnd)) begin
        fail($sformatf("stretched acks: flow %0d did not fill its window", f));
      end
    end
    cycles(1500);
    foreach (lane_flow[lane]) begin
      bytes_window[lane_flow[lane]] = 0;
    end
    count_bytes = 1'b1;
    start = edge_index;
    cycles(3000);
    count_bytes = 1'b0;
    window_cycles = edge_index - start;
    foreach (lane_flow[lane]) begin
      f = lane_flow[lane];
      // one window per round trip of 1200 edges plus the engine's own delay
      expected = longint'(flows[f].cwnd) * window_cycles / 1230;
      $display("regrant: flow %0d released %0d bytes in %0d edges, cwnd %0d", f, bytes_window[f], window_cycles,
               flows[f].cwnd);
      if (bytes_window[f] * 100 < expected * 85) begin
        fail($sformatf("stretched acks: flow %0d released %0d bytes, about %0d expected", f, bytes_window[f], expected));
      end
    end
    generator = GEN_IDLE;
    drain(4000);

    // retransmit grants: third duplicate, partial acks, and a mark on a waiting grant
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    cycles(20);
    foreach (lane_flow[lane]) begin
      f = lane_flow[lane];
      seq = flows[f].una;
      for (int i = 0; i < 3; i++) begin
        script_ack(edge_index + 4 + i * 2, f, seq, 1'b1, 1'b0, 0);
      end
      wait_script();
      wait_flow(f, 8000);
      ack_and_settle(f, seq + 20'(2 * cfg_mss), 1'b0, 1'b0, rx_rtt[f]);
      ack_and_settle(f, seq + 20'(5 * cfg_mss), 1'b0, 1'b0, rx_rtt[f]);
      ack_and_settle(f, released_end(f), 1'b0, 1'b0, rx_rtt[f]);
    end
    // A waiting grant in the calendar picks up the retransmit request. A long
    // round trip sample sets a next send far ahead, so the grant of the second
    // ack waits there.
    f = lane_flow[0];
    ack_and_settle(f, released_end(f) - 20'(cfg_mss), 1'b0, 1'b0, 4000000);
    script_ack(edge_index + 4, f, released_end(f), 1'b0, 1'b0, 4000000);
    wait_script();
    cycles(20);
    if (!flows[f].exp_valid || !flows[f].exp_calendar) begin
      fail("bench: no grant waiting in the calendar for the retransmit mark");
    end
    seq = flows[f].una;
    for (int i = 0; i < 3; i++) begin
      script_ack(edge_index + 4 + i, f, seq, 1'b1, 1'b0, 0);
    end
    wait_script();
    tb_step = 256;
    tb_step_max = 256;
    wait_flow(f, 8000);
    tb_step = 16;
    drain(4000);

    // A retransmit mark against the pop of the waiting grant: the first ack
    // of a flow makes a due grant that is popped 12 edges later, and the
    // third duplicate marks it 6, 7 or 8 edges after that ack.
    filler_on[0] = 1'b1;
    filler_on[1] = 1'b1;
    for (int offset = 6; offset <= 8; offset++) begin
      f = 40 + offset;
      send_command(f, 1);
      wait_commands();
      wait_flow(f, 500);
      seq = 20'(f * 3000);
      start = edge_index + 4;
      script_ack(start, f, seq, 1'b0, 1'b0, 3000);
      script_ack(start + 2, f, seq, 1'b1, 1'b0, 0);
      script_ack(start + 4, f, seq, 1'b1, 1'b0, 0);
      script_ack(start + offset, f, seq, 1'b1, 1'b0, 0);
      wait_script();
      cycles(4);
      wait_flow(f, 4000);
      if (rx_last_capture[f] != start + 16) begin
        fail($sformatf("bench: grant of flow %0d captured at edge %0d, not at edge %0d", f, rx_last_capture[f],
                       start + 16));
      end
    end
    drain(4000);
    check_counters(1'b1);
  endtask

  // replay of the reference model's vectors
  logic [135:0] model_stimulus [4096];
  logic [63:0] model_expected [4096];

  task automatic test_model();
    int count;
    int expected_count;
    int matched;
    int last_stimulus;
    int e;
    logic [31:0] first_t;
    logic [95:0] word;
    watchdog_ns = 200000.0;
    scoreboard_on = 1'b0;
    for (int i = 0; i < 4096; i++) begin
      model_stimulus[i] = {136{1'b1}};
      model_expected[i] = {64{1'b1}};
    end
    $readmemh("tests/cases/model_acks.hex", model_stimulus);
    $readmemh("tests/cases/model_expected.hex", model_expected);
    count = 0;
    while (count < 4096 && model_stimulus[count][135:128] != 8'hFF) begin
      if ($isunknown(model_stimulus[count])) begin
        fail($sformatf("model vectors: word %0d unreadable", count));
        break;
      end
      count++;
    end
    expected_count = 0;
    while (expected_count < 4096 && model_expected[expected_count] != {64{1'b1}}) begin
      expected_count++;
    end
    if (count == 0 || expected_count == 0) begin
      fail($sformatf("model vectors: %0d stimulus words, %0d expected descriptors", count, expected_count));
    end
    $display("model: %0d transfers, %0d descriptors", count, expected_count);

    // the time base counts 16 per edge from 0, so edge n samples 16 n
    timebase = 32'h0;
    start_up();
    last_stimulus = 0;
    for (int i = 0; i < count; i++) begin
      e = int'(model_stimulus[i][127:96] / 32'd16);
      if (model_stimulus[i][127:96] % 32'd16 != 0 || e <= edge_index + 2) begin
        fail($sformatf("model vectors: word %0d at time %08h cannot be placed", i, model_stimulus[i][127:96]));
        continue;
      end
      if (tb_at(edge_index) != 32'(edge_index * 16)) begin
        fail("bench: time base is not 16 per edge");
      end
      word = model_stimulus[i][95:0];
      if (model_stimulus[i][135:128] == 8'h01) begin
        script_raw(e, int'(word[8]), word);
      end else if (model_stimulus[i][135:128] == 8'h02) begin
        cmd_timed_edge.push_back(e);
        cmd_timed_word.push_back(word[63:0]);
      end else begin
        fail($sformatf("model vectors: word %0d has kind %02h", i, model_stimulus[i][135:128]));
      end
      last_stimulus = e;
    end
    model_match_index = 0;
    model_check_on = 1'b1;
    while (edge_index < last_stimulus + 2000) begin
      @(posedge clk);
    end
    model_check_on = 1'b0;
    if (model_match_index != expected_count) begin
      fail($sformatf("model: %0d of %0d descriptors seen", model_match_index, expected_count));
    end
    $display("model: %0d descriptors compared", model_match_index);
  endtask

  int model_match_index = 0;
  bit model_check_on = 1'b0;

  always @(negedge clk) begin
    #0.01;
    if (model_check_on && rel_valid && rst_n) begin
      if (model_match_index >= 4096 || model_expected[model_match_index] == {64{1'b1}}) begin
        fail($sformatf("model: descriptor %024h beyond the expected list", rel_data));
      end else if ({rel_data[95:64], rel_data[31:0]} != model_expected[model_match_index]) begin
        fail($sformatf("model: descriptor %0d is %08h_%08h, expected %016h", model_match_index, rel_data[95:64],
                       rel_data[31:0], model_expected[model_match_index]));
      end
      model_match_index++;
    end
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "spacing": test_spacing();
      "newreno": test_newreno();
      "commands": test_commands();
      "calendar": test_calendar();
      "timebase": test_timebase();
      "resets": test_resets();
      "ring": test_ring();
      "regrant": test_regrant();
      "reopen": test_reopen();
      "drain_insert": test_drain_insert();
      "backward_spill": test_backward_spill();
      "open_size": test_open_size();
      "model": test_model();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // watchdog
  real watchdog_ns = 20000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #100;
    end
    $display("ERROR watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int f = 0; f < FLOWS; f++) begin
      latency_probe_edge[f] = 0;
      cmd_block_until[f] = 0;
      cmd_block_active[f] = 1'b0;
      rx_started[f] = 1'b0;
      rx_rtt[f] = 0;
      rx_last_capture[f] = -1000;
    end
    filler_on[0] = 1'b0;
    filler_on[1] = 1'b0;
    timebase = 32'h0000_1000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk period %0.4f ns", test_name, period_ns);
    verbose = $test$plusargs("verbose");
    scoreboard_clear();
    run_test(test_name);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
