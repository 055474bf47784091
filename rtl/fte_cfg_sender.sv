module fte_cfg_sender (
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] config_value,
  input  logic       config_written,
  output logic       busy,

  input  logic       acknowledge,
  input  logic       need,
  input  logic       running,
  output logic       request,
  output logic [7:0] hold
);

  logic acknowledge_sync;
  logic need_sync;
  logic running_sync;
  logic pending;
  logic loaded;
  logic start;

  // These follow the core through a reset of hclk alone, so they have no
  // reset. They are known two hclk edges after the core side is reset.
  fte_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in ({running, need, acknowledge}),
    .sync_out ({running_sync, need_sync, acknowledge_sync})
  );

  // Hold loads only with request and acknowledge low and never in reset, so
  // the core cannot capture a torn value. Nothing is sent to a core in reset,
  // so that a CONFIG written meanwhile is what the core finds after it.
  assign start = (pending | need_sync) & running_sync & !loaded & !request & !acknowledge_sync & !rst;

  always_ff @(posedge clk) begin
    if (start) begin
      hold <= config_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b1;
      loaded <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= config_written | (pending & !start);
      loaded <= start;
      if (loaded) begin
        request <= 1'b1;
      end else if (acknowledge_sync || !running_sync) begin
        request <= 1'b0;
      end
    end
  end

  assign busy = pending | loaded | request | acknowledge_sync;

endmodule
