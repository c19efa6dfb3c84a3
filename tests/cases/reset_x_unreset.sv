// Reset check input, bad: ring_out_valid has no reset and holds its unknown start value

module reset_case (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       cmd_valid,
  input  logic [7:0] cmd_data,
  output logic       cmd_ready,
  input  logic       ring_in_valid,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data
);

  logic core_rst_n;
  logic ring_side_rst_n;
  logic busy;

  tre_reset_sync core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  tre_reset_sync ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_side_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      busy <= cmd_valid && cmd_ready && cmd_data[0];
      cmd_ready <= !busy;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid || (ring_out_valid && !ring_in_valid);
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= 8'd1;
    end
  end

endmodule
