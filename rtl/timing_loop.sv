module timing_loop
  import hrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  loop_gains_t phr_gains,
  input  loop_gains_t pay_gains,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        met_valid,
  input  logic        met_ready,
  input  win_desc_t   met_desc,
  input  logic [25:0] early_i,
  input  logic [25:0] early_q,
  input  logic [25:0] late_i,
  input  logic [25:0] late_q,
  input  logic        dec_valid,
  input  logic        dec_pos,
  input  logic        dec_phr,
  output logic        te_valid,
  output logic        step_early,
  output logic        step_late,
  output logic [15:0] steps_early,
  output logic [15:0] steps_late
);

  function automatic logic [25:0] magnitude(input logic [25:0] value);
    return value[25] ? 26'(-value) : value;
  endfunction

  logic clear;

  assign clear = frame_start | frame_abort;

  // arm magnitudes at the metric transfer
  logic        arm_valid;
  logic        arm_cand;
  logic        arm_phr;
  logic [25:0] arm_ei;
  logic [25:0] arm_eq;
  logic [25:0] arm_li;
  logic [25:0] arm_lq;
  logic        arm_gclk;

  clock_gate u_gate_arm (
    .clk         (clk),
    .enable      (met_valid & met_ready),
    .test_enable (scan_en),
    .gclk        (arm_gclk)
  );

  always_ff @(posedge arm_gclk or negedge rst_n) begin
    if (!rst_n) begin
      arm_cand <= 1'b0;
      arm_phr  <= 1'b0;
      arm_ei   <= '0;
      arm_eq   <= '0;
      arm_li   <= '0;
      arm_lq   <= '0;
    end else begin
      arm_cand <= met_desc.cand;
      arm_phr  <= met_desc.phr;
      arm_ei   <= magnitude(early_i);
      arm_eq   <= magnitude(early_q);
      arm_li   <= magnitude(late_i);
      arm_lq   <= magnitude(late_q);
    end
  end

  // timing error of each candidate
  logic               te_ready;
  logic               te_cand;
  logic               te_phr;
  logic signed [27:0] te_value;
  logic               te_gclk;

  clock_gate u_gate_te (
    .clk         (clk),
    .enable      (arm_valid),
    .test_enable (scan_en),
    .gclk        (te_gclk)
  );

  always_ff @(posedge te_gclk or negedge rst_n) begin
    if (!rst_n) begin
      te_cand  <= 1'b0;
      te_phr   <= 1'b0;
      te_value <= '0;
    end else begin
      te_cand  <= arm_cand;
      te_phr   <= arm_phr;
      te_value <= $signed(28'(arm_ei) + 28'(arm_eq)) - $signed(28'(arm_li) + 28'(arm_lq));
    end
  end

  // accumulator outcome for each candidate, ready before the decision
  logic signed [31:0] accumulator;
  logic [31:0]        threshold;
  logic signed [31:0] te_wide;
  logic signed [31:0] sum_next;
  logic signed [32:0] over_test;
  logic signed [32:0] under_test;
  logic [1:0][31:0]   cand_sum;
  logic [1:0]         cand_early;
  logic [1:0]         cand_late;

  assign threshold = {8'd0, te_phr ? phr_gains.te_threshold : pay_gains.te_threshold};
  assign te_wide = 32'(te_value);
  assign sum_next = accumulator + te_wide;
  assign over_test = 33'(accumulator) + 33'(te_wide) + $signed({1'b1, ~threshold});
  assign under_test = 33'(accumulator) + 33'(te_wide) + $signed({1'b0, threshold});

  for (genvar c = 0; c < 2; c++) begin : g_cand
    logic        cand_gclk;
    logic [31:0] entry_sum;
    logic        entry_early;
    logic        entry_late;

    clock_gate u_gate_cand (
      .clk         (clk),
      .enable      (te_ready & (te_cand == c[0])),
      .test_enable (scan_en),
      .gclk        (cand_gclk)
    );

    always_ff @(posedge cand_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry_sum   <= '0;
        entry_early <= 1'b0;
        entry_late  <= 1'b0;
      end else begin
        entry_sum   <= sum_next;
        entry_early <= ~over_test[32];
        entry_late  <= under_test[32];
      end
    end

    assign cand_sum[c] = entry_sum;
    assign cand_early[c] = entry_early;
    assign cand_late[c] = entry_late;
  end

  // decision of the carrier loop picks the outcome
  logic pick_early;
  logic pick_late;

  assign pick_early = cand_early[dec_pos];
  assign pick_late = cand_late[dec_pos];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid  <= 1'b0;
      te_ready   <= 1'b0;
      te_valid   <= 1'b0;
      step_early <= 1'b0;
      step_late  <= 1'b0;
    end else if (clear) begin
      arm_valid  <= 1'b0;
      te_ready   <= 1'b0;
      te_valid   <= 1'b0;
      step_early <= 1'b0;
      step_late  <= 1'b0;
    end else begin
      arm_valid  <= met_valid & met_ready;
      te_ready   <= arm_valid;
      te_valid   <= dec_valid;
      step_early <= dec_valid & pick_early;
      step_late  <= dec_valid & pick_late;
    end
  end

  // accumulator, cleared at a frame start and at each step
  logic acc_gclk;

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (clear | dec_valid),
    .test_enable (scan_en),
    .gclk        (acc_gclk)
  );

  always_ff @(posedge acc_gclk or negedge rst_n) begin
    if (!rst_n)
      accumulator <= '0;
    else if (clear | pick_early | pick_late)
      accumulator <= '0;
    else
      accumulator <= $signed(cand_sum[dec_pos]);
  end

  // cumulative step counters
  logic early_gclk;
  logic late_gclk;

  clock_gate u_gate_early (
    .clk         (clk),
    .enable      (dec_valid & ~clear & pick_early),
    .test_enable (scan_en),
    .gclk        (early_gclk)
  );

  clock_gate u_gate_late (
    .clk         (clk),
    .enable      (dec_valid & ~clear & pick_late),
    .test_enable (scan_en),
    .gclk        (late_gclk)
  );

  always_ff @(posedge early_gclk or negedge rst_n) begin
    if (!rst_n)
      steps_early <= '0;
    else
      steps_early <= steps_early + 16'd1;
  end

  always_ff @(posedge late_gclk or negedge rst_n) begin
    if (!rst_n)
      steps_late <= '0;
    else
      steps_late <= steps_late + 16'd1;
  end

endmodule
