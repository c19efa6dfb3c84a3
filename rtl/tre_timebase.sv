// Time base: east-edge port register and one copy per lane

module tre_timebase #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic [31:0]            timebase,
  output logic [LANES-1:0][31:0] now
);

  logic [31:0] port_time;

  // The lanes sample now beside each ack, so an ack taken at edge k sees
  // the port value of edge k - 2. Both stages must stay exactly one register.
  always_ff @(posedge clk) begin
    port_time <= timebase;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : copy
    always_ff @(posedge clk) begin
      now[lane] <= port_time;
    end
  end

endmodule
