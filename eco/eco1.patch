diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 08:18:16.863766213 +0000
+++ b/design.json	2026-12-21 08:39:02.234424070 +0000
@@ -5,6 +5,7 @@
     "rtl/tgr_reset_sync.v",
     "rtl/tgr_clock_gate.v",
     "rtl/tgr_event_port.v",
+    "rtl/tgr_drop_port.v",
     "rtl/tgr_image_stage.v",
     "rtl/tgr_dram_stage.v",
     "rtl/tgr_regs.v",
@@ -48,7 +49,8 @@
       "+test=ahb",
       "+test=cases",
       "+test=stopped_early",
-      "+test=unsettled"
+      "+test=unsettled",
+      "+test=drop_count"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/balalaika_tgr.v b/rtl/balalaika_tgr.v
--- a/rtl/balalaika_tgr.v	2026-12-21 08:18:16.861468138 +0000
+++ b/rtl/balalaika_tgr.v	2026-12-21 08:18:46.502624728 +0000
@@ -98,6 +98,7 @@
     wire         recovered_request;
     wire         done_request;
     wire         drop_request;
+    wire [4:0]   drop_count;
     wire [2:0]   event_ack;
     wire [4:0]   last_iterations;
     wire         last_converged;
@@ -127,6 +128,7 @@
         .core_recovered_request(recovered_request),
         .core_done_request(done_request),
         .core_drop_request(drop_request),
+        .core_drop_count(drop_count),
         .event_ack(event_ack),
         .core_last_iterations(last_iterations),
         .core_last_converged(last_converged)
@@ -177,12 +179,13 @@
         .request(done_request)
     );
 
