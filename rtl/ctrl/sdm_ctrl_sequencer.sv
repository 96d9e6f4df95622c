module sdm_ctrl_sequencer (
  input  logic             clk,
  input  logic             reset,

  input  logic             symbol,
  input  logic             sof,
  input  logic             apply,

  input  logic [7:0][15:0] force_pattern,
  input  logic [2:0]       force_exponent,
  input  logic             force_estimation,
  input  logic [1:0]       next_class0,
  input  logic             next_estimation,

  output logic             commit,
  output logic             window_start,
  output logic             window_end,
  output logic             cancel,

  output logic             ctl_valid,
  output logic [1:0]       ctl_class,
  output logic             ctl_bank,
  output logic             ctl_acc,
  output logic [5:0]       ctl_slot,

  output logic [23:0]      status
);

  localparam logic [12:0] APPLY_WAIT = 13'd63;
  localparam logic [12:0] ESTIMATE_WAIT = 13'd6143;

  typedef enum logic [1:0] {
    OFF,
    WINDOW,
    ESTIMATE,
    RESTART
  } phase_t;

  phase_t      phase;
  logic        apply_pending;
  logic [12:0] wait_count;
  logic [6:0]  periods;
  logic [5:0]  slot_next;
  logic [7:0]  commits;
  logic [7:0]  misaligned_count;

  // slot of this symbol cycle
  logic [5:0] slot;
  logic       slot_zero;
  logic       misaligned;

  assign slot = sof ? 6'd0 : slot_next;
  assign slot_zero = sof || slot_next == 6'd0;
  assign misaligned = symbol && sof && slot_next != 6'd0;

  // commit and window decisions, in the order of precedence
  logic wait_done;
  logic restart;
  logic apply_commit;
  logic estimate_commit;
  logic period_end;
  logic restart_start;
  logic last_period;

  assign wait_done = wait_count == 13'd0;
  assign restart = misaligned && force_estimation && !apply_pending;
  assign apply_commit = symbol && slot_zero && apply_pending && wait_done;
  assign estimate_commit = symbol && slot_zero && !restart && !apply_pending && phase == ESTIMATE && wait_done;
  assign period_end = symbol && slot_zero && !restart && !apply_pending && phase == WINDOW;
  assign restart_start = symbol && slot_zero && !restart && !apply_pending && phase == RESTART && wait_done;
  assign last_period = periods + 7'd1 == 7'd1 << force_exponent;

  assign commit = apply_commit || estimate_commit;
  assign window_start = (apply_commit && next_estimation) || estimate_commit || restart_start;
  assign window_end = period_end && last_period;
  assign cancel = apply || restart;

  // window phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= OFF;
      apply_pending <= 1'b0;
      periods <= '0;
    end else if (apply) begin
      phase <= OFF;
      apply_pending <= 1'b1;
    end else if (restart) begin
      phase <= RESTART;
    end else if (window_start) begin
      phase <= WINDOW;
      apply_pending <= 1'b0;
      periods <= '0;
    end else if (apply_commit) begin
      phase <= OFF;
      apply_pending <= 1'b0;
    end else if (window_end) begin
      phase <= ESTIMATE;
    end else if (period_end) begin
      periods <= periods + 7'd1;
    end
  end

  // one wait counter serves the apply, estimate and restart deadlines, since at most one is pending
  always_ff @(posedge clk) begin
    if (reset)
      wait_count <= '0;
    else if (apply || restart)
      wait_count <= APPLY_WAIT;
    else if (window_end)
      wait_count <= ESTIMATE_WAIT;
    else if (!wait_done)
      wait_count <= wait_count - 13'd1;
  end

  // slot counter, bank and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_next <= '0;
      commits <= '0;
      misaligned_count <= '0;
    end else if (symbol) begin
      slot_next <= slot + 6'd1;
      commits <= commits + 8'(commit);
      if (misaligned && misaligned_count != 8'hFF)
        misaligned_count <= misaligned_count + 8'd1;
    end
  end

  // class of the slot, from the new pattern at a commit
  logic [1:0] slot_class;

  assign slot_class = apply_commit ? next_class0 : force_pattern[slot[5:3]][2 * slot[2:0] +: 2];

  // broadcast, whose bank bit is also the active bank
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_valid <= 1'b0;
      ctl_class <= '0;
      ctl_bank <= 1'b0;
      ctl_acc <= 1'b0;
      ctl_slot <= '0;
    end else begin
      ctl_valid <= symbol;
      ctl_class <= symbol ? slot_class : 2'd0;
      ctl_bank <= ctl_bank ^ commit;
      ctl_acc <= symbol && (window_start || (phase == WINDOW && !restart && !window_end));
      ctl_slot <= slot;
    end
  end

  assign status = {misaligned_count, commits, 5'd0, apply_pending || phase == ESTIMATE, phase == WINDOW, ctl_bank};

endmodule
