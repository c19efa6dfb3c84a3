// Two ack ports behind the core reset synchronizer, as in the engine
module pair_ready (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] now,
  input  logic        ack0_valid,
  output logic        ack0_ready,
  input  logic [95:0] ack0_data,
  input  logic        ack1_valid,
  output logic        ack1_ready,
  input  logic [95:0] ack1_data,
  output logic [1:0]  capture_valid,
  output logic [17:0] capture_flow
);

  logic core_rst_n;
  logic rst;

  tre_reset_sync core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  assign rst = !core_rst_n;

  tre_ack_in ack0 (
    .clk              (clk),
    .rst              (rst),
    .ack_valid        (ack0_valid),
    .ack_data         (ack0_data),
    .ack_ready        (ack0_ready),
    .now              (now),
    .capture_valid    (capture_valid[0]),
    .capture_flow     (capture_flow[8:0]),
    .capture_ece      (),
    .capture_dup      (),
    .capture_sequence (),
    .capture_echo     (),
    .capture_now      ()
  );

  tre_ack_in ack1 (
    .clk              (clk),
    .rst              (rst),
    .ack_valid        (ack1_valid),
    .ack_data         (ack1_data),
    .ack_ready        (ack1_ready),
    .now              (now),
    .capture_valid    (capture_valid[1]),
    .capture_flow     (capture_flow[17:9]),
    .capture_ece      (),
    .capture_dup      (),
    .capture_sequence (),
    .capture_echo     (),
    .capture_now      ()
  );

endmodule
