diff -u -r a/rtl/nvme_qex.sv b/rtl/nvme_qex.sv
--- a/rtl/nvme_qex.sv	2026-12-27 06:55:39.957525961 +0000
+++ b/rtl/nvme_qex.sv	2026-12-27 08:23:07.121214710 +0000
@@ -69,16 +69,18 @@
   logic ctl_clk;
   logic core_reset;
   logic ctl_reset;
+  logic ctl_reset_next;
 
   qex_clkrst u_clkrst (
-    .clk        (clk),
-    .core_rst_n (core_rst_n),
-    .ctl_rst_n  (ctl_rst_n),
-    .scan_en    (scan_en),
-    .ctl_clk    (ctl_clk),
-    .core_reset (core_reset),
-    .ctl_reset  (ctl_reset),
-    .ctl_phase  (ctl_phase)
+    .clk            (clk),
+    .core_rst_n     (core_rst_n),
+    .ctl_rst_n      (ctl_rst_n),
+    .scan_en        (scan_en),
+    .ctl_clk        (ctl_clk),
+    .core_reset     (core_reset),
+    .ctl_reset      (ctl_reset),
+    .ctl_reset_next (ctl_reset_next),
+    .ctl_phase      (ctl_phase)
   );
 
   // Scan chains are stitched in the layout; the outputs stay low until then.
@@ -159,9 +161,14 @@
   logic [255:0] rd_live;
   logic         lba_valid;
   logic [7:0]   lba_cid;
+  logic [7:0]   scan_cid;
+  logic         scan_step;
+  logic         tail_held;
 
   // SHADOW
   logic         clearing;
+  logic         ready_set;
+  logic         start_taken;
   logic         up_valid;
   logic [12:0]  up_offset;
   logic [3:0]   up_len_m1;
@@ -217,6 +224,7 @@
     .core_reset          (core_reset),
     .ctl_clk             (ctl_clk),
     .ctl_reset           (ctl_reset),
+    .ctl_reset_next      (ctl_reset_next),
     .ctl_phase           (ctl_phase),
     .s_axil_awvalid      (s_axil_awvalid),
     .s_axil_awready      (s_axil_awready),
@@ -259,6 +267,8 @@
     .st_idle             (idle),
     .st_limit_done       (limit_done),
     .st_clearing         (clearing),
+    .st_ready_set        (ready_set),
+    .st_start_taken      (start_taken),
     .st_outstanding      (outstanding),
     .st_entries          (entries_used),
     .st_held             (held_count),
@@ -333,6 +343,7 @@
     .free_quarter        (free_quarter),
     .version_counter     (version_counter),
     .started             (started),
+    .start_taken         (start_taken),
     .running             (running),
     .limit_done          (limit_done),
     .idle                (idle),
@@ -407,6 +418,7 @@
     .scan_en     (scan_en),
     .core_reset  (core_reset),
     .clearing    (clearing),
+    .ready_set   (ready_set),
     .up_valid    (up_valid),
     .up_offset   (up_offset),
     .up_len_m1   (up_len_m1),
@@ -458,6 +470,9 @@
     .free_quarter     (free_quarter),
     .lba_valid        (lba_valid),
     .lba_cid          (lba_cid),
+    .scan_cid         (scan_cid),
+    .scan_step        (scan_step),
+    .tail_held        (tail_held),
     .wr_live          (wr_live),
     .rd_live          (rd_live),
     .err_valid        (cq_err_valid),
@@ -523,6 +538,9 @@
     .rd_live         (rd_live),
     .lba_valid       (lba_valid),
     .lba_cid         (lba_cid),
+    .scan_cid        (scan_cid),
+    .scan_step       (scan_step),
+    .tail_held       (tail_held),
     .err_valid       (rd_err_valid),
     .err_record      (rd_err_record),
     .ev_compared     (ev_compared),
diff -u -r a/rtl/qex_checker.sv b/rtl/qex_checker.sv
--- a/rtl/qex_checker.sv	2026-12-27 06:55:39.957671638 +0000
+++ b/rtl/qex_checker.sv	2026-12-27 07:45:29.346712147 +0000
@@ -38,6 +38,9 @@
   // READ PROGRESS TO THE COMPLETION MATCHER
   output logic         lba_valid,
   output logic [7:0]   lba_cid,
+  input  logic [7:0]   scan_cid,
+  input  logic         scan_step,
+  output logic         tail_held,
 
   // ERRORS AND EVENTS
   output logic         err_valid,
