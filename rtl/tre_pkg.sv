// Shared widths, word layouts and register map of the replay engine

package tre_pkg;

  // sizes
  localparam int FLOW_WIDTH = 9;
  localparam int LANE_FLOW_WIDTH = 8;
  localparam int SEQ_WIDTH = 20;
  localparam int TIME_WIDTH = 32;
  localparam int ACK_WIDTH = 96;
  localparam int DESC_WIDTH = 96;
  localparam int CMD_WIDTH = 64;
  localparam int MSS_WIDTH = 16;
  localparam int MSS_SQ_WIDTH = 28;
  localparam int RTT_SHIFT_WIDTH = 4;
  localparam int SLOT_SHIFT_WIDTH = 5;
  localparam int COUNTER_WIDTH = 32;

  // ack word
  localparam int ACK_FLOW_LSB = 0;
  localparam int ACK_LANE_BIT = 8;
  localparam int ACK_ECE_BIT = 9;
  localparam int ACK_DUP_BIT = 10;
  localparam int ACK_SEQ_LSB = 32;
  localparam int ACK_ECHO_LSB = 64;

  // release descriptor
  localparam int DESC_FLOW_LSB = 0;
  localparam int DESC_SEGS_LSB = 9;
  localparam int DESC_SEGS_WIDTH = 3;
  localparam int DESC_RETX_BIT = 12;
  localparam int DESC_LANE_BIT = 13;
  localparam int DESC_SEQ_LSB = 16;
  localparam int DESC_SEQ_WIDTH = 16;
  localparam int DESC_STAMP_LSB = 32;
  localparam int DESC_SLOT_TIME_LSB = 64;

  // command word
  localparam int CMD_FLOW_LSB = 0;
  localparam int CMD_OPCODE_LSB = 12;
  localparam int CMD_OPCODE_WIDTH = 2;
  localparam logic [1:0] CMD_OPEN = 2'd1;
  localparam logic [1:0] CMD_CLOSE = 2'd2;

  // window word
  localparam int WINDOW_CWND_LSB = 0;
  localparam int WINDOW_SSTHRESH_LSB = 20;
  localparam int WINDOW_SEND_END_LSB = 40;
  localparam int WINDOW_PHASE_LSB = 60;
  localparam int WINDOW_DUPCNT_LSB = 62;
  localparam logic [1:0] PHASE_OPEN = 2'd0;
  localparam logic [1:0] PHASE_RECOVERY = 2'd1;
  localparam logic [1:0] PHASE_CWR = 2'd2;

  // RTT and pacing word
  localparam int RTT_SRTT_LSB = 0;
  localparam int RTT_RTTVAR_LSB = 16;
  localparam int RTT_NEXT_SEND_LSB = 32;

  // Outside OPEN the next-send field holds the recover point above a 12-bit slot number.
  localparam int RTT_SLOT_LSB = 32;
  localparam int RTT_SLOT_WIDTH = 12;
  localparam int RTT_RECOVER_LSB = 44;

  // calendar word
  localparam int CALENDAR_SLOTS = 128;
  localparam int SLOT_ENTRIES = 6;
  localparam int ENTRY_WIDTH = 8;

  // ring frame
  localparam int FRAME_WIDTH = 48;
  localparam int FRAME_DATA_LSB = 0;
  localparam int FRAME_INDEX_LSB = 32;
  localparam int FRAME_HOP_LSB = 40;
  localparam int FRAME_HOP_WIDTH = 6;
  localparam int FRAME_STATUS_LSB = 44;
  localparam int FRAME_KIND_LSB = 46;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd3;

  // register indices
  localparam int REG_INDEX_WIDTH = 8;
  localparam int REG_DATA_WIDTH = 32;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MSS = 8'h01;
  localparam logic [7:0] REG_INIT_CWND = 8'h02;
  localparam logic [7:0] REG_INIT_SSTHRESH = 8'h03;
  localparam logic [7:0] REG_RTT_SHIFT = 8'h04;
  localparam logic [7:0] REG_SLOT_SHIFT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_LANE_COUNTERS = 8'h10;
  localparam logic [7:0] REG_RELEASES = 8'h20;
  localparam logic [7:0] REG_COMMAND_ERRORS = 8'h21;

  // lane counter offsets (index = REG_LANE_COUNTERS + lane * 8 + offset)
  localparam int LANE_COUNTER_STRIDE = 8;
  localparam int LANE_COUNTER_COUNT = 6;
  localparam int COUNT_ACKS = 0;
  localparam int COUNT_DROPPED = 1;
  localparam int COUNT_GRANTS = 2;
  localparam int COUNT_CLAMPS = 3;
  localparam int COUNT_BACK_SPILLS = 4;
  localparam int COUNT_RETRANSMITS = 5;

  // register values
  localparam logic [31:0] ID_VALUE = 32'h5452_4501;
  localparam logic [15:0] MSS_RESET = 16'd1448;
  localparam logic [15:0] MSS_MIN = 16'd64;
  localparam logic [15:0] MSS_MAX = 16'd16383;
  localparam logic [19:0] INIT_CWND_RESET = 20'd14480;
  localparam logic [19:0] INIT_SSTHRESH_RESET = 20'hF_FFFF;
  localparam logic [3:0] RTT_SHIFT_RESET = 4'd10;
  localparam logic [4:0] SLOT_SHIFT_RESET = 5'd8;
  localparam logic [4:0] SLOT_SHIFT_MAX = 5'd20;

endpackage
