module sdm_tile_llr (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [3:0][2:0][1:0][24:0] in_minimum,
  input  logic [3:0][2:0][1:0]       in_present,
  input  logic [1:0]                 in_bit_count,
  input  logic [3:0]                 in_scale,
  output logic [71:0]                llr_data
);

  // llr forcing, decided before the arithmetic
  localparam logic [1:0] MODE_VALUE    = 2'd0;
  localparam logic [1:0] MODE_ZERO     = 2'd1;
  localparam logic [1:0] MODE_POSITIVE = 2'd2;
  localparam logic [1:0] MODE_NEGATIVE = 2'd3;

  logic                        difference_valid;
  logic [3:0][2:0][18:0]       difference;
  logic [3:0][2:0]             difference_negative;
  logic [3:0][2:0][1:0]        difference_mode;
  logic [3:0]                  difference_scale;
  logic                        product_valid;
  logic [3:0][2:0][22:0]       product;
  logic [3:0][2:0]             product_negative;
  logic [3:0][2:0][1:0]        product_mode;
  logic [3:0][2:0][18:0]       difference_next;
  logic [3:0][2:0]             negative_next;
  logic [3:0][2:0][1:0]        mode_next;
  logic [3:0][2:0][22:0]       product_next;
  logic [3:0][2:0][5:0]        llr_next;
  logic                        difference_clk;
  logic                        product_clk;

  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      logic signed [25:0] raw;
      logic [25:0]        raw_magnitude;
      logic [8:0]         level;
      logic [4:0]         magnitude;
      logic               present_one;
      logic               present_zero;
      logic [1:0]         mode;
      logic               negative;

      // min over label 1 less min over label 0, as sign and magnitude
      assign raw             = 26'(in_minimum[dim][bit_index][1]) - 26'(in_minimum[dim][bit_index][0]);
      assign raw_magnitude   = raw < 0 ? 26'(-raw) : 26'(raw);
      assign negative_next[dim][bit_index] = raw < 0;

      // every nonzero scale saturates a magnitude of 2^19 - 1, so it is clamped there
      assign difference_next[dim][bit_index] = raw_magnitude > 26'd524287 ? 19'h7ffff : 19'(raw_magnitude);

      assign present_one  = in_present[dim][bit_index][1];
      assign present_zero = in_present[dim][bit_index][0];

      always_comb begin
        if (bit_index >= in_bit_count)
          mode_next[dim][bit_index] = MODE_ZERO;
        else if (!present_one)
          mode_next[dim][bit_index] = MODE_POSITIVE;
        else if (!present_zero)
          mode_next[dim][bit_index] = MODE_NEGATIVE;
        else
          mode_next[dim][bit_index] = MODE_VALUE;
      end

      // scale and the rounding half
      assign product_next[dim][bit_index] = 23'(difference[dim][bit_index]) * 23'(difference_scale) + 23'd8192;

      // saturate to 31, then restore the sign
      assign mode      = product_mode[dim][bit_index];
      assign negative  = product_negative[dim][bit_index];
      assign level     = 9'(product[dim][bit_index] >> 14);
      assign magnitude = level > 9'd31 ? 5'd31 : 5'(level);

      always_comb begin
        case (mode)
          MODE_ZERO:     llr_next[dim][bit_index] = 6'd0;
          MODE_POSITIVE: llr_next[dim][bit_index] = 6'd31;
          MODE_NEGATIVE: llr_next[dim][bit_index] = -6'sd31;
          default:       llr_next[dim][bit_index] = negative ? -6'(magnitude) : 6'(magnitude);
        endcase
      end
    end
  end

  // difference
  sdm_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference          <= difference_next;
    difference_negative <= negative_next;
    difference_mode     <= mode_next;
    difference_scale    <= in_scale;
  end

  always_ff @(posedge clk) begin
    difference_valid <= in_valid & ~reset;
  end

  // scale
  sdm_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (difference_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product          <= product_next;
    product_negative <= difference_negative;
    product_mode     <= difference_mode;
  end

  always_ff @(posedge clk) begin
    product_valid <= difference_valid & ~reset;
  end

  // llr register drives the port directly
  always_ff @(posedge clk) begin
    if (product_valid & ~reset)
      llr_data <= llr_next;
    else
      llr_data <= '0;
  end

endmodule
