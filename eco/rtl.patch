diff -u -r a/rtl/nvme_qex.sv b/rtl/nvme_qex.sv
--- a/rtl/nvme_qex.sv	2026-12-26 16:22:06.289093401 +0000
+++ b/rtl/nvme_qex.sv	2026-12-26 16:22:12.676157890 +0000
@@ -162,6 +162,8 @@
 
   // SHADOW
   logic         clearing;
+  logic         ready_set;
+  logic         start_taken;
   logic         up_valid;
   logic [12:0]  up_offset;
   logic [3:0]   up_len_m1;
@@ -259,6 +261,8 @@
     .st_idle             (idle),
     .st_limit_done       (limit_done),
     .st_clearing         (clearing),
+    .st_ready_set        (ready_set),
+    .st_start_taken      (start_taken),
     .st_outstanding      (outstanding),
     .st_entries          (entries_used),
     .st_held             (held_count),
@@ -333,6 +337,7 @@
     .free_quarter        (free_quarter),
     .version_counter     (version_counter),
     .started             (started),
+    .start_taken         (start_taken),
     .running             (running),
     .limit_done          (limit_done),
     .idle                (idle),
@@ -407,6 +412,7 @@
     .scan_en     (scan_en),
     .core_reset  (core_reset),
     .clearing    (clearing),
+    .ready_set   (ready_set),
     .up_valid    (up_valid),
     .up_offset   (up_offset),
     .up_len_m1   (up_len_m1),
diff -u -r a/rtl/qex_cmdgen.sv b/rtl/qex_cmdgen.sv
--- a/rtl/qex_cmdgen.sv	2026-12-26 16:22:06.289254192 +0000
+++ b/rtl/qex_cmdgen.sv	2026-12-26 16:22:11.464665295 +0000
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
diff -u -r a/rtl/qex_regs.sv b/rtl/qex_regs.sv
--- a/rtl/qex_regs.sv	2026-12-26 16:22:06.289587055 +0000
+++ b/rtl/qex_regs.sv	2026-12-26 16:22:11.466090322 +0000
@@ -54,6 +54,8 @@
   input  logic        st_idle,
   input  logic        st_limit_done,
   input  logic        st_clearing,
+  input  logic        st_ready_set,
+  input  logic        st_start_taken,
   input  logic [8:0]  st_outstanding,
   input  logic [6:0]  st_entries,
   input  logic [4:0]  st_held,
@@ -239,7 +241,7 @@
   logic [31:0] strobe_mask;
   logic [31:0] new_bits;
   logic [31:0] kept_bits;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
 
   assign strobe_mask = {{8{write_strobes[3]}}, {8{write_strobes[2]}}, {8{write_strobes[1]}}, {8{write_strobes[0]}}};
   assign new_bits    = write_data & strobe_mask;
@@ -276,7 +278,7 @@
         ADDR_LBA_BASE_HI:     cfg_lba_base[63:32] <= new_bits | (cfg_lba_base[63:32] & kept_bits);
         ADDR_DATA_BASE_LO:    cfg_data_base[31:0] <= new_bits | (cfg_data_base[31:0] & kept_bits);
         ADDR_DATA_BASE_HI:    cfg_data_base[63:32] <= new_bits | (cfg_data_base[63:32] & kept_bits);
-        ADDR_IRQ_ENABLE:      irq_enable <= new_bits[2:0] | (irq_enable & kept_bits[2:0]);
+        ADDR_IRQ_ENABLE:      irq_enable <= new_bits[3:0] | (irq_enable & kept_bits[3:0]);
         ADDR_CHECK:           cfg_dealloc_read <= new_bits[1:0] | (cfg_dealloc_read & kept_bits[1:0]);
         default:              ;
       endcase
@@ -357,10 +359,23 @@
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
@@ -380,8 +395,8 @@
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
--- a/rtl/qex_shadow.sv	2026-12-26 16:22:06.289631659 +0000
+++ b/rtl/qex_shadow.sv	2026-12-26 16:22:11.464058569 +0000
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
