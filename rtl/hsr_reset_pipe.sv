// Core reset pipeline

module hsr_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic eval_rst_n
);

  logic spine_rst_n;

  // Register the pin
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Distribute to the partitions in two stages
  always_ff @(posedge clk) begin
    spine_rst_n <= core_rst_n;
    eval_rst_n <= spine_rst_n;
  end

endmodule
