--- a/tb/nvme_qex_tb.sv	2026-12-26 19:24:07.078741265 +0000
+++ b/tb/nvme_qex_tb.sv	2026-12-26 19:35:09.795690136 +0000
@@ -712,6 +712,52 @@
   bit           axi_r_waiting;
   logic [33:0]  axi_r_held;
 
+  // READY, IRQ_ENABLE AND IRQ
+  // The bench follows READY, IRQ_ENABLE and irq edge by edge. What the
+  // specification leaves open is unknown and is not judged: READY from a
+  // random start until a core reset acts, READY while a START may be on its
+  // way to the core, and IRQ_ENABLE between a write's data and its response.
+  localparam int UNKNOWN     = 2;
+  localparam int HISTORY     = 1024;
+  localparam int START_SLACK = 8;     // core edges after the write response by which START has acted
+  localparam int PORT_SETTLE = 3;     // cycles after a release before cq_ready shows CLEARING
+
+  int          ready_value;           // after the last edge: 0, 1 or UNKNOWN
+  int          ready_history  [HISTORY];
+  int          enable_value;          // IRQ_ENABLE[3:0] after the last edge, -1 when unknown
+  int          enable_history [HISTORY];
+  int          irq_expected;          // irq after the last control edge: 0, 1 or UNKNOWN
+  int          ready_sets;            // edges at which READY was set
+  int          ready_set_edge;        // the last of them
+  int          core_takes;
+  int          core_take_edge;
+  bit          core_reset_cycle;      // the core reset acts in the cycle that this edge ends
+  bit          core_reset_before;
+  int          sweep_first;           // earliest and latest edge on which CLEARING can fall
+  int          sweep_last;
+  int          ready_early;           // READY if CLEARING falls on sweep_first, and on sweep_last
+  int          ready_late;
+  bit          start_open;            // a START may still reach the core
+  int          start_close;           // edge that ends it, -1 until the write response
+  bit          start_may_set;         // READY could be set while it was open
+
+  // the write on the bus, and its response
+  bit          bus_aw_taken;
+  bit          bus_w_taken;
+  logic [11:0] bus_address;
+  logic [31:0] bus_data;
+  logic [3:0]  bus_strobe;
+  int          bus_taken_edge;
+  bit          bus_bvalid;
+  int          response_edge;         // rise of s_axil_bvalid for the last write
+
+  // irq as sampled
+  logic        irq_sampled;
+  int          irq_rises;
+  int          irq_high_edges;
+  int          irq_last_high;
+  int          ctl_take_edge;
+
   // BLOCK STATE FORGOTTEN AT A CORE RESET
   localparam int STALE_LBAS = 24;
 
@@ -875,6 +921,7 @@
   endtask
 
   function automatic void control_reset_taken();
+    ctl_take_edge = cycle;
     if (!cfg_prev_valid) begin
       cfg_prev = cfg;
     end
@@ -1192,6 +1239,11 @@
           break;
         end
       end
