module fte_rsp_merge (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       nonempty,
  input  logic [3:0][60:0] head,
  input  logic             load,

  output logic             valid,
  output logic [60:0]      data,
  output logic [3:0]       pop
);

  logic [1:0] last;
  logic [1:0] candidate;
  logic [1:0] granted;
  logic [3:0] grant;
  logic       found;

  // round robin, starting after the last shard served
  always_comb begin
    grant = 4'd0;
    granted = 2'd0;
    found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      candidate = last + 2'(k);
      if (!found && nonempty[candidate]) begin
        grant[candidate] = 1'b1;
        granted = candidate;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    data = 61'd0;
    for (int s = 0; s < 4; s++) begin
      data = data | (head[s] & {61{grant[s]}});
    end
  end

  assign valid = found;
  assign pop = grant & {4{load}};

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd3;
    end else if (load && found) begin
      last <= granted;
    end
  end

endmodule
