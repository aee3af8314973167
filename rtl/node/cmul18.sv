// -----------------------------------------------------------------------------
// cmul18.sv : pipelined 18x18 complex multiplier
// -----------------------------------------------------------------------------
module cmul18 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [35:0] x_operand,
  input  logic [35:0] y_operand,
  input  logic        partial_enable,
  input  logic        sum_enable,
  input  logic        combine_enable,
  input  logic        combine_conj,
  output logic [73:0] product
);

  // Real products in the order x_re y_re, x_im y_im, x_re y_im, x_im y_re
  logic signed [17:0] x_part [4];
  logic signed [17:0] y_part [4];

  assign x_part[0] = x_operand[17:0];
  assign x_part[1] = x_operand[35:18];
  assign x_part[2] = x_operand[17:0];
  assign x_part[3] = x_operand[35:18];
  assign y_part[0] = y_operand[17:0];
  assign y_part[1] = y_operand[35:18];
  assign y_part[2] = y_operand[35:18];
  assign y_part[3] = y_operand[17:0];

  logic partial_clk;
  logic sum_clk;
  logic combine_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (partial_enable),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  clock_gate u_combine_gate (
    .clk       (clk),
    .enable    (combine_enable),
    .scan_en   (scan_en),
    .gated_clk (combine_clk)
  );

  // Partial products of each 9-bit half of y
  logic signed [26:0] partial_high [4];
  logic signed [26:0] partial_low  [4];
  logic signed [35:0] real_product [4];

  for (genvar p = 0; p < 4; p++) begin : g_product
    logic signed [8:0] y_high;
    logic signed [9:0] y_low;
    logic signed [26:0] high_next;
    logic signed [26:0] low_next;
    logic signed [35:0] sum_next;

    assign y_high    = y_part[p][17:9];
    assign y_low     = {1'b0, y_part[p][8:0]};
    assign high_next = x_part[p] * y_high;
    assign low_next  = x_part[p] * y_low;

    always_ff @(posedge partial_clk) begin
      partial_high[p] <= high_next;
      partial_low[p]  <= low_next;
    end

    // Sum of the halves
    assign sum_next = {partial_high[p], 9'd0} + 36'(partial_low[p]);

    always_ff @(posedge sum_clk) begin
      real_product[p] <= sum_next;
    end
  end

  // Complex combination, with x conjugated on request
  logic signed [36:0] real_part;
  logic signed [36:0] imag_part;

  always_comb begin
    if (combine_conj) begin
      real_part = 37'(real_product[0]) + 37'(real_product[1]);
      imag_part = 37'(real_product[2]) - 37'(real_product[3]);
    end else begin
      real_part = 37'(real_product[0]) - 37'(real_product[1]);
      imag_part = 37'(real_product[2]) + 37'(real_product[3]);
    end
  end

  always_ff @(posedge combine_clk) begin
    product <= {imag_part, real_part};
  end

endmodule
