// The lane's flow pipeline with the copies that synthesis merges: the schedule flow, the held
// write flow and the calendar's write flow, read by the forwarding compares and a dead lookup
module pair_flow_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_flow,
  input  logic        capture_valid,
  input  logic [7:0]  capture_flow,
  input  logic        kill,
  input  logic [7:0]  kill_flow,
  output logic [11:1] source_rtt,
  output logic        insert,
  output logic [7:0]  held_out,
  output logic [7:0]  write_out
);

  localparam int LAST = 12;

  logic        stage_valid [2:LAST];
  logic [7:0]  stage_flow [2:LAST];
  logic [7:0]  sch_flow;
  logic [7:0]  rtt_held_flow;
  logic [7:0]  write_flow;
  logic        sch_valid;
  logic [15:0] dead;
  logic [11:1] capture_match;
  logic [11:1] capture_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 2; stage <= LAST; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      sch_valid <= 1'b0;
    end else begin
      stage_valid[2] <= lookup_valid;
      for (int stage = 3; stage <= LAST; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
      sch_valid <= stage_valid[10];
    end
  end

  always_ff @(posedge clk) begin
    stage_flow[2] <= lookup_flow;
    for (int stage = 3; stage <= LAST; stage++) begin
      stage_flow[stage] <= stage_flow[stage - 1];
    end
    sch_flow <= stage_flow[10];
    rtt_held_flow <= stage_flow[10];
    write_flow <= sch_flow;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dead <= '0;
    end else if (kill) begin
      dead[kill_flow[3:0]] <= 1'b1;
    end
  end

  always_comb begin
    for (int distance = 1; distance <= 11; distance++) begin
      capture_match[distance] = stage_valid[distance + 1] && (stage_flow[distance + 1] == capture_flow);
    end
    capture_pick = '0;
    for (int distance = 11; distance >= 1; distance--) begin
      if (capture_match[distance]) begin
        capture_pick = '0;
        capture_pick[distance] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    source_rtt <= capture_pick & {11{capture_valid}};
  end

  assign insert = sch_valid && !dead[sch_flow[3:0]];
  assign held_out = rtt_held_flow;
  assign write_out = write_flow;

endmodule

module pair_flow (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  lookup_valid,
  input  logic [15:0] lookup_flow,
  input  logic [1:0]  capture_valid,
  input  logic [15:0] capture_flow,
  input  logic [1:0]  kill,
  input  logic [15:0] kill_flow,
  output logic [21:0] source_rtt,
  output logic [1:0]  insert,
  output logic [15:0] held_out,
  output logic [15:0] write_out
);

  for (genvar lane = 0; lane < 2; lane++) begin : lane_slice
    pair_flow_lane lane_unit (
      .clk           (clk),
      .rst           (rst),
      .lookup_valid  (lookup_valid[lane]),
      .lookup_flow   (lookup_flow[lane*8 +: 8]),
      .capture_valid (capture_valid[lane]),
      .capture_flow  (capture_flow[lane*8 +: 8]),
      .kill          (kill[lane]),
      .kill_flow     (kill_flow[lane*8 +: 8]),
      .source_rtt    (source_rtt[lane*11 +: 11]),
      .insert        (insert[lane]),
      .held_out      (held_out[lane*8 +: 8]),
      .write_out     (write_out[lane*8 +: 8])
    );
  end

endmodule
