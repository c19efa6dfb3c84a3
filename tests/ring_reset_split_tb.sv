// Core reset falling inside the ring node's setup window, with traffic on the ring

`timescale 1ns / 1ps

module ring_reset_split_tb;

  localparam logic [31:0] ID_VALUE = 32'h5452_4501;
  localparam logic [31:0] MSS_VALUE = 32'd1448;

  localparam int REQUEST_AT_EDGE = 0;
  localparam int COMPLETION_AT_EDGE = 1;
  localparam int BUSY_AT_EDGE = 2;

  // node registers that a split can take from the shadow
  localparam int REGISTERS = 12;
  localparam int R_REQUEST_TOGGLE = 0;
  localparam int R_WAITING = 1;
  localparam int R_DROPPED = 2;
  localparam int R_REPLY_PENDING = 3;
  localparam int R_REPLY_STATUS = 4;
  localparam int R_REPLY_DATA = 5;
  localparam int R_OUT_VALID = 6;
  localparam int R_OUT_DATA = 7;
  localparam int R_OUT_KIND = 8;
  localparam int R_HELD_REQUEST = 9;
  localparam int R_RESPONSE_SYNC = 10;
  localparam int R_RESPONSE_EXPECTED = 11;
  localparam int ALL = (1 << REGISTERS) - 1 - (1 << R_OUT_KIND);

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.6206 clk = !clk;

  initial begin
    #3.713;
    forever #5.0 ring_clk = !ring_clk;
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
  logic [31:0] timebase = '0;

  always @(posedge clk) timebase <= timebase + 32'd16;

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
    .timebase       (timebase),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // shadow node
  // A zero-delay simulation resolves every flip-flop of the node alike, so the
  // shadow takes the same inputs with its view of the core reset delayed by
  // 100 ps. Right after the edge E that the reset falls before, a chosen set
  // of the node's registers is copied from the shadow into the design, which
  // is what a setup-window split at E gives. The checks are made at the ring
  // ports, and the node's state is read only to time the cases.
  logic        core_in_reset;
  logic        shadow_core_in_reset;
  logic        shadow_ring_rst;
  logic        shadow_response_toggle;
  logic [31:0] shadow_response_data;
  logic        shadow_response_error;
  logic        shadow_out_valid;
  logic [47:0] shadow_out_data;
  logic        shadow_request_toggle;
  logic [7:0]  shadow_request_index;
  logic [31:0] shadow_request_data;
  logic        shadow_request_write;
  logic        shadow_request_dropped;

  assign core_in_reset = !dut.core_seen_in_ring_n;
  assign #0.1 shadow_core_in_reset = core_in_reset;
  assign shadow_ring_rst = dut.ring_rst;
  assign shadow_response_toggle = dut.response_toggle;
  assign shadow_response_data = dut.response_data;
  assign shadow_response_error = dut.response_error;

  tre_ring_node shadow (
    .ring_clk        (ring_clk),
    .ring_rst        (shadow_ring_rst),
    .core_in_reset   (shadow_core_in_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (shadow_out_valid),
    .ring_out_data   (shadow_out_data),
    .request_toggle  (shadow_request_toggle),
    .request_index   (shadow_request_index),
    .request_data    (shadow_request_data),
    .request_write   (shadow_request_write),
    .request_dropped (shadow_request_dropped),
    .response_toggle (shadow_response_toggle),
    .response_data   (shadow_response_data),
    .response_error  (shadow_response_error)
  );

  int errors = 0;
  string case_name = "start-up";

  function automatic void fail(string message);
    errors++;
    $display("FAIL ring_reset_split: %s: %s (%0.3f ns)", case_name, message, $realtime);
  endfunction

  // register copies between the shadow and the design
  task automatic copy_register(input int register, input bit into_design);
    if (into_design) begin
      case (register)
        R_REQUEST_TOGGLE: dut.ring_node.request_toggle = shadow.request_toggle;
        R_RESPONSE_EXPECTED: dut.ring_node.response_expected = shadow.response_expected;
        R_WAITING: dut.ring_node.waiting = shadow.waiting;
        R_DROPPED: dut.ring_node.dropped = shadow.dropped;
        R_REPLY_PENDING: dut.ring_node.reply_pending = shadow.reply_pending;
        R_REPLY_STATUS: dut.ring_node.reply_status = shadow.reply_status;
        R_REPLY_DATA: dut.ring_node.reply_data = shadow.reply_data;
        R_OUT_VALID: dut.ring_node.ring_out_valid = shadow.ring_out_valid;
        R_OUT_DATA: dut.ring_node.ring_out_data = shadow.ring_out_data;
        R_OUT_KIND: dut.ring_node.ring_out_data[47:46] = shadow.ring_out_data[47:46];
        R_HELD_REQUEST: begin
          dut.ring_node.request_index = shadow.request_index;
          dut.ring_node.request_data = shadow.request_data;
          dut.ring_node.request_write = shadow.request_write;
          dut.ring_node.request_dropped = shadow.request_dropped;
        end
        R_RESPONSE_SYNC: begin
          dut.ring_node.response_sync.first_stage = shadow.response_sync.first_stage;
          dut.ring_node.response_sync.sync_out = shadow.response_sync.sync_out;
        end
        default: ;
      endcase
    end else begin
      case (register)
        R_REQUEST_TOGGLE: shadow.request_toggle = dut.ring_node.request_toggle;
        R_RESPONSE_EXPECTED: shadow.response_expected = dut.ring_node.response_expected;
        R_WAITING: shadow.waiting = dut.ring_node.waiting;
        R_DROPPED: shadow.dropped = dut.ring_node.dropped;
        R_REPLY_PENDING: shadow.reply_pending = dut.ring_node.reply_pending;
        R_REPLY_STATUS: shadow.reply_status = dut.ring_node.reply_status;
        R_REPLY_DATA: shadow.reply_data = dut.ring_node.reply_data;
        R_OUT_VALID: shadow.ring_out_valid = dut.ring_node.ring_out_valid;
        R_OUT_DATA: shadow.ring_out_data = dut.ring_node.ring_out_data;
        R_HELD_REQUEST: begin
          shadow.request_index = dut.ring_node.request_index;
          shadow.request_data = dut.ring_node.request_data;
          shadow.request_write = dut.ring_node.request_write;
          shadow.request_dropped = dut.ring_node.request_dropped;
        end
        R_RESPONSE_SYNC: begin
          shadow.response_sync.first_stage = dut.ring_node.response_sync.first_stage;
          shadow.response_sync.sync_out = dut.ring_node.response_sync.sync_out;
        end
        default: ;
      endcase
    end
  endtask

  function automatic string differing_registers();
    string names;
    names = "";
    if (dut.ring_node.request_toggle != shadow.request_toggle) names = {names, " request_toggle"};
    if (dut.ring_node.response_expected != shadow.response_expected) names = {names, " response_expected"};
    if (dut.ring_node.waiting != shadow.waiting) names = {names, " waiting"};
    if (dut.ring_node.dropped != shadow.dropped) names = {names, " dropped"};
    if (dut.ring_node.reply_pending != shadow.reply_pending) names = {names, " reply_pending"};
    if (dut.ring_node.reply_status != shadow.reply_status) names = {names, " reply_status"};
    if (dut.ring_node.reply_data != shadow.reply_data) names = {names, " reply_data"};
    if (dut.ring_node.ring_out_valid != shadow.ring_out_valid) names = {names, " ring_out_valid"};
    if (dut.ring_node.ring_out_data != shadow.ring_out_data) names = {names, " ring_out_data"};
    if (dut.ring_node.request_index != shadow.request_index || dut.ring_node.request_data != shadow.request_data
        || dut.ring_node.request_write != shadow.request_write
        || dut.ring_node.request_dropped != shadow.request_dropped) names = {names, " held request"};
    if (dut.ring_node.response_sync.first_stage != shadow.response_sync.first_stage
        || dut.ring_node.response_sync.sync_out != shadow.response_sync.sync_out) names = {names, " response_sync"};
    return names;
  endfunction

  // ring edges and the frames driven for them
  int          ring_edge = 0;
  logic        in_valid_at [256];
  logic [47:0] in_data_at [256];
  int          traffic_count = 0;

  always @(posedge ring_clk) ring_edge++;

  task automatic drive(input logic valid, input logic [47:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    in_valid_at[(ring_edge + 1) & 255] = valid;
    in_data_at[(ring_edge + 1) & 255] = data;
  endtask

  // Every fourth slot carries a request for a node further on and every
  // fourth a response from one, so a pending reply has to wait for a gap.
  task automatic traffic_cycle();
    traffic_count++;
    case (traffic_count % 4)
      0: drive(1'b1, {2'd1, 6'(1 + traffic_count % 5), 8'h40, 32'(traffic_count)});
      2: drive(1'b1, {2'd3, 2'd0, 4'd0, 8'h41, 32'(traffic_count * 7)});
      default: drive(1'b0, '0);
    endcase
  endtask

  function automatic logic [47:0] read_frame(input logic [7:0] index);
    return {2'd1, 6'd0, index, 32'd0};
  endfunction

  // port monitor
  // A request for this node either leaves its slot empty and is answered
  // later, once, or is answered in its own slot with status 2 or 3.
  typedef struct {
    logic [7:0]  index;
    logic [1:0]  status;
    logic [31:0] data;
    bit          at_once;
  } answer_t;

  answer_t     answers [$];
  bit          outstanding = 1'b0;
  logic [1:0]  outstanding_kind;
  logic [7:0]  outstanding_index;
  logic [31:0] outstanding_data;
  int          drops = 0;
  bit          monitor_on = 1'b0;

  function automatic void check_answer_data(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] written,
                                            input logic [31:0] data);
    logic [31:0] expected;
    if (kind == 2'd2) begin
      expected = written;
    end else if (index == 8'h00) begin
      expected = ID_VALUE;
    end else if (index == 8'h01) begin
      expected = MSS_VALUE;
    end else begin
      return;
    end
    if (data != expected) begin
      fail($sformatf("status 0 answer to %02h carries %08h, expected %08h", index, data, expected));
    end
  endfunction

  always @(negedge ring_clk) begin
    logic        in_valid;
    logic [47:0] in_data;
    logic [47:0] expected;
    answer_t     answer;
    in_valid = in_valid_at[ring_edge & 255];
    in_data = in_data_at[ring_edge & 255];
    if (monitor_on && ring_rst_n) begin
      if (ring_out_valid && (ring_out_data[47:46] == 2'd0
                             || (ring_out_data[47:46] == 2'd3 && ring_out_data[43:40] != 4'd0))) begin
        fail($sformatf("malformed frame %012h on ring_out", ring_out_data));
      end else if (in_valid && (in_data[47:46] == 2'd3 || in_data[45:40] != 6'd0)) begin
        expected = (in_data[47:46] == 2'd3) ? in_data : {in_data[47:46], in_data[45:40] - 6'd1, in_data[39:0]};
        if (!ring_out_valid || ring_out_data != expected) begin
          fail($sformatf("frame %012h passed on as %b %012h", in_data, ring_out_valid, ring_out_data));
        end
      end else if (in_valid) begin
        if (!ring_out_valid) begin
          if (outstanding) begin
            fail($sformatf("request %012h taken while %02h is unanswered", in_data, outstanding_index));
          end
          outstanding = 1'b1;
          outstanding_kind = in_data[47:46];
          outstanding_index = in_data[39:32];
          outstanding_data = in_data[31:0];
        end else if (ring_out_data[47:46] != 2'd3 || ring_out_data[39:32] != in_data[39:32]
                     || ring_out_data[45:44] < 2'd2) begin
          fail($sformatf("request %012h answered at once with %012h", in_data, ring_out_data));
        end else begin
          answer.index = ring_out_data[39:32];
          answer.status = ring_out_data[45:44];
          answer.data = ring_out_data[31:0];
          answer.at_once = 1'b1;
          answers.push_back(answer);
        end
      end else if (ring_out_valid) begin
        if (ring_out_data[47:46] != 2'd3) begin
          fail($sformatf("request %012h sent into an empty slot", ring_out_data));
        end else if (!outstanding) begin
          fail($sformatf("response %012h with no request outstanding", ring_out_data));
        end else if (ring_out_data[39:32] != outstanding_index) begin
          fail($sformatf("response %012h to request %02h", ring_out_data, outstanding_index));
        end else begin
          answer.index = ring_out_data[39:32];
          answer.status = ring_out_data[45:44];
          answer.data = ring_out_data[31:0];
          answer.at_once = 1'b0;
          answers.push_back(answer);
          outstanding = 1'b0;
          if (answer.status == 2'd3) begin
            drops++;
          end else if (answer.status == 2'd0) begin
            check_answer_data(outstanding_kind, answer.index, outstanding_data, answer.data);
          end else if (!(answer.status == 2'd1 && outstanding_kind == 2'd2)) begin
            fail($sformatf("response %012h after the slot was taken", ring_out_data));
          end
        end
      end
    end
  end

  // one access of this node with traffic around it
  task automatic access(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    int first;
    first = answers.size();
    drive(1'b1, {kind, 6'd0, index, data});
    for (int cycle = 0; cycle < 30 && answers.size() == first; cycle++) begin
      traffic_cycle();
    end
    if (answers.size() == first) begin
      fail($sformatf("no answer to an access of %02h", index));
      status = 2'd3;
      value = '0;
    end else begin
      status = answers[first].status;
      value = answers[first].data;
    end
  endtask

  task automatic expect_access(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data,
                               input logic [31:0] expected);
    logic [1:0] status;
    logic [31:0] value;
    access(kind, index, data, status, value);
    if (status != 2'd0 || value != expected) begin
      fail($sformatf("access of %02h answered with status %0d data %08h, expected status 0 data %08h",
                     index, status, value, expected));
    end
  endtask

  // one split case
  int cases_run = 0;
  int splits_made = 0;

  task automatic split_case(input string name, input int scenario, input int mask, input real offset);
    int first_answer;
    int requests;
    int guard;
    string differ;
    string split_names;
    logic [1:0] status;
    logic [31:0] value;

    case_name = name;
    for (int cycle = 0; cycle < 6; cycle++) begin
      traffic_cycle();
    end
    if (outstanding || dut.ring_node.waiting || dut.ring_node.reply_pending) begin
      fail("node not idle at the start of the case");
    end
    for (int register = 0; register < REGISTERS; register++) begin
      copy_register(register, 1'b0);
    end
    first_answer = answers.size();
    drops = 0;

    // Each scenario ends at the falling edge before E.
    case (scenario)
      REQUEST_AT_EDGE: begin
        drive(1'b1, read_frame(8'h00));
        requests = 1;
      end
      COMPLETION_AT_EDGE: begin
        drive(1'b1, read_frame(8'h00));
        guard = 0;
        do begin
          drive(1'b0, '0);
          guard++;
        end while (!dut.ring_node.complete && guard < 20);
        if (!dut.ring_node.complete) begin
          fail("the read did not come to completion");
        end
        requests = 1;
      end
      default: begin
        drive(1'b1, read_frame(8'h00));
        drive(1'b0, '0);
        drive(1'b1, read_frame(8'h01));
        if (!dut.ring_node.waiting || dut.ring_node.complete) begin
          fail("the first read is not waiting at E");
        end
        requests = 2;
      end
    endcase
    differ = differing_registers();
    if (differ != "") begin
      fail({"bench: shadow out of step before E:", differ});
    end

    // the core reset near E, and the split 1 ps after E
    if (offset < 0.0) begin
      #(5.0 + offset);
      rst_n = 1'b0;
      #(0.001 - offset);
    end else begin
      #5.001;
    end
    for (int register = 0; register < REGISTERS; register++) begin
      if (mask[register]) begin
        copy_register(register, 1'b1);
      end
    end
    split_names = differing_registers();
    if (split_names != "") begin
      splits_made++;
    end
    if (offset >= 0.0) begin
      #(offset - 0.001);
      rst_n = 1'b0;
    end

    // reset held 8 ring cycles, released mid-cycle
    for (int cycle = 0; cycle < 8; cycle++) begin
      traffic_cycle();
    end
    #2.5;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 10; cycle++) begin
      traffic_cycle();
    end

    // one answer for each request, and the drop flag set only for a drop
    if (outstanding) begin
      fail($sformatf("request %02h never answered", outstanding_index));
      outstanding = 1'b0;
    end
    if (answers.size() - first_answer != requests) begin
      fail($sformatf("%0d answers to %0d requests", answers.size() - first_answer, requests));
    end
    access(2'd1, 8'h06, 32'd0, status, value);
    if (status != 2'd0) begin
      fail($sformatf("read of status answered with status %0d", status));
    end else if (value[0] != (drops != 0)) begin
      fail($sformatf("status[0] reads %0d after %0d drops", value[0], drops));
    end
    if (status == 2'd0 && value[0]) begin
      expect_access(2'd2, 8'h06, 32'd1, 32'd1);
      expect_access(2'd1, 8'h06, 32'd0, 32'd0);
    end
    expect_access(2'd1, 8'h00, 32'd0, ID_VALUE);
    $display("case %s: %0d drops, registers on the reset side of the split:%s", name, drops, split_names);
    cases_run++;

    // A ring reset leaves the node clean for the next case, whatever this
    // one left behind.
    monitor_on = 1'b0;
    ring_rst_n = 1'b0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      drive(1'b0, '0);
    end
    #2.5;
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      drive(1'b0, '0);
    end
    outstanding = 1'b0;
    monitor_on = 1'b1;
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      in_valid_at[i] = 1'b0;
      in_data_at[i] = '0;
    end

    // both resets, then both released
    repeat (8) @(posedge ring_clk);
    #2.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    monitor_on = 1'b1;
    expect_access(2'd1, 8'h00, 32'd0, ID_VALUE);

    // a request for this node at E
    split_case("request, no split", REQUEST_AT_EDGE, 0, -0.03);
    split_case("request, all old", REQUEST_AT_EDGE, ALL, -0.03);
    split_case("request, taken but answered at once", REQUEST_AT_EDGE,
               (1 << R_REQUEST_TOGGLE) | (1 << R_WAITING) | (1 << R_HELD_REQUEST), -0.03);
    split_case("request, waiting only", REQUEST_AT_EDGE, 1 << R_WAITING, -0.03);
    split_case("request, slot left empty", REQUEST_AT_EDGE, (1 << R_OUT_VALID) | (1 << R_OUT_DATA), -0.03);
    split_case("request, empty valid", REQUEST_AT_EDGE, 1 << R_OUT_VALID, -0.03);
    split_case("request, empty data", REQUEST_AT_EDGE, 1 << R_OUT_DATA, -0.03);
    split_case("request, empty kind", REQUEST_AT_EDGE, 1 << R_OUT_KIND, -0.03);
    split_case("request, toggle only", REQUEST_AT_EDGE, 1 << R_REQUEST_TOGGLE, -0.03);
    split_case("request, reset after E", REQUEST_AT_EDGE, 0, 0.03);

    // a read completing at E
    split_case("completion, no split", COMPLETION_AT_EDGE, 0, -0.03);
    split_case("completion, all old", COMPLETION_AT_EDGE, ALL, -0.03);
    split_case("completion, status old", COMPLETION_AT_EDGE, 1 << R_REPLY_STATUS, -0.03);
    split_case("completion, data old", COMPLETION_AT_EDGE, 1 << R_REPLY_DATA, -0.03);
    split_case("completion, drop flag old", COMPLETION_AT_EDGE, 1 << R_DROPPED, -0.03);
    split_case("completion, all but the drop flag old", COMPLETION_AT_EDGE, ALL & ~(1 << R_DROPPED), -0.03);
    split_case("completion, waiting old", COMPLETION_AT_EDGE, 1 << R_WAITING, -0.03);
    split_case("completion, toggles old", COMPLETION_AT_EDGE, (1 << R_REQUEST_TOGGLE) | (1 << R_RESPONSE_SYNC), -0.03);
    split_case("completion, reset after E", COMPLETION_AT_EDGE, 0, 0.03);

    // a request for this node at E while another is waiting
    split_case("busy, no split", BUSY_AT_EDGE, 0, -0.03);
    split_case("busy, all old", BUSY_AT_EDGE, ALL, -0.03);
    split_case("busy, waiting old", BUSY_AT_EDGE, 1 << R_WAITING, -0.03);
    split_case("busy, reply old", BUSY_AT_EDGE, (1 << R_REPLY_PENDING) | (1 << R_REPLY_STATUS) | (1 << R_REPLY_DATA), -0.03);
    split_case("busy, drop flag old", BUSY_AT_EDGE, 1 << R_DROPPED, -0.03);
    split_case("busy, answer old", BUSY_AT_EDGE, (1 << R_OUT_VALID) | (1 << R_OUT_DATA), -0.03);
    split_case("busy, reset after E", BUSY_AT_EDGE, 0, 0.03);

    $display("%0d cases, %0d with registers that differed at E", cases_run, splits_made);
    if (errors == 0) begin
      $display("PASS ring_reset_split: %0d cases, each request answered once, status[0] only after a drop", cases_run);
    end
    $finish;
  end

endmodule
