// Configuration registers, counters, weight memory access and readback buffer.
// A packet is decoded in the cycle after its last beat. Register writes take
// effect at once, a weight memory access goes out two cycles later so that the
// weight update (and its abort pulse) is already open when the macro is used.
// Every read takes a place in a four-word buffer and leaves from it no earlier
// than eight cycles after its packet.
module config_port #(
  parameter int MAC_LANES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic cfg_valid,
  input  logic cfg_read,
  input  logic [11:0] cfg_addr,
  input  logic cfg_upper,
  input  logic [63:0] cfg_wdata,
  input  logic front_frame_error,
  input  logic rear_frame_error,
  input  logic count_dropped,
  input  logic count_classified,
  input  logic count_overrun,
  input  logic count_unpaired,
  input  logic [5:0] entries_used,
  output logic [7:0] cfg_tolerance,
  output logic [4:0] cfg_skew,
  output logic [31:0] cfg_threshold,
  output logic weights_open,
  output logic weights_abort,
  output logic wmem_front_valid,
  output logic wmem_rear_valid,
  output logic wmem_fc_valid,
  output logic wmem_we,
  output logic [7:0] wmem_addr,
  output logic [127:0] wmem_wdata,
  input  logic [127:0] front_wmem_rdata,
  input  logic [127:0] rear_wmem_rdata,
  input  logic [127:0] fc_wmem_rdata,
  output logic rb_valid,
  output logic [31:0] rb_data,
  input  logic rb_ready
);

`ifdef PATCH_CLASSIFIER_FINAL
  localparam logic [3:0] REVISION = 4'd1;
`else
  localparam logic [3:0] REVISION = 4'd0;
