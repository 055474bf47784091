module fte_shard_decide #(
  parameter int STASH_DEPTH = 8,
  parameter int USED_WIDTH  = $clog2(STASH_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   s3_valid,
  input  logic [1:0]             s3_kind,
  input  logic [1:0]             s3_op,
  input  logic [63:0]            s3_key,
  input  logic [47:0]            s3_value,
  input  logic [9:0]             s3_tag,
  input  logic [15:0]            s3_hash,
  input  logic                   s3_lane,
  input  logic                   s3_use_buffer,
  input  logic [3:0]             s3_slot_hit,
  input  logic [STASH_DEPTH-1:0] s3_stash_hit,
  input  logic [47:0]            s3_old_value,
  input  logic [15:0]            s3_meta,
  input  logic                   s3_fault,

  input  logic [STASH_DEPTH-1:0] stash_valid,
  output logic [STASH_DEPTH-1:0] stash_write,
  output logic [STASH_DEPTH-1:0] stash_set,
  output logic [STASH_DEPTH-1:0] stash_clear,

  input  logic [15:0]            pass_meta_low,
  input  logic [15:0]            pass_meta_high,

  output logic [4:0]             write_ce,
  output logic [127:0]           writeback_word,
  output logic [15:0]            writeback_meta,
  output logic                   pass_write,
  output logic                   buffer_update,
  output logic [3:0]             buffer_slot,

  output logic                   resp_valid,
  output logic [1:0]             resp_op,
  output logic [2:0]             resp_status,
  output logic [47:0]            resp_value,
  output logic [9:0]             resp_tag,
  output logic                   resp_lane,

  output logic                   hot_update,
  output logic                   index_fault,
  output logic [10:0]            live_entries,
  output logic [USED_WIDTH-1:0]  stash_used
);

  localparam logic [1:0] KIND_OP         = 2'd0;
  localparam logic [1:0] KIND_WRITE_LOW  = 2'd2;
  localparam logic [1:0] KIND_WRITE_HIGH = 2'd3;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_DELETE = 2'd3;

  localparam logic [2:0] STATUS_MISS     = 3'd0;
  localparam logic [2:0] STATUS_HIT      = 3'd1;
  localparam logic [2:0] STATUS_INSERTED = 3'd2;
  localparam logic [2:0] STATUS_EXISTS   = 3'd3;
  localparam logic [2:0] STATUS_UPDATED  = 3'd4;
  localparam logic [2:0] STATUS_DELETED  = 3'd5;
  localparam logic [2:0] STATUS_FULL     = 3'd6;

  logic       is_op;
  logic       is_pass;
  logic       is_insert;
  logic       is_update;
  logic       is_delete;
  logic       found_slot;
  logic       found_stash;
  logic       found;
  logic [3:0] slot_free;
  logic [3:0] slot_lowest_free;
  logic       bucket_room;
  logic [STASH_DEPTH-1:0] stash_free;
  logic [STASH_DEPTH-1:0] stash_lowest_free;
  logic       stash_room;

  logic       insert_slot;
  logic       insert_stash;
  logic       update_slot;
  logic       update_stash;
  logic       delete_slot;
  logic       delete_stash;
  logic       inserted;
  logic       deleted;
  logic [3:0] target_slot;
  logic [3:0] word_write;
  logic       meta_write;
  logic [3:0] valid_next;
  logic [7:0] age_next;
  logic [3:0] age_full;
  logic [15:0] meta_next;
  logic [2:0] status;

  assign is_op     = s3_valid && (s3_kind == KIND_OP);
  assign is_pass   = s3_valid && ((s3_kind == KIND_WRITE_LOW) || (s3_kind == KIND_WRITE_HIGH));
  assign is_insert = is_op && (s3_op == OP_INSERT);
  assign is_update = is_op && (s3_op == OP_UPDATE);
  assign is_delete = is_op && (s3_op == OP_DELETE);

  // room in the bucket and in the stash
  assign found_slot  = |s3_slot_hit;
  assign found_stash = |s3_stash_hit;
  assign found       = found_slot || found_stash;

  assign slot_free         = ~s3_meta[3:0];
  assign slot_lowest_free  = slot_free & (~slot_free + 4'd1);
  assign bucket_room       = |slot_free;
  assign stash_free        = ~stash_valid;
  assign stash_lowest_free = stash_free & (~stash_free + STASH_DEPTH'(1));
  assign stash_room        = |stash_free;

  // outcome
  assign insert_slot  = is_insert && !found && bucket_room;
  assign insert_stash = is_insert && !found && !bucket_room && stash_room;
  assign update_slot  = is_update && found_slot;
  assign update_stash = is_update && found_stash;
  assign delete_slot  = is_delete && found_slot;
  assign delete_stash = is_delete && found_stash;
  assign inserted     = insert_slot || insert_stash;
  assign deleted      = delete_slot || delete_stash;

  always_comb begin
    status = STATUS_MISS;
    case (s3_op)
      OP_LOOKUP: begin
        if (found) begin
          status = STATUS_HIT;
        end
      end
      OP_INSERT: begin
        if (found) begin
          status = STATUS_EXISTS;
        end else if (inserted) begin
          status = STATUS_INSERTED;
        end else begin
          status = STATUS_FULL;
        end
      end
      OP_UPDATE: begin
        if (found) begin
          status = STATUS_UPDATED;
        end
      end
      default: begin
        if (found) begin
          status = STATUS_DELETED;
        end
      end
    endcase
  end

  // metadata after the operation
  assign target_slot = insert_slot ? slot_lowest_free : s3_slot_hit;
  assign word_write  = (insert_slot || update_slot) ? target_slot : 4'd0;
  assign meta_write  = insert_slot || update_slot || delete_slot;

  always_comb begin
    valid_next = s3_meta[3:0];
    if (insert_slot) begin
      valid_next = s3_meta[3:0] | target_slot;
    end else if (delete_slot) begin
      valid_next = s3_meta[3:0] & ~target_slot;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_age
    logic [1:0] age;
    assign age = s3_meta[2*i+5:2*i+4];
    assign age_full[i] = (age == 2'd3);
    always_comb begin
      age_next[2*i+1:2*i] = age;
      if (target_slot[i] && (insert_slot || delete_slot)) begin
        age_next[2*i+1:2*i] = 2'd0;
      end else if (target_slot[i] && update_slot && !age_full[i]) begin
        age_next[2*i+1:2*i] = age + 2'd1;
      end
    end
  end

  assign meta_next = {s3_meta[15:12], age_next, valid_next};

  // macro enables for the reserved write edge
  // an operation on the mover buffer writes no macro and updates the buffer from the decide register instead
  assign write_ce[3:0] = is_pass ? 4'hf : (s3_use_buffer ? 4'd0 : word_write);
  assign write_ce[4]   = is_pass || (!s3_use_buffer && meta_write);

  // decide register
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_write    <= 1'b0;
      buffer_update <= 1'b0;
    end else begin
      pass_write    <= is_pass;
      buffer_update <= s3_use_buffer && meta_write;
    end
  end

  always_ff @(posedge clk) begin
    writeback_word <= {s3_hash, s3_value, s3_key};
    buffer_slot    <= word_write;
    if (is_pass) begin
      writeback_meta <= (s3_kind == KIND_WRITE_HIGH) ? pass_meta_high : pass_meta_low;
    end else begin
      writeback_meta <= meta_next;
    end
  end

  // stash, updated on this edge so that the next operation allocates from it
  assign stash_write = insert_stash ? stash_lowest_free : (update_stash ? s3_stash_hit : '0);
  assign stash_set   = insert_stash ? stash_lowest_free : '0;
  assign stash_clear = delete_stash ? s3_stash_hit : '0;

  // response register and events
  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid   <= 1'b0;
      hot_update   <= 1'b0;
      index_fault  <= 1'b0;
      live_entries <= '0;
      stash_used   <= '0;
    end else begin
      resp_valid   <= is_op;
      hot_update   <= update_slot && |(s3_slot_hit & age_full);
      index_fault  <= s3_fault;
      live_entries <= live_entries + {10'd0, inserted} - {10'd0, deleted};
      stash_used   <= stash_used + USED_WIDTH'(insert_stash) - USED_WIDTH'(delete_stash);
    end
  end

  always_ff @(posedge clk) begin
    resp_op     <= s3_op;
    resp_status <= status;
    resp_value  <= s3_old_value;
    resp_tag    <= s3_tag;
    resp_lane   <= s3_lane;
  end

  // assertions start once the registers have seen a reset, because a
  // simulation may begin from any state
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // a key is held at most once
  key_held_once: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !is_op || $onehot0({s3_slot_hit, s3_stash_hit}));

endmodule
