module fte_shard_return (
  input  logic        clk,
  input  logic        reset,

  input  logic        resp_valid,
  input  logic [9:0]  resp_tag,
  input  logic [2:0]  resp_status,
  input  logic [47:0] resp_value,
  input  logic        resp_lane,

  output logic        rsp_valid,
  output logic [9:0]  rsp_tag,
  output logic [2:0]  rsp_status,
  output logic [47:0] rsp_value,
  output logic        rsp_lane
);

  // fields are zero between responses, so the spine never samples an unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag    <= resp_tag & {10{resp_valid}};
    rsp_status <= resp_status & {3{resp_valid}};
    rsp_value  <= resp_value & {48{resp_valid}};
    rsp_lane   <= resp_lane && resp_valid;
  end

endmodule
