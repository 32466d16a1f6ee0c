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

  // sat_10(value >>> shift) from a shifter that keeps only the ten result bits; every stage notes whether a
  // bit it drops above the window differs from the sign
  function automatic logic [9:0] shift_saturate(input logic [26:0] value, input logic [3:0] shift);
    logic [16:0] by8;
    logic [12:0] by4;
    logic [10:0] by2;
    logic [9:0]  by1;
    logic        over;
    by8 = shift[3] ? value[24:8] : value[16:0];
    over = shift[3] ? (value[25] ^ value[26]) : (|(value[25:17] ^ {9{value[26]}}));
    by4 = shift[2] ? by8[16:4] : by8[12:0];
    over = over | (~shift[2] & (|(by8[16:13] ^ {4{value[26]}})));
    by2 = shift[1] ? by4[12:2] : by4[10:0];
    over = over | (~shift[1] & (|(by4[12:11] ^ {2{value[26]}})));
    by1 = shift[0] ? by2[10:1] : by2[9:0];
    over = over | (~shift[0] & (by2[10] ^ value[26]));
    over = over | (by1[9] ^ value[26]) | (value[26] & (by1[8:0] == '0));
    if (over)
      return value[26] ? 10'h201 : 10'h1FF;
    return by1;
  endfunction

  // radix-4 Booth digit: {negative, twice, once}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    return {bits[2], (bits == 3'b011) | (bits == 3'b100), bits[1] ^ bits[0]};
  endfunction

  // factor times a Booth-coded operand, modulo 2^21; rows carry the sign-extension constant and the +1 of
  // the row below, and the top row takes the negated factor, so no carry is left over
  function automatic logic [20:0] product(input logic [9:0] factor, input logic [14:0] digits);
    logic [9:0]  negated;
    logic [20:0] sum;
    logic [2:0]  digit;
    logic [9:0]  pick;
    logic [10:0] row;
    logic        carry;
    negated = -factor;
    sum = '0;
    carry = 1'b0;
    for (int k = 0; k < 5; k++) begin
      digit = digits[3*k +: 3];
      if (k == 4) begin
        pick = digit[2] ? negated : factor;
        row = digit[1] ? {pick, 1'b0} : (digit[0] ? {pick[9], pick} : '0);
        sum = sum + (21'({2'b11, ~row[10], row[9:0], 1'b0, carry}) << 6);
      end else begin
        row = digit[1] ? {factor, 1'b0} : (digit[0] ? {factor[9], factor} : '0);
        row = row ^ {11{digit[2]}};
        if (k == 0)
          sum = sum + 21'({~row[10], row[10], row[10], row[9:0]});
        else
          sum = sum + (21'({1'b1, ~row[10], row[9:0], 1'b0, carry}) << (2 * k - 2));
      end
      carry = digit[2];
    end
    return sum;
  endfunction

  function automatic logic [14:0] booth_digits(input logic [9:0] value);
    logic [10:0] coded;
    coded = {value, 1'b0};
    for (int k = 0; k < 5; k++)
      booth_digits[3*k +: 3] = booth_digit(coded[2*k +: 3]);
  endfunction

  logic clear;
  logic take;

  assign clear = frame_start | frame_abort;
  assign take = met_valid & met_ready;

  // CIR references; they hold from fingers_valid to the end of the frame, because a selection starts only
  // between frames. The dead zone factors 20 c_on and 13 c_on_pay are formed on the multiply-accumulate in
  // the two cycles after frame_start, long before the first metric needs them.
  logic        phr_ref_valid;
  logic        pay_ref_valid;
  logic [2:0]  zone_step;
  logic [11:0] phr_ref_zone;
  logic [13:0] pay_ref_zone;
  logic        phr_zone_gclk;
  logic        pay_zone_gclk;

  assign phr_ref_valid = c_on[6];
  assign pay_ref_valid = c_on[6] & ($signed(c_on_pay) >= 10'sd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      zone_step <= '0;
    else
      zone_step <= {zone_step[1:0], frame_start};
  end

  clock_gate u_gate_phr_zone (
    .clk         (clk),
    .enable      (zone_step[1]),
    .test_enable (scan_en),
    .gclk        (phr_zone_gclk)
  );

  clock_gate u_gate_pay_zone (
    .clk         (clk),
    .enable      (zone_step[2]),
    .test_enable (scan_en),
    .gclk        (pay_zone_gclk)
  );

  // arms of the latest metric: on-time arm and early minus late
  logic [25:0] raw_on_i;
  logic [25:0] raw_on_q;
  logic [26:0] raw_diff_i;
  logic [26:0] raw_diff_q;
  logic        raw_cand;
  logic        raw_phr;
  logic        raw_usable;
  logic        raw_gclk;

  clock_gate u_gate_raw (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (raw_gclk)
  );

  // a payload burst whose two chips differ in sign gives no timing error
  always_ff @(posedge raw_gclk or negedge rst_n) begin
    if (!rst_n) begin
      raw_on_i   <= '0;
      raw_on_q   <= '0;
      raw_diff_i <= '0;
      raw_diff_q <= '0;
      raw_cand   <= 1'b0;
      raw_phr    <= 1'b0;
      raw_usable <= 1'b0;
    end else begin
      raw_on_i   <= ontime_i;
      raw_on_q   <= ontime_q;
      raw_diff_i <= 27'($signed(early_i)) - 27'($signed(late_i));
      raw_diff_q <= 27'($signed(early_q)) - 27'($signed(late_q));
      raw_cand   <= met_desc.cand;
      raw_phr    <= met_desc.phr;
      raw_usable <= met_desc.phr ? phr_ref_valid : (pay_ref_valid & (met_desc.signs[0] == met_desc.signs[1]));
    end
  end

  // terms of one candidate in five steps, a new candidate every third cycle at most:
  // start: o, stage 1: delta and q, stage 2: p and -16 q cd, stage 3: + 16 p c, stage 4: dead zone
  logic       pending;
  logic       start;
  logic [4:1] stage;
  logic [4:1] stage_cand;
  logic [3:1] stage_phr;
  logic [4:1] stage_usable;

  assign start = pending & ~stage[1] & ~stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      stage        <= '0;
      stage_cand   <= '0;
      stage_phr    <= '0;
      stage_usable <= '0;
    end else if (clear) begin
      pending      <= 1'b0;
      stage        <= '0;
      stage_cand   <= '0;
      stage_phr    <= '0;
      stage_usable <= '0;
    end else begin
      pending      <= take | (pending & ~start);
      stage        <= {stage[3:1], start};
      stage_cand   <= {stage_cand[3:1], raw_cand};
      stage_phr    <= {stage_phr[2:1], raw_phr};
      stage_usable <= {stage_usable[3:1], raw_usable};
    end
  end

  // the raw arms are read in the start cycle and the one after, so a metric must not arrive then
  always_ff @(posedge clk) begin
    if (!clear)
      assert (!(take && (pending || start)))
      else $error("timing loop: metric taken while the previous one was still being read");
  end

  // scaled arms: o in the start cycle, delta in stage 1; the dot product takes o, then delta, as its factor
  logic [3:0]      arm_shift;
  logic [9:0]      scaled_i;
  logic [9:0]      scaled_q;
  logic [1:0][14:0] on;
  logic [1:0][9:0] factor;
  logic            on_gclk;
  logic            factor_gclk;

  assign arm_shift = raw_phr ? phr_gains.pd_shift : pay_gains.pd_shift;
  assign scaled_i = shift_saturate(stage[1] ? raw_diff_i : {raw_on_i[25], raw_on_i}, arm_shift);
  assign scaled_q = shift_saturate(stage[1] ? raw_diff_q : {raw_on_q[25], raw_on_q}, arm_shift);

  clock_gate u_gate_on (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (on_gclk)
  );

  clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (start | stage[1]),
    .test_enable (scan_en),
    .gclk        (factor_gclk)
  );

  always_ff @(posedge on_gclk or negedge rst_n) begin
    if (!rst_n)
      on <= '0;
    else
      on <= {booth_digits(scaled_q), booth_digits(scaled_i)};
  end

  always_ff @(posedge factor_gclk or negedge rst_n) begin
    if (!rst_n)
      factor <= '0;
    else
      factor <= {scaled_q, scaled_i};
  end

  // q = o_I^2 + o_Q^2 in stage 1, p = delta_I o_I + delta_Q o_Q in stage 2
  logic [20:0] dot;
  logic [18:0] power;
  logic        power_gclk;

  assign dot = product(factor[0], on[0]) + product(factor[1], on[1]);

  clock_gate u_gate_power (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (scan_en),
    .gclk        (power_gclk)
  );

  always_ff @(posedge power_gclk or negedge rst_n) begin
    if (!rst_n)
      power <= '0;
    else
      power <= dot[18:0];
  end

  // one multiply-accumulate for the error terms: -16 q cd in stage 2, + 16 p c in stage 3 gives 16 err, and
  // stage 4 sets it against the dead zone, 20 q c_on or 13 q c_on_pay. Factor and Booth digits are
  // registered one stage ahead. The top digit of the 14-bit coefficient has no row above it for its +1: it
  // enters as the addend in stage 2, and it is zero in stages 3 and 4, whose coefficients are not negative
  // whenever the references are valid.
  logic [20:0]     mac_factor;
  logic [20:0]     mac_digits;
  logic [13:0]     coef_next;
  logic            coef_phr;
  logic [20:0]     digits_next;
  logic            operand_gclk;
  logic [33:0]     mac_addend;
  logic [33:0]     mac_sum;
  logic [33:0]     acc;
  logic            acc_gclk;

  assign coef_phr = zone_step[0] | (stage[1] & stage_phr[1]) | (stage[2] & stage_phr[2]) | (stage[3] & stage_phr[3]);

  // zone steps: 16 c_on times 20, then 16 c_on_pay times 13
  always_comb begin
    if (stage[1])
      coef_next = {coef_phr ? c_diff : c_diff_pay, 4'd0};
    else if (stage[2] | zone_step[0] | zone_step[1])
      coef_next = coef_phr ? {3'd0, c_on, 4'd0} : {c_on_pay, 4'd0};
    else
      coef_next = coef_phr ? {2'd0, phr_ref_zone} : pay_ref_zone;
  end

  always_comb begin
    logic [14:0] coded;
    coded = {coef_next, 1'b0};
    for (int k = 0; k < 7; k++)
      digits_next[3*k +: 3] = booth_digit(coded[2*k +: 3]) ^ {stage[1], 2'b00};
  end

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (stage[1] | stage[2] | stage[3] | zone_step[0] | zone_step[1]),
    .test_enable (scan_en),
    .gclk        (operand_gclk)
  );

  always_ff @(posedge operand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_factor <= '0;
      mac_digits <= '0;
    end else begin
      if (zone_step[0])
        mac_factor <= 21'd20;
      else if (zone_step[1])
        mac_factor <= 21'd13;
      else if (stage[3])
        mac_factor <= {2'd0, power};
      else
        mac_factor <= dot;
      mac_digits <= digits_next;
    end
  end

  // stage 2 starts from the top digit's +1, and stage 4 takes the complement of a positive 16 err
  assign mac_addend = (stage[2] | zone_step[1] | zone_step[2]) ? (34'(mac_digits[20]) << 12)
                                                                 : (acc ^ {34{stage[4] & ~acc[33]}});

  always_comb begin
    logic [21:0] row;
    mac_sum = mac_addend;
    for (int k = 0; k < 7; k++) begin
      row = mac_digits[3*k+1] ? {mac_factor, 1'b0} : (mac_digits[3*k] ? {mac_factor[20], mac_factor} : '0);
      row = row ^ {22{mac_digits[3*k+2]}};
      if (k == 0)
        mac_sum = mac_sum + 34'({~row[21], row[21], row[21], row[20:0]});
      else
        mac_sum = mac_sum + (34'({1'b1, ~row[21], row[20:0], 1'b0, mac_digits[3*k-1]}) << (2 * k - 2));
    end
  end

  clock_gate u_gate_acc_mac (
    .clk         (clk),
    .enable      (stage[2] | stage[3]),
    .test_enable (scan_en),
    .gclk        (acc_gclk)
  );

  always_ff @(posedge acc_gclk or negedge rst_n) begin
    if (!rst_n)
      acc <= '0;
    else
      acc <= mac_sum;
  end

  always_ff @(posedge phr_zone_gclk or negedge rst_n) begin
    if (!rst_n)
      phr_ref_zone <= '0;
    else
      phr_ref_zone <= mac_sum[15:4];
  end

  always_ff @(posedge pay_zone_gclk or negedge rst_n) begin
    if (!rst_n)
      pay_ref_zone <= '0;
    else
      pay_ref_zone <= mac_sum[17:4];
  end

  // te is the sign of 16 err where |16 err| passes the dead zone; the addend was 16 err when negative and
  // its complement otherwise, so the zone is passed at a sum below zero or below -1 respectively. The sum's
  // signs are kept per candidate and te is formed in the decision cycle, off the multiply-accumulate path.
  logic [1:0][1:0] te_cand;

  for (genvar c = 0; c < 2; c++) begin : g_cand
    logic cand_gclk;
    logic usable;
    logic negative;
    logic zone_negative;
    logic zone_low_ones;

    clock_gate u_gate_cand (
      .clk         (clk),
      .enable      (stage[4] & (stage_cand[4] == c[0])),
      .test_enable (scan_en),
      .gclk        (cand_gclk)
    );

    always_ff @(posedge cand_gclk or negedge rst_n) begin
      if (!rst_n) begin
        usable        <= 1'b0;
        negative      <= 1'b0;
        zone_negative <= 1'b0;
        zone_low_ones <= 1'b0;
      end else begin
        usable        <= stage_usable[4];
        negative      <= acc[33];
        zone_negative <= mac_sum[33];
        zone_low_ones <= &mac_sum[32:0];
      end
    end

    assign te_cand[c] = (usable & zone_negative & (negative | ~zone_low_ones)) ? {negative, 1'b1} : 2'b00;
  end

  // accumulator step for the decided candidate, once the decision and both errors are in. The accumulator
  // is kept as magnitude and sign; it never leaves -threshold to threshold, because it is cleared at every
  // step and at each segment, so a step is due exactly when it sits at the threshold and te moves it out.
  logic        dec_seen;
  logic        te_seen;
  logic        decide;
  logic        stepped;
  logic        last_phr;
  logic [1:0]  te_pick;
  logic [23:0] count;
  logic        count_neg;
  logic [23:0] base;
  logic        base_neg;
  logic        base_zero;
  logic [23:0] threshold;
  logic        at_limit;
  logic        toward_zero;
  logic [23:0] count_next;
  logic        over;
  logic        under;

  assign decide = dec_seen & te_seen;

  // the symbol after a step was combined at the old offset, so its error is dropped
  assign te_pick = stepped ? 2'b00 : te_cand[dec_pos];
  assign base = (last_phr & ~dec_phr) ? '0 : count;
  assign base_neg = count_neg & ~(last_phr & ~dec_phr);
  assign base_zero = (base == '0);
  assign threshold = dec_phr ? phr_gains.te_threshold : pay_gains.te_threshold;
  assign at_limit = (base == threshold);
  assign over = te_pick[0] & ~te_pick[1] & at_limit & (~base_neg | base_zero);
  assign under = te_pick[0] & te_pick[1] & at_limit & (base_neg | base_zero);
  assign toward_zero = ~base_zero & (te_pick[1] ^ base_neg);
  assign count_next = toward_zero ? base - 24'd1 : base + 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_seen   <= 1'b0;
      te_seen    <= 1'b0;
      stepped    <= 1'b0;
      last_phr   <= 1'b1;
      te_valid   <= 1'b0;
      step_early <= 1'b0;
      step_late  <= 1'b0;
    end else if (clear) begin
      dec_seen   <= 1'b0;
      te_seen    <= 1'b0;
      stepped    <= 1'b0;
      last_phr   <= 1'b1;
      te_valid   <= 1'b0;
      step_early <= 1'b0;
      step_late  <= 1'b0;
    end else begin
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
      else if (stage[4] & stage_cand[4])
        te_seen <= 1'b1;
    end
  end

  // accumulator, cleared at the start of each segment and after each step
  logic count_gclk;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (clear | decide),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      count_neg <= 1'b0;
    end else if (clear | over | under) begin
      count     <= '0;
      count_neg <= 1'b0;
    end else if (te_pick[0]) begin
      count     <= count_next;
      count_neg <= toward_zero ? base_neg : te_pick[1];
    end else begin
      count     <= base;
      count_neg <= base_neg;
    end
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
