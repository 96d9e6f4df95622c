module sdm_tile_error_delay #(
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       tile_id,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [15:0]            line_valid;
  logic [15:0][WIDTH-1:0] line_data;
  logic [3:0]             tap;

  assign line_valid[0] = in_valid;
  assign line_data[0]  = in_data;

  // each word only moves when a measured symbol enters its stage
  for (genvar stage = 1; stage < 16; stage++) begin : g_stage
    logic             stage_clk;
    logic [WIDTH-1:0] stage_data;
    logic             stage_valid;

    sdm_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (line_valid[stage - 1] | reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= line_data[stage - 1];
    end

    always_ff @(posedge clk) begin
      stage_valid <= line_valid[stage - 1] & ~reset;
    end

    assign line_data[stage]  = stage_data;
    assign line_valid[stage] = stage_valid;
  end

  // tile t waits 15 - t cycles, so every chain word holds one symbol cycle;
  // tile_id is static and registered here to keep the port off the tap path
  always_ff @(posedge clk) begin
    tap <= ~tile_id;
  end

  assign out_valid = line_valid[tap];
  assign out_data  = line_data[tap];

endmodule
