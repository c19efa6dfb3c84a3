// Two lanes that each register the same time input, as the time base does
module pair_merge_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] port_time,
  input  logic       jump,
  input  logic       advance,
  output logic [7:0] drain_out
);

  logic [7:0] now;
  logic [7:0] drain_slot;

  always_ff @(posedge clk) begin
    now <= port_time;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_slot <= 8'd0;
    end else if (jump) begin
      drain_slot <= now;
    end else if (advance) begin
      drain_slot <= drain_slot + 8'd1;
    end
  end

  assign drain_out = drain_slot;

endmodule

module pair_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  port_time,
  input  logic [1:0]  jump,
  input  logic [1:0]  advance,
  output logic [15:0] drain_out
);

  for (genvar lane = 0; lane < 2; lane++) begin : lane_slice
    pair_merge_lane lane_unit (
      .clk       (clk),
      .rst       (rst),
      .port_time (port_time),
      .jump      (jump[lane]),
      .advance   (advance[lane]),
      .drain_out (drain_out[lane*8 +: 8])
    );
  end

endmodule
