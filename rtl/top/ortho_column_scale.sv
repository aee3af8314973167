// -----------------------------------------------------------------------------
// ortho_column_scale.sv : column exponents and scaled buffer rows
// -----------------------------------------------------------------------------
module ortho_column_scale (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Arriving beats
  input  logic             in_valid,
  input  logic [127:0]     in_data,
  output logic             odd_beat,
  output logic             last_beat,

  // Column exponents of the last complete group
  output logic [3:0][3:0]  exponent,

  // Buffer row to scale
  input  logic [255:0]     row,
  output logic [3:0][35:0] scaled
);

  logic [3:0]       beat;
  logic [1:0][30:0] magnitude;
  logic [3:0][30:0] largest;
  logic             capture;

  // Beat counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat    <= 4'd0;
      capture <= 1'b0;
    end else begin
      beat    <= in_valid ? beat + 4'd1 : beat;
      capture <= last_beat;
    end
  end

  assign odd_beat  = beat[0];
  assign last_beat = in_valid && beat == 4'd15;

  // Magnitude code of each entry, -x-1 for negative parts
  for (genvar entry = 0; entry < 2; entry++) begin : g_magnitude
    logic [31:0] real_part;
    logic [31:0] imag_part;

    assign real_part        = in_data[64*entry+31:64*entry];
    assign imag_part        = in_data[64*entry+63:64*entry+32];
    assign magnitude[entry] = (real_part[30:0] ^ {31{real_part[31]}}) | (imag_part[30:0] ^ {31{imag_part[31]}});
  end

  // Running maxima kept as the OR of the codes, which has the same bit length
  for (genvar half = 0; half < 2; half++) begin : g_largest
    logic             half_clk;
    logic [1:0][30:0] half_largest;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && beat[0] == 1'(half)),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (beat[3:1] == 3'd0) begin
          half_largest[entry] <= magnitude[entry];
        end else begin
          half_largest[entry] <= half_largest[entry] | magnitude[entry];
        end
      end
    end

    assign largest[2*half+1:2*half] = half_largest;
  end

  // Column exponents
  for (genvar column = 0; column < 4; column++) begin : g_exponent
    logic [3:0] length;

    always_comb begin
      length = 4'd0;
      for (int bit_index = 17; bit_index < 31; bit_index++) begin
        if (largest[column][bit_index]) begin
          length = 4'(bit_index - 16);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        exponent[column] <= length;
      end
    end
  end

  // Scaled entries
  for (genvar column = 0; column < 4; column++) begin : g_scaled
    logic signed [31:0] real_part;
    logic signed [31:0] imag_part;
    logic [17:0]        real_shifted;
    logic [17:0]        imag_shifted;

    assign real_part    = row[64*column+31:64*column];
    assign imag_part    = row[64*column+63:64*column+32];
    assign real_shifted = 18'(real_part >>> exponent[column]);
    assign imag_shifted = 18'(imag_part >>> exponent[column]);

    always_ff @(posedge clk) begin
      scaled[column] <= {imag_shifted, real_shifted};
    end
  end

endmodule
