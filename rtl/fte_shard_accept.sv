module fte_shard_accept (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ready,

  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [63:0] req_key,
  input  logic [47:0] req_value,
  input  logic [9:0]  req_tag,
  input  logic [15:0] req_hash,
  input  logic        req_lane,
  output logic        req_credit,

  input  logic [7:0]  mask_low,
  input  logic [7:0]  mask_high,
  input  logic [7:0]  split_pointer,

  input  logic        take,
  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [63:0] head_key,
  output logic [47:0] head_value,
  output logic [9:0]  head_tag,
  output logic [15:0] head_hash,
  output logic        head_lane,
  output logic [7:0]  head_bucket_low,
  output logic [7:0]  head_bucket_high,
  output logic        head_use_high
);

  localparam int DEPTH = 4;

  logic        in_valid;
  logic [1:0]  in_op;
  logic [63:0] in_key;
  logic [47:0] in_value;
  logic [9:0]  in_tag;
  logic [15:0] in_hash;
  logic        in_lane;

  logic [1:0]  entry_op    [DEPTH];
  logic [63:0] entry_key   [DEPTH];
  logic [47:0] entry_value [DEPTH];
  logic [9:0]  entry_tag   [DEPTH];
  logic [15:0] entry_hash  [DEPTH];
  logic        entry_lane  [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic       queued_if_kept;
  logic       queued_if_taken;
  logic       from_queue;
  logic [DEPTH-1:0] entry_select;

  logic [7:0] bucket_low  [DEPTH+1];
  logic [7:0] bucket_high [DEPTH+1];
  logic [DEPTH:0] use_high;

  // input register at the pin edge
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_op    <= req_op;
    in_key   <= req_key;
    in_value <= req_value;
    in_tag   <= req_tag;
    in_hash  <= req_hash;
    in_lane  <= req_lane;
  end

  // queue control
  // every request is written to an entry, also one that goes straight on to INDEX, so that the
  // entry clock enables do not wait for the issue decision
  assign queued_if_kept  = (count != 3'd0) || in_valid;
  assign queued_if_taken = (count > 3'd1) || ((count == 3'd1) && in_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'b00, in_valid} - {2'b00, take};
    end
  end

  // head select, kept one-hot in registers to take the pointer decode off the index path
  always_ff @(posedge clk) begin
    if (reset) begin
      from_queue   <= 1'b0;
      entry_select <= '0;
    end else if (take) begin
      from_queue   <= queued_if_taken;
      entry_select <= DEPTH'(1) << (read_ptr + 2'd1);
    end else begin
      from_queue   <= queued_if_kept;
      entry_select <= DEPTH'(1) << read_ptr;
    end
  end

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fte_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (in_valid && (write_ptr == 2'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [1:0]  op;
    logic [63:0] key;
    logic [47:0] value;
    logic [9:0]  tag;
    logic [15:0] hash;
    logic        lane;

    always_ff @(posedge entry_clk[i]) begin
      op    <= in_op;
      key   <= in_key;
      value <= in_value;
      tag   <= in_tag;
      hash  <= in_hash;
      lane  <= in_lane;
    end

    assign entry_op[i]    = op;
    assign entry_key[i]   = key;
    assign entry_value[i] = value;
    assign entry_tag[i]   = tag;
    assign entry_hash[i]  = hash;
    assign entry_lane[i]  = lane;
  end

  // head, straight from the input register when the queue is empty
  always_comb begin
    head_valid = in_valid;
    head_op    = in_op;
    head_key   = in_key;
    head_value = in_value;
    head_tag   = in_tag;
    head_hash  = in_hash;
    head_lane  = in_lane;
    if (from_queue) begin
      head_valid = 1'b1;
      head_op    = '0;
      head_key   = '0;
      head_value = '0;
      head_tag   = '0;
      head_hash  = '0;
      head_lane  = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        head_op    = head_op | (entry_op[i] & {2{entry_select[i]}});
        head_key   = head_key | (entry_key[i] & {64{entry_select[i]}});
        head_value = head_value | (entry_value[i] & {48{entry_select[i]}});
        head_tag   = head_tag | (entry_tag[i] & {10{entry_select[i]}});
        head_hash  = head_hash | (entry_hash[i] & {16{entry_select[i]}});
        head_lane  = head_lane | (entry_lane[i] && entry_select[i]);
      end
    end
  end

  // bucket candidates of every entry, so that the split-pointer compare runs beside the head select
  for (genvar i = 0; i <= DEPTH; i++) begin : g_bucket
    logic [7:0] hash;
    if (i == DEPTH) begin : g_input
      assign hash = in_hash[7:0];
    end else begin : g_entry
      assign hash = entry_hash[i][7:0];
    end
    assign bucket_low[i]  = hash & mask_low;
    assign bucket_high[i] = hash & mask_high;
    assign use_high[i]    = bucket_low[i] < split_pointer;
  end

  always_comb begin
    head_bucket_low  = bucket_low[DEPTH];
    head_bucket_high = bucket_high[DEPTH];
    head_use_high    = use_high[DEPTH];
    if (from_queue) begin
      head_bucket_low  = '0;
      head_bucket_high = '0;
      head_use_high    = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        head_bucket_low  = head_bucket_low | (bucket_low[i] & {8{entry_select[i]}});
        head_bucket_high = head_bucket_high | (bucket_high[i] & {8{entry_select[i]}});
        head_use_high    = head_use_high | (use_high[i] && entry_select[i]);
      end
    end
  end

  // one credit for every operation that leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= take;
    end
  end

  // assertions start once the registers have seen a reset, because a
  // simulation may begin from any state
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  head_select_matches: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) (from_queue == (count != 3'd0)) && (!from_queue || (entry_select == (DEPTH'(1) << read_ptr))));
  // the spine holds four credits
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !(in_valid && (count == 3'd4)));
  no_request_before_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !(in_valid && !ready));

endmodule