+      for (int i = timeouts.size() - 1; i >= 0; i--) begin
+        if (int'(timeouts[i].cid) == cid) begin
+          close_timeout(i);
+        end
+      end
     end else if (id_state[cid] != ID_FREE) begin
       fail($sformatf("command ID %0d issued again while outstanding", cid));
     end
@@ -1483,42 +1535,46 @@
   // Reads whose data the device dropped are timed out between two and three
   // passes of the scan after their CQ entry.
   task automatic watch_timeouts();
-    int          cid;
-    int          pass;
-    logic [63:0] record;
-    bit          found;
+    int cid;
+    int pass;
     pass = timeout_pass();
     for (int i = timeouts.size() - 1; i >= 0; i--) begin
-      cid    = int'(timeouts[i].cid);
-      record = error_record(ERR_MISSING_READ, cid, 0, 0, 0);
+      cid = int'(timeouts[i].cid);
       if (id_state[cid] == ID_READ_WAIT && cycle >= int'(timeouts[i].cq_edge) + 2 * pass - 8) begin
         id_state[cid] = ID_TIMED_OUT;
         live_ids--;
         if (timeouts[i].good) begin
-          expect_record(record, 1'b0);
+          expect_record(error_record(ERR_MISSING_READ, cid, 0, 0, 0), 1'b0);
         end
       end
       if (cycle >= int'(timeouts[i].cq_edge) + 3 * pass + 64) begin
         if (id_state[cid] == ID_TIMED_OUT) begin
           free_read(cid);
         end
-        if (timeouts[i].good) begin
-          found = 1'b0;
-          foreach (records_may[j]) begin
-            if (!found && records_may[j] == record) begin
-              records_may.delete(j);
-              found = 1'b1;
-            end
-          end
-          if (found) begin
-            records_must.push_back(record);
-          end
-        end
-        timeouts.delete(i);
+        close_timeout(i);
       end
     end
   endtask
 
+  // An entry closes at its deadline, or earlier when the block issues its
+  // ID again, which it does only after the time-out. A stale entry would
+  // time out the next read on that ID early. A good read's MISSING_READ is
+  // owed from then on.
+  function automatic void close_timeout(input int index);
+    logic [63:0] record;
+    record = error_record(ERR_MISSING_READ, int'(timeouts[index].cid), 0, 0, 0);
+    if (timeouts[index].good) begin
+      foreach (records_may[j]) begin
+        if (records_may[j] == record) begin
+          records_may.delete(j);
+          records_must.push_back(record);
+          break;
+        end
+      end
+    end
+    timeouts.delete(index);
+  endfunction
+
   // READ DATA
   task automatic read_lba_done(input logic [20:0] tuser, input int first_edge,
                                input int corrupt_beat, input int source);
@@ -1857,6 +1913,273 @@
     end
   endtask
 
+  // READY MODEL
+  function automatic int ready_window(input int first, input int last);
+    int value;
+    if (first < 1 || last < first || last - first >= HISTORY) begin
+      return UNKNOWN;
+    end
+    value = ready_history[first % HISTORY];
+    for (int e = first + 1; e <= last; e++) begin
+      if (ready_history[e % HISTORY] != value) begin
+        return UNKNOWN;
+      end
+    end
+    return value;
+  endfunction
+
+  function automatic int enable_window(input int first, input int last);
+    int value;
+    if (first < 1 || last < first || last - first >= HISTORY) begin
+      return -1;
+    end
+    value = enable_history[first % HISTORY];
+    for (int e = first + 1; e <= last; e++) begin
+      if (enable_history[e % HISTORY] != value) begin
+        return -1;
+      end
+    end
+    return value;
+  endfunction
+
+  // READY after this edge, over every value that an unknown input can take
+  function automatic int ready_step(input int ready, input int start, input bit reset_before, input bit reset,
+                                    input int clearing, input int clearing_next);
+    bit seen [2];
+    seen[0] = 1'b0;
+    seen[1] = 1'b0;
+    for (int r = 0; r < 2; r++) begin
+      for (int t = 0; t < 2; t++) begin
+        for (int c = 0; c < 2; c++) begin
+          for (int n = 0; n < 2; n++) begin
+            if ((ready == UNKNOWN || ready == r) && (start == UNKNOWN || start == t) &&
+                (clearing == UNKNOWN || clearing == c) && (clearing_next == UNKNOWN || clearing_next == n)) begin
+              seen[ready_next(r != 0, reset_before, reset, t != 0, c != 0, n != 0)] = 1'b1;
+            end
+          end
+        end
+      end
+    end
+    if (seen[0] && seen[1]) begin
+      return UNKNOWN;
+    end
+    return seen[1] ? 1 : 0;
+  endfunction
+
+  function automatic int irq_from(input int ready, input int enable);
+    if (enable < 0) begin
+      return UNKNOWN;
+    end
+    if (enable == 0) begin
+      return 0;
+    end
+    if (enable[3] && ready == 1) begin
+      return 1;
+    end
+    if (enable[2:0] != 0 || ready == UNKNOWN) begin
+      return UNKNOWN;
+    end
+    return int'(irq_next({ready[0], 3'b000}, 4'(enable)));
+  endfunction
+
+  // irq against the value that the last control edge gave it
+  task automatic watch_irq();
+    if (!ctl_monitors_on) begin
+      return;
+    end
+    if (irq_expected != UNKNOWN && irq !== irq_expected[0]) begin
+      fail($sformatf("irq is %b, expected %0d from READY and IRQ_ENABLE at the last control edge", irq, irq_expected));
+    end
+    if (irq === 1'b1) begin
+      irq_high_edges++;
+      irq_last_high = cycle;
+      if (irq_sampled === 1'b0) begin
+        irq_rises++;
+      end
+    end
+    irq_sampled = irq;
+  endtask
+
+  // Writes are followed on the bus, so that unchecked ones count as well.
+  task automatic watch_bus();
+    int merged;
+    if (!ctl_monitors_on) begin
+      return;
+    end
+    if (ctl_take_edge == cycle) begin
+      enable_value   = 0;
+      bus_aw_taken   = 1'b0;
+      bus_w_taken    = 1'b0;
+      bus_taken_edge = -1;
+      if (start_open && start_close < 0) begin
+        start_close = cycle + START_SLACK;
+      end
+    end
+    if (ctl_edge && !ctl_in_reset) begin
+      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+        bus_aw_taken = 1'b1;
+        bus_address  = s_axil_awaddr;
+      end
+      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+        bus_w_taken = 1'b1;
+        bus_data    = s_axil_wdata;
+        bus_strobe  = s_axil_wstrb;
+      end
+      if (bus_aw_taken && bus_w_taken && bus_taken_edge < 0) begin
+        bus_taken_edge = cycle;
+        if (bus_address == REG_IRQ_ENABLE) begin
+          enable_value = -1;
+        end
+        if (bus_address == REG_CONTROL && bus_data[0]) begin
+          start_open    = 1'b1;
+          start_close   = -1;
+          start_may_set = 1'b0;
+        end
+      end
+      if (s_axil_bvalid === 1'b1 && s_axil_bready && bus_taken_edge >= 0) begin
+        bus_aw_taken   = 1'b0;
+        bus_w_taken    = 1'b0;
+        bus_taken_edge = -1;
+      end
+    end
+
+    // s_axil_bvalid rose at the previous edge
+    if (s_axil_bvalid === 1'b1 && !bus_bvalid && bus_taken_edge >= 0) begin
+      response_edge = cycle - 1;
+      if (bus_address == REG_IRQ_ENABLE) begin
+        merged = enable_history[(bus_taken_edge - 1) % HISTORY];
+        if (bus_strobe[0]) begin
+          merged = int'(bus_data[3:0]);
+        end
+        enable_value = merged;
+        enable_history[response_edge % HISTORY] = merged;
+      end
+      if (bus_address == REG_CONTROL && bus_data[0] && start_open && start_close < 0) begin
+        start_close = response_edge + START_SLACK;
+      end
+    end
+    bus_bvalid = (s_axil_bvalid === 1'b1);
+  endtask
+
+  // CLEARING after an edge at or after the last take, if it falls on the
+  // given edge
+  function automatic int clearing_after(input int edge_at, input int fall);
+    if (core_take_edge < 0 || edge_at < core_take_edge) begin
+      return UNKNOWN;
+    end
+    return (edge_at < fall) ? 1 : 0;
+  endfunction
+
+  // The sweep runs 256 cycles from the take. Which edge ends it is taken
+  // from cq_ready, which is high in every cycle out of reset with CLEARING
+  // low, and READY follows both ends until cq_ready has shown one.
+  task automatic watch_sweep();
+    if (sweep_first == sweep_last || core_take_edge < 0 || core_reset_cycle || core_in_reset ||
+        core_release_edge < core_take_edge || cycle < core_release_edge + PORT_SETTLE || $isunknown(cq_ready)) begin
+      return;
+    end
+    if (cq_ready === 1'b1 && cycle - 1 < sweep_last) begin
+      sweep_last = cycle - 1;
+      ready_late = (sweep_last == sweep_first) ? ready_early : ready_value;
+    end
+    if (cq_ready === 1'b0 && cycle > sweep_first) begin
+      sweep_first = cycle;
+      ready_early = (sweep_last == sweep_first) ? ready_late : ready_value;
+    end
+    if (sweep_first > sweep_last) begin
+      fail($sformatf("cq_ready %s at %0d, outside the 256 cycles of the sweep from the take at %0d",
+                     cq_ready ? "opens" : "still closed", cycle, core_take_edge));
+    end
+    ready_value = (ready_early == ready_late) ? ready_early : UNKNOWN;
+  endtask
+
+  // Runs after the reset tracking, so that core_in_reset and ctl_in_reset
+  // hold their values after this edge.
+  task automatic watch_ready();
+    int  start;
+    int  next;
+    int  early;
+    int  late;
+    bit  take;
+
+    watch_sweep();
+
+    // irq after a control edge, from the values in the cycle that it ends
+    if (ctl_edge) begin
+      irq_expected = ctl_in_reset ? 0 : irq_from(ready_value, enable_value);
+    end
+
+    watch_bus();
+
+    take = core_in_reset && !core_reset_cycle;
+    if (take) begin
+      core_takes++;
+      core_take_edge = cycle;
+      // A sweep that a random start left running may end anywhere up to
+      // its full length.
+      sweep_first = (random_start && core_takes == 1) ? cycle + 1 : cycle + SWEEP_CYCLES;
+      sweep_last  = cycle + SWEEP_CYCLES + 1;
+    end
+    start = start_open ? UNKNOWN : 0;
+    early = ready_step(ready_early, start, core_reset_before, core_reset_cycle,
+                       clearing_after(cycle - 1, sweep_first), clearing_after(cycle, sweep_first));
+    late  = ready_step(ready_late, start, core_reset_before, core_reset_cycle,
+                       clearing_after(cycle - 1, sweep_last), clearing_after(cycle, sweep_last));
+    if (start_open && (ready_step(0, 0, core_reset_before, core_reset_cycle, clearing_after(cycle - 1, sweep_first),
+                                  clearing_after(cycle, sweep_first)) != 0 ||
+                       ready_step(0, 0, core_reset_before, core_reset_cycle, clearing_after(cycle - 1, sweep_last),
+                                  clearing_after(cycle, sweep_last)) != 0)) begin
+      start_may_set = 1'b1;
+    end
+
+    // A START that was taken cleared READY, and one that was not left it
+    // low, unless READY could be set meanwhile.
+    if (start_open && start_close >= 0 && cycle >= start_close) begin
+      start_open = 1'b0;
+      if (!core_reset_cycle && !start_may_set) begin
+        early = 0;
+        late  = 0;
+      end
+    end
+    if (take) begin
+      start_open = 1'b0;
+    end
+
+    next = (early == late) ? early : UNKNOWN;
+    if (next == 1 && ready_value != 1) begin
+      ready_sets++;
+      ready_set_edge = cycle;
+    end
+    ready_early = early;
+    ready_late  = late;
+    ready_value = next;
+    ready_history[cycle % HISTORY]  = ready_value;
+    enable_history[cycle % HISTORY] = enable_value;
+  endtask
+
+  // Every read of IRQ_STATUS or IRQ_ENABLE is judged where the bench knows
+  // the value and it did not change from two cycles before the edge that
+  // took the read's address to the edge that took its data.
+  task automatic judge_irq_read(input logic [11:0] address, input logic [31:0] data,
+                                input int ar_edge, input int r_edge);
+    int expected;
+    if (ar_edge < 0 || r_edge < 0) begin
+      return;
+    end
+    if (address == REG_IRQ_STATUS) begin
+      expected = ready_window(ar_edge - 3, r_edge - 1);
+      if (expected != UNKNOWN && data[3] !== expected[0]) begin
+        fail($sformatf("IRQ_STATUS read at %0d gives READY %b, expected %0d", ar_edge, data[3], expected));
+      end
+    end
+    if (address == REG_IRQ_ENABLE) begin
+      expected = enable_window(ar_edge - 3, r_edge - 1);
+      if (expected >= 0 && data[3:0] !== 4'(expected)) begin
+        fail($sformatf("IRQ_ENABLE read at %0d gives 0x%0h, expected 0x%0h", ar_edge, data[3:0], expected));
+      end
+    end
+  endtask
+
   // EVERY RISING EDGE
   // Transfers at the edge that takes a reset still count, so the watchers
   // run before the reset state moves on.
@@ -1870,8 +2193,11 @@
     bit closed;
     cycle++;
     ctl_edge = (ctl_phase === 1'b1);
+    core_reset_before = core_reset_cycle;
+    core_reset_cycle  = core_in_reset;
     closed   = core_closed_now();
     check_closed_ports();
+    watch_irq();
     if (monitors_on && !closed) begin
       watch_sq();
       watch_fetch();
@@ -1895,6 +2221,7 @@
     watch_axi();
     track_resets();
     check_phase();
+    watch_ready();
     if (cycle > watchdog_cycles) begin
       fail("watchdog: the test did not finish in time");
     end
@@ -2217,6 +2544,8 @@
   logic [31:0] read_data;
   logic [1:0]  read_response;
   bit          read_lost;
+  int          read_ar_edge;        // edges that took the last read's address and its data
+  int          read_r_edge;
 
   // A transfer that waits this long for its answer out of reset has been lost.
   localparam int AXI_PATIENCE = 400;
@@ -2343,6 +2672,8 @@
       r_done         = 1'b0;
       read_data      = 'x;
       read_response  = 2'bxx;
+      read_ar_edge   = -1;
+      read_r_edge    = -1;
       s_axil_araddr  = read_address;
       s_axil_arvalid = 1'b1;
       s_axil_rready  = 1'b0;
@@ -2365,6 +2696,10 @@
           if (ar_fire) begin
             s_axil_arvalid = 1'b0;
             s_axil_araddr  = 12'(random_below(4096));
+            read_ar_edge   = cycle;
+          end
+          if (r_done) begin
+            read_r_edge = cycle;
           end
           s_axil_rready = !s_axil_arvalid && !r_done && chance(75);
         end
@@ -2372,6 +2707,9 @@
       s_axil_arvalid = 1'b0;
       s_axil_rready  = 1'b0;
       s_axil_araddr  = 12'(random_below(4096));
+      if (!read_lost && read_response === RESP_OKAY && !$isunknown(read_data)) begin
+        judge_irq_read(read_address, read_data, read_ar_edge, read_r_edge);
+      end
       if (read_mode > 0) begin
         if (read_lost) begin
           fail($sformatf("read of 0x%03h lost out of control reset", read_address));
@@ -3989,6 +4327,9 @@
         @(negedge clk);
       end
       wait_cycles(16);
+      if (k % 17 + 3 <= 16) begin
+        reg_expect(REG_ERRLOG_LEVEL, 32'(k % 17 + 3), 32'hFFFF_001F, "log with room for the three records");
+      end
       account_log();
     end
 
@@ -4149,7 +4490,7 @@
       reg_expect(rw_address[i], cfg[rw_address[i] >> 2], rw_mask[i], "reset value");
     end
     reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after reset");
-    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after reset");
+    reg_expect(REG_IRQ_STATUS, IRQ_READY, IRQ_ALL, "IRQ_STATUS after reset");
     reg_expect(REG_ERRLOG_LEVEL, 32'h0, 32'hFFFF_001F, "ERRLOG_LEVEL after reset");
     reg_expect(REG_ERRLOG_LO, 32'h0, '1, "ERRLOG_LO of an empty log");
     reg_expect(REG_ERRLOG_HI, 32'h0, '1, "ERRLOG_HI of an empty log");
@@ -4345,7 +4686,415 @@
     report_run("registers");
   endtask
 
+  // READY INTERRUPT
+  task automatic wait_until(input int edge_at);
+    while (cycle < edge_at) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // READY as read from IRQ_STATUS, where the bench knows it over the whole
+  // read.
+  task automatic expect_ready(input int value, input string what);
+    logic [31:0] data;
+    int          known;
+    reg_read(REG_IRQ_STATUS, data);
+    known = ready_window(read_ar_edge - 3, read_r_edge - 1);
+    if (known != value) begin
+      fail($sformatf("%s: READY is not settled at %0d over the read (bench model %0d)", what, value, known));
+    end else if (data[3] !== value[0]) begin
+      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, READY expected %0d", what, data, value));
+    end
+  endtask
+
+  task automatic expect_irq_now(input bit value, input string what);
+    if (irq !== value) begin
+      fail($sformatf("%s: irq is %b, expected %b", what, irq, value));
+    end
+  endtask
+
+  // The bench learns whether a START that met the set of READY was taken
+  // from STATUS, and READY then follows from it.
+  task automatic settle_ready(input int value, input string what);
+    if (ready_value != UNKNOWN && ready_value != value) begin
+      fail($sformatf("%s: READY is %0d by the resets and STARTs seen, but STATUS says %0d", what, ready_value, value));
+    end
+    ready_value = value;
+    ready_early = value;
+    ready_late  = value;
+    wait_cycles(4);
+  endtask
+
+  task automatic wait_start_settled();
+    while (start_open) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // READY AFTER POWER-ON, ITS MASK AND ITS BYTE STROBE
+  // The first test of its run, so that no START has been written since
+  // power-on.
+  task automatic test_ready();
+    logic [31:0] data;
+    logic [31:0] written;
+    logic [3:0]  strobe;
+    int          rises;
+    int          sets;
+    int          start_edge_at;
+    watchdog_cycles = cycle + 40000;
+    device_defaults();
+    if (ready_sets != 1) begin
+      fail($sformatf("READY set %0d times since power-on, expected once", ready_sets));
+    end
+    note($sformatf("READY set at edge %0d, %0d edges after the power-on reset ended", ready_set_edge,
+                   ready_set_edge - core_release_edge));
+    expect_ready(1, "READY after power-on");
+    reg_expect(REG_IRQ_STATUS, IRQ_READY, IRQ_ALL, "IRQ_STATUS after power-on");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after power-on");
+    expect_irq_now(1'b0, "READY not enabled");
+
+    // enabled, irq rises at the next control edge
+    rises = irq_rises;
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
+    wait_until(response_edge + 3);
+    expect_irq_now(1'b1, "irq in the control cycle after READY was enabled");
+    if (irq_rises != rises + 1) begin
+      fail("irq did not rise once when READY was enabled");
+    end
+    wait_cycles(200);
+    expect_irq_now(1'b1, "irq while READY stays set");
+
+    // MASK
+    // READY has no acknowledge. Writing 0 to its enable drops irq in the
+    // next control cycle, and READY stays set.
+    sets = ready_sets;
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    wait_until(response_edge + 3);
+    if (irq !== 1'b0 || irq_last_high > response_edge + 2) begin
+      fail($sformatf("irq high at %0d, after the control cycle of the mask whose response rose at %0d",
+                     irq_last_high, response_edge));
+    end
+    expect_ready(1, "READY after its mask");
+    reg_expect(REG_IRQ_STATUS, IRQ_READY, IRQ_ALL, "IRQ_STATUS after the mask");
+    rises = irq_rises;
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
+    wait_until(response_edge + 3);
+    expect_irq_now(1'b1, "irq once READY is enabled again");
+    if (irq_rises != rises + 1 || ready_sets != sets) begin
+      fail("READY was set again, or irq did not rise once, after the mask was lifted");
+    end
+
+    // BYTE STROBES
+    // Bit 3 sits in byte 0, so a write without strobe 0 leaves it.
+    reg_write_strobe(REG_IRQ_ENABLE, 32'h0, 4'b1110);
+    reg_expect(REG_IRQ_ENABLE, IRQ_READY, IRQ_ALL, "IRQ_ENABLE after a write of 0 without strobe 0");
+    expect_irq_now(1'b1, "irq after a write of 0 without strobe 0");
+    reg_write_strobe(REG_IRQ_ENABLE, 32'hFFFF_FFF7, 4'b0001);
+    reg_expect(REG_IRQ_ENABLE, 32'h7, IRQ_ALL, "IRQ_ENABLE after a write with strobe 0");
+    reg_write_strobe(REG_IRQ_ENABLE, 32'h0, 4'b0001);
+    wait_until(response_edge + 3);
+    expect_irq_now(1'b0, "irq after bit 3 was written 0 with strobe 0");
+    reg_write_strobe(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
+    reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after a write of ones without strobe 0");
+    expect_irq_now(1'b0, "irq after a write of ones without strobe 0");
+    for (int s = 0; s < 16; s++) begin
+      written = random_word();
+      strobe  = 4'(s);
+      data    = merge_strobe(cfg[REG_IRQ_ENABLE >> 2], written, strobe);
+      reg_write_strobe(REG_IRQ_ENABLE, written, strobe);
+      reg_expect(REG_IRQ_ENABLE, data, IRQ_ALL, $sformatf("IRQ_ENABLE after a write of 0x%08h with strobes %04b", written, strobe));
+    end
+    reg_write_strobe(REG_IRQ_ENABLE, IRQ_READY, 4'b0001);
+    wait_until(response_edge + 3);
+    expect_irq_now(1'b1, "irq after bit 3 was written 1 with strobe 0");
+
+    // START CLEARS READY
+    // irq falls once START has acted and stays low through the run, a START
+    // while running, STOP, and a second run to its limit.
+    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FFF, 0, 64);
+    start_run();
+    start_edge_at = response_edge;
+    wait_start_settled();
+    if (ready_value != 0) begin
+      fail("READY not cleared by START");
+    end
+    note($sformatf("irq last high %0d edges after the START's write response", irq_last_high - start_edge_at));
+    wait_cycles(200);
+    reg_write(REG_CONTROL, CTRL_START);
+    wait_cycles(200);
+    stop_run();
+    wait_idle(20000);
+    expect_ready(0, "READY after STOP");
+    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FFF, 60, 256);
+    start_run();
+    wait_idle(20000);
+    expect_ready(0, "READY after a run to its limit");
+    reg_expect(REG_IRQ_STATUS, IRQ_DONE, IRQ_ALL, "IRQ_STATUS after a run to its limit");
+    if (irq_last_high > start_edge_at + START_SLACK + 2) begin
+      fail($sformatf("irq high at %0d, after START acted", irq_last_high));
+    end
+    final_checks();
+    report_run("READY after power-on, its mask and byte strobes");
+  endtask
+
+  // START AGAINST THE SET OF READY
+  // After a core reset alone, START is written at one control cycle after
+  // another around the edge that sets READY, with the reset's fall at each
+  // phase of the control clock. Early ones are ignored (CLEARING or the
+  // reset) and later ones are taken. The first START taken in a phase
+  // reaches the core in the first cycle with READY set or in the one after,
+  // so irq is high for no or one control cycle, and each later START adds
+  // one control cycle.
+  // After a 4-cycle reset the sweep ends after the release and READY is
+  // set as CLEARING falls. Exactly one phase then takes START in the first
+  // cycle with CLEARING low, where READY and irq must stay low.
+  // After a 264-cycle reset the sweep ends under the reset and READY is set
+  // on the edge after the release, where a START taken on the same edge
+  // wins.
+  localparam int START_STEPS = 14;
+
+  task automatic test_ready_start();
+    watchdog_cycles = cycle + 200000;
+    device_defaults();
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
+    ready_start_sweep(4, 1'b1);
+    ready_start_sweep(CORE_RESET_MIN, 1'b0);
+    report_run("START against the set of READY");
+  endtask
+
+  task automatic ready_start_sweep(input int length, input bit after_reset);
+    int  first_taken [2];
+    int  first_high  [2];
+    int  previous;
+    bit  taken;
+    int  high;
+    string what;
+    what = after_reset ? "sweep ending after the reset" : "sweep ending under the reset";
+    for (int parity = 0; parity < 2; parity++) begin
+      first_taken[parity] = -1;
+      previous = -1;
+      for (int step = 0; step < START_STEPS; step++) begin
+        ready_start_trial(length, parity, step, taken, high);
+        if (taken && first_taken[parity] < 0) begin
+          first_taken[parity] = step;
+          first_high[parity]  = high;
+          if (step == 0) begin
+            fail($sformatf("%s: the first START was already taken", what));
+          end
+        end else if (taken && high != previous + 2) begin
+          fail($sformatf("%s: START one control cycle later gave %0d edges of irq after %0d", what, high, previous));
+        end else if (!taken && first_taken[parity] >= 0) begin
+          fail($sformatf("%s: START ignored after an earlier one was taken", what));
+        end
+        previous = high;
+      end
+      if (first_taken[parity] < 0) begin
+        fail($sformatf("%s: no START was taken", what));
+      end
+      note($sformatf("%s, phase %0d: first START taken at step %0d, irq high for %0d edges", what, parity,
+                     first_taken[parity], first_high[parity]));
+    end
+    if (after_reset && !(first_high[0] + first_high[1] == 2 && first_high[0] * first_high[1] == 0)) begin
+      fail($sformatf("%s: irq high for %0d and %0d edges after the first START taken, expected 0 and 2", what,
+                     first_high[0], first_high[1]));
+    end
+    if (!after_reset && !((first_high[0] == 0 || first_high[1] == 0) && first_high[0] <= 2 && first_high[1] <= 2)) begin
+      fail($sformatf("%s: irq high for %0d and %0d edges after the first START taken, expected 0 in one phase",
+                     what, first_high[0], first_high[1]));
+    end
+  endtask
+
+  task automatic ready_start_trial(input int length, input int parity, input int step,
+                                   output bit taken, output int high);
+    int          fall;
+    int          release_at;
+    int          set_at;
+    int          high_before;
+    logic [31:0] status;
+    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FFF, 8, 256);
+
+    // the pin falls after a control edge, or one core cycle later
+    @(negedge clk);
+    while (!ctl_edge) begin
+      @(negedge clk);
+    end
+    if (parity != 0) begin
+      @(negedge clk);
+    end
+    fall       = cycle;
+    release_at = fall + length + 4;
+    set_at     = (length + 4 < 2 + SWEEP_CYCLES) ? fall + 2 + SWEEP_CYCLES : release_at + 1;
+    core_rst_n = 1'b0;
+    branches_done = 0;
+    fork
+      begin
+        wait_cycles(length);
+        core_rst_n = 1'b1;
+        branches_done++;
+      end
+      begin
+        wait_until(set_at - 24 + 2 * step);
+        arm_generator();
+        write_order = 0;
+        reg_write(REG_CONTROL, CTRL_START);
+        write_order = -1;
+        branches_done++;
+      end
+    join_none
+    wait_until(release_at);
+    high_before = irq_high_edges;
+    while (branches_done != 2) begin
+      @(negedge clk);
+    end
+    wait_until(set_at + 40);
+    wait_start_settled();
+    high = irq_high_edges - high_before;
+    reg_read(REG_STATUS, status);
+    taken = (status & STATUS_STARTED) != 0;
+    settle_ready(taken ? 0 : 1, $sformatf("START %0d cycles from the set of READY", 2 * step - 24));
+    if (taken) begin
+      wait_idle(20000);
+      final_checks();
+    end else begin
+      gen_armed    = 1'b0;
+      discard_mode = 1'b1;
+    end
+    expect_ready(taken ? 0 : 1, "READY after a START near its set");
+    expect_irq_now(!taken, "irq after a START near the set of READY");
+  endtask
+
+  // READY ACROSS RESETS
+  // IRQ_STATUS in the first control cycle after the core reset ends. The
+  // log and its dropped count were cleared by the reset.
+  task automatic read_after_core_reset(input string what);
+    logic [31:0] data;
+    while (core_in_reset || core_rst_n !== 1'b1) begin
+      @(negedge clk);
+    end
+    reg_read(REG_IRQ_STATUS, data);
+    if ((data & (IRQ_ERROR | IRQ_OVERFLOW)) != 0) begin
+      fail($sformatf("%s: IRQ_STATUS reads 0x%08h in the first control cycle after a core reset", what, data));
+    end
+  endtask
+
+  task automatic wait_ready_set(input string what);
+    int waited;
+    waited = 0;
+    while (ready_value != 1 && waited < 2 * CORE_RESET_MIN) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (ready_value != 1) begin
+      fail($sformatf("%s: READY not set", what));
+    end
+    wait_cycles(8);
+  endtask
+
+  // A core reset alone with READY set and enabled: irq falls once the
+  // reset is taken, and rises once when READY is set again.
+  task automatic ready_across_core_reset(input int length);
+    int    sets;
+    int    rises;
+    string what;
+    what = $sformatf("core reset of %0d cycles", length);
+    if (ready_value != 1 || enable_value != IRQ_READY) begin
+      fail($sformatf("%s: READY not set and enabled before the reset", what));
+    end
+    expect_irq_now(1'b1, what);
+    sets  = ready_sets;
+    rises = irq_rises;
+    pulse_core_reset(length);
+    read_after_core_reset(what);
+    wait_ready_set(what);
+    expect_ready(1, what);
+    if (ready_sets != sets + 1 || irq_rises != rises + 1) begin
+      fail($sformatf("%s: READY set %0d times and irq rose %0d times, expected once each", what,
+                     ready_sets - sets, irq_rises - rises));
+    end
+    if (ready_set_edge <= core_release_edge || (length >= 256 && ready_set_edge != core_release_edge + 1)) begin
+      fail($sformatf("%s: READY set at %0d, with the release at %0d", what, ready_set_edge, core_release_edge));
+    end
+    note($sformatf("%s: READY set %0d edges after the take, %0d after the release", what,
+                   ready_set_edge - core_take_edge, ready_set_edge - core_release_edge));
+  endtask
+
+  // Both resets with READY enabled and irq high, where irq must be low from
+  // the cycle in which the control reset is taken. The control pin falls up
+  // to three cycles before or after the core pin, and both rise together.
+  task automatic ready_joint_reset(input int lead, input int length);
+    int    sets;
+    string what;
+    what = $sformatf("joint reset of %0d cycles, control pin %0d cycles after the core pin", length, lead);
+    if (ready_value != 1) begin
+      fail($sformatf("%s: READY not set before the reset", what));
+    end
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
+    wait_until(response_edge + 3);
+    expect_irq_now(1'b1, what);
+    sets = ready_sets;
+    @(negedge clk);
+    if (lead <= 0) begin
+      ctl_rst_n = 1'b0;
+      wait_cycles(-lead);
+      core_rst_n = 1'b0;
+      wait_cycles(length + lead);
+    end else begin
+      core_rst_n = 1'b0;
+      wait_cycles(lead);
+      ctl_rst_n = 1'b0;
+      wait_cycles(length - lead);
+    end
+    core_rst_n = 1'b1;
+    ctl_rst_n  = 1'b1;
+    if (irq_last_high > ctl_take_edge) begin
+      fail($sformatf("%s: irq high at %0d, after the control reset was taken at %0d", what, irq_last_high, ctl_take_edge));
+    end
+    wait_ctl_open();
+    expect_ready(1, what);
+    reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, what);
+    expect_irq_now(1'b0, what);
+    if (ready_sets != sets + 1 || ready_set_edge != core_release_edge + 1) begin
+      fail($sformatf("%s: READY set %0d times, last at %0d with the core release at %0d", what,
+                     ready_sets - sets, ready_set_edge, core_release_edge));
+    end
+    discard_stale(6000);
+  endtask
+
+  // A core reset longer than the sweep with a control reset inside it.
+  // READY is enabled again before the core reset ends, and irq rises once,
+  // from the edge after the release.
+  task automatic ready_overlapped_reset(input int length);
+    int    sets;
+    int    rises;
+    string what;
+    what = $sformatf("core reset of %0d cycles around a control reset", length);
+    @(negedge clk);
+    core_rst_n = 1'b0;
+    wait_cycles(40);
+    ctl_rst_n = 1'b0;
+    wait_cycles(CTL_RESET_MIN);
+    ctl_rst_n = 1'b1;
+    wait_ctl_open();
+    sets  = ready_sets;
+    rises = irq_rises;
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
+    if (!core_in_reset || core_rst_n !== 1'b0) begin
+      fail($sformatf("%s: READY enabled only after the core reset", what));
+    end
+    wait_cycles(length - 40 - CTL_RESET_MIN - (cycle - response_edge));
+    core_rst_n = 1'b1;
+    read_after_core_reset(what);
+    wait_ready_set(what);
+    expect_ready(1, what);
+    if (ready_sets != sets + 1 || irq_rises != rises + 1 || ready_set_edge != core_release_edge + 1) begin
+      fail($sformatf("%s: READY set %0d times, last at %0d with the release at %0d, and irq rose %0d times",
+                     what, ready_sets - sets, ready_set_edge, core_release_edge, irq_rises - rises));
+    end
+    discard_stale(6000);
+  endtask
+
   // RESETS ALONE AND TOGETHER
+  int ready_lengths[9] = '{4, 100, 252, 253, 254, 255, 256, CORE_RESET_MIN, 400};
   bit control_traffic_on;
   bit control_traffic_running;
 
@@ -4401,9 +5150,10 @@
   endtask
 
   task automatic test_reset_core();
-    watchdog_cycles = cycle + 70000;
+    watchdog_cycles = cycle + 90000;
     device_defaults();
     read_cq_early_pct = 40;
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
     random_bases();
     configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
     start_run();
@@ -4465,6 +5215,44 @@
       after_core_reset_checks();
     end
 
+    // READY ACROSS CORE RESETS
+    // In mid-traffic, READY clears as the reset is taken and is set once
+    // after it. A second reset meets the stale traffic that the block
+    // discards with READY set.
+    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
+    start_run();
+    wait_cycles(1000);
+    pulse_core_reset(CORE_RESET_MIN);
+    read_after_core_reset("core reset in mid-traffic");
+    wait_ready_set("core reset in mid-traffic");
+    branches_done = 0;
+    fork
+      begin
+        discard_stale(6000);
+        branches_done++;
+      end
+      begin
+        wait_cycles(40);
+        if (stale_done()) begin
+          fail("no stale traffic left for a core reset with READY set");
+        end
+        ready_across_core_reset(CORE_RESET_MIN);
+        branches_done++;
+      end
+    join_none
+    while (branches_done != 2) begin
+      @(negedge clk);
+    end
+    discard_stale(6000);
+    after_core_reset_checks();
+
+    // Lengths from 4, where the sweep ends after the release, to 400; at
+    // 253 to 255 the sweep ends next to the release edge.
+    foreach (ready_lengths[i]) begin
+      ready_across_core_reset(ready_lengths[i]);
+    end
+    report_run("READY across core resets");
+
     configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 100, 48);
     start_run();
     wait_idle(20000);
@@ -4479,8 +5267,35 @@
     logic [31:0] status;
     bit          lost;
     int          sq_before;
+    int          sets;
     watchdog_cycles = cycle + 120000;
     device_defaults();
+
+    // READY ACROSS A CONTROL RESET
+    // IRQ_ENABLE clears, bit 3 included, and READY keeps its value.
+    if (ready_value != 1) begin
+      pulse_core_reset(4);
+      wait_ready_set("core reset before the control reset");
+    end
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
+    wait_until(response_edge + 3);
+    expect_irq_now(1'b1, "READY enabled before a control reset");
+    sets = ready_sets;
+    pulse_ctl_reset(CTL_RESET_MIN);
+    wait_ctl_open();
+    expect_ready(1, "READY in the first control cycle after a control reset alone");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after a control reset alone");
+    if (irq_last_high > ctl_take_edge) begin
+      fail($sformatf("irq high at %0d, after the control reset was taken at %0d", irq_last_high, ctl_take_edge));
+    end
+    reg_write(REG_IRQ_ENABLE, IRQ_READY);
+    wait_until(response_edge + 3);
+    expect_irq_now(1'b1, "READY enabled again after a control reset");
+    if (ready_sets != sets) begin
+      fail("READY set again across a control reset alone");
+    end
+    report_run("READY across a control reset");
+
     random_bases();
     configure(random_word(), MIX_RESET, LENGTH_RESET, WINDOW_RESET, 0, 40);
     start_run();
@@ -4580,7 +5395,7 @@
 
   task automatic test_reset_both();
     int restarts;
-    watchdog_cycles = cycle + 80000;
+    watchdog_cycles = cycle + 100000;
     device_defaults();
     random_bases();
     configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
@@ -4689,6 +5504,19 @@
       after_core_reset_checks();
     end
 
+    // READY ACROSS JOINT RESETS
+    ready_joint_reset(0, CORE_RESET_MIN);
+    ready_joint_reset(0, 400);
+    for (int lead = -3; lead <= 3; lead++) begin
+      if (lead != 0) begin
+        ready_joint_reset(lead, CORE_RESET_MIN);
+      end
+    end
+    ready_overlapped_reset(CORE_RESET_MIN);
+    ready_overlapped_reset(400);
+    after_core_reset_checks();
+    report_run("READY across joint resets");
+
     configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 100, 48);
     start_run();
     wait_idle(20000);
@@ -5967,7 +6795,7 @@
                    REG_IRQ_ENABLE, REG_CHECK};
     rw_mask    = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_1FFF, 32'hFFFF_FFFF, 32'h0000_01FF,
                    32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
-                   32'h0000_0007, 32'h0000_0003};
+                   32'h0000_000F, 32'h0000_0003};
     foreach (rw_address[i]) begin
       expected = cfg[rw_address[i] >> 2];
       reg_write(rw_address[i], 32'hFFFF_FFFF);
@@ -6011,6 +6839,7 @@
     draw_t        cmd;
     logic [511:0] entry;
     logic [63:0]  record;
+    logic [3:0]   status;
 
     load_vectors("pattern", cases);
     at = 1;
@@ -6098,6 +6927,24 @@
       end
       at += 7;
     end
+
+    load_vectors("ready", cases);
+    at = 1;
+    for (int c = 0; c < cases; c++) begin
+      if (ready_next(vectors[at] != 0, vectors[at + 1] != 0, vectors[at + 2] != 0, vectors[at + 3] != 0,
+                     vectors[at + 4] != 0, vectors[at + 5] != 0) != (vectors[at + 11] != 0)) begin
+        fail($sformatf("READY case %0d differs from the model", c));
+      end
+      status = irq_status(int'(vectors[at + 6]), vectors[at + 7] != 0, vectors[at + 8] != 0, vectors[at + 9] != 0,
+                          vectors[at] != 0);
+      if (status !== vectors[at + 12][3:0]) begin
+        fail($sformatf("IRQ_STATUS case %0d differs from the model", c));
+      end
+      if (irq_next(status, vectors[at + 10][3:0]) != (vectors[at + 13] != 0)) begin
+        fail($sformatf("irq case %0d differs from the model", c));
+      end
+      at += 14;
+    end
   endtask
 
   // START OF A RUN
@@ -6208,6 +7055,38 @@
     fetch_inject.delete();
     read_inject.delete();
     unknown_cq_edges.delete();
+    ready_value       = UNKNOWN;
+    enable_value      = -1;
+    irq_expected      = UNKNOWN;
+    ready_sets        = 0;
+    ready_set_edge    = -1;
+    core_takes        = 0;
+    core_take_edge    = -1;
+    core_reset_cycle  = 1'b0;
+    core_reset_before = 1'b0;
+    sweep_first       = -1;
+    sweep_last        = -1;
+    ready_early       = UNKNOWN;
+    ready_late        = UNKNOWN;
+    start_open        = 1'b0;
+    start_close       = -1;
+    start_may_set     = 1'b0;
+    bus_aw_taken      = 1'b0;
+    bus_w_taken       = 1'b0;
+    bus_taken_edge    = -1;
+    bus_bvalid        = 1'b0;
+    response_edge     = -1;
+    irq_sampled       = 1'bx;
+    irq_rises         = 0;
+    irq_high_edges    = 0;
+    irq_last_high     = -1;
+    ctl_take_edge     = -1;
+    read_ar_edge      = -1;
+    read_r_edge       = -1;
+    for (int i = 0; i < HISTORY; i++) begin
+      ready_history[i]  = UNKNOWN;
+      enable_history[i] = -1;
+    end
     bench_ready = 1'b1;
   endtask
 
@@ -6317,6 +7196,7 @@
   // cases begin with a reset in mid-traffic, which would hide what the
   // start left behind, so traffic over the whole window is judged first.
   task automatic power_up_random();
+    int rises;
     note($sformatf("random start, %s first", test_name));
     case (test_name)
       "reset_core": begin
@@ -6324,8 +7204,31 @@
         ctl_first_reset();
       end
       "reset_ctl": begin
+        // READY is enabled before the core reset, so that irq shows it set
+        // once after the first reset from the random start.
         ctl_first_reset();
-        core_first_reset();
+        reg_write(REG_IRQ_ENABLE, IRQ_READY);
+        branches_done = 0;
+        fork
+          begin
+            core_first_reset();
+            branches_done++;
+          end
+        join_none
+        while (!core_in_reset) begin
+          @(negedge clk);
+        end
+        wait_until(core_take_edge + 6);
+        rises = irq_rises;
+        expect_irq_now(1'b0, "READY after the core reset was taken");
+        while (branches_done != 1) begin
+          @(negedge clk);
+        end
+        wait_cycles(8);
+        if (ready_sets != 1 || irq_rises != rises + 1 || ready_set_edge != core_release_edge + 1) begin
+          fail($sformatf("READY set %0d times from the random start, last at %0d with the release at %0d, and irq rose %0d times",
+                         ready_sets, ready_set_edge, core_release_edge, irq_rises - rises));
+        end
       end
       default: begin
         first_reset(1'b1, 1'b1, CORE_RESET_MIN);
@@ -6348,6 +7251,7 @@
       @(negedge clk);
     end
     check_known_outputs(1'b1, 1'b1, "before traffic");
+    expect_ready(1, "READY after the first resets from the random start");
 
     watchdog_cycles = cycle + 40000;
     device_defaults();
@@ -6382,6 +7286,8 @@
       "check_write": return 14;
       "check_reset": return 15;
       "check_regs":  return 16;
+      "ready":       return 17;
+      "ready_start": return 18;
       default:      return 0;
     endcase
   endfunction
@@ -6544,6 +7450,26 @@
         test_done = 1'b1;
       end
     end
+  end
+
+  initial begin : run_ready
+    forever begin
+      @(test_start);
+      if (test_code == 17) begin
+        test_ready();
+        test_done = 1'b1;
+      end
+    end
+  end
+
+  initial begin : run_ready_start
+    forever begin
+      @(test_start);
+      if (test_code == 18) begin
+        test_ready_start();
+        test_done = 1'b1;
+      end
+    end
   end
 
   initial begin
--- a/tb/qex_tb_pkg.sv	2026-12-26 19:24:07.078920521 +0000
+++ b/tb/qex_tb_pkg.sv	2026-12-26 19:24:07.086497092 +0000
@@ -87,7 +87,8 @@
   localparam logic [31:0] IRQ_ERROR    = 32'h1;
   localparam logic [31:0] IRQ_DONE     = 32'h2;
   localparam logic [31:0] IRQ_OVERFLOW = 32'h4;
-  localparam logic [31:0] IRQ_ALL      = 32'h7;
+  localparam logic [31:0] IRQ_READY    = 32'h8;
+  localparam logic [31:0] IRQ_ALL      = 32'hF;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -241,6 +242,31 @@
     return cmd;
   endfunction
 
+  // READY AND INTERRUPT
+  // READY after one core edge. reset is the core reset acting in the cycle
+  // that the edge ends, reset_before the same for the cycle before, and
+  // clearing and clearing_next are CLEARING before and after the edge.
+  function automatic bit ready_next(input bit ready, input bit reset_before, input bit reset,
+                                    input bit start_taken, input bit clearing, input bit clearing_next);
+    if (reset || start_taken) begin
+      return 1'b0;
+    end
+    if ((clearing && !clearing_next) || (reset_before && !clearing)) begin
+      return 1'b1;
+    end
+    return ready;
+  endfunction
+
+  function automatic logic [3:0] irq_status(input int level, input bit limit_done, input bit idle,
+                                            input bit overflow, input bit ready);
+    return {ready, overflow, limit_done & idle, level != 0};
+  endfunction
+
+  // irq after the next control edge, out of control reset
+  function automatic bit irq_next(input logic [3:0] status, input logic [3:0] enable);
+    return (status & enable) != 0;
+  endfunction
+
   // SUBMISSION QUEUE ENTRY
   function automatic logic [511:0] sq_entry(input int op, input int cid, input logic [31:0] nsid,
                                             input logic [63:0] data_base, input logic [63:0] lba_base,
