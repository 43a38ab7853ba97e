--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -135,7 +135,9 @@
   marks its LBAs unwritten (content unknown), then releases and frees.
 * A read with a nonzero status is logged as ``STATUS``. A read's ID is freed
   once its CQ entry has been taken and all of its LBAs have arrived on
-  ``rd_``, or on the read data time-out, whichever comes first.
+  ``rd_`` and been judged, or on the read data time-out, whichever comes
+  first. An LBA is judged once its beats have left the beat buffer and its
+  look-up is done.
 
 A repeated or stale CQ entry is caught only while its ID is free. Once the
 ID has been issued again, the entry matches the new command and completes
@@ -220,11 +222,24 @@
 starts only after the visit. A stream of N bad completions on consecutive
 cycles therefore delays the scan by N cycles less those that it spends
 before the visit is due, which are at most TIMEOUT. A new TIMEOUT value
-takes effect once the current scan step has run out. The ID is then freed
-and, if the read's status was good, ``MISSING_READ`` is logged. Data that
-arrive after that are unexpected until the ID is issued again. TIMEOUT must
-therefore be set longer than the worst skew between a read's data and its CQ
-entry at the ports.
+takes effect once the current scan step has run out. When a read is timed
+out, its ID is freed and, if its status was good, ``MISSING_READ`` is
+logged. Data that arrive after that are
+unexpected until the ID is issued again. TIMEOUT must therefore be set longer
+than the worst skew between a read's data and its CQ entry at the ports.
+
+An LBA has arrived once its last beat has been taken. A visit of the scan
+also waits while the block holds an LBA of the visited ID whose last beat
+was taken before the edge that begins the cycle, and which is not yet
+judged; after the visit's first cycle at that ID this wait lasts only while
+the visit would time a read out. The read is timed out in the first cycle
+without a wait, so an LBA whose last beat is taken before the edge that
+begins that cycle counts for the read, and a read whose LBAs have all
+arrived by then is not timed out. An LBA whose last beat is taken on that
+edge or later is unexpected. These waits lengthen the time-out; LBAs with
+the ID of a read being timed out that follow each other with no gap between
+their judgements hold the scan for as long as they last, which LBAs of 32
+beats never do.
 
 An LBA whose signature version has come round a full lap of the version
 space (2^14 writes and deallocates elsewhere since it was last written)
@@ -336,11 +351,12 @@
 0x038    DATA_BASE_LO       RW    0            PRP1 base
 0x03C    DATA_BASE_HI       RW    0
 0x040    IRQ_ENABLE         RW    0            bit 0 ERROR, bit 1 DONE,
-                                               bit 2 OVERFLOW
+                                               bit 2 OVERFLOW, bit 3 READY
 0x044    IRQ_STATUS         RO    -            bit 0 error log not empty, bit 1
                                                LIMIT_DONE and IDLE, bit 2 a
                                                record was dropped since
