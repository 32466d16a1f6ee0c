module carrier_loop
  import hrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  loop_gains_t phr_gains,
  input  loop_gains_t pay_gains,
  input  logic [31:0] nco_freq_init,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        pay_drop,
  input  logic        met_valid,
  output logic        met_ready,
  input  win_desc_t   met_desc,
  input  logic [25:0] met_i,
  input  logic [25:0] met_q,
  output logic        dec_valid,
  output logic        dec_pos,
  output logic        dec_phr,
  output logic        dec_last,
  output logic [26:0] dec_d0,
  output logic [26:0] dec_d1,
  output logic [31:0] nco_freq_shown
);

  logic        take;
  logic        clear;
  logic [31:0] theta;
  logic [31:0] nco_freq;
  logic [7:0]  rot_cos;
  logic [7:0]  rot_sin;
  logic [7:0]  rot_nsin;
  logic        rot_ready;

  assign met_ready = rot_ready;
  assign take = met_valid & rot_ready;
  assign clear = frame_start | frame_abort;

  function automatic logic [34:0] booth_select(input logic [25:0] m, input logic [2:0] digit);
    logic [34:0] single;
    single = 35'($signed(m));
    case (digit)
      3'b001, 3'b010: booth_select = single;
      3'b011: booth_select = single << 1;
      3'b100: booth_select = ~(single << 1);
      3'b101, 3'b110: booth_select = ~single;
      default: booth_select = '0;
    endcase
  endfunction

  function automatic logic [34:0] booth_negate(input logic [2:0] digit);
    logic negate;
    negate = digit[2] & ~(digit[1] & digit[0]);
    return {34'd0, negate};
  endfunction

  // radix-4 Booth rows of m * w, with the +1 of a negated row in the empty low bits of the next row
  function automatic logic [3:0][34:0] booth_rows(input logic [25:0] m, input logic [7:0] w);
    logic [2:0] digit0;
    logic [2:0] digit1;
    logic [2:0] digit2;
    logic [2:0] digit3;
    digit0 = {w[1:0], 1'b0};
    digit1 = w[3:1];
    digit2 = w[5:3];
    digit3 = w[7:5];
    booth_rows[0] = booth_select(m, digit0);
    booth_rows[1] = (booth_select(m, digit1) << 2) | booth_negate(digit0);
    booth_rows[2] = (booth_select(m, digit2) << 4) | (booth_negate(digit1) << 2);
    booth_rows[3] = (booth_select(m, digit3) << 6) | (booth_negate(digit2) << 4);
  endfunction

  function automatic logic booth_last(input logic [7:0] w);
    return w[7] & ~(w[6] & w[5]);
  endfunction

  function automatic logic [1:0][34:0] csa(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    csa[0] = a ^ b ^ c;
    csa[1] = {(a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]), 1'b0};
  endfunction

  // m_a * w_a + m_b * w_b as a sum and a carry row
  function automatic logic [1:0][34:0] product_sum(input logic [25:0] m_a, input logic [7:0] w_a,
                                                   input logic [25:0] m_b, input logic [7:0] w_b);
    logic [8:0][34:0] rows;
    logic [5:0][34:0] level1;
    logic [3:0][34:0] level2;
    logic [2:0][34:0] level3;
    logic             last_a;
    logic             last_b;
    rows[3:0] = booth_rows(m_a, w_a);
    rows[7:4] = booth_rows(m_b, w_b);
    last_a = booth_last(w_a);
    last_b = booth_last(w_b);
    rows[8] = {27'd0, last_a & last_b, last_a ^ last_b, 6'd0};
    level1[1:0] = csa(rows[0], rows[1], rows[2]);
    level1[3:2] = csa(rows[3], rows[4], rows[5]);
    level1[5:4] = csa(rows[6], rows[7], rows[8]);
    level2[1:0] = csa(level1[0], level1[1], level1[2]);
    level2[3:2] = csa(level1[3], level1[4], level1[5]);
    level3[1:0] = csa(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    product_sum = csa(level3[0], level3[1], level3[2]);
  endfunction

  // derotation products in carry-save form
  logic             prod_valid;
  logic             prod_cand;
  logic             prod_phr;
  logic             prod_last;
  logic [1:0][34:0] prod_i;
  logic [1:0][34:0] prod_q;
  logic             prod_gclk;

  clock_gate u_gate_prod (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (prod_gclk)
  );

  always_ff @(posedge prod_gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_cand <= 1'b0;
      prod_phr  <= 1'b0;
      prod_last <= 1'b0;
      prod_i    <= '0;
      prod_q    <= '0;
    end else begin
      prod_cand <= met_desc.cand;
      prod_phr  <= met_desc.phr;
      prod_last <= met_desc.last;
      prod_i    <= product_sum(met_i, rot_cos, met_q, rot_sin);
      prod_q    <= product_sum(met_q, rot_cos, met_i, rot_nsin);
    end
  end

  // derotated metric
  logic               rot_valid;
  logic               rot_cand;
  logic               rot_phr;
  logic               rot_last;
  logic signed [26:0] rot_i;
  logic signed [26:0] rot_q;
  logic [34:0]        sum_i;
  logic [34:0]        sum_q;
  logic               rot_gclk;

  assign sum_i = prod_i[0] + prod_i[1];
  assign sum_q = prod_q[0] + prod_q[1];

  clock_gate u_gate_rot (
    .clk         (clk),
    .enable      (prod_valid),
    .test_enable (scan_en),
    .gclk        (rot_gclk)
  );

  always_ff @(posedge rot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rot_cand <= 1'b0;
      rot_phr  <= 1'b0;
      rot_last <= 1'b0;
      rot_i    <= '0;
      rot_q    <= '0;
    end else begin
      rot_cand <= prod_cand;
      rot_phr  <= prod_phr;
      rot_last <= prod_last;
      rot_i    <= sum_i[33:7];
      rot_q    <= sum_q[33:7];
    end
  end

  // candidate 0 held for the decision
  logic signed [27:0] rot_q_signed;
  logic [26:0]        abs0;
  logic signed [27:0] err0;
  logic               cand0_gclk;

  assign rot_q_signed = rot_i[26] ? -28'(rot_q) : 28'(rot_q);

  clock_gate u_gate_cand0 (
    .clk         (clk),
    .enable      (rot_valid & ~rot_cand),
    .test_enable (scan_en),
    .gclk        (cand0_gclk)
  );

  always_ff @(posedge cand0_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_d0 <= '0;
      abs0   <= '0;
      err0   <= '0;
    end else begin
      dec_d0 <= rot_i;
      abs0   <= rot_i[26] ? 27'(-rot_i) : 27'(rot_i);
      err0   <= rot_q_signed;
    end
  end

  // decision on candidate 1: |D1_I| > |D0_I| without forming |D1_I|, and the gains of its segment
  logic signed [28:0] above_pos;
  logic signed [28:0] above_neg;
  logic               pos_next;
  logic signed [27:0] err1;
  logic [3:0]         pd_shift;
  logic [4:0]         kp_shift;
  logic [4:0]         ki_shift;
  logic               cand1_gclk;

  assign above_pos = 29'(rot_i) + $signed({2'b11, ~abs0});
  assign above_neg = 29'(rot_i) + $signed({2'b00, abs0});
  assign pos_next = rot_i[26] ? above_neg[28] : ~above_pos[28];

  clock_gate u_gate_cand1 (
    .clk         (clk),
    .enable      (rot_valid & rot_cand),
    .test_enable (scan_en),
    .gclk        (cand1_gclk)
  );

  always_ff @(posedge cand1_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_d1   <= '0;
      dec_pos  <= 1'b0;
      dec_phr  <= 1'b0;
      dec_last <= 1'b0;
      err1     <= '0;
      pd_shift <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
    end else begin
      dec_d1   <= rot_i;
      dec_pos  <= pos_next;
      dec_phr  <= rot_phr;
      dec_last <= rot_last;
      err1     <= rot_q_signed;
      pd_shift <= rot_phr ? phr_gains.pd_shift : pay_gains.pd_shift;
      kp_shift <= rot_phr ? phr_gains.kp_shift : pay_gains.kp_shift;
      ki_shift <= rot_phr ? phr_gains.ki_shift : pay_gains.ki_shift;
    end
  end

  // phase error and loop base
  logic signed [27:0] err_sel;
  logic signed [27:0] err_shifted;
  logic signed [11:0] err_sat;
  logic [31:0]        err_wide;
  logic [31:0]        theta_step;
  logic [31:0]        freq_step;
  logic [31:0]        theta_base;
  logic               err_valid;
  logic               err_gclk;

  assign err_sel = dec_pos ? err1 : err0;
  assign err_shifted = err_sel >>> pd_shift;

  always_comb begin
    if (err_shifted > 28'sd2047)
      err_sat = 12'sd2047;
    else if (err_shifted < -28'sd2047)
      err_sat = -12'sd2047;
    else
      err_sat = err_shifted[11:0];
  end

  clock_gate u_gate_err (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gclk        (err_gclk)
  );

  assign err_wide = 32'(err_sat);

  always_ff @(posedge err_gclk or negedge rst_n) begin
    if (!rst_n) begin
      theta_step <= '0;
      freq_step  <= '0;
      theta_base <= '0;
    end else begin
      theta_step <= err_wide << kp_shift;
      freq_step  <= err_wide << ki_shift;
      theta_base <= theta + (dec_phr ? {nco_freq[22:0], 9'd0} : {nco_freq[25:0], 6'd0});
    end
  end

  // NCO update
  logic nco_gclk;

  clock_gate u_gate_nco (
    .clk         (clk),
    .enable      (frame_start | err_valid),
    .test_enable (scan_en),
    .gclk        (nco_gclk)
  );

  always_ff @(posedge nco_gclk or negedge rst_n) begin
    if (!rst_n) begin
      theta    <= '0;
      nco_freq <= '0;
    end else if (frame_start) begin
      theta    <= '0;
      nco_freq <= nco_freq_init;
    end else begin
      theta    <= theta_base + theta_step;
      nco_freq <= nco_freq + freq_step;
    end
  end

  // a frame that ends before its PHR is accepted shows the frequency before its first payload update, from
  // the cycle after the frame end, which is the status snapshot's first chance to carry it; a payload update
  // still in flight at the end is copied first, so the shown value never changes after the end. The loop's own
  // register is left alone, off its one-cycle update path.
  logic        pay_seen;
  logic        dropped;
  logic [31:0] phr_freq;
  logic        phr_gclk;

  clock_gate u_gate_phr_freq (
    .clk         (clk),
    .enable      (err_valid & ~dec_phr & ~pay_seen),
    .test_enable (scan_en),
    .gclk        (phr_gclk)
  );

  always_ff @(posedge phr_gclk or negedge rst_n) begin
    if (!rst_n)
      phr_freq <= '0;
    else
      phr_freq <= nco_freq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_seen <= 1'b0;
      dropped  <= 1'b0;
    end else if (frame_start) begin
      pay_seen <= 1'b0;
      dropped  <= 1'b0;
    end else begin
      if (err_valid & ~dec_phr)
        pay_seen <= 1'b1;
      if (pay_drop)
        dropped <= 1'b1;
    end
  end

  assign nco_freq_shown = (dropped & pay_seen) ? phr_freq : nco_freq;

  // rotation table for the next symbol
  logic       rot_load;
  logic [7:0] table_cos;
  logic [7:0] table_sin;
  logic       table_gclk;

  nco_table u_table (
    .phase     (theta[31:24]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (rot_load),
    .test_enable (scan_en),
    .gclk        (table_gclk)
  );

  always_ff @(posedge table_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rot_cos  <= '0;
      rot_sin  <= '0;
      rot_nsin <= '0;
    end else begin
      rot_cos  <= table_cos;
      rot_sin  <= table_sin;
      rot_nsin <= -table_sin;
    end
  end

  // stage valids and metric back-pressure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      rot_valid  <= 1'b0;
      dec_valid  <= 1'b0;
      err_valid  <= 1'b0;
      rot_load   <= 1'b0;
      rot_ready  <= 1'b0;
    end else if (clear) begin
      prod_valid <= 1'b0;
      rot_valid  <= 1'b0;
      dec_valid  <= 1'b0;
      err_valid  <= 1'b0;
      rot_load   <= frame_start;
      rot_ready  <= 1'b0;
    end else begin
      prod_valid <= take;
      rot_valid  <= prod_valid;
      dec_valid  <= rot_valid & rot_cand;
      err_valid  <= dec_valid;
      rot_load   <= err_valid;
      if (take & met_desc.cand)
        rot_ready <= 1'b0;
      else if (rot_load)
        rot_ready <= 1'b1;
    end
  end

  // loop latency, from the later candidate's metric to the new theta
  logic       close_wait;
  logic [4:0] close_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_wait   <= 1'b0;
      close_cycles <= '0;
    end else if (clear | err_valid) begin
      close_wait   <= 1'b0;
      close_cycles <= '0;
    end else if (close_wait) begin
      close_cycles <= close_cycles + 5'd1;
    end else if (met_valid & met_desc.cand) begin
      close_wait   <= 1'b1;
      close_cycles <= 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid && !clear)
      assert (close_wait && close_cycles <= 5'd6)
      else $error("carrier loop closed in %0d cycles, limit 7", close_cycles + 5'd1);
  end

endmodule
