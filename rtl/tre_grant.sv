// Grant decision for one ack or regrant pass
//
// Window room is the updated window minus the flight of released data,
// rounded down to whole segments by comparing the window against the flight
// plus each multiple of the segment size, formed a cycle ahead. A flow holds at most one waiting grant, so an ack that finds
// one only marks it for retransmission and records its spare room.

module tre_grant (
  input  logic        open,
  input  logic        pass,
  input  logic [19:0] window,
  input  logic        pending,
  input  logic [2:0]  pending_gsize,
  input  logic [2:0]  spare,
  input  logic        retx_request,
  input  logic [20:0] threshold [1:8],
  output logic        granted,
  output logic [2:0]  segs,
  output logic        retx,
  output logic        mark_retx,
  output logic [2:0]  spare_next
);

  logic [3:0]  room_segs;
  logic [3:0]  left_after_pending;
  logic [3:0]  left_after_grant;
  logic [2:0]  fit;

  // whole segments of room, up to eight
  always_comb begin
    room_segs = 4'd0;
    for (int count = 1; count <= 8; count++) begin
      if ({1'b0, window} >= threshold[count]) begin
        room_segs = 4'(count);
      end
    end
  end

  assign fit = (room_segs > 4'd4) ? 3'd4 : room_segs[2:0];
  assign left_after_grant = room_segs - {1'b0, fit};
  assign left_after_pending = (room_segs > {1'b0, pending_gsize}) ? room_segs - {1'b0, pending_gsize} : 4'd0;

  always_comb begin
    granted = 1'b0;
    segs = 3'd0;
    retx = 1'b0;
    mark_retx = 1'b0;
    spare_next = spare;
    if (open) begin
      if (pass) begin
        if (!pending) begin
          segs = spare;
          granted = spare != 3'd0;
          spare_next = 3'd0;
        end
      end else if (pending) begin
        mark_retx = retx_request;
        spare_next = (left_after_pending > 4'd4) ? 3'd4 : left_after_pending[2:0];
      end else begin
        segs = fit;
        granted = (fit != 3'd0) || retx_request;
        retx = retx_request;
        spare_next = left_after_grant[2:0];
      end
    end
  end

endmodule
