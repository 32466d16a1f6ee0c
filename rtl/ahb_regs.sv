module ahb_regs
  import hrp_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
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
  output cfg_t        cfg,
  output logic        cfg_written,
  input  status_t     status,
  input  logic        status_new
);

  localparam logic [31:0] BLOCK_ID = 32'h4852_4430;

  // word index of each register
  localparam int ID_INDEX = 0;
  localparam int CTRL_INDEX = 1;
  localparam int SCR_SEED_INDEX = 2;
  localparam int SPAN_PRE_INDEX = 3;
  localparam int PHR_LOOP_INDEX = 4;
  localparam int PAY_LOOP_INDEX = 5;
  localparam int PHR_TE_INDEX = 6;
  localparam int PAY_TE_INDEX = 7;
  localparam int NCO_INIT_INDEX = 8;
  localparam int IRQ_ENABLE_INDEX = 9;
  localparam int IRQ_STATUS_INDEX = 10;
  localparam int STATUS_INDEX = 12;
  localparam int FRAME_COUNT_INDEX = 13;
  localparam int ERROR_COUNT_INDEX = 14;
  localparam int SFD_IGNORED_INDEX = 15;
  localparam int COMB_CYCLES_INDEX = 16;
  localparam int PAY_SYMBOLS_INDEX = 17;
  localparam int TIMING_STEPS_INDEX = 18;
  localparam int RS_COUNTS_INDEX = 19;
  localparam int NCO_FREQ_INDEX = 20;

  // zero wait states, always OKAY
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic       transfer;
  logic       write_pending;
  logic [9:0] write_index;

  assign transfer = hsel & htrans[1] & hready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index <= '0;
    end else begin
      write_pending <= transfer & hwrite;
      if (transfer) begin
        write_index <= haddr[11:2];
      end
    end
  end

  // data phase writes
  logic [10:0] write_select;

  always_comb begin
    for (int i = 0; i <= 10; i++) begin
      write_select[i] = write_pending && write_index == 10'(i);
    end
  end

  logic        ctrl_enable;
  logic [14:0] scr_seed;
  logic [4:0]  span_pre;
  logic [17:0] phr_loop;
  logic [17:0] pay_loop;
  logic [23:0] phr_te_threshold;
  logic [23:0] pay_te_threshold;
  logic [31:0] nco_freq_init;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  loop_gains_t phr_gains;
  loop_gains_t pay_gains;
  logic [17:0] loop_write;

  // PHR_LOOP and PAY_LOOP fields in loop_gains_t order
  assign loop_write = {hwdata[3:0], hwdata[12:8], hwdata[20:16], hwdata[27:24]};
  assign phr_gains = {phr_loop, phr_te_threshold};
  assign pay_gains = {pay_loop, pay_te_threshold};

  // register values after this cycle, so that a read right after a write sees it
  logic        ctrl_enable_next;
  logic [14:0] scr_seed_next;
  logic [4:0]  span_pre_next;
  loop_gains_t phr_gains_next;
  loop_gains_t pay_gains_next;
  logic [31:0] nco_freq_init_next;
  logic [1:0]  irq_enable_next;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;

  always_comb begin
    ctrl_enable_next = write_select[CTRL_INDEX] ? hwdata[0] : ctrl_enable;
    scr_seed_next = write_select[SCR_SEED_INDEX] ? hwdata[14:0] : scr_seed;
    span_pre_next = write_select[SPAN_PRE_INDEX] ? hwdata[4:0] : span_pre;
    phr_gains_next.pd_shift = write_select[PHR_LOOP_INDEX] ? hwdata[3:0] : phr_gains.pd_shift;
    phr_gains_next.kp_shift = write_select[PHR_LOOP_INDEX] ? hwdata[12:8] : phr_gains.kp_shift;
    phr_gains_next.ki_shift = write_select[PHR_LOOP_INDEX] ? hwdata[20:16] : phr_gains.ki_shift;
    phr_gains_next.soft_shift = write_select[PHR_LOOP_INDEX] ? hwdata[27:24] : phr_gains.soft_shift;
    phr_gains_next.te_threshold = write_select[PHR_TE_INDEX] ? hwdata[23:0] : phr_gains.te_threshold;
    pay_gains_next.pd_shift = write_select[PAY_LOOP_INDEX] ? hwdata[3:0] : pay_gains.pd_shift;
    pay_gains_next.kp_shift = write_select[PAY_LOOP_INDEX] ? hwdata[12:8] : pay_gains.kp_shift;
    pay_gains_next.ki_shift = write_select[PAY_LOOP_INDEX] ? hwdata[20:16] : pay_gains.ki_shift;
    pay_gains_next.soft_shift = write_select[PAY_LOOP_INDEX] ? hwdata[27:24] : pay_gains.soft_shift;
    pay_gains_next.te_threshold = write_select[PAY_TE_INDEX] ? hwdata[23:0] : pay_gains.te_threshold;
    nco_freq_init_next = write_select[NCO_INIT_INDEX] ? hwdata : nco_freq_init;
    irq_enable_next = write_select[IRQ_ENABLE_INDEX] ? hwdata[1:0] : irq_enable;
  end

  // a renewal's event wins over a written 1
  assign irq_set = status_new ? {status.evt_error, status.evt_done} : 2'b00;
  assign irq_clear = write_select[IRQ_STATUS_INDEX] ? hwdata[1:0] : 2'b00;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  // configuration registers, one clock gate per register
  logic [8:0] group_clk;

  for (genvar i = 1; i <= 9; i++) begin : g_gate
    clock_gate u_gate (
      .clk         (hclk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gclk        (group_clk[i-1])
    );
  end

  always_ff @(posedge group_clk[CTRL_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= CFG_DEFAULT.enable;
    end else begin
      ctrl_enable <= hwdata[0];
    end
  end

  always_ff @(posedge group_clk[SCR_SEED_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      scr_seed <= CFG_DEFAULT.scr_seed;
    end else begin
      scr_seed <= hwdata[14:0];
    end
  end

  always_ff @(posedge group_clk[SPAN_PRE_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      span_pre <= CFG_DEFAULT.span_pre;
    end else begin
      span_pre <= hwdata[4:0];
    end
  end

  always_ff @(posedge group_clk[PHR_LOOP_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      phr_loop <= PHR_GAINS_DEFAULT[41:24];
    end else begin
      phr_loop <= loop_write;
    end
  end

  always_ff @(posedge group_clk[PAY_LOOP_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      pay_loop <= PAY_GAINS_DEFAULT[41:24];
    end else begin
      pay_loop <= loop_write;
    end
  end

  always_ff @(posedge group_clk[PHR_TE_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      phr_te_threshold <= PHR_GAINS_DEFAULT.te_threshold;
    end else begin
      phr_te_threshold <= hwdata[23:0];
    end
  end

  always_ff @(posedge group_clk[PAY_TE_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      pay_te_threshold <= PAY_GAINS_DEFAULT.te_threshold;
    end else begin
      pay_te_threshold <= hwdata[23:0];
    end
  end

  always_ff @(posedge group_clk[NCO_INIT_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      nco_freq_init <= CFG_DEFAULT.nco_freq_init;
    end else begin
      nco_freq_init <= hwdata;
    end
  end

  always_ff @(posedge group_clk[IRQ_ENABLE_INDEX-1] or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= hwdata[1:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq <= 1'b0;
      cfg_written <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
      cfg_written <= |write_select[NCO_INIT_INDEX:CTRL_INDEX];
    end
  end

  assign cfg = '{
    enable: ctrl_enable,
    scr_seed: scr_seed,
    span_pre: span_pre,
    phr: phr_gains,
    pay: pay_gains,
    nco_freq_init: nco_freq_init
  };

  // read data, registered in the address phase
  logic [31:0] read_value;

  always_comb begin
    case (int'(haddr[11:2]))
      ID_INDEX: read_value = BLOCK_ID;
      CTRL_INDEX: read_value = {31'd0, ctrl_enable_next};
      SCR_SEED_INDEX: read_value = {17'd0, scr_seed_next};
      SPAN_PRE_INDEX: read_value = {27'd0, span_pre_next};
      PHR_LOOP_INDEX: read_value = {4'd0, phr_gains_next.soft_shift, 3'd0, phr_gains_next.ki_shift,
                                    3'd0, phr_gains_next.kp_shift, 4'd0, phr_gains_next.pd_shift};
      PAY_LOOP_INDEX: read_value = {4'd0, pay_gains_next.soft_shift, 3'd0, pay_gains_next.ki_shift,
                                    3'd0, pay_gains_next.kp_shift, 4'd0, pay_gains_next.pd_shift};
      PHR_TE_INDEX: read_value = {8'd0, phr_gains_next.te_threshold};
      PAY_TE_INDEX: read_value = {8'd0, pay_gains_next.te_threshold};
      NCO_INIT_INDEX: read_value = nco_freq_init_next;
      IRQ_ENABLE_INDEX: read_value = {30'd0, irq_enable_next};
      IRQ_STATUS_INDEX: read_value = {30'd0, irq_status_next};
      STATUS_INDEX: read_value = {15'd0, status.busy, 1'b0, status.last_length, 5'd0, status.last_status};
      FRAME_COUNT_INDEX: read_value = {16'd0, status.frame_count};
      ERROR_COUNT_INDEX: read_value = {16'd0, status.error_count};
      SFD_IGNORED_INDEX: read_value = {16'd0, status.sfd_ignored};
      COMB_CYCLES_INDEX: read_value = status.comb_cycles;
      PAY_SYMBOLS_INDEX: read_value = status.pay_symbols;
      TIMING_STEPS_INDEX: read_value = {status.steps_late, status.steps_early};
      RS_COUNTS_INDEX: read_value = {status.rs_failed, status.rs_corrected};
      NCO_FREQ_INDEX: read_value = status.nco_freq;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= (transfer && !hwrite) ? read_value : 32'd0;
    end
  end

endmodule
