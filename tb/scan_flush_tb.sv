// Scan shift of the gate-level netlist, one stimulus word and one response word a cycle
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 8192;

  logic clk_core = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  reject_tvalid;
  wire  [31:0] reject_tdata;
  wire  reject_tuser;

  logic [15:0] stimulus [0:MAX_CYCLES - 1];
  string stimulus_file;
  string response_file;
  int cycles;
  int cycle;
  int response;

  // Functional inputs idle, reset released, scan enable high throughout
  patch_classifier dut (
    .clk_core          (clk_core),
    .rst_n             (1'b1),
    .front_pix_tvalid  (1'b0),
    .front_pix_tdata   (64'h0),
    .front_pix_tuser   (33'h0),
    .front_desc_tvalid (1'b0),
    .front_desc_tdata  (64'h0),
    .front_desc_tlast  (1'b0),
    .rear_pix_tvalid   (1'b0),
    .rear_pix_tdata    (64'h0),
    .rear_pix_tuser    (33'h0),
    .rear_desc_tvalid  (1'b0),
    .rear_desc_tdata   (64'h0),
    .rear_desc_tlast   (1'b0),
    .reject_tvalid     (reject_tvalid),
    .reject_tdata      (reject_tdata),
    .reject_tuser      (reject_tuser),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk_core = ~clk_core;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_flush_tb: needs +stimulus=, +response= and +cycles=");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_flush_tb: cannot write %s", response_file);
    end
  end

  // Mid-cycle sample and drive
  // The falling edge sits between the rising edges, so scan_out has settled
  // from the last shift and scan_in is set up for the next one.
  always @(negedge clk_core) begin
    $fdisplay(response, "%b", scan_out);
    scan_in <= stimulus[cycle];
    cycle = cycle + 1;
    if (cycle == cycles) begin
      $fdisplay(response, "end %0d", cycles);
      $fclose(response);
      $finish;
    end
  end

endmodule
