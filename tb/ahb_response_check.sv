// -----------------------------------------------------------------------------
// ahb_response_check.sv : AHB-Lite slave response form checks
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_response_check (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        quiet,
  output int          violations
);

  logic    data_phase;
  logic    data_write;
  int      data_cycles;
  realtime hclk_edge_time;
  realtime reset_change_time;

  initial begin
    violations        = 0;
    data_phase        = 1'b0;
    data_write        = 1'b0;
    data_cycles       = 0;
    hclk_edge_time    = 0.0;
    reset_change_time = 0.0;
  end

  task automatic report(input string message);
    violations++;
    if (quiet) begin
      return;
    end
    $display("ERROR %0.3f ns ahb: %s", $realtime, message);
  endtask

  // Sampled response form. A read ends in its first cycle with OKAY. A write
  // has one wait state, then ends with OKAY or with a two-cycle ERROR whose
  // first cycle has hreadyout low.
  always begin
    @(posedge hclk);
    if (!hresetn) begin
      data_phase = 1'b0;
    end else begin
      if (!data_phase) begin
        if (!hreadyout || hresp) begin
          report($sformatf("hreadyout %0d hresp %0d outside a data phase", hreadyout, hresp));
        end
      end else begin
        data_cycles++;
        if (!data_write) begin
          if (!hreadyout || hresp) begin
            report($sformatf("read answered with hreadyout %0d hresp %0d in its first cycle", hreadyout, hresp));
          end
        end else if (data_cycles == 1) begin
          if (hreadyout || hresp) begin
            report($sformatf("write without its wait state: hreadyout %0d hresp %0d", hreadyout, hresp));
          end
        end else if (data_cycles == 2) begin
          if (!hreadyout && !hresp) begin
            report("write with a second wait state");
          end else if (hreadyout && hresp) begin
            report("hresp high with hreadyout high without a first ERROR cycle");
          end
        end else if (data_cycles == 3) begin
          if (!(hreadyout && hresp)) begin
            report("ERROR response not completed by a second cycle with hresp and hreadyout high");
          end
        end else begin
          report("data phase longer than an ERROR after a wait state");
        end
      end

      // Transfer taken at this edge enters its data phase
      if (hready) begin
        data_phase  = hsel && htrans[1];
        data_write  = hwrite;
        data_cycles = 0;
      end
    end
  end

  // Outputs change only on an hclk edge or with hresetn. Both are watched
  // in the same process, so that they are always seen before what they cause.
  logic        last_hresetn;
  logic        last_hclk;
  logic [33:0] last_outputs;
  logic [33:0] outputs;

  initial begin
    last_hresetn = 1'b0;
    last_hclk    = 1'b0;
    last_outputs = '0;
  end

  always begin
    @(hreadyout or hresp or hrdata or hresetn or hclk);
    if (hclk !== last_hclk) begin
      last_hclk = hclk;
      if (hclk) begin
        hclk_edge_time = $realtime;
      end
    end
    if (hresetn !== last_hresetn) begin
      last_hresetn      = hresetn;
      reset_change_time = $realtime;
    end
    outputs = {hreadyout, hresp, hrdata};
    if (outputs !== last_outputs) begin
      if ($realtime != hclk_edge_time && $realtime != reset_change_time && $realtime > 0.0) begin
        report($sformatf("AHB-Lite output changed between hclk edges (last edge %0.3f ns, reset change %0.3f ns, hresetn %0d): {hreadyout, hresp, hrdata} %h to %h",
                         hclk_edge_time, reset_change_time, hresetn, last_outputs, outputs));
      end
      last_outputs = outputs;
    end
  end

endmodule
