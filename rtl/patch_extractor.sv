// Rotated patch extractor of one view. It takes a job when idle and reads the 16x16
// patch from the line ring in raster order, one pixel step per cycle from the cycle
// after the take. A step waits while the ring writes its bank, and a pixel outside the
// line window or the segment reads nothing. The pixels return two cycles later and are
// packed into 32-byte slot words for the stack's activation memory.
module patch_extractor #(
  // Both views use the same logic, so the view parameter is not read
  /* verilator lint_off UNUSEDPARAM */
  parameter bit REAR = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic job_valid,
  input  logic [4:0] job_entry,
  input  logic [1:0] job_slot,
  input  logic [7:0] job_x,
  input  logic [7:0] job_angle,
  input  logic [4:0] job_offset,
  input  logic [7:0] job_line,
  output logic job_take,
  output logic done_valid,
  output logic [4:0] done_entry,
  output logic done_bad,
  output logic act_wr_valid,
  output logic [4:0] act_wr_addr,
  output logic [255:0] act_wr_data,
  input  logic act_wr_ready,
`ifdef PATCH_CLASSIFIER_FINAL
  output logic [31:0] norm_scale,
  output logic [63:0] norm_offset,
`endif
  output logic ring_read_valid,
  output logic [1:0] ring_read_bank,
  output logic [7:0] ring_read_address,
  input  logic [63:0] ring_read_data,
  input  logic ring_write_valid,
  input  logic [1:0] ring_write_bank,
  input  logic [31:0] ring_line_valid,
  input  logic [7:0] ring_newest_line
);

  logic gated_clk;
  logic clock_enable;
  logic normalizer_active;

  logic busy;
  logic setup_first;
  logic setup_second;
  logic [7:0] step;
  logic [4:0] entry;
  logic [1:0] slot;
  logic [7:0] centre_x;
  logic [7:0] centre_line;
  logic [4:0] window_high;
  logic [5:0] window_low;
  logic [11:0] cosine;
  logic [11:0] sine;
  logic [11:0] table_cosine;
  logic [11:0] table_sine;
  logic [4:0] table_first_dx;
  logic [4:0] table_first_dy;
  logic [4:0] table_second_dx;
  logic [4:0] table_second_dy;
  logic [4:0] table_third_dx;
  logic [4:0] table_third_dy;
  logic [4:0] second_dx;
  logic [4:0] second_dy;
  logic [4:0] third_dx;
  logic [4:0] third_dy;
  logic [4:0] dx;
  logic [4:0] dy;
  logic [15:0] u;
  logic [15:0] v;
  logic [15:0] row_u;
  logic [15:0] row_v;
  logic [15:0] wide_cosine;
  logic [15:0] wide_sine;
  logic third_step;
  logic row_end;
  logic last_step;
  logic [15:0] next_u;
  logic [15:0] next_v;

  logic [9:0] column;
  logic [7:0] line;
  logic [7:0] line_age;
  logic in_window;
  logic request;
  logic stall;
  logic advance;
  logic row_ok;

  logic a_valid;
  logic a_read;
  logic a_row_bad;
  logic [2:0] a_byte;
  logic [7:0] a_step;
  logic [1:0] a_slot;
  logic b_valid;
  logic b_read;
  logic [2:0] b_byte;
  logic [7:0] b_step;
  logic [1:0] b_slot;
  logic c_last;
  logic done_pulse;
  logic bad;
  logic [7:0] pixel;
  logic [7:0] first_even;
  logic [7:0] first_odd;
  logic low_enable;
  logic low_clk;
  logic [23:0] low_bytes;

  // Clock gate, open from the take until the last word and result have left
  assign job_take = job_valid & ~busy & ~rst;
  assign clock_enable = rst | job_take | busy | a_valid | b_valid | c_last | done_pulse | act_wr_valid | normalizer_active;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Job registers
  angle_table u_angle_table (
    .angle(job_angle),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  patch_start_table u_start_table (
    .angle(job_angle),
    .first_dx(table_first_dx),
    .first_dy(table_first_dy),
    .second_dx(table_second_dx),
    .second_dy(table_second_dy),
    .third_dx(table_third_dx),
    .third_dy(table_third_dy)
  );

  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      entry <= job_entry;
      slot <= job_slot;
      centre_x <= job_x;
      centre_line <= job_line - {3'd0, job_offset};
      window_high <= job_offset;
      window_low <= {1'b0, job_offset} - 6'd22;
      cosine <= table_cosine;
      sine <= table_sine;
      second_dx <= table_second_dx;
      second_dy <= table_second_dy;
      third_dx <= table_third_dx;
      third_dy <= table_third_dy;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      setup_first <= 1'b0;
      setup_second <= 1'b0;
    end else begin
      setup_first <= job_take;
      setup_second <= setup_first;
      if (job_take) begin
        busy <= 1'b1;
      end else if (advance & last_step) begin
        busy <= 1'b0;
      end
    end
  end

  // Step decodes are registered to keep them off the coordinate adders
  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      step <= 8'd0;
      third_step <= 1'b0;
      row_end <= 1'b0;
      last_step <= 1'b0;
    end else if (advance) begin
      step <= step + 8'd1;
      third_step <= step == 8'd1;
      row_end <= step[3:0] == 4'd14;
      last_step <= step == 8'd254;
    end
  end

  // Patch coordinates
  // Pixel (i, j) lies at u = (2j - 15) C - (2i - 15) S + 1024 and v = (2j - 15) S + (2i - 15) C + 1024,
  // and its whole-pixel offsets from the centre are u >> 11 and v >> 11. The first three
  // steps come from a table, so step 0 can read in the cycle after the take while two
  // setup cycles form u and v of pixel (0, 0). Step 2 then jumps to pixel (0, 3) by 6C
  // and 6S, later steps add 2C and 2S along a row, and each row start is the previous
  // one moved by -2S in u and 2C in v.
  assign wide_cosine = {{4{cosine[11]}}, cosine};
  assign wide_sine = {{4{sine[11]}}, sine};
  assign next_u = row_end ? row_u - (wide_sine << 1) : u + (third_step ? row_u : wide_cosine << 1);
  assign next_v = row_end ? row_v + (wide_cosine << 1) : v + (third_step ? row_v : wide_sine << 1);

  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      dx <= table_first_dx;
      dy <= table_first_dy;
    end else if (advance & (step == 8'd0)) begin
      dx <= second_dx;
      dy <= second_dy;
    end else if (advance & (step == 8'd1)) begin
      dx <= third_dx;
      dy <= third_dy;
    end else if (advance) begin
      dx <= next_u[15:11];
      dy <= next_v[15:11];
    end
  end

  // Row registers hold 6C and 6S until step 2 has used them
  always_ff @(posedge gated_clk) begin
    if (setup_first) begin
      u <= wide_sine - wide_cosine;
      v <= wide_sine + wide_cosine;
      row_u <= (wide_cosine << 2) + (wide_cosine << 1);
      row_v <= (wide_sine << 2) + (wide_sine << 1);
    end else if (setup_second) begin
      u <= 16'd1024 + (u << 4) - u;
      v <= 16'd1024 - (v << 4) + v;
    end else if (advance & third_step) begin
      u <= next_u;
      v <= next_v;
      row_u <= u;
      row_v <= v;
    end else if (advance & (step > 8'd2)) begin
      u <= next_u;
      v <= next_v;
      if (row_end) begin
        row_u <= next_u;
        row_v <= next_v;
      end
    end
  end

  // Ring read
  assign column = {2'b00, centre_x} + {{5{dx[4]}}, dx};
  assign line = centre_line + {{3{dy[4]}}, dy};
  assign in_window = ($signed({dy[4], dy}) >= $signed(window_low)) & ($signed({dy[4], dy}) <= $signed({1'b0, window_high}));
  assign request = busy & in_window & (column[9:8] == 2'b00);
  assign stall = request & ring_write_valid & (ring_write_bank == line[1:0]);
  assign advance = busy & ~stall;

  assign ring_read_valid = request;
  assign ring_read_bank = line[1:0];
  assign ring_read_address = {line[4:2], column[7:3]};

  // A row is usable while its slot holds a complete line that has not been overwritten
  assign line_age = ring_newest_line - line;
  assign row_ok = ring_line_valid[line[4:0]] & (line_age < 8'd32);

  // Read pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_last <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      a_valid <= advance;
      b_valid <= a_valid;
      c_last <= b_valid & (b_step == 8'd255);
      done_pulse <= c_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    a_read <= request;
    a_row_bad <= request & ~row_ok;
    a_byte <= column[2:0];
    a_step <= step;
    a_slot <= slot;
    b_read <= a_read;
    b_byte <= a_byte;
    b_step <= a_step;
    b_slot <= a_slot;
  end

  // The final revision reports the slot six cycles later, once its scale and offset are held
`ifdef PATCH_CLASSIFIER_FINAL
  logic [5:0] done_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[4:0], done_pulse};
    end
  end

  assign done_valid = done_delay[5];
`else
  assign done_valid = done_pulse;
`endif

  // Done
  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      bad <= 1'b0;
    end else if (a_valid) begin
      bad <= bad | a_row_bad;
    end
    if (a_valid & (a_step == 8'd255)) begin
      done_bad <= bad | a_row_bad;
    end
    if (advance & last_step) begin
      done_entry <= entry;
    end
  end

  // Slot words
  // Bytes 4g to 4g + 3 of a word form group g, a shift register clocked only when one of
  // its bytes arrives. The next word's first pixel can arrive while the stack has not yet
  // taken the current word, so byte 0 alternates between two registers by word parity and
  // bytes 1 to 3 form a group of their own.
  assign pixel = b_read ? ring_read_data[8 * b_byte +: 8] : 8'd0;

  always_ff @(posedge gated_clk) begin
    if (b_valid & (b_step[4:0] == 5'd0) & ~b_step[5]) begin
      first_even <= pixel;
    end
    if (b_valid & (b_step[4:0] == 5'd0) & b_step[5]) begin
      first_odd <= pixel;
    end
  end

  assign low_enable = b_valid & (b_step[4:2] == 3'd0) & (b_step[1:0] != 2'd0);

  clock_gate u_low_clock_gate (
    .clk(clk),
    .enable(low_enable),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_bytes <= {pixel, low_bytes[23:8]};
  end

  for (genvar n = 1; n < 8; n++) begin : g_group
    logic group_clk;
    logic [31:0] group_bytes;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(b_valid & (b_step[4:2] == n)),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_bytes <= {pixel, group_bytes[31:8]};
    end
  end

  assign act_wr_data[255:32] = {g_group[7].group_bytes, g_group[6].group_bytes, g_group[5].group_bytes, g_group[4].group_bytes,
                                g_group[3].group_bytes, g_group[2].group_bytes, g_group[1].group_bytes};
  assign act_wr_data[31:8] = low_bytes;
  assign act_wr_data[7:0] = act_wr_addr[0] ? first_odd : first_even;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      act_wr_valid <= 1'b0;
    end else if (b_valid & (b_step[4:0] == 5'd31)) begin
      act_wr_valid <= 1'b1;
    end else if (act_wr_ready) begin
      act_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (b_valid & (b_step[4:0] == 5'd31)) begin
      act_wr_addr <= {b_slot, b_step[7:5]};
    end
  end

  // The stack must grant within a cycle, or the next word overwrites this one
  assert property (@(posedge clk) disable iff (rst) !(b_valid && (b_step[4:0] != 5'd0) && act_wr_valid && !act_wr_ready));

  // Normalization
`ifdef PATCH_CLASSIFIER_FINAL
  patch_normalizer u_normalizer (
    .clk(gated_clk),
    .rst(rst),
    .pixel_valid(b_valid),
    .pixel(pixel),
    .pixel_first(b_step == 8'd0),
    .pixel_last(b_step == 8'd255),
    .pixel_slot(b_slot),
    .norm_scale(norm_scale),
    .norm_offset(norm_offset),
    .active(normalizer_active)
  );
`else
  assign normalizer_active = 1'b0;
`endif

endmodule
