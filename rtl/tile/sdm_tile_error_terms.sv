module sdm_tile_error_terms (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [3:0][9:0]       in_y,
  input  logic [3:0][2:0]       in_index,
  input  logic [1:0]            in_bit_count,
  output logic [1:0][11:0]      own_a,
  output logic [1:0][21:0]      own_a2,
  output logic [1:0][21:0]      own_p2,
  output logic [1:0][6:0]       own_d2,
  output logic [1:0][13:0]      own_y2
);

  logic                    level_valid;
  logic [3:0][9:0]         level_y;
  logic [3:0][3:0]         level;
  logic [3:0][3:0]         level_next;
  logic                    error_valid;
  logic [1:0][14:0]        error_a;
  logic [1:0][14:0]        error_p;
  logic [1:0][6:0]         error_d2;
  logic [1:0][13:0]        error_y2;
  logic [1:0][14:0]        error_a_next;
  logic [1:0][14:0]        error_p_next;
  logic [1:0][6:0]         error_d2_next;
  logic [1:0][13:0]        error_y2_next;
  logic                    clamp_valid;
  logic [1:0][11:0]        clamp_a;
  logic [1:0][11:0]        clamp_p;
  logic [1:0][6:0]         clamp_d2;
  logic [1:0][13:0]        clamp_y2;
  logic [1:0][11:0]        clamp_a_next;
  logic [1:0][11:0]        clamp_p_next;
  logic [1:0][21:0]        a2_next;
  logic [1:0][21:0]        p2_next;
  logic                    own_valid;
  logic [3:0]              level_count;
  logic                    level_clk;
  logic                    error_clk;
  logic                    clamp_clk;
  logic                    own_clk;

  // level value m = 2k - M + 1
  assign level_count = 4'd1 << in_bit_count;

  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    assign level_next[dim] = (4'(in_index[dim]) << 1) - level_count + 4'd1;
  end

  sdm_clock_gate u_level_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_y <= in_y;
    level   <= level_next;
  end

  always_ff @(posedge clk) begin
    level_valid <= in_valid & ~reset;
  end

  // y d* less |d|^2, per polarization
  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    logic signed [19:0] y_i;
    logic signed [19:0] y_q;
    logic signed [19:0] m_i;
    logic signed [19:0] m_q;
    logic [6:0]         d2;
    logic signed [19:0] d2_level;
    logic [9:0]         y_i_magnitude;
    logic [9:0]         y_q_magnitude;
    logic [19:0]        y2;

    assign y_i = 20'($signed(level_y[2 * pol]));
    assign y_q = 20'($signed(level_y[2 * pol + 1]));
    assign m_i = 20'($signed(level[2 * pol]));
    assign m_q = 20'($signed(level[2 * pol + 1]));
    assign d2  = 7'(m_i * m_i + m_q * m_q);

    assign y_i_magnitude = 10'(y_i < 0 ? -y_i : y_i);
    assign y_q_magnitude = 10'(y_q < 0 ? -y_q : y_q);
    assign y2            = 20'(y_i_magnitude) * 20'(y_i_magnitude) + 20'(y_q_magnitude) * 20'(y_q_magnitude);

    assign d2_level = 20'(d2) << 4;

    assign error_a_next[pol]  = 15'(y_i * m_i + y_q * m_q - d2_level);
    assign error_p_next[pol]  = 15'(y_q * m_i - y_i * m_q);
    assign error_d2_next[pol] = d2;
    assign error_y2_next[pol] = 14'(y2 >> 6);
  end

  sdm_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (level_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_a  <= error_a_next;
    error_p  <= error_p_next;
    error_d2 <= error_d2_next;
    error_y2 <= error_y2_next;
  end

  always_ff @(posedge clk) begin
    error_valid <= level_valid & ~reset;
  end

  // clamp to +-2047
  for (genvar pol = 0; pol < 2; pol++) begin : g_clamp
    logic signed [14:0] a;
    logic signed [14:0] p;

    assign a = $signed(error_a[pol]);
    assign p = $signed(error_p[pol]);

    always_comb begin
      if (a > 15'sd2047)
        clamp_a_next[pol] = 12'sd2047;
      else if (a < -15'sd2047)
        clamp_a_next[pol] = -12'sd2047;
      else
        clamp_a_next[pol] = 12'(a);
    end

    always_comb begin
      if (p > 15'sd2047)
        clamp_p_next[pol] = 12'sd2047;
      else if (p < -15'sd2047)
        clamp_p_next[pol] = -12'sd2047;
      else
        clamp_p_next[pol] = 12'(p);
    end
  end

  sdm_clock_gate u_clamp_gate (
    .clk        (clk),
    .enable     (error_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamp_a  <= clamp_a_next;
    clamp_p  <= clamp_p_next;
    clamp_d2 <= error_d2;
    clamp_y2 <= error_y2;
  end

  always_ff @(posedge clk) begin
    clamp_valid <= error_valid & ~reset;
  end

  // squared errors, from the magnitudes
  for (genvar pol = 0; pol < 2; pol++) begin : g_square
    logic [10:0] a_magnitude;
    logic [10:0] p_magnitude;

    assign a_magnitude  = 11'(clamp_a[pol][11] ? -clamp_a[pol] : clamp_a[pol]);
    assign p_magnitude  = 11'(clamp_p[pol][11] ? -clamp_p[pol] : clamp_p[pol]);
    assign a2_next[pol] = 22'(a_magnitude) * 22'(a_magnitude);
    assign p2_next[pol] = 22'(p_magnitude) * 22'(p_magnitude);
  end

  // own terms are zero unless measured; the gate also opens once to clear them
  sdm_clock_gate u_own_gate (
    .clk        (clk),
    .enable     (clamp_valid | own_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (own_clk)
  );

  always_ff @(posedge own_clk) begin
    if (clamp_valid & ~reset) begin
      own_a  <= clamp_a;
      own_a2 <= a2_next;
      own_p2 <= p2_next;
      own_d2 <= clamp_d2;
      own_y2 <= clamp_y2;
    end else begin
      own_a  <= '0;
      own_a2 <= '0;
      own_p2 <= '0;
      own_d2 <= '0;
      own_y2 <= '0;
    end
  end

  always_ff @(posedge clk) begin
    own_valid <= clamp_valid & ~reset;
  end

endmodule
