// East port registers, readback words fill the cycles without a reject word
module reject_output (
  input  logic clk,
  input  logic rst,
  input  logic word_valid,
  input  logic [31:0] word_data,
  input  logic rb_valid,
  input  logic [31:0] rb_data,
  output logic rb_ready,
  output logic reject_tvalid,
  output logic [31:0] reject_tdata,
  output logic reject_tuser
);

  assign rb_ready = ~word_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_tvalid <= 1'b0;
      reject_tdata <= '0;
      reject_tuser <= 1'b0;
    end else if (word_valid) begin
      reject_tvalid <= 1'b1;
      reject_tdata <= word_data;
      reject_tuser <= 1'b0;
    end else if (rb_valid) begin
      reject_tvalid <= 1'b1;
      reject_tdata <= rb_data;
      reject_tuser <= 1'b1;
    end else begin
      reject_tvalid <= 1'b0;
      reject_tuser <= 1'b0;
    end
  end

endmodule
