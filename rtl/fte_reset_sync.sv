module fte_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // asynchronous assertion, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // scan controls the reset from the port
  assign rst_out = scan_mode ? !rst_in_n : !stage2_n;

endmodule
