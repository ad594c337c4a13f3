// Sequencer for both convolution stacks, which run in lockstep on one pair.
// The dispatch is registered, so the first reads go out in the cycle after it.
// An issue stage walks layers, tiles and kernel taps and reads one weight word a
// cycle. The token of each read travels down a short delay line that times the
// rotation, multiply, accumulate and drain controls, and the operand refills for
// the next kernel group are issued from the same tokens a few cycles later.
module conv_sequencer #(
  parameter int MAC_LANES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic weights_abort,
  input  logic disp_valid,
  input  logic [4:0] disp_entry,
  input  logic [1:0] disp_front_slot,
  input  logic [1:0] disp_rear_slot,
  output logic seq_ready,
  output logic seq_release,

  output logic ctl_start,
  output logic [1:0] ctl_front_slot,
  output logic [1:0] ctl_rear_slot,
  output logic ctl_enable,
  output logic ctl_weight_read,
  output logic [7:0] ctl_weight_address,
  output logic [3:0] ctl_rotate_amount,
  output logic ctl_rotate_wide,
  output logic ctl_bias_load,
  output logic [1:0] ctl_bias_group,
  output logic ctl_bias_duplicate,
`ifdef PATCH_CLASSIFIER_FINAL
  output logic ctl_multiply_first_layer,
`endif
  output logic ctl_accumulate_first,
  output logic ctl_drain_capture,
  output logic [1:0] ctl_drain_layer,
  output logic ctl_store_valid,
  output logic [1:0] ctl_store_layer,
  output logic [9:0] ctl_store_index,
  output logic ctl_window_swap,
  output logic ctl_window_shift,
  output logic ctl_act_read,
  output logic ctl_act_patch,
  output logic [5:0] ctl_act_address,
  output logic ctl_act_write_slot,
  output logic ctl_load_valid,
  output logic ctl_load_patch,
  output logic ctl_load_zero,
  output logic [1:0] ctl_load_slot,
  output logic [1:0] ctl_load_chunk,
  output logic [2:0] ctl_load_top,
  output logic [2:0] ctl_load_bottom,
  output logic [8:0] ctl_load_column,

  output logic head_start,
  output logic [4:0] head_entry
);

  localparam int LANES = MAC_LANES;
  localparam int SMALL_TILES = (512 + LANES - 1) / LANES;
  localparam int LARGE_TILES = (1024 + LANES - 1) / LANES;
  localparam int DRAIN_UNITS = (LANES <= 18) ? 2 : 4;
  localparam int STEP_NARROW = LANES % 8;
  localparam int STEP_WIDE = LANES % 16;
  localparam int NARROW_SLOTS = slot_count(LANES, 8);
  localparam int WIDE_SLOTS = slot_count(LANES, 16);
`ifdef PATCH_CLASSIFIER_FINAL
  localparam int FILL = 36;
  localparam bit NORMALIZE = 1'b1;
`else
  localparam int FILL = 24;
  localparam bit NORMALIZE = 1'b0;