`endif

  localparam logic [31:0] CAPABILITY = {16'h5043, 4'd0, REVISION, 8'(MAC_LANES)};
  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_MATCH = 12'h001;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDR_COMMIT = 12'h003;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h005;
  localparam logic [11:0] ADDR_CLASSIFIED_COUNT = 12'h006;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h007;
  localparam logic [11:0] ADDR_UNPAIRED_COUNT = 12'h008;
  localparam logic [4:0] MAX_SKEW = 5'd24;
  localparam logic [2:0] READBACK_WAIT = 3'd5;

  // Decode
  logic write_packet;
  logic read_packet;
  logic [2:0] memory_select;
  logic weight_access;
  logic weight_high_write;
  logic weight_read;

  assign write_packet = cfg_valid & ~cfg_read;
  assign read_packet = cfg_valid & cfg_read;
  assign memory_select[0] = cfg_addr[11:9] == 3'd1;
  assign memory_select[1] = cfg_addr[11:9] == 3'd2;
  assign memory_select[2] = cfg_addr[11:9] == 3'd3;
  assign weight_access = cfg_valid & (|memory_select);
  assign weight_high_write = weight_access & ~cfg_read & cfg_addr[0];
  assign weight_read = weight_access & cfg_read;

  // Match and threshold registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_tolerance <= 8'd8;
      cfg_skew <= MAX_SKEW;
      cfg_threshold <= 32'hFFFF_FFFF;
    end else if (write_packet) begin
      if (cfg_addr == ADDR_MATCH) begin
        cfg_tolerance <= cfg_wdata[7:0];
        cfg_skew <= (cfg_wdata[12:8] > MAX_SKEW) ? MAX_SKEW : cfg_wdata[12:8];
      end
      if (cfg_addr == ADDR_THRESHOLD) begin
        cfg_threshold <= cfg_wdata[31:0];
      end
    end
  end

  // Weight update
  always_ff @(posedge clk) begin
    if (rst) begin
      weights_open <= 1'b0;
      weights_abort <= 1'b0;
    end else begin
      weights_abort <= weight_access & ~weights_open;
      if (weight_access) begin
        weights_open <= 1'b1;
      end else if (write_packet & (cfg_addr == ADDR_COMMIT)) begin
        weights_open <= 1'b0;
      end
    end
  end

  // Weight memory access, two cycles behind the decode
  logic [63:0] holding;
  logic [63:0] access_high;
  logic [2:0] access_select;
  logic access_we;
  logic access_half;
  logic access_upper;
  logic [1:0] access_place;
  logic access_pending;
  logic [2:0] issue_select;
  logic issue_we;

  always_ff @(posedge clk) begin
    if (weight_access & ~cfg_read & ~cfg_addr[0]) begin
      holding <= cfg_wdata;
    end
    if (weight_access) begin
      access_high <= cfg_wdata;
      access_we <= ~cfg_read;
      wmem_addr <= cfg_addr[8:1];
      access_half <= cfg_addr[0];
      access_upper <= cfg_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      access_select <= '0;
      issue_select <= '0;
      issue_we <= 1'b0;
    end else begin
      access_pending <= weight_high_write | weight_read;
      access_select <= (weight_high_write | weight_read) ? memory_select : 3'd0;
      issue_select <= access_select;
      issue_we <= access_pending & access_we;
    end
  end

  // The next packet decodes two cycles later at the earliest, so the captured
  // data and the holding register are still in place when the access issues.
  assign wmem_front_valid = issue_select[0];
  assign wmem_rear_valid = issue_select[1];
  assign wmem_fc_valid = issue_select[2];
  assign wmem_we = issue_we;
  assign wmem_wdata = {access_high, holding};

  // Weight read return
  logic [2:0] return_select;
  logic [2:0] return_select_late;
  logic return_half;
  logic return_upper;
  logic [1:0] return_place;
  logic [127:0] return_word;
  logic [63:0] return_half_word;
  logic [31:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_select <= '0;
      return_select_late <= '0;
    end else begin
      return_select <= issue_select & {3{~issue_we}};
      return_select_late <= return_select;
    end
  end

  always_ff @(posedge clk) begin
    if (|issue_select) begin
      return_half <= access_half;
      return_upper <= access_upper;
      return_place <= access_place;
    end
  end

  assign return_word = ({128{return_select_late[0]}} & front_wmem_rdata) |
                       ({128{return_select_late[1]}} & rear_wmem_rdata) |
                       ({128{return_select_late[2]}} & fc_wmem_rdata);
  assign return_half_word = return_half ? return_word[127:64] : return_word[63:0];
  assign return_data = return_upper ? return_half_word[63:32] : return_half_word[31:0];

  // Counters
  logic [15:0] dropped_count;
  logic [15:0] framing_count;
  logic [31:0] classified_count;
  logic [31:0] overrun_count;
  logic [31:0] unpaired_count;
  logic readback_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
      framing_count <= '0;
      classified_count <= '0;
      overrun_count <= '0;
      unpaired_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'(count_dropped);
      framing_count <= framing_count + 16'(front_frame_error | readback_overflow) + 16'(rear_frame_error);
      classified_count <= classified_count + 32'(count_classified);
      overrun_count <= overrun_count + 32'(count_overrun);
      unpaired_count <= unpaired_count + 32'(count_unpaired);
    end
  end

  // Register read
  logic [31:0] register_value;

  always_comb begin
    case (cfg_addr)
      ADDR_CAPABILITY: register_value = CAPABILITY;
      ADDR_MATCH: register_value = {19'd0, cfg_skew, cfg_tolerance};
      ADDR_THRESHOLD: register_value = cfg_threshold;
      ADDR_STATUS: register_value = {18'd0, entries_used, 7'd0, weights_open};
      ADDR_DROP_COUNT: register_value = {framing_count, dropped_count};
      ADDR_CLASSIFIED_COUNT: register_value = classified_count;
      ADDR_OVERRUN_COUNT: register_value = overrun_count;
      ADDR_UNPAIRED_COUNT: register_value = unpaired_count;
      default: register_value = 32'd0;
    endcase
    if (cfg_upper) begin
      register_value = 32'd0;
    end
  end

  // Readback buffer
  logic [31:0] readback_data [4];
  logic [2:0] readback_wait [4];
  logic [1:0] readback_head;
  logic [2:0] readback_count;
  logic readback_take;
  logic readback_accept;
  logic [1:0] readback_tail;

  assign readback_tail = readback_head + readback_count[1:0];
  assign readback_overflow = read_packet & (readback_count == 3'd4);
  assign readback_accept = read_packet & ~readback_overflow;
  assign readback_take = rb_valid & rb_ready;
  assign rb_valid = (readback_count != 3'd0) & (readback_wait[readback_head] == 3'd0);
  assign rb_data = readback_data[readback_head];

  always_ff @(posedge clk) begin
    if (readback_accept) begin
      access_place <= readback_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_head <= '0;
      readback_count <= '0;
    end else begin
      readback_head <= readback_head + 2'(readback_take);
      readback_count <= readback_count + 3'(readback_accept) - 3'(readback_take);
    end
  end

  for (genvar place = 0; place < 4; place++) begin : g_readback
    always_ff @(posedge clk) begin
      if (rst) begin
        readback_wait[place] <= '0;
      end else if (readback_accept & (readback_tail == 2'(place))) begin
        readback_wait[place] <= READBACK_WAIT;
      end else if (readback_wait[place] != 3'd0) begin
        readback_wait[place] <= readback_wait[place] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (readback_accept & (readback_tail == 2'(place))) begin
        readback_data[place] <= register_value;
      end else if ((|return_select_late) & (return_place == 2'(place))) begin
        readback_data[place] <= return_data;
      end
    end
  end

endmodule
