// Power-up from a random state, idle, traffic and a core reset in mid-traffic, checked by the design's assertions

`timescale 1ns / 1ps

module calendar_power_up_tb;

  localparam int MSS = 1448;
  localparam int FLOWS_PER_LANE = 8;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #0.6206 clk = !clk;

  initial begin
    #3.713;
    forever #5.0 ring_clk = !ring_clk;
  end

  // design under test
  logic        ack_valid [2];
  logic        ack0_ready;
  logic        ack1_ready;
  logic [95:0] ack_data [2];
  logic        rel_valid;
  logic [95:0] rel_data;
  logic [31:0] timebase;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;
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
    .ack0_valid     (ack_valid[0]),
    .ack0_ready     (ack0_ready),
    .ack0_data      (ack_data[0]),
    .ack1_valid     (ack_valid[1]),
    .ack1_ready     (ack1_ready),
    .ack1_data      (ack_data[1]),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .timebase       (timebase),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // A run with +probe_assertion fails here, which shows that assertions are
  // compiled in and that a failing one ends the run.
  initial begin
    #1.0;
    if ($test$plusargs("probe_assertion")) begin
      probe: assert (1'b0);
    end
  end

  // sender state per flow
  int          flow_id [2][FLOWS_PER_LANE];
  bit          flow_open [2][FLOWS_PER_LANE];
  logic [19:0] sent [2][FLOWS_PER_LANE];
  logic [19:0] acked [2][FLOWS_PER_LANE];
  bit          traffic = 1'b0;
  int          step = 16;
  logic [31:0] time_plan [$];
  int          rtt_low = 200;
  int          rtt_high = 4000;
  bit          steered_valid = 1'b0;
  logic [95:0] steered_ack;
  logic [63:0] commands [$];
  int          releases = 0;
  int          acks = 0;

  function automatic int flow_slot(int lane, int f);
    for (int i = 0; i < FLOWS_PER_LANE; i++) begin
      if (flow_id[lane][i] == f) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic open_flows();
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < FLOWS_PER_LANE; i++) begin
        commands.push_back({50'd0, 2'd1, 3'd0, 9'(flow_id[lane][i])});
        flow_open[lane][i] = 1'b1;
        sent[lane][i] = 20'($urandom);
        acked[lane][i] = sent[lane][i];
      end
    end
  endtask

  task automatic forget_flows();
    commands.delete();
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < FLOWS_PER_LANE; i++) begin
        flow_open[lane][i] = 1'b0;
      end
    end
  endtask

  // transfers and releases, as the receivers capture them
  always @(posedge clk) begin
    if (rst_n) begin
      if (rel_valid) begin
        int lane;
        int i;
        releases++;
        lane = int'(rel_data[8]);
        i = flow_slot(lane, int'(rel_data[8:0]));
        if (i >= 0) begin
          sent[lane][i] = sent[lane][i] + 20'(int'(rel_data[11:9]) * MSS);
        end
      end
      if (cmd_valid && cmd_ready) begin
        void'(commands.pop_front());
      end
      acks += int'(ack_valid[0] && ack0_ready) + int'(ack_valid[1] && ack1_ready);
    end
  end

  // Inputs change at falling clk edges. Acks acknowledge what the releases
  // have sent, two segments at a time, with a duplicate now and then.
  always @(negedge clk) begin
    if (time_plan.size() != 0) begin
      timebase <= time_plan.pop_front();
    end else begin
      timebase <= timebase + 32'(step);
    end
    cmd_valid <= commands.size() != 0;
    cmd_data <= (commands.size() != 0) ? commands[0] : '0;

    for (int lane = 0; lane < 2; lane++) begin
      int i;
      logic [19:0] next_acked;
      bit duplicate;
      i = int'($urandom_range(FLOWS_PER_LANE - 1));
      duplicate = $urandom_range(15) == 0;
      if (lane == 0 && steered_valid) begin
        ack_valid[0] <= 1'b1;
        ack_data[0] <= steered_ack;
        steered_valid = 1'b0;
      end else if (traffic && flow_open[lane][i] && $urandom_range(1) == 1) begin
        next_acked = (20'(sent[lane][i] - acked[lane][i]) > 20'(2 * MSS)) ? acked[lane][i] + 20'(2 * MSS) : sent[lane][i];
        if (!duplicate) begin
          acked[lane][i] = next_acked;
        end
        ack_valid[lane] <= 1'b1;
        ack_data[lane] <= {timebase - 32'($urandom_range(rtt_high, rtt_low)), 12'd0, acked[lane][i],
                           21'd0, duplicate, 1'b0, 9'(flow_id[lane][i])};
      end else begin
        ack_valid[lane] <= 1'b0;
        ack_data[lane] <= '0;
      end
    end
  end

  task automatic clk_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic logic [31:0] stored_next_send(input logic [7:0] f);
    if (f[0]) begin
      return dut.lane_slice[0].lane_unit.banks.g_bank[1].rtt_macro.macro.memory[f[7:1]][63:32];
    end
    return dut.lane_slice[0].lane_unit.banks.g_bank[0].rtt_macro.macro.memory[f[7:1]][63:32];
  endfunction

  task automatic wait_release(input int f, input string what);
    int guard;
    guard = 0;
    while (!(rel_valid && rel_data[8:0] == 9'(f)) && guard < 400) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400) begin
      $display("FAIL calendar_power_up: bench: no release of flow %0d after %s", f, what);
      $finish;
    end
  endtask

  // A flow on lane 0 gets one ack with the time base held still, so its
  // regrant pass is paced from a known next send t. An RTT of 5220 ticks
  // gives srtt = 5 and, with cwnd = 15928, an interval of 1448 ticks, which
  // the time base can reach in eight cycles. When the pass takes the
  // ack slot of edge k, the time base is ramped so that slot(tb(k + 8)) is
  // slot(t) - 1 and slot(tb(k + 9)) is slot(t): the pass's grant is inserted
  // one slot after D at edge k + 11, and D moves onto that slot at the same
  // edge, with no copy of it held. W is 8 after reset.
  task automatic steer_grant_into_drain_slot(input int f);
    logic [31:0] held_time;
    logic [31:0] next_send;
    logic [31:0] last;
    logic [31:0] target;
    int guard;
    bit unheld_write;

    // The open's grant sets regrant at its pop, and the pass of a new flow
    // only clears it, so the ack waits until that pass is over.
    commands.push_back({50'd0, 2'd1, 3'd0, 9'(f)});
    wait_release(f, "its open");
    step = 0;
    clk_cycles(60);
    held_time = timebase;
    steered_ack = {held_time - 32'd5220, 12'd0, 20'h12345, 21'd0, 1'b0, 1'b0, 9'(f)};
    steered_valid = 1'b1;

    guard = 0;
    do begin
      @(posedge clk);
      #0.1;
      guard++;
    end while (!(dut.lane_slice[0].lane_unit.pass_accept && dut.lane_slice[0].lane_unit.lookup_flow == 8'(f))
               && guard < 200);
    next_send = stored_next_send(8'(f));
    target = {next_send[31:8] - 24'd1, 8'hF0};
    if (guard >= 200 || target - held_time > 32'd2048 || next_send - held_time < 32'd256) begin
      $display("FAIL calendar_power_up: bench: cannot steer the pass, next send %08h at time %08h", next_send,
               held_time);
      $finish;
    end
    last = held_time;
    for (int edge_offset = 1; edge_offset <= 7; edge_offset++) begin
      last = last + ((target - last) / 32'(8 - edge_offset));
      time_plan.push_back(last);
    end
    time_plan.push_back(target);
    time_plan.push_back({next_send[31:8], 8'h10});
    step = 256;

    unheld_write = 1'b0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge clk);
      if (dut.lane_slice[0].lane_unit.calendar.write_valid && dut.lane_slice[0].lane_unit.calendar.drain_hit
          && !dut.lane_slice[0].lane_unit.calendar.drain_valid) begin
        unheld_write = 1'b1;
      end
    end
    if (!unheld_write) begin
      $display("FAIL calendar_power_up: bench: the pass's grant was not written into an unheld drain slot");
      $finish;
    end
    step = 16;
    $display("grant of flow %0d written into the drain slot %08h with no copy held", f, next_send[31:8]);
  endtask

  // Every register and memory starts from the seed
  // (+verilator+rand+reset+2 +verilator+seed+N). The core reset is made while
  // lane 0 holds a drain slot copy with live entries, and the first grant
  // after it is steered into the slot that D moves to at the grant's write.
  initial begin
    int reset_ns;
    timebase = $urandom;
    ack_valid[0] = 1'b0;
    ack_valid[1] = 1'b0;
    ack_data[0] = '0;
    ack_data[1] = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < FLOWS_PER_LANE; i++) begin
        flow_id[lane][i] = lane * 256 + 7 + 29 * i;
      end
    end
    forget_flows();

    // Both resets fall before the first clock edge, since the random start
    // state must not be seen by assertions that the reset does not yet gate.
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_ns = int'($urandom_range(90, 61));
    #(reset_ns);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("both resets released at %0.3f ns after %0d ns, time base %08h", $realtime, reset_ns, timebase);

    // idle, then traffic that fills calendar slots
    clk_cycles(300);
    step = 64;
    rtt_low = 16000;
    rtt_high = 32000;
    open_flows();
    traffic = 1'b1;
    clk_cycles(400);

    // Core reset alone, at its minimum length, while lane 0 holds a copy
    // with two live entries or more, since a pop at the reset's first edge
    // can still take one.
    begin
      int guard;
      guard = 0;
      while (!(dut.lane_slice[0].lane_unit.calendar.drain_valid
               && $countones(dut.lane_slice[0].lane_unit.calendar.drain_live) >= 2) && guard < 4000) begin
        clk_cycles(1);
        guard++;
      end
      if (guard >= 4000) begin
        $display("FAIL calendar_power_up: bench: lane 0 never held a drain slot copy with two live entries");
        $finish;
      end
    end
    #0.3;
    rst_n = 1'b0;
    traffic = 1'b0;
    commands.delete();
    #60.0;
    rst_n = 1'b1;
    $display("core reset released at %0.3f ns, %0d acks and %0d releases so far, lane 0 copy left with live entries %b",
             $realtime, acks, releases, dut.lane_slice[0].lane_unit.calendar.drain_live);
    clk_cycles(20);
    steer_grant_into_drain_slot(100);

    // traffic again, then idle
    clk_cycles(100);
    step = 16;
    rtt_low = 200;
    rtt_high = 4000;
    open_flows();
    traffic = 1'b1;
    clk_cycles(1200);
    traffic = 1'b0;
    clk_cycles(400);

    if (acks < 500 || releases < 100) begin
      $display("FAIL calendar_power_up: too little traffic, %0d acks and %0d releases", acks, releases);
    end else begin
      $display("PASS calendar_power_up: no assertion fired over %0d acks and %0d releases, with a grant written into an unheld drain slot after a mid-traffic core reset",
               acks, releases);
    end
    $finish;
  end

endmodule
