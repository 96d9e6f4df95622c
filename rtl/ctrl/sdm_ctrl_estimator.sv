module sdm_ctrl_estimator (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic                  cancel,
  input  logic [7:0][11:0]      force_gain,
  input  logic [2:0]            force_exponent,

  output logic                  fold_start,
  output logic [1:0]            fold_class,
  input  logic                  fold_done,
  input  logic [6:0]            fold_slots,
  input  logic [1:0][37:0]      fold_a2,
  input  logic [1:0][37:0]      fold_p2,
  input  logic [3:0][1:0][27:0] sum_a,
  input  logic [3:0][1:0][22:0] sum_d2,
  input  logic [3:0][1:0][29:0] sum_y2,

  output logic                  write,
  output logic [2:0]            write_entry,
  output logic [11:0]           write_gain,
  output logic [23:0]           write_weight,
  output logic                  done
);

  typedef enum logic [4:0] {
    IDLE,
    DRAIN,
    FOLD,
    FOLD_WAIT,
    ENTRY,
    TARGET_MUL,
    BOUNDS,
    PHASE_LOW,
    PHASE_HIGH,
    GAIN_CHECK,
    GAIN_TEST,
    GAIN_MUL,
    GAIN_DIV,
    KAPPA_MUL,
    KAPPA_DIV,
    NOISE_DIV,
    NEW_SQUARE,
    OLD_SQUARE,
    CHANGE_DIV,
    LEVEL_START,
    LEVEL_MUL,
    LEVEL_VARIANCE,
    LEVEL_SUM,
    LEVEL_SCALE,
    LEVEL_DIV,
    WRITE,
    NEXT,
    LOAD
  } state_t;

  localparam logic [1:0] WIDTH_6 = 2'd0;
  localparam logic [1:0] WIDTH_12 = 2'd1;
  localparam logic [1:0] WIDTH_40 = 2'd2;

  state_t      state;
  logic [4:0]  drain;
  logic [1:0]  class_index;
  logic        polarization;
  logic [1:0]  level;

  logic        multiply_start;
  logic        multiply_busy;
  logic [39:0] multiplicand;
  logic [11:0] multiplier;
  logic [47:0] product;

  logic        divide_start;
  logic        divide_busy;
  logic [1:0]  divide_width;
  logic [39:0] quotient;

  logic        multiply_done;
  logic        divide_done;

  assign multiply_done = !multiply_busy;
  assign divide_done = !divide_busy;

  // class constants: mean of m^2 and of m^4
  logic [5:0]  mean_square;
  logic [11:0] mean_fourth;

  always_comb begin
    case (class_index)
      2'd1: begin
        mean_square = 6'd10;
        mean_fourth = 12'd132;
      end
      2'd2: begin
        mean_square = 6'd42;
        mean_fourth = 12'd2436;
      end
      default: begin
        mean_square = 6'd2;
        mean_fourth = 12'd4;
      end
    endcase
  end

  logic [5:0] level_square;

  always_comb begin
    case (level)
      2'd0: level_square = 6'd1;
      2'd1: level_square = 6'd9;
      2'd2: level_square = 6'd25;
      default: level_square = 6'd49;
    endcase
  end

  // sums of the entry, taken once so that the sums and the arithmetic stay apart
  logic [2:0]  entry;
  logic [16:0] symbols;
  logic        entry_clk;

  logic signed [27:0] entry_a;
  logic [22:0]        entry_d2;
  logic [29:0]        entry_y2;
  logic [37:0]        entry_a2;
  logic [37:0]        entry_p2;
  logic [11:0]        entry_gain;
  logic [16:0]        entry_symbols;

  assign entry = {class_index, polarization};
  assign symbols = 17'(fold_slots) << (4 + force_exponent);

  sdm_clock_gate u_entry_gate (
    .clk(clk),
    .enable(state == ENTRY || state == PHASE_HIGH || reset),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // wide additions take two cycles, the low 24 bits first and the upper 24 with their carry next
  logic [47:0] wide_x;
  logic [47:0] wide_y;
  logic        wide_carry_in;
  logic [24:0] wide_next_low;
  logic [23:0] wide_low;
  logic        wide_carry;
  logic [23:0] wide_high;
  logic [47:0] wide_sum;

  // results kept between steps
  logic [21:0] target;
  logic [22:0] target_high;
  logic [21:0] target_low;
  logic        reliable;
  logic        amplitude_positive;
  logic [11:0] new_gain;
  logic [39:0] kappa;
  logic [39:0] noise;
  logic [39:0] change;
  logic [47:0] numerator;
  logic [47:0] divisor;
  logic [23:0] weights;

  // P2 - A2, the variance noise + m^2 kappa, or 16 h + v
  // the selects are registered beside the state, so that no state decode sits ahead of the carry chain
  logic wide_phase;
  logic wide_scale;

  always_comb begin
    if (wide_phase) begin
      wide_x = 48'(entry_p2);
      wide_y = ~48'(entry_a2);
    end else if (wide_scale) begin
      wide_x = {4'd0, change, 4'd0};
      wide_y = divisor;
    end else begin
      wide_x = 48'(noise);
      wide_y = product;
    end
  end

  assign wide_carry_in = wide_phase;

  assign wide_next_low = {1'b0, wide_x[23:0]} + {1'b0, wide_y[23:0]} + 25'(wide_carry_in);
  assign wide_high = wide_x[47:24] + wide_y[47:24] + 24'(wide_carry);
  assign wide_sum = {wide_high, wide_low};

  // the phase sum is replaced by max(0, P2 - A2) once the entry is taken
  always_ff @(posedge entry_clk) begin
    if (reset) begin
      entry_a <= '0;
      entry_d2 <= '0;
      entry_y2 <= '0;
      entry_a2 <= '0;
      entry_p2 <= '0;
      entry_gain <= '0;
      entry_symbols <= '0;
    end else if (state == ENTRY) begin
      entry_a <= sum_a[class_index][polarization];
      entry_d2 <= sum_d2[class_index][polarization];
      entry_y2 <= sum_y2[class_index][polarization];
      entry_a2 <= fold_a2[polarization];
      entry_p2 <= fold_p2[polarization];
      entry_gain <= force_gain[entry];
      entry_symbols <= symbols;
    end else begin
      entry_p2 <= wide_sum[47] ? 38'd0 : wide_sum[37:0];
    end
  end

  // gain divisors: 16 D + A if the decisions are reliable, else 4 T + Y
  logic signed [29:0] amplitude_sum;
  logic [30:0]        power_sum;

  assign amplitude_sum = signed'({3'b000, entry_d2, 4'b0000}) + 30'(entry_a);
  assign power_sum = {7'd0, target, 2'b00} + 31'(entry_y2);

  // sequence
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      state <= IDLE;
      drain <= '0;
      class_index <= '0;
      polarization <= 1'b0;
      level <= '0;
      wide_phase <= 1'b0;
      wide_scale <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            drain <= '0;
            class_index <= '0;
            polarization <= 1'b0;
          end
        end
        DRAIN: begin
          drain <= drain + 5'd1;
          if (drain == 5'd31)
            state <= FOLD;
        end
        FOLD: state <= FOLD_WAIT;
        FOLD_WAIT: begin
          if (fold_done)
            state <= ENTRY;
        end
        ENTRY: state <= (fold_slots == 7'd0) ? NEXT : TARGET_MUL;
        TARGET_MUL: begin
          if (multiply_done)
            state <= BOUNDS;
        end
        BOUNDS: begin
          state <= PHASE_LOW;
          wide_phase <= 1'b1;
        end
        PHASE_LOW: state <= PHASE_HIGH;
        PHASE_HIGH: begin
          state <= GAIN_CHECK;
          wide_phase <= 1'b0;
        end
        GAIN_CHECK: state <= GAIN_TEST;
        GAIN_TEST: state <= (reliable && !amplitude_positive) ? NEXT : GAIN_MUL;
        GAIN_MUL: begin
          if (multiply_done)
            state <= GAIN_DIV;
        end
        GAIN_DIV: begin
          if (divide_done)
            state <= KAPPA_MUL;
        end
        KAPPA_MUL: begin
          if (multiply_done)
            state <= KAPPA_DIV;
        end
        KAPPA_DIV: begin
          if (divide_done)
            state <= NOISE_DIV;
        end
        NOISE_DIV: begin
          if (divide_done)
            state <= NEW_SQUARE;
        end
        NEW_SQUARE: begin
          if (multiply_done)
            state <= OLD_SQUARE;
        end
        OLD_SQUARE: begin
          if (multiply_done)
            state <= CHANGE_DIV;
        end
        CHANGE_DIV: begin
          if (divide_done) begin
            state <= LEVEL_START;
            level <= '0;
          end
        end
        LEVEL_START: state <= LEVEL_MUL;
        LEVEL_MUL: begin
          if (multiply_done)
            state <= LEVEL_VARIANCE;
        end
        LEVEL_VARIANCE: begin
          state <= LEVEL_SUM;
          wide_scale <= 1'b1;
        end
        LEVEL_SUM: begin
          wide_scale <= divisor != '0;
          if (divisor == '0) begin
            state <= (level == 2'd3) ? WRITE : LEVEL_START;
            level <= level + 2'd1;
          end else begin
            state <= LEVEL_SCALE;
          end
        end
        LEVEL_SCALE: begin
          state <= LEVEL_DIV;
          wide_scale <= 1'b0;
        end
        LEVEL_DIV: begin
          if (divide_done) begin
            state <= (level == 2'd3) ? WRITE : LEVEL_START;
            level <= level + 2'd1;
          end
        end
        WRITE: state <= NEXT;
        NEXT: begin
          polarization <= !polarization;
          if (!polarization) begin
            state <= ENTRY;
          end else if (class_index == 2'd3) begin
            state <= LOAD;
          end else begin
            state <= FOLD;
            class_index <= class_index + 2'd1;
          end
        end
        LOAD: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  assign fold_start = state == FOLD;
  assign fold_class = class_index;
  assign write = state == WRITE;
  assign write_entry = entry;
  assign write_gain = new_gain;
  assign write_weight = weights;
  assign done = state == LOAD;

  // multiplier operands, both taken at the start
  always_comb begin
    multiply_start = 1'b0;
    multiplicand = 40'(entry_symbols);
    multiplier = '0;
    case (state)
      ENTRY: begin
        multiply_start = fold_slots != 7'd0;
        multiplicand = 40'(symbols);
        multiplier = 12'(mean_square);
      end
      GAIN_TEST: begin
        multiply_start = !(reliable && !amplitude_positive);
        multiplicand = reliable ? 40'(entry_d2) : 40'(target);
        multiplier = entry_gain;
      end
      GAIN_DIV: begin
        multiply_start = divide_done;
        multiplier = mean_fourth;
      end
      NOISE_DIV: begin
        multiply_start = divide_done;
        multiplicand = 40'(new_gain);
        multiplier = new_gain;
      end
      NEW_SQUARE: begin
        multiply_start = multiply_done;
        multiplicand = 40'(entry_gain);
        multiplier = entry_gain;
      end
      LEVEL_START: begin
        multiply_start = 1'b1;
        multiplicand = kappa;
        multiplier = 12'(level_square);
      end
      default: ;
    endcase
  end

  sdm_ctrl_multiplier u_multiplier (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(multiply_start),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .busy(multiply_busy),
    .product(product)
  );

  // divider starts; the numerator and divisor registers are loaded at the same edge
  always_comb begin
    divide_start = 1'b0;
    divide_width = WIDTH_40;
    case (state)
      GAIN_MUL: begin
        divide_start = multiply_done;
        divide_width = WIDTH_12;
      end
      KAPPA_MUL: divide_start = multiply_done;
      KAPPA_DIV: divide_start = divide_done;
      OLD_SQUARE: divide_start = multiply_done;
      LEVEL_SCALE: begin
        divide_start = 1'b1;
        divide_width = WIDTH_6;
      end
      default: ;
    endcase
  end

  sdm_ctrl_divider u_divider (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(divide_start),
    .width(divide_width),
    .dividend(numerator),
    .divisor(divisor),
    .busy(divide_busy),
    .quotient(quotient)
  );

  // kept results
  logic result_clk;
  logic result_load;

  assign result_load = state == TARGET_MUL || state == BOUNDS || state == PHASE_LOW || state == GAIN_CHECK
                    || state == GAIN_MUL || state == GAIN_DIV || state == KAPPA_MUL || state == KAPPA_DIV
                    || state == NOISE_DIV || state == NEW_SQUARE || state == OLD_SQUARE || state == CHANGE_DIV
                    || state == LEVEL_MUL || state == LEVEL_VARIANCE || state == LEVEL_SUM || state == LEVEL_SCALE
                    || state == LEVEL_DIV;

  sdm_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load || reset),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // the gain divisors wait in the divider operands until the reliability is known
  always_ff @(posedge result_clk) begin
    if (reset) begin
      target <= '0;
      target_high <= '0;
      target_low <= '0;
      reliable <= 1'b0;
      amplitude_positive <= 1'b0;
      new_gain <= '0;
      kappa <= '0;
      noise <= '0;
      change <= '0;
      numerator <= '0;
      divisor <= '0;
      weights <= '0;
      wide_low <= '0;
      wide_carry <= 1'b0;
    end else begin
      case (state)
        TARGET_MUL: begin
          if (multiply_done)
            target <= product[21:0];
        end
        BOUNDS: begin
          target_high <= 23'(target) + 23'(target >> 3);
          target_low <= target - (target >> 3);
          numerator <= 48'(power_sum);
          divisor <= 48'(amplitude_sum);
        end
        PHASE_LOW: begin
          {wide_carry, wide_low} <= wide_next_low;
        end
        GAIN_CHECK: begin
          reliable <= (entry_d2 <= target_high) && (entry_d2 >= 23'(target_low));
          amplitude_positive <= !divisor[47] && divisor != '0;
        end
        GAIN_MUL: begin
          if (multiply_done) begin
            numerator <= reliable ? {product[43:0], 4'b0000} : {product[44:0], 3'b000};
            divisor <= reliable ? divisor : numerator;
          end
        end
        GAIN_DIV: begin
          if (divide_done)
            new_gain <= (quotient[11:0] == 12'd0) ? 12'd1 : quotient[11:0];
        end
        KAPPA_MUL: begin
          if (multiply_done) begin
            numerator <= {2'b00, entry_p2, 8'd0};
            divisor <= product;
          end
        end
        KAPPA_DIV: begin
          if (divide_done) begin
            kappa <= quotient;
            numerator <= {2'b00, entry_a2, 8'd0};
            divisor <= 48'(entry_d2);
          end
        end
        NOISE_DIV: begin
          if (divide_done)
            noise <= quotient;
        end
        NEW_SQUARE: begin
          if (multiply_done)
            divisor <= product;
        end
        OLD_SQUARE: begin
          if (multiply_done)
            numerator <= {product[31:0], 16'd0};
        end
        CHANGE_DIV: begin
          if (divide_done)
            change <= quotient;
        end
        LEVEL_MUL: begin
          {wide_carry, wide_low} <= wide_next_low;
        end
        LEVEL_VARIANCE: begin
          divisor <= wide_sum;
        end
        LEVEL_SUM: begin
          {wide_carry, wide_low} <= wide_next_low;
          if (divisor == '0)
            weights <= {6'd63, weights[23:6]};
        end
        LEVEL_SCALE: begin
          numerator <= wide_sum;
          divisor <= {divisor[46:0], 1'b0};
        end
        LEVEL_DIV: begin
          if (divide_done)
            weights <= {(quotient[5:0] == 6'd0) ? 6'd1 : quotient[5:0], weights[23:6]};
        end
        default: ;
      endcase
    end
  end

endmodule
