// ===========================================================================
// axil_regs.sv  AXI4-Lite slave and register file
// ===========================================================================

module axil_regs #(
  parameter int SEED_ENTRIES = pfe_part_pkg::SEED_ENTRIES,
  parameter int ROW_LENGTH   = pfe_part_pkg::ROW_LENGTH
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_reset_port_n,
  input  logic        scan_en,

  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic [31:0] peak_count,
  input  logic [31:0] overflow_count,
  input  logic [31:0] frame_error_count,

  output logic [15:0] threshold,
  output logic [7:0]  factor
);

  localparam logic [5:0] ADDRESS_ID          = 6'h00;
  localparam logic [5:0] ADDRESS_THRESHOLD   = 6'h01;
  localparam logic [5:0] ADDRESS_FACTOR      = 6'h02;
  localparam logic [5:0] ADDRESS_PEAK        = 6'h03;
  localparam logic [5:0] ADDRESS_OVERFLOW    = 6'h04;
  localparam logic [5:0] ADDRESS_FRAME_ERROR = 6'h05;
  localparam logic [5:0] ADDRESS_CONFIG      = 6'h06;

  localparam logic [31:0] IDENTIFICATION = pfe_part_pkg::IDENTIFICATION;

  // every response is OKAY
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Write address and data
  // ---------------------------------------------------------------------------

  logic        address_held;
  logic        data_held;
  logic [5:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        address_take;
  logic        data_take;
  logic        data_clk;
  logic        response_room;
  logic        write_fire;

  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign write_fire = address_held & data_held & response_room;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axi_awready  <= 1'b0;
      axi_wready   <= 1'b0;
    end else begin
      address_held <= address_take | (address_held & ~write_fire);
      data_held    <= data_take | (data_held & ~write_fire);
      axi_awready  <= ~(address_take | (address_held & ~write_fire));
      axi_wready   <= ~(data_take | (data_held & ~write_fire));
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      write_address <= axi_awaddr[7:2];
    end
  end

  clock_gate u_data_gate (
    .clk       (axi_clk),
    .enable    (data_take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // no register has writable bits above 15
  always_ff @(posedge data_clk) begin
    write_data   <= axi_wdata[15:0];
    write_strobe <= axi_wstrb[1:0];
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // THRESHOLD and FACTOR are sampled by the core, so they are cleared from
  // a synchronized copy of the reset port and never asynchronously.
  logic settings_clear_n;
  logic settings_fire_n;
  logic settings_write;
  logic settings_clk;
  logic threshold_write;
  logic factor_write;

  synchronizer u_clear_sync (
    .clk      (axi_clk),
    .rst_n    (1'b1),
    .data_in  (axi_reset_port_n),
    .data_out (settings_clear_n)
  );

  // The AXI reset can drop write_fire inside the setup window of this edge.
  // Only this register samples it, so the settings take a write whole or not
  // at all, one edge later, while the address and data are still held.
  always_ff @(posedge axi_clk) begin
    settings_fire_n <= ~write_fire;
  end

  assign threshold_write = ~settings_fire_n & (write_address == ADDRESS_THRESHOLD);
  assign factor_write = ~settings_fire_n & (write_address == ADDRESS_FACTOR);
  assign settings_write = ~settings_clear_n | threshold_write | factor_write;

  clock_gate u_settings_gate (
    .clk       (axi_clk),
    .enable    (settings_write),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!settings_clear_n) begin
      threshold <= 16'h0100;
      factor    <= 8'h50;
    end else begin
      if (threshold_write & write_strobe[0]) begin
        threshold[7:0] <= write_data[7:0];
      end
      if (threshold_write & write_strobe[1]) begin
        threshold[15:8] <= write_data[15:8];
      end
      if (factor_write & write_strobe[0]) begin
        factor <= write_data[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write response stage
  // ---------------------------------------------------------------------------

  logic response_second;

  assign response_room = ~response_second;

  // axi_bready drives the stage directly
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_bvalid      <= 1'b0;
      response_second <= 1'b0;
    end else if (~axi_bvalid | axi_bready) begin
      axi_bvalid      <= response_second | write_fire;
      response_second <= 1'b0;
    end else if (write_fire) begin
      response_second <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read hold
  // ---------------------------------------------------------------------------

  logic [5:0]  read_address;
  logic        read_take;
  logic        read_fresh;
  logic        read_held;
  logic [31:0] read_value;
  logic [31:0] read_hold_data;
  logic [31:0] hold_value;
  logic        hold_clk;

  assign read_take = axi_arvalid & axi_arready;

  // The address is sampled at the pins every cycle and used only in the
  // cycle after a take, so its flops need no enable.
  always_ff @(posedge axi_clk) begin
    read_address <= axi_araddr[7:2];
  end

  // value at the edge after the accepting one
  always_comb begin
    case (read_address)
      ADDRESS_ID:          read_value = IDENTIFICATION;
      ADDRESS_THRESHOLD:   read_value = {16'd0, threshold};
      ADDRESS_FACTOR:      read_value = {24'd0, factor};
      ADDRESS_PEAK:        read_value = peak_count;
      ADDRESS_OVERFLOW:    read_value = overflow_count;
      ADDRESS_FRAME_ERROR: read_value = frame_error_count;
      ADDRESS_CONFIG:      read_value = {10'd0, 16'(ROW_LENGTH), 6'(SEED_ENTRIES)};
      default:             read_value = 32'd0;
    endcase
  end

  // sampled value waits here while the R stage is full
  clock_gate u_hold_gate (
    .clk       (axi_clk),
    .enable    (read_fresh),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold_data <= read_value;
  end

  assign hold_value = read_fresh ? read_value : read_hold_data;

  // ---------------------------------------------------------------------------
  // Read response stage
  // ---------------------------------------------------------------------------

  logic        read_second;
  logic [31:0] read_second_data;
  logic        read_load;
  logic        read_push;
  logic        response_clk;

  // axi_rready drives the stage directly
  assign read_load = ~axi_rvalid | axi_rready;
  assign read_push = read_held & (read_load | ~read_second);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_fresh  <= 1'b0;
      read_held   <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_fresh  <= read_take;
      read_held   <= read_take | (read_held & ~read_push);
      axi_arready <= ~(read_take | (read_held & ~read_push));
      if (read_load) begin
        axi_rvalid  <= read_second | read_push;
        read_second <= read_second & read_push;
      end else begin
        read_second <= read_second | read_push;
      end
    end
  end

  // read data moves only while a read is held or waiting
  clock_gate u_response_gate (
    .clk       (axi_clk),
    .enable    (read_held | read_second),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (read_load) begin
      axi_rdata <= read_second ? read_second_data : hold_value;
    end
    if (read_load | ~read_second) begin
      read_second_data <= hold_value;
    end
  end

endmodule
