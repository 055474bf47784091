module fte_rsp_queue #(
  parameter logic LANE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rsp_valid,
  input  logic        rsp_lane,
  input  logic [9:0]  rsp_tag,
  input  logic [2:0]  rsp_status,
  input  logic [47:0] rsp_value,
  output logic        rsp_credit,

  input  logic        pop,
  output logic        nonempty,
  output logic [60:0] head
);

  logic        push;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [60:0] entry [4];

  assign push = rsp_valid & (rsp_lane == LANE);

  // entries load straight from the shard pins
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [60:0] stored;

    fte_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_index == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {rsp_tag, rsp_status, rsp_value};
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_index];
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
      nonempty <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      write_index <= write_index + {1'b0, push};
      read_index <= read_index + {1'b0, pop};
      count <= count_next;
      nonempty <= count_next != 3'd0;
      rsp_credit <= pop;
    end
  end

  // assertions start once the registers have seen a reset, because a
  // simulation may begin from any state
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) count <= 3'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) !(push && count == 3'd4 && !pop));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) !(pop && count == 3'd0));

endmodule
