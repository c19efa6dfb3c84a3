// Register ring node on ring_clk.
// Frames pass with one cycle of delay. A request with hop count 0 is taken
// off the ring and handed to the core with a request toggle, and the answer
// goes out in the next empty slot. While the core is in reset the node
// answers with status 3 itself.
//
// An access completes when the core's response toggle changes after the
// request started. Only the ring reset clears the two toggles. The core side
// holds its response toggle through a core reset, because it sees that reset
// before we do, and a cleared toggle would look like the answer to every
// second access.

module tre_ring_node
  import tre_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_in_reset,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        request_toggle,
  output logic [7:0]  request_index,
  output logic [31:0] request_data,
  output logic        request_write,
  output logic        request_dropped,
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        response_seen;
  logic        response_expected;

  logic [1:0]  in_kind;
  logic [5:0]  in_hop;
  logic [7:0]  in_index;
  logic [31:0] in_data;
  logic        in_request;
  logic        in_local;

  logic        waiting;
  logic        reply_pending;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  logic        dropped;
  logic        busy;
  logic        start;
  logic        complete;
  logic        cut_off;

  // response toggle from the core
  tre_sync #(
    .WIDTH (1)
  ) response_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (response_toggle),
    .sync_out (response_seen)
  );

  // frame fields
  assign in_kind = ring_in_data[FRAME_KIND_LSB +: 2];
  assign in_hop = ring_in_data[FRAME_HOP_LSB +: FRAME_HOP_WIDTH];
  assign in_index = ring_in_data[FRAME_INDEX_LSB +: REG_INDEX_WIDTH];
  assign in_data = ring_in_data[FRAME_DATA_LSB +: REG_DATA_WIDTH];
  assign in_request = ring_in_valid && (in_kind == KIND_READ || in_kind == KIND_WRITE);
  assign in_local = in_request && (in_hop == '0);

  // access control
  assign busy = waiting || reply_pending;
  assign start = in_local && !core_in_reset && !busy;
  assign complete = waiting && !ring_rst && !core_in_reset && (response_seen == response_expected);
  assign cut_off = waiting && core_in_reset;

  // held request
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      response_expected <= !response_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_index <= '0;
      request_data <= '0;
      request_write <= 1'b0;
      request_dropped <= 1'b0;
    end else if (start) begin
      request_index <= in_index;
      request_data <= in_data;
      request_write <= (in_kind == KIND_WRITE);
      request_dropped <= dropped;
    end
  end

  // A dropped access stays flagged until a later request carries the flag
  // into the core and completes.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      dropped <= 1'b0;
    end else if (cut_off) begin
      dropped <= 1'b1;
    end else if (complete) begin
      dropped <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      waiting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end else if (complete || cut_off) begin
      waiting <= 1'b0;
    end
  end

  // pending response
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reply_pending <= 1'b0;
    end else if (complete || cut_off) begin
      reply_pending <= 1'b1;
    end else if (!ring_in_valid) begin
      reply_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete) begin
      reply_status <= response_error ? STATUS_ERROR : STATUS_OK;
      reply_data <= response_data;
    end else if (cut_off) begin
      reply_status <= STATUS_RESET;
      reply_data <= request_data;
    end
  end

  // The output register is cleared as soon as the ring reset is asserted,
  // so the node sends nothing from that moment on.
  always_ff @(posedge ring_clk or posedge ring_rst) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (in_local && core_in_reset) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {KIND_RESPONSE, STATUS_RESET, 4'd0, in_index, in_data};
    end else if (in_local && busy) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {KIND_RESPONSE, STATUS_BUSY, 4'd0, in_index, in_data};
    end else if (in_local) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (in_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {in_kind, in_hop - 6'd1, in_index, in_data};
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (reply_pending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {KIND_RESPONSE, reply_status, 4'd0, request_index, reply_data};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
