// Two-beat packet framing for one descriptor stream
module descriptor_input #(
  parameter bit REAR = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic port_open,
  input  logic desc_tvalid,
  input  logic [63:0] desc_tdata,
  input  logic desc_tlast,
  output logic obj_valid,
  output logic [15:0] obj_id,
  output logic [7:0] obj_x,
  output logic [7:0] obj_angle,
  output logic [4:0] obj_offset,
  output logic [7:0] obj_line,
  output logic cfg_valid,
  output logic cfg_read,
  output logic [11:0] cfg_addr,
  output logic cfg_upper,
  output logic [63:0] cfg_wdata,
  output logic frame_error
);

  localparam logic [1:0] KIND_OBJECT = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Port registers
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_last;

  always_ff @(posedge clk) begin
    beat_valid <= desc_tvalid & port_open;
    beat_data <= desc_tdata;
    beat_last <= desc_tlast;
  end

  // Framing
  logic first_held;
  logic discarding;
  logic [1:0] first_kind;
  logic [36:0] first_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_held <= 1'b0;
      discarding <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        first_held <= 1'b0;
        discarding <= 1'b0;
      end else if (first_held | discarding) begin
        first_held <= 1'b0;
        discarding <= 1'b1;
      end else begin
        first_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & ~beat_last & ~first_held & ~discarding) begin
      first_kind <= beat_data[63:62];
      first_fields <= beat_data[36:0];
    end
  end

  // Packet decode
  logic packet_end;
  logic packet_whole;
  logic config_kind;

  assign packet_end = beat_valid & beat_last;
  assign packet_whole = packet_end & first_held;
  assign config_kind = (first_kind == KIND_WRITE) | (first_kind == KIND_READ);

  assign obj_valid = packet_whole & (first_kind == KIND_OBJECT);
  assign obj_id = first_fields[15:0];
  assign obj_x = first_fields[23:16];
  assign obj_angle = first_fields[31:24];
  assign obj_offset = first_fields[36:32];
  assign obj_line = beat_data[7:0];

  // Configuration packets are taken from the front stream only
  assign cfg_valid = packet_whole & config_kind & ~REAR;
  assign cfg_read = first_kind == KIND_READ;
  assign cfg_addr = first_fields[11:0];
  assign cfg_upper = first_fields[12];
  assign cfg_wdata = beat_data;

  assign frame_error = packet_end & (~first_held | (first_kind == KIND_RESERVED) | (config_kind & REAR));

endmodule
