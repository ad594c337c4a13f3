// Three-stage requantization: clamp((value * multiplier + round) >>> shift, 0, 127)
module requantizer (
  input  logic clk,
  input  logic [31:0] value,
  input  logic [7:0] multiplier,
  input  logic [4:0] shift,
  output logic [6:0] result
);

  // A negative value always gives 0, so the multiply only sees the low 31 bits
  logic negative_first;
  logic [34:0] product_low;
  logic [34:0] product_high;
  logic [4:0] shift_first;

  always_ff @(posedge clk) begin
    negative_first <= value[31];
    product_low <= value[30:0] * multiplier[3:0];
    product_high <= value[30:0] * multiplier[7:4];
    shift_first <= shift;
  end

  // Sum
  logic negative_second;
  logic [38:0] scaled;
  logic [4:0] shift_second;

  always_ff @(posedge clk) begin
    negative_second <= negative_first;
    scaled <= 39'(product_low) + {product_high, 4'd0};
    shift_second <= shift_first;
  end

  // Shift, round and clamp. Rounding adds the bit just below the shift
  // point after the shift, and every bit above the kept seven saturates.
  logic [39:0] extended;
  logic [7:0] window;
  logic overflow;
  logic [7:0] rounded;

  assign extended = {scaled, 1'b0};
  assign window = 8'(extended >> shift_second);

  always_comb begin
    overflow = 1'b0;
    for (int k = 7; k < 39; k++) begin
      if (5'(k - 7) >= shift_second) begin
        overflow = overflow | scaled[k];
      end
    end
  end

  assign rounded = {1'b0, window[7:1]} + {7'd0, window[0]};

  always_ff @(posedge clk) begin
    if (negative_second) begin
      result <= 7'd0;
    end else if (overflow | rounded[7]) begin
      result <= 7'd127;
    end else begin
      result <= rounded[6:0];
    end
  end

endmodule
