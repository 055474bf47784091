module fte_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [2:0]   stamp,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [63:0]  req_key,
  input  logic [47:0]  req_value,
  input  logic [9:0]   req_tag,
  output logic         accepted,
  output logic         next_valid,
  output logic [2:0]   next_stamp,

  input  logic         head_take,
  output logic         head_valid,
  output logic [1:0]   head_shard,
  output logic [2:0]   head_stamp,
  output logic [139:0] head_payload
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic         load_first;
  logic         load_second;
  logic [126:0] request;
  logic [126:0] first;
  logic [126:0] second;
  logic [17:0]  crc;

  assign accepted = req_valid & req_ready;
  assign push = accepted;
  assign pop = (count != 2'd0) & (!head_valid | head_take);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign request = {stamp, req_op, req_key, req_value, req_tag};
  assign next_valid = count != 2'd0;
  assign next_stamp = first[126:124];

  // Skid buffer as a head register and a second register behind it, so that
  // the hash reads a fixed register and not a selection of the two. The
  // registered ready keeps a push off a full buffer.
  assign load_first = (push & ((count == 2'd0) | pop)) | (pop & (count == 2'd2));
  assign load_second = push & (count == 2'd1) & !pop;

  logic first_clk;
  logic second_clk;

  fte_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  fte_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= (count == 2'd2) ? second : request;
  end

  always_ff @(posedge second_clk) begin
    second <= request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      req_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      req_ready <= core_ready & (count_next != 2'd2);
      head_valid <= pop | (head_valid & !head_take);
    end
  end

  // hash stage
  fte_crc32c #(
    .BITS (18)
  ) u_crc (
    .key (first[121:58]),
    .crc (crc)
  );

  logic stage_clk;

  fte_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    head_stamp <= first[126:124];
    head_shard <= crc[1:0];
    head_payload <= {first[123:0], crc[17:2]};
  end

  // assertions start once the registers have seen a reset, because a
  // simulation may begin from any state
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) count <= 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checking) !(push && count == 2'd2));

endmodule
