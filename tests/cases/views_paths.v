// Views check case: port registers with bracketed names, one behind a clock gate and one at the end of a long clock wire
module tre_engine (clk, ring_clk, gate_enable, scan_in, ring_in_data, scan_out, ring_out_data);
 input clk;
 input ring_clk;
 input gate_enable;
 input [3:3] scan_in;
 input [35:35] ring_in_data;
 output [3:3] scan_out;
 output [35:35] ring_out_data;

 wire core_clock;
 wire gated_clock;
 wire counter_clock;
 wire ring_clock;
 wire low;
 wire enable_q;
 wire count_q;
 wire request_q;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 BUFx4f_ASAP7_75t_R core_clock_buffer (.A(clk), .Y(core_clock));
 BUFx4f_ASAP7_75t_R ring_clock_buffer (.A(ring_clk), .Y(ring_clock));

 // Counter behind its clock gate
 SDFHx1_ASAP7_75t_R enable_reg (.CLK(core_clock), .D(gate_enable), .SE(low), .SI(low), .QN(enable_q));
 ICGx1_ASAP7_75t_R \registers.count[5].counter_gate.gate  (.CLK(core_clock), .ENA(enable_q), .SE(low), .GCLK(gated_clock));
 BUFx4f_ASAP7_75t_R counter_clock_buffer (.A(gated_clock), .Y(counter_clock));
 SDFHx1_ASAP7_75t_R \registers.count[5].value[26]$_SDFF_PN0_  (.CLK(counter_clock), .D(low), .SE(low), .SI(scan_in[3]),
   .QN(count_q));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(count_q), .Y(scan_out[3]));

 // Ring register far from its clock buffer
 SDFHx1_ASAP7_75t_R \ring_node.request_index[3]$_SDFFE_PN0P_  (.CLK(ring_clock), .D(ring_in_data[35]), .SE(low), .SI(low),
   .QN(request_q));
 BUFx2_ASAP7_75t_R ring_out_buffer (.A(request_q), .Y(ring_out_data[35]));
endmodule
