// Lane-direction partition that decodes, strips, captures and tags the errors of one lane.
module lea_lane
  import lea_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic [2:0]             lane_id,

  input  logic [19:0]            ser_sym,
  input  logic                   ser_valid,
  input  logic                   ser_lock,

  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  input  logic [31:0]            ts_low,
  input  logic                   ts_mark,
  input  logic                   ts_clear,

  input  logic                   rbus_req,
  input  logic                   rbus_we,
  input  logic [11:0]            rbus_addr,
  input  logic [31:0]            rbus_wdata,
  output logic                   rbus_ack,
  output logic [31:0]            rbus_rdata,

  output logic                   evt,
  input  logic                   trig,

  output logic                   err_valid,
  output logic [63:0]            err_data,
  output logic [31:0]            err_wm,
  input  logic                   err_credit,

  output logic                   cap_pend,
  input  logic                   cap_grant,
  input  logic                   cap_credit,
  output logic                   cap_valid,
  output logic [255:0]           cap_data,
  output logic [31:0]            cap_user,
  output logic                   cap_last
);

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // Byte address bits 1:0 and write data bits 31:16 select or hold nothing.
  logic inputs_unused;

  assign inputs_unused = ^{scan_in, rbus_addr[1:0], rbus_wdata[31:16]};

  // NORTH INPUT REGISTERS
  // The reset takes this one register too, so every unit leaves reset one
  // cycle after the pin.
  logic        reset_n;
  logic [31:0] ts_low_q;
  logic        ts_mark_q;
  logic        ts_clear_q;
  logic        rbus_req_q;
  logic        rbus_we_q;
  logic [11:2] rbus_addr_q;
  logic [15:0] rbus_wdata_q;
  logic        trig_q;
  logic        err_credit_q;
  logic        cap_grant_q;
  logic        cap_credit_q;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    ts_low_q <= ts_low;
    ts_mark_q <= ts_mark;
    ts_clear_q <= ts_clear;
    rbus_req_q <= rbus_req;
    rbus_we_q <= rbus_we;
    rbus_addr_q <= rbus_addr[11:2];
    rbus_wdata_q <= rbus_wdata[15:0];
    trig_q <= trig;
    err_credit_q <= err_credit;
    cap_grant_q <= cap_grant;
    cap_credit_q <= cap_credit;
  end

  // CONFIGURATION
  logic        cfg_enable;
  logic        cfg_code;
  logic        cfg_descramble;
  logic        cfg_strip;
  logic        cfg_capture;
  logic        cfg_log;
  logic [3:0]  trig_mask;
  logic [15:0] cap_cfg;

  // INPUT AND ALIGNMENT
  logic [19:0] in_sym;
  logic        in_valid;
  logic        in_lock;
  logic        al_valid;
  logic        al_first;
  logic [19:0] al_word;
  logic        fec_valid;
  logic [19:0] fec_word;
  logic        fec_first;
  logic        aligned;
  logic [4:0]  align_offset;
  logic [3:0]  align_phase;

  lane_in u_lane_in (
    .clk_core (clk_core),
    .ser_sym  (ser_sym),
    .ser_valid(ser_valid),
    .ser_lock (ser_lock),
    .in_sym   (in_sym),
    .in_valid (in_valid),
    .in_lock  (in_lock)
  );

  lane_align u_lane_align (
    .clk_core    (clk_core),
    .rst_n       (reset_n),
    .cfg_enable  (cfg_enable),
    .cfg_code    (cfg_code),
    .in_sym      (in_sym),
    .in_valid    (in_valid),
    .in_lock     (in_lock),
    .al_valid    (al_valid),
    .al_first    (al_first),
    .al_word     (al_word),
    .fec_valid   (fec_valid),
    .fec_word    (fec_word),
    .fec_first   (fec_first),
    .aligned     (aligned),
    .align_offset(align_offset),
    .align_phase (align_phase)
  );

  // DECODERS
  logic        dec_valid;
  logic        dec_first;
  logic [15:0] dec_data;
  logic [1:0]  dec_k;
  logic [1:0]  dec_code;
  logic [1:0]  dec_disp;
  logic        flag_code;
  logic        flag_disp;
  logic [1:0]  inc_code;
  logic [1:0]  inc_disp;

  dec_8b10b u_dec_8b10b (
    .clk_core (clk_core),
    .rst_n    (reset_n),
    .al_valid (al_valid),
    .al_first (al_first),
    .al_word  (al_word),
    .dec_valid(dec_valid),
    .dec_first(dec_first),
    .dec_data (dec_data),
    .dec_k    (dec_k),
    .dec_code (dec_code),
    .dec_disp (dec_disp),
    .flag_code(flag_code),
    .flag_disp(flag_disp),
    .inc_code (inc_code),
    .inc_disp (inc_disp)
  );

  logic         rs_valid;
  logic [129:0] rs_block;
  logic         rs_first;
  logic [1:0]   rs_corr;
  logic         rs_uncorr;

  rs_dec u_rs_dec (
    .clk_core  (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (fec_valid),
    .in_word   (fec_word),
    .in_first  (fec_first),
    .out_valid (rs_valid),
    .out_block (rs_block),
    .out_first (rs_first),
    .out_corr  (rs_corr),
    .out_uncorr(rs_uncorr)
  );

  // DESCRAMBLE AND CLASS
  logic        ds_valid;
  logic [31:0] ds_data;
  logic        ds_prim;
  logic        ds_sof;
  logic        ds_eof;
  logic [2:0]  ds_code;
  logic [2:0]  ds_disp;
  logic        ds_fec_first;
  logic [1:0]  ds_fec_corr;
  logic        ds_fec_uncorr;
  logic        flag_fec_corr;
  logic        flag_fec_uncorr;
  logic        inc_header;
  logic [1:0]  inc_fec_corr;
  logic        inc_fec_uncorr;

  descramble u_descramble (
    .clk_core       (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_descramble (cfg_descramble),
    .aligned        (aligned),
    .dec_valid      (dec_valid),
    .dec_first      (dec_first),
    .dec_data       (dec_data),
    .dec_k          (dec_k),
    .dec_code       (dec_code),
    .dec_disp       (dec_disp),
    .rs_valid       (rs_valid),
    .rs_block       (rs_block),
    .rs_first       (rs_first),
    .rs_corr        (rs_corr),
    .rs_uncorr      (rs_uncorr),
    .ds_valid       (ds_valid),
    .ds_data        (ds_data),
    .ds_prim        (ds_prim),
    .ds_sof         (ds_sof),
    .ds_eof         (ds_eof),
    .ds_code        (ds_code),
    .ds_disp        (ds_disp),
    .ds_fec_first   (ds_fec_first),
    .ds_fec_corr    (ds_fec_corr),
    .ds_fec_uncorr  (ds_fec_uncorr),
    .flag_fec_corr  (flag_fec_corr),
    .flag_fec_uncorr(flag_fec_uncorr),
    .inc_header     (inc_header),
    .inc_fec_corr   (inc_fec_corr),
    .inc_fec_uncorr (inc_fec_uncorr)
  );

  logic        dw_valid;
  logic        dw_sof;
  logic [2:0]  dw_code;
  logic [2:0]  dw_disp;
  logic        dw_fec_first;
  logic [1:0]  dw_fec_corr;
  logic        dw_fec_uncorr;
  logic [31:0] dw_data;
  logic        dw_prim;
  logic        dw_remove;
  logic        dw_triple;
  logic        dw_redundant;
  logic        dw_repeated;

  dword_class u_dword_class (
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .ds_valid     (ds_valid),
    .ds_data      (ds_data),
    .ds_prim      (ds_prim),
    .ds_sof       (ds_sof),
    .ds_eof       (ds_eof),
    .ds_code      (ds_code),
    .ds_disp      (ds_disp),
    .ds_fec_first (ds_fec_first),
    .ds_fec_corr  (ds_fec_corr),
    .ds_fec_uncorr(ds_fec_uncorr),
    .dw_valid     (dw_valid),
    .dw_sof       (dw_sof),
    .dw_code      (dw_code),
    .dw_disp      (dw_disp),
    .dw_fec_first (dw_fec_first),
    .dw_fec_corr  (dw_fec_corr),
    .dw_fec_uncorr(dw_fec_uncorr),
    .dw_data      (dw_data),
    .dw_prim      (dw_prim),
    .dw_remove    (dw_remove),
    .dw_triple    (dw_triple),
    .dw_redundant (dw_redundant),
    .dw_repeated  (dw_repeated)
  );

  // STRIP AND ELASTIC BUFFER
  logic         st_valid;
  logic [31:0]  st_data;
  logic         st_prim;
  logic         inc_dwords;
  logic         inc_kept;
  logic         eb_valid;
  logic [127:0] eb_data;
  logic [3:0]   eb_prim;
  logic [19:0]  eb_time;
  logic         eb_gap;
  logic         eb_half;
  logic         eb_pop;
  logic         inc_eb_overflow;

  strip u_strip (
    .clk_core    (clk_core),
    .rst_n       (reset_n),
    .cfg_strip   (cfg_strip),
    .dw_valid    (dw_valid),
    .dw_data     (dw_data),
    .dw_prim     (dw_prim),
    .dw_remove   (dw_remove),
    .dw_triple   (dw_triple),
    .dw_redundant(dw_redundant),
    .dw_repeated (dw_repeated),
    .st_valid    (st_valid),
    .st_data     (st_data),
    .st_prim     (st_prim),
    .inc_dwords  (inc_dwords),
    .inc_kept    (inc_kept)
  );

  elastic_buf u_elastic_buf (
    .clk_core       (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .st_valid       (st_valid),
    .st_data        (st_data),
    .st_prim        (st_prim),
    .ts_low         (ts_low_q[19:0]),
    .eb_valid       (eb_valid),
    .eb_data        (eb_data),
    .eb_prim        (eb_prim),
    .eb_time        (eb_time),
    .eb_gap         (eb_gap),
    .eb_half        (eb_half),
    .eb_pop         (eb_pop),
    .inc_eb_overflow(inc_eb_overflow)
  );

  // CAPTURE
  logic       cap_filling;
  logic       cap_waiting;
  logic [2:0] inc_cap_refused;

  capture u_capture (
    .clk_core   (clk_core),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .cfg_capture(cfg_capture),
    .cap_cfg    (cap_cfg),
    .trig       (trig_q),
    .eb_valid   (eb_valid),
    .eb_data    (eb_data),
    .eb_prim    (eb_prim),
    .eb_time    (eb_time),
    .eb_gap     (eb_gap),
    .eb_half    (eb_half),
    .eb_pop     (eb_pop),
    .cap_pend   (cap_pend),
    .cap_grant  (cap_grant_q),
    .cap_credit (cap_credit_q),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .cap_user   (cap_user),
    .cap_last   (cap_last),
    .cap_filling(cap_filling),
    .cap_waiting(cap_waiting),
    .inc_refused(inc_cap_refused)
  );

  // ERROR TAGGING
  logic log_not_empty;
  logic inc_log_drop;

  err_tag u_err_tag (
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .lane_id      (lane_id),
    .cfg_log      (cfg_log),
    .ts_low       (ts_low_q),
    .ts_mark      (ts_mark_q),
    .ts_clear     (ts_clear_q),
    .dw_valid     (dw_valid),
    .dw_sof       (dw_sof),
    .dw_code      (dw_code),
    .dw_disp      (dw_disp),
    .dw_fec_first (dw_fec_first),
    .dw_fec_corr  (dw_fec_corr),
    .dw_fec_uncorr(dw_fec_uncorr),
    .err_valid    (err_valid),
    .err_data     (err_data),
    .err_wm       (err_wm),
    .err_credit   (err_credit_q),
    .log_not_empty(log_not_empty),
    .inc_log_drop (inc_log_drop)
  );

  // CROSS-TRIGGER
  lane_trig u_lane_trig (
    .clk_core       (clk_core),
    .rst_n          (reset_n),
    .trig_mask      (trig_mask),
    .flag_code      (flag_code),
    .flag_disp      (flag_disp),
    .flag_fec_corr  (flag_fec_corr),
    .flag_fec_uncorr(flag_fec_uncorr),
    .evt            (evt)
  );

  // REGISTERS
  lane_regs u_lane_regs (
    .clk_core       (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .req            (rbus_req_q),
    .we             (rbus_we_q),
    .word           (rbus_addr_q),
    .wdata          (rbus_wdata_q),
    .rbus_ack       (rbus_ack),
    .rbus_rdata     (rbus_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_code       (cfg_code),
    .cfg_descramble (cfg_descramble),
    .cfg_strip      (cfg_strip),
    .cfg_capture    (cfg_capture),
    .cfg_log        (cfg_log),
    .trig_mask      (trig_mask),
    .cap_cfg        (cap_cfg),
    .ser_lock       (in_lock),
    .aligned        (aligned),
    .cap_filling    (cap_filling),
    .cap_waiting    (cap_waiting),
    .log_not_empty  (log_not_empty),
    .align_offset   (align_offset),
    .align_phase    (align_phase),
    .inc_code       (inc_code),
    .inc_header     (inc_header),
    .inc_disp       (inc_disp),
    .inc_fec_corr   (inc_fec_corr),
    .inc_fec_uncorr (inc_fec_uncorr),
    .inc_eb_overflow(inc_eb_overflow),
    .inc_cap_refused(inc_cap_refused),
    .inc_log_drop   (inc_log_drop),
    .inc_dwords     (inc_dwords),
    .inc_kept       (inc_kept)
  );

endmodule
