// Fully connected head: 128 features to 24 hidden units to 4 class scores.
// Eight lanes compute eight hidden units at a time, one feature a cycle, taking
// the two weight bytes of a memory word in two cycles; the finished group drains
// through one requantizer while the next group runs. The class layer reuses the
// lanes, and a short compare pipeline gives class, confidence and reject.
// All events are timed from head_start by one step counter.
module fc_head (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic weights_abort,
  input  logic [31:0] cfg_threshold,

  input  logic head_start,
  input  logic [4:0] head_entry,
  input  logic front_feature_valid,
  input  logic [1:0] front_feature_region,
  input  logic [127:0] front_features,
  input  logic rear_feature_valid,
  input  logic [1:0] rear_feature_region,
  input  logic [127:0] rear_features,

  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [127:0] cfg_wdata,
  output logic [127:0] cfg_rdata,

  output logic res_valid,
  output logic [4:0] res_entry,
  output logic [1:0] res_class,
  output logic [7:0] res_confidence,
  output logic res_reject
);

  // Schedule, in steps after head_start
  localparam int STEP_PARAMETERS = 1;
  localparam int STEP_HIDDEN_READ = 2;
  localparam int STEP_HIDDEN_LAST_READ = 384;
  localparam int STEP_HIDDEN_MULTIPLY = 4;
  localparam int STEP_HIDDEN_LAST_MULTIPLY = 387;
  localparam int STEP_CAPTURE = 133;
  localparam int STEP_CLASS_READ = 395;
  localparam int STEP_CLASS_MULTIPLY = 397;
  localparam int STEP_CLASS_LAST_MULTIPLY = 408;
  localparam int STEP_CLASS_BIAS_READ = 408;
  localparam int STEP_SCORE = 410;
  localparam int STEP_DONE = 416;

  logic [8:0] step;
  logic running;
  logic [4:0] entry;

  assign running = step != 9'd0;

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      step <= '0;
    end else if (head_start) begin
      step <= 9'd1;
    end else if (step == 9'(STEP_DONE)) begin
      step <= '0;
    end else if (running) begin
      step <= step + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_start) begin
      entry <= head_entry;
    end
  end

  logic head_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // Step decode
  logic hidden_read;
  logic hidden_multiply;
  logic class_read;
  logic class_multiply;
  logic high_half;
  logic [8:0] class_step;

  assign hidden_read = (step >= 9'(STEP_HIDDEN_READ)) & (step <= 9'(STEP_HIDDEN_LAST_READ)) & ~step[0];
  assign hidden_multiply = (step >= 9'(STEP_HIDDEN_MULTIPLY)) & (step <= 9'(STEP_HIDDEN_LAST_MULTIPLY));
  assign class_read = (step >= 9'(STEP_CLASS_READ)) & (step <= 9'(STEP_CLASS_READ + 10)) & step[0];
  assign class_multiply = (step >= 9'(STEP_CLASS_MULTIPLY)) & (step <= 9'(STEP_CLASS_LAST_MULTIPLY));
  assign class_step = step - 9'(STEP_CLASS_READ);
  assign high_half = hidden_multiply ? step[0] : ~step[0];

  // Drain of a hidden group: one bias word read per lane in cycles without a weight read
  logic [3:0] drain_reads_left;
  logic [2:0] drain_read_lane;
  logic [1:0] drain_read_group;
  logic drain_read;
  logic [1:0] drain_tag_valid;
  logic [2:0] drain_tag_lane [2];
  logic [1:0] drain_tag_group [2];
  logic drain_start;
  logic [1:0] drain_start_group;

  assign drain_start = (step == 9'(STEP_CAPTURE - 2)) | (step == 9'(STEP_CAPTURE + 126)) | (step == 9'(STEP_CAPTURE + 254));
  assign drain_start_group = (step == 9'(STEP_CAPTURE - 2)) ? 2'd0 : ((step == 9'(STEP_CAPTURE + 126)) ? 2'd1 : 2'd2);
  assign drain_read = (drain_reads_left != 4'd0) & ~hidden_read;

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      drain_reads_left <= '0;
      drain_tag_valid <= '0;
    end else begin
      if (drain_start) begin
        drain_reads_left <= 4'd7;
      end else if (drain_read) begin
        drain_reads_left <= drain_reads_left - 4'd1;
      end
      drain_tag_valid <= {drain_tag_valid[0], drain_read | drain_start};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_read_lane <= 3'd1;
      drain_read_group <= drain_start_group;
    end else if (drain_read) begin
      drain_read_lane <= drain_read_lane + 3'd1;
    end
    drain_tag_lane[0] <= drain_start ? 3'd0 : drain_read_lane;
    drain_tag_group[0] <= drain_start ? drain_start_group : drain_read_group;
    drain_tag_lane[1] <= drain_tag_lane[0];
    drain_tag_group[1] <= drain_tag_group[0];
  end

  // Weight memory
  logic [127:0] weight_word;
  logic own_read;
  logic [7:0] own_address;

  always_comb begin
    own_read = 1'b1;
    own_address = 8'd0;
    if (step == 9'(STEP_PARAMETERS)) begin
      own_address = 8'd205;
    end else if (hidden_read) begin
      own_address = 8'((step - 9'(STEP_HIDDEN_READ)) >> 1);
    end else if (drain_start) begin
      own_address = 8'd198 + {5'd0, drain_start_group, 1'b0};
    end else if (drain_read) begin
      own_address = 8'd198 + {5'd0, drain_read_group, drain_read_lane[2]};
    end else if (class_read) begin
      own_address = 8'd192 + 8'(class_step >> 1);
    end else if (step == 9'(STEP_CLASS_BIAS_READ)) begin
      own_address = 8'd204;
    end else begin
      own_read = 1'b0;
    end
  end

  weight_sram u_weights (
    .clk(clk),
    .enable(cfg_valid | own_read),
    .write(cfg_valid & cfg_we),
    .address(cfg_valid ? cfg_addr : own_address),
    .write_data(cfg_wdata),
    .read_data(weight_word)
  );

  assign cfg_rdata = weight_word;

  // Requantization word
  logic [7:0] hidden_multiplier;
  logic [4:0] hidden_shift;
  logic [4:0] confidence_shift;

  always_ff @(posedge head_clk) begin
    if (step == 9'(STEP_PARAMETERS + 2)) begin
      hidden_multiplier <= weight_word[7:0];
      hidden_shift <= weight_word[12:8];
      confidence_shift <= weight_word[20:16];
    end
  end

  // Feature store: a chain of four regions per view, each region shifting in
  // at the head of its chain. The hidden layer reads the tail region channel by
  // channel and then rotates the chain by one region, so the chains are back in
  // place after each group of eight units. Features are below 128 and are kept
  // in seven bits.
  logic [3:0] read_position;
  logic read_rear;
  logic front_rotate;
  logic rear_rotate;
  logic [6:0] front_region [4][16];
  logic [6:0] rear_region [4][16];
  logic [6:0] front_tail;
  logic [6:0] rear_tail;
  logic [6:0] feature_operand;

  assign read_position = 4'(step + 9'd13);
  assign read_rear = 1'((step - 9'(STEP_HIDDEN_MULTIPLY - 1)) >> 6);
  assign front_rotate = hidden_multiply & ~read_rear & (read_position == 4'd15);
  assign rear_rotate = hidden_multiply & read_rear & (read_position == 4'd15);

  lockstep_regions : assert property (@(posedge clk) disable iff (rst)
    ~front_feature_valid | (rear_feature_valid & (front_feature_region == rear_feature_region)));

  features_below_128 : assert property (@(posedge clk) disable iff (rst)
    ~front_feature_valid | (((front_features | rear_features) & {16{8'h80}}) == '0));

  logic front_clk;
  logic rear_clk;

  clock_gate u_front_gate (
    .clk(clk),
    .enable(front_feature_valid | front_rotate),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  clock_gate u_rear_gate (
    .clk(clk),
    .enable(rear_feature_valid | rear_rotate),
    .test_enable(scan_en),
    .gated_clk(rear_clk)
  );

  always_ff @(posedge front_clk) begin
    for (int o = 0; o < 16; o++) begin
      front_region[0][o] <= front_feature_valid ? front_features[8 * o +: 7] : front_region[3][o];
      for (int r = 1; r < 4; r++) begin
        front_region[r][o] <= front_region[r - 1][o];
      end
    end
  end

  always_ff @(posedge rear_clk) begin
    for (int o = 0; o < 16; o++) begin
      rear_region[0][o] <= rear_feature_valid ? rear_features[8 * o +: 7] : rear_region[3][o];
      for (int r = 1; r < 4; r++) begin
        rear_region[r][o] <= rear_region[r - 1][o];
      end
    end
  end

  assign front_tail = front_region[3][read_position];
  assign rear_tail = rear_region[3][read_position];

  always_ff @(posedge head_clk) begin
    feature_operand <= read_rear ? rear_tail : front_tail;
  end

  // Upper weight bytes, used in the second cycle of each word
  logic [63:0] weight_high;
  logic [6:0] hidden [24];
  logic [7:0] class_operand_even;
  logic [7:0] class_operand_odd;
  logic [3:0] class_index;

  assign class_index = 4'(step - 9'(STEP_CLASS_MULTIPLY - 1));

  logic high_clk;

  clock_gate u_high_gate (
    .clk(clk),
    .enable(running & (hidden_multiply | class_multiply) & ~high_half),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    weight_high <= weight_word[127:64];
  end

  always_ff @(posedge head_clk) begin
    if ((step >= 9'(STEP_CLASS_MULTIPLY - 1)) & (step < 9'(STEP_CLASS_LAST_MULTIPLY))) begin
      class_operand_even <= {1'b0, hidden[{class_index, 1'b0}]};
      class_operand_odd <= {1'b0, hidden[{class_index, 1'b1}]};
    end
  end

  // Lanes: hidden unit 8g + j, or class j mod 4 over hidden units of parity j / 4.
  // Products of a signed weight and a feature below 128 summed 128 times stay
  // within 22 bits, so the accumulators are that wide and sign-extended.
  localparam int WIDTH = 22;

  logic [WIDTH-1:0] accumulator [8];
  logic accumulate_first;

  assign accumulate_first = (step == 9'(STEP_HIDDEN_MULTIPLY + 1)) | (step == 9'(STEP_HIDDEN_MULTIPLY + 129))
                            | (step == 9'(STEP_HIDDEN_MULTIPLY + 257)) | (step == 9'(STEP_CLASS_MULTIPLY + 1));

  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic [WIDTH-1:0] lane_accumulator;

    assign accumulator[j] = lane_accumulator;

    mac_lane #(.WIDTH(WIDTH)) u_lane (
      .clk(head_clk),
      .weight(high_half ? weight_high[8 * j +: 8] : weight_word[8 * j +: 8]),
      .operand(hidden_multiply ? {1'b0, feature_operand} : ((j < 4) ? class_operand_even : class_operand_odd)),
      .accumulate_first(accumulate_first),
      .accumulate_base('0),
      .accumulator(lane_accumulator)
    );
  end

  // Hidden requantization with bias
  logic drain_step;
  logic drain_capture;
  logic [WIDTH-1:0] chain [7];
  logic [WIDTH-1:0] drain_value;
  logic [31:0] biased;
  logic [6:0] hidden_result;
  logic [4:0] hidden_index [4];

  assign drain_step = drain_tag_valid[1];
  assign drain_capture = drain_step & (drain_tag_lane[1] == 3'd0);

  logic chain_clk;

  clock_gate u_chain_gate (
    .clk(clk),
    .enable(running & drain_step),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (drain_capture) begin
      for (int k = 0; k < 7; k++) begin
        chain[k] <= accumulator[k + 1];
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        chain[k] <= chain[k + 1];
      end
    end
  end

  assign drain_value = drain_capture ? accumulator[0] : chain[0];

  always_ff @(posedge head_clk) begin
    biased <= 32'($signed(drain_value)) + weight_word[32 * drain_tag_lane[1][1:0] +: 32];
    hidden_index[0] <= {drain_tag_group[1], drain_tag_lane[1]};
    for (int k = 1; k < 4; k++) begin
      hidden_index[k] <= hidden_index[k - 1];
    end
  end

  requantizer u_requantizer (
    .clk(head_clk),
    .value(biased),
    .multiplier(hidden_multiplier),
    .shift(hidden_shift),
    .result(hidden_result)
  );

  logic [4:1] hidden_valid;

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      hidden_valid <= '0;
    end else begin
      hidden_valid <= {hidden_valid[3:1], drain_step};
    end
  end

  // One clock gate per hidden unit instead of a write enable on each flop
  for (genvar n = 0; n < 24; n++) begin : g_hidden
    logic hidden_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(running & hidden_valid[4] & (hidden_index[3] == 5'(n))),
      .test_enable(scan_en),
      .gated_clk(hidden_clk)
    );

    logic [6:0] unit_value;

    always_ff @(posedge hidden_clk) begin
      unit_value <= hidden_result;
    end

    assign hidden[n] = unit_value;
  end

  // Scores, class and confidence
  logic signed [31:0] score [4];
  logic [1:0] pair_low_class;
  logic signed [31:0] pair_low_best;
  logic signed [31:0] pair_low_other;
  logic [1:0] pair_high_class;
  logic signed [31:0] pair_high_best;
  logic signed [31:0] pair_high_other;
  logic [1:0] best_class;
  logic signed [31:0] best_score;
  logic signed [31:0] second_score;
  logic [1:0] margin_class;
  logic [32:0] margin;
  logic [1:0] confidence_class;
  logic [7:0] confidence;
  logic [7:0] margin_window;
  logic margin_overflow;

  // Any margin bit above the eight kept ones saturates the confidence
  assign margin_window = 8'(margin >> confidence_shift);

  always_comb begin
    margin_overflow = 1'b0;
    for (int k = 8; k < 33; k++) begin
      if (5'(k - 8) >= confidence_shift) begin
        margin_overflow = margin_overflow | margin[k];
      end
    end
  end

  logic score_clk;

  clock_gate u_score_gate (
    .clk(clk),
    .enable(step == 9'(STEP_SCORE)),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    for (int k = 0; k < 4; k++) begin
      score[k] <= weight_word[32 * k +: 32] + 32'($signed(accumulator[k])) + 32'($signed(accumulator[k + 4]));
    end
  end

  always_ff @(posedge head_clk) begin

    // Ties go to the lower class
    pair_low_class <= (score[0] >= score[1]) ? 2'd0 : 2'd1;
    pair_low_best <= (score[0] >= score[1]) ? score[0] : score[1];
    pair_low_other <= (score[0] >= score[1]) ? score[1] : score[0];
    pair_high_class <= (score[2] >= score[3]) ? 2'd2 : 2'd3;
    pair_high_best <= (score[2] >= score[3]) ? score[2] : score[3];
    pair_high_other <= (score[2] >= score[3]) ? score[3] : score[2];

    if (pair_low_best >= pair_high_best) begin
      best_class <= pair_low_class;
      best_score <= pair_low_best;
      second_score <= (pair_low_other >= pair_high_best) ? pair_low_other : pair_high_best;
    end else begin
      best_class <= pair_high_class;
      best_score <= pair_high_best;
      second_score <= (pair_high_other >= pair_low_best) ? pair_high_other : pair_low_best;
    end

    margin_class <= best_class;
    margin <= 33'(best_score) - 33'(second_score);

    confidence_class <= margin_class;
    confidence <= margin_overflow ? 8'd255 : margin_window;
  end

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= step == 9'(STEP_DONE - 1);
    end
    if (step == 9'(STEP_DONE - 1)) begin
      res_entry <= entry;
      res_class <= confidence_class;
      res_confidence <= confidence;
      res_reject <= confidence > cfg_threshold[8 * confidence_class +: 8];
    end
  end

endmodule
