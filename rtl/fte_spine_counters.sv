module fte_spine_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       count_enable,
  output logic [3:0][31:0] counts
);

  logic [3:0] enable_q;

  // the enables come from port handshakes, so they are registered first
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 4'd0;
    end else begin
      enable_q <= count_enable;
    end
  end

  // lane0_requests, lane1_requests, lane0_responses, lane1_responses
  for (genvar i = 0; i < 4; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counts[i] <= 32'd0;
      end else if (enable_q[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

endmodule
