module fte_crc32c #(
  parameter int BITS = 32
) (
  input  logic [63:0]     key,
  output logic [BITS-1:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // reflected form, so key bit 0 is shifted in first
  function automatic logic [31:0] serial_crc(input logic [63:0] data);
    logic [31:0] remainder;
    remainder = 32'hFFFFFFFF;
    for (int i = 0; i < 64; i++) begin
      if (remainder[0] ^ data[i]) begin
        remainder = (remainder >> 1) ^ POLYNOMIAL;
      end else begin
        remainder = remainder >> 1;
      end
    end
    return ~remainder;
  endfunction

  // The CRC is affine in the key, so each bit is built as one balanced XOR
  // tree over the key bits that reach it, not as the 64-step chain.
  function automatic logic [31:0][63:0] key_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      column = serial_crc(64'd1 << i) ^ serial_crc(64'd0);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][63:0] KEY_MASK = key_masks();
  localparam logic [31:0]       ZERO_KEY_CRC = serial_crc(64'd0);

  for (genvar j = 0; j < BITS; j++) begin : g_bit
    assign crc[j] = ^(key & KEY_MASK[j]) ^ ZERO_KEY_CRC[j];
  end

endmodule
