// Babahoyo-HSR STATUS.BUSY bench
//
// A second bench of hsr_top, beside the top-level testbench. It runs one scene
// of tests/cases while it reads STATUS over AXI4-Lite all the time, and checks
// the rule of the interface that BUSY is high while a tile end is not yet
// drained (Babahoyo-HSR interface, AXI4-Lite registers): every read taken
// BUSY_LEAD or more clk cycles after a tile_end record was taken at rec_*, and
// returned before the last beat of that tile was taken at tag_*, must show
// BUSY. The lead covers the copy of the status in the core; a read nearer the
// tile end, or one that returns after the last beat, is not judged. The bench
// also compares every beat with the scene's expected beats, and requires
// STATUS to read READY and not BUSY once the scene has drained.
//
// Plusargs: +scene=STEM (default sustained), +stall=PERCENT of cycles with
// tag_ready low, +gap=PERCENT of cycles with no record offered, +seed=N and
// +period_ns=T (clk period; aclk runs at half its rate, its edges on clk's).

`timescale 1ns / 1ps

module hsr_busy_tb;

  import hsr_pkg::*;

  // Vector memories, laid out as the generator writes them
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_TILES = 16;
  localparam int TILE_BEATS = 256;
  localparam int MAX_BEATS = MAX_TILES * TILE_BEATS;
  localparam int INFO_WORDS = 114;
  localparam logic [31:0] MAGIC = 32'h4853_5231;
  localparam logic [255:0] EMPTY = {8{32'hDEAD_F00D}};

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CLEAR_DEPTH = 12'h008;
  localparam logic [11:0] CLEAR_TAG = 12'h00C;

  // Limits
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 100000;
  localparam int SCENE_CYCLES = 60000;
  localparam int BUSY_LEAD = 4;

  // Ports
  logic clk;
  logic rst_n;
  logic rec_valid;
  logic [RECORD_BITS-1:0] rec_data;
  logic rec_ready;
  logic tag_valid;
  logic tag_last;
  logic [BEAT_BITS-1:0] tag_data;
  logic tag_ready;
  logic aclk;
  logic aresetn;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hsr_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .rec_valid (rec_valid),
    .rec_data (rec_data),
    .rec_ready (rec_ready),
    .tag_valid (tag_valid),
    .tag_last (tag_last),
    .tag_data (tag_data),
    .tag_ready (tag_ready),
    .aclk (aclk),
    .aresetn (aresetn),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata (s_axi_wdata),
    .s_axi_wstrb (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run state
  string scene_name = "sustained";
  int seed = 1;
  int stall_percent = 0;
  int gap_percent = 0;
  int errors = 0;
  int cycle = 0;
  real period_ns = 1.0;

  // Vectors of the scene
  logic [255:0] record_memory [MAX_RECORDS];
  logic [255:0] beat_memory [MAX_BEATS];
  logic [31:0] info [INFO_WORDS];
  int records = 0;
  int tiles = 0;

  // Record driver and beat receiver
  bit rec_run = 1'b0;
  bit judging = 1'b0;
  int rec_next = 0;
  int tile_ends = 0;
  int tile_end_cycle [MAX_TILES];
  int rx_tiles = 0;
  int rx_beat = 0;

  // Clocks: every aclk rising edge falls on a clk rising edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL [%s cycle %0d] %s", scene_name, cycle, message);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("hsr_busy_tb [%s cycle %0d] %s", scene_name, cycle, message);
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > RUN_CYCLES) begin
      fail("watchdog: run exceeded its cycle limit");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Record driver: offers the scene's records in order, holding an untaken one,
  // and notes the cycle at which each tile_end record is taken

  always @(posedge clk) begin
    int index;
    index = rec_next;
    if (rec_valid && rec_ready) begin
      index = rec_next + 1;
      rec_next <= rec_next + 1;
      if (rec_data[TILE_END_BIT]) begin
        if (tile_ends < MAX_TILES) begin
          tile_end_cycle[tile_ends] <= cycle;
        end
        tile_ends <= tile_ends + 1;
      end
    end
    if (!rec_run) begin
      rec_valid <= 1'b0;
    end else if (!rec_valid || rec_ready) begin
      if (index < records && $urandom_range(99) >= gap_percent) begin
        rec_valid <= 1'b1;
        rec_data <= record_memory[index];
      end else begin
        rec_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat receiver: random tag backpressure, every beat compared

  always @(posedge clk) begin
    logic [255:0] expected;
    tag_ready <= $urandom_range(99) >= stall_percent;
    if (judging && tag_valid && tag_ready) begin
      if (rx_tiles >= tile_ends || rx_tiles >= tiles) begin
        fail($sformatf("beat with no tile pending (%0d tiles received, %0d tile_end records taken)",
                       rx_tiles, tile_ends));
      end else begin
        expected = beat_memory[rx_tiles*TILE_BEATS+rx_beat];
        if (tag_data !== expected) begin
          fail($sformatf("tile %0d beat %0d: expected %h got %h", rx_tiles, rx_beat, expected, tag_data));
        end
        if (tag_last !== (rx_beat == TILE_BEATS - 1)) begin
          fail($sformatf("tile %0d beat %0d: tag_last %0b", rx_tiles, rx_beat, tag_last));
        end
      end
      if (rx_beat == TILE_BEATS - 1) begin
        rx_beat <= 0;
        rx_tiles <= rx_tiles + 1;
      end else begin
        rx_beat <= rx_beat + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master. It drives and samples only between clock edges, at or
  // just after a clk falling edge, so that it never races the logic.

  // Move to the clk falling edge just before the next aclk rising edge
  task automatic before_aclk();
    do begin
      @(negedge clk);
    end while (aclk != 1'b0);
  endtask

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    int step;
    aw_done = 1'b0;
    w_done = 1'b0;
    step = 0;
    before_aclk();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    forever begin
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_bready = 1'b1;
      settle();
      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      b_hit = aw_done && w_done && s_axi_bvalid;
      before_aclk();
      if (b_hit) begin
        break;
      end
      aw_done = aw_done || aw_hit;
      w_done = w_done || w_hit;
      step++;
      if (step > 100) begin
        fail($sformatf("write to %h timed out", address));
        $finish;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // Read a register; taken_at is the clk cycle of the edge that took the address
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int taken_at);
    bit ar_done;
    bit ar_hit;
    bit r_hit;
    int step;
    ar_done = 1'b0;
    data = '0;
    taken_at = 0;
    step = 0;
    before_aclk();
    s_axi_araddr = address;
    forever begin
      s_axi_arvalid = !ar_done;
      s_axi_rready = 1'b1;
      settle();
      ar_hit = s_axi_arvalid && s_axi_arready;
      r_hit = ar_done && s_axi_rvalid;
      if (ar_hit) begin
        taken_at = cycle;
      end
      if (r_hit) begin
        data = s_axi_rdata;
      end
      before_aclk();
      if (r_hit) begin
        break;
      end
      ar_done = ar_done || ar_hit;
      step++;
      if (step > 100) begin
        fail($sformatf("read of %h timed out", address));
        $finish;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Scene

  task automatic load_scene();
    string stem;
    int handle;
    stem = {"tests/cases/", scene_name};
    foreach (info[i]) begin
      info[i] = '0;
    end
    foreach (record_memory[i]) begin
      record_memory[i] = EMPTY;
    end
    foreach (beat_memory[i]) begin
      beat_memory[i] = EMPTY;
    end
    handle = $fopen({stem, ".info.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s.info.hex", stem));
      $finish;
    end
    $fclose(handle);
    $readmemh({stem, ".info.hex"}, info);
    $readmemh({stem, ".rec.hex"}, record_memory);
    $readmemh({stem, ".beats.hex"}, beat_memory);
    records = int'(info[1]);
    tiles = int'(info[2]);
    if (info[0] != MAGIC || records < 1 || records > MAX_RECORDS || tiles < 1 || tiles > MAX_TILES) begin
      fail($sformatf("%s.info.hex is not a scene description", stem));
      $finish;
    end
    if (record_memory[records-1] === EMPTY || beat_memory[tiles*TILE_BEATS-1] === EMPTY) begin
      fail($sformatf("%s does not hold %0d records and %0d tiles", stem, records, tiles));
      $finish;
    end

    // The bench writes the clear values once, so every tile must start from them
    for (int t = 1; t < tiles; t++) begin
      if (info[8+2*t] != info[8] || info[9+2*t] != info[9]) begin
        fail($sformatf("%s changes its clear values at tile %0d, which this bench does not follow", stem, t));
        $finish;
      end
    end
  endtask

  // Read STATUS once and judge BUSY by the tile ends taken before the read
  task automatic read_busy(inout int judged);
    logic [31:0] status;
    int taken_at;
    int ends;
    axi_read(STATUS, status, taken_at);
    ends = 0;
    for (int k = 0; k < tile_ends && k < MAX_TILES; k++) begin
      if (tile_end_cycle[k] <= taken_at - BUSY_LEAD) begin
        ends++;
      end
    end
    if (ends > rx_tiles) begin
      judged++;
      if (!status[1]) begin
        fail($sformatf("STATUS %h read at cycle %0d: BUSY low while tile %0d is not drained (its tile_end record taken at cycle %0d, %0d of its beats taken)",
                       status, taken_at, rx_tiles, tile_end_cycle[rx_tiles], rx_beat));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    logic [31:0] status;
    int taken_at;
    int start;
    int judged;

    // Drive every input before the first edge
    rst_n = 1'b0;
    aresetn = 1'b0;
    rec_valid = 1'b0;
    rec_data = '0;
    tag_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("scene=%s", scene_name)) begin
      scene_name = "sustained";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    void'($urandom(seed));
    note($sformatf("seed %0d, %0d%% tag stalls, %0d%% record gaps, clk period %0.3f ns", seed,
                   stall_percent, gap_percent, period_ns));
    load_scene();

    // Both resets at their minimum lengths, released on an aclk edge
    repeat (RESET_CYCLES) @(negedge clk);
    while (aclk != 1'b0) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    before_aclk();
    judging = 1'b1;

    // Clear values of the scene, then ENABLE, and wait for READY
    axi_write(CLEAR_DEPTH, {8'h00, info[8][23:0]});
    axi_write(CLEAR_TAG, {16'h0000, info[9][15:0]});
    axi_write(CTRL, 32'h1);
    start = cycle;
    status = '0;
    while (!status[0]) begin
      axi_read(STATUS, status, taken_at);
      if (cycle - start > 2000) begin
        fail("STATUS.READY did not rise after ENABLE");
        $finish;
      end
    end
    if (status !== 32'h1) begin
      fail($sformatf("STATUS %h before the first record, expected READY alone", status));
    end

    // The scene, with STATUS read all the time
    judged = 0;
    start = cycle;
    rec_run <= 1'b1;
    @(negedge clk);
    while (rec_next < records || rx_tiles < tiles) begin
      read_busy(judged);
      if (cycle - start > SCENE_CYCLES) begin
        fail($sformatf("%0d of %0d records and %0d of %0d tiles after %0d cycles", rec_next, records,
                       rx_tiles, tiles, SCENE_CYCLES));
        $finish;
      end
    end
    note($sformatf("%0d records and %0d tiles checked; %0d reads of STATUS judged between a tile end and its last beat",
                   records, tiles, judged));
    if (judged == 0) begin
      fail("no read of STATUS fell between a tile end and its last beat");
    end

    // Drained: READY and not BUSY
    start = cycle;
    status = '1;
    while (status !== 32'h1) begin
      axi_read(STATUS, status, taken_at);
      if (cycle - start > 1000) begin
        fail($sformatf("STATUS is %h, not READY and idle, 1000 cycles after the last beat", status));
        break;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
