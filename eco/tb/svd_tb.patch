# -----------------------------------------------------------------------------
# svd_tb.patch : testbench of the rounded basis write-back
# -----------------------------------------------------------------------------
--- a/tb/svd_tb.sv
+++ b/tb/svd_tb.sv
@@ -3,6 +3,11 @@
 // -----------------------------------------------------------------------------
 `timescale 1ns/1ps
 
+// Case folder, the frozen cases unless set
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
 module svd_tb;
 
   // ===========================================================================
@@ -12,7 +17,7 @@
   localparam int SLOT_BEATS   = 2048;
   localparam int CHAN_DEPTH   = 32768;
   localparam int EXPECT_DEPTH = 8192;
-  localparam int CASE_SLOTS   = 4;
+  localparam int CASE_SLOTS   = 5;
   localparam int XFER_MAX     = 16;
   localparam int ERROR_LIMIT  = 20;
 
@@ -56,6 +61,28 @@
   localparam int GAP_SHORT = 1;
   localparam int GAP_LATE  = 2;
 
+  // Write-back events of the rounded rule, counted in I and in Q
+  localparam int EVENT_TIE_POSITIVE_EVEN  = 0;
+  localparam int EVENT_TIE_POSITIVE_ODD   = 1;
+  localparam int EVENT_TIE_NEGATIVE_EVEN  = 2;
+  localparam int EVENT_TIE_NEGATIVE_ODD   = 3;
+  localparam int EVENT_INTO_SATURATION    = 4;
+  localparam int EVENT_TIE_POSITIVE_LIMIT = 5;
+  localparam int EVENT_ABOVE_LIMIT        = 6;
+  localparam int EVENT_MOST_NEGATIVE      = 7;
+  localparam int EVENT_TIE_NEGATIVE_LIMIT = 8;
+  localparam int EVENT_BELOW_LIMIT        = 9;
+  localparam int EVENT_COUNT              = 10;
+
+  // Write-back values before rounding, given only for the rounded rule
+`ifdef WRITEBACK_FOLDER
+  localparam bit    WRITEBACK_CHECK = 1'b1;
+  localparam string WRITEBACK_ROOT  = `WRITEBACK_FOLDER;
+`else
+  localparam bit    WRITEBACK_CHECK = 1'b0;
+  localparam string WRITEBACK_ROOT  = "";
+`endif
+
   // Inputs change this long after their clock edge
   localparam realtime CLK_DRIVE  = 0.100ns;
   localparam realtime HCLK_DRIVE = 0.200ns;
@@ -286,12 +313,14 @@
   // Test cases
   // ===========================================================================
 
-  logic [127:0] chan_store    [CHAN_DEPTH];
-  logic [135:0] expect_store  [EXPECT_DEPTH];
-  logic [127:0] received_store[EXPECT_DEPTH];
-  logic [127:0] chan_buffer   [CHAN_DEPTH];
-  logic [135:0] expect_buffer [EXPECT_DEPTH];
-  logic [7:0]   config_buffer [4];
+  logic [127:0] chan_store      [CHAN_DEPTH];
+  logic [135:0] expect_store    [EXPECT_DEPTH];
+  logic [255:0] writeback_store [EXPECT_DEPTH];
+  logic [127:0] received_store  [EXPECT_DEPTH];
+  logic [127:0] chan_buffer     [CHAN_DEPTH];
+  logic [135:0] expect_buffer   [EXPECT_DEPTH];
+  logic [255:0] writeback_buffer[EXPECT_DEPTH];
+  logic [7:0]   config_buffer   [4];
 
   string case_name        [CASE_SLOTS];
   int    case_groups      [CASE_SLOTS];
@@ -308,7 +337,7 @@
     int    chan_beats;
     int    expect_beats;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {`CASE_FOLDER, name, "/"};
     for (int i = 0; i < 4; i++) begin
       config_buffer[i] = 8'hFF;
     end
@@ -356,6 +385,23 @@
     for (int i = 0; i < expect_beats; i++) begin
       expect_store[expect_fill + i] = expect_buffer[i];
     end
