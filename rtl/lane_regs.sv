// Configuration, status and counters of one lane on the register bus.
module lane_regs
  import lea_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  // register bus, already registered at the north edge
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  word,            // byte address bits 11:2
  input  logic [15:0] wdata,
  output logic        rbus_ack,
  output logic [31:0] rbus_rdata,

  // configuration
  output logic        cfg_enable,
  output logic        cfg_code,
  output logic        cfg_descramble,
  output logic        cfg_strip,
  output logic        cfg_capture,
  output logic        cfg_log,
  output logic [3:0]  trig_mask,
  output logic [15:0] cap_cfg,

  // status
  input  logic        ser_lock,
  input  logic        aligned,
  input  logic        cap_filling,
  input  logic        cap_waiting,
  input  logic        log_not_empty,
  input  logic [4:0]  align_offset,
  input  logic [3:0]  align_phase,

  // counter increments
  input  logic [1:0]  inc_code,
  input  logic        inc_header,
  input  logic [1:0]  inc_disp,
  input  logic [1:0]  inc_fec_corr,
  input  logic        inc_fec_uncorr,
  input  logic        inc_eb_overflow,
  input  logic [2:0]  inc_cap_refused,
  input  logic        inc_log_drop,
  input  logic        inc_dwords,
  input  logic        inc_kept
);

  // DECODE
  logic write;
  logic clear;

  assign write = req && we;
  assign clear = write && (word == LREG_CNT_CLEAR[11:2]);

  // CONFIGURATION
  logic [5:0] ctrl;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctrl <= LANE_CTRL_RESET[5:0];
      trig_mask <= TRIG_MASK_RESET[3:0];
      cap_cfg <= CAP_CFG_RESET[15:0];
    end else if (write) begin
      if (word == LREG_CTRL[11:2]) begin
        ctrl <= wdata[5:0];
      end
      if (word == LREG_TRIG_MASK[11:2]) begin
        trig_mask <= wdata[3:0];
      end
      if (word == LREG_CAP_CFG[11:2]) begin
        cap_cfg <= wdata[15:0];
      end
    end
  end

  assign cfg_enable = ctrl[0];
  assign cfg_code = ctrl[1];
  assign cfg_descramble = ctrl[2];
  assign cfg_strip = ctrl[3];
  assign cfg_capture = ctrl[4];
  assign cfg_log = ctrl[5];

  // INCREMENTS
  // Pulses from all over the partition are registered beside the counters.
  logic [2:0] code_q;
  logic [1:0] disp_q;
  logic [1:0] fec_corr_q;
  logic       fec_uncorr_q;
  logic       eb_overflow_q;
  logic [2:0] cap_refused_q;
  logic       log_drop_q;
  logic       dwords_q;
  logic       kept_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      code_q <= '0;
      disp_q <= '0;
      fec_corr_q <= '0;
      fec_uncorr_q <= 1'b0;
      eb_overflow_q <= 1'b0;
      cap_refused_q <= '0;
      log_drop_q <= 1'b0;
      dwords_q <= 1'b0;
      kept_q <= 1'b0;
    end else begin
      code_q <= {1'b0, inc_code} + {2'b00, inc_header};
      disp_q <= inc_disp;
      fec_corr_q <= inc_fec_corr;
      fec_uncorr_q <= inc_fec_uncorr;
      eb_overflow_q <= inc_eb_overflow;
      cap_refused_q <= inc_cap_refused;
      log_drop_q <= inc_log_drop;
      dwords_q <= inc_dwords;
      kept_q <= inc_kept;
    end
  end

  // COUNTERS
  logic [31:0] cnt_code;
  logic [31:0] cnt_disp;
  logic [31:0] cnt_fec_corr;
  logic [31:0] cnt_fec_uncorr;
  logic [31:0] cnt_eb_overflow;
  logic [31:0] cnt_cap_refused;
  logic [31:0] cnt_log_drop;
  logic [31:0] cnt_dwords;
  logic [31:0] cnt_kept;

  lane_counter #(.INC_WIDTH(3)) u_cnt_code (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (code_q),
    .count   (cnt_code)
  );

  lane_counter #(.INC_WIDTH(2)) u_cnt_disp (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (disp_q),
    .count   (cnt_disp)
  );

  lane_counter #(.INC_WIDTH(2)) u_cnt_fec_corr (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (fec_corr_q),
    .count   (cnt_fec_corr)
  );

  lane_counter #(.INC_WIDTH(1)) u_cnt_fec_uncorr (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (fec_uncorr_q),
    .count   (cnt_fec_uncorr)
  );

  lane_counter #(.INC_WIDTH(1)) u_cnt_eb_overflow (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (eb_overflow_q),
    .count   (cnt_eb_overflow)
  );

  lane_counter #(.INC_WIDTH(3)) u_cnt_cap_refused (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (cap_refused_q),
    .count   (cnt_cap_refused)
  );

  lane_counter #(.INC_WIDTH(1)) u_cnt_log_drop (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (log_drop_q),
    .count   (cnt_log_drop)
  );

  lane_counter #(.INC_WIDTH(1)) u_cnt_dwords (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (dwords_q),
    .count   (cnt_dwords)
  );

  lane_counter #(.INC_WIDTH(1)) u_cnt_kept (
    .clk_core(clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .inc     (kept_q),
    .count   (cnt_kept)
  );

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (word)
      LREG_CTRL[11:2]:            read_value = {26'd0, ctrl};
      LREG_STATUS[11:2]:          read_value = {27'd0, log_not_empty, cap_waiting, cap_filling, aligned, ser_lock};
      LREG_TRIG_MASK[11:2]:       read_value = {28'd0, trig_mask};
      LREG_CAP_CFG[11:2]:         read_value = {16'd0, cap_cfg};
      LREG_CNT_CODE[11:2]:        read_value = cnt_code;
      LREG_CNT_DISP[11:2]:        read_value = cnt_disp;
      LREG_CNT_FEC_CORR[11:2]:    read_value = cnt_fec_corr;
      LREG_CNT_FEC_UNCORR[11:2]:  read_value = cnt_fec_uncorr;
      LREG_CNT_EB_OVERFLOW[11:2]: read_value = cnt_eb_overflow;
      LREG_CNT_CAP_REFUSED[11:2]: read_value = cnt_cap_refused;
      LREG_CNT_LOG_DROP[11:2]:    read_value = cnt_log_drop;
      LREG_CNT_DWORDS[11:2]:      read_value = cnt_dwords;
      LREG_CNT_KEPT[11:2]:        read_value = cnt_kept;
      LREG_ALIGN[11:2]:           read_value = {23'd0, align_phase, align_offset};
      default:                    read_value = '0;
    endcase
  end

  // Read data are zero outside the acknowledge, so the top can OR the lanes.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rbus_ack <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack <= req;
      rbus_rdata <= (req && !we) ? read_value : 32'd0;
    end
  end

endmodule
