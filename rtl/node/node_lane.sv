// -----------------------------------------------------------------------------
// node_lane.sv : complex multiply-accumulate lane
// -----------------------------------------------------------------------------
module node_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [35:0] x_operand,
  input  logic [35:0] y_operand,
  input  logic [5:1]  stage_valid,
  input  logic [4:0]  term_shift,
  input  logic        accumulate_first,
  output logic [79:0] accumulator,
  output logic [35:0] y_value,
  output logic [63:0] partial_value
);

  logic [73:0] product;

  cmul18 u_cmul18 (
    .clk            (clk),
    .scan_en        (scan_en),
    .x_operand      (x_operand),
    .y_operand      (y_operand),
    .partial_enable (stage_valid[1]),
    .sum_enable     (stage_valid[2]),
    .combine_enable (stage_valid[3]),
    .product        (product)
  );

  logic shift_clk;
  logic accumulate_clk;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (stage_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  // Exponent alignment of phase B terms
  logic signed [36:0] product_real;
  logic signed [36:0] product_imag;
  logic signed [36:0] term_real;
  logic signed [36:0] term_imag;

  assign product_real = product[36:0];
  assign product_imag = product[73:37];

  always_ff @(posedge shift_clk) begin
    term_real <= product_real >>> term_shift;
    term_imag <= product_imag >>> term_shift;
  end

  // Accumulate
  logic signed [39:0] sum_real;
  logic signed [39:0] sum_imag;

  assign sum_real = accumulate_first ? 40'(term_real) : 40'(term_real) + $signed(accumulator[39:0]);
  assign sum_imag = accumulate_first ? 40'(term_imag) : 40'(term_imag) + $signed(accumulator[79:40]);

  always_ff @(posedge accumulate_clk) begin
    accumulator <= {sum_imag, sum_real};
  end

  // Chain results of phases A and B
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [39:0] total;
    logic signed [39:0] rounded;

    assign total   = accumulator[40*part +: 40];
    assign rounded = (total + 40'sd4096) >>> 13;

    // Saturation where the dropped bits differ from the sign
    always_comb begin
      if (rounded[39:17] != {23{rounded[39]}}) begin
        y_value[18*part +: 18] = rounded[39] ? 18'h20000 : 18'h1FFFF;
      end else begin
        y_value[18*part +: 18] = rounded[17:0];
      end
    end

    always_comb begin
      if (total[39:31] != {9{total[39]}}) begin
        partial_value[32*part +: 32] = total[39] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else begin
        partial_value[32*part +: 32] = total[31:0];
      end
    end
  end

endmodule
