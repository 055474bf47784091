module fte_shard_compare #(
  parameter int STASH_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   s1_valid,
  input  logic [1:0]             s1_kind,
  input  logic [1:0]             s1_op,
  input  logic [63:0]            s1_key,
  input  logic [47:0]            s1_value,
  input  logic [9:0]             s1_tag,
  input  logic [15:0]            s1_hash,
  input  logic                   s1_lane,
  input  logic                   s1_use_buffer,
  input  logic [3:0]             s1_expect,

  input  logic [STASH_DEPTH-1:0] stash_match,
  input  logic [3:0]             buffer_match,
  input  logic [15:0]            buffer_meta,
  output logic [STASH_DEPTH-1:0] s2_stash_match,
  output logic [3:0]             s2_buffer_match,
  input  logic [47:0]            stash_value,
  input  logic [47:0]            buffer_value,

  input  logic [3:0][127:0]      read_slot,
  input  logic [15:0]            read_meta,

  output logic                   s2_read_pass,

  output logic                   s3_valid,
  output logic [1:0]             s3_kind,
  output logic [1:0]             s3_op,
  output logic [63:0]            s3_key,
  output logic [47:0]            s3_value,
  output logic [9:0]             s3_tag,
  output logic [15:0]            s3_hash,
  output logic                   s3_lane,
  output logic                   s3_use_buffer,
  output logic [3:0]             s3_slot_hit,
  output logic [STASH_DEPTH-1:0] s3_stash_hit,
  output logic [47:0]            s3_old_value,
  output logic [15:0]            s3_meta,
  output logic                   s3_fault
);

  localparam logic [1:0] KIND_OP   = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;

  logic                   s2_valid;
  logic [1:0]             s2_kind;
  logic [1:0]             s2_op;
  logic [63:0]            s2_key;
  logic [47:0]            s2_value;
  logic [9:0]             s2_tag;
  logic [15:0]            s2_hash;
  logic                   s2_lane;
  logic                   s2_use_buffer;
  logic [3:0]             s2_expect;
  logic [15:0]            s2_buffer_meta;

  logic [3:0]  sram_hit;
  logic [47:0] sram_value;
  logic [15:0] meta;
  logic        fault;

  // read stage
  // the stash and the mover buffer are searched a cycle early and their values selected in this
  // cycle, which is safe because only writers of the same bucket can change a matching entry and
  // they hold the bucket until their DECIDE edge
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind         <= s1_kind;
    s2_op           <= s1_op;
    s2_key          <= s1_key;
    s2_value        <= s1_value;
    s2_tag          <= s1_tag;
    s2_hash         <= s1_hash;
    s2_lane         <= s1_lane;
    s2_use_buffer   <= s1_use_buffer;
    s2_expect       <= s1_expect;
    s2_stash_match  <= stash_match;
    s2_buffer_match <= buffer_match & {4{s1_use_buffer}};
    s2_buffer_meta  <= buffer_meta;
  end

  assign s2_read_pass = s2_valid && (s2_kind == KIND_READ);

  // slot compares against the read data
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign sram_hit[i] = !s2_use_buffer && read_meta[i] && (read_slot[i][63:0] == s2_key);
  end

  always_comb begin
    sram_value = '0;
    for (int i = 0; i < 4; i++) begin
      sram_value = sram_value | (read_slot[i][111:64] & {48{sram_hit[i]}});
    end
  end

  assign meta  = s2_use_buffer ? s2_buffer_meta : read_meta;
  assign fault = s2_valid && ((s2_kind == KIND_OP) || (s2_kind == KIND_READ)) && (meta[15:12] != s2_expect);

  // compare register
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_fault <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_fault <= fault;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind       <= s2_kind;
    s3_op         <= s2_op;
    s3_key        <= s2_key;
    s3_value      <= s2_value;
    s3_tag        <= s2_tag;
    s3_hash       <= s2_hash;
    s3_lane       <= s2_lane;
    s3_use_buffer <= s2_use_buffer;
    s3_slot_hit   <= sram_hit | s2_buffer_match;
    s3_stash_hit  <= s2_stash_match;
    s3_old_value  <= sram_value | stash_value | buffer_value;
    s3_meta       <= meta;
  end

  // assertions start once the registers have seen a reset, because a
  // simulation may begin from any state
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // the split record of every bucket read must agree with the index
  split_record_agrees: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !fault);

endmodule
