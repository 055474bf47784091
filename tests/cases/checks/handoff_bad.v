// a register between two ports, for the hand-off check's bad input
module handoff_bad (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire q_n;
  DFFHQNx1_ASAP7_75t_R r (.CLK(core_clk), .D(d), .QN(q_n));
  INVx2_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
