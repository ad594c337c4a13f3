// Dual-view fused patch classifier for one 256-pixel chute segment.
// Pixels of each view go into a line ring, descriptors into the reorder queue, which pairs the views,
// has each view's patch extracted into its stack's activation memory and dispatches pairs to the twin
// convolution stacks. The FC head's result leaves as a reject word exactly 12,288 cycles after the
// object's reference cycle.
module patch_classifier #(
  parameter int MAC_LANES = 12
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic front_pix_tvalid,
  input  logic [63:0] front_pix_tdata,
  input  logic [32:0] front_pix_tuser,
  input  logic front_desc_tvalid,
  input  logic [63:0] front_desc_tdata,
  input  logic front_desc_tlast,

  input  logic rear_pix_tvalid,
  input  logic [63:0] rear_pix_tdata,
  input  logic [32:0] rear_pix_tuser,
  input  logic rear_desc_tvalid,
  input  logic [63:0] rear_desc_tdata,
  input  logic rear_desc_tlast,

  output logic reject_tvalid,
  output logic [31:0] reject_tdata,
  output logic reject_tuser,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic clk;
  logic rst;
  logic port_open;
  logic [15:0] cycle;

  assign clk = clk_core;

  // Scan chains are stitched after placement
  assign scan_out = 16'b0;

  // Reset
  reset_pipeline u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .port_open(port_open)
  );

  // Line rings
  logic [3:0] front_stamp_valid;
  logic [31:0] front_stamp_line;
  logic [63:0] front_stamp_cycle;
  logic front_eol_valid;
  logic [7:0] front_eol_line;
  logic front_ring_read_valid;
  logic [1:0] front_ring_read_bank;
  logic [7:0] front_ring_read_address;
  logic [63:0] front_ring_read_data;
  logic front_ring_write_valid;
  logic [1:0] front_ring_write_bank;
  logic [31:0] front_ring_line_valid;
  logic [7:0] front_ring_newest_line;

  logic [3:0] rear_stamp_valid;
  logic [31:0] rear_stamp_line;
  logic [63:0] rear_stamp_cycle;
  logic rear_eol_valid;
  logic [7:0] rear_eol_line;
  logic rear_ring_read_valid;
  logic [1:0] rear_ring_read_bank;
  logic [7:0] rear_ring_read_address;
  logic [63:0] rear_ring_read_data;
  logic rear_ring_write_valid;
  logic [1:0] rear_ring_write_bank;
  logic [31:0] rear_ring_line_valid;
  logic [7:0] rear_ring_newest_line;

  line_ring #(.REAR(1'b0)) u_front_ring (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .pix_tvalid(front_pix_tvalid),
    .pix_tdata(front_pix_tdata),
    .pix_tuser(front_pix_tuser),
    .cycle(cycle),
    .stamp_valid(front_stamp_valid),
    .stamp_line(front_stamp_line),
    .stamp_cycle(front_stamp_cycle),
    .eol_valid(front_eol_valid),
    .eol_line(front_eol_line),
    .ring_read_valid(front_ring_read_valid),
    .ring_read_bank(front_ring_read_bank),
    .ring_read_address(front_ring_read_address),
    .ring_read_data(front_ring_read_data),
    .ring_write_valid(front_ring_write_valid),
    .ring_write_bank(front_ring_write_bank),
    .ring_line_valid(front_ring_line_valid),
    .ring_newest_line(front_ring_newest_line)
  );

  line_ring #(.REAR(1'b1)) u_rear_ring (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .pix_tvalid(rear_pix_tvalid),
    .pix_tdata(rear_pix_tdata),
    .pix_tuser(rear_pix_tuser),
    .cycle(cycle),
    .stamp_valid(rear_stamp_valid),
    .stamp_line(rear_stamp_line),
    .stamp_cycle(rear_stamp_cycle),
    .eol_valid(rear_eol_valid),
    .eol_line(rear_eol_line),
    .ring_read_valid(rear_ring_read_valid),
    .ring_read_bank(rear_ring_read_bank),
    .ring_read_address(rear_ring_read_address),
    .ring_read_data(rear_ring_read_data),
    .ring_write_valid(rear_ring_write_valid),
    .ring_write_bank(rear_ring_write_bank),
    .ring_line_valid(rear_ring_line_valid),
    .ring_newest_line(rear_ring_newest_line)
  );

  // Descriptor inputs
  logic front_obj_valid;
  logic [15:0] front_obj_id;
  logic [7:0] front_obj_x;
  logic [7:0] front_obj_angle;
  logic [4:0] front_obj_offset;
  logic [7:0] front_obj_line;
  logic front_frame_error;

  logic rear_obj_valid;
  logic [15:0] rear_obj_id;
  logic [7:0] rear_obj_x;
  logic [7:0] rear_obj_angle;
  logic [4:0] rear_obj_offset;
  logic [7:0] rear_obj_line;
  logic rear_frame_error;

  logic cfg_valid;
  logic cfg_read;
  logic [11:0] cfg_addr;
  logic cfg_upper;
  logic [63:0] cfg_wdata;

  descriptor_input #(.REAR(1'b0)) u_front_desc (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .desc_tvalid(front_desc_tvalid),
    .desc_tdata(front_desc_tdata),
    .desc_tlast(front_desc_tlast),
    .obj_valid(front_obj_valid),
    .obj_id(front_obj_id),
    .obj_x(front_obj_x),
    .obj_angle(front_obj_angle),
    .obj_offset(front_obj_offset),
    .obj_line(front_obj_line),
    .cfg_valid(cfg_valid),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_upper(cfg_upper),
    .cfg_wdata(cfg_wdata),
    .frame_error(front_frame_error)
  );

  // The rear stream carries no configuration packets
  /* verilator lint_off PINCONNECTEMPTY */
  descriptor_input #(.REAR(1'b1)) u_rear_desc (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .desc_tvalid(rear_desc_tvalid),
    .desc_tdata(rear_desc_tdata),
    .desc_tlast(rear_desc_tlast),
    .obj_valid(rear_obj_valid),
    .obj_id(rear_obj_id),
    .obj_x(rear_obj_x),
    .obj_angle(rear_obj_angle),
    .obj_offset(rear_obj_offset),
    .obj_line(rear_obj_line),
    .cfg_valid(),
    .cfg_read(),
    .cfg_addr(),
    .cfg_upper(),
    .cfg_wdata(),
    .frame_error(rear_frame_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Configuration port
  logic [7:0] cfg_tolerance;
  logic [4:0] cfg_skew;
  logic [31:0] cfg_threshold;
  logic weights_open;
  logic weights_abort;
  logic wmem_front_valid;
  logic wmem_rear_valid;
  logic wmem_fc_valid;
  logic wmem_we;
  logic [7:0] wmem_addr;
  logic [127:0] wmem_wdata;
  logic [127:0] front_wmem_rdata;
  logic [127:0] rear_wmem_rdata;
  logic [127:0] fc_wmem_rdata;
  logic rb_valid;
  logic [31:0] rb_data;
  logic rb_ready;
  logic count_dropped;
  logic count_classified;
  logic count_overrun;
  logic count_unpaired;
  logic [5:0] entries_used;

  config_port #(.MAC_LANES(MAC_LANES)) u_config (
    .clk(clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_upper(cfg_upper),
    .cfg_wdata(cfg_wdata),
    .front_frame_error(front_frame_error),
    .rear_frame_error(rear_frame_error),
    .count_dropped(count_dropped),
    .count_classified(count_classified),
    .count_overrun(count_overrun),
    .count_unpaired(count_unpaired),
    .entries_used(entries_used),
    .cfg_tolerance(cfg_tolerance),
    .cfg_skew(cfg_skew),
    .cfg_threshold(cfg_threshold),
    .weights_open(weights_open),
    .weights_abort(weights_abort),
    .wmem_front_valid(wmem_front_valid),
    .wmem_rear_valid(wmem_rear_valid),
    .wmem_fc_valid(wmem_fc_valid),
    .wmem_we(wmem_we),
    .wmem_addr(wmem_addr),
    .wmem_wdata(wmem_wdata),
    .front_wmem_rdata(front_wmem_rdata),
    .rear_wmem_rdata(rear_wmem_rdata),
    .fc_wmem_rdata(fc_wmem_rdata),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .rb_ready(rb_ready)
  );

  // Reorder queue
  logic front_job_valid;
  logic [4:0] front_job_entry;
  logic [1:0] front_job_slot;
  logic [7:0] front_job_x;
  logic [7:0] front_job_angle;
  logic [4:0] front_job_offset;
  logic [7:0] front_job_line;
  logic front_job_take;
  logic front_done_valid;
  logic [4:0] front_done_entry;
  logic front_done_bad;

  logic rear_job_valid;
  logic [4:0] rear_job_entry;
  logic [1:0] rear_job_slot;
  logic [7:0] rear_job_x;
  logic [7:0] rear_job_angle;
  logic [4:0] rear_job_offset;
  logic [7:0] rear_job_line;
  logic rear_job_take;
  logic rear_done_valid;
  logic [4:0] rear_done_entry;
  logic rear_done_bad;

  logic disp_valid;
  logic [4:0] disp_entry;
  logic [1:0] disp_front_slot;
  logic [1:0] disp_rear_slot;
  logic seq_ready;
  logic seq_release;

  logic res_valid;
  logic [4:0] res_entry;
  logic [1:0] res_class;
  logic [7:0] res_confidence;
  logic res_reject;

  logic word_valid;
  logic [31:0] word_data;

  reorder_queue #(.MAC_LANES(MAC_LANES)) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cycle(cycle),
    .front_obj_valid(front_obj_valid),
    .front_obj_id(front_obj_id),
    .front_obj_x(front_obj_x),
    .front_obj_angle(front_obj_angle),
    .front_obj_offset(front_obj_offset),
    .front_obj_line(front_obj_line),
    .rear_obj_valid(rear_obj_valid),
    .rear_obj_id(rear_obj_id),
    .rear_obj_x(rear_obj_x),
    .rear_obj_angle(rear_obj_angle),
    .rear_obj_offset(rear_obj_offset),
    .rear_obj_line(rear_obj_line),
    .front_stamp_valid(front_stamp_valid),
    .front_stamp_line(front_stamp_line),
    .front_stamp_cycle(front_stamp_cycle),
    .rear_stamp_valid(rear_stamp_valid),
    .rear_stamp_line(rear_stamp_line),
    .rear_stamp_cycle(rear_stamp_cycle),
    .front_eol_valid(front_eol_valid),
    .front_eol_line(front_eol_line),
    .rear_eol_valid(rear_eol_valid),
    .rear_eol_line(rear_eol_line),
    .front_job_valid(front_job_valid),
    .front_job_entry(front_job_entry),
    .front_job_slot(front_job_slot),
    .front_job_x(front_job_x),
    .front_job_angle(front_job_angle),
    .front_job_offset(front_job_offset),
    .front_job_line(front_job_line),
    .front_job_take(front_job_take),
    .front_done_valid(front_done_valid),
    .front_done_entry(front_done_entry),
    .front_done_bad(front_done_bad),
    .rear_job_valid(rear_job_valid),
    .rear_job_entry(rear_job_entry),
    .rear_job_slot(rear_job_slot),
    .rear_job_x(rear_job_x),
    .rear_job_angle(rear_job_angle),
    .rear_job_offset(rear_job_offset),
    .rear_job_line(rear_job_line),
    .rear_job_take(rear_job_take),
    .rear_done_valid(rear_done_valid),
    .rear_done_entry(rear_done_entry),
    .rear_done_bad(rear_done_bad),
    .disp_valid(disp_valid),
    .disp_entry(disp_entry),
    .disp_front_slot(disp_front_slot),
    .disp_rear_slot(disp_rear_slot),
    .seq_ready(seq_ready),
    .seq_release(seq_release),
    .res_valid(res_valid),
    .res_entry(res_entry),
    .res_class(res_class),
    .res_confidence(res_confidence),
    .res_reject(res_reject),
    .cfg_tolerance(cfg_tolerance),
    .cfg_skew(cfg_skew),
    .weights_open(weights_open),
    .weights_abort(weights_abort),
    .count_dropped(count_dropped),
    .count_classified(count_classified),
    .count_overrun(count_overrun),
    .count_unpaired(count_unpaired),
    .entries_used(entries_used),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  // Patch extractors
  logic front_act_wr_valid;
  logic [4:0] front_act_wr_addr;
  logic [255:0] front_act_wr_data;
  logic front_act_wr_ready;
  logic rear_act_wr_valid;
  logic [4:0] rear_act_wr_addr;
  logic [255:0] rear_act_wr_data;
  logic rear_act_wr_ready;
`ifdef PATCH_CLASSIFIER_FINAL
  logic [31:0] front_norm_scale;
  logic [63:0] front_norm_offset;
  logic [31:0] rear_norm_scale;
  logic [63:0] rear_norm_offset;
`endif

  patch_extractor #(.REAR(1'b0)) u_front_extractor (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_valid(front_job_valid),
    .job_entry(front_job_entry),
    .job_slot(front_job_slot),
    .job_x(front_job_x),
    .job_angle(front_job_angle),
    .job_offset(front_job_offset),
    .job_line(front_job_line),
    .job_take(front_job_take),
    .done_valid(front_done_valid),
    .done_entry(front_done_entry),
    .done_bad(front_done_bad),
    .act_wr_valid(front_act_wr_valid),
    .act_wr_addr(front_act_wr_addr),
    .act_wr_data(front_act_wr_data),
    .act_wr_ready(front_act_wr_ready),
`ifdef PATCH_CLASSIFIER_FINAL
    .norm_scale(front_norm_scale),
    .norm_offset(front_norm_offset),
`endif
    .ring_read_valid(front_ring_read_valid),
    .ring_read_bank(front_ring_read_bank),
    .ring_read_address(front_ring_read_address),
    .ring_read_data(front_ring_read_data),
    .ring_write_valid(front_ring_write_valid),
    .ring_write_bank(front_ring_write_bank),
    .ring_line_valid(front_ring_line_valid),
    .ring_newest_line(front_ring_newest_line)
  );

  patch_extractor #(.REAR(1'b1)) u_rear_extractor (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_valid(rear_job_valid),
    .job_entry(rear_job_entry),
    .job_slot(rear_job_slot),
    .job_x(rear_job_x),
    .job_angle(rear_job_angle),
    .job_offset(rear_job_offset),
    .job_line(rear_job_line),
    .job_take(rear_job_take),
    .done_valid(rear_done_valid),
    .done_entry(rear_done_entry),
    .done_bad(rear_done_bad),
    .act_wr_valid(rear_act_wr_valid),
    .act_wr_addr(rear_act_wr_addr),
    .act_wr_data(rear_act_wr_data),
    .act_wr_ready(rear_act_wr_ready),
