package hrp_kit_pkg;

  localparam int LANES = 6;

endpackage
