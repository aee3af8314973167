// -----------------------------------------------------------------------------
// node_channel_store.sv : ping-pong channel banks
// -----------------------------------------------------------------------------
module node_channel_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   node_index,

  // Broadcast input register
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [110:0] beat_data,

  // Bank swap and reads of the active bank
  input  logic         swap_apply,
  input  logic         read,
  input  logic [7:0]   read_address,

  // Loaded row half
  output logic         load_valid,
  output logic [2:0]   load_index,
  output logic [51:0]  load_low,
  output logic [47:0]  load_high
);

  // Rows of this node's four antennas
  logic own_beat;

  assign own_beat = beat_valid & (beat_kind == 2'd3) & (beat_data[104:102] == node_index);

  // Write pipeline into the idle bank
  logic        active_bank;
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [51:0] write_low;
  logic [51:0] write_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else if (swap_apply) begin
      active_bank <= ~active_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= own_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (own_beat) begin
      write_bank    <= ~active_bank;
      write_address <= {beat_data[109:105], beat_data[101:100], beat_data[110]};
      write_low     <= {beat_data[99:96], beat_data[47:0]};
      write_high    <= {beat_data[99:96], beat_data[95:48]};
    end
  end

  // Read tags follow the macro and its output register
  logic       read_pending;
  logic       read_bank;
  logic [2:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      load_valid   <= 1'b0;
    end else begin
      read_pending <= read;
      load_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_bank  <= active_bank;
    read_index <= read_address[2:0];
    load_index <= read_index;
  end

  // Port controls, bank b in SRAMs 2b and 2b+1
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [1:0] bank_enable;
  logic [7:0] bank_address [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank]   = write_valid & (write_bank == 1'(bank));
    assign bank_read[bank]    = read & (active_bank == 1'(bank));
    assign bank_enable[bank]  = bank_write[bank] | bank_read[bank];
    assign bank_address[bank] = bank_write[bank] ? write_address : read_address;
  end

  // Macros
  logic [63:0] read_data [4];

  sram_256x64 u_chan_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({12'd0, write_low}),
    .read_data  (read_data[0])
  );

  sram_256x64 u_chan_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({12'd0, write_high}),
    .read_data  (read_data[1])
  );

  sram_256x64 u_chan_ram_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({12'd0, write_low}),
    .read_data  (read_data[2])
  );

  sram_256x64 u_chan_ram_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({12'd0, write_high}),
    .read_data  (read_data[3])
  );

  // Output registers of the bank that was read
  logic [51:0] captured_low [2];
  logic [47:0] captured_high [2];
  logic        captured_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    logic capture_enable;
    logic capture_clk;
    logic [99:0] words;

    assign capture_enable = read_pending & (read_bank == 1'(bank));

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      words <= {read_data[2*bank + 1][47:0], read_data[2*bank][51:0]};
    end

    assign captured_low[bank]  = words[51:0];
    assign captured_high[bank] = words[99:52];
  end

  always_ff @(posedge clk) begin
    captured_bank <= read_bank;
  end

  assign load_low  = captured_low[captured_bank];
  assign load_high = captured_high[captured_bank];

endmodule
