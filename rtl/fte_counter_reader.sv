module fte_counter_reader (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_ready,

  input  logic             request,
  input  logic [7:0]       select,
  output logic             acknowledge,
  output logic [31:0]      value,

  output logic [4:0]       cnt_sel,
  input  logic [3:0][31:0] cnt_data,
  input  logic [3:0][31:0] spine_counts
);

  logic             request_sync;
  logic [3:0][31:0] shard_counts;
  logic             busy;
  logic [2:0]       timer;
  logic [2:0]       unit;
  logic             start;
  logic             capture;
  logic             finish;
  logic [31:0]      selected;

  fte_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  // pin registers, the shard side registers cnt_data too
  always_ff @(posedge clk) begin
    shard_counts <= cnt_data;
  end

  // cnt_sel at edge e, shard value at its pins after e+2, ours after e+3,
  // held after e+4, acknowledge after e+5. A request that falls before the
  // acknowledge was abandoned by the hclk side (error or reset), so the read
  // stops and is never acknowledged, or the next request would take it.
  assign start = request_sync & !busy & !acknowledge & core_ready;
  assign capture = busy & request_sync & (timer == 3'd3);
  assign finish = busy & request_sync & (timer == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      timer <= 3'd0;
      unit <= 3'd0;
      cnt_sel <= 5'd0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        timer <= 3'd0;
        unit <= select[7:5];
        cnt_sel <= select[4:0];
      end else if (finish || !request_sync) begin
        busy <= 1'b0;
      end else if (busy) begin
        timer <= timer + 3'd1;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_comb begin
    selected = 32'd0;
    if (!unit[2]) begin
      selected = shard_counts[unit[1:0]];
    end else if (unit[1:0] == 2'd0 && cnt_sel[4:2] == 3'd0) begin
      selected = spine_counts[cnt_sel[1:0]];
    end
  end

  // holding register without reset, so that a core reset after the
  // acknowledge cannot change the value that the hclk side samples
  always_ff @(posedge clk) begin
    if (capture) begin
      value <= selected;
    end
  end

endmodule
