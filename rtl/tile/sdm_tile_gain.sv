module sdm_tile_gain (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic [1:0]       in_class,
  input  logic             in_acc,
  input  logic [35:0]      entry_x,
  input  logic [35:0]      entry_y,
  input  logic [3:0]       entry_scale,
  output logic             out_valid,
  output logic [3:0][9:0]  out_y,
  output logic [1:0][23:0] out_weights,
  output logic [3:0]       out_scale,
  output logic [1:0]       out_class,
  output logic             out_acc
);

  logic             read_valid;
  logic [3:0][7:0]  read_x;
  logic [1:0][11:0] read_gain;
  logic [1:0][23:0] read_weights;
  logic [3:0]       read_scale;
  logic [1:0]       read_class;
  logic             read_acc;
  logic             read_clk;
  logic             scale_clk;
  logic [3:0][9:0]  scaled;

  // table read, once per symbol
  sdm_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_x       <= in_data;
    read_gain    <= {entry_y[11:0], entry_x[11:0]};
    read_weights <= {entry_y[35:12], entry_x[35:12]};
    read_scale   <= entry_scale;
    read_class   <= in_class;
    read_acc     <= in_acc;
  end

  always_ff @(posedge clk) begin
    read_valid <= in_valid & ~reset;
  end

  // gain multiply, y = floor(x g / 1024)
  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    logic signed [20:0] product;

    assign product     = 21'($signed(read_x[dim])) * 21'($signed({1'b0, read_gain[dim / 2]}));
    assign scaled[dim] = 10'(product >>> 10);
  end

  sdm_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (read_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    out_y       <= scaled;
    out_weights <= read_weights;
    out_scale   <= read_scale;
    out_class   <= read_class;
    out_acc     <= read_acc;
  end

  always_ff @(posedge clk) begin
    out_valid <= read_valid & ~reset;
  end

endmodule
