// Two-flop netlist with one SLVT inverter, which the Vt report must reject
module vt_slvt (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_SL slow_mask (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(n2), .QN(q));
endmodule
