// -----------------------------------------------------------------------------
// svd_node.sv : node partition of the subspace tracker
// -----------------------------------------------------------------------------
module svd_node #(
  parameter int LANES = svd_config_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   node_index,

  // Upstream side
  input  logic         reduce_in_valid,
  input  logic         reduce_in_kind,
  input  logic [127:0] reduce_in_data,
  output logic         bcast_out_valid,
  output logic [1:0]   bcast_out_kind,
  output logic [127:0] bcast_out_data,

  // Downstream side
  output logic         reduce_out_valid,
  output logic         reduce_out_kind,
  output logic [127:0] reduce_out_data,
  input  logic         bcast_in_valid,
  input  logic [1:0]   bcast_in_kind,
  input  logic [127:0] bcast_in_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // LANES must be 1 or 2, three lanes would need phases that overlap
  localparam logic [1:0] PHASE_C = 2'd0;
  localparam logic [1:0] PHASE_A = 2'd1;
  localparam logic [1:0] PHASE_B = 2'd2;

  // Strap and reset entry registers
  // The reset is registered on entry like every other port, so the top's
  // one-cycle fan-out ends at one flop in each node. All nodes still leave
  // reset in the same cycle.
  logic [2:0] index;
  logic       node_rst_n;

  always_ff @(posedge clk) begin
    index      <= node_index;
    node_rst_n <= rst_n;
  end

  // Chain ports
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [127:0] beat_data;
  logic         own_valid;
  logic         own_kind;
  logic [127:0] own_data;

  node_chain_ports u_chain_ports (
    .clk              (clk),
    .rst_n            (node_rst_n),
    .reduce_in_valid  (reduce_in_valid),
    .reduce_in_kind   (reduce_in_kind),
    .reduce_in_data   (reduce_in_data),
    .reduce_out_valid (reduce_out_valid),
    .reduce_out_kind  (reduce_out_kind),
    .reduce_out_data  (reduce_out_data),
    .bcast_in_valid   (bcast_in_valid),
    .bcast_in_kind    (bcast_in_kind),
    .bcast_in_data    (bcast_in_data),
    .bcast_out_valid  (bcast_out_valid),
    .bcast_out_kind   (bcast_out_kind),
    .bcast_out_data   (bcast_out_data),
    .own_valid        (own_valid),
    .own_kind         (own_kind),
    .own_data         (own_data),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_data        (beat_data)
  );

  // Commands
  logic       command_apply;
  logic       swap_apply;
  logic       ab_valid;
  logic [4:0] ab_group;
  logic [3:0] ab_exponent;
  logic       ab_cold;
  logic       c_valid;
  logic [4:0] c_group;
  logic       read_valid;
  logic [4:0] read_group;

  node_command u_command (
    .clk           (clk),
    .rst_n         (node_rst_n),
    .node_index    (index),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_command  (beat_data[23:0]),
    .command_apply (command_apply),
    .swap_apply    (swap_apply),
    .ab_valid      (ab_valid),
    .ab_group      (ab_group),
    .ab_exponent   (ab_exponent),
    .ab_cold       (ab_cold),
    .c_valid       (c_valid),
    .c_group       (c_group),
    .read_valid    (read_valid),
    .read_group    (read_group)
  );

  // Sequencer
  logic [15:0] row_exponents;
  logic        channel_read;
  logic [7:0]  channel_address;
  logic        basis_read;
  logic        basis_readout;
  logic [7:0]  basis_address;
  logic        cold_load;
  logic        writeback_bypass;
  logic        result_read;
  logic [4:0]  result_entry;
  logic        issue_valid;
  logic [1:0]  next_phase;
  logic [1:0]  next_i;
  logic [2:0]  next_u;
  logic [1:0]  next_q;
  logic        factor_latch;
  logic        result_advance;
  logic [5:1]  stage_valid;
  logic [4:0]  term_shift;
  logic        accumulate_first;
  logic        chain_valid;
  logic [1:0]  chain_phase;
  logic [2:0]  chain_row;
  logic [1:0]  chain_q;

  node_lane_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (node_rst_n),
    .command_apply    (command_apply),
    .ab_valid         (ab_valid),
    .ab_group         (ab_group),
    .ab_exponent      (ab_exponent),
    .ab_cold          (ab_cold),
    .c_valid          (c_valid),
    .c_group          (c_group),
    .read_valid       (read_valid),
    .read_group       (read_group),
    .row_exponents    (row_exponents),
    .channel_read     (channel_read),
    .channel_address  (channel_address),
    .basis_read       (basis_read),
    .basis_readout    (basis_readout),
    .basis_address    (basis_address),
    .cold_load        (cold_load),
    .writeback_bypass (writeback_bypass),
    .result_read      (result_read),
    .result_entry     (result_entry),
    .issue_valid      (issue_valid),
    .next_phase       (next_phase),
    .next_i           (next_i),
    .next_u           (next_u),
    .next_q           (next_q),
    .factor_latch     (factor_latch),
    .result_advance   (result_advance),
    .stage_valid      (stage_valid),
    .term_shift       (term_shift),
    .accumulate_first (accumulate_first),
    .chain_valid      (chain_valid),
    .chain_phase      (chain_phase),
    .chain_row        (chain_row),
    .chain_q          (chain_q)
  );

  // Channel store
  logic        channel_load_valid;
  logic [2:0]  channel_load_index;
  logic [51:0] channel_load_low;
  logic [47:0] channel_load_high;

  node_channel_store u_channel_store (
    .clk          (clk),
    .rst_n        (node_rst_n),
    .scan_en      (scan_en),
    .node_index   (index),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data[110:0]),
    .swap_apply   (swap_apply),
    .read         (channel_read),
    .read_address (channel_address),
    .load_valid   (channel_load_valid),
    .load_index   (channel_load_index),
    .load_low     (channel_load_low),
    .load_high    (channel_load_high)
  );

  // Summed results and factors
  logic [63:0] z_word;
  logic [17:0] f00;
  logic [17:0] f11;
  logic [17:0] f22;
  logic [17:0] f33;
  logic [35:0] f01;
  logic [35:0] f02;
  logic [35:0] f03;
  logic [35:0] f12;
  logic [35:0] f13;
  logic [35:0] f23;
  logic [15:0] column_exponents;
  logic [4:0]  writeback_shift;
  logic [3:0]  deficient_mask;
  logic [2:0]  restart_offset;

  node_result_store u_result_store (
    .clk              (clk),
    .rst_n            (node_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_index       (beat_data[127:126]),
    .beat_fields      (beat_data[119:0]),
    .read             (result_read),
    .read_entry       (result_entry),
    .read_advance     (result_advance),
    .z_word           (z_word),
    .f00              (f00),
    .f11              (f11),
    .f22              (f22),
    .f33              (f33),
    .f01              (f01),
    .f02              (f02),
    .f03              (f03),
    .f12              (f12),
    .f13              (f13),
    .f23              (f23),
    .column_exponents (column_exponents),
    .writeback_shift  (writeback_shift),
    .deficient_mask   (deficient_mask),
    .restart_offset   (restart_offset)
  );

  // Lanes
  logic [35:0]         x_operand;
  logic [LANES*36-1:0] y_operand;
  logic [LANES*80-1:0] accumulators;
  logic [LANES*36-1:0] y_values;
  logic [LANES*64-1:0] partial_values;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    node_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .x_operand        (x_operand),
      .y_operand        (y_operand[36*lane +: 36]),
      .stage_valid      (stage_valid),
        .term_shift       (term_shift),
      .accumulate_first (accumulate_first),
      .accumulator      (accumulators[80*lane +: 80]),
      .y_value          (y_values[36*lane +: 36]),
      .partial_value    (partial_values[64*lane +: 64])
    );
  end

  // Basis store
  logic         basis_load_valid;
  logic [2:0]   basis_load_row;
  logic [63:0]  basis_load_word0;
  logic [63:0]  basis_load_word1;
  logic         readout_valid;
  logic [127:0] readout_data;
  logic         writeback_valid;
  logic         writeback_select;
  logic [2:0]   writeback_row;
  logic [63:0]  writeback_word;

  node_basis_store #(
    .LANES (LANES)
  ) u_basis_store (
    .clk              (clk),
    .rst_n            (node_rst_n),
    .scan_en          (scan_en),
    .read             (basis_read),
    .read_readout     (basis_readout),
    .read_address     (basis_address),
    .writeback_group  (c_group),
    .factor_latch     (factor_latch),
    .writeback_shift  (writeback_shift),
    .deficient_mask   (deficient_mask),
    .restart_offset   (restart_offset),
    .chain_valid      (chain_valid & (chain_phase == PHASE_C)),
    .chain_row        (chain_row),
    .chain_q          (chain_q),
    .accumulators     (accumulators),
    .load_valid       (basis_load_valid),
    .load_row         (basis_load_row),
    .load_word0       (basis_load_word0),
    .load_word1       (basis_load_word1),
    .readout_valid    (readout_valid),
    .readout_data     (readout_data),
    .writeback_valid  (writeback_valid),
    .writeback_select (writeback_select),
    .writeback_row    (writeback_row),
    .writeback_word   (writeback_word)
  );

  // Operand registers
  node_operands #(
    .LANES (LANES)
  ) u_operands (
    .clk                (clk),
    .scan_en            (scan_en),
    .channel_load_valid (channel_load_valid),
    .channel_load_index (channel_load_index),
    .channel_load_low   (channel_load_low),
    .channel_load_high  (channel_load_high),
    .basis_load_valid   (basis_load_valid),
    .basis_load_row     (basis_load_row),
    .basis_load_word0   (basis_load_word0),
    .basis_load_word1   (basis_load_word1),
    .cold_load          (cold_load),
    .writeback_bypass   (writeback_bypass),
    .writeback_valid    (writeback_valid),
    .writeback_select   (writeback_select),
    .writeback_row      (writeback_row),
    .writeback_word     (writeback_word),
    .y_write            (chain_valid & (chain_phase == PHASE_A)),
    .y_row              (chain_row[1:0]),
    .y_q                (chain_q),
    .y_values           (y_values),
    .issue_valid        (issue_valid),
    .next_phase         (next_phase),
    .next_i             (next_i),
    .next_u             (next_u),
    .next_q             (next_q),
    .z_word             (z_word),
    .column_exponents   (column_exponents),
    .f00                (f00),
    .f11                (f11),
    .f22                (f22),
    .f33                (f33),
    .f01                (f01),
    .f02                (f02),
    .f03                (f03),
    .f12                (f12),
    .f13                (f13),
    .f23                (f23),
    .row_exponents      (row_exponents),
    .x_operand          (x_operand),
    .y_operand          (y_operand)
  );

  // Own reduce beat
  logic        partial_valid;
  logic        partial_low_valid;
  logic        partial_high_valid;
  logic [63:0] partial_low;
  logic [63:0] partial_high;

  assign partial_valid = chain_valid & (chain_phase == PHASE_B);

  if (LANES == 2) begin : g_two_lane_beat
    assign partial_low_valid  = partial_valid;
    assign partial_high_valid = partial_valid;
    assign partial_low        = partial_values[63:0];
    assign partial_high       = partial_values[127:64];
  end else begin : g_one_lane_beat
    assign partial_low_valid  = partial_valid & ~chain_q[0];
    assign partial_high_valid = partial_valid & chain_q[0];
    assign partial_low        = partial_values[63:0];
    assign partial_high       = partial_values[63:0];
  end

  node_reduce_beat u_reduce_beat (
    .clk                (clk),
    .rst_n              (node_rst_n),
    .scan_en            (scan_en),
    .partial_low_valid  (partial_low_valid),
    .partial_high_valid (partial_high_valid),
    .partial_low        (partial_low),
    .partial_high       (partial_high),
    .readout_valid      (readout_valid),
    .readout_data       (readout_data),
    .own_valid          (own_valid),
    .own_kind           (own_kind),
    .own_data           (own_data)
  );

  // Chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
