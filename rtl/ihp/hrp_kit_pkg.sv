package hrp_kit_pkg;

  localparam int LANES = 4;

endpackage
