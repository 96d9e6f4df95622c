module sdm_ctrl_loader (
  input  logic             clk,
  input  logic             reset,

  input  logic             start,
  input  logic             cancel,
  input  logic             bank,
  input  logic [7:0][11:0] next_gain,
  input  logic [7:0][23:0] next_weight,
  input  logic [3:0]       next_scale,

  output logic             ld_valid,
  output logic [4:0]       ld_addr,
  output logic [35:0]      ld_data
);

  logic       running;
  logic [3:0] index;

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      running <= 1'b0;
      index <= '0;
    end else if (start) begin
      running <= 1'b1;
      index <= '0;
    end else if (running) begin
      running <= index != 4'd8;
      index <= index + 4'd1;
    end
  end

  // eight entries, then the llr scale, all into the inactive bank
  always_ff @(posedge clk) begin
    if (reset)
      ld_valid <= 1'b0;
    else
      ld_valid <= running && !cancel;
  end

  always_ff @(posedge clk) begin
    if (index[3]) begin
      ld_addr <= {!bank, 4'b1000};
      ld_data <= {32'd0, next_scale};
    end else begin
      ld_addr <= {!bank, 1'b0, index[2:0]};
      ld_data <= {next_weight[index[2:0]], next_gain[index[2:0]]};
    end
  end

endmodule
