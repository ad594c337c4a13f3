// Three-stage requantization: clamp((value * multiplier + round) >>> shift, 0, 127)
module requantizer (
  input  logic clk,
  input  logic [31:0] value,
  input  logic [7:0] multiplier,
  input  logic [4:0] shift,
  output logic [6:0] result
);

  logic signed [35:0] product_low;
  logic signed [35:0] product_high;
  logic [4:0] shift_first;
  logic signed [39:0] scaled;
  logic [4:0] shift_second;
  logic signed [39:0] rounding;
  logic signed [39:0] shifted;

  // Split multiply
  always_ff @(posedge clk) begin
    product_low <= $signed(value) * $signed({1'b0, multiplier[3:0]});
    product_high <= $signed(value) * $signed({1'b0, multiplier[7:4]});
    shift_first <= shift;
  end

  // Sum and rounding
  assign rounding = (shift_first == 5'd0) ? 40'sd0 : (40'sd1 <<< (shift_first - 5'd1));

  always_ff @(posedge clk) begin
    scaled <= 40'(product_low) + (40'(product_high) <<< 4) + rounding;
    shift_second <= shift_first;
  end

  // Shift and clamp
  assign shifted = scaled >>> shift_second;

  always_ff @(posedge clk) begin
    if (scaled < 0) begin
      result <= 7'd0;
    end else if (shifted > 40'sd127) begin
      result <= 7'd127;
    end else begin
      result <= shifted[6:0];
    end
  end

endmodule
