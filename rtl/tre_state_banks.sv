// Window and RTT state macros of one lane, banked by flow bit 0

module tre_state_banks (
  input  logic        clk,
  input  logic        rst,

  // read in cycle 2, data registered at the end of cycle 3
  input  logic        read_enable,
  input  logic [7:0]  read_flow,
  output logic [63:0] window_read_data,
  output logic [63:0] rtt_read_data,

  // write data arrives one cycle before the macro write
  input  logic        window_write,
  input  logic [7:0]  window_write_flow,
  input  logic [63:0] window_write_data,
  input  logic        rtt_write,
  input  logic [7:0]  rtt_write_flow,
  input  logic [63:0] rtt_write_data
);

  logic        read_bank;
  logic [63:0] window_macro_data [2];
  logic [63:0] rtt_macro_data [2];

  logic        window_held;
  logic [7:0]  window_held_flow;
  logic [63:0] window_held_data;
  logic        rtt_held;
  logic [7:0]  rtt_held_flow;
  logic [63:0] rtt_held_data;

  // write registers beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      window_held <= 1'b0;
      rtt_held <= 1'b0;
    end else begin
      window_held <= window_write;
      rtt_held <= rtt_write;
    end
  end

  always_ff @(posedge clk) begin
    window_held_flow <= window_write_flow;
    window_held_data <= window_write_data;
    rtt_held_flow <= rtt_write_flow;
    rtt_held_data <= rtt_write_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tre_mem_128x64 window_macro (
      .clk     (clk),
      .rd_en   (read_enable && (read_flow[0] == bank[0])),
      .rd_addr (read_flow[7:1]),
      .rd_data (window_macro_data[bank]),
      .wr_en   (window_held && (window_held_flow[0] == bank[0])),
      .wr_addr (window_held_flow[7:1]),
      .wr_data (window_held_data),
      .wr_mask ({64{1'b1}})
    );

    tre_mem_128x64 rtt_macro (
      .clk     (clk),
      .rd_en   (read_enable && (read_flow[0] == bank[0])),
      .rd_addr (read_flow[7:1]),
      .rd_data (rtt_macro_data[bank]),
      .wr_en   (rtt_held && (rtt_held_flow[0] == bank[0])),
      .wr_addr (rtt_held_flow[7:1]),
      .wr_data (rtt_held_data),
      .wr_mask ({64{1'b1}})
    );
  end

  // read data registers
  always_ff @(posedge clk) begin
    read_bank <= read_flow[0];
  end

  always_ff @(posedge clk) begin
    window_read_data <= window_macro_data[read_bank];
    rtt_read_data <= rtt_macro_data[read_bank];
  end

endmodule
