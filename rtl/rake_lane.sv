module rake_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run,
  input  logic               negate,
  input  logic [15:0]        sample,
  input  logic [7:0]         weight_i,
  input  logic [7:0]         weight_q,
  output logic signed [16:0] term_re,
  output logic signed [16:0] term_im
);

  // radix-4 Booth digits of a weight: magnitude one, magnitude two, negative
  typedef struct packed {
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] neg;
  } digits_t;

  logic x_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      x_run <= 1'b0;
    else
      x_run <= run;
  end

  // crossbar register, with the weights already recoded; the chip sign
  // flips every digit, so the products come out signed
  logic [7:0] x_ri;
  logic [7:0] x_rq;
  digits_t    x_wi;
  digits_t    x_wq;
  logic       x_clk;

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
      x_wi <= '0;
      x_wq <= '0;
    end else begin
      x_ri <= sample[7:0];
      x_rq <= sample[15:8];
      x_wi <= booth(weight_i, negate);
      x_wq <= booth(weight_q, negate);
    end
  end

  // im takes wq with the opposite sign
  digits_t x_wq_im;

  assign x_wq_im.one = x_wq.one;
  assign x_wq_im.two = x_wq.two;
  assign x_wq_im.neg = (x_wq.one | x_wq.two) & ~x_wq.neg;

  // +/- conj(w) r in one stage: re = wi ri + wq rq, im = wi rq - wq ri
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
      term_re <= dot(x_wi, x_ri, x_wq, x_rq);
      term_im <= dot(x_wi, x_rq, x_wq_im, x_ri);
    end
  end

  function automatic digits_t booth(input logic [7:0] w, input logic flip);
    logic [8:0] bits;
    logic [2:0] code;
    bits = {w, 1'b0};
    for (int i = 0; i < 4; i++) begin
      code        = bits[2*i +: 3];
      booth.one[i] = code[0] ^ code[1];
      booth.two[i] = (code == 3'b011) || (code == 3'b100);
      booth.neg[i] = (code[2] ^ flip) && (code != 3'b000) && (code != 3'b111);
    end
  endfunction

  // w r + v s from the Booth rows; each row's sign bit is inverted so that no
  // row needs sign extension, and the starting constant takes that back out
  function automatic logic [16:0] dot(input digits_t w, input logic [7:0] r, input digits_t v,
                                      input logic [7:0] s);
    digits_t     digits;
    logic [9:0]  single;
    logic [9:0]  pick;
    logic [16:0] sum;
    sum = 17'h0_ac00;
    for (int p = 0; p < 2; p++) begin
      digits = (p == 0) ? w : v;
      single = (p == 0) ? 10'($signed(r)) : 10'($signed(s));
      for (int i = 0; i < 4; i++) begin
        pick = ({10{digits.one[i]}} & single) | ({10{digits.two[i]}} & (single << 1));
        pick = pick ^ {10{digits.neg[i]}};
        sum  = sum + (17'({!pick[9], pick[8:0]}) << (2 * i)) + (17'(digits.neg[i]) << (2 * i));
      end
    end
    return sum;
  endfunction

endmodule
