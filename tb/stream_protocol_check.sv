// -----------------------------------------------------------------------------
// stream_protocol_check.sv : channel and basis stream protocol checks
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module stream_protocol_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chan_valid,
  input  logic         chan_ready,
  input  logic         basis_valid,
  input  logic         basis_ready,
  input  logic [127:0] basis_data,
  input  logic         basis_first,
  input  logic [4:0]   basis_group,
  input  logic         quiet,
  output int           violations
);

  int       high_edges;
  int       edges_seen;
  logic     reset_since_edge;
  logic     previous_valid;
  logic     previous_ready;
  logic [127:0] previous_data;
  logic     previous_first;
  logic [4:0] previous_group;
  realtime  clk_edge_time;
  realtime  reset_change_time;

  initial begin
    violations        = 0;
    high_edges        = 0;
    edges_seen        = 0;
    reset_since_edge  = 1'b1;
    previous_valid    = 1'b0;
    previous_ready    = 1'b0;
    clk_edge_time     = 0.0;
    reset_change_time = 0.0;
  end

  task automatic report(input string message);
    violations++;
    if (quiet) begin
      return;
    end
    $display("ERROR %0.3f ns stream: %s", $realtime, message);
  endtask

  // Outputs fall at once with rst_n
  always begin
    @(negedge rst_n);
    reset_since_edge  = 1'b1;
    #(1ps);
    if (chan_ready) begin
      report("chan_ready still high 1 ps after rst_n fell");
    end
    if (basis_valid) begin
      report("basis_valid still high 1 ps after rst_n fell");
    end
  end

  // Sampled checks
  always begin
    @(posedge clk);
    clk_edge_time = $realtime;

    // The core is in reset while rst_n is low and for the two synchronizer
    // edges after it rises, so neither stream may move at those edges. The
    // first edges are not judged, because the reset has not yet acted.
    if (!rst_n) begin
      high_edges = 0;
    end else if (high_edges < 1000) begin
      high_edges++;
    end
    if (edges_seen < 1000) begin
      edges_seen++;
    end
    if ((!rst_n || high_edges <= 2) && edges_seen > 4) begin
      if (chan_ready) begin
        report($sformatf("chan_ready high at a clk edge while the core is in reset (%0d edges after release)", high_edges));
      end
      if (chan_ready && chan_valid) begin
        report("channel beat taken while the core is in reset");
      end
      if (basis_valid) begin
        report($sformatf("basis_valid high at a clk edge while the core is in reset (%0d edges after release)", high_edges));
      end
    end

    // Offered basis beat held until taken
    if (previous_valid && !previous_ready && !reset_since_edge) begin
      if (!basis_valid) begin
        report("basis_valid fell before the beat was taken");
      end else if (basis_data !== previous_data || basis_first !== previous_first || basis_group !== previous_group) begin
        report("basis beat changed while offered and not taken");
      end
    end

    previous_valid   = basis_valid;
    previous_ready   = basis_ready;
    previous_data    = basis_data;
    previous_first   = basis_first;
    previous_group   = basis_group;
    reset_since_edge = !rst_n;
  end

  // Outputs change only on a clk edge or with rst_n. Both are watched in
  // the same process, so that they are always seen before what they cause.
  logic         last_rst_n;
  logic         last_clk;
  logic [135:0] last_outputs;
  logic [135:0] outputs;

  initial begin
    last_rst_n   = 1'b0;
    last_clk     = 1'b0;
    last_outputs = '0;
  end

  always begin
    @(chan_ready or basis_valid or basis_first or basis_group or basis_data or rst_n or clk);
    if (clk !== last_clk) begin
      last_clk = clk;
      if (clk) begin
        clk_edge_time = $realtime;
      end
    end
    if (rst_n !== last_rst_n) begin
      last_rst_n        = rst_n;
      reset_change_time = $realtime;
    end
    outputs = {chan_ready, basis_valid, basis_first, basis_group, basis_data};
    if (outputs !== last_outputs) begin
      if ($realtime != clk_edge_time && $realtime != reset_change_time && $realtime > 0.0) begin
        report($sformatf("core output changed between clk edges (last edge %0.3f ns): {chan_ready, basis_valid, basis_first, basis_group, basis_data} %h to %h",
                         clk_edge_time, last_outputs, outputs));
      end
      last_outputs = outputs;
    end
  end

endmodule
