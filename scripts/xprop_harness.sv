// Four-state reset harness of hsr_top

`timescale 1ns / 1ps

module xprop_harness;

  import hsr_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int ARESET_CYCLES = 4;
  localparam int WAIT_LIMIT = 4000;
  localparam int TRAIL_CYCLES = 600;
  localparam int SHOWN_ERRORS = 20;
  localparam int TILE_BEATS = 256;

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
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .tag_valid     (tag_valid),
    .tag_last      (tag_last),
    .tag_data      (tag_data),
    .tag_ready     (tag_ready),
    .aclk          (aclk),
    .aresetn       (aresetn),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  int errors = 0;
  int checked_cycles = 0;
  int core_low_edges = 0;
  int axi_low_edges = 0;
  int unknown_cycles [8];
  int first_unknown [8];
  string names [8];

  // Run both clocks from one source, aclk at half rate
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Count edges that sample each reset low
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      core_low_edges <= core_low_edges + 1;
    end
  end

  always @(posedge aclk) begin
    if (aresetn === 1'b0) begin
      axi_low_edges <= axi_low_edges + 1;
    end
  end

  // Check control outputs in the middle of every cycle
  // A domain is judged from the cycle after the second edge that samples its
  // reset low: the first edge only registers the reset pin.
  task automatic judge(input int index, input logic value, input bit active);
    if (active && $isunknown(value)) begin
      errors = errors + 1;
      unknown_cycles[index] = unknown_cycles[index] + 1;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
      end
      if (errors <= SHOWN_ERRORS) begin
        $display("xprop: cycle %0d: %s is %b", cycle, names[index], value);
      end
    end
  endtask

  always @(negedge clk) begin
    bit core_active;
    bit axi_active;
    core_active = core_low_edges >= 2;
    axi_active = axi_low_edges >= 2;
    if (core_active || axi_active) begin
      checked_cycles = checked_cycles + 1;
    end
    judge(0, rec_ready, core_active);
    judge(1, tag_valid, core_active);
    judge(2, tag_last, core_active);
    judge(3, s_axi_awready, axi_active);
    judge(4, s_axi_wready, axi_active);
    judge(5, s_axi_bvalid, axi_active);
    judge(6, s_axi_arready, axi_active);
    judge(7, s_axi_rvalid, axi_active);
  end

  // Report every output and end the run
  task automatic finish_run(input string problem);
    $display("xprop: %0d cycles checked", checked_cycles);
    for (int i = 0; i < 8; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("xprop: %-14s unknown in %0d cycles, first at cycle %0d", names[i], unknown_cycles[i],
                 first_unknown[i]);
      end else begin
        $display("xprop: %-14s known in every checked cycle", names[i]);
      end
    end
    if (problem != "") begin
      $display("xprop: %s", problem);
    end
    if (errors == 0 && problem == "") begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  endtask

  // Stop on a wait that never ends
  task automatic give_up(input string what);
    finish_run($sformatf("cycle %0d: timed out waiting for %s", cycle, what));
  endtask

  // Write one register over AXI4-Lite
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge aclk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > WAIT_LIMIT) give_up("s_axi_awready");
    end while (s_axi_awready !== 1'b1);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge aclk);
      #0.1;
      waited++;
      if (waited > WAIT_LIMIT) give_up("s_axi_bvalid");
    end
  endtask

  // Read one register over AXI4-Lite
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge aclk);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > WAIT_LIMIT) give_up("s_axi_arready");
    end while (s_axi_arready !== 1'b1);
    #0.1;
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge aclk);
      #0.1;
      waited++;
      if (waited > WAIT_LIMIT) give_up("s_axi_rvalid");
    end
    data = s_axi_rdata;
  endtask

  initial begin
    int waited;
    int beats;
    logic [31:0] status;

    names[0] = "rec_ready";
    names[1] = "tag_valid";
    names[2] = "tag_last";
    names[3] = "s_axi_awready";
    names[4] = "s_axi_wready";
    names[5] = "s_axi_bvalid";
    names[6] = "s_axi_arready";
    names[7] = "s_axi_rvalid";
    for (int i = 0; i < 8; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

    // Hold inputs at idle values and assert both resets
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
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Release each reset after its minimum length
    wait (core_low_edges == RESET_CYCLES && axi_low_edges >= ARESET_CYCLES);
    #0.1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("xprop: cycle %0d: resets released after %0d clk and %0d aclk edges", cycle,
             core_low_edges, axi_low_edges);

    // Set CTRL.ENABLE, which starts the clear after reset
    repeat (4) @(posedge aclk);
    axi_write(12'h000, 32'h1);
    $display("xprop: cycle %0d: CTRL.ENABLE written", cycle);

    // Wait for the clear to end
    waited = 0;
    while (rec_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) give_up("rec_ready after the clear");
    end
    $display("xprop: cycle %0d: rec_ready rose after the clear", cycle);
    axi_read(12'h004, status);
    $display("xprop: cycle %0d: STATUS reads %h", cycle, status);

    // Send one tile end and take its beats
    @(negedge clk);
    rec_data = '0;
    rec_data[TILE_END_BIT] = 1'b1;
    rec_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) give_up("rec_ready for the tile end");
    end while (rec_ready !== 1'b1);
    #0.1;
    rec_valid = 1'b0;
    rec_data = '0;
    beats = 0;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) give_up("the last tag beat");
      if (tag_valid === 1'b1 && tag_ready === 1'b1) begin
        beats++;
        if (tag_last === 1'b1) break;
      end
    end
    $display("xprop: cycle %0d: tile drained in %0d beats", cycle, beats);

    // Idle a while longer
    repeat (TRAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;

    if (beats != TILE_BEATS) begin
      finish_run($sformatf("the tile gave %0d beats, not %0d", beats, TILE_BEATS));
    end
    finish_run("");
  end

endmodule
