// -----------------------------------------------------------------------------
// channel_slice.sv : channel input register, FIFO and slot bookkeeping
// -----------------------------------------------------------------------------
module channel_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,
  input  logic         scan_en,

  // Channel input port
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [127:0] chan_data,

  // Beats towards the broadcast register
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_take,

  // Slot state
  input  logic         swap_sent,
  output logic         slot_loaded,

  // Reference exponent lookup
  input  logic [4:0]   lookup_group,
  input  logic         lookup_swap,
  output logic [3:0]   lookup_exponent
);

  localparam int SLOT_BEATS = 2048;
  localparam int SWAP_GUARD = 33;
  localparam int DEPTH      = 4;

  logic         ready_q;
  logic         accept;
  logic         input_valid;
  logic [127:0] input_data;
  logic [3:0]   input_exponent;
  logic [4:0]   input_group;
  logic [11:0]  input_count;
  logic         input_full;
  logic         full_next;
  logic         count_last;
  logic [2:0]   queued;
  logic [5:0]   guard_count;
  logic [5:0]   guard_next;
  logic         space_next;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fifo_count;
  logic         fifo_empty;
  logic [127:0] fifo_entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]   loading_max [32];
  logic [3:0]   active_max [32];
  logic         active_clk;

  // Handshake
  assign chan_ready = ready_q & sync_rst_n;
  assign accept     = chan_valid & chan_ready;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Loaded in every cycle, so chan_valid does not fan out to the data bits
  always_ff @(posedge clk) begin
    input_data <= chan_data;
  end

  assign input_exponent = input_data[99:96];
  assign input_group    = input_data[109:105];

  // Slot beat count
  assign input_full = input_count[11];
  assign full_next  = input_full | (accept & count_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count <= '0;
      count_last  <= 1'b0;
    end else if (swap_sent) begin
      input_count <= '0;
      count_last  <= 1'b0;
    end else if (accept) begin
      input_count <= input_count + 12'd1;
      count_last  <= input_count == 12'(SLOT_BEATS - 2);
    end
  end

  // Guard after the activating swap
  // The count starts as the swap is issued, a cycle before it stands in the
  // broadcast register, so it runs to 33.
  always_comb begin
    guard_next = guard_count;
    if (swap_sent) begin
      guard_next = 6'(SWAP_GUARD);
    end else if (guard_count != '0) begin
      guard_next = guard_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else begin
      guard_count <= guard_next;
    end
  end

  // Ready for the next cycle
  // Without counting pops, the FIFO still has room for a beat accepted next
  // cycle, so ready can come from a register.
  assign queued     = fifo_count + {2'b00, input_valid};
  assign space_next = accept ? (queued <= 3'd2) : (queued <= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= space_next & ~full_next & (guard_next == '0);
    end
  end

  // FIFO storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid && write_pointer == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [127:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= input_data;
    end

    assign fifo_entry[entry] = word;
  end

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (beat_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, input_valid} - {2'b00, beat_take};
    end
  end

  assign fifo_empty = fifo_count == '0;
  assign beat_valid = ~fifo_empty;
  assign beat_data  = fifo_entry[read_pointer];

  // Slot loaded once every beat has left for the broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded <= 1'b0;
    end else begin
      slot_loaded <= input_full & ~input_valid & fifo_empty & ~swap_sent;
    end
  end

  // Largest exponent per group of the loading slot
  for (genvar group = 0; group < 32; group++) begin : g_loading
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loading_max[group] <= '0;
      end else if (swap_sent) begin
        loading_max[group] <= '0;
      end else if (input_valid && input_group == 5'(group) && input_exponent > loading_max[group]) begin
        loading_max[group] <= input_exponent;
      end
    end
  end

  // Active slot exponents, copied on the swap
  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (swap_sent),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int group = 0; group < 32; group++) begin
      active_max[group] <= loading_max[group];
    end
  end

  // Lookup for the start command
  assign lookup_exponent = lookup_swap ? loading_max[0] : active_max[lookup_group];

endmodule
