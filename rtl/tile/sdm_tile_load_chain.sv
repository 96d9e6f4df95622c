module sdm_tile_load_chain (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_addr,
  input  logic [35:0] in_data,
  output logic        out_valid,
  output logic [4:0]  out_addr,
  output logic [35:0] out_data
);

  logic word_clk;

  sdm_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_addr <= in_addr;
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    out_valid <= in_valid & ~reset;
  end

endmodule
