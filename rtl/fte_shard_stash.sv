module fte_shard_stash #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [63:0]      search_key,
  output logic [DEPTH-1:0] match,
  input  logic [DEPTH-1:0] select,
  output logic [47:0]      select_value,

  input  logic [DEPTH-1:0] write,
  input  logic [DEPTH-1:0] set,
  input  logic [DEPTH-1:0] clear,
  input  logic [63:0]      write_key,
  input  logic [47:0]      write_value,
  output logic [DEPTH-1:0] valid
);

  logic [63:0] entry_key   [DEPTH];
  logic [47:0] entry_value [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid | set) & ~clear;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fte_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] key;
    logic [47:0] value;

    always_ff @(posedge entry_clk[i]) begin
      key   <= write_key;
      value <= write_value;
    end

    assign entry_key[i]   = key;
    assign entry_value[i] = value;

    assign match[i] = valid[i] && (entry_key[i] == search_key);
  end

  // value of the entry that matched a cycle before
  always_comb begin
    select_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      select_value = select_value | (entry_value[i] & {48{select[i]}});
    end
  end

endmodule
