module fte_ahb_slave (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [7:0]  config_value,
  output logic        config_written,
  input  logic        config_busy,

  output logic [7:0]  counter_select,
  output logic        counter_request,
  input  logic        counter_acknowledge,
  input  logic [31:0] counter_value,
  input  logic        core_ready
);

  localparam logic [31:0] ENGINE_ID = 32'h4A460100;

  localparam logic [2:0] PHASE_PLAIN = 3'd0;
  localparam logic [2:0] PHASE_CONFIG_WRITE = 3'd1;
  localparam logic [2:0] PHASE_SELECT_WRITE = 3'd2;
  localparam logic [2:0] PHASE_COUNTER = 3'd3;
  localparam logic [2:0] PHASE_ERROR = 3'd4;

  logic       core_ready_sync;
  logic       counter_acknowledge_sync;

  // no reset, so that the core state stays visible through a reset of hclk alone
  fte_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in ({core_ready, counter_acknowledge}),
    .sync_out ({core_ready_sync, counter_acknowledge_sync})
  );

  // address phase decode
  logic       address_phase;
  logic       word;
  logic [9:0] register_index;
  logic [2:0] phase_decoded;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_hsize == 3'd2;
  assign register_index = ahb_haddr[11:2];

  always_comb begin
    phase_decoded = PHASE_PLAIN;
    if (!word) begin
      phase_decoded = PHASE_ERROR;
    end else if (ahb_hwrite && register_index == 10'd1) begin
      phase_decoded = PHASE_CONFIG_WRITE;
    end else if (ahb_hwrite && register_index == 10'd3) begin
      phase_decoded = PHASE_SELECT_WRITE;
    end else if (!ahb_hwrite && register_index == 10'd4) begin
      phase_decoded = core_ready_sync ? PHASE_COUNTER : PHASE_ERROR;
    end
  end

  // data phase writes, applied on the edge that ends the data phase
  logic [2:0] phase;
  logic       write_config;
  logic       write_select;
  logic [3:0] written_level;
  logic [7:0] written_config;
  logic [7:0] written_select;

  assign write_config = ahb_hreadyout & !ahb_hresp & (phase == PHASE_CONFIG_WRITE);
  assign write_select = ahb_hreadyout & !ahb_hresp & (phase == PHASE_SELECT_WRITE);
  assign config_written = write_config;

  always_comb begin
    written_level = ahb_hwdata[3:0];
    if (ahb_hwdata[3:0] < 4'd4) begin
      written_level = 4'd4;
    end else if (ahb_hwdata[3:0] > 4'd8) begin
      written_level = 4'd8;
    end
  end

  assign written_config = {ahb_hwdata[14:12], ahb_hwdata[8], written_level};
  assign written_select = {ahb_hwdata[2:0], ahb_hwdata[12:8]};

  always_ff @(posedge clk) begin
    if (rst) begin
      config_value <= {3'd2, 1'b1, 4'd4};
      counter_select <= 8'd0;
    end else begin
      if (write_config) begin
        config_value <= written_config;
      end
      if (write_select) begin
        counter_select <= written_select;
      end
    end
  end

  // read data, with a write that ends on the same edge passed through
  logic [7:0]  config_read;
  logic [7:0]  select_read;
  logic [31:0] read_data;

  assign config_read = write_config ? written_config : config_value;
  assign select_read = write_select ? written_select : counter_select;

  always_comb begin
    case (register_index)
      10'd0: read_data = ENGINE_ID;
      10'd1: read_data = {17'd0, config_read[7:5], 3'd0, config_read[4], 4'd0, config_read[3:0]};
      10'd2: read_data = {30'd0, config_busy | write_config, core_ready_sync};
      10'd3: read_data = {19'd0, select_read[4:0], 5'd0, select_read[7:5]};
      default: read_data = 32'd0;
    endcase
  end

  // Counter read handshake. A new request waits for the acknowledge of the
  // previous one to fall, and the request falls with the acknowledge, on an
  // error or when the data phase ends.
  logic counter_wait;
  logic counter_done;
  logic counter_error;

  assign counter_wait = (phase == PHASE_COUNTER) & !ahb_hreadyout & !ahb_hresp & !rst;
  assign counter_error = counter_wait & !core_ready_sync;
  assign counter_done = counter_wait & core_ready_sync & counter_request & counter_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_request <= 1'b0;
    end else begin
      counter_request <= counter_wait & core_ready_sync & !counter_acknowledge_sync;
    end
  end

  // The synchronized reset falls two edges after the port rises, so a data
  // phase waits only if the reset is still on after the edge that starts it.
  // The port is sampled here as the first stage of the synchronizer does.
  logic hresetn_sampled;
  logic reset_after;

  always_ff @(posedge clk) begin
    hresetn_sampled <= hresetn;
  end

  assign reset_after = !hresetn_sampled;

  // data phase state and outputs
  logic [2:0]  phase_next;
  logic        hreadyout_next;
  logic        hresp_next;
  logic [31:0] hrdata_next;

  always_comb begin
    phase_next = phase;
    hreadyout_next = ahb_hreadyout;
    hresp_next = ahb_hresp;
    hrdata_next = ahb_hrdata;
    if (address_phase) begin
      phase_next = phase_decoded;
      hrdata_next = read_data;
      hreadyout_next = !reset_after & (phase_decoded != PHASE_COUNTER) & (phase_decoded != PHASE_ERROR);
      hresp_next = !reset_after & (phase_decoded == PHASE_ERROR);
    end else if (ahb_hreadyout) begin
      phase_next = PHASE_PLAIN;
      hresp_next = 1'b0;
    end else if (phase == PHASE_ERROR) begin
      if (ahb_hresp) begin
        hreadyout_next = 1'b1;
      end else begin
        hresp_next = !reset_after;
      end
    end else if (phase == PHASE_COUNTER) begin
      if (counter_error) begin
        phase_next = PHASE_ERROR;
        hresp_next = 1'b1;
      end else if (counter_done) begin
        hreadyout_next = 1'b1;
        hrdata_next = counter_value;
      end
    end else begin
      hreadyout_next = !reset_after;
    end
  end

  // A transfer captured on the first edge after hresetn rises must not be
  // lost, so these registers follow the port and not the synchronized reset.
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      phase <= PHASE_PLAIN;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      phase <= phase_next;
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp <= hresp_next;
      ahb_hrdata <= hrdata_next;
    end
  end

endmodule
