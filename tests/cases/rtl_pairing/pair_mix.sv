// Calendar drain index and flow age registers, cut down
module pair_mix (
  input  logic       clk,
  input  logic       rst,
  input  logic       jump,
  input  logic       advance,
  input  logic [6:0] slot_now,
  input  logic       age_advance,
  input  logic       clear,
  input  logic [1:0] clear_flow,
  input  logic [1:0] read_flow,
  output logic [6:0] after_out,
  output logic [1:0] read_age
);

  logic [6:0] after_index;
  logic [1:0] age [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      after_index <= 7'd1;
    end else if (jump) begin
      after_index <= slot_now + 7'd1;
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

  assign after_out = after_index;
  assign read_age = age[read_flow];

endmodule
