// Per-flow flags of one lane in flip-flops
//
// Each of the 256 flows of a lane keeps its open, new, pending, grant size,
// retransmit, spare room, stale, age and regrant flags here. Commands, the
// lookup, the grant stage, the pacing stage and the pop side all update the
// flags by flow index; reads are plain 256:1 selects used one stage ahead of
// the logic that needs them. A scan over groups of eight flows offers the
// next flow waiting for a regrant pass.

module tre_flow_flags (
  input  logic       clk,
  input  logic       rst,

  // commands
  input  logic       cmd_open,
  input  logic       cmd_close,
  input  logic [7:0] cmd_flow,
  output logic       cmd_flow_open,

  // lookup, read for both candidate flows
  input  logic [7:0] capture_flow,
  output logic       capture_open,
  output logic       capture_new,
  output logic       regrant_open,
  output logic       regrant_new,
  output logic       regrant_still,
  input  logic [7:0] lookup_flow,
  input  logic       lookup_clear_new,
  input  logic       lookup_clear_regrant,

  // grant state read
  input  logic [7:0] view_pending_flow,
  input  logic [7:0] view_gsize_flow,
  input  logic [7:0] view_flow,
  output logic       view_pending,
  output logic [2:0] view_gsize,
  output logic [2:0] view_spare,
  output logic       view_stale,

  // grant write
  input  logic       grant_write,
  input  logic [7:0] grant_write_flow,
  input  logic       grant_write_new,
  input  logic [2:0] grant_write_gsize,
  input  logic       grant_write_retx,
  input  logic       grant_write_mark_retx,
  input  logic [2:0] grant_write_spare,

  // pacing read and write
  input  logic [7:0] pace_read_flow,
  output logic [1:0] pace_read_age,
  input  logic       pace_write,
  input  logic [7:0] pace_write_flow,
  input  logic       pace_write_stale,
  input  logic       pace_write_age_clear,
  input  logic       age_advance,

  // pop side, by source
  input  logic       due_take,
  input  logic [7:0] due_flow,
  input  logic       cal_take,
  input  logic       cal_dead,
  input  logic [7:0] cal_flow,
  input  logic [7:0] pop_flow,
  output logic [2:0] pop_gsize,
  output logic       pop_retx,

  // regrant candidate
  output logic       regrant_valid,
  output logic [7:0] regrant_flow
);

  localparam int FLOWS = 256;

  logic [FLOWS-1:0] open;
  logic [FLOWS-1:0] fresh;
  logic [FLOWS-1:0] pending;
  logic [FLOWS-1:0] retx;
  logic [FLOWS-1:0] stale;
  logic [FLOWS-1:0] regrant;
  logic [2:0]       gsize [FLOWS];
  logic [2:0]       spare [FLOWS];
  logic [1:0]       age [FLOWS];

  logic [FLOWS-1:0] open_hit;
  logic [FLOWS-1:0] close_hit;
  logic [FLOWS-1:0] pop_hit;
  logic [FLOWS-1:0] grant_hit;
  logic [FLOWS-1:0] lookup_hit;
  logic [FLOWS-1:0] pace_hit;

  // one-hot decodes
  logic [FLOWS-1:0] cmd_hit;
  logic [FLOWS-1:0] due_select;
  logic [FLOWS-1:0] cal_select;
  logic [FLOWS-1:0] grant_select;
  logic [FLOWS-1:0] pace_select;

  tre_flow_decode cmd_decode (
    .flow   (cmd_flow),
    .select (cmd_hit)
  );

  // A pop is decoded from each source, so the decode does not wait for the
  // pop side's source choice.
  tre_flow_decode due_decode (
    .flow   (due_flow),
    .select (due_select)
  );

  tre_flow_decode cal_decode (
    .flow   (cal_flow),
    .select (cal_select)
  );

  tre_flow_decode grant_decode (
    .flow   (grant_write_flow),
    .select (grant_select)
  );

  tre_flow_decode lookup_decode (
    .flow   (lookup_flow),
    .select (lookup_hit)
  );

  tre_flow_decode pace_decode (
    .flow   (pace_write_flow),
    .select (pace_select)
  );

  assign open_hit = cmd_hit & {FLOWS{cmd_open}};
  assign close_hit = cmd_hit & {FLOWS{cmd_close}};
  assign pop_hit = (due_select & {FLOWS{due_take}}) | (cal_select & {FLOWS{cal_take && !cal_dead}});
  assign grant_hit = grant_select & open & {FLOWS{grant_write}};
  assign pace_hit = pace_select & {FLOWS{pace_write}};

  // connection flags
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      fresh <= '0;
      regrant <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (close_hit[flow]) begin
          open[flow] <= 1'b0;
          fresh[flow] <= 1'b0;
          regrant[flow] <= 1'b0;
        end else if (open_hit[flow]) begin
          open[flow] <= 1'b1;
          fresh[flow] <= 1'b1;
          regrant[flow] <= 1'b0;
        end else begin
          if (lookup_hit[flow] && lookup_clear_new) begin
            fresh[flow] <= 1'b0;
          end
          if (pop_hit[flow]) begin
            regrant[flow] <= 1'b1;
          end else if (lookup_hit[flow] && lookup_clear_regrant) begin
            regrant[flow] <= 1'b0;
          end
        end
      end
    end
  end

  // grant flags
  // A pop wins over a retransmit mark in the same cycle because the pop has
  // already read the old retransmit bit into its descriptor.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      retx <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (close_hit[flow]) begin
          pending[flow] <= 1'b0;
          retx[flow] <= 1'b0;
        end else if (open_hit[flow]) begin
          pending[flow] <= 1'b1;
          retx[flow] <= 1'b0;
        end else if (pop_hit[flow]) begin
          pending[flow] <= 1'b0;
          retx[flow] <= 1'b0;
        end else if (grant_hit[flow] && grant_write_new) begin
          pending[flow] <= 1'b1;
          retx[flow] <= grant_write_retx;
        end else if (grant_hit[flow] && grant_write_mark_retx) begin
          retx[flow] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (open_hit[flow]) begin
        gsize[flow] <= 3'd1;
        spare[flow] <= 3'd0;
      end else if (grant_hit[flow]) begin
        if (grant_write_new) begin
          gsize[flow] <= grant_write_gsize;
        end
        spare[flow] <= grant_write_spare;
      end
    end
  end

  // next-send flags
  // The age counts 0, 1 and 3 only, which saves the adder per flow. Age 2
  // never shows, and only its upper bit is used.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        age[flow] <= 2'd0;
      end
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (open_hit[flow]) begin
          stale[flow] <= 1'b0;
        end else if (pace_hit[flow]) begin
          stale[flow] <= pace_write_stale;
        end
        if (pace_hit[flow] && pace_write_age_clear) begin
          age[flow] <= 2'd0;
        end else if (age_advance) begin
          age[flow] <= {age[flow][0], 1'b1};
        end
      end
    end
  end

  // reads
  assign cmd_flow_open = open[cmd_flow];
  assign capture_open = open[capture_flow];
  assign capture_new = fresh[capture_flow];
  assign regrant_open = open[regrant_flow];
  assign regrant_new = fresh[regrant_flow];
  assign regrant_still = regrant[regrant_flow];
  assign view_pending = pending[view_pending_flow];
  assign view_gsize = gsize[view_gsize_flow];
  assign view_spare = spare[view_flow];
  assign view_stale = stale[view_flow];
  assign pace_read_age = age[pace_read_flow];
  assign pop_gsize = gsize[pop_flow];

  // A retransmit mark written in the pop cycle belongs to the popped grant.
  assign pop_retx = retx[pop_flow] || (grant_write && grant_write_mark_retx && (grant_write_flow == pop_flow));

  // regrant scan
  // A pointer walks the flags eight flows a cycle and registers the first
  // flow found in its group. The pick may be stale by the time it is used,
  // so the lookup checks the flag again.
  logic [4:0] scan_group;
  logic [7:0] scan_bits;
  logic       scan_found;
  logic [2:0] scan_index;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      scan_bits[index] = regrant[{scan_group, index[2:0]}] && !(lookup_hit[{scan_group, index[2:0]}] && lookup_clear_regrant);
    end
  end

  always_comb begin
    scan_found = 1'b0;
    scan_index = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (scan_bits[index]) begin
        scan_found = 1'b1;
        scan_index = index[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group <= 5'd0;
      regrant_valid <= 1'b0;
      regrant_flow <= 8'd0;
    end else begin
      if (!scan_found) begin
        scan_group <= scan_group + 5'd1;
      end
      regrant_valid <= scan_found;
      regrant_flow <= {scan_group, scan_index};
    end
  end

endmodule
