module fte_shard (core_clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire [3:0] middle;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
 SDFHx1_ASAP7_75t_R chain0_last (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
 // scan enable left off this flip-flop, which then takes its functional input
 SDFHx1_ASAP7_75t_R chain1_last (.CLK(core_clk), .D(1'b0), .SE(1'b0), .SI(middle[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
 INVx2_ASAP7_75t_R chain2_inverter (.A(middle[2]), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R chain3_buffer (.A(scan_in[3]), .Y(middle[3]));
 SDFHx1_ASAP7_75t_L chain3_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
endmodule
