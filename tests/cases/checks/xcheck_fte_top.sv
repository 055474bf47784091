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

  // req0_ready comes from a register that no reset reaches
  logic held;
  always_ff @(posedge core_clk) begin
    held <= held;
  end
  assign req0_ready = held;
  assign req1_ready = 1'b0;
  assign rsp0_valid = 1'b0;
  assign rsp1_valid = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  fte_shard u_shard0 ();
  fte_shard u_shard1 ();
  fte_shard u_shard2 ();
  fte_shard u_shard3 ();

endmodule

module fte_shard (
  output logic req_credit,
  output logic rsp_valid,
  output logic rsp_lane,
  output logic shard_ready
);

  assign req_credit = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_lane = 1'b0;
  assign shard_ready = 1'b1;

endmodule
