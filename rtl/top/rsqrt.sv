// -----------------------------------------------------------------------------
// rsqrt.sv : pivot test and reciprocal square root
// -----------------------------------------------------------------------------
module rsqrt (
  input  logic        clk,
  input  logic        rst_n,

  // Pivot in Q0.34 without its seven lowest bits
  input  logic        start,
  input  logic [1:0]  start_column,
  input  logic [33:0] pivot,

  // Pivot test and shift, in the cycle of the start
  output logic        classify_valid,
  output logic [1:0]  classify_column,
  output logic        classify_deficient,
  output logic [2:0]  classify_shift,

  // Root, zero for a deficient column, to be registered by the user
  output logic        root_valid,
  output logic [1:0]  root_column,
  output logic [15:0] root
);

  logic        deficient;
  logic [2:0]  shift;
  logic        pivot_valid;
  logic [1:0]  pivot_column;
  logic        pivot_deficient;
  logic [2:0]  pivot_shift;
  logic [26:0] pivot_bits;

  logic [16:0] normalized;
  logic [15:0] table_seed;
  logic [16:0] table_square;
  logic        lookup_valid;
  logic [1:0]  lookup_column;
  logic        lookup_deficient;
  logic [16:0] lookup_normalized;
  logic [15:0] lookup_seed;
  logic [16:0] lookup_square;

  logic [16:0] multiplier_x;
  logic [16:0] multiplier_y;
  logic        partial_first;
  logic        partial_second;
  logic [1:0]  partial_column;
  logic        partial_deficient;
  logic [15:0] partial_seed;
  logic [24:0] partial_high;
  logic [25:0] partial_low;

  logic [33:0] product;
  logic [32:0] seed_triple;
  logic [32:0] newton;
  logic        step_valid;
  logic [1:0]  step_column;
  logic        step_deficient;
  logic [15:0] step_seed;
  logic [16:0] step_value;

  // Pivot test
  assign deficient = pivot[33] | (pivot[32:15] == 18'd0);

  always_comb begin
    if (pivot[26:25] != 2'd0) begin
      shift = 3'd0;
    end else if (pivot[24:23] != 2'd0) begin
      shift = 3'd1;
    end else if (pivot[22:21] != 2'd0) begin
      shift = 3'd2;
    end else if (pivot[20:19] != 2'd0) begin
      shift = 3'd3;
    end else if (pivot[18:17] != 2'd0) begin
      shift = 3'd4;
    end else begin
      shift = 3'd5;
    end
  end

  assign classify_valid     = start;
  assign classify_column    = start_column;
  assign classify_deficient = deficient;
  assign classify_shift     = deficient ? 3'd0 : shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      pivot_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    pivot_column    <= start_column;
    pivot_deficient <= deficient;
    pivot_shift     <= classify_shift;
    pivot_bits      <= pivot[26:0];
  end

  // Normalize and look up the seed
  always_comb begin
    case (pivot_shift)
      3'd0:    normalized = pivot_bits[26:10];
      3'd1:    normalized = pivot_bits[24:8];
      3'd2:    normalized = pivot_bits[22:6];
      3'd3:    normalized = pivot_bits[20:4];
      3'd4:    normalized = pivot_bits[18:2];
      default: normalized = pivot_bits[16:0];
    endcase
  end

  rsqrt_table u_table (
    .index       (normalized[16:10]),
    .seed        (table_seed),
    .seed_square (table_square)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pivot_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_column     <= pivot_column;
    lookup_deficient  <= pivot_deficient;
    lookup_normalized <= normalized;
    lookup_seed       <= table_seed;
    lookup_square     <= table_square;
  end

  // Shared multiplier, first dm x a, then seed x b
  assign multiplier_x = step_valid ? {1'b0, step_seed} : lookup_normalized;
  assign multiplier_y = step_valid ? step_value : lookup_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_first  <= 1'b0;
      partial_second <= 1'b0;
    end else begin
      partial_first  <= lookup_valid;
      partial_second <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_column    <= step_valid ? step_column : lookup_column;
    partial_deficient <= step_valid ? step_deficient : lookup_deficient;
    partial_seed      <= step_valid ? step_seed : lookup_seed;
    partial_high      <= multiplier_x[16:9] * multiplier_y;
    partial_low       <= multiplier_x[8:0] * multiplier_y;
  end

  // Partial product sums, the root as seed x 3 x 2^15 less seed x b
  assign product     = {partial_high, 9'd0} + {8'd0, partial_low};
  assign seed_triple = {1'b0, partial_seed, 16'd0} + {2'd0, partial_seed, 15'd0};
  assign newton      = seed_triple + ~{partial_high[23:0], 9'd0} + ~{7'd0, partial_low} + 33'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= partial_first;
    end
  end

  always_ff @(posedge clk) begin
    step_column    <= partial_column;
    step_deficient <= partial_deficient;
    step_seed      <= partial_seed;
    step_value     <= 17'(product >> 17);
  end

  assign root_valid  = partial_second;
  assign root_column = partial_column;
  assign root        = partial_deficient ? 16'd0 : 16'(newton >> 16);

endmodule
