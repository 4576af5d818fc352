// Partition depth and tag store

module hsr_store
  import hsr_pkg::*;
(
  input  logic                       clk,

  // Depth read and write from the partition
  input  logic                       drd_en,
  input  logic [ADDR_BITS-1:0]       drd_addr,
  output logic [DEPTH_WORD_BITS-1:0] drd_data,
  input  logic                       dwr_en,
  input  logic [ADDR_BITS-1:0]       dwr_addr,
  input  logic [LANES-1:0]           dwr_mask,
  input  logic [DEPTH_WORD_BITS-1:0] dwr_data,

  // Tag write from the partition
  input  logic                       twr_en,
  input  logic [ADDR_BITS-1:0]       twr_addr,
  input  logic [LANES-1:0]           twr_mask,
  input  logic [TAG_BITS-1:0]        twr_tag,

  // Tag read from the drain
  input  logic                       trd_en,
  input  logic [ADDR_BITS-1:0]       trd_addr,
  output logic [TAG_WORD_BITS-1:0]   trd_data
);

  logic [DEPTH_WORD_BITS-1:0] depth_mask;
  logic [TAG_WORD_BITS-1:0]   tag_mask;
  logic [TAG_WORD_BITS-1:0]   tag_data;

  // Fan the sample masks out to bits
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      depth_mask[s*DEPTH_BITS +: DEPTH_BITS] = {DEPTH_BITS{dwr_mask[s]}};
      tag_mask[s*TAG_BITS +: TAG_BITS] = {TAG_BITS{twr_mask[s]}};
      tag_data[s*TAG_BITS +: TAG_BITS] = twr_tag;
    end
  end

  // Depth macros
  hsr_sram_64x64 u_depth_0 (
    .clk           (clk),
    .read_enable   (drd_en),
    .read_address  (drd_addr),
    .read_data     (drd_data[63:0]),
    .write_enable  (dwr_en),
    .write_address (dwr_addr),
    .write_data    (dwr_data[63:0]),
    .write_mask    (depth_mask[63:0])
  );

  hsr_sram_64x64 u_depth_1 (
    .clk           (clk),
    .read_enable   (drd_en),
    .read_address  (drd_addr),
    .read_data     (drd_data[127:64]),
    .write_enable  (dwr_en),
    .write_address (dwr_addr),
    .write_data    (dwr_data[127:64]),
    .write_mask    (depth_mask[127:64])
  );

  hsr_sram_64x64 u_depth_2 (
    .clk           (clk),
    .read_enable   (drd_en),
    .read_address  (drd_addr),
    .read_data     (drd_data[191:128]),
    .write_enable  (dwr_en),
    .write_address (dwr_addr),
    .write_data    (dwr_data[191:128]),
    .write_mask    (depth_mask[191:128])
  );

  // Tag macros, samples 0 to 3 and 4 to 7
  hsr_sram_64x64 u_tag_0 (
    .clk           (clk),
    .read_enable   (trd_en),
    .read_address  (trd_addr),
    .read_data     (trd_data[63:0]),
    .write_enable  (twr_en),
    .write_address (twr_addr),
    .write_data    (tag_data[63:0]),
    .write_mask    (tag_mask[63:0])
  );

  hsr_sram_64x64 u_tag_1 (
    .clk           (clk),
    .read_enable   (trd_en),
    .read_address  (trd_addr),
    .read_data     (trd_data[127:64]),
    .write_enable  (twr_en),
    .write_address (twr_addr),
    .write_data    (tag_data[127:64]),
    .write_mask    (tag_mask[127:64])
  );

endmodule
