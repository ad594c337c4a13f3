// One view's convolution stack, a datapath driven cycle by cycle by conv_sequencer.
// Each cycle a weight word is rotated so that lane i finds its output channel in
// byte i mod 16, and each lane multiplies it with the operand of its output pixel
// from a small window register per pixel, refilled from the activation memory.
// Finished tiles drain through shared requantizers into output words (L1, L2) or
// into the pool sums (L3), which go to the FC head one pool region at a time.
module conv_stack #(
  parameter int MAC_LANES = 16,
  // Kept for the common instance pattern of the two views; both stacks are identical
  /* verilator lint_off UNUSEDPARAM */
  parameter bit REAR = 1'b0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic ctl_start,
  input  logic [1:0] patch_slot,
  input  logic ctl_enable,
  input  logic ctl_weight_read,
  input  logic [7:0] ctl_weight_address,
  input  logic [3:0] ctl_rotate_amount,
  input  logic ctl_rotate_wide,
  input  logic ctl_bias_load,
  input  logic [1:0] ctl_bias_group,
  input  logic ctl_bias_duplicate,
`ifdef PATCH_CLASSIFIER_FINAL
  input  logic ctl_multiply_first_layer,
`endif
  input  logic ctl_accumulate_first,
  input  logic ctl_drain_capture,
  input  logic [1:0] ctl_drain_layer,
  input  logic ctl_store_valid,
  input  logic [1:0] ctl_store_layer,
  input  logic [9:0] ctl_store_index,
  input  logic ctl_window_swap,
  input  logic ctl_window_shift,
  input  logic ctl_act_read,
  input  logic ctl_act_patch,
  input  logic [5:0] ctl_act_address,
  input  logic ctl_act_write_slot,
  input  logic ctl_load_valid,
  input  logic ctl_load_patch,
  input  logic ctl_load_zero,
  input  logic [1:0] ctl_load_slot,
  input  logic [1:0] ctl_load_chunk,
  input  logic [2:0] ctl_load_top,
  input  logic [2:0] ctl_load_bottom,
  input  logic [8:0] ctl_load_column,

  input  logic act_wr_valid,
  input  logic [4:0] act_wr_addr,
  input  logic [255:0] act_wr_data,
  output logic act_wr_ready,

  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [127:0] cfg_wdata,
  output logic [127:0] cfg_rdata,

