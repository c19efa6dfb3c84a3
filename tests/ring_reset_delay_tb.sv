// Core reset with its own rst_n path delay, 0 to 1241.2 ps, to each synchronizer. Checks that every request
// for this node gets exactly one response with the status that the tre_engine interface (Clocks and resets)
// gives, that no status 0 response carries another register's data, and that a dropped access is remembered.

// The 100 fs precision keeps the clk half period of 620.6 ps exact.
`timescale 1ns / 100fs

module ring_reset_delay_tb;

  localparam logic [31:0] ID_VALUE = 32'h5452_4501;
  localparam logic [31:0] MSS_RESET = 32'd1448;
  localparam logic [31:0] INIT_CWND_RESET = 32'd14480;
  localparam logic [31:0] MSS_WRITTEN = 32'd1000;
  localparam logic [31:0] INIT_CWND_WRITTEN = 32'h0000_1234;

  localparam real CLK_HALF = 0.6206;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real RING_PERIOD = 10.0;
  localparam real MARGIN = 0.1;
  localparam real MAX_DELAY = 1.2412;

  // Chosen so that an early ring_clk edge has a clk edge exactly 391 ps before it. The reference case
  // searches further on if that edge has already passed.
  localparam real RING_START = 0.476;
  localparam real RING_FIRST_EDGE = RING_START + RING_PERIOD / 2.0;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // design under test
  logic        ack0_ready;
  logic        ack1_ready;
  logic        rel_valid;
  logic [95:0] rel_data;
  logic        cmd_ready;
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
    .ack0_valid     (1'b0),
    .ack0_ready     (ack0_ready),
    .ack0_data      (96'd0),
    .ack1_valid     (1'b0),
    .ack1_ready     (ack1_ready),
    .ack1_data      (96'd0),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .timebase       (32'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // rst_n path delays
  // Each synchronizer input is forced to its own delayed copy of the pin, because a zero-delay
  // simulation gives both paths the same arrival and cannot show the fault.
  logic rst_n_ring_view = 1'b0;
  logic rst_n_core_view = 1'b0;
  real  ring_delay = 0.0;
  real  core_delay = 0.0;

  initial begin
    force dut.core_reset_in_ring.async_rst_n = rst_n_ring_view;
    force dut.core_reset.async_rst_n = rst_n_core_view;
  end

  task automatic set_rst_n(input logic value);
    rst_n = value;
    if (ring_delay == 0.0) begin
      rst_n_ring_view = value;
    end else begin
      fork
        begin
          #(ring_delay);
          rst_n_ring_view = value;
        end
      join_none
    end
    if (core_delay == 0.0) begin
      rst_n_core_view = value;
    end else begin
      fork
        begin
          #(core_delay);
          rst_n_core_view = value;
        end
      join_none
    end
  endtask

  // clock edge arithmetic
  int ring_edge = 0;

  always @(posedge ring_clk) ring_edge++;

  function automatic real edge_time(input int edge_number);
    return RING_FIRST_EDGE + RING_PERIOD * (edge_number - 1);
  endfunction

  function automatic int first_edge_after(input real moment);
    return $rtoi($floor((moment - RING_FIRST_EDGE) / RING_PERIOD)) + 2;
  endfunction

  function automatic real ring_margin(input real moment);
    real offset;
    offset = moment - RING_FIRST_EDGE;
    offset = offset - RING_PERIOD * $floor(offset / RING_PERIOD);
    return (offset < RING_PERIOD - offset) ? offset : RING_PERIOD - offset;
  endfunction

  function automatic real clk_margin(input real moment);
    real offset;
    offset = moment - CLK_HALF;
    offset = offset - CLK_PERIOD * $floor(offset / CLK_PERIOD);
    return (offset < CLK_PERIOD - offset) ? offset : CLK_PERIOD - offset;
  endfunction

  function automatic real next_clk_offset(input real moment);
    real offset;
    offset = moment - CLK_HALF;
    offset = offset - CLK_PERIOD * $floor(offset / CLK_PERIOD);
    return CLK_PERIOD - offset;
  endfunction

  function automatic real clk_distance(input real first, input real second);
    real distance;
    distance = (first > second) ? first - second : second - first;
    return (distance < CLK_PERIOD - distance) ? distance : CLK_PERIOD - distance;
  endfunction

  // failures
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "start-up";

  function automatic void fail(string message);
    errors++;
    case_errors++;
    $display("FAIL ring_reset_delay: %s: %s (%0.4f ns)", case_name, message, $realtime);
  endfunction

  // register model
  logic [31:0] mss_model = MSS_RESET;
  logic [31:0] init_cwnd_model = INIT_CWND_RESET;

  function automatic bit known_read(input logic [7:0] index, output logic [31:0] value);
    known_read = 1'b1;
    case (index)
      8'h00: value = ID_VALUE;
      8'h01: value = mss_model;
      8'h02: value = init_cwnd_model;
      8'h03: value = 32'h000F_FFFF;
      8'h04: value = 32'd10;
      8'h05: value = 32'd8;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h20, 8'h21:
        value = 32'd0;
      default: known_read = 1'b0;
    endcase
  endfunction

  function automatic logic [47:0] read_frame(input logic [7:0] index);
    return {2'd1, 6'd0, index, 32'd0};
  endfunction

  function automatic logic [47:0] write_frame(input logic [7:0] index, input logic [31:0] data);
    return {2'd2, 6'd0, index, data};
  endfunction

  // requests of one case, by tag
  localparam int TAGS = 64;
  localparam int SLOTS = 1024;

  int          tag_count = 0;
  logic [47:0] request_frame [TAGS];
  int          answer_count [TAGS];
  logic [1:0]  answer_status [TAGS];
  logic [31:0] answer_data [TAGS];
  bit          answer_at_once [TAGS];
  int          answer_edge [TAGS];
  int          drops = 0;

  // ring driver
  // Requests for this node are planned for an edge, and every other slot carries passing traffic.
  int          planned_tag [SLOTS];
  bit          in_valid_at [SLOTS];
  logic [47:0] in_data_at [SLOTS];
  int          in_tag_at [SLOTS];
  bit          traffic_on = 1'b0;

  function automatic int plan_request(input int edge_number, input logic [47:0] frame);
    if (edge_number < ring_edge + 2) begin
      fail($sformatf("bench: request planned for edge %0d at edge %0d", edge_number, ring_edge));
    end
    if (planned_tag[edge_number % SLOTS] != 0) begin
      fail($sformatf("bench: two requests planned for edge %0d", edge_number));
    end
    tag_count++;
    request_frame[tag_count] = frame;
    answer_count[tag_count] = 0;
    planned_tag[edge_number % SLOTS] = tag_count;
    return tag_count;
  endfunction

  function automatic logic [47:0] background(input int edge_number);
    case (edge_number % 4)
      1: return {2'd1, 6'(1 + edge_number % 5), 8'h40, 32'(edge_number)};
      3: return {2'd3, 2'(edge_number % 3), 4'd0, 8'h41, 32'(edge_number * 7)};
      default: return '0;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    int          next;
    int          tag;
    logic [47:0] frame;
    next = ring_edge + 1;
    tag = planned_tag[next % SLOTS];
    planned_tag[next % SLOTS] = 0;
    if (tag != 0) begin
      frame = request_frame[tag];
    end else if (traffic_on) begin
      frame = background(next);
    end else begin
      frame = '0;
    end
    ring_in_valid = (frame[47:46] != 2'd0);
    ring_in_data = frame;
    in_valid_at[next % SLOTS] = ring_in_valid;
    in_data_at[next % SLOTS] = frame;
    in_tag_at[next % SLOTS] = tag;
  end

  function automatic int first_empty_after(input int edge_number);
    int slot;
    slot = edge_number + 1;
    while (in_valid_at[slot % SLOTS]) begin
      slot++;
    end
    return slot;
  endfunction

  // port monitor
  // A request for this node either leaves its slot empty and is answered later, or is answered in
  // its own slot with status 2 or 3.
  bit monitor_on = 1'b0;
  int outstanding_tag = 0;

  function automatic void record_answer(input int tag, input logic [47:0] frame, input bit at_once);
    logic [47:0] request;
    logic [31:0] expected;
    request = request_frame[tag];
    answer_count[tag]++;
    if (answer_count[tag] > 1) begin
      fail($sformatf("request %012h answered again with %012h", request, frame));
      return;
    end
    answer_status[tag] = frame[45:44];
    answer_data[tag] = frame[31:0];
    answer_at_once[tag] = at_once;
    answer_edge[tag] = ring_edge;
    if (frame[45:44] == 2'd3 && !at_once) begin
      drops++;
    end
    if (frame[45:44] != 2'd0) begin
      if (frame[31:0] != request[31:0]) begin
        fail($sformatf("status %0d response %012h to %012h lacks the request's data", frame[45:44], frame, request));
      end
    end else if (request[47:46] == 2'd2) begin
      if (frame[31:0] != request[31:0]) begin
        fail($sformatf("status 0 response %012h to write %012h does not echo its data", frame, request));
      end
    end else if (known_read(request[39:32], expected) && frame[31:0] != expected) begin
      fail($sformatf("status 0 response %012h to read %012h, expected data %08h", frame, request, expected));
    end
  endfunction

  always @(negedge ring_clk) begin
    bit          in_valid;
    logic [47:0] in_data;
    int          tag;
    logic [47:0] expected;
    in_valid = in_valid_at[ring_edge % SLOTS];
    in_data = in_data_at[ring_edge % SLOTS];
    tag = in_tag_at[ring_edge % SLOTS];
    if (monitor_on) begin
      if (ring_out_valid && (ring_out_data[47:46] == 2'd0
                             || (ring_out_data[47:46] == 2'd3 && ring_out_data[43:40] != 4'd0))) begin
        fail($sformatf("malformed frame %012h on ring_out", ring_out_data));
      end else if (in_valid && tag == 0) begin
        expected = (in_data[47:46] == 2'd3) ? in_data : {in_data[47:46], in_data[45:40] - 6'd1, in_data[39:0]};
        if (!ring_out_valid || ring_out_data != expected) begin
          fail($sformatf("frame %012h passed on as %b %012h", in_data, ring_out_valid, ring_out_data));
        end
      end else if (in_valid) begin
        if (!ring_out_valid) begin
          if (outstanding_tag != 0) begin
            fail($sformatf("request %012h taken while %012h is unanswered", in_data,
                           request_frame[outstanding_tag]));
          end
          outstanding_tag = tag;
        end else if (ring_out_data[47:46] != 2'd3 || ring_out_data[39:32] != in_data[39:32]
                     || ring_out_data[45:44] < 2'd2) begin
          fail($sformatf("request %012h answered at once with %012h", in_data, ring_out_data));
        end else begin
          record_answer(tag, ring_out_data, 1'b1);
        end
      end else if (ring_out_valid) begin
        if (ring_out_data[47:46] != 2'd3) begin
          fail($sformatf("request %012h sent into an empty slot", ring_out_data));
        end else if (outstanding_tag == 0) begin
          fail($sformatf("response %012h with no request outstanding", ring_out_data));
        end else if (ring_out_data[39:32] != request_frame[outstanding_tag][39:32]) begin
          fail($sformatf("response %012h to request %012h", ring_out_data, request_frame[outstanding_tag]));
          outstanding_tag = 0;
        end else begin
          record_answer(outstanding_tag, ring_out_data, 1'b0);
          outstanding_tag = 0;
        end
      end
    end
  end

  // accesses
  task automatic wait_answer(input int tag, input int limit);
    int last;
    last = ring_edge + limit;
    while (answer_count[tag] == 0 && ring_edge < last) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic expect_access(input logic [47:0] frame, input logic [31:0] expected);
    int tag;
    tag = plan_request(ring_edge + 2, frame);
    wait_answer(tag, 30);
    if (answer_count[tag] == 0) begin
      fail($sformatf("no response to %012h", frame));
    end else if (answer_status[tag] != 2'd0 || answer_data[tag] != expected) begin
      fail($sformatf("%012h answered with status %0d data %08h, expected status 0 data %08h", frame,
                     answer_status[tag], answer_data[tag], expected));
    end
  endtask

  // ring reset between cases
  task automatic ring_reset();
    @(negedge ring_clk);
    monitor_on = 1'b0;
    traffic_on = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    outstanding_tag = 0;
    @(negedge ring_clk);
    monitor_on = 1'b1;
    traffic_on = 1'b1;
  endtask

  // core reset pulse with the delays of the case
  task automatic core_reset_pulse(input real fall_time, input real low_time);
    #(fall_time - $realtime);
    mss_model = MSS_RESET;
    init_cwnd_model = INIT_CWND_RESET;
    fork
      begin
        if (core_delay > 0.05) begin
          #(core_delay - 0.05);
          if (ack0_ready !== 1'b1) begin
            fail($sformatf("ack0_ready low 50 ps before the core reset reaches its synchronizer, %0.1f ps delay",
                           core_delay * 1000.0));
          end
          #0.1;
        end else begin
          if (ack0_ready !== 1'b1) begin
            fail("ack0_ready low before rst_n falls");
          end
          #(core_delay + 0.05);
        end
        if (ack0_ready !== 1'b0) begin
          fail($sformatf("ack0_ready high 50 ps after the core reset reaches its synchronizer, %0.1f ps delay",
                         core_delay * 1000.0));
        end
      end
    join_none
    set_rst_n(1'b0);
    #(low_time);
    set_rst_n(1'b1);
  endtask

  // one case
  int cases_run = 0;
  int cases_timed = 0;
  int cases_minimum_low = 0;
  int cases_failed = 0;
  int earlier_answered = 0;
  int earlier_dropped = 0;
  int variant = 0;

  function automatic string answer_text(input int tag);
    if (answer_count[tag] == 0) begin
      return "no response";
    end else if (answer_at_once[tag]) begin
      return $sformatf("status %0d at once", answer_status[tag]);
    end
    return $sformatf("status %0d in a later slot", answer_status[tag]);
  endfunction

  function automatic void expect_answer(input int tag, input logic [1:0] status, input bit at_once, input string what);
    string expected;
    if (answer_count[tag] == 1 && (answer_status[tag] != status || answer_at_once[tag] != at_once)) begin
      if (at_once) begin
        expected = $sformatf("status %0d at once", status);
      end else begin
        expected = $sformatf("status %0d in a later slot", status);
      end
      fail($sformatf("%s %012h answered with %s, expected %s", what, request_frame[tag], answer_text(tag), expected));
    end
  endfunction

  task automatic run_case(input real ring_delay_ns, input real core_delay_ns, input real phase, input real clk_offset,
                          input int request_edge, input int answered, input bit busy, input bit minimum_low,
                          input bit reference);
    logic [47:0] request;
    real         low_options [2];
    real         fall_time;
    real         low_time;
    real         ring_arrival;
    real         moment;
    real         distance;
    real         best_distance;
    int          earliest;
    int          fall_edge;
    int          reset_edge;
    int          rise_edge;
    int          earlier_tag;
    int          request_tag;
    int          probe_tag;
    int          rise_tags [3];
    bit          timed;
    bit          margins;
    bit          drop_expected;

    ring_delay = ring_delay_ns;
    core_delay = core_delay_ns;
    case_errors = 0;
    variant++;
    case_name = $sformatf("ring %0.1f ps, core %0.1f ps, fall %0.1f ps before edge 1 and %0.0f ps before clk",
                          ring_delay * 1000.0, core_delay * 1000.0, phase * 1000.0, clk_offset * 1000.0);
    case_name = {case_name, $sformatf(", request at edge %0d, %0d answered", request_edge, answered)};
    if (busy) begin
      case_name = {case_name, ", busy"};
    end
    if (!minimum_low) begin
      case_name = {case_name, ", long low time"};
    end
    if (reference) begin
      case_name = {"reference case, ", case_name};
    end

    // clean ring side and the toggle parity
    ring_reset();
    tag_count = 0;
    drops = 0;
    if (reference) begin
      expect_access(read_frame(8'h11), 32'd0);
      request = read_frame(8'h12);
    end else begin
      expect_access(read_frame(8'h00), ID_VALUE);
      if (answered == 2) begin
        expect_access(write_frame(8'h02, INIT_CWND_WRITTEN), INIT_CWND_WRITTEN);
        init_cwnd_model = INIT_CWND_WRITTEN;
      end
      request = (variant % 3 == 0) ? write_frame(8'h01, MSS_WRITTEN) : read_frame(8'h05);
    end

    // Edge 1 is the first ring_clk edge after the fall at the pin. It is chosen so that the next clk
    // edge comes close to the wanted offset after the fall and, where possible, every arrival at a
    // synchronizer is at least 100 ps from the edges of its clock.
    if (minimum_low) begin
      low_options[0] = 60.0;
      low_options[1] = 60.0;
    end else begin
      low_options[0] = 73.7;
      low_options[1] = 76.3;
    end
    earliest = ring_edge + 4;
    fall_edge = earliest;
    low_time = low_options[0];
    timed = 1'b0;
    best_distance = CLK_PERIOD;
    for (int candidate = earliest; candidate < earliest + (reference ? 4000 : 18); candidate++) begin
      moment = edge_time(candidate) - phase;
      distance = clk_distance(next_clk_offset(moment), clk_offset);
      if (reference && distance > 1.0e-5) begin
        continue;
      end
      for (int option = 0; option < 2; option++) begin
        margins = ring_margin(moment + ring_delay) >= MARGIN
                  && ring_margin(moment + ring_delay + low_options[option]) >= MARGIN
                  && clk_margin(moment + core_delay) >= MARGIN
                  && clk_margin(moment + core_delay + low_options[option]) >= MARGIN;
        if ((margins && !timed) || (margins == timed && distance < best_distance)) begin
          fall_edge = candidate;
          low_time = low_options[option];
          timed = margins;
          best_distance = distance;
        end
      end
      if (reference) begin
        break;
      end
    end
    if (reference && best_distance > 1.0e-5) begin
      fail("bench: no ring_clk edge with a clk edge 391 ps before it");
    end
    fall_time = edge_time(fall_edge) - phase;
    ring_arrival = fall_time + ring_delay;
    reset_edge = first_edge_after(ring_arrival) + 2;
    rise_edge = first_edge_after(ring_arrival + low_time);
    if (first_edge_after(fall_time) != fall_edge) begin
      fail("bench: fall not in the cycle before edge 1");
    end
    if (reference) begin
      $display("reference case: fall %0.1f ps before edge E, clk edge %0.1f ps before E, ring arrival %0.1f ps after E",
               (edge_time(fall_edge) - fall_time) * 1000.0,
               (edge_time(fall_edge) - fall_time - next_clk_offset(fall_time)) * 1000.0,
               (ring_arrival - edge_time(fall_edge)) * 1000.0);
    end

    // requests around the fall and the rise
    earlier_tag = busy ? plan_request(fall_edge + request_edge - 2, read_frame(8'h04)) : 0;
    request_tag = plan_request(fall_edge + request_edge - 1, request);
    probe_tag = timed ? plan_request(reset_edge, read_frame(8'h00)) : 0;
    if (timed) begin
      rise_tags[0] = plan_request(rise_edge, read_frame(8'h00));
      rise_tags[1] = plan_request(rise_edge + 1, write_frame(8'h01, MSS_WRITTEN));
      rise_tags[2] = plan_request(rise_edge + 2, read_frame(8'h06));
    end
    fork
      core_reset_pulse(fall_time, low_time);
    join_none

    // answers
    while (ring_edge < rise_edge + 3) begin
      @(posedge ring_clk);
    end
    drop_expected = (busy && request_edge == 1) ? (drops != 0) : 1'b1;
    if (timed) begin
      wait_answer(rise_tags[2], 30);
    end else begin
      expect_access(read_frame(8'h06), 32'(drop_expected));
    end
    for (int tag = 1; tag <= tag_count; tag++) begin
      if (answer_count[tag] != 1) begin
        fail($sformatf("%0d responses to %012h", answer_count[tag], request_frame[tag]));
      end
    end

    // request at edge 1 or 2 after the fall
    if (busy) begin
      expect_answer(request_tag, 2'd2, 1'b1, "request behind an unanswered one");
    end else begin
      expect_answer(request_tag, 2'd3, 1'b0, "request at the first or second edge");
      if (timed && answer_count[request_tag] == 1 && answer_edge[request_tag] != first_empty_after(reset_edge)) begin
        fail($sformatf("response at edge %0d, expected a drop at edge %0d and the response at %0d",
                       answer_edge[request_tag], reset_edge, first_empty_after(reset_edge)));
      end
    end

    // earlier request of the busy variant, after the fall or before it
    if (busy && request_edge == 2) begin
      expect_answer(earlier_tag, 2'd3, 1'b0, "request at the first edge");
      if (timed && answer_count[earlier_tag] == 1 && answer_edge[earlier_tag] != first_empty_after(reset_edge)) begin
        fail($sformatf("response at edge %0d, expected a drop at edge %0d and the response at %0d",
                       answer_edge[earlier_tag], reset_edge, first_empty_after(reset_edge)));
      end
    end else if (busy && answer_count[earlier_tag] == 1) begin
      if (answer_status[earlier_tag] == 2'd0 && !answer_at_once[earlier_tag]) begin
        earlier_answered++;
        expect_answer(earlier_tag, 2'd0, 1'b0, "earlier request");
        if (timed && answer_edge[earlier_tag] > first_empty_after(reset_edge - 1)) begin
          fail($sformatf("earlier request answered with status 0 at edge %0d, after the core reset began at edge %0d",
                         answer_edge[earlier_tag], reset_edge));
        end
      end else begin
        earlier_dropped++;
        expect_answer(earlier_tag, 2'd3, 1'b0, "earlier request");
        if (timed && answer_edge[earlier_tag] != first_empty_after(reset_edge)) begin
          fail($sformatf("earlier request answered at edge %0d, expected a drop at edge %0d and the response at %0d",
                         answer_edge[earlier_tag], reset_edge, first_empty_after(reset_edge)));
        end
      end
    end

    // third edge after the fall, and the first three after the rise
    if (timed) begin
      expect_answer(probe_tag, 2'd3, 1'b1, "request at the third edge after the fall");
      expect_answer(rise_tags[0], 2'd3, 1'b1, "request at the first edge after the rise");
      expect_answer(rise_tags[1], 2'd3, 1'b1, "request at the second edge after the rise");
      expect_answer(rise_tags[2], 2'd0, 1'b0, "read of status at the third edge after the rise");
      if (answer_count[rise_tags[2]] == 1 && answer_status[rise_tags[2]] == 2'd0
          && answer_data[rise_tags[2]] != 32'(drop_expected)) begin
        fail($sformatf("status reads %08h after the reset, expected %0d", answer_data[rise_tags[2]], drop_expected));
      end
    end

    // normal accesses after the reset
    expect_access(read_frame(8'h01), MSS_RESET);

    cases_run++;
    cases_timed += timed;
    cases_minimum_low += (low_time == 60.0);
    if (case_errors != 0) begin
      cases_failed++;
    end
    if (reference) begin
      $display("reference case: %0d drops, %0d misses", drops, case_errors);
    end
  endtask

  // sweep grid
  real ring_delays [5] = '{0.0, 0.3, 0.62, 0.95, MAX_DELAY};
  real core_delays [3] = '{0.0, 0.62, MAX_DELAY};
  real phases [5] = '{0.15, 0.541, 0.93, 1.17, 6.3};
  real clk_offsets [4] = '{0.15, 0.45, 0.75, 1.05};
  int  group = 0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      planned_tag[slot] = 0;
      in_valid_at[slot] = 1'b0;
      in_data_at[slot] = '0;
      in_tag_at[slot] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      answer_count[tag] = 0;
    end

    // both resets, then both released
    repeat (8) @(posedge ring_clk);
    #2.0;
    set_rst_n(1'b1);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    monitor_on = 1'b1;
    traffic_on = 1'b1;
    expect_access(read_frame(8'h00), ID_VALUE);

    // reference case, a read of 0x12 at edge 1 after one answered read of 0x11
    run_case(0.8, 0.0, 0.541, 0.15, 1, 1, 1'b0, 1'b1, 1'b1);

    // delays on both paths, fall phases, request edge, toggle parity and an earlier request
    foreach (ring_delays[ring_index]) begin
      foreach (core_delays[core_index]) begin
        foreach (phases[phase_index]) begin
          for (int shape = 0; shape < 8; shape++) begin
            run_case(ring_delays[ring_index], core_delays[core_index], phases[phase_index],
                     clk_offsets[(shape + group) % 4], 1 + shape % 2, 1 + (shape / 2) % 2, shape >= 4,
                     (shape + phase_index) % 2 == 0, 1'b0);
          end
          group++;
        end
      end
    end

    $display("%0d cases, %0d with every arrival at least 100 ps from its clock edges, %0d with the 6-cycle low time",
             cases_run, cases_timed, cases_minimum_low);
    $display("request before the fall in the busy variant: %0d answered with status 0, %0d dropped", earlier_answered,
             earlier_dropped);
    if (errors == 0) begin
      $display("PASS ring_reset_delay: %0d cases, each request answered once with its status", cases_run);
    end else begin
      $display("FAIL ring_reset_delay: %0d misses in %0d of %0d cases", errors, cases_failed, cases_run);
    end
    $finish;
  end

endmodule
