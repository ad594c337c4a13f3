// Self-checking top-level testbench of the patch classifier
`timescale 1ns/1ps

module patch_classifier_tb;

  localparam int RECORDS = 32768;
  localparam int EXPECTS = 8192;
  localparam int DEADLINE = 12288;
  localparam int PRINTED_ERRORS = 20;
  localparam int FATAL_ERRORS = 100;

  localparam logic [7:0] KIND_LINE = 8'h01;
  localparam logic [7:0] KIND_DESC = 8'h02;
  localparam logic [7:0] KIND_RESET = 8'h03;
  localparam logic [7:0] KIND_EXPECT = 8'h04;
  localparam logic [7:0] KIND_END = 8'h05;

  // Design under test
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic front_pix_tvalid;
  logic [63:0] front_pix_tdata;
  logic [32:0] front_pix_tuser;
  logic front_desc_tvalid;
  logic [63:0] front_desc_tdata;
  logic front_desc_tlast;
  logic rear_pix_tvalid;
  logic [63:0] rear_pix_tdata;
  logic [32:0] rear_pix_tuser;
  logic rear_desc_tvalid;
  logic [63:0] rear_desc_tdata;
  logic rear_desc_tlast;
  logic reject_tvalid;
  logic [31:0] reject_tdata;
  logic reject_tuser;
  logic [15:0] scan_out;

  patch_classifier dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .front_pix_tvalid  (front_pix_tvalid),
    .front_pix_tdata   (front_pix_tdata),
    .front_pix_tuser   (front_pix_tuser),
    .front_desc_tvalid (front_desc_tvalid),
    .front_desc_tdata  (front_desc_tdata),
    .front_desc_tlast  (front_desc_tlast),
    .rear_pix_tvalid   (rear_pix_tvalid),
    .rear_pix_tdata    (rear_pix_tdata),
    .rear_pix_tuser    (rear_pix_tuser),
    .rear_desc_tvalid  (rear_desc_tvalid),
    .rear_desc_tdata   (rear_desc_tdata),
    .rear_desc_tlast   (rear_desc_tlast),
    .reject_tvalid     (reject_tvalid),
    .reject_tdata      (reject_tdata),
    .reject_tuser      (reject_tuser),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // Clock
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Case records
  logic [127:0] records [0:RECORDS-1];
  int record_count;
  int end_cycle;
  int check_from;
  bit loaded = 1'b0;

  int expect_count;
  int expect_cycle [0:EXPECTS-1];
  int expect_reference [0:EXPECTS-1];
  logic [31:0] expect_data [0:EXPECTS-1];
  logic expect_tuser [0:EXPECTS-1];
  logic expect_workload [0:EXPECTS-1];
  logic expect_capability [0:EXPECTS-1];

  int error_count = 0;

  function automatic logic [31:0] record_cycle(logic [127:0] record);
    return record[127:96];
  endfunction

  function automatic logic [7:0] record_kind(logic [127:0] record);
    return record[95:88];
  endfunction

  // Pixel and filler values
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [7:0] pixel_value(logic [31:0] timestamp, int x, logic view, logic [31:0] seed);
    logic [31:0] h;
    h = timestamp * 32'h9E3779B1 + 32'(x) * 32'h85EBCA77 + (view ? 32'hC2B2AE3D : 32'h0) + seed * 32'h27D4EB2F;
    h = mix(h);
    return h[31:24];
  endfunction

  // Idle cycles carry arbitrary data, because nothing may use a beat without its tvalid.
  function automatic logic [63:0] filler(int cycle, int salt);
    return {mix(32'(cycle) * 32'h85EBCA77 + 32'(salt)), mix(32'(cycle) ^ 32'(salt * 7919))};
  endfunction

  function automatic string describe(logic tuser, logic [31:0] data);
    if (tuser) begin
      return $sformatf("readback %08h", data);
    end
    return $sformatf("%08h (id %04h class %0d confidence %0d reject %0d late %0d view %0d outcome %0d)",
                     data, data[31:16], data[15:14], data[13:6], data[5], data[4], data[3], data[2:0]);
  endfunction

  function automatic string differences(logic expected_tuser, logic [31:0] expected, logic seen_tuser, logic [31:0] seen);
    string text;
    text = "";
    if (expected_tuser != seen_tuser) text = {text, " tuser"};
    if (expected_tuser || seen_tuser) begin
      return (expected != seen) ? {text, " data"} : text;
    end
    if (expected[31:16] != seen[31:16]) text = {text, " id"};
    if (expected[15:14] != seen[15:14]) text = {text, " class"};
    if (expected[13:6] != seen[13:6]) text = {text, " confidence"};
    if (expected[5] != seen[5]) text = {text, " reject"};
    if (expected[4] != seen[4]) text = {text, " late"};
    if (expected[3] != seen[3]) text = {text, " view"};
    if (expected[2:0] != seen[2:0]) text = {text, " outcome"};
    return text;
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count <= PRINTED_ERRORS) begin
      $display("BENCH FAIL %s", message);
    end
    if (error_count == FATAL_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  // Load and validate
  task automatic load_case(string path);
    logic [127:0] record;
    int previous_cycle;
    int previous_expect;
    logic [31:0] data;
    int reference;

    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(path, records);

    record_count = 0;
    expect_count = 0;
    end_cycle = -1;
    previous_cycle = 0;
    previous_expect = -1;

    record = records[0];
    if (record_kind(record) != KIND_RESET || record_cycle(record) != 0 || record[31:0] == 0) begin
      fail($sformatf("case %s does not open with a reset in cycle 0", path));
    end
    // The port is defined from the fourth cycle of the opening reset on
    check_from = int'(record[31:0]) > 3 ? int'(record[31:0]) : 3;

    for (int i = 0; i < RECORDS && end_cycle < 0; i++) begin
      record = records[i];
      record_count = i + 1;
      if (int'(record_cycle(record)) < previous_cycle) begin
        fail($sformatf("case record %0d goes back in time (cycle %0d)", i, record_cycle(record)));
      end
      previous_cycle = int'(record_cycle(record));

      case (record_kind(record))
        KIND_LINE: begin
          if (record[47:40] == 0 || record[39:32] == 0 || record[39:32] > 32) begin
            fail($sformatf("case record %0d has a line of spacing %0d and %0d beats", i, record[47:40], record[39:32]));
          end
        end

        KIND_DESC, KIND_RESET: begin
        end

        KIND_EXPECT: begin
          data = record[31:0];
          reference = int'(record[63:32]);
          if (int'(record_cycle(record)) <= previous_expect || int'(record_cycle(record)) < check_from) begin
            fail($sformatf("case record %0d expects a word in cycle %0d out of order", i, record_cycle(record)));
          end
          // Hold the model's own words of pairs to the deadline rule, so that a model error cannot pass.
          if (!record[64] && reference != 0 && data[2:0] != 3'd2) begin
            if (!data[4] && int'(record_cycle(record)) != reference + DEADLINE) begin
              fail($sformatf("case record %0d expects a word in cycle %0d, off its deadline %0d", i, record_cycle(record), reference + DEADLINE));
            end
            if (data[4] && int'(record_cycle(record)) <= reference + DEADLINE) begin
              fail($sformatf("case record %0d expects a late word in cycle %0d, before its deadline", i, record_cycle(record)));
            end
            if (data[4] && data[2:0] == 3'd0) begin
              fail($sformatf("case record %0d expects a late classified word", i));
            end
          end
          if (expect_count == EXPECTS) begin
            fail($sformatf("case %s expects more than %0d words", path, EXPECTS));
          end else begin
            expect_cycle[expect_count] = int'(record_cycle(record));
            expect_reference[expect_count] = reference;
            expect_data[expect_count] = data;
            expect_tuser[expect_count] = record[64];
            expect_workload[expect_count] = record[80];
            expect_capability[expect_count] = record[81];
            expect_count++;
          end
          previous_expect = int'(record_cycle(record));
        end

        KIND_END: begin
          end_cycle = int'(record_cycle(record));
        end

        8'h00: begin
          record_count = i;
          break;
        end

        default: begin
          fail($sformatf("case record %0d has kind %02h", i, record_kind(record)));
        end
      endcase
    end

    if (end_cycle < 0) begin
      fail($sformatf("case %s has no end record", path));
      end_cycle = 0;
    end
  endtask

  // Replay
  string test_name;
  string case_path;

  initial begin : replay
    int next_record;
    int line_start [2];
    logic [31:0] line_timestamp [2];
    int line_spacing [2];
    int line_beats [2];
    logic [31:0] line_seed [2];
    bit line_active [2];
    int reset_until;
    bit desc_valid [2];
    logic [63:0] desc_data [2];
    logic desc_last [2];
    logic [127:0] record;
    logic [63:0] beat_data;
    logic [32:0] beat_user;
    bit beat_valid;
    int beat;
    int view;

    rst_n = 1'b0;
    front_pix_tvalid = 1'b0;
    rear_pix_tvalid = 1'b0;
    front_desc_tvalid = 1'b0;
    rear_desc_tvalid = 1'b0;
    front_pix_tdata = '0;
    front_pix_tuser = '0;
    rear_pix_tdata = '0;
    rear_pix_tuser = '0;
    front_desc_tdata = '0;
    front_desc_tlast = 1'b0;
    rear_desc_tdata = '0;
    rear_desc_tlast = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=<run> given");
      $finish;
    end
`ifdef PATCH_CLASSIFIER_FINAL
    case_path = {"tests/cases/final/", test_name, ".hex"};
