// -----------------------------------------------------------------------------
// node_operands.sv : operand registers and lane operand selection
// -----------------------------------------------------------------------------
module node_operands #(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // Channel rows from the active bank
  input  logic                  channel_load_valid,
  input  logic [2:0]            channel_load_index,
  input  logic [51:0]           channel_load_low,
  input  logic [47:0]           channel_load_high,

  // Basis rows from the basis store
  input  logic                  basis_load_valid,
  input  logic [2:0]            basis_load_row,
  input  logic [63:0]           basis_load_word0,
  input  logic [63:0]           basis_load_word1,
  input  logic                  cold_load,

  // Write-back of phase C
  input  logic                  writeback_bypass,
  input  logic                  writeback_valid,
  input  logic                  writeback_select,
  input  logic [2:0]            writeback_row,
  input  logic [63:0]           writeback_word,

  // Results of phase A
  input  logic                  y_write,
  input  logic [1:0]            y_row,
  input  logic [1:0]            y_q,
  input  logic [LANES*36-1:0]   y_values,

  // Issue fields
  input  logic                  issue_valid,
  input  logic [1:0]            next_phase,
  input  logic [1:0]            next_i,
  input  logic [2:0]            next_u,
  input  logic [1:0]            next_q,

  // Factor slot at the read pointer
  input  logic [63:0]           z_word,
  input  logic [15:0]           column_exponents,
  input  logic [17:0]           f00,
  input  logic [17:0]           f11,
  input  logic [17:0]           f22,
  input  logic [17:0]           f33,
  input  logic [35:0]           f01,
  input  logic [35:0]           f02,
  input  logic [35:0]           f03,
  input  logic [35:0]           f12,
  input  logic [35:0]           f13,
  input  logic [35:0]           f23,

  // Lane operands
  output logic [15:0]           row_exponents,
  output logic [35:0]           x_operand,
  output logic [LANES*36-1:0]   y_operand
);

  localparam int Q_COUNT = 4 / LANES;

  localparam logic [1:0] PHASE_C = 2'd0;
  localparam logic [1:0] PHASE_A = 2'd1;
  localparam logic [1:0] PHASE_B = 2'd2;

  // Channel entries m_iu, loaded a row half at a time
  logic [23:0] channel_entry [4][8];

  for (genvar row = 0; row < 4; row++) begin : g_channel_row
    for (genvar half = 0; half < 2; half++) begin : g_channel_half
      logic load_enable;
      logic gated_clk;

      assign load_enable = channel_load_valid & (channel_load_index == 3'(2*row + half));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [95:0] entries;

      always_ff @(posedge gated_clk) begin
        entries <= {channel_load_high, channel_load_low[47:0]};
      end

      for (genvar user = 0; user < 4; user++) begin : g_user
        assign channel_entry[row][4*half + user] = entries[24*user +: 24];
      end

      // The row exponent comes from the half-0 beat
      if (half == 0) begin : g_exponent
        logic [3:0] exponent;

        always_ff @(posedge gated_clk) begin
          exponent <= channel_load_low[51:48];
        end

        assign row_exponents[4*row +: 4] = exponent;
      end
    end
  end

  // Basis entries V_uj, a column pair per group
  logic [31:0] basis_entry [8][4];

  for (genvar row = 0; row < 8; row++) begin : g_basis_row
    for (genvar pair = 0; pair < 2; pair++) begin : g_basis_pair
      logic        sram_load;
      logic        bypass_load;
      logic        load_enable;
      logic [63:0] cold_word;
      logic [63:0] load_word;
      logic        gated_clk;

      assign sram_load   = basis_load_valid & (basis_load_row == 3'(row));
      assign bypass_load = writeback_bypass & writeback_valid & (writeback_row == 3'(row))
                         & (writeback_select == 1'(pair));
      assign load_enable = sram_load | bypass_load | cold_load;

      // Initial basis is the unit matrix in Q1.15
      assign cold_word = (row == 2*pair)     ? 64'h0000_0000_0000_7FFF :
                         (row == 2*pair + 1) ? 64'h0000_7FFF_0000_0000 : 64'd0;

      always_comb begin
        if (cold_load) begin
          load_word = cold_word;
        end else if (sram_load) begin
          load_word = (pair == 0) ? basis_load_word0 : basis_load_word1;
        end else begin
          load_word = writeback_word;
        end
      end

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [63:0] entries;

      always_ff @(posedge gated_clk) begin
        entries <= load_word;
      end

      assign basis_entry[row][2*pair]     = entries[31:0];
      assign basis_entry[row][2*pair + 1] = entries[63:32];
    end
  end

  // Intermediate Ym_ij, written a chain group at a time
  logic [35:0] y_entry [4][4];

  for (genvar row = 0; row < 4; row++) begin : g_y_row
    for (genvar group = 0; group < Q_COUNT; group++) begin : g_y_group
      logic load_enable;
      logic gated_clk;

      assign load_enable = y_write & (y_row == 2'(row)) & (y_q == 2'(group));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [LANES*36-1:0] entries;

      always_ff @(posedge gated_clk) begin
        entries <= y_values;
      end

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign y_entry[row][group*LANES + lane] = entries[36*lane +: 36];
      end
    end
  end

  // Upper-triangular factor, real diagonal
  logic [35:0] factor [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        factor[i][j] = 36'd0;
      end
    end
    factor[0][0] = {18'd0, f00};
    factor[1][1] = {18'd0, f11};
    factor[2][2] = {18'd0, f22};
    factor[3][3] = {18'd0, f33};
    factor[0][1] = f01;
    factor[0][2] = f02;
    factor[0][3] = f03;
    factor[1][2] = f12;
    factor[1][3] = f13;
    factor[2][3] = f23;
  end

  // Local issue fields
  // The sequencer's issue registers drive every operand multiplexer, so this
  // unit keeps its own copies, loaded from the same next values, to cut the
  // fanout. The Z shift is looked up a cycle early for the same reason.
  logic [1:0] issue_phase;
  logic [1:0] issue_i;
  logic [2:0] issue_u;
  logic [1:0] issue_q;
  logic [3:0] z_shift;

  always_ff @(posedge clk) begin
    issue_phase <= next_phase;
    issue_i     <= next_i;
    issue_u     <= next_u;
    issue_q     <= next_q;
    z_shift     <= column_exponents[4*next_i +: 4];
  end

  // Shared operand: scaled Z in phase C, channel entry otherwise
  logic signed [31:0] z_real;
  logic signed [31:0] z_imag;
  logic [17:0]        z_scaled_real;
  logic [17:0]        z_scaled_imag;
  logic [23:0]        channel_pick;
  logic signed [17:0] channel_real;
  logic signed [17:0] channel_imag;
  logic [35:0]        x_next;

  assign z_real        = z_word[31:0];
  assign z_imag        = z_word[63:32];
  assign z_scaled_real = 18'(z_real >>> z_shift);
  assign z_scaled_imag = 18'(z_imag >>> z_shift);
  assign channel_pick  = channel_entry[issue_i][issue_u];
  assign channel_real  = 18'(signed'(channel_pick[11:0]));
  assign channel_imag  = 18'(signed'(channel_pick[23:12]));

  // Phase B multiplies by the conjugate, so the lanes combine products in
  // one fixed way. The 12-bit mantissa cannot overflow when negated.
  always_comb begin
    if (issue_phase == PHASE_C) begin
      x_next = {z_scaled_imag, z_scaled_real};
    end else if (issue_phase == PHASE_B) begin
      x_next = {-channel_imag, channel_real};
    end else begin
      x_next = {channel_imag, channel_real};
    end
  end

  // Lane operands
  logic [LANES*36-1:0] y_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_operand
    logic [1:0]  column;
    logic [31:0] basis_pick;

    assign column     = 2'(issue_q * LANES + lane);
    assign basis_pick = basis_entry[issue_u][column];

    always_comb begin
      if (issue_phase == PHASE_C) begin
        y_next[36*lane +: 36] = factor[issue_i][column];
      end else if (issue_phase == PHASE_A) begin
        y_next[36*lane +: 36] = {{2{basis_pick[31]}}, basis_pick[31:16], {2{basis_pick[15]}}, basis_pick[15:0]};
      end else begin
        y_next[36*lane +: 36] = y_entry[issue_i][column];
      end
    end
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_operand <= x_next;
    y_operand <= y_next;
  end

endmodule
