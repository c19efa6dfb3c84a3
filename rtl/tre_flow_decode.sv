// One-hot decode of a lane-local flow index through two nibble predecoders

module tre_flow_decode (
  input  logic [7:0]   flow,
  output logic [255:0] select
);

  logic [15:0] high;
  logic [15:0] low;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      high[index] = flow[7:4] == index[3:0];
      low[index] = flow[3:0] == index[3:0];
    end
  end

  always_comb begin
    for (int index = 0; index < 256; index++) begin
      select[index] = high[index / 16] && low[index % 16];
    end
  end

endmodule