`else
    case_path = {"tests/cases/base/", test_name, ".hex"};
`endif
    load_case(case_path);
    $display("case %s: %0d records, %0d expected words, %0d cycles", case_path, record_count, expect_count, end_cycle + 1);
    loaded = 1'b1;

    next_record = 0;
    reset_until = 0;
    for (int i = 0; i < 2; i++) begin
      line_active[i] = 1'b0;
      line_start[i] = 0;
      line_timestamp[i] = '0;
      line_spacing[i] = 1;
      line_beats[i] = 0;
      line_seed[i] = '0;
    end

    for (int cycle = 0; cycle <= end_cycle; cycle++) begin
      desc_valid[0] = 1'b0;
      desc_valid[1] = 1'b0;
      desc_data[0] = filler(cycle, 3);
      desc_data[1] = filler(cycle, 4);
      desc_last[0] = desc_data[0][7];
      desc_last[1] = desc_data[1][7];

      // Records of this cycle
      while (next_record < record_count && int'(record_cycle(records[next_record])) == cycle) begin
        record = records[next_record];
        view = int'(record[80]);
        case (record_kind(record))
          KIND_LINE: begin
            line_active[view] = 1'b1;
            line_start[view] = cycle;
            line_timestamp[view] = record[79:48];
            line_spacing[view] = int'(record[47:40]);
            line_beats[view] = int'(record[39:32]);
            line_seed[view] = record[31:0];
          end

          KIND_DESC: begin
            if (desc_valid[view]) begin
              fail($sformatf("case drives two descriptor beats of view %0d in cycle %0d", view, cycle));
            end
            desc_valid[view] = 1'b1;
            desc_data[view] = record[63:0];
            desc_last[view] = record[64];
          end

          KIND_RESET: begin
            if (cycle + int'(record[31:0]) > reset_until) begin
              reset_until = cycle + int'(record[31:0]);
            end
          end

          default: begin
          end
        endcase
        next_record++;
      end

      rst_n = (cycle >= reset_until);

      // Pixel beats
      for (int v = 0; v < 2; v++) begin
        beat_valid = 1'b0;
        beat_data = filler(cycle, v);
        beat_user = {beat_data[40:8]};
        if (line_active[v] && cycle >= line_start[v] && (cycle - line_start[v]) % line_spacing[v] == 0) begin
          beat = (cycle - line_start[v]) / line_spacing[v];
          if (beat < line_beats[v]) begin
            beat_valid = 1'b1;
            for (int n = 0; n < 8; n++) begin
              beat_data[8*n +: 8] = pixel_value(line_timestamp[v], 8 * beat + n, v[0], line_seed[v]);
            end
            beat_user = {line_timestamp[v], beat == 0};
          end
          if (beat >= line_beats[v] - 1) begin
            line_active[v] = 1'b0;
          end
        end
        if (v == 0) begin
          front_pix_tvalid = beat_valid;
          front_pix_tdata = beat_data;
          front_pix_tuser = beat_user;
        end else begin
          rear_pix_tvalid = beat_valid;
          rear_pix_tdata = beat_data;
          rear_pix_tuser = beat_user;
        end
      end

      front_desc_tvalid = desc_valid[0];
      front_desc_tdata = desc_data[0];
      front_desc_tlast = desc_last[0];
      rear_desc_tvalid = desc_valid[1];
      rear_desc_tdata = desc_data[1];
      rear_desc_tlast = desc_last[1];

      @(negedge clk_core);
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((end_cycle + 1000) * period_ns);
    $display("BENCH FAIL watchdog: cycle %0d not reached", end_cycle);
    $finish;
  end

  // Output check
  int monitor_cycle = 0;
  int next_expect = 0;
  int classified_words = 0;
  int latency_min = 0;
  int latency_max = 0;
  int workload_words = 0;
  int workload_first = 0;
  int workload_last = 0;
  int mac_lanes = -1;

  task automatic accept_word(int index);
    int latency;
    if (expect_capability[index]) begin
      mac_lanes = int'(reject_tdata[7:0]);
    end
    if (!expect_tuser[index] && expect_data[index][2:0] == 3'd0 && expect_reference[index] != 0) begin
      latency = monitor_cycle - expect_reference[index];
      if (classified_words == 0 || latency < latency_min) latency_min = latency;
      if (classified_words == 0 || latency > latency_max) latency_max = latency;
      classified_words++;
    end
    if (expect_workload[index]) begin
      if (workload_words == 0) workload_first = monitor_cycle;
      workload_last = monitor_cycle;
      workload_words++;
    end
  endtask

  task automatic finish_run();
    while (next_expect < expect_count) begin
      fail($sformatf("cycle %0d: expected %s never came", expect_cycle[next_expect],
                     describe(expect_tuser[next_expect], expect_data[next_expect])));
      next_expect++;
    end

    if (workload_words > 1) begin
      $display("FIGURE pair_cycles %0d", (workload_last - workload_first) / (workload_words - 1));
    end
    if (mac_lanes >= 0) begin
      $display("FIGURE mac_lanes %0d", mac_lanes);
    end
    if (classified_words > 0) begin
      $display("FIGURE latency_min %0d", latency_min);
      $display("FIGURE latency_max %0d", latency_max);
    end
    $display("%0d words checked, %0d classified, %0d errors", expect_count, classified_words, error_count);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (loaded && monitor_cycle >= check_from) begin
      if ($isunknown(reject_tvalid) || (reject_tvalid && $isunknown({reject_tuser, reject_tdata}))) begin
        fail($sformatf("cycle %0d: unknown value on the reject port", monitor_cycle));
      end

      // Expected words that went by unseen
      while (next_expect < expect_count && expect_cycle[next_expect] < monitor_cycle) begin
        fail($sformatf("cycle %0d: expected %s never came", expect_cycle[next_expect],
                       describe(expect_tuser[next_expect], expect_data[next_expect])));
        next_expect++;
      end

      if (reject_tvalid) begin
        if (next_expect < expect_count && expect_cycle[next_expect] == monitor_cycle) begin
          if (reject_tuser != expect_tuser[next_expect] || reject_tdata != expect_data[next_expect]) begin
            fail($sformatf("cycle %0d: expected %s, seen %s, differs in%s", monitor_cycle,
                           describe(expect_tuser[next_expect], expect_data[next_expect]),
                           describe(reject_tuser, reject_tdata),
                           differences(expect_tuser[next_expect], expect_data[next_expect], reject_tuser, reject_tdata)));
          end else begin
            accept_word(next_expect);
          end
          next_expect++;
        end else if (next_expect < expect_count) begin
          fail($sformatf("cycle %0d: unexpected %s, next expected in cycle %0d", monitor_cycle,
                         describe(reject_tuser, reject_tdata), expect_cycle[next_expect]));
        end else begin
          fail($sformatf("cycle %0d: unexpected %s after the last expected word", monitor_cycle,
                         describe(reject_tuser, reject_tdata)));
        end
      end else if (next_expect < expect_count && expect_cycle[next_expect] == monitor_cycle) begin
        fail($sformatf("cycle %0d: expected %s, port idle", monitor_cycle,
                       describe(expect_tuser[next_expect], expect_data[next_expect])));
        next_expect++;
      end
    end

    if (loaded && monitor_cycle == end_cycle) begin
      finish_run();
    end
    monitor_cycle <= monitor_cycle + 1;
  end

endmodule
