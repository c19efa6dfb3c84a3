// Scan chains for the shift check: one chain on each clock, with a buffer, an inverter and a clock gate, and a spare scan flop off the chains with its clock tied low
module scan_case (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buffered;
 wire gated_clk;
 wire enable;
 wire shift;
 wire tie_high;
 wire core_rst_n;
 wire si0;
 wire si2;
 wire d0;
 wire d1;
 wire d2;
 wire d5;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire spare_low;

 // clocks, scan enable and reset synchronizer
 BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_buffered));
 ICGx1_ASAP7_75t_L \core.gate (.CLK(clk_buffered), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L scan_enable_buffer (.A(scan_en), .Y(shift));
 TIEHIx1_ASAP7_75t_L tie (.H(tie_high));
 DFFASRHQNx1_ASAP7_75t_L \core_reset.first_stage (.CLK(clk), .D(tie_high), .RESETN(rst_n), .SETN(tie_high), .QN(core_rst_n));

 // chain 0 on clk
 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[0]), .Y(si0));
 SDFHx1_ASAP7_75t_L \core.count[0] (.CLK(clk_buffered), .D(d0), .SE(shift), .SI(si0), .QN(q0));
 SDFHx1_ASAP7_75t_L \core.count[1] (.CLK(gated_clk), .D(d1), .SE(shift), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_R scan_inverter (.A(q1), .Y(si2));
 SDFHx1_ASAP7_75t_R \core.state (.CLK(gated_clk), .D(d2), .SE(shift), .SI(si2), .QN(q2));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(q2), .Y(scan_out[0]));

 // chain 1 on ring_clk, through a synchronizer
 SDFHx1_ASAP7_75t_L \ring.state_sync.first_stage (.CLK(ring_clk), .D(q2), .SE(shift), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_L \ring.state_sync.sync_out (.CLK(ring_clk), .D(q3), .SE(shift), .SI(q3), .QN(q4));
 SDFHx1_ASAP7_75t_L \ring.waiting (.CLK(ring_clk), .D(d5), .SE(shift), .SI(q4), .QN(q5));
 assign scan_out[1] = q5;

 // function
 NAND2xp5_ASAP7_75t_R logic0 (.A(data_in), .B(core_rst_n), .Y(d0));
 XOR2xp5_ASAP7_75t_R logic1 (.A(q0), .B(q1), .Y(d1));
 NOR2xp33_ASAP7_75t_R logic2 (.A(q1), .B(q0), .Y(d2));
 INVx1_ASAP7_75t_R enable_inverter (.A(q0), .Y(enable));
 INVx1_ASAP7_75t_R logic5 (.A(q4), .Y(d5));
 INVx1_ASAP7_75t_R data_out_inverter (.A(q5), .Y(data_out));
 // a spare flop, every input on its tie cell
 TIELOx1_ASAP7_75t_L spare_00_00_tielo_16 (.L(spare_low));
 SDFHx1_ASAP7_75t_L spare_00_00_sdfh_l_15 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
endmodule
