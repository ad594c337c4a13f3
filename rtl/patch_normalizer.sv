// Brightness normalization of one extractor. The sum and the sum of squares of the
// patch pixels are accumulated as they arrive, and after the last pixel a short
// sequence forms the mean, the variance, the reciprocal square root scale and the
// offset (mean x scale). Each of the four slots holds its own scale and offset.
module patch_normalizer (
  input  logic clk,
  input  logic rst,
  input  logic pixel_valid,
  input  logic [7:0] pixel,
  input  logic pixel_first,
  input  logic pixel_last,
  input  logic [1:0] pixel_slot,
  output logic [31:0] norm_scale,
  output logic [63:0] norm_offset,
  output logic active
);

  logic p_valid;
  logic p_first;
  logic p_last;
  logic [7:0] p;
  logic s_valid;
  logic s_first;
  logic s_last;
  logic [15:0] square;
  logic [15:0] sum;
  logic [23:0] square_sum;
  logic [1:0] finish_slot;
  logic [3:0] phase;
  logic [7:0] mean;
  logic [15:0] mean_square;
  logic [8:0] variance;
  logic [7:0] index;
  logic [7:0] table_scale;
  logic [7:0] factor;
  logic [15:0] product;

  // Pixel register
  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= pixel_valid;
    end
    p <= pixel;
    p_first <= pixel_first;
    p_last <= pixel_last;
    if (pixel_valid & pixel_last) begin
      finish_slot <= pixel_slot;
    end
  end

  // Sums
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= p_valid;
    end
    s_first <= p_first;
    s_last <= p_last;
    square <= p * p;
    if (p_valid) begin
      sum <= (p_first ? 16'd0 : sum) + {8'd0, p};
    end
    if (s_valid) begin
      square_sum <= (s_first ? 24'd0 : square_sum) + {8'd0, square};
    end
  end

  // Finish sequence: mean, mean squared, table index, scale, offset
  // The next patch can overwrite the sum one cycle after the mean is taken and the sum
  // of squares in the cycle that the index is taken, so no step may move later. One
  // multiplier forms the mean squared and then the offset, with the mean and then the
  // scale as its second operand.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[2:0], s_valid & s_last};
    end
  end

  assign product = mean * factor;
  assign variance = 9'(({1'b0, square_sum[23:8]} - {1'b0, mean_square}) >> 8);

  rsqrt_table u_rsqrt_table (
    .index(index),
    .scale(table_scale)
  );

  always_ff @(posedge clk) begin
    if (s_valid & s_last) begin
      mean <= 8'((sum + 16'd128) >> 8);
      factor <= 8'((sum + 16'd128) >> 8);
    end
    if (phase[0]) begin
      mean_square <= product;
    end
    if (phase[1]) begin
      index <= variance[8] ? 8'd0 : variance[7:0];
    end
    if (phase[2]) begin
      factor <= table_scale;
    end
  end

  // Slot results
  for (genvar n = 0; n < 4; n++) begin : g_slot
    always_ff @(posedge clk) begin
      if (phase[3] & (finish_slot == n)) begin
        norm_scale[8 * n +: 8] <= factor;
        norm_offset[16 * n +: 16] <= product;
      end
    end
  end

  assign active = p_valid | s_valid | (phase != 4'd0);

endmodule
