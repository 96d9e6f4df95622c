module sdm_tile_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [31:0] sym_data,
  input  logic        ctl_valid,
  input  logic [1:0]  ctl_class,
  input  logic        ctl_bank,
  input  logic        ctl_acc,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [1:0]  out_class,
  output logic        out_bank,
  output logic        out_acc
);

  logic [31:0] edge_data;
  logic [31:0] aligned_data;
  logic        capture_clk;

  // the first two stages run ungated, because valid arrives with the broadcast
  always_ff @(posedge clk) begin
    edge_data    <= sym_data;
    aligned_data <= edge_data;
  end

  // broadcast capture
  sdm_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (ctl_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    out_data  <= aligned_data;
    out_class <= ctl_class;
    out_bank  <= ctl_bank;
    out_acc   <= ctl_acc;
  end

  always_ff @(posedge clk) begin
    out_valid <= ctl_valid & ~reset;
  end

endmodule
