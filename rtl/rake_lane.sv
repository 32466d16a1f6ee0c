module rake_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run,
  input  logic [15:0]        sample,
  input  logic signed [7:0]  weight_i,
  input  logic signed [7:0]  weight_q,
  output logic signed [16:0] term_re,
  output logic signed [16:0] term_im
);

  logic x_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      x_run <= 1'b0;
    else
      x_run <= run;
  end

  // crossbar register; the weight arrives with it, selected after the register
  logic signed [7:0] x_ri;
  logic signed [7:0] x_rq;
  logic              x_clk;

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_ri <= '0;
      x_rq <= '0;
    end else begin
      x_ri <= sample[7:0];
      x_rq <= sample[15:8];
    end
  end

  // conj(w) r in one stage: re = wi ri + wq rq, im = wi rq - wq ri
  logic term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (x_run),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_re <= dot(weight_i, x_ri, weight_q, x_rq, 1'b0);
      term_im <= dot(weight_i, x_rq, weight_q, x_ri, 1'b1);
    end
  end

  // w r + v s (or w r - v s with flip) from radix-4 Booth rows of the
  // weights. Each row's sign bit is inverted so that no row needs sign
  // extension, and the starting constant takes the inversions back out.
  function automatic logic [16:0] dot(input logic [7:0] w, input logic [7:0] r, input logic [7:0] v,
                                      input logic [7:0] s, input logic flip);
    logic [8:0]  digits;
    logic [9:0]  single;
    logic [9:0]  pick;
    logic [2:0]  code;
    logic        neg;
    logic [16:0] sum;
    sum = 17'h0_ac00;
    for (int p = 0; p < 2; p++) begin
      digits = (p == 0) ? {w, 1'b0} : {v, 1'b0};
      single = (p == 0) ? 10'($signed(r)) : 10'($signed(s));
      for (int i = 0; i < 4; i++) begin
        code = digits[2*i +: 3];
        pick = ((code == 3'b011) || (code == 3'b100)) ? (single << 1) : single;
        if ((code == 3'b000) || (code == 3'b111))
          pick = '0;
        neg = code[2] && (code != 3'b111);
        if (p == 1)
          neg = neg ^ (flip && (code != 3'b000) && (code != 3'b111));
        if (neg)
          pick = ~pick;
        sum = sum + (17'({!pick[9], pick[8:0]}) << (2 * i)) + (17'(neg) << (2 * i));
      end
    end
    return sum;
  endfunction

endmodule