@@ -303,6 +306,39 @@
     end
   end
 
+  // LBAS WHOSE LAST BEAT IS IN
+  // A last beat closes the newest LBA, which waits for its look-up or is the
+  // current one. The flag follows the LBA until its outcome reaches the
+  // completion matcher, whose time-out scan must not expire its ID meanwhile.
+  logic lookup_tail;
+  logic cur_tail;
+  logic tail_take;
+
+  assign tail_take = beat_take & rd_tlast;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      lookup_tail <= 1'b0;
+      cur_tail    <= 1'b0;
+    end else begin
+      if (header_take) begin
+        lookup_tail <= rd_tlast;
+      end else if (context_take) begin
+        lookup_tail <= 1'b0;
+      end else if (tail_take & lookup_busy) begin
+        lookup_tail <= 1'b1;
+      end
+
+      if (context_take) begin
+        cur_tail <= lookup_tail | tail_take;
+      end else if (pop_last) begin
+        cur_tail <= 1'b0;
+      end else if (tail_take & ~lookup_busy) begin
+        cur_tail <= 1'b1;
+      end
+    end
+  end
+
   // BEAT STAGE
   // The expected beat is registered beside the received one, so that the
   // compare stage holds only the XOR and the OR tree.
@@ -432,6 +468,28 @@
     end
   end
 
+  // The hold flag is registered against the ID that the scan visits next,
+  // so that the scan's expire path sees a flop. It covers every LBA whose
+  // last beat was taken before the edge that begins the visit, and may
+  // hold the scan one cycle longer than needed.
+  logic [CID_W-1:0] next_scan_cid;
+  logic             held_here;
+  logic             held_next;
+
+  assign next_scan_cid = scan_cid + 8'd1;
+  assign held_here     = (lookup_tail & (lookup_cid == scan_cid)) | (cur_tail & (cur_cid == scan_cid))
+                       | (lba_end & (x_cid == scan_cid));
+  assign held_next     = (lookup_tail & (lookup_cid == next_scan_cid)) | (cur_tail & (cur_cid == next_scan_cid))
+                       | (lba_end & (x_cid == next_scan_cid));
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      tail_held <= 1'b0;
+    end else begin
+      tail_held <= scan_step ? held_next : held_here;
+    end
+  end
+
   // ERROR RECORD
   logic [3:0]          err_code;
   logic [OFFSET_W-1:0] err_offset;
diff -u -r a/rtl/qex_clkrst.sv b/rtl/qex_clkrst.sv
--- a/rtl/qex_clkrst.sv	2026-12-27 06:55:39.957716805 +0000
+++ b/rtl/qex_clkrst.sv	2026-12-27 08:23:03.870861922 +0000
@@ -7,6 +7,7 @@
   output logic ctl_clk,
   output logic core_reset,   // core_clk domain, active high
   output logic ctl_reset,    // ctl_clk domain, active high
+  output logic ctl_reset_next,
   output logic ctl_phase     // core_clk domain
 );
 
@@ -48,6 +49,8 @@
     ctl_reset       <= ctl_reset_stage | restart_hold_active;
   end
 
+  assign ctl_reset_next = ctl_reset_stage | restart_hold_active;
+
   // CONTROL RESET SEEN BY THE DIVIDER
   logic divider_sync_n;
   logic divider_reset_stage;
diff -u -r a/rtl/qex_cmdgen.sv b/rtl/qex_cmdgen.sv
--- a/rtl/qex_cmdgen.sv	2026-12-27 06:55:39.957799228 +0000
+++ b/rtl/qex_cmdgen.sv	2026-12-27 06:55:39.965704543 +0000
@@ -60,6 +60,7 @@
   // STATE
   output logic [13:0]  version_counter,
   output logic         started,
+  output logic         start_taken,
   output logic         running,
   output logic         limit_done,
   output logic         idle,
@@ -94,7 +95,6 @@
   endfunction
 
   // RUN CONTROL
-  logic        start_taken;
   logic        draw;
   logic        limit_reached;
   logic [31:0] drawn_count;
diff -u -r a/rtl/qex_cqmatch.sv b/rtl/qex_cqmatch.sv
--- a/rtl/qex_cqmatch.sv	2026-12-27 06:55:39.958016542 +0000
+++ b/rtl/qex_cqmatch.sv	2026-12-27 08:35:26.276300851 +0000
@@ -48,6 +48,9 @@
   // READ DATA PROGRESS FROM THE CHECKER
   input  logic         lba_valid,
   input  logic [7:0]   lba_cid,
