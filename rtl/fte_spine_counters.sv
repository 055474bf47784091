module fte_spine_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       count_enable,
  output logic [3:0][31:0] counts
);

  // lane0_requests, lane1_requests, lane0_responses, lane1_responses
  for (genvar i = 0; i < 4; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counts[i] <= 32'd0;
      end else if (count_enable[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

endmodule