`ifdef PATCH_CLASSIFIER_FINAL
    .norm_scale(rear_norm_scale),
    .norm_offset(rear_norm_offset),
`endif
    .ring_read_valid(rear_ring_read_valid),
    .ring_read_bank(rear_ring_read_bank),
    .ring_read_address(rear_ring_read_address),
    .ring_read_data(rear_ring_read_data),
    .ring_write_valid(rear_ring_write_valid),
    .ring_write_bank(rear_ring_write_bank),
    .ring_line_valid(rear_ring_line_valid),
    .ring_newest_line(rear_ring_newest_line)
  );

  // Sequencer controls, shared by both stacks
  logic ctl_start;
  logic [1:0] ctl_front_slot;
  logic [1:0] ctl_rear_slot;
  logic ctl_enable;
  logic ctl_weight_read;
  logic [7:0] ctl_weight_address;
  logic [3:0] ctl_rotate_amount;
  logic ctl_rotate_wide;
  logic ctl_bias_load;
  logic [1:0] ctl_bias_group;
  logic ctl_bias_duplicate;
`ifdef PATCH_CLASSIFIER_FINAL
  logic ctl_multiply_first_layer;
`endif
  logic ctl_accumulate_first;
  logic ctl_drain_capture;
  logic [1:0] ctl_drain_layer;
  logic ctl_store_valid;
  logic [1:0] ctl_store_layer;
  logic [9:0] ctl_store_index;
  logic ctl_window_swap;
  logic ctl_window_shift;
  logic ctl_act_read;
  logic ctl_act_patch;
  logic [5:0] ctl_act_address;
  logic ctl_act_write_slot;
  logic ctl_load_valid;
  logic ctl_load_patch;
  logic ctl_load_zero;
  logic [1:0] ctl_load_slot;
  logic [1:0] ctl_load_chunk;
  logic [2:0] ctl_load_top;
  logic [2:0] ctl_load_bottom;
  logic [8:0] ctl_load_column;
  logic head_start;
  logic [4:0] head_entry;

  // Every ctl_* port of the sequencer and the stacks binds by name
  conv_sequencer #(.MAC_LANES(MAC_LANES)) u_sequencer (
    .clk(clk),
    .rst(rst),
    .weights_abort(weights_abort),
    .disp_valid(disp_valid),
    .disp_entry(disp_entry),
    .disp_front_slot(disp_front_slot),
    .disp_rear_slot(disp_rear_slot),
    .seq_ready(seq_ready),
    .seq_release(seq_release),
    .head_start(head_start),
    .head_entry(head_entry),
    .*
  );

  // Convolution stacks
  logic front_feature_valid;
  logic [1:0] front_feature_region;
  logic [127:0] front_features;
  logic rear_feature_valid;
  logic [1:0] rear_feature_region;
  logic [127:0] rear_features;

  conv_stack #(.MAC_LANES(MAC_LANES), .REAR(1'b0)) u_front_stack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .patch_slot(ctl_front_slot),
    .act_wr_valid(front_act_wr_valid),
    .act_wr_addr(front_act_wr_addr),
    .act_wr_data(front_act_wr_data),
    .act_wr_ready(front_act_wr_ready),
    .cfg_valid(wmem_front_valid),
    .cfg_we(wmem_we),
    .cfg_addr(wmem_addr),
    .cfg_wdata(wmem_wdata),
    .cfg_rdata(front_wmem_rdata),
