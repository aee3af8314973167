// -----------------------------------------------------------------------------
// ortho_factor_output.sv : three factor beats of a group
// -----------------------------------------------------------------------------
module ortho_factor_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Configuration applied: every group starts again from offset 0
  input  logic             restart_clear,

  // Factor complete and Z beats sent
  input  logic             done,
  input  logic             z_complete,
  output logic             factor_sent,

  // Factor fields
  input  logic [4:0]       group,
  input  logic [3:0][15:0] diagonal,
  input  logic [5:0][35:0] inverse,
  input  logic [3:0]       deficient,
  input  logic [4:0]       write_shift,
  input  logic [3:0][3:0]  exponent,

  // Factor beats
  output logic             factor_valid,
  output logic [127:0]     factor_data,
  input  logic             factor_ready,
  output logic             deficient_pulse
);

  logic         computed;
  logic [1:0]   beat_index;
  logic         start;
  logic         taken;
  logic [1:0]   next_index;
  logic [127:0] beat [3];
  logic         beat_clk;
  logic [2:0]   restart_offset [32];

  // Restart offset of each group. A factor with a deficient column moves its
  // group's offset on by one when it is computed, and carries the new value,
  // so that a column which fails again restarts from another unit vector.
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      restart_offset <= '{default: 3'd0};
    end else if (done && deficient != 4'd0) begin
      restart_offset[group] <= restart_offset[group] + 3'd1;
    end
  end

  // Beat fields
  assign beat[0] = {2'd0, group, 1'b0, restart_offset[group], write_shift, deficient, inverse[0], 2'd0, diagonal[3], 2'd0, diagonal[2], 2'd0, diagonal[1], 2'd0, diagonal[0]};
  assign beat[1] = {2'd1, group, 5'd0, exponent[1], exponent[0], inverse[3], inverse[2], inverse[1]};
  assign beat[2] = {2'd2, group, 41'd0, exponent[3], exponent[2], inverse[5], inverse[4]};

  // Handshake
  assign start       = computed && z_complete && !factor_valid;
  assign taken       = factor_valid && factor_ready;
  assign factor_sent = taken && beat_index == 2'd2;
  assign next_index  = start ? 2'd0 : beat_index + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computed        <= 1'b0;
      factor_valid    <= 1'b0;
      beat_index      <= 2'd0;
      deficient_pulse <= 1'b0;
    end else begin
      computed        <= done || (computed && !factor_sent);
      factor_valid    <= start || (factor_valid && !factor_sent);
      beat_index      <= (start || taken) ? next_index : beat_index;
      deficient_pulse <= done && deficient != 4'd0;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (start || taken),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    factor_data <= beat[next_index];
  end

endmodule
