// -----------------------------------------------------------------------------
// orthonormalizer.sv : Gram matrix, Cholesky factor and its inverse
// -----------------------------------------------------------------------------
module orthonormalizer
  import ortho_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // Operand sources of each unit in the schedule
  localparam logic [35:0] USED_A_FIRST  = (36'd1 << REG_ZS0) | (36'd1 << REG_ZS1) | (36'd1 << REG_GO10) | (36'd1 << REG_GO30) | (36'd1 << REG_GO21) | (36'd1 << REG_GO31) | (36'd1 << REG_GO32) | (36'd1 << REG_L10) | (36'd1 << REG_L20) | (36'd1 << REG_L21) | (36'd1 << REG_L30) | (36'd1 << REG_L31) | (36'd1 << REG_L32) | (36'd1 << REG_TMP3);
  localparam logic [35:0] USED_B_FIRST  = (36'd1 << REG_ZS1) | (36'd1 << REG_ZS3) | (36'd1 << REG_RM0) | (36'd1 << REG_RM1) | (36'd1 << REG_RM2) | (36'd1 << REG_L10) | (36'd1 << REG_L20) | (36'd1 << REG_L21) | (36'd1 << REG_L30) | (36'd1 << REG_L31) | (36'd1 << REG_L32) | (36'd1 << REG_FD3) | (36'd1 << REG_FO13) | (36'd1 << REG_FO23);
  localparam logic [35:0] USED_A_SECOND = (36'd1 << REG_ZS0) | (36'd1 << REG_ZS1) | (36'd1 << REG_ZS2) | (36'd1 << REG_GO20) | (36'd1 << REG_GO31) | (36'd1 << REG_L10) | (36'd1 << REG_L20) | (36'd1 << REG_L21) | (36'd1 << REG_L30) | (36'd1 << REG_L31) | (36'd1 << REG_TMP1) | (36'd1 << REG_TMP2);
  localparam logic [35:0] USED_B_SECOND = (36'd1 << REG_ZS2) | (36'd1 << REG_ZS3) | (36'd1 << REG_RM0) | (36'd1 << REG_RM1) | (36'd1 << REG_L10) | (36'd1 << REG_L20) | (36'd1 << REG_L21) | (36'd1 << REG_FD1) | (36'd1 << REG_FD2) | (36'd1 << REG_FO12);

  logic [3:0]             beat;
  logic                   last_beat;
  logic [3:0][3:0]        exponent;
  logic [255:0]           row;
  logic [3:0][35:0]       scaled;
  logic [4:0]             echo_entry;
  logic [63:0]            echo_data;
  logic [4:0]             echo_group;
  logic                   z_complete;
  logic                   factor_sent;

  logic [4:0]             group;
  logic                   row_read;
  logic [2:0]             row_index;
  operation_t             operation [2];
  logic                   pivot_start;
  logic                   done;

  logic [1:0][35:0]       operand_a;
  logic [1:0][35:0]       operand_b;
  logic [1:0][TAG_WIDTH-1:0] start_tag;
  logic [1:0][40:0]       start_real;
  logic [1:0][40:0]       start_imag;
  logic [1:0][4:0]        start_shift;
  logic [1:0][40:0]       sum_real;
  logic [1:0][40:0]       sum_imag;
  logic [1:0]             result_valid;
  logic [1:0][TAG_WIDTH-1:0] result_tag;
  logic [1:0][5:0]        result_destination;
  logic [1:0][35:0]       result;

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
  logic [2:0][35:0]       temporary;
  logic [5:0][35:0]       inverse;
  logic [3:0][15:0]       root;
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
    .in_valid  (in_valid),
    .in_data   (in_data),
    .beat      (beat),
    .last_beat (last_beat),
    .exponent  (exponent),
    .row       (row),
    .scaled    (scaled)
  );

  ortho_entry_buffer u_entry_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (in_valid),
    .write_beat  (beat),
    .write_data  (in_data),
    .write_group (in_group),
    .row_read    (row_read),
    .row_index   (row_index),
    .row         (row),
    .echo_entry  (echo_entry),
    .echo_data   (echo_data),
    .echo_group  (echo_group)
  );

  ortho_echo u_echo (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .echo_entry  (echo_entry),
    .echo_data   (echo_data),
    .echo_group  (echo_group),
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
    .row_index     (row_index),
    .operation     (operation),
    .pivot_start   (pivot_start),
    .done          (done)
  );

  // Two CMACs
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    ortho_operand_select #(
      .USED_A (unit == 0 ? USED_A_FIRST : USED_A_SECOND),
      .USED_B (unit == 0 ? USED_B_FIRST : USED_B_SECOND)
    ) u_operand_select (
      .select_a  (operation[unit].select_a),
      .select_b  (operation[unit].select_b),
      .clip_a    (operation[unit].clip),
      .scaled    (scaled),
      .gram      (gram),
      .lower     (lower),
      .temporary (temporary),
      .inverse   (inverse),
      .root      (root),
      .diagonal  (diagonal[3:1]),
      .operand_a (operand_a[unit]),
      .operand_b (operand_b[unit])
    );

    ortho_start_select u_start_select (
      .kind          (start_tag[unit][10:8]),
      .index         (start_tag[unit][7:6]),
      .gram_diagonal (gram_diagonal),
      .gram_upper    (gram[5:3]),
      .pivot_shift   (pivot_shift),
      .gram_shift    (gram_shift),
      .start_real    (start_real[unit]),
      .start_imag    (start_imag[unit]),
      .start_shift   (start_shift[unit])
    );

    ortho_cmac u_cmac (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue_valid  (operation[unit].valid),
      .issue_mode   (operation[unit].mode),
      .issue_negate (operation[unit].negate),
      .issue_first  (operation[unit].first),
      .issue_last   (operation[unit].last),
      .issue_tag    ({operation[unit].start, operation[unit].index, operation[unit].destination}),
      .issue_a      (operand_a[unit]),
      .issue_b      (operand_b[unit]),
      .start_tag    (start_tag[unit]),
      .start_real   (start_real[unit]),
      .start_imag   (start_imag[unit]),
      .start_shift  (start_shift[unit]),
      .sum_real     (sum_real[unit]),
      .sum_imag     (sum_imag[unit]),
      .result_valid (result_valid[unit]),
      .result_tag   (result_tag[unit]),
      .result       (result[unit])
    );

    assign result_destination[unit] = result_tag[unit][5:0];
  end

  // Pivots from the Gram diagonal for column 0, else from the first CMAC
  assign rsqrt_start  = pivot_start || (result_valid[0] && result_destination[0] == REG_PIVOT);
  assign rsqrt_column = pivot_start ? 2'd0 : result_tag[0][7:6];
  assign rsqrt_pivot  = pivot_start ? {7'd0, gram_diagonal[0], 10'd0} : sum_real[0][40:7];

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
    .sum_real           (sum_real),
    .sum_imag           (sum_imag),
    .classify_valid     (classify_valid),
    .classify_column    (classify_column),
    .classify_deficient (classify_deficient),
    .classify_shift     (classify_shift),
    .root_valid         (root_valid),
    .root_column        (root_column),
    .root_value         (root_value),
    .gram               (gram),
    .lower              (lower),
    .temporary          (temporary),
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
