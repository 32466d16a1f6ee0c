module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__dfrtp_1 u_stage1 (
      .CLK     (clk),
      .D       (d[i]),
      .RESET_B (rst_n),
      .Q       (stage1[i])
    );

    sky130_fd_sc_hd__dfrtp_1 u_stage2 (
      .CLK     (clk),
      .D       (stage1[i]),
      .RESET_B (rst_n),
      .Q       (q[i])
    );
  end

endmodule
