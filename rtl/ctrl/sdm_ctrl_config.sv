module sdm_ctrl_config (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              word_valid,
  input  logic [31:0]       word,

  input  logic              commit,
  input  logic              estimate_copy,
  input  logic              estimate_write,
  input  logic [2:0]        estimate_entry,
  input  logic [11:0]       estimate_gain,
  input  logic [23:0]       estimate_weight,

  input  logic [23:0]       status,

  output logic              apply,
  output logic              read_valid,
  output logic [28:0]       read_word,

  output logic [7:0][15:0]  force_pattern,
  output logic [7:0][11:0]  force_gain,
  output logic [2:0]        force_exponent,
  output logic              force_estimation,

  output logic [1:0]        next_class0,
  output logic              next_estimation,
  output logic [7:0][11:0]  next_gain,
  output logic [7:0][23:0]  next_weight,
  output logic [3:0]        next_scale
);

  localparam logic [2:0]  OP_WRITE = 3'd1;
  localparam logic [2:0]  OP_READ = 3'd2;
  localparam logic [4:0]  ADDR_CONTROL = 5'h18;
  localparam logic [4:0]  ADDR_STATUS = 5'h19;
  localparam logic [4:0]  ADDR_PARAM = 5'h1A;
  localparam logic [4:0]  ADDR_COMMAND = 5'h1B;
  localparam logic [15:0] PATTERN_RESET = 16'hAAAA;
  localparam logic [11:0] GAIN_RESET = 12'h400;
  localparam logic [23:0] WEIGHT_RESET = 24'h820820;
  localparam logic [7:0]  CONTROL_RESET = 8'h40;

  logic [2:0]  opcode;
  logic [4:0]  address;
  logic [23:0] data;
  logic        write;

  assign opcode = word[31:29];
  assign address = word[28:24];
  assign data = word[23:0];
  assign write = word_valid && opcode == OP_WRITE;
  assign read_valid = word_valid && opcode == OP_READ;
  assign apply = write && address == ADDR_COMMAND && data[0];

  // control is kept as {estimation, scale, exponent}
  logic [7:0] control_written;

  assign control_written = {data[8], data[7:4], (data[2:0] == 3'd7) ? 3'd6 : data[2:0]};

  logic [7:0][23:0] force_weight;
  logic [7:0]       force_control;

  // staged copy
  logic [7:0][15:0] staged_pattern;
  logic [7:0][11:0] staged_gain;
  logic [7:0][23:0] staged_weight;
  logic [7:0]       staged_control;

  for (genvar i = 0; i < 8; i++) begin : g_staged
    logic pattern_clk;
    logic gain_clk;
    logic weight_clk;

    sdm_clock_gate u_pattern_gate (
      .clk(clk),
      .enable((write && address == 5'(i)) || reset),
      .test_enable(scan_en),
      .gated_clk(pattern_clk)
    );

    sdm_clock_gate u_gain_gate (
      .clk(clk),
      .enable((write && address == 5'(8 + i)) || reset),
      .test_enable(scan_en),
      .gated_clk(gain_clk)
    );

    sdm_clock_gate u_weight_gate (
      .clk(clk),
      .enable((write && address == 5'(16 + i)) || reset),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );

    logic [15:0] pattern_value;

    always_ff @(posedge pattern_clk) begin
      if (reset)
        pattern_value <= PATTERN_RESET;
      else
        pattern_value <= data[15:0];
    end

    assign staged_pattern[i] = pattern_value;

    logic [11:0] gain_value;

    always_ff @(posedge gain_clk) begin
      if (reset)
        gain_value <= GAIN_RESET;
      else
        gain_value <= data[11:0];
    end

    assign staged_gain[i] = gain_value;

    logic [23:0] weight_value;

    always_ff @(posedge weight_clk) begin
      if (reset)
        weight_value <= WEIGHT_RESET;
      else
        weight_value <= data;
    end

    assign staged_weight[i] = weight_value;
  end

  logic staged_control_clk;

  sdm_clock_gate u_staged_control_gate (
    .clk(clk),
    .enable((write && address == ADDR_CONTROL) || reset),
    .test_enable(scan_en),
    .gated_clk(staged_control_clk)
  );

  always_ff @(posedge staged_control_clk) begin
    if (reset)
      staged_control <= CONTROL_RESET;
    else
      staged_control <= control_written;
  end

  // next copy, from the staged values on apply or from the estimator
  logic [7:0][15:0] next_pattern;
  logic [7:0]       next_control;
  logic             next_common_clk;

  sdm_clock_gate u_next_common_gate (
    .clk(clk),
    .enable(apply || estimate_copy || reset),
    .test_enable(scan_en),
    .gated_clk(next_common_clk)
  );

  always_ff @(posedge next_common_clk) begin
    if (reset) begin
      next_pattern <= {8{PATTERN_RESET}};
      next_control <= CONTROL_RESET;
    end else if (apply) begin
      next_pattern <= staged_pattern;
      next_control <= staged_control;
    end else begin
      next_pattern <= force_pattern;
      next_control <= force_control;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_next_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = estimate_write && estimate_entry == 3'(e);

    sdm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(apply || estimate_copy || entry_write || reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [11:0] gain_value;
    logic [23:0] weight_value;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        gain_value <= GAIN_RESET;
        weight_value <= WEIGHT_RESET;
      end else if (apply) begin
        gain_value <= staged_gain[e];
        weight_value <= staged_weight[e];
      end else if (estimate_copy) begin
        gain_value <= force_gain[e];
        weight_value <= force_weight[e];
      end else begin
        gain_value <= estimate_gain;
        weight_value <= estimate_weight;
      end
    end

    assign next_gain[e] = gain_value;
    assign next_weight[e] = weight_value;
  end

  assign next_class0 = next_pattern[0][1:0];
  assign next_estimation = next_control[7];
  assign next_scale = next_control[6:3];

  // values in force
  logic             force_clk;

  sdm_clock_gate u_force_gate (
    .clk(clk),
    .enable(commit || reset),
    .test_enable(scan_en),
    .gated_clk(force_clk)
  );

  always_ff @(posedge force_clk) begin
    if (reset) begin
      force_pattern <= {8{PATTERN_RESET}};
      force_gain <= {8{GAIN_RESET}};
      force_weight <= {8{WEIGHT_RESET}};
      force_control <= CONTROL_RESET;
    end else begin
      force_pattern <= next_pattern;
      force_gain <= next_gain;
      force_weight <= next_weight;
      force_control <= next_control;
    end
  end

  assign force_exponent = force_control[2:0];
  assign force_estimation = force_control[7];

  // register read
  logic [23:0] read_value;

  always_comb begin
    read_value = '0;
    case (address[4:3])
      2'd0: read_value = {8'd0, force_pattern[address[2:0]]};
      2'd1: read_value = {12'd0, force_gain[address[2:0]]};
      2'd2: read_value = force_weight[address[2:0]];
      default: begin
        case (address)
          ADDR_CONTROL: read_value = {15'd0, force_control[7], force_control[6:3], 1'b0, force_control[2:0]};
          ADDR_STATUS: read_value = status;
          ADDR_PARAM: read_value = {8'd0, 8'(sdm_pkg::LANES), 4'd0, 4'(sdm_pkg::CANDIDATES)};
          default: read_value = '0;
        endcase
      end
    endcase
  end

  assign read_word = {address, read_value};

endmodule
