// Line ring of one view. A pixel beat is registered at the port and written in the
// next cycle into bank l mod 4 at word ((l / 4) mod 8) * 32 + beat, where l is the
// line timestamp. We keep a valid bit for each of the 32 line slots, the timestamps and
// first-beat cycles of the four most recent line starts, and signal each complete line.
// The extractor reads through the same banks, and a ring write takes its bank first.
module line_ring #(
  // Both views use the same logic, so the view parameter is not read
  /* verilator lint_off UNUSEDPARAM */
  parameter bit REAR = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst,
  input  logic port_open,
  input  logic pix_tvalid,
  input  logic [63:0] pix_tdata,
  input  logic [32:0] pix_tuser,
  input  logic [15:0] cycle,
  output logic [3:0] stamp_valid,
  output logic [31:0] stamp_line,
  output logic [63:0] stamp_cycle,
  output logic eol_valid,
  output logic [7:0] eol_line,
  input  logic ring_read_valid,
  input  logic [1:0] ring_read_bank,
  input  logic [7:0] ring_read_address,
  output logic [63:0] ring_read_data,
  output logic ring_write_valid,
  output logic [1:0] ring_write_bank,
  output logic [31:0] ring_line_valid,
  output logic [7:0] ring_newest_line
);

  logic beat_valid;
  logic [63:0] beat_data;
  logic [32:0] beat_user;
  logic [15:0] beat_cycle;
  logic line_open;
  logic [4:0] beat_count;
  logic [31:0] next_line;
  logic line_start;
  logic line_beat;
  logic line_end;
  logic line_break;
  logic [4:0] beat_index;
  logic [7:0] line_low;
  logic [7:0] write_address;
  logic [1:0] read_bank_first;
  logic [1:0] read_bank_second;
  logic [63:0] bank_data [4];

  // Port registers
  // The valid bit needs no reset, because port_open holds it low in every cycle of rst.
  always_ff @(posedge clk) begin
    beat_valid <= pix_tvalid & port_open;
    beat_data <= pix_tdata;
    beat_user <= pix_tuser;
    beat_cycle <= cycle;
  end

  // Beat decode
  assign line_start = beat_valid & beat_user[0];
  assign line_beat = beat_valid & ~beat_user[0] & line_open;
  assign line_end = line_beat & (beat_count == 5'd31);
  assign line_break = line_start & stamp_valid[0] & (beat_user[32:1] != next_line);
  assign beat_index = line_start ? 5'd0 : beat_count;
  assign line_low = beat_user[8:1];
  assign write_address = {line_low[4:2], beat_index};

  // Line progress
  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= 1'b0;
    end else if (line_start) begin
      line_open <= 1'b1;
    end else if (line_end) begin
      line_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start | line_beat) begin
      beat_count <= beat_index + 5'd1;
    end
    if (line_start) begin
      next_line <= beat_user[32:1] + 32'd1;
    end
  end

  // Line slot valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_line_valid <= '0;
    end else if (line_break) begin
      ring_line_valid <= '0;
    end else begin
      if (line_start) begin
        ring_line_valid[line_low[4:0]] <= 1'b0;
      end
      if (line_end) begin
        ring_line_valid[line_low[4:0]] <= 1'b1;
      end
    end
  end

  // Four most recent line starts, entry 0 the newest
  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_valid <= '0;
    end else if (line_start) begin
      stamp_valid <= {stamp_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      stamp_line <= {stamp_line[23:0], beat_user[8:1]};
      stamp_cycle <= {stamp_cycle[47:0], beat_cycle};
    end
  end

  assign ring_newest_line = stamp_line[7:0];

  // End of line
  always_ff @(posedge clk) begin
    if (rst) begin
      eol_valid <= 1'b0;
    end else begin
      eol_valid <= line_end;
    end
    eol_line <= line_low;
  end

  // Banks
  assign ring_write_valid = line_start | line_beat;
  assign ring_write_bank = line_low[1:0];

  for (genvar bank = 0; bank < 4; bank++) begin : u_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = ring_write_valid & (ring_write_bank == bank);
    assign bank_read = ring_read_valid & (ring_read_bank == bank) & ~bank_write;

    ring_sram u_sram (
      .clk(clk),
      .enable(bank_write | bank_read),
      .write(bank_write),
      .address(bank_write ? write_address : ring_read_address),
      .write_data(beat_data),
      .read_data(bank_data[bank])
    );
  end

  // Read data of the read two cycles back
  always_ff @(posedge clk) begin
    read_bank_first <= ring_read_bank;
    read_bank_second <= read_bank_first;
  end

  assign ring_read_data = bank_data[read_bank_second];

endmodule
