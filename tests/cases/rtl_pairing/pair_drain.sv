// The calendar's drain slot with its index and low-half aliases and the registers beside it
module pair_drain (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] now,
  input  logic [4:0]  cfg_slot_shift,
  input  logic [15:0] sch_slot,
  input  logic        sch_valid,
  input  logic [127:0] occupied,
  output logic        insert,
  output logic [6:0]  after_out,
  output logic [6:0]  horizon_out,
  output logic [31:0] drain_start
);

  logic [31:0] drain_slot;
  logic [6:0]  drain_index;
  logic [6:0]  horizon_index;
  logic [6:0]  after_index;
  logic [15:0] drain_low;
  logic [31:0] slot_now;
  logic        calendar_empty;
  logic        advance;
  logic        jump;
  logic        reached;

  assign drain_index = drain_slot[6:0];
  assign drain_low = drain_slot[15:0];
  assign slot_now = now >> cfg_slot_shift;
  assign calendar_empty = !(|occupied);
  assign reached = (sch_slot ^ drain_low) == 16'd0;
  assign insert = sch_valid && !reached;
  assign jump = calendar_empty && !insert;
  assign advance = !occupied[drain_index] && (slot_now != drain_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_slot <= 32'd0;
      horizon_index <= 7'd127;
      after_index <= 7'd1;
    end else if (jump) begin
      drain_slot <= slot_now;
      horizon_index <= slot_now[6:0] - 7'd1;
      after_index <= slot_now[6:0] + 7'd1;
    end else if (advance) begin
      drain_slot <= drain_slot + 32'd1;
      horizon_index <= drain_index;
      after_index <= after_index + 7'd1;
    end
  end

  assign after_out = after_index;
  assign horizon_out = horizon_index;
  assign drain_start = drain_slot << cfg_slot_shift;

endmodule
