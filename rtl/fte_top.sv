module fte_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [1:0]  req0_op,
  input  logic [63:0] req0_key,
  input  logic [47:0] req0_value,
  input  logic [9:0]  req0_tag,

  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [1:0]  req1_op,
  input  logic [63:0] req1_key,
  input  logic [47:0] req1_value,
  input  logic [9:0]  req1_tag,

  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [9:0]  rsp0_tag,
  output logic [2:0]  rsp0_status,
  output logic [47:0] rsp0_value,

  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [9:0]  rsp1_tag,
  output logic [2:0]  rsp1_status,
  output logic [47:0] rsp1_value,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic core_rst;
  logic ahb_rst;

  fte_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst)
  );

  fte_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out   (ahb_rst)
  );

  // core state
  logic       core_ready;
  logic [3:0] shard_ready;
  logic [3:0] shard_rst_n;
  logic       cfg_valid;
  logic [3:0] cfg_start_level;
  logic       cfg_mover_en;
  logic [2:0] cfg_load;

  fte_core_control u_core_control (
    .clk         (core_clk),
    .rst         (core_rst),
    .cfg_valid   (cfg_valid),
    .shard_ready (shard_ready),
    .core_ready  (core_ready),
    .shard_rst_n (shard_rst_n)
  );

  // request lanes
  logic [2:0]   stamp;
  logic         accepted0;
  logic         accepted1;
  logic         take0;
  logic         take1;
  logic         head_valid0;
  logic         head_valid1;
  logic [1:0]   head_shard0;
  logic [1:0]   head_shard1;
  logic [2:0]   head_stamp0;
  logic [2:0]   head_stamp1;
  logic         next_valid0;
  logic         next_valid1;
  logic [2:0]   next_stamp0;
  logic [2:0]   next_stamp1;
  logic [139:0] head_payload0;
  logic [139:0] head_payload1;

  fte_ingress u_ingress0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .stamp        (stamp),
    .req_valid    (req0_valid),
    .req_ready    (req0_ready),
    .req_op       (req0_op),
    .req_key      (req0_key),
    .req_value    (req0_value),
    .req_tag      (req0_tag),
    .accepted     (accepted0),
    .next_valid   (next_valid0),
    .next_stamp   (next_stamp0),
    .head_take    (take0),
    .head_valid   (head_valid0),
    .head_shard   (head_shard0),
    .head_stamp   (head_stamp0),
    .head_payload (head_payload0)
  );

  fte_ingress u_ingress1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .stamp        (stamp),
    .req_valid    (req1_valid),
    .req_ready    (req1_ready),
    .req_op       (req1_op),
    .req_key      (req1_key),
    .req_value    (req1_value),
    .req_tag      (req1_tag),
    .accepted     (accepted1),
    .next_valid   (next_valid1),
    .next_stamp   (next_stamp1),
    .head_take    (take1),
    .head_valid   (head_valid1),
    .head_shard   (head_shard1),
    .head_stamp   (head_stamp1),
    .head_payload (head_payload1)
  );

  // crossbar and shard queues
  logic [3:0]        queue_room_one;
  logic [3:0]        queue_room_two;
  logic [3:0]        queue_nonempty;
  logic [3:0][140:0] queue_head;
  logic [3:0]        queue_pop;
  logic [3:0]        push0;
  logic [3:0]        push1;
  logic [3:0]        lane0_at_write;
  logic              lane1_first;

  fte_crossbar u_crossbar (
    .clk            (core_clk),
    .rst            (core_rst),
    .accepted0      (accepted0),
    .accepted1      (accepted1),
    .stamp          (stamp),
    .head_valid0    (head_valid0),
    .head_shard0    (head_shard0),
    .head_stamp0    (head_stamp0),
    .next_valid0    (next_valid0),
    .next_stamp0    (next_stamp0),
    .head_valid1    (head_valid1),
    .head_shard1    (head_shard1),
    .head_stamp1    (head_stamp1),
    .next_valid1    (next_valid1),
    .next_stamp1    (next_stamp1),
    .queue_room_one (queue_room_one),
    .queue_room_two (queue_room_two),
    .take0          (take0),
    .take1          (take1),
    .push0          (push0),
    .push1          (push1),
    .lane0_at_write (lane0_at_write),
    .lane1_first    (lane1_first)
  );

  // shard pins
  logic [3:0]        req_valid;
  logic [3:0]        req_credit;
  logic [3:0][1:0]   req_op;
  logic [3:0][63:0]  req_key;
  logic [3:0][47:0]  req_value;
  logic [3:0][9:0]   req_tag;
  logic [3:0][15:0]  req_hash;
  logic [3:0]        req_lane;
  logic [3:0]        rsp_valid;
  logic [3:0][1:0]   rsp_credit;
  logic [3:0][9:0]   rsp_tag;
  logic [3:0][2:0]   rsp_status;
  logic [3:0][47:0]  rsp_value;
  logic [3:0]        rsp_lane;
  logic [3:0]        shard_ready_pin;
  logic [4:0]        cnt_sel;
  logic [3:0][31:0]  cnt_data;

  for (genvar s = 0; s < 4; s++) begin : g_request
    fte_req_queue u_queue (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .push0          (push0[s]),
      .push1          (push1[s]),
      .lane0_at_write (lane0_at_write[s]),
      .lane1_first    (lane1_first),
      .payload0       (head_payload0),
      .payload1       (head_payload1),
      .pop            (queue_pop[s]),
      .room_one       (queue_room_one[s]),
      .room_two       (queue_room_two[s]),
      .nonempty       (queue_nonempty[s]),
      .head           (queue_head[s])
    );

    fte_req_send u_send (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .queue_nonempty  (queue_nonempty[s]),
      .queue_head      (queue_head[s]),
      .pop             (queue_pop[s]),
      .shard_ready_pin (shard_ready_pin[s]),
      .shard_ready     (shard_ready[s]),
      .req_credit      (req_credit[s]),
      .req_valid       (req_valid[s]),
      .req_op          (req_op[s]),
      .req_key         (req_key[s]),
      .req_value       (req_value[s]),
      .req_tag         (req_tag[s]),
      .req_hash        (req_hash[s]),
      .req_lane        (req_lane[s])
    );
  end

  // shards
  fte_shard u_shard0 (
    .core_clk        (core_clk),
    .rst_n           (shard_rst_n[0]),
    .req_valid       (req_valid[0]),
    .req_credit      (req_credit[0]),
    .req_op          (req_op[0]),
    .req_key         (req_key[0]),
    .req_value       (req_value[0]),
    .req_tag         (req_tag[0]),
    .req_hash        (req_hash[0]),
    .req_lane        (req_lane[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_credit      (rsp_credit[0]),
    .rsp_tag         (rsp_tag[0]),
    .rsp_status      (rsp_status[0]),
    .rsp_value       (rsp_value[0]),
    .rsp_lane        (rsp_lane[0]),
    .cfg_valid       (cfg_valid),
    .cfg_start_level (cfg_start_level),
    .cfg_mover_en    (cfg_mover_en),
    .cfg_load        (cfg_load),
    .shard_ready     (shard_ready_pin[0]),
    .cnt_sel         (cnt_sel),
    .cnt_data        (cnt_data[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  fte_shard u_shard1 (
    .core_clk        (core_clk),
    .rst_n           (shard_rst_n[1]),
    .req_valid       (req_valid[1]),
    .req_credit      (req_credit[1]),
    .req_op          (req_op[1]),
    .req_key         (req_key[1]),
    .req_value       (req_value[1]),
    .req_tag         (req_tag[1]),
    .req_hash        (req_hash[1]),
    .req_lane        (req_lane[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_credit      (rsp_credit[1]),
    .rsp_tag         (rsp_tag[1]),
    .rsp_status      (rsp_status[1]),
    .rsp_value       (rsp_value[1]),
    .rsp_lane        (rsp_lane[1]),
    .cfg_valid       (cfg_valid),
    .cfg_start_level (cfg_start_level),
    .cfg_mover_en    (cfg_mover_en),
    .cfg_load        (cfg_load),
    .shard_ready     (shard_ready_pin[1]),
    .cnt_sel         (cnt_sel),
    .cnt_data        (cnt_data[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  fte_shard u_shard2 (
    .core_clk        (core_clk),
    .rst_n           (shard_rst_n[2]),
    .req_valid       (req_valid[2]),
    .req_credit      (req_credit[2]),
    .req_op          (req_op[2]),
    .req_key         (req_key[2]),
    .req_value       (req_value[2]),
    .req_tag         (req_tag[2]),
    .req_hash        (req_hash[2]),
    .req_lane        (req_lane[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_credit      (rsp_credit[2]),
    .rsp_tag         (rsp_tag[2]),
    .rsp_status      (rsp_status[2]),
    .rsp_value       (rsp_value[2]),
    .rsp_lane        (rsp_lane[2]),
    .cfg_valid       (cfg_valid),
    .cfg_start_level (cfg_start_level),
    .cfg_mover_en    (cfg_mover_en),
    .cfg_load        (cfg_load),
    .shard_ready     (shard_ready_pin[2]),
    .cnt_sel         (cnt_sel),
    .cnt_data        (cnt_data[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  fte_shard u_shard3 (
    .core_clk        (core_clk),
    .rst_n           (shard_rst_n[3]),
    .req_valid       (req_valid[3]),
    .req_credit      (req_credit[3]),
    .req_op          (req_op[3]),
    .req_key         (req_key[3]),
    .req_value       (req_value[3]),
    .req_tag         (req_tag[3]),
    .req_hash        (req_hash[3]),
    .req_lane        (req_lane[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_credit      (rsp_credit[3]),
    .rsp_tag         (rsp_tag[3]),
    .rsp_status      (rsp_status[3]),
    .rsp_value       (rsp_value[3]),
    .rsp_lane        (rsp_lane[3]),
    .cfg_valid       (cfg_valid),
    .cfg_start_level (cfg_start_level),
    .cfg_mover_en    (cfg_mover_en),
    .cfg_load        (cfg_load),
    .shard_ready     (shard_ready_pin[3]),
    .cnt_sel         (cnt_sel),
    .cnt_data        (cnt_data[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // spine chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // response queues, one for each shard and lane
  logic [1:0][3:0]       rsp_queue_nonempty;
  logic [1:0][3:0][60:0] rsp_queue_head;
  logic [1:0][3:0]       rsp_queue_pop;

  for (genvar s = 0; s < 4; s++) begin : g_response
    for (genvar n = 0; n < 2; n++) begin : g_lane
      fte_rsp_queue #(
        .LANE (1'(n))
      ) u_queue (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .rsp_valid  (rsp_valid[s]),
        .rsp_lane   (rsp_lane[s]),
        .rsp_tag    (rsp_tag[s]),
        .rsp_status (rsp_status[s]),
        .rsp_value  (rsp_value[s]),
        .rsp_credit (rsp_credit[s][n]),
        .pop        (rsp_queue_pop[n][s]),
        .nonempty   (rsp_queue_nonempty[n][s]),
        .head       (rsp_queue_head[n][s])
      );
    end
  end

  // merge and egress
  logic        merge_valid0;
  logic        merge_valid1;
  logic [60:0] merge_data0;
  logic [60:0] merge_data1;
  logic        egress_load0;
  logic        egress_load1;
  logic        taken0;
  logic        taken1;

  fte_rsp_merge u_merge0 (
    .clk      (core_clk),
    .rst      (core_rst),
    .nonempty (rsp_queue_nonempty[0]),
    .head     (rsp_queue_head[0]),
    .load     (egress_load0),
    .valid    (merge_valid0),
    .data     (merge_data0),
    .pop      (rsp_queue_pop[0])
  );

  fte_rsp_merge u_merge1 (
    .clk      (core_clk),
    .rst      (core_rst),
    .nonempty (rsp_queue_nonempty[1]),
    .head     (rsp_queue_head[1]),
    .load     (egress_load1),
    .valid    (merge_valid1),
    .data     (merge_data1),
    .pop      (rsp_queue_pop[1])
  );

  fte_egress u_egress0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .merge_valid (merge_valid0),
    .merge_data  (merge_data0),
    .load        (egress_load0),
    .taken       (taken0),
    .rsp_ready   (rsp0_ready),
    .rsp_valid   (rsp0_valid),
    .rsp_tag     (rsp0_tag),
    .rsp_status  (rsp0_status),
    .rsp_value   (rsp0_value)
  );

  fte_egress u_egress1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .merge_valid (merge_valid1),
    .merge_data  (merge_data1),
    .load        (egress_load1),
    .taken       (taken1),
    .rsp_ready   (rsp1_ready),
    .rsp_valid   (rsp1_valid),
    .rsp_tag     (rsp1_tag),
    .rsp_status  (rsp1_status),
    .rsp_value   (rsp1_value)
  );

  // counters
  logic [3:0][31:0] spine_counts;
  logic             counter_request;
  logic             counter_acknowledge;
  logic [7:0]       counter_select;
  logic [31:0]      counter_value;

  fte_spine_counters u_spine_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .count_enable ({taken1, taken0, accepted1, accepted0}),
    .counts       (spine_counts)
  );

  fte_counter_reader u_counter_reader (
    .clk          (core_clk),
    .rst          (core_rst),
    .core_ready   (core_ready),
    .request      (counter_request),
    .select       (counter_select),
    .acknowledge  (counter_acknowledge),
    .value        (counter_value),
    .cnt_sel      (cnt_sel),
    .cnt_data     (cnt_data),
    .spine_counts (spine_counts)
  );

  // configuration
  logic       config_request;
  logic       config_acknowledge;
  logic       config_need;
  logic       core_running;
  logic [7:0] config_hold;
  logic [7:0] config_value;
  logic       config_written;
  logic       config_busy;

  fte_cfg_receiver u_cfg_receiver (
    .clk             (core_clk),
    .rst             (core_rst),
    .request         (config_request),
    .hold            (config_hold),
    .acknowledge     (config_acknowledge),
    .need            (config_need),
    .running         (core_running),
    .cfg_valid       (cfg_valid),
    .cfg_start_level (cfg_start_level),
    .cfg_mover_en    (cfg_mover_en),
    .cfg_load        (cfg_load)
  );

  fte_cfg_sender u_cfg_sender (
    .clk            (hclk),
    .rst            (ahb_rst),
    .config_value   (config_value),
    .config_written (config_written),
    .busy           (config_busy),
    .acknowledge    (config_acknowledge),
    .need           (config_need),
    .running        (core_running),
    .request        (config_request),
    .hold           (config_hold)
  );

  // AHB-Lite slave
  fte_ahb_slave u_ahb_slave (
    .clk                 (hclk),
    .hresetn             (hresetn),
    .rst                 (ahb_rst),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .config_value        (config_value),
    .config_written      (config_written),
    .config_busy         (config_busy),
    .counter_select      (counter_select),
    .counter_request     (counter_request),
    .counter_acknowledge (counter_acknowledge),
    .counter_value       (counter_value),
    .core_ready          (core_ready)
  );

endmodule
