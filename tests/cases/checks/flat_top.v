module fte_top (core_clk, req0_valid, rsp0_valid);
 input core_clk;
 input req0_valid;
 output rsp0_valid;

 wire link0;
 wire link1;
 wire link2;

 fte_shard u_shard0 (.core_clk(core_clk), .req_valid(req0_valid), .rsp_valid(link0));
 fte_shard u_shard1 (.core_clk(core_clk), .req_valid(link0), .rsp_valid(link1));
 fte_shard u_shard2 (.core_clk(core_clk), .req_valid(link1), .rsp_valid(link2));
 fte_shard u_shard3 (.core_clk(core_clk), .req_valid(link2), .rsp_valid(rsp0_valid));
endmodule
