// Core side of the register ring crossing.
// A change of the synchronized request toggle means the ring node holds a
// stable request, which is captured and performed on the registers in the
// next cycle. The result is held and the response toggle is flipped once
// for every access performed. A ring reset clears both toggles. A core
// reset only absorbs request toggles as they arrive and holds the response
// toggle, since the ring node would take any change of it as an answer.

module tre_ring_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_reset,

  input  logic        request_toggle,
  input  logic [7:0]  request_index,
  input  logic [31:0] request_data,
  input  logic        request_write,
  input  logic        request_dropped,
  output logic        response_toggle,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_index,
  output logic [31:0] access_data,
  output logic        access_dropped,
  input  logic [31:0] read_data,
  input  logic        access_error
);

  logic request_seen;
  logic request_taken;
  logic start;

  // request toggle from the ring
  tre_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk      (clk),
    .rst      (ring_in_reset),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  assign start = request_seen != request_taken;

  always_ff @(posedge clk) begin
    if (ring_in_reset) begin
      request_taken <= 1'b0;
      access_valid <= 1'b0;
      response_toggle <= 1'b0;
    end else if (rst) begin
      request_taken <= request_seen;
      access_valid <= 1'b0;
    end else begin
      request_taken <= request_seen;
      access_valid <= start;
      if (access_valid) begin
        response_toggle <= !response_toggle;
      end
    end
  end

  // held request, stable in the ring domain while the toggles differ
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_index <= request_index;
      access_data <= request_data;
      access_dropped <= request_dropped;
    end
  end

  // held response, a write echoes its data
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_data <= access_write ? access_data : read_data;
      response_error <= access_error;
    end
  end

endmodule
