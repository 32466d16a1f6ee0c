module timing_loop
  import hrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  loop_gains_t phr_gains,
  input  loop_gains_t pay_gains,
  input  logic [6:0]  c_on,
  input  logic [9:0]  c_diff,
  input  logic [9:0]  c_on_pay,
  input  logic [9:0]  c_diff_pay,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        met_valid,
  input  logic        met_ready,
  input  win_desc_t   met_desc,
  input  logic [25:0] early_i,
  input  logic [25:0] early_q,
  input  logic [25:0] late_i,
  input  logic [25:0] late_q,
  input  logic [25:0] ontime_i,
  input  logic [25:0] ontime_q,
  input  logic        dec_valid,
  input  logic        dec_pos,
  input  logic        dec_phr,
  output logic        te_valid,
  output logic        step_early,
  output logic        step_late,
  output logic [15:0] steps_early,
  output logic [15:0] steps_late
);

  // sat_10 of a scaled arm, with the range taken from the bits above the result
  function automatic logic signed [9:0] saturate(input logic signed [26:0] value);
    logic in_range;
    in_range = (value[26:9] == '0) | (value[26:9] == '1);
    if (in_range && value[9:0] != 10'h200)
      saturate = value[9:0];
    else if (value[26])
      saturate = -10'sd511;
    else
      saturate = 10'sd511;
  endfunction

  logic clear;
  logic take;

  assign clear = frame_start | frame_abort;
  assign take = met_valid & met_ready;

  // scaled arms at the metric transfer
  logic [3:0]        arm_shift;
  logic              arm_valid;
  logic              arm_cand;
  logic              arm_phr;
  logic              arm_skip;
  logic signed [9:0] on_i;
  logic signed [9:0] on_q;
  logic signed [9:0] delta_i;
  logic signed [9:0] delta_q;
  logic              arm_gclk;

  assign arm_shift = met_desc.phr ? phr_gains.pd_shift : pay_gains.pd_shift;

  clock_gate u_gate_arm (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (arm_gclk)
  );

  // a payload burst whose two chips differ in sign gives no timing error
  always_ff @(posedge arm_gclk or negedge rst_n) begin
    if (!rst_n) begin
      arm_cand <= 1'b0;
      arm_phr  <= 1'b0;
      arm_skip <= 1'b0;
      on_i     <= '0;
      on_q     <= '0;
      delta_i  <= '0;
      delta_q  <= '0;
    end else begin
      arm_cand <= met_desc.cand;
      arm_phr  <= met_desc.phr;
      arm_skip <= ~met_desc.phr & (met_desc.signs[0] ^ met_desc.signs[1]);
      on_i     <= saturate(27'($signed(ontime_i)) >>> arm_shift);
      on_q     <= saturate(27'($signed(ontime_q)) >>> arm_shift);
      delta_i  <= saturate(($signed(27'($signed(early_i))) - $signed(27'($signed(late_i)))) >>> arm_shift);
      delta_q  <= saturate(($signed(27'($signed(early_q))) - $signed(27'($signed(late_q)))) >>> arm_shift);
    end
  end

  // CIR references held for the frame, with the dead zone factors 20 c_on and 13 c_on_pay
  logic signed [9:0]  phr_ref_on;
  logic signed [9:0]  phr_ref_diff;
  logic signed [13:0] phr_ref_zone;
  logic               phr_ref_valid;
  logic signed [9:0]  pay_ref_on;
  logic signed [9:0]  pay_ref_diff;
  logic signed [13:0] pay_ref_zone;
  logic               pay_ref_valid;
  logic               zone_gclk;

  clock_gate u_gate_zone (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gclk        (zone_gclk)
  );

  always_ff @(posedge zone_gclk or negedge rst_n) begin
    if (!rst_n) begin
      phr_ref_on    <= '0;
      phr_ref_diff  <= '0;
      phr_ref_zone  <= '0;
      phr_ref_valid <= 1'b0;
      pay_ref_on    <= '0;
      pay_ref_diff  <= '0;
      pay_ref_zone  <= '0;
      pay_ref_valid <= 1'b0;
    end else begin
      phr_ref_on    <= $signed({3'd0, c_on});
      phr_ref_diff  <= c_diff;
      phr_ref_zone  <= $signed(14'({c_on, 4'd0}) + 14'({c_on, 2'd0}));
      phr_ref_valid <= c_on[6];
      pay_ref_on    <= c_on_pay;
      pay_ref_diff  <= c_diff_pay;
      pay_ref_zone  <= ($signed(14'($signed(c_on_pay))) <<< 3) + ($signed(14'($signed(c_on_pay))) <<< 2)
                       + $signed(14'($signed(c_on_pay)));
      pay_ref_valid <= c_on[6] & ($signed(c_on_pay) >= 10'sd16);
    end
  end

  // projection on the on-time arm and its power, and the references of the candidate's segment
  logic               proj_valid;
  logic               proj_cand;
  logic               proj_usable;
  logic signed [20:0] proj;
  logic [18:0]        power;
  logic signed [9:0]  proj_ref_on;
  logic signed [9:0]  proj_ref_diff;
  logic signed [13:0] proj_ref_zone;
  logic               proj_gclk;

  clock_gate u_gate_proj (
    .clk         (clk),
    .enable      (arm_valid),
    .test_enable (scan_en),
    .gclk        (proj_gclk)
  );

  always_ff @(posedge proj_gclk or negedge rst_n) begin
    if (!rst_n) begin
      proj_cand     <= 1'b0;
      proj_usable   <= 1'b0;
      proj          <= '0;
      power         <= '0;
      proj_ref_on   <= '0;
      proj_ref_diff <= '0;
      proj_ref_zone <= '0;
    end else begin
      proj_cand     <= arm_cand;
      proj_usable   <= ~arm_skip & (arm_phr ? phr_ref_valid : pay_ref_valid);
      proj          <= 21'(delta_i * on_i) + 21'(delta_q * on_q);
      power         <= 19'(on_i * on_i) + 19'(on_q * on_q);
      proj_ref_on   <= arm_phr ? phr_ref_on : pay_ref_on;
      proj_ref_diff <= arm_phr ? phr_ref_diff : pay_ref_diff;
      proj_ref_zone <= arm_phr ? phr_ref_zone : pay_ref_zone;
    end
  end

  // error and dead zone terms
  logic               ref_valid;
  logic               ref_cand;
  logic               ref_usable;
  logic signed [31:0] ref_on;
  logic signed [31:0] ref_diff;
  logic signed [32:0] ref_zone;
  logic               ref_gclk;

  clock_gate u_gate_ref (
    .clk         (clk),
    .enable      (proj_valid),
    .test_enable (scan_en),
    .gclk        (ref_gclk)
  );

  always_ff @(posedge ref_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_cand   <= 1'b0;
      ref_usable <= 1'b0;
      ref_on     <= '0;
      ref_diff   <= '0;
      ref_zone   <= '0;
    end else begin
      ref_cand   <= proj_cand;
      ref_usable <= proj_usable;
      ref_on     <= 32'(proj) * 32'(proj_ref_on);
      ref_diff   <= $signed({13'd0, power}) * 32'(proj_ref_diff);
      ref_zone   <= $signed({14'd0, power}) * 33'(proj_ref_zone);
    end
  end

  // sign of the error outside the dead zone
  logic signed [32:0] err;
  logic signed [32:0] limit;
  logic signed [32:0] err_above;
  logic signed [32:0] err_below;
  logic [1:0]         te_next;

  assign err = 33'(ref_on) - 33'(ref_diff);
  assign limit = ref_zone >>> 4;
  assign err_above = err - limit;
  assign err_below = err + limit;

  always_comb begin
    if (!ref_usable)
      te_next = 2'b00;
    else if (!err_above[32] && err_above != 0)
      te_next = 2'b01;
    else if (err_below[32])
      te_next = 2'b11;
    else
      te_next = 2'b00;
  end

  logic [1:0][1:0] te_cand;

  for (genvar c = 0; c < 2; c++) begin : g_cand
    logic       cand_gclk;
    logic [1:0] entry_te;

    clock_gate u_gate_cand (
      .clk         (clk),
      .enable      (ref_valid & (ref_cand == c[0])),
      .test_enable (scan_en),
      .gclk        (cand_gclk)
    );

    always_ff @(posedge cand_gclk or negedge rst_n) begin
      if (!rst_n)
        entry_te <= '0;
      else
        entry_te <= te_next;
    end

    assign te_cand[c] = entry_te;
  end

  // accumulator step for the decided candidate, once the decision and both errors are in
  logic               dec_seen;
  logic               te_seen;
  logic               decide;
  logic               stepped;
  logic               last_phr;
  logic [1:0]         te_pick;
  logic signed [24:0] accumulator;
  logic signed [24:0] acc_base;
  logic signed [24:0] sum_next;
  logic signed [24:0] threshold;
  logic               over;
  logic               under;

  assign decide = dec_seen & te_seen;

  // the symbol after a step was combined at the old offset, so its error is dropped
  assign te_pick = stepped ? 2'b00 : te_cand[dec_pos];
  assign acc_base = (last_phr & ~dec_phr) ? '0 : accumulator;
  assign sum_next = acc_base + 25'($signed(te_pick));
  assign threshold = $signed({1'b0, dec_phr ? phr_gains.te_threshold : pay_gains.te_threshold});
  assign over = sum_next > threshold;
  assign under = sum_next < -threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid  <= 1'b0;
      proj_valid <= 1'b0;
      ref_valid  <= 1'b0;
      dec_seen   <= 1'b0;
      te_seen    <= 1'b0;
      stepped    <= 1'b0;
      last_phr   <= 1'b1;
      te_valid   <= 1'b0;
      step_early <= 1'b0;
      step_late  <= 1'b0;
    end else if (clear) begin
      arm_valid  <= 1'b0;
      proj_valid <= 1'b0;
      ref_valid  <= 1'b0;
      dec_seen   <= 1'b0;
      te_seen    <= 1'b0;
      stepped    <= 1'b0;
      last_phr   <= 1'b1;
      te_valid   <= 1'b0;
      step_early <= 1'b0;
      step_late  <= 1'b0;
    end else begin
      arm_valid  <= take;
      proj_valid <= arm_valid;
      ref_valid  <= proj_valid;
      te_valid   <= decide;
      step_early <= decide & over;
      step_late  <= decide & under;
      if (decide) begin
        stepped  <= over | under;
        last_phr <= dec_phr;
      end
      if (decide)
        dec_seen <= 1'b0;
      else if (dec_valid)
        dec_seen <= 1'b1;
      if (decide)
        te_seen <= 1'b0;
      else if (ref_valid & ref_cand)
        te_seen <= 1'b1;
    end
  end

  // accumulator, cleared at the start of each segment and after each step
  logic acc_gclk;

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (clear | decide),
    .test_enable (scan_en),
    .gclk        (acc_gclk)
  );

  always_ff @(posedge acc_gclk or negedge rst_n) begin
    if (!rst_n)
      accumulator <= '0;
    else if (clear | over | under)
      accumulator <= '0;
    else
      accumulator <= sum_next;
  end

  // cumulative step counters
  logic early_gclk;
  logic late_gclk;

  clock_gate u_gate_early (
    .clk         (clk),
    .enable      (decide & ~clear & over),
    .test_enable (scan_en),
    .gclk        (early_gclk)
  );

  clock_gate u_gate_late (
    .clk         (clk),
    .enable      (decide & ~clear & under),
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
