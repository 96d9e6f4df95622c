package sdm_pkg;

  localparam int CANDIDATES = 6;
  localparam int LANES = 16;

endpackage
