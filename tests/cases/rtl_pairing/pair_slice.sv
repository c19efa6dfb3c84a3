// Stage-7 fields that equal slices of the held write word beside the state banks
module pair_slice_banks (
  input  logic        clk,
  input  logic [15:0] window_write_data,
  output logic [15:0] wr_data
);

  logic [15:0] window_held_data;

  always_ff @(posedge clk) begin
    window_held_data <= window_write_data;
  end

  assign wr_data = window_held_data;

endmodule

module pair_slice (
  input  logic        clk,
  input  logic [7:0]  window,
  input  logic [7:0]  ssthresh,
  output logic [15:0] wr_data,
  output logic [7:0]  window_out,
  output logic [7:0]  ssthresh_out
);

  logic [7:0] stage_window [6:8];
  logic [7:0] stage_ssthresh [6:8];

  always_ff @(posedge clk) begin
    stage_window[6] <= window;
    stage_ssthresh[6] <= ssthresh;
    for (int stage = 7; stage <= 8; stage++) begin
      stage_window[stage] <= stage_window[stage - 1];
      stage_ssthresh[stage] <= stage_ssthresh[stage - 1];
    end
  end

  pair_slice_banks banks (
    .clk               (clk),
    .window_write_data ({stage_ssthresh[6], stage_window[6]}),
    .wr_data           (wr_data)
  );

  assign window_out = stage_window[8];
  assign ssthresh_out = stage_ssthresh[8] ^ stage_window[7];

endmodule
