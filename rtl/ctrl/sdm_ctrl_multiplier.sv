module sdm_ctrl_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] multiplicand,
  input  logic [11:0] multiplier,
  output logic        busy,
  output logic [47:0] product
);

  logic [3:0]  step;
  logic [39:0] factor;
  logic [40:0] upper;
  logic [11:0] lower;
  logic [41:0] partial;
  logic        product_clk;

  assign partial = {1'b0, upper} + (lower[0] ? {2'b00, factor} : 42'd0);
  assign product = {upper[35:0], lower};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 4'd11;
      step <= step + 4'd1;
    end
  end

  sdm_clock_gate u_product_gate (
    .clk(clk),
    .enable(start || busy || reset),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // shift and add, one multiplier bit per cycle
  always_ff @(posedge product_clk) begin
    if (reset) begin
      factor <= '0;
      upper <= '0;
      lower <= '0;
    end else if (start) begin
      factor <= multiplicand;
      upper <= '0;
      lower <= multiplier;
    end else begin
      upper <= partial[41:1];
      lower <= {partial[0], lower[11:1]};
    end
  end

endmodule
