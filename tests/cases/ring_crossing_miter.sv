// Ring crossing of the design (gold) against a mutant (gate), on the formal global clock

module ring_crossing_miter #(
  parameter int MIN_RING_EDGES = 1,
  parameter int MIN_CLK_EDGES = 2
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic [11:0] lane_events,
  input  logic        rel_valid,
  input  logic        command_error,
  output logic        bad
);

  localparam int WIDTH = 386;

  // One step of the global clock is half a clk period. The ring clock is an
  // input, so its edges may fall in any step that the clock rule allows.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic [WIDTH-1:0] gold_out;
  logic [WIDTH-1:0] gate_out;

  gold gold_design (
    .clk                   (clk),
    .ring_clk              (ring_clk),
    .rst_n                 (rst_n),
    .ring_rst_n            (ring_rst_n),
    .test_mode             (test_mode),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .lane_events           (lane_events),
    .rel_valid             (rel_valid),
    .command_error         (command_error),
    .ring_out_valid        (gold_out[0]),
    .ring_out_data         (gold_out[48:1]),
    .rst                   (gold_out[49]),
    .cfg_mss               (gold_out[81:50]),
    .cfg_mss2              (gold_out[121:82]),
    .cfg_mss3              (gold_out[161:122]),
    .cfg_mss4              (gold_out[201:162]),
    .cfg_mss_sq            (gold_out[257:202]),
    .cfg_init_cwnd         (gold_out[297:258]),
    .cfg_init_ssthresh     (gold_out[337:298]),
    .cfg_rtt_shift         (gold_out[345:338]),
    .cfg_slot_shift        (gold_out[355:346]),
    .cfg_slot_shift_pacing (gold_out[385:356])
  );

  gate gate_design (
    .clk                   (clk),
    .ring_clk              (ring_clk),
    .rst_n                 (rst_n),
    .ring_rst_n            (ring_rst_n),
    .test_mode             (test_mode),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .lane_events           (lane_events),
    .rel_valid             (rel_valid),
    .command_error         (command_error),
    .ring_out_valid        (gate_out[0]),
    .ring_out_data         (gate_out[48:1]),
    .rst                   (gate_out[49]),
    .cfg_mss               (gate_out[81:50]),
    .cfg_mss2              (gate_out[121:82]),
    .cfg_mss3              (gate_out[161:122]),
    .cfg_mss4              (gate_out[201:162]),
    .cfg_mss_sq            (gate_out[257:202]),
    .cfg_init_cwnd         (gate_out[297:258]),
    .cfg_init_ssthresh     (gate_out[337:298]),
    .cfg_rtt_shift         (gate_out[345:338]),
    .cfg_slot_shift        (gate_out[355:346]),
    .cfg_slot_shift_pacing (gate_out[385:356])
  );

  // clock rule
  // At least MIN_CLK_EDGES rising edges of clk lie between two rising edges
  // of ring_clk, counting none in the steps of the ring edges themselves.
  logic       clk_past = 1'b0;
  logic       ring_clk_past = 1'b0;
  logic       clk_rise;
  logic       ring_rise;
  logic       ring_seen = 1'b0;
  logic [3:0] clk_edges = 4'd0;
  logic       slow_ring;

  assign clk_rise = clk && !clk_past;
  assign ring_rise = ring_clk && !ring_clk_past;
  assign slow_ring = ring_rise && ring_seen && (clk_edges < MIN_CLK_EDGES);

  always @($global_clock) begin
    clk_past <= clk;
    ring_clk_past <= ring_clk;
    if (ring_rise) begin
      ring_seen <= 1'b1;
      clk_edges <= 4'd0;
    end else if (clk_rise && clk_edges != 4'd15) begin
      clk_edges <= clk_edges + 4'd1;
    end
  end

  // reset rule
  // A ring edge counts for a reset only when the reset was already low in
  // the step before, so that the asserted reset has reached the flops that
  // sample at that edge.
  logic       rst_n_past = 1'b0;
  logic       ring_rst_n_past = 1'b0;
  logic [3:0] core_low_edges = 4'd0;
  logic [3:0] ring_low_edges = 4'd0;
  logic       short_reset;

  assign short_reset = (rst_n && !rst_n_past && (core_low_edges < MIN_RING_EDGES))
                    || (ring_rst_n && !ring_rst_n_past && (ring_low_edges < MIN_RING_EDGES));

  always @($global_clock) begin
    rst_n_past <= rst_n;
    ring_rst_n_past <= ring_rst_n;
    if (rst_n) begin
      core_low_edges <= 4'd0;
    end else if (ring_rise && !rst_n_past && core_low_edges != 4'd15) begin
      core_low_edges <= core_low_edges + 4'd1;
    end
    if (ring_rst_n) begin
      ring_low_edges <= 4'd0;
    end else if (ring_rise && !ring_rst_n_past && ring_low_edges != 4'd15) begin
      ring_low_edges <= ring_low_edges + 4'd1;
    end
  end

  // comparison
  // Once either rule is broken nothing more is compared.
  logic broken = 1'b0;

  always @($global_clock) begin
    if (short_reset || slow_ring) begin
      broken <= 1'b1;
    end
  end

  assign bad = !broken && !short_reset && !slow_ring && (gold_out != gate_out);

endmodule
