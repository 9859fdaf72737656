diff -ruN a/constraints/common.sdc b/constraints/common.sdc
--- a/constraints/common.sdc
+++ b/constraints/common.sdc
@@ -20,9 +20,12 @@
 set_timing_derate -late 1.05 -cell_delay
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
-# The SRAM has only a typical view, so it carries twice the derate of the cells.
+# The SRAM has only a typical view, so it carries twice the derate of the cells. Its setup and hold times are
+# checks, which -cell_delay leaves at their typical values, so they are raised by the same 10% on their own.
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
+set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
+set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
 
 # Port budgets count from the mean clock arrival at the registers.
 source /opt/signoff/sdc.tcl
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=ahb",
       "+test=cases",
       "+test=stopped_early",
-      "+test=unsettled"
+      "+test=unsettled",
+      "+test=reset_windows"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/tgr_regs.v b/rtl/tgr_regs.v
--- a/rtl/tgr_regs.v
+++ b/rtl/tgr_regs.v
@@ -1,6 +1,7 @@
 // AHB-Lite register block on clk_fab. The address phase is held in flops
-// without reset and HREADYOUT is low during reset, so a transfer that meets a
-// reset waits and is performed once the reset ends. Core levels and event
+// without reset and HREADYOUT is low during reset, so a transfer whose data
+// phase meets a reset waits and is performed once the reset ends. An ERROR
+// response already begun still ends in its second cycle. Core levels and event
 // requests arrive through synchronizers, and the rising edge of a request
 // sets an interrupt cause, counts a tile or captures LAST_RESULT.
 module tgr_regs (
@@ -148,8 +149,11 @@
         error_second <= error_first;
     end
 
-    assign hreadyout = ~reset & ~error_first;
-    assign hresp = ~reset & (error_first | error_second);
+    // The second ERROR cycle is driven even when a reset has just begun, so
+    // that a response once started always ends as ERROR. The reset only
+    // holds transfers whose data phase has not yet been answered.
+    assign hreadyout = error_second | (~reset & ~error_first);
+    assign hresp = error_first | error_second;
 
     // Byte lanes
     reg [3:0] byte_enable;
diff -ruN a/rtl/tgr_sequencer.v b/rtl/tgr_sequencer.v
--- a/rtl/tgr_sequencer.v
+++ b/rtl/tgr_sequencer.v
@@ -286,13 +286,11 @@
         end
     end
 
-    // Outcome, held until the next recovery ends
+    // Outcome, held until the next recovery stops
+    // No reset: the register block samples these when the recovered request
+    // reaches it, which can be after a core reset has begun.
     always @(posedge clk) begin
-        if (reset) begin
-            last_iterations <= 5'd0;
-            last_converged <= 1'b0;
-        end
-        else if (stop_now) begin
+        if (stop_now) begin
             last_iterations <= iteration;
             last_converged <= ~sticky_fail;
         end
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -133,8 +133,18 @@
        ``disputed_rows_mixed``
      - Tiles that never converge, at high noise, at large amplitude with
        large offsets, and with row minima of 64 and more.
+   * - ``reset_windows``
+     - ``converge_first``
+     - Refused transfers (HSIZE 3, and CONFIG and ITI writes while armed)
+       whose second ERROR cycle is the first cycle of the internal fab reset.
+       Each must still end there with ERROR and change nothing, and the next
+       transfer must wait out the reset. Then ``rst_core_n`` is pulsed for
+       four cycles just after a recovery at LIMIT 1 ends, first sampled low
+       2 to 13 cycles before the first result beat, which is timed from a
+       reference tile. ``LAST_RESULT`` must keep 0x101 and ``NOT_CONVERGED``
+       must stay clear, whether or not the event is lost with the reset.
 
-All eleven runs take about 6 s together on the RTL.
+All twelve runs take about 5 s together on the RTL.
 
 A recovery that converges a few iterations after a wrong message has
 usually corrected it, so the runs up to ``cases`` miss most faults in a
diff -ruN a/tb/tb_balalaika_tgr.sv b/tb/tb_balalaika_tgr.sv
--- a/tb/tb_balalaika_tgr.sv
+++ b/tb/tb_balalaika_tgr.sv
@@ -1709,6 +1709,130 @@
     run_case_list(names, 2'd3);
   endtask
 
+  // Edge 0 is the first to sample rst_fab_n low. The slave takes the refused
+  // transfer on edge 1, and the internal reset is asserted from edge 2, which
+  // is where the ERROR response is in its second cycle. A transfer to the other
+  // slave goes first, so that ahb_hready is high on edge 1.
+  task automatic error_into_fab_reset(input string where, input logic write, input logic [11:0] addr,
+                                      input logic [2:0] size, input logic [31:0] data, input int cycles);
+    logic [1:0] first_cycle;
+    logic [1:0] second_cycle;
+    int         first_edge;
+    request_where = where;
+    ahb_acquire();
+    set_request(0, 1'b0, TRANS_NONSEQ, 1'b1, REG_CONFIG, SIZE_WORD, $urandom, 1'b0, 1'b0, 32'h0);
+    set_request(1, 1'b1, TRANS_NONSEQ, write, addr, size, data, 1'b1, 1'b0, 32'h0);
+    set_request(2, 1'b1, TRANS_NONSEQ, 1'b1, REG_IRQ_ENABLE, SIZE_WORD, 32'h5, 1'b0, 1'b0, 32'h0);
+    set_request(3, 1'b1, TRANS_NONSEQ, 1'b0, REG_CONFIG, SIZE_WORD, 32'h0, 1'b0, 1'b1, 32'h0000_000F);
+    fork
+      pulse_fab_reset(cycles);
+      begin
+        @(posedge clk_fab);
+        first_edge = cycle_fab + 1;
+        model_fab_reset();
+        ahb_run(4, 1'b1);
+      end
+      begin
+        repeat (4) @(posedge clk_fab);
+        first_cycle = {ahb_hresp, ahb_hreadyout};
+        @(posedge clk_fab);
+        second_cycle = {ahb_hresp, ahb_hreadyout};
+      end
+    join
+    ahb_release();
+
+    if (first_cycle !== 2'b10)
+      fail($sformatf("%s: first ERROR cycle shows HRESP %b HREADYOUT %b", where,
+                     first_cycle[1], first_cycle[0]));
+    if (second_cycle !== 2'b11)
+      fail($sformatf("%s: second ERROR cycle, the first of the fab reset, shows HRESP %b HREADYOUT %b",
+                     where, second_cycle[1], second_cycle[0]));
+    if (response_cycle[1] != first_edge + 3 || response_waits[1] != 1)
+      fail($sformatf("%s: the refused transfer ended %0d cycles after its address phase, with %0d wait states",
+                     where, response_cycle[1] - first_edge - 1, response_waits[1]));
+    if (response_cycle[2] < fab_release_cycle + 4)
+      fail($sformatf("%s: the next transfer ended %0d cycles after the release, before the reset did",
+                     where, response_cycle[2] - fab_release_cycle));
+    check_register_file(where);
+  endtask
+
+  // Pulses rst_core_n low for four cycles, so that it is first sampled low on
+  // the given clk_core edge. Registers take their reset values on the fourth
+  // edge, so the quiet window starts one edge later.
+  task automatic core_reset_at(input int reset_edge);
+    do
+      @(posedge clk_core);
+    while (cycle_core < reset_edge - 1);
+    core_disturbed <= 1'b1;
+    #(DRIVE_DELAY);
+    rst_core_n = 1'b0;
+    repeat (4) @(posedge clk_core);
+    #(DRIVE_DELAY);
+    rst_core_n = 1'b1;
+    @(posedge clk_core);
+    core_quiet <= 1'b1;
+    repeat (2) @(posedge clk_core);
+    core_quiet <= 1'b0;
+    repeat (8) @(posedge clk_core);
+    core_disturbed <= 1'b0;
+  endtask
+
+  // Refused transfers cut by the fab reset, and core resets just after a
+  // recovery ends.
+  task automatic run_reset_windows();
+    int    latency;
+    int    check_latency;
+    string where;
+    live_tags = 4'b0100;
+    gap_percent = 3;
+    other_waits = 0;
+    load_case(0, "converge_first");
+
+    // HSIZE error with the core idle, configuration writes while armed
+    error_into_fab_reset("HSIZE 3 read of ID", 1'b0, REG_ID, 3'd3, 32'h0, 5);
+    prepare(0, 2'd2);
+    error_into_fab_reset("CONFIG write while armed", 1'b1, REG_CONFIG, SIZE_WORD, 32'h0000_0203, 6);
+    prepare(0, 2'd2);
+    error_into_fab_reset("ITI_HI[2] halfword write while armed", 1'b1, iti_addr(5) + 12'd2, SIZE_HALF,
+                         32'h7F80_0000, 5);
+
+    // converge_first at LIMIT 1 converges in the iteration that reaches the
+    // limit, so its result and summary stay as at LIMIT 16
+    config_mem[0] = 64'd0;
+    ahb_write(REG_IRQ_ENABLE, CAUSE_DONE | CAUSE_NOT_CONVERGED);
+
+    // reference tile for the first result beat
+    prepare(0, 2'd2);
+    send_tile(0, 2'd2);
+    wait_results(1, "reference tile");
+    latency = result_first_cycle[0] - last_beat_cycle;
+    $display("reference tile: first result beat %0d clk_core cycles after the last image beat", latency);
+    check_tile_done(0, 1'b1);
+
+    // Release 1.0 loses LAST_RESULT when rst_core_n is first sampled low 5
+    // to 9 cycles before the first beat, and where the ends fall depends on
+    // the clk_fab phase. The sweep runs a few cycles past both ends.
+    for (int offset = 2; offset <= 13; offset++) begin
+      where = $sformatf("core reset first sampled %0d cycles before the first result beat", offset);
+      wait_status(STATUS_ARMED | STATUS_BUSY, STATUS_ARMED, 100, "ARMED and idle before the tile");
+      send_lost_tile(0, 2'd2);
+      core_reset_at(last_beat_cycle + latency - offset);
+      repeat (16) @(posedge clk_fab);
+      wait_status(STATUS_ARMED | STATUS_BUSY, STATUS_ARMED, 100, "ARMED again after the core reset");
+      expect_register(REG_LAST_RESULT, model_last_result, where);
+      expect_register(REG_IRQ_STATUS, model_causes, where);
+      expect_register(REG_TILE_COUNT, {model_dropped[15:0], model_done[15:0]}, where);
+      check_irq(where);
+    end
+
+    // a good tile after the sweep, with the latency that the sweep assumed
+    run_good_tile(0, 2'd2);
+    check_latency = result_first_cycle[(results_started - 1) % QUEUE] - last_beat_cycle;
+    if (check_latency != latency)
+      fail($sformatf("first result beat came %0d cycles after the last image beat, the reference tile took %0d",
+                     check_latency, latency));
+  endtask
+
   // Main sequence
   initial begin : main
     model_fab_reset();
@@ -1726,6 +1850,7 @@
       "cases":         watchdog_ns = 25000.0;
       "stopped_early": watchdog_ns = 34000.0;
       "unsettled":     watchdog_ns = 58000.0;
+      "reset_windows": watchdog_ns = 36000.0;
       default:         watchdog_ns = 1000.0;
     endcase
     run_known = watchdog_ns > 1000.0;
@@ -1772,5 +1897,6 @@
   initial begin wait (started); if (test_name == "cases") begin run_cases(); end_run(); end end
   initial begin wait (started); if (test_name == "stopped_early") begin run_stopped_early(); end_run(); end end
   initial begin wait (started); if (test_name == "unsettled") begin run_unsettled(); end_run(); end end
+  initial begin wait (started); if (test_name == "reset_windows") begin run_reset_windows(); end_run(); end end
 
 endmodule
