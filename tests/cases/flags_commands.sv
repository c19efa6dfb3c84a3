// Command unit and lane 0's flow flags, joined as in tre_engine and tre_lane, with every other flag input free

module flags_commands (
  input  logic       clk,
  input  logic       rst,

  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  logic [8:0] cmd_flow,
  input  logic [1:0] cmd_opcode,
  output logic [7:0] lane_flow,
  output logic       lane1_open,
  output logic       lane1_close,
  input  logic [1:0] lane_flow_busy,
  input  logic       lane1_flow_open,
  output logic       command_error,

  input  logic [7:0] capture_flow,
  output logic       capture_open,
  output logic       capture_new,
  output logic       regrant_open,
  output logic       regrant_new,
  output logic       regrant_still,
  input  logic [7:0] lookup_flow,
  input  logic       lookup_clear_new,
  input  logic       lookup_clear_regrant,
  input  logic [7:0] view_pending_flow,
  input  logic [7:0] view_gsize_flow,
  input  logic [7:0] view_flow,
  output logic       view_pending,
  output logic [2:0] view_gsize,
  output logic [2:0] view_spare,
  output logic       view_stale,
  input  logic       grant_write,
  input  logic [7:0] grant_write_flow,
  input  logic       grant_write_new,
  input  logic [2:0] grant_write_gsize,
  input  logic       grant_write_retx,
  input  logic       grant_write_mark_retx,
  input  logic [2:0] grant_write_spare,
  input  logic [7:0] pace_read_flow,
  output logic [1:0] pace_read_age,
  input  logic       pace_write,
  input  logic [7:0] pace_write_flow,
  input  logic       pace_write_stale,
  input  logic       pace_write_age_clear,
  input  logic       age_advance,
  input  logic       due_take,
  input  logic [7:0] due_flow,
  input  logic       cal_take,
  input  logic       cal_dead,
  input  logic [7:0] cal_flow,
  input  logic [7:0] pop_flow,
  output logic [2:0] pop_gsize,
  output logic       pop_retx,
  output logic       regrant_valid,
  output logic [7:0] regrant_flow
);

  logic [1:0] lane_open;
  logic [1:0] lane_close;
  logic       lane0_flow_open;

  assign lane1_open = lane_open[1];
  assign lane1_close = lane_close[1];

  tre_cmd #(
    .LANES (2)
  ) commands (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_flow       (cmd_flow),
    .cmd_opcode     (cmd_opcode),
    .lane_flow      (lane_flow),
    .lane_open      (lane_open),
    .lane_close     (lane_close),
    .lane_flow_busy (lane_flow_busy),
    .lane_flow_open ({lane1_flow_open, lane0_flow_open}),
    .command_error  (command_error)
  );

  tre_flow_flags flags (
    .clk                   (clk),
    .rst                   (rst),
    .cmd_open              (lane_open[0]),
    .cmd_close             (lane_close[0]),
    .cmd_flow              (lane_flow),
    .cmd_flow_open         (lane0_flow_open),
    .capture_flow          (capture_flow),
    .capture_open          (capture_open),
    .capture_new           (capture_new),
    .regrant_open          (regrant_open),
    .regrant_new           (regrant_new),
    .regrant_still         (regrant_still),
    .lookup_flow           (lookup_flow),
    .lookup_clear_new      (lookup_clear_new),
    .lookup_clear_regrant  (lookup_clear_regrant),
    .view_pending_flow     (view_pending_flow),
    .view_gsize_flow       (view_gsize_flow),
    .view_flow             (view_flow),
    .view_pending          (view_pending),
    .view_gsize            (view_gsize),
    .view_spare            (view_spare),
    .view_stale            (view_stale),
    .grant_write           (grant_write),
    .grant_write_flow      (grant_write_flow),
    .grant_write_new       (grant_write_new),
    .grant_write_gsize     (grant_write_gsize),
    .grant_write_retx      (grant_write_retx),
    .grant_write_mark_retx (grant_write_mark_retx),
    .grant_write_spare     (grant_write_spare),
    .pace_read_flow        (pace_read_flow),
    .pace_read_age         (pace_read_age),
    .pace_write            (pace_write),
    .pace_write_flow       (pace_write_flow),
    .pace_write_stale      (pace_write_stale),
    .pace_write_age_clear  (pace_write_age_clear),
    .age_advance           (age_advance),
    .due_take              (due_take),
    .due_flow              (due_flow),
    .cal_take              (cal_take),
    .cal_dead              (cal_dead),
    .cal_flow              (cal_flow),
    .pop_flow              (pop_flow),
    .pop_gsize             (pop_gsize),
    .pop_retx              (pop_retx),
    .regrant_valid         (regrant_valid),
    .regrant_flow          (regrant_flow)
  );

endmodule