`endif
  localparam int CONV_CYCLES = 9 * SMALL_TILES + 72 * SMALL_TILES + 72 * LARGE_TILES + FILL;
  localparam int RELEASE_CYCLE = 9 * SMALL_TILES + 16;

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

  // Dispatch. The admission test settles late in the queue's cycle, so the pair
  // is only registered here and the stacks start one cycle later. The busy and
  // release counts still run from the dispatch cycle.
  logic start;
  logic busy;
  logic [13:0] elapsed;

  assign seq_ready = ~busy;
  assign ctl_start = start;
  assign ctl_enable = busy;

  dispatch_when_ready : assert property (@(posedge clk) disable iff (rst) ~(disp_valid & busy));

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      start <= 1'b0;
    end else begin
      start <= disp_valid;
    end
  end

  // The count rests at 1 while idle, so the dispatch only has to set busy
  always_ff @(posedge clk) begin
    if (rst | weights_abort | ~busy) begin
      elapsed <= 14'd1;
    end else begin
      elapsed <= elapsed + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      busy <= 1'b0;
      seq_release <= 1'b0;
    end else begin
      seq_release <= elapsed == 14'(RELEASE_CYCLE - 1);
      if (disp_valid) begin
        busy <= 1'b1;
      end else if (elapsed == 14'(CONV_CYCLES - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // The pair's slots and entry follow the queue while idle and hold from the dispatch on
  always_ff @(posedge clk) begin
    if (~busy) begin
      ctl_front_slot <= disp_front_slot;
      ctl_rear_slot <= disp_rear_slot;
      head_entry <= disp_entry;
    end
  end

  // Weight read stream: bias words, then taps, layer by layer
  typedef enum logic [2:0] {
    SEG_IDLE,
    SEG_BIAS1,
    SEG_GAP,
    SEG_TAPS1,
    SEG_BIAS2,
    SEG_TAPS2,
    SEG_BIAS3,
    SEG_TAPS3
  } segment_t;

  typedef struct packed {
    logic valid;
    logic [1:0] layer;
    logic wide;
    logic [6:0] tap;
    logic first;
    logic last;
    logic [9:0] tile_start;
    logic [3:0] residue;
    logic [4:0] count;
  } token_t;

  segment_t segment;
  logic [1:0] segment_count;
  logic [6:0] tap;
  logic [10:0] tile_start;
  logic [3:0] residue;

  token_t issue;
  logic issue_bias;
  logic [1:0] issue_bias_group;
  logic issue_bias_duplicate;
  logic [6:0] tap_last;
  logic [10:0] layer_outputs;
  logic [10:0] next_tile_start;
  logic [10:0] remaining_outputs;

  always_comb begin
    case (segment)
      SEG_TAPS1: begin
        tap_last = 7'd8;
        layer_outputs = 11'd512;
      end
      SEG_TAPS2: begin
        tap_last = 7'd71;
        layer_outputs = 11'd512;
      end
      default: begin
        tap_last = 7'd71;
        layer_outputs = 11'd1024;
      end
    endcase
  end

  assign next_tile_start = tile_start + 11'(LANES);
  assign remaining_outputs = layer_outputs - tile_start;

  always_comb begin
    issue = '0;
    issue_bias = 1'b0;
    issue_bias_group = 2'd0;
    issue_bias_duplicate = 1'b0;
    ctl_weight_read = 1'b0;
    ctl_weight_address = 8'd0;
    if (start) begin
      issue_bias = 1'b1;
      issue_bias_duplicate = 1'b1;
      ctl_weight_read = 1'b1;
      ctl_weight_address = 8'd160;
    end else begin
      case (segment)
        SEG_BIAS1: begin
          issue_bias = 1'b1;
          issue_bias_group = 2'd1;
          issue_bias_duplicate = 1'b1;
          ctl_weight_read = 1'b1;
          ctl_weight_address = 8'd161;
        end
        SEG_BIAS2: begin
          issue_bias = 1'b1;
          issue_bias_group = segment_count;
          issue_bias_duplicate = 1'b1;
          ctl_weight_read = 1'b1;
          ctl_weight_address = 8'd162 + 8'(segment_count);
        end
        SEG_BIAS3: begin
          issue_bias = 1'b1;
          issue_bias_group = segment_count;
          ctl_weight_read = 1'b1;
          ctl_weight_address = 8'd164 + 8'(segment_count);
        end
        SEG_TAPS1, SEG_TAPS2, SEG_TAPS3: begin
          issue.valid = 1'b1;
          issue.layer = (segment == SEG_TAPS1) ? 2'd1 : ((segment == SEG_TAPS2) ? 2'd2 : 2'd3);
          issue.wide = (segment == SEG_TAPS3);
          issue.tap = tap;
          issue.first = (tap == 7'd0);
          issue.last = (tap == tap_last);
          issue.tile_start = tile_start[9:0];
          issue.residue = residue;
          issue.count = (remaining_outputs < 11'(LANES)) ? remaining_outputs[4:0] : 5'(LANES);
          ctl_weight_read = 1'b1;
          case (segment)
            SEG_TAPS1: ctl_weight_address = 8'(tap);
            SEG_TAPS2: ctl_weight_address = 8'd16 + 8'(tap);
            default: ctl_weight_address = 8'd88 + 8'(tap);
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      segment <= SEG_IDLE;
      segment_count <= '0;
      tap <= '0;
      tile_start <= '0;
      residue <= '0;
    end else if (start) begin
      segment <= SEG_BIAS1;
      segment_count <= '0;
    end else begin
      case (segment)
        SEG_BIAS1: begin
          segment <= NORMALIZE ? SEG_GAP : SEG_TAPS1;
          segment_count <= '0;
          tap <= '0;
          tile_start <= '0;
          residue <= '0;
        end
        // The first layer's operands pass two scaling stages, so its taps start two cycles later
        SEG_GAP: begin
          segment_count <= segment_count + 2'd1;
          if (segment_count == 2'd1) begin
            segment <= SEG_TAPS1;
          end
        end
        SEG_BIAS2: begin
          segment_count <= segment_count + 2'd1;
          if (segment_count == 2'd1) begin
            segment <= SEG_TAPS2;
            tap <= '0;
            tile_start <= '0;
            residue <= '0;
          end
        end
        SEG_BIAS3: begin
          segment_count <= segment_count + 2'd1;
          if (segment_count == 2'd3) begin
            segment <= SEG_TAPS3;
            tap <= '0;
            tile_start <= '0;
            residue <= '0;
          end
        end
        SEG_TAPS1, SEG_TAPS2, SEG_TAPS3: begin
          if (tap != tap_last) begin
            tap <= tap + 7'd1;
          end else begin
            tap <= '0;
            tile_start <= next_tile_start;
            if (segment == SEG_TAPS3) begin
              residue <= residue + 4'(STEP_WIDE);
            end else begin
              residue <= {1'b0, residue[2:0] + 3'(STEP_NARROW)};
            end
            if (next_tile_start >= layer_outputs) begin
              segment_count <= '0;
              case (segment)
                SEG_TAPS1: segment <= SEG_BIAS2;
                SEG_TAPS2: segment <= SEG_BIAS3;
                default: segment <= SEG_IDLE;
              endcase
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Token delay line: W stage at 2, multiply at 3, accumulate at 4
  token_t [4:1] stage;
  logic [2:1] bias_valid;
  logic [1:0] bias_group [2:1];
  logic [2:1] bias_duplicate;

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      stage[1].valid <= 1'b0;
      stage[2].valid <= 1'b0;
      stage[3].valid <= 1'b0;
      stage[4].valid <= 1'b0;
      bias_valid <= '0;
    end else begin
      stage[1] <= issue;
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      stage[4] <= stage[3];
      bias_valid <= {bias_valid[1], issue_bias};
    end
    bias_group[1] <= issue_bias_group;
    bias_group[2] <= bias_group[1];
    bias_duplicate <= {bias_duplicate[1], issue_bias_duplicate};
  end

  assign ctl_rotate_amount = stage[2].residue;
  assign ctl_rotate_wide = stage[2].wide;
  assign ctl_bias_load = bias_valid[2];
  assign ctl_bias_group = bias_group[2];
  assign ctl_bias_duplicate = bias_duplicate[2];
`ifdef PATCH_CLASSIFIER_FINAL
  assign ctl_multiply_first_layer = stage[3].layer == 2'd1;
