`timescale 1ns/1ps

module xcheck_tb;

  // a speed grade gives its core_clk period in ns
`ifdef CORE_PERIOD_NS
  localparam real CORE_PERIOD = `CORE_PERIOD_NS;
`else
  localparam real CORE_PERIOD = 0.909;
`endif
  localparam real HCLK_PERIOD = 2.0;
  localparam int RESET_CYCLES = 24;
  // checks begin once both minimum reset lengths (8 core_clk, 4 hclk cycles) have passed
  localparam int CHECK_FROM = 12;
  localparam int RUN_CYCLES = 600;
`ifdef XCHECK_MACRO_CLOCKS
  localparam int MACRO_CLOCKS = 20;
`else
  localparam int MACRO_CLOCKS = 0;
`endif
  // a configuration may give the number of macro clock pins that it expects
`ifdef XCHECK_MACRO_CLOCK_COUNT
  localparam int EXPECTED_MACRO_CLOCKS = `XCHECK_MACRO_CLOCK_COUNT;
`else
  localparam int EXPECTED_MACRO_CLOCKS = -1;
`endif
  int macro_clocks_bound = 0;
  bit count_failed = 1'b0;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        req0_valid = 1'b0;
  logic        req0_ready;
  logic [1:0]  req0_op = '0;
  logic [63:0] req0_key = '0;
  logic [47:0] req0_value = '0;
  logic [9:0]  req0_tag = '0;
  logic        req1_valid = 1'b0;
  logic        req1_ready;
  logic [1:0]  req1_op = '0;
  logic [63:0] req1_key = '0;
  logic [47:0] req1_value = '0;
  logic [9:0]  req1_tag = '0;

  logic        rsp0_valid;
  logic        rsp0_ready = 1'b1;
  logic [9:0]  rsp0_tag;
  logic [2:0]  rsp0_status;
  logic [47:0] rsp0_value;
  logic        rsp1_valid;
  logic        rsp1_ready = 1'b1;
  logic [9:0]  rsp1_tag;
  logic [2:0]  rsp1_status;
  logic [47:0] rsp1_value;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  fte_top dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs of the top and of each shard copy
  wire [5:0] top_controls = {req0_ready, req1_ready, rsp0_valid, rsp1_valid, ahb_hreadyout, ahb_hresp};
  wire [3:0] shard_controls [4];
  assign shard_controls[0] = {dut.u_shard0.req_credit, dut.u_shard0.rsp_valid, dut.u_shard0.rsp_lane, dut.u_shard0.shard_ready};
  assign shard_controls[1] = {dut.u_shard1.req_credit, dut.u_shard1.rsp_valid, dut.u_shard1.rsp_lane, dut.u_shard1.shard_ready};
  assign shard_controls[2] = {dut.u_shard2.req_credit, dut.u_shard2.rsp_valid, dut.u_shard2.rsp_lane, dut.u_shard2.shard_ready};
  assign shard_controls[3] = {dut.u_shard3.req_credit, dut.u_shard3.rsp_valid, dut.u_shard3.rsp_lane, dut.u_shard3.shard_ready};
  string top_names [6] = '{"req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "ahb_hreadyout", "ahb_hresp"};
  string shard_names [4] = '{"req_credit", "rsp_valid", "rsp_lane", "shard_ready"};

  bit checking = 1'b0;
  int core_cycle = 0;
  int samples = 0;
  int unknown [string];
  int first_seen [string];
  int data_unknown = 0;
  int ready_cycle = -1;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_seen[name] = core_cycle;
      end
      unknown[name]++;
    end
  endtask

  // sampled on the falling edge, half a period after the outputs change
  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        note_unknown(top_names[5 - bit_index], top_controls[bit_index]);
      end
      for (int shard = 0; shard < 4; shard++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          note_unknown($sformatf("u_shard%0d.%s", shard, shard_names[3 - bit_index]), shard_controls[shard][bit_index]);
        end
      end
      if ($isunknown({rsp0_tag, rsp0_status, rsp0_value, rsp1_tag, rsp1_status, rsp1_value, ahb_hrdata})) begin
        data_unknown++;
      end
      if (ready_cycle < 0 && req0_ready === 1'b1 && req1_ready === 1'b1) begin
        ready_cycle = core_cycle;
      end
    end
  end

  initial begin
    // both resets from time zero, longer than either minimum, clocks running
    repeat (CHECK_FROM) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);

    $display("xcheck: %0d samples of %0d control outputs and %0d macro clock pins, from core cycle %0d of reset to %0d cycles after it",
             samples, 6 + 16, EXPECTED_MACRO_CLOCKS < 0 ? MACRO_CLOCKS : macro_clocks_bound, CHECK_FROM, RUN_CYCLES);
    if (EXPECTED_MACRO_CLOCKS >= 0 && macro_clocks_bound != EXPECTED_MACRO_CLOCKS) begin
      $error("xcheck: FAIL %0d macro clock pins watched, %0d expected", macro_clocks_bound, EXPECTED_MACRO_CLOCKS);
      count_failed = 1'b1;
    end
    if (ready_cycle < 0) begin
      $display("xcheck: the request lanes were not both ready by the end");
    end else begin
      $display("xcheck: both request lanes ready at core cycle %0d", ready_cycle);
    end
    $display("xcheck: data outputs unknown in %0d samples, not judged", data_unknown);
    foreach (unknown[name]) begin
      $error("xcheck: FAIL %s unknown in %0d samples, first at core cycle %0d", name, unknown[name], first_seen[name]);
    end
    if (unknown.num() == 0 && !count_failed) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL %0d control outputs unknown", unknown.num());
    end
    $finish;
  end

endmodule

// The macros' clock pins, sampled a quarter period after each rising edge,
// where a clock gate with an unknown enable shows as unknown; with
// XCHECK_MACRO_CLOCKS each macro counts as a control output.
module xcheck_macro_clock (
  input logic clk
);

  initial begin
    xcheck_tb.macro_clocks_bound++;
  end

  always @(posedge xcheck_tb.core_clk) begin
    #(xcheck_tb.CORE_PERIOD / 4);
    if (xcheck_tb.checking) begin
      xcheck_tb.note_unknown($sformatf("%m"), clk);
    end
  end

endmodule

`ifdef XCHECK_MACRO_CLOCKS
bind fakeram_256x128 xcheck_macro_clock u_xcheck_clock (.clk (clk));
bind fakeram7_256x32 xcheck_macro_clock u_xcheck_clock (.clk (clk));
`ifdef XCHECK_PAIR_MACROS
bind fakeram7_256x256 xcheck_macro_clock u_xcheck_clock (.clk (clk));
`endif
`endif