`ifdef PATCH_CLASSIFIER_FINAL
    .norm_scale(front_norm_scale),
    .norm_offset(front_norm_offset),
`endif
    .feature_valid(front_feature_valid),
    .feature_region(front_feature_region),
    .features(front_features),
    .*
  );

  conv_stack #(.MAC_LANES(MAC_LANES), .REAR(1'b1)) u_rear_stack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .patch_slot(ctl_rear_slot),
    .act_wr_valid(rear_act_wr_valid),
    .act_wr_addr(rear_act_wr_addr),
    .act_wr_data(rear_act_wr_data),
    .act_wr_ready(rear_act_wr_ready),
    .cfg_valid(wmem_rear_valid),
    .cfg_we(wmem_we),
    .cfg_addr(wmem_addr),
    .cfg_wdata(wmem_wdata),
    .cfg_rdata(rear_wmem_rdata),
`ifdef PATCH_CLASSIFIER_FINAL
    .norm_scale(rear_norm_scale),
    .norm_offset(rear_norm_offset),
`endif
    .feature_valid(rear_feature_valid),
    .feature_region(rear_feature_region),
    .features(rear_features),
    .*
  );

  // FC head
  fc_head u_fc_head (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .weights_abort(weights_abort),
    .cfg_threshold(cfg_threshold),
    .head_start(head_start),
    .head_entry(head_entry),
    .front_feature_valid(front_feature_valid),
    .front_feature_region(front_feature_region),
    .front_features(front_features),
    .rear_feature_valid(rear_feature_valid),
    .rear_feature_region(rear_feature_region),
    .rear_features(rear_features),
    .cfg_valid(wmem_fc_valid),
    .cfg_we(wmem_we),
    .cfg_addr(wmem_addr),
    .cfg_wdata(wmem_wdata),
    .cfg_rdata(fc_wmem_rdata),
    .res_valid(res_valid),
    .res_entry(res_entry),
    .res_class(res_class),
    .res_confidence(res_confidence),
    .res_reject(res_reject)
  );

  // Output
  reject_output u_reject (
    .clk(clk),
    .rst(rst),
    .word_valid(word_valid),
    .word_data(word_data),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .rb_ready(rb_ready),
    .reject_tvalid(reject_tvalid),
    .reject_tdata(reject_tdata),
    .reject_tuser(reject_tuser)
  );

endmodule
