module symbol_metric (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        phr_shift,
  input  logic [3:0]        pay_shift,
  input  logic              frame_abort,
  input  logic              dec_valid,
  input  logic              dec_pos,
  input  logic              dec_phr,
  input  logic              dec_last,
  input  logic [26:0]       dec_d0,
  input  logic [26:0]       dec_d1,
  output logic              soft_valid,
  output logic signed [7:0] soft_pos,
  output logic signed [7:0] soft_pol,
  output logic              soft_phr,
  output logic              soft_last
);

  function automatic logic signed [7:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd127)
      saturate = 8'sd127;
    else if (value < -28'sd127)
      saturate = -8'sd127;
    else
      saturate = value[7:0];
  endfunction

  // magnitudes and negated decided metric
  logic               mag_valid;
  logic               mag_phr;
  logic               mag_last;
  logic [26:0]        mag0;
  logic [26:0]        mag1;
  logic signed [27:0] mag_pol;
  logic signed [26:0] decided;

  assign decided = dec_pos ? $signed(dec_d1) : $signed(dec_d0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag0    <= '0;
      mag1    <= '0;
      mag_pol <= '0;
    end else begin
      mag0    <= dec_d0[26] ? 27'(-dec_d0) : dec_d0;
      mag1    <= dec_d1[26] ? 27'(-dec_d1) : dec_d1;
      mag_pol <= -28'(decided);
    end
  end

  // position metric
  logic               metric_valid;
  logic               metric_phr;
  logic               metric_last;
  logic signed [27:0] metric_pos;
  logic signed [27:0] metric_pol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_pos <= '0;
      metric_pol <= '0;
    end else begin
      metric_pos <= $signed({1'b0, mag1}) - $signed({1'b0, mag0});
      metric_pol <= mag_pol;
    end
  end

  // soft values
  logic [3:0] shift;

  assign shift = metric_phr ? phr_shift : pay_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_pos <= '0;
      soft_pol <= '0;
    end else begin
      soft_pos <= saturate(metric_pos >>> shift);
      soft_pol <= saturate(metric_pol >>> shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid    <= 1'b0;
      mag_phr      <= 1'b0;
      mag_last     <= 1'b0;
      metric_valid <= 1'b0;
      metric_phr   <= 1'b0;
      metric_last  <= 1'b0;
      soft_valid   <= 1'b0;
      soft_phr     <= 1'b0;
      soft_last    <= 1'b0;
    end else if (frame_abort) begin
      mag_valid    <= 1'b0;
      metric_valid <= 1'b0;
      soft_valid   <= 1'b0;
    end else begin
      mag_valid    <= dec_valid;
      mag_phr      <= dec_phr;
      mag_last     <= dec_last;
      metric_valid <= mag_valid;
      metric_phr   <= mag_phr;
      metric_last  <= mag_last;
      soft_valid   <= metric_valid;
      soft_phr     <= metric_phr;
      soft_last    <= metric_last;
    end
  end

endmodule
