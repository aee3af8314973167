// -----------------------------------------------------------------------------
// node_reduce_beat.sv : own partial or basis beat for the adder
// -----------------------------------------------------------------------------
module node_reduce_beat (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Phase B entries 2b and 2b+1
  input  logic         partial_low_valid,
  input  logic         partial_high_valid,
  input  logic [63:0]  partial_low,
  input  logic [63:0]  partial_high,

  // Basis rows of the readout
  input  logic         readout_valid,
  input  logic [127:0] readout_data,

  // Own beat
  output logic         own_valid,
  output logic         own_kind,
  output logic [127:0] own_data
);

  // The beat is complete with its upper entry
  logic        low_enable;
  logic        high_enable;
  logic        beat_done;
  logic [63:0] low_data;
  logic [63:0] high_data;

  assign low_enable  = partial_low_valid | readout_valid;
  assign high_enable = partial_high_valid | readout_valid;
  assign beat_done   = high_enable;
  assign low_data    = readout_valid ? readout_data[63:0] : partial_low;
  assign high_data   = readout_valid ? readout_data[127:64] : partial_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done) begin
      own_kind <= readout_valid;
    end
  end

  logic low_clk;
  logic high_clk;

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_enable),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_enable),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  logic [63:0] own_low;
  logic [63:0] own_high;

  always_ff @(posedge low_clk) begin
    own_low <= low_data;
  end

  always_ff @(posedge high_clk) begin
    own_high <= high_data;
  end

  assign own_data = {own_high, own_low};

endmodule
