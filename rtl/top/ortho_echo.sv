// -----------------------------------------------------------------------------
// ortho_echo.sv : Z entry echo onto the broadcast chain
// -----------------------------------------------------------------------------
module ortho_echo
  import svd_config_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Arriving beats, two entries each
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_group,

  // Z beats
  output logic         z_valid,
  output logic [127:0] z_data,
  input  logic         z_ready,

  // Order against the factor beats
  output logic         z_complete,
  input  logic         factor_sent
);

  localparam int SLOTS     = 2 * LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [5:0]               write_count;
  logic [5:0]               read_count;
  logic [4:0]               entry;
  logic [2*SLOTS-1:0][63:0] queue;
  logic [SLOTS-1:0][4:0]    queue_group;
  logic                     available;
  logic                     boundary;
  logic                     load;
  logic                     last_taken;
  logic                     beat_clk;

  // Entry queue of two beats a lane. Beats come 8 / LANES cycles apart and
  // the echo sends one entry a cycle, so the queue overflows only where
  // z_ready is held for several beats or the next group arrives before the
  // previous factor has left, which one group a slot rules out.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_data;
    logic [4:0]   slot_group;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_count[SLOT_BITS:1] == SLOT_BITS'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data  <= in_data;
      slot_group <= in_group;
    end

    assign queue[2*slot+1:2*slot] = slot_data;
    assign queue_group[slot]      = slot_group;
  end

  // Entries written and sent
  assign entry      = read_count[4:0];
  assign available  = write_count != read_count;

  // The next group's entries wait until this group's factor has left
  assign boundary   = entry == 5'd0 && (z_valid || z_complete);
  assign load       = available && !boundary && (!z_valid || z_ready);
  assign last_taken = z_valid && z_ready && z_data[68:64] == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 6'd0;
      read_count  <= 6'd0;
      z_valid     <= 1'b0;
      z_complete  <= 1'b0;
    end else begin
      write_count <= in_valid ? write_count + 6'd2 : write_count;
      read_count  <= load ? read_count + 6'd1 : read_count;
      z_valid     <= load || (z_valid && !z_ready);
      z_complete  <= last_taken || (z_complete && !factor_sent);
    end
  end

  // Z beat register
  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    z_data <= {54'd0, queue_group[entry[SLOT_BITS:1]], entry, queue[entry[SLOT_BITS:0]]};
  end

endmodule
