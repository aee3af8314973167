// -----------------------------------------------------------------------------
// ortho_operand_select.sv : operand multiplexers of one CMAC
// -----------------------------------------------------------------------------
module ortho_operand_select
  import ortho_pkg::*;
#(
  // Register numbers that the schedule gives this unit as operands
  parameter logic [35:0] USED_A = '1,
  parameter logic [35:0] USED_B = '1
) (
  input  logic [5:0]       select_a,
  input  logic [5:0]       select_b,
  input  logic             clip_a,
  input  logic [3:0][35:0] scaled,
  input  logic [5:0][35:0] gram,
  input  logic [5:0][35:0] lower,
  input  logic [2:0][35:0] temporary,
  input  logic [5:0][35:0] inverse,
  input  logic [3:0][15:0] root,
  input  logic [3:1][15:0] diagonal,
  output logic [35:0]      operand_a,
  output logic [35:0]      operand_b
);

  logic [35:0] selected_a;

  // Operand a
  always_comb begin
    case (select_a)
      REG_ZS0:  selected_a = USED_A[REG_ZS0] ? scaled[0] : 36'd0;
      REG_ZS1:  selected_a = USED_A[REG_ZS1] ? scaled[1] : 36'd0;
      REG_ZS2:  selected_a = USED_A[REG_ZS2] ? scaled[2] : 36'd0;
      REG_ZS3:  selected_a = USED_A[REG_ZS3] ? scaled[3] : 36'd0;
      REG_GO10: selected_a = USED_A[REG_GO10] ? gram[0] : 36'd0;
      REG_GO20: selected_a = USED_A[REG_GO20] ? gram[1] : 36'd0;
      REG_GO30: selected_a = USED_A[REG_GO30] ? gram[2] : 36'd0;
      REG_GO21: selected_a = USED_A[REG_GO21] ? gram[3] : 36'd0;
      REG_GO31: selected_a = USED_A[REG_GO31] ? gram[4] : 36'd0;
      REG_GO32: selected_a = USED_A[REG_GO32] ? gram[5] : 36'd0;
      REG_L10:  selected_a = USED_A[REG_L10] ? lower[0] : 36'd0;
      REG_L20:  selected_a = USED_A[REG_L20] ? lower[1] : 36'd0;
      REG_L30:  selected_a = USED_A[REG_L30] ? lower[2] : 36'd0;
      REG_L21:  selected_a = USED_A[REG_L21] ? lower[3] : 36'd0;
      REG_L31:  selected_a = USED_A[REG_L31] ? lower[4] : 36'd0;
      REG_L32:  selected_a = USED_A[REG_L32] ? lower[5] : 36'd0;
      REG_TMP1: selected_a = USED_A[REG_TMP1] ? temporary[0] : 36'd0;
      REG_TMP2: selected_a = USED_A[REG_TMP2] ? temporary[1] : 36'd0;
      REG_TMP3: selected_a = USED_A[REG_TMP3] ? temporary[2] : 36'd0;
      default:  selected_a = 36'd0;
    endcase
  end

  // The conjugate of a Gram entry is saturated before use, so an imaginary
  // part of -2^17 is raised by one ahead of the conjugating product.
  always_comb begin
    operand_a = selected_a;
    if (clip_a && selected_a[35:18] == 18'h20000) begin
      operand_a[35:18] = 18'h20001;
    end
  end

  // Operand b
  always_comb begin
    case (select_b)
      REG_ZS0:  operand_b = USED_B[REG_ZS0] ? scaled[0] : 36'd0;
      REG_ZS1:  operand_b = USED_B[REG_ZS1] ? scaled[1] : 36'd0;
      REG_ZS2:  operand_b = USED_B[REG_ZS2] ? scaled[2] : 36'd0;
      REG_ZS3:  operand_b = USED_B[REG_ZS3] ? scaled[3] : 36'd0;
      REG_L10:  operand_b = USED_B[REG_L10] ? lower[0] : 36'd0;
      REG_L20:  operand_b = USED_B[REG_L20] ? lower[1] : 36'd0;
      REG_L30:  operand_b = USED_B[REG_L30] ? lower[2] : 36'd0;
      REG_L21:  operand_b = USED_B[REG_L21] ? lower[3] : 36'd0;
      REG_L31:  operand_b = USED_B[REG_L31] ? lower[4] : 36'd0;
      REG_L32:  operand_b = USED_B[REG_L32] ? lower[5] : 36'd0;
      REG_FO01: operand_b = USED_B[REG_FO01] ? inverse[0] : 36'd0;
      REG_FO02: operand_b = USED_B[REG_FO02] ? inverse[1] : 36'd0;
      REG_FO03: operand_b = USED_B[REG_FO03] ? inverse[2] : 36'd0;
      REG_FO12: operand_b = USED_B[REG_FO12] ? inverse[3] : 36'd0;
      REG_FO13: operand_b = USED_B[REG_FO13] ? inverse[4] : 36'd0;
      REG_FO23: operand_b = USED_B[REG_FO23] ? inverse[5] : 36'd0;
      REG_RM0:  operand_b = USED_B[REG_RM0] ? {20'd0, root[0]} : 36'd0;
      REG_RM1:  operand_b = USED_B[REG_RM1] ? {20'd0, root[1]} : 36'd0;
      REG_RM2:  operand_b = USED_B[REG_RM2] ? {20'd0, root[2]} : 36'd0;
      REG_RM3:  operand_b = USED_B[REG_RM3] ? {20'd0, root[3]} : 36'd0;
      REG_FD1:  operand_b = USED_B[REG_FD1] ? {20'd0, diagonal[1]} : 36'd0;
      REG_FD2:  operand_b = USED_B[REG_FD2] ? {20'd0, diagonal[2]} : 36'd0;
      REG_FD3:  operand_b = USED_B[REG_FD3] ? {20'd0, diagonal[3]} : 36'd0;
      default:  operand_b = 36'd0;
    endcase
  end

endmodule
