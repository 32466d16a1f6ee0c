module views_top (
  input  core_clk,
  input  smp_clk,
  input  hclk,
  input  rst_n,
  input  sample_valid,
  input  sfd,
  input  byte_ready,
  output byte_valid,
  output overflow,
  output interrupt
);

  wire mac_valid;

  hrp_demod u_demod (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .hclk(hclk),
    .core_rst_n(rst_n),
    .smp_rst_n(rst_n),
    .hresetn(rst_n),
    .smp_valid(sample_valid),
    .cir_sfd(sfd),
    .mac_ready(byte_ready),
    .mac_valid(mac_valid),
    .smp_overflow(overflow),
    .irq(interrupt)
  );

  sg13g2_dfrbpq_1 u_valid_reg (
    .CLK(core_clk),
    .RESET_B(rst_n),
    .D(mac_valid),
    .Q(byte_valid)
  );

endmodule
