// -----------------------------------------------------------------------------
// node_result_store.sv : summed-result buffer and factor slots
// -----------------------------------------------------------------------------
module node_result_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Broadcast input register
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [1:0]   beat_index,
  input  logic [119:0] beat_fields,

  // Phase C reads
  input  logic         read,
  input  logic [4:0]   read_entry,
  input  logic         read_advance,

  // Slot at the read pointer
  output logic [63:0]  z_word,
  output logic [17:0]  f00,
  output logic [17:0]  f11,
  output logic [17:0]  f22,
  output logic [17:0]  f33,
  output logic [35:0]  f01,
  output logic [35:0]  f02,
  output logic [35:0]  f03,
  output logic [35:0]  f12,
  output logic [35:0]  f13,
  output logic [35:0]  f23,
  output logic [15:0]  column_exponents,
  output logic [4:0]   writeback_shift,
  output logic [3:0]   deficient_mask,
  output logic [2:0]   restart_offset
);

  logic z_beat;
  logic factor_beat;
  logic last_factor_beat;

  assign z_beat           = beat_valid & (beat_kind == 2'd1);
  assign factor_beat      = beat_valid & (beat_kind == 2'd2);
  assign last_factor_beat = factor_beat & (beat_index == 2'd2);

  // Slot pointers
  logic [1:0] write_slot;
  logic [1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
    end else if (last_factor_beat) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
    end else if (read_advance) begin
      read_slot <= read_slot + 2'd1;
    end
  end

  // Z write pipeline
  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= z_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (z_beat) begin
      write_address <= {write_slot, beat_fields[68:64]};
      write_data    <= beat_fields[63:0];
    end
  end

  // Summed-result buffer
  logic [63:0] read_data;
  logic        read_pending;
  logic        capture_clk;

  regfile_128x64 u_result_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_address  ({read_slot, read_entry}),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    z_word <= read_data;
  end

  // Factor slots, one gated register per slot and beat
  logic [119:0] factor_beat0 [4];
  logic [115:0] factor_beat1 [4];
  logic [79:0]  factor_beat2 [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [2:0] load_enable;
    logic [2:0] load_clk;
    logic [119:0] beat0;
    logic [115:0] beat1;
    logic [79:0]  beat2;

    for (genvar index = 0; index < 3; index++) begin : g_beat
      assign load_enable[index] = factor_beat & (write_slot == 2'(slot))
                                & (beat_index == 2'(index));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load_enable[index]),
        .scan_en   (scan_en),
        .gated_clk (load_clk[index])
      );
    end

    always_ff @(posedge load_clk[0]) begin
      beat0 <= beat_fields;
    end

    always_ff @(posedge load_clk[1]) begin
      beat1 <= beat_fields[115:0];
    end

    always_ff @(posedge load_clk[2]) begin
      beat2 <= beat_fields[79:0];
    end

    assign factor_beat0[slot] = beat0;
    assign factor_beat1[slot] = beat1;
    assign factor_beat2[slot] = beat2;
  end

  // Fields of the slot at the read pointer
  logic [119:0] beat0_pick;
  logic [115:0] beat1_pick;
  logic [79:0]  beat2_pick;

  assign beat0_pick = factor_beat0[read_slot];
  assign beat1_pick = factor_beat1[read_slot];
  assign beat2_pick = factor_beat2[read_slot];

  assign f00              = beat0_pick[17:0];
  assign f11              = beat0_pick[35:18];
  assign f22              = beat0_pick[53:36];
  assign f33              = beat0_pick[71:54];
  assign f01              = beat0_pick[107:72];
  assign deficient_mask   = beat0_pick[111:108];
  assign writeback_shift  = beat0_pick[116:112];
  assign restart_offset   = beat0_pick[119:117];
  assign f02              = beat1_pick[35:0];
  assign f03              = beat1_pick[71:36];
  assign f12              = beat1_pick[107:72];
  assign f13              = beat2_pick[35:0];
  assign f23              = beat2_pick[71:36];
  assign column_exponents = {beat2_pick[79:72], beat1_pick[115:108]};

endmodule
