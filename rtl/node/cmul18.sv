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

  // Partial products of four slices of y. Slices of five bits keep each
  // product tree at six rows, and the sum of the slices takes the next stage.
  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = 5;
  localparam int TOP_WIDTH   = 18 - SLICE_WIDTH * (SLICES - 1);

  logic signed [35:0] real_product [4];

  for (genvar p = 0; p < 4; p++) begin : g_product
    logic signed [35:0] weighted [SLICES];
    logic signed [35:0] sum_next;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int WIDTH = (s < SLICES - 1) ? 18 + SLICE_WIDTH : 18 + TOP_WIDTH;

      logic signed [SLICE_WIDTH:0] y_slice;
      logic signed [WIDTH-1:0]     partial_next;
      logic signed [WIDTH-1:0]     partial;

      // Lower slices are unsigned, the top slice carries the sign of y
      if (s < SLICES - 1) begin : g_lower
        assign y_slice = {1'b0, y_part[p][SLICE_WIDTH*s +: SLICE_WIDTH]};
      end else begin : g_top
        assign y_slice = {{(SLICE_WIDTH + 1 - TOP_WIDTH){y_part[p][17]}}, y_part[p][17 -: TOP_WIDTH]};
      end

      assign partial_next = WIDTH'(x_part[p] * y_slice);

      always_ff @(posedge partial_clk) begin
        partial <= partial_next;
      end

      assign weighted[s] = 36'(partial) <<< (SLICE_WIDTH * s);
    end

    // Sum of the slices
    assign sum_next = weighted[0] + weighted[1] + weighted[2] + weighted[3];

    always_ff @(posedge sum_clk) begin
      real_product[p] <= sum_next;
    end
  end

  // Complex combination. Phase B delivers x already conjugated, so the
  // combination is fixed and needs no select.
  logic signed [36:0] real_part;
  logic signed [36:0] imag_part;

  assign real_part = 37'(real_product[0]) - 37'(real_product[1]);
  assign imag_part = 37'(real_product[2]) + 37'(real_product[3]);

  always_ff @(posedge combine_clk) begin
    product <= {imag_part, real_part};
  end

endmodule
