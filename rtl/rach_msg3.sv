// ============================================================================
// rach_msg3.sv    Msg3 demodulator group, contexts and LLR output
// ============================================================================

module rach_msg3 (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  // Payload buffers
  output logic        pay_buf0_en,
  output logic        pay_buf0_we,
  output logic [8:0]  pay_buf0_addr,
  output logic [63:0] pay_buf0_wdata,
  input  logic [63:0] pay_buf0_rdata,
  output logic        pay_buf1_en,
  output logic        pay_buf1_we,
  output logic [8:0]  pay_buf1_addr,
  output logic [63:0] pay_buf1_wdata,
  input  logic [63:0] pay_buf1_rdata,
  output logic        pay_buf2_en,
  output logic        pay_buf2_we,
  output logic [8:0]  pay_buf2_addr,
  output logic [63:0] pay_buf2_wdata,
  input  logic [63:0] pay_buf2_rdata,

  // Commands
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // LLR stream
  output logic [63:0] llr_tdata,
  output logic [7:0]  llr_tuser,
  output logic        llr_tlast,
  output logic        llr_tvalid,
  input  logic        llr_tready,

  // Configuration and status
  input  logic [3:0]  cfg_loop_shift,
  input  logic [3:0]  cfg_demap_shift,
  input  logic [15:0] cfg_pilot_thresh,
  input  logic [3:0]  cfg_expiry,
  input  logic [3:0][8:0] cfg_cell_id,
  input  logic [3:0][4:0] cfg_dmrs_base,
  input  logic [3:0][4:0] cfg_dmrs_delta,
  input  logic [3:0]      cfg_group_hop,
  input  logic        stats_clear,
  input  logic        core_open,
  output logic [15:0] loop_max,
  output logic        det_event,
  output logic        drop_event,

  // Payload tones from ingest
  input  logic        m3_valid,
  input  logic [1:0]  m3_carrier,
  input  logic [2:0]  m3_symbol,
  input  logic [3:0]  m3_tone,
  input  logic [63:0] m3_data,
  input  logic [1:0]  m3_buf,
  input  logic [8:0]  m3_addr,
  input  logic        pay_we,
  input  logic [1:0]  pay_sel,
  input  logic [8:0]  pay_addr,
  input  logic [63:0] pay_wdata,

  // Detections from the estimator
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [1:0]  det_carrier,
  input  logic [5:0]  det_cand,
  input  logic [15:0] det_ta,
  input  logic [15:0] det_freq,
  input  logic [15:0] det_score,

  // Shared arctangent, estimator port
  input  logic        est_atan_valid,
  output logic        est_atan_ready,
  input  logic [31:0] est_atan_x,
  input  logic [31:0] est_atan_y,
  input  logic [3:0]  est_atan_tag,
  output logic        est_atan_res_valid,
  output logic [15:0] est_atan_res_angle,
  output logic [3:0]  est_atan_res_tag,

  // Report queue
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [63:0] rq_data,
  input  logic        rq_room
);

  // ---------------------------------------------------------------------------
  // Contexts and reports
  // ---------------------------------------------------------------------------

  logic        cmd_pending;
  logic [31:0] cmd_word;
  logic        cmd_taken;

  cmd_in command_port (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .core_open   (core_open),
    .report_room (rq_room),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_pending (cmd_pending),
    .cmd_word    (cmd_word),
    .cmd_taken   (cmd_taken)
  );

  logic        ctx_arm_valid;
  logic [1:0]  ctx_arm_carrier;
  logic [4:0]  ctx_arm_slot;
  logic        ctx_start_valid;
  logic [1:0]  ctx_start_carrier;
  logic [5:0]  ctx_start_tag;
  logic [15:0] ctx_start_fw;
  logic [15:0] ctx_start_tw;
  logic [15:0] ctx_start_score;
  logic [6:0]  ctx_start_slots;
  logic [3:0]  ctx_busy;
  logic        ctx_end_valid;
  logic [1:0]  ctx_end_carrier;
  logic        ctx_end_code;
  logic [63:0] ctx_score;
  logic [63:0] ctx_fw;
  logic        output_enable;

  msg3_ctx contexts (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cfg_expiry        (cfg_expiry),
    .det_valid         (det_valid),
    .det_ready         (det_ready),
    .det_carrier       (det_carrier),
    .det_cand          (det_cand),
    .det_ta            (det_ta),
    .det_freq          (det_freq),
    .det_score         (det_score),
    .det_event         (det_event),
    .drop_event        (drop_event),
    .cmd_pending       (cmd_pending),
    .cmd_word          (cmd_word),
    .cmd_taken         (cmd_taken),
    .ctx_arm_valid     (ctx_arm_valid),
    .ctx_arm_carrier   (ctx_arm_carrier),
    .ctx_arm_slot      (ctx_arm_slot),
    .ctx_start_valid   (ctx_start_valid),
    .ctx_start_carrier (ctx_start_carrier),
    .ctx_start_tag     (ctx_start_tag),
    .ctx_start_fw      (ctx_start_fw),
    .ctx_start_tw      (ctx_start_tw),
    .ctx_start_score   (ctx_start_score),
    .ctx_start_slots   (ctx_start_slots),
    .ctx_busy          (ctx_busy),
    .ctx_end_valid     (ctx_end_valid),
    .ctx_end_carrier   (ctx_end_carrier),
    .ctx_end_code      (ctx_end_code),
    .ctx_score         (ctx_score),
    .ctx_fw            (ctx_fw),
    .llr_tvalid        (llr_tvalid),
    .llr_tready        (llr_tready),
    .llr_tlast         (llr_tlast),
    .llr_carrier       (llr_tuser[7:6]),
    .output_enable     (output_enable),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_data           (rq_data)
  );

  // ---------------------------------------------------------------------------
  // Shared arctangent
  // ---------------------------------------------------------------------------

  logic        ref_atan_early;
  logic        ref_atan_valid;
  logic [31:0] ref_atan_x;
  logic [31:0] ref_atan_y;
  logic [3:0]  ref_atan_tag;
  logic        ref_atan_res_valid;
  logic [15:0] ref_atan_res_angle;
  logic [3:0]  ref_atan_res_tag;

  atan_cordic arctangent (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ref_atan_early     (ref_atan_early),
    .ref_atan_valid     (ref_atan_valid),
    .ref_atan_x         (ref_atan_x),
    .ref_atan_y         (ref_atan_y),
    .ref_atan_tag       (ref_atan_tag),
    .ref_atan_res_valid (ref_atan_res_valid),
    .ref_atan_res_angle (ref_atan_res_angle),
    .ref_atan_res_tag   (ref_atan_res_tag),
    .est_atan_valid     (est_atan_valid),
    .est_atan_ready     (est_atan_ready),
    .est_atan_x         (est_atan_x),
    .est_atan_y         (est_atan_y),
    .est_atan_tag       (est_atan_tag),
    .est_atan_res_valid (est_atan_res_valid),
    .est_atan_res_angle (est_atan_res_angle),
    .est_atan_res_tag   (est_atan_res_tag)
  );

  // ---------------------------------------------------------------------------
  // Refinement loop
  // ---------------------------------------------------------------------------

  logic         res_valid;
  logic [1:0]   res_carrier;
  logic [31:0]  res_x;
  logic [31:0]  res_y;
  logic [13:0]  res_mag;
  logic [575:0] slot_h;

  logic [3:0]   ctx_armed;
  logic [3:0]   pilot_open;
  logic [3:0]   pilot_setup;
  logic [7:0]   pilot_slot;
  logic [63:0]  pilot_theta;
  logic [63:0]  ctx_tw;
  logic [23:0]  ctx_tag;

  logic         loop_early;
  logic [1:0]   loop_early_carrier;
  logic         loop_valid;
  logic [1:0]   loop_carrier;
  logic         loop_last;
  logic [15:0]  loop_delta;
  logic [15:0]  loop_base;
  logic [191:0] slot_theta;
  logic [191:0] slot_fw;

  logic               dr_valid;
  logic [1:0]         dr_carrier;
  logic [1:0]         dr_slot;
  logic               dr_first;
  logic               dr_last;
  logic signed [15:0] dr_y0_i;
  logic signed [15:0] dr_y0_q;
  logic signed [15:0] dr_y1_i;
  logic signed [15:0] dr_y1_q;
  logic               dr_space;

  logic demod_active;

  refine loop_filter (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .ctx_arm_valid      (ctx_arm_valid),
    .ctx_arm_carrier    (ctx_arm_carrier),
    .ctx_start_valid    (ctx_start_valid),
    .ctx_start_carrier  (ctx_start_carrier),
    .ctx_start_tag      (ctx_start_tag),
    .ctx_start_fw       (ctx_start_fw),
    .ctx_start_tw       (ctx_start_tw),
    .ctx_start_score    (ctx_start_score),
    .ctx_start_slots    (ctx_start_slots),
    .ctx_busy           (ctx_busy),
    .ctx_end_valid      (ctx_end_valid),
    .ctx_end_carrier    (ctx_end_carrier),
    .ctx_end_code       (ctx_end_code),
    .ctx_score          (ctx_score),
    .ctx_fw             (ctx_fw),
    .cfg_loop_shift     (cfg_loop_shift),
    .cfg_pilot_thresh   (cfg_pilot_thresh),
    .stats_clear        (stats_clear),
    .loop_max           (loop_max),
    .m3_valid           (m3_valid),
    .m3_carrier         (m3_carrier),
    .m3_symbol          (m3_symbol),
    .m3_tone            (m3_tone),
    .res_valid          (res_valid),
    .res_carrier        (res_carrier),
    .res_x              (res_x),
    .res_y              (res_y),
    .res_mag            (res_mag),
    .ref_atan_early     (ref_atan_early),
    .ref_atan_valid     (ref_atan_valid),
    .ref_atan_x         (ref_atan_x),
    .ref_atan_y         (ref_atan_y),
    .ref_atan_tag       (ref_atan_tag),
    .ref_atan_res_valid (ref_atan_res_valid),
    .ref_atan_res_angle (ref_atan_res_angle),
    .ref_atan_res_tag   (ref_atan_res_tag),
    .ctx_armed          (ctx_armed),
    .pilot_open         (pilot_open),
    .pilot_setup        (pilot_setup),
    .pilot_slot         (pilot_slot),
    .pilot_theta        (pilot_theta),
    .ctx_tw             (ctx_tw),
    .ctx_tag            (ctx_tag),
    .loop_early         (loop_early),
    .loop_early_carrier (loop_early_carrier),
    .loop_valid         (loop_valid),
    .loop_carrier       (loop_carrier),
    .loop_slot          (),
    .loop_last          (loop_last),
    .loop_delta         (loop_delta),
    .loop_base          (loop_base),
    .slot_theta         (slot_theta),
    .slot_fw            (slot_fw),
    .dr_valid           (dr_valid),
    .dr_carrier         (dr_carrier),
    .dr_slot            (dr_slot),
    .dr_first           (dr_first),
    .dr_last            (dr_last),
    .demod_active       (demod_active)
  );

  logic [3:0][4:0] pilot_sequence;

  dmrs_index sequence_index (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .cfg_cell_id     (cfg_cell_id),
    .cfg_dmrs_base   (cfg_dmrs_base),
    .cfg_dmrs_delta  (cfg_dmrs_delta),
    .cfg_group_hop   (cfg_group_hop),
    .ctx_arm_valid   (ctx_arm_valid),
    .ctx_arm_carrier (ctx_arm_carrier),
    .ctx_arm_slot    (ctx_arm_slot),
    .pilot_setup     (pilot_setup),
    .pilot_sequence  (pilot_sequence)
  );

  chan_est channel_estimate (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clock_enable   (demod_active),
    .m3_valid       (m3_valid),
    .m3_carrier     (m3_carrier),
    .m3_symbol      (m3_symbol),
    .m3_tone        (m3_tone),
    .m3_data        (m3_data),
    .pilot_open     (pilot_open),
    .pilot_setup    (pilot_setup),
    .pilot_slot     (pilot_slot),
    .pilot_theta    (pilot_theta),
    .pilot_sequence (pilot_sequence),
    .ctx_tw         (ctx_tw),
    .res_valid      (res_valid),
    .res_carrier    (res_carrier),
    .res_x          (res_x),
    .res_y          (res_y),
    .res_mag        (res_mag),
    .slot_h         (slot_h)
  );

  // ---------------------------------------------------------------------------
  // Payload reads and derotation
  // ---------------------------------------------------------------------------

  logic        rd_valid;
  logic [1:0]  rd_sel;
  logic [8:0]  rd_addr;
  logic        rd_grant;
  logic [63:0] rd_data;

  pay_port payload_port (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .pay_we         (pay_we),
    .pay_sel        (pay_sel),
    .pay_addr       (pay_addr),
    .pay_wdata      (pay_wdata),
    .rd_valid       (rd_valid),
    .rd_sel         (rd_sel),
    .rd_addr        (rd_addr),
    .rd_grant       (rd_grant),
    .rd_data        (rd_data),
    .pay_buf0_en    (pay_buf0_en),
    .pay_buf0_we    (pay_buf0_we),
    .pay_buf0_addr  (pay_buf0_addr),
    .pay_buf0_wdata (pay_buf0_wdata),
    .pay_buf0_rdata (pay_buf0_rdata),
    .pay_buf1_en    (pay_buf1_en),
    .pay_buf1_we    (pay_buf1_we),
    .pay_buf1_addr  (pay_buf1_addr),
    .pay_buf1_wdata (pay_buf1_wdata),
    .pay_buf1_rdata (pay_buf1_rdata),
    .pay_buf2_en    (pay_buf2_en),
    .pay_buf2_we    (pay_buf2_we),
    .pay_buf2_addr  (pay_buf2_addr),
    .pay_buf2_wdata (pay_buf2_wdata),
    .pay_buf2_rdata (pay_buf2_rdata)
  );

  logic        tone_valid;
  logic [1:0]  tone_carrier;
  logic [2:0]  tone_symbol;
  logic [3:0]  tone_index;
  logic [1:0]  tone_slot;
  logic [11:0] tone_select;
  logic        tone_fast;
  logic        tone_first;
  logic        tone_last;
  logic        tone_rejoin;
  logic        tone_group;
  logic [63:0] rot_data;

  demod_seq sequencer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clock_enable       (demod_active),
    .m3_valid           (m3_valid),
    .m3_carrier         (m3_carrier),
    .m3_symbol          (m3_symbol),
    .m3_tone            (m3_tone),
    .m3_data            (m3_data),
    .m3_buf             (m3_buf),
    .ctx_armed          (ctx_armed),
    .ctx_busy           (ctx_busy),
    .loop_early         (loop_early),
    .loop_early_carrier (loop_early_carrier),
    .loop_valid         (loop_valid),
    .loop_carrier       (loop_carrier),
    .loop_last          (loop_last),
    .dr_space           (dr_space),
    .rd_valid           (rd_valid),
    .rd_sel             (rd_sel),
    .rd_addr            (rd_addr),
    .rd_grant           (rd_grant),
    .rd_data            (rd_data),
    .tone_valid         (tone_valid),
    .tone_carrier       (tone_carrier),
    .tone_symbol        (tone_symbol),
    .tone_index         (tone_index),
    .tone_slot          (tone_slot),
    .tone_select        (tone_select),
    .tone_fast          (tone_fast),
    .tone_first         (tone_first),
    .tone_last          (tone_last),
    .tone_rejoin        (tone_rejoin),
    .tone_group         (tone_group),
    .rot_data           (rot_data)
  );

  logic               rot_valid;
  logic [1:0]         rot_carrier;
  logic [1:0]         rot_slot;
  logic               rot_first;
  logic               rot_last;
  logic signed [11:0] rot_cos;
  logic signed [11:0] rot_sin;

  phase_gen phase_generator (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (demod_active),
    .tone_valid   (tone_valid),
    .tone_carrier (tone_carrier),
    .tone_symbol  (tone_symbol),
    .tone_index   (tone_index),
    .tone_slot    (tone_slot),
    .tone_select  (tone_select),
    .tone_fast    (tone_fast),
    .tone_first   (tone_first),
    .tone_last    (tone_last),
    .loop_delta   (loop_delta),
    .loop_base    (loop_base),
    .slot_theta   (slot_theta),
    .slot_fw      (slot_fw),
    .ctx_tw       (ctx_tw),
    .rot_valid    (rot_valid),
    .rot_carrier  (rot_carrier),
    .rot_slot     (rot_slot),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_cos      (rot_cos),
    .rot_sin      (rot_sin)
  );

  derotator rotation (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (demod_active),
    .rot_valid    (rot_valid),
    .rot_carrier  (rot_carrier),
    .rot_slot     (rot_slot),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_cos      (rot_cos),
    .rot_sin      (rot_sin),
    .rot_data     (rot_data),
    .dr_valid     (dr_valid),
    .dr_carrier   (dr_carrier),
    .dr_slot      (dr_slot),
    .dr_first     (dr_first),
    .dr_last      (dr_last),
    .dr_y0_i      (dr_y0_i),
    .dr_y0_q      (dr_y0_q),
    .dr_y1_i      (dr_y1_i),
    .dr_y1_q      (dr_y1_q)
  );

  logic               join_valid;
  logic [1:0]         join_carrier;
  logic [1:0]         join_slot;
  logic               join_last;
  logic signed [15:0] join_y0_i;
  logic signed [15:0] join_y0_q;
  logic signed [15:0] join_y1_i;
  logic signed [15:0] join_y1_q;

  first_tone_hold first_hold (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (demod_active),
    .tone_rejoin  (tone_rejoin),
    .tone_carrier (tone_carrier),
    .dr_valid     (dr_valid),
    .dr_carrier   (dr_carrier),
    .dr_slot      (dr_slot),
    .dr_first     (dr_first),
    .dr_last      (dr_last),
    .dr_y0_i      (dr_y0_i),
    .dr_y0_q      (dr_y0_q),
    .dr_y1_i      (dr_y1_i),
    .dr_y1_q      (dr_y1_q),
    .join_valid   (join_valid),
    .join_carrier (join_carrier),
    .join_slot    (join_slot),
    .join_last    (join_last),
    .join_y0_i    (join_y0_i),
    .join_y0_q    (join_y0_q),
    .join_y1_i    (join_y1_i),
    .join_y1_q    (join_y1_q)
  );

  // ---------------------------------------------------------------------------
  // Combining, transform decoding, demapping and LLR output
  // ---------------------------------------------------------------------------

  // These clocks run from the placement command until the Msg3 end report,
  // so the last LLR beats drain after the loop side has stopped.
  logic clk_combine;
  logic clk_pack;

  clock_gate combine_gate (
    .clk         (clk_core),
    .enable      (output_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_combine)
  );

  clock_gate pack_gate (
    .clk         (clk_core),
    .enable      (output_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_pack)
  );

  logic               credit_return;
  logic               z_valid;
  logic [1:0]         z_carrier;
  logic [5:0]         z_tag;
  logic [4:0]         z_exponent;
  logic               z_last;
  logic signed [29:0] z_i;
  logic signed [29:0] z_q;

  combiner combining (
    .clk           (clk_combine),
    .rst_n         (rst_n),
    .issue_valid   (tone_group),
    .dr_valid      (join_valid),
    .dr_carrier    (join_carrier),
    .dr_slot       (join_slot),
    .dr_last       (join_last),
    .dr_y0_i       (join_y0_i),
    .dr_y0_q       (join_y0_q),
    .dr_y1_i       (join_y1_i),
    .dr_y1_q       (join_y1_q),
    .dr_space      (dr_space),
    .slot_h        (slot_h),
    .ctx_tag       (ctx_tag),
    .credit_return (credit_return),
    .z_valid       (z_valid),
    .z_carrier     (z_carrier),
    .z_tag         (z_tag),
    .z_exponent    (z_exponent),
    .z_last        (z_last),
    .z_i           (z_i),
    .z_q           (z_q)
  );

  logic               x_valid;
  logic [1:0]         x_carrier;
  logic [5:0]         x_tag;
  logic               x_last;
  logic [4:0]         x_shift;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;

  deprecode decoding (
    .clk             (clk_combine),
    .rst_n           (rst_n),
    .cfg_demap_shift (cfg_demap_shift),
    .z_valid         (z_valid),
    .z_carrier       (z_carrier),
    .z_tag           (z_tag),
    .z_exponent      (z_exponent),
    .z_last          (z_last),
    .z_i             (z_i),
    .z_q             (z_q),
    .credit_return   (credit_return),
    .x_valid         (x_valid),
    .x_carrier       (x_carrier),
    .x_tag           (x_tag),
    .x_last          (x_last),
    .x_shift         (x_shift),
    .x_i             (x_i),
    .x_q             (x_q)
  );

  logic              soft_valid;
  logic [1:0]        soft_carrier;
  logic [5:0]        soft_tag;
  logic              soft_last;
  logic signed [7:0] soft_llr0;
  logic signed [7:0] soft_llr1;

  demapper demapping (
    .clk          (clk_combine),
    .rst_n        (rst_n),
    .x_valid      (x_valid),
    .x_carrier    (x_carrier),
    .x_tag        (x_tag),
    .x_last       (x_last),
    .x_shift      (x_shift),
    .x_i          (x_i),
    .x_q          (x_q),
    .soft_valid   (soft_valid),
    .soft_carrier (soft_carrier),
    .soft_tag     (soft_tag),
    .soft_last    (soft_last),
    .soft_llr0    (soft_llr0),
    .soft_llr1    (soft_llr1)
  );

  llr_pack packing (
    .clk           (clk_pack),
    .rst_n         (rst_n),
    .soft_valid    (soft_valid),
    .soft_carrier  (soft_carrier),
    .soft_tag      (soft_tag),
    .soft_last     (soft_last),
    .soft_llr0     (soft_llr0),
    .soft_llr1     (soft_llr1),
    .llr_tdata     (llr_tdata),
    .llr_tuser     (llr_tuser),
    .llr_tlast     (llr_tlast),
    .llr_tvalid    (llr_tvalid),
    .llr_tready    (llr_tready),
    .credit_return (credit_return)
  );

endmodule
