// TCP replay engine: ack lanes, release merge, commands, time base and
// the register ring.
// Each reset is synchronized into its own domain and, for the ring
// crossing, into the other one as well.

module tre_engine
  import tre_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        ack0_valid,
  output logic        ack0_ready,
  input  logic [95:0] ack0_data,
  input  logic        ack1_valid,
  output logic        ack1_ready,
  input  logic [95:0] ack1_data,

  output logic        rel_valid,
  output logic [95:0] rel_data,

  input  logic [31:0] timebase,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_side_rst_n;
  logic core_seen_in_ring_n;
  logic ring_seen_in_core_n;
  logic rst;
  logic ring_rst;

  tre_reset_sync core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  tre_reset_sync ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_side_rst_n)
  );

  // The ring node samples its view of the core reset as data in flip-flops
  // that the core reset does not clear, so that view asserts and releases at
  // ring_clk edges only.
  tre_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) core_reset_in_ring (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_seen_in_ring_n)
  );

  tre_reset_sync ring_reset_in_core (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_seen_in_core_n)
  );

  assign rst = !core_rst_n;
  assign ring_rst = !ring_side_rst_n;

  // time base
  logic [LANES-1:0][31:0] now;

  tre_timebase #(
    .LANES (LANES)
  ) time_base (
    .clk      (clk),
    .timebase (timebase),
    .now      (now)
  );

  // commands
  logic [7:0]       command_flow;
  logic [LANES-1:0] command_open;
  logic [LANES-1:0] command_close;
  logic [LANES-1:0] command_flow_busy;
  logic [LANES-1:0] command_flow_open;
  logic             command_error;

  tre_cmd #(
    .LANES (LANES)
  ) commands (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_flow       (cmd_data[CMD_FLOW_LSB +: FLOW_WIDTH]),
    .cmd_opcode     (cmd_data[CMD_OPCODE_LSB +: CMD_OPCODE_WIDTH]),
    .lane_flow      (command_flow),
    .lane_open      (command_open),
    .lane_close     (command_close),
    .lane_flow_busy (command_flow_busy),
    .lane_flow_open (command_flow_open),
    .command_error  (command_error)
  );

  // register ring
  logic        request_toggle;
  logic [7:0]  request_index;
  logic [31:0] request_data;
  logic        request_write;
  logic        request_dropped;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        response_error;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_index;
  logic [31:0] access_data;
  logic        access_dropped;
  logic [31:0] read_data;
  logic        access_error;

  tre_ring_node ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .core_in_reset   (!core_seen_in_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_toggle  (request_toggle),
    .request_index   (request_index),
    .request_data    (request_data),
    .request_write   (request_write),
    .request_dropped (request_dropped),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  tre_ring_bridge ring_bridge (
    .clk             (clk),
    .rst             (rst),
    .ring_in_reset   (!ring_seen_in_core_n),
    .request_toggle  (request_toggle),
    .request_index   (request_index),
    .request_data    (request_data),
    .request_write   (request_write),
    .request_dropped (request_dropped),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_data     (access_data),
    .access_dropped  (access_dropped),
    .read_data       (read_data),
    .access_error    (access_error)
  );

  // configuration and counters
  logic [LANES-1:0][5:0]  lane_events;
  logic [LANES-1:0][15:0] cfg_mss;
  logic [LANES-1:0][19:0] cfg_mss2;
  logic [LANES-1:0][19:0] cfg_mss3;
  logic [LANES-1:0][19:0] cfg_mss4;
  logic [LANES-1:0][27:0] cfg_mss_sq;
  logic [LANES-1:0][19:0] cfg_init_cwnd;
  logic [LANES-1:0][19:0] cfg_init_ssthresh;
  logic [LANES-1:0][3:0]  cfg_rtt_shift;
  logic [LANES-1:0][4:0]  cfg_slot_shift;
  logic [LANES-1:0][2:0][4:0] cfg_slot_shift_pacing;

  tre_regs #(
    .LANES (LANES)
  ) registers (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_data         (access_data),
    .access_dropped      (access_dropped),
    .read_data           (read_data),
    .access_error        (access_error),
    .lane_events         (lane_events),
    .release_event       (rel_valid),
    .command_error_event (command_error),
    .cfg_mss             (cfg_mss),
    .cfg_mss2            (cfg_mss2),
    .cfg_mss3            (cfg_mss3),
    .cfg_mss4            (cfg_mss4),
    .cfg_mss_sq          (cfg_mss_sq),
    .cfg_init_cwnd       (cfg_init_cwnd),
    .cfg_init_ssthresh   (cfg_init_ssthresh),
    .cfg_rtt_shift       (cfg_rtt_shift),
    .cfg_slot_shift      (cfg_slot_shift),
    .cfg_slot_shift_pacing (cfg_slot_shift_pacing)
  );

  // lanes
  logic [1:0]        ack_valid;
  logic [1:0][95:0]  ack_data;
  logic [1:0]        ack_ready;
  logic [1:0]        head_valid;
  logic [1:0][7:0]   head_flow;
  logic [1:0][2:0]   head_segs;
  logic [1:0]        head_retx;
  logic [1:0][31:0]  head_sched_time;
  logic [1:0][31:0]  head_stamp;
  logic [1:0]        head_take;

  assign ack_valid = {ack1_valid, ack0_valid};
  assign ack_data = {ack1_data, ack0_data};
  assign ack0_ready = ack_ready[0];
  assign ack1_ready = ack_ready[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    tre_lane #(
      .LANE (lane)
    ) lane_unit (
      .clk               (clk),
      .rst               (rst),
      .test_mode         (test_mode),
      .ack_valid         (ack_valid[lane]),
      .ack_data          (ack_data[lane]),
      .ack_ready         (ack_ready[lane]),
      .now               (now[lane]),
      .cfg_mss           (cfg_mss[lane]),
      .cfg_mss2          (cfg_mss2[lane]),
      .cfg_mss3          (cfg_mss3[lane]),
      .cfg_mss4          (cfg_mss4[lane]),
      .cfg_mss_sq        (cfg_mss_sq[lane]),
      .cfg_init_cwnd     (cfg_init_cwnd[lane]),
      .cfg_init_ssthresh (cfg_init_ssthresh[lane]),
      .cfg_rtt_shift     (cfg_rtt_shift[lane]),
      .cfg_slot_shift    (cfg_slot_shift[lane]),
      .cfg_slot_shift_pacing (cfg_slot_shift_pacing[lane]),
      .cmd_open          (command_open[lane]),
      .cmd_close         (command_close[lane]),
      .cmd_flow          (command_flow),
      .cmd_flow_busy     (command_flow_busy[lane]),
      .cmd_flow_open     (command_flow_open[lane]),
      .head_valid        (head_valid[lane]),
      .head_flow         (head_flow[lane]),
      .head_segs         (head_segs[lane]),
      .head_retx         (head_retx[lane]),
      .head_sched_time   (head_sched_time[lane]),
      .head_stamp        (head_stamp[lane]),
      .head_take         (head_take[lane]),
      .ev_ack_accepted   (lane_events[lane][COUNT_ACKS]),
      .ev_ack_dropped    (lane_events[lane][COUNT_DROPPED]),
      .ev_grant          (lane_events[lane][COUNT_GRANTS]),
      .ev_retx           (lane_events[lane][COUNT_RETRANSMITS]),
      .ev_clamp          (lane_events[lane][COUNT_CLAMPS]),
      .ev_back_spill     (lane_events[lane][COUNT_BACK_SPILLS])
    );
  end

  // With one lane the second ack port never accepts and the merge sees an
  // empty second head.
  for (genvar lane = LANES; lane < 2; lane++) begin : absent_lane
    assign ack_ready[lane] = 1'b0;
    assign head_valid[lane] = 1'b0;
    assign head_flow[lane] = '0;
    assign head_segs[lane] = '0;
    assign head_retx[lane] = 1'b0;
    assign head_sched_time[lane] = '0;
    assign head_stamp[lane] = '0;
  end

  // release merge
  tre_merge merge (
    .clk              (clk),
    .rst              (rst),
    .head0_valid      (head_valid[0]),
    .head0_flow       (head_flow[0]),
    .head0_segs       (head_segs[0]),
    .head0_retx       (head_retx[0]),
    .head0_sched_time (head_sched_time[0]),
    .head0_stamp      (head_stamp[0]),
    .head0_take       (head_take[0]),
    .head1_valid      (head_valid[1]),
    .head1_flow       (head_flow[1]),
    .head1_segs       (head_segs[1]),
    .head1_retx       (head_retx[1]),
    .head1_sched_time (head_sched_time[1]),
    .head1_stamp      (head_stamp[1]),
    .head1_take       (head_take[1]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data)
  );

endmodule
