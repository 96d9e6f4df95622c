module sdm_tile_distance #(
  parameter int CANDIDATES = 6
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic [3:0][9:0]                  in_y,
  input  logic [3:0][18:0]                 in_y_square,
  input  logic [3:0][2:0]                  in_base,
  input  logic [1:0]                       in_bit_count,
  input  logic [1:0][23:0]                 in_weights,
  input  logic [3:0]                       in_scale,
  output logic                             out_valid,
  output logic [3:0][10:0]                 out_error,
  output logic [3:0][18:0]                 out_error_square,
  output logic [3:0][CANDIDATES-1:0][5:0]  out_weight,
  output logic [3:0][2:0]                  out_base,
  output logic [1:0]                       out_bit_count,
  output logic [3:0]                       out_scale
);

  logic [3:0]                      level_count;
  logic [3:0][10:0]                error;
  logic [3:0][18:0]                error_square;
  logic [3:0][CANDIDATES-1:0][5:0] weight;
  logic                            distance_clk;

  assign level_count = 4'd1 << in_bit_count;

  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    logic signed [20:0] y;
    logic signed [20:0] y_square;
    logic signed [20:0] level;

    // distance to the window base level, (y - 16m)^2 = y^2 - 32ym + 256m^2
    assign y        = 21'($signed(in_y[dim]));
    assign y_square = 21'(in_y_square[dim]);
    assign level    = 21'($signed((5'(in_base[dim]) << 1) - 5'(level_count) + 5'd1));

    assign error[dim]        = 11'(y - (level <<< 4));
    assign error_square[dim] = 19'(y_square - ((y * level) <<< 5) + ((level * level) <<< 8));

    // candidate c is level base + c, and gets the weight of its level magnitude
    for (genvar cand = 0; cand < CANDIDATES; cand++) begin : g_cand
      logic [3:0]        index;
      logic signed [5:0] candidate_level;
      logic [4:0]        level_magnitude;
      logic [1:0]        weight_select;

      assign index           = 4'(in_base[dim]) + 4'(cand);
      assign candidate_level = (6'(index) << 1) - 6'(level_count) + 6'd1;
      assign level_magnitude = 5'(candidate_level < 0 ? -candidate_level : candidate_level);
      assign weight_select   = 2'(level_magnitude >> 1);

      // a candidate outside the class gets weight 0, so its metric is 0
      always_comb begin
        if (index < level_count)
          weight[dim][cand] = in_weights[dim / 2][6 * weight_select +: 6];
        else
          weight[dim][cand] = 6'd0;
      end
    end
  end

  sdm_clock_gate u_distance_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    out_error        <= error;
    out_error_square <= error_square;
    out_weight       <= weight;
    out_base         <= in_base;
    out_bit_count    <= in_bit_count;
    out_scale        <= in_scale;
  end

  always_ff @(posedge clk) begin
    out_valid <= in_valid & ~reset;
  end

endmodule
