// Synchronous reset distribution
module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_open
);

  logic rst_n_delayed;
  logic reset_stage;

  always_ff @(posedge clk) begin
    rst_n_delayed <= rst_n;
    reset_stage <= ~rst_n;
    rst <= reset_stage;
  end

  // A transfer counts only when rst_n is high in its own cycle and the one before
  assign port_open = rst_n & rst_n_delayed;

endmodule
