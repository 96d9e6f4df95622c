module sdm_ctrl_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  width,
  input  logic [47:0] dividend,
  input  logic [47:0] divisor,
  output logic        busy,
  output logic [39:0] quotient
);

  localparam logic [1:0] WIDTH_6 = 2'd0;
  localparam logic [1:0] WIDTH_12 = 2'd1;

  // quotient bits: 6 for a weight, 12 for a gain, 40 otherwise
  logic [1:0] kept_width;
  logic [5:0] bits;

  always_comb begin
    case (kept_width)
      WIDTH_6: bits = 6'd6;
      WIDTH_12: bits = 6'd12;
      default: bits = 6'd40;
    endcase
  end

  // the dividend register is loaded with the start, so it is taken a cycle later
  // the dividend bits above the quotient form the first partial remainder
  // the first trial compares them unshifted with the divisor, so that a quotient too wide saturates
  logic [47:0] first_remainder;
  logic [39:0] first_low;

  always_comb begin
    case (kept_width)
      WIDTH_6: begin
        first_remainder = dividend >> 6;
        first_low = {dividend[5:0], 34'd0};
      end
      WIDTH_12: begin
        first_remainder = dividend >> 12;
        first_low = {dividend[11:0], 28'd0};
      end
      default: begin
        first_remainder = dividend >> 40;
        first_low = dividend[39:0];
      end
    endcase
  end

  logic        loading;
  logic        checking;
  logic        high_half;
  logic        saturated;
  logic [5:0]  left;
  logic [47:0] remainder;
  logic [39:0] low;
  logic        first_bit;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      loading <= 1'b0;
      checking <= 1'b0;
      high_half <= 1'b0;
      left <= '0;
      kept_width <= '0;
    end else if (start) begin
      busy <= 1'b1;
      loading <= 1'b1;
      high_half <= 1'b0;
      kept_width <= width;
    end else if (loading) begin
      loading <= 1'b0;
      checking <= 1'b1;
      left <= bits;
    end else if (busy) begin
      high_half <= !high_half;
      if (high_half && checking) begin
        checking <= 1'b0;
      end else if (high_half) begin
        busy <= left != 6'd1;
        left <= left - 6'd1;
      end
    end
  end

  // trial subtraction in two halves of 24 bits, the borrow kept between them
  logic [48:0] shifted;
  logic [24:0] next_low;
  logic [23:0] low_difference;
  logic        low_borrow;
  logic [24:0] next_high;
  logic        fits;

  assign shifted = {remainder, checking ? first_bit : low[39]};
  assign next_low = {1'b0, shifted[23:0]} - {1'b0, divisor[23:0]};
  assign next_high = {1'b0, shifted[47:24]} - {1'b0, divisor[47:24]} - 25'(low_borrow);
  assign fits = shifted[48] || !next_high[24];

  sdm_clock_gate u_data_gate (
    .clk(clk),
    .enable(start || busy || reset),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // restoring division, one quotient bit every two cycles
  always_ff @(posedge data_clk) begin
    if (reset) begin
      saturated <= 1'b0;
      remainder <= '0;
      low <= '0;
      first_bit <= 1'b0;
      low_difference <= '0;
      low_borrow <= 1'b0;
    end else if (start) begin
      saturated <= 1'b0;
    end else if (loading) begin
      remainder <= first_remainder >> 1;
      first_bit <= first_remainder[0];
      low <= first_low;
    end else if (!high_half) begin
      {low_borrow, low_difference} <= next_low;
    end else if (checking) begin
      saturated <= fits;
      remainder <= shifted[47:0];
    end else if (fits) begin
      remainder <= {next_high[23:0], low_difference};
      low <= {low[38:0], 1'b1};
    end else begin
      remainder <= shifted[47:0];
      low <= {low[38:0], 1'b0};
    end
  end

  always_comb begin
    case (kept_width)
      WIDTH_6: quotient = saturated ? 40'h3F : {34'd0, low[5:0]};
      WIDTH_12: quotient = saturated ? 40'hFFF : {28'd0, low[11:0]};
      default: quotient = saturated ? {40{1'b1}} : low;
    endcase
  end

endmodule
