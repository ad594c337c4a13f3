// One multiply-accumulate lane: signed 8x8 product, then accumulation
module mac_lane #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic [7:0] weight,
  input  logic [7:0] operand,
  input  logic accumulate_first,
  input  logic [WIDTH-1:0] accumulate_base,
  output logic [WIDTH-1:0] accumulator
);

  // Radix-4 Booth product, operand recoded. Each partial product enters with
  // its sign bit inverted, and the constant 0xAB00 takes back the 2^8 that
  // this adds at each of the four offsets.
  logic [15:0] product_sum;

  always_comb begin
    logic [8:0] multiple;
    logic [2:0] digit;
    logic negate;
    product_sum = 16'hAB00;
    for (int i = 0; i < 4; i++) begin
      digit = (i == 0) ? {operand[1:0], 1'b0} : operand[2 * i + 1 -: 3];
      negate = digit[2] & ~(digit[1] & digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {weight[7], weight};
        3'b011, 3'b100: multiple = {weight, 1'b0};
        default: multiple = 9'd0;
      endcase
      product_sum = product_sum + (16'({~(multiple[8] ^ negate), multiple[7:0] ^ {8{negate}}}) << (2 * i)) + (16'(negate) << (2 * i));
    end
  end

  // The lane clock is gated; between tiles the accumulator may take any value
  logic [15:0] product;
  logic [WIDTH-1:0] addend;

  always_ff @(posedge clk) begin
    product <= product_sum;
  end

  assign addend = accumulate_first ? accumulate_base : accumulator;

  always_ff @(posedge clk) begin
    accumulator <= addend + WIDTH'($signed(product));
  end

endmodule