`endif
  assign ctl_accumulate_first = stage[4].first;

  // Drain: the lanes hold the finished tile one cycle after its last accumulate
  logic drain_valid;
  logic [3:0] drain_remaining;
  logic [9:0] drain_index;

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      drain_valid <= 1'b0;
      ctl_drain_capture <= 1'b0;
      drain_remaining <= '0;
    end else if (stage[4].valid & stage[4].last) begin
      drain_valid <= 1'b1;
      ctl_drain_capture <= 1'b1;
      drain_remaining <= 4'(stage[4].count / 5'(DRAIN_UNITS) - 5'd1);
    end else begin
      ctl_drain_capture <= 1'b0;
      drain_valid <= drain_remaining != 4'd0;
      if (drain_remaining != 4'd0) begin
        drain_remaining <= drain_remaining - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4].valid & stage[4].last) begin
      drain_index <= stage[4].tile_start;
      ctl_drain_layer <= stage[4].layer;
    end else if (drain_remaining != 4'd0) begin
      drain_index <= drain_index + 10'(DRAIN_UNITS);
    end
  end

  // Store stage, after the three requantization stages. The head starts in the
  // last store cycle, because the stacks pass the pool sums on as they are written.
  logic [3:1] store_valid;
  logic [9:0] store_index [1:3];
  logic [1:0] store_layer [1:3];

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      store_valid <= '0;
      head_start <= 1'b0;
    end else begin
      store_valid <= {store_valid[2:1], drain_valid};
      head_start <= store_valid[2] & (store_layer[2] == 2'd3) & (store_index[2] == 10'(1024 - DRAIN_UNITS));
    end
    store_index[1] <= drain_index;
    store_layer[1] <= ctl_drain_layer;
    store_index[2] <= store_index[1];
    store_layer[2] <= store_layer[1];
    store_index[3] <= store_index[2];
    store_layer[3] <= store_layer[2];
  end

  assign ctl_store_valid = store_valid[3];
  assign ctl_store_index = store_index[3];
  assign ctl_store_layer = store_layer[3];

  // Operand window: a token one cycle ahead of the cycle in which the window
  // shows its first byte, which is three cycles after issue, or one for a scaled
  // first layer. Controls computed from it are registered.
  logic window_valid;
  logic [1:0] window_layer;
  logic [6:0] window_tap;
  logic window_last;
  logic [10:0] window_start;
  logic [1:0] prologue;

  always_comb begin
    window_valid = 1'b0;
    window_layer = stage[2].layer;
    window_tap = stage[2].tap;
    window_last = stage[2].last;
    window_start = 11'(stage[2].tile_start);
    if (NORMALIZE & issue.valid & (issue.layer == 2'd1)) begin
      window_valid = 1'b1;
      window_layer = issue.layer;
      window_tap = issue.tap;
      window_last = issue.last;
      window_start = 11'(issue.tile_start);
    end else if (stage[2].valid & ~(NORMALIZE & (stage[2].layer == 2'd1))) begin
      window_valid = 1'b1;
    end
  end

  // The first tile's refills come from the start: word 0 at once, word 1 two cycles later
  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      prologue <= '0;
    end else if (start) begin
      prologue <= 2'd1;
    end else if (prologue == 2'd3) begin
      prologue <= '0;
    end else if (prologue != 2'd0) begin
      prologue <= prologue + 2'd1;
    end
  end

  logic prologue_active;
  logic group_valid;
  logic [3:0] phase;
  logic phase_last;
  logic [3:0] group;
  logic [10:0] following_start;
  logic [1:0] next_layer;
  logic [6:0] next_pixel;
  logic [1:0] next_row;
  logic [1:0] next_column;
  logic next_exists;

  assign prologue_active = prologue != 2'd0;
  assign group_valid = window_valid | prologue_active;
  assign group = window_tap[6:3];
  assign following_start = window_start + 11'(LANES);

  always_comb begin
    phase = '0;
    phase_last = 1'b0;
    next_layer = window_layer;
    next_pixel = (window_layer == 2'd3) ? window_start[10:4] : window_start[9:3];
    next_row = '0;
    next_column = '0;
    next_exists = window_valid;
    if (prologue_active) begin
      phase = {2'b00, prologue} + 4'd1;
      phase_last = prologue == 2'd3;
      next_layer = 2'd1;
      next_pixel = '0;
      next_exists = 1'b1;
    end else if (window_layer == 2'd1) begin
      phase = window_tap[3:0];
      phase_last = window_last;
      if (following_start >= 11'd512) begin
        next_layer = 2'd2;
        next_pixel = '0;
      end else begin
        next_pixel = following_start[9:3];
      end
    end else begin
      phase = {1'b0, window_tap[2:0]};
      phase_last = window_tap[2:0] == 3'd7;
      if (group != 4'd8) begin
        next_row = 2'((group + 4'd1) / 4'd3);
        next_column = 2'((group + 4'd1) % 4'd3);
      end else if (following_start < ((window_layer == 2'd2) ? 11'd512 : 11'd1024)) begin
        next_pixel = (window_layer == 2'd3) ? following_start[10:4] : following_start[9:3];
      end else begin
        next_layer = 2'd3;
        next_pixel = '0;
        next_exists = window_valid & (window_layer == 2'd2);
      end
    end
  end

  // Refill for the next kernel group: event e in phase 2e
  logic event_valid;
  logic [1:0] event_index;
  logic read_needed;
  logic [5:0] read_address;
  logic read_patch;
  logic load_needed;
  logic load_zero;
  logic [1:0] load_chunk;
  logic [2:0] load_top;
  logic [2:0] load_bottom;
  logic [8:0] load_column;

  assign event_valid = group_valid & next_exists & ~phase[0] & (phase <= 4'd4) & ~(prologue_active & (phase != 4'd2));
  assign event_index = phase[2:1];

  always_comb begin
    logic [6:0] pixel;
    logic [3:0] word;
    logic [2:0] row;
    logic [2:0] column;
    logic [1:0] row_step;
    logic signed [4:0] input_row;
    logic signed [4:0] input_column;
    logic slot_exists;
    pixel = next_pixel;
    row = '0;
    column = '0;
    row_step = '0;
    input_row = '0;
    input_column = '0;
    slot_exists = 1'b0;
    read_needed = 1'b0;
    read_address = '0;
    read_patch = 1'b0;
    load_needed = 1'b0;
    load_zero = 1'b0;
    load_chunk = '0;
    load_top = '0;
    load_bottom = '0;
    load_column = '0;
    word = {1'b0, next_pixel[5:3]} + {2'b00, event_index};
    if (next_layer == 2'd1) begin
      // Patch rows: slot s needs rows 2y to 2y + 2, from words y and y + 1
      for (int s = 0; s < 3; s++) begin
        pixel = next_pixel + 7'(s);
        slot_exists = (s < NARROW_SLOTS) && (pixel < 7'd64);
        row = pixel[5:3];
        row_step = {1'b0, row != next_pixel[5:3]};
        load_column[3 * s +: 3] = pixel[2:0];
        if (slot_exists) begin
          load_top[s] = row_step == event_index;
          load_bottom[s] = row_step + 2'd1 == event_index;
        end
      end
      load_needed = (load_top != 3'd0) | (load_bottom != 3'd0);
      load_zero = word[3];
      read_needed = load_needed & ~word[3];
      read_patch = 1'b1;
      read_address = {3'b000, word[2:0]};
    end else if (32'(event_index) < ((next_layer == 2'd3) ? WIDE_SLOTS : NARROW_SLOTS)) begin
      // Previous layer's output: one input pixel with its eight channels per slot
      pixel = next_pixel + 7'(event_index);
      if (next_layer == 2'd3) begin
        row = {pixel[5], pixel[3:2]};
        column = {pixel[4], pixel[1:0]};
      end else begin
        row = pixel[5:3];
        column = pixel[2:0];
      end
      input_row = $signed({2'b00, row}) + $signed({3'b000, next_row}) - 5'sd1;
      input_column = $signed({2'b00, column}) + $signed({3'b000, next_column}) - 5'sd1;
      slot_exists = pixel < 7'd64;
      load_needed = 1'b1;
      read_needed = slot_exists & (input_row >= 0) & (input_row <= 7) & (input_column >= 0) & (input_column <= 7);
      load_zero = ~read_needed;
      load_chunk = input_column[1:0];
      read_address = {1'b1, next_layer == 2'd3, input_row[2:0], input_column[2]};
    end
  end

  // Registered window and port controls, bypassed by the refill at dispatch
  logic act_read;
  logic act_patch;
  logic [5:0] act_address;
  logic [1:0] load_valid;
  logic [1:0] load_patch;
  logic [1:0] load_zero_delay;
  logic [1:0] load_slot [1:0];
  logic [1:0] load_chunk_delay [1:0];
  logic [2:0] load_top_delay [1:0];
  logic [2:0] load_bottom_delay [1:0];
  logic [8:0] load_column_delay [1:0];

  always_ff @(posedge clk) begin
    if (rst | weights_abort) begin
      ctl_window_swap <= 1'b0;
      ctl_window_shift <= 1'b0;
      act_read <= 1'b0;
      ctl_act_write_slot <= 1'b0;
      load_valid <= '0;
      ctl_load_valid <= 1'b0;
    end else begin
      ctl_window_swap <= group_valid & phase_last;
      ctl_window_shift <= window_valid & ~phase_last & ~prologue_active;
      act_read <= event_valid & read_needed;
      ctl_act_write_slot <= window_valid & ~prologue_active & ~phase[0] & (phase <= 4'd6) & ~(event_valid & read_needed);
      load_valid[0] <= event_valid & load_needed;
      load_valid[1] <= load_valid[0] | start;
      ctl_load_valid <= load_valid[1];
    end
    act_patch <= read_patch;
    act_address <= read_address;
    load_patch[0] <= read_patch;
    load_zero_delay[0] <= load_zero;
    load_slot[0] <= event_index;
    load_chunk_delay[0] <= load_chunk;
    load_top_delay[0] <= load_top;
    load_bottom_delay[0] <= load_bottom;
    load_column_delay[0] <= load_column;
    if (start) begin
      load_patch[1] <= 1'b1;
      load_zero_delay[1] <= 1'b0;
      load_slot[1] <= 2'd0;
      load_chunk_delay[1] <= 2'd0;
      load_top_delay[1] <= 3'(2 ** NARROW_SLOTS - 1);
      load_bottom_delay[1] <= 3'd0;
      load_column_delay[1] <= {3'd2, 3'd1, 3'd0};
    end else begin
      load_patch[1] <= load_patch[0];
      load_zero_delay[1] <= load_zero_delay[0];
      load_slot[1] <= load_slot[0];
      load_chunk_delay[1] <= load_chunk_delay[0];
      load_top_delay[1] <= load_top_delay[0];
      load_bottom_delay[1] <= load_bottom_delay[0];
      load_column_delay[1] <= load_column_delay[0];
    end
    ctl_load_patch <= load_patch[1];
    ctl_load_zero <= load_zero_delay[1];
    ctl_load_slot <= load_slot[1];
    ctl_load_chunk <= load_chunk_delay[1];
    ctl_load_top <= load_top_delay[1];
    ctl_load_bottom <= load_bottom_delay[1];
    ctl_load_column <= load_column_delay[1];
  end

  assign ctl_act_read = act_read | start;
  assign ctl_act_patch = act_patch | start;
  assign ctl_act_address = start ? 6'd0 : act_address;

endmodule
