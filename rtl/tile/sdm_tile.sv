module sdm_tile #(
  parameter int CANDIDATES = sdm_pkg::CANDIDATES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_id,
  input  logic        ctl_valid,
  input  logic [1:0]  ctl_class,
  input  logic        ctl_bank,
  input  logic        ctl_acc,
  input  logic [31:0] sym_data,
  output logic [11:0] dec_data,
  output logic [71:0] llr_data,
  input  logic [31:0] ps_in_sum_a,
  input  logic [51:0] ps_in_sum_a2,
  input  logic [51:0] ps_in_sum_p2,
  input  logic [21:0] ps_in_sum_d2,
  input  logic [35:0] ps_in_sum_y2,
  output logic [31:0] ps_out_sum_a,
  output logic [51:0] ps_out_sum_a2,
  output logic [51:0] ps_out_sum_p2,
  output logic [21:0] ps_out_sum_d2,
  output logic [35:0] ps_out_sum_y2,
  input  logic        ld_in_valid,
  input  logic [4:0]  ld_in_addr,
  input  logic [35:0] ld_in_data,
  output logic        ld_out_valid,
  output logic [4:0]  ld_out_addr,
  output logic [35:0] ld_out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                             reset_n_q;
  logic                             reset;

  logic                             input_valid;
  logic [31:0]                      input_data;
  logic [1:0]                       input_class;
  logic                             input_bank;
  logic                             input_acc;

  logic [35:0]                      entry_x;
  logic [35:0]                      entry_y;
  logic [3:0]                       entry_scale;

  logic                             gain_valid;
  logic [3:0][9:0]                  gain_y;
  logic [1:0][23:0]                 gain_weights;
  logic [3:0]                       gain_scale;
  logic [1:0]                       gain_class;
  logic                             gain_acc;

  logic                             slice_valid;
  logic [3:0][9:0]                  slice_y;
  logic [3:0][18:0]                 slice_y_square;
  logic [3:0][2:0]                  slice_index;
  logic [3:0][2:0]                  slice_base;
  logic [1:0]                       slice_bit_count;
  logic [1:0][23:0]                 slice_weights;
  logic [3:0]                       slice_scale;
  logic                             slice_acc;

  logic                             distance_valid;
  logic [3:0][10:0]                 distance_error;
  logic [3:0][18:0]                 distance_error_square;
  logic [3:0][CANDIDATES-1:0][5:0]  distance_weight;
  logic [3:0][2:0]                  distance_base;
  logic [1:0]                       distance_bit_count;
  logic [3:0]                       distance_scale;

  logic                             metric_valid;
  logic [3:0][CANDIDATES-1:0][24:0] metric;
  logic [3:0][2:0]                  metric_base;
  logic [1:0]                       metric_bit_count;
  logic [3:0]                       metric_scale;

  logic                             minimum_valid;
  logic [3:0][2:0][1:0][24:0]       minimum;
  logic [3:0][2:0][1:0]             minimum_present;
  logic [1:0]                       minimum_bit_count;
  logic [3:0]                       minimum_scale;

  logic                             delayed_valid;
  logic [1:0]                       delayed_bit_count;
  logic [3:0][2:0]                  delayed_index;
  logic [3:0][9:0]                  delayed_y;

  logic [1:0][11:0]                 own_a;
  logic [1:0][21:0]                 own_a2;
  logic [1:0][21:0]                 own_p2;
  logic [1:0][6:0]                  own_d2;
  logic [1:0][13:0]                 own_y2;

  // local reset stage
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // table load chain and class table
  sdm_tile_load_chain u_load_chain (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (ld_in_valid),
    .in_addr  (ld_in_addr),
    .in_data  (ld_in_data),
    .out_valid(ld_out_valid),
    .out_addr (ld_out_addr),
    .out_data (ld_out_data)
  );

  sdm_tile_table u_table (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (ld_out_valid),
    .write_addr  (ld_out_addr),
    .write_data  (ld_out_data),
    .read_bank   (input_bank),
    .read_class  (input_class),
    .read_entry_x(entry_x),
    .read_entry_y(entry_y),
    .read_scale  (entry_scale)
  );

  // stages 1 to 3
  sdm_tile_input u_input (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .sym_data (sym_data),
    .ctl_valid(ctl_valid),
    .ctl_class(ctl_class),
    .ctl_bank (ctl_bank),
    .ctl_acc  (ctl_acc),
    .out_valid(input_valid),
    .out_data (input_data),
    .out_class(input_class),
    .out_bank (input_bank),
    .out_acc  (input_acc)
  );

  // stages 4 and 5
  sdm_tile_gain u_gain (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (input_valid),
    .in_data    (input_data),
    .in_class   (input_class),
    .in_acc     (input_acc),
    .entry_x    (entry_x),
    .entry_y    (entry_y),
    .entry_scale(entry_scale),
    .out_valid  (gain_valid),
    .out_y      (gain_y),
    .out_weights(gain_weights),
    .out_scale  (gain_scale),
    .out_class  (gain_class),
    .out_acc    (gain_acc)
  );

  // stage 6 and the decision register
  sdm_tile_slicer #(
    .CANDIDATES(CANDIDATES)
  ) u_slicer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (gain_valid),
    .in_y         (gain_y),
    .in_weights   (gain_weights),
    .in_scale     (gain_scale),
    .in_class     (gain_class),
    .in_acc       (gain_acc),
    .out_valid    (slice_valid),
    .out_y        (slice_y),
    .out_y_square (slice_y_square),
    .out_index    (slice_index),
    .out_base     (slice_base),
    .out_bit_count(slice_bit_count),
    .out_weights  (slice_weights),
    .out_scale    (slice_scale),
    .out_acc      (slice_acc),
    .dec_data     (dec_data)
  );

  // stages 7 to 13
  sdm_tile_distance #(
    .CANDIDATES(CANDIDATES)
  ) u_distance (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (slice_valid),
    .in_y            (slice_y),
    .in_y_square     (slice_y_square),
    .in_base         (slice_base),
    .in_bit_count    (slice_bit_count),
    .in_weights      (slice_weights),
    .in_scale        (slice_scale),
    .out_valid       (distance_valid),
    .out_error       (distance_error),
    .out_error_square(distance_error_square),
    .out_weight      (distance_weight),
    .out_base        (distance_base),
    .out_bit_count   (distance_bit_count),
    .out_scale       (distance_scale)
  );

  sdm_tile_metric #(
    .CANDIDATES(CANDIDATES)
  ) u_metric (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (distance_valid),
    .in_error       (distance_error),
    .in_error_square(distance_error_square),
    .in_weight      (distance_weight),
    .in_base        (distance_base),
    .in_bit_count   (distance_bit_count),
    .in_scale       (distance_scale),
    .out_valid      (metric_valid),
    .out_metric     (metric),
    .out_base       (metric_base),
    .out_bit_count  (metric_bit_count),
    .out_scale      (metric_scale)
  );

  sdm_tile_bit_min #(
    .CANDIDATES(CANDIDATES)
  ) u_bit_min (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (metric_valid),
    .in_metric    (metric),
    .in_base      (metric_base),
    .in_bit_count (metric_bit_count),
    .in_scale     (metric_scale),
    .out_valid    (minimum_valid),
    .out_minimum  (minimum),
    .out_present  (minimum_present),
    .out_bit_count(minimum_bit_count),
    .out_scale    (minimum_scale)
  );

  sdm_tile_llr u_llr (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (minimum_valid),
    .in_minimum  (minimum),
    .in_present  (minimum_present),
    .in_bit_count(minimum_bit_count),
    .in_scale    (minimum_scale),
    .llr_data    (llr_data)
  );

  // error terms and the partial-sum chain
  sdm_tile_error_delay #(
    .WIDTH(54)
  ) u_error_delay (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .tile_id  (tile_id),
    .in_valid (slice_valid & slice_acc),
    .in_data  ({slice_bit_count, slice_index, slice_y}),
    .out_valid(delayed_valid),
    .out_data ({delayed_bit_count, delayed_index, delayed_y})
  );

  sdm_tile_error_terms u_error_terms (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (delayed_valid),
    .in_y        (delayed_y),
    .in_index    (delayed_index),
    .in_bit_count(delayed_bit_count),
    .own_a       (own_a),
    .own_a2      (own_a2),
    .own_p2      (own_p2),
    .own_d2      (own_d2),
    .own_y2      (own_y2)
  );

  sdm_tile_partial_sum u_partial_sum (
    .clk          (clk),
    .reset        (reset),
    .own_a        (own_a),
    .own_a2       (own_a2),
    .own_p2       (own_p2),
    .own_d2       (own_d2),
    .own_y2       (own_y2),
    .ps_in_sum_a  (ps_in_sum_a),
    .ps_in_sum_a2 (ps_in_sum_a2),
    .ps_in_sum_p2 (ps_in_sum_p2),
    .ps_in_sum_d2 (ps_in_sum_d2),
    .ps_in_sum_y2 (ps_in_sum_y2),
    .ps_out_sum_a (ps_out_sum_a),
    .ps_out_sum_a2(ps_out_sum_a2),
    .ps_out_sum_p2(ps_out_sum_p2),
    .ps_out_sum_d2(ps_out_sum_d2),
    .ps_out_sum_y2(ps_out_sum_y2)
  );

endmodule
