// Four-state reset check of the control outputs
`timescale 1ns/1ps

module reset_x_check_tb;

  // Minimum reset length and the first cycle with reject_tvalid low, counted
  // from the first cycle with rst_n low
  localparam int RESET_CYCLES = 2;
  localparam int DEFINED_FROM = 3;
  localparam int PRINTED_PER_OUTPUT = 5;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  wire  reject_tvalid;
  wire  [31:0] reject_tdata;
  wire  reject_tuser;
  wire  [15:0] scan_out;

  int cycles;
  int cycle = 0;
  int failures = 0;
  int unknown_before [3] = '{0, 0, 0};
  int unknown_after [3] = '{0, 0, 0};
  int data_unknown = 0;
  int words = 0;
  string output_names [3] = '{"reject_tvalid", "reject_tuser", "scan_out"};

  // Streams idle, with their data unknown, because nothing may use a beat
  // without its tvalid
  patch_classifier dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .front_pix_tvalid  (1'b0),
    .front_pix_tdata   (64'bx),
    .front_pix_tuser   (33'bx),
    .front_desc_tvalid (1'b0),
    .front_desc_tdata  (64'bx),
    .front_desc_tlast  (1'b0),
    .rear_pix_tvalid   (1'b0),
    .rear_pix_tdata    (64'bx),
    .rear_pix_tuser    (33'bx),
    .rear_desc_tvalid  (1'b0),
    .rear_desc_tdata   (64'bx),
    .rear_desc_tlast   (1'b0),
    .reject_tvalid     (reject_tvalid),
    .reject_tdata      (reject_tdata),
    .reject_tuser      (reject_tuser),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // 1 GHz clock, first rising edge at 0.5 ns
  always #0.5 clk_core = ~clk_core;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "reset_x_check_tb: needs +cycles=");
    end
  end

  function automatic void check(int index, string value, bit unknown);
    if (!unknown) begin
      return;
    end
    if (cycle < DEFINED_FROM) begin
      unknown_before[index]++;
      return;
    end
    unknown_after[index]++;
    failures++;
    if (unknown_after[index] <= PRINTED_PER_OUTPUT) begin
      $display("FAIL %s is %s in cycle %0d", output_names[index], value, cycle);
    end
  endfunction

  // Mid-cycle sample and drive
  // Cycle c ends with the rising edge at c + 0.5 ns, so the falling edge inside
  // it sees the outputs of cycle c and sets rst_n for that rising edge.
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    check(0, $sformatf("%b", reject_tvalid), $isunknown(reject_tvalid));
    check(1, $sformatf("%b", reject_tuser), $isunknown(reject_tuser));
    check(2, $sformatf("%b", scan_out), $isunknown(scan_out));
    if (cycle >= DEFINED_FROM && reject_tvalid === 1'b1) begin
      failures++;
      words++;
      if (words <= PRINTED_PER_OUTPUT) begin
        $display("FAIL reject_tvalid is high in cycle %0d with no traffic", cycle);
      end
    end
    if (cycle >= DEFINED_FROM && $isunknown(reject_tdata)) begin
      data_unknown++;
    end
    rst_n <= (cycle >= RESET_CYCLES);

    if (cycle == cycles) begin
      foreach (output_names[index]) begin
        $display("%-13s unknown in %0d of cycles 1 to %0d, in %0d from cycle %0d on", output_names[index],
                 unknown_before[index], DEFINED_FROM - 1, unknown_after[index], DEFINED_FROM);
      end
      $display("reject_tdata  unknown in %0d cycles from cycle %0d on (not checked)", data_unknown, DEFINED_FROM);
      $display("reset_x_check: %s after %0d cycles, rst_n low in cycles 0 to %0d", failures == 0 ? "PASS" : "FAIL",
               cycles, RESET_CYCLES - 1);
      $finish;
    end
  end

endmodule