+  output logic [7:0]   scan_cid,
+  output logic         scan_step,
+  input  logic         tail_held,
 
   // ID STATE
   output logic [255:0] wr_live,
@@ -271,10 +274,18 @@
 
   // TIME-OUT SCAN
   // Visits wait while a CQ record is leaving, so that MISSING_READ never
-  // meets another record in the same cycle.
+  // meets another record in the same cycle. A visit also waits while the
+  // checker holds an LBA of the visited ID whose last beat came before the
+  // cycle, so that a read whose data have all arrived is never timed out.
+  // After its first cycle at an ID the wait lasts only if the visit would
+  // expire a read, so that LBAs of an ID without a waiting read cannot stop
+  // the scan. Both terms are flops, to keep the scan's step short.
   logic [15:0]      scan_wait;
   logic [CID_W-1:0] scan_id;
   logic             scan_due;
+  logic             scan_arrived;
+  logic             scan_expiring;
+  logic             scan_held;
   logic             scan_visit;
   logic             scan_hit;
   logic             scan_expire;
@@ -284,11 +295,24 @@
 
   assign s3_record   = s3_unknown | s3_status_err;
   assign scan_due    = scan_wait == 16'd0;
-  assign scan_visit  = scan_due & ~s3_record;
+  assign scan_held   = tail_held & (scan_arrived | scan_expiring);
+  assign scan_visit  = scan_due & ~s3_record & ~scan_held;
   assign scan_hit    = scan_visit & rd_cq[scan_id] & rd_wait[scan_id];
   assign scan_expire = scan_hit & (age[scan_id] == 2'd2);
   assign missing     = scan_expire & good[scan_id];
   assign scan_age    = age[scan_id] + 2'd1;
+  assign scan_cid    = scan_id;
+  assign scan_step   = scan_visit;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      scan_arrived  <= 1'b1;
+      scan_expiring <= 1'b0;
+    end else begin
+      scan_arrived  <= scan_visit;
+      scan_expiring <= rd_cq[scan_id] & rd_wait[scan_id] & (age[scan_id] == 2'd2);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -u -r a/rtl/qex_regs.sv b/rtl/qex_regs.sv
--- a/rtl/qex_regs.sv	2026-12-27 06:55:39.959207517 +0000
+++ b/rtl/qex_regs.sv	2026-12-27 08:23:03.873763597 +0000
@@ -4,6 +4,7 @@
   input  logic        core_reset,
   input  logic        ctl_clk,
   input  logic        ctl_reset,
+  input  logic        ctl_reset_next,   // ctl_reset after the next control edge
   input  logic        ctl_phase,
 
   // AXI4-LITE
@@ -54,6 +55,8 @@
   input  logic        st_idle,
   input  logic        st_limit_done,
   input  logic        st_clearing,
+  input  logic        st_ready_set,
+  input  logic        st_start_taken,
   input  logic [8:0]  st_outstanding,
   input  logic [6:0]  st_entries,
   input  logic [4:0]  st_held,
@@ -239,7 +242,7 @@
   logic [31:0] strobe_mask;
   logic [31:0] new_bits;
   logic [31:0] kept_bits;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
 
   assign strobe_mask = {{8{write_strobes[3]}}, {8{write_strobes[2]}}, {8{write_strobes[1]}}, {8{write_strobes[0]}}};
   assign new_bits    = write_data & strobe_mask;
@@ -276,14 +279,14 @@
         ADDR_LBA_BASE_HI:     cfg_lba_base[63:32] <= new_bits | (cfg_lba_base[63:32] & kept_bits);
         ADDR_DATA_BASE_LO:    cfg_data_base[31:0] <= new_bits | (cfg_data_base[31:0] & kept_bits);
         ADDR_DATA_BASE_HI:    cfg_data_base[63:32] <= new_bits | (cfg_data_base[63:32] & kept_bits);
-        ADDR_IRQ_ENABLE:      irq_enable <= new_bits[2:0] | (irq_enable & kept_bits[2:0]);
+        ADDR_IRQ_ENABLE:      irq_enable <= new_bits[3:0] | (irq_enable & kept_bits[3:0]);
         ADDR_CHECK:           cfg_dealloc_read <= new_bits[1:0] | (cfg_dealloc_read & kept_bits[1:0]);
         default:              ;
       endcase
     end
   end
 
-  // CONTROL AND POP REQUESTS
+  // CONTROL REQUESTS
   // Each request flop is high for one control cycle. The core takes it only
   // in the core cycle that ends on a control edge, so exactly once.
   logic control_write;
@@ -291,7 +294,6 @@
   logic stop_request;
   logic clear_counters_request;
   logic clear_errors_request;
-  logic pop_request;
 
   assign control_write = write_go && (write_address == ADDR_CONTROL);
 
@@ -301,13 +303,11 @@
       stop_request           <= 1'b0;
       clear_counters_request <= 1'b0;
       clear_errors_request   <= 1'b0;
-      pop_request            <= 1'b0;
     end else begin
       start_request          <= control_write && write_data[0];
       stop_request           <= control_write && write_data[1];
       clear_counters_request <= control_write && write_data[2];
       clear_errors_request   <= control_write && write_data[3];
-      pop_request            <= read_go && (read_address == ADDR_ERRLOG_HI);
     end
   end
 
@@ -318,7 +318,16 @@
     cmd_stop         <= stop_request && ctl_phase;
     counters_clear   <= clear_counters_request && ctl_phase;
     cmd_clear_errors <= clear_errors_request && ctl_phase;
-    errlog_pop       <= pop_request && ctl_phase;
+  end
+
+  // ERROR LOG POP
+  // An ERRLOG_HI read pops on the core edge after the control edge that
+  // takes its data, and only if that data was a record and no control reset
+  // holds the port's rvalid low from that edge on. A record that arrives in
+  // an empty log meanwhile stays. CLEAR_ERRORS acts between control edges,
+  // and wins over a pop on the same edge.
+  always_ff @(posedge clk) begin
+    errlog_pop <= read_go && (read_address == ADDR_ERRLOG_HI) && ctl_phase && (errlog_level != 5'd0) && !ctl_reset && !ctl_reset_next;
   end
 
   // EVENT COUNTERS
@@ -357,10 +366,23 @@
     end
   end
 
+  // SHADOW READY
+  // Set once the clear sweep and the core reset have both ended. START taken
+  // and the core reset clear it, and a clear wins over a set.
+  logic ready;
+
+  always_ff @(posedge clk) begin
+    if (core_reset || st_start_taken) begin
+      ready <= 1'b0;
+    end else if (st_ready_set) begin
+      ready <= 1'b1;
+    end
+  end
+
   // READ MULTIPLEXER
-  logic [2:0] irq_status;
+  logic [3:0] irq_status;
 
-  assign irq_status = {errlog_overflow, st_limit_done && st_idle, errlog_level != 5'd0};
+  assign irq_status = {ready, errlog_overflow, st_limit_done && st_idle, errlog_level != 5'd0};
 
   always_comb begin
     case (read_address)
@@ -380,8 +402,8 @@
       ADDR_LBA_BASE_HI:     read_word = cfg_lba_base[63:32];
       ADDR_DATA_BASE_LO:    read_word = cfg_data_base[31:0];
       ADDR_DATA_BASE_HI:    read_word = cfg_data_base[63:32];
-      ADDR_IRQ_ENABLE:      read_word = {29'b0, irq_enable};
-      ADDR_IRQ_STATUS:      read_word = {29'b0, irq_status};
+      ADDR_IRQ_ENABLE:      read_word = {28'b0, irq_enable};
+      ADDR_IRQ_STATUS:      read_word = {28'b0, irq_status};
       ADDR_ERRLOG_LEVEL:    read_word = {errlog_dropped, 11'b0, errlog_level};
       ADDR_ERRLOG_LO:       read_word = errlog_head[31:0];
       ADDR_ERRLOG_HI:       read_word = errlog_head[63:32];
diff -u -r a/rtl/qex_shadow.sv b/rtl/qex_shadow.sv
--- a/rtl/qex_shadow.sv	2026-12-27 06:55:39.959310070 +0000
+++ b/rtl/qex_shadow.sv	2026-12-27 06:55:39.966074554 +0000
@@ -4,6 +4,7 @@
   input  logic        scan_en,
   input  logic        core_reset,
   output logic        clearing,
+  output logic        ready_set,
 
   // COMPLETION UPDATE
   input  logic        up_valid,
@@ -52,6 +53,11 @@
     end
   end
 
+  // READY SET TERMS
+  // The sweep's last cycle, and the first cycle after a reset under which
+  // the sweep ended. A core reset clears READY, so neither term needs it.
+  assign ready_set = (clearing && (&sweep_row)) || (reset_seen && !clearing);
+
   // UPDATE RANGE
   logic [4:0] lane_sum;
   logic [2:0] last_step;   // words after the first
