module fte_shard_counters #(
  parameter int USED_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  resp_valid,
  input  logic [1:0]            resp_op,
  input  logic [2:0]            resp_status,
  input  logic                  hot_update,
  input  logic                  index_fault,
  input  logic                  split_done,

  input  logic [10:0]           live_entries,
  input  logic [USED_WIDTH-1:0] stash_used,
  input  logic [3:0]            level,
  input  logic [7:0]            split_pointer,

  input  logic [4:0]            cnt_sel,
  output logic [31:0]           cnt_data
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_DELETE = 2'd3;

  localparam logic [2:0] STATUS_MISS     = 3'd0;
  localparam logic [2:0] STATUS_HIT      = 3'd1;
  localparam logic [2:0] STATUS_INSERTED = 3'd2;
  localparam logic [2:0] STATUS_EXISTS   = 3'd3;
  localparam logic [2:0] STATUS_UPDATED  = 3'd4;
  localparam logic [2:0] STATUS_DELETED  = 3'd5;
  localparam logic [2:0] STATUS_FULL     = 3'd6;

  logic [11:0] count_event;
  logic [11:0] event_q;
  logic [31:0] event_total [12];
  logic [31:0] total [16];
  logic [4:0]  select;

  // cumulative counters, the last two are indices 14 and 15
  assign count_event[0]  = resp_valid && (resp_op == OP_LOOKUP);
  assign count_event[1]  = resp_valid && (resp_status == STATUS_HIT);
  assign count_event[2]  = resp_valid && (resp_status == STATUS_INSERTED);
  assign count_event[3]  = resp_valid && (resp_status == STATUS_EXISTS);
  assign count_event[4]  = resp_valid && (resp_status == STATUS_FULL);
  assign count_event[5]  = resp_valid && (resp_status == STATUS_UPDATED);
  assign count_event[6]  = resp_valid && (resp_op == OP_UPDATE) && (resp_status == STATUS_MISS);
  assign count_event[7]  = resp_valid && (resp_status == STATUS_DELETED);
  assign count_event[8]  = resp_valid && (resp_op == OP_DELETE) && (resp_status == STATUS_MISS);
  assign count_event[9]  = split_done;
  assign count_event[10] = hot_update;
  assign count_event[11] = index_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= '0;
    end else begin
      event_q <= count_event;
    end
  end

  // each counter is two halves, and the upper half steps on a registered all-ones flag of the lower
  for (genvar i = 0; i < 12; i++) begin : g_event
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    always_ff @(posedge clk) begin
      if (reset) begin
        low      <= '0;
        high     <= '0;
        low_full <= 1'b0;
      end else if (event_q[i]) begin
        low      <= low + 16'd1;
        low_full <= (low == 16'hfffe);
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign event_total[i] = {high, low};
  end

  for (genvar i = 0; i < 10; i++) begin : g_total
    assign total[i] = event_total[i];
  end

  assign total[14] = event_total[10];
  assign total[15] = event_total[11];

  // present values
  assign total[10] = {21'd0, live_entries};
  assign total[11] = 32'(stash_used);
  assign total[12] = {28'd0, level};
  assign total[13] = {24'd0, split_pointer};

  // read port, two registers from the select pins
  always_ff @(posedge clk) begin
    if (reset) begin
      select   <= '0;
      cnt_data <= '0;
    end else begin
      select   <= cnt_sel;
      cnt_data <= select[4] ? 32'd0 : total[select[3:0]];
    end
  end

endmodule
