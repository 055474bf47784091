module fte_shard (core_clk, req_valid, rsp_valid);
 input core_clk;
 input req_valid;
 output rsp_valid;

 wire stored;
 wire delayed0;
 wire delayed1;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(req_valid), .QN(stored));
 INVx1_ASAP7_75t_R delay0 (.A(stored), .Y(delayed0));
 INVx1_ASAP7_75t_R delay1 (.A(delayed0), .Y(delayed1));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(delayed1), .QN(rsp_valid));
endmodule
