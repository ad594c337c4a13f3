// One reorder queue entry: descriptor fields, pairing state and its ready timer
module queue_entry (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [10:0] cycle_low,
  input  logic [15:0] cycle_ahead,
  input  logic [1:0] watch_slot,
  input  logic [3:0] watch_timeout,
  input  logic [3:0] watch_notice,
  input  logic insert,
  input  logic insert_rear,
  input  logic [24:0] front_insert_bus,
  input  logic [24:0] rear_insert_bus,
  input  logic late_write,
  input  logic [15:0] late_id,
  input  logic [15:0] late_reference,
  input  logic [7:0] late_angle,
  input  logic [4:0] late_offset,
  input  logic [10:0] late_ready,
  input  logic [8:0] front_x_low,
  input  logic [8:0] front_x_high,
  input  logic [7:0] front_line_low,
  input  logic [8:0] rear_x_low,
  input  logic [8:0] rear_x_high,
  input  logic [7:0] rear_line_low,
  input  logic [5:0] line_span,
  input  logic pair_as_older,
  input  logic pair_info,
  input  logic [15:0] pair_info_id,
  input  logic [15:0] pair_info_deadline,
  input  logic [4:0] pair_info_partner,
  input  logic front_eol_valid,
  input  logic [7:0] front_eol_line,
  input  logic rear_eol_valid,
  input  logic [7:0] rear_eol_line,
  input  logic job_taken,
  input  logic dispatch_close,
  input  logic dispatch_admit,
  input  logic weights_abort,
  input  logic result_now,
  input  logic out_pick,
  input  logic free,
  output logic match,
  output logic valid,
  output logic view,
  output logic paired,
  output logic leader,
  output logic waiting,
  output logic needs_patch,
  output logic timed_out,
  output logic ready,
  output logic closed,
  output logic late,
  output logic pending,
  output logic due,
  output logic due_next,
  output logic classified_next,
  output logic has_result,
  output logic result_taken,
  output logic [15:0] id,
  output logic [7:0] x,
  output logic [7:0] angle,
  output logic [4:0] offset,
  output logic [7:0] line,
  output logic [15:0] time_value,
  output logic [4:0] partner
);

  // Insert bus: paired, time-out line, line, x
  logic [24:0] insert_bus;
  logic insert_paired;

  assign insert_bus = insert_rear ? rear_insert_bus : front_insert_bus;
  assign insert_paired = insert_bus[24];

  // Flags
  logic armed;
  logic triggered;
  logic has_job;
  logic admitted;
  logic abandoned;
  logic [7:0] timeout_line;
  logic [10:0] timer;
  logic slot;

  // Matching against the incoming descriptor of the other view
  logic [8:0] lane_x_low;
  logic [8:0] lane_x_high;
  logic [7:0] lane_line_low;
  logic [7:0] line_distance;

  assign lane_x_low = view ? front_x_low : rear_x_low;
  assign lane_x_high = view ? front_x_high : rear_x_high;
  assign lane_line_low = view ? front_line_low : rear_line_low;
  assign line_distance = line - lane_line_low;
  assign match = (lane_x_low[8] | (x >= lane_x_low[7:0])) & ({1'b0, x} <= lane_x_high) & (line_distance <= {2'b00, line_span});

  // Time-out watch on the other view's completed lines
  logic other_eol_valid;
  logic [7:0] other_eol_line;
  logic [7:0] line_past;
  logic other_slot;
  logic [1:0] other_timeout;
  logic [1:0] other_notice;
  logic timer_hit;
  logic trigger_now;
  logic timeout_now;
  logic notice_now;
  logic ready_now;

  assign other_eol_valid = view ? front_eol_valid : rear_eol_valid;
  assign other_eol_line = view ? front_eol_line : rear_eol_line;
  assign line_past = other_eol_line - timeout_line;
  assign other_slot = view ? watch_slot[0] : watch_slot[1];
  assign other_timeout = view ? watch_timeout[1:0] : watch_timeout[3:2];
  assign other_notice = view ? watch_notice[1:0] : watch_notice[3:2];
  assign timer_hit = timer == cycle_low;
  assign trigger_now = waiting & armed & ~triggered & other_eol_valid & (line_past < 8'd128) & ~pair_as_older;
  assign timeout_now = waiting & triggered & other_timeout[slot] & ~pair_as_older;
  assign notice_now = valid & timed_out & other_notice[slot];
  assign ready_now = leader & timer_hit;

  assign waiting = valid & ~paired & ~timed_out;
  assign needs_patch = valid & ~has_job & ~closed & ~timed_out;

  // Deadline and result
  logic abandon_now;

  assign due_next = leader & valid & ~late & (time_value == cycle_ahead);
  assign result_taken = result_now & valid & admitted & ~abandoned & ~due & ~late;
  assign classified_next = due_next & (has_result | result_taken);
  assign abandon_now = weights_abort & admitted & ~has_result & ~result_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      armed <= 1'b0;
      paired <= 1'b0;
      leader <= 1'b0;
      triggered <= 1'b0;
      timed_out <= 1'b0;
      has_job <= 1'b0;
      closed <= 1'b0;
      admitted <= 1'b0;
      abandoned <= 1'b0;
      has_result <= 1'b0;
      ready <= 1'b0;
      due <= 1'b0;
      late <= 1'b0;
      pending <= 1'b0;
    end else if (insert) begin
      valid <= 1'b1;
      armed <= 1'b0;
      paired <= insert_paired;
      leader <= 1'b0;
      triggered <= 1'b0;
      timed_out <= 1'b0;
      has_job <= 1'b0;
      closed <= 1'b0;
      admitted <= 1'b0;
      abandoned <= 1'b0;
      has_result <= 1'b0;
      ready <= 1'b0;
      due <= 1'b0;
      late <= 1'b0;
      pending <= 1'b0;
    end else if (free) begin
      valid <= 1'b0;
      armed <= 1'b0;
      paired <= 1'b0;
      leader <= 1'b0;
      triggered <= 1'b0;
      timed_out <= 1'b0;
      has_job <= 1'b0;
      closed <= 1'b0;
      admitted <= 1'b0;
      abandoned <= 1'b0;
      has_result <= 1'b0;
      ready <= 1'b0;
      due <= 1'b0;
      late <= 1'b0;
      pending <= 1'b0;
    end else begin
      armed <= valid;
      paired <= paired | pair_as_older;
      leader <= leader | pair_info;
      triggered <= triggered | trigger_now;
      timed_out <= timed_out | timeout_now;
      has_job <= has_job | job_taken;
      closed <= closed | dispatch_close;
      admitted <= admitted | dispatch_admit;
      abandoned <= abandoned | abandon_now;
      has_result <= has_result | result_taken;
      ready <= ready | ready_now;
      due <= due_next;
      late <= late | (due & ~out_pick);
      pending <= (pending | notice_now | due) & ~out_pick;
    end
  end

  // The fields that matching and the time-out watch need are written on insertion.
  // The rest come a cycle or two later over the shared late bus, and the queue
  // forwards them to readers until then.
  logic insert_clk;
  logic late_clk;
  logic pair_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(insert),
    .test_enable(scan_en),
    .gated_clk(insert_clk)
  );

  clock_gate u_late_gate (
    .clk(clk),
    .enable(late_write),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(late_write | pair_info),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge insert_clk) begin
    view <= insert_rear;
    x <= insert_bus[7:0];
    line <= insert_bus[15:8];
    timeout_line <= insert_bus[23:16];
  end

  always_ff @(posedge late_clk) begin
    angle <= late_angle;
    offset <= late_offset;
    timer <= late_ready;
  end

  // A pair's ID and deadline replace the leader's own, and win over a late write
  // in the same cycle
  always_ff @(posedge pair_clk) begin
    if (pair_info) begin
      id <= pair_info_id;
      time_value <= pair_info_deadline;
    end else begin
      id <= late_id;
      time_value <= late_reference;
    end
  end

  // Only a leader's partner is ever read
  always_ff @(posedge clk) begin
    if (pair_info) begin
      partner <= pair_info_partner;
    end
  end

  // Time-out slot of the line that triggered us
  always_ff @(posedge clk) begin
    if (trigger_now) begin
      slot <= other_slot;
    end
  end

endmodule
