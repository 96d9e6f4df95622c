`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int DRAIN_CYCLES = 60;
  localparam int CYCLES = RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES;

  // outputs keep their old value up to R + 3, which is unknown from an unknown start
  localparam int FIRST_CHECKED = 4;

  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [4:0] PATTERN = 5'h00;
  localparam logic [4:0] GAIN = 5'h08;
  localparam logic [4:0] CONTROL = 5'h18;
  localparam logic [4:0] STATUS = 5'h19;
  localparam logic [4:0] COMMAND = 5'h1B;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           sym_valid = 1'b0;
  logic           sym_ovh = 1'b0;
  logic           sym_sof = 1'b0;
  logic [511:0]   sym_data = '0;
  logic [7:0]     scan_out;
  logic           dec_valid;
  logic [191:0]   dec_data;
  logic           llr_valid;
  logic           llr_resp;
  logic [1151:0]  llr_data;

  sinopia_sdm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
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

  always #5 clk = ~clk;

  function automatic logic [511:0] random_symbols();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  task automatic idle();
    sym_valid = 1'b0;
    sym_ovh = 1'b0;
    sym_sof = 1'b0;
    sym_data = '0;
  endtask

  task automatic overhead(input logic [2:0] opcode, input logic [4:0] address, input logic [23:0] value);
    sym_valid = 1'b1;
    sym_ovh = 1'b1;
    sym_sof = 1'b0;
    sym_data = '0;
    sym_data[31:0] = {opcode, address, value};
  endtask

  task automatic symbols(input logic start);
    sym_valid = 1'b1;
    sym_ovh = 1'b0;
    sym_sof = start;
    sym_data = random_symbols();
  endtask

  // stimulus: reset at its minimum length, idle, then configuration and symbol traffic
  int symbol_cycles = 0;
  int reads = 0;

  initial begin
    for (int n = 0; n < CYCLES; n++) begin
      int traffic;
      traffic = n - RESET_CYCLES - IDLE_CYCLES;
      rst_n = n >= RESET_CYCLES;
      idle();
      if (traffic == 0) begin
        overhead(READ, STATUS, 24'd0);
        reads++;
      end else if (traffic == 1) begin
        overhead(READ, PATTERN, 24'd0);
        reads++;
      end else if (traffic == 2) begin
        overhead(WRITE, GAIN, 24'h380);
      end else if (traffic == 3) begin
        overhead(WRITE, CONTROL, 24'h090);
      end else if (traffic == 4) begin
        overhead(WRITE, COMMAND, 24'd1);
      end else if (traffic == 100) begin
        overhead(READ, GAIN, 24'd0);
        reads++;
      end else if (traffic > 4 && traffic < TRAFFIC_CYCLES && traffic % 9 != 0) begin
        symbols((symbol_cycles % 64) == 0);
        symbol_cycles++;
      end
      @(posedge clk);
      #1;
    end
  end

  // every output, sampled before each rising edge
  int cycle = 1;
  int unknown_cycles = 0;
  int shown = 0;
  int decisions = 0;
  int llrs = 0;
  int responses = 0;
  bit unknown;

  task automatic look(input string port, input bit port_unknown);
    if (port_unknown) begin
      if (shown < 20)
        $display("XCHECK unknown %s in cycle %0d", port, cycle);
      shown++;
      unknown = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= FIRST_CHECKED) begin
      unknown = 1'b0;
      look("dec_valid", $isunknown(dec_valid));
      look("dec_data", $isunknown(dec_data));
      look("llr_valid", $isunknown(llr_valid));
      look("llr_resp", $isunknown(llr_resp));
      look("llr_data", $isunknown(llr_data));
      look("scan_out", $isunknown(scan_out));
      unknown_cycles += unknown;
      decisions += dec_valid === 1'b1;
      llrs += llr_valid === 1'b1;
      responses += llr_resp === 1'b1;
    end
    cycle++;
    if (cycle == CYCLES) begin
      $display("XCHECK checked cycles %0d to %0d after the first reset cycle", FIRST_CHECKED, CYCLES - 1);
      $display("XCHECK symbol cycles %0d, dec_valid %0d, llr_valid %0d, reads %0d, llr_resp %0d",
        symbol_cycles, decisions, llrs, reads, responses);
      $display("XCHECK cycles with an unknown output %0d", unknown_cycles);
      if (unknown_cycles == 0 && decisions == symbol_cycles && llrs == symbol_cycles && responses == reads)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL");
      $finish;
    end
  end

endmodule
