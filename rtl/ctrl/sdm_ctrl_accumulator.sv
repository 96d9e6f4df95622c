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

  // chain word tags; the sram read is issued a cycle before the word arrives from tile 0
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

  logic [1:0] read_class;

  assign read_class = force_pattern[read_slot[5:3]][2 * read_slot[2:0] +: 2];

  // first visit of a slot in the window
  logic [63:0] visited;
  logic        b_acc;
  logic [5:0]  b_slot;

  always_ff @(posedge clk) begin
    if (reset || clear)
      visited <= '0;
    else if (b_acc)
      visited[b_slot] <= 1'b1;
  end

  // stage b: read data back
  logic       b_fold;
  logic       b_last;
  logic [1:0] b_class;
  logic       b_zero;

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

  // the first visit adds to zero, and the fold adds zero for other classes and while it drains
  always_ff @(posedge clk) begin
    b_slot <= read_slot;
    b_class <= read_class;
    b_zero <= read_acc ? !visited[read_slot] : !(fold_running && read_class == fold_class);
  end

  // stage c: read data and chain word registered, add
  logic             c_acc;
  logic             c_fold;
  logic             c_last;
  logic             c_match;
  logic [5:0]       c_slot;
  logic [1:0]       c_class;
  logic [1:0][63:0] c_read;
  logic             read_clk;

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
    c_match <= b_class == fold_class;
    c_slot <= b_slot;
    c_class <= b_class;
  end

  sdm_clock_gate u_read_gate (
    .clk(clk),
    .enable(b_acc || b_fold || c_fold || reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (b_zero)
      c_read <= '0;
    else
      c_read <= read_data;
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

  // slot sums, written back a cycle after the add
  logic [1:0][63:0] updated;

  for (genvar p = 0; p < 2; p++) begin : g_update
    assign updated[p][31:0] = c_read[p][31:0] + 32'(c_sum_a2[26*p +: 26]);
    assign updated[p][63:32] = c_read[p][63:32] + 32'(c_sum_p2[26*p +: 26]);
  end

  logic             write_enable;
  logic [5:0]       write_slot;
  logic [1:0][63:0] write_data;
  logic             write_clk;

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

  // class sums, each in three chunks a cycle apart with the carries between them
  localparam int SUMS = 6;
  localparam int SUM_WIDTH [SUMS] = '{28, 28, 23, 23, 30, 30};

  logic       d_acc;
  logic       e_acc;
  logic [1:0] d_class;
  logic [1:0] e_class;
  logic       d_word_clk;
  logic       e_word_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_acc <= 1'b0;
      e_acc <= 1'b0;
    end else begin
      d_acc <= c_acc;
      e_acc <= d_acc;
    end
  end

  sdm_clock_gate u_d_word_gate (
    .clk(clk),
    .enable(c_acc || reset),
    .test_enable(scan_en),
    .gated_clk(d_word_clk)
  );

  sdm_clock_gate u_e_word_gate (
    .clk(clk),
    .enable(d_acc || reset),
    .test_enable(scan_en),
    .gated_clk(e_word_clk)
  );

  always_ff @(posedge d_word_clk) begin
    d_class <= c_class;
  end

  always_ff @(posedge e_word_clk) begin
    e_class <= d_class;
  end

  logic [3:0] low_clk;
  logic [3:0] middle_clk;
  logic [3:0] high_clk;

  for (genvar c = 0; c < 4; c++) begin : g_class_gate
    sdm_clock_gate u_low_gate (
      .clk(clk),
      .enable((c_acc && c_class == 2'(c)) || clear || reset),
      .test_enable(scan_en),
      .gated_clk(low_clk[c])
    );

    sdm_clock_gate u_middle_gate (
      .clk(clk),
      .enable((d_acc && d_class == 2'(c)) || clear || reset),
      .test_enable(scan_en),
      .gated_clk(middle_clk[c])
    );

    sdm_clock_gate u_high_gate (
      .clk(clk),
      .enable((e_acc && e_class == 2'(c)) || clear || reset),
      .test_enable(scan_en),
      .gated_clk(high_clk[c])
    );
  end

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    localparam int WIDTH = SUM_WIDTH[s];
    localparam int MIDDLE = (WIDTH + 2) / 3;
    localparam int HIGH = (2 * WIDTH + 2) / 3;

    // word of polarization s mod 2
    logic [WIDTH-1:0] word;

    if (s < 2) begin : g_a
      assign word = WIDTH'(signed'(c_sum_a[16*s +: 16]));
    end else if (s < 4) begin : g_d2
      assign word = WIDTH'(c_sum_d2[11*(s-2) +: 11]);
    end else begin : g_y2
      assign word = WIDTH'(c_sum_y2[18*(s-4) +: 18]);
    end

    logic [3:0][MIDDLE-1:0]    low;
    logic [3:0][HIGH-1:MIDDLE] middle;
    logic [3:0][WIDTH-1:HIGH]  high;

    // low chunk
    logic [MIDDLE:0] next_low;

    assign next_low = {1'b0, low[c_class]} + {1'b0, word[MIDDLE-1:0]};

    // middle chunk, with the low carry
    logic [HIGH-1:MIDDLE] d_middle;
    logic [WIDTH-1:HIGH]  d_high;
    logic                 d_carry;
    logic [HIGH:MIDDLE]   next_middle;

    always_ff @(posedge d_word_clk) begin
      d_middle <= word[HIGH-1:MIDDLE];
      d_high <= word[WIDTH-1:HIGH];
      d_carry <= next_low[MIDDLE];
    end

    assign next_middle = {1'b0, middle[d_class]} + {1'b0, d_middle} + (HIGH - MIDDLE + 1)'(d_carry);

    // high chunk, with the middle carry
    logic [WIDTH-1:HIGH] e_high;
    logic                e_carry;
    logic [WIDTH-1:HIGH] next_high;

    always_ff @(posedge e_word_clk) begin
      e_high <= d_high;
      e_carry <= next_middle[HIGH];
    end

    assign next_high = high[e_class] + e_high + (WIDTH - HIGH)'(e_carry);

    for (genvar c = 0; c < 4; c++) begin : g_class
      logic [MIDDLE-1:0]    low_value;
      logic [HIGH-1:MIDDLE] middle_value;
      logic [WIDTH-1:HIGH]  high_value;

      always_ff @(posedge low_clk[c]) begin
        if (reset || clear)
          low_value <= '0;
        else
          low_value <= next_low[MIDDLE-1:0];
      end

      always_ff @(posedge middle_clk[c]) begin
        if (reset || clear)
          middle_value <= '0;
        else
          middle_value <= next_middle[HIGH-1:MIDDLE];
      end

      always_ff @(posedge high_clk[c]) begin
        if (reset || clear)
          high_value <= '0;
        else
          high_value <= next_high;
      end

      assign low[c] = low_value;
      assign middle[c] = middle_value;
      assign high[c] = high_value;

      if (s < 2) begin : g_a
        assign sum_a[c][s] = {high_value, middle_value, low_value};
      end else if (s < 4) begin : g_d2
        assign sum_d2[c][s-2] = {high_value, middle_value, low_value};
      end else begin : g_y2
        assign sum_y2[c][s-4] = {high_value, middle_value, low_value};
      end
    end
  end

  // fold of the slot sums by class, in chunks of 16, 16 and 6 bits whose carries follow a cycle later
  logic d_fold;
  logic e_fold;
  logic d_last;
  logic e_last;
  logic fold_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_fold <= 1'b0;
      e_fold <= 1'b0;
      d_last <= 1'b0;
      e_last <= 1'b0;
      fold_done <= 1'b0;
    end else begin
      d_fold <= c_fold;
      e_fold <= d_fold;
      d_last <= c_last;
      e_last <= d_last;
      fold_done <= e_last;
    end
  end

  sdm_clock_gate u_fold_gate (
    .clk(clk),
    .enable(c_fold || d_fold || e_fold || fold_start || reset),
    .test_enable(scan_en),
    .gated_clk(fold_clk)
  );

  logic [1:0][1:0][15:0] fold_low;
  logic [1:0][1:0][15:0] fold_middle;
  logic [1:0][1:0][5:0]  fold_high;
  logic [1:0][1:0]       fold_low_carry;
  logic [1:0][1:0]       fold_middle_carry;

  always_ff @(posedge fold_clk) begin
    if (reset || fold_start) begin
      fold_slots <= '0;
      fold_low <= '0;
      fold_middle <= '0;
      fold_high <= '0;
      fold_low_carry <= '0;
      fold_middle_carry <= '0;
    end else begin
      if (c_fold && c_match)
        fold_slots <= fold_slots + 7'd1;
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          {fold_low_carry[p][q], fold_low[p][q]} <= {1'b0, fold_low[p][q]} + {1'b0, c_read[p][32*q +: 16]};
          {fold_middle_carry[p][q], fold_middle[p][q]} <= {1'b0, fold_middle[p][q]} + {1'b0, c_read[p][32*q+16 +: 16]}
                                                         + 17'(fold_low_carry[p][q]);
          fold_high[p][q] <= fold_high[p][q] + 6'(fold_middle_carry[p][q]);
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_fold
    assign fold_a2[p] = {fold_high[p][0], fold_middle[p][0], fold_low[p][0]};
    assign fold_p2[p] = {fold_high[p][1], fold_middle[p][1], fold_low[p][1]};
  end

endmodule
