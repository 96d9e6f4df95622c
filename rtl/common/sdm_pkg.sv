package sdm_pkg;

  localparam int CANDIDATES = 4;
  localparam int LANES = 16;

endpackage
