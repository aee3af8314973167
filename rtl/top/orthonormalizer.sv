// -----------------------------------------------------------------------------
// orthonormalizer.sv : Gram matrix, Cholesky factor and its inverse
// -----------------------------------------------------------------------------
module orthonormalizer
  import ortho_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration applied
  input  logic         restart_clear,

  // Summed partial beats
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_group,

  // Z beats
  output logic         z_valid,
  output logic [127:0] z_data,
  input  logic         z_ready,

  // Factor beats
  output logic         factor_valid,
  output logic [127:0] factor_data,
  input  logic         factor_ready,

  // Deficient column seen
  output logic         deficient_pulse
);

  logic                   odd_beat;
  logic                   last_beat;
  logic [3:0][3:0]        exponent;
  logic [255:0]           row;
  logic [3:0][35:0]       scaled;
  logic                   z_complete;
  logic                   factor_sent;

  logic [4:0]             group;
  logic                   row_read;
  operation_t             operation;
  logic                   pivot_start;
  logic                   done;

  logic [35:0]            operand_a;
  logic [35:0]            operand_b;
  logic [2:0]             start_kind;
  logic [1:0]             start_index;
  logic [40:0]            start_real;
  logic [40:0]            start_imag;
  logic [4:0]             start_shift;
  logic [40:0]            sum_real;
  logic [40:0]            sum_imag;
  logic                   unused_sum;
  logic                   result_valid;
  logic [7:0]             result_tag;
  logic [5:0]             result_destination;
  logic [35:0]            result;

  logic                   rsqrt_start;
  logic [1:0]             rsqrt_column;
  logic [33:0]            rsqrt_pivot;
  logic                   classify_valid;
  logic [1:0]             classify_column;
  logic                   classify_deficient;
  logic [2:0]             classify_shift;
  logic                   root_valid;
  logic [1:0]             root_column;
  logic [15:0]            root_value;

  logic [5:0][35:0]       gram;
  logic [5:0][35:0]       lower;
  logic [5:0][35:0]       inverse;
  logic [2:0][15:0]       root;
  logic [3:0][16:0]       gram_diagonal;
  logic [3:0][2:0]        pivot_shift;
  logic [3:0]             deficient;
  logic [4:0]             gram_shift;
  logic [3:0][15:0]       diagonal;
  logic [4:0]             write_shift;

  // Arrival and column exponents
  ortho_column_scale u_column_scale (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .odd_beat  (odd_beat),
    .last_beat (last_beat),
    .exponent  (exponent),
    .row       (row),
    .scaled    (scaled)
  );

  ortho_entry_buffer u_entry_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (in_valid),
    .write_odd   (odd_beat),
    .write_data  (in_data),
    .row_read    (row_read),
    .row         (row)
  );

  ortho_echo u_echo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_group    (in_group),
    .z_valid     (z_valid),
    .z_data      (z_data),
    .z_ready     (z_ready),
    .z_complete  (z_complete),
    .factor_sent (factor_sent)
  );

  // Schedule
  ortho_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .trigger       (last_beat),
    .trigger_group (in_group),
    .group         (group),
    .row_read      (row_read),
    .operation     (operation),
    .pivot_start   (pivot_start),
    .done          (done)
  );

  // CMAC
  ortho_operand_select u_operand_select (
    .select_a  (operation.select_a),
    .select_b  (operation.select_b),
    .clip_a    (operation.clip),
    .scaled    (scaled),
    .gram      (gram),
    .lower     (lower),
    .inverse   (inverse[5:3]),
    .root      (root),
    .diagonal  (diagonal[3:1]),
    .operand_a (operand_a),
    .operand_b (operand_b)
  );

  ortho_start_select u_start_select (
    .kind          (start_kind),
    .index         (start_index),
    .gram_diagonal (gram_diagonal),
    .gram_upper    (gram[5:3]),
    .pivot_shift   (pivot_shift),
    .gram_shift    (gram_shift),
    .start_real    (start_real),
    .start_imag    (start_imag),
    .start_shift   (start_shift)
  );

  ortho_cmac u_cmac (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_valid  (operation.valid),
    .issue_mode   (operation.mode),
    .issue_negate (operation.negate),
    .issue_first  (operation.first),
    .issue_last   (operation.last),
    .issue_tag    ({operation.start, operation.index, operation.destination}),
    .issue_a      (operand_a),
    .issue_b      (operand_b),
    .start_kind   (start_kind),
    .start_index  (start_index),
    .start_real   (start_real),
    .start_imag   (start_imag),
    .start_shift  (start_shift),
    .sum_real     (sum_real),
    .sum_imag     (sum_imag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result       (result)
  );

  assign result_destination = result_tag[5:0];
  assign unused_sum         = ^sum_imag[40:39];

  // Pivots from the Gram diagonal for column 0, else from the CMAC
  assign rsqrt_start  = pivot_start || (result_valid && result_destination == REG_PIVOT);
  assign rsqrt_column = pivot_start ? 2'd0 : result_tag[7:6];
  assign rsqrt_pivot  = pivot_start ? {7'd0, gram_diagonal[0], 10'd0} : sum_real[40:7];

  rsqrt u_rsqrt (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (rsqrt_start),
    .start_column       (rsqrt_column),
    .pivot              (rsqrt_pivot),
    .classify_valid     (classify_valid),
    .classify_column    (classify_column),
    .classify_deficient (classify_deficient),
    .classify_shift     (classify_shift),
    .root_valid         (root_valid),
    .root_column        (root_column),
    .root               (root_value)
  );

  // Working registers
  ortho_register_file u_register_file (
    .clk                (clk),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_destination (result_destination),
    .result             (result),
    .sum_real           (sum_real[38:0]),
    .sum_imag           (sum_imag[38:0]),
    .classify_valid     (classify_valid),
    .classify_column    (classify_column),
    .classify_deficient (classify_deficient),
    .classify_shift     (classify_shift),
    .root_valid         (root_valid),
    .root_column        (root_column),
    .root_value         (root_value),
    .gram               (gram),
    .lower              (lower),
    .inverse            (inverse),
    .root               (root),
    .gram_diagonal      (gram_diagonal),
    .pivot_shift        (pivot_shift),
    .deficient          (deficient),
    .gram_shift         (gram_shift),
    .diagonal           (diagonal),
    .write_shift        (write_shift)
  );

  // Factor beats
  ortho_factor_output u_factor_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart_clear   (restart_clear),
    .done            (done),
    .z_complete      (z_complete),
    .factor_sent     (factor_sent),
    .group           (group),
    .diagonal        (diagonal),
    .inverse         (inverse),
    .deficient       (deficient),
    .write_shift     (write_shift),
    .exponent        (exponent),
    .factor_valid    (factor_valid),
    .factor_data     (factor_data),
    .factor_ready    (factor_ready),
    .deficient_pulse (deficient_pulse)
  );

endmodule
