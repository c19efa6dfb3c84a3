// Two-flop synchronizer, one chain per bit

module tre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  // Reset is synchronous and only ever clears both stages. Each bit must be
  // an independent level or toggle, because bits of one word can land a cycle apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= '0;
      sync_out <= '0;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end

endmodule
