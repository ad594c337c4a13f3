// Reorder queue: pairs front and rear descriptors, feeds the extractors and the
// stacks, and sends one word per object at its deadline. A descriptor is compared
// with every entry in the cycle after its last beat and takes its entry (and its
// partner, the oldest match) in the next, so the entry is seen by later
// descriptors, the extraction pick and the time-out watch from then on. The
// extraction, dispatch and output picks are registered, each one a cycle ahead of
// the cycle it serves.
module reorder_queue #(
  parameter int MAC_LANES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic [15:0] cycle,
  input  logic front_obj_valid,
  input  logic [15:0] front_obj_id,
  input  logic [7:0] front_obj_x,
  input  logic [7:0] front_obj_angle,
  input  logic [4:0] front_obj_offset,
  input  logic [7:0] front_obj_line,
  input  logic rear_obj_valid,
  input  logic [15:0] rear_obj_id,
  input  logic [7:0] rear_obj_x,
  input  logic [7:0] rear_obj_angle,
  input  logic [4:0] rear_obj_offset,
  input  logic [7:0] rear_obj_line,
  input  logic [3:0] front_stamp_valid,
  input  logic [31:0] front_stamp_line,
  input  logic [63:0] front_stamp_cycle,
  input  logic [3:0] rear_stamp_valid,
  input  logic [31:0] rear_stamp_line,
  input  logic [63:0] rear_stamp_cycle,
  input  logic front_eol_valid,
  input  logic [7:0] front_eol_line,
  input  logic rear_eol_valid,
  input  logic [7:0] rear_eol_line,
  output logic front_job_valid,
  output logic [4:0] front_job_entry,
  output logic [1:0] front_job_slot,
  output logic [7:0] front_job_x,
  output logic [7:0] front_job_angle,
  output logic [4:0] front_job_offset,
  output logic [7:0] front_job_line,
  input  logic front_job_take,
  input  logic front_done_valid,
  input  logic [4:0] front_done_entry,
  input  logic front_done_bad,
  output logic rear_job_valid,
  output logic [4:0] rear_job_entry,
  output logic [1:0] rear_job_slot,
  output logic [7:0] rear_job_x,
  output logic [7:0] rear_job_angle,
  output logic [4:0] rear_job_offset,
  output logic [7:0] rear_job_line,
  input  logic rear_job_take,
  input  logic rear_done_valid,
  input  logic [4:0] rear_done_entry,
  input  logic rear_done_bad,
  output logic disp_valid,
  output logic [4:0] disp_entry,
  output logic [1:0] disp_front_slot,
  output logic [1:0] disp_rear_slot,
  input  logic seq_ready,
  input  logic seq_release,
  input  logic res_valid,
  input  logic [4:0] res_entry,
  input  logic [1:0] res_class,
  input  logic [7:0] res_confidence,
  input  logic res_reject,
  input  logic [7:0] cfg_tolerance,
  input  logic [4:0] cfg_skew,
  input  logic weights_open,
  input  logic weights_abort,
  output logic count_dropped,
  output logic count_classified,
  output logic count_overrun,
  output logic count_unpaired,
  output logic [5:0] entries_used,
  output logic word_valid,
  output logic [31:0] word_data
);

  localparam int ENTRIES = 32;
  localparam int SLOTS = 4;
  localparam int RESULTS = 4;

`ifdef PATCH_CLASSIFIER_FINAL
  localparam int FILL = 36;
`else
  localparam int FILL = 24;
