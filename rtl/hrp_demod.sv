module hrp_demod
  import hrp_pkg::*;
(
  // sample bus, west
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_overflow,

  // CIR write and SFD event, north
  input  logic        cir_wr_en,
  input  logic [8:0]  cir_wr_addr,
  input  logic [31:0] cir_wr_data,
  input  logic        cir_sfd,
  input  logic [15:0] cir_sfd_sample,

  // byte stream, east
  output logic [7:0]  mac_data,
  output logic        mac_valid,
  output logic        mac_last,
  output logic        mac_err,
  input  logic        mac_ready,

  // AHB-Lite, east
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // core clock and test, south
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic smp_clk_int;
  logic hclk_int;
  logic smp_rst_n_sync;
  logic core_rst_n_sync;
  logic hresetn_int;

  clock_mux u_smp_clk_mux (
    .clk0   (smp_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (smp_clk_int)
  );

  clock_mux u_hclk_mux (
    .clk0   (hclk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (hclk_int)
  );

  reset_sync u_smp_rst_sync (
    .clk       (smp_clk_int),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n_sync)
  );

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // hresetn is released synchronously to hclk and needs no synchronizer
  assign hresetn_int = hresetn;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // sample ring
  logic             rd_en;
  logic [7:0][7:0]  rd_addr;
  logic [7:0][15:0] rd_data;
  logic [13:0]      wr_beats;
  logic [12:0]      rel_rows;
  logic             ring_ready;
  logic             smp_in_reset;

  ring_mem u_ring (
    .smp_clk      (smp_clk_int),
    .smp_rst_n    (smp_rst_n_sync),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_overflow (smp_overflow),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .scan_en      (scan_en),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_beats     (wr_beats),
    .rel_rows     (rel_rows),
    .ring_ready   (ring_ready),
    .smp_in_reset (smp_in_reset)
  );

  // configuration and status crossings
  cfg_t    cfg;
  status_t status;

  // frame control
  logic        frame_start;
  logic        frame_busy;
  logic        frame_abort;
  logic [15:0] frame_base;
  logic        fingers_start;
  logic        fingers_valid;
  logic [8:0]  span_start;
  logic        frame_late;
  logic        ring_overflow;
  logic        pay_len_valid;
  logic [10:0] pay_symbols;
  logic        pay_open;
  logic        pay_commit;
  logic        pay_drop;
  logic        comb_busy;

  // fingers
  logic [FINGERS-1:0][4:0] finger_delay;
  logic [FINGERS-1:0][7:0] finger_wi;
  logic [FINGERS-1:0][7:0] finger_wq;
  logic [6:0]              c_on;
  logic [9:0]              c_diff;
  logic [9:0]              c_on_pay;
  logic [9:0]              c_diff_pay;

  finger_select u_fingers (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .span_pre      (cfg.span_pre),
    .cir_wr_en     (cir_wr_en),
    .cir_wr_addr   (cir_wr_addr),
    .cir_wr_data   (cir_wr_data),
    .start         (fingers_start),
    .abort         (frame_abort),
    .fingers_valid (fingers_valid),
    .span_start    (span_start),
    .finger_delay  (finger_delay),
    .finger_wi     (finger_wi),
    .finger_wq     (finger_wq),
    .c_on          (c_on),
    .c_diff        (c_diff),
    .c_on_pay      (c_on_pay),
    .c_diff_pay    (c_diff_pay)
  );

  // window fetch
  logic                   te_valid;
  logic                   step_early;
  logic                   step_late;
  logic                   wb_we;
  logic                   wb_buf;
  logic [2:0]             wb_slot;
  logic [7:0][15:0]       wb_data;
  logic                   win_valid;
  logic                   win_buf;
  win_desc_t              win_desc;
  logic [1:0]             buf_shift_ok;
  logic [1:0][1:0]        buf_shift;
  logic [1:0]             buf_release;

  window_fetch u_fetch (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .scr_seed      (cfg.scr_seed),
    .frame_start   (frame_start),
    .frame_busy    (frame_busy),
    .frame_base    (frame_base),
    .frame_abort   (frame_abort),
    .pay_len_valid (pay_len_valid),
    .pay_symbols   (pay_symbols),
    .frame_late    (frame_late),
    .ring_overflow (ring_overflow),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .wr_beats      (wr_beats),
    .rel_rows      (rel_rows),
    .ring_ready    (ring_ready),
    .smp_in_reset  (smp_in_reset),
    .te_valid      (te_valid),
    .step_early    (step_early),
    .step_late     (step_late),
    .wb_we         (wb_we),
    .wb_buf        (wb_buf),
    .wb_slot       (wb_slot),
    .wb_data       (wb_data),
    .win_valid     (win_valid),
    .win_buf       (win_buf),
    .win_desc      (win_desc),
    .buf_shift_ok  (buf_shift_ok),
    .buf_shift     (buf_shift),
    .buf_release   (buf_release),
    .comb_busy     (comb_busy)
  );

  // RAKE combiner
  logic        met_valid;
  logic        met_ready;
  win_desc_t   met_desc;
  logic [25:0] met_i;
  logic [25:0] met_q;
  logic [25:0] early_i;
  logic [25:0] early_q;
  logic [25:0] late_i;
  logic [25:0] late_q;
  logic [25:0] ontime_i;
  logic [25:0] ontime_q;

  rake_combiner u_combiner (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .frame_abort   (frame_abort),
    .fingers_valid (fingers_valid),
    .finger_delay  (finger_delay),
    .finger_wi     (finger_wi),
    .finger_wq     (finger_wq),
    .wb_we         (wb_we),
    .wb_buf        (wb_buf),
    .wb_slot       (wb_slot),
    .wb_data       (wb_data),
    .win_valid     (win_valid),
    .win_buf       (win_buf),
    .win_desc      (win_desc),
    .buf_shift_ok  (buf_shift_ok),
    .buf_shift     (buf_shift),
    .buf_release   (buf_release),
    .met_valid     (met_valid),
    .met_ready     (met_ready),
    .met_desc      (met_desc),
    .met_i         (met_i),
    .met_q         (met_q),
    .early_i       (early_i),
    .early_q       (early_q),
    .late_i        (late_i),
    .late_q        (late_q),
    .ontime_i      (ontime_i),
    .ontime_q      (ontime_q)
  );

  // carrier loop
  logic        dec_valid;
  logic        dec_pos;
  logic        dec_phr;
  logic        dec_last;
  logic [26:0] dec_d0;
  logic [26:0] dec_d1;
  logic [31:0] nco_freq;

  carrier_loop u_carrier (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .phr_gains     (cfg.phr),
    .pay_gains     (cfg.pay),
    .nco_freq_init (cfg.nco_freq_init),
    .frame_start   (frame_start),
    .frame_abort   (frame_abort),
    .pay_drop      (pay_drop),
    .met_valid     (met_valid),
    .met_ready     (met_ready),
    .met_desc      (met_desc),
    .met_i         (met_i),
    .met_q         (met_q),
    .dec_valid     (dec_valid),
    .dec_pos       (dec_pos),
    .dec_phr       (dec_phr),
    .dec_last      (dec_last),
    .dec_d0        (dec_d0),
    .dec_d1        (dec_d1),
    .nco_freq_shown (nco_freq)
  );

  // timing loop
  logic [15:0] steps_early;
  logic [15:0] steps_late;

  timing_loop u_timing (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .phr_gains   (cfg.phr),
    .pay_gains   (cfg.pay),
    .c_on        (c_on),
    .c_diff      (c_diff),
    .c_on_pay    (c_on_pay),
    .c_diff_pay  (c_diff_pay),
    .frame_start (frame_start),
    .frame_abort (frame_abort),
    .met_valid   (met_valid),
    .met_ready   (met_ready),
    .met_desc    (met_desc),
    .early_i     (early_i),
    .early_q     (early_q),
    .late_i      (late_i),
    .late_q      (late_q),
    .ontime_i    (ontime_i),
    .ontime_q    (ontime_q),
    .dec_valid   (dec_valid),
    .dec_pos     (dec_pos),
    .dec_phr     (dec_phr),
    .pay_open    (pay_open),
    .pay_commit  (pay_commit),
    .te_valid    (te_valid),
    .step_early  (step_early),
    .step_late   (step_late),
    .steps_early (steps_early),
    .steps_late  (steps_late)
  );

  // soft metrics
  logic             soft_valid;
  logic signed [7:0] soft_pos;
  logic signed [7:0] soft_pol;
  logic             soft_phr;
  logic             soft_last;

  symbol_metric u_metric (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .phr_shift   (cfg.phr.soft_shift),
    .pay_shift   (cfg.pay.soft_shift),
    .frame_abort (frame_abort),
    .dec_valid   (dec_valid),
    .dec_pos     (dec_pos),
    .dec_phr     (dec_phr),
    .dec_last    (dec_last),
    .dec_d0      (dec_d0),
    .dec_d1      (dec_d1),
    .soft_valid  (soft_valid),
    .soft_pos    (soft_pos),
    .soft_pol    (soft_pol),
    .soft_phr    (soft_phr),
    .soft_last   (soft_last)
  );

  // Viterbi decoder
  logic bit_valid;
  logic bit_data;
  logic bit_phr;
  logic bit_last;

  viterbi u_viterbi (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .frame_abort (frame_abort),
    .soft_valid  (soft_valid),
    .soft_pos    (soft_pos),
    .soft_pol    (soft_pol),
    .soft_phr    (soft_phr),
    .soft_last   (soft_last),
    .bit_valid   (bit_valid),
    .bit_data    (bit_data),
    .bit_phr     (bit_phr),
    .bit_last    (bit_last)
  );

  // PHR decoder
  logic       phr_done;
  logic       phr_ok;
  logic [6:0] phr_length;

  phr_decode u_phr (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .frame_abort (frame_abort),
    .bit_valid   (bit_valid & bit_phr),
    .bit_data    (bit_data),
    .bit_last    (bit_last),
    .phr_done    (phr_done),
    .phr_ok      (phr_ok),
    .phr_length  (phr_length)
  );

  // RS decoder
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_err;
  logic       byte_ready;
  logic       rs_block_done;
  logic       rs_block_fail;
  logic [2:0] rs_corrected;

  rs_decode u_rs (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .frame_abort   (frame_abort),
    .len_valid     (phr_done & phr_ok),
    .length        (phr_length),
    .bit_valid     (bit_valid & ~bit_phr),
    .bit_data      (bit_data),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_last     (byte_last),
    .byte_err      (byte_err),
    .byte_ready    (byte_ready),
    .block_done    (rs_block_done),
    .block_fail    (rs_block_fail),
    .block_fixed   (rs_corrected)
  );

  // byte output
  logic byte_overflow;

  byte_out u_bytes (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_last     (byte_last),
    .byte_err      (byte_err),
    .byte_ready    (byte_ready),
    .frame_start   (frame_start),
    .frame_abort   (frame_abort),
    .byte_overflow (byte_overflow),
    .mac_data      (mac_data),
    .mac_valid     (mac_valid),
    .mac_last      (mac_last),
    .mac_err       (mac_err),
    .mac_ready     (mac_ready)
  );

  frame_ctrl u_frame (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .enable         (cfg.enable),
    .cir_sfd        (cir_sfd),
    .cir_sfd_sample (cir_sfd_sample),
    .fingers_start  (fingers_start),
    .fingers_valid  (fingers_valid),
    .span_start     (span_start),
    .frame_start    (frame_start),
    .frame_busy     (frame_busy),
    .frame_base     (frame_base),
    .frame_abort    (frame_abort),
    .frame_late     (frame_late),
    .ring_overflow  (ring_overflow),
    .smp_in_reset   (smp_in_reset),
    .phr_done       (phr_done),
    .phr_ok         (phr_ok),
    .phr_length     (phr_length),
    .pay_len_valid  (pay_len_valid),
    .pay_symbols    (pay_symbols),
    .pay_open       (pay_open),
    .pay_commit     (pay_commit),
    .pay_drop       (pay_drop),
    .comb_busy      (comb_busy),
    .dec_valid      (dec_valid),
    .dec_phr        (dec_phr),
    .rs_block_done  (rs_block_done),
    .rs_block_fail  (rs_block_fail),
    .rs_corrected   (rs_corrected),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_last      (byte_last),
    .byte_overflow  (byte_overflow),
    .steps_early    (steps_early),
    .steps_late     (steps_late),
    .nco_freq       (nco_freq),
    .status         (status)
  );

  // register file and its crossings
  cfg_t    cfg_hclk;
  logic    cfg_written;
  status_t status_hclk;
  logic    status_new;

  reg_cdc u_reg_cdc (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .hclk         (hclk_int),
    .hresetn      (hresetn_int),
    .scan_en      (scan_en),
    .core_busy    (status.busy),
    .status_core  (status),
    .cfg_core     (cfg),
    .cfg_hclk     (cfg_hclk),
    .cfg_written  (cfg_written),
    .status_hclk  (status_hclk),
    .status_new   (status_new)
  );

  ahb_regs u_regs (
    .hclk        (hclk_int),
    .hresetn     (hresetn_int),
    .scan_en     (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .cfg         (cfg_hclk),
    .cfg_written (cfg_written),
    .status      (status_hclk),
    .status_new  (status_new)
  );

endmodule
