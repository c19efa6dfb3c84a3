// The time case behind the core reset synchronizer
module pair_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  timebase,
  input  logic [1:0]  jump,
  input  logic [1:0]  advance,
  input  logic [1:0]  clear,
  input  logic [3:0]  clear_flow,
  input  logic [3:0]  read_flow,
  output logic [15:0] capture_out,
  output logic [13:0] after_out,
  output logic [3:0]  read_age
);

  logic core_rst_n;

  tre_reset_sync core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  pair_time time_unit (
    .clk         (clk),
    .rst         (!core_rst_n),
    .timebase    (timebase),
    .jump        (jump),
    .advance     (advance),
    .clear       (clear),
    .clear_flow  (clear_flow),
    .read_flow   (read_flow),
    .capture_out (capture_out),
    .after_out   (after_out),
    .read_age    (read_age)
  );

endmodule
