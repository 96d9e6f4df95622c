module sdm_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 4000;
  localparam int RESET_CYCLES = 4;
  localparam int START = RESET_CYCLES + 2;
  localparam int HISTORY = 64;

  // each block: symbol pairs through bank 0 and bank 1, then the same words loaded into both banks, then free traffic
  localparam int BLOCK = 100;
  localparam int PAIRS_END = 64;
  localparam int LOADS_END = 80;

  // mismatches printed, and mismatches after which the run stops
  localparam int SHOWN = 16;
  localparam int STOP_AFTER = 32;

  // pipeline offsets from a symbol's cycle n, as the implementation plan gives them for the tile
  localparam int CONTROL_OFFSET = 2;
  localparam int DECISION_OFFSET = 7;
  localparam int LLR_OFFSET = 13;
  localparam int CHAIN_OFFSET = 26;

  typedef struct packed {
    logic valid;
    logic [1:0] class_code;
    logic bank;
    logic acc;
    logic second;
    logic [31:0] data;
  } symbol_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] tile_id = 4'd0;
  logic ctl_valid = 1'b0;
  logic [1:0] ctl_class = 2'd0;
  logic ctl_bank = 1'b0;
  logic ctl_acc = 1'b0;
  logic [31:0] sym_data = '0;
  logic [11:0] dec_data;
  logic [71:0] llr_data;
  logic [31:0] ps_in_sum_a = '0;
  logic [51:0] ps_in_sum_a2 = '0;
  logic [51:0] ps_in_sum_p2 = '0;
  logic [21:0] ps_in_sum_d2 = '0;
  logic [35:0] ps_in_sum_y2 = '0;
  logic [31:0] ps_out_sum_a;
  logic [51:0] ps_out_sum_a2;
  logic [51:0] ps_out_sum_p2;
  logic [21:0] ps_out_sum_d2;
  logic [35:0] ps_out_sum_y2;
  logic ld_in_valid = 1'b0;
  logic [4:0] ld_in_addr = '0;
  logic [35:0] ld_in_data = '0;
  logic ld_out_valid;
  logic [4:0] ld_out_addr;
  logic [35:0] ld_out_data;
  logic [7:0] scan_out;

  sdm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tile_id(tile_id),
    .ctl_valid(ctl_valid),
    .ctl_class(ctl_class),
    .ctl_bank(ctl_bank),
    .ctl_acc(ctl_acc),
    .sym_data(sym_data),
    .dec_data(dec_data),
    .llr_data(llr_data),
    .ps_in_sum_a(ps_in_sum_a),
    .ps_in_sum_a2(ps_in_sum_a2),
    .ps_in_sum_p2(ps_in_sum_p2),
    .ps_in_sum_d2(ps_in_sum_d2),
    .ps_in_sum_y2(ps_in_sum_y2),
    .ps_out_sum_a(ps_out_sum_a),
    .ps_out_sum_a2(ps_out_sum_a2),
    .ps_out_sum_p2(ps_out_sum_p2),
    .ps_out_sum_d2(ps_out_sum_d2),
    .ps_out_sum_y2(ps_out_sum_y2),
    .ld_in_valid(ld_in_valid),
    .ld_in_addr(ld_in_addr),
    .ld_in_data(ld_in_data),
    .ld_out_valid(ld_out_valid),
    .ld_out_addr(ld_out_addr),
    .ld_out_data(ld_out_data),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  real period_ns = 0.941;
  int tile = 15;
  int seed = 1;
  int unsigned shown = 0;
  int unsigned bad = 0;
  int unsigned chain_checks = 0;
  int unsigned idle_checks = 0;
  int unsigned bank_checks = 0;
  int unsigned load_checks = 0;
  bit done = 1'b0;

  // symbols by their cycle, and the inputs and outputs of each cycle
  symbol_t symbols [HISTORY];
  logic [193:0] sums_in [HISTORY];
  logic load_valid [HISTORY];
  logic [40:0] load_word [HISTORY];
  logic [11:0] decisions [HISTORY];
  logic [71:0] llrs [HISTORY];

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    #(period_ns * real'(CYCLES + 1000));
    if (!done) begin
      $display("BENCH FAIL watchdog after %0d cycles", CYCLES + 1000);
      $finish;
    end
  end

  function automatic void mismatch(int cycle, string what, logic [193:0] want, logic [193:0] got);
    if (shown < SHOWN)
      $display("MISMATCH cycle %0d %s expected %h actual %h", cycle, what, want, got);
    shown++;
    bad++;
  endfunction

  function automatic void check_output(int cycle, int offset, string name, logic [71:0] value, logic [71:0] previous);
    int symbol = cycle - offset;
    if (symbol < START)
      return;
    if (!symbols[symbol % HISTORY].valid) begin
      idle_checks++;
      if (value !== '0)
        mismatch(cycle, $sformatf("%s without symbol %0d", name, symbol), '0, 194'(value));
    end
    if (symbols[symbol % HISTORY].second) begin
      bank_checks++;
      if (value !== previous)
        mismatch(cycle, $sformatf("%s of symbol %0d through bank 1", name, symbol), 194'(previous), 194'(value));
    end
  endfunction

  function automatic logic [193:0] random_sums();
    logic [223:0] value;
    for (int i = 0; i < 7; i++)
      value[32 * i +: 32] = $urandom();
    return value[193:0];
  endfunction

  // the entry of a class and polarization, or a scale word with any low address bits
  function automatic logic [3:0] random_address();
    if ($urandom_range(3) == 0)
      return {1'b1, 3'($urandom_range(7))};
    return {1'b0, 3'($urandom_range(7))};
  endfunction

  initial begin
    int phase;
    int symbol;
    int slot;
    symbol_t next;
    logic [3:0] address;
    logic [35:0] word;
    logic [193:0] sums_out;

    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("seed=%d", seed));
    if (tile < 0 || tile > 15) begin
      $display("BENCH FAIL +tile=%0d is not a tile number", tile);
      $finish;
    end
    void'($urandom(seed));
    tile_id = 4'(tile);
    $display("tile %0d, seed %0d: %0d cycles", tile, seed, CYCLES);

    // cycle c: outputs read and inputs driven at its falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      slot = cycle % HISTORY;
      decisions[slot] = dec_data;
      llrs[slot] = llr_data;

      // a symbol that is not measured adds nothing to the partial sums
      symbol = cycle - CHAIN_OFFSET + tile;
      sums_out = {ps_out_sum_y2, ps_out_sum_d2, ps_out_sum_p2, ps_out_sum_a2, ps_out_sum_a};
      if (symbol >= START && !(symbols[symbol % HISTORY].valid && symbols[symbol % HISTORY].acc)) begin
        chain_checks++;
        if (sums_out !== sums_in[(cycle - 1) % HISTORY])
          mismatch(cycle, $sformatf("ps_out of unmeasured symbol %0d", symbol), sums_in[(cycle - 1) % HISTORY], sums_out);
      end

      // decisions and llrs are zero for a cycle without a symbol, and equal for a symbol repeated through the other bank
      check_output(cycle, DECISION_OFFSET, "dec_data", 72'(dec_data), 72'(decisions[(cycle - 1) % HISTORY]));
      check_output(cycle, LLR_OFFSET, "llr_data", llr_data, llrs[(cycle - 1) % HISTORY]);

      // a load word is in the tile's load register one cycle after it arrives
      if (cycle > START) begin
        load_checks++;
        if (ld_out_valid !== load_valid[(cycle - 1) % HISTORY])
          mismatch(cycle, "ld_out_valid", 194'(load_valid[(cycle - 1) % HISTORY]), 194'(ld_out_valid));
        else if (ld_out_valid && {ld_out_addr, ld_out_data} !== load_word[(cycle - 1) % HISTORY])
          mismatch(cycle, "ld_out word", 194'(load_word[(cycle - 1) % HISTORY]), 194'({ld_out_addr, ld_out_data}));
      end
      if (bad >= STOP_AFTER)
        break;

      // next symbol: a pair through bank 0 and bank 1, or free traffic on bank 0; none before the reset has ended
      phase = (cycle - START) % BLOCK;
      next.data = $urandom();
      next.acc = $urandom_range(1);
      next.bank = 1'b0;
      next.second = 1'b0;
      if (cycle < START) begin
        next.valid = 1'b0;
        next.class_code = 2'($urandom_range(3));
      end else if (phase < PAIRS_END && phase % 2 == 1) begin
        next = symbols[(cycle - 1) % HISTORY];
        next.bank = 1'b1;
        next.acc = $urandom_range(1);
        next.second = 1'b1;
      end else if (phase < PAIRS_END) begin
        next.valid = 1'b1;
        next.class_code = 2'($urandom_range(3));
      end else begin
        next.valid = $urandom_range(3) != 0;
        next.class_code = 2'($urandom_range(3));
      end
      symbols[slot] = next;
      sym_data = next.data;
      if (cycle >= CONTROL_OFFSET) begin
        ctl_valid = symbols[(cycle - CONTROL_OFFSET) % HISTORY].valid;
        ctl_class = symbols[(cycle - CONTROL_OFFSET) % HISTORY].class_code;
        ctl_bank = symbols[(cycle - CONTROL_OFFSET) % HISTORY].bank;
        ctl_acc = ctl_valid && symbols[(cycle - CONTROL_OFFSET) % HISTORY].acc;
      end

      // load words: bank 1 entries while in reset, then the same word into bank 0 and bank 1 between the pairs
      rst_n = cycle >= RESET_CYCLES;
      word = {4'($urandom()), 32'($urandom())};
      if (cycle < START) begin
        ld_in_valid = cycle < RESET_CYCLES && $urandom_range(1) == 1;
        ld_in_addr = {2'b10, 3'($urandom_range(7))};
        ld_in_data = word;
      end else if (phase >= PAIRS_END && phase < LOADS_END && phase % 2 == 0) begin
        address = random_address();
        ld_in_valid = 1'b1;
        ld_in_addr = {1'b0, address};
        ld_in_data = word;
      end else if (phase >= PAIRS_END && phase < LOADS_END) begin
        ld_in_valid = 1'b1;
        ld_in_addr = {1'b1, load_word[(cycle - 1) % HISTORY][39:36]};
        ld_in_data = load_word[(cycle - 1) % HISTORY][35:0];
      end else begin
        ld_in_valid = 1'b0;
        ld_in_addr = 5'($urandom());
        ld_in_data = word;
      end
      {ps_in_sum_y2, ps_in_sum_d2, ps_in_sum_p2, ps_in_sum_a2, ps_in_sum_a} = random_sums();
      sums_in[slot] = {ps_in_sum_y2, ps_in_sum_d2, ps_in_sum_p2, ps_in_sum_a2, ps_in_sum_a};
      load_valid[slot] = ld_in_valid;
      load_word[slot] = {ld_in_addr, ld_in_data};
    end

    done = 1'b1;
    $display("checked: %0d chain words, %0d idle outputs, %0d outputs through both banks, %0d load cycles",
             chain_checks, idle_checks, bank_checks, load_checks);
    if (chain_checks == 0 || idle_checks == 0 || bank_checks == 0 || load_checks == 0)
      $display("BENCH FAIL a check never ran");
    else if (bad != 0) begin
      if (shown > SHOWN)
        $display("%0d more mismatches not shown", shown - SHOWN);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end
endmodule
