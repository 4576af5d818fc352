// Babahoyo-HSR top level

module hsr_top
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Records from the tile-list fetcher
  input  logic                   rec_valid,
  input  logic [RECORD_BITS-1:0] rec_data,
  output logic                   rec_ready,

  // Tag beats to the pixel scheduler
  output logic                   tag_valid,
  output logic                   tag_last,
  output logic [BEAT_BITS-1:0]   tag_data,
  input  logic                   tag_ready,

  // AXI4-Lite
  input  logic                   aclk,
  input  logic                   aresetn,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOTS = PARTITIONS / 2;

  // Resets
  logic                  core_rst_n;
  logic                  eval_rst_n;

  // Registers and status
  logic                  ctrl_enable;
  logic [DEPTH_BITS-1:0] clear_depth;
  logic [TAG_BITS-1:0]   clear_tag;
  logic                  enable;
  logic                  store_ready;
  logic                  status_busy;
  logic                  feeder_busy;
  logic                  drain_busy;
  logic                  record_taken;
  logic                  tile_sent;
  logic [31:0]           rec_count;
  logic [31:0]           tile_count;
  logic [31:0]           block_count;
  logic [31:0]           prim_count;

  // Broadcast and clear
  logic                   prim_valid;
  logic [RECORD_BITS-1:0] prim_data;
  logic [PARTITIONS-1:0]  prim_credit;
  logic [SLOTS-1:0]       clr_en;
  logic [ADDR_BITS-1:0]   clr_addr;
  logic                   clear_start;
  logic                   clear_end;
  logic [DEPTH_BITS-1:0]  cfg_clear_depth;
  logic [TAG_BITS-1:0]    cfg_clear_tag;
  logic [PARTITIONS-1:0]  done;
  logic [PARTITIONS-1:0]  stat_block;
  logic [PARTITIONS-1:0]  stat_prim;

  // Store ports of each partition
  logic [PARTITIONS-1:0]                    drd_en;
  logic [ADDR_BITS-1:0]                     drd_addr [PARTITIONS];
  logic [DEPTH_WORD_BITS-1:0]               drd_data [PARTITIONS];
  logic [PARTITIONS-1:0]                    dwr_en;
  logic [ADDR_BITS-1:0]                     dwr_addr [PARTITIONS];
  logic [LANES-1:0]                         dwr_mask [PARTITIONS];
  logic [DEPTH_WORD_BITS-1:0]               dwr_data [PARTITIONS];
  logic [PARTITIONS-1:0]                    twr_en;
  logic [ADDR_BITS-1:0]                     twr_addr [PARTITIONS];
  logic [LANES-1:0]                         twr_mask [PARTITIONS];
  logic [TAG_BITS-1:0]                      twr_tag [PARTITIONS];
  logic [SLOTS-1:0]                         trd_en;
  logic [ADDR_BITS-1:0]                     trd_addr;
  logic [PARTITIONS-1:0][TAG_WORD_BITS-1:0] trd_data;

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // Reset pipeline
  hsr_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .eval_rst_n (eval_rst_n)
  );

  // AXI4-Lite registers
  hsr_axi_regs u_axi_regs (
    .aclk          (aclk),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .ctrl_enable   (ctrl_enable),
    .clear_depth   (clear_depth),
    .clear_tag     (clear_tag),
    .status_ready  (store_ready),
    .status_busy   (status_busy),
    .rec_count     (rec_count),
    .tile_count    (tile_count),
    .block_count   (block_count),
    .prim_count    (prim_count)
  );

  // Core copies and counters
  hsr_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctrl_enable     (ctrl_enable),
    .clear_depth     (clear_depth),
    .clear_tag       (clear_tag),
    .enable          (enable),
    .clear_start     (clear_start),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .record_taken    (record_taken),
    .tile_sent       (tile_sent),
    .stat_block      (stat_block),
    .stat_prim       (stat_prim),
    .busy            (feeder_busy | drain_busy),
    .status_busy     (status_busy),
    .rec_count       (rec_count),
    .tile_count      (tile_count),
    .block_count     (block_count),
    .prim_count      (prim_count)
  );

  // Record feeder
  hsr_feeder u_feeder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .enable       (enable),
    .store_ready  (store_ready),
    .clear_end    (clear_end),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_credit  (prim_credit),
    .record_taken (record_taken),
    .busy         (feeder_busy)
  );

  // Tile drain
  hsr_drain u_drain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pin_rst_n    (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .eval_running (eval_rst_n),
    .done         (done),
    .trd_en       (trd_en),
    .trd_addr     (trd_addr),
    .trd_data     (trd_data),
    .clr_en       (clr_en),
    .clr_addr     (clr_addr),
    .clear_start  (clear_start),
    .clear_end    (clear_end),
    .tag_valid    (tag_valid),
    .tag_last     (tag_last),
    .tag_data     (tag_data),
    .tag_ready    (tag_ready),
    .store_ready  (store_ready),
    .tile_sent    (tile_sent),
    .busy         (drain_busy)
  );

  // Partition 0
  hsr_eval u_eval_0 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd0),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[0]),
    .drd_en          (drd_en[0]),
    .drd_addr        (drd_addr[0]),
    .drd_data        (drd_data[0]),
    .dwr_en          (dwr_en[0]),
    .dwr_addr        (dwr_addr[0]),
    .dwr_mask        (dwr_mask[0]),
    .dwr_data        (dwr_data[0]),
    .twr_en          (twr_en[0]),
    .twr_addr        (twr_addr[0]),
    .twr_mask        (twr_mask[0]),
    .twr_tag         (twr_tag[0]),
    .clr_en          (clr_en[0]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[0]),
    .stat_block      (stat_block[0]),
    .stat_prim       (stat_prim[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*0 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*0 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_0 (
    .clk      (clk),
    .drd_en   (drd_en[0]),
    .drd_addr (drd_addr[0]),
    .drd_data (drd_data[0]),
    .dwr_en   (dwr_en[0]),
    .dwr_addr (dwr_addr[0]),
    .dwr_mask (dwr_mask[0]),
    .dwr_data (dwr_data[0]),
    .twr_en   (twr_en[0]),
    .twr_addr (twr_addr[0]),
    .twr_mask (twr_mask[0]),
    .twr_tag  (twr_tag[0]),
    .trd_en   (trd_en[0]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[0])
  );

  // Partition 1
  hsr_eval u_eval_1 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd1),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[1]),
    .drd_en          (drd_en[1]),
    .drd_addr        (drd_addr[1]),
    .drd_data        (drd_data[1]),
    .dwr_en          (dwr_en[1]),
    .dwr_addr        (dwr_addr[1]),
    .dwr_mask        (dwr_mask[1]),
    .dwr_data        (dwr_data[1]),
    .twr_en          (twr_en[1]),
    .twr_addr        (twr_addr[1]),
    .twr_mask        (twr_mask[1]),
    .twr_tag         (twr_tag[1]),
    .clr_en          (clr_en[1]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[1]),
    .stat_block      (stat_block[1]),
    .stat_prim       (stat_prim[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*1 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*1 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_1 (
    .clk      (clk),
    .drd_en   (drd_en[1]),
    .drd_addr (drd_addr[1]),
    .drd_data (drd_data[1]),
    .dwr_en   (dwr_en[1]),
    .dwr_addr (dwr_addr[1]),
    .dwr_mask (dwr_mask[1]),
    .dwr_data (dwr_data[1]),
    .twr_en   (twr_en[1]),
    .twr_addr (twr_addr[1]),
    .twr_mask (twr_mask[1]),
    .twr_tag  (twr_tag[1]),
    .trd_en   (trd_en[1]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[1])
  );

  // Partition 2
  hsr_eval u_eval_2 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd2),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[2]),
    .drd_en          (drd_en[2]),
    .drd_addr        (drd_addr[2]),
    .drd_data        (drd_data[2]),
    .dwr_en          (dwr_en[2]),
    .dwr_addr        (dwr_addr[2]),
    .dwr_mask        (dwr_mask[2]),
    .dwr_data        (dwr_data[2]),
    .twr_en          (twr_en[2]),
    .twr_addr        (twr_addr[2]),
    .twr_mask        (twr_mask[2]),
    .twr_tag         (twr_tag[2]),
    .clr_en          (clr_en[2]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[2]),
    .stat_block      (stat_block[2]),
    .stat_prim       (stat_prim[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*2 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*2 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_2 (
    .clk      (clk),
    .drd_en   (drd_en[2]),
    .drd_addr (drd_addr[2]),
    .drd_data (drd_data[2]),
    .dwr_en   (dwr_en[2]),
    .dwr_addr (dwr_addr[2]),
    .dwr_mask (dwr_mask[2]),
    .dwr_data (dwr_data[2]),
    .twr_en   (twr_en[2]),
    .twr_addr (twr_addr[2]),
    .twr_mask (twr_mask[2]),
    .twr_tag  (twr_tag[2]),
    .trd_en   (trd_en[2]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[2])
  );

  // Partition 3
  hsr_eval u_eval_3 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd3),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[3]),
    .drd_en          (drd_en[3]),
    .drd_addr        (drd_addr[3]),
    .drd_data        (drd_data[3]),
    .dwr_en          (dwr_en[3]),
    .dwr_addr        (dwr_addr[3]),
    .dwr_mask        (dwr_mask[3]),
    .dwr_data        (dwr_data[3]),
    .twr_en          (twr_en[3]),
    .twr_addr        (twr_addr[3]),
    .twr_mask        (twr_mask[3]),
    .twr_tag         (twr_tag[3]),
    .clr_en          (clr_en[3]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[3]),
    .stat_block      (stat_block[3]),
    .stat_prim       (stat_prim[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*3 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*3 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_3 (
    .clk      (clk),
    .drd_en   (drd_en[3]),
    .drd_addr (drd_addr[3]),
    .drd_data (drd_data[3]),
    .dwr_en   (dwr_en[3]),
    .dwr_addr (dwr_addr[3]),
    .dwr_mask (dwr_mask[3]),
    .dwr_data (dwr_data[3]),
    .twr_en   (twr_en[3]),
    .twr_addr (twr_addr[3]),
    .twr_mask (twr_mask[3]),
    .twr_tag  (twr_tag[3]),
    .trd_en   (trd_en[3]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[3])
  );

  // Partition 4
  hsr_eval u_eval_4 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd4),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[4]),
    .drd_en          (drd_en[4]),
    .drd_addr        (drd_addr[4]),
    .drd_data        (drd_data[4]),
    .dwr_en          (dwr_en[4]),
    .dwr_addr        (dwr_addr[4]),
    .dwr_mask        (dwr_mask[4]),
    .dwr_data        (dwr_data[4]),
    .twr_en          (twr_en[4]),
    .twr_addr        (twr_addr[4]),
    .twr_mask        (twr_mask[4]),
    .twr_tag         (twr_tag[4]),
    .clr_en          (clr_en[0]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[4]),
    .stat_block      (stat_block[4]),
    .stat_prim       (stat_prim[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*4 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*4 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_4 (
    .clk      (clk),
    .drd_en   (drd_en[4]),
    .drd_addr (drd_addr[4]),
    .drd_data (drd_data[4]),
    .dwr_en   (dwr_en[4]),
    .dwr_addr (dwr_addr[4]),
    .dwr_mask (dwr_mask[4]),
    .dwr_data (dwr_data[4]),
    .twr_en   (twr_en[4]),
    .twr_addr (twr_addr[4]),
    .twr_mask (twr_mask[4]),
    .twr_tag  (twr_tag[4]),
    .trd_en   (trd_en[0]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[4])
  );

  // Partition 5
  hsr_eval u_eval_5 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd5),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[5]),
    .drd_en          (drd_en[5]),
    .drd_addr        (drd_addr[5]),
    .drd_data        (drd_data[5]),
    .dwr_en          (dwr_en[5]),
    .dwr_addr        (dwr_addr[5]),
    .dwr_mask        (dwr_mask[5]),
    .dwr_data        (dwr_data[5]),
    .twr_en          (twr_en[5]),
    .twr_addr        (twr_addr[5]),
    .twr_mask        (twr_mask[5]),
    .twr_tag         (twr_tag[5]),
    .clr_en          (clr_en[1]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[5]),
    .stat_block      (stat_block[5]),
    .stat_prim       (stat_prim[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*5 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*5 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_5 (
    .clk      (clk),
    .drd_en   (drd_en[5]),
    .drd_addr (drd_addr[5]),
    .drd_data (drd_data[5]),
    .dwr_en   (dwr_en[5]),
    .dwr_addr (dwr_addr[5]),
    .dwr_mask (dwr_mask[5]),
    .dwr_data (dwr_data[5]),
    .twr_en   (twr_en[5]),
    .twr_addr (twr_addr[5]),
    .twr_mask (twr_mask[5]),
    .twr_tag  (twr_tag[5]),
    .trd_en   (trd_en[1]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[5])
  );

  // Partition 6
  hsr_eval u_eval_6 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd6),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[6]),
    .drd_en          (drd_en[6]),
    .drd_addr        (drd_addr[6]),
    .drd_data        (drd_data[6]),
    .dwr_en          (dwr_en[6]),
    .dwr_addr        (dwr_addr[6]),
    .dwr_mask        (dwr_mask[6]),
    .dwr_data        (dwr_data[6]),
    .twr_en          (twr_en[6]),
    .twr_addr        (twr_addr[6]),
    .twr_mask        (twr_mask[6]),
    .twr_tag         (twr_tag[6]),
    .clr_en          (clr_en[2]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[6]),
    .stat_block      (stat_block[6]),
    .stat_prim       (stat_prim[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*6 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*6 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_6 (
    .clk      (clk),
    .drd_en   (drd_en[6]),
    .drd_addr (drd_addr[6]),
    .drd_data (drd_data[6]),
    .dwr_en   (dwr_en[6]),
    .dwr_addr (dwr_addr[6]),
    .dwr_mask (dwr_mask[6]),
    .dwr_data (dwr_data[6]),
    .twr_en   (twr_en[6]),
    .twr_addr (twr_addr[6]),
    .twr_mask (twr_mask[6]),
    .twr_tag  (twr_tag[6]),
    .trd_en   (trd_en[2]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[6])
  );

  // Partition 7
  hsr_eval u_eval_7 (
    .clk             (clk),
    .rst_n           (eval_rst_n),
    .part_id         (3'd7),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_credit     (prim_credit[7]),
    .drd_en          (drd_en[7]),
    .drd_addr        (drd_addr[7]),
    .drd_data        (drd_data[7]),
    .dwr_en          (dwr_en[7]),
    .dwr_addr        (dwr_addr[7]),
    .dwr_mask        (dwr_mask[7]),
    .dwr_data        (dwr_data[7]),
    .twr_en          (twr_en[7]),
    .twr_addr        (twr_addr[7]),
    .twr_mask        (twr_mask[7]),
    .twr_tag         (twr_tag[7]),
    .clr_en          (clr_en[3]),
    .clr_addr        (clr_addr),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_clear_tag   (cfg_clear_tag),
    .done            (done[7]),
    .stat_block      (stat_block[7]),
    .stat_prim       (stat_prim[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[EVAL_SCAN_CHAINS*7 +: EVAL_SCAN_CHAINS]),
    .scan_out        (scan_out[EVAL_SCAN_CHAINS*7 +: EVAL_SCAN_CHAINS])
  );

  hsr_store u_store_7 (
    .clk      (clk),
    .drd_en   (drd_en[7]),
    .drd_addr (drd_addr[7]),
    .drd_data (drd_data[7]),
    .dwr_en   (dwr_en[7]),
    .dwr_addr (dwr_addr[7]),
    .dwr_mask (dwr_mask[7]),
    .dwr_data (dwr_data[7]),
    .twr_en   (twr_en[7]),
    .twr_addr (twr_addr[7]),
    .twr_mask (twr_mask[7]),
    .twr_tag  (twr_tag[7]),
    .trd_en   (trd_en[3]),
    .trd_addr (trd_addr),
    .trd_data (trd_data[7])
  );

endmodule
