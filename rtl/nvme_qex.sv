// NVMe queue exerciser: command generator, hazard tracker, shadow memory, data checker and completion matcher.
module nvme_qex #(
  parameter int HAZ_ENTRIES = 32,
  parameter int HOLD_SLOTS  = 12
) (
  // CLOCK AND RESETS
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,

  // SUBMISSION QUEUE
  output logic         sq_valid,
  output logic [511:0] sq_data,
  input  logic         sq_ready,

  // COMPLETION QUEUE
  input  logic         cq_valid,
  input  logic [127:0] cq_data,
  output logic         cq_ready,

  // WRITE DATA FETCH
  input  logic         fr_valid,
  input  logic [7:0]   fr_cid,
  input  logic [3:0]   fr_idx,
  output logic         fr_ready,

  // WRITE DATA
  output logic         wd_tvalid,
  output logic [127:0] wd_tdata,
  output logic         wd_tlast,
  output logic [20:0]  wd_tuser,
  input  logic         wd_tready,

  // READ DATA
  input  logic         rd_tvalid,
  input  logic [127:0] rd_tdata,
  input  logic         rd_tlast,
  input  logic [20:0]  rd_tuser,
  output logic         rd_tready,

  // CONTROL
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic ctl_clk;
  logic core_reset;
  logic ctl_reset;

  qex_clkrst u_clkrst (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .scan_en    (scan_en),
    .ctl_clk    (ctl_clk),
    .core_reset (core_reset),
    .ctl_reset  (ctl_reset),
    .ctl_phase  (ctl_phase)
  );

  // Scan chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = '0;

  // CONFIGURATION AND COMMANDS
  logic [31:0]  cfg_seed;
  logic [7:0]   cfg_read_below;
  logic [7:0]   cfg_write_below;
  logic [3:0]   cfg_len_base;
  logic [3:0]   cfg_len_mask;
  logic [7:0]   cfg_long_below;
  logic [12:0]  cfg_offset_mask;
  logic [31:0]  cfg_limit;
  logic [8:0]   cfg_max_outstanding;
  logic [31:0]  cfg_nsid;
  logic [15:0]  cfg_timeout;
  logic [63:0]  cfg_lba_base;
  logic [63:0]  cfg_data_base;
  logic [1:0]   cfg_dealloc_read;
  logic         cmd_start;
  logic         cmd_stop;
  logic         cmd_clear_errors;
  logic         errlog_pop;

  // GENERATOR AND TRACKER
  logic         cand_valid;
  logic [1:0]   cand_op;
  logic [12:0]  cand_start;
  logic [12:0]  cand_end;
  logic [3:0]   cand_len_m1;
  logic         cand_take;
  logic         can_issue_read;
  logic         can_issue_write;
  logic         issue_valid;
  logic [1:0]   issue_op;
  logic [12:0]  issue_offset;
  logic [3:0]   issue_len_m1;
  logic [5:0]   issue_entry;
  logic         rel_valid;
  logic [5:0]   rel_entry;
  logic         pq_valid;
  logic [12:0]  pq_offset;
  logic         pq_hit;
  logic [6:0]   entries_used;
  logic [4:0]   held_count;

  // COMMAND TABLE
  logic         ct0_req;
  logic [7:0]   ct0_addr;
  logic         ct0_gnt;
  logic         ct0_rvalid;
  logic         ct1_req;
  logic [7:0]   ct1_addr;
  logic         ct1_gnt;
  logic         ct1_rvalid;
  logic         ct2_req;
  logic [7:0]   ct2_addr;
  logic         ct2_gnt;
  logic         ct2_rvalid;
  logic         ct3_req;
  logic [7:0]   ct3_addr;
  logic [63:0]  ct3_wdata;
  logic         ct3_gnt;
  logic [63:0]  ct_rdata;

  // ISSUE RECORDS AND ID RETURN
  logic         iss_valid;
  logic [7:0]   iss_cid;
  logic [1:0]   iss_op;
  logic [3:0]   iss_len_m1;
  logic [1:0]   iss_quarter;
  logic         free_valid;
  logic [7:0]   free_cid;
  logic         free_is_read;
  logic [1:0]   free_quarter;
  logic [255:0] wr_live;
  logic [255:0] rd_live;
  logic         lba_valid;
  logic [7:0]   lba_cid;

  // SHADOW
  logic         clearing;
  logic         up_valid;
  logic [12:0]  up_offset;
  logic [3:0]   up_len_m1;
  logic [15:0]  up_sig;
  logic [13:0]  up_tag;
  logic         up_ready;
  logic         up_done;
  logic [13:0]  up_done_tag;
  logic         ck_req;
  logic [12:0]  ck_offset;
  logic         ck_gnt;
  logic         ck_valid;
  logic [15:0]  ck_sig;

  // STATE, ERRORS AND EVENTS
  logic [13:0]  version_counter;
  logic         started;
  logic         running;
  logic         limit_done;
  logic         idle;
  logic [8:0]   outstanding;
  logic         cq_err_valid;
  logic [63:0]  cq_err_record;
  logic         fr_err_valid;
  logic [63:0]  fr_err_record;
  logic         rd_err_valid;
  logic [63:0]  rd_err_record;
  logic [4:0]   errlog_level;
  logic [15:0]  errlog_dropped;
  logic         errlog_overflow;
  logic [63:0]  errlog_head;
  logic         ev_issue;
  logic         ev_read;
  logic         ev_write;
  logic         ev_dealloc;
  logic         ev_hold;
  logic         ev_stall;
  logic         ev_cq_good;
  logic         ev_cq_bad_status;
  logic         ev_cq_unknown;
  logic         ev_discard_cq;
  logic         ev_fetch;
  logic         ev_compared;
  logic         ev_raced;
  logic         ev_unwritten;
  logic         ev_bad;
  logic         ev_unexpected;
  logic         ev_discard_rd;

  // REGISTERS
  qex_regs u_regs (
    .clk                 (clk),
    .core_reset          (core_reset),
    .ctl_clk             (ctl_clk),
    .ctl_reset           (ctl_reset),
    .ctl_phase           (ctl_phase),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .irq                 (irq),
    .cfg_seed            (cfg_seed),
    .cfg_read_below      (cfg_read_below),
    .cfg_write_below     (cfg_write_below),
    .cfg_len_base        (cfg_len_base),
    .cfg_len_mask        (cfg_len_mask),
    .cfg_long_below      (cfg_long_below),
    .cfg_offset_mask     (cfg_offset_mask),
    .cfg_limit           (cfg_limit),
    .cfg_max_outstanding (cfg_max_outstanding),
    .cfg_nsid            (cfg_nsid),
    .cfg_timeout         (cfg_timeout),
    .cfg_lba_base        (cfg_lba_base),
    .cfg_data_base       (cfg_data_base),
    .cfg_dealloc_read    (cfg_dealloc_read),
    .cmd_start           (cmd_start),
    .cmd_stop            (cmd_stop),
    .cmd_clear_errors    (cmd_clear_errors),
    .errlog_pop          (errlog_pop),
    .st_running          (running),
    .st_started          (started),
    .st_idle             (idle),
    .st_limit_done       (limit_done),
    .st_clearing         (clearing),
    .st_outstanding      (outstanding),
    .st_entries          (entries_used),
    .st_held             (held_count),
    .errlog_level        (errlog_level),
    .errlog_dropped      (errlog_dropped),
    .errlog_overflow     (errlog_overflow),
    .errlog_head         (errlog_head),
    .ev_issue            (ev_issue),
    .ev_read             (ev_read),
    .ev_write            (ev_write),
    .ev_dealloc          (ev_dealloc),
    .ev_hold             (ev_hold),
    .ev_stall            (ev_stall),
    .ev_cq_good          (ev_cq_good),
    .ev_cq_bad_status    (ev_cq_bad_status),
    .ev_cq_unknown       (ev_cq_unknown),
    .ev_discard_cq       (ev_discard_cq),
    .ev_fetch            (ev_fetch),
    .ev_compared         (ev_compared),
    .ev_raced            (ev_raced),
    .ev_unwritten        (ev_unwritten),
    .ev_bad              (ev_bad),
    .ev_unexpected       (ev_unexpected),
    .ev_discard_rd       (ev_discard_rd)
  );

  // COMMAND GENERATOR
  qex_cmdgen u_cmdgen (
    .clk                 (clk),
    .core_reset          (core_reset),
    .clearing            (clearing),
    .cmd_start           (cmd_start),
    .cmd_stop            (cmd_stop),
    .cfg_seed            (cfg_seed),
    .cfg_read_below      (cfg_read_below),
    .cfg_write_below     (cfg_write_below),
    .cfg_len_base        (cfg_len_base),
    .cfg_len_mask        (cfg_len_mask),
    .cfg_long_below      (cfg_long_below),
    .cfg_offset_mask     (cfg_offset_mask),
    .cfg_limit           (cfg_limit),
    .cfg_max_outstanding (cfg_max_outstanding),
    .cfg_nsid            (cfg_nsid),
    .cfg_lba_base        (cfg_lba_base),
    .cfg_data_base       (cfg_data_base),
    .cand_valid          (cand_valid),
    .cand_op             (cand_op),
    .cand_start          (cand_start),
    .cand_end            (cand_end),
    .cand_len_m1         (cand_len_m1),
    .cand_take           (cand_take),
    .can_issue_read      (can_issue_read),
    .can_issue_write     (can_issue_write),
    .issue_valid         (issue_valid),
    .issue_op            (issue_op),
    .issue_offset        (issue_offset),
    .issue_len_m1        (issue_len_m1),
    .issue_entry         (issue_entry),
    .held_count          (held_count),
    .ct_req              (ct3_req),
    .ct_addr             (ct3_addr),
    .ct_wdata            (ct3_wdata),
    .ct_gnt              (ct3_gnt),
    .iss_valid           (iss_valid),
    .iss_cid             (iss_cid),
    .iss_op              (iss_op),
    .iss_len_m1          (iss_len_m1),
    .iss_quarter         (iss_quarter),
    .free_valid          (free_valid),
    .free_cid            (free_cid),
    .free_is_read        (free_is_read),
    .free_quarter        (free_quarter),
    .version_counter     (version_counter),
    .started             (started),
    .running             (running),
    .limit_done          (limit_done),
    .idle                (idle),
    .outstanding         (outstanding),
    .sq_valid            (sq_valid),
    .sq_data             (sq_data),
    .sq_ready            (sq_ready),
    .ev_issue            (ev_issue),
    .ev_read             (ev_read),
    .ev_write            (ev_write),
    .ev_dealloc          (ev_dealloc),
    .ev_stall            (ev_stall)
  );

  // HAZARD TRACKER
  qex_hazard #(
    .HAZ_ENTRIES (HAZ_ENTRIES),
    .HOLD_SLOTS  (HOLD_SLOTS)
  ) u_hazard (
    .clk             (clk),
    .core_reset      (core_reset),
    .cand_valid      (cand_valid),
    .cand_op         (cand_op),
    .cand_start      (cand_start),
    .cand_end        (cand_end),
    .cand_len_m1     (cand_len_m1),
    .cand_take       (cand_take),
    .can_issue_read  (can_issue_read),
    .can_issue_write (can_issue_write),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .issue_offset    (issue_offset),
    .issue_len_m1    (issue_len_m1),
    .issue_entry     (issue_entry),
    .rel_valid       (rel_valid),
    .rel_entry       (rel_entry),
    .pq_valid        (pq_valid),
    .pq_offset       (pq_offset),
    .pq_hit          (pq_hit),
    .entries_used    (entries_used),
    .held_count      (held_count),
    .ev_hold         (ev_hold)
  );

  // COMMAND TABLE
  qex_cmdtab u_cmdtab (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_reset (core_reset),
    .p0_req     (ct0_req),
    .p0_addr    (ct0_addr),
    .p0_gnt     (ct0_gnt),
    .p0_rvalid  (ct0_rvalid),
    .p1_req     (ct1_req),
    .p1_addr    (ct1_addr),
    .p1_gnt     (ct1_gnt),
    .p1_rvalid  (ct1_rvalid),
    .p2_req     (ct2_req),
    .p2_addr    (ct2_addr),
    .p2_gnt     (ct2_gnt),
    .p2_rvalid  (ct2_rvalid),
    .p3_req     (ct3_req),
    .p3_addr    (ct3_addr),
    .p3_wdata   (ct3_wdata),
    .p3_gnt     (ct3_gnt),
    .rdata      (ct_rdata)
  );

  // SHADOW MEMORY
  qex_shadow u_shadow (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_reset  (core_reset),
    .clearing    (clearing),
    .up_valid    (up_valid),
    .up_offset   (up_offset),
    .up_len_m1   (up_len_m1),
    .up_sig      (up_sig),
    .up_tag      (up_tag),
    .up_ready    (up_ready),
    .up_done     (up_done),
    .up_done_tag (up_done_tag),
    .ck_req      (ck_req),
    .ck_offset   (ck_offset),
    .ck_gnt      (ck_gnt),
    .ck_valid    (ck_valid),
    .ck_sig      (ck_sig)
  );

  // COMPLETION MATCHER
  qex_cqmatch u_cqmatch (
    .clk              (clk),
    .core_reset       (core_reset),
    .clearing         (clearing),
    .started          (started),
    .cfg_timeout      (cfg_timeout),
    .cq_valid         (cq_valid),
    .cq_data          (cq_data),
    .cq_ready         (cq_ready),
    .iss_valid        (iss_valid),
    .iss_cid          (iss_cid),
    .iss_op           (iss_op),
    .iss_len_m1       (iss_len_m1),
    .iss_quarter      (iss_quarter),
    .ct_req           (ct0_req),
    .ct_addr          (ct0_addr),
    .ct_gnt           (ct0_gnt),
    .ct_rvalid        (ct0_rvalid),
    .ct_rdata         (ct_rdata),
    .up_valid         (up_valid),
    .up_offset        (up_offset),
    .up_len_m1        (up_len_m1),
    .up_sig           (up_sig),
    .up_tag           (up_tag),
    .up_ready         (up_ready),
    .up_done          (up_done),
    .up_done_tag      (up_done_tag),
    .rel_valid        (rel_valid),
    .rel_entry        (rel_entry),
    .free_valid       (free_valid),
    .free_cid         (free_cid),
    .free_is_read     (free_is_read),
    .free_quarter     (free_quarter),
    .lba_valid        (lba_valid),
    .lba_cid          (lba_cid),
    .wr_live          (wr_live),
    .rd_live          (rd_live),
    .err_valid        (cq_err_valid),
    .err_record       (cq_err_record),
    .ev_cq_good       (ev_cq_good),
    .ev_cq_bad_status (ev_cq_bad_status),
    .ev_cq_unknown    (ev_cq_unknown),
    .ev_discard_cq    (ev_discard_cq)
  );

  // PATTERN GENERATOR
  qex_patgen u_patgen (
    .clk        (clk),
    .core_reset (core_reset),
    .clearing   (clearing),
    .started    (started),
    .fr_valid   (fr_valid),
    .fr_cid     (fr_cid),
    .fr_idx     (fr_idx),
    .fr_ready   (fr_ready),
    .ct_req     (ct1_req),
    .ct_addr    (ct1_addr),
    .ct_gnt     (ct1_gnt),
    .ct_rvalid  (ct1_rvalid),
    .ct_rdata   (ct_rdata),
    .wr_live    (wr_live),
    .wd_tvalid  (wd_tvalid),
    .wd_tdata   (wd_tdata),
    .wd_tlast   (wd_tlast),
    .wd_tuser   (wd_tuser),
    .wd_tready  (wd_tready),
    .err_valid  (fr_err_valid),
    .err_record (fr_err_record),
    .ev_fetch   (ev_fetch)
  );

  // CHECKER
  qex_checker u_checker (
    .clk             (clk),
    .core_reset      (core_reset),
    .clearing        (clearing),
    .started         (started),
    .dealloc_read    (cfg_dealloc_read),
    .rd_tvalid       (rd_tvalid),
    .rd_tdata        (rd_tdata),
    .rd_tlast        (rd_tlast),
    .rd_tuser        (rd_tuser),
    .rd_tready       (rd_tready),
    .ct_req          (ct2_req),
    .ct_addr         (ct2_addr),
    .ct_gnt          (ct2_gnt),
    .ct_rvalid       (ct2_rvalid),
    .ct_rdata        (ct_rdata),
    .ck_req          (ck_req),
    .ck_offset       (ck_offset),
    .ck_gnt          (ck_gnt),
    .ck_valid        (ck_valid),
    .ck_sig          (ck_sig),
    .pq_valid        (pq_valid),
    .pq_offset       (pq_offset),
    .pq_hit          (pq_hit),
    .version_counter (version_counter),
    .rd_live         (rd_live),
    .lba_valid       (lba_valid),
    .lba_cid         (lba_cid),
    .err_valid       (rd_err_valid),
    .err_record      (rd_err_record),
    .ev_compared     (ev_compared),
    .ev_raced        (ev_raced),
    .ev_unwritten    (ev_unwritten),
    .ev_bad          (ev_bad),
    .ev_unexpected   (ev_unexpected),
    .ev_discard_rd   (ev_discard_rd)
  );

  // ERROR LOG
  qex_errlog u_errlog (
    .clk         (clk),
    .core_reset  (core_reset),
    .clear       (cmd_clear_errors),
    .pop         (errlog_pop),
    .err0_valid  (cq_err_valid),
    .err0_record (cq_err_record),
    .err1_valid  (fr_err_valid),
    .err1_record (fr_err_record),
    .err2_valid  (rd_err_valid),
    .err2_record (rd_err_record),
    .level       (errlog_level),
    .dropped     (errlog_dropped),
    .overflow    (errlog_overflow),
    .head        (errlog_head)
  );

endmodule
