module fte_shard_mover_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              load,
  input  logic [3:0][127:0] read_slot,
  input  logic [15:0]       read_meta,

  input  logic              update,
  input  logic [3:0]        update_slot,
  input  logic [127:0]      update_word,
  input  logic [15:0]       update_meta,

  input  logic [63:0]       search_key,
  output logic [3:0]        match,
  input  logic [3:0]        select,
  output logic [47:0]       select_value,
  output logic [15:0]       meta,

  input  logic [7:0]        split_bit,
  input  logic [3:0]        split_record,
  output logic [15:0]       pass_meta_low,
  output logic [15:0]       pass_meta_high,

  input  logic              pass_write,
  input  logic [127:0]      writeback_word,
  output logic [3:0][127:0] write_data
);

  logic [3:0][127:0] slot;
  logic [3:0]        slot_clk;
  logic              meta_clk;
  logic [3:0]        high_half;
  logic [3:0]        valid_low;
  logic [3:0]        valid_high;
  logic [7:0]        age_low;
  logic [7:0]        age_high;

  // slot words
  for (genvar i = 0; i < 4; i++) begin : g_slot
    fte_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || load || (update && update_slot[i])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [127:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= load ? read_slot[i] : update_word;
    end

    assign slot[i] = word;

    assign match[i] = meta[i] && (slot[i][63:0] == search_key);
    assign high_half[i] = |(slot[i][119:112] & split_bit);
    assign write_data[i] = pass_write ? slot[i] : writeback_word;
  end

  // metadata word
  fte_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (reset || load || update),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (reset) begin
      meta <= '0;
    end else if (load) begin
      meta <= read_meta;
    end else begin
      meta <= update_meta;
    end
  end

  // value of the slot that matched a cycle before
  always_comb begin
    select_value = '0;
    for (int i = 0; i < 4; i++) begin
      select_value = select_value | (slot[i][111:64] & {48{select[i]}});
    end
  end

  // metadata of the two halves
  assign valid_low  = meta[3:0] & ~high_half;
  assign valid_high = meta[3:0] & high_half;

  for (genvar i = 0; i < 4; i++) begin : g_age
    assign age_low[2*i+1:2*i]  = meta[2*i+5:2*i+4] & {2{valid_low[i]}};
    assign age_high[2*i+1:2*i] = meta[2*i+5:2*i+4] & {2{valid_high[i]}};
  end

  assign pass_meta_low  = {split_record, age_low, valid_low};
  assign pass_meta_high = {split_record, age_high, valid_high};

endmodule
