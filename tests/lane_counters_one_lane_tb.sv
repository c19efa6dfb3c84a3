// Lane counter reads over the ring in a build with one lane

`timescale 1ns / 1ps

module lane_counters_one_lane_tb;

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
  logic        ack0_valid = 1'b0;
  logic        ack0_ready;
  logic [95:0] ack0_data = '0;
  logic        ack1_ready;
  logic        rel_valid;
  logic [95:0] rel_data;
  logic        cmd_ready;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  scan_out;

  tre_engine #(
    .LANES (1)
  ) dut (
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

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL lane_counters_one_lane: %s", message);
  endfunction

  // One read of this node, driven and watched at falling ring_clk edges.
  // Returns the status, or -1 when no response comes within 20 cycles.
  task automatic ring_read(input logic [7:0] index, output int status, output logic [31:0] data);
    status = -1;
    data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd1, 6'd0, index, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int cycle = 0; cycle < 20 && status < 0; cycle++) begin
      if (ring_out_valid) begin
        if (ring_out_data[47:46] != 2'd3 || ring_out_data[39:32] != index || ring_out_data[43:40] != 4'd0) begin
          fail($sformatf("read of %02h: unexpected frame %012h", index, ring_out_data));
        end else begin
          status = int'(ring_out_data[45:44]);
          data = ring_out_data[31:0];
        end
      end
      if (status < 0) begin
        @(negedge ring_clk);
      end
    end
    if (status < 0) begin
      fail($sformatf("read of %02h: no response", index));
    end
  endtask

  task automatic expect_read(input logic [7:0] index, input int want_status, input logic [31:0] want_data);
    int status;
    logic [31:0] data;
    ring_read(index, status, data);
    if (status >= 0) begin
      if (status != want_status || data != want_data) begin
        fail($sformatf("read of %02h: status %0d data %08h, expected status %0d data %08h",
                       index, status, data, want_status, want_data));
      end else begin
        $display("read %02h: status %0d data %08h", index, status, data);
      end
    end
  endtask

  initial begin
    // both resets, then the ring domain sees them released
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // One ack on lane 0 for a closed flow is accepted and dropped, so the
    // lane 0 counters at 0x10 and 0x11 read 1 and an alias of lane 1 onto
    // lane 0 would show.
    @(negedge clk);
    while (!ack0_ready) @(negedge clk);
    ack0_valid = 1'b1;
    ack0_data = {32'd100, 32'd2000, 32'd5};
    @(negedge clk);
    ack0_valid = 1'b0;
    repeat (40) @(negedge clk);

    // lane 1 counters
    for (int offset = 0; offset < 6; offset++) begin
      expect_read(8'(8'h18 + offset), 0, 32'd0);
    end

    // lane 0 counters and the decode's refusals
    expect_read(8'h10, 0, 32'd1);
    expect_read(8'h11, 0, 32'd1);
    expect_read(8'h12, 0, 32'd0);
    expect_read(8'h00, 0, 32'h5452_4501);
    expect_read(8'h16, 1, 32'd0);
    expect_read(8'h1E, 1, 32'd0);
    expect_read(8'h1F, 1, 32'd0);
    expect_read(8'h07, 1, 32'd0);
    expect_read(8'h22, 1, 32'd0);

    if (errors == 0) begin
      $display("PASS lane_counters_one_lane: 0x18 to 0x1D read status 0 data 0, lane 0 counters count, bad indexes refused");
    end
    $finish;
  end

endmodule
