module fte_core_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       cfg_valid,
  input  logic [3:0] shard_ready,
  output logic       core_ready,
  output logic [3:0] shard_rst_n
);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= cfg_valid & (&shard_ready);
    end
  end

  // one copy of the reset for each shard, placed at its pins
  always_ff @(posedge clk) begin
    shard_rst_n <= {4{!rst}};
  end

endmodule
