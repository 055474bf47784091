module fte_req_send (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         queue_nonempty,
  input  logic [140:0] queue_head,
  output logic         pop,

  input  logic         shard_ready_pin,
  output logic         shard_ready,
  input  logic         req_credit,
  output logic         req_valid,
  output logic [1:0]   req_op,
  output logic [63:0]  req_key,
  output logic [47:0]  req_value,
  output logic [9:0]   req_tag,
  output logic [15:0]  req_hash,
  output logic         req_lane
);

  logic [2:0] credit;
  logic       credit_return;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      shard_ready <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      shard_ready <= shard_ready_pin;
      credit_return <= req_credit;
    end
  end

  // one credit for each entry of the input buffer of the shard
  assign pop = queue_nonempty & (credit != 3'd0) & shard_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 3'd4;
      req_valid <= 1'b0;
    end else begin
      credit <= credit - {2'd0, pop} + {2'd0, credit_return};
      req_valid <= pop;
    end
  end

  logic send_clk;

  fte_clock_gate u_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    req_lane <= queue_head[140];
    req_op <= queue_head[139:138];
    req_key <= queue_head[137:74];
    req_value <= queue_head[73:26];
    req_tag <= queue_head[25:16];
    req_hash <= queue_head[15:0];
  end

  // assertions start once the registers have seen a reset, because a
  // simulation may begin from any state
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) credit <= 3'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) !(credit == 3'd4 && credit_return && !pop));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) !(credit == 3'd0 && pop));

endmodule
