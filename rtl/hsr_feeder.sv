// Record feeder and broadcast

module hsr_feeder
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Records from the fetcher
  input  logic                   rec_valid,
  input  logic [RECORD_BITS-1:0] rec_data,
  output logic                   rec_ready,

  // Intake control
  input  logic                   enable,
  input  logic                   store_ready,
  input  logic                   clear_end,

  // Broadcast to the partitions
  output logic                   prim_valid,
  output logic [RECORD_BITS-1:0] prim_data,
  input  logic [PARTITIONS-1:0]  prim_credit,

  // Status
  output logic                   record_taken,
  output logic                   busy
);

  localparam int ENTRIES = 2;
  localparam int CREDIT_BITS = (QUEUE_DEPTH < 8) ? 3 : 4;
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(QUEUE_DEPTH);

  logic                   ready_q;
  logic                   push;
  logic                   pop;
  logic [1:0]             count_q;
  logic [1:0]             count_next;
  logic [ENTRIES-1:0]     write_select_q;
  logic [ENTRIES-1:0]     read_select_q;
  logic [ENTRIES-1:0]     entry_load;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] entry_q;
  logic [RECORD_BITS-1:0] head;
  logic                   hold_q;
  logic                   broadcast_clk;
  logic [PARTITIONS-1:0]  credit_return_q;
  logic [PARTITIONS-1:0][CREDIT_BITS-1:0] credit_q;
  logic [PARTITIONS-1:0]  has_credit;
  logic [PARTITIONS-1:0]  credit_idle;

  // Accept at the pins
  assign rec_ready = ready_q & rst_n;
  assign push = rec_valid & rec_ready;

  // Write queue entries straight from the pins
  // The entry's gate opens whenever the pins could deliver into it, so that
  // rec_valid stays out of the gate enable, which is clocked ahead of the
  // registers. Without a transfer the entry takes the pins' value, and it is
  // free then because ready_q says that the queue has room.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_load[e] = rec_ready & write_select_q[e];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] data_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= rec_data;
    end

    assign entry_q[e] = data_q;
  end

  // Select the head entry
  always_comb begin
    head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head = head | (entry_q[e] & {RECORD_BITS{read_select_q[e]}});
    end
  end

  // Broadcast when every partition holds a credit
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      has_credit[p] = (credit_q[p] != '0);
      credit_idle[p] = (credit_q[p] == CREDIT_FULL);
    end
  end

  assign pop = (count_q != 2'd0) & (&has_credit) & ~hold_q;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  // Track queue occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_select_q <= 2'b01;
      read_select_q <= 2'b01;
      ready_q <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
      end
      ready_q <= enable & store_ready & (count_next != 2'(ENTRIES));
      record_taken <= push;
    end
  end

  // Broadcast register
  hsr_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    prim_data <= head;
  end

  // Hold records behind a tile end until its clear has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      prim_valid <= pop;
      if (pop && head[TILE_END_BIT]) begin
        hold_q <= 1'b1;
      end else if (clear_end) begin
        hold_q <= 1'b0;
      end
    end
  end

  // Count credits of each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        credit_q[p] <= CREDIT_FULL;
      end
    end else begin
      credit_return_q <= prim_credit;
      for (int p = 0; p < PARTITIONS; p++) begin
        credit_q[p] <= credit_q[p] + {{(CREDIT_BITS-1){1'b0}}, credit_return_q[p]} - {{(CREDIT_BITS-1){1'b0}}, pop};
      end
    end
  end

  assign busy = (count_q != 2'd0) | prim_valid | hold_q | ~(&credit_idle);

endmodule
