module fte_shard_index (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready,

  input  logic        head_valid,
  input  logic [1:0]  head_op,
  input  logic [63:0] head_key,
  input  logic [47:0] head_value,
  input  logic [9:0]  head_tag,
  input  logic [15:0] head_hash,
  input  logic        head_lane,
  input  logic [7:0]  head_bucket_low,
  input  logic [7:0]  head_bucket_high,
  input  logic        head_use_high,
  output logic        take,

  input  logic [3:0]  level,
  input  logic [7:0]  split_pointer,

  input  logic        mover_request,
  input  logic        mover_force,
  input  logic [1:0]  mover_kind,
  input  logic [7:0]  mover_bucket,
  output logic        mover_take,
  input  logic        buffer_live,
  input  logic        hold_split,
  input  logic        hold_buddy,
  input  logic [7:0]  split_bucket,
  input  logic [7:0]  buddy_bucket,

  input  logic [1:0]  rsp_credit,
  input  logic [4:0]  write_ce,
  input  logic        clear_write,
  input  logic [7:0]  clear_bucket,

  output logic        s1_valid,
  output logic [1:0]  s1_kind,
  output logic [1:0]  s1_op,
  output logic [63:0] s1_key,
  output logic [47:0] s1_value,
  output logic [9:0]  s1_tag,
  output logic [15:0] s1_hash,
  output logic        s1_lane,
  output logic        s1_use_buffer,
  output logic [3:0]  s1_expect,

  output logic [7:0]  mem_addr,
  output logic [4:0]  mem_ce,
  output logic        mem_we,
  output logic        mem_clear
);

  localparam logic [1:0] KIND_OP   = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd3;

  logic [1:0] credit_pulse;
  logic [2:0] credit [2];
  logic [2:0] starve;

  // writers in READ, COMPARE and DECIDE, and the reserved write edges
  logic [2:0] sb_hold;
  logic [7:0] sb_bucket [3];
  logic [2:0] reserve;

  logic [7:0] head_bucket;
  logic [3:0] head_expect;
  logic       head_writer;
  logic       use_buffer;
  logic       head_blocked;
  logic       mover_blocked;
  logic       credit_ok;
  logic       op_idle;
  logic       op_ok;
  logic       mover_ok;
  logic       mover_wins;
  logic       read_issue;
  logic       write_issue;

  // bucket of the head operation with the present level and split pointer
  assign head_bucket = head_use_high ? head_bucket_high : head_bucket_low;
  assign head_expect = head_use_high ? level + 4'd1 : level;
  assign head_writer = head_op != OP_LOOKUP;

  // lookups, inserts and updates of the bucket being split act on the mover buffer
  assign use_buffer = buffer_live && (head_bucket_low == split_pointer) && (head_op != OP_DELETE);

  // same-bucket hazard, against both candidate buckets
  always_comb begin
    logic hit_low;
    logic hit_high;
    hit_low  = (hold_split && (split_bucket == head_bucket_low)) || (hold_buddy && (buddy_bucket == head_bucket_low));
    hit_high = (hold_split && (split_bucket == head_bucket_high)) || (hold_buddy && (buddy_bucket == head_bucket_high));
    for (int s = 0; s < 3; s++) begin
      hit_low  = hit_low || (sb_hold[s] && (sb_bucket[s] == head_bucket_low));
      hit_high = hit_high || (sb_hold[s] && (sb_bucket[s] == head_bucket_high));
    end
    head_blocked = head_use_high ? hit_high : hit_low;
  end

  // the read and first write pass of a split both work on the split bucket
  always_comb begin
    mover_blocked = 1'b0;
    for (int s = 0; s < 3; s++) begin
      mover_blocked = mover_blocked || (sb_hold[s] && (sb_bucket[s] == split_bucket));
    end
  end

  // arbitration with the mover
  // the mover takes a slot that no operation can use, or one in eight under load; a head that waits
  // on a bucket hazard still counts as busy, which keeps the hazard compare out of the mover's choice
  assign credit_ok  = head_lane ? (credit[1] != 3'd0) : (credit[0] != 3'd0);
  assign op_idle    = !ready || !head_valid || reserve[0] || !credit_ok;
  assign op_ok      = !op_idle && !head_blocked;
  assign mover_ok   = mover_request && (mover_force || (!mover_blocked && ((mover_kind != KIND_READ) || !reserve[0])));
  assign mover_wins = mover_ok && (mover_force || op_idle || (starve == 3'd7));
  assign take       = op_ok && !mover_wins;
  assign mover_take = mover_wins;

  always_ff @(posedge clk) begin
    if (reset) begin
      starve <= 3'd0;
    end else if (mover_take) begin
      starve <= 3'd0;
    end else if (mover_ok) begin
      starve <= starve + 3'd1;
    end
  end

  // response credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= 2'd0;
    end else begin
      credit_pulse <= rsp_credit;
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

  for (genvar l = 0; l < 2; l++) begin : g_credit
    logic spend;
    assign spend = take && (head_lane == 1'(l));
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[l] <= 3'd4;
      end else begin
        credit[l] <= credit[l] + {2'd0, credit_pulse[l]} - {2'd0, spend};
      end
    end
    credit_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !(credit_pulse[l] && !spend && (credit[l] == 3'd4)));
    credit_no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !(spend && (credit[l] == 3'd0)));
  end

  // read stage register
  assign write_issue = (take && head_writer && !use_buffer) || (mover_take && (mover_kind != KIND_READ));
  assign read_issue  = (take && !use_buffer) || (mover_take && (mover_kind == KIND_READ));

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take || mover_take;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind       <= mover_take ? mover_kind : KIND_OP;
    s1_op         <= head_op;
    s1_key        <= head_key;
    s1_value      <= head_value;
    s1_tag        <= head_tag;
    s1_hash       <= head_hash;
    s1_lane       <= head_lane;
    s1_use_buffer <= take && use_buffer;
    s1_expect     <= mover_take ? level : head_expect;
  end

  // hazard scoreboard and write-edge reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      sb_hold <= 3'd0;
      reserve <= 3'd0;
    end else begin
      sb_hold <= {sb_hold[1:0], take && head_writer};
      reserve <= {write_issue, reserve[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    sb_bucket[0] <= mover_take ? mover_bucket : head_bucket;
    sb_bucket[1] <= sb_bucket[0];
    sb_bucket[2] <= sb_bucket[1];
  end

  // address register beside the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_ce    <= 5'd0;
      mem_we    <= 1'b0;
      mem_clear <= 1'b0;
    end else if (clear_write) begin
      mem_ce    <= 5'b10000;
      mem_we    <= 1'b1;
      mem_clear <= 1'b1;
    end else if (reserve[0]) begin
      mem_ce    <= write_ce;
      mem_we    <= 1'b1;
      mem_clear <= 1'b0;
    end else begin
      mem_ce    <= {5{read_issue}};
      mem_we    <= 1'b0;
      mem_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      mem_addr <= clear_bucket;
    end else if (reserve[0]) begin
      mem_addr <= sb_bucket[2];
    end else begin
      mem_addr <= mover_take ? mover_bucket : head_bucket;
    end
  end

  // one macro access an edge
  no_read_on_write_edge: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !(reserve[0] && read_issue));
  no_issue_during_clear: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !(clear_write && (take || mover_take)));

endmodule
