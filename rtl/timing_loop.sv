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
  input  logic        pay_open,
  input  logic        pay_commit,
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

  // 3:2 compressor on 34-bit rows: sum and carry
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
  endfunction

  logic clear;
  logic take;

  assign clear = frame_start | frame_abort;
  assign take = met_valid & met_ready;

  // CIR references; they hold from fingers_valid to the end of the frame, because a selection starts only
  // between frames. The dead zone factors (20 or 12 c_on, 13 c_on_pay) and the weights of c_diff are taken in
  // the cycle after frame_start.
  logic        phr_ref_valid;
  logic        pay_ref_valid;
  logic        zone_load;
  logic [11:0] phr_on;
  logic [13:0] pay_on;
  logic [11:0] phr_ref_zone;
  logic [13:0] pay_ref_zone;
  logic        zone_gclk;

  assign phr_ref_valid = c_on[6];
  assign pay_ref_valid = c_on[6] & ($signed(c_on_pay) >= 10'sd16);
  assign phr_on = 12'(c_on);
  assign pay_on = 14'($signed(c_on_pay));

  // c_diff at half weight where the taps around finger 0 look like one path off the sample grid:
  // 4 |c_diff| < 3 c_on in the PHR, 4 |c_diff_pay| < 2 c_on_pay in the payload, and < 3 c_on_pay once the
  // frame has stepped
  logic [9:0]  phr_diff_size;
  logic [9:0]  pay_diff_size;
  logic [11:0] phr_diff_4;
  logic [11:0] pay_diff_4;
  logic [11:0] phr_on_3;
  logic [11:0] pay_on_1;
  logic [11:0] pay_on_2;
  logic [11:0] pay_on_3;
  logic        phr_half_next;
  logic        phr_half;
  logic        pay_half;
  logic        pay_half_stepped;

  assign phr_diff_size = c_diff[9] ? 10'(-c_diff) : c_diff;
  assign pay_diff_size = c_diff_pay[9] ? 10'(-c_diff_pay) : c_diff_pay;
  assign phr_diff_4 = {phr_diff_size, 2'b00};
  assign pay_diff_4 = {pay_diff_size, 2'b00};
  assign phr_on_3 = (phr_on << 1) + phr_on;
  assign pay_on_1 = c_on_pay[9] ? '0 : 12'(c_on_pay);
  assign pay_on_2 = pay_on_1 << 1;
  assign pay_on_3 = pay_on_2 + pay_on_1;
  assign phr_half_next = phr_diff_4 < phr_on_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      zone_load <= 1'b0;
    else
      zone_load <= frame_start;
  end

  clock_gate u_gate_zone (
    .clk         (clk),
    .enable      (zone_load),
    .test_enable (scan_en),
    .gclk        (zone_gclk)
  );

  always_ff @(posedge zone_gclk or negedge rst_n) begin
    if (!rst_n) begin
      phr_ref_zone     <= '0;
      pay_ref_zone     <= '0;
      phr_half         <= 1'b0;
      pay_half         <= 1'b0;
      pay_half_stepped <= 1'b0;
    end else begin
      phr_ref_zone     <= phr_half_next ? (phr_on << 3) + (phr_on << 2) : (phr_on << 4) + (phr_on << 2);
      pay_ref_zone     <= (pay_on << 3) + (pay_on << 2) + pay_on;
      phr_half         <= phr_half_next;
      pay_half         <= pay_diff_4 < pay_on_2;
      pay_half_stepped <= pay_diff_4 < pay_on_3;
    end
  end

  // arms of the latest metric: early minus late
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
      raw_diff_i <= '0;
      raw_diff_q <= '0;
      raw_cand   <= 1'b0;
      raw_phr    <= 1'b0;
      raw_usable <= 1'b0;
    end else begin
      raw_diff_i <= 27'($signed(early_i)) - 27'($signed(late_i));
      raw_diff_q <= 27'($signed(early_q)) - 27'($signed(late_q));
      raw_cand   <= met_desc.cand;
      raw_phr    <= met_desc.phr;
      raw_usable <= met_desc.phr ? phr_ref_valid : (pay_ref_valid & (met_desc.signs[0] == met_desc.signs[1]));
    end
  end

  // terms of one candidate in six steps, a new candidate every third cycle at most:
  // transfer: o, start: delta and q, stage 1: p and -16 q cd, stage 2: + 16 p c, stage 3: 16 err and q times
  // the zone factor, stage 4: dead zone
  logic       pending;
  logic       start;
  logic [4:1] stage;
  logic [4:1] stage_cand;
  logic [2:1] stage_phr;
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
      stage_phr    <= {stage_phr[1], raw_phr};
      stage_usable <= {stage_usable[3:1], raw_usable};
    end
  end

  // the arms are read up to the start cycle and the o digits in the cycle after it, so the next metric
  // may arrive from that cycle on
  always_ff @(posedge clk) begin
    if (!clear)
      assert (!(take && (pending || start)))
      else $error("timing loop: metric taken while the previous one was still being read");
  end

  // scaled arms: o at the transfer, delta in the start cycle; the dot product takes o, then delta, as its
  // factor
  logic [3:0]       on_shift;
  logic [3:0]       diff_shift;
  logic [9:0]       on_scaled_i;
  logic [9:0]       on_scaled_q;
  logic [9:0]       diff_scaled_i;
  logic [9:0]       diff_scaled_q;
  logic [1:0][14:0] on;
  logic [1:0][9:0]  factor;
  logic             factor_gclk;

  assign on_shift = met_desc.phr ? phr_gains.pd_shift : pay_gains.pd_shift;
  assign on_scaled_i = shift_saturate({ontime_i[25], ontime_i}, on_shift);
  assign on_scaled_q = shift_saturate({ontime_q[25], ontime_q}, on_shift);
  assign diff_shift = raw_phr ? phr_gains.pd_shift : pay_gains.pd_shift;
  assign diff_scaled_i = shift_saturate(raw_diff_i, diff_shift);
  assign diff_scaled_q = shift_saturate(raw_diff_q, diff_shift);

  clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (take | start),
    .test_enable (scan_en),
    .gclk        (factor_gclk)
  );

  always_ff @(posedge raw_gclk or negedge rst_n) begin
    if (!rst_n)
      on <= '0;
    else
      on <= {booth_digits(on_scaled_q), booth_digits(on_scaled_i)};
  end

  always_ff @(posedge factor_gclk or negedge rst_n) begin
    if (!rst_n)
      factor <= '0;
    else if (start)
      factor <= {diff_scaled_q, diff_scaled_i};
    else
      factor <= {on_scaled_q, on_scaled_i};
  end

  // q = o_I^2 + o_Q^2 in the start cycle, p = delta_I o_I + delta_Q o_Q in stage 1
  logic [20:0] dot;
  logic [18:0] power;
  logic        power_gclk;

  assign dot = product(factor[0], on[0]) + product(factor[1], on[1]);

  clock_gate u_gate_power (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (power_gclk)
  );

  always_ff @(posedge power_gclk or negedge rst_n) begin
    if (!rst_n)
      power <= '0;
    else
      power <= dot[18:0];
  end

  // one multiply-accumulate for the error terms: -16 q cd (-8 q cd at half weight) in stage 1, + 16 p c in
  // stage 2 gives 16 err in carry-save form, stage 3 resolves it and forms q times the zone factor, 20 or 12
  // c_on or 13 c_on_pay, and stage 4 sets 16 err against that dead zone. Factor and Booth digits are registered
  // one stage ahead. The top digit of the 14-bit coefficient has no row above it for its +1: it enters as the
  // addend in stage 1, and it is zero in stages 2 and 3, whose coefficients are not negative whenever the
  // references are valid.
  logic [20:0]      mac_factor;
  logic [20:0]      mac_digits;
  logic [13:0]      coef_next;
  logic             coef_phr;
  logic [20:0]      digits_next;
  logic             operand_gclk;
  logic [1:0][33:0] mac_addend;
  logic [1:0][33:0] mac_tree;
  logic [1:0][33:0] mac_save;
  logic             save_gclk;
  logic [1:0][33:0] zone_rows_neg;
  logic [1:0][33:0] zone_rows_pos;
  logic [33:0]      zone_sum_neg;
  logic [33:0]      zone_sum_pos;
  logic             zone_ones_neg;
  logic             zone_ones_pos;
  logic [33:0]      mac_sum;
  logic [33:0]      acc;
  logic             acc_gclk;

  logic       frame_stepped;
  logic       half_weight;
  logic [9:0] diff_ref;

  assign coef_phr = (start & raw_phr) | (stage[1] & stage_phr[1]) | (stage[2] & stage_phr[2]);
  assign half_weight = raw_phr ? phr_half : (pay_half | (pay_half_stepped & frame_stepped));
  assign diff_ref = raw_phr ? c_diff : c_diff_pay;

  always_comb begin
    if (start)
      coef_next = half_weight ? {diff_ref[9], diff_ref, 3'd0} : {diff_ref, 4'd0};
    else if (stage[1])
      coef_next = coef_phr ? {3'd0, c_on, 4'd0} : {c_on_pay, 4'd0};
    else
      coef_next = coef_phr ? {2'd0, phr_ref_zone} : pay_ref_zone;
  end

  always_comb begin
    logic [14:0] coded;
    coded = {coef_next, 1'b0};
    for (int k = 0; k < 7; k++)
      digits_next[3*k +: 3] = booth_digit(coded[2*k +: 3]) ^ {start, 2'b00};
  end

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (start | stage[1] | stage[2]),
    .test_enable (scan_en),
    .gclk        (operand_gclk)
  );

  always_ff @(posedge operand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_factor <= '0;
      mac_digits <= '0;
    end else begin
      if (stage[2])
        mac_factor <= {2'd0, power};
      else
        mac_factor <= dot;
      mac_digits <= digits_next;
    end
  end

  // stage 1 starts from the top digit's +1, stage 2 from the carry-save 16 q cd, stage 3 from zero
  always_comb begin
    mac_addend = '0;
    if (stage[1])
      mac_addend[0] = 34'(mac_digits[20]) << 12;
    else if (stage[2])
      mac_addend = mac_save;
  end

  // Booth rows and addends reduced to two rows by 3:2 compressors, four levels deep
  always_comb begin
    logic [21:0]      row;
    logic [8:0][33:0] level0;
    logic [5:0][33:0] level1;
    logic [3:0][33:0] level2;
    logic [2:0][33:0] level3;
    for (int k = 0; k < 7; k++) begin
      row = mac_digits[3*k+1] ? {mac_factor, 1'b0} : (mac_digits[3*k] ? {mac_factor[20], mac_factor} : '0);
      row = row ^ {22{mac_digits[3*k+2]}};
      if (k == 0)
        level0[k] = 34'({~row[21], row[21], row[21], row[20:0]});
      else
        level0[k] = 34'({1'b1, ~row[21], row[20:0], 1'b0, mac_digits[3*k-1]}) << (2 * k - 2);
    end
    level0[7] = mac_addend[0];
    level0[8] = mac_addend[1];
    level1[1:0] = compress(level0[0], level0[1], level0[2]);
    level1[3:2] = compress(level0[3], level0[4], level0[5]);
    level1[5:4] = compress(level0[6], level0[7], level0[8]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    mac_tree = compress(level3[0], level3[1], level3[2]);
  end

  clock_gate u_gate_save (
    .clk         (clk),
    .enable      (stage[1] | stage[2] | stage[3]),
    .test_enable (scan_en),
    .gclk        (save_gclk)
  );

  always_ff @(posedge save_gclk or negedge rst_n) begin
    if (!rst_n)
      mac_save <= '0;
    else
      mac_save <= mac_tree;
  end

  // Stage 3 adds the carry-save rows into 16 err. Stage 4 adds 16 err when it is negative and its complement
  // otherwise to the zone rows; both sums are formed and the sign of acc picks one, to keep the complement off
  // the carry chain.
  assign mac_sum = mac_save[0] + mac_save[1];
  assign zone_rows_neg = compress(acc, mac_save[0], mac_save[1]);
  assign zone_rows_pos = compress(~acc, mac_save[0], mac_save[1]);
  assign zone_sum_neg = zone_rows_neg[0] + zone_rows_neg[1];
  assign zone_sum_pos = zone_rows_pos[0] + zone_rows_pos[1];
  assign zone_ones_neg = &(zone_rows_neg[0] ^ zone_rows_neg[1]);
  assign zone_ones_pos = &(zone_rows_pos[0] ^ zone_rows_pos[1]);

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(stage[3] && stage[4]))
      else $error("timing loop: stages 3 and 4 in one cycle");
  end

  clock_gate u_gate_acc_mac (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gclk        (acc_gclk)
  );

  always_ff @(posedge acc_gclk or negedge rst_n) begin
    if (!rst_n)
      acc <= '0;
    else
      acc <= mac_sum;
  end

  // te is the sign of 16 err where |16 err| passes the dead zone; the addend was 16 err when negative and
  // its complement otherwise, so the zone is passed at a sum below zero or below -1 respectively. The sum's
  // signs are kept per candidate and te is formed in the decision cycle, off the multiply-accumulate path.
  // A sum of -1 is taken from the carry-save rows without the carry chain: two rows add to all ones exactly
  // when they differ in every bit.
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
        zone_negative <= acc[33] ? zone_sum_neg[33] : zone_sum_pos[33];
        zone_low_ones <= acc[33] ? zone_ones_neg : zone_ones_pos;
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
  logic        boundary;
  logic [23:0] count_up;
  logic [23:0] count_down;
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

  // the segment change reaches only the last selects, so the count's own arithmetic does not wait for dec_phr
  assign boundary = last_phr & ~dec_phr;
  assign count_up = count + 24'd1;
  assign count_down = count - 24'd1;
  assign base = boundary ? '0 : count;
  assign base_neg = count_neg & ~boundary;
  assign base_zero = boundary | (count == '0);
  assign threshold = dec_phr ? phr_gains.te_threshold : pay_gains.te_threshold;
  assign at_limit = boundary ? (threshold == '0) : (count == threshold);
  assign over = te_pick[0] & ~te_pick[1] & at_limit & (~base_neg | base_zero);
  assign under = te_pick[0] & te_pick[1] & at_limit & (base_neg | base_zero);
  assign toward_zero = ~base_zero & (te_pick[1] ^ base_neg);
  assign count_next = boundary ? 24'd1 : (toward_zero ? count_down : count_up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_seen      <= 1'b0;
      te_seen       <= 1'b0;
      stepped       <= 1'b0;
      last_phr      <= 1'b1;
      te_valid      <= 1'b0;
      step_early    <= 1'b0;
      step_late     <= 1'b0;
      frame_stepped <= 1'b0;
    end else if (clear) begin
      dec_seen      <= 1'b0;
      te_seen       <= 1'b0;
      stepped       <= 1'b0;
      last_phr      <= 1'b1;
      te_valid      <= 1'b0;
      step_early    <= 1'b0;
      step_late     <= 1'b0;
      frame_stepped <= 1'b0;
    end else begin
      te_valid   <= decide;
      step_early <= decide & over;
      step_late  <= decide & under;
      if (decide) begin
        stepped  <= over | under;
        last_phr <= dec_phr;
      end
      if (decide & (over | under))
        frame_stepped <= 1'b1;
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

  // cumulative step counters; payload steps before the PHR is accepted are held apart
  logic        early_now;
  logic        late_now;
  logic        held_now;
  logic [4:0]  early_held;
  logic [4:0]  late_held;
  logic [4:0]  early_held_next;
  logic [4:0]  late_held_next;
  logic [15:0] early_base;
  logic [15:0] late_base;
  logic        early_gclk;
  logic        late_gclk;
  logic        held_gclk;

  assign early_now = decide & ~clear & over;
  assign late_now  = decide & ~clear & under;
  assign held_now  = ~dec_phr & ~pay_open;
  assign early_held_next = early_held + 5'(early_now);
  assign late_held_next  = late_held + 5'(late_now);

  // sums formed from registers alone; the step decided in this cycle only selects the one with its carry
  assign early_base = steps_early + 16'(pay_commit ? early_held : 5'd0);
  assign late_base  = steps_late + 16'(pay_commit ? late_held : 5'd0);

  clock_gate u_gate_early (
    .clk         (clk),
    .enable      ((early_now & ~held_now) | pay_commit),
    .test_enable (scan_en),
    .gclk        (early_gclk)
  );

  clock_gate u_gate_late (
    .clk         (clk),
    .enable      ((late_now & ~held_now) | pay_commit),
    .test_enable (scan_en),
    .gclk        (late_gclk)
  );

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (((early_now | late_now) & held_now) | pay_commit | frame_start),
    .test_enable (scan_en),
    .gclk        (held_gclk)
  );

  always_ff @(posedge early_gclk or negedge rst_n) begin
    if (!rst_n)
      steps_early <= '0;
    else
      steps_early <= early_now ? early_base + 16'd1 : early_base;
  end

  always_ff @(posedge late_gclk or negedge rst_n) begin
    if (!rst_n)
      steps_late <= '0;
    else
      steps_late <= late_now ? late_base + 16'd1 : late_base;
  end

  always_ff @(posedge held_gclk or negedge rst_n) begin
    if (!rst_n) begin
      early_held <= '0;
      late_held  <= '0;
    end else if (frame_start | pay_commit) begin
      early_held <= '0;
      late_held  <= '0;
    end else begin
      early_held <= early_held_next;
      late_held  <= late_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && held_now && !pay_commit)
      assert (!(early_now && (early_held == '1)) && !(late_now && (late_held == '1)))
      else $error("timing loop: held step count wraps before the PHR is accepted");
  end

endmodule
