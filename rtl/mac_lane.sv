// One multiply-accumulate lane: signed 8x8 product, then 32-bit accumulation
module mac_lane (
  input  logic clk,
  input  logic [7:0] weight,
  input  logic [7:0] operand,
  input  logic accumulate_first,
  input  logic [31:0] accumulate_base,
  output logic [31:0] accumulator
);

  logic signed [15:0] product;
  logic [31:0] addend;

  // The lane clock is gated; between tiles the accumulator may take any value
  always_ff @(posedge clk) begin
    product <= $signed(weight) * $signed(operand);
  end

  assign addend = accumulate_first ? accumulate_base : accumulator;

  always_ff @(posedge clk) begin
    accumulator <= addend + {{16{product[15]}}, product};
  end

endmodule
