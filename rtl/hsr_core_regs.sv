// Core copies and status counters

module hsr_core_regs
  import hsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Registers from the AXI4-Lite side
  input  logic                  ctrl_enable,
  input  logic [DEPTH_BITS-1:0] clear_depth,
  input  logic [TAG_BITS-1:0]   clear_tag,

  // Core copies
  output logic                  enable,
  input  logic                  clear_start,
  output logic [DEPTH_BITS-1:0] cfg_clear_depth,
  output logic [TAG_BITS-1:0]   cfg_clear_tag,

  // Events
  input  logic                  record_taken,
  input  logic                  tile_sent,
  input  logic [PARTITIONS-1:0] stat_block,
  input  logic [PARTITIONS-1:0] stat_prim,
  input  logic                  busy,

  // Status to the AXI4-Lite side
  output logic                  status_busy,
  output logic [31:0]           rec_count,
  output logic [31:0]           tile_count,
  output logic [31:0]           block_count,
  output logic [31:0]           prim_count
);

  logic                  shadow_clk;
  logic [PARTITIONS-1:0] block_q;
  logic [PARTITIONS-1:0] prim_q;
  logic [3:0]            block_sum;
  logic [3:0]            prim_sum;
  logic [3:0]            block_add_q;
  logic [3:0]            prim_add_q;
  logic                  rec_clk;
  logic                  tile_clk;
  logic                  block_clk;
  logic                  prim_clk;

  // Copy the enable and the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      enable <= ctrl_enable;
      status_busy <= busy;
    end
  end

  // Load the clear values when a clear begins
  hsr_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (clear_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      cfg_clear_depth <= '1;
      cfg_clear_tag <= '0;
    end else begin
      cfg_clear_depth <= clear_depth;
      cfg_clear_tag <= clear_tag;
    end
  end

  // Add up the partition events
  always_comb begin
    block_sum = '0;
    prim_sum = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      block_sum = block_sum + {3'b0, block_q[p]};
      prim_sum = prim_sum + {3'b0, prim_q[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_q <= '0;
      prim_q <= '0;
      block_add_q <= '0;
      prim_add_q <= '0;
    end else begin
      block_q <= stat_block;
      prim_q <= stat_prim;
      block_add_q <= block_sum;
      prim_add_q <= prim_sum;
    end
  end

  // Record counter
  hsr_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (record_taken | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    if (!rst_n) begin
      rec_count <= '0;
    end else begin
      rec_count <= rec_count + 32'd1;
    end
  end

  // Tile counter
  hsr_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_sent | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      tile_count <= '0;
    end else begin
      tile_count <= tile_count + 32'd1;
    end
  end

  // Block counter
  hsr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      ((block_add_q != 4'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + {28'd0, block_add_q};
    end
  end

  // Primitive counter
  hsr_clock_gate u_prim_gate (
    .clk         (clk),
    .enable      ((prim_add_q != 4'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (prim_clk)
  );

  always_ff @(posedge prim_clk) begin
    if (!rst_n) begin
      prim_count <= '0;
    end else begin
      prim_count <= prim_count + {28'd0, prim_add_q};
    end
  end

endmodule
