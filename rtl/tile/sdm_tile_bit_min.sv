module sdm_tile_bit_min #(
  parameter int CANDIDATES = 6
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic [3:0][CANDIDATES-1:0][24:0] in_metric,
  input  logic [3:0][2:0]                  in_base,
  input  logic [1:0]                       in_bit_count,
  input  logic [3:0]                       in_scale,
  output logic                             out_valid,
  output logic [3:0][2:0][1:0][24:0]       out_minimum,
  output logic [3:0][2:0][1:0]             out_present,
  output logic [1:0]                       out_bit_count,
  output logic [3:0]                       out_scale
);

  logic [3:0]                  level_count;
  logic [3:0][2:0][1:0][24:0]  minimum;
  logic [3:0][2:0][1:0]        present;
  logic                        minimum_clk;

  assign level_count = 4'd1 << in_bit_count;

  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    logic [CANDIDATES-1:0]                 in_window;
    logic [2:0][CANDIDATES-1:0]            label_bit;
    logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;

    // gray label of each candidate level
    for (genvar cand = 0; cand < CANDIDATES; cand++) begin : g_cand
      logic [3:0] index;
      logic [2:0] label;

      assign index           = 4'(in_base[dim]) + 4'(cand);
      assign label           = 3'(index ^ (index >> 1));
      assign in_window[cand] = index < level_count;
      assign label_bit[0][cand] = label[0];
      assign label_bit[1][cand] = label[1];
      assign label_bit[2][cand] = label[2];
    end

    // one comparator per pair, the lower candidate wins a tie
    for (genvar first = 0; first < CANDIDATES; first++) begin : g_first
      for (genvar second = 0; second < CANDIDATES; second++) begin : g_second
        if (first == second) begin : g_self
          assign beats[first][second] = 1'b1;
        end else if (first < second) begin : g_lower
          assign beats[first][second] = in_metric[dim][first] <= in_metric[dim][second];
        end else begin : g_upper
          assign beats[first][second] = ~beats[second][first];
        end
      end
    end

    // minimum over the candidates whose label bit has the given value
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      for (genvar value = 0; value < 2; value++) begin : g_value
        logic [CANDIDATES-1:0] member;
        logic [CANDIDATES-1:0] select;
        logic [24:0]           found;

        assign member = in_window & (value == 1 ? label_bit[bit_index] : ~label_bit[bit_index]);

        always_comb begin
          found = '0;
          for (int cand = 0; cand < CANDIDATES; cand++) begin
            select[cand] = member[cand] & (&(beats[cand] | ~member));
            found        = found | ({25{select[cand]}} & in_metric[dim][cand]);
          end
        end

        assign minimum[dim][bit_index][value] = found;
        assign present[dim][bit_index][value] = |member;
      end
    end
  end

  sdm_clock_gate u_minimum_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    out_minimum   <= minimum;
    out_present   <= present;
    out_bit_count <= in_bit_count;
    out_scale     <= in_scale;
  end

  always_ff @(posedge clk) begin
    out_valid <= in_valid & ~reset;
  end

endmodule
