`timescale 1ns / 1ps

module scan_tb;

  logic       clk = 1'b0;
  logic [7:0] tile_scan_in = '0;
  logic [7:0] tile_scan_out;
  logic [7:0] top_scan_in = '0;
  logic [7:0] top_scan_out;

  sdm_tile tile (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out),
    .tile_id(4'd0),
    .ctl_valid(1'b0),
    .ctl_class(2'd0),
    .ctl_bank(1'b0),
    .ctl_acc(1'b0),
    .sym_data(32'd0),
    .dec_data(),
    .llr_data(),
    .ps_in_sum_a(32'd0),
    .ps_in_sum_a2(52'd0),
    .ps_in_sum_p2(52'd0),
    .ps_in_sum_d2(22'd0),
    .ps_in_sum_y2(36'd0),
    .ps_out_sum_a(),
    .ps_out_sum_a2(),
    .ps_out_sum_p2(),
    .ps_out_sum_d2(),
    .ps_out_sum_y2(),
    .ld_in_valid(1'b0),
    .ld_in_addr(5'd0),
    .ld_in_data(36'd0),
    .ld_out_valid(),
    .ld_out_addr(),
    .ld_out_data()
  );

  sinopia_sdm top (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(top_scan_in),
    .scan_out(top_scan_out),
    .sym_valid(1'b0),
    .sym_ovh(1'b0),
    .sym_sof(1'b0),
    .sym_data(512'd0),
    .dec_valid(),
    .dec_data(),
    .llr_valid(),
    .llr_resp(),
    .llr_data()
  );

  // 10 ns shift clock, with inputs changed and outputs sampled before each rising edge
  int cycles;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles");
      $fatal(1);
    end
    trace = $fopen("shift.txt", "w");
    if (trace == 0) begin
      $display("SCAN ERROR cannot write shift.txt");
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      tile_scan_in = 8'($urandom);
      top_scan_in = 8'($urandom);
      #5;
      $fwrite(trace, "%02h %02h %02h %02h\n", tile_scan_in, tile_scan_out, top_scan_in, top_scan_out);
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    $fclose(trace);
    $display("SCAN SIMULATED %0d cycles", cycles);
    $finish;
  end

endmodule