-    tgr_event_port u_event_drop (
+    tgr_drop_port u_event_drop (
         .clk(clk_core),
         .reset(core_reset),
-        .event_pulse(tile_drop),
+        .drop(tile_drop),
         .ack(event_ack[2]),
-        .request(drop_request)
+        .request(drop_request),
+        .count(drop_count)
     );
 
     // Loader
diff -ruN a/rtl/tgr_drop_port.v b/rtl/tgr_drop_port.v
--- a/rtl/tgr_drop_port.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tgr_drop_port.v	2026-12-21 08:32:13.659361055 +0000
@@ -0,0 +1,60 @@
+// Core side of the tile drop crossing to clk_fab. Drops are counted while a
+// handshake is in progress, and the number so far is handed over in count
+// each time a request rises. The request stays high until the register
+// block's acknowledge comes back, and the next one waits until the
+// acknowledge has fallen again.
+module tgr_drop_port #(
+    parameter WIDTH = 5,
+    parameter HANDSHAKE_DROPS = 14
+) (
+    input                  clk,
+    input                  reset,
+    input                  drop,
+    input                  ack,
+    output reg             request,
+    output reg [WIDTH-1:0] count
+);
+
+    wire ack_seen;
+    reg  [WIDTH-1:0] pending;
+
+    tgr_sync ack_sync (
+        .clk(clk),
+        .reset(reset),
+        .d(ack),
+        .q(ack_seen)
+    );
+
+    wire start = ~request & ~ack_seen & (|pending | drop);
+
+    always @(posedge clk) begin
+        if (reset) begin
+            request <= 1'b0;
+            pending <= {WIDTH{1'b0}};
+        end
+        else begin
+            request <= start | (request & ~ack_seen);
+            if (start)
+                pending <= {WIDTH{1'b0}};
+            else if (drop)
+                pending <= pending + 1'b1;
+        end
+    end
+
+    // The register block samples count up to three clk_fab cycles after the
+    // request rises, so count has no reset: a core reset in that window must
+    // not change it.
+    always @(posedge clk) begin
+        if (start & ~reset)
+            count <= pending + {{(WIDTH - 1){1'b0}}, drop};
+    end
+
+    // Saturation check
+    // At the specified clock frequencies one handshake carries at most
+    // HANDSHAKE_DROPS drops, far below the top value of pending.
+    always @(posedge clk) begin
+        if (!reset)
+            assert (pending < HANDSHAKE_DROPS);
+    end
+
+endmodule
diff -ruN a/rtl/tgr_regs.v b/rtl/tgr_regs.v
--- a/rtl/tgr_regs.v	2026-12-21 08:18:16.862429198 +0000
+++ b/rtl/tgr_regs.v	2026-12-21 08:18:46.500746186 +0000
@@ -2,7 +2,7 @@
 // without reset and HREADYOUT is low during reset, so a transfer that meets a
 // reset waits and is performed once the reset ends. Core levels and event
 // requests arrive through synchronizers, and the rising edge of a request
-// sets an interrupt cause, counts a tile or captures LAST_RESULT.
+// sets an interrupt cause, counts tiles or captures LAST_RESULT.
 module tgr_regs (
     input          clk,
     input          reset,
@@ -28,6 +28,7 @@
     input          core_recovered_request,
     input          core_done_request,
     input          core_drop_request,
+    input  [4:0]   core_drop_count,
     output [2:0]   event_ack,
     input  [4:0]   core_last_iterations,
     input          core_last_converged
@@ -81,12 +82,22 @@
     reg  [2:0] settle;
 
     tgr_sync #(
-        .WIDTH(3)
+        .WIDTH(2)
     ) event_sync (
         .clk(clk),
         .reset(reset),
-        .d({core_drop_request, core_done_request, core_recovered_request}),
-        .q(requests)
+        .d({core_done_request, core_recovered_request}),
+        .q(requests[1:0])
+    );
+
+    // The drop request is synchronized without reset, so the acknowledge
+    // keeps answering during a clk_fab reset. A reset held across a
+    // handshake would otherwise let the core's drop count grow without bound.
+    tgr_sync drop_sync (
+        .clk(clk),
+        .reset(1'b0),
+        .d(core_drop_request),
+        .q(requests[2])
     );
 
     always @(posedge clk) begin
@@ -277,8 +288,11 @@
     end
 
     // Tile counters
-    reg [15:0] done_count;
-    reg [15:0] drop_count;
+    // Qualified crossing: the core loads core_drop_count when it raises the
+    // drop request and holds it until the acknowledge has come and gone.
+    reg  [15:0] done_count;
+    reg  [15:0] drop_count;
+    wire [4:0]  drops_carried = core_drop_count & {5{drop_event}};
 
     always @(posedge clk) begin
         if (reset) begin
@@ -287,7 +301,7 @@
         end
         else begin
             done_count <= done_count + {15'd0, done_event};
-            drop_count <= drop_count + {15'd0, drop_event};
+            drop_count <= drop_count + {11'd0, drops_carried};
         end
     end
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 08:18:16.863027601 +0000
+++ b/tb/README.rst	2026-12-21 08:39:19.656928557 +0000
@@ -133,8 +133,23 @@
        ``disputed_rows_mixed``
      - Tiles that never converge, at high noise, at large amplitude with
        large offsets, and with row minima of 64 and more.
+   * - ``drop_count``
+     - ``converge_first``
+     - ``TILE_COUNT.DROPPED`` against one-beat tiles (``valid`` and ``last``
+       on one beat) sent on every clk_core cycle, so that drops meet every
+       handshake in progress. 200 in a row must count exactly after the
+       longest delay. Every kind of drop in the loader's outcomes (tile
+       during a recovery, against a loaded tile, short, long, armed in
+       mid-tile, core reset in mid-tile) mixed with five accepted tiles.
+       Each reset alone in a burst, then a good tile and exact counting.
+       ``rst_core_n`` at each of 28 cycles from a drop, one reset each. Beats
+       in the first cycles after the core reset, which must be ignored, and
+       three TILE_COUNT reads issued in the fab reset, which must end in the
+       first three cycles after it and read 0. ``DROPPED`` up to 65,535 and
+       one more drop to 0.
 
-All eleven runs take about 6 s together on the RTL.
+All twelve runs take 11 to 13 s together on the RTL, ``drop_count`` 2.5 to
+3.6 s of it.
 
 A recovery that converges a few iterations after a wrong message has
 usually corrected it, so the runs up to ``cases`` miss most faults in a
@@ -169,6 +184,44 @@
 
 N = (5,156 - 1,060) / 8 = 512, which is 4,096 / LANES at LANES = 8.
 
+Drop counts
+-----------
+
+``drop_count`` keeps the time of every one-beat tile it sends and reads
+TILE_COUNT back to back while they go out, about 11,000 reads in all. Each
+read must show no more tiles than could have been dropped by then, and every
+tile sent 27.3 ns or more before it. That is the specification's 24 clk_core
+cycles from the beat to ``DROPPED``, one clk_fab cycle for the read data and
+one spare cycle of each clock. Between reads ``DROPPED`` must never fall. The resets narrow what the reads may show:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 40 40
+
+   * - Case
+     - At most
+     - At least
+   * - no reset
+     - every tile sent before the read
+     - every tile sent 27.3 ns before the read
+   * - ``rst_core_n``
+     - tiles sent up to two edges after the port falls, or four or more
+       edges after it rises
+     - tiles sent 27.3 ns before the port falls, or 11 edges or more after it
+       rises
+   * - ``rst_fab_n``
+     - tiles sent from 27.3 ns before the port falls to four clk_fab and eight
+       clk_core cycles after, and after the write that sets ARM again
+     - tiles sent after the STATUS read that shows ARMED again
+
+In the sweep three one-beat tiles go out and ``rst_core_n`` falls 0 to 27
+cycles after the first. After each step ``DROPPED`` must not have fallen, may
+have risen by no more than the tiles dropped before the reset, and must have
+risen exactly when ``TILE_DROPPED`` is set again. The RTL adds 0 at offset 0,
+1 up to offset 11 or 12 (the first request is counted, the two drops waiting
+behind it are lost) and 3 from there on. In these runs no read missed a tile
+sent more than 16.9 ns before it.
+
 Not covered here
 ----------------
 
@@ -176,6 +229,15 @@
 O4) does not show at the ports. The SRAM model checks it during every run.
 LANES = 4 is not simulated here, because the bench overrides no parameter.
 
+No synchronizer goes metastable in a zero-delay simulation, so every drop
+handshake takes its shortest time and one request carries fewer drops than
+the bound of 14. The largest count that a request can carry is therefore not
+reached from the ports, and the assertion inside the design that
+``pending`` stays below 14 is exercised only up to the counts that occur. Whether a request cut by the core reset is
+counted in full or not at all is not checked on its own, because the drops
+waiting behind it are lost as well, so only the bounds above are checked. Both resets together, resets repeated a few cycles
+apart with ARM written between them, and clk_fab below 533 MHz are not run.
+
 Some faults change no port in any input sequence, because the value they
 corrupt is always overwritten before it is used. The mutant check leaves
 these as survivors:
diff -ruN a/tb/tb_balalaika_tgr.sv b/tb/tb_balalaika_tgr.sv
--- a/tb/tb_balalaika_tgr.sv	2026-12-21 08:18:16.863209025 +0000
+++ b/tb/tb_balalaika_tgr.sv	2026-12-21 08:39:17.518536120 +0000
@@ -63,6 +63,17 @@
   localparam integer DO_DROPS         = 8;
   localparam integer DO_GOOD_TILE     = 9;
 
+  // Bounds on TILE_COUNT.DROPPED while one-beat tiles are sent
+  localparam integer COUNT_PLAIN      = 0;
+  localparam integer COUNT_CORE_RESET = 1;
+  localparam integer COUNT_FAB_RESET  = 2;
+
+  localparam real NEVER      = 1.0e30;
+  localparam real FAB_PERIOD = 1.876;
+
+  // reset start offsets, covering one drop handshake and a few cycles beyond
+  localparam integer SWEEP_OFFSETS = 28;
+
   // Ports
   logic         clk_core = '0;
   logic         clk_fab = '0;
@@ -150,6 +161,10 @@
   logic  fab_disturbed = 1'b1;
   int    fab_release_cycle = 0;
   event  fab_released;
+  event  core_released;
+  real   core_reset_edge = NEVER;
+  real   core_release_edge = NEVER;
+  real   fab_reset_edge = NEVER;
   bit    started = 1'b0;
   bit    run_known = 1'b0;
 
@@ -185,6 +200,28 @@
   int         send_requested = 0;
   int         send_completed = 0;
 
+  // One-beat tiles of the own tag, one per clk_core cycle
+  int         burst_requested = 0;
+  int         burst_completed = 0;
+  int         burst_length = 0;
+  bit         burst_hold = 1'b0;
+  logic [1:0] burst_tag = 2'd0;
+  int         own_beats = 0;
+  real        own_beat_time [$];
+
+  // DROPPED watch: count_seen is the last value read, without the 16-bit wrap
+  real        core_period = 0.941;
+  real        count_lag = 0.0;
+  int         count_mode = COUNT_PLAIN;
+  int         count_base = 0;
+  int         count_seen = 0;
+  real        count_from = 0.0;
+  real        arm_written = NEVER;
+  real        armed_seen = NEVER;
+  bit         watch_on = 1'b0;
+  bit         watch_busy = 1'b0;
+  int         watch_reads = 0;
+
   // AHB master and its transfer list
   bit          ahb_owned = 1'b0;
   int          ahb_count = 0;
@@ -205,6 +242,7 @@
   logic        response_error   [0:TRANSFERS-1];
   int          response_waits   [0:TRANSFERS-1];
   int          response_cycle   [0:TRANSFERS-1];
+  real         response_time    [0:TRANSFERS-1];
 
   // Bus fabric around the slave
   logic data_phase_dut = 1'b0;
@@ -707,6 +745,7 @@
     logic [31:0] rdata;
     logic        resp;
     int          edge_cycle;
+    real         edge_time;
     forever begin
       wait (ahb_completed != ahb_requested);
       next_index = 0;
@@ -725,6 +764,7 @@
         rdata = ahb_hrdata;
         resp = ahb_hresp;
         edge_cycle = cycle_fab;
+        edge_time = $realtime;
         #(DRIVE_DELAY);
         if (ready) begin
           waited = 0;
@@ -732,6 +772,7 @@
             response_rdata[data_index] = rdata;
             response_error[data_index] = resp;
             response_cycle[data_index] = edge_cycle;
+            response_time[data_index] = edge_time;
           end
           data_index = bus_index;
           if (data_index >= 0 && request_write[data_index])
@@ -854,6 +895,44 @@
     send_beats(slot, 0, TILE_BEATS, TILE_BEATS - 1, tag, -1);
   endtask
 
+  // One-beat tiles: valid and last on the same beat. The loader drops each
+  // of them while the core is armed, since none is 1,024 beats long.
+  task automatic drive_one_beat_tile(input logic [1:0] tag);
+    image_in_data = {$urandom, $urandom, $urandom, $urandom};
+    image_in_valid = 1'b1;
+    image_in_last = 1'b1;
+    image_in_tag = tag;
+  endtask
+
+  initial begin : burst_sender
+    forever begin
+      wait (burst_completed != burst_requested);
+      image_owned = 1'b1;
+      for (int n = 0; n < burst_length || burst_hold; n++) begin
+        @(posedge clk_core);
+        own_beat_time.push_back($realtime);
+        own_beats = own_beats + 1;
+        #(DRIVE_DELAY);
+        drive_one_beat_tile(burst_tag);
+      end
+      @(posedge clk_core);
+      #(DRIVE_DELAY);
+      drive_image_noise();
+      image_owned = 1'b0;
+      burst_completed = burst_requested;
+    end
+  end
+
+  task automatic start_burst(input int length, input logic [1:0] tag);
+    burst_length = length;
+    burst_tag = tag;
+    burst_requested = burst_requested + 1;
+  endtask
+
+  task automatic wait_burst();
+    wait (burst_completed == burst_requested);
+  endtask
+
   // irq follows the enabled causes through a clk_core synchronizer
   task automatic check_irq(input string where);
     logic expected;
@@ -1044,6 +1123,125 @@
     software(DO_GOOD_TILE, slot, tag, 0, 32'h0, 32'h0, "");
   endtask
 
+  // Drop counting
+
+  // one-beat tiles driven before limit
+  function automatic int beats_before(input real limit);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = own_beat_time.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (own_beat_time[middle] < limit)
+        low = middle + 1;
+      else
+        high = middle;
+    end
+    return low;
+  endfunction
+
+  function automatic int beats_in(input real from, input real upto);
+    if (upto <= from)
+      return 0;
+    return beats_before(upto) - beats_before(from);
+  endfunction
+
+  function automatic real earlier(input real first, input real second);
+    return first < second ? first : second;
+  endfunction
+
+  // Tiles since count_from that a read sampled at time at may show (most) or
+  // must show (least). The loader takes a beat one cycle after it is driven
+  // and flags the drop a cycle later. A core reset stops the loader from the
+  // third edge after rst_core_n falls, and after the release the core copies
+  // its configuration again before it drops anything. The core bounds allow
+  // one spare edge at either end. A fab reset clears DROPPED, and the tiles
+  // counted after it are those dropped from shortly before it until the core
+  // sees ARM fall, and those dropped after ARM is set again.
+  function automatic int dropped_bound(input bit least, input real at);
+    real upto;
+    upto = least ? at - count_lag : at;
+    case (count_mode)
+      COUNT_CORE_RESET: begin
+        if (least)
+          return beats_in(count_from, earlier(upto, core_reset_edge - count_lag))
+                 + beats_in(core_release_edge + 10.5 * core_period, upto);
+        return beats_in(count_from, earlier(upto, core_reset_edge + 2.5 * core_period))
+               + beats_in(core_release_edge + 3.5 * core_period, upto);
+      end
+      COUNT_FAB_RESET: begin
+        if (least)
+          return beats_in(armed_seen, upto);
+        return beats_in(fab_reset_edge - count_lag,
+                        earlier(upto, fab_reset_edge + 4.0 * FAB_PERIOD + 8.5 * core_period))
+               + beats_in(arm_written, upto);
+      end
+      default:
+        return beats_in(count_from, upto);
+    endcase
+  endfunction
+
+  task automatic count_window(input int mode);
+    count_mode = mode;
+    count_base = model_dropped;
+    count_seen = model_dropped;
+    count_from = $realtime;
+    core_reset_edge = NEVER;
+    core_release_edge = NEVER;
+  endtask
+
+  // One TILE_COUNT read against the bounds. count_seen keeps DROPPED without
+  // its wrap, so a fall shows as a step of half the range or more.
+  task automatic read_dropped(input string where);
+    logic [31:0] value;
+    logic [15:0] step;
+    real         at;
+    int          most;
+    int          least;
+    ahb_read(REG_TILE_COUNT, value);
+    at = response_time[0];
+    if (value[15:0] !== model_done[15:0])
+      fail($sformatf("%s: TILE_COUNT.DONE reads %0d, expected %0d", where, value[15:0], model_done[15:0]));
+    step = value[31:16] - count_seen[15:0];
+    if ($isunknown(value[31:16])) begin
+      fail($sformatf("%s: TILE_COUNT.DROPPED reads %h", where, value[31:16]));
+    end else if (step >= 16'h8000) begin
+      fail($sformatf("%s: DROPPED fell from %0d to %0d", where, count_seen[15:0], value[31:16]));
+    end else begin
+      count_seen = count_seen + int'(step);
+      most = dropped_bound(1'b0, at);
+      least = dropped_bound(1'b1, at);
+      if (count_seen - count_base > most)
+        fail($sformatf("%s: DROPPED rose by %0d, but at most %0d tiles were dropped by then",
+                       where, count_seen - count_base, most));
+      else if (count_seen - count_base < least)
+        fail($sformatf("%s: DROPPED rose by %0d, but %0d tiles were dropped %0.1f ns or more before the read",
+                       where, count_seen - count_base, least, count_lag));
+    end
+    watch_reads = watch_reads + 1;
+  endtask
+
+  initial begin : count_watcher
+    forever begin
+      wait (watch_on);
+      watch_busy = 1'b1;
+      read_dropped("TILE_COUNT read during one-beat tiles");
+      watch_busy = 1'b0;
+    end
+  end
+
+  task automatic watch_stop();
+    watch_on = 1'b0;
+    wait (!watch_busy);
+  endtask
+
+  // the longest time from a driven beat to its drop showing in a read
+  task automatic settle();
+    repeat ($rtoi(count_lag / core_period) + 2) @(posedge clk_core);
+  endtask
+
   // Resets
 
   // The synchronizer acts on the third edge after the port changes, so the
@@ -1053,12 +1251,16 @@
     if (stray_beats)
       image_owned = 1'b1;
     @(posedge clk_core);
+    core_reset_edge = $realtime;
+    core_release_edge = NEVER;
     core_disturbed <= 1'b1;
     #(DRIVE_DELAY);
     rst_core_n = 1'b0;
     repeat (5) @(posedge clk_core);
     core_quiet <= 1'b1;
     repeat (cycles - 5) @(posedge clk_core);
+    core_release_edge = $realtime;
+    -> core_released;
     #(DRIVE_DELAY);
     rst_core_n = 1'b1;
     for (int n = 0; n < 3; n++) begin
@@ -1083,6 +1285,7 @@
 
   task automatic pulse_fab_reset(input int cycles);
     @(posedge clk_fab);
+    fab_reset_edge = $realtime;
     fab_disturbed <= 1'b1;
     #(DRIVE_DELAY);
     rst_fab_n = 1'b0;
@@ -1709,6 +1912,296 @@
     run_case_list(names, 2'd3);
   endtask
 
+  // One-beat tiles back to back with TILE_COUNT read throughout, then one
+  // read after the longest drop-to-count delay, which must be exact.
+  task automatic drop_burst(input int length, input logic [1:0] tag, input string where);
+    count_window(COUNT_PLAIN);
+    start_burst(length, tag);
+    watch_on = 1'b1;
+    wait_burst();
+    watch_stop();
+    settle();
+    model_dropped = model_dropped + length;
+    model_causes = model_causes | CAUSE_DROPPED;
+    expect_register(REG_TILE_COUNT, {model_dropped[15:0], model_done[15:0]}, where);
+    expect_register(REG_IRQ_STATUS, model_causes, where);
+    check_irq(where);
+    ahb_write(REG_IRQ_STATUS, CAUSE_DROPPED);
+  endtask
+
+  // Every kind of loader drop between accepted tiles.
+  task automatic drops_among_tiles(input logic [1:0] tag);
+    int first_start;
+    int first_done;
+    first_start = results_started;
+    first_done = results_done;
+    gap_percent = 3;
+
+    // a tile during a recovery, then two against a tile loaded behind a held result
+    ready_mode = READY_LOW;
+    send_tile(0, tag);
+    send_lost_tile(0, tag);
+    wait_result_start(first_start + 1, "first accepted tile");
+    send_tile(0, tag);
+    send_beats(0, 0, 1, 0, tag, -1);
+    send_lost_tile(0, tag);
+    repeat (200) @(posedge clk_core);
+    ready_percent = 70;
+    ready_mode = READY_RANDOM;
+    wait_results(first_done + 1, "first accepted tile");
+    model_dropped = model_dropped + 3;
+    model_causes = model_causes | CAUSE_DROPPED;
+    check_tile_done(0, 1'b1);
+    wait_results(first_done + 2, "tile loaded behind a held result");
+    check_tile_done(0, 1'b1);
+    ready_mode = READY_HIGH;
+
+    // short, long and one-beat tiles back to back, then a good one
+    send_beats(0, 0, 300, 299, tag, -1);
+    send_beats(0, 0, TILE_BEATS, -1, tag, -1);
+    send_beats(0, 0, 6, 5, tag, -1);
+    send_beats(0, 0, 1, 0, tag, -1);
+    send_tile(0, tag);
+    wait_results(first_done + 3, "tile after short and long tiles");
+    model_dropped = model_dropped + 3;
+    model_causes = model_causes | CAUSE_DROPPED;
+    check_tile_done(0, 1'b1);
+
+    // armed in mid-tile
+    disarm();
+    beats_sent = 0;
+    fork
+      send_lost_tile(0, tag);
+      begin
+        wait (beats_sent == 300);
+        ahb_write(REG_CTRL, 32'h1);
+      end
+    join
+    send_tile(0, tag);
+    wait_results(first_done + 4, "tile after arming in mid-tile");
+    model_dropped = model_dropped + 1;
+    model_causes = model_causes | CAUSE_DROPPED;
+    check_tile_done(0, 1'b1);
+
+    // core reset in mid-tile
+    beats_sent = 0;
+    fork
+      send_lost_tile(0, tag);
+      begin
+        wait (beats_sent == 400);
+        pulse_core_reset(10, 1'b0, tag);
+      end
+    join
+    send_tile(0, tag);
+    wait_results(first_done + 5, "tile after a core reset in mid-tile");
+    model_dropped = model_dropped + 1;
+    model_causes = model_causes | CAUSE_DROPPED;
+    check_tile_done(0, 1'b1);
+    ahb_write(REG_IRQ_STATUS, CAUSE_DROPPED);
+    gap_percent = 0;
+  endtask
+
+  // rst_core_n alone after 60 of 160 one-beat tiles.
+  task automatic core_reset_in_burst(input logic [1:0] tag);
+    int first;
+    count_window(COUNT_CORE_RESET);
+    first = own_beats;
+    start_burst(160, tag);
+    watch_on = 1'b1;
+    wait (own_beats >= first + 60);
+    pulse_core_reset(10, 1'b0, tag);
+    wait_burst();
+    settle();
+    watch_stop();
+    read_dropped("after a core reset in a burst");
+    $display("core reset in a burst of 160 one-beat tiles: DROPPED rose by %0d", count_seen - count_base);
+    model_dropped = count_seen;
+    model_causes = model_causes | CAUSE_DROPPED;
+    expect_register(REG_IRQ_STATUS, model_causes, "after a core reset in a burst");
+    check_irq("after a core reset in a burst");
+    ahb_write(REG_IRQ_STATUS, CAUSE_DROPPED);
+  endtask
+
+  // rst_fab_n alone after 60 one-beat tiles, with the burst going on upto
+  // well after the core has armed again. Three TILE_COUNT reads issued in the
+  // reset end in the three cycles after it, when no request can count yet.
+  task automatic fab_reset_in_burst(input logic [1:0] tag);
+    logic [31:0] status;
+    int          first;
+    bit          armed;
+    count_window(COUNT_PLAIN);
+    first = own_beats;
+    burst_hold = 1'b1;
+    start_burst(0, tag);
+    watch_on = 1'b1;
+    wait (own_beats >= first + 60);
+    watch_stop();
+    fork
+      pulse_fab_reset(10);
+      begin
+        wait (fab_quiet);
+        ahb_acquire();
+        model_fab_reset();
+        request_where = "TILE_COUNT read across the fab reset";
+        for (int i = 0; i < 3; i++)
+          set_request(i, 1'b1, TRANS_NONSEQ, 1'b0, REG_TILE_COUNT, SIZE_WORD, 32'h0, 1'b0, 1'b1, 32'h0);
+        ahb_run(3, 1'b0);
+        ahb_release();
+        if (response_cycle[0] != fab_release_cycle + 4)
+          fail($sformatf("TILE_COUNT read issued in the fab reset ended %0d cycles after the release, expected 4",
+                         response_cycle[0] - fab_release_cycle));
+      end
+    join
+
+    // the core arms again with a fresh configuration
+    count_window(COUNT_FAB_RESET);
+    arm_written = NEVER;
+    armed_seen = NEVER;
+    watch_on = 1'b1;
+    write_config(0, tag);
+    ahb_write(REG_CTRL, 32'h1);
+    arm_written = response_time[0];
+    armed = 1'b0;
+    for (int i = 0; i < 100 && !armed; i++) begin
+      ahb_read(REG_STATUS, status);
+      armed = status[0];
+      if (armed)
+        armed_seen = response_time[0];
+    end
+    if (!armed)
+      fail("STATUS never showed ARMED after the fab reset");
+    first = own_beats;
+    wait (own_beats >= first + 150);
+    burst_hold = 1'b0;
+    wait_burst();
+    settle();
+    watch_stop();
+    read_dropped("after a fab reset in a burst");
+    $display("fab reset in a burst: DROPPED %0d, at least %0d dropped after the copy", count_seen,
+             beats_in(armed_seen, NEVER));
+    model_dropped = count_seen;
+    model_causes = count_seen != 0 ? CAUSE_DROPPED : 32'h0;
+    expect_register(REG_IRQ_STATUS, model_causes, "after a fab reset in a burst");
+    ahb_write(REG_IRQ_ENABLE, CAUSE_DONE | CAUSE_DROPPED);
+    check_irq("after a fab reset in a burst");
+    ahb_write(REG_IRQ_STATUS, CAUSE_DROPPED);
+  endtask
+
+  // rst_core_n falls 0 to SWEEP_OFFSETS - 1 cycles after the first of three
+  // one-beat tiles, so the reset meets every cycle of the handshakes that
+  // carry them. Each step starts with TILE_DROPPED clear and no drop pending.
+  task automatic core_reset_sweep(input logic [1:0] tag);
+    logic [31:0] counts;
+    logic [31:0] causes;
+    logic [15:0] step;
+    real         at;
+    int          most;
+    string       steps;
+    string       where;
+    steps = "";
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      where = $sformatf("core reset %0d cycles after a drop", offset);
+      count_window(COUNT_CORE_RESET);
+      @(posedge clk_core);
+      #(DRIVE_DELAY);
+      start_burst(3, tag);
+      repeat (offset) @(posedge clk_core);
+      pulse_core_reset(8, 1'b0, tag);
+      wait_burst();
+      wait_status(STATUS_ARMED, STATUS_ARMED, 100, {"ARMED after the ", where});
+      settle();
+      ahb_read(REG_TILE_COUNT, counts);
+      at = response_time[0];
+      ahb_read(REG_IRQ_STATUS, causes);
+      step = counts[31:16] - model_dropped[15:0];
+      most = dropped_bound(1'b0, at);
+      if (counts[15:0] !== model_done[15:0])
+        fail($sformatf("%s: TILE_COUNT.DONE reads %0d, expected %0d", where, counts[15:0], model_done[15:0]));
+      if (step >= 16'h8000)
+        fail($sformatf("%s: DROPPED fell from %0d to %0d", where, model_dropped[15:0], counts[31:16]));
+      else if (int'(step) > most)
+        fail($sformatf("%s: DROPPED rose by %0d, but only %0d tiles were dropped", where, step, most));
+      if (causes[2] !== (step != 16'd0))
+        fail($sformatf("%s: TILE_DROPPED is %b, but DROPPED rose by %0d", where, causes[2], step));
+      if ((causes & ~CAUSE_DROPPED) !== (model_causes & ~CAUSE_DROPPED))
+        fail($sformatf("%s: IRQ_STATUS reads %h, expected %h apart from TILE_DROPPED", where, causes,
+                       model_causes));
+      if (step < 16'h8000)
+        model_dropped = model_dropped + int'(step);
+      if (step != 16'd0)
+        model_causes = model_causes | CAUSE_DROPPED;
+      check_irq(where);
+      ahb_write(REG_IRQ_STATUS, CAUSE_DROPPED);
+      steps = {steps, $sformatf(" %0d", step)};
+    end
+    $display("core reset sweep, DROPPED rise at offsets 0 to %0d:%s", SWEEP_OFFSETS - 1, steps);
+  endtask
+
+  // One-beat tiles driven from the release of rst_core_n on, so the loader
+  // sees them in the first cycles after the reset ends. The core has not
+  // copied its configuration again by then, so they must all be ignored.
+  task automatic drops_after_core_reset(input logic [1:0] tag);
+    image_owned = 1'b1;
+    fork
+      pulse_core_reset(10, 1'b0, tag);
+      begin
+        @(core_released);
+        for (int n = 0; n < 4; n++) begin
+          if (n != 0)
+            @(posedge clk_core);
+          own_beat_time.push_back($realtime);
+          own_beats = own_beats + 1;
+          #(DRIVE_DELAY);
+          drive_one_beat_tile(tag);
+        end
+        @(posedge clk_core);
+        #(DRIVE_DELAY);
+        drive_image_noise();
+        image_owned = 1'b0;
+      end
+    join
+    wait_status(STATUS_ARMED, STATUS_ARMED, 100, "ARMED after the core reset");
+    settle();
+    expect_register(REG_TILE_COUNT, {model_dropped[15:0], model_done[15:0]},
+                    "one-beat tiles in the first cycles after the core reset");
+    expect_register(REG_IRQ_STATUS, model_causes, "one-beat tiles in the first cycles after the core reset");
+    drop_burst(1, tag, "first one-beat tile after the core armed again");
+  endtask
+
+  // DROPPED counts every one-beat tile, through each reset alone and its wrap.
+  task automatic run_drop_count();
+    live_tags = 4'b0001;
+    gap_percent = 0;
+    void'($value$plusargs("period_ns=%f", core_period));
+    count_lag = 25.0 * core_period + 2.0 * FAB_PERIOD;
+    load_case(0, "converge_first");
+    ahb_write(REG_IRQ_ENABLE, CAUSE_DONE | CAUSE_DROPPED);
+    prepare(0, 2'd0);
+
+    drop_burst(200, 2'd0, "200 one-beat tiles back to back");
+    drops_among_tiles(2'd0);
+
+    core_reset_in_burst(2'd0);
+    run_good_tile(0, 2'd0);
+    drop_burst(57, 2'd0, "57 one-beat tiles after the core reset");
+
+    fab_reset_in_burst(2'd0);
+    run_good_tile(0, 2'd0);
+    drop_burst(57, 2'd0, "57 one-beat tiles after the fab reset");
+
+    core_reset_sweep(2'd0);
+    run_good_tile(0, 2'd0);
+    drop_burst(57, 2'd0, "57 one-beat tiles after the reset sweep");
+
+    drops_after_core_reset(2'd0);
+
+    // DROPPED up to 65,535, then one more
+    drop_burst(65535 - model_dropped % 65536, 2'd0, "DROPPED at 65,535");
+    drop_burst(1, 2'd0, "DROPPED wrapped to 0");
+    run_good_tile(0, 2'd0);
+    $display("%0d TILE_COUNT reads held to the drop bounds", watch_reads);
+  endtask
+
   // Main sequence
   initial begin : main
     model_fab_reset();
@@ -1726,6 +2219,7 @@
       "cases":         watchdog_ns = 25000.0;
       "stopped_early": watchdog_ns = 34000.0;
       "unsettled":     watchdog_ns = 58000.0;
+      "drop_count":    watchdog_ns = 135000.0;
       default:         watchdog_ns = 1000.0;
     endcase
     run_known = watchdog_ns > 1000.0;
@@ -1772,5 +2266,6 @@
   initial begin wait (started); if (test_name == "cases") begin run_cases(); end_run(); end end
   initial begin wait (started); if (test_name == "stopped_early") begin run_stopped_early(); end_run(); end end
   initial begin wait (started); if (test_name == "unsettled") begin run_unsettled(); end_run(); end end
+  initial begin wait (started); if (test_name == "drop_count") begin run_drop_count(); end_run(); end end
 
 endmodule
