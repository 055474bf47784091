module fte_cfg_receiver (
  input  logic       clk,
  input  logic       rst,

  input  logic       request,
  input  logic [7:0] hold,
  output logic       acknowledge,
  output logic       need,
  output logic       running,

  output logic       cfg_valid,
  output logic [3:0] cfg_start_level,
  output logic       cfg_mover_en,
  output logic [2:0] cfg_load
);

  logic request_sync;
  logic armed;
  logic capture;

  fte_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The hold register is stable while the request is high. A request that
  // was raised before this reset ended is never taken, because the hclk side
  // withdraws it on seeing running low and then sends the newest value.
  assign capture = request_sync & !acknowledge & armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      need <= 1'b1;
      cfg_valid <= 1'b0;
      cfg_start_level <= 4'd0;
      cfg_mover_en <= 1'b0;
      cfg_load <= 3'd0;
    end else begin
      running <= 1'b1;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (capture) begin
        acknowledge <= 1'b1;
        need <= 1'b0;
        cfg_valid <= 1'b1;
        cfg_start_level <= hold[3:0];
        cfg_mover_en <= hold[4];
        cfg_load <= hold[7:5];
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
