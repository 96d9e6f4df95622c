module sdm_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sym_valid,
  input  logic        sym_ovh,
  input  logic        sym_sof,
  input  logic [31:0] sym_word,

  output logic        tile_rst_n,
  output logic        ctl_valid,
  output logic [1:0]  ctl_class,
  output logic        ctl_bank,
  output logic        ctl_acc,

  input  logic [31:0] ps_sum_a,
  input  logic [51:0] ps_sum_a2,
  input  logic [51:0] ps_sum_p2,
  input  logic [21:0] ps_sum_d2,
  input  logic [35:0] ps_sum_y2,

  output logic        ld_valid,
  output logic [4:0]  ld_addr,
  output logic [35:0] ld_data,

  output logic        dec_valid,
  output logic        llr_valid,
  output logic        llr_resp,
  output logic [31:0] resp_data
);

  // reset chain: rst_q2 goes to the tiles, rst_q3 matches the tiles' own stage
  logic rst_q1;
  logic rst_q2;
  logic rst_q3;
  logic reset;
  logic output_reset;

  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    rst_q3 <= rst_q2;
  end

  assign reset = !rst_q1;
  assign output_reset = !rst_q3;
  assign tile_rst_n = rst_q2;

  // stage c1: input registers
  logic        in_valid;
  logic        in_ovh;
  logic        in_sof;
  logic [31:0] in_word;
  logic        word_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_ovh <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= sym_valid;
      in_ovh <= sym_ovh;
      in_sof <= sym_sof;
    end
  end

  sdm_clock_gate u_word_gate (
    .clk(clk),
    .enable((sym_valid && sym_ovh) || reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    in_word <= sym_word;
  end

  logic symbol;
  logic overhead;

  assign symbol = in_valid && !in_ovh;
  assign overhead = in_valid && in_ovh;

  // stage c2: configuration, sequencer and broadcast
  logic             apply;
  logic             read_valid;
  logic [28:0]      read_word;
  logic [23:0]      status;
  logic             commit;
  logic             window_start;
  logic             window_end;
  logic             cancel;
  logic [5:0]       ctl_slot;
  logic [7:0][15:0] force_pattern;
  logic [7:0][11:0] force_gain;
  logic [2:0]       force_exponent;
  logic             force_estimation;
  logic [1:0]       next_class0;
  logic             next_estimation;
  logic [7:0][11:0] next_gain;
  logic [7:0][23:0] next_weight;
  logic [3:0]       next_scale;
  logic             estimate_write;
  logic [2:0]       estimate_entry;
  logic [11:0]      estimate_gain;
  logic [23:0]      estimate_weight;
  logic             estimate_done;

  sdm_ctrl_config u_config (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_valid(overhead),
    .word(in_word),
    .commit(commit),
    .estimate_copy(window_end),
    .estimate_write(estimate_write),
    .estimate_entry(estimate_entry),
    .estimate_gain(estimate_gain),
    .estimate_weight(estimate_weight),
    .status(status),
    .apply(apply),
    .read_valid(read_valid),
    .read_word(read_word),
    .force_pattern(force_pattern),
    .force_gain(force_gain),
    .force_exponent(force_exponent),
    .force_estimation(force_estimation),
    .next_class0(next_class0),
    .next_estimation(next_estimation),
    .next_gain(next_gain),
    .next_weight(next_weight),
    .next_scale(next_scale)
  );

  sdm_ctrl_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .symbol(symbol),
    .sof(in_sof),
    .apply(apply),
    .force_pattern(force_pattern),
    .force_exponent(force_exponent),
    .force_estimation(force_estimation),
    .next_class0(next_class0),
    .next_estimation(next_estimation),
    .commit(commit),
    .window_start(window_start),
    .window_end(window_end),
    .cancel(cancel),
    .ctl_valid(ctl_valid),
    .ctl_class(ctl_class),
    .ctl_bank(ctl_bank),
    .ctl_acc(ctl_acc),
    .ctl_slot(ctl_slot),
    .status(status)
  );

  // window events, one cycle later to keep them off the sequencer's paths
  logic apply_q;
  logic window_start_q;
  logic window_end_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_q <= 1'b0;
      window_start_q <= 1'b0;
      window_end_q <= 1'b0;
    end else begin
      apply_q <= apply;
      window_start_q <= window_start;
      window_end_q <= window_end;
    end
  end

  // accumulator and estimator
  logic                  fold_start;
  logic [1:0]            fold_class;
  logic                  fold_done;
  logic [6:0]            fold_slots;
  logic [1:0][37:0]      fold_a2;
  logic [1:0][37:0]      fold_p2;
  logic [3:0][1:0][27:0] sum_a;
  logic [3:0][1:0][22:0] sum_d2;
  logic [3:0][1:0][29:0] sum_y2;

  sdm_ctrl_accumulator u_accumulator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ctl_acc(ctl_acc),
    .ctl_slot(ctl_slot),
    .force_pattern(force_pattern),
    .clear(window_start_q),
    .ps_sum_a(ps_sum_a),
    .ps_sum_a2(ps_sum_a2),
    .ps_sum_p2(ps_sum_p2),
    .ps_sum_d2(ps_sum_d2),
    .ps_sum_y2(ps_sum_y2),
    .fold_start(fold_start),
    .fold_class(fold_class),
    .fold_done(fold_done),
    .fold_slots(fold_slots),
    .fold_a2(fold_a2),
    .fold_p2(fold_p2),
    .sum_a(sum_a),
    .sum_d2(sum_d2),
    .sum_y2(sum_y2)
  );

  sdm_ctrl_estimator u_estimator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(window_end_q),
    .cancel(cancel),
    .force_gain(force_gain),
    .force_exponent(force_exponent),
    .fold_start(fold_start),
    .fold_class(fold_class),
    .fold_done(fold_done),
    .fold_slots(fold_slots),
    .fold_a2(fold_a2),
    .fold_p2(fold_p2),
    .sum_a(sum_a),
    .sum_d2(sum_d2),
    .sum_y2(sum_y2),
    .write(estimate_write),
    .write_entry(estimate_entry),
    .write_gain(estimate_gain),
    .write_weight(estimate_weight),
    .done(estimate_done)
  );

  // table load
  sdm_ctrl_loader u_loader (
    .clk(clk),
    .reset(reset),
    .start(apply_q || estimate_done),
    .cancel(cancel),
    .bank(ctl_bank),
    .next_gain(next_gain),
    .next_weight(next_weight),
    .next_scale(next_scale),
    .ld_valid(ld_valid),
    .ld_addr(ld_addr),
    .ld_data(ld_data)
  );

  // response, registered at c2
  logic        response_valid;
  logic [28:0] response_word;

  always_ff @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    response_word <= read_word;
  end

  // output delay lines: decisions leave in n+7, llrs and responses in n+13
  localparam int RESPONSE_DEPTH = 10;

  logic [6:3]                          dec_line;
  logic [12:8]                         llr_line;
  logic [RESPONSE_DEPTH:1]             response_line;
  logic [RESPONSE_DEPTH:1][28:0]       response_data_line;

  always_ff @(posedge clk) begin
    if (output_reset) begin
      dec_line <= '0;
      dec_valid <= 1'b0;
      llr_line <= '0;
      llr_valid <= 1'b0;
      response_line <= '0;
      llr_resp <= 1'b0;
    end else begin
      dec_line <= {dec_line[5:3], ctl_valid};
      dec_valid <= dec_line[6];
      llr_line <= {llr_line[11:8], dec_valid};
      llr_valid <= llr_line[12];
      response_line <= {response_line[RESPONSE_DEPTH-1:1], response_valid};
      llr_resp <= response_line[RESPONSE_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    response_data_line <= {response_data_line[RESPONSE_DEPTH-1:1], response_word};
  end

  always_ff @(posedge clk) begin
    if (output_reset || !response_line[RESPONSE_DEPTH])
      resp_data <= '0;
    else
      resp_data <= {3'b010, response_data_line[RESPONSE_DEPTH]};
  end

endmodule
