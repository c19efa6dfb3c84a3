// Clock tree check layout: port and inner registers on two clocks, each behind one clock buffer
module clock_tree_case (clk, ring_clk, ack0_valid, ack0_data, ack1_valid, ack1_data, timebase, cmd_valid, cmd_data,
  ring_in_valid, ring_in_data, ack0_ready, ack1_ready, rel_valid, rel_data, cmd_ready, ring_out_valid, ring_out_data);
 input clk;
 input ring_clk;
 input ack0_valid;
 input [0:0] ack0_data;
 input ack1_valid;
 input [0:0] ack1_data;
 input [0:0] timebase;
 input cmd_valid;
 input [0:0] cmd_data;
 input ring_in_valid;
 input [0:0] ring_in_data;
 output ack0_ready;
 output ack1_ready;
 output rel_valid;
 output [0:0] rel_data;
 output cmd_ready;
 output ring_out_valid;
 output [0:0] ring_out_data;

 wire core_clock;
 wire ring_clock;
 wire low;
 wire ack0_valid_q;
 wire ack0_data_q;
 wire ack1_valid_q;
 wire ack1_data_q;
 wire timebase_q;
 wire cmd_valid_q;
 wire cmd_data_q;
 wire stage_ack0_valid;
 wire stage_ack1_valid;
 wire stage_timebase;
 wire stage_cmd_valid;
 wire stage_cmd_data;
 wire ring_in_valid_q;
 wire ring_in_data_q;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 BUFx4f_ASAP7_75t_R core_clock_buffer (.A(clk), .Y(core_clock));
 BUFx4f_ASAP7_75t_R ring_clock_buffer (.A(ring_clk), .Y(ring_clock));

 // Input registers
 SDFHx1_ASAP7_75t_R ack0_valid_reg (.CLK(core_clock), .D(ack0_valid), .SE(low), .SI(low), .QN(ack0_valid_q));
 SDFHx1_ASAP7_75t_R ack0_data_reg (.CLK(core_clock), .D(ack0_data[0]), .SE(low), .SI(low), .QN(ack0_data_q));
 SDFHx1_ASAP7_75t_R ack1_valid_reg (.CLK(core_clock), .D(ack1_valid), .SE(low), .SI(low), .QN(ack1_valid_q));
 SDFHx1_ASAP7_75t_R ack1_data_reg (.CLK(core_clock), .D(ack1_data[0]), .SE(low), .SI(low), .QN(ack1_data_q));
 SDFHx1_ASAP7_75t_R timebase_reg (.CLK(core_clock), .D(timebase[0]), .SE(low), .SI(low), .QN(timebase_q));
 SDFHx1_ASAP7_75t_R cmd_valid_reg (.CLK(core_clock), .D(cmd_valid), .SE(low), .SI(low), .QN(cmd_valid_q));
 SDFHx1_ASAP7_75t_R cmd_data_reg (.CLK(core_clock), .D(cmd_data[0]), .SE(low), .SI(low), .QN(cmd_data_q));

 // Inner registers
 SDFHx1_ASAP7_75t_R stage_ack0_valid_reg (.CLK(core_clock), .D(ack0_valid_q), .SE(low), .SI(low), .QN(stage_ack0_valid));
 SDFHx1_ASAP7_75t_R stage_ack1_valid_reg (.CLK(core_clock), .D(ack1_valid_q), .SE(low), .SI(low), .QN(stage_ack1_valid));
 SDFHx1_ASAP7_75t_R stage_timebase_reg (.CLK(core_clock), .D(timebase_q), .SE(low), .SI(low), .QN(stage_timebase));
 SDFHx1_ASAP7_75t_R stage_cmd_valid_reg (.CLK(core_clock), .D(cmd_valid_q), .SE(low), .SI(low), .QN(stage_cmd_valid));
 SDFHx1_ASAP7_75t_R stage_cmd_data_reg (.CLK(core_clock), .D(cmd_data_q), .SE(low), .SI(low), .QN(stage_cmd_data));

 // Output registers
 SDFHx1_ASAP7_75t_R ack0_ready_reg (.CLK(core_clock), .D(stage_ack0_valid), .SE(low), .SI(low), .QN(ack0_ready));
 SDFHx1_ASAP7_75t_R ack1_ready_reg (.CLK(core_clock), .D(stage_ack1_valid), .SE(low), .SI(low), .QN(ack1_ready));
 SDFHx1_ASAP7_75t_R rel_valid_reg (.CLK(core_clock), .D(stage_timebase), .SE(low), .SI(low), .QN(rel_valid));
 SDFHx1_ASAP7_75t_R rel_data_reg (.CLK(core_clock), .D(stage_cmd_valid), .SE(low), .SI(low), .QN(rel_data[0]));
 SDFHx1_ASAP7_75t_R cmd_ready_reg (.CLK(core_clock), .D(stage_cmd_data), .SE(low), .SI(low), .QN(cmd_ready));

 // Register ring
 SDFHx1_ASAP7_75t_R ring_in_valid_reg (.CLK(ring_clock), .D(ring_in_valid), .SE(low), .SI(low), .QN(ring_in_valid_q));
 SDFHx1_ASAP7_75t_R ring_in_data_reg (.CLK(ring_clock), .D(ring_in_data[0]), .SE(low), .SI(low), .QN(ring_in_data_q));
 SDFHx1_ASAP7_75t_R ring_out_valid_reg (.CLK(ring_clock), .D(ring_in_valid_q), .SE(low), .SI(low), .QN(ring_out_valid));
 SDFHx1_ASAP7_75t_R ring_out_data_reg (.CLK(ring_clock), .D(ring_in_data_q), .SE(low), .SI(low), .QN(ring_out_data[0]));
endmodule
