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
  output logic [2:0] row_index,

  // CMAC operations
  output operation_t operation [2],

  // Pivot of column 0 from the Gram diagonal
  output logic       pivot_start,

  // Factor complete
  output logic       done
);

  localparam logic [6:0] LAST_STEP = 7'd103;

  logic       active;
  logic [6:0] step;
  logic       next_active;
  logic [6:0] next_step;
  logic [4:0] gram_step;
  logic [1:0] gram_pass;
  logic       gram_first;
  logic       gram_last;
  operation_t next_operation [2];

  // Step counter
  assign next_active = trigger || (active && step != LAST_STEP);
  assign next_step   = trigger ? 7'd0 : step + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= 7'd0;
    end else begin
      active <= next_active;
      step   <= next_step;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      group <= trigger_group;
    end
  end

  // Gram passes, eight rows each, the last two on the second unit alone
  assign gram_step  = next_step >= 7'd28 ? 5'(next_step - 7'd28) : 5'(next_step - 7'd2);
  assign gram_pass  = next_step >= 7'd28 ? {1'b1, gram_step[3]} : gram_step[4:3];
  assign gram_first = gram_step[2:0] == 3'd0;
  assign gram_last  = gram_step[2:0] == 3'd7;

  // Operation table
  always_comb begin
    next_operation[0] = '0;
    next_operation[1] = '0;
    if (next_active && next_step >= 7'd2 && next_step <= 7'd25) begin
      case (gram_pass)
        2'd0: begin
          next_operation[0] = gram_square(REG_ZS0, REG_ZS1, REG_DIAG01, gram_first, gram_last);
          next_operation[1] = gram_square(REG_ZS2, REG_ZS3, REG_DIAG23, gram_first, gram_last);
        end
        2'd1: begin
          next_operation[0] = gram_entry(REG_ZS0, REG_ZS1, REG_GO10, gram_first, gram_last);
          next_operation[1] = gram_entry(REG_ZS0, REG_ZS2, REG_GO20, gram_first, gram_last);
        end
        default: begin
          next_operation[0] = gram_entry(REG_ZS0, REG_ZS3, REG_GO30, gram_first, gram_last);
          next_operation[1] = gram_entry(REG_ZS1, REG_ZS2, REG_GO21, gram_first, gram_last);
        end
      endcase
    end else if (next_active && next_step >= 7'd28 && next_step <= 7'd43) begin
      if (gram_pass == 2'd2) begin
        next_operation[1] = gram_entry(REG_ZS1, REG_ZS3, REG_GO31, gram_first, gram_last);
      end else begin
        next_operation[1] = gram_entry(REG_ZS2, REG_ZS3, REG_GO32, gram_first, gram_last);
      end
      next_operation[0] = cholesky_first(next_step);
    end else if (next_active) begin
      next_operation[0] = cholesky_first(next_step);
      next_operation[1] = cholesky_second(next_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation[0] <= '0;
      operation[1] <= '0;
      row_read     <= 1'b0;
      pivot_start  <= 1'b0;
      done         <= 1'b0;
    end else begin
      operation[0] <= next_operation[0];
      operation[1] <= next_operation[1];
      row_read     <= next_active && (next_step <= 7'd23 || (next_step >= 7'd26 && next_step <= 7'd41));
      pivot_start  <= next_active && next_step == 7'd16;
      done         <= next_active && next_step == LAST_STEP;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= next_step >= 7'd26 ? 3'(next_step - 7'd26) : next_step[2:0];
  end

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

  // Cholesky and inverse on the first unit
  function automatic operation_t cholesky_first(input logic [6:0] at);
    case (at)
      7'd26:   return lower_entry(REG_GO10, 2'd0, REG_L10);
      7'd30:   return lower_entry(REG_GO30, 2'd0, REG_L30);
      7'd31:   return pivot_term(REG_L10, 2'd1, 1'b1, 1'b1);
      7'd32:   return numerator_term(REG_L20, REG_L10, 2'd0, REG_GO21, 1'b1, 1'b1);
      7'd40:   return numerator_term(REG_L30, REG_L10, 2'd1, REG_GO31, 1'b1, 1'b1);
      7'd41:   return lower_entry(REG_GO21, 2'd1, REG_L21);
      7'd45:   return lower_entry(REG_GO31, 2'd1, REG_L31);
      7'd46:   return pivot_term(REG_L20, 2'd2, 1'b1, 1'b0);
      7'd47:   return pivot_term(REG_L21, 2'd2, 1'b0, 1'b1);
      7'd57:   return lower_entry(REG_GO32, 2'd2, REG_L32);
      7'd60:   return pivot_term(REG_L30, 2'd3, 1'b1, 1'b0);
      7'd61:   return pivot_term(REG_L31, 2'd3, 1'b0, 1'b0);
      7'd62:   return pivot_term(REG_L32, 2'd3, 1'b0, 1'b1);
      7'd73:   return inverse_term(REG_L32, REG_FD3, REG_TMP3, 1'b1, 1'b1);
      7'd78:   return inverse_entry(REG_TMP3, 2'd2, REG_FO23);
      7'd82:   return inverse_term(REG_L31, REG_FD3, REG_TMP3, 1'b1, 1'b0);
      7'd83:   return inverse_term(REG_L21, REG_FO23, REG_TMP3, 1'b0, 1'b1);
      7'd88:   return inverse_entry(REG_TMP3, 2'd1, REG_FO13);
      7'd91:   return inverse_term(REG_L30, REG_FD3, REG_TMP3, 1'b1, 1'b0);
      7'd92:   return inverse_term(REG_L20, REG_FO23, REG_TMP3, 1'b0, 1'b0);
      7'd93:   return inverse_term(REG_L10, REG_FO13, REG_TMP3, 1'b0, 1'b1);
      7'd98:   return inverse_entry(REG_TMP3, 2'd0, REG_FO03);
      default: return '0;
    endcase
  endfunction

  // Cholesky and inverse on the second unit
  function automatic operation_t cholesky_second(input logic [6:0] at);
    case (at)
      7'd26:   return lower_entry(REG_GO20, 2'd0, REG_L20);
      7'd50:   return numerator_term(REG_L30, REG_L20, 2'd2, REG_GO32, 1'b1, 1'b0);
      7'd51:   return numerator_term(REG_L31, REG_L21, 2'd2, REG_GO32, 1'b0, 1'b1);
      7'd69:   return inverse_term(REG_L10, REG_FD1, REG_TMP1, 1'b1, 1'b1);
      7'd70:   return inverse_term(REG_L21, REG_FD2, REG_TMP2, 1'b1, 1'b1);
      7'd74:   return inverse_entry(REG_TMP1, 2'd0, REG_FO01);
      7'd75:   return inverse_entry(REG_TMP2, 2'd1, REG_FO12);
      7'd79:   return inverse_term(REG_L20, REG_FD2, REG_TMP2, 1'b1, 1'b0);
      7'd80:   return inverse_term(REG_L10, REG_FO12, REG_TMP2, 1'b0, 1'b1);
      7'd85:   return inverse_entry(REG_TMP2, 2'd0, REG_FO02);
      default: return '0;
    endcase
  endfunction

endmodule
