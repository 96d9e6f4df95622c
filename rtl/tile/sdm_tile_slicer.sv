module sdm_tile_slicer #(
  parameter int CANDIDATES = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [3:0][9:0]  in_y,
  input  logic [1:0][23:0] in_weights,
  input  logic [3:0]       in_scale,
  input  logic [1:0]       in_class,
  input  logic             in_acc,
  output logic             out_valid,
  output logic [3:0][9:0]  out_y,
  output logic [3:0][18:0] out_y_square,
  output logic [3:0][2:0]  out_index,
  output logic [3:0][2:0]  out_base,
  output logic [1:0]       out_bit_count,
  output logic [1:0][23:0] out_weights,
  output logic [3:0]       out_scale,
  output logic             out_acc,
  output logic [11:0]      dec_data
);

  localparam int HALF_WINDOW = (CANDIDATES - 1) / 2;

  logic [1:0]        bit_count;
  logic [3:0]        level_count;
  logic signed [10:0] level_offset;
  logic signed [6:0] top_index;
  logic signed [6:0] top_base;
  logic [3:0][2:0]   index;
  logic [3:0][2:0]   base;
  logic [3:0][18:0]  y_square;
  logic              slice_clk;
  logic [3:0][2:0]   decision;

  // pilots are sliced as qpsk
  always_comb begin
    case (in_class)
      2'd1:    bit_count = 2'd2;
      2'd2:    bit_count = 2'd3;
      default: bit_count = 2'd1;
    endcase
  end

  assign level_count  = 4'd1 << bit_count;
  assign level_offset = 11'(level_count) << 4;
  assign top_index    = 7'(level_count) - 7'd1;
  assign top_base     = (level_count > 4'(CANDIDATES)) ? 7'(level_count) - 7'(CANDIDATES) : 7'd0;

  // nearest level and candidate window base
  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    logic signed [10:0] offset_sum;
    logic signed [6:0]  coarse;
    logic signed [6:0]  first;

    assign offset_sum = 11'($signed(in_y[dim])) + level_offset;
    assign coarse     = 7'(offset_sum >>> 5);
    assign first      = coarse - 7'(HALF_WINDOW);

    // every candidate distance square is derived from this one
    assign y_square[dim] = 19'(20'($signed(in_y[dim])) * 20'($signed(in_y[dim])));

    always_comb begin
      if (coarse < 0)
        index[dim] = 3'd0;
      else if (coarse > top_index)
        index[dim] = 3'(top_index);
      else
        index[dim] = 3'(coarse);
    end

    always_comb begin
      if (first < 0)
        base[dim] = 3'd0;
      else if (first > top_base)
        base[dim] = 3'(top_base);
      else
        base[dim] = 3'(first);
    end
  end

  sdm_clock_gate u_slice_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    out_y         <= in_y;
    out_y_square  <= y_square;
    out_index     <= index;
    out_base      <= base;
    out_bit_count <= bit_count;
    out_weights   <= in_weights;
    out_scale     <= in_scale;
    out_acc       <= in_acc;
  end

  always_ff @(posedge clk) begin
    out_valid <= in_valid & ~reset;
  end

  // decision register drives the port directly
  for (genvar dim = 0; dim < 4; dim++) begin : g_gray
    assign decision[dim] = out_index[dim] ^ (out_index[dim] >> 1);
  end

  always_ff @(posedge clk) begin
    if (out_valid & ~reset)
      dec_data <= decision;
    else
      dec_data <= '0;
  end

endmodule
