// Column search step

module hsr_eval_search #(
  parameter int SHIFT = 0
) (
  input  logic signed [21:0] value_in,
  input  logic [13:0]        step,
  input  logic [15:0]        step3,
  output logic signed [21:0] value_out,
  output logic [1:0]         count
);

  logic signed [21:0] try1;
  logic signed [21:0] try2;
  logic signed [21:0] try3;

  // Try one, two and three steps
  assign try1 = value_in + $signed(22'(step) << SHIFT);
  assign try2 = value_in + $signed(22'(step) << (SHIFT + 1));
  assign try3 = value_in + $signed(22'(step3) << SHIFT);

  // Take the most steps that still leave the value negative
  assign count = try3[21] ? 2'd3
               : try2[21] ? 2'd2
               : try1[21] ? 2'd1
               : 2'd0;

  assign value_out = try3[21] ? try3
                   : try2[21] ? try2
                   : try1[21] ? try1
                   : value_in;

endmodule