-                                               CLEAR_ERRORS
+                                               CLEAR_ERRORS, bit 3 READY, the
+                                               shadow clear has ended (below)
 0x048    ERRLOG_LEVEL       RO    -            [4:0] records held, [31:16]
                                                records dropped (saturating)
 0x04C    ERRLOG_LO          RO    -            oldest record, bits 31:0 (0 when
@@ -373,8 +389,8 @@
 0x0C0    LBAS_UNEXPECTED    RO    0            read LBAs not expected
 =======  =================  ====  ===========  ===================================
 
-``irq`` is high when (IRQ_STATUS & IRQ_ENABLE) is not zero. Counters are 32
-bits and wrap.
+``irq`` is high when (IRQ_STATUS & IRQ_ENABLE) is not zero in bits 3:0.
+Counters are 32 bits and wrap.
 
 START sets RUNNING and STARTED, loads the generator's state from SEED and
 clears its command count. It is ignored while RUNNING or CLEARING is set.
@@ -392,6 +408,20 @@
 made, and RUNNING then clears. Every drawn command is presented.
 IDLE is set when no command is drawn and waiting, outstanding or held.
 
+READY tells software that the shadow clear after a core reset has ended
+and START can be written. It is a core domain flag, read by the control
+domain like the STATUS bits, and is set once the sweep and the core reset
+have both ended. When CLEARING falls after the edge on which the block
+leaves reset, READY is set on the edge at which CLEARING falls, so it reads
+1 in the first core cycle with CLEARING low. When CLEARING falls on that
+edge or earlier (the sweep ended under the reset), READY is set on the edge
+after it, the fifth after ``core_rst_n`` rises. A START that is taken
+clears READY, and a core reset clears it on every core edge from the third
+after ``core_rst_n`` falls to the fourth after it rises. A clear wins over a
+set on the same edge. READY has no write to clear it. The handler
+acknowledges it by writing 0 to IRQ_ENABLE bit 3, and the next START clears
+it.
+
 A write to a configuration register takes effect from the next command
 drawn, with these exceptions. MAX_OUTSTANDING acts on every command that
 issues after the write, held ones included. NSID, LBA_BASE and DATA_BASE are
@@ -410,7 +440,16 @@
 ---------
 
 The log holds 16 records of 64 bits, oldest first. Records that arrive when
-it is full are dropped and counted. Up to three records can arrive in one
+it is full are dropped and counted. Reading ERRLOG_HI removes the record
+that the read returns, on the first core edge after the control edge that
+takes the read data (the edge on which ``s_axil_rvalid`` rises). A read that
+returns no record, or that a control reset taken on that control edge or
+before cuts, removes nothing. A record that arrives on that control edge or later is not
+removed by the read: in a full log, one that arrives on the control edge is
+dropped, and one that arrives on the next edge takes the freed slot.
+CLEAR_ERRORS acts on a core edge between two control edges; on the pop's
+edge it empties the log, the returned record with it, and keeps the records
+that arrive on that edge. Up to three records can arrive in one
 cycle, and they are stored in the order ``cq_``, ``fr_``, ``rd_``.
 MISSING_READ comes from the time-out scan and is stored as a ``cq_`` record.
 A CQ entry's own record never arrives in the same cycle as a BAD_FETCH
@@ -454,7 +493,10 @@
                   ``rd_`` is dropped, and the next beat taken after the reset
                   is the first beat of an LBA. The control registers keep
                   their values and the AXI4-Lite port keeps working.
-                  ``ctl_phase`` keeps running.
+                  ``ctl_phase`` keeps running. READY clears and is set again
+                  once the sweep and the reset have both ended. IRQ_ENABLE
+                  keeps its value, so a block that was reset with READY
+                  enabled raises ``irq`` once the shadow can be used.
 ``ctl_rst_n``     Control registers take their reset values, and an AXI4-Lite
 alone             transaction in progress is lost. The core keeps running and
                   takes each reset value as it takes a written one
@@ -463,7 +505,8 @@
                   returns to 0 on the third ``ctl_clk`` edge after the pin
                   falls, so every LBA whose first beat is taken on ``rd_``
                   from the sixth core edge after the pin falls is judged
-                  with DEALLOC_READ 0.
+                  with DEALLOC_READ 0. IRQ_ENABLE clears, bit 3 included,
+                  and READY keeps its value.
 both              Both of the above. ``ctl_clk`` keeps running during the
                   reset, and its phase restarts when the joint reset ends,
                   on the fourth core edge after the first of the two pins
@@ -507,7 +550,11 @@
 ==========================  ======  ===========================================
 
 A shorter ``core_rst_n`` pulse of at least 4 cycles still resets the core
-completely, and its ports then open when the sweep ends.
+completely, and its ports then open when the sweep ends. A pulse of the
+minimum length or longer ends the sweep under the reset, and READY is then
+set on the edge after the block leaves reset (Registers). After power-on,
+READY is unknown until the core reset is taken, and is set once the first
+sweep and that reset have both ended.
 
 Where requests meet
 -------------------
@@ -549,10 +596,26 @@
                                             first. ``cq_ready`` stays high.
 CLEAR_COUNTERS and a counted event          the event is lost
 CLEAR_ERRORS and a new record               the record is kept
-ERRLOG_HI read (pop) and a new record       the pop frees room for it
+ERRLOG_HI read (pop) and a new record       the pop frees room for it; a
+                                            record that arrives on the read's
+                                            data edge or later is not removed
+ERRLOG_HI pop and CLEAR_ERRORS on one edge  the clear wins; records of that
+                                            edge are kept
+read time-out and the read's last LBA       the LBA counts if its last beat
+                                            was taken before the edge that
+                                            begins the cycle of the time-out,
+                                            and the read is then not timed
+                                            out; otherwise the LBA is
+                                            unexpected
 STOP and a command being presented          that command completes its
                                             transfer
 register write and the draw that reads it   the draw uses the old value
+START taken and READY being set             the clear wins on the same edge,
+                                            and READY stays low. A START taken
+                                            in the first core cycle with
+                                            CLEARING low clears READY after
+                                            that one cycle, and READY and
+                                            ``irq`` stay low through the run.
 CHECK write or ``ctl_rst_n`` and a read     each LBA is judged under one
 LBA being judged                            value, never a mix (Read data
                                             gives which)