+
+    // Write-back values, one line a basis beat. A field with only its
+    // rounded flag clear marks an unread line, since a unit entry is zero.
+    if (WRITEBACK_CHECK) begin
+      for (int i = 0; i <= expect_beats && i < EXPECT_DEPTH; i++) begin
+        writeback_buffer[i] = {8{32'h7FFF_FFFF}};
+      end
+      $readmemh({WRITEBACK_ROOT, name, "/writeback.hex"}, writeback_buffer);
+      if (writeback_buffer[expect_beats - 1][31:0] == 32'h7FFF_FFFF
+          || writeback_buffer[expect_beats][31:0] != 32'h7FFF_FFFF) begin
+        fail({"writeback.hex does not hold exactly the bases of expect.hex: ", name});
+        finish_run();
+      end
+      for (int i = 0; i < expect_beats; i++) begin
+        writeback_store[expect_fill + i] = writeback_buffer[i];
+      end
+    end
     expect_fill += expect_beats;
 
     note($sformatf("case %s: GROUPS %0d, ITERS %0d, %0d slots", name, case_groups[index],
@@ -545,6 +591,12 @@
                            expected[135:128], expect_index % 8 == 0, expected[127:0]));
           end
           received_store[case_expect_base[check_case] + expect_index] = data;
+          if (WRITEBACK_CHECK) begin
+            check_writeback(data, writeback_store[case_expect_base[check_case] + expect_index],
+                            $sformatf("%s beat %0d (slot %0d, group %0d, row %0d)", case_name[check_case], expect_index,
+                                      basis_number / case_groups[check_case], basis_number % case_groups[check_case],
+                                      expect_index % 8));
+          end
           expect_index++;
         end
       end
@@ -756,6 +808,177 @@
   endtask
 
   // ===========================================================================
+  // Rounded write-back
+  // ===========================================================================
+
+  int writeback_events [EVENT_COUNT][2];
+
+  initial begin
+    for (int event_index = 0; event_index < EVENT_COUNT; event_index++) begin
+      writeback_events[event_index][0] = 0;
+      writeback_events[event_index][1] = 0;
+    end
+  end
+
+  function automatic string event_name(input int event_index);
+    case (event_index)
+      EVENT_TIE_POSITIVE_EVEN:  return "tie_positive_even";
+      EVENT_TIE_POSITIVE_ODD:   return "tie_positive_odd";
+      EVENT_TIE_NEGATIVE_EVEN:  return "tie_negative_even";
+      EVENT_TIE_NEGATIVE_ODD:   return "tie_negative_odd";
+      EVENT_INTO_SATURATION:    return "rounded_into_saturation";
+      EVENT_TIE_POSITIVE_LIMIT: return "tie_at_positive_limit";
+      EVENT_ABOVE_LIMIT:        return "above_positive_limit";
+      EVENT_MOST_NEGATIVE:      return "most_negative_rounded";
+      EVENT_TIE_NEGATIVE_LIMIT: return "tie_at_negative_limit";
+      default:                  return "below_negative_limit";
+    endcase
+  endfunction
+
+  // Least count of each event over the directed cases; every tie class
+  // must also show in both parts
+  function automatic int event_goal(input int event_index);
+    case (event_index)
+      EVENT_TIE_POSITIVE_EVEN:  return 2;
+      EVENT_TIE_POSITIVE_ODD:   return 2;
+      EVENT_TIE_NEGATIVE_EVEN:  return 2;
+      EVENT_TIE_NEGATIVE_ODD:   return 2;
+      EVENT_INTO_SATURATION:    return 2;
+      EVENT_MOST_NEGATIVE:      return 2;
+      default:                  return 1;
+    endcase
+  endfunction
+
+  // n = q + 1 where bit sh - 1 is set and q is odd or a lower bit is set
+  function automatic logic signed [29:0] rounded_value(input logic signed [28:0] quotient, input bit half,
+                                                        input bit sticky);
+    logic signed [29:0] value;
+    value = quotient;
+    if (half && (sticky || quotient[0])) begin
+      value = value + 30'sd1;
+    end
+    return value;
+  endfunction
+
+  function automatic logic [15:0] saturated_part(input logic signed [29:0] value);
+    if (value > 30'sd32767) begin
+      return 16'h7FFF;
+    end
+    if (value < -30'sd32768) begin
+      return 16'h8000;
+    end
+    return value[15:0];
+  endfunction
+
+  task automatic count_writeback_events(input logic signed [28:0] quotient, input bit half, input bit sticky,
+                                        input int part);
+    logic signed [29:0] value;
+    bit                 tie;
+
+    tie   = half && !sticky;
+    value = rounded_value(quotient, half, sticky);
+
+    // Ties by sign and by parity of q
+    if (tie) begin
+      case ({quotient < 0, quotient[0]})
+        2'b00:   writeback_events[EVENT_TIE_POSITIVE_EVEN][part]++;
+        2'b01:   writeback_events[EVENT_TIE_POSITIVE_ODD][part]++;
+        2'b10:   writeback_events[EVENT_TIE_NEGATIVE_EVEN][part]++;
+        default: writeback_events[EVENT_TIE_NEGATIVE_ODD][part]++;
+      endcase
+    end
+
+    // Limits of Q1.15
+    if (quotient == 29'sd32767 && half) begin
+      writeback_events[EVENT_INTO_SATURATION][part]++;
+      if (tie) begin
+        writeback_events[EVENT_TIE_POSITIVE_LIMIT][part]++;
+      end
+    end
+    if (quotient > 29'sd32767) begin
+      writeback_events[EVENT_ABOVE_LIMIT][part]++;
+    end
+    if (value == -30'sd32768) begin
+      writeback_events[EVENT_MOST_NEGATIVE][part]++;
+      if (tie) begin
+        writeback_events[EVENT_TIE_NEGATIVE_LIMIT][part]++;
+      end
+    end
+    if (value < -30'sd32768) begin
+      writeback_events[EVENT_BELOW_LIMIT][part]++;
+    end
+  endtask
+
+  // Every part of a basis beat that phase C rounded is the rule's value of
+  // its write-back field; unit entries of deficient columns are left out
+  task automatic check_writeback(input logic [127:0] data, input logic [255:0] fields, input string where);
+    logic [31:0]        field;
+    logic signed [28:0] quotient;
+    logic [15:0]        expected;
+
+    for (int part = 0; part < 8; part++) begin
+      field = fields[32 * part +: 32];
+      if (field[31]) begin
+        quotient = field[28:0];
+        expected = saturated_part(rounded_value(quotient, field[30], field[29]));
+        if (data[16 * part +: 16] !== expected) begin
+          fail($sformatf("%s: column %0d %s stored as %h, the rule gives %h (x >>> sh %0d, bit sh - 1 %0d, lower bits %0d)",
+                         where, part / 2, part % 2 == 0 ? "I" : "Q", data[16 * part +: 16], expected, quotient,
+                         field[30], field[29]));
+        end
+        count_writeback_events(quotient, field[30], field[29], part % 2);
+      end
+    end
+  endtask
+
+  task automatic report_writeback_events();
+    for (int event_index = 0; event_index < EVENT_COUNT; event_index++) begin
+      note($sformatf("write-back %-24s I %4d  Q %4d", event_name(event_index), writeback_events[event_index][0],
+                     writeback_events[event_index][1]));
+    end
+  endtask
+
+  task automatic check_writeback_coverage();
+    int total;
+    for (int event_index = 0; event_index < EVENT_COUNT; event_index++) begin
+      total = writeback_events[event_index][0] + writeback_events[event_index][1];
+      if (total < event_goal(event_index)) begin
+        fail($sformatf("coverage: write-back %s reached %0d times, at least %0d needed", event_name(event_index),
+                       total, event_goal(event_index)));
+      end
+      if (event_index <= EVENT_TIE_NEGATIVE_ODD
+          && (writeback_events[event_index][0] == 0 || writeback_events[event_index][1] == 0)) begin
+        fail($sformatf("coverage: write-back %s not reached in both I and Q", event_name(event_index)));
+      end
+    end
+  endtask
+
+  // Largest change in LSB of a part between the bases read out in the first
+  // slot and in a later slot of a case
+  function automatic int basis_drift(input int index, input int slot);
+    logic [127:0] first;
+    logic [127:0] later;
+    int           difference;
+    int           drift;
+
+    drift = 0;
+    for (int beat = 0; beat < case_groups[index] * 8; beat++) begin
+      first = received_store[case_expect_base[index] + beat];
+      later = received_store[case_expect_base[index] + slot * case_groups[index] * 8 + beat];
+      for (int part = 0; part < 8; part++) begin
+        difference = int'($signed(later[16 * part +: 16])) - int'($signed(first[16 * part +: 16]));
+        if (difference < 0) begin
+          difference = -difference;
+        end
+        if (difference > drift) begin
+          drift = difference;
+        end
+      end
+    end
+    return drift;
+  endfunction
+
+  // ===========================================================================
   // AHB-Lite master
   // ===========================================================================
 
@@ -1422,9 +1645,63 @@
     note($sformatf("basis_ready held low for %0d cycles, %0d basis beats before it", clk_cycle - hold_start,
                    expect_index));
     ready_mode = READY_ALWAYS;
+
+    // The case bound leaves out the hold, so the watchdog restarts here
+    watchdog_cycles = clk_cycle + case_cycle_bound(0) + 20000;
     finish_case(case_cycle_bound(0), "descending after the hold");
   endtask
 
+  // Directed cases of the rounded write-back, each from a core reset, the
+  // drift of a static channel over eight slots, and the limit of Ym
+  task automatic test_writeback();
+    longint bound;
+    string  drifts;
+
+    // STATUS DEFICIENT at the end of each case
+    bit deficient [5] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
+
+    if (!WRITEBACK_CHECK) begin
+      fail("test writeback needs the write-back values of the rounded rule (WRITEBACK_FOLDER)");
+      finish_run();
+    end
+    load_case(0, "ties");
+    load_case(1, "saturation");
+    load_case(2, "most_negative");
+    load_case(3, "drift");
+    load_case(4, "ym_clamp");
+    bound = 0;
+    for (int index = 0; index < 5; index++) begin
+      bound += case_cycle_bound(index);
+    end
+    watchdog_cycles = bound + 20000;
+    power_on_reset();
+
+    for (int index = 0; index < 5; index++) begin
+      if (index > 0) begin
+        random_clk_phase();
+        pulse_core_reset();
+        wait_core_alive({"core out of reset before ", case_name[index]});
+        set_enable(1'b0, 1'b0, {"clearing ENABLE before ", case_name[index]});
+      end
+      run_case(index, GAP_NONE, READY_ALWAYS, case_name[index]);
+      finish_case(case_cycle_bound(index), case_name[index]);
+      wait_status_lag();
+      expect_status(status_bit(STATUS_DEFICIENT), deficient[index] ? status_bit(STATUS_DEFICIENT) : 32'd0,
+                    {"DEFICIENT after ", case_name[index]});
+    end
+
+    report_writeback_events();
+    check_writeback_coverage();
+
+    // Drift from the first slot's bases, by slot
+    drifts = "";
+    for (int slot = 0; slot < case_slots[3]; slot++) begin
+      drifts = {drifts, $sformatf(" %0d", basis_drift(3, slot))};
+    end
+    note({"drift after each slot in LSB:", drifts});
+    $display("FIGURE writeback_drift_lsb %0d", basis_drift(3, case_slots[3] - 1));
+  endtask
+
   // Deficient columns restart from another unit vector: a static channel
   // whose column 3 fails from e_3, then channels of rank four
   task automatic test_restart();
@@ -2260,7 +2537,7 @@
     void'(random_next());
     $display("test %s, seed %0d, clk period %0d ps", test_name, seed, int'(period_ns * 1000.0));
 
-    if (!(test_name inside {"workload", "round_trip", "stalls", "late_rows", "exponents", "deficient", "descending", "core_reset", "fabric_reset", "both_resets", "registers", "restart"})) begin
+    if (!(test_name inside {"workload", "round_trip", "stalls", "late_rows", "exponents", "deficient", "descending", "core_reset", "fabric_reset", "both_resets", "registers", "restart", "writeback"})) begin
       fail({"unknown test ", test_name});
       finish_run();
     end
@@ -2363,5 +2640,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "writeback") begin
+      test_writeback();
+      finish_run();
+    end
+  end
 
 endmodule
