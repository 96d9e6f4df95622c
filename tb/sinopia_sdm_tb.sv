module sinopia_sdm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_WORDS = 9;
  localparam int EXP_WORDS = 22;
  localparam int OUT_WIDTH = 1347;
  localparam int DEPTH = 32768;
  localparam int LANES = 16;

  // mismatches printed, and mismatching cycles after which the run stops
  localparam int SHOWN = 16;
  localparam int STOP_AFTER = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic sym_valid = 1'b0;
  logic sym_ovh = 1'b0;
  logic sym_sof = 1'b0;
  logic [511:0] sym_data = '0;
  logic dec_valid;
  logic [191:0] dec_data;
  logic llr_valid;
  logic llr_resp;
  logic [1151:0] llr_data;

  sinopia_sdm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_valid(sym_valid),
    .sym_ovh(sym_ovh),
    .sym_sof(sym_sof),
    .sym_data(sym_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .llr_valid(llr_valid),
    .llr_resp(llr_resp),
    .llr_data(llr_data)
  );

  // records of 64-bit words: a head word with the repeat count in bits 63:48, then the data
  logic [63:0] stimulus [DEPTH * STIM_WORDS];
  logic [63:0] expected [DEPTH * EXP_WORDS];
  logic [31:0] header [4];

  string test;
  string dims [4] = '{"XI", "XQ", "YI", "YQ"};
  real period_ns = 0.941;
  int unsigned cycles = 0;
  int unsigned shown = 0;
  int unsigned bad_cycles = 0;
  int first_bad = -1;
  bit loaded = 1'b0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    wait (loaded);
    #(period_ns * (real'(cycles) + 1000.0));
    $display("BENCH FAIL watchdog after %0d cycles", cycles + 1000);
    $finish;
  end

  function automatic void show(int cycle, string field, longint want, longint got);
    if (shown < SHOWN)
      $display("MISMATCH cycle %0d %s expected %0d actual %0d", cycle, field, want, got);
    shown++;
  endfunction

  function automatic int llr_value(logic [5:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic void report(int cycle, logic [OUT_WIDTH-1:0] want, logic [OUT_WIDTH-1:0] got);
    logic [191:0] want_dec;
    logic [191:0] got_dec;
    logic [1151:0] want_llr;
    logic [1151:0] got_llr;
    int base;
    want_dec = want[1345:1154];
    got_dec = got[1345:1154];
    want_llr = want[1151:0];
    got_llr = got[1151:0];

    if (want[1346] !== got[1346])
      show(cycle, "dec_valid", longint'(want[1346]), longint'(got[1346]));
    for (int lane = 0; lane < LANES; lane++)
      for (int dim = 0; dim < 4; dim++) begin
        base = 12 * lane + 3 * dim;
        if (want_dec[base +: 3] !== got_dec[base +: 3])
          show(cycle, $sformatf("dec_data lane %0d %s", lane, dims[dim]),
               longint'(want_dec[base +: 3]), longint'(got_dec[base +: 3]));
      end
    if (want[1153] !== got[1153])
      show(cycle, "llr_valid", longint'(want[1153]), longint'(got[1153]));
    if (want[1152] !== got[1152])
      show(cycle, "llr_resp", longint'(want[1152]), longint'(got[1152]));
    if (want[1152] && want_llr[31:0] !== got_llr[31:0]) begin
      if (shown < SHOWN)
        $display("MISMATCH cycle %0d response word expected %08h actual %08h", cycle, want_llr[31:0], got_llr[31:0]);
      shown++;
      want_llr[31:0] = got_llr[31:0];
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int dim = 0; dim < 4; dim++)
        for (int j = 0; j < 3; j++) begin
          base = 72 * lane + 18 * dim + 6 * j;
          if (want_llr[base +: 6] !== got_llr[base +: 6])
            show(cycle, $sformatf("llr_data lane %0d %s llr %0d", lane, dims[dim], j),
                 longint'(llr_value(want_llr[base +: 6])), longint'(llr_value(got_llr[base +: 6])));
        end
  endfunction

  initial begin
    int unsigned stim_index;
    int unsigned stim_left;
    int unsigned exp_index;
    int unsigned exp_left;
    int unsigned stim_total;
    int unsigned exp_total;
    logic [3:0] stim_head;
    logic [511:0] stim_data;
    logic exp_check;
    logic [OUT_WIDTH-1:0] exp_word;
    logic [OUT_WIDTH-1:0] actual;
    bit previous_rst_n;
    longint unsigned offered;
    longint unsigned delivered;

    // run files
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    foreach (header[i])
      header[i] = '0;
    $readmemh({"build/cases/", test, ".hdr"}, header);
    cycles = header[2];
    if (cycles == 0 || header[0] == 0 || header[0] > DEPTH || header[1] == 0 || header[1] > DEPTH) begin
      $display("BENCH FAIL build/cases/%s.hdr is missing or out of range", test);
      $finish;
    end
    $readmemh({"build/cases/", test, ".stim"}, stimulus, 0, header[0] * STIM_WORDS - 1);
    $readmemh({"build/cases/", test, ".exp"}, expected, 0, header[1] * EXP_WORDS - 1);
    stim_total = 0;
    for (int unsigned i = 0; i < header[0]; i++)
      stim_total += stimulus[i * STIM_WORDS][63:48];
    exp_total = 0;
    for (int unsigned i = 0; i < header[1]; i++)
      exp_total += expected[i * EXP_WORDS][63:48];
    if (stim_total != cycles || exp_total != cycles) begin
      $display("BENCH FAIL run files disagree: %0d cycles, %0d stimulus, %0d expected", cycles, stim_total, exp_total);
      $finish;
    end
    $display("test %s: %0d cycles, CANDIDATES %0d in the reference model", test, cycles, header[3]);
    loaded = 1'b1;

    // cycle n: outputs launched by the edge that starts it, inputs sampled at the edge that ends it
    stim_index = 0;
    stim_left = 0;
    exp_index = 0;
    exp_left = 0;
    previous_rst_n = 1'b0;
    offered = 0;
    delivered = 0;
    for (int cycle = 0; cycle < int'(cycles); cycle++) begin
      if (cycle > 0)
        @(negedge clk);

      if (exp_left == 0) begin
        exp_left = expected[exp_index * EXP_WORDS][63:48];
        exp_check = expected[exp_index * EXP_WORDS][3];
        exp_word[1346] = expected[exp_index * EXP_WORDS][2];
        exp_word[1153] = expected[exp_index * EXP_WORDS][1];
        exp_word[1152] = expected[exp_index * EXP_WORDS][0];
        for (int i = 0; i < 3; i++)
          exp_word[1154 + 64 * i +: 64] = expected[exp_index * EXP_WORDS + 1 + i];
        for (int i = 0; i < 18; i++)
          exp_word[64 * i +: 64] = expected[exp_index * EXP_WORDS + 4 + i];
        exp_index++;
      end
      exp_left--;
      actual = {dec_valid, dec_data, llr_valid, llr_resp, llr_data};
      if (exp_check && actual !== exp_word) begin
        if (first_bad < 0)
          first_bad = cycle;
        bad_cycles++;
        report(cycle, exp_word, actual);
        if (bad_cycles >= STOP_AFTER)
          break;
      end
      if (llr_valid === 1'b1)
        delivered += LANES;

      if (stim_left == 0) begin
        stim_left = stimulus[stim_index * STIM_WORDS][63:48];
        stim_head = stimulus[stim_index * STIM_WORDS][3:0];
        for (int i = 0; i < 8; i++)
          stim_data[64 * i +: 64] = stimulus[stim_index * STIM_WORDS + 1 + i];
        stim_index++;
      end
      stim_left--;
      {rst_n, sym_valid, sym_ovh, sym_sof} = stim_head;
      sym_data = stim_data;
      if (rst_n && previous_rst_n && sym_valid && !sym_ovh)
        offered++;
      previous_rst_n = rst_n;
    end

    $display("FIGURE cycles %0d", cycles);
    if (test == "workload")
      $display("FIGURE symbols_per_cycle %0.3f", offered == 0 ? 0.0 : real'(delivered) / real'(offered));
    if (bad_cycles != 0) begin
      if (shown > SHOWN)
        $display("%0d more mismatching fields not shown", shown - SHOWN);
      $display("mismatches in %0d cycles, the first in cycle %0d", bad_cycles, first_bad);
      if (bad_cycles >= STOP_AFTER)
        $display("run stopped after %0d mismatching cycles", STOP_AFTER);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end
endmodule
