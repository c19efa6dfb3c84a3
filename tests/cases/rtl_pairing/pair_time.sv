// Time base copies into two lanes, each with a captured time, an age array and a drain slot
module pair_time_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] now,
  input  logic       jump,
  input  logic       advance,
  input  logic       clear,
  input  logic [1:0] clear_flow,
  input  logic [1:0] read_flow,
  output logic [7:0] capture_out,
  output logic [6:0] after_out,
  output logic [1:0] read_age
);

  logic [7:0] capture_now;
  logic       now_bit6;
  logic       age_advance;
  logic [6:0] after_index;
  logic [1:0] age [4];

  always_ff @(posedge clk) begin
    capture_now <= now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now_bit6 <= now[6];
    end else begin
      now_bit6 <= now[6];
    end
  end

  assign age_advance = now[6] != now_bit6;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_index <= 7'd1;
    end else if (jump) begin
      after_index <= now[6:0] + 7'd1;
    end else if (advance) begin
      after_index <= after_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int flow = 0; flow < 4; flow++) begin
        age[flow] <= 2'd0;
      end
    end else begin
      for (int flow = 0; flow < 4; flow++) begin
        if (clear && (clear_flow == 2'(flow))) begin
          age[flow] <= 2'd0;
        end else if (age_advance) begin
          age[flow] <= {age[flow][0], 1'b1};
        end
      end
    end
  end

  assign capture_out = capture_now;
  assign after_out = after_index;
  assign read_age = age[read_flow];

endmodule

module pair_time (
  input  logic        clk,
  input  logic        rst,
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

  logic [7:0]      port_time;
  logic [1:0][7:0] now;

  always_ff @(posedge clk) begin
    port_time <= timebase;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : copy
    always_ff @(posedge clk) begin
      now[lane] <= port_time;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lane_slice
    pair_time_lane lane_unit (
      .clk         (clk),
      .rst         (rst),
      .now         (now[lane]),
      .jump        (jump[lane]),
      .advance     (advance[lane]),
      .clear       (clear[lane]),
      .clear_flow  (clear_flow[lane*2 +: 2]),
      .read_flow   (read_flow[lane*2 +: 2]),
      .capture_out (capture_out[lane*8 +: 8]),
      .after_out   (after_out[lane*7 +: 7]),
      .read_age    (read_age[lane*2 +: 2])
    );
  end

endmodule
