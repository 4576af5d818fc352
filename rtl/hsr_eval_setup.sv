// Evaluator primitive setup

module hsr_eval_setup
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic                   in_pending,
  output logic                   in_ready,
  input  logic [2:0][13:0]       in_a,
  input  logic [2:0][13:0]       in_b,
  input  logic [2:0][24:0]       in_c,
  input  logic [34:0]            in_z0,
  input  logic [21:0]            in_zx,
  input  logic [21:0]            in_zy,
  input  logic [TAG_BITS-1:0]    in_tag,
  input  logic [2:0]             in_func,
  input  logic                   in_depth_write,
  input  logic                   in_tag_write,
  input  logic                   in_tile_end,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_live,
  output logic                   out_marker,
  output logic [1:0]             out_row,
  output logic [3:0]             out_col,
  output logic [3:0][3:0]        out_first,
  output logic [3:0][3:0]        out_last,
  output logic [3:0]             out_rows,
  output logic [2:0][3:0][24:0]  out_edge_row,
  output logic [2:0][13:0]       out_a,
  output logic [2:0][3:0][19:0]  out_edge_offset,
  output logic [3:0][34:0]       out_depth_row,
  output logic [21:0]            out_zx,
  output logic [3:0][27:0]       out_depth_offset,
  output logic [TAG_BITS-1:0]    out_tag,
  output logic [2:0]             out_func,
  output logic                   out_depth_write,
  output logic                   out_tag_write,

  output logic                   busy
);

  localparam int RECORD_WIDTH = 6 * 14 + 3 * 25 + 35 + 2 * 22 + TAG_BITS + 3 + 3;

  logic s1_ready;
  logic s2_ready;
  logic s3_ready;

  // First setup stage
  logic                    s1_valid;
  logic [RECORD_WIDTH-1:0] s1_record;
  logic                    s1_clk;

  assign in_ready = s1_ready;
  assign s1_ready = !s1_valid || s2_ready;

  hsr_clock_gate u_gate_s1 (
    .clk        (clk),
    .enable     (in_pending && s1_ready),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)        s1_valid <= 1'b0;
    else if (s1_ready) s1_valid <= in_valid;
  end

  always_ff @(posedge s1_clk) begin
    s1_record <= {in_a, in_b, in_c, in_z0, in_zx, in_zy, in_tag, in_func,
                  in_depth_write, in_tag_write, in_tile_end};
  end

  logic [2:0][13:0] s1_a;
  logic [2:0][13:0] s1_b;
  logic [2:0][24:0] s1_c;

  assign {s1_a, s1_b, s1_c} = s1_record[RECORD_WIDTH-1 -: 6*14+3*25];

  // The box test along a row is monotonic in the column, so a radix-4 search over two stages
  // finds the first passing column of each edge. Start one column before the first tested
  // column, in units of 32, because every column step is a multiple of 32.
  logic [2:0][3:0][21:0] s1_value;
  logic [2:0][3:0]       s1_empty;
  logic [2:0][13:0]      s1_step;
  logic [2:0][15:0]      s1_step3;

  for (genvar i = 0; i < 3; i++) begin : g_start
    logic signed [13:0] a;
    logic signed [13:0] b;
    logic signed [24:0] c;
    logic signed [25:0] a_wide;
    logic signed [25:0] b_wide;
    logic signed [25:0] a_start;
    logic signed [25:0] a_peak;
    logic signed [25:0] b_box;
    logic        [13:0] a_size;

    assign a = s1_a[i];
    assign b = s1_b[i];
    assign c = s1_c[i];
    assign a_wide = 26'(a);
    assign b_wide = 26'(b);

    // Box corner of largest value, shifted to the search start or to the row end
    assign a_start = a[13] ? ((a_wide <<< 9) + (a_wide <<< 1)) : -(a_wide <<< 1);
    assign a_peak = a[13] ? (a_wide <<< 1) : ((a_wide <<< 9) - (a_wide <<< 1));
    assign b_box = b[13] ? (b_wide <<< 1) : ((b_wide <<< 4) - (b_wide <<< 1));

    assign a_size = a[13] ? 14'(-a) : 14'(a);
    assign s1_step[i] = a_size;
    assign s1_step3[i] = 16'(a_size) + 16'({a_size, 1'b0});

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic signed [25:0] row_term;
      logic signed [25:0] start;
      logic signed [25:0] peak;

      assign row_term = ((r & 1) != 0 ? (b_wide <<< 4) : 26'sd0)
                      + ((r & 2) != 0 ? (b_wide <<< 5) : 26'sd0);
      assign start = 26'(c) + a_start + b_box + row_term;
      assign peak = 26'(c) + a_peak + b_box + row_term;

      assign s1_value[i][r] = 22'(start >>> 5);
      assign s1_empty[i][r] = peak < 26'sd0;
    end
  end

  // Second setup stage
  logic                    s2_valid;
  logic [RECORD_WIDTH-1:0] s2_record;
  logic [2:0][3:0][21:0]   s2_value;
  logic [2:0][3:0]         s2_empty;
  logic [2:0][13:0]        s2_step;
  logic [2:0][15:0]        s2_step3;
  logic                    s2_clk;

  assign s2_ready = !s2_valid || s3_ready;

  hsr_clock_gate u_gate_s2 (
    .clk        (clk),
    .enable     (s1_valid && s2_ready),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)        s2_valid <= 1'b0;
    else if (s2_ready) s2_valid <= s1_valid;
  end

  always_ff @(posedge s2_clk) begin
    s2_record <= s1_record;
    s2_value <= s1_value;
    s2_empty <= s1_empty;
    s2_step <= s1_step;
    s2_step3 <= s1_step3;
  end

  // Test columns 3, 7 and 11 from the start
  logic [2:0][3:0][21:0] s2_next;
  logic [2:0][3:0][1:0]  s2_count;

  for (genvar i = 0; i < 3; i++) begin : g_high
    for (genvar r = 0; r < 4; r++) begin : g_row
      hsr_eval_search #(.SHIFT(2)) u_search (
        .value_in (s2_value[i][r]),
        .step     (s2_step[i]),
        .step3    (s2_step3[i]),
        .value_out(s2_next[i][r]),
        .count    (s2_count[i][r])
      );
    end
  end

  // Third setup stage
  logic                    s3_valid;
  logic [RECORD_WIDTH-1:0] s3_record;
  logic [2:0][3:0][21:0]   s3_value;
  logic [2:0][3:0][1:0]    s3_count;
  logic [2:0][3:0]         s3_empty;
  logic [2:0][13:0]        s3_step;
  logic [2:0][15:0]        s3_step3;
  logic                    s3_clk;

  assign s3_ready = !s3_valid || out_ready;

  hsr_clock_gate u_gate_s3 (
    .clk        (clk),
    .enable     (s2_valid && s3_ready),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)        s3_valid <= 1'b0;
    else if (s3_ready) s3_valid <= s2_valid;
  end

  always_ff @(posedge s3_clk) begin
    s3_record <= s2_record;
    s3_value <= s2_next;
    s3_count <= s2_count;
    s3_empty <= s2_empty;
    s3_step <= s2_step;
    s3_step3 <= s2_step3;
  end

  logic [2:0][13:0]    s3_a;
  logic [2:0][13:0]    s3_b;
  logic [2:0][24:0]    s3_c;
  logic [34:0]         s3_z0;
  logic [21:0]         s3_zx;
  logic [21:0]         s3_zy;
  logic                s3_tile_end;

  assign {s3_a, s3_b, s3_c, s3_z0, s3_zx, s3_zy, out_tag, out_func,
          out_depth_write, out_tag_write, s3_tile_end} = s3_record;

  // Finish the search with the last two column bits
  logic [2:0][3:0][3:0] bound;

  for (genvar i = 0; i < 3; i++) begin : g_low
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic [1:0] low;

      hsr_eval_search #(.SHIFT(0)) u_search (
        .value_in (s3_value[i][r]),
        .step     (s3_step[i]),
        .step3    (s3_step3[i]),
        .value_out(),
        .count    (low)
      );

      assign bound[i][r] = {s3_count[i][r], low};
    end
  end

  // Intersect the edges of each row, where rising edges bound the first column and falling edges the last
  logic [3:0] row_open;

  for (genvar r = 0; r < 4; r++) begin : g_span
    logic [2:0][3:0] first_edge;
    logic [2:0][3:0] last_edge;
    logic [3:0]      first_01;
    logic [3:0]      last_01;
    logic [3:0]      first;
    logic [3:0]      last;

    for (genvar i = 0; i < 3; i++) begin : g_edge
      assign first_edge[i] = s3_a[i][13] ? 4'd0 : bound[i][r];
      assign last_edge[i] = s3_a[i][13] ? 4'd15 - bound[i][r] : 4'd15;
    end

    assign first_01 = (first_edge[0] > first_edge[1]) ? first_edge[0] : first_edge[1];
    assign first = (first_01 > first_edge[2]) ? first_01 : first_edge[2];
    assign last_01 = (last_edge[0] < last_edge[1]) ? last_edge[0] : last_edge[1];
    assign last = (last_01 < last_edge[2]) ? last_01 : last_edge[2];

    assign out_first[r] = first;
    assign out_last[r] = last;
    assign row_open[r] = !s3_empty[0][r] && !s3_empty[1][r] && !s3_empty[2][r] && (first <= last);
  end

  // Pick the first block
  always_comb begin
    out_row = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (row_open[r]) out_row = 2'(r);
    end
  end

  assign out_col = out_first[out_row];
  assign out_rows = row_open;
  assign out_valid = s3_valid;
  assign out_live = s3_tile_end || (row_open != 4'd0);
  assign out_marker = s3_tile_end;

  // Row start values and lane offsets
  for (genvar i = 0; i < 3; i++) begin : g_edge
    logic signed [13:0] a;
    logic signed [13:0] b;
    logic signed [24:0] c;
    logic signed [24:0] b_wide;
    logic signed [19:0] a_short;
    logic signed [19:0] b_short;

    assign a = s3_a[i];
    assign b = s3_b[i];
    assign c = s3_c[i];
    assign b_wide = 25'(b);
    assign a_short = 20'(a);
    assign b_short = 20'(b);
    assign out_a[i] = a;

    assign out_edge_row[i][0] = c;
    assign out_edge_row[i][1] = c + (b_wide <<< 4);
    assign out_edge_row[i][2] = c + (b_wide <<< 5);
    assign out_edge_row[i][3] = c + (b_wide <<< 5) + (b_wide <<< 4);

    // Samples (6,2), (14,6), (2,10) and (10,14) of the left pixel
    assign out_edge_offset[i][0] = (a_short <<< 3) - (a_short <<< 1) + (b_short <<< 1);
    assign out_edge_offset[i][1] = (a_short <<< 4) - (a_short <<< 1) + (b_short <<< 3) - (b_short <<< 1);
    assign out_edge_offset[i][2] = (a_short <<< 1) + (b_short <<< 3) + (b_short <<< 1);
    assign out_edge_offset[i][3] = (a_short <<< 3) + (a_short <<< 1) + (b_short <<< 4) - (b_short <<< 1);
  end

  logic signed [34:0] z0;
  logic signed [34:0] zy_wide;
  logic signed [27:0] zx_short;
  logic signed [27:0] zy_short;

  assign z0 = s3_z0;
  assign zy_wide = 35'($signed(s3_zy));
  assign zx_short = 28'($signed(s3_zx));
  assign zy_short = 28'($signed(s3_zy));

  assign out_depth_row[0] = z0;
  assign out_depth_row[1] = z0 + (zy_wide <<< 4);
  assign out_depth_row[2] = z0 + (zy_wide <<< 5);
  assign out_depth_row[3] = z0 + (zy_wide <<< 5) + (zy_wide <<< 4);

  assign out_depth_offset[0] = (zx_short <<< 3) - (zx_short <<< 1) + (zy_short <<< 1);
  assign out_depth_offset[1] = (zx_short <<< 4) - (zx_short <<< 1) + (zy_short <<< 3) - (zy_short <<< 1);
  assign out_depth_offset[2] = (zx_short <<< 1) + (zy_short <<< 3) + (zy_short <<< 1);
  assign out_depth_offset[3] = (zx_short <<< 3) + (zx_short <<< 1) + (zy_short <<< 4) - (zy_short <<< 1);

  assign out_zx = s3_zx;

  assign busy = s1_valid || s2_valid || s3_valid;

endmodule
