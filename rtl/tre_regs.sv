// Configuration registers and event counters.
// The ring bridge makes one access at a time. A change of configuration is
// handed to every lane at once through a copy register per lane, placed
// near that lane; an MSS write first forms MSS x 3 and MSS squared (shift
// and add, one bit per cycle), so the copies update about 16 cycles later.
// Configuration and counters sit behind clock gates.

module tre_regs
  import tre_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [7:0]            access_index,
  input  logic [31:0]           access_data,
  input  logic                  access_dropped,
  output logic [31:0]           read_data,
  output logic                  access_error,

  input  logic [LANES-1:0][5:0] lane_events,
  input  logic                  release_event,
  input  logic                  command_error_event,

  output logic [LANES-1:0][15:0] cfg_mss,
  output logic [LANES-1:0][19:0] cfg_mss2,
  output logic [LANES-1:0][19:0] cfg_mss3,
  output logic [LANES-1:0][19:0] cfg_mss4,
  output logic [LANES-1:0][27:0] cfg_mss_sq,
  output logic [LANES-1:0][19:0] cfg_init_cwnd,
  output logic [LANES-1:0][19:0] cfg_init_ssthresh,
  output logic [LANES-1:0][3:0]  cfg_rtt_shift,
  output logic [LANES-1:0][4:0]  cfg_slot_shift,
  output logic [LANES-1:0][2:0][4:0] cfg_slot_shift_pacing
);

  localparam int COUNTERS = LANES * LANE_COUNTER_COUNT + 2;
  localparam int RELEASE_COUNTER = LANES * LANE_COUNTER_COUNT;
  localparam int COMMAND_ERROR_COUNTER = RELEASE_COUNTER + 1;
  localparam logic [13:0] MSS_RESET_BITS = MSS_RESET[13:0];
  localparam logic [15:0] MSS_TRIPLE_RESET = 16'(3 * MSS_RESET);
  localparam logic [27:0] MSS_SQ_RESET = 28'(MSS_RESET * MSS_RESET);

  // access decode
  logic        write;
  logic        write_mss;
  logic        write_init_cwnd;
  logic        write_init_ssthresh;
  logic        write_rtt_shift;
  logic        write_slot_shift;
  logic        write_status;
  logic        lane_counter_index;
  logic        counter_lane;
  logic [2:0]  counter_offset;
  logic        known;
  logic        writable;

  assign write = access_valid && access_write;
  assign write_mss = write && (access_index == REG_MSS);
  assign write_init_cwnd = write && (access_index == REG_INIT_CWND);
  assign write_init_ssthresh = write && (access_index == REG_INIT_SSTHRESH);
  assign write_rtt_shift = write && (access_index == REG_RTT_SHIFT);
  assign write_slot_shift = write && (access_index == REG_SLOT_SHIFT);
  assign write_status = write && (access_index == REG_STATUS);

  // lane counters: 0x10 + lane * 8 + offset
  assign counter_lane = access_index[3];
  assign counter_offset = access_index[2:0];
  assign lane_counter_index = (access_index[7:4] == REG_LANE_COUNTERS[7:4])
                           && (counter_offset < 3'(LANE_COUNTER_COUNT));

  always_comb begin
    case (access_index)
      REG_MSS,
      REG_INIT_CWND,
      REG_INIT_SSTHRESH,
      REG_RTT_SHIFT,
      REG_SLOT_SHIFT,
      REG_STATUS: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  always_comb begin
    case (access_index)
      REG_ID,
      REG_MSS,
      REG_INIT_CWND,
      REG_INIT_SSTHRESH,
      REG_RTT_SHIFT,
      REG_SLOT_SHIFT,
      REG_STATUS,
      REG_RELEASES,
      REG_COMMAND_ERRORS: known = 1'b1;
      default: known = lane_counter_index;
    endcase
  end

  assign access_error = !known || (access_write && !writable);

  // configuration clock
  logic config_clk;
  logic config_enable;
  logic square_active;
  logic publish;

  assign config_enable = rst || access_valid || square_active || publish;

  tre_clock_gate config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // configuration registers
  logic [13:0] mss;
  logic [13:0] mss_clamped;
  logic [19:0] init_cwnd;
  logic [19:0] init_ssthresh;
  logic [3:0]  rtt_shift;
  logic [4:0]  slot_shift;
  logic [4:0]  slot_shift_clamped;
  logic        status_dropped;

  always_comb begin
    if (access_data[15:0] < MSS_MIN) begin
      mss_clamped = MSS_MIN[13:0];
    end else if (access_data[15:0] > MSS_MAX) begin
      mss_clamped = MSS_MAX[13:0];
    end else begin
      mss_clamped = access_data[13:0];
    end
  end

  assign slot_shift_clamped = (access_data[4:0] > SLOT_SHIFT_MAX) ? SLOT_SHIFT_MAX : access_data[4:0];

  always_ff @(posedge config_clk) begin
    if (rst) begin
      mss <= MSS_RESET_BITS;
      init_cwnd <= INIT_CWND_RESET;
      init_ssthresh <= INIT_SSTHRESH_RESET;
      rtt_shift <= RTT_SHIFT_RESET;
      slot_shift <= SLOT_SHIFT_RESET;
    end else begin
      if (write_mss) begin
        mss <= mss_clamped;
      end
      if (write_init_cwnd) begin
        init_cwnd <= access_data[19:0];
      end
      if (write_init_ssthresh) begin
        init_ssthresh <= access_data[19:0];
      end
      if (write_rtt_shift) begin
        rtt_shift <= access_data[3:0];
      end
      if (write_slot_shift) begin
        slot_shift <= slot_shift_clamped;
      end
    end
  end

  // A dropped ring access is reported with the next access, so the flag is
  // set before that access reads or clears it.
  always_ff @(posedge config_clk) begin
    if (rst) begin
      status_dropped <= 1'b0;
    end else if (write_status && access_data[0]) begin
      status_dropped <= 1'b0;
    end else if (access_valid && access_dropped) begin
      status_dropped <= 1'b1;
    end
  end

  // MSS multiples
  logic [3:0]  square_step;
  logic [27:0] square_sum;
  logic [15:0] mss_triple;
  logic        square_bit;
  logic        square_last;

  assign square_bit = mss[4'd13 - square_step];
  assign square_last = (square_step == 4'd13);

  always_ff @(posedge config_clk) begin
    if (rst) begin
      square_active <= 1'b0;
      square_step <= '0;
      square_sum <= MSS_SQ_RESET;
      mss_triple <= MSS_TRIPLE_RESET;
    end else if (write_mss) begin
      square_active <= 1'b1;
      square_step <= '0;
      square_sum <= '0;
    end else if (square_active) begin
      square_active <= !square_last;
      square_step <= square_step + 4'd1;
      square_sum <= {square_sum[26:0], 1'b0} + (square_bit ? {14'd0, mss} : 28'd0);
      mss_triple <= {1'b0, mss, 1'b0} + {2'b0, mss};
    end
  end

  logic write_other;

  assign write_other = write_init_cwnd || write_init_ssthresh || write_rtt_shift || write_slot_shift;

  always_ff @(posedge config_clk) begin
    if (rst) begin
      publish <= 1'b0;
    end else begin
      publish <= (square_active && square_last) || (write_other && !square_active);
    end
  end

  // lane copies
  for (genvar lane = 0; lane < LANES; lane++) begin : copy
    logic        copy_clk;
    logic [13:0] mss_copy;
    logic [15:0] mss_triple_copy;
    logic [27:0] mss_square_copy;
    logic [19:0] init_cwnd_copy;
    logic [19:0] init_ssthresh_copy;
    logic [3:0]  rtt_shift_copy;
    logic [4:0]  slot_shift_copy;
    logic [4:0]  slot_shift_now_copy;
    logic [4:0]  slot_shift_own_copy;
    logic [4:0]  slot_shift_ahead_copy;

    tre_clock_gate copy_gate (
      .clk         (clk),
      .enable      (rst || publish),
      .test_enable (test_mode),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (rst) begin
        mss_copy <= MSS_RESET_BITS;
        mss_triple_copy <= MSS_TRIPLE_RESET;
        mss_square_copy <= MSS_SQ_RESET;
        init_cwnd_copy <= INIT_CWND_RESET;
        init_ssthresh_copy <= INIT_SSTHRESH_RESET;
        rtt_shift_copy <= RTT_SHIFT_RESET;
        slot_shift_copy <= SLOT_SHIFT_RESET;
        slot_shift_now_copy <= SLOT_SHIFT_RESET;
        slot_shift_own_copy <= SLOT_SHIFT_RESET;
        slot_shift_ahead_copy <= SLOT_SHIFT_RESET;
      end else begin
        mss_copy <= mss;
        mss_triple_copy <= mss_triple;
        mss_square_copy <= square_sum;
        init_cwnd_copy <= init_cwnd;
        init_ssthresh_copy <= init_ssthresh;
        rtt_shift_copy <= rtt_shift;
        slot_shift_copy <= slot_shift;

        // The pacing takes the slot width into five shifters, so it gets
        // three copies of its own. Outside reset the gated clock runs only
        // with publish set, so every term below loads slot_shift, and the
        // terms differ only when publish is clear to keep synthesis from
        // merging the copies.
        slot_shift_now_copy <= slot_shift & {5{publish}};
        slot_shift_own_copy <= slot_shift | {5{!publish}};
        slot_shift_ahead_copy <= slot_shift ^ {5{!publish}};
      end
    end

    // The pacing copies must equal the calendar's.
    always_ff @(posedge clk) begin
      if (!rst) begin
        pacing_shift_equals_copy: assert ((slot_shift_now_copy == slot_shift_copy) && (slot_shift_own_copy == slot_shift_copy) && (slot_shift_ahead_copy == slot_shift_copy));
      end
    end

    assign cfg_mss[lane] = {2'b0, mss_copy};
    assign cfg_mss2[lane] = {5'b0, mss_copy, 1'b0};
    assign cfg_mss3[lane] = {4'b0, mss_triple_copy};
    assign cfg_mss4[lane] = {4'b0, mss_copy, 2'b0};
    assign cfg_mss_sq[lane] = mss_square_copy;
    assign cfg_init_cwnd[lane] = init_cwnd_copy;
    assign cfg_init_ssthresh[lane] = init_ssthresh_copy;
    assign cfg_rtt_shift[lane] = rtt_shift_copy;
    assign cfg_slot_shift[lane] = slot_shift_copy;
    assign cfg_slot_shift_pacing[lane] = {slot_shift_ahead_copy, slot_shift_own_copy, slot_shift_now_copy};
  end

  // event counters
  logic [COUNTERS-1:0]                    events;
  logic [COUNTERS-1:0]                    events_registered;
  logic [COUNTERS-1:0][COUNTER_WIDTH-1:0] counters;

  assign events = {command_error_event, release_event, lane_events};

  // Events are registered here so that the counters can sit beside the
  // ring bridge, far from the lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      events_registered <= '0;
    end else begin
      events_registered <= events;
    end
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : count
    logic counter_clk;

    tre_clock_gate counter_gate (
      .clk         (clk),
      .enable      (rst || events_registered[counter]),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    logic [COUNTER_WIDTH-1:0] value;

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign counters[counter] = value;
  end

  // read data
  logic [31:0] lane_counter_value;

  always_comb begin
    lane_counter_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < LANE_COUNTER_COUNT; offset++) begin
        if (counter_lane == 1'(lane) && counter_offset == 3'(offset)) begin
          lane_counter_value = counters[lane * LANE_COUNTER_COUNT + offset];
        end
      end
    end
  end

  always_comb begin
    case (access_index)
      REG_ID: read_data = ID_VALUE;
      REG_MSS: read_data = {18'd0, mss};
      REG_INIT_CWND: read_data = {12'd0, init_cwnd};
      REG_INIT_SSTHRESH: read_data = {12'd0, init_ssthresh};
      REG_RTT_SHIFT: read_data = {28'd0, rtt_shift};
      REG_SLOT_SHIFT: read_data = {27'd0, slot_shift};
      REG_STATUS: read_data = {31'd0, status_dropped || access_dropped};
      REG_RELEASES: read_data = counters[RELEASE_COUNTER];
      REG_COMMAND_ERRORS: read_data = counters[COMMAND_ERROR_COUNTER];
      default: read_data = lane_counter_index ? lane_counter_value : 32'd0;
    endcase
  end

endmodule
