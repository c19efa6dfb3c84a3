// Constraint check case: two clocked flops and a spare scan flop with every input on a tie cell
module constrained_case (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire q0;
 wire spare_low;

 DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .QN(q0));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clk), .D(q0), .QN(data_out));

 TIELOx1_ASAP7_75t_L spare_00_00_tielo_l_2 (.L(spare_low));
 SDFHx1_ASAP7_75t_L spare_00_00_sdfh_l_1 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low));
endmodule
