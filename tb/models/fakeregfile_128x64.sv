// Simulation model of the 128 x 64 register file macro (kit pin names)

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        collision;

  assign collision = wen_in && (waddr_in == raddr_in);

  // read port
  // A read of the word being written returns X. Two-state simulators turn
  // the X into a constant, so the old word is also inverted to keep a
  // missing bypass visible there.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= ~memory[raddr_in] ^ 64'bx;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
