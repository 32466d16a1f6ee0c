module gf64_inv (
  input  logic [5:0] value,
  output logic [5:0] inverse
);

  function automatic logic [5:0] multiply(logic [5:0] a, logic [5:0] b);
    logic [10:0] full;
    full = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        full = full ^ (11'(a) << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (full[i]) begin
        full = full ^ (11'b1000011 << (i - 6));
      end
    end
    return full[5:0];
  endfunction

  // zero maps to zero
  function automatic logic [63:0][5:0] inverse_table();
    logic [63:0][5:0] entries;
    entries = '0;
    for (int x = 1; x < 64; x++) begin
      for (int y = 1; y < 64; y++) begin
        if (multiply(6'(x), 6'(y)) == 6'd1) begin
          entries[x] = 6'(y);
        end
      end
    end
    return entries;
  endfunction

  localparam logic [63:0][5:0] INVERSE = inverse_table();

  assign inverse = INVERSE[value];

endmodule
