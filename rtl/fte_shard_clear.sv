module fte_shard_clear (
  input  logic       clk,
  input  logic       reset,

  input  logic       cfg_valid_in,
  input  logic [3:0] cfg_start_level_in,
  input  logic       cfg_mover_en_in,
  input  logic [2:0] cfg_load_in,
  output logic       cfg_valid,
  output logic       cfg_mover_en,
  output logic [2:0] cfg_load,

  output logic       level_load,
  output logic [3:0] start_level,
  output logic       clear_write,
  output logic [7:0] clear_bucket,
  output logic       shard_ready
);

  typedef enum logic [1:0] {
    WAIT,
    CLEAR,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] cfg_start_level;

  // configuration registers at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    cfg_start_level <= cfg_start_level_in;
    cfg_mover_en    <= cfg_mover_en_in;
    cfg_load        <= cfg_load_in;
  end

  always_comb begin
    if (cfg_start_level < 4'd4) begin
      start_level = 4'd4;
    end else if (cfg_start_level > 4'd8) begin
      start_level = 4'd8;
    end else begin
      start_level = cfg_start_level;
    end
  end

  // metadata of every bucket is written once after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= WAIT;
      clear_bucket <= 8'd0;
      shard_ready  <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (cfg_valid) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          clear_bucket <= clear_bucket + 8'd1;
          if (clear_bucket == 8'hff) begin
            state       <= DONE;
            shard_ready <= 1'b1;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  assign level_load  = (state == WAIT) && cfg_valid;
  assign clear_write = (state == CLEAR);

endmodule
