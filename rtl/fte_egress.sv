module fte_egress (
  input  logic        clk,
  input  logic        rst,

  input  logic        merge_valid,
  input  logic [60:0] merge_data,
  output logic        load,
  output logic        taken,

  input  logic        rsp_ready,
  output logic        rsp_valid,
  output logic [9:0]  rsp_tag,
  output logic [2:0]  rsp_status,
  output logic [47:0] rsp_value
);

  // rsp_ready reaches the register through these few gates only
  assign load = !rsp_valid | rsp_ready;
  assign taken = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_tag <= 10'd0;
      rsp_status <= 3'd0;
      rsp_value <= 48'd0;
    end else begin
      if (load) begin
        rsp_valid <= merge_valid;
      end
      if (load && merge_valid) begin
        rsp_tag <= merge_data[60:51];
        rsp_status <= merge_data[50:48];
        rsp_value <= merge_data[47:0];
      end
    end
  end

endmodule
