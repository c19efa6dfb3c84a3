// One register file with registers that load its read data, as the calendar's drain entries do
module pair_macro (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        take,
  output logic [7:0]  entry_out,
  output logic [2:0]  live_count
);

  logic [63:0] rd_data;
  logic        read_valid;
  logic [7:0]  drain_entry;
  logic [2:0]  count;

  tre_mem_128x64 slots (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      drain_entry <= rd_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else if (read_valid && rd_data[8]) begin
      count <= count + 3'd1;
    end else if (take && (count != 3'd0)) begin
      count <= count - 3'd1;
    end
  end

  assign entry_out = drain_entry;
  assign live_count = count;

endmodule
