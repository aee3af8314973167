// -----------------------------------------------------------------------------
// svd_tb.sv : self-checking top-level testbench of the tracker
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module svd_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int SLOT_BEATS   = 2048;
  localparam int CHAN_DEPTH   = 32768;
  localparam int EXPECT_DEPTH = 8192;
  localparam int CASE_SLOTS   = 4;
  localparam int XFER_MAX     = 16;
  localparam int ERROR_LIMIT  = 20;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
  localparam logic [11:0] ADDRESS_LOAD   = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_PARAM  = 12'h014;

  localparam int STATUS_IDLE          = 0;
  localparam int STATUS_RUNNING       = 1;
  localparam int STATUS_CONFIGURED    = 2;
  localparam int STATUS_APPLY_PENDING = 3;
  localparam int STATUS_LOAD_BUSY     = 4;
  localparam int STATUS_CORE_ALIVE    = 5;
  localparam int STATUS_DEFICIENT     = 6;

  localparam logic [31:0] ID_VALUE     = 32'h5356_4431;
  localparam logic [31:0] LANES_BUILT  = 32'd1;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0220;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int CHECK_FORBID  = 0;
  localparam int CHECK_STREAM  = 1;
  localparam int CHECK_CAPTURE = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD   = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_RANDOM = 3;

  localparam int GAP_NONE  = 0;
  localparam int GAP_SHORT = 1;
  localparam int GAP_LATE  = 2;

  // Inputs change this long after their clock edge
  localparam realtime CLK_DRIVE  = 0.100ns;
  localparam realtime HCLK_DRIVE = 0.200ns;
  localparam int FABRIC_RESET_EDGES = 5;
  localparam realtime HCLK_HALF  = 1.000ns;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         chan_valid;
  logic         chan_ready;
  logic [127:0] chan_data;
  logic         basis_valid;
  logic         basis_ready;
  logic [127:0] basis_data;
  logic         basis_first;
  logic [4:0]   basis_group;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [19:0]  scan_out;
  logic         test_mode;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  svd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .chan_valid  (chan_valid),
    .chan_ready  (chan_ready),
    .chan_data   (chan_data),
    .basis_valid (basis_valid),
    .basis_ready (basis_ready),
    .basis_data  (basis_data),
    .basis_first (basis_first),
    .basis_group (basis_group),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // Protocol checks, silent once the verdict is out
  bit finished = 1'b0;
  int stream_violations;
  int ahb_violations;

  stream_protocol_check u_stream_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .chan_valid  (chan_valid),
    .chan_ready  (chan_ready),
    .basis_valid (basis_valid),
    .basis_ready (basis_ready),
    .basis_data  (basis_data),
    .basis_first (basis_first),
    .basis_group (basis_group),
    .quiet       (finished),
    .violations  (stream_violations)
  );

  ahb_response_check u_ahb_check (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .quiet      (finished),
    .violations (ahb_violations)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string       test_name;
  int          seed;
  real         period_ns;
  int          clk_period_ps;
  int          error_count;
  longint      watchdog_cycles;
  int unsigned random_state;

  // Cycle counts, read as the count before the current edge
  longint clk_cycle;
  longint hclk_cycle;

  initial begin
    clk_cycle  = 0;
    hclk_cycle = 0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // The verdict is printed once and last; the caller never continues
  task automatic finish_run();
    int total;
    if (!finished) begin
      finished = 1'b1;
      total    = error_count + stream_violations + ahb_violations;
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d bench errors, %0d stream violations, %0d AHB-Lite violations", error_count,
                 stream_violations, ahb_violations);
        $display("BENCH FAIL");
      end
      $finish;
    end
    forever begin
      @(posedge clk);
    end
  endtask

  task automatic fail(input string message);
    error_count++;
    if (finished) begin
      return;
    end
    $display("ERROR %0.3f ns clk cycle %0d [%s] %s", $realtime, clk_cycle, test_name, message);
  endtask

  task automatic note(input string message);
    if (finished) begin
      return;
    end
    $display("%0.3f ns clk cycle %0d [%s] %s", $realtime, clk_cycle, test_name, message);
  endtask

  // Watchdog and error limit
  always @(posedge clk) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
    if (clk_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d clk cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Pseudo-random numbers (xorshift32), the same in every simulator
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'(period_ns * 1000.0);
    clk = 1'b0;
    #(0.3ns);
    forever begin
      clk = 1'b1;
      #((clk_period_ps / 2) * 1ps);
      clk = 1'b0;
      #((clk_period_ps - clk_period_ps / 2) * 1ps);
    end
  end

  // The fabric clock starts at a seed-dependent phase
  initial begin
    int phase_ps;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = 101 + ((seed * 7919) % 1700);
    hclk = 1'b0;
    #(phase_ps * 1ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // ===========================================================================
  // Test cases
  // ===========================================================================

  logic [127:0] chan_store    [CHAN_DEPTH];
  logic [135:0] expect_store  [EXPECT_DEPTH];
  logic [127:0] received_store[EXPECT_DEPTH];
  logic [127:0] chan_buffer   [CHAN_DEPTH];
  logic [135:0] expect_buffer [EXPECT_DEPTH];
  logic [7:0]   config_buffer [4];

  string case_name        [CASE_SLOTS];
  int    case_groups      [CASE_SLOTS];
  int    case_iters       [CASE_SLOTS];
  int    case_slots       [CASE_SLOTS];
  int    case_chan_base   [CASE_SLOTS];
  int    case_expect_base [CASE_SLOTS];
  int    chan_fill;
  int    expect_fill;

  // A case occupies one of the slots; files that cannot be read fail the run
  task automatic load_case(input int index, input string name);
    string folder;
    int    chan_beats;
    int    expect_beats;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) begin
      config_buffer[i] = 8'hFF;
    end
    $readmemh({folder, "config.hex"}, config_buffer);
    if (config_buffer[0] == 8'hFF || config_buffer[1] == 8'hFF || config_buffer[2] == 8'hFF) begin
      fail({"cannot read ", folder, "config.hex"});
      finish_run();
    end
    case_name[index]   = name;
    case_groups[index] = int'(config_buffer[0]);
    case_iters[index]  = int'(config_buffer[1]);
    case_slots[index]  = int'(config_buffer[2]);
    chan_beats         = case_slots[index] * SLOT_BEATS;
    expect_beats       = case_slots[index] * case_groups[index] * 8;
    if (chan_fill + chan_beats > CHAN_DEPTH || expect_fill + expect_beats > EXPECT_DEPTH) begin
      fail({"case too large for the testbench: ", name});
      finish_run();
    end

    // Channel beats, with reserved bits set as a marker of unread lines
    for (int i = 0; i <= chan_beats && i < CHAN_DEPTH; i++) begin
      chan_buffer[i] = {128{1'b1}};
    end
    $readmemh({folder, "chan.hex"}, chan_buffer);
    if (chan_buffer[chan_beats - 1][127:111] != 17'd0 || chan_buffer[chan_beats][127:111] == 17'd0) begin
      fail({"chan.hex does not hold exactly the slots of config.hex: ", name});
      finish_run();
    end
    case_chan_base[index] = chan_fill;
    for (int i = 0; i < chan_beats; i++) begin
      chan_store[chan_fill + i] = chan_buffer[i];
    end
    chan_fill += chan_beats;

    // Expected beats, with the unused group bits set as the marker
    for (int i = 0; i <= expect_beats && i < EXPECT_DEPTH; i++) begin
      expect_buffer[i] = {136{1'b1}};
    end
    $readmemh({folder, "expect.hex"}, expect_buffer);
    if (expect_buffer[expect_beats - 1][135:133] != 3'd0 || expect_buffer[expect_beats][135:133] == 3'd0) begin
      fail({"expect.hex does not hold exactly the bases of config.hex: ", name});
      finish_run();
    end
    case_expect_base[index] = expect_fill;
    for (int i = 0; i < expect_beats; i++) begin
      expect_store[expect_fill + i] = expect_buffer[i];
    end
    expect_fill += expect_beats;

    note($sformatf("case %s: GROUPS %0d, ITERS %0d, %0d slots", name, case_groups[index],
                   case_iters[index], case_slots[index]));
  endtask

  function automatic int case_chan_beats(input int index);
    return case_slots[index] * SLOT_BEATS;
  endfunction

  function automatic int case_expect_beats(input int index);
    return case_slots[index] * case_groups[index] * 8;
  endfunction

  // Generous bound on the clk cycles of a whole case at full rate
  function automatic longint case_cycle_bound(input int index);
    return longint'(case_slots[index]) * (longint'(case_groups[index]) * longint'(case_iters[index]) * 384 + 4 * 384
           + 3 * SLOT_BEATS) + 4000;
  endfunction

  // ===========================================================================
  // Channel driver
  // ===========================================================================

  int  chan_case;
  int  chan_position;
  int  chan_count;
  int  chan_taken;
  bit  chan_active;
  int  chan_gap_mode;
  int  chan_gap_left;
  bit  chan_taken_now;

  function automatic int next_channel_gap(input int position);
    case (chan_gap_mode)
      GAP_SHORT: begin
        return random_range(0, 3);
      end
      GAP_LATE: begin
        // Long pauses between rows, longer still between slots
        if (position % SLOT_BEATS == 0) begin
          return random_range(4000, 6000);
        end else if (position % 128 == 0) begin
          return random_range(300, 900);
        end else if (position % 2 == 0) begin
          return random_range(0, 6);
        end
        return 0;
      end
      default: begin
        return 0;
      end
    endcase
  endfunction

  initial begin
    chan_valid  = 1'b0;
    chan_data   = '0;
    chan_active = 1'b0;
    forever begin
      @(posedge clk);
      chan_taken_now = chan_valid && chan_ready;
      if (chan_taken_now) begin
        chan_taken++;
        chan_position++;
        chan_gap_left = next_channel_gap(chan_position);
      end
      #(CLK_DRIVE);
      if (!chan_valid || chan_taken_now) begin
        if (chan_active && chan_position < chan_count) begin
          if (chan_gap_left > 0) begin
            chan_gap_left--;
            chan_valid = 1'b0;
          end else begin
            chan_valid = 1'b1;
            chan_data  = chan_store[case_chan_base[chan_case] + chan_position];
          end
        end else begin
          chan_valid = 1'b0;
        end
      end
    end
  end

  // Starts the beats of a case, or of its first slots only. With offer_now
  // the first beat is on offer at once.
  task automatic start_channel(input int index, input int gap_mode, input bit offer_now, input int slots = 0);
    chan_case     = index;
    chan_position = 0;
    chan_count    = slots > 0 ? slots * SLOT_BEATS : case_chan_beats(index);
    chan_taken    = 0;
    chan_gap_mode = gap_mode;
    chan_gap_left = 0;
    chan_active   = 1'b1;
    if (offer_now) begin
      chan_valid = 1'b1;
      chan_data  = chan_store[case_chan_base[index]];
    end
  endtask

  task automatic wait_channel_done(input longint timeout_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (chan_taken < chan_count) begin
      @(posedge clk);
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: only %0d of %0d channel beats taken after %0d cycles", what, chan_taken,
                       chan_count, timeout_cycles));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Basis monitor and checker
  // ===========================================================================

  int     ready_mode;
  int     ready_run_left;
  bit     ready_state;

  int     check_mode;
  int     check_case;
  int     expect_index;
  int     expect_total;
  int     beats_received;
  longint first_output_cycle;
  longint last_output_cycle;
  bit     output_seen;

  logic [127:0] capture_data  [$];
  logic         capture_first [$];
  logic [4:0]   capture_group [$];
  longint       capture_cycle [$];

  function automatic bit next_basis_ready();
    case (ready_mode)
      READY_HOLD: begin
        return 1'b0;
      end
      READY_STALLS: begin
        if (ready_run_left == 0) begin
          ready_state    = !ready_state;
          ready_run_left = ready_state ? random_range(1, 40) : random_range(50, 200);
        end
        ready_run_left--;
        return ready_state;
      end
      READY_RANDOM: begin
        return random_next() % 2 == 1;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  task automatic take_basis_beat(input logic [127:0] data, input logic first, input logic [4:0] group);
    logic [135:0] expected;
    int           basis_number;

    beats_received++;

    case (check_mode)
      CHECK_STREAM: begin
        if (expect_index >= expect_total) begin
          fail($sformatf("extra basis beat after all %0d expected beats of %s (group %0d, first %0d)",
                         expect_total, case_name[check_case], group, first));
        end else begin
          expected     = expect_store[case_expect_base[check_case] + expect_index];
          basis_number = expect_index / 8;

          // Times of expected bases for the figures
          if (expect_index % 8 == 0) begin
            if (!output_seen) begin
              first_output_cycle = clk_cycle;
            end
            last_output_cycle = clk_cycle;
            output_seen       = 1'b1;
          end

          if (data !== expected[127:0] || {3'd0, group} !== expected[135:128]
              || first !== (expect_index % 8 == 0)) begin
            fail($sformatf("%s beat %0d (slot %0d, group %0d, row %0d): got group %0d first %0d data %h, expected group %0d first %0d data %h",
                           case_name[check_case], expect_index, basis_number / case_groups[check_case],
                           basis_number % case_groups[check_case], expect_index % 8, group, first, data,
                           expected[135:128], expect_index % 8 == 0, expected[127:0]));
          end
          received_store[case_expect_base[check_case] + expect_index] = data;
          expect_index++;
        end
      end
      CHECK_CAPTURE: begin
        capture_data.push_back(data);
        capture_first.push_back(first);
        capture_group.push_back(group);
        capture_cycle.push_back(clk_cycle);
      end
      default: begin
        fail($sformatf("basis beat offered and taken where none may come (group %0d, first %0d)", group, first));
      end
    endcase
  endtask

  initial begin
    basis_ready    = 1'b0;
    ready_mode     = READY_ALWAYS;
    ready_run_left = 0;
    ready_state    = 1'b0;
    forever begin
      @(posedge clk);
      if (basis_valid && basis_ready) begin
        take_basis_beat(basis_data, basis_first, basis_group);
      end
      #(CLK_DRIVE);
      basis_ready = next_basis_ready();
    end
  end

  // Compares the output from now on with the beats of a case, from a given beat
  task automatic check_stream(input int index, input int from_beat);
    check_case   = index;
    expect_index = from_beat;
    expect_total = case_expect_beats(index);
    check_mode   = CHECK_STREAM;
  endtask

  // A missing basis leaves nothing to check after it, so the run ends there
  task automatic report_status(input string what);
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status, what);
    note($sformatf("%s: STATUS %s", what, status_text(status)));
  endtask

  task automatic wait_stream_done(input longint timeout_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (expect_index < expect_total) begin
      @(posedge clk);
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: %0d of %0d basis beats of %s after %0d cycles, %0d of %0d channel beats taken", what,
                       expect_index, expect_total, case_name[check_case], timeout_cycles, chan_taken, chan_count));
        report_status(what);
        finish_run();
      end
    end
  endtask

  task automatic wait_stream_beats(input int count, input longint timeout_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (expect_index < count) begin
      @(posedge clk);
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: %0d of %0d basis beats after %0d cycles", what, expect_index, count, timeout_cycles));
        report_status(what);
        finish_run();
      end
    end
  endtask

  // No basis beat may come for a while
  task automatic expect_quiet(input int cycles);
    check_mode = CHECK_FORBID;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic clear_capture();
    capture_data.delete();
    capture_first.delete();
    capture_group.delete();
    capture_cycle.delete();
  endtask

  // Compares captured beats from position start with one basis of a case
  function automatic bit capture_matches(input int start, input int index, input int basis_number);
    logic [135:0] expected;
    if (capture_data.size() < start + 8) begin
      return 1'b0;
    end
    for (int row = 0; row < 8; row++) begin
      expected = expect_store[case_expect_base[index] + basis_number * 8 + row];
      if (capture_data[start + row] !== expected[127:0] || {3'd0, capture_group[start + row]} !== expected[135:128]
          || capture_first[start + row] !== (row == 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Orthonormality
  // ===========================================================================

  // The Gram matrix of a basis, in units of 2^-30, may differ from the
  // identity by 16 LSB of Q1.15 (2^-11) in each part of each entry. The
  // truncated 16-bit write-back of eight rows accounts for up to
  // 2 sqrt(8) sqrt(2) = 8 LSB, and the 2^-13 relative error of rsqrt, which
  // scales every column, for up to 8 more.
  localparam longint GRAM_LIMIT = 64'd16 << 15;

  function automatic longint basis_part(input logic [127:0] beat, input int column, input int part);
    return longint'($signed(beat[32 * column + 16 * part +: 16]));
  endfunction

  // Largest deviation of the Gram matrix of one received basis from the
  // identity, in units of 2^-30
  function automatic longint gram_deviation(input int first_beat);
    logic [127:0] beat;
    longint       deviation;
    longint       real_sum;
    longint       imag_sum;
    longint       worst;

    worst = 0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j; k < 4; k++) begin

        // conj(V_uj) x V_uk summed over the rows
        real_sum = 0;
        imag_sum = 0;
        for (int row = 0; row < 8; row++) begin
          beat = received_store[first_beat + row];
          real_sum += basis_part(beat, j, 0) * basis_part(beat, k, 0) + basis_part(beat, j, 1) * basis_part(beat, k, 1);
          imag_sum += basis_part(beat, j, 0) * basis_part(beat, k, 1) - basis_part(beat, j, 1) * basis_part(beat, k, 0);
        end
        if (j == k) begin
          real_sum -= 64'd1 << 30;
        end
        deviation = real_sum < 0 ? -real_sum : real_sum;
        worst     = deviation > worst ? deviation : worst;
        deviation = imag_sum < 0 ? -imag_sum : imag_sum;
        worst     = deviation > worst ? deviation : worst;
      end
    end
    return worst;
  endfunction

  // Every basis of the last slot of a case, as received
  task automatic check_last_slot_orthonormal(input int index);
    int     first_basis;
    longint deviation;
    longint worst;

    first_basis = (case_slots[index] - 1) * case_groups[index];
    worst       = 0;
    for (int group = 0; group < case_groups[index]; group++) begin
      deviation = gram_deviation(case_expect_base[index] + (first_basis + group) * 8);
      worst     = deviation > worst ? deviation : worst;
      if (deviation > GRAM_LIMIT) begin
        fail($sformatf("%s slot %0d group %0d: Gram matrix of the basis differs from the identity by %0.1f LSB",
                       case_name[index], case_slots[index] - 1, group, real'(deviation) / 32768.0));
      end
    end
    note($sformatf("%s: Gram matrices of the last slot within %0.1f LSB of the identity", case_name[index],
                   real'(worst) / 32768.0));
  endtask

  // Groups of the restart channel read out after a cold start. Only group 0
  // carries rows.
  localparam int ZERO_GROUPS = 17;
  localparam int ZERO_ITERS  = 2;

  function automatic longint zero_groups_bound();
    return SLOT_BEATS + 3 * ZERO_GROUPS * ZERO_ITERS * 384 + 4000;
  endfunction

  task automatic check_zero_groups();
    logic [127:0] expected;
    int           beat;
    int           mismatches;

    if (capture_data.size() != ZERO_GROUPS * 8) begin
      fail($sformatf("zero groups: %0d basis beats, expected %0d", capture_data.size(), ZERO_GROUPS * 8));
      return;
    end
    mismatches = 0;
    for (int group = 0; group < ZERO_GROUPS; group++) begin
      for (int u = 0; u < 8; u++) begin
        beat = group * 8 + u;
        if (capture_group[beat] != 5'(group) || capture_first[beat] != (u == 0)) begin
          fail($sformatf("zero groups: beat %0d has group %0d first %0d, expected group %0d first %0d", beat,
                         capture_group[beat], capture_first[beat], group, u == 0));
          return;
        end
        if (group > 0) begin
          for (int j = 0; j < 4; j++) begin
            expected[32 * j +: 32] = u == (j + ZERO_ITERS) % 8 ? 32'h0000_7FFF : 32'd0;
          end
          if (capture_data[beat] !== expected && mismatches < 4) begin
            mismatches++;
            fail($sformatf("zero groups: group %0d row %0d is %h, expected %h", group, u, capture_data[beat],
                           expected));
          end
        end
      end
    end
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  bit          xfer_write   [XFER_MAX];
  logic [11:0] xfer_address [XFER_MAX];
  logic [2:0]  xfer_size    [XFER_MAX];
  logic [31:0] xfer_wdata   [XFER_MAX];
  bit          xfer_select  [XFER_MAX];
  logic [1:0]  xfer_trans   [XFER_MAX];
  logic [31:0] xfer_rdata   [XFER_MAX];
  bit          xfer_error   [XFER_MAX];
  bit          xfer_done    [XFER_MAX];
  longint      xfer_end_clk [XFER_MAX];
  longint      xfer_end_hclk[XFER_MAX];
  realtime     xfer_end_time[XFER_MAX];
  int          xfer_count;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = SIZE_WORD;
    hburst = 3'b000;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  // Done flags are cleared here too, so that a process that waits for a
  // transfer of the next list cannot see one of the last
  task automatic xfer_clear();
    xfer_count = 0;
    for (int i = 0; i < XFER_MAX; i++) begin
      xfer_done[i] = 1'b0;
    end
  endtask

  task automatic xfer_add(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size = SIZE_WORD, input bit select = 1'b1,
                          input logic [1:0] trans = TRANS_NONSEQ);
    xfer_write[xfer_count]   = write;
    xfer_address[xfer_count] = address;
    xfer_wdata[xfer_count]   = data;
    xfer_size[xfer_count]    = size;
    xfer_select[xfer_count]  = select;
    xfer_trans[xfer_count]   = trans;
    xfer_count++;
  endtask

  task automatic ahb_present(input int index);
    hsel   = xfer_select[index];
    htrans = xfer_trans[index];
    haddr  = xfer_address[index];
    hwrite = xfer_write[index];
    hsize  = xfer_size[index];
  endtask

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
  endtask

  function automatic string response_name(input bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDRESS_ID:     return "ID";
      ADDRESS_CTRL:   return "CTRL";
      ADDRESS_CONFIG: return "CONFIG";
      ADDRESS_LOAD:   return "LOAD";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_PARAM:  return "PARAM";
      default:        return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("%h (IDLE %0d RUNNING %0d CONFIGURED %0d APPLY_PENDING %0d LOAD_BUSY %0d CORE_ALIVE %0d DEFICIENT %0d)",
                     status, status[STATUS_IDLE], status[STATUS_RUNNING], status[STATUS_CONFIGURED],
                     status[STATUS_APPLY_PENDING], status[STATUS_LOAD_BUSY], status[STATUS_CORE_ALIVE],
                     status[STATUS_DEFICIENT]);
  endfunction

  // Requests to the bus process. A list runs the prepared transfers; the
  // others run one transfer and check it, a poll repeats a read until the
  // masked value matches. Each call thus stays small where it is written.
  localparam int REQUEST_LIST   = 0;
  localparam int REQUEST_WRITE  = 1;
  localparam int REQUEST_READ   = 2;
  localparam int REQUEST_EXPECT = 3;
  localparam int REQUEST_POLL   = 4;

  bit          ahb_request;
  bit          request_now;
  int          request_kind;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  bit          request_error;
  logic [31:0] request_mask;
  logic [31:0] request_value;
  longint      request_timeout;
  string       request_what;
  logic [31:0] request_result;

  task automatic bus_request(input int kind);
    request_kind = kind;
    ahb_request  = 1'b1;
    wait (!ahb_request);
  endtask

  // With present_now the first address phase is driven at once, which the
  // caller does just after an hclk edge. A reset seen at an edge abandons
  // what is left, and whoever drives hresetn also idles the bus.
  task automatic ahb_run(input bit present_now = 1'b0);
    request_now = present_now;
    bus_request(REQUEST_LIST);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                                input string what, input logic [2:0] size = SIZE_WORD);
    request_write   = 1'b1;
    request_address = address;
    request_data    = data;
    request_size    = size;
    request_error   = expect_error;
    request_what    = what;
    request_now     = 1'b0;
    bus_request(REQUEST_WRITE);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input string what,
                               input logic [2:0] size = SIZE_WORD);
    request_write   = 1'b0;
    request_address = address;
    request_size    = size;
    request_what    = what;
    request_now     = 1'b0;
    bus_request(REQUEST_READ);
    data = request_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    request_write   = 1'b0;
    request_address = address;
    request_size    = SIZE_WORD;
    request_mask    = 32'hFFFF_FFFF;
    request_value   = value;
    request_what    = what;
    request_now     = 1'b0;
    bus_request(REQUEST_EXPECT);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    request_write   = 1'b0;
    request_address = ADDRESS_STATUS;
    request_size    = SIZE_WORD;
    request_mask    = mask;
    request_value   = value;
    request_what    = what;
    request_now     = 1'b0;
    bus_request(REQUEST_EXPECT);
  endtask

  // Polls STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint timeout_hclk,
                             input string what);
    request_write   = 1'b0;
    request_address = ADDRESS_STATUS;
    request_size    = SIZE_WORD;
    request_mask    = mask;
    request_value   = value;
    request_timeout = timeout_hclk;
    request_what    = what;
    request_now     = 1'b0;
    bus_request(REQUEST_POLL);
  endtask

  // Bus process
  initial begin
    int     address_index;
    int     data_index;
    bit     again;
    longint poll_start;

    ahb_request = 1'b0;
    forever begin
      wait (ahb_request);
      poll_start = hclk_cycle;
      again      = 1'b1;
      while (again) begin
        again = 1'b0;
        if (request_kind != REQUEST_LIST) begin
          xfer_clear();
          xfer_add(request_write, request_address, request_data, request_size);
        end

        // Transfers back to back
        for (int i = 0; i < xfer_count; i++) begin
          xfer_done[i]  = 1'b0;
          xfer_error[i] = 1'b0;
          xfer_rdata[i] = '0;
        end
        if (!request_now) begin
          @(posedge hclk);
          #(HCLK_DRIVE);
        end
        address_index = 0;
        data_index    = -1;
        ahb_present(0);
        forever begin
          @(posedge hclk);
          if (!hresetn) begin
            break;
          end
          if (hready) begin
            if (data_index >= 0) begin
              xfer_rdata[data_index]    = hrdata;
              xfer_error[data_index]    = hresp;
              xfer_done[data_index]     = 1'b1;
              xfer_end_clk[data_index]  = clk_cycle;
              xfer_end_hclk[data_index] = hclk_cycle;
              xfer_end_time[data_index] = $realtime;
            end
            data_index = address_index < xfer_count ? address_index : -1;
            address_index++;
            #(HCLK_DRIVE);
            if (data_index >= 0) begin
              hwdata = xfer_wdata[data_index];
            end
            if (address_index < xfer_count) begin
              ahb_present(address_index);
            end else begin
              ahb_idle();
            end
            if (data_index < 0) begin
              break;
            end
          end
        end

        // Checks of a single transfer
        request_result = xfer_rdata[0];
        if (request_kind == REQUEST_LIST) begin
        end else if (!xfer_done[0]) begin
          fail($sformatf("%s: %s of %s abandoned", request_what, request_write ? "write" : "read",
                         register_name(request_address)));
        end else if (request_kind == REQUEST_WRITE) begin
          if (xfer_error[0] != request_error) begin
            fail($sformatf("%s: write of %h to %s (size %0d) gave %s, expected %s", request_what, request_data,
                           register_name(request_address), request_size, response_name(xfer_error[0]),
                           response_name(request_error)));
          end
        end else if (xfer_error[0]) begin
          fail($sformatf("%s: read of %s gave ERROR", request_what, register_name(request_address)));
        end else if (request_kind == REQUEST_EXPECT && (xfer_rdata[0] & request_mask) !== request_value) begin
          if (request_address == ADDRESS_STATUS) begin
            fail($sformatf("%s: STATUS %s, expected %h under mask %h", request_what, status_text(xfer_rdata[0]),
                           request_value, request_mask));
          end else begin
            fail($sformatf("%s: %s reads %h, expected %h", request_what, register_name(request_address),
                           xfer_rdata[0], request_value));
          end
        end else if (request_kind == REQUEST_POLL && (xfer_rdata[0] & request_mask) !== request_value) begin
          if (hclk_cycle - poll_start > request_timeout) begin
            fail($sformatf("%s: STATUS %s after %0d hclk cycles, waited for %h under mask %h", request_what,
                           status_text(xfer_rdata[0]), request_timeout, request_value, request_mask));
          end else begin
            again = 1'b1;
          end
        end
      end
      ahb_request = 1'b0;
    end
  end

  function automatic logic [31:0] status_bit(input int position);
    return 32'd1 << position;
  endfunction

  // Status fields from the core lag by up to three hclk cycles
  task automatic wait_status_lag();
    repeat (4) @(posedge hclk);
  endtask

  // ===========================================================================
  // Software sequences
  // ===========================================================================

  longint enable_clk_cycle;

  function automatic logic [31:0] config_word(input int groups, input int iters);
    return {20'd0, 4'(iters), 2'b00, 6'(groups)};
  endfunction

  // LOAD_BUSY falls at the third or fourth hclk edge after the end of the
  // write to LOAD: the request passes two clk stages and the acknowledge
  // register, the acknowledge two hclk stages. The fifth edge that the
  // interface allows is for a synchronizer that resolves late, which a
  // simulation never shows.
  localparam int LOAD_BUSY_LEAST = 3;
  localparam int LOAD_BUSY_MOST  = 4;

  function automatic int load_capture_hclk();
    return LOAD_BUSY_MOST + 1;
  endfunction

  // Edge of the last list at which LOAD_BUSY fell, from its STATUS reads
  // first to last, or -1 where it stayed high. A read gives LOAD_BUSY as it
  // was in the cycle before the edge that ends the read.
  function automatic longint busy_fall_edge(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      if (!xfer_rdata[i][STATUS_LOAD_BUSY]) begin
        return xfer_end_hclk[i] - 1;
      end
    end
    return -1;
  endfunction

  // hclk cycles from the end of the LOAD write (transfer write_index of the
  // last list) to the fall of its LOAD_BUSY, read by transfers first to last
  task automatic check_busy_cycles(input int write_index, input int first, input int last, input int most,
                                   input string what, output int cycles);
    longint fall;
    fall = busy_fall_edge(first, last);
    if (fall < 0) begin
      cycles = -1;
      fail($sformatf("%s: LOAD_BUSY still reads 1 %0d hclk cycles after the LOAD write", what,
                     xfer_end_hclk[last] - xfer_end_hclk[write_index]));
      return;
    end
    cycles = int'(fall - xfer_end_hclk[write_index]);
    if (cycles < LOAD_BUSY_LEAST || cycles > most) begin
      fail($sformatf("%s: LOAD_BUSY fell %0d hclk cycles after the LOAD write, expected %0d to %0d", what, cycles,
                     LOAD_BUSY_LEAST, most));
    end
  endtask

  // A write to LOAD with STATUS reads back to back, which time its LOAD_BUSY
  task automatic write_load(input string what);
    int cycles;
    xfer_clear();
    xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
    for (int i = 0; i <= LOAD_BUSY_MOST + 1; i++) begin
      xfer_add(1'b0, ADDRESS_STATUS, 32'd0);
    end
    ahb_run();
    if (!xfer_done[0] || xfer_error[0]) begin
      fail($sformatf("%s: LOAD write gave %s", what, xfer_done[0] ? response_name(xfer_error[0]) : "no response"));
    end else begin
      check_busy_cycles(0, 1, xfer_count - 1, LOAD_BUSY_MOST, what, cycles);
    end
  endtask

  // CONFIG, LOAD and the wait for the configuration to apply
  task automatic load_configuration(input int groups, input int iters, input string what,
                                    input longint apply_timeout_hclk = 400);
    write_register(ADDRESS_CONFIG, config_word(groups, iters), 1'b0, what);
    write_load(what);
    wait_status_lag();
    wait_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_LOAD_BUSY) | status_bit(STATUS_CONFIGURED),
                status_bit(STATUS_CONFIGURED), apply_timeout_hclk, {what, ": configuration applied"});
  endtask

  task automatic set_enable(input bit enable, input bit expect_error, input string what);
    write_register(ADDRESS_CTRL, {31'd0, enable}, expect_error, what);
    enable_clk_cycle = xfer_end_clk[0];
  endtask

  task automatic wait_idle(input longint timeout_hclk, input string what);
    wait_status(status_bit(STATUS_IDLE), status_bit(STATUS_IDLE), timeout_hclk, what);
  endtask

  task automatic wait_core_alive(input string what);
    wait_status(status_bit(STATUS_CORE_ALIVE), status_bit(STATUS_CORE_ALIVE), 40, what);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets from power-up, then the core leaves reset
  task automatic power_on_reset();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    @(posedge clk);
    #(random_range(150, clk_period_ps - 150) * 1ps);
    rst_n = 1'b1;
    wait_core_alive("power-on reset");
  endtask

  // rst_n alone at its minimum length of two clk cycles, from now
  task automatic pulse_core_reset(input int cycles = 2);
    if ($test$plusargs("trace_resets")) begin
      $display("rst_n falls at %0.3f ns, %0.3f ns after a clk edge", $realtime, $realtime - clk_rise_time);
    end
    rst_n = 1'b0;
    #((cycles * clk_period_ps + 1) * 1ps);
    rst_n = 1'b1;
  endtask

  // Moves off a clk edge, by default at least 120 ps from the last and the next
  realtime clk_rise_time;

  always begin
    @(posedge clk);
    clk_rise_time = $realtime;
  end

  task automatic avoid_clk_edge(input realtime margin = 0.120ns);
    realtime since;
    since = $realtime - clk_rise_time;
    if (since < margin) begin
      #(margin - since);
    end else if (since > clk_period_ps * 1ps - margin) begin
      #(clk_period_ps * 1ps - since + margin);
    end
  endtask

  task automatic stop_channel();
    chan_active = 1'b0;
    chan_valid  = 1'b0;
  endtask

  // A random point inside a clk cycle, clear of the edges and drive times
  task automatic random_clk_phase();
    @(posedge clk);
    #(random_range(150, clk_period_ps - 150) * 1ps);
  endtask

  // hresetn alone for its minimum length; returns just after the edge that
  // ends it, with hresetn already high. It falls a little after the bus
  // drive time, so that its idle bus wins over a transfer driven then.
  task automatic pulse_fabric_reset();
    @(posedge hclk);
    #(HCLK_DRIVE + 0.05ns);
    hresetn = 1'b0;
    ahb_idle();
    repeat (FABRIC_RESET_EDGES) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
  endtask

  // Register values after hresetn
  task automatic check_fabric_reset_values(input string what);
    expect_register(ADDRESS_CTRL, 32'd0, what);
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, what);
    expect_register(ADDRESS_ID, ID_VALUE, what);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // A case with configuration, enable and the whole output checked
  task automatic run_case(input int index, input int gap_mode, input int ready, input string what);
    check_stream(index, 0);
    ready_mode = ready;
    load_configuration(case_groups[index], case_iters[index], what);
    set_enable(1'b1, 1'b0, what);
    start_channel(index, gap_mode, 1'b0);
  endtask

  task automatic finish_case(input longint timeout_cycles, input string what);
    wait_stream_done(timeout_cycles, what);
    if (chan_taken != chan_count) begin
      fail($sformatf("%s: %0d of %0d channel beats taken", what, chan_taken, chan_count));
    end
    expect_quiet(1000);
  endtask

  // Sustained workload: throughput, lane count and activity for power
  task automatic test_workload();
    logic [31:0] param;
    real         iteration_cycles;
    int          iterations_between;

    load_case(0, "workload");
    watchdog_cycles = case_cycle_bound(0) + 20000;
    power_on_reset();
    read_register(ADDRESS_PARAM, param, "PARAM");
    $display("FIGURE lanes %0d", param[1:0]);
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    run_case(0, GAP_NONE, READY_ALWAYS, "workload");
    finish_case(case_cycle_bound(0), "workload");

    // iteration_cycles = (t_last - t_first) / ((SLOTS - 1) GROUPS ITERS + GROUPS - 1),
    // where t is the clk cycle of the first beat of a basis, t_first that of
    // slot 0 group 0 and t_last that of the last slot's last group. Readout of
    // group g of slot s follows group-iteration s GROUPS ITERS + (ITERS - 1)
    // GROUPS + g, so the divisor counts the group-iterations between them.
    iterations_between = (case_slots[0] - 1) * case_groups[0] * case_iters[0] + case_groups[0] - 1;
    iteration_cycles   = real'(last_output_cycle - first_output_cycle) / real'(iterations_between);
    note($sformatf("first basis at cycle %0d, last at %0d, %0d group-iterations between", first_output_cycle,
                   last_output_cycle, iterations_between));
    $display("FIGURE iteration_cycles %0.2f", iteration_cycles);
    if (param[31:2] != 30'd0 || param[1:0] == 2'd0) begin
      fail($sformatf("PARAM reads %h", param));
    end else if (iteration_cycles > 1.01 * 384.0 / real'(param[1:0])) begin
      // One group-iteration every 384 / LANES cycles with four or more groups active
      fail($sformatf("%0.2f cycles per group-iteration, over the slot of %0d", iteration_cycles, 384 / int'(param[1:0])));
    end
  endtask

  // Round trip: enable to output of one group, ITERS 1, 2 and 5
  task automatic test_round_trip();
    longint      latency [3];
    logic [31:0] param;
    int          limit;
    real         round_trip;
    real         mean_round_trip;

    load_case(0, "one_group_1");
    load_case(1, "one_group_2");
    load_case(2, "one_group_5");
    watchdog_cycles = 60000;
    power_on_reset();
    for (int index = 1; index < 3; index++) begin
      for (int i = 0; i < SLOT_BEATS; i++) begin
        if (chan_store[case_chan_base[0] + i] !== chan_store[case_chan_base[index] + i]) begin
          fail({"one_group_1 and ", case_name[index], " differ in their channel"});
          finish_run();
        end
      end
    end

    // The slot is loaded before the enable, so no start waits for channel rows
    ready_mode = READY_ALWAYS;
    check_mode = CHECK_FORBID;
    load_configuration(1, 1, "ITERS 1 configuration");
    start_channel(0, GAP_NONE, 1'b0);
    wait_channel_done(3 * SLOT_BEATS, "channel of one_group_1");
    repeat (200) @(posedge clk);
    check_stream(0, 0);
    output_seen = 1'b0;
    set_enable(1'b1, 1'b0, "enable with ITERS 1");
    wait_stream_done(4000, "one_group_1");
    latency[0] = first_output_cycle - enable_clk_cycle;
    expect_quiet(500);

    // A configuration applied at idle restarts the active slot cold
    for (int index = 1; index < 3; index++) begin
      set_enable(1'b0, 1'b0, "disable");
      wait_idle(2000, {"idle before ", case_name[index]});
      load_configuration(1, case_iters[index], $sformatf("ITERS %0d configuration", case_iters[index]));
      check_stream(index, 0);
      output_seen = 1'b0;
      set_enable(1'b1, 1'b0, $sformatf("enable with ITERS %0d", case_iters[index]));
      wait_stream_done(8000, case_name[index]);
      latency[index] = first_output_cycle - enable_clk_cycle;
      expect_quiet(500);
    end

    note($sformatf("enable to output: %0d cycles with ITERS 1, %0d with ITERS 2, %0d with ITERS 5", latency[0],
                   latency[1], latency[2]));
    $display("FIGURE round_trip_cycles %0d", latency[1] - latency[0]);
    read_register(ADDRESS_PARAM, param, "PARAM");
    limit = param[1:0] == 2'd1 ? 600 : 400;
    if (latency[1] - latency[0] > limit) begin
      fail($sformatf("round trip of %0d cycles over the limit", latency[1] - latency[0]));
    end

    // With one group in flight every iteration takes the same round trip, so
    // a start issued early gives a wrong basis and one issued late shows here
    round_trip      = real'(latency[1] - latency[0]);
    mean_round_trip = real'(latency[2] - latency[1]) / 3.0;
    note($sformatf("mean round trip over iterations 3 to 5: %0.2f cycles", mean_round_trip));
    if (mean_round_trip > real'(limit) || mean_round_trip > round_trip + 4.0 || mean_round_trip < round_trip - 4.0) begin
      fail($sformatf("mean round trip of %0.2f cycles over iterations 3 to 5, against %0.0f for iteration 2",
                     mean_round_trip, round_trip));
    end
  endtask

  // basis_ready stalls of 50 to 200 cycles and one long hold
  task automatic test_stalls();
    load_case(0, "workload");
    watchdog_cycles = case_cycle_bound(0) * 2 + 20000;
    power_on_reset();
    run_case(0, GAP_NONE, READY_STALLS, "stalls");

    // Hold basis_ready low for 2,500 cycles in the middle of slot 1
    wait_stream_beats(case_groups[0] * 8 + 40, case_cycle_bound(0), "stalls before the long hold");
    ready_mode = READY_HOLD;
    note("basis_ready held low for 2500 cycles");
    repeat (2500) @(posedge clk);
    ready_mode = READY_RANDOM;
    wait_stream_beats(case_groups[0] * 16, case_cycle_bound(0), "stalls with random ready");
    ready_mode = READY_STALLS;
    finish_case(case_cycle_bound(0) * 2, "stalls");
  endtask

  // Channel rows with long gaps, so that starts wait for them
  task automatic test_late_rows();
    load_case(0, "short");
    watchdog_cycles = 80000;
    power_on_reset();
    run_case(0, GAP_LATE, READY_ALWAYS, "late rows");
    finish_case(70000, "late rows");
  endtask

  // A plain case at full rate
  task automatic test_plain_case(input string name, input int gap_mode);
    load_case(0, name);
    watchdog_cycles = case_cycle_bound(0) + 20000;
    power_on_reset();
    run_case(0, gap_mode, READY_ALWAYS, name);
    finish_case(case_cycle_bound(0), name);
  endtask

  // Exponent spread, full-scale rank-one rows that saturate the reduce adder
  // at both limits, and a wrapped basis column of -1-1j that saturates Ym in
  // node 0. rst_n alone between them discards the loaded slot.
  task automatic test_exponents();
    load_case(0, "exponent_spread");
    load_case(1, "full_scale");
    load_case(2, "ym_limit");
    watchdog_cycles = case_cycle_bound(0) + case_cycle_bound(1) + case_cycle_bound(2) + 20000;
    power_on_reset();
    run_case(0, GAP_NONE, READY_ALWAYS, "exponent_spread");
    finish_case(case_cycle_bound(0), "exponent_spread");

    random_clk_phase();
    pulse_core_reset();
    wait_core_alive("core out of reset before full_scale");
    set_enable(1'b0, 1'b0, "clearing ENABLE before full_scale");
    run_case(1, GAP_NONE, READY_ALWAYS, "full_scale");
    finish_case(case_cycle_bound(1), "full_scale");

    random_clk_phase();
    pulse_core_reset();
    wait_core_alive("core out of reset before ym_limit");
    set_enable(1'b0, 1'b0, "clearing ENABLE before ym_limit");
    run_case(2, GAP_NONE, READY_ALWAYS, "ym_limit");
    finish_case(case_cycle_bound(2), "ym_limit");
  endtask

  // Antenna-descending slots with basis_ready held low from the first basis
  // until the last slot is loaded and its first groups have had time to
  // reach phase C. With four groups the C phases then wait behind pending
  // readouts, and every place between phase B and phase C fills.
  task automatic test_descending();
    longint hold_start;

    load_case(0, "descending");
    watchdog_cycles = case_cycle_bound(0) + 20000;
    power_on_reset();
    run_case(0, GAP_SHORT, READY_ALWAYS, "descending");
    wait_stream_beats(8, case_cycle_bound(0), "first basis before the hold");

    // Channel rows keep flowing while readouts wait
    ready_mode = READY_HOLD;
    hold_start = clk_cycle;
    wait_channel_done(case_cycle_bound(0), "channel rows with basis_ready held low");
    repeat (3000) @(posedge clk);
    note($sformatf("basis_ready held low for %0d cycles, %0d basis beats before it", clk_cycle - hold_start,
                   expect_index));
    ready_mode = READY_ALWAYS;
    finish_case(case_cycle_bound(0), "descending after the hold");
  endtask

  // Deficient columns restart from another unit vector: a static channel
  // whose column 3 fails from e_3, then channels of rank four
  task automatic test_restart();
    load_case(0, "restart");
    load_case(1, "rank4");
    watchdog_cycles = case_cycle_bound(0) * 2 + case_cycle_bound(1) + 20000;
    power_on_reset();
    run_case(0, GAP_NONE, READY_ALWAYS, "restart");
    finish_case(case_cycle_bound(0), "restart");
    check_last_slot_orthonormal(0);
    expect_status(status_bit(STATUS_DEFICIENT), status_bit(STATUS_DEFICIENT), "DEFICIENT after restart");

    // Applying a configuration at idle sets every restart offset to 0. The
    // active slot carries the channel of slot 0 and starts cold again, so
    // its basis is that of slot 0.
    set_enable(1'b0, 1'b0, "disable after restart");
    wait_idle(20000, "idle after restart");
    load_configuration(case_groups[0], case_iters[0], "restart loaded again");
    check_stream(0, 0);
    expect_total = case_groups[0] * 8;
    set_enable(1'b1, 1'b0, "enable after the load");
    wait_stream_done(case_cycle_bound(0), "restart slot again from a cold start");
    expect_quiet(1000);

    // rst_n discards the slot and the offsets
    random_clk_phase();
    pulse_core_reset();
    wait_core_alive("core out of reset before rank4");
    set_enable(1'b0, 1'b0, "clearing ENABLE before rank4");
    run_case(1, GAP_NONE, READY_ALWAYS, "rank4");
    finish_case(case_cycle_bound(1), "rank4");
    check_last_slot_orthonormal(1);
    expect_status(status_bit(STATUS_DEFICIENT), status_bit(STATUS_DEFICIENT), "DEFICIENT after rank4");
  endtask

  // Zero, rank-deficient and nearly deficient groups, DEFICIENT and its clearing
  task automatic test_deficient();
    test_plain_case("deficient", GAP_SHORT);
    expect_status(status_bit(STATUS_DEFICIENT), status_bit(STATUS_DEFICIENT), "DEFICIENT after deficient groups");
    set_enable(1'b0, 1'b0, "disable");
    wait_idle(20000, "idle after the deficient case");
    load_configuration(case_groups[0], case_iters[0], "reload");
    expect_status(status_bit(STATUS_DEFICIENT), 32'd0, "DEFICIENT after a configuration is applied");

    // Groups with a zero channel are deficient in every column of every
    // factor, so after n factors from a cold start column j holds the unit
    // vector of row (j + n) mod 8. In the first slot of the restart case
    // only group 0 has rows, and it restarts once, so groups 1 to 16, each
    // one address bit away from group 0, must show their own offsets.
    load_case(1, "restart");
    watchdog_cycles = clk_cycle + zero_groups_bound() + 20000;
    random_clk_phase();
    pulse_core_reset();
    wait_core_alive("core out of reset before the zero groups");
    load_configuration(ZERO_GROUPS, ZERO_ITERS, "zero groups");
    clear_capture();
    check_mode = CHECK_CAPTURE;
    set_enable(1'b1, 1'b0, "enable the zero groups");
    start_channel(1, GAP_NONE, 1'b0, 1);
    begin
      longint start;
      start = clk_cycle;
      while (capture_data.size() < ZERO_GROUPS * 8 && clk_cycle - start < zero_groups_bound()) begin
        @(posedge clk);
      end
    end
    expect_quiet(1000);
    check_zero_groups();
  endtask

  // rst_n alone in mid-traffic, then a fresh case; rst_n over a load
  task automatic test_core_reset();
    int release_edges [2];

    load_case(0, "workload");
    load_case(1, "short");
    load_case(2, "one_group_1");
    load_case(3, "one_group_2");
    watchdog_cycles = 400000;
    power_on_reset();
    run_case(0, GAP_SHORT, READY_STALLS, "workload before rst_n");

    // A random moment while channel rows and bases move, with a load
    // captured and waiting for idle. Its handshake has ended, so rst_n drops it.
    wait_stream_beats(random_range(8, 160), case_cycle_bound(0), "bases before rst_n");
    write_register(ADDRESS_CONFIG, config_word(1, 1), 1'b0, "CONFIG while running");
    write_load("LOAD while running");
    wait_status_lag();
    expect_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_LOAD_BUSY), status_bit(STATUS_APPLY_PENDING),
                  "load waiting before rst_n");
    repeat (random_range(0, 400)) @(posedge clk);
    random_clk_phase();
    note($sformatf("rst_n falls after %0d channel beats and %0d basis beats", chan_taken, beats_received));
    check_mode = CHECK_FORBID;
    pulse_core_reset();

    // The fresh case offers its first beat in the first clk cycle after the
    // reset, and an access starts in the first hclk cycle after it
    start_channel(1, GAP_NONE, 1'b1);
    xfer_clear();
    xfer_add(1'b0, ADDRESS_STATUS, 32'd0);
    ahb_run(1'b1);
    if (!xfer_done[0] || xfer_error[0]) begin
      fail("STATUS read in the first hclk cycle after rst_n not served with OKAY");
    end

    // CONFIGURED has fallen once the lag has passed, and ENABLE is refused
    wait_status_lag();
    expect_status(status_bit(STATUS_CONFIGURED) | status_bit(STATUS_APPLY_PENDING), 32'd0,
                  "CONFIGURED after rst_n");
    write_register(ADDRESS_CTRL, 32'd1, 1'b1, "enable write before a load after rst_n");
    expect_register(ADDRESS_CTRL, 32'd1, "CTRL kept through rst_n and a refused write");
    wait_core_alive("core out of reset");
    write_register(ADDRESS_CTRL, 32'd1, 1'b1, "enable write with the core alive, before a load");

    // Reload and run the fresh case
    check_stream(1, 0);
    write_register(ADDRESS_CTRL, 32'd0, 1'b0, "clearing ENABLE without a configuration");
    load_configuration(case_groups[1], case_iters[1], "reload after rst_n");
    set_enable(1'b1, 1'b0, "enable after reload");
    finish_case(case_cycle_bound(1), "fresh case after rst_n");

    // rst_n over a load from rest and over a load that waits in the fabric
    set_enable(1'b0, 1'b0, "disable");
    wait_idle(20000, "idle before the load sweep");
    check_mode = CHECK_FORBID;
    stop_channel();
    sweep_core_reset_over_load();

    // The last state still runs a case
    check_stream(1, 0);
    load_configuration(case_groups[1], case_iters[1], "load after the sweep");
    set_enable(1'b1, 1'b0, "enable after the sweep");
    start_channel(1, GAP_NONE, 1'b0);
    finish_case(case_cycle_bound(1), "case after the rst_n sweep");

    // test_mode bypasses both synchronizer stages, so chan_ready rises two
    // clk edges sooner after rst_n
    stop_channel();
    reset_release_edges(1'b0, release_edges[0]);
    reset_release_edges(1'b1, release_edges[1]);
    note($sformatf("chan_ready after the rst_n release edge %0d, with test_mode edge %0d", release_edges[0],
                   release_edges[1]));
    if (release_edges[1] != release_edges[0] - 2) begin
      fail($sformatf("chan_ready after edge %0d with test_mode and edge %0d without, expected two edges sooner",
                     release_edges[1], release_edges[0]));
    end
  endtask

  // Outcome of rst_n over a load whose LOAD_BUSY fell at fall_time. The
  // load is kept if LOAD_BUSY read 1 when rst_n fell, and dropped if rst_n
  // fell after the acknowledge had returned low, at most three clk cycles
  // after LOAD_BUSY. In between, either outcome is correct.
  localparam int RESET_KEEPS   = 0;
  localparam int RESET_EITHER  = 1;
  localparam int RESET_DROPS   = 2;

  function automatic int reset_outcome(input realtime reset_time, input realtime fall_time, input bit fell);
    if (!fell || reset_time < fall_time) begin
      return RESET_KEEPS;
    end else if (reset_time <= fall_time + 3 * clk_period_ps * 1ps + 0.050ns) begin
      return RESET_EITHER;
    end
    return RESET_DROPS;
  endfunction

  // STATUS once the crossing has settled after rst_n, against the outcome;
  // returns whether the load was kept
  task automatic settle_after_reset(input int outcome, input string what, output bit kept);
    logic [31:0] status;
    wait_core_alive({what, ": core out of reset"});
    wait_status(status_bit(STATUS_LOAD_BUSY), 32'd0, 40, {what, ": LOAD_BUSY after rst_n"});
    wait_status_lag();
    wait_status(status_bit(STATUS_APPLY_PENDING), 32'd0, 40, {what, ": APPLY_PENDING after rst_n"});
    read_register(ADDRESS_STATUS, status, {what, ": STATUS after rst_n"});
    kept = status[STATUS_CONFIGURED];
    if (outcome == RESET_KEEPS && !kept) begin
      fail($sformatf("%s: load lost, rst_n fell while LOAD_BUSY read 1 (STATUS %s)", what, status_text(status)));
    end else if (outcome == RESET_DROPS && kept) begin
      fail($sformatf("%s: load kept, rst_n fell after its handshake had ended (STATUS %s)", what, status_text(status)));
    end
  endtask

  // One group of a loaded slot. The sweep loads two configurations that
  // differ only in ITERS, so the basis read out tells which one is applied.
  task automatic expect_applied(input int index, input int other, input string what);
    longint start;
    clear_capture();
    check_mode = CHECK_CAPTURE;
    set_enable(1'b1, 1'b0, {what, ": enable"});
    start_channel(index, GAP_NONE, 1'b0);
    start = clk_cycle;
    while (capture_data.size() < 8 && clk_cycle - start < case_cycle_bound(index)) begin
      @(posedge clk);
    end
    set_enable(1'b0, 1'b0, {what, ": disable"});
    wait_idle(2000, {what, ": idle"});
    check_mode = CHECK_FORBID;
    if (capture_data.size() != 8) begin
      fail($sformatf("%s: %0d basis beats, expected 8", what, capture_data.size()));
    end else if (!capture_matches(0, index, 0)) begin
      if (capture_matches(0, other, 0)) begin
        fail($sformatf("%s: the basis is that of ITERS %0d, not of the loaded ITERS %0d", what, case_iters[other],
                       case_iters[index]));
      end else begin
        fail($sformatf("%s: the basis matches neither configuration", what));
      end
    end
  endtask

  // The core configured and idle. Each step writes CONFIG and LOAD, ITERS 1
  // and 2 in turn, and pulses rst_n at H0 + offset, where H0 is the hclk edge
  // that ends the LOAD write and the offset runs from 0 to 12 ns in steps of
  // 0.5 ns. Then LOAD again, LOAD once more right after LOAD_BUSY falls, while
  // the acknowledge of the one before may still be high, and rst_n at once.
  task automatic sweep_core_reset_over_load();
    int kept_late;
    int dropped;
    int waited;
    int direct;

    kept_late = 0;
    dropped   = 0;
    waited    = 0;
    direct    = 0;
    for (int step = 0; step <= 24; step++) begin
      int      index;
      int      other;
      int      cycles;
      int      outcome;
      int      leading;
      int      taken;
      bit      kept;
      bit      accepted;
      realtime offset;
      realtime load_end;
      realtime reset_time;
      string   what;

      index  = 2 + step % 2;
      other  = 3 - step % 2;
      offset = step * 0.5ns;
      what   = $sformatf("rst_n at H0 + %0.1f ns", step * 0.5);

      // Load from rest, rst_n from H0 + offset, LOAD_BUSY read in every cycle
      write_register(ADDRESS_CONFIG, config_word(1, case_iters[index]), 1'b0, {what, ": CONFIG"});
      xfer_clear();
      xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
      for (int i = 0; i < 7; i++) begin
        xfer_add(1'b0, ADDRESS_STATUS, 32'd0);
      end
      fork
        ahb_run(1'b1);
        begin
          wait (xfer_done[0]);
          load_end = $realtime;
          #(offset);
          avoid_clk_edge(0.020ns);
          reset_time = $realtime;
          pulse_core_reset();
        end
      join
      if (xfer_error[0]) begin
        fail({what, ": LOAD write refused"});
      end
      check_busy_cycles(0, 1, 7, LOAD_BUSY_MOST, what, cycles);
      outcome = reset_outcome(reset_time, load_end + cycles * 2 * HCLK_HALF, cycles >= 0);
      settle_after_reset(outcome, what, kept);
      note($sformatf("%s: rst_n %0.3f ns after H0, LOAD_BUSY fell %s, load %s", what, reset_time - load_end,
                     cycles < 0 ? "after the reads" : $sformatf("%0d hclk cycles after H0", cycles),
                     kept ? string'("kept") : string'("dropped")));
      if (kept) begin
        kept_late += outcome == RESET_EITHER;
        expect_applied(index, other, what);
      end else begin
        dropped++;
        write_register(ADDRESS_CTRL, 32'd1, 1'b1, {what, ": ENABLE with the load dropped"});
      end

      // LOAD of the same configuration, STATUS reads, then two LOAD writes.
      // One to three leading reads move the writes against the fall of
      // LOAD_BUSY, so that the one taken meets the acknowledge of the first
      // load sometimes high and sometimes low.
      leading = 1 + step % 3;
      xfer_clear();
      xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
      for (int i = 0; i < leading; i++) begin
        xfer_add(1'b0, ADDRESS_STATUS, 32'd0);
      end
      xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
      xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
      for (int i = 0; i < 8; i++) begin
        xfer_add(1'b0, ADDRESS_STATUS, 32'd0);
      end
      fork
        ahb_run(1'b1);
        begin
          wait (xfer_done[leading + 2]);
          avoid_clk_edge(0.020ns);
          reset_time = $realtime;
          pulse_core_reset();
        end
      join
      what = $sformatf("LOAD after LOAD_BUSY fell, step %0d", step);
      if (xfer_error[0]) begin
        fail({what, ": first LOAD write refused"});
      end

      // A LOAD write is refused while LOAD_BUSY is 1 and taken once it is 0
      taken    = -1;
      accepted = 1'b0;
      for (int i = leading + 1; i <= leading + 2; i++) begin
        longint position;
        position = xfer_end_hclk[i - 1] - xfer_end_hclk[0];
        if (accepted || position < LOAD_BUSY_LEAST) begin
          if (!xfer_error[i]) begin
            fail($sformatf("%s: LOAD written %0d hclk cycles after the first was taken while LOAD_BUSY was 1", what,
                           position));
          end
        end else if (position >= LOAD_BUSY_MOST && xfer_error[i]) begin
          fail($sformatf("%s: LOAD written %0d hclk cycles after the first was refused", what, position));
        end
        if (!xfer_error[i] && !accepted) begin
          accepted = 1'b1;
          taken    = i;
        end
      end
      if (taken < 0) begin
        continue;
      end

      // The second load waits while the first's acknowledge is high, at most
      // two cycles, then crosses as usual. rst_n just after it must keep it.
      check_busy_cycles(taken, leading + 3, leading + 10, LOAD_BUSY_MOST + 2, what, cycles);
      if (cycles > LOAD_BUSY_MOST) begin
        waited++;
      end else begin
        direct++;
      end
      note($sformatf("%s: LOAD written %0d hclk cycles after the first and taken, LOAD_BUSY fell %0d after it", what,
                     xfer_end_hclk[taken - 1] - xfer_end_hclk[0], cycles));
      outcome = reset_outcome(reset_time, xfer_end_time[taken] + cycles * 2 * HCLK_HALF, cycles >= 0);
      settle_after_reset(outcome, what, kept);
    end

    note($sformatf("load sweep: %0d loads kept after LOAD_BUSY fell, %0d dropped; %0d second loads waited, %0d did not",
                   kept_late, dropped, waited, direct));
    if (dropped == 0) begin
      fail("the sweep reached no rst_n after the end of a handshake");
    end
    if (waited == 0 || direct == 0) begin
      fail("the second loads did not both wait and cross at once");
    end
  endtask

  // Counts clk edges from the rst_n release to chan_ready; test_mode changes
  // only while the synchronizer agrees with rst_n
  task automatic reset_release_edges(input bit bypass, output int edges);
    random_clk_phase();
    test_mode = bypass;
    pulse_core_reset(3);
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      #(CLK_DRIVE);
    end while (!chan_ready && edges < 20);
    repeat (4) @(posedge clk);
    #(CLK_DRIVE);
    test_mode = 1'b0;
  endtask

  // hresetn alone in mid-traffic with a load waiting, then over a load
  task automatic test_fabric_reset();
    int applied_b;
    int dropped_b;
    int drained_index;

    load_case(0, "workload");
    load_case(1, "one_group_1");
    load_case(2, "one_group_2");
    watchdog_cycles = case_cycle_bound(0) + 120000;
    power_on_reset();
    run_case(0, GAP_NONE, READY_ALWAYS, "workload before hresetn");

    // A load captured while running waits for idle
    wait_stream_beats(random_range(8, 120), case_cycle_bound(0), "bases before hresetn");
    write_register(ADDRESS_CONFIG, config_word(1, 1), 1'b0, "CONFIG while running");
    write_load("LOAD while running");
    wait_status_lag();
    expect_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_RUNNING) | status_bit(STATUS_IDLE),
                  status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_RUNNING), "load captured while running");

    // hresetn at a random moment, then a CONFIG write in the first cycle after it
    repeat (random_range(1, 400)) @(posedge clk);
    note($sformatf("hresetn falls after %0d basis beats", beats_received));
    pulse_fabric_reset();
    xfer_clear();
    xfer_add(1'b1, ADDRESS_CONFIG, config_word(5, 3));
    xfer_add(1'b0, ADDRESS_CTRL, 32'd0);
    xfer_add(1'b0, ADDRESS_CONFIG, 32'd0);
    ahb_run(1'b1);
    for (int i = 0; i < 3; i++) begin
      if (!xfer_done[i] || xfer_error[i]) begin
        fail($sformatf("access %0d after hresetn not served with OKAY", i));
      end
    end
    if (xfer_rdata[1] != 32'd0) begin
      fail($sformatf("CTRL reads %h after hresetn", xfer_rdata[1]));
    end
    if (xfer_rdata[2] != config_word(5, 3)) begin
      fail($sformatf("CONFIG write in the first cycle after hresetn lost, reads %h", xfer_rdata[2]));
    end
    expect_status(status_bit(STATUS_LOAD_BUSY), 32'd0, "LOAD_BUSY after hresetn");

    // The tracker drains, the bases that leave are the expected ones, and it idles
    wait_status_lag();
    expect_status(status_bit(STATUS_RUNNING), 32'd0, "RUNNING after hresetn");
    wait_idle(30000, "drain after hresetn");
    note($sformatf("idle after hresetn at basis beat %0d", expect_index));
    wait_status_lag();
    expect_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_CONFIGURED), status_bit(STATUS_CONFIGURED),
                  "waiting load dropped by hresetn, configuration kept");
    if (expect_index % 8 != 0) begin
      fail("drain ended inside a basis");
    end
    drained_index = expect_index;
    expect_quiet(2000);

    // Enabling again resumes where the tracker stopped, without the dropped load
    // The check runs to the end of slot 1, which covers the resumed slot and a swap
    check_stream(0, drained_index);
    set_enable(1'b1, 1'b0, "enable again after hresetn");
    wait_stream_beats(2 * case_groups[0] * 8, case_cycle_bound(0), "workload resumed after hresetn");
    check_mode = CHECK_FORBID;

    // A new start for the sweep: configuration A with its slot processed
    random_clk_phase();
    pulse_core_reset();
    wait_core_alive("core reset before the load sweep");
    write_register(ADDRESS_CTRL, 32'd0, 1'b0, "disable");
    check_stream(1, 0);
    load_configuration(1, 1, "configuration A");
    set_enable(1'b1, 1'b0, "enable A");
    start_channel(1, GAP_NONE, 1'b0);
    finish_case(6000, "one_group_1 before the sweep");

    // Each iteration applies A, so its slot is due again, then loads B with
    // hresetn stepped over the load. LOAD address at edge E + 3, wait state
    // to E + 4, data phase ending at E + 5, hresetn low at edges E + delay + 2
    // and E + delay + 3.
    applied_b = 0;
    dropped_b = 0;
    for (int delay = 0; delay < 15; delay++) begin
      set_enable(1'b0, 1'b0, "disable in the sweep");
      wait_idle(4000, "idle in the sweep");
      load_configuration(1, 1, "configuration A in the sweep");
      write_register(ADDRESS_CONFIG, config_word(1, 2), 1'b0, "CONFIG B in the sweep");
      @(posedge hclk);
      #(HCLK_DRIVE);
      fork
        begin
          repeat (delay) @(posedge hclk);
          pulse_fabric_reset();
          xfer_clear();
          xfer_add(1'b0, ADDRESS_CONFIG, 32'd0);
          xfer_add(1'b0, ADDRESS_CTRL, 32'd0);
          xfer_add(1'b0, ADDRESS_STATUS, 32'd0);
          ahb_run(1'b1);
          if (!xfer_done[0] || xfer_error[0] || xfer_rdata[0] != CONFIG_RESET) begin
            fail($sformatf("delay %0d: CONFIG read in the first cycle after hresetn: done %0d error %0d data %h",
                           delay, xfer_done[0], xfer_error[0], xfer_rdata[0]));
          end
          if (!xfer_done[1] || xfer_error[1] || xfer_rdata[1] != 32'd0) begin
            fail($sformatf("delay %0d: CTRL after hresetn reads %h", delay, xfer_rdata[1]));
          end

          // hresetn clears LOAD_BUSY at once, also while the acknowledge is high
          if (!xfer_done[2] || xfer_error[2] || xfer_rdata[2][STATUS_LOAD_BUSY]) begin
            fail($sformatf("delay %0d: STATUS in the third cycle after hresetn reads %h", delay, xfer_rdata[2]));
          end
        end
        begin
          repeat (2) @(posedge hclk);
          #(HCLK_DRIVE);
          xfer_clear();
          xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
          ahb_run(1'b1);
        end
      join

      // The crossing settles with no load waiting and the core configured
      wait_status(status_bit(STATUS_LOAD_BUSY), 32'd0, 40, "LOAD_BUSY after hresetn in the sweep");
      wait_status_lag();
      wait_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_CONFIGURED) | status_bit(STATUS_IDLE),
                  status_bit(STATUS_CONFIGURED) | status_bit(STATUS_IDLE), 100, "settled after hresetn in the sweep");

      // Exactly one basis, that of A or of B, within the time of one group
      clear_capture();
      check_mode = CHECK_CAPTURE;
      set_enable(1'b1, 1'b0, "enable in the sweep");
      begin
        longint start;
        start = clk_cycle;
        while (capture_data.size() < 8 && clk_cycle - start < 3000) begin
          @(posedge clk);
        end
      end
      repeat (600) @(posedge clk);
      check_mode = CHECK_FORBID;
      if (capture_data.size() != 8) begin
        fail($sformatf("delay %0d: %0d basis beats after hresetn over a load, expected 8", delay,
                       capture_data.size()));
      end else if (capture_matches(0, 2, 0)) begin
        applied_b++;
      end else if (capture_matches(0, 1, 0)) begin
        dropped_b++;
      end else begin
        fail($sformatf("delay %0d: basis after hresetn over a load matches neither configuration", delay));
      end
    end
    note($sformatf("load sweep: B applied %0d times, dropped %0d times", applied_b, dropped_b));
    if (applied_b == 0 || dropped_b == 0) begin
      fail("the sweep did not reach both outcomes of hresetn over a load");
    end
  endtask

  // Both resets together from hclk edge plus delay, rst_n off a clk edge
  task automatic pulse_both_resets(input int extra_ps);
    @(posedge hclk);
    #(HCLK_DRIVE + 0.05ns + extra_ps * 1ps);
    hresetn = 1'b0;
    ahb_idle();
    fork
      begin
        avoid_clk_edge();
        pulse_core_reset();
      end
      begin
        repeat (FABRIC_RESET_EDGES) @(posedge hclk);
        #(HCLK_DRIVE);
        hresetn = 1'b1;
      end
    join
  endtask

  // Both resets together from a random state, over a load, then a fresh case
  task automatic test_both_resets();
    load_case(0, "workload");
    load_case(1, "short");
    watchdog_cycles = 200000;
    power_on_reset();
    run_case(0, GAP_SHORT, READY_STALLS, "workload before both resets");

    // A random moment from the first channel beats to mid-run
    repeat (random_range(1, 30000)) @(posedge clk);
    note($sformatf("both resets after %0d channel beats and %0d basis beats", chan_taken, beats_received));
    // The abandoned channel beat is withdrawn while the core is in reset
    check_mode = CHECK_FORBID;
    fork
      pulse_both_resets(random_range(0, 300));
      begin
        wait (!rst_n);
        stop_channel();
      end
    join

    // An access in the first hclk cycle after hresetn, then every reset value
    xfer_clear();
    xfer_add(1'b0, ADDRESS_CONFIG, 32'd0);
    ahb_run(1'b1);
    if (!xfer_done[0] || xfer_error[0] || xfer_rdata[0] != CONFIG_RESET) begin
      fail($sformatf("CONFIG read in the first cycle after both resets: data %h", xfer_rdata[0]));
    end
    check_both_reset_values("after both resets in mid-traffic");

    // Fresh case
    check_stream(1, 0);
    load_configuration(case_groups[1], case_iters[1], "load after both resets");
    set_enable(1'b1, 1'b0, "enable after both resets");
    start_channel(1, GAP_NONE, 1'b0);
    finish_case(case_cycle_bound(1), "fresh case after both resets");

    // Both resets over each phase of a load: LOAD address at edge E + 1,
    // resets from just after edge E + delay
    set_enable(1'b0, 1'b0, "disable");
    wait_idle(20000, "idle before the sweep");
    check_mode = CHECK_FORBID;
    for (int delay = 0; delay < 11; delay++) begin
      write_register(ADDRESS_CONFIG, config_word(3, 4), 1'b0, "CONFIG in the sweep");
      @(posedge hclk);
      #(HCLK_DRIVE);
      fork
        begin
          if (delay > 0) begin
            repeat (delay - 1) @(posedge hclk);
            pulse_both_resets(random_range(0, 300));
          end else begin
            #(0.05ns);
            hresetn = 1'b0;
            ahb_idle();
            fork
              begin
                avoid_clk_edge();
                pulse_core_reset();
              end
              begin
                repeat (2) @(posedge hclk);
                #(HCLK_DRIVE);
                hresetn = 1'b1;
              end
            join
          end
        end
        begin
          xfer_clear();
          xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
          ahb_run(1'b1);
        end
      join
      check_both_reset_values($sformatf("both resets at delay %0d of a load", delay));
    end

    // The last state still runs a case
    check_stream(1, 0);
    load_configuration(case_groups[1], case_iters[1], "load after the sweep");
    set_enable(1'b1, 1'b0, "enable after the sweep");
    start_channel(1, GAP_NONE, 1'b0);
    finish_case(case_cycle_bound(1), "case after the sweep");
  endtask

  task automatic check_both_reset_values(input string what);
    check_fabric_reset_values(what);
    wait_core_alive(what);
    wait_status_lag();
    wait_status(status_bit(STATUS_LOAD_BUSY), 32'd0, 40, what);
    wait_status_lag();
    expect_status(32'h7F, status_bit(STATUS_IDLE) | status_bit(STATUS_CORE_ALIVE), what);
  endtask

  // Every register, every refused access, loads while running and draining
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    int          groups;
    int          iters;

    load_case(0, "workload");
    watchdog_cycles = case_cycle_bound(0) * 2 + 40000;
    power_on_reset();
    groups = case_groups[0];
    iters  = case_iters[0];

    // Reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL reset value");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG reset value");
    expect_register(ADDRESS_PARAM, LANES_BUILT, "PARAM");
    wait_status_lag();
    expect_status(32'h7F, status_bit(STATUS_IDLE) | status_bit(STATUS_CORE_ALIVE), "STATUS reset value");

    // Reads of every size return the whole word
    read_register(ADDRESS_ID, data, "byte read of ID", SIZE_BYTE);
    if (data != ID_VALUE) fail($sformatf("byte read of ID gives %h", data));
    read_register(ADDRESS_ID, data, "halfword read of ID", SIZE_HALF);
    if (data != ID_VALUE) fail($sformatf("halfword read of ID gives %h", data));

    // Refused writes change nothing
    write_register(ADDRESS_CTRL, 32'd1, 1'b1, "ENABLE without a configuration");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 1'b1, "CTRL all ones without a configuration");
    write_register(ADDRESS_CONFIG, config_word(3, 3), 1'b1, "byte write of CONFIG", SIZE_BYTE);
    write_register(ADDRESS_CONFIG, config_word(3, 3), 1'b1, "halfword write of CONFIG", SIZE_HALF);
    write_register(ADDRESS_CONFIG, config_word(0, 2), 1'b1, "CONFIG with GROUPS 0");
    write_register(ADDRESS_CONFIG, config_word(33, 2), 1'b1, "CONFIG with GROUPS 33");
    write_register(ADDRESS_CONFIG, config_word(63, 2), 1'b1, "CONFIG with GROUPS 63");
    write_register(ADDRESS_CONFIG, config_word(4, 0), 1'b1, "CONFIG with ITERS 0");
    write_register(ADDRESS_CONFIG, 32'd0, 1'b1, "CONFIG of zero");
    write_register(ADDRESS_LOAD, 32'd1, 1'b1, "byte write of LOAD", SIZE_BYTE);
    write_register(ADDRESS_LOAD, 32'd1, 1'b1, "halfword write of LOAD", SIZE_HALF);
    write_register(ADDRESS_CTRL, 32'd0, 1'b1, "byte write of CTRL", SIZE_BYTE);
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL after refused writes");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after refused writes");
    wait_status_lag();
    expect_status(32'h7F, status_bit(STATUS_IDLE) | status_bit(STATUS_CORE_ALIVE), "STATUS after refused writes");

    // Writes to read-only and unlisted addresses are ignored with OKAY
    write_register(ADDRESS_ID, 32'h1234_5678, 1'b0, "write to ID");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0, "write to STATUS");
    write_register(ADDRESS_PARAM, 32'hFFFF_FFFF, 1'b0, "write to PARAM");
    write_register(12'h018, 32'hFFFF_FFFF, 1'b0, "write to 0x018");
    write_register(12'hFFC, 32'hFFFF_FFFF, 1'b0, "write to 0xFFC");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_PARAM, LANES_BUILT, "PARAM after a write");
    expect_register(12'h018, 32'd0, "unlisted address");
    expect_register(12'hFFC, 32'd0, "unlisted address");

    // A transfer is taken only with hsel and a NONSEQ or SEQ htrans
    xfer_clear();
    xfer_add(1'b1, ADDRESS_CONFIG, config_word(7, 7), SIZE_WORD, 1'b0);
    xfer_add(1'b1, ADDRESS_CONFIG, config_word(7, 7), SIZE_WORD, 1'b1, TRANS_IDLE);
    xfer_add(1'b1, ADDRESS_CONFIG, config_word(7, 7), SIZE_WORD, 1'b1, TRANS_BUSY);
    xfer_add(1'b1, ADDRESS_CONFIG, 32'd0, SIZE_BYTE, 1'b0);
    ahb_run();
    for (int i = 0; i < 4; i++) begin
      if (!xfer_done[i] || xfer_error[i]) begin
        fail($sformatf("transfer %0d without hsel or with IDLE or BUSY not answered with OKAY", i));
      end
    end
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after transfers that are not taken");

    // Field widths and unlisted bits
    write_register(ADDRESS_CONFIG, 32'hFFFF_F0E0 | config_word(32, 15), 1'b0, "CONFIG with unlisted bits set");
    expect_register(ADDRESS_CONFIG, config_word(32, 15), "CONFIG unlisted bits");
    write_register(ADDRESS_CONFIG, config_word(1, 1), 1'b0, "CONFIG GROUPS 1 ITERS 1");
    expect_register(ADDRESS_CONFIG, config_word(1, 1), "CONFIG GROUPS 1 ITERS 1");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL with ENABLE clear");
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL unlisted bits");

    // LOAD refused while the core is in reset
    random_clk_phase();
    rst_n = 1'b0;
    wait_status_lag();
    expect_status(status_bit(STATUS_CORE_ALIVE), 32'd0, "CORE_ALIVE in rst_n");
    write_register(ADDRESS_LOAD, 32'd1, 1'b1, "LOAD while CORE_ALIVE is 0");
    write_register(ADDRESS_CONFIG, config_word(2, 2), 1'b0, "CONFIG while the core is in reset");
    random_clk_phase();
    rst_n = 1'b1;
    wait_core_alive("core out of reset");
    expect_status(status_bit(STATUS_CONFIGURED) | status_bit(STATUS_LOAD_BUSY), 32'd0, "no load after the refused LOAD");

    // CONFIG and LOAD refused while LOAD_BUSY; back to back, then one cycle apart
    write_register(ADDRESS_CONFIG, config_word(groups, iters), 1'b0, "CONFIG of the workload");
    xfer_clear();
    xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
    xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
    ahb_run();
    if (xfer_error[0] || !xfer_error[1]) begin
      fail($sformatf("LOAD then LOAD back to back gave %s, %s; expected OKAY, ERROR",
                     response_name(xfer_error[0]), response_name(xfer_error[1])));
    end
    repeat (load_capture_hclk()) @(posedge hclk);
    wait_status_lag();
    wait_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_LOAD_BUSY) | status_bit(STATUS_CONFIGURED),
                status_bit(STATUS_CONFIGURED), 100, "first configuration applied");
    xfer_clear();
    xfer_add(1'b1, ADDRESS_LOAD, 32'd1);
    xfer_add(1'b0, ADDRESS_ID, 32'd0);
    xfer_add(1'b1, ADDRESS_CONFIG, config_word(9, 9));
    ahb_run();
    if (xfer_error[0] || !xfer_error[2]) begin
      fail($sformatf("LOAD, read, CONFIG gave %s for LOAD and %s for CONFIG; expected OKAY, ERROR",
                     response_name(xfer_error[0]), response_name(xfer_error[2])));
    end
    repeat (load_capture_hclk()) @(posedge hclk);
    expect_register(ADDRESS_CONFIG, config_word(groups, iters), "CONFIG after a write refused for LOAD_BUSY");
    wait_status_lag();
    wait_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_LOAD_BUSY) | status_bit(STATUS_CONFIGURED),
                status_bit(STATUS_CONFIGURED), 100, "workload configuration applied");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL all ones with a configuration");
    expect_register(ADDRESS_CTRL, 32'd1, "CTRL reads ENABLE only");
    write_register(ADDRESS_CTRL, 32'd0, 1'b0, "disable");

    // Run, and load while running: captured at once, applied only at idle
    check_stream(0, 0);
    ready_mode = READY_ALWAYS;
    set_enable(1'b1, 1'b0, "enable workload");
    start_channel(0, GAP_NONE, 1'b0);
    wait_status_lag();
    expect_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_IDLE), status_bit(STATUS_RUNNING), "RUNNING after enable");
    wait_stream_beats(16, case_cycle_bound(0), "first bases of the workload");
    write_register(ADDRESS_CONFIG, config_word(1, 1), 1'b0, "CONFIG X while running");
    write_load("LOAD X while running");
    wait_status_lag();
    expect_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_IDLE) | status_bit(STATUS_LOAD_BUSY),
                  status_bit(STATUS_APPLY_PENDING), "load X captured while running");
    write_register(ADDRESS_CONFIG, config_word(32, 1), 1'b0, "CONFIG Y while X waits");
    write_load("LOAD Y replaces X");
    wait_stream_beats(32, case_cycle_bound(0), "bases with loads waiting");

    // Disable; a load during the drain replaces Y, and a CONFIG write after it only changes the next load
    set_enable(1'b0, 1'b0, "disable in slot 0");
    write_register(ADDRESS_CONFIG, config_word(groups, iters), 1'b0, "CONFIG W during the drain");
    write_load("LOAD W during the drain");
    write_register(ADDRESS_CONFIG, config_word(2, 1), 1'b0, "CONFIG Z while W waits");
    wait_status_lag();
    read_register(ADDRESS_STATUS, status, "STATUS during the drain");
    if (!status[STATUS_APPLY_PENDING] || status[STATUS_IDLE] || status[STATUS_RUNNING]) begin
      fail($sformatf("during the drain STATUS %s, expected APPLY_PENDING 1, IDLE 0, RUNNING 0", status_text(status)));
    end
    wait_idle(20000, "idle after the drain");
    wait_status_lag();
    expect_status(status_bit(STATUS_APPLY_PENDING) | status_bit(STATUS_CONFIGURED), status_bit(STATUS_CONFIGURED),
                  "W applied at idle");
    expect_register(ADDRESS_CONFIG, config_word(2, 1), "CONFIG Z kept");
    if (expect_index >= case_groups[0] * 8 || expect_index % 8 != 0) begin
      fail($sformatf("drain of slot 0 ended at beat %0d", expect_index));
    end
    note($sformatf("drain ended at basis beat %0d", expect_index));
    expect_quiet(1500);

    // W restarts slot 0 cold, so every basis of the case follows from the
    // first; the check runs into slot 1 past the swap
    check_stream(0, 0);
    set_enable(1'b1, 1'b0, "enable after W");
    wait_stream_beats(case_groups[0] * 8 + 64, case_cycle_bound(0), "workload after W");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  bit run_started = 1'b0;

  initial begin
    error_count     = 0;
    watchdog_cycles = 100000;
    chan_fill       = 0;
    expect_fill     = 0;
    check_mode      = CHECK_FORBID;
    output_seen     = 1'b0;
    beats_received  = 0;
    rst_n           = 1'b0;
    hresetn         = 1'b0;
    test_mode       = 1'b0;
    period_ns       = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps   = int'(period_ns * 1000.0);
    test_name       = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random_next());
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, int'(period_ns * 1000.0));

    if (!(test_name inside {"workload", "round_trip", "stalls", "late_rows", "exponents", "deficient", "descending", "core_reset", "fabric_reset", "both_resets", "registers", "restart"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    run_started = 1'b1;
  end

  // One process for each run keeps the compiled processes small
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "round_trip") begin
      test_round_trip();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "late_rows") begin
      test_late_rows();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "exponents") begin
      test_exponents();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "deficient") begin
      test_deficient();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "descending") begin
      test_descending();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "restart") begin
      test_restart();
      finish_run();
    end
  end

endmodule
