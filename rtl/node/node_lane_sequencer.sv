// -----------------------------------------------------------------------------
// node_lane_sequencer.sv : phase windows, store reads and lane control
// -----------------------------------------------------------------------------
module node_lane_sequencer #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Applied command
  input  logic        command_apply,
  input  logic        ab_valid,
  input  logic [4:0]  ab_group,
  input  logic [3:0]  ab_exponent,
  input  logic        ab_cold,
  input  logic        c_valid,
  input  logic [4:0]  c_group,
  input  logic        read_valid,
  input  logic [4:0]  read_group,
  input  logic [15:0] row_exponents,

  // Store requests
  output logic        channel_read,
  output logic [7:0]  channel_address,
  output logic        basis_read,
  output logic        basis_readout,
  output logic [7:0]  basis_address,
  output logic        cold_load,
  output logic        writeback_bypass,
  output logic        result_read,
  output logic [4:0]  result_entry,

  // Operand selection
  output logic        issue_valid,
  output logic [1:0]  next_phase,
  output logic [1:0]  next_i,
  output logic [2:0]  next_u,
  output logic [1:0]  next_q,
  output logic        factor_latch,
  output logic        result_advance,

  // Lane stages
  output logic [5:1]  stage_valid,
  output logic [4:0]  term_shift,
  output logic        accumulate_first,

  // Chain results
  output logic        chain_valid,
  output logic [1:0]  chain_phase,
  output logic [2:0]  chain_row,
  output logic [1:0]  chain_q
);

  logic [1:0] issue_phase;
  logic [1:0] issue_i;
  logic [2:0] issue_u;
  logic [1:0] issue_q;

  // Windows of a power-of-two length, so LANES of 3 is not supported
  localparam int WINDOW     = 128 / LANES;
  localparam int SLOT       = 3 * WINDOW;
  localparam int KB         = $clog2(WINDOW);
  localparam int QB         = $clog2(4 / LANES);
  localparam int READOUT_AT = 15;

  localparam logic [1:0] PHASE_C = 2'd0;
  localparam logic [1:0] PHASE_A = 2'd1;
  localparam logic [1:0] PHASE_B = 2'd2;

  logic          running;
  logic [KB+1:0] step;
  logic [1:0]    window;
  logic [KB-1:0] offset;

  // Slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (command_apply) begin
      running <= 1'b1;
    end else if (step == (KB+2)'(SLOT - 1)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (command_apply) begin
      step <= '0;
    end else if (running) begin
      step <= step + 1'b1;
    end
  end

  assign window = step[KB +: 2];
  assign offset = step[KB-1:0];

  // Chain and term indices of this step
  logic [1:0] row_or_term_i;
  logic [2:0] row_or_term_u;
  logic [1:0] column_group;
  logic [1:0] column_group_a;
  logic [1:0] term_i_cb;
  logic [2:0] row_u_cb;
  logic [1:0] row_i_a;
  logic [2:0] term_u_a;

  assign term_i_cb      = offset[1:0];
  assign row_u_cb       = offset[2+QB +: 3];
  assign term_u_a       = offset[2:0];
  assign row_i_a        = offset[3+QB +: 2];
  assign column_group   = 2'(offset[2 +: QB]);
  assign column_group_a = 2'(offset[3 +: QB]);

  assign row_or_term_i = (window == PHASE_A) ? row_i_a : term_i_cb;
  assign row_or_term_u = (window == PHASE_A) ? term_u_a : row_u_cb;

  // Channel rows of the A/B group. They reach the operand registers from
  // step 3 on, and the previous command's phase B reads them up to step 1.
  assign channel_read    = running & ab_valid & (step < (KB+2)'(8));
  assign channel_address = {ab_group, step[2:0]};

  // Basis rows of the A/B group, or the readout
  logic basis_load;
  logic readout_step;

  assign writeback_bypass = ab_valid & c_valid & ~ab_cold & (c_group == ab_group);
  assign cold_load        = running & ab_valid & ab_cold & (step == '0);
  assign basis_load       = running & ab_valid & ~ab_cold & ~writeback_bypass & (step < (KB+2)'(8));
  assign readout_step     = (window == PHASE_A) & (offset >= KB'(READOUT_AT)) & (offset < KB'(READOUT_AT + 8));

  assign basis_readout = running & read_valid & readout_step;
  assign basis_read    = basis_load | basis_readout;
  assign basis_address = basis_readout ? {read_group, offset[2:0] + 3'd1} : {ab_group, step[2:0]};

  // Summed results lead the C issue by two cycles
  assign result_read  = running & c_valid & (window == PHASE_C);
  assign result_entry = {row_u_cb, term_i_cb};

  // Issue fields, delayed to follow the result read
  logic       early_valid;
  logic [1:0] early_phase;
  logic [1:0] early_i;
  logic [2:0] early_u;
  logic [1:0] early_q;
  logic       early_first;
  logic       early_last;
  logic       early_start;
  logic       early_end;
  logic [3:0] early_exponent;
  logic       issue_first;
  logic       issue_last;
  logic       issue_start;
  logic       issue_end;
  logic [3:0] issue_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      early_valid <= running & ((window == PHASE_C) ? c_valid : ab_valid);
      issue_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_phase    <= window;
    early_i        <= row_or_term_i;
    early_u        <= row_or_term_u;
    early_q        <= (window == PHASE_A) ? column_group_a : column_group;
    early_first    <= (window == PHASE_A) ? (term_u_a == 3'd0) : (term_i_cb == 2'd0);
    early_last     <= (window == PHASE_A) ? (term_u_a == 3'd7) : (term_i_cb == 2'd3);
    early_start    <= (offset == '0);
    early_end      <= (offset == '1);
    early_exponent <= ab_exponent;
    issue_phase    <= early_phase;
    issue_i        <= early_i;
    issue_u        <= early_u;
    issue_q        <= early_q;
    issue_first    <= early_first;
    issue_last     <= early_last;
    issue_start    <= early_start;
    issue_end      <= early_end;
    issue_exponent <= early_exponent;
  end

  assign next_phase = early_phase;
  assign next_i     = early_i;
  assign next_u     = early_u;
  assign next_q     = early_q;

  assign factor_latch   = issue_valid & (issue_phase == PHASE_C) & issue_start;
  assign result_advance = issue_valid & (issue_phase == PHASE_C) & issue_end;

  // Phase B alignment shift
  logic [3:0] row_exponent;
  logic [3:0] exponent_gap;
  logic [4:0] issue_shift;

  assign row_exponent = row_exponents[4*issue_i +: 4];
  assign exponent_gap = issue_exponent - row_exponent;
  assign issue_shift  = (issue_phase == PHASE_B) ? {exponent_gap, 1'b0} : 5'd0;

  // Lane control pipeline
  logic       stage_first [1:5];
  logic       stage_last  [1:6];
  logic [1:0] stage_phase [1:6];
  logic [2:0] stage_row   [1:6];
  logic [1:0] stage_q     [1:6];
  logic [4:0] stage_shift [1:4];
  logic       result_stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid        <= '0;
      result_stage_valid <= 1'b0;
    end else begin
      stage_valid        <= {stage_valid[4:1], issue_valid};
      result_stage_valid <= stage_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    stage_first[1] <= issue_first;
    stage_last[1]  <= issue_last;
    stage_phase[1] <= issue_phase;
    stage_row[1]   <= (issue_phase == PHASE_A) ? {1'b0, issue_i} : issue_u;
    stage_q[1]     <= issue_q;
    stage_shift[1] <= issue_shift;
    for (int stage = 2; stage <= 6; stage++) begin
      stage_last[stage]  <= stage_last[stage-1];
      stage_phase[stage] <= stage_phase[stage-1];
      stage_row[stage]   <= stage_row[stage-1];
      stage_q[stage]     <= stage_q[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      stage_first[stage] <= stage_first[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      stage_shift[stage] <= stage_shift[stage-1];
    end
  end

  assign term_shift       = stage_shift[4];
  assign accumulate_first = stage_first[5];

  assign chain_valid = result_stage_valid & stage_last[6];
  assign chain_phase = stage_phase[6];
  assign chain_row   = stage_row[6];
  assign chain_q     = stage_q[6];

endmodule
