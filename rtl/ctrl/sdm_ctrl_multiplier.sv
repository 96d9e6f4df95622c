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
  logic        high_half;
  logic [39:0] factor;
  logic [40:0] upper;
  logic [11:0] lower;
  logic [39:0] addend;
  logic [20:0] low_sum;
  logic        low_carry;
  logic [21:0] next_low;
  logic [20:0] next_high;
  logic        product_clk;

  // each multiplier bit takes two cycles, the low 21 bits of the sum first and the rest with their carry next
  assign addend = lower[0] ? factor : 40'd0;
  assign next_low = {1'b0, upper[20:0]} + {1'b0, addend[20:0]};
  assign next_high = {1'b0, upper[40:21]} + {2'b00, addend[39:21]} + 21'(low_carry);
  assign product = {upper[35:0], lower};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
      high_half <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      high_half <= 1'b0;
    end else if (busy) begin
      high_half <= !high_half;
      if (high_half) begin
        busy <= step != 4'd11;
        step <= step + 4'd1;
      end
    end
  end

  sdm_clock_gate u_product_gate (
    .clk(clk),
    .enable(start || busy || reset),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // shift and add
  always_ff @(posedge product_clk) begin
    if (reset) begin
      factor <= '0;
      upper <= '0;
      lower <= '0;
      low_sum <= '0;
      low_carry <= 1'b0;
    end else if (start) begin
      factor <= multiplicand;
      upper <= '0;
      lower <= multiplier;
    end else if (!high_half) begin
      {low_carry, low_sum} <= next_low;
    end else begin
      upper <= {next_high, low_sum[20:1]};
      lower <= {low_sum[0], lower[11:1]};
    end
  end

endmodule
