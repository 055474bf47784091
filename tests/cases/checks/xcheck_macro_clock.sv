module fte_top (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic req0_ready,
  output logic req1_ready,
  output logic rsp0_valid,
  output logic rsp1_valid,
  output logic ahb_hreadyout,
  output logic ahb_hresp
);

  assign req0_ready = 1'b1;
  assign req1_ready = 1'b1;
  assign rsp0_valid = 1'b0;
  assign rsp1_valid = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  fte_shard u_shard0 (.clk (core_clk));
  fte_shard u_shard1 (.clk (core_clk));
  fte_shard u_shard2 (.clk (core_clk));
  fte_shard u_shard3 (.clk (core_clk));

endmodule

module fte_shard (
  input  logic clk,
  output logic req_credit,
  output logic rsp_valid,
  output logic rsp_lane,
  output logic shard_ready
);

  assign req_credit = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_lane = 1'b0;
  assign shard_ready = 1'b1;

  // the meta macro's gate takes an enable that no reset reaches
  logic enable;
  logic macro_clk;
  logic [31:0] rdata;

  always_ff @(posedge clk) begin
    enable <= enable;
  end

  fte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (8'd0),
    .we_in   (1'b0),
    .wd_in   (32'd0),
    .clk     (macro_clk),
    .ce_in   (1'b0)
  );

endmodule
