module viterbi (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frame_abort,
  input  logic              soft_valid,
  input  logic signed [7:0] soft_pos,
  input  logic signed [7:0] soft_pol,
  input  logic              soft_phr,
  input  logic              soft_last,
  output logic              bit_valid,
  output logic              bit_data,
  output logic              bit_phr,
  output logic              bit_last
);

  localparam logic signed [15:0] METRIC_START = -16'sd4096;

  // branch metrics, indexed by {p, q}
  logic              branch_valid;
  logic              branch_phr;
  logic              branch_last;
  logic signed [8:0] branch [4];
  logic signed [8:0] pos_wide;
  logic signed [8:0] pol_wide;
  logic              branch_clk;

  assign pos_wide = 9'(soft_pos);
  assign pol_wide = 9'(soft_pol);

  clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (soft_valid),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch[0] <= '0;
      branch[1] <= '0;
      branch[2] <= '0;
      branch[3] <= '0;
    end else begin
      branch[0] <= -pos_wide - pol_wide;
      branch[1] <= -pos_wide + pol_wide;
      branch[2] <= pos_wide - pol_wide;
      branch[3] <= pos_wide + pol_wide;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_phr <= 1'b0;
      branch_last <= 1'b0;
    end else begin
      branch_valid <= soft_valid & ~frame_abort;
      if (soft_valid) begin
        branch_phr <= soft_phr;
        branch_last <= soft_last;
      end
    end
  end

  // add, compare, select
  logic signed [15:0] metric [4];
  logic signed [15:0] acs_next [4];
  logic [3:0]         choice;
  logic signed [15:0] acs_metric [4];
  logic [15:0]        survivor [4];
  logic               acs_valid;
  logic               acs_phr;
  logic               acs_last;
  logic               acs_clk;

  // predecessor 2c + x of state 2b + c sends p = b ^ c ^ x and q = b ^ x
  logic signed [15:0] sum_zero [4];
  logic signed [15:0] sum_one [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sum_zero[s] = metric[{s[0], 1'b0}] + 16'(branch[{s[1] ^ s[0], s[1]}]);
      sum_one[s] = metric[{s[0], 1'b1}] + 16'(branch[{~(s[1] ^ s[0]), ~s[1]}]);
      choice[s] = sum_one[s] > sum_zero[s];
      acs_next[s] = choice[s] ? sum_one[s] : sum_zero[s];
    end
  end

  clock_gate u_acs_gate (
    .clk         (clk),
    .enable      (branch_valid),
    .test_enable (scan_en),
    .gclk        (acs_clk)
  );

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        acs_metric[s] <= '0;
        survivor[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        acs_metric[s] <= acs_next[s];
        survivor[s] <= {survivor[{s[0], choice[s]}][14:0], s[1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
      acs_phr <= 1'b0;
      acs_last <= 1'b0;
    end else begin
      acs_valid <= branch_valid & ~frame_abort;
      if (branch_valid) begin
        acs_phr <= branch_phr;
        acs_last <= branch_last;
      end
    end
  end

  // normalize to state 0
  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (acs_valid | frame_abort),
    .test_enable (scan_en),
    .gclk        (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric[0] <= '0;
      metric[1] <= METRIC_START;
      metric[2] <= METRIC_START;
      metric[3] <= METRIC_START;
    end else if (frame_abort || acs_last) begin
      metric[0] <= '0;
      metric[1] <= METRIC_START;
      metric[2] <= METRIC_START;
      metric[3] <= METRIC_START;
    end else begin
      for (int s = 0; s < 4; s++) begin
        metric[s] <= acs_metric[s] - acs_metric[0];
      end
    end
  end

  // best state, lowest number on a tie
  logic [3:0] best;
  logic       not_less_01;
  logic       not_less_02;
  logic       not_less_03;
  logic       not_less_12;
  logic       not_less_13;
  logic       not_less_23;
  logic       best_bit;

  assign not_less_01 = acs_metric[0] >= acs_metric[1];
  assign not_less_02 = acs_metric[0] >= acs_metric[2];
  assign not_less_03 = acs_metric[0] >= acs_metric[3];
  assign not_less_12 = acs_metric[1] >= acs_metric[2];
  assign not_less_13 = acs_metric[1] >= acs_metric[3];
  assign not_less_23 = acs_metric[2] >= acs_metric[3];

  assign best[0] = not_less_01 & not_less_02 & not_less_03;
  assign best[1] = ~not_less_01 & not_less_12 & not_less_13;
  assign best[2] = ~not_less_02 & ~not_less_12 & not_less_23;
  assign best[3] = ~not_less_03 & ~not_less_13 & ~not_less_23;

  assign best_bit = |(best & {survivor[3][15], survivor[2][15], survivor[1][15], survivor[0][15]});

  // symbols seen in the segment, up to 15
  logic [3:0] depth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
    end else if (frame_abort) begin
      depth <= '0;
    end else if (acs_valid) begin
      if (acs_last) begin
        depth <= '0;
      end else if (depth != 4'd15) begin
        depth <= depth + 4'd1;
      end
    end
  end

  // end of segment flush from state 0
  logic [12:0] flush_bits;
  logic [3:0]  flush_count;
  logic        flush_phr;
  logic        flush_clk;
  logic        flush_load;

  assign flush_load = acs_valid & acs_last;

  clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_load | (flush_count != 4'd0)),
    .test_enable (scan_en),
    .gclk        (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_bits <= '0;
    end else if (flush_load) begin
      flush_bits <= survivor[0][14:2];
    end else begin
      flush_bits <= {flush_bits[11:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      flush_phr <= 1'b0;
    end else if (frame_abort) begin
      flush_count <= '0;
    end else if (flush_load) begin
      flush_count <= 4'd13;
      flush_phr <= acs_phr;
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  // decided bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_data <= 1'b0;
      bit_phr <= 1'b0;
      bit_last <= 1'b0;
    end else if (frame_abort) begin
      bit_valid <= 1'b0;
      bit_last <= 1'b0;
    end else if (flush_count != 4'd0) begin
      bit_valid <= 1'b1;
      bit_data <= flush_bits[12];
      bit_phr <= flush_phr;
      bit_last <= flush_count == 4'd1;
    end else begin
      bit_valid <= acs_valid & (depth == 4'd15);
      bit_data <= best_bit;
      bit_phr <= acs_phr;
      bit_last <= 1'b0;
    end
  end

  // one symbol every second cycle at most
  assert property (@(posedge clk) !(soft_valid && branch_valid))
    else $error("viterbi: soft inputs in consecutive cycles");

  assert property (@(posedge clk) !(flush_count != 4'd0 && acs_valid && depth == 4'd15))
    else $error("viterbi: decided bit during a flush");

endmodule
