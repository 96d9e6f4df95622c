module sdm_tile_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [4:0]  write_addr,
  input  logic [35:0] write_data,
  input  logic        read_bank,
  input  logic [1:0]  read_class,
  output logic [35:0] read_entry_x,
  output logic [35:0] read_entry_y,
  output logic [3:0]  read_scale
);

  // gain 1.0 and every weight 32
  localparam logic [35:0] ENTRY_RESET = {6'd32, 6'd32, 6'd32, 6'd32, 12'h400};
  localparam logic [3:0]  SCALE_RESET = 4'd8;

  logic [15:0][35:0] entry;
  logic [1:0][3:0]   scale;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       scale_clk;
    logic [3:0] scale_value;

    assign bank_write = write_valid & (write_addr[4] == 1'(bank));

    // entries, addressed by class and polarization
    for (genvar index = 0; index < 8; index++) begin : g_entry
      logic        entry_clk;
      logic [35:0] entry_value;

      sdm_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     ((bank_write & ~write_addr[3] & (write_addr[2:0] == 3'(index))) | reset),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (reset)
          entry_value <= ENTRY_RESET;
        else
          entry_value <= write_data;
      end

      assign entry[8 * bank + index] = entry_value;
    end

    // llr scale word
    sdm_clock_gate u_scale_gate (
      .clk        (clk),
      .enable     ((bank_write & write_addr[3]) | reset),
      .test_enable(scan_en),
      .gated_clk  (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      if (reset)
        scale_value <= SCALE_RESET;
      else
        scale_value <= write_data[3:0];
    end

    assign scale[bank] = scale_value;
  end

  assign read_entry_x = entry[{read_bank, read_class, 1'b0}];
  assign read_entry_y = entry[{read_bank, read_class, 1'b1}];
  assign read_scale   = scale[read_bank];

endmodule
