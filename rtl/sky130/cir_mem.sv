module cir_mem (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;

  // reads and writes on the read-write port, the read port unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // The macro drives its read data from the falling edge after a read until
  // just past the next rising edge, which is where this bare register takes it.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
