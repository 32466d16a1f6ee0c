module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n_in),
    .Q       (stage1)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (rst_n_in),
    .Q       (stage2)
  );

  // scan modes take the port reset directly
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
