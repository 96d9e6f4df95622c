module sdm_tile_partial_sum (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0][11:0] own_a,
  input  logic [1:0][21:0] own_a2,
  input  logic [1:0][21:0] own_p2,
  input  logic [1:0][6:0]  own_d2,
  input  logic [1:0][13:0] own_y2,
  input  logic [31:0]      ps_in_sum_a,
  input  logic [51:0]      ps_in_sum_a2,
  input  logic [51:0]      ps_in_sum_p2,
  input  logic [21:0]      ps_in_sum_d2,
  input  logic [35:0]      ps_in_sum_y2,
  output logic [31:0]      ps_out_sum_a,
  output logic [51:0]      ps_out_sum_a2,
  output logic [51:0]      ps_out_sum_p2,
  output logic [21:0]      ps_out_sum_d2,
  output logic [35:0]      ps_out_sum_y2
);

  logic [1:0][15:0] sum_a;
  logic [1:0][25:0] sum_a2;
  logic [1:0][25:0] sum_p2;
  logic [1:0][10:0] sum_d2;
  logic [1:0][17:0] sum_y2;

  // x polarization in the low half, y in the high half
  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    assign sum_a[pol]  = ps_in_sum_a[16 * pol +: 16] + 16'($signed(own_a[pol]));
    assign sum_a2[pol] = ps_in_sum_a2[26 * pol +: 26] + 26'(own_a2[pol]);
    assign sum_p2[pol] = ps_in_sum_p2[26 * pol +: 26] + 26'(own_p2[pol]);
    assign sum_d2[pol] = ps_in_sum_d2[11 * pol +: 11] + 11'(own_d2[pol]);
    assign sum_y2[pol] = ps_in_sum_y2[18 * pol +: 18] + 18'(own_y2[pol]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ps_out_sum_a  <= '0;
      ps_out_sum_a2 <= '0;
      ps_out_sum_p2 <= '0;
      ps_out_sum_d2 <= '0;
      ps_out_sum_y2 <= '0;
    end else begin
      ps_out_sum_a  <= sum_a;
      ps_out_sum_a2 <= sum_a2;
      ps_out_sum_p2 <= sum_p2;
      ps_out_sum_d2 <= sum_d2;
      ps_out_sum_y2 <= sum_y2;
    end
  end

endmodule
