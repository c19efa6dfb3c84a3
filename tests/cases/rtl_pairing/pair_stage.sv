// Stage arrays of one-bit and two-bit elements, shifted with constant indices
module pair_stage (
  input  logic       clk,
  input  logic       granted,
  input  logic [1:0] segs,
  output logic       paced,
  output logic       granted_seen,
  output logic [1:0] segs_seen
);

  logic       stage_granted [6:10];
  logic [1:0] stage_segs [6:10];

  always_ff @(posedge clk) begin
    stage_granted[6] <= granted;
    stage_segs[6] <= segs;
  end

  always_ff @(posedge clk) begin
    for (int stage = 7; stage <= 10; stage++) begin
      stage_granted[stage] <= stage_granted[stage - 1];
      stage_segs[stage] <= stage_segs[stage - 1];
    end
  end

  assign paced = stage_granted[10] && (stage_segs[10] != 2'd0);
  assign granted_seen = stage_granted[7];
  assign segs_seen = stage_segs[8];

endmodule
