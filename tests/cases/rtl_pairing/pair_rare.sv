// Age flags and an insert mask whose clear and insert need a 16-bit key, so random inputs rarely reach them
module pair_rare (
  input  logic        clk,
  input  logic        rst,
  input  logic        age_advance,
  input  logic [15:0] key,
  input  logic [1:0]  clear_flow,
  input  logic [1:0]  read_flow,
  input  logic [2:0]  target,
  output logic [1:0]  read_age,
  output logic        group_any
);

  logic       rare;
  logic [1:0] age [4];
  logic [7:0] write_group;

  assign rare = key == 16'hc35a;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int flow = 0; flow < 4; flow++) begin
        age[flow] <= 2'd0;
      end
    end else begin
      for (int flow = 0; flow < 4; flow++) begin
        if (rare && (clear_flow == 2'(flow))) begin
          age[flow] <= 2'd0;
        end else if (age_advance) begin
          age[flow] <= {age[flow][0], 1'b1};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_group <= 8'd0;
    end else begin
      write_group <= {8{rare}} & (8'd1 << target);
    end
  end

  assign read_age = age[read_flow];
  assign group_any = |write_group;

endmodule
