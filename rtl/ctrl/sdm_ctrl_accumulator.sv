module sdm_ctrl_accumulator (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  ctl_acc,
  input  logic [5:0]            ctl_slot,
  input  logic [7:0][15:0]      force_pattern,
  input  logic                  clear,

  input  logic [31:0]           ps_sum_a,
  input  logic [51:0]           ps_sum_a2,
  input  logic [51:0]           ps_sum_p2,
  input  logic [21:0]           ps_sum_d2,
  input  logic [35:0]           ps_sum_y2,

  input  logic                  fold_start,
  input  logic [1:0]            fold_class,
  output logic                  fold_done,
  output logic [6:0]            fold_slots,
  output logic [1:0][37:0]      fold_a2,
  output logic [1:0][37:0]      fold_p2,

  output logic [3:0][1:0][27:0] sum_a,
  output logic [3:0][1:0][22:0] sum_d2,
  output logic [3:0][1:0][29:0] sum_y2
);

  // chain word tags; the sram is read two cycles before the word leaves tile 0
  localparam int TAG_DEPTH = 23;

  logic [TAG_DEPTH:1]      tag_acc;
  logic [TAG_DEPTH:1][5:0] tag_slot;

  always_ff @(posedge clk) begin
    if (reset)
      tag_acc <= '0;
    else
      tag_acc <= {tag_acc[TAG_DEPTH-1:1], ctl_acc};
  end

  always_ff @(posedge clk) begin
    tag_slot <= {tag_slot[TAG_DEPTH-1:1], ctl_slot};
  end

  // fold address
  logic       fold_running;
  logic [5:0] fold_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_running <= 1'b0;
      fold_slot <= '0;
    end else if (fold_start) begin
      fold_running <= 1'b1;
      fold_slot <= '0;
    end else if (fold_running) begin
      fold_running <= fold_slot != 6'd63;
      fold_slot <= fold_slot + 6'd1;
    end
  end

  // stage r: sram read
  logic             read_acc;
  logic [5:0]       read_slot;
  logic [1:0][63:0] read_data;

  assign read_acc = tag_acc[TAG_DEPTH] && !fold_running;
  assign read_slot = fold_running ? fold_slot : tag_slot[TAG_DEPTH];

  // stage b: read data registered, class lookup
  logic       b_acc;
  logic       b_fold;
  logic       b_last;
  logic [5:0] b_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_acc <= 1'b0;
      b_fold <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_acc <= read_acc;
      b_fold <= fold_running;
      b_last <= fold_running && fold_slot == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    b_slot <= read_slot;
  end

  logic [1:0] b_class;

  assign b_class = force_pattern[b_slot[5:3]][2 * b_slot[2:0] +: 2];

  // stage c: chain word registered at the boundary, add
  logic             c_acc;
  logic             c_fold;
  logic             c_last;
  logic             c_first;
  logic             c_near;
  logic             c_match;
  logic [5:0]       c_slot;
  logic [1:0]       c_class;
  logic [1:0][63:0] c_read;

  // writes, one cycle after the add
  logic             write_enable;
  logic [5:0]       write_slot;
  logic [1:0][63:0] write_data;

  // a slot read back within three cycles of its own write takes the newer sum
  logic             b_middle;
  logic             b_far;
  logic [1:0][63:0] b_bypass;
  logic             bypass_clk;

  always_ff @(posedge clk) begin
    b_middle <= c_acc && read_acc && c_slot == read_slot;
    b_far <= write_enable && read_acc && write_slot == read_slot;
  end

  sdm_clock_gate u_bypass_gate (
    .clk(clk),
    .enable(read_acc || reset),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    b_bypass <= write_data;
  end

  logic read_clk;

  sdm_clock_gate u_read_gate (
    .clk(clk),
    .enable(b_acc || b_fold || reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (b_middle)
      c_read <= write_data;
    else if (b_far)
      c_read <= b_bypass;
    else
      c_read <= read_data;
  end

  // first visit of a slot in the window
  logic [63:0] visited;

  always_ff @(posedge clk) begin
    if (reset || clear)
      visited <= '0;
    else if (b_acc)
      visited[b_slot] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c_acc <= 1'b0;
      c_fold <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_acc <= b_acc;
      c_fold <= b_fold;
      c_last <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    c_first <= !visited[b_slot];
    c_near <= c_acc && b_acc && c_slot == b_slot;
    c_match <= b_class == fold_class;
    c_slot <= b_slot;
    c_class <= b_class;
  end

  logic [31:0] c_sum_a;
  logic [51:0] c_sum_a2;
  logic [51:0] c_sum_p2;
  logic [21:0] c_sum_d2;
  logic [35:0] c_sum_y2;
  logic        word_clk;

  sdm_clock_gate u_word_gate (
    .clk(clk),
    .enable(b_acc || reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    c_sum_a <= ps_sum_a;
    c_sum_a2 <= ps_sum_a2;
    c_sum_p2 <= ps_sum_p2;
    c_sum_d2 <= ps_sum_d2;
    c_sum_y2 <= ps_sum_y2;
  end

  logic [1:0][63:0] updated;

  for (genvar p = 0; p < 2; p++) begin : g_update
    logic [63:0] previous;

    always_comb begin
      if (c_first)
        previous = '0;
      else if (c_near)
        previous = write_data[p];
      else
        previous = c_read[p];
    end

    assign updated[p][31:0] = previous[31:0] + 32'(c_sum_a2[26*p +: 26]);
    assign updated[p][63:32] = previous[63:32] + 32'(c_sum_p2[26*p +: 26]);
  end

  logic write_clk;

  always_ff @(posedge clk) begin
    if (reset)
      write_enable <= 1'b0;
    else
      write_enable <= c_acc;
  end

  sdm_clock_gate u_write_gate (
    .clk(clk),
    .enable(c_acc || reset),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= c_slot;
    write_data <= updated;
  end

  for (genvar p = 0; p < 2; p++) begin : g_sram
    sdm_sram_64x64 u_sram (
      .clk(clk),
      .read_enable(read_acc || fold_running),
      .read_address(read_slot),
      .read_data(read_data[p]),
      .write_enable(write_enable),
      .write_address(write_slot),
      .write_data(write_data[p])
    );
  end

  // class sums of a, d2 and y2, each added in two halves a cycle apart to keep the carry chains short
  localparam int A_LOW = 14;
  localparam int D2_LOW = 12;
  localparam int Y2_LOW = 15;

  logic [1:0][27:0] c_word_a;
  logic [1:0][22:0] c_word_d2;
  logic [1:0][29:0] c_word_y2;

  for (genvar p = 0; p < 2; p++) begin : g_word
    assign c_word_a[p] = 28'(signed'(c_sum_a[16*p +: 16]));
    assign c_word_d2[p] = 23'(c_sum_d2[11*p +: 11]);
    assign c_word_y2[p] = 30'(c_sum_y2[18*p +: 18]);
  end

  logic [3:0][1:0][A_LOW-1:0]     low_a;
  logic [3:0][1:0][27:A_LOW]      high_a;
  logic [3:0][1:0][D2_LOW-1:0]    low_d2;
  logic [3:0][1:0][22:D2_LOW]     high_d2;
  logic [3:0][1:0][Y2_LOW-1:0]    low_y2;
  logic [3:0][1:0][29:Y2_LOW]     high_y2;

  logic [1:0][A_LOW:0]  next_low_a;
  logic [1:0][D2_LOW:0] next_low_d2;
  logic [1:0][Y2_LOW:0] next_low_y2;

  for (genvar p = 0; p < 2; p++) begin : g_low_add
    assign next_low_a[p] = {1'b0, low_a[c_class][p]} + {1'b0, c_word_a[p][A_LOW-1:0]};
    assign next_low_d2[p] = {1'b0, low_d2[c_class][p]} + {1'b0, c_word_d2[p][D2_LOW-1:0]};
    assign next_low_y2[p] = {1'b0, low_y2[c_class][p]} + {1'b0, c_word_y2[p][Y2_LOW-1:0]};
  end

  // upper halves follow a cycle later with the carries
  logic             d_acc;
  logic [1:0]       d_class;
  logic [1:0][27:A_LOW]  d_word_a;
  logic [1:0][22:D2_LOW] d_word_d2;
  logic [1:0][29:Y2_LOW] d_word_y2;
  logic [1:0]       d_carry_a;
  logic [1:0]       d_carry_d2;
  logic [1:0]       d_carry_y2;
  logic             high_word_clk;

  always_ff @(posedge clk) begin
    if (reset)
      d_acc <= 1'b0;
    else
      d_acc <= c_acc;
  end

  sdm_clock_gate u_high_word_gate (
    .clk(clk),
    .enable(c_acc || reset),
    .test_enable(scan_en),
    .gated_clk(high_word_clk)
  );

  always_ff @(posedge high_word_clk) begin
    d_class <= c_class;
    for (int p = 0; p < 2; p++) begin
      d_word_a[p] <= c_word_a[p][27:A_LOW];
      d_word_d2[p] <= c_word_d2[p][22:D2_LOW];
      d_word_y2[p] <= c_word_y2[p][29:Y2_LOW];
      d_carry_a[p] <= next_low_a[p][A_LOW];
      d_carry_d2[p] <= next_low_d2[p][D2_LOW];
      d_carry_y2[p] <= next_low_y2[p][Y2_LOW];
    end
  end

  logic [1:0][27:A_LOW]  next_high_a;
  logic [1:0][22:D2_LOW] next_high_d2;
  logic [1:0][29:Y2_LOW] next_high_y2;

  for (genvar p = 0; p < 2; p++) begin : g_high_add
    assign next_high_a[p] = high_a[d_class][p] + d_word_a[p] + (28 - A_LOW)'(d_carry_a[p]);
    assign next_high_d2[p] = high_d2[d_class][p] + d_word_d2[p] + (23 - D2_LOW)'(d_carry_d2[p]);
    assign next_high_y2[p] = high_y2[d_class][p] + d_word_y2[p] + (30 - Y2_LOW)'(d_carry_y2[p]);
  end

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic low_clk;
    logic high_clk;

    sdm_clock_gate u_low_gate (
      .clk(clk),
      .enable((c_acc && c_class == 2'(c)) || clear || reset),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    sdm_clock_gate u_high_gate (
      .clk(clk),
      .enable((d_acc && d_class == 2'(c)) || clear || reset),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    logic [1:0][A_LOW-1:0]  low_a_value;
    logic [1:0][D2_LOW-1:0] low_d2_value;
    logic [1:0][Y2_LOW-1:0] low_y2_value;
    logic [1:0][27:A_LOW]   high_a_value;
    logic [1:0][22:D2_LOW]  high_d2_value;
    logic [1:0][29:Y2_LOW]  high_y2_value;

    always_ff @(posedge low_clk) begin
      for (int p = 0; p < 2; p++) begin
        if (reset || clear) begin
          low_a_value[p] <= '0;
          low_d2_value[p] <= '0;
          low_y2_value[p] <= '0;
        end else begin
          low_a_value[p] <= next_low_a[p][A_LOW-1:0];
          low_d2_value[p] <= next_low_d2[p][D2_LOW-1:0];
          low_y2_value[p] <= next_low_y2[p][Y2_LOW-1:0];
        end
      end
    end

    always_ff @(posedge high_clk) begin
      if (reset || clear) begin
        high_a_value <= '0;
        high_d2_value <= '0;
        high_y2_value <= '0;
      end else begin
        high_a_value <= next_high_a;
        high_d2_value <= next_high_d2;
        high_y2_value <= next_high_y2;
      end
    end

    assign low_a[c] = low_a_value;
    assign low_d2[c] = low_d2_value;
    assign low_y2[c] = low_y2_value;
    assign high_a[c] = high_a_value;
    assign high_d2[c] = high_d2_value;
    assign high_y2[c] = high_y2_value;

    for (genvar p = 0; p < 2; p++) begin : g_polarization
      assign sum_a[c][p] = {high_a_value[p], low_a_value[p]};
      assign sum_d2[c][p] = {high_d2_value[p], low_d2_value[p]};
      assign sum_y2[c][p] = {high_y2_value[p], low_y2_value[p]};
    end
  end

  // fold of the slot sums by class, the upper six bits a cycle behind
  logic       d_fold;
  logic       d_last;
  logic [1:0] fold_carry_a2;
  logic [1:0] fold_carry_p2;
  logic [1:0][31:0] fold_low_a2;
  logic [1:0][31:0] fold_low_p2;
  logic [1:0][5:0]  fold_high_a2;
  logic [1:0][5:0]  fold_high_p2;
  logic       fold_low_clk;
  logic       fold_high_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_fold <= 1'b0;
      d_last <= 1'b0;
      fold_done <= 1'b0;
    end else begin
      d_fold <= c_fold && c_match;
      d_last <= c_last;
      fold_done <= d_last;
    end
  end

  sdm_clock_gate u_fold_low_gate (
    .clk(clk),
    .enable((c_fold && c_match) || fold_start || reset),
    .test_enable(scan_en),
    .gated_clk(fold_low_clk)
  );

  sdm_clock_gate u_fold_high_gate (
    .clk(clk),
    .enable(d_fold || fold_start || reset),
    .test_enable(scan_en),
    .gated_clk(fold_high_clk)
  );

  always_ff @(posedge fold_low_clk) begin
    if (reset || fold_start) begin
      fold_slots <= '0;
      fold_low_a2 <= '0;
      fold_low_p2 <= '0;
      fold_carry_a2 <= '0;
      fold_carry_p2 <= '0;
    end else begin
      fold_slots <= fold_slots + 7'd1;
      for (int p = 0; p < 2; p++) begin
        {fold_carry_a2[p], fold_low_a2[p]} <= {1'b0, fold_low_a2[p]} + {1'b0, c_read[p][31:0]};
        {fold_carry_p2[p], fold_low_p2[p]} <= {1'b0, fold_low_p2[p]} + {1'b0, c_read[p][63:32]};
      end
    end
  end

  always_ff @(posedge fold_high_clk) begin
    if (reset || fold_start) begin
      fold_high_a2 <= '0;
      fold_high_p2 <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        fold_high_a2[p] <= fold_high_a2[p] + 6'(fold_carry_a2[p]);
        fold_high_p2[p] <= fold_high_p2[p] + 6'(fold_carry_p2[p]);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_fold
    assign fold_a2[p] = {fold_high_a2[p], fold_low_a2[p]};
    assign fold_p2[p] = {fold_high_p2[p], fold_low_p2[p]};
  end

endmodule
