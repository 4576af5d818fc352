// AXI4-Lite registers

module hsr_axi_regs
  import hsr_pkg::*;
(
  input  logic                  aclk,
  input  logic                  aresetn,
  input  logic                  scan_en,

  // AXI4-Lite slave
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // Registers
  output logic                  ctrl_enable,
  output logic [DEPTH_BITS-1:0] clear_depth,
  output logic [TAG_BITS-1:0]   clear_tag,

  // Status from the core
  input  logic                  status_ready,
  input  logic                  status_busy,
  input  logic [31:0]           rec_count,
  input  logic [31:0]           tile_count,
  input  logic [31:0]           block_count,
  input  logic [31:0]           prim_count
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] CLEAR_DEPTH = 10'h002;
  localparam logic [9:0] CLEAR_TAG = 10'h003;
  localparam logic [9:0] REC_COUNT = 10'h004;
  localparam logic [9:0] TILE_COUNT = 10'h005;
  localparam logic [9:0] BLOCK_COUNT = 10'h006;
  localparam logic [9:0] PRIM_COUNT = 10'h007;

  logic        reset_n_q;
  logic        write_ready_q;
  logic        bvalid_q;
  logic        read_ready_q;
  logic        rvalid_q;
  logic        write_take;
  logic [9:0]  write_index;
  logic        depth_write;
  logic        tag_write;
  logic        depth_clk;
  logic        tag_clk;
  logic        read_take;
  logic        read_valid_next;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_clk;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Register the reset at the pin
  always_ff @(posedge aclk) begin
    reset_n_q <= aresetn;
  end

  // Take a write once address and data are both valid
  assign write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_index = s_axi_awaddr[11:2];

  always_ff @(posedge aclk) begin
    if (!reset_n_q) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~bvalid_q & ~write_ready_q;
      if (write_take) begin
        bvalid_q <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Gate every handshake with the registered reset
  // The registers still hold their old state in the cycle after the first
  // edge that samples aresetn low, and no transfer may complete in it.
  assign s_axi_awready = write_ready_q & reset_n_q;
  assign s_axi_wready = write_ready_q & reset_n_q;
  assign s_axi_bvalid = bvalid_q & reset_n_q;
  assign s_axi_arready = read_ready_q & reset_n_q;
  assign s_axi_rvalid = rvalid_q & reset_n_q;

  // Control register
  always_ff @(posedge aclk) begin
    if (!reset_n_q) begin
      ctrl_enable <= 1'b0;
    end else if (write_take && (write_index == CTRL) && s_axi_wstrb[0]) begin
      ctrl_enable <= s_axi_wdata[0];
    end
  end

  // Clear depth register
  assign depth_write = write_take & (write_index == CLEAR_DEPTH);

  hsr_clock_gate u_depth_gate (
    .clk         (aclk),
    .enable      (depth_write | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (!reset_n_q) begin
      clear_depth <= '1;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (s_axi_wstrb[b]) begin
          clear_depth[8*b +: 8] <= s_axi_wdata[8*b +: 8];
        end
      end
    end
  end

  // Clear tag register
  assign tag_write = write_take & (write_index == CLEAR_TAG);

  hsr_clock_gate u_tag_gate (
    .clk         (aclk),
    .enable      (tag_write | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!reset_n_q) begin
      clear_tag <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (s_axi_wstrb[b]) begin
          clear_tag[8*b +: 8] <= s_axi_wdata[8*b +: 8];
        end
      end
    end
  end

  // Take a read while no read data waits
  assign read_take = s_axi_arready & s_axi_arvalid;
  assign read_valid_next = read_take | (rvalid_q & ~s_axi_rready);
  assign read_index = s_axi_araddr[11:2];

  always_ff @(posedge aclk) begin
    if (!reset_n_q) begin
      read_ready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else begin
      read_ready_q <= ~read_valid_next;
      rvalid_q <= read_valid_next;
    end
  end

  // Select the register read
  always_comb begin
    case (read_index)
      CTRL: read_value = {31'd0, ctrl_enable};
      STATUS: read_value = {30'd0, status_busy, status_ready};
      CLEAR_DEPTH: read_value = {8'd0, clear_depth};
      CLEAR_TAG: read_value = {16'd0, clear_tag};
      REC_COUNT: read_value = rec_count;
      TILE_COUNT: read_value = tile_count;
      BLOCK_COUNT: read_value = block_count;
      PRIM_COUNT: read_value = prim_count;
      default: read_value = 32'd0;
    endcase
  end

  hsr_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

endmodule
