// -----------------------------------------------------------------------------
// ortho_operand_select.sv : operand multiplexers of the CMAC
// -----------------------------------------------------------------------------
module ortho_operand_select
  import ortho_pkg::*;
(
  input  logic [5:0]       select_a,
  input  logic [5:0]       select_b,
  input  logic             clip_a,
  input  logic [3:0][35:0] scaled,
  input  logic [5:0][35:0] gram,
  input  logic [5:0][35:0] lower,
  input  logic [5:3][35:0] inverse,
  input  logic [2:0][15:0] root,
  input  logic [3:1][15:0] diagonal,
  output logic [35:0]      operand_a,
  output logic [35:0]      operand_b
);

  logic [35:0] selected_a;

  // Operand a, only the sources that the schedule uses
  always_comb begin
    case (select_a)
      REG_ZS0:  selected_a = scaled[0];
      REG_ZS1:  selected_a = scaled[1];
      REG_ZS2:  selected_a = scaled[2];
      REG_GO10: selected_a = gram[0];
      REG_GO20: selected_a = gram[1];
      REG_GO30: selected_a = gram[2];
      REG_GO21: selected_a = gram[3];
      REG_GO31: selected_a = gram[4];
      REG_GO32: selected_a = gram[5];
      REG_L10:  selected_a = lower[0];
      REG_L20:  selected_a = lower[1];
      REG_L30:  selected_a = lower[2];
      REG_L21:  selected_a = lower[3];
      REG_L31:  selected_a = lower[4];
      REG_L32:  selected_a = lower[5];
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
      REG_ZS1:  operand_b = scaled[1];
      REG_ZS2:  operand_b = scaled[2];
      REG_ZS3:  operand_b = scaled[3];
      REG_L10:  operand_b = lower[0];
      REG_L20:  operand_b = lower[1];
      REG_L30:  operand_b = lower[2];
      REG_L21:  operand_b = lower[3];
      REG_L31:  operand_b = lower[4];
      REG_L32:  operand_b = lower[5];
      REG_FO12: operand_b = inverse[3];
      REG_FO13: operand_b = inverse[4];
      REG_FO23: operand_b = inverse[5];
      REG_RM0:  operand_b = {20'd0, root[0]};
      REG_RM1:  operand_b = {20'd0, root[1]};
      REG_RM2:  operand_b = {20'd0, root[2]};
      REG_FD1:  operand_b = {20'd0, diagonal[1]};
      REG_FD2:  operand_b = {20'd0, diagonal[2]};
      REG_FD3:  operand_b = {20'd0, diagonal[3]};
      default:  operand_b = 36'd0;
    endcase
  end

endmodule
