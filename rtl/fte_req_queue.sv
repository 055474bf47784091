module fte_req_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push0,
  input  logic         push1,
  input  logic         lane0_at_write,
  input  logic         lane1_first,
  input  logic [139:0] payload0,
  input  logic [139:0] payload1,

  input  logic         pop,
  output logic         room_one,
  output logic         room_two,
  output logic         nonempty,
  output logic [140:0] head
);

  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [140:0] entry [4];

  // Both lanes can enter on one edge, the older operation at the write
  // index and the younger one behind it.
  logic [1:0] write_next;
  logic       push_any;
  logic       push_both;

  assign write_next = write_index + 2'd1;
  assign push_any = push0 | push1;
  assign push_both = push0 & push1;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         at_write;
    logic         behind_write;
    logic         take_lane0;
    logic         entry_clk;
    logic [140:0] stored;

    assign at_write = write_index == 2'(i);
    assign behind_write = write_next == 2'(i);
    assign take_lane0 = at_write ? lane0_at_write : lane1_first;

    fte_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push_any & at_write) | (push_both & behind_write) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= take_lane0 ? {1'b0, payload0} : {1'b1, payload1};
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_index];
  assign count_next = count + {2'd0, push0} + {2'd0, push1} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
      nonempty <= 1'b0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      write_index <= write_index + {1'b0, push0} + {1'b0, push1};
      read_index <= read_index + {1'b0, pop};
      count <= count_next;
      nonempty <= count_next != 3'd0;
      room_one <= count_next <= 3'd3;
      room_two <= count_next <= 3'd2;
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
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) (push0 && !push1) |-> lane0_at_write);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) (push1 && !push0) |-> !lane0_at_write);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) (push0 && push1) |-> (lane0_at_write == !lane1_first));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) !(pop && count == 3'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) ({1'b0, count} + {3'd0, push0} + {3'd0, push1} - {3'd0, pop}) <= 4'd4);

endmodule
