// West-edge ack port register

module tre_ack_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        ack_valid,
  input  logic [95:0] ack_data,
  output logic        ack_ready,
  input  logic [31:0] now,
  output logic        capture_valid,
  output logic [8:0]  capture_flow,
  output logic        capture_ece,
  output logic        capture_dup,
  output logic [19:0] capture_sequence,
  output logic [31:0] capture_echo,
  output logic [31:0] capture_now
);

  // Ready is cleared as soon as the reset is asserted, so that no ack is
  // taken on a clock edge inside the reset. It rises with cmd_ready.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_ready <= 1'b0;
    end else begin
      ack_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= ack_valid && ack_ready;
    end
  end

  // port data
  always_ff @(posedge clk) begin
    capture_flow <= ack_data[8:0];
    capture_ece <= ack_data[9];
    capture_dup <= ack_data[10];
    capture_sequence <= ack_data[51:32];
    capture_echo <= ack_data[95:64];
    capture_now <= now;
  end

endmodule