`endif

  localparam int SHORT_TILES = (512 + MAC_LANES - 1) / MAC_LANES;
  localparam int LONG_TILES = (1024 + MAC_LANES - 1) / MAC_LANES;
  localparam int CONV_CYCLES = 9 * SHORT_TILES + 72 * SHORT_TILES + 72 * LONG_TILES + FILL;
  localparam logic [15:0] ADMISSION = 16'(CONV_CYCLES + 424);
  localparam logic [15:0] DEADLINE_OFFSET = 16'd12288;
  localparam logic [10:0] READY_DELAY = 11'd1020;
  localparam logic [10:0] TIMEOUT_DELAY = 11'd256;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_BUSY = 2'd1;
  localparam logic [1:0] SLOT_DONE = 2'd2;
  localparam logic [1:0] SLOT_BAD = 2'd3;

  localparam logic [2:0] OUTCOME_CLASSIFIED = 3'd0;
  localparam logic [2:0] OUTCOME_OVERRUN = 3'd1;
  localparam logic [2:0] OUTCOME_UNPAIRED = 3'd2;

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      encode = encode | ({5{onehot[index]}} & 5'(index));
    end
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    lowest = request & (~request + 1'b1);
  endfunction

  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] reversed;
    logic [ENTRIES-1:0] chosen;
    reversed = {<<{request}};
    chosen = reversed & (~reversed + 1'b1);
    highest = {<<{chosen}};
  endfunction

  // Cycle counts
  logic [15:0] cycle_ahead;
  logic [15:0] admission_horizon;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      cycle_ahead <= 16'd3;
      admission_horizon <= ADMISSION;
    end else begin
      cycle <= cycle + 16'd1;
      cycle_ahead <= cycle_ahead + 16'd1;
      admission_horizon <= admission_horizon + 16'd1;
    end
  end

  // Entry array
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_view;
  logic [ENTRIES-1:0] entry_paired;
  logic [ENTRIES-1:0] entry_leader;
  logic [ENTRIES-1:0] entry_waiting;
  logic [ENTRIES-1:0] entry_needs_patch;
  logic [ENTRIES-1:0] entry_timed_out;
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_closed;
  logic [ENTRIES-1:0] entry_late;
  logic [ENTRIES-1:0] entry_pending;
  logic [ENTRIES-1:0] entry_due;
  logic [ENTRIES-1:0] entry_due_next;
  logic [ENTRIES-1:0] entry_classified_next;
  logic [ENTRIES-1:0] entry_has_result;
  logic [ENTRIES-1:0] entry_result_taken;
  logic [15:0] entry_id [ENTRIES];
  logic [7:0] entry_x [ENTRIES];
  logic [7:0] entry_angle [ENTRIES];
  logic [4:0] entry_offset [ENTRIES];
  logic [7:0] entry_line [ENTRIES];
  logic [15:0] entry_time [ENTRIES];
  logic [4:0] entry_partner [ENTRIES];

  logic [ENTRIES*ENTRIES-1:0] older;
  logic [ENTRIES*ENTRIES-1:0] older_same_view;

  for (genvar row = 0; row < ENTRIES; row++) begin : g_same_view
    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      assign older_same_view[row*ENTRIES+column] = older[row*ENTRIES+column] & (entry_view[row] == entry_view[column]);
    end
  end

  // Incoming descriptor windows
  logic [8:0] front_x_low;
  logic [8:0] front_x_high;
  logic [7:0] front_line_low;
  logic [8:0] rear_x_low;
  logic [8:0] rear_x_high;
  logic [7:0] rear_line_low;
  logic [5:0] line_span;

  assign front_x_low = {1'b0, front_obj_x} - {1'b0, cfg_tolerance};
  assign front_x_high = {1'b0, front_obj_x} + {1'b0, cfg_tolerance};
  assign front_line_low = front_obj_line - {3'd0, cfg_skew};
  assign rear_x_low = {1'b0, rear_obj_x} - {1'b0, cfg_tolerance};
  assign rear_x_high = {1'b0, rear_obj_x} + {1'b0, cfg_tolerance};
  assign rear_line_low = rear_obj_line - {3'd0, cfg_skew};
  assign line_span = {cfg_skew, 1'b0};

  function automatic logic in_window(input logic [7:0] other_x, input logic [7:0] other_line,
                                     input logic [8:0] x_low, input logic [8:0] x_high,
                                     input logic [7:0] line_low, input logic [5:0] span);
    logic [7:0] distance;
    distance = other_line - line_low;
    in_window = (x_low[8] | (other_x >= x_low[7:0])) & ({1'b0, other_x} <= x_high) & (distance <= {2'b00, span});
  endfunction

  // Closing line lookup in the ring's four newest lines
  logic front_stamp_hit;
  logic [15:0] front_stamp_found;
  logic rear_stamp_hit;
  logic [15:0] rear_stamp_found;

  always_comb begin
    front_stamp_hit = 1'b0;
    front_stamp_found = '0;
    rear_stamp_hit = 1'b0;
    rear_stamp_found = '0;
    for (int stamp = 3; stamp >= 0; stamp--) begin
      if (front_stamp_valid[stamp] & (front_stamp_line[8*stamp+:8] == front_obj_line)) begin
        front_stamp_hit = 1'b1;
        front_stamp_found = front_stamp_cycle[16*stamp+:16];
      end
      if (rear_stamp_valid[stamp] & (rear_stamp_line[8*stamp+:8] == rear_obj_line)) begin
        rear_stamp_hit = 1'b1;
        rear_stamp_found = rear_stamp_cycle[16*stamp+:16];
      end
    end
  end

  // Stage two registers
  logic front_lane_valid;
  logic rear_lane_valid;
  logic front_lane_hit;
  logic rear_lane_hit;
  logic [15:0] front_lane_stamp;
  logic [15:0] rear_lane_stamp;
  logic [15:0] front_lane_id;
  logic [15:0] rear_lane_id;
  logic [7:0] front_lane_x;
  logic [7:0] rear_lane_x;
  logic [7:0] front_lane_angle;
  logic [7:0] rear_lane_angle;
  logic [4:0] front_lane_offset;
  logic [4:0] rear_lane_offset;
  logic [7:0] front_lane_line;
  logic [7:0] rear_lane_line;
  logic [7:0] front_lane_timeout_line;
  logic [7:0] rear_lane_timeout_line;
  logic [ENTRIES-1:0] lane_candidate;
  logic same_cycle_match;
  logic [ENTRIES-1:0] free_lowest;
  logic [ENTRIES-1:0] free_highest;
  logic free_any;
  logic free_two;

  // Stage two decisions, needed by stage one for forwarding
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] partner_pick;
  logic front_found;
  logic rear_found;
  logic front_insert;
  logic rear_insert;
  logic front_paired;
  logic rear_paired;
  logic same_cycle_pair;
  logic [ENTRIES-1:0] front_insert_entry;
  logic [ENTRIES-1:0] rear_insert_entry;
  logic [4:0] front_lane_entry;
  logic [4:0] rear_lane_entry;
  logic [15:0] front_reference;
  logic [15:0] rear_reference;

  // Stage one: compare with every entry and with the descriptors one stage ahead
  logic [ENTRIES-1:0] allocated_now;
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] lane_candidate_next;

  assign allocated_now = front_insert_entry | rear_insert_entry;
  assign free_entries = ~entry_valid & ~allocated_now;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      lane_candidate_next[index] = entry_match[index] & ~allocated_now[index] & (entry_view[index] ? front_obj_valid : rear_obj_valid);
    end
    if (rear_insert & front_obj_valid & in_window(rear_lane_x, rear_lane_line, front_x_low, front_x_high, front_line_low, line_span)) begin
      lane_candidate_next = lane_candidate_next | rear_insert_entry;
    end
    if (front_insert & rear_obj_valid & in_window(front_lane_x, front_lane_line, rear_x_low, rear_x_high, rear_line_low, line_span)) begin
      lane_candidate_next = lane_candidate_next | front_insert_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_lane_valid <= 1'b0;
      rear_lane_valid <= 1'b0;
    end else begin
      front_lane_valid <= front_obj_valid;
      rear_lane_valid <= rear_obj_valid;
    end
  end

  always_ff @(posedge clk) begin
    front_lane_hit <= front_stamp_hit;
    rear_lane_hit <= rear_stamp_hit;
    front_lane_stamp <= front_stamp_found;
    rear_lane_stamp <= rear_stamp_found;
    front_lane_id <= front_obj_id;
    rear_lane_id <= rear_obj_id;
    front_lane_x <= front_obj_x;
    rear_lane_x <= rear_obj_x;
    front_lane_angle <= front_obj_angle;
    rear_lane_angle <= rear_obj_angle;
    front_lane_offset <= front_obj_offset;
    rear_lane_offset <= rear_obj_offset;
    front_lane_line <= front_obj_line;
    rear_lane_line <= rear_obj_line;
    front_lane_timeout_line <= front_obj_line + {3'd0, cfg_skew};
    rear_lane_timeout_line <= rear_obj_line + {3'd0, cfg_skew};
    lane_candidate <= lane_candidate_next;
    same_cycle_match <= front_obj_valid & rear_obj_valid & in_window(front_obj_x, front_obj_line, rear_x_low, rear_x_high, rear_line_low, line_span);
    free_lowest <= lowest(free_entries);
    free_highest <= highest(free_entries);
    free_any <= |free_entries;
    free_two <= |(free_entries & ~lowest(free_entries));
  end

  // Stage two: oldest partner, entry allocation and update
  assign candidate = lane_candidate & entry_waiting;

  oldest_pick #(
    .ENTRIES(ENTRIES)
  ) u_partner_pick (
    .request(candidate),
    .older(older_same_view),
    .grant(partner_pick)
  );

  assign front_found = |(candidate & entry_view);
  assign rear_found = |(candidate & ~entry_view);
  assign front_insert = front_lane_valid & front_lane_hit & free_any;
  assign rear_insert = rear_lane_valid & rear_lane_hit & (front_insert ? free_two : free_any);
  assign front_paired = front_insert & front_found;
  assign same_cycle_pair = rear_insert & ~rear_found & same_cycle_match & front_insert & ~front_paired;
  assign rear_paired = rear_insert & (rear_found | same_cycle_pair);
  assign front_insert_entry = front_insert ? free_lowest : '0;
  assign rear_insert_entry = rear_insert ? free_highest : '0;
  assign front_lane_entry = encode(free_lowest);
  assign rear_lane_entry = encode(free_highest);
  assign front_reference = front_lane_stamp + {11'd0, front_lane_x[7:3]};
  assign rear_reference = rear_lane_stamp + {11'd0, rear_lane_x[7:3]};

  logic [24:0] front_insert_bus;
  logic [24:0] rear_insert_bus;
  logic [10:0] ready_time;
  logic [ENTRIES-1:0] pair_as_older;

  assign front_insert_bus = {front_paired | same_cycle_pair, front_lane_timeout_line, front_lane_line, front_lane_x};
  assign rear_insert_bus = {rear_paired, rear_lane_timeout_line, rear_lane_line, rear_lane_x};
  assign ready_time = cycle[10:0] + READY_DELAY;
  assign pair_as_older = (partner_pick & entry_view & {ENTRIES{front_insert}}) | (partner_pick & ~entry_view & {ENTRIES{rear_insert}});

  // The front entry always takes the lower index, which is the order the age
  // matrix gives two entries inserted together
  age_matrix #(
    .ENTRIES(ENTRIES)
  ) u_age (
    .clk(clk),
    .insert(allocated_now),
    .older(older)
  );

  insert_order : assert property (@(posedge clk) disable iff (rst) ~(front_insert & rear_insert) | (front_lane_entry < rear_lane_entry));

  // Late bus: ID, reference, angle, offset and ready cycle reach the entry in the
  // cycle after insertion, the rear one of two inserted together a cycle later.
  // A view inserts at most every other cycle, so the held rear fields never meet
  // a new insertion.
  localparam int LATE_BITS = 56;

  logic [LATE_BITS-1:0] front_late_fields;
  logic [LATE_BITS-1:0] rear_late_fields;
  logic late_valid;
  logic [4:0] late_entry;
  logic [LATE_BITS-1:0] late_fields;
  logic held_valid;
  logic [4:0] held_entry;
  logic [LATE_BITS-1:0] held_fields;
  logic [ENTRIES-1:0] late_write;
  logic [15:0] late_id;
  logic [15:0] late_reference;
  logic [7:0] late_angle;
  logic [4:0] late_offset;
  logic [10:0] late_ready;

  assign front_late_fields = {ready_time, front_lane_offset, front_lane_angle, front_reference, front_lane_id};
  assign rear_late_fields = {ready_time, rear_lane_offset, rear_lane_angle, rear_reference, rear_lane_id};

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      late_valid <= front_insert | rear_insert | held_valid;
      held_valid <= front_insert & rear_insert;
    end
  end

  always_ff @(posedge clk) begin
    if (front_insert) begin
      late_entry <= front_lane_entry;
      late_fields <= front_late_fields;
    end else if (rear_insert) begin
      late_entry <= rear_lane_entry;
      late_fields <= rear_late_fields;
    end else begin
      late_entry <= held_entry;
      late_fields <= held_fields;
    end
    held_entry <= rear_lane_entry;
    held_fields <= rear_late_fields;
  end

  held_alone : assert property (@(posedge clk) disable iff (rst) ~held_valid | ~(front_insert | rear_insert));

  assign late_write = late_valid ? (ENTRIES'(1) << late_entry) : '0;
  assign late_id = late_fields[15:0];
  assign late_reference = late_fields[31:16];
  assign late_angle = late_fields[39:32];
  assign late_offset = late_fields[44:40];
  assign late_ready = late_fields[55:45];

  // Drops, the second of two in one cycle is counted in the next
  logic drop_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_dropped <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      count_dropped <= (front_lane_valid & ~front_insert) | (rear_lane_valid & ~rear_insert) | drop_held;
      drop_held <= front_lane_valid & ~front_insert & rear_lane_valid & ~rear_insert;
    end
  end

  // Pair information: the later descriptor's entry leads the pair and takes the
  // deadline and the front ID. Two pairs made in one cycle are served front first.
  logic front_info_pending;
  logic [4:0] front_info_leader;
  logic [ENTRIES-1:0] front_info_older;
  logic [15:0] front_info_reference;
  logic [15:0] front_info_id;
  logic rear_info_pending;
  logic [4:0] rear_info_leader;
  logic [ENTRIES-1:0] rear_info_older;
  logic [15:0] rear_info_reference;
  logic [15:0] rear_info_id;
  logic serve_front;
  logic serve_rear;

  assign serve_front = front_info_pending;
  assign serve_rear = rear_info_pending & ~front_info_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_info_pending <= 1'b0;
      rear_info_pending <= 1'b0;
    end else begin
      front_info_pending <= front_paired;
      rear_info_pending <= rear_paired | (rear_info_pending & ~serve_rear);
    end
  end

  always_ff @(posedge clk) begin
    if (front_paired) begin
      front_info_leader <= front_lane_entry;
      front_info_older <= partner_pick & entry_view;
      front_info_reference <= front_reference;
      front_info_id <= front_lane_id;
    end
    if (rear_paired) begin
      rear_info_leader <= rear_lane_entry;
      rear_info_older <= same_cycle_pair ? free_lowest : (partner_pick & ~entry_view);
      rear_info_reference <= rear_reference;
      rear_info_id <= rear_lane_id;
    end
  end

  logic [ENTRIES-1:0] info_older_select;
  logic [15:0] older_reference;
  logic [15:0] older_id;

  assign info_older_select = serve_front ? front_info_older : rear_info_older;

  // A partner inserted in the same or the previous cycle may still have its
  // fields on the late bus
  logic older_on_late_bus;

  assign older_on_late_bus = |(info_older_select & late_write);

  always_comb begin
    older_reference = '0;
    older_id = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      older_reference = older_reference | ({16{info_older_select[index]}} & entry_time[index]);
      older_id = older_id | ({16{info_older_select[index]}} & entry_id[index]);
    end
    if (older_on_late_bus) begin
      older_reference = late_reference;
      older_id = late_id;
    end
  end

  logic info_valid;
  logic info_rear;
  logic [4:0] info_leader;
  logic [4:0] info_partner;
  logic [15:0] info_reference;
  logic [15:0] info_id;
  logic [15:0] info_older_reference;
  logic [15:0] info_older_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= serve_front | serve_rear;
    end
  end

  always_ff @(posedge clk) begin
    info_rear <= ~serve_front;
    info_leader <= serve_front ? front_info_leader : rear_info_leader;
    info_partner <= encode(info_older_select);
    info_reference <= serve_front ? front_info_reference : rear_info_reference;
    info_id <= serve_front ? front_info_id : rear_info_id;
    info_older_reference <= older_reference;
    info_older_id <= older_id;
  end

  logic [15:0] reference_gap;
  logic [15:0] pair_deadline;
  logic [15:0] pair_id;
  logic [ENTRIES-1:0] pair_info;

  assign reference_gap = info_older_reference - info_reference;
  assign pair_deadline = (($signed(reference_gap) < 0) ? info_reference : info_older_reference) + DEADLINE_OFFSET;
  assign pair_id = info_rear ? info_older_id : info_id;
  assign pair_info = info_valid ? (ENTRIES'(1) << info_leader) : '0;

  // Time-out slots, two for each view's end-of-line pulses. A waiting entry that a
  // pulse triggers keeps the slot number, times out when the slot has counted
  // TIMEOUT_DELAY cycles and raises its word three cycles later. Line starts are at
  // least 256 cycles apart, so at most two complete lines of a view end within
  // the life of a slot.
  localparam logic [8:0] TIMEOUT_COUNT = 9'(TIMEOUT_DELAY - 11'd1);
  localparam logic [8:0] NOTICE_COUNT = 9'(TIMEOUT_DELAY + 11'd2);

  logic [1:0] watch_slot;
  logic [3:0] watch_timeout;
  logic [3:0] watch_notice;
  logic eol_valid [2];

  assign eol_valid[0] = front_eol_valid;
  assign eol_valid[1] = rear_eol_valid;

  for (genvar side = 0; side < 2; side++) begin : g_watch
    logic [1:0] busy;
    logic [8:0] count [2];

    assign watch_slot[side] = busy[0];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic start;

      assign start = eol_valid[side] & (watch_slot[side] == 1'(slot));
      assign watch_timeout[2*side+slot] = busy[slot] & (count[slot] == TIMEOUT_COUNT);
      assign watch_notice[2*side+slot] = busy[slot] & (count[slot] == NOTICE_COUNT);

      always_ff @(posedge clk) begin
        if (rst) begin
          busy[slot] <= 1'b0;
        end else if (start) begin
          busy[slot] <= 1'b1;
        end else if (watch_notice[2*side+slot]) begin
          busy[slot] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (start) begin
          count[slot] <= '0;
        end else begin
          count[slot] <= count[slot] + 9'd1;
        end
      end
    end

    slot_free : assert property (@(posedge clk) disable iff (rst) ~eol_valid[side] | ~(&busy));
  end

  // Control vectors to the entries
  logic [ENTRIES-1:0] job_taken;
  logic [ENTRIES-1:0] dispatch_close;
  logic [ENTRIES-1:0] dispatch_admit;
  logic [ENTRIES-1:0] result_now;
  logic [ENTRIES-1:0] out_pick;
  logic [ENTRIES-1:0] free_now;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    queue_entry u_entry (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cycle_low(cycle[10:0]),
      .cycle_ahead(cycle_ahead),
      .watch_slot(watch_slot),
      .watch_timeout(watch_timeout),
      .watch_notice(watch_notice),
      .insert(front_insert_entry[index] | rear_insert_entry[index]),
      .insert_rear(rear_insert_entry[index]),
      .front_insert_bus(front_insert_bus),
      .rear_insert_bus(rear_insert_bus),
      .late_write(late_write[index]),
      .late_id(late_id),
      .late_reference(late_reference),
      .late_angle(late_angle),
      .late_offset(late_offset),
      .late_ready(late_ready),
      .front_x_low(front_x_low),
      .front_x_high(front_x_high),
      .front_line_low(front_line_low),
      .rear_x_low(rear_x_low),
      .rear_x_high(rear_x_high),
      .rear_line_low(rear_line_low),
      .line_span(line_span),
      .pair_as_older(pair_as_older[index]),
      .pair_info(pair_info[index]),
      .pair_info_id(pair_id),
      .pair_info_deadline(pair_deadline),
      .pair_info_partner(info_partner),
      .front_eol_valid(front_eol_valid),
      .front_eol_line(front_eol_line),
      .rear_eol_valid(rear_eol_valid),
      .rear_eol_line(rear_eol_line),
      .job_taken(job_taken[index]),
      .dispatch_close(dispatch_close[index]),
      .dispatch_admit(dispatch_admit[index]),
      .weights_abort(weights_abort),
      .result_now(result_now[index]),
      .out_pick(out_pick[index]),
      .free(free_now[index]),
      .match(entry_match[index]),
      .valid(entry_valid[index]),
      .view(entry_view[index]),
      .paired(entry_paired[index]),
      .leader(entry_leader[index]),
      .waiting(entry_waiting[index]),
      .needs_patch(entry_needs_patch[index]),
      .timed_out(entry_timed_out[index]),
      .ready(entry_ready[index]),
      .closed(entry_closed[index]),
      .late(entry_late[index]),
      .pending(entry_pending[index]),
      .due(entry_due[index]),
      .due_next(entry_due_next[index]),
      .classified_next(entry_classified_next[index]),
      .has_result(entry_has_result[index]),
      .result_taken(entry_result_taken[index]),
      .id(entry_id[index]),
      .x(entry_x[index]),
      .angle(entry_angle[index]),
      .offset(entry_offset[index]),
      .line(entry_line[index]),
      .time_value(entry_time[index]),
      .partner(entry_partner[index])
    );
  end

  // Extraction pick, paired entries first, then the oldest of each view
  logic [ENTRIES-1:0] paired_need;
  logic [ENTRIES-1:0] job_request;
  logic [ENTRIES-1:0] job_pick;
  logic front_paired_need;
  logic rear_paired_need;

  assign paired_need = entry_needs_patch & entry_paired;
  assign front_paired_need = |(paired_need & ~entry_view);
  assign rear_paired_need = |(paired_need & entry_view);
  assign job_request = entry_needs_patch & (entry_paired | (entry_view & {ENTRIES{~rear_paired_need}}) | (~entry_view & {ENTRIES{~front_paired_need}}));

  oldest_pick #(
    .ENTRIES(ENTRIES)
  ) u_job_pick (
    .request(job_request),
    .older(older_same_view),
    .grant(job_pick)
  );

  // Dispatch state shared with the slot tables
  logic [ENTRIES-1:0] dispatch_choice;
  logic dispatch_waiting;
  logic dispatch_fire;
  logic dispatch_admitted;
  logic [4:0] dispatch_index;
  logic [4:0] dispatch_partner;
  logic dispatch_rear_leader;
  logic [15:0] dispatch_deadline;
  logic [4:0] view_entry [2];
  logic [SLOTS-1:0] lookup_hit [2];
  logic view_complete [2];
  logic [1:0] view_slot [2];
  logic release_pending;
  logic [1:0] release_slot [2];

  // Output state shared with the slot tables
  logic [ENTRIES-1:0] out_choice;
  logic out_valid;
  logic [4:0] out_index;
  logic out_leader;
  logic [4:0] out_partner;

  // Closing entries are masked from the job offered in the next cycle
  logic [ENTRIES-1:0] closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= '0;
    end else begin
      closing <= dispatch_close | free_now;
    end
  end

  // Slot tables and job interface of each view
  logic view_job_take [2];
  logic view_done_valid [2];
  logic view_done_bad [2];
  logic [4:0] view_done_entry [2];
  logic view_job_valid [2];
  logic [4:0] view_job_entry [2];
  logic [1:0] view_job_slot [2];
  logic [ENTRIES-1:0] view_job_choice [2];

  assign view_job_take[0] = front_job_take;
  assign view_job_take[1] = rear_job_take;
  assign view_done_valid[0] = front_done_valid;
  assign view_done_valid[1] = rear_done_valid;
  assign view_done_bad[0] = front_done_bad;
  assign view_done_bad[1] = rear_done_bad;
  assign view_done_entry[0] = front_done_entry;
  assign view_done_entry[1] = rear_done_entry;

  for (genvar side = 0; side < 2; side++) begin : g_view
    logic [1:0] slot_state [SLOTS];
    logic [4:0] slot_owner [SLOTS];
    logic [SLOTS-1:0] slot_available;
    logic [SLOTS-1:0] slot_release;
    logic [SLOTS-1:0] done_forward;
    logic [ENTRIES-1:0] choice;
    logic choice_waiting;
    logic taken_last;
    logic cancel;
    logic take;
    logic [1:0] free_slot;

    // Job offer
    always_ff @(posedge clk) begin
      if (rst) begin
        choice <= '0;
        choice_waiting <= 1'b0;
        taken_last <= 1'b0;
      end else begin
        choice <= job_pick & (side == 0 ? ~entry_view : entry_view);
        choice_waiting <= |(job_pick & (side == 0 ? ~entry_view : entry_view));
        taken_last <= take;
      end
    end

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_available[slot] = (slot_state[slot] == SLOT_FREE) | (seq_release & release_pending & (release_slot[side] == 2'(slot)));
      end
      free_slot = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (slot_available[slot]) begin
          free_slot = 2'(slot);
        end
      end
    end

    assign cancel = |(choice & closing);
    assign view_job_valid[side] = choice_waiting & ~cancel & ~taken_last & (|slot_available);
    assign view_job_entry[side] = encode(choice);
    assign view_job_slot[side] = free_slot;
    assign view_job_choice[side] = choice;
    assign take = view_job_take[side] & view_job_valid[side];

    // Jobs in flight, done pulses come back in order
    logic [1:0] flight_valid;
    logic [1:0] flight_slot [2];
    logic [1:0] flight_stale;
    logic head_live;
    logic [1:0] kept_valid;
    logic [1:0] kept_slot [2];
    logic [1:0] kept_stale;

    assign head_live = flight_valid[0] & ~flight_stale[0];

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        done_forward[slot] = view_done_valid[side] & head_live & ~view_done_bad[side] & (flight_slot[0] == 2'(slot));
      end
      for (int place = 0; place < 2; place++) begin
        kept_stale[place] = flight_stale[place] | slot_release[flight_slot[place]];
      end
      kept_valid = flight_valid;
      kept_slot = flight_slot;
      if (view_done_valid[side]) begin
        kept_valid = {1'b0, flight_valid[1]};
        kept_slot[0] = flight_slot[1];
        kept_stale = {1'b0, kept_stale[1]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid <= '0;
        flight_stale <= '0;
      end else begin
        flight_valid <= kept_valid;
        flight_stale <= kept_stale;
        if (take & ~kept_valid[0]) begin
          flight_valid[0] <= 1'b1;
          flight_stale[0] <= 1'b0;
        end else if (take) begin
          flight_valid[1] <= 1'b1;
          flight_stale[1] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      flight_slot <= kept_slot;
      if (take & ~kept_valid[0]) begin
        flight_slot[0] <= free_slot;
      end else if (take) begin
        flight_slot[1] <= free_slot;
      end
    end

    // Slot state
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_release[slot] = (slot_state[slot] != SLOT_FREE) &
                             ((seq_release & release_pending & (release_slot[side] == 2'(slot))) |
                              (dispatch_fire & ~dispatch_admitted & lookup_hit[side][slot]) |
                              (out_valid & (slot_owner[slot] == out_index)) |
                              (out_valid & out_leader & (slot_owner[slot] == out_partner)) |
                              entry_timed_out[slot_owner[slot]]);
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (rst) begin
          slot_state[slot] <= SLOT_FREE;
        end else if (take & (free_slot == 2'(slot))) begin
          slot_state[slot] <= SLOT_BUSY;
        end else if (slot_release[slot]) begin
          slot_state[slot] <= SLOT_FREE;
        end else if (view_done_valid[side] & head_live & (flight_slot[0] == 2'(slot))) begin
          slot_state[slot] <= view_done_bad[side] ? SLOT_BAD : SLOT_DONE;
        end
      end

      always_ff @(posedge clk) begin
        if (take & (free_slot == 2'(slot))) begin
          slot_owner[slot] <= view_job_entry[side];
        end
      end

      assign lookup_hit[side][slot] = (slot_state[slot] != SLOT_FREE) & (slot_owner[slot] == view_entry[side]);
    end

    always_comb begin
      view_complete[side] = 1'b0;
      view_slot[side] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (lookup_hit[side][slot]) begin
          view_complete[side] = (slot_state[slot] == SLOT_DONE) | done_forward[slot];
          view_slot[side] = 2'(slot);
        end
      end
    end

    done_expected : assert property (@(posedge clk) disable iff (rst) ~view_done_valid[side] | flight_valid[0]);
    logic [4:0] head_owner;

    assign head_owner = slot_owner[flight_slot[0]];

    done_owner : assert property (@(posedge clk) disable iff (rst)
      ~(view_done_valid[side] & head_live) | (head_owner == view_done_entry[side]));
    take_offered : assert property (@(posedge clk) disable iff (rst) ~view_job_take[side] | view_job_valid[side]);
  end

  assign job_taken = (view_job_take[0] & view_job_valid[0] ? view_job_choice[0] : '0) |
                     (view_job_take[1] & view_job_valid[1] ? view_job_choice[1] : '0);

  // Job fields
  always_comb begin
    front_job_x = '0;
    front_job_angle = '0;
    front_job_offset = '0;
    front_job_line = '0;
    rear_job_x = '0;
    rear_job_angle = '0;
    rear_job_offset = '0;
    rear_job_line = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      front_job_x = front_job_x | ({8{view_job_choice[0][index]}} & entry_x[index]);
      front_job_angle = front_job_angle | ({8{view_job_choice[0][index]}} & entry_angle[index]);
      front_job_offset = front_job_offset | ({5{view_job_choice[0][index]}} & entry_offset[index]);
      front_job_line = front_job_line | ({8{view_job_choice[0][index]}} & entry_line[index]);
      rear_job_x = rear_job_x | ({8{view_job_choice[1][index]}} & entry_x[index]);
      rear_job_angle = rear_job_angle | ({8{view_job_choice[1][index]}} & entry_angle[index]);
      rear_job_offset = rear_job_offset | ({5{view_job_choice[1][index]}} & entry_offset[index]);
      rear_job_line = rear_job_line | ({8{view_job_choice[1][index]}} & entry_line[index]);
    end
    if (|(view_job_choice[0] & late_write)) begin
      front_job_angle = late_angle;
      front_job_offset = late_offset;
    end
    if (|(view_job_choice[1] & late_write)) begin
      rear_job_angle = late_angle;
      rear_job_offset = late_offset;
    end
  end

  assign front_job_valid = view_job_valid[0];
  assign front_job_entry = view_job_entry[0];
  assign front_job_slot = view_job_slot[0];
  assign rear_job_valid = view_job_valid[1];
  assign rear_job_entry = view_job_entry[1];
  assign rear_job_slot = view_job_slot[1];

  // Dispatch pick, one cycle ahead of the dispatch
  logic [ENTRIES-1:0] dispatch_request;
  logic [ENTRIES-1:0] dispatch_pick;

  assign dispatch_request = entry_leader & entry_ready & entry_valid & ~entry_closed & ~entry_late & ~out_choice &
                            ~(dispatch_choice & {ENTRIES{dispatch_fire}});

  oldest_pick #(
    .ENTRIES(ENTRIES)
  ) u_dispatch_pick (
    .request(dispatch_request),
    .older(older),
    .grant(dispatch_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_choice <= '0;
      dispatch_waiting <= 1'b0;
    end else begin
      dispatch_choice <= dispatch_pick;
      dispatch_waiting <= |dispatch_request;
    end
  end

  // Dispatch and admission test
  logic [15:0] admission_margin;
  logic last_admitted;
  logic [15:0] last_deadline;
  logic deadline_fresh;

  always_comb begin
    dispatch_partner = '0;
    dispatch_deadline = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      dispatch_partner = dispatch_partner | ({5{dispatch_choice[index]}} & entry_partner[index]);
      dispatch_deadline = dispatch_deadline | ({16{dispatch_choice[index]}} & entry_time[index]);
    end
  end

  assign dispatch_index = encode(dispatch_choice);
  assign dispatch_rear_leader = |(dispatch_choice & entry_view);
  assign view_entry[0] = dispatch_rear_leader ? dispatch_partner : dispatch_index;
  assign view_entry[1] = dispatch_rear_leader ? dispatch_index : dispatch_partner;
  assign admission_margin = dispatch_deadline - admission_horizon;
  assign deadline_fresh = ~last_admitted | (dispatch_deadline != last_deadline);
  assign dispatch_fire = seq_ready & ~weights_open & dispatch_waiting;
  assign dispatch_admitted = dispatch_fire & view_complete[0] & view_complete[1] & ($signed(admission_margin) >= 0) & deadline_fresh;
  assign dispatch_close = dispatch_fire ? (dispatch_choice | (ENTRIES'(1) << dispatch_partner)) : '0;
  assign dispatch_admit = dispatch_admitted ? dispatch_choice : '0;

  assign disp_valid = dispatch_admitted;
  assign disp_entry = dispatch_index;
  assign disp_front_slot = view_slot[0];
  assign disp_rear_slot = view_slot[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
      last_admitted <= 1'b0;
    end else begin
      if (dispatch_admitted) begin
        release_pending <= 1'b1;
        last_admitted <= 1'b1;
      end else if (seq_release | weights_abort) begin
        release_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_admitted) begin
      release_slot[0] <= view_slot[0];
      release_slot[1] <= view_slot[1];
      last_deadline <= dispatch_deadline;
    end
  end

  // Results wait in a small store until their word leaves
  logic [RESULTS-1:0] store_valid;
  logic [4:0] store_entry [RESULTS];
  logic [10:0] store_result [RESULTS];
  logic [RESULTS-1:0] store_place;
  logic [RESULTS-1:0] store_hit;
  logic [10:0] out_result;
  logic result_accepted;

  assign result_now = res_valid ? (ENTRIES'(1) << res_entry) : '0;
  assign result_accepted = |entry_result_taken;

  always_comb begin
    store_place = '0;
    for (int place = RESULTS - 1; place >= 0; place--) begin
      if (~store_valid[place]) begin
        store_place = RESULTS'(1) << place;
      end
    end
    out_result = '0;
    for (int place = 0; place < RESULTS; place++) begin
      store_hit[place] = store_valid[place] & (store_entry[place] == out_index);
      out_result = out_result | ({11{store_hit[place]}} & store_result[place]);
    end
  end

  for (genvar place = 0; place < RESULTS; place++) begin : g_store
    always_ff @(posedge clk) begin
      if (rst) begin
        store_valid[place] <= 1'b0;
      end else if (result_accepted & store_place[place]) begin
        store_valid[place] <= 1'b1;
      end else if (out_valid & store_hit[place]) begin
        store_valid[place] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (result_accepted & store_place[place]) begin
        store_entry[place] <= res_entry;
        store_result[place] <= {res_class, res_confidence, res_reject};
      end
    end
  end

  // Output pick two cycles ahead of the port: a due classified word first, then
  // any due word, then the waiting words, each by insertion order
  logic any_due;
  logic any_classified;
  logic [ENTRIES-1:0] out_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      any_due <= 1'b0;
      any_classified <= 1'b0;
    end else begin
      any_due <= |entry_due_next;
      any_classified <= |entry_classified_next;
    end
  end

  assign out_request = any_classified ? (entry_due & entry_has_result) : (any_due ? entry_due : entry_pending);

  oldest_pick #(
    .ENTRIES(ENTRIES)
  ) u_out_pick (
    .request(out_request),
    .older(older),
    .grant(out_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_choice <= '0;
      out_valid <= 1'b0;
    end else begin
      out_choice <= out_pick;
      out_valid <= |out_request;
    end
  end

  // Word to the port register
  logic [15:0] out_id;
  logic out_rear;
  logic out_classified;
  logic out_late;

  always_comb begin
    out_id = '0;
    out_partner = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      out_id = out_id | ({16{out_choice[index]}} & entry_id[index]);
      out_partner = out_partner | ({5{out_choice[index]}} & entry_partner[index]);
    end
  end

  assign out_index = encode(out_choice);
  assign out_leader = |(out_choice & entry_leader);
  assign out_rear = |(out_choice & entry_view);
  assign out_classified = |(out_choice & entry_has_result);
  assign out_late = |(out_choice & entry_late);

  always_comb begin
    word_valid = out_valid;
    word_data = {out_id, 11'd0, out_late, 1'b0, OUTCOME_UNPAIRED};
    if (out_leader) begin
      word_data[3:0] = {1'b0, out_classified ? OUTCOME_CLASSIFIED : OUTCOME_OVERRUN};
      if (out_classified) begin
        word_data[15:5] = out_result;
      end
    end else begin
      word_data[3] = out_rear;
    end
  end

  assign free_now = out_valid ? (out_choice | (out_leader ? (ENTRIES'(1) << out_partner) : '0)) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_classified <= 1'b0;
      count_overrun <= 1'b0;
      count_unpaired <= 1'b0;
    end else begin
      count_classified <= out_valid & out_leader & out_classified;
      count_overrun <= out_valid & out_leader & ~out_classified;
      count_unpaired <= out_valid & ~out_leader;
    end
  end

  // Entries in use
  always_ff @(posedge clk) begin
    if (rst) begin
      entries_used <= '0;
    end else begin
      entries_used <= 6'($countones(entry_valid));
    end
  end

  // Two pairs in one cycle are followed by a cycle without a new pair
  rear_info_served : assert property (@(posedge clk) disable iff (rst) ~rear_paired | ~rear_info_pending | serve_rear);
  result_stored : assert property (@(posedge clk) disable iff (rst) ~result_accepted | (|store_place));

endmodule
