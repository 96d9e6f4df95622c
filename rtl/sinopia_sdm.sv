module sinopia_sdm (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          sym_valid,
  input  logic          sym_ovh,
  input  logic          sym_sof,
  input  logic [511:0]  sym_data,
  output logic          dec_valid,
  output logic [191:0]  dec_data,
  output logic          llr_valid,
  output logic          llr_resp,
  output logic [1151:0] llr_data
);

  localparam int LANES = sdm_pkg::LANES;

  // control broadcast
  logic        tile_rst_n;
  logic        ctl_valid;
  logic [1:0]  ctl_class;
  logic        ctl_bank;
  logic        ctl_acc;
  logic [31:0] resp_data;

  // chains, index t is the input of tile t
  logic [LANES:0][31:0] ps_sum_a;
  logic [LANES:0][51:0] ps_sum_a2;
  logic [LANES:0][51:0] ps_sum_p2;
  logic [LANES:0][21:0] ps_sum_d2;
  logic [LANES:0][35:0] ps_sum_y2;
  // tile 15's load outputs are left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0]       ld_valid;
  logic [LANES:0][4:0]  ld_addr;
  logic [LANES:0][35:0] ld_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES:0][7:0]  scan_chain;
  logic [LANES-1:0][71:0] tile_llr;

  // partial sums enter at the north end; tile t drives index t, read by tile t-1
  assign ps_sum_a[LANES] = '0;
  assign ps_sum_a2[LANES] = '0;
  assign ps_sum_p2[LANES] = '0;
  assign ps_sum_d2[LANES] = '0;
  assign ps_sum_y2[LANES] = '0;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[LANES];

  sdm_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sym_valid(sym_valid),
    .sym_ovh(sym_ovh),
    .sym_sof(sym_sof),
    .sym_word(sym_data[31:0]),
    .tile_rst_n(tile_rst_n),
    .ctl_valid(ctl_valid),
    .ctl_class(ctl_class),
    .ctl_bank(ctl_bank),
    .ctl_acc(ctl_acc),
    .ps_sum_a(ps_sum_a[0]),
    .ps_sum_a2(ps_sum_a2[0]),
    .ps_sum_p2(ps_sum_p2[0]),
    .ps_sum_d2(ps_sum_d2[0]),
    .ps_sum_y2(ps_sum_y2[0]),
    .ld_valid(ld_valid[0]),
    .ld_addr(ld_addr[0]),
    .ld_data(ld_data[0]),
    .dec_valid(dec_valid),
    .llr_valid(llr_valid),
    .llr_resp(llr_resp),
    .resp_data(resp_data)
  );

  for (genvar t = 0; t < LANES; t++) begin : g_tile
    sdm_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n),
      .scan_en(scan_en),
      .tile_id(4'(t)),
      .ctl_valid(ctl_valid),
      .ctl_class(ctl_class),
      .ctl_bank(ctl_bank),
      .ctl_acc(ctl_acc),
      .sym_data(sym_data[32*t +: 32]),
      .dec_data(dec_data[12*t +: 12]),
      .llr_data(tile_llr[t]),
      .ps_in_sum_a(ps_sum_a[t+1]),
      .ps_in_sum_a2(ps_sum_a2[t+1]),
      .ps_in_sum_p2(ps_sum_p2[t+1]),
      .ps_in_sum_d2(ps_sum_d2[t+1]),
      .ps_in_sum_y2(ps_sum_y2[t+1]),
      .ps_out_sum_a(ps_sum_a[t]),
      .ps_out_sum_a2(ps_sum_a2[t]),
      .ps_out_sum_p2(ps_sum_p2[t]),
      .ps_out_sum_d2(ps_sum_d2[t]),
      .ps_out_sum_y2(ps_sum_y2[t]),
      .ld_in_valid(ld_valid[t]),
      .ld_in_addr(ld_addr[t]),
      .ld_in_data(ld_data[t]),
      .ld_out_valid(ld_valid[t+1]),
      .ld_out_addr(ld_addr[t+1]),
      .ld_out_data(ld_data[t+1]),
      .scan_in(scan_chain[t]),
      .scan_out(scan_chain[t+1])
    );
  end

  // responses share lane 0 with tile 0, whose llrs are zero in an overhead cycle
  assign llr_data[31:0] = llr_resp ? resp_data : tile_llr[0][31:0];
  assign llr_data[71:32] = tile_llr[0][71:32];

  for (genvar t = 1; t < LANES; t++) begin : g_llr
    assign llr_data[72*t +: 72] = tile_llr[t];
  end

endmodule
