module fte_shard_mover (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready,

  input  logic        level_load,
  input  logic [3:0]  start_level,
  input  logic        cfg_valid,
  input  logic        cfg_mover_en,
  input  logic [2:0]  cfg_load,
  input  logic [10:0] live_entries,

  output logic        request,
  output logic        force_issue,
  output logic [1:0]  kind,
  output logic [7:0]  bucket,
  input  logic        take,
  input  logic        buffer_loaded,

  output logic        buffer_live,
  output logic        hold_split,
  output logic        hold_buddy,
  output logic [7:0]  split_bucket,
  output logic [7:0]  buddy_bucket,
  output logic [7:0]  split_bit,
  output logic [3:0]  split_record,
  output logic        split_done,

  output logic [3:0]  level,
  output logic [7:0]  split_pointer,
  output logic [7:0]  mask_low,
  output logic [7:0]  mask_high
);

  localparam logic [1:0] KIND_READ       = 2'd1;
  localparam logic [1:0] KIND_WRITE_LOW  = 2'd2;
  localparam logic [1:0] KIND_WRITE_HIGH = 2'd3;

  // one-hot states, so that the requests to INDEX come straight from registers
  localparam int IDLE       = 0;
  localparam int READ       = 1;
  localparam int LOAD       = 2;
  localparam int LIVE       = 3;
  localparam int WRITE_HIGH = 4;
  localparam int DRAIN      = 5;

  logic [5:0]  state;
  logic [5:0]  state_next;
  logic        start;
  logic [1:0]  drain_count;
  logic [8:0]  buckets_in_use;
  logic [11:0] threshold;
  logic        enable;
  logic        trigger;
  logic [3:0]  start_mask;
  logic [3:0]  mask_upper;

  // split trigger, two registers behind the live count
  // the enable is registered beside the threshold, so that one CONFIG update
  // never pairs the new enable with the old load
  assign buckets_in_use = {1'b0, mask_low} + 9'd1 + {1'b0, split_pointer};

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= '0;
      enable    <= 1'b0;
      trigger   <= 1'b0;
    end else begin
      threshold <= 12'(cfg_load * buckets_in_use);
      enable    <= cfg_valid && cfg_mover_en;
      trigger   <= enable && !level[3] && ({1'b0, live_entries} > threshold);
    end
  end

  // split sequence
  assign start = state[IDLE] && ready && trigger;

  always_comb begin
    state_next = state;
    if (start) begin
      state_next = 6'd1 << READ;
    end
    if (state[READ] && take) begin
      state_next = 6'd1 << LOAD;
    end
    if (state[LOAD] && buffer_loaded) begin
      state_next = 6'd1 << LIVE;
    end
    if (state[LIVE] && take) begin
      state_next = 6'd1 << WRITE_HIGH;
    end
    if (state[WRITE_HIGH] && take) begin
      state_next = 6'd1 << DRAIN;
    end
    if (state[DRAIN] && (drain_count == 2'd2)) begin
      state_next = 6'd1 << IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= 6'd1 << IDLE;
      drain_count <= 2'd0;
    end else begin
      state       <= state_next;
      drain_count <= state[DRAIN] ? drain_count + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      split_bucket <= '0;
      buddy_bucket <= '0;
      split_record <= '0;
    end else if (start) begin
      split_bucket <= split_pointer;
      buddy_bucket <= split_pointer | (mask_high & ~mask_low);
      split_record <= level + 4'd1;
    end
  end

  assign split_bit   = split_bucket ^ buddy_bucket;
  assign request     = state[READ] || state[LIVE] || state[WRITE_HIGH];
  assign force_issue = state[WRITE_HIGH];
  assign buffer_live = state[LIVE];
  // the split bucket is held until the buffer is loaded, because operations search the buffer a cycle early
  assign hold_split  = state[LOAD] || state[WRITE_HIGH] || state[DRAIN];
  assign hold_buddy  = state[WRITE_HIGH] || state[DRAIN];
  assign split_done  = state[WRITE_HIGH] && take;
  assign kind        = state[READ] ? KIND_READ : (state[WRITE_HIGH] ? KIND_WRITE_HIGH : KIND_WRITE_LOW);
  assign bucket      = state[WRITE_HIGH] ? buddy_bucket : split_bucket;

  // level and split pointer, advanced as the last write pass issues
  always_comb begin
    case (start_level)
      4'd5: start_mask = 4'b0001;
      4'd6: start_mask = 4'b0011;
      4'd7: start_mask = 4'b0111;
      4'd8: start_mask = 4'b1111;
      default: start_mask = 4'b0000;
    endcase
  end

  // the low mask is 2^L - 1, of which the lowest four bits are always set
  always_ff @(posedge clk) begin
    if (reset) begin
      level         <= 4'd4;
      split_pointer <= '0;
      mask_upper    <= 4'b0000;
    end else if (level_load) begin
      level         <= start_level;
      split_pointer <= '0;
      mask_upper    <= start_mask;
    end else if (split_done) begin
      if (split_pointer == mask_low) begin
        level         <= level + 4'd1;
        split_pointer <= '0;
        mask_upper    <= {mask_upper[2:0], 1'b1};
      end else begin
        split_pointer <= split_pointer + 8'd1;
      end
    end
  end

  assign mask_low  = {mask_upper, 4'hf};
  assign mask_high = {mask_upper[2:0], 5'h1f};

  // assertions start once the registers have seen a reset, because a
  // simulation may begin from any state
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // the index never refuses the second write pass
  high_pass_issues: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !state[WRITE_HIGH] || take);
  load_after_read: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) !buffer_loaded || state[LOAD]);
  state_one_hot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checking) $onehot0(state));

endmodule
