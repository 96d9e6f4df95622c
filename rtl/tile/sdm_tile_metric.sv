module sdm_tile_metric #(
  parameter int CANDIDATES = 6
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic [3:0][10:0]                 in_error,
  input  logic [3:0][18:0]                 in_error_square,
  input  logic [3:0][CANDIDATES-1:0][5:0]  in_weight,
  input  logic [3:0][2:0]                  in_base,
  input  logic [1:0]                       in_bit_count,
  input  logic [3:0]                       in_scale,
  output logic                             out_valid,
  output logic [3:0][CANDIDATES-1:0][24:0] out_metric,
  output logic [3:0][2:0]                  out_base,
  output logic [1:0]                       out_bit_count,
  output logic [3:0]                       out_scale
);

  logic                             square_valid;
  logic [3:0][CANDIDATES-1:0][18:0] square;
  logic [3:0][CANDIDATES-1:0][5:0]  square_weight;
  logic [3:0][2:0]                  square_base;
  logic [1:0]                       square_bit_count;
  logic [3:0]                       square_scale;
  logic [3:0][CANDIDATES-1:0][18:0] square_next;
  logic [3:0][CANDIDATES-1:0][24:0] metric_next;
  logic                             square_clk;
  logic                             metric_clk;

  // levels are 32 apart, so (e - 32c)^2 = e^2 - 64ce + 1024c^2; a distance is at most 624
  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    logic signed [20:0] error;
    logic signed [20:0] error_square;

    assign error        = 21'($signed(in_error[dim]));
    assign error_square = 21'(in_error_square[dim]);

    for (genvar cand = 0; cand < CANDIDATES; cand++) begin : g_cand
      assign square_next[dim][cand] = 19'(error_square - error * 21'sd64 * 21'(cand) + 21'sd1024 * 21'(cand * cand));
      assign metric_next[dim][cand] = 25'(square[dim][cand]) * 25'(square_weight[dim][cand]);
    end
  end

  // candidate distances squared
  sdm_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square           <= square_next;
    square_weight    <= in_weight;
    square_base      <= in_base;
    square_bit_count <= in_bit_count;
    square_scale     <= in_scale;
  end

  always_ff @(posedge clk) begin
    square_valid <= in_valid & ~reset;
  end

  // weighted metric
  sdm_clock_gate u_metric_gate (
    .clk        (clk),
    .enable     (square_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    out_metric    <= metric_next;
    out_base      <= square_base;
    out_bit_count <= square_bit_count;
    out_scale     <= square_scale;
  end

  always_ff @(posedge clk) begin
    out_valid <= square_valid & ~reset;
  end

endmodule
