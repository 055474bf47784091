module fte_shard #(
  parameter int STASH_DEPTH = 12
) (
  input  logic        req_valid,
  output logic        req_credit,
  input  logic [1:0]  req_op,
  input  logic [63:0] req_key,
  input  logic [47:0] req_value,
  input  logic [9:0]  req_tag,
  input  logic [15:0] req_hash,
  input  logic        req_lane,

  output logic        rsp_valid,
  input  logic [1:0]  rsp_credit,
  output logic [9:0]  rsp_tag,
  output logic [2:0]  rsp_status,
  output logic [47:0] rsp_value,
  output logic        rsp_lane,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_start_level,
  input  logic        cfg_mover_en,
  input  logic [2:0]  cfg_load,
  output logic        shard_ready,

  input  logic [4:0]  cnt_sel,
  output logic [31:0] cnt_data,

  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int USED_WIDTH = $clog2(STASH_DEPTH + 1);

  logic reset;

  logic        head_valid;
  logic [1:0]  head_op;
  logic [63:0] head_key;
  logic [47:0] head_value;
  logic [9:0]  head_tag;
  logic [15:0] head_hash;
  logic        head_lane;
  logic [7:0]  head_bucket_low;
  logic [7:0]  head_bucket_high;
  logic        head_use_high;
  logic        take;

  logic        cfg_valid_q;
  logic        cfg_mover_en_q;
  logic [2:0]  cfg_load_q;
  logic        level_load;
  logic [3:0]  start_level;
  logic        clear_write;
  logic [7:0]  clear_bucket;

  logic [3:0]  level;
  logic [7:0]  split_pointer;
  logic [7:0]  mask_low;
  logic [7:0]  mask_high;
  logic        mover_request;
  logic        mover_force;
  logic [1:0]  mover_kind;
  logic [7:0]  mover_bucket;
  logic        mover_take;
  logic        buffer_live;
  logic        hold_split;
  logic        hold_buddy;
  logic [7:0]  split_bucket;
  logic [7:0]  buddy_bucket;
  logic [7:0]  split_bit;
  logic [3:0]  split_record;
  logic        split_done;

  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [1:0]  s1_op;
  logic [63:0] s1_key;
  logic [47:0] s1_value;
  logic [9:0]  s1_tag;
  logic [15:0] s1_hash;
  logic        s1_lane;
  logic        s1_use_buffer;
  logic [3:0]  s1_expect;

  logic [7:0]  mem_addr;
  logic [4:0]  mem_ce;
  logic        mem_we;
  logic        mem_clear;
  logic [3:0][127:0] read_slot;
  logic [31:0] read_meta;
  logic [3:0][127:0] write_data;
  logic [31:0] write_meta;

  logic [STASH_DEPTH-1:0] stash_match;
  logic [STASH_DEPTH-1:0] s2_stash_match;
  logic [47:0] stash_value;
  logic [STASH_DEPTH-1:0] stash_valid;
  logic [STASH_DEPTH-1:0] stash_write;
  logic [STASH_DEPTH-1:0] stash_set;
  logic [STASH_DEPTH-1:0] stash_clear;

  logic [3:0]  buffer_match;
  logic [3:0]  s2_buffer_match;
  logic [47:0] buffer_value;
  logic [15:0] buffer_meta;
  logic [15:0] pass_meta_low;
  logic [15:0] pass_meta_high;

  logic        s2_read_pass;
  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [1:0]  s3_op;
  logic [63:0] s3_key;
  logic [47:0] s3_value;
  logic [9:0]  s3_tag;
  logic [15:0] s3_hash;
  logic        s3_lane;
  logic        s3_use_buffer;
  logic [3:0]  s3_slot_hit;
  logic [STASH_DEPTH-1:0] s3_stash_hit;
  logic [47:0] s3_old_value;
  logic [15:0] s3_meta;
  logic        s3_fault;

  logic [4:0]   write_ce;
  logic [127:0] writeback_word;
  logic [15:0]  writeback_meta;
  logic         pass_write;
  logic         buffer_update;
  logic [3:0]   buffer_slot;

  logic        resp_valid;
  logic [1:0]  resp_op;
  logic [2:0]  resp_status;
  logic [47:0] resp_value;
  logic [9:0]  resp_tag;
  logic        resp_lane;
  logic        hot_update;
  logic        index_fault;
  logic [10:0] live_entries;
  logic [USED_WIDTH-1:0] stash_used;

  // local copy of the spine's reset
  always_ff @(posedge core_clk) begin
    reset <= !rst_n;
  end

  // chains are stitched after placement
  assign scan_out = 4'd0;

  fte_shard_accept u_accept (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ready            (shard_ready),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_key          (req_key),
    .req_value        (req_value),
    .req_tag          (req_tag),
    .req_hash         (req_hash),
    .req_lane         (req_lane),
    .req_credit       (req_credit),
    .mask_low         (mask_low),
    .mask_high        (mask_high),
    .split_pointer    (split_pointer),
    .take             (take),
    .head_valid       (head_valid),
    .head_op          (head_op),
    .head_key         (head_key),
    .head_value       (head_value),
    .head_tag         (head_tag),
    .head_hash        (head_hash),
    .head_lane        (head_lane),
    .head_bucket_low  (head_bucket_low),
    .head_bucket_high (head_bucket_high),
    .head_use_high    (head_use_high)
  );

  fte_shard_clear u_clear (
    .clk                (core_clk),
    .reset              (reset),
    .cfg_valid_in       (cfg_valid),
    .cfg_start_level_in (cfg_start_level),
    .cfg_mover_en_in    (cfg_mover_en),
    .cfg_load_in        (cfg_load),
    .cfg_valid          (cfg_valid_q),
    .cfg_mover_en       (cfg_mover_en_q),
    .cfg_load           (cfg_load_q),
    .level_load         (level_load),
    .start_level        (start_level),
    .clear_write        (clear_write),
    .clear_bucket       (clear_bucket),
    .shard_ready        (shard_ready)
  );

  fte_shard_mover u_mover (
    .clk           (core_clk),
    .reset         (reset),
    .ready         (shard_ready),
    .level_load    (level_load),
    .start_level   (start_level),
    .cfg_valid     (cfg_valid_q),
    .cfg_mover_en  (cfg_mover_en_q),
    .cfg_load      (cfg_load_q),
    .live_entries  (live_entries),
    .request       (mover_request),
    .force_issue   (mover_force),
    .kind          (mover_kind),
    .bucket        (mover_bucket),
    .take          (mover_take),
    .buffer_loaded (s2_read_pass),
    .buffer_live   (buffer_live),
    .hold_split    (hold_split),
    .hold_buddy    (hold_buddy),
    .split_bucket  (split_bucket),
    .buddy_bucket  (buddy_bucket),
    .split_bit     (split_bit),
    .split_record  (split_record),
    .split_done    (split_done),
    .level         (level),
    .split_pointer (split_pointer),
    .mask_low      (mask_low),
    .mask_high     (mask_high)
  );

  fte_shard_index u_index (
    .clk              (core_clk),
    .reset            (reset),
    .ready            (shard_ready),
    .head_valid       (head_valid),
    .head_op          (head_op),
    .head_key         (head_key),
    .head_value       (head_value),
    .head_tag         (head_tag),
    .head_hash        (head_hash),
    .head_lane        (head_lane),
    .head_bucket_low  (head_bucket_low),
    .head_bucket_high (head_bucket_high),
    .head_use_high    (head_use_high),
    .take             (take),
    .level            (level),
    .split_pointer    (split_pointer),
    .mover_request    (mover_request),
    .mover_force      (mover_force),
    .mover_kind       (mover_kind),
    .mover_bucket     (mover_bucket),
    .mover_take       (mover_take),
    .buffer_live      (buffer_live),
    .hold_split       (hold_split),
    .hold_buddy       (hold_buddy),
    .split_bucket     (split_bucket),
    .buddy_bucket     (buddy_bucket),
    .rsp_credit       (rsp_credit),
    .write_ce         (write_ce),
    .clear_write      (clear_write),
    .clear_bucket     (clear_bucket),
    .s1_valid         (s1_valid),
    .s1_kind          (s1_kind),
    .s1_op            (s1_op),
    .s1_key           (s1_key),
    .s1_value         (s1_value),
    .s1_tag           (s1_tag),
    .s1_hash          (s1_hash),
    .s1_lane          (s1_lane),
    .s1_use_buffer    (s1_use_buffer),
    .s1_expect        (s1_expect),
    .mem_addr         (mem_addr),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_clear        (mem_clear)
  );

  // bucket macros
  for (genvar i = 0; i < 4; i++) begin : g_slot
    fte_sram_slot u_slot (
      .clk   (core_clk),
      .ce    (mem_ce[i]),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (write_data[i]),
      .rdata (read_slot[i])
    );
  end

  // the clear writes an empty word whose split record is the start level
  assign write_meta = {16'd0, mem_clear ? {level, 12'd0} : writeback_meta};

  fte_sram_meta u_meta (
    .clk   (core_clk),
    .ce    (mem_ce[4]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (write_meta),
    .rdata (read_meta)
  );

  fte_shard_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .search_key   (s1_key),
    .match        (stash_match),
    .select       (s2_stash_match),
    .select_value (stash_value),
    .write        (stash_write),
    .set          (stash_set),
    .clear        (stash_clear),
    .write_key    (s3_key),
    .write_value  (s3_value),
    .valid        (stash_valid)
  );

  fte_shard_mover_buffer u_buffer (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load           (s2_read_pass),
    .read_slot      (read_slot),
    .read_meta      (read_meta[15:0]),
    .update         (buffer_update),
    .update_slot    (buffer_slot),
    .update_word    (writeback_word),
    .update_meta    (writeback_meta),
    .search_key     (s1_key),
    .match          (buffer_match),
    .select         (s2_buffer_match),
    .select_value   (buffer_value),
    .meta           (buffer_meta),
    .split_bit      (split_bit),
    .split_record   (split_record),
    .pass_meta_low  (pass_meta_low),
    .pass_meta_high (pass_meta_high),
    .pass_write     (pass_write),
    .writeback_word (writeback_word),
    .write_data     (write_data)
  );

  fte_shard_compare #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_compare (
    .clk             (core_clk),
    .reset           (reset),
    .s1_valid        (s1_valid),
    .s1_kind         (s1_kind),
    .s1_op           (s1_op),
    .s1_key          (s1_key),
    .s1_value        (s1_value),
    .s1_tag          (s1_tag),
    .s1_hash         (s1_hash),
    .s1_lane         (s1_lane),
    .s1_use_buffer   (s1_use_buffer),
    .s1_expect       (s1_expect),
    .stash_match     (stash_match),
    .buffer_match    (buffer_match),
    .buffer_meta     (buffer_meta),
    .s2_stash_match  (s2_stash_match),
    .s2_buffer_match (s2_buffer_match),
    .stash_value     (stash_value),
    .buffer_value    (buffer_value),
    .read_slot       (read_slot),
    .read_meta       (read_meta[15:0]),
    .s2_read_pass    (s2_read_pass),
    .s3_valid        (s3_valid),
    .s3_kind         (s3_kind),
    .s3_op           (s3_op),
    .s3_key          (s3_key),
    .s3_value        (s3_value),
    .s3_tag          (s3_tag),
    .s3_hash         (s3_hash),
    .s3_lane         (s3_lane),
    .s3_use_buffer   (s3_use_buffer),
    .s3_slot_hit     (s3_slot_hit),
    .s3_stash_hit    (s3_stash_hit),
    .s3_old_value    (s3_old_value),
    .s3_meta         (s3_meta),
    .s3_fault        (s3_fault)
  );

  fte_shard_decide #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_decide (
    .clk            (core_clk),
    .reset          (reset),
    .s3_valid       (s3_valid),
    .s3_kind        (s3_kind),
    .s3_op          (s3_op),
    .s3_key         (s3_key),
    .s3_value       (s3_value),
    .s3_tag         (s3_tag),
    .s3_hash        (s3_hash),
    .s3_lane        (s3_lane),
    .s3_use_buffer  (s3_use_buffer),
    .s3_slot_hit    (s3_slot_hit),
    .s3_stash_hit   (s3_stash_hit),
    .s3_old_value   (s3_old_value),
    .s3_meta        (s3_meta),
    .s3_fault       (s3_fault),
    .stash_valid    (stash_valid),
    .stash_write    (stash_write),
    .stash_set      (stash_set),
    .stash_clear    (stash_clear),
    .pass_meta_low  (pass_meta_low),
    .pass_meta_high (pass_meta_high),
    .write_ce       (write_ce),
    .writeback_word (writeback_word),
    .writeback_meta (writeback_meta),
    .pass_write     (pass_write),
    .buffer_update  (buffer_update),
    .buffer_slot    (buffer_slot),
    .resp_valid     (resp_valid),
    .resp_op        (resp_op),
    .resp_status    (resp_status),
    .resp_value     (resp_value),
    .resp_tag       (resp_tag),
    .resp_lane      (resp_lane),
    .hot_update     (hot_update),
    .index_fault    (index_fault),
    .live_entries   (live_entries),
    .stash_used     (stash_used)
  );

  fte_shard_return u_return (
    .clk         (core_clk),
    .reset       (reset),
    .resp_valid  (resp_valid),
    .resp_tag    (resp_tag),
    .resp_status (resp_status),
    .resp_value  (resp_value),
    .resp_lane   (resp_lane),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .rsp_status  (rsp_status),
    .rsp_value   (rsp_value),
    .rsp_lane    (rsp_lane)
  );

  fte_shard_counters #(
    .USED_WIDTH (USED_WIDTH)
  ) u_counters (
    .clk           (core_clk),
    .reset         (reset),
    .resp_valid    (resp_valid),
    .resp_op       (resp_op),
    .resp_status   (resp_status),
    .hot_update    (hot_update),
    .index_fault   (index_fault),
    .split_done    (split_done),
    .live_entries  (live_entries),
    .stash_used    (stash_used),
    .level         (level),
    .split_pointer (split_pointer),
    .cnt_sel       (cnt_sel),
    .cnt_data      (cnt_data)
  );

endmodule
