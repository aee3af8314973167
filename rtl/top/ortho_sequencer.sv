// -----------------------------------------------------------------------------
// ortho_sequencer.sv : static schedule of the factor computation
// -----------------------------------------------------------------------------
module ortho_sequencer
  import ortho_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Last beat of a group
  input  logic       trigger,
  input  logic [4:0] trigger_group,
  output logic [4:0] group,

  // Buffer rows for the Gram passes
  output logic       row_read,

  // CMAC operation
  output operation_t operation,

  // Pivot of column 0 from the Gram diagonal
  output logic       pivot_start,

  // Factor complete
  output logic       done
);

  // The schedule reads a result five steps after the issue of its last term,
  // a root ten steps after its pivot term and a factor diagonal one step after
  // the last root. The Gram diagonal is complete for the column 0 pivot at
  // step 24.
  localparam logic [7:0] PIVOT_STEP = 8'd24;
  localparam logic [7:0] LAST_STEP  = 8'd136;

  // First step of each Gram pass
  localparam logic [7:0] PASS_START [8] = '{8'd2, 8'd10, 8'd18, 8'd26, 8'd34, 8'd43, 8'd52, 8'd63};

  logic       active;
  logic [7:0] ahead;
  logic       next_active;
  operation_t next_operation;
  logic       next_row_read;

  // Step counter, one step ahead of the operation register, so that the
  // tables decode a register and the step of a trigger is idle in all of them
  assign next_active = trigger || (active && ahead != LAST_STEP + 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ahead  <= 8'd1;
    end else begin
      active <= next_active;
      ahead  <= trigger ? 8'd1 : ahead + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      group <= trigger_group;
    end
  end

  // Gram passes and their row reads one step ahead
  always_comb begin
    next_operation = factor_step(ahead);
    next_row_read  = 1'b0;
    for (int pass = 0; pass < 8; pass++) begin
      if (ahead >= PASS_START[pass] && ahead <= PASS_START[pass] + 8'd7) begin
        next_operation = gram_step(3'(pass), ahead == PASS_START[pass], ahead == PASS_START[pass] + 8'd7);
      end
      if (ahead + 8'd1 >= PASS_START[pass] && ahead <= PASS_START[pass] + 8'd6) begin
        next_row_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation   <= '0;
      row_read    <= 1'b0;
      pivot_start <= 1'b0;
      done        <= 1'b0;
    end else begin
      operation   <= active && !trigger ? next_operation : '0;
      row_read    <= active && !trigger && next_row_read;
      pivot_start <= active && !trigger && ahead == PIVOT_STEP;
      done        <= active && !trigger && ahead == LAST_STEP;
    end
  end

  // Gram pass operations
  function automatic operation_t gram_step(input logic [2:0] pass, input logic first, input logic last);
    case (pass)
      3'd0:    return gram_square(REG_ZS2, REG_ZS3, REG_DIAG23, first, last);
      3'd1:    return gram_square(REG_ZS0, REG_ZS1, REG_DIAG01, first, last);
      3'd2:    return gram_entry(REG_ZS0, REG_ZS1, REG_GO10, first, last);
      3'd3:    return gram_entry(REG_ZS0, REG_ZS2, REG_GO20, first, last);
      3'd4:    return gram_entry(REG_ZS1, REG_ZS2, REG_GO21, first, last);
      3'd5:    return gram_entry(REG_ZS0, REG_ZS3, REG_GO30, first, last);
      3'd6:    return gram_entry(REG_ZS1, REG_ZS3, REG_GO31, first, last);
      default: return gram_entry(REG_ZS2, REG_ZS3, REG_GO32, first, last);
    endcase
  endfunction

  // Squares of two columns, a x conj(a) and b x conj(b)
  function automatic operation_t gram_square(input logic [5:0] a, input logic [5:0] b, input logic [5:0] destination, input logic first, input logic last);
    operation_t result;
    result             = '0;
    result.valid       = 1'b1;
    result.mode        = MODE_SQUARE;
    result.first       = first;
    result.last        = last;
    result.start       = START_ZERO;
    result.destination = destination;
    result.select_a    = a;
    result.select_b    = b;
    return result;
  endfunction

  // Upper Gram entry conj(a) x b
  function automatic operation_t gram_entry(input logic [5:0] a, input logic [5:0] b, input logic [5:0] destination, input logic first, input logic last);
    operation_t result;
    result             = '0;
    result.valid       = 1'b1;
    result.mode        = MODE_CONJ_A;
    result.first       = first;
    result.last        = last;
    result.start       = START_ZERO;
    result.destination = destination;
    result.select_a    = a;
    result.select_b    = b;
    return result;
  endfunction

  // Lower factor entry n x rm, in column 0 from the conjugated Gram entry
  function automatic operation_t lower_entry(input logic [5:0] a, input logic [1:0] column, input logic [5:0] destination);
    operation_t result;
    result             = '0;
    result.valid       = 1'b1;
    result.mode        = column == 2'd0 ? MODE_CONJ_A : MODE_PLAIN;
    result.clip        = column == 2'd0;
    result.first       = 1'b1;
    result.last        = 1'b1;
    result.start       = START_LOWER;
    result.index       = column;
    result.destination = destination;
    result.select_a    = a;
    result.select_b    = REG_RM0 + {4'd0, column};
    return result;
  endfunction

  // Pivot term -|l|^2
  function automatic operation_t pivot_term(input logic [5:0] lower, input logic [1:0] column, input logic first, input logic last);
    operation_t result;
    result             = '0;
    result.valid       = 1'b1;
    result.mode        = MODE_CONJ_A;
    result.negate      = 1'b1;
    result.first       = first;
    result.last        = last;
    result.start       = START_PIVOT;
    result.index       = column;
    result.destination = REG_PIVOT;
    result.select_a    = lower;
    result.select_b    = lower;
    return result;
  endfunction

  // Numerator term -a x conj(b)
  function automatic operation_t numerator_term(input logic [5:0] a, input logic [5:0] b, input logic [1:0] slot, input logic [5:0] destination, input logic first, input logic last);
    operation_t result;
    result             = '0;
    result.valid       = 1'b1;
    result.mode        = MODE_CONJ_B;
    result.negate      = 1'b1;
    result.first       = first;
    result.last        = last;
    result.start       = START_NUMERATOR;
    result.index       = slot;
    result.destination = destination;
    result.select_a    = a;
    result.select_b    = b;
    return result;
  endfunction

  // Inverse sum term conj(l) x f
  function automatic operation_t inverse_term(input logic [5:0] lower, input logic [5:0] factor, input logic [5:0] destination, input logic first, input logic last);
    operation_t result;
    result             = '0;
    result.valid       = 1'b1;
    result.mode        = MODE_CONJ_A;
    result.first       = first;
    result.last        = last;
    result.start       = START_HALF;
    result.destination = destination;
    result.select_a    = lower;
    result.select_b    = factor;
    return result;
  endfunction

  // Inverse entry -a x rm
  function automatic operation_t inverse_entry(input logic [5:0] sum, input logic [1:0] row, input logic [5:0] destination);
    operation_t result;
    result             = '0;
    result.valid       = 1'b1;
    result.mode        = MODE_PLAIN;
    result.negate      = 1'b1;
    result.first       = 1'b1;
    result.last        = 1'b1;
    result.start       = START_INVERSE;
    result.index       = row;
    result.destination = destination;
    result.select_a    = sum;
    result.select_b    = REG_RM0 + {4'd0, row};
    return result;
  endfunction

  // Cholesky and inverse between and after the Gram passes
  function automatic operation_t factor_step(input logic [7:0] at);
    case (at)
      8'd42:   return lower_entry(REG_GO20, 2'd0, REG_L20);
      8'd51:   return lower_entry(REG_GO10, 2'd0, REG_L10);
      8'd60:   return pivot_term(REG_L10, 2'd1, 1'b1, 1'b1);
      8'd61:   return numerator_term(REG_L20, REG_L10, 2'd0, REG_GO21, 1'b1, 1'b1);
      8'd62:   return lower_entry(REG_GO30, 2'd0, REG_L30);
      8'd71:   return lower_entry(REG_GO21, 2'd1, REG_L21);
      8'd72:   return numerator_term(REG_L30, REG_L10, 2'd1, REG_GO31, 1'b1, 1'b1);
      8'd75:   return pivot_term(REG_L20, 2'd2, 1'b1, 1'b0);
      8'd76:   return pivot_term(REG_L21, 2'd2, 1'b0, 1'b1);
      8'd77:   return lower_entry(REG_GO31, 2'd1, REG_L31);
      8'd81:   return numerator_term(REG_L30, REG_L20, 2'd2, REG_GO32, 1'b1, 1'b0);
      8'd82:   return numerator_term(REG_L31, REG_L21, 2'd2, REG_GO32, 1'b0, 1'b1);
      8'd87:   return lower_entry(REG_GO32, 2'd2, REG_L32);
      8'd90:   return pivot_term(REG_L30, 2'd3, 1'b1, 1'b0);
      8'd91:   return pivot_term(REG_L31, 2'd3, 1'b0, 1'b0);
      8'd92:   return pivot_term(REG_L32, 2'd3, 1'b0, 1'b1);
      8'd99:   return inverse_term(REG_L21, REG_FD2, REG_TMP2, 1'b1, 1'b1);
      8'd100:  return inverse_term(REG_L10, REG_FD1, REG_TMP1, 1'b1, 1'b1);
      8'd103:  return inverse_term(REG_L32, REG_FD3, REG_TMP3, 1'b1, 1'b1);
      8'd104:  return inverse_entry(REG_TMP2, 2'd1, REG_FO12);
      8'd105:  return inverse_entry(REG_TMP1, 2'd0, REG_FO01);
      8'd108:  return inverse_entry(REG_TMP3, 2'd2, REG_FO23);
      8'd109:  return inverse_term(REG_L20, REG_FD2, REG_TMP2, 1'b1, 1'b0);
      8'd110:  return inverse_term(REG_L10, REG_FO12, REG_TMP2, 1'b0, 1'b1);
      8'd113:  return inverse_term(REG_L31, REG_FD3, REG_TMP3, 1'b1, 1'b0);
      8'd114:  return inverse_term(REG_L21, REG_FO23, REG_TMP3, 1'b0, 1'b1);
      8'd115:  return inverse_entry(REG_TMP2, 2'd0, REG_FO02);
      8'd119:  return inverse_entry(REG_TMP3, 2'd1, REG_FO13);
      8'd124:  return inverse_term(REG_L30, REG_FD3, REG_TMP3, 1'b1, 1'b0);
      8'd125:  return inverse_term(REG_L20, REG_FO23, REG_TMP3, 1'b0, 1'b0);
      8'd126:  return inverse_term(REG_L10, REG_FO13, REG_TMP3, 1'b0, 1'b1);
      8'd131:  return inverse_entry(REG_TMP3, 2'd0, REG_FO03);
      default: return '0;
    endcase
  endfunction

endmodule