`ifdef PATCH_CLASSIFIER_FINAL
  input  logic [31:0] norm_scale,
  input  logic [63:0] norm_offset,
`endif

  output logic feature_valid,
  output logic [1:0] feature_region,
  output logic [127:0] features
);

  localparam int LANES = MAC_LANES;
  localparam int DRAIN_UNITS = (LANES <= 18) ? 2 : 4;
  localparam int CHAIN = LANES / DRAIN_UNITS;
  localparam int RING_STEP = LANES % 16;
  localparam int SLOTS = (slot_count(LANES, 8) > slot_count(LANES, 16)) ? slot_count(LANES, 8) : slot_count(LANES, 16);
  localparam int WIDE_STEP = common_divisor(LANES, 16);
  localparam int NARROW_STEP = common_divisor(LANES, 8);
  localparam bit [3:0] ROTATE_MASK = 4'(((WIDE_STEP == 16) ? 0 : 16 - WIDE_STEP) | ((NARROW_STEP == 8) ? 0 : 8 - NARROW_STEP));

  function automatic int common_divisor(input int first, input int second);
    int a;
    int b;
    int t;
    a = first;
    b = second;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // Largest number of output pixels that one tile of lanes can touch
  function automatic int slot_count(input int lanes, input int channels);
    int a;
    int b;
    int t;
    a = lanes;
    b = channels;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return (channels - a + lanes - 1) / channels + 1;
  endfunction

  // Lane datapath clock
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ctl_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Weight memory, shared with configuration accesses while no pair runs
  logic [127:0] weight_word;
  logic parameter_read;
  logic parameter_snoop;
  logic parameters_loaded;
  logic [1:0] parameter_wait;
  logic [7:0] multiplier_layer [1:3];
  logic [4:0] shift_layer [1:3];
  logic [127:0] parameter_word;

  weight_sram u_weights (
    .clk(clk),
    .enable(cfg_valid | ctl_weight_read | parameter_read),
    .write(cfg_valid & cfg_we),
    .address(cfg_valid ? cfg_addr : (ctl_weight_read ? ctl_weight_address : 8'd168)),
    .write_data(cfg_wdata),
    .read_data(weight_word)
  );

  assign cfg_rdata = weight_word;

  // Requantization word: read once after reset, then kept current by watching writes to it
  assign parameter_snoop = cfg_valid & cfg_we & (cfg_addr == 8'd168);
  assign parameter_read = ~parameters_loaded & (parameter_wait == 2'd0) & ~cfg_valid & ~ctl_weight_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      parameters_loaded <= 1'b0;
      parameter_wait <= 2'd0;
    end else if (parameter_snoop) begin
      parameters_loaded <= 1'b1;
      parameter_wait <= 2'd0;
    end else if (parameter_read) begin
      parameter_wait <= 2'd1;
    end else if (parameter_wait == 2'd1) begin
      parameter_wait <= 2'd2;
    end else if (parameter_wait == 2'd2) begin
      parameters_loaded <= 1'b1;
      parameter_wait <= 2'd0;
    end
  end

  assign parameter_word = parameter_snoop ? cfg_wdata : weight_word;

  always_ff @(posedge clk) begin
    if (parameter_snoop | (parameter_wait == 2'd2)) begin
      for (int layer = 1; layer <= 3; layer++) begin
        multiplier_layer[layer] <= parameter_word[16 * (layer - 1) +: 8];
        shift_layer[layer] <= parameter_word[16 * (layer - 1) + 8 +: 5];
      end
    end
  end

  // Weight rotation and broadcast. A narrow layer repeats its eight channels,
  // so rotating the doubled low half by the full amount gives the same bytes.
  // Tiles start at multiples of the lane count, so amount bits below its
  // common divisor with the channel count are always zero and get no stage.
  logic [3:0] rotate_amount;
  logic [127:0] rotated;
  logic [7:0] broadcast [16];
  logic [1:0] lane_slot [LANES];

  assign rotate_amount = ctl_rotate_amount & ROTATE_MASK;

  always_comb begin
    rotated = ctl_rotate_wide ? weight_word : {2{weight_word[63:0]}};
    for (int b = 0; b < 4; b++) begin
      if (rotate_amount[b]) begin
        rotated = 128'({rotated, rotated} >> (8 << b));
      end
    end
  end

  rotate_multiple : assert property (@(posedge clk) disable iff (rst) (ctl_rotate_amount & ~ROTATE_MASK) == 4'd0);

  always_ff @(posedge datapath_clk) begin
    for (int j = 0; j < 16; j++) begin
      broadcast[j] <= rotated[8 * j +: 8];
    end
    for (int i = 0; i < LANES; i++) begin
      if (ctl_rotate_wide) begin
        lane_slot[i] <= 2'((6'(rotate_amount) + 6'(i)) >> 4);
      end else begin
        lane_slot[i] <= 2'((6'(rotate_amount[2:0]) + 6'(i)) >> 3);
      end
    end
  end

  // Bias ring: lane i adds entry i mod 16 at its first tap, and a narrow layer keeps two
  // copies. Each group of four entries has its own clock gate, so the flops need no load enable.
  logic [31:0] bias [16];
  logic bias_rotate;

  assign bias_rotate = ctl_accumulate_first & (RING_STEP != 0);

  for (genvar g = 0; g < 4; g++) begin : g_bias
    logic bias_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((ctl_bias_load & ((ctl_bias_group == 2'(g)) | (ctl_bias_duplicate & (ctl_bias_group + 2'd2 == 2'(g))))) | bias_rotate),
      .test_enable(scan_en),
      .gated_clk(bias_clk)
    );

    logic [31:0] entry [4];

    // Without a ring step the entries only ever load
    always_ff @(posedge bias_clk) begin
      for (int k = 0; k < 4; k++) begin
        if (ctl_bias_load | (RING_STEP == 0)) begin
          entry[k] <= weight_word[32 * k +: 32];
        end else begin
          entry[k] <= bias[(4 * g + k + RING_STEP) % 16];
        end
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign bias[4 * g + k] = entry[k];
    end
  end

  // Activation memory: stack first, extractor writes in the other cycles
  logic [255:0] activation_word;
  logic write_pending;
  logic write_now;
  logic stack_access;
  logic [5:0] write_address;
  logic [6:0] write_bytes [32];
  logic [255:0] write_word;
  logic [5:0] read_address;

  assign write_now = ctl_act_write_slot & write_pending;
  assign stack_access = ctl_act_read | write_now;
  assign act_wr_ready = ~stack_access;
  assign read_address = ctl_act_patch ? {1'b0, patch_slot, ctl_act_address[2:0]} : ctl_act_address;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      write_word[8 * b +: 8] = {1'b0, write_bytes[b]};
    end
  end

  activation_sram u_activations (
    .clk(clk),
    .enable(stack_access | act_wr_valid),
    .write(~ctl_act_read),
    .address(ctl_act_read ? read_address : (write_now ? write_address : {1'b0, act_wr_addr})),
    .write_data(write_now ? write_word : act_wr_data),
    .read_data(activation_word)
  );

  // Operand windows, one per output pixel of the tile
  logic [7:0] window_next [SLOTS][9];
  logic [7:0] window [SLOTS][9];
  logic [7:0] operand [3];

  // Byte k of the three that a first-layer window takes from a patch row at
  // output column c. Byte 16 is the padding column.
  function automatic logic [7:0] row_byte(input logic [127:0] row, input logic [2:0] column, input int k);
    logic [135:0] padded;
    logic [7:0] picked;
    padded = {8'd0, row};
    picked = 8'd0;
    for (int c = 0; c < 8; c++) begin
      if (column == 3'(c)) begin
        picked = padded[8 * (2 * c + k) +: 8];
      end
    end
    return picked;
  endfunction

`ifdef PATCH_CLASSIFIER_FINAL
  // Raw pixels with a padding flag; the operand is formed after scaling
  logic [8:0] pad_next [SLOTS];
  logic [8:0] pad [SLOTS];

  function automatic logic [7:0] patch_byte(input logic [7:0] pixel);
    return pixel;
  endfunction
`else
  function automatic logic [7:0] patch_byte(input logic [7:0] pixel);
    return pixel ^ 8'h80;
  endfunction
`endif

  // A refill that lands in the swap cycle goes straight into the window
  logic [7:0] window_fill [SLOTS][9];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 9; k++) begin
        window_fill[s][k] = window_next[s][k];
      end
    end
    if (ctl_load_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (ctl_load_patch) begin
          for (int k = 0; k < 3; k++) begin
            if (ctl_load_top[s]) begin
              window_fill[s][k] = patch_byte(row_byte(activation_word[127:0], ctl_load_column[3 * s +: 3], k));
              window_fill[s][3 + k] = patch_byte(row_byte(activation_word[255:128], ctl_load_column[3 * s +: 3], k));
            end
            if (ctl_load_bottom[s]) begin
              window_fill[s][6 + k] = ctl_load_zero ? 8'd0 : patch_byte(row_byte(activation_word[127:0], ctl_load_column[3 * s +: 3], k));
            end
          end
`ifndef PATCH_CLASSIFIER_FINAL
          // Padding column: operand 0, not pixel 0
          if (ctl_load_column[3 * s +: 3] == 3'd7) begin
            if (ctl_load_top[s]) begin
              window_fill[s][2] = 8'd0;
              window_fill[s][5] = 8'd0;
            end
            if (ctl_load_bottom[s]) begin
              window_fill[s][8] = 8'd0;
            end
          end
`endif
        end else if (ctl_load_slot == 2'(s)) begin
          for (int k = 0; k < 8; k++) begin
            window_fill[s][k] = ctl_load_zero ? 8'd0 : activation_word[64 * ctl_load_chunk + 8 * k +: 8];
          end
        end
      end
    end
  end

  // Window clocks, so that neither register needs a hold path
  logic load_clk;
  logic window_clk;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(ctl_enable & ctl_load_valid),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable(ctl_enable & (ctl_window_swap | ctl_window_shift)),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge load_clk) begin
    window_next <= window_fill;
  end

  always_ff @(posedge window_clk) begin
    if (ctl_window_swap) begin
      window <= window_fill;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < 8; k++) begin
          window[s][k] <= window[s][k + 1];
        end
      end
    end
  end

`ifdef PATCH_CLASSIFIER_FINAL
  logic [8:0] pad_fill [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pad_fill[s] = pad_next[s];
    end
    if (ctl_load_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (ctl_load_patch) begin
          if (ctl_load_top[s]) begin
            pad_fill[s][2:0] = {ctl_load_column[3 * s +: 3] == 3'd7, 2'b00};
            pad_fill[s][5:3] = {ctl_load_column[3 * s +: 3] == 3'd7, 2'b00};
          end
          if (ctl_load_bottom[s]) begin
            pad_fill[s][8:6] = ctl_load_zero ? 3'b111 : {ctl_load_column[3 * s +: 3] == 3'd7, 2'b00};
          end
        end else if (ctl_load_slot == 2'(s)) begin
          pad_fill[s] = '0;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (ctl_load_valid) begin
        pad_next[s] <= pad_fill[s];
      end
      if (ctl_window_swap) begin
        pad[s] <= pad_fill[s];
      end
    end
    if (~ctl_window_swap & ctl_window_shift) begin
      for (int s = 0; s < SLOTS; s++) begin
        pad[s] <= {1'b0, pad[s][8:1]};
      end
    end
  end

  // Patch scaling on the first layer's operands, two stages
  logic [7:0] scale;
  logic [15:0] offset;
  logic [15:0] scaled [SLOTS];
  logic [SLOTS-1:0] scaled_pad;
  logic [7:0] normalized [SLOTS];

  always_ff @(posedge clk) begin
    if (ctl_start) begin
      scale <= norm_scale[8 * patch_slot +: 8];
      offset <= norm_offset[16 * patch_slot +: 16];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic signed [17:0] centred;
      logic signed [11:0] reduced;
      scaled[s] <= window[s][0] * scale;
      scaled_pad[s] <= pad[s][0];
      centred = $signed({2'b00, scaled[s]}) - $signed({2'b00, offset}) + 18'sd32;
      reduced = 12'(centred >>> 6);
      if (scaled_pad[s]) begin
        normalized[s] <= 8'd0;
      end else if (reduced > 12'sd127) begin
        normalized[s] <= 8'd127;
      end else if (reduced < -12'sd128) begin
        normalized[s] <= 8'h80;
      end else begin
        normalized[s] <= reduced[7:0];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      operand[s] = 8'd0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      operand[s] = ctl_multiply_first_layer ? normalized[s] : window[s][0];
    end
  end
`else
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      operand[s] = 8'd0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      operand[s] = window[s][0];
    end
  end
`endif

  // Lanes
  logic [31:0] accumulator [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] lane_accumulator;

    assign accumulator[i] = lane_accumulator;

    mac_lane u_lane (
      .clk(datapath_clk),
      .weight(broadcast[i % 16]),
      .operand(operand[lane_slot[i]]),
      .accumulate_first(ctl_accumulate_first),
      .accumulate_base(bias[i % 16]),
      .accumulator(lane_accumulator)
    );
  end

  // Drain: unit u takes lanes u, u + U and so on, the first one straight from the lanes
  logic [31:0] chain [DRAIN_UNITS][CHAIN - 1];
  logic [31:0] drain_value [DRAIN_UNITS];
  logic [6:0] result [DRAIN_UNITS];
  logic [7:0] multiplier;
  logic [4:0] shift;

  assign multiplier = multiplier_layer[(ctl_drain_layer == 2'd0) ? 2'd3 : ctl_drain_layer];
  assign shift = shift_layer[(ctl_drain_layer == 2'd0) ? 2'd3 : ctl_drain_layer];

  for (genvar u = 0; u < DRAIN_UNITS; u++) begin : g_drain
    always_ff @(posedge datapath_clk) begin
      // Drain steps follow the capture cycle by cycle, so the chain shifts freely
      if (ctl_drain_capture) begin
        for (int k = 0; k < CHAIN - 1; k++) begin
          chain[u][k] <= accumulator[u + (k + 1) * DRAIN_UNITS];
        end
      end else begin
        for (int k = 0; k < CHAIN - 2; k++) begin
          chain[u][k] <= chain[u][k + 1];
        end
      end
    end

    assign drain_value[u] = ctl_drain_capture ? accumulator[u] : chain[u][0];

    requantizer u_requantizer (
      .clk(datapath_clk),
      .value(drain_value[u]),
      .multiplier(multiplier),
      .shift(shift),
      .result(result[u])
    );
  end

  // Output words of L1 and L2. Each group of staging bytes has its own clock
  // gate, and the last group goes straight into the write word.
  localparam int GROUPS = 32 / DRAIN_UNITS;

  logic store_narrow;
  logic word_done;
  logic [6:0] staging [32 - DRAIN_UNITS];
  logic word_clk;

  assign store_narrow = ctl_store_valid & (ctl_store_layer != 2'd3);
  assign word_done = store_narrow & (ctl_store_index[4:0] == 5'(32 - DRAIN_UNITS));

  for (genvar g = 0; g < GROUPS - 1; g++) begin : g_staging
    logic staging_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(ctl_enable & store_narrow & (ctl_store_index[4:0] == 5'(g * DRAIN_UNITS))),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    logic [6:0] group_bytes [DRAIN_UNITS];

    always_ff @(posedge staging_clk) begin
      group_bytes <= result;
    end

    for (genvar u = 0; u < DRAIN_UNITS; u++) begin : g_byte
      assign staging[g * DRAIN_UNITS + u] = group_bytes[u];
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(ctl_enable & word_done),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int b = 0; b < 32; b++) begin
      if (b < 32 - DRAIN_UNITS) begin
        write_bytes[b] <= staging[b];
      end else begin
        write_bytes[b] <= result[b % DRAIN_UNITS];
      end
    end
    write_address <= {1'b1, ctl_store_layer == 2'd2, ctl_store_index[8:5]};
  end

  always_ff @(posedge clk) begin
    if (rst | ctl_start) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_done | (write_pending & ~write_now);
    end
  end

  // Pool sums of L3: entry 0 is always the channel of the next result
  logic store_wide;
  logic restart;
  logic [10:0] pool [16];
  logic [10:0] pool_updated [DRAIN_UNITS];
  logic [10:0] pool_next [16];

  assign store_wide = ctl_store_valid & (ctl_store_layer == 2'd3);
  assign restart = ctl_store_index[7:4] == 4'd0;

  // Starting each sum at 8 rounds the final divide by 16
  always_comb begin
    for (int u = 0; u < DRAIN_UNITS; u++) begin
      pool_updated[u] = (restart ? 11'd8 : pool[u]) + 11'(result[u]);
    end
  end

  logic pool_clk;

  clock_gate u_pool_gate (
    .clk(clk),
    .enable(ctl_enable & store_wide),
    .test_enable(scan_en),
    .gated_clk(pool_clk)
  );

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      if (e + DRAIN_UNITS < 16) begin
        pool_next[e] = pool[e + DRAIN_UNITS];
      end else begin
        pool_next[e] = pool_updated[e + DRAIN_UNITS - 16];
      end
    end
  end

  always_ff @(posedge pool_clk) begin
    pool <= pool_next;
  end

  // A region goes to the head in its last store cycle, straight from the sums
  // being written. This wins back the cycle that the registered dispatch costs,
  // which the base revision has no room for at 16 and 18 lanes.
  assign feature_valid = store_wide & (ctl_store_index[7:0] == 8'(256 - DRAIN_UNITS));
  assign feature_region = ctl_store_index[9:8];

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      features[8 * o +: 8] = {1'b0, pool_next[o][10:4]};
    end
  end

endmodule
