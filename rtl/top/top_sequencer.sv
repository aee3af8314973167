// -----------------------------------------------------------------------------
// top_sequencer.sv : group-iteration command scheduler
// -----------------------------------------------------------------------------
module top_sequencer #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic        enable,
  input  logic        apply,
  input  logic [5:0]  groups,
  input  logic [3:0]  iters,
  output logic        idle,

  // Channel slot
  input  logic        slot_loaded,
  output logic [4:0]  lookup_group,
  output logic        lookup_swap,
  input  logic [3:0]  lookup_exponent,

  // Progress events
  input  logic        factor_sent,
  input  logic        basis_push,
  input  logic        basis_pop,

  // Command issue
  output logic        command_valid,
  output logic [23:0] command_data,
  output logic        swap_sent,
  output logic        ab_issue,
  output logic [4:0]  ab_issue_group,
  output logic        read_issue,
  output logic [4:0]  read_issue_group
);

  localparam int SLOT        = 384 / LANES;
  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_BEATS  = 16;
  localparam int BASIS_BEATS = 8;

  // Slot timer
  logic [8:0]  timer;
  logic        timer_done;

  // Groups between phase B and phase C, in issue order
  logic [4:0]  queue_group [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_c;
  logic [2:0]  held;
  logic [2:0]  factors_held;

  // Pass position
  logic        has_active;
  logic [4:0]  next_group;
  logic [3:0]  next_pass;
  logic        cold_active;
  logic        cold_next;

  // Readouts
  logic [31:0] read_pending;
  logic [4:0]  read_next;
  logic [4:0]  fifo_committed;
  logic [4:0]  read_in_flight;

  // Candidate decision
  logic [4:0]  head_group;
  logic        head_last;
  logic        head_blocked;
  logic        c_ok;
  logic        active_open;
  logic [4:0]  pick_group;
  logic        open_next;
  logic [3:0]  pass_next;
  logic        apply_void;
  logic        pick_swap;
  logic        pick_cold;
  logic        pick_last;
  logic [2:0]  held_after_c;
  logic [1:0]  entry_offset [QUEUE_DEPTH];
  logic        group_busy;
  logic        ab_ok;
  logic        read_from_c;
  logic        read_ok;

  logic        candidate_valid;
  logic        candidate_ab;
  logic [4:0]  candidate_ab_group;
  logic [3:0]  candidate_exponent;
  logic        candidate_cold;
  logic        candidate_swap;
  logic        candidate_ab_last;
  logic        candidate_c;
  logic [4:0]  candidate_c_group;
  logic        candidate_c_last;
  logic        candidate_read;
  logic [4:0]  candidate_read_group;

  logic        issue;
  logic [5:0]  group_after;
  logic [5:0]  read_after;
  logic [31:0] pending_set;
  logic [31:0] pending_clear;

  // Slot timer
  assign timer_done = timer == '0;
  assign issue      = timer_done & candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (issue) begin
      timer <= 9'(SLOT - 1);
    end else if (!timer_done) begin
      timer <= timer - 9'd1;
    end
  end

  // Phase C candidate
  assign held       = queue_write - queue_c;
  assign head_group = queue_group[queue_c[1:0]];
  assign head_last  = queue_last[queue_c[1:0]];
  assign c_ok       = (factors_held != '0 || factor_sent) && !head_blocked;

  // The head and the pending readouts change only when a command is issued,
  // so the registered lookup is exact by the time the timer allows the next.
  always_ff @(posedge clk) begin
    head_blocked <= read_pending[head_group];
  end

  // Next group-iteration in pass order
  // The pass position changes only on an issue or an apply, so it is picked
  // a cycle ahead, and the candidate is void for two cycles after an apply.
  assign open_next = has_active && next_pass != iters;
  assign pass_next = open_next ? next_pass : 4'd0;

  always_ff @(posedge clk) begin
    active_open <= open_next;
    pick_swap   <= ~open_next;
    pick_group  <= open_next ? next_group : 5'd0;
    pick_cold   <= open_next ? (cold_active && next_pass == '0) : cold_next;
    pick_last   <= pass_next == iters - 4'd1;
  end

  // Phase A and B candidate
  assign held_after_c = held - {2'b00, c_ok};

  // A group may have one iteration between phase B and phase C at most
  always_comb begin
    group_busy = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_offset[entry] = 2'(entry) - queue_c[1:0];
      if ({1'b0, entry_offset[entry]} < held
          && !(c_ok && entry_offset[entry] == '0)
          && queue_group[entry] == pick_group) begin
        group_busy = 1'b1;
      end
    end
  end

  assign ab_ok = enable && (active_open || slot_loaded) && !group_busy && held_after_c <= 3'd2;

  assign lookup_group = pick_group;
  assign lookup_swap  = pick_swap;

  // Readout candidate
  assign read_from_c = c_ok && head_last && head_group == read_next;
  assign read_ok     = fifo_committed <= 5'(FIFO_BEATS - BASIS_BEATS)
                       && (read_pending[read_next] || read_from_c);

  // Candidate register, one cycle ahead of the issue
  // Between two commands every condition above can only turn true, except
  // after an apply, which restarts the pass position.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_void      <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      apply_void      <= apply;
      candidate_valid <= (c_ok | ab_ok | read_ok) & ~apply & ~apply_void;
    end
  end

  always_ff @(posedge clk) begin
    candidate_ab         <= ab_ok;
    candidate_ab_group   <= ab_ok ? pick_group : 5'd0;
    candidate_exponent   <= ab_ok ? lookup_exponent : 4'd0;
    candidate_cold       <= ab_ok & pick_cold;
    candidate_swap       <= ab_ok & pick_swap;
    candidate_ab_last    <= pick_last;
    candidate_c          <= c_ok;
    candidate_c_group    <= c_ok ? head_group : 5'd0;
    candidate_c_last     <= head_last;
    candidate_read       <= read_ok;
    candidate_read_group <= read_ok ? read_next : 5'd0;
  end

  // Command beat
  assign command_valid = issue;
  assign command_data  = {candidate_read_group, candidate_read, candidate_swap,
                          candidate_c_group, candidate_c, candidate_cold,
                          candidate_exponent, candidate_ab_group, candidate_ab};

  assign swap_sent        = issue & candidate_swap;
  assign ab_issue         = issue & candidate_ab;
  assign ab_issue_group   = candidate_ab_group;
  assign read_issue       = issue & candidate_read;
  assign read_issue_group = candidate_read_group;

  // Outstanding queue
  always_ff @(posedge clk) begin
    if (ab_issue) begin
      queue_group[queue_write[1:0]] <= candidate_ab_group;
      queue_last[queue_write[1:0]]  <= candidate_ab_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= '0;
      queue_c      <= '0;
      factors_held <= '0;
    end else begin
      if (ab_issue) begin
        queue_write <= queue_write + 3'd1;
      end
      if (issue && candidate_c) begin
        queue_c <= queue_c + 3'd1;
      end
      factors_held <= factors_held + {2'b00, factor_sent} - {2'b00, issue & candidate_c};
    end
  end

  // Pass position
  assign group_after = {1'b0, candidate_ab_group} + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_active  <= 1'b0;
      next_group  <= '0;
      next_pass   <= '0;
      cold_active <= 1'b0;
      cold_next   <= 1'b0;
    end else if (apply) begin
      next_group  <= '0;
      next_pass   <= '0;
      cold_active <= 1'b1;
      cold_next   <= ~has_active;
    end else if (ab_issue) begin
      if (group_after == groups) begin
        next_group <= '0;
        next_pass  <= (candidate_swap ? 4'd0 : next_pass) + 4'd1;
      end else begin
        next_group <= group_after[4:0];
        next_pass  <= candidate_swap ? 4'd0 : next_pass;
      end
      if (candidate_swap) begin
        has_active  <= 1'b1;
        cold_active <= cold_next;
        cold_next   <= 1'b0;
      end
    end
  end

  // Readout bookkeeping
  assign read_after = {1'b0, read_next} + 6'd1;

  always_comb begin
    pending_set   = '0;
    pending_clear = '0;
    if (issue && candidate_c && candidate_c_last) begin
      pending_set[candidate_c_group] = 1'b1;
    end
    if (read_issue) begin
      pending_clear[candidate_read_group] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= '0;
      read_next      <= '0;
      fifo_committed <= '0;
      read_in_flight <= '0;
    end else begin
      read_pending <= (read_pending | pending_set) & ~pending_clear;
      if (apply) begin
        read_next <= '0;
      end else if (read_issue) begin
        read_next <= (read_after == groups) ? 5'd0 : read_after[4:0];
      end
      fifo_committed <= fifo_committed + (read_issue ? 5'(BASIS_BEATS) : 5'd0) - {4'd0, basis_pop};
      read_in_flight <= read_in_flight + (read_issue ? 5'(BASIS_BEATS) : 5'd0) - {4'd0, basis_push};
    end
  end

  // Idle status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~enable & ~issue & timer_done & ~candidate_valid
              & (held == '0) & (read_pending == '0) & (read_in_flight == '0);
    end
  end

endmodule
