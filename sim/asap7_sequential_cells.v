// Project models of the two kit sequential cells in the netlists, in place of the kit's own file
`timescale 1ns/1ps

// Scan flop, output QN only
// The output changes 100 ps after the clock edge. In a zero-delay netlist a
// flop behind a clock gate clocks a few delta cycles late and would take its
// neighbour's new value, so the delay keeps every shift edge race free.
module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input D,
  input SE,
  input SI,
  input CLK
);

  always @(posedge CLK) begin
    QN <= #0.1 ~(SE ? SI : D);
  end

endmodule

// Clock gate, enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
