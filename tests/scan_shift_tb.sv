`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] row;
  string stimulus_file;
  int file;
  int cycles = 0;

  // resets stay released: scan flip-flops have no reset pin, and scan_mode
  // takes the resets from the ports
`ifdef SCAN_SHIFT_TOP
  fte_top dut (
    .core_clk   (clock),
    .hclk       (clock),
    .core_rst_n (1'b1),
    .hresetn    (1'b1),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  fte_shard dut (
    .core_clk   (clock),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clock = ~clock;

  // each cycle: sample the outputs, then drive the next inputs, both while the clock is low
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "scan_shift_tb: +stimulus=FILE is required");
    end
    file = $fopen(stimulus_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", stimulus_file);
    end
    while (cycles < MAX_CYCLES && $fscanf(file, "%b\n", row) == 1) begin
      stimulus[cycles] = row;
      cycles++;
    end
    $fclose(file);
    if (cycles == 0 || cycles == MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles read from %s; the bench takes 1 to %0d", cycles, stimulus_file, MAX_CYCLES - 1);
    end
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("scan_out %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
