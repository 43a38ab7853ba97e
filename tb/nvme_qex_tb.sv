module nvme_qex_tb;

  import qex_tb_pkg::*;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.142857;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT PORTS
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic         ctl_phase;
  logic         sq_valid;
  logic [511:0] sq_data;
  logic         sq_ready;
  logic         cq_valid;
  logic [127:0] cq_data;
  logic         cq_ready;
  logic         fr_valid;
  logic [7:0]   fr_cid;
  logic [3:0]   fr_idx;
  logic         fr_ready;
  logic         wd_tvalid;
  logic [127:0] wd_tdata;
  logic         wd_tlast;
  logic [20:0]  wd_tuser;
  logic         wd_tready;
  logic         rd_tvalid;
  logic [127:0] rd_tdata;
  logic         rd_tlast;
  logic [20:0]  rd_tuser;
  logic         rd_tready;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  nvme_qex dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_phase      (ctl_phase),
    .sq_valid       (sq_valid),
    .sq_data        (sq_data),
    .sq_ready       (sq_ready),
    .cq_valid       (cq_valid),
    .cq_data        (cq_data),
    .cq_ready       (cq_ready),
    .fr_valid       (fr_valid),
    .fr_cid         (fr_cid),
    .fr_idx         (fr_idx),
    .fr_ready       (fr_ready),
    .wd_tvalid      (wd_tvalid),
    .wd_tdata       (wd_tdata),
    .wd_tlast       (wd_tlast),
    .wd_tuser       (wd_tuser),
    .wd_tready      (wd_tready),
    .rd_tvalid      (rd_tvalid),
    .rd_tdata       (rd_tdata),
    .rd_tlast       (rd_tlast),
    .rd_tuser       (rd_tuser),
    .rd_tready      (rd_tready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int    cycle;                 // rising edges so far
  int    watchdog_cycles;
  bit    failed;
  bit    monitors_on;           // core outputs are judged once the first core reset has acted
  bit    ctl_monitors_on;       // control outputs, once the first control reset has acted
  bit    random_start;          // +start=random: the block starts from random flop values
  bit    bench_ready = 1'b0;    // set once the bench state is initialised
  int    branches_done;         // branches of a fork that have finished

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, reason);
      $finish;
    end
  endtask

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Own generator, xorshift64, so that runs repeat on every simulator.
  bit [63:0] rng_state;

  function automatic int random_below(input int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (n <= 1) begin
      return 0;
    end
    return int'(rng_state[63:32] % 32'(n));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] beat;
    for (int i = 0; i < 4; i++) begin
      beat[32*i +: 32] = 32'(random_below(32'h7FFF_FFFF)) ^ {random_below(2) != 0, 31'b0};
    end
    return beat;
  endfunction

  function automatic int random_bit(input logic [15:0] mask);
    int picks;
    int pick;
    picks = $countones(mask);
    if (picks == 0) begin
      return -1;
    end
    pick = random_below(picks);
    for (int i = 0; i < 16; i++) begin
      if (mask[i]) begin
        if (pick == 0) begin
          return i;
        end
        pick--;
      end
    end
    return -1;
  endfunction

  function automatic logic [15:0] lba_mask(input int length);
    return 16'((32'd1 << length) - 1);
  endfunction

  // CONFIGURATION AS WRITTEN
  // The bench keeps its own copy of every RW register. After a control reset
  // the previous copy stays acceptable in SQ entries until the next START,
  // because the block may build entries from either.
  logic [31:0] cfg      [32];
  logic [31:0] cfg_prev [32];
  bit          cfg_prev_valid;

  function automatic void cfg_reset_values();
    for (int i = 0; i < 32; i++) begin
      cfg[i] = '0;
    end
    cfg[REG_SEED >> 2]            = SEED_RESET;
    cfg[REG_MIX >> 2]             = MIX_RESET;
    cfg[REG_LENGTH >> 2]          = LENGTH_RESET;
    cfg[REG_WINDOW >> 2]          = WINDOW_RESET;
    cfg[REG_MAX_OUTSTANDING >> 2] = MAX_OUTSTANDING_RESET;
    cfg[REG_NSID >> 2]            = NSID_RESET;
    cfg[REG_TIMEOUT >> 2]         = TIMEOUT_RESET;
  endfunction

  function automatic logic [63:0] cfg_lba_base(input bit previous);
    return previous ? {cfg_prev[REG_LBA_BASE_HI >> 2], cfg_prev[REG_LBA_BASE_LO >> 2]}
                    : {cfg[REG_LBA_BASE_HI >> 2], cfg[REG_LBA_BASE_LO >> 2]};
  endfunction

  function automatic logic [63:0] cfg_data_base(input bit previous);
    return previous ? {cfg_prev[REG_DATA_BASE_HI >> 2], cfg_prev[REG_DATA_BASE_LO >> 2]}
                    : {cfg[REG_DATA_BASE_HI >> 2], cfg[REG_DATA_BASE_LO >> 2]};
  endfunction

  function automatic int max_outstanding_of(input logic [31:0] value);
    int count;
    count = int'(value[8:0]);
    if (count == 0) begin
      return 1;
    end
    return (count > NUM_IDS) ? NUM_IDS : count;
  endfunction

  function automatic int timeout_pass();
    return 256 * (int'(cfg[REG_TIMEOUT >> 2][15:0]) + 1);
  endfunction

  // RESET TRACKING
  // A reset is taken on the second rising edge of its clock after the pin
  // falls and ends on the fourth after it rises. Ports are judged closed in
  // every cycle after the take up to and including the release edge.
  int core_low_edges;
  int core_high_edges;
  bit core_in_reset;
  int core_release_edge;
  int clear_end_edge;            // last edge of the shadow sweep
  bit core_opened;               // out of reset once, so cq_ready is judged

  int ctl_low_edges;
  int ctl_high_edges;
  bit ctl_in_reset;
  int ctl_release_edge;

  int ctlpin_low_edges;          // the control pin counted on core edges
  int ctlpin_high_edges;
  bit ctlpin_in_reset;

  // CONTROL CLOCK PHASE
  bit ctl_edge;                  // the edge being processed is a control edge
  int last_ctl_edge;
  bit phase_locked;
  bit restart_pending;
  int joint_end_edge;            // the edge at which a joint reset ended inside the block
  int phase_restarts;

  // COMMAND STATE, INDEXED BY COMMAND ID
  localparam int ID_FREE      = 0;
  localparam int ID_PENDING   = 1;   // SQ entry taken, CQ entry not yet
  localparam int ID_READ_WAIT = 2;   // read with its CQ entry taken, LBAs missing
  localparam int ID_TIMED_OUT = 3;   // read inside its time-out window

  int        id_state        [NUM_IDS];
  int        cmd_op          [NUM_IDS];
  int        cmd_offset      [NUM_IDS];
  int        cmd_length      [NUM_IDS];
  int        cmd_version     [NUM_IDS];
  int        cmd_sq_edge     [NUM_IDS];
  int        cmd_lbas_left   [NUM_IDS];
  int        cmd_taken_at    [NUM_IDS];   // versions taken since the core reset, at issue
  int        cmd_cq_edge     [NUM_IDS];   // edge that took the last CQ entry of the ID
  int        cmd_done_edge   [NUM_IDS];   // edge of the last LBA of a read
  logic [15:0] cmd_lbas_in   [NUM_IDS];
  int        live_ids;

  // per read LBA, index cid * 16 + LBA
  int        lba_state       [NUM_IDS * MAX_LBAS];
  int        lba_version     [NUM_IDS * MAX_LBAS];
  int        race_present    [NUM_IDS * MAX_LBAS];   // first later overlapping write presented, or -1
  int        race_issue      [NUM_IDS * MAX_LBAS];   // earliest edge at which that write can have issued

  int        pending_writes[$];   // writes and deallocates whose CQ entry is not taken
  int        live_reads[$];       // reads whose ID is not free

  // expected shadow, per window LBA
  int        shadow_state    [WINDOW_LBAS];
  int        shadow_version  [WINDOW_LBAS];
  int        shadow_failed   [WINDOW_LBAS];   // edge of the last failed completion over the LBA
  int        version_counter;
  int        versions_taken;      // the counter without wrapping

  // GENERATOR MODEL
  logic [31:0] gen_state;
  logic [31:0] gen_mix;
  logic [31:0] gen_length;
  logic [31:0] gen_window;
  int          gen_limit;
  int          gen_drawn;
  bit          gen_armed;
  draw_t       gen_queue[$];        // drawn and not yet presented, in draw order
  bit          gen_passed[$];       // already passed by a later draw
  int          holds_seen;
  localparam int DRAW_LOOKAHEAD = HOLD_SLOTS + 8;

  // SQ entries issue at most this many places ahead of the port, which bounds
  // how early a write can have reached the tracker.
  localparam int SQ_STAGE_DEPTH = 4;
  int sq_transfers;
  int first_cid;                  // ID of the first SQ transfer after START
  int sq_transfer_edge [SQ_STAGE_DEPTH];
  int start_edge;

  // LBA classification slack, in cycles after the last beat of a read LBA
  localparam int CHECK_SLACK = 128;

  typedef struct packed {
    int cid;
    int offset;
    int state;
    int version;                  // shadow version when the read issued, -1 when unknown
    int read_taken;               // versions taken when the read issued
    int read_edge;
    int read_version;
    int first_edge;
    int last_edge;
    int first_taken;              // versions taken at the first beat
    int port_present;             // first later overlapping write presented, or -1
    int port_issue;               // earliest edge at which that write can have issued
    int corrupt_beat;
    int zero_beat;                // first beat that is not all 00h, or -1
    int ones_beat;                // first beat that is not all FFh, or -1
    int target;                   // SQ transfers to wait for, once armed
  } lba_check_t;
  lba_check_t lba_checks[$];
  int         rd_first_taken;
  int         rd_zero_beat;
  int         rd_ones_beat;

  // DEALLOC_READ TIMELINE
  // Each entry is the edge from which a value of CHECK.DEALLOC_READ applies
  // to read LBAs by their first beat: the rise of s_axil_bvalid for a CHECK
  // write, or the sixth core edge after ctl_rst_n falls.
  localparam int EVENT_WRITE = 0;
  localparam int EVENT_RESET = 1;

  typedef struct packed {
    int edge_at;
    int value;
    int kind;
  } check_event_t;
  check_event_t check_events[$];
  bit           bvalid_sampled;
  int           check_write_edge;   // rise of s_axil_bvalid for the last CHECK write

  // first beats judged near an event, by distance -4 to 4, per kind
  int           boundary_seen [2][9];
  // exact judgements of deallocated LBAs per value: passed, failed, unwritten
  int           dealloc_seen  [4][3];

  bit discard_mode;               // after a core reset, until START

  // EXPECTED COUNTERS AND RECORDS
  int          exp_low  [NUM_COUNTERS];
  int          exp_high [NUM_COUNTERS];
  int          judged_lbas;       // compared + raced + unwritten, exactly
  logic [63:0] records_must[$];
  logic [63:0] records_may[$];
  int          records_seen;
  int          dropped_expected;
  int          counters_clear_edge;

  typedef struct packed {
    logic [7:0]  cid;
    logic [31:0] cq_edge;
    logic        good;
  } timeout_t;
  timeout_t timeouts[$];
  int       unknown_cq_edges[$];

  function automatic void count_event(input int index);
    exp_low[index]++;
    exp_high[index]++;
  endfunction

  function automatic void count_event_maybe(input int index);
    exp_high[index]++;
  endfunction

  function automatic void clear_expectations();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      exp_low[i]  = 0;
      exp_high[i] = 0;
    end
    judged_lbas = 0;
    holds_seen  = 0;
    counters_clear_edge = cycle;
  endfunction

  // An LBA judged under one of two or three values of DEALLOC_READ gives
  // exactly one of these outcomes. Its counters are bounded until a record
  // or the drained log settles which one it was.
  typedef struct packed {
    logic [2:0]        valid;
    logic [2:0]        has_record;
    logic [2:0][4:0]   base;
    logic [2:0][63:0]  record;
  } choice_t;
  choice_t choices[$];
  int      choices_made;

  // Data records can be read from the log before the bench has judged their
  // LBA, so they wait here for their expectation.
  logic [63:0] records_early[$];

  function automatic void expect_record(input logic [63:0] record, input bit must);
    foreach (records_early[i]) begin
      if (records_early[i] == record) begin
        records_early.delete(i);
        records_seen++;
        return;
      end
    end
    if (must) begin
      records_must.push_back(record);
    end else begin
      records_may.push_back(record);
    end
  endfunction

  function automatic logic [31:0] choice_bases(input choice_t choice, input logic [2:0] options);
    logic [31:0] bases;
    bases = '0;
    for (int k = 0; k < 3; k++) begin
      if (options[k]) begin
        bases[choice.base[k]] = 1'b1;
      end
    end
    return bases;
  endfunction

  // Narrows the counters of a choice to the options left.
  function automatic void settle_choice(input choice_t choice, input logic [2:0] left);
    logic [31:0] all_bases;
    logic [31:0] left_bases;
    logic [2:0]  with_record;
    all_bases   = choice_bases(choice, choice.valid);
    left_bases  = choice_bases(choice, left);
    with_record = choice.valid & choice.has_record;
    for (int b = 0; b < NUM_COUNTERS; b++) begin
      if (all_bases[b] && !left_bases[b]) begin
        exp_high[b]--;
      end
    end
    if ($countones(all_bases) > 1 && $countones(left_bases) == 1) begin
      for (int b = 0; b < NUM_COUNTERS; b++) begin
        if (left_bases[b]) begin
          exp_low[b]++;
        end
      end
    end
    if (with_record != 0 && with_record != choice.valid) begin
      if ((left & choice.has_record) == left) begin
        exp_low[CNT_LBAS_BAD]++;
      end else if ((left & choice.has_record) == 0) begin
        exp_high[CNT_LBAS_BAD]--;
      end
    end
  endfunction

  task automatic add_choice(input choice_t choice);
    logic [31:0] bases;
    logic [2:0]  with_record;
    bases       = choice_bases(choice, choice.valid);
    with_record = choice.valid & choice.has_record;
    choices_made++;
    for (int b = 0; b < NUM_COUNTERS; b++) begin
      if (bases[b]) begin
        exp_high[b]++;
        if ($countones(bases) == 1) begin
          exp_low[b]++;
        end
      end
    end
    if (with_record != 0) begin
      exp_high[CNT_LBAS_BAD]++;
      if (with_record == choice.valid) begin
        exp_low[CNT_LBAS_BAD]++;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (with_record[k]) begin
        foreach (records_early[i]) begin
          if (records_early[i] == choice.record[k]) begin
            records_early.delete(i);
            records_seen++;
            settle_choice(choice, 3'(1 << k));
            return;
          end
        end
      end
    end
    choices.push_back(choice);
  endtask

  function automatic bit take_choice(input logic [63:0] record);
    foreach (choices[i]) begin
      for (int k = 0; k < 3; k++) begin
        if (choices[i].valid[k] && choices[i].has_record[k] && choices[i].record[k] == record) begin
          settle_choice(choices[i], 3'(1 << k));
          choices.delete(i);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Once the log is drained, a choice left open had an outcome without a
  // record.
  task automatic settle_open_choices();
    logic [2:0] left;
    foreach (choices[i]) begin
      left = choices[i].valid & ~choices[i].has_record;
      if (left == 0) begin
        fail($sformatf("none of the records %s or %s for one read LBA was logged",
                       record_text(choices[i].record[0]), record_text(choices[i].record[1])));
      end
      settle_choice(choices[i], left);
    end
    choices.delete();
  endtask

  // DEVICE STATE
  int  sq_ready_pct;
  int  wd_ready_pct;
  int  rd_gap_pct;
  int  exec_pct;
  int  exec_spread;
  int  exec_delay_min;
  int  exec_delay_max;
  int  write_cq_delay_min;
  int  write_cq_delay_max;
  int  dealloc_cq_delay_min;
  int  dealloc_cq_delay_max;
  int  read_cq_delay_min;
  int  read_cq_delay_max;
  int  read_cq_early_pct;
  int  fetch_spread;
  int  read_spread;
  int  bad_status_pct;
  int  corrupt_pct;
  int  drop_reads;                // reads whose data the device never sends
  int  duplicate_pct;             // a completion is sent twice, back to back
  bit  hold_cq;
  bit  hold_fetch;
  bit  hold_read_data;
  bit  hold_exec;
  bit  quiet_completions;         // a write's CQ entry waits for a quiet port
  int  dealloc_fill;              // what a deallocated LBA reads back
  int  rd_next_edge;              // earliest edge for the first beat of the next LBA
  int  rd_budget;                 // LBAs that may still start, -1 for any number
  bit  send_stale;
  bit  device_on;
  bit  park_next_read;            // the next read executes but keeps its data and CQ entry
  int  parked_read;

  bit           dev_drop      [NUM_IDS];
  bit           dev_cq_after  [NUM_IDS];   // read CQ entry follows its last LBA
  int           dev_status    [NUM_IDS];
  int           dev_fetch_left[NUM_IDS];
  logic [15:0]  dev_fetch_todo[NUM_IDS];
  logic [15:0]  dev_read_todo [NUM_IDS];
  int           dev_reads_left[NUM_IDS];

  bit [127:0] store        [WINDOW_LBAS * BEATS];
  bit [127:0] write_stage  [NUM_IDS * MAX_LBAS * BEATS];
  bit [127:0] read_snap    [NUM_IDS * MAX_LBAS * BEATS];

  // While stale_on is set, a read of an LBA kept here returns this older
  // content, and its first beat that differs is the one the block must flag.
  bit [127:0] stale_copy   [int];
  bit         stale_on;
  int         snap_stale_beat [NUM_IDS * MAX_LBAS];

  typedef struct packed {
    logic [7:0]  cid;
    logic [31:0] due;
  } exec_item_t;

  typedef struct packed {
    logic [15:0] cid;
    logic [14:0] status;
    logic        quiet;
    logic [31:0] due;
  } cq_item_t;

  typedef struct packed {
    logic [7:0]  cid;
    logic [3:0]  idx;
  } fetch_req_t;

  localparam int FETCH_GOOD    = 0;
  localparam int FETCH_BAD     = 1;
  localparam int FETCH_DISCARD = 2;

  typedef struct packed {
    logic [7:0]  cid;
    logic [3:0]  idx;
    logic [1:0]  kind;
    logic [12:0] offset;
    logic [13:0] version;
    logic [31:0] due;           // edge from which beats must flow
  } fetch_answer_t;

  localparam int FILL_ZEROS  = 0;
  localparam int FILL_ONES   = 1;
  localparam int FILL_SPLIT  = 2;   // 00h or FFh up to a random beat, then other data
  localparam int FILL_RANDOM = 3;
  localparam int FILL_MIXED  = 4;   // one of the above for each LBA

  localparam int RD_SNAPSHOT = 0;
  localparam int RD_RANDOM   = 1;

  typedef struct packed {
    logic [20:0] tuser;
    logic        source;
  } read_item_t;

  exec_item_t    exec_queue[$];
  cq_item_t      cq_pool[$];
  cq_item_t      cq_inject[$];
  logic [127:0]  stale_cq[$];
  int            fetch_writes[$];
  fetch_req_t    fetch_inject[$];
  fetch_req_t    stale_fetch[$];
  fetch_answer_t fetch_answers[$];
  int            read_queue[$];
  read_item_t    read_inject[$];
  read_item_t    stale_read[$];

  // wires of the device, as driven
  bit          cq_busy;
  bit          fr_busy;
  bit          rd_active;
  int          rd_beat;
  logic [20:0] rd_cur_tuser;
  int          rd_cur_source;
  int          rd_cur_corrupt_beat;
  int          rd_cur_corrupt_bit;
  int          rd_first_edge;
  bit          rd_offered;          // the driven beat has not been taken yet
  int          rd_cur_slot;
  int          last_activity_edge;

  // MONITOR STATE
  bit           sq_presenting;
  logic [511:0] sq_held;
  int           sq_cur_op;
  int           sq_cur_cid;
  int           sq_cur_offset;
  int           sq_cur_length;

  // SQ entries by the edge at which they were first presented, while logged
  typedef struct packed {
    int at_edge;
    int op;
    int offset;
    int length;
    int cid;
  } presented_t;
  presented_t   presented[$];
  bit           log_presented;

  // Beats must flow while a request is queued and wd_tready is high, once
  // the request has had WD_LEAD cycles for its look-up.
  localparam int WD_LEAD = 40;
  int           wd_head_due;
  bit           wd_waiting;
  logic [149:0] wd_held;
  int           wd_beat;
  logic [31:0]  wd_prbs;
  int           wd_last_end_edge;
  int           wd_beats_total;
  int           rd_beats_total;
  int           fetch_taken_edge;
  int           cq_taken_edge;

  // release latency, armed by a lone write completion
  bit           release_armed;
  int           release_cq_edge;
  int           release_offset;
  int           release_length;
  int           release_max;
  int           release_samples;
  int           release_due;          // edge by which the waiting command must be presented, -1 for none
  draw_t        release_waiter;

  // peak issue
  int           peak_first_edge;
  int           peak_last_edge;
  int           peak_count;

  // AXI4-LITE MONITOR STATE
  int           axi_aw_open;
  int           axi_w_open;
  int           axi_ar_open;
  bit           axi_b_waiting;
  logic [1:0]   axi_b_held;
  bit           axi_r_waiting;
  logic [33:0]  axi_r_held;

  // BLOCK STATE FORGOTTEN AT A CORE RESET
  localparam int STALE_LBAS = 24;

  // The device keeps what it still owes for the old commands and sends it
  // while the block discards, so every pending completion, fetch and read
  // LBA moves to the stale lists.
  task automatic forget_block_state();
    int cid;
    foreach (exec_queue[i]) begin
      cid = int'(exec_queue[i].cid);
      stale_cq.push_back(cq_entry(16'(cid), 15'd0, 1'b0, 96'd0));
      if (cmd_op[cid] == OP_READ) begin
        for (int lba = 0; lba < cmd_length[cid]; lba++) begin
          stale_read.push_back({21'({13'(cmd_offset[cid] + lba), 8'(cid)}), 1'b1});
        end
      end
    end
    foreach (cq_pool[i]) begin
      stale_cq.push_back(cq_entry(cq_pool[i].cid, cq_pool[i].status, 1'b1, 96'd0));
    end
    foreach (fetch_writes[i]) begin
      cid = fetch_writes[i];
      for (int lba = 0; lba < MAX_LBAS; lba++) begin
        if (dev_fetch_todo[cid][lba]) begin
          stale_fetch.push_back({8'(cid), 4'(lba)});
        end
      end
    end
    foreach (read_queue[i]) begin
      cid = read_queue[i];
      for (int lba = 0; lba < MAX_LBAS; lba++) begin
        if (dev_read_todo[cid][lba]) begin
          stale_read.push_back({21'({13'(cmd_offset[cid] + lba), 8'(cid)}), 1'b1});
        end
      end
      if (dev_cq_after[cid]) begin
        stale_cq.push_back(cq_entry(16'(cid), 15'(dev_status[cid]), 1'b0, 96'd0));
      end
    end
    // a few stale LBAs each way are enough to show the discard
    while (stale_read.size() > STALE_LBAS) begin
      stale_read.delete(random_below(stale_read.size()));
    end
    while (stale_fetch.size() > STALE_LBAS) begin
      stale_fetch.delete(random_below(stale_fetch.size()));
    end
    exec_queue.delete();
    cq_pool.delete();
    fetch_writes.delete();
    read_queue.delete();
    fetch_answers.delete();
    wd_beat    = 0;
    wd_waiting = 1'b0;

    for (int i = 0; i < NUM_IDS; i++) begin
      id_state[i]     = ID_FREE;
      dev_cq_after[i] = 1'b0;
      dev_drop[i]     = 1'b0;
    end
    live_ids = 0;
    pending_writes.delete();
    live_reads.delete();
    timeouts.delete();
    lba_checks.delete();
    for (int i = 0; i < WINDOW_LBAS; i++) begin
      shadow_state[i]   = SIG_UNWRITTEN;
      shadow_version[i] = 0;
      shadow_failed[i]  = -1;
    end
    version_counter = 0;
    versions_taken  = 0;
    gen_armed       = 1'b0;
    gen_queue.delete();
    gen_passed.delete();
    clear_expectations();
    records_must.delete();
    records_may.delete();
    records_early.delete();
    choices.delete();
    dropped_expected = 0;
    discard_mode     = 1'b1;
    release_armed    = 1'b0;
    release_due      = -1;
  endtask

  // RESET AND PHASE TRACKING
  task automatic track_resets();
    bit both_before;
    both_before = core_in_reset && ctlpin_in_reset;

    if (core_rst_n !== 1'b1) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 2) begin
        core_in_reset   = 1'b1;
        clear_end_edge  = cycle + SWEEP_CYCLES;
        core_opened     = 1'b0;
        sq_presenting   = 1'b0;
        if (monitors_on) begin
          forget_block_state();
        end
      end
    end else begin
      core_low_edges = 0;
      if (core_in_reset) begin
        core_high_edges++;
        if (core_high_edges == 4) begin
          core_in_reset     = 1'b0;
          core_release_edge = cycle;
          core_opened       = 1'b1;
        end
      end
    end

    if (ctl_rst_n !== 1'b1) begin
      ctlpin_high_edges = 0;
      ctlpin_low_edges++;
      if (ctlpin_low_edges == 1) begin
        add_check_event(cycle + 5, 0, EVENT_RESET);
      end
      if (ctlpin_low_edges == 2) begin
        ctlpin_in_reset = 1'b1;
      end
    end else begin
      ctlpin_low_edges = 0;
      if (ctlpin_in_reset) begin
        ctlpin_high_edges++;
        if (ctlpin_high_edges == 4) begin
          ctlpin_in_reset = 1'b0;
        end
      end
    end

    if (ctl_edge) begin
      if (ctl_rst_n !== 1'b1) begin
        ctl_high_edges = 0;
        ctl_low_edges++;
        if (ctl_low_edges == 2) begin
          ctl_in_reset   = 1'b1;
          control_reset_taken();
        end
      end else begin
        ctl_low_edges = 0;
        if (ctl_in_reset) begin
          ctl_high_edges++;
          if (ctl_high_edges >= 4 && cycle >= joint_end_edge + JOINT_CTL_HOLD) begin
            ctl_in_reset     = 1'b0;
            ctl_release_edge = cycle;
          end
        end
      end
    end

    // the end of a joint reset restarts the control clock phase, and the
    // control domain stays in reset a little longer
    if (both_before && !(core_in_reset && ctlpin_in_reset)) begin
      joint_end_edge  = cycle;
      restart_pending = 1'b1;
      phase_locked    = 1'b0;
    end
  endtask

  function automatic void control_reset_taken();
    if (!cfg_prev_valid) begin
      cfg_prev = cfg;
    end
    cfg_prev_valid = 1'b1;
    cfg_reset_values();
    gen_limit = 0;
  endfunction

  task automatic check_phase();
    int gap;
    gap = cycle - last_ctl_edge;
    if (restart_pending) begin
      if (ctl_edge && cycle > joint_end_edge) begin
        if (cycle != joint_end_edge + JOINT_RESTART) begin
          fail($sformatf("first control clock edge %0d core edges after the joint reset ended, expected %0d",
                         cycle - joint_end_edge, JOINT_RESTART));
        end
        restart_pending = 1'b0;
        phase_locked    = 1'b1;
        phase_restarts++;
        last_ctl_edge   = cycle;
      end else if (cycle >= joint_end_edge + JOINT_RESTART) begin
        fail($sformatf("no control clock edge %0d core edges after the joint reset ended", JOINT_RESTART));
      end
    end else if (ctl_edge) begin
      if (phase_locked && gap != 2) begin
        fail($sformatf("control clock edge %0d core cycles after the previous one outside the end of a joint reset", gap));
      end
      last_ctl_edge = cycle;
    end else if (phase_locked && gap > 2) begin
      fail("no control clock edge for three core cycles");
    end
  endtask

  // CLOSED PORTS
  function automatic bit core_closed_now();
    return core_in_reset || (cycle <= clear_end_edge - 2);
  endfunction

  task automatic check_closed_ports();
    if (core_closed_now()) begin
      if (sq_valid !== 1'b0 || cq_ready !== 1'b0 || fr_ready !== 1'b0 || wd_tvalid !== 1'b0 || rd_tready !== 1'b0) begin
        fail($sformatf("core port open in reset or while clearing: sq_valid %b cq_ready %b fr_ready %b wd_tvalid %b rd_tready %b",
                       sq_valid, cq_ready, fr_ready, wd_tvalid, rd_tready));
      end
    end else if (monitors_on) begin
      if ($isunknown({sq_valid, cq_ready, fr_ready, wd_tvalid, rd_tready, ctl_phase})) begin
        fail($sformatf("core control output unknown out of reset: sq_valid %b cq_ready %b fr_ready %b wd_tvalid %b rd_tready %b ctl_phase %b",
                       sq_valid, cq_ready, fr_ready, wd_tvalid, rd_tready, ctl_phase));
      end
      if (core_opened && cycle > ((core_release_edge > clear_end_edge) ? core_release_edge : clear_end_edge) + 4 &&
          cq_ready !== 1'b1) begin
        fail("cq_ready low out of reset after the shadow sweep");
      end
    end
    if (ctl_in_reset) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'b0) begin
        fail("control port or irq open in control reset");
      end
    end
  endtask

  // SUBMISSION QUEUE
  function automatic int sq_offset(input logic [511:0] entry, input bit previous);
    logic [63:0] lba_offset;
    lba_offset = entry[10*32 +: 64] - cfg_lba_base(previous);
    return (lba_offset < 64'(WINDOW_LBAS)) ? int'(lba_offset) : -1;
  endfunction

  function automatic bit sq_fields_match(input logic [511:0] entry, input int cid, input int length,
                                         input bit previous);
    logic [31:0] nsid;
    int          offset;
    nsid   = previous ? cfg_prev[REG_NSID >> 2] : cfg[REG_NSID >> 2];
    offset = sq_offset(entry, previous);
    return entry[63:32] == nsid &&
           entry[6*32 +: 64] == cfg_data_base(previous) + 64'(cid) * 64'd8192 &&
           offset >= 0 && offset + length <= WINDOW_LBAS;
  endfunction

  function automatic int earliest_issue();
    if (sq_transfers >= SQ_STAGE_DEPTH) begin
      return sq_transfer_edge[(sq_transfers - SQ_STAGE_DEPTH) % SQ_STAGE_DEPTH];
    end
    return start_edge;
  endfunction

  function automatic int allowed_outstanding();
    int allowed;
    allowed = max_outstanding_of(cfg[REG_MAX_OUTSTANDING >> 2]);
    if (cfg_prev_valid && max_outstanding_of(cfg_prev[REG_MAX_OUTSTANDING >> 2]) > allowed) begin
      allowed = max_outstanding_of(cfg_prev[REG_MAX_OUTSTANDING >> 2]);
    end
    return allowed;
  endfunction

  task automatic match_draw(input int op, input int offset, input int length);
    int    position;
    draw_t cmd;
    position = -1;
    for (int i = 0; i < DRAW_LOOKAHEAD; i++) begin
      if (i >= gen_queue.size()) begin
        if (gen_limit != 0 && gen_drawn >= gen_limit) begin
          break;
        end
        gen_state = xorshift32(gen_state);
        cmd = draw_command(gen_state, gen_mix, gen_length, gen_window);
        gen_drawn++;
        gen_queue.push_back(cmd);
        gen_passed.push_back(1'b0);
      end
      if (int'(gen_queue[i].op) == op && int'(gen_queue[i].offset) == offset && int'(gen_queue[i].length) == length) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("SQ entry (op %0d, offset %0d, length %0d) is none of the next commands that the generator draws",
                     op, offset, length));
      return;
    end
    for (int i = 0; i < position; i++) begin
      if (overlaps(int'(gen_queue[i].offset), int'(gen_queue[i].length), offset, length)) begin
        fail($sformatf("SQ entry (op %0d, offset %0d, length %0d) passed an earlier drawn command that it overlaps (op %0d, offset %0d, length %0d)",
                       op, offset, length, gen_queue[i].op, gen_queue[i].offset, gen_queue[i].length));
      end
      if (!gen_passed[i]) begin
        gen_passed[i] = 1'b1;
        holds_seen++;
        exp_low[CNT_HOLDS]++;
      end
    end
    gen_queue.delete(position);
    gen_passed.delete(position);
  endtask

  function automatic void draw_ahead(input int count);
    draw_t cmd;
    while (gen_queue.size() < count && (gen_limit == 0 || gen_drawn < gen_limit)) begin
      gen_state = xorshift32(gen_state);
      cmd = draw_command(gen_state, gen_mix, gen_length, gen_window);
      gen_drawn++;
      gen_queue.push_back(cmd);
      gen_passed.push_back(1'b0);
    end
  endfunction

  // After a lone write completion, the oldest drawn command that overlaps
  // the write and waits for nothing else must be presented within the
  // release latency. Only a command in a holding slot or the candidate
  // stage is sure to be seen by the tracker, so the deadline is set only
  // within the oldest HOLD_SLOTS + 1.
  function automatic void set_release_deadline(input int offset, input int length);
    draw_t cmd;
    release_due = -1;
    draw_ahead(HOLD_SLOTS + 1);
    for (int i = 0; i < gen_queue.size() && i < HOLD_SLOTS + 1; i++) begin
      cmd = gen_queue[i];
      if (overlaps(int'(cmd.offset), int'(cmd.length), offset, length)) begin
        for (int j = 0; j < i; j++) begin
          if (overlaps(int'(gen_queue[j].offset), int'(gen_queue[j].length), int'(cmd.offset), int'(cmd.length))) begin
            return;
          end
        end
        foreach (pending_writes[w]) begin
          if (overlaps(cmd_offset[pending_writes[w]], cmd_length[pending_writes[w]], int'(cmd.offset), int'(cmd.length))) begin
            return;
          end
        end
        release_due    = cycle + 10;
        release_waiter = cmd;
        return;
      end
    end
  endfunction

  // The deadline holds only while nothing else moves on the ports.
  task automatic check_release_deadline();
    if (last_activity_edge > release_cq_edge || sq_ready !== 1'b1) begin
      release_due = -1;
    end else if (cycle >= release_due) begin
      fail($sformatf("command (op %0d, offset %0d, length %0d) that waited only for the write completed at %0d not presented within 10 edges",
                     release_waiter.op, release_waiter.offset, release_waiter.length, release_cq_edge));
    end
  endtask

  task automatic sq_present(input logic [511:0] entry);
    int op;
    int cid;
    int offset;
    int length;
    int next_version;
    int read_cid;
    int earliest;
    int slot;
    int latency;

    case (entry[7:0])
      OPC_READ:         op = OP_READ;
      OPC_WRITE:        op = OP_WRITE;
      OPC_WRITE_ZEROES: op = OP_DEALLOC;
      default: begin
        fail($sformatf("SQ entry with opcode 0x%02h", entry[7:0]));
        return;
      end
    endcase
    if (entry[15:8] != 0 || entry[31:24] != 0) begin
      fail("SQ entry with reserved bits of dword 0 set");
    end
    if (entry[191:64] != 0 || entry[319:256] != 0 || entry[511:416] != 0) begin
      fail("SQ entry with an unlisted dword not zero");
    end
    if (entry[415:410] != 0 || entry[408:400] != 0 || entry[399:388] != 0) begin
      fail("SQ entry with reserved bits of dword 12 set");
    end
    if (entry[409] != (op == OP_DEALLOC)) begin
      fail("SQ entry with the Deallocate bit wrong for its opcode");
    end
    cid    = int'(entry[23:16]);
    length = int'(entry[387:384]) + 1;
    if (sq_fields_match(entry, cid, length, 1'b0)) begin
      offset = sq_offset(entry, 1'b0);
    end else if (cfg_prev_valid && sq_fields_match(entry, cid, length, 1'b1)) begin
      offset = sq_offset(entry, 1'b1);
    end else begin
      fail($sformatf("SQ entry for ID %0d with NSID, PRP1 or starting LBA that the registers do not give", cid));
      return;
    end
    if (!gen_armed) begin
      fail("SQ entry presented while the generator was not started");
      return;
    end

    if (release_due >= 0 && int'(release_waiter.op) == op && int'(release_waiter.offset) == offset &&
        int'(release_waiter.length) == length) begin
      release_due = -1;
    end

    match_draw(op, offset, length);

    foreach (pending_writes[i]) begin
      if (overlaps(cmd_offset[pending_writes[i]], cmd_length[pending_writes[i]], offset, length)) begin
        fail($sformatf("SQ entry (ID %0d, offset %0d, length %0d) presented while it overlaps ID %0d, whose CQ entry has not been taken",
                       cid, offset, length, pending_writes[i]));
      end
    end

    if (op != OP_READ) begin
      next_version = (version_counter + 1) % VERSIONS;
      if (next_version % QUARTER == 0) begin
        foreach (live_reads[i]) begin
          read_cid = live_reads[i];
          if ((id_state[read_cid] == ID_PENDING || id_state[read_cid] == ID_READ_WAIT) &&
              cmd_version[read_cid] / QUARTER == next_version / QUARTER) begin
            fail($sformatf("write or deallocate moves the version counter to %0d while read ID %0d (version %0d) of that quarter is outstanding",
                           next_version, read_cid, cmd_version[read_cid]));
          end
        end
      end

      earliest = earliest_issue();
      foreach (live_reads[i]) begin
        read_cid = live_reads[i];
        if (id_state[read_cid] != ID_TIMED_OUT && overlaps(cmd_offset[read_cid], cmd_length[read_cid], offset, length)) begin
          for (int lba = 0; lba < cmd_length[read_cid]; lba++) begin
            slot = read_cid * MAX_LBAS + lba;
            if (!cmd_lbas_in[read_cid][lba] && race_present[slot] < 0 &&
                overlaps(cmd_offset[read_cid] + lba, 1, offset, length)) begin
              race_present[slot] = cycle;
              race_issue[slot]   = earliest;
            end
          end
        end
      end
    end

    if (op != OP_READ) begin
      foreach (lba_checks[i]) begin
        if (lba_checks[i].port_present < 0 && overlaps(lba_checks[i].offset, 1, offset, length)) begin
          lba_checks[i].port_present = cycle;
          lba_checks[i].port_issue   = earliest;
        end
      end
    end

    if (release_armed) begin
      release_armed = 1'b0;
      if (overlaps(release_offset, release_length, offset, length)) begin
        latency = cycle - release_cq_edge;
        release_samples++;
        if (latency > release_max) begin
          release_max = latency;
        end
      end
    end

    if (log_presented) begin
      presented.push_back('{cycle, op, offset, length, cid});
    end

    sq_cur_op     = op;
    sq_cur_cid    = cid;
    sq_cur_offset = offset;
    sq_cur_length = length;
  endtask

  task automatic sq_transfer();
    int cid;
    int slot;
    cid = sq_cur_cid;
    if (id_state[cid] == ID_TIMED_OUT) begin
      foreach (live_reads[i]) begin
        if (live_reads[i] == cid) begin
          live_reads.delete(i);
          break;
        end
      end
    end else if (id_state[cid] != ID_FREE) begin
      fail($sformatf("command ID %0d issued again while outstanding", cid));
    end
    id_state[cid]    = ID_PENDING;
    cmd_op[cid]      = sq_cur_op;
    cmd_offset[cid]  = sq_cur_offset;
    cmd_length[cid]  = sq_cur_length;
    cmd_sq_edge[cid] = cycle;
    cmd_version[cid] = version_counter;
    cmd_taken_at[cid] = versions_taken;
    live_ids++;
    if (live_ids > allowed_outstanding()) begin
      fail($sformatf("%0d commands outstanding against MAX_OUTSTANDING %0d", live_ids, allowed_outstanding()));
    end

    count_event(CNT_CMDS_ISSUED);
    count_event_maybe(CNT_HOLDS);     // each command is held once at most
    if (sq_cur_op == OP_READ) begin
      count_event(CNT_READS);
      cmd_lbas_left[cid] = sq_cur_length;
      cmd_lbas_in[cid]   = '0;
      for (int lba = 0; lba < MAX_LBAS; lba++) begin
        slot = cid * MAX_LBAS + lba;
        race_present[slot] = -1;
        race_issue[slot]   = -1;
        if (lba < sq_cur_length) begin
          lba_state[slot]   = shadow_state[sq_cur_offset + lba];
          lba_version[slot] = shadow_version[sq_cur_offset + lba];
        end
      end
      live_reads.push_back(cid);
    end else begin
      count_event(sq_cur_op == OP_WRITE ? CNT_WRITES : CNT_DEALLOCS);
      version_counter = (version_counter + 1) % VERSIONS;
      versions_taken++;
      pending_writes.push_back(cid);
      if (pending_writes.size() > TRACKER_ENTRIES) begin
        fail($sformatf("%0d writes and deallocates outstanding with %0d tracker entries", pending_writes.size(), TRACKER_ENTRIES));
      end
    end

    if (sq_transfers == 0) begin
      first_cid = cid;
    end
    sq_transfer_edge[sq_transfers % SQ_STAGE_DEPTH] = cycle;
    sq_transfers++;
    if (peak_count == 0) begin
      peak_first_edge = cycle;
    end
    peak_last_edge = cycle;
    peak_count++;

    device_accept(cid);
  endtask

  task automatic watch_sq();
    if (sq_valid === 1'b1) begin
      if (!sq_presenting) begin
        sq_presenting = 1'b1;
        sq_held       = sq_data;
        sq_present(sq_data);
      end else if (sq_data !== sq_held) begin
        fail("sq_data changed while waiting for sq_ready");
      end
      if (sq_ready === 1'b1) begin
        sq_transfer();
        sq_presenting = 1'b0;
      end
    end else if (sq_presenting) begin
      fail("sq_valid dropped before the transfer");
    end
  endtask

  // FETCH REQUESTS AND WRITE DATA
  task automatic watch_fetch();
    int            cid;
    int            idx;
    fetch_answer_t answer;
    if (fr_valid !== 1'b1 || fr_ready !== 1'b1) begin
      return;
    end
    cid     = int'(fr_cid);
    idx     = int'(fr_idx);
    fr_busy = 1'b0;
    fetch_taken_edge = cycle;
    last_activity_edge = cycle;
    answer.cid     = 8'(cid);
    answer.idx     = 4'(idx);
    answer.offset  = '0;
    answer.version = '0;
    answer.due     = 32'(cycle);
    if (discard_mode) begin
      answer.kind = 2'(FETCH_DISCARD);
      count_event_maybe(CNT_LBAS_FETCHED);
    end else begin
      count_event(CNT_LBAS_FETCHED);
      if (id_state[cid] == ID_PENDING && cmd_op[cid] == OP_WRITE && idx < cmd_length[cid]) begin
        answer.kind    = 2'(FETCH_GOOD);
        answer.offset  = 13'(cmd_offset[cid] + idx);
        answer.version = 14'(cmd_version[cid]);
      end else begin
        answer.kind = 2'(FETCH_BAD);
        expect_record(error_record(ERR_BAD_FETCH, cid, 0, 0, idx), 1'b1);
      end
    end
    fetch_answers.push_back(answer);
    if (fetch_answers.size() == 1) begin
      set_wd_head_due();
    end
  endtask

  function automatic void set_wd_head_due();
    if (fetch_answers.size() > 0) begin
      wd_head_due = int'(fetch_answers[0].due) + WD_LEAD;
      if (wd_last_end_edge + 1 > wd_head_due) begin
        wd_head_due = wd_last_end_edge + 1;
      end
    end
  endfunction

  task automatic watch_wd();
    fetch_answer_t answer;
    logic [127:0]  expected;
    logic [20:0]   expected_user;
    int            slot;
    logic [31:0]   sent_seed;

    if (wd_tvalid === 1'b1) begin
      if (wd_waiting && {wd_tdata, wd_tlast, wd_tuser} !== wd_held) begin
        fail("write data changed while waiting for wd_tready");
      end
      if (wd_tready === 1'b1) begin
        wd_waiting = 1'b0;
        if (fetch_answers.size() == 0) begin
          fail("write data beat without a fetch request");
          return;
        end
        answer = fetch_answers[0];
        if (wd_beat == 0) begin
          wd_prbs = prbs_seed(int'(answer.offset), int'(answer.version));
        end
        if (int'(answer.kind) == FETCH_GOOD) begin
          expected      = prbs_beat(wd_prbs);
          wd_prbs       = expected[127:96];
          expected_user = {answer.offset, answer.cid};
        end else begin
          expected      = '0;
          expected_user = {13'd0, answer.cid};
        end
        if (wd_tdata !== expected) begin
          if (wd_beat == 0 && int'(answer.kind) == FETCH_GOOD) begin
            sent_seed = xorshift32_back(wd_tdata[31:0]);
            fail($sformatf("write data of ID %0d LBA %0d: first beat is not the pattern of offset %0d version %0d (it fits offset %0d version %0d)",
                           answer.cid, answer.idx, answer.offset, answer.version, sent_seed[17:5], sent_seed[31:18]));
          end else begin
            fail($sformatf("write data of ID %0d LBA %0d beat %0d: 0x%032h, expected 0x%032h",
                           answer.cid, answer.idx, wd_beat, wd_tdata, expected));
          end
        end
        if (int'(answer.kind) != FETCH_DISCARD && wd_tuser !== expected_user) begin
          fail($sformatf("wd_tuser 0x%06h, expected 0x%06h", wd_tuser, expected_user));
        end
        if (wd_tlast !== (wd_beat == BEATS - 1)) begin
          fail($sformatf("wd_tlast %b on beat %0d", wd_tlast, wd_beat));
        end
        if (int'(answer.kind) == FETCH_GOOD) begin
          slot = (int'(answer.cid) * MAX_LBAS + int'(answer.idx)) * BEATS + wd_beat;
          write_stage[slot] = wd_tdata;
        end
        wd_beats_total++;
        last_activity_edge = cycle;
        wd_beat++;
        if (wd_beat == BEATS) begin
          wd_beat          = 0;
          wd_last_end_edge = cycle;
          void'(fetch_answers.pop_front());
          if (int'(answer.kind) == FETCH_GOOD) begin
            dev_fetch_left[answer.cid]--;
          end
          set_wd_head_due();
        end
      end else begin
        wd_waiting = 1'b1;
        wd_held    = {wd_tdata, wd_tlast, wd_tuser};
      end
    end else begin
      if (wd_waiting) begin
        fail("wd_tvalid dropped before the transfer");
      end
      if (wd_tready === 1'b1 && fetch_answers.size() > 0) begin
        if (wd_beat > 0) begin
          fail($sformatf("wd_tvalid low inside an LBA (beat %0d) with wd_tready high", wd_beat));
        end else if (cycle >= wd_head_due) begin
          fail($sformatf("wd_tvalid low with wd_tready high and a fetch request taken at %0d", fetch_answers[0].due));
        end
      end
    end
  endtask

  // COMPLETIONS
  task automatic free_read(input int cid);
    if (id_state[cid] != ID_TIMED_OUT) begin
      live_ids--;
    end
    id_state[cid] = ID_FREE;
    foreach (live_reads[i]) begin
      if (live_reads[i] == cid) begin
        live_reads.delete(i);
        break;
      end
    end
  endtask

  task automatic complete(input int cid, input int status, input bit quiet);
    int state;
    cmd_cq_edge[cid] = cycle;
    if (status == 0) begin
      count_event(CNT_CQ_GOOD);
    end else begin
      count_event(CNT_CQ_BAD_STATUS);
      expect_record(error_record(ERR_STATUS, cid, cmd_offset[cid], cmd_version[cid], status), 1'b1);
    end

    if (cmd_op[cid] == OP_READ) begin
      if (cmd_lbas_left[cid] == 0) begin
        free_read(cid);
      end else begin
        id_state[cid] = ID_READ_WAIT;
        if (dev_drop[cid]) begin
          timeouts.push_back({8'(cid), 32'(cycle), status == 0});
        end
      end
      return;
    end

    if (status != 0) begin
      state = SIG_UNWRITTEN;
    end else begin
      state = (cmd_op[cid] == OP_WRITE) ? SIG_WRITTEN : SIG_DEALLOCATED;
    end
    for (int lba = 0; lba < cmd_length[cid]; lba++) begin
      shadow_state[cmd_offset[cid] + lba]   = state;
      shadow_version[cmd_offset[cid] + lba] = (status != 0) ? -1 : cmd_version[cid];
      if (status != 0) begin
        shadow_failed[cmd_offset[cid] + lba] = cycle;
      end
    end
    foreach (pending_writes[i]) begin
      if (pending_writes[i] == cid) begin
        pending_writes.delete(i);
        break;
      end
    end
    id_state[cid] = ID_FREE;
    live_ids--;
    if (quiet_completions && quiet) begin
      release_armed   = 1'b1;
      release_cq_edge = cycle;
      release_offset  = cmd_offset[cid];
      release_length  = cmd_length[cid];
      set_release_deadline(cmd_offset[cid], cmd_length[cid]);
    end
  endtask

  task automatic watch_cq();
    int  cid;
    int  status;
    bit  quiet;
    if (cq_valid !== 1'b1 || cq_ready !== 1'b1) begin
      return;
    end
    quiet   = (cycle - last_activity_edge >= 32) && !rd_active && fetch_answers.size() == 0;
    cq_busy = 1'b0;
    cq_taken_edge = cycle;
    last_activity_edge = cycle;
    cid    = int'(cq_data[111:96]);
    status = int'(cq_data[127:113]);
    if (discard_mode) begin
      count_event(CNT_DISCARDED);
    end else if (cid >= NUM_IDS || id_state[cid] != ID_PENDING) begin
      count_event(CNT_CQ_UNKNOWN);
      unknown_cq_edges.push_back(cycle);
      expect_record(error_record(ERR_UNKNOWN_CID, cid % 256, 0, 0, cid / 256), 1'b1);
    end else begin
      complete(cid, status, quiet);
    end
  endtask

  // Reads whose data the device dropped are timed out between two and three
  // passes of the scan after their CQ entry.
  task automatic watch_timeouts();
    int          cid;
    int          pass;
    logic [63:0] record;
    bit          found;
    pass = timeout_pass();
    for (int i = timeouts.size() - 1; i >= 0; i--) begin
      cid    = int'(timeouts[i].cid);
      record = error_record(ERR_MISSING_READ, cid, 0, 0, 0);
      if (id_state[cid] == ID_READ_WAIT && cycle >= int'(timeouts[i].cq_edge) + 2 * pass - 8) begin
        id_state[cid] = ID_TIMED_OUT;
        live_ids--;
        if (timeouts[i].good) begin
          expect_record(record, 1'b0);
        end
      end
      if (cycle >= int'(timeouts[i].cq_edge) + 3 * pass + 64) begin
        if (id_state[cid] == ID_TIMED_OUT) begin
          free_read(cid);
        end
        if (timeouts[i].good) begin
          found = 1'b0;
          foreach (records_may[j]) begin
            if (!found && records_may[j] == record) begin
              records_may.delete(j);
              found = 1'b1;
            end
          end
          if (found) begin
            records_must.push_back(record);
          end
        end
        timeouts.delete(i);
      end
    end
  endtask

  // READ DATA
  task automatic read_lba_done(input logic [20:0] tuser, input int first_edge,
                               input int corrupt_beat, input int source);
    int         cid;
    int         offset;
    int         lba;
    int         slot;
    lba_check_t check;

    cid    = int'(tuser[7:0]);
    offset = int'(tuser[20:8]);
    if (discard_mode) begin
      count_event(CNT_DISCARDED);
      return;
    end

    if (source == RD_SNAPSHOT) begin
      dev_reads_left[cid]--;
      if (dev_reads_left[cid] == 0 && dev_cq_after[cid]) begin
        dev_cq_after[cid] = 1'b0;
        cq_pool.push_back({16'(cid), 15'(dev_status[cid]), 1'b0,
                           32'(cycle + random_range(read_cq_delay_min, read_cq_delay_max))});
      end
    end

    lba = offset - cmd_offset[cid];
    if (!((id_state[cid] == ID_PENDING || id_state[cid] == ID_READ_WAIT) && cmd_op[cid] == OP_READ &&
          cmd_lbas_left[cid] > 0 && lba >= 0 && lba < cmd_length[cid] && !cmd_lbas_in[cid][lba])) begin
      count_event(CNT_LBAS_UNEXPECTED);
      expect_record(error_record(ERR_UNEXPECTED, cid, offset, 0, 0), 1'b1);
      return;
    end
    cmd_lbas_in[cid][lba] = 1'b1;
    cmd_lbas_left[cid]--;
    if (cmd_lbas_left[cid] == 0) begin
      cmd_done_edge[cid] = cycle;
    end
    judged_lbas++;

    slot = cid * MAX_LBAS + lba;
    check.cid          = cid;
    check.offset       = offset;
    check.state        = lba_state[slot];
    check.version      = lba_version[slot];
    check.read_taken   = cmd_taken_at[cid];
    check.read_edge    = cmd_sq_edge[cid];
    check.read_version = cmd_version[cid];
    check.first_edge   = first_edge;
    check.last_edge    = cycle;
    check.first_taken  = rd_first_taken;
    check.port_present = race_present[slot];
    check.port_issue   = race_issue[slot];
    check.corrupt_beat = corrupt_beat;
    check.zero_beat    = rd_zero_beat;
    check.ones_beat    = rd_ones_beat;
    check.target       = -1;
    lba_checks.push_back(check);

    if (cmd_lbas_left[cid] == 0 && id_state[cid] == ID_READ_WAIT) begin
      free_read(cid);
    end
  endtask

  // An LBA is judged once every write that the block can have issued before
  // its check has reached the SQ port: CHECK_SLACK cycles after its last
  // beat, and then SQ_STAGE_DEPTH more SQ entries or a quiet port.
  task automatic judge_lba(input lba_check_t check);
    bit          definite;
    bit          possible;
    bit          failed_later;
    int          distance;
    choice_t     options;
    int          option_count;
    logic [3:0]  allowed;
    logic [31:0] bases;

    definite = check.port_present >= 0 && check.port_present <= check.first_edge;
    possible = check.port_present >= 0 && check.port_issue <= check.last_edge + CHECK_SLACK;

    // A later write that failed leaves the LBA unwritten with no version of
    // its own, so the block may call it raced or unwritten.
    failed_later = shadow_failed[check.offset] > check.read_edge;
    if (failed_later) begin
      definite = 1'b0;
    end
    if (check.version < 0) begin
      possible = 1'b1;
    end else begin
      distance = version_distance(check.read_version, check.version);
      if (check.first_taken - check.read_taken > distance) begin
        definite = 1'b1;
      end
      if (versions_taken + SQ_STAGE_DEPTH - check.read_taken > distance) begin
        possible = 1'b1;
      end
    end

    // one option per value of DEALLOC_READ that may apply
    options = '0;
    option_count = 0;
    case (check.state)
      SIG_WRITTEN: begin
        add_option(options, option_count, CNT_LBAS_COMPARED, check.corrupt_beat >= 0,
                   error_record(ERR_DATA_MISMATCH, check.cid, check.offset, check.version, check.corrupt_beat));
      end
      SIG_DEALLOCATED: begin
        allowed = dealloc_allowed(check.first_edge);
        for (int value = 0; value < 4; value++) begin
          if (allowed[value]) begin
            case (dealloc_outcome(value))
              OUT_ZERO: begin
                add_option(options, option_count, CNT_LBAS_COMPARED, check.zero_beat >= 0,
                           error_record(ERR_NOT_ZERO, check.cid, check.offset, 0, check.zero_beat));
              end
              OUT_ONES: begin
                add_option(options, option_count, CNT_LBAS_COMPARED, check.ones_beat >= 0,
                           error_record(ERR_NOT_ZERO, check.cid, check.offset, 0, check.ones_beat));
              end
              default: begin
                add_option(options, option_count, CNT_LBAS_UNWRITTEN, 1'b0, '0);
              end
            endcase
          end
        end
      end
      default: begin
        add_option(options, option_count, CNT_LBAS_UNWRITTEN, 1'b0, '0);
      end
    endcase

    if (definite) begin
      count_event(CNT_LBAS_RACED);
    end else if (possible) begin
      count_event_maybe(CNT_LBAS_RACED);
      bases = choice_bases(options, options.valid);
      if (failed_later) begin
        bases[CNT_LBAS_UNWRITTEN] = 1'b1;
      end
      for (int b = 0; b < NUM_COUNTERS; b++) begin
        if (bases[b]) begin
          count_event_maybe(b);
        end
      end
      if ((options.valid & options.has_record) != 0) begin
        count_event_maybe(CNT_LBAS_BAD);
      end
      for (int k = 0; k < option_count; k++) begin
        if (options.has_record[k]) begin
          expect_record(options.record[k], 1'b0);
        end
      end
    end else if (option_count == 1) begin
      count_event(int'(options.base[0]));
      if (options.has_record[0]) begin
        count_event(CNT_LBAS_BAD);
        expect_record(options.record[0], 1'b1);
      end
    end else begin
      add_choice(options);
    end

    if (!definite && !possible && check.state == SIG_DEALLOCATED) begin
      tally_dealloc(check, allowed, option_count);
    end
  endtask

  // Adds an outcome unless an equal one is listed.
  function automatic void add_option(inout choice_t options, inout int count, input int base,
                                     input bit has_record, input logic [63:0] record);
    for (int k = 0; k < count; k++) begin
      if (int'(options.base[k]) == base && options.has_record[k] == has_record &&
          (!has_record || options.record[k] == record)) begin
        return;
      end
    end
    options.valid[count]      = 1'b1;
    options.base[count]       = 5'(base);
    options.has_record[count] = has_record;
    options.record[count]     = has_record ? record : '0;
    count++;
  endfunction

  // Values of DEALLOC_READ that may judge an LBA whose first beat was taken
  // at the given edge: the one that applies there, and any that a later event
  // gives.
  function automatic logic [3:0] dealloc_allowed(input int first_edge);
    logic [3:0] allowed;
    int         current;
    allowed = '0;
    current = 0;
    foreach (check_events[i]) begin
      if (check_events[i].edge_at <= first_edge) begin
        current = check_events[i].value;
      end else begin
        allowed[check_events[i].value] = 1'b1;
      end
    end
    allowed[current] = 1'b1;
    return allowed;
  endfunction

  function automatic void add_check_event(input int edge_at, input int value, input int kind);
    int place;
    place = check_events.size();
    while (place > 0 && check_events[place - 1].edge_at > edge_at) begin
      place--;
    end
    check_events.insert(place, '{edge_at, value & 3, kind});
  endfunction

  function automatic void tally_dealloc(input lba_check_t check, input logic [3:0] allowed, input int option_count);
    int distance;
    int value;
    foreach (check_events[i]) begin
      distance = check.first_edge - check_events[i].edge_at;
      if (distance >= -4 && distance <= 4) begin
        boundary_seen[check_events[i].kind][distance + 4]++;
      end
    end
    if ($countones(allowed) == 1) begin
      for (int v = 0; v < 4; v++) begin
        if (allowed[v]) begin
          value = v;
        end
      end
      case (dealloc_outcome(value))
        OUT_ZERO: dealloc_seen[value][(check.zero_beat >= 0) ? 1 : 0]++;
        OUT_ONES: dealloc_seen[value][(check.ones_beat >= 0) ? 1 : 0]++;
        default:  dealloc_seen[value][2]++;
      endcase
    end
  endfunction

  task automatic watch_checks();
    while (lba_checks.size() > 0 && cycle >= lba_checks[0].last_edge + CHECK_SLACK) begin
      if (lba_checks[0].target < 0) begin
        lba_checks[0].target = sq_transfers + SQ_STAGE_DEPTH;
      end
      if (sq_transfers < lba_checks[0].target && (sq_presenting || cycle < lba_checks[0].last_edge + CHECK_SLACK + 64)) begin
        break;
      end
      judge_lba(lba_checks.pop_front());
    end
  endtask

  task automatic watch_rd();
    if (rd_tvalid !== 1'b1 || rd_tready !== 1'b1) begin
      return;
    end
    rd_offered = 1'b0;
    last_activity_edge = cycle;
    rd_beats_total++;
    if (rd_beat == 0) begin
      rd_first_edge  = cycle;
      rd_first_taken = versions_taken;
      rd_zero_beat   = -1;
      rd_ones_beat   = -1;
    end
    if (rd_zero_beat < 0 && rd_tdata !== '0) begin
      rd_zero_beat = rd_beat;
    end
    if (rd_ones_beat < 0 && rd_tdata !== '1) begin
      rd_ones_beat = rd_beat;
    end
    rd_beat++;
    if (rd_beat == BEATS) begin
      rd_active = 1'b0;
      rd_beat   = 0;
      read_lba_done(rd_cur_tuser, rd_first_edge, rd_cur_corrupt_beat, rd_cur_source);
    end
  endtask

  // AXI4-LITE PORT
  // A response is judged against the requests taken at earlier control edges.
  task automatic watch_axi();
    if (!ctl_edge) begin
      return;
    end
    if (ctl_in_reset || !ctl_monitors_on) begin
      axi_aw_open   = 0;
      axi_w_open    = 0;
      axi_ar_open   = 0;
      axi_b_waiting = 1'b0;
      axi_r_waiting = 1'b0;
      return;
    end
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
      fail($sformatf("control output unknown out of reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq));
    end

    if (s_axil_bvalid === 1'b1) begin
      if (!axi_b_waiting && (axi_aw_open == 0 || axi_w_open == 0)) begin
        fail("write response without a write");
      end
      if (axi_b_waiting && s_axil_bresp !== axi_b_held) begin
        fail("bresp changed before bready");
      end
      if (s_axil_bready) begin
        axi_aw_open--;
        axi_w_open--;
        axi_b_waiting = 1'b0;
      end else begin
        axi_b_waiting = 1'b1;
        axi_b_held    = s_axil_bresp;
      end
    end else if (axi_b_waiting) begin
      fail("bvalid dropped before bready");
    end
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      axi_aw_open++;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
      axi_w_open++;
    end

    if (s_axil_rvalid === 1'b1) begin
      if (!axi_r_waiting && axi_ar_open == 0) begin
        fail("read response without a read");
      end
      if (axi_r_waiting && {s_axil_rresp, s_axil_rdata} !== axi_r_held) begin
        fail("read response changed before rready");
      end
      if (s_axil_rready) begin
        axi_ar_open--;
        axi_r_waiting = 1'b0;
      end else begin
        axi_r_waiting = 1'b1;
        axi_r_held    = {s_axil_rresp, s_axil_rdata};
      end
    end else if (axi_r_waiting) begin
      fail("rvalid dropped before rready");
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      axi_ar_open++;
    end
  endtask

  // EVERY RISING EDGE
  // Transfers at the edge that takes a reset still count, so the watchers
  // run before the reset state moves on.
  always @(posedge clk) begin
    if (bench_ready) begin
      on_rising_edge();
    end
  end

  task automatic on_rising_edge();
    bit closed;
    cycle++;
    ctl_edge = (ctl_phase === 1'b1);
    closed   = core_closed_now();
    check_closed_ports();
    if (monitors_on && !closed) begin
      watch_sq();
      watch_fetch();
      watch_cq();
      watch_wd();
      watch_rd();
    end else begin
      sq_presenting = 1'b0;
      wd_waiting    = 1'b0;
    end
    if (timeouts.size() > 0) begin
      watch_timeouts();
    end
    if (lba_checks.size() > 0) begin
      watch_checks();
    end
    if (release_due >= 0) begin
      check_release_deadline();
    end
    watch_check_write();
    watch_axi();
    track_resets();
    check_phase();
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the test did not finish in time");
    end
  endtask

  // DEVICE
  task automatic device_accept(input int cid);
    exec_queue.push_back({8'(cid), 32'(cycle + random_range(exec_delay_min, exec_delay_max))});
    dev_status[cid]   = chance(bad_status_pct) ? random_range(1, 32'h7FFF) : 0;
    dev_drop[cid]     = 1'b0;
    dev_cq_after[cid] = 1'b0;
    if (cmd_op[cid] == OP_WRITE) begin
      dev_fetch_todo[cid] = lba_mask(cmd_length[cid]);
      dev_fetch_left[cid] = cmd_length[cid];
      fetch_writes.push_back(cid);
    end
  endtask

  task automatic execute(input int cid);
    int base;
    int length;
    int delay;
    base   = cmd_offset[cid];
    length = cmd_length[cid];
    case (cmd_op[cid])
      OP_WRITE: begin
        for (int i = 0; i < length * BEATS; i++) begin
          store[base * BEATS + i] = write_stage[cid * MAX_LBAS * BEATS + i];
        end
        delay = random_range(write_cq_delay_min, write_cq_delay_max);
      end
      OP_DEALLOC: begin
        for (int lba = 0; lba < length; lba++) begin
          fill_deallocated(base + lba);
        end
        delay = random_range(dealloc_cq_delay_min, dealloc_cq_delay_max);
      end
      default: begin
        for (int i = 0; i < length * BEATS; i++) begin
          read_snap[cid * MAX_LBAS * BEATS + i] = store[base * BEATS + i];
        end
        for (int lba = 0; lba < length; lba++) begin
          snap_stale_beat[cid * MAX_LBAS + lba] = -1;
          if (stale_on && stale_copy.exists((base + lba) * BEATS)) begin
            for (int b = BEATS - 1; b >= 0; b--) begin
              read_snap[(cid * MAX_LBAS + lba) * BEATS + b] = stale_copy[(base + lba) * BEATS + b];
              if (stale_copy[(base + lba) * BEATS + b] != store[(base + lba) * BEATS + b]) begin
                snap_stale_beat[cid * MAX_LBAS + lba] = b;
              end
            end
          end
        end
        delay = random_range(read_cq_delay_min, read_cq_delay_max);
        if (park_next_read) begin
          park_next_read = 1'b0;
          parked_read    = cid;
          return;
        end
        if (drop_reads > 0) begin
          drop_reads--;
          dev_drop[cid] = 1'b1;
        end else begin
          dev_read_todo[cid]  = lba_mask(length);
          dev_reads_left[cid] = length;
          read_queue.push_back(cid);
          if (!chance(read_cq_early_pct)) begin
            dev_cq_after[cid] = 1'b1;
            return;
          end
        end
      end
    endcase
    cq_pool.push_back({16'(cid), 15'(dev_status[cid]), quiet_completions && cmd_op[cid] != OP_READ, 32'(cycle + delay)});
  endtask

  // Zeros draw no random number, so that runs with the default fill see the
  // same device as before the fill existed.
  task automatic fill_deallocated(input int offset);
    int           kind;
    int           split;
    logic [127:0] first;
    kind = (dealloc_fill == FILL_MIXED) ? random_below(4) : dealloc_fill;
    if (kind == FILL_SPLIT) begin
      split = random_range(1, BEATS - 1);
      first = chance(50) ? '1 : '0;
    end
    for (int b = 0; b < BEATS; b++) begin
      case (kind)
        FILL_ZEROS:  store[offset * BEATS + b] = '0;
        FILL_ONES:   store[offset * BEATS + b] = '1;
        FILL_SPLIT:  store[offset * BEATS + b] = (b < split) ? first : (chance(50) ? ~first : random_beat());
        default:     store[offset * BEATS + b] = random_beat();
      endcase
    end
  endtask

  // One command a cycle executes, picked among the first exec_spread that
  // are due, so that writes still waiting for their data hold nothing up.
  task automatic device_execute();
    int eligible[$];
    int cid;
    int index;
    if (hold_exec || exec_queue.size() == 0 || !chance(exec_pct)) begin
      return;
    end
    foreach (exec_queue[i]) begin
      cid = int'(exec_queue[i].cid);
      if (eligible.size() < exec_spread && cycle >= int'(exec_queue[i].due) &&
          !(cmd_op[cid] == OP_WRITE && dev_fetch_left[cid] != 0)) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() > 0) begin
      index = eligible[random_below(eligible.size())];
      cid   = int'(exec_queue[index].cid);
      exec_queue.delete(index);
      execute(cid);
    end
  endtask

  function automatic bit port_quiet();
    return cycle - last_activity_edge >= 48 && !rd_active && !fr_busy && fetch_answers.size() == 0;
  endfunction

  task automatic drive_cq();
    int found;
    if (cq_busy) begin
      return;
    end
    found = -1;
    if (cq_inject.size() > 0 && cycle >= int'(cq_inject[0].due)) begin
      cq_data = cq_entry(cq_inject[0].cid, cq_inject[0].status, random_below(2) != 0,
                         {32'(random_below(32'h7FFF_FFFF)), 32'(random_below(32'h7FFF_FFFF)), 32'(cycle)});
      void'(cq_inject.pop_front());
      found = 0;
    end else if (send_stale && stale_cq.size() > 0) begin
      cq_data = stale_cq.pop_front();
      found = 0;
    end else if (!hold_cq) begin
      foreach (cq_pool[i]) begin
        if (found < 0 && cycle >= int'(cq_pool[i].due) && (!cq_pool[i].quiet || port_quiet())) begin
          found = i;
        end
      end
      if (found >= 0) begin
        cq_data = cq_entry(cq_pool[found].cid, cq_pool[found].status, random_below(2) != 0,
                           {32'(random_below(32'h7FFF_FFFF)), 32'(random_below(32'h7FFF_FFFF)), 32'(cycle)});
        if (chance(duplicate_pct)) begin
          cq_inject.push_front({cq_pool[found].cid, cq_pool[found].status, 1'b0, 32'(cycle)});
        end
        cq_pool.delete(found);
      end
    end
    cq_valid = (found >= 0);
    cq_busy  = (found >= 0);
  endtask

  task automatic drive_fetch();
    int         index;
    int         cid;
    int         idx;
    fetch_req_t request;
    if (fr_busy) begin
      return;
    end
    if (fetch_inject.size() > 0) begin
      request = fetch_inject.pop_front();
    end else if (send_stale && stale_fetch.size() > 0) begin
      request = stale_fetch.pop_front();
    end else if (!hold_fetch && fetch_writes.size() > 0) begin
      index = random_below((fetch_writes.size() < fetch_spread) ? fetch_writes.size() : fetch_spread);
      cid   = fetch_writes[index];
      idx   = random_bit(dev_fetch_todo[cid]);
      dev_fetch_todo[cid][idx] = 1'b0;
      if (dev_fetch_todo[cid] == 0) begin
        fetch_writes.delete(index);
      end
      request = {8'(cid), 4'(idx)};
    end else begin
      fr_valid = 1'b0;
      return;
    end
    fr_valid = 1'b1;
    fr_cid   = request.cid;
    fr_idx   = request.idx;
    fr_busy  = 1'b1;
  endtask

  task automatic drive_read();
    int         index;
    int         cid;
    int         idx;
    read_item_t item;
    logic [127:0] beat;
    if (!rd_active) begin
      rd_cur_corrupt_beat = -1;
      if (read_inject.size() > 0) begin
        item          = read_inject.pop_front();
        rd_cur_tuser  = item.tuser;
        rd_cur_source = RD_RANDOM;
      end else if (send_stale && stale_read.size() > 0) begin
        item          = stale_read.pop_front();
        rd_cur_tuser  = item.tuser;
        rd_cur_source = RD_RANDOM;
      end else if (!hold_read_data && read_queue.size() > 0 && cycle + 1 >= rd_next_edge && rd_budget != 0) begin
        if (rd_budget > 0) begin
          rd_budget--;
        end
        index = random_below((read_queue.size() < read_spread) ? read_queue.size() : read_spread);
        cid   = read_queue[index];
        idx   = random_bit(dev_read_todo[cid]);
        dev_read_todo[cid][idx] = 1'b0;
        if (dev_read_todo[cid] == 0) begin
          read_queue.delete(index);
        end
        rd_cur_tuser  = {13'(cmd_offset[cid] + idx), 8'(cid)};
        rd_cur_source = RD_SNAPSHOT;
        rd_cur_slot   = cid * MAX_LBAS + idx;
        rd_cur_corrupt_beat = snap_stale_beat[rd_cur_slot];
        if (rd_cur_corrupt_beat < 0 && chance(corrupt_pct)) begin
          rd_cur_corrupt_beat = random_below(BEATS);
          rd_cur_corrupt_bit  = random_below(128);
        end
      end else begin
        rd_tvalid = 1'b0;
        return;
      end
      rd_active  = 1'b1;
      rd_beat    = 0;
      rd_offered = 1'b0;
    end

    // an offered beat stays until it is taken
    if (rd_offered) begin
      return;
    end
    if (rd_beat > 0 && chance(rd_gap_pct)) begin
      rd_tvalid = 1'b0;
      return;
    end
    if (rd_cur_source == RD_SNAPSHOT) begin
      beat = read_snap[rd_cur_slot * BEATS + rd_beat];
      if (rd_beat == rd_cur_corrupt_beat) begin
        beat[rd_cur_corrupt_bit] = ~beat[rd_cur_corrupt_bit];
      end
    end else begin
      beat = random_beat();
    end
    rd_tvalid  = 1'b1;
    rd_tdata   = beat;
    rd_tlast   = (rd_beat == BEATS - 1);
    rd_tuser   = rd_cur_tuser;
    rd_offered = 1'b1;
  endtask

  // EVERY FALLING EDGE
  always @(negedge clk) begin
    if (bench_ready && device_on) begin
      device_execute();
      drive_cq();
      drive_fetch();
      drive_read();
      sq_ready  = chance(sq_ready_pct);
      wd_tready = chance(wd_ready_pct);
    end
  end

  // AXI4-LITE HOST
  // The host runs in step with the control clock: it samples at the falling
  // edge before a control edge and changes its outputs at the falling edge
  // after it. Address, data and strobes are random while their valid is low.
  // Callers queue for each channel in turn, so that a busy caller cannot
  // starve another. They wait by polling on the falling edge, because every
  // inlined wait on an expression costs the simulator a trigger of its own.
  int write_tickets;
  int write_serving;
  int read_tickets;
  int read_serving;
  int axi_w_edge;                 // control edge that took the last write data

  task automatic before_ctl_edge(output bit seen);
    int guard;
    guard = 0;
    @(negedge clk);
    while (ctl_phase !== 1'b1 && guard < 8) begin
      @(negedge clk);
      guard++;
    end
    seen = (ctl_phase === 1'b1);
  endtask

  // Called at a falling edge; returns at once if the last rising edge was a
  // control edge, so that a request can start in the first control cycle
  // after a reset.
  task automatic align_to_ctl();
    int guard;
    guard = 0;
    while (!ctl_edge && guard < 8) begin
      @(negedge clk);
      guard++;
    end
  endtask

  // One process serves each channel pair, so that the transfer code exists
  // once; callers hand it a request and wait for the answer.
  bit          write_request;
  bit          write_checked;       // the engine judges the answer and keeps the copy of the registers
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_lost;
  int          write_order;         // AW and W together (0), AW first (1) or W first (2); -1 for random
  bit          read_request;
  int          read_mode;           // 0 raw, 1 judged, 2 judged and compared
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  string       read_what;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_lost;

  // A transfer that waits this long for its answer out of reset has been lost.
  localparam int AXI_PATIENCE = 400;

  // The first beat taken at or after the rise of s_axil_bvalid for a CHECK
  // write is judged under the written value, so the rise is sampled at every
  // core edge.
  task automatic watch_check_write();
    logic [31:0] value;
    if (s_axil_bvalid === 1'b1 && !bvalid_sampled && write_request && write_address == REG_CHECK &&
        s_axil_bresp === RESP_OKAY) begin
      value = merge_strobe(cfg[REG_CHECK >> 2], write_data, write_strobe) & 32'h3;
      cfg[REG_CHECK >> 2] = value;
      add_check_event(cycle - 1, int'(value), EVENT_WRITE);
      check_write_edge = cycle - 1;
    end
    bvalid_sampled = (s_axil_bvalid === 1'b1);
  endtask

  initial begin : write_channel
    int started;
    bit seen;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_fire;
    bit w_fire;
    int order;
    forever begin
      wait (write_request);
      while (ctl_in_reset) begin
        @(negedge clk);
      end
      align_to_ctl();
      write_lost     = 1'b0;
      write_response = 2'bxx;
      aw_done        = 1'b0;
      w_done         = 1'b0;
      b_done         = 1'b0;
      order          = random_below(3);
      if (write_order >= 0) begin
        order = write_order;
      end
      s_axil_awvalid = (order != 2);
      s_axil_wvalid  = (order != 1);
      if (s_axil_awvalid) begin
        s_axil_awaddr = write_address;
      end
      if (s_axil_wvalid) begin
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
      end
      s_axil_bready  = 1'b0;
      started        = cycle;
      while (!b_done && !write_lost) begin
        before_ctl_edge(seen);
        if (ctl_in_reset) begin
          write_lost = 1'b1;
        end else if (cycle - started > AXI_PATIENCE && ctl_release_edge < started) begin
          fail($sformatf("write of 0x%03h started at %0d not answered", write_address, started));
          write_lost = 1'b1;
        end else if (seen) begin
          aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
          w_fire  = s_axil_wvalid && s_axil_wready === 1'b1;
          if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
            write_response = s_axil_bresp;
            b_done         = 1'b1;
          end
          @(negedge clk);
          if (aw_fire) begin
            s_axil_awvalid = 1'b0;
            s_axil_awaddr  = 12'(random_below(4096));
            aw_done        = 1'b1;
          end
          if (w_fire) begin
            s_axil_wvalid = 1'b0;
            s_axil_wdata  = random_word();
            s_axil_wstrb  = 4'(random_below(16));
            w_done        = 1'b1;
            axi_w_edge    = cycle;
          end
          if (aw_done && !w_done && !s_axil_wvalid) begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata  = write_data;
            s_axil_wstrb  = write_strobe;
          end
          if (w_done && !aw_done && !s_axil_awvalid) begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr  = write_address;
          end
          s_axil_bready = aw_done && w_done && !b_done && chance(75);
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      s_axil_awaddr  = 12'(random_below(4096));
      s_axil_wdata   = random_word();
      s_axil_wstrb   = 4'(random_below(16));
      if (write_checked) begin
        if (write_lost) begin
          fail($sformatf("write of 0x%03h lost out of control reset", write_address));
        end else if (write_response !== RESP_OKAY) begin
          fail($sformatf("write of 0x%03h answered %b", write_address, write_response));
        end
        cfg_update(write_address, write_data, write_strobe);
      end
      write_request = 1'b0;
    end
  end

  initial begin : read_channel
    int started;
    bit seen;
    bit ar_fire;
    bit r_done;
    forever begin
      wait (read_request);
      while (ctl_in_reset) begin
        @(negedge clk);
      end
      align_to_ctl();
      read_lost      = 1'b0;
      r_done         = 1'b0;
      read_data      = 'x;
      read_response  = 2'bxx;
      s_axil_araddr  = read_address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b0;
      started        = cycle;
      while (!r_done && !read_lost) begin
        before_ctl_edge(seen);
        if (ctl_in_reset) begin
          read_lost = 1'b1;
        end else if (cycle - started > AXI_PATIENCE && ctl_release_edge < started) begin
          fail($sformatf("read of 0x%03h started at %0d not answered", read_address, started));
          read_lost = 1'b1;
        end else if (seen) begin
          ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
          if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
            read_data     = s_axil_rdata;
            read_response = s_axil_rresp;
            r_done        = 1'b1;
          end
          @(negedge clk);
          if (ar_fire) begin
            s_axil_arvalid = 1'b0;
            s_axil_araddr  = 12'(random_below(4096));
          end
          s_axil_rready = !s_axil_arvalid && !r_done && chance(75);
        end
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
      s_axil_araddr  = 12'(random_below(4096));
      if (read_mode > 0) begin
        if (read_lost) begin
          fail($sformatf("read of 0x%03h lost out of control reset", read_address));
        end else if (read_response !== RESP_OKAY) begin
          fail($sformatf("read of 0x%03h answered %b", read_address, read_response));
        end else if ($isunknown(read_data)) begin
          fail($sformatf("read of 0x%03h gave unknown bits", read_address));
        end else if (read_mode == 2 && (read_data & read_mask) !== (read_expected & read_mask)) begin
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                         read_what, read_address, read_data, read_expected, read_mask));
        end
      end
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit lost);
    int ticket;
    ticket = write_tickets++;
    while (write_serving != ticket) begin
      @(negedge clk);
    end
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_checked  = 1'b0;
    write_request  = 1'b1;
    while (write_request) begin
      @(negedge clk);
    end
    response       = write_response;
    lost           = write_lost;
    write_serving++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit lost);
    int ticket;
    ticket = read_tickets++;
    while (read_serving != ticket) begin
      @(negedge clk);
    end
    read_address  = address;
    read_mode     = 0;
    read_request  = 1'b1;
    while (read_request) begin
      @(negedge clk);
    end
    data          = read_data;
    response      = read_response;
    lost          = read_lost;
    read_serving++;
  endtask

  // REGISTER ACCESS
  function automatic void cfg_update(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    index = int'(address >> 2);
    if (address >= REG_SEED && address <= REG_IRQ_ENABLE) begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          cfg[index][8*b +: 8] = data[8*b +: 8];
        end
      end
    end
  endfunction

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int ticket;
    ticket = write_tickets++;
    while (write_serving != ticket) begin
      @(negedge clk);
    end
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_checked  = 1'b1;
    write_request  = 1'b1;
    while (write_request) begin
      @(negedge clk);
    end
    write_serving++;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF);
  endtask

  task automatic reg_access(input logic [11:0] address, input int mode, input logic [31:0] value,
                            input logic [31:0] mask, input string what, output logic [31:0] data);
    int ticket;
    ticket = read_tickets++;
    while (read_serving != ticket) begin
      @(negedge clk);
    end
    read_address  = address;
    read_mode     = mode;
    read_expected = value;
    read_mask     = mask;
    read_what     = what;
    read_request  = 1'b1;
    while (read_request) begin
      @(negedge clk);
    end
    data          = read_data;
    read_serving++;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(address, 1, '0, '0, "", data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_access(address, 2, value, mask, what, data);
  endtask

  function automatic string counter_name(input int index);
    case (index)
      CNT_CMDS_ISSUED:     return "CMDS_ISSUED";
      CNT_READS:           return "READS";
      CNT_WRITES:          return "WRITES";
      CNT_DEALLOCS:        return "DEALLOCS";
      CNT_HOLDS:           return "HOLDS";
      CNT_CQ_GOOD:         return "CQ_GOOD";
      CNT_CQ_BAD_STATUS:   return "CQ_BAD_STATUS";
      CNT_CQ_UNKNOWN:      return "CQ_UNKNOWN";
      CNT_LBAS_FETCHED:    return "LBAS_FETCHED";
      CNT_LBAS_COMPARED:   return "LBAS_COMPARED";
      CNT_LBAS_RACED:      return "LBAS_RACED";
      CNT_LBAS_UNWRITTEN:  return "LBAS_UNWRITTEN";
      CNT_LBAS_BAD:        return "LBAS_BAD";
      CNT_DISCARDED:       return "DISCARDED";
      CNT_STALL_CYCLES:    return "STALL_CYCLES";
      CNT_RUN_CYCLES:      return "RUN_CYCLES";
      default:             return "LBAS_UNEXPECTED";
    endcase
  endfunction

  task automatic read_counter(input int index, output int value);
    logic [31:0] data;
    reg_read(REG_COUNTERS + 12'(4 * index), data);
    value = int'(data);
  endtask

  // ERROR LOG
  task automatic take_record(input logic [63:0] record);
    foreach (records_must[i]) begin
      if (records_must[i] == record) begin
        records_must.delete(i);
        records_seen++;
        return;
      end
    end
    foreach (records_may[i]) begin
      if (records_may[i] == record) begin
        records_may.delete(i);
        records_seen++;
        return;
      end
    end
    if (take_choice(record)) begin
      records_seen++;
      return;
    end
    if (int'(record[63:60]) == ERR_DATA_MISMATCH || int'(record[63:60]) == ERR_NOT_ZERO) begin
      records_early.push_back(record);
    end else begin
      fail($sformatf("unexpected error record %s", record_text(record)));
    end
  endtask

  // Every expected record that an overflowing log does not hold must be
  // counted as dropped. The log is cleared afterwards.
  task automatic account_log();
    logic [31:0] level;
    logic [63:0] record;
    reg_read(REG_ERRLOG_LEVEL, level);
    for (int i = 0; i < int'(level[4:0]); i++) begin
      pop_record(record);
      take_record(record);
    end
    if (int'(level[31:16]) != records_must.size()) begin
      fail($sformatf("error log dropped %0d records, but %0d expected records are not in it", level[31:16], records_must.size()));
    end
    records_must.delete();
    reg_write(REG_CONTROL, CTRL_CLEAR_ERRORS);
  endtask

  task automatic pop_record(output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_ERRLOG_LO, low);
    reg_read(REG_ERRLOG_HI, high);
    record = {high, low};
  endtask

  task automatic drain_errors();
    logic [31:0] level;
    logic [63:0] record;
    reg_read(REG_ERRLOG_LEVEL, level);
    if (int'(level[31:16]) != dropped_expected) begin
      fail($sformatf("error log dropped %0d records, expected %0d", level[31:16], dropped_expected));
    end
    for (int i = 0; i < int'(level[4:0]); i++) begin
      pop_record(record);
      take_record(record);
    end
  endtask

  bit poll_on;
  bit poll_running;

  task automatic poll_errors();
    poll_running = 1'b1;
    while (poll_on) begin
      repeat (150) @(negedge clk);
      if (poll_on) begin
        drain_errors();
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic start_polling();
    poll_on = 1'b1;
    fork
      poll_errors();
    join_none
  endtask

  task automatic stop_polling();
    poll_on = 1'b0;
    while (poll_running) begin
      @(negedge clk);
    end
  endtask

  // RUN HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic device_defaults();
    sq_ready_pct         = 100;
    wd_ready_pct         = 100;
    rd_gap_pct           = 0;
    exec_pct             = 100;
    exec_spread          = 8;
    exec_delay_min       = 0;
    exec_delay_max       = 20;
    write_cq_delay_min   = 4;
    write_cq_delay_max   = 40;
    dealloc_cq_delay_min = 4;
    dealloc_cq_delay_max = 40;
    read_cq_delay_min    = 4;
    read_cq_delay_max    = 40;
    read_cq_early_pct    = 30;
    fetch_spread         = 4;
    read_spread          = 4;
    bad_status_pct       = 0;
    corrupt_pct          = 0;
    drop_reads           = 0;
    duplicate_pct        = 0;
    park_next_read       = 1'b0;
    parked_read          = -1;
    hold_cq              = 1'b0;
    hold_fetch           = 1'b0;
    hold_read_data       = 1'b0;
    hold_exec            = 1'b0;
    quiet_completions    = 1'b0;
    send_stale           = 1'b0;
    device_on            = 1'b1;
    dealloc_fill         = FILL_ZEROS;
    rd_next_edge         = 0;
    rd_budget            = -1;
  endtask

  task automatic configure(input logic [31:0] seed, input logic [31:0] mix, input logic [31:0] length,
                           input logic [31:0] window, input logic [31:0] limit, input logic [31:0] max_outstanding);
    reg_write(REG_SEED, seed);
    reg_write(REG_MIX, mix);
    reg_write(REG_LENGTH, length);
    reg_write(REG_WINDOW, window);
    reg_write(REG_LIMIT, limit);
    reg_write(REG_MAX_OUTSTANDING, max_outstanding);
  endtask

  // The model starts before the write, because the first SQ entry can leave
  // before the write response returns.
  task automatic arm_generator();
    release_armed = 1'b0;
    release_due   = -1;
    gen_state  = (cfg[REG_SEED >> 2] == 0) ? 32'd1 : cfg[REG_SEED >> 2];
    gen_mix    = cfg[REG_MIX >> 2];
    gen_length = cfg[REG_LENGTH >> 2];
    gen_window = cfg[REG_WINDOW >> 2];
    gen_limit  = int'(cfg[REG_LIMIT >> 2]);
    gen_drawn  = 0;
    gen_queue.delete();
    gen_passed.delete();
    gen_armed      = 1'b1;
    cfg_prev_valid = 1'b0;
    discard_mode   = 1'b0;
    sq_transfers   = 0;
    start_edge     = cycle;
    peak_count     = 0;
  endtask

  task automatic start_run();
    arm_generator();
    reg_write(REG_CONTROL, CTRL_START);
  endtask

  task automatic stop_run();
    reg_write(REG_CONTROL, CTRL_STOP);
  endtask

  function automatic bit device_idle();
    return exec_queue.size() == 0 && cq_pool.size() == 0 && cq_inject.size() == 0 && !cq_busy &&
           fetch_writes.size() == 0 && fetch_inject.size() == 0 && fetch_answers.size() == 0 && !fr_busy &&
           read_queue.size() == 0 && read_inject.size() == 0 && !rd_active;
  endfunction

  function automatic bit stale_done();
    return stale_cq.size() == 0 && stale_fetch.size() == 0 && stale_read.size() == 0 &&
           !cq_busy && !fr_busy && !rd_active && fetch_answers.size() == 0;
  endfunction

  task automatic wait_drained(input int limit_cycles);
    int waited;
    waited = 0;
    while (!(live_ids == 0 && device_idle() && !sq_presenting && timeouts.size() == 0 && lba_checks.size() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("traffic did not drain: %0d IDs live, %0d to execute, %0d completions, %0d reads, %0d writes to fetch",
                       live_ids, exec_queue.size(), cq_pool.size(), read_queue.size(), fetch_writes.size()));
        return;
      end
    end
  endtask

  // Waits until the generator has stopped and nothing is outstanding, then
  // checks that every drawn command was presented.
  task automatic wait_idle(input int limit_cycles);
    logic [31:0] status;
    int          tries;
    tries = 0;
    forever begin
      wait_drained(limit_cycles);
      reg_read(REG_STATUS, status);
      if ((status & STATUS_IDLE) != 0 && (status & STATUS_RUNNING) == 0 && live_ids == 0 && device_idle()) begin
        break;
      end
      tries++;
      if (tries > 200) begin
        fail($sformatf("block not idle: STATUS 0x%02h", status[4:0]));
        return;
      end
      wait_cycles(16);
    end
    if (gen_queue.size() != 0) begin
      fail($sformatf("%0d drawn commands were never presented (first: op %0d offset %0d length %0d)",
                     gen_queue.size(), gen_queue[0].op, gen_queue[0].offset, gen_queue[0].length));
    end
  endtask

  // The cycle counters can only be bounded by the cycles since the last clear.
  task automatic check_counters();
    int value;
    int judged;
    judged = 0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      read_counter(i, value);
      if (i == CNT_STALL_CYCLES || i == CNT_RUN_CYCLES) begin
        exp_high[i] = cycle - counters_clear_edge + 16;
      end
      if (value < exp_low[i] || value > exp_high[i]) begin
        fail($sformatf("counter %s is %0d, expected %0d to %0d", counter_name(i), value, exp_low[i], exp_high[i]));
      end
      if (i == CNT_LBAS_COMPARED || i == CNT_LBAS_RACED || i == CNT_LBAS_UNWRITTEN) begin
        judged += value;
      end
    end
    if (judged != judged_lbas) begin
      fail($sformatf("compared, raced and unwritten LBAs add up to %0d, expected %0d", judged, judged_lbas));
    end
  endtask

  task automatic final_checks();
    if (choices.size() > 0) begin
      drain_errors();
      settle_open_choices();
    end
    reg_expect(REG_OUTSTANDING, 32'd0, 32'h1F7F_01FF, "nothing outstanding at idle");
    check_counters();
    drain_errors();
    if (records_must.size() != 0) begin
      fail($sformatf("%0d expected error records missing, first %s", records_must.size(), record_text(records_must[0])));
    end
    if (records_early.size() != 0) begin
      fail($sformatf("unexpected error record %s", record_text(records_early[0])));
    end
  endtask

  function automatic void report_run(input string what);
    note($sformatf("%s: %0d commands, %0d read LBAs judged, %0d error records, %0d holds seen, raced %0d to %0d",
                   what, exp_low[CNT_CMDS_ISSUED], judged_lbas, records_seen, holds_seen,
                   exp_low[CNT_LBAS_RACED], exp_high[CNT_LBAS_RACED]));
  endfunction

  // Removes one command from the device, for directed cases that complete
  // it by hand.
  task automatic device_forget(input int cid);
    foreach (exec_queue[i]) begin
      if (int'(exec_queue[i].cid) == cid) begin
        exec_queue.delete(i);
        break;
      end
    end
    foreach (fetch_writes[i]) begin
      if (fetch_writes[i] == cid) begin
        fetch_writes.delete(i);
        break;
      end
    end
    foreach (read_queue[i]) begin
      if (read_queue[i] == cid) begin
        read_queue.delete(i);
        break;
      end
    end
    for (int i = cq_pool.size() - 1; i >= 0; i--) begin
      if (int'(cq_pool[i].cid) == cid) begin
        cq_pool.delete(i);
      end
    end
    dev_cq_after[cid] = 1'b0;
  endtask

  // RESETS
  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ctl_reset(input int length);
    @(negedge clk);
    ctl_rst_n = 1'b0;
    wait_cycles(length);
    ctl_rst_n = 1'b1;
  endtask

  task automatic pulse_joint_reset(input int length);
    @(negedge clk);
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
  endtask

  task automatic wait_core_open();
    while (core_in_reset || cycle <= clear_end_edge + 4 || core_rst_n !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ctl_open();
    while (ctl_in_reset || ctl_rst_n !== 1'b1 || restart_pending) begin
      @(negedge clk);
    end
  endtask

  // After a core reset the device sends what it still owes, which the block
  // must take and discard.
  task automatic discard_stale(input int limit_cycles);
    int waited;
    wait_core_open();
    send_stale = 1'b1;
    waited = 0;
    while (!stale_done()) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail("stale completions, fetches and read data were not taken after the core reset");
        return;
      end
    end
    send_stale = 1'b0;
    wait_cycles(8);
  endtask

  // SEED CHOICE
  // Directed cases name their draws exactly, with -1 for a field that may
  // take any value. A draw whose offset is free must overlap none of the
  // named ranges.
  typedef struct {
    int op;
    int offset;
    int length;
  } wanted_draw_t;
  wanted_draw_t seed_wants[$];

  task automatic matching_seed(input logic [31:0] mix, input logic [31:0] length, input logic [31:0] window,
                               output logic [31:0] seed);
    logic [31:0] first;
    logic [31:0] state;
    draw_t       cmd;
    bit          match;
    first = random_word();
    for (int attempt = 0; attempt < 200000; attempt++) begin
      seed  = first + 32'(attempt);
      state = (seed == 0) ? 32'd1 : seed;
      match = 1'b1;
      for (int i = 0; i < seed_wants.size() && match; i++) begin
        state = xorshift32(state);
        cmd   = draw_command(state, mix, length, window);
        if ((seed_wants[i].op >= 0 && int'(cmd.op) != seed_wants[i].op) ||
            (seed_wants[i].offset >= 0 && int'(cmd.offset) != seed_wants[i].offset) ||
            (seed_wants[i].length >= 0 && int'(cmd.length) != seed_wants[i].length)) begin
          match = 1'b0;
        end
        if (seed_wants[i].offset < 0) begin
          foreach (seed_wants[j]) begin
            if (seed_wants[j].offset >= 0 &&
                overlaps(int'(cmd.offset), int'(cmd.length), seed_wants[j].offset,
                         (seed_wants[j].length > 0) ? seed_wants[j].length : MAX_LBAS)) begin
              match = 1'b0;
            end
          end
        end
      end
      if (match) begin
        return;
      end
    end
    fail("no seed gives the draws of a directed case");
  endtask

  // The workload needs reads and writes to arrive evenly, or one data port
  // runs dry while the other backs up, so it takes a seed whose first draws
  // keep the two within a small spread.
  function automatic logic [31:0] balanced_seed(input logic [31:0] first, input logic [31:0] mix,
                                                input logic [31:0] length, input logic [31:0] window,
                                                input int draws, input int spread);
    logic [31:0] seed;
    logic [31:0] state;
    draw_t       cmd;
    int          balance;
    int          worst;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      seed    = first + 32'(attempt);
      state   = (seed == 0) ? 32'd1 : seed;
      balance = 0;
      worst   = 0;
      for (int i = 0; i < draws && worst <= spread; i++) begin
        state = xorshift32(state);
        cmd = draw_command(state, mix, length, window);
        if (int'(cmd.op) == OP_READ) begin
          balance++;
        end else if (int'(cmd.op) == OP_WRITE) begin
          balance--;
        end
        if (balance > worst) begin
          worst = balance;
        end
        if (-balance > worst) begin
          worst = -balance;
        end
      end
      if (worst <= spread) begin
        return seed;
      end
    end
    return first;
  endfunction

  // Runs without completions need draws that seldom wait: few commands
  // overlap an earlier write or deallocate, and the writes fit in the tracker.
  function automatic logic [31:0] steady_seed(input logic [31:0] first, input logic [31:0] mix,
                                              input logic [31:0] length, input logic [31:0] window,
                                              input int count, input int max_writes, input int max_waiting);
    logic [31:0] seed;
    logic [31:0] state;
    draw_t       cmds[$];
    draw_t       cmd;
    int          writes;
    int          waiting;
    bit          waits;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      seed    = first + 32'(attempt);
      state   = (seed == 0) ? 32'd1 : seed;
      writes  = 0;
      waiting = 0;
      cmds.delete();
      for (int i = 0; i < count && writes <= max_writes && waiting <= max_waiting; i++) begin
        state = xorshift32(state);
        cmd   = draw_command(state, mix, length, window);
        waits = 1'b0;
        foreach (cmds[j]) begin
          if (int'(cmds[j].op) != OP_READ &&
              overlaps(int'(cmds[j].offset), int'(cmds[j].length), int'(cmd.offset), int'(cmd.length))) begin
            waits = 1'b1;
          end
        end
        waiting += waits;
        if (int'(cmd.op) != OP_READ) begin
          writes++;
        end
        cmds.push_back(cmd);
      end
      if (writes <= max_writes && waiting <= max_waiting) begin
        return seed;
      end
    end
    return first;
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] seed;
    int          wd_start;
    int          rd_start;
    int          window_start;
    realtime     window_start_ns;
    int          samples;
    int          outstanding_sum;
    int          deallocs_sum;
    int          reads_sum;
    real         wd_rate;
    real         rd_rate;
    localparam logic [31:0] MIX    = 32'h0000_8040;   // reads 1/4, writes 1/4, deallocates 1/2
    localparam logic [31:0] LENGTH = 32'h0000_FF00;   // 16 LBAs
    localparam int WARMUP          = 3000;
    localparam int WINDOW_CYCLES   = 16384;

    watchdog_cycles = cycle + 80000;
    device_defaults();
    exec_delay_max       = 40;
    write_cq_delay_min   = 20;
    write_cq_delay_max   = 200;
    dealloc_cq_delay_min = 1500;
    dealloc_cq_delay_max = 2500;
    read_cq_delay_min    = 20;
    read_cq_delay_max    = 200;
    read_cq_early_pct    = 25;
    fetch_spread         = 3;
    read_spread          = 3;
    seed = balanced_seed(random_word(), MIX, LENGTH, 32'h1FFF, 400, 8);
    configure(seed, MIX, LENGTH, 32'h1FFF, 0, TRACKER_ENTRIES + 12);
    start_run();
    start_polling();

    wait_cycles(WARMUP);
    wd_start        = wd_beats_total;
    rd_start        = rd_beats_total;
    window_start    = cycle;
    window_start_ns = $realtime;
    samples         = 0;
    outstanding_sum = 0;
    deallocs_sum    = 0;
    reads_sum       = 0;
    repeat (WINDOW_CYCLES / 64) begin
      wait_cycles(64);
      outstanding_sum += pending_writes.size();
      reads_sum       += live_reads.size();
      foreach (pending_writes[i]) begin
        deallocs_sum += (cmd_op[pending_writes[i]] == OP_DEALLOC);
      end
      samples++;
    end
    wd_rate = 16.0 * real'(wd_beats_total - wd_start) / real'(cycle - window_start);
    rd_rate = 16.0 * real'(rd_beats_total - rd_start) / real'(cycle - window_start);
    note($sformatf("steady window of %0d cycles: on average %0.1f writes and deallocates outstanding (%0.1f deallocates), %0.1f reads",
                   cycle - window_start, real'(outstanding_sum) / real'(samples), real'(deallocs_sum) / real'(samples),
                   real'(reads_sum) / real'(samples)));
    $display("FIGURE wd_bytes_per_cycle %0.3f", wd_rate);
    $display("FIGURE rd_bytes_per_cycle %0.3f", rd_rate);
    $display("FIGURE steady_start_ns %0.1f", window_start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);

    stop_run();
    wait_idle(60000);
    stop_polling();
    final_checks();
    report_run("workload");
  endtask

  // PEAK ISSUE
  task automatic test_peak();
    logic [31:0] seed;
    int          waited;
    localparam int COUNT          = 96;
    localparam logic [31:0] MIX   = 32'h0000_E0C0;   // reads 3/4
    watchdog_cycles = cycle + 30000;
    device_defaults();
    hold_cq    = 1'b1;
    hold_fetch = 1'b1;
    hold_exec  = 1'b1;
    seed = steady_seed(random_word(), MIX, 32'h0, 32'h1FFF, COUNT, TRACKER_ENTRIES - 4, 0);
    configure(seed, MIX, 32'h0, 32'h1FFF, COUNT, 256);
    start_run();
    waited = 0;
    while (peak_count < COUNT && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (peak_count < COUNT) begin
      fail($sformatf("only %0d of %0d commands issued with no completions", peak_count, COUNT));
    end
    $display("FIGURE sq_cmds_per_cycle %0.3f", real'(COUNT) / real'(peak_last_edge - peak_first_edge + 1));
    hold_cq    = 1'b0;
    hold_fetch = 1'b0;
    hold_exec  = 1'b0;
    wait_idle(20000);
    final_checks();
    report_run("peak");
  endtask

  // RELEASE LATENCY
  // Every command overlaps every other (offsets 0 to 7, eight LBAs each), so
  // each one waits for the write before it. The device completes a write
  // only on a quiet port.
  task automatic test_release();
    int next_chain;
    int pick;
    watchdog_cycles = cycle + 40000;
    device_defaults();
    quiet_completions    = 1'b1;
    exec_delay_max       = 4;
    write_cq_delay_min   = 0;
    write_cq_delay_max   = 0;
    dealloc_cq_delay_min = 0;
    dealloc_cq_delay_max = 0;
    read_cq_early_pct    = 0;
    read_cq_delay_min    = 0;
    read_cq_delay_max    = 2;
    configure(random_word(), MIX_RESET, 32'h0000_0007, 32'h7, 40, 256);
    start_run();
    wait_idle(20000);

    // Two chains, at LBA 0 and LBA 256, fill the holding slots side by
    // side, and their writes and deallocates complete in turn. A slot of one
    // chain that issues must then not hold up the next command of the other.
    watchdog_cycles = cycle + 60000;
    hold_cq = 1'b1;
    configure(random_word(), 32'h0000_4040, 32'h0, 32'h100, 400, 256);
    start_run();
    next_chain = 0;
    while (!(peak_count >= 400 && live_ids == 0)) begin
      pick = -1;

      // reads complete at once
      foreach (cq_pool[i]) begin
        if (pick < 0 && cmd_op[cq_pool[i].cid] == OP_READ) begin
          pick = i;
        end
      end

      // writes and deallocates in turn, each on a quiet port
      if (pick < 0 && cq_pool.size() > 0 && port_quiet()) begin
        foreach (cq_pool[i]) begin
          if (pick < 0 && (cmd_offset[cq_pool[i].cid] >= 256) == (next_chain == 1)) begin
            pick = i;
          end
        end
        if (pick < 0) begin
          pick = 0;
        end
        next_chain = (cmd_offset[cq_pool[pick].cid] >= 256) ? 0 : 1;
      end

      if (pick >= 0) begin
        cq_inject.push_back({cq_pool[pick].cid, cq_pool[pick].status, 1'b0, 32'(cycle)});
        cq_pool.delete(pick);
        wait_cq_injected();
      end else begin
        @(negedge clk);
      end
    end
    hold_cq = 1'b0;
    wait_idle(20000);
    $display("FIGURE release_max_cycles %0d", release_max);
    note($sformatf("release latency measured %0d times", release_samples));
    if (release_samples < 5) begin
      fail($sformatf("release latency measured only %0d times", release_samples));
    end
    if (release_max > 10) begin
      fail($sformatf("release latency of %0d cycles, above 10", release_max));
    end
    final_checks();
    report_run("release");
  endtask

  // HAZARDS
  int max_entries;
  int max_held;
  int max_commands;

  task automatic sample_outstanding();
    logic [31:0] value;
    reg_read(REG_OUTSTANDING, value);
    if (int'(value[8:0]) > NUM_IDS || int'(value[22:16]) > TRACKER_ENTRIES || int'(value[28:24]) > HOLD_SLOTS) begin
      fail($sformatf("OUTSTANDING 0x%08h: %0d commands, %0d tracker entries, %0d held", value,
                     value[8:0], value[22:16], value[28:24]));
    end
    if (int'(value[8:0]) > max_commands) begin
      max_commands = int'(value[8:0]);
    end
    if (int'(value[22:16]) > max_entries) begin
      max_entries = int'(value[22:16]);
    end
    if (int'(value[28:24]) > max_held) begin
      max_held = int'(value[28:24]);
    end
  endtask

  task automatic test_hazards();
    int samples;
    int pending_sum;
    int pending_max;
    localparam int COUNT = 300;
    watchdog_cycles = cycle + 120000;

    // full tracker and holding slots
    device_defaults();
    exec_delay_max       = 50;
    write_cq_delay_min   = 1500;
    write_cq_delay_max   = 3000;
    dealloc_cq_delay_min = 1500;
    dealloc_cq_delay_max = 3000;
    read_cq_delay_min    = 20;
    read_cq_delay_max    = 200;
    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FF, COUNT, 256);
    start_run();
    start_polling();
    max_entries  = 0;
    max_held     = 0;
    max_commands = 0;
    while (peak_count < COUNT || live_ids > 0) begin
      wait_cycles(100);
      sample_outstanding();
    end
    wait_idle(20000);
    stop_polling();
    final_checks();
    note($sformatf("full tracker: at most %0d entries, %0d held, %0d commands outstanding", max_entries, max_held, max_commands));
    if (max_entries != TRACKER_ENTRIES || max_held != HOLD_SLOTS) begin
      fail($sformatf("the tracker and the holding slots never filled: at most %0d of %0d entries and %0d of %0d slots",
                     max_entries, TRACKER_ENTRIES, max_held, HOLD_SLOTS));
    end
    report_run("full tracker");

    // deep 16-LBA writes, near a full tracker
    device_defaults();
    exec_delay_max     = 20;
    write_cq_delay_min = 10;
    write_cq_delay_max = 100;
    read_cq_delay_min  = 10;
    read_cq_delay_max  = 100;
    configure(random_word(), 32'h0000_F020, 32'h0000_FF00, 32'h1FFF, 0, TRACKER_ENTRIES - 1);
    start_run();
    start_polling();
    samples     = 0;
    pending_sum = 0;
    pending_max = 0;
    repeat (12000 / 64) begin
      wait_cycles(64);
      samples++;
      pending_sum += pending_writes.size();
      if (pending_writes.size() > pending_max) begin
        pending_max = pending_writes.size();
      end
    end
    sample_outstanding();
    stop_run();
    wait_idle(40000);
    stop_polling();
    final_checks();
    note($sformatf("deep writes: %0.1f writes outstanding on average, %0d at most",
                   real'(pending_sum) / real'(samples), pending_max));
    report_run("deep writes");

    // Every command is one LBA at offset 0, and each completes a fixed delay
    // after it executes. While the slots fill, one command a cycle is drawn,
    // so over the delays the release of a tracker entry meets a new
    // candidate that overlaps both the released entry and the slot that
    // issues in its place, which also takes a new entry in that cycle.
    watchdog_cycles = cycle + 30000;
    for (int delay = 0; delay < 12; delay++) begin
      device_defaults();
      exec_delay_max       = 0;
      write_cq_delay_min   = delay;
      write_cq_delay_max   = delay;
      dealloc_cq_delay_min = delay;
      dealloc_cq_delay_max = delay;
      read_cq_delay_min    = delay;
      read_cq_delay_max    = delay;
      configure(random_word(), 32'h0000_6040, 32'h0, 32'h0, 24, 256);
      start_run();
      wait_idle(20000);
    end
    final_checks();
    report_run("releases against new candidates");
  endtask

  // ALL COMMAND IDS
  task automatic test_ids();
    logic [31:0] seed;
    int          count;
    int          burst_edge;
    int          parked[$];
    int          waited;
    int          chosen[$];
    int          cid;
    int          write_cid;
    watchdog_cycles = cycle + 60000;
    device_defaults();
    hold_cq        = 1'b1;
    hold_read_data = 1'b1;
    exec_delay_max = 10;
    seed = steady_seed(random_word(), 32'h0000_F8F0, 32'h0000_0030, 32'h1FFF, NUM_IDS + HOLD_SLOTS,
                       TRACKER_ENTRIES - 8, HOLD_SLOTS / 2);
    configure(seed, 32'h0000_F8F0, 32'h0000_0030, 32'h1FFF, 400, 256);
    start_run();
    waited = 0;
    while (live_ids < NUM_IDS && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    if (live_ids != NUM_IDS) begin
      fail($sformatf("only %0d IDs in use", live_ids));
    end
    wait_cycles(200);
    if (sq_presenting || live_ids != NUM_IDS) begin
      fail("SQ entry presented with all 256 IDs outstanding");
    end
    reg_expect(REG_OUTSTANDING, NUM_IDS, 32'h1FF, "all IDs outstanding");
    start_polling();

    // IDs above 255
    cq_inject.push_back({16'd256, 15'd0, 1'b0, 32'(cycle)});
    cq_inject.push_back({16'h01FF, 15'd5, 1'b0, 32'(cycle)});
    cq_inject.push_back({16'hFFFF, 15'd0, 1'b0, 32'(cycle)});
    cq_inject.push_back({16'h8005, 15'h7FFF, 1'b0, 32'(cycle)});

    // reads completed ahead of their data, then completed again
    foreach (live_reads[i]) begin
      cid = live_reads[i];
      if (chosen.size() < 8 && id_state[cid] == ID_PENDING && !is_queued_for_exec(cid)) begin
        chosen.push_back(cid);
      end
    end
    foreach (chosen[i]) begin
      remove_completion(chosen[i]);
      cq_inject.push_back({16'(chosen[i]), 15'd0, 1'b0, 32'(cycle)});
    end
    wait_cq_injected();
    foreach (chosen[i]) begin
      if (id_state[chosen[i]] != ID_READ_WAIT) begin
        fail($sformatf("read ID %0d not waiting for its data after its completion", chosen[i]));
      end
      cq_inject.push_back({16'(chosen[i]), 15'd0, 1'b0, 32'(cycle)});
    end
    wait_cq_injected();

    // a write completed twice in consecutive cycles
    write_cid = -1;
    waited    = 0;
    while (write_cid < 0 && waited < 5000) begin
      foreach (pending_writes[i]) begin
        if (write_cid < 0 && !is_queued_for_exec(pending_writes[i])) begin
          write_cid = pending_writes[i];
        end
      end
      @(negedge clk);
      waited++;
    end
    if (write_cid < 0) begin
      fail("no write executed to complete twice");
    end
    remove_completion(write_cid);
    cq_inject.push_back({16'(write_cid), 15'd0, 1'b0, 32'(cycle)});
    cq_inject.push_back({16'(write_cid), 15'd0, 1'b0, 32'(cycle)});
    wait_cq_injected();

    hold_cq        = 1'b0;
    hold_read_data = 1'b0;
    wait_idle(40000);
    stop_polling();
    final_checks();
    report_run("all IDs");

    // MAX_OUTSTANDING of zero acts as one, and above 256 as 256
    device_defaults();
    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FFF, 30, 0);
    start_run();
    wait_idle(20000);
    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FFF, 30, 32'h3FF);
    start_run();
    wait_idle(20000);
    final_checks();
    report_run("MAX_OUTSTANDING limits");

    // Every ID once as a read whose data arrive. The data of all 256 take
    // longer than two time-out passes at the reset value, so the time-out
    // is lengthened.
    watchdog_cycles = cycle + 90000;
    device_defaults();
    reg_write(REG_TIMEOUT, 32'h3FF);
    hold_reads(NUM_IDS, 32'h0000_2070);
    hold_cq        = 1'b0;
    hold_read_data = 1'b0;
    wait_idle(80000);
    final_checks();
    report_run("reads on every ID");

    // Every ID once as a write. Reads, whose data wait, take the IDs below
    // a block of 32, and 32 writes take the block and fill the tracker. The
    // writes are fetched and completed before the reads' data are sent.
    // The time-out is shortened here, long before the next reads complete,
    // so that its scan already runs at the new rate.
    watchdog_cycles = cycle + 80000;
    reg_write(REG_TIMEOUT, 32'h0);
    for (int block = 0; block < NUM_IDS / TRACKER_ENTRIES; block++) begin
      device_defaults();
      read_cq_early_pct = 0;
      if (block > 0) begin
        hold_reads(block * TRACKER_ENTRIES, 32'h0);
      end
      hold_cq        = 1'b0;
      hold_read_data = 1'b1;
      configure(writes_seed(random_word()), 32'h0000_FF00, 32'h0, 32'h1FFF, TRACKER_ENTRIES, 256);
      start_run();
      while (sq_transfers < TRACKER_ENTRIES || live_ids > block * TRACKER_ENTRIES) begin
        @(negedge clk);
      end
      for (int i = block * TRACKER_ENTRIES; i < (block + 1) * TRACKER_ENTRIES; i++) begin
        if (cmd_op[i] != OP_WRITE) begin
          fail($sformatf("ID %0d not taken by a write", i));
        end
      end
      hold_read_data = 1'b0;
      wait_idle(20000);
    end
    final_checks();
    report_run("writes on every ID");

    // Every ID once as a read whose data never arrive, so that each one is
    // timed out: first all with good status, then all with bad status. The
    // CQ entries come in one burst, followed by one for an unknown ID with
    // the opposite status, so that each time-out must use its own read's
    // status. The log overflows, and its dropped count must account for
    // every expected record that it does not hold.
    for (int bad = 0; bad < 2; bad++) begin
      watchdog_cycles = cycle + 20000;
      device_defaults();
      drop_reads     = NUM_IDS;
      bad_status_pct = 100 * bad;
      hold_reads(NUM_IDS, 32'h0000_0030);
      hold_cq    = 1'b0;
      burst_edge = cycle;
      while (cq_pool.size() > 0 || cq_busy) begin
        @(negedge clk);
      end
      cq_inject.push_back({16'(random_range(NUM_IDS, 65535)), 15'(1 - bad), 1'b0, 32'(cycle)});

      // no read may be timed out before two passes
      while (cycle < burst_edge + 2 * timeout_pass() - 48) begin
        @(negedge clk);
      end
      reg_expect(REG_ERRLOG_LEVEL, (bad != 0) ? {16'(NUM_IDS - 15), 16'd16} : 32'd1, 32'hFFFF_001F,
                 "error log before any read can be timed out");

      if (bad == 0) begin
        wait_cycles(3 * timeout_pass() + 64);
        reg_expect(REG_OUTSTANDING, 32'h0, 32'h1FF, "reads still outstanding three passes after their CQ entries");
      end
      wait_idle(4000);
      account_log();
      final_checks();
      report_run(bad != 0 ? "time-out on every ID, bad status" : "time-out on every ID, good status");
    end
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    // Every ID once as a read that is outstanding while the version counter
    // enters the next quarter, so that each read must return its own
    // quarter: first reads on IDs 0 to 223 with deallocates on the others,
    // then reads on IDs 192 to 255 with deallocates on the others.
    watchdog_cycles = cycle + 80000;
    device_defaults();
    read_cq_early_pct = 0;
    hold_reads(NUM_IDS - TRACKER_ENTRIES, 32'h0);
    cross_quarter();
    hold_read_data = 1'b0;
    wait_idle(20000);
    hold_reads(NUM_IDS - 2 * TRACKER_ENTRIES, 32'h0);
    hold_reads(2 * TRACKER_ENTRIES, 32'h0);
    for (int i = read_queue.size() - 1; i >= 0; i--) begin
      if (read_queue[i] >= NUM_IDS - 2 * TRACKER_ENTRIES) begin
        parked.push_back(read_queue[i]);
        read_queue.delete(i);
      end
    end
    hold_cq        = 1'b0;
    hold_read_data = 1'b0;
    while (live_ids > 2 * TRACKER_ENTRIES) begin
      @(negedge clk);
    end
    cross_quarter();
    read_queue = parked;
    wait_idle(20000);
    final_checks();
    report_run("reads across a quarter on every ID");

    // Deallocates, with a read now and then, take the version counter twice
    // around the version space and stop 32 short of its top, so that a read
    // quarter left counted by any ID or in any quarter stops them.
    watchdog_cycles = cycle + 120000;
    device_defaults();
    exec_delay_max       = 2;
    dealloc_cq_delay_min = 2;
    dealloc_cq_delay_max = 10;
    read_cq_delay_min    = 2;
    read_cq_delay_max    = 10;
    seed  = random_word();
    count = draws_for_versions(seed, 32'h0000_0404, 32'h0, 32'h1FFF,
                               2 * VERSIONS + (2 * VERSIONS - 32 - version_counter) % VERSIONS);
    configure(seed, 32'h0000_0404, 32'h0, 32'h1FFF, count, 256);
    start_run();
    while (peak_count < count) begin
      wait_cycles(100);
    end
    wait_idle(4000);
    final_checks();
    report_run("version space twice after reads on every ID");

    // Writes read back with corrupted data at the top of the version space,
    // so that mismatch records carry versions with bits 5 to 13 set.
    watchdog_cycles = cycle + 40000;
    device_defaults();
    corrupt_pct = 50;
    configure(random_word(), 32'h0000_FFC0, 32'h0000_0030, 32'h3F, 120, 256);
    start_run();
    start_polling();
    wait_idle(20000);
    stop_polling();
    final_checks();
    report_run("mismatches at high versions");
  endtask

  // Draws from a seed until the writes and deallocates among them number
  // the given versions.
  function automatic int draws_for_versions(input logic [31:0] seed, input logic [31:0] mix,
                                            input logic [31:0] length, input logic [31:0] window,
                                            input int versions);
    logic [31:0] state;
    int          draws;
    int          taken;
    state = (seed == 0) ? 32'd1 : seed;
    draws = 0;
    taken = 0;
    while (taken < versions) begin
      state = xorshift32(state);
      if (int'(draw_command(state, mix, length, window).op) != OP_READ) begin
        taken++;
      end
      draws++;
    end
    return draws;
  endfunction

  // Reads only, on the lowest free IDs, held by the device once executed.
  task automatic hold_reads(input int count, input logic [31:0] length);
    logic [31:0] seed;
    int          waited;
    int          base;
    base           = live_ids;
    hold_cq        = 1'b1;
    hold_read_data = 1'b1;
    seed = steady_seed(random_word(), 32'h0000_FFFF, length, 32'h1FFF, count, 0, 0);
    configure(seed, 32'h0000_FFFF, length, 32'h1FFF, count, 256);
    start_run();
    waited = 0;
    while ((live_ids < base + count || exec_queue.size() > 0) && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    if (live_ids != base + count) begin
      fail($sformatf("only %0d of %0d reads outstanding", live_ids - base, count));
    end
    for (int i = base; i < base + count; i++) begin
      if (cmd_op[i] != OP_READ) begin
        fail($sformatf("ID %0d taken by a write or deallocate in a run of reads", i));
      end
    end
  endtask

  // Deallocates move the version counter into the next quarter, while the
  // reads that the device holds stay outstanding.
  task automatic cross_quarter();
    int versions;
    versions = QUARTER - version_counter % QUARTER + 4;
    hold_cq  = 1'b0;
    configure(random_word(), 32'h0, 32'h0, 32'h1FFF, versions, 256);
    start_run();
    while (peak_count < versions || pending_writes.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // A seed whose first draws are writes of one LBA that overlap nothing,
  // as many as the tracker holds.
  function automatic logic [31:0] writes_seed(input logic [31:0] first);
    logic [31:0] seed;
    logic [31:0] state;
    bit          all_writes;
    seed = first;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      seed  = steady_seed(seed, 32'h0000_FF00, 32'h0, 32'h1FFF, TRACKER_ENTRIES, TRACKER_ENTRIES, 0);
      state = (seed == 0) ? 32'd1 : seed;
      all_writes = 1'b1;
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        state = xorshift32(state);
        if (int'(draw_command(state, 32'h0000_FF00, 32'h0, 32'h1FFF).op) != OP_WRITE) begin
          all_writes = 1'b0;
        end
      end
      if (all_writes) begin
        return seed;
      end
      seed++;
    end
    return seed;
  endfunction

  function automatic bit is_queued_for_exec(input int cid);
    foreach (exec_queue[i]) begin
      if (int'(exec_queue[i].cid) == cid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic remove_completion(input int cid);
    for (int i = cq_pool.size() - 1; i >= 0; i--) begin
      if (int'(cq_pool[i].cid) == cid) begin
        cq_pool.delete(i);
      end
    end
    dev_cq_after[cid] = 1'b0;
  endtask

  task automatic wait_cq_injected();
    while (cq_inject.size() > 0 || cq_busy) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  // RACED READS AND THE VERSION QUARTERS
  task automatic test_raced();
    logic [31:0] seed;
    int          read_cid;
    int          boundary;
    int          waited;
    int          stalled_at;
    watchdog_cycles = cycle + 90000;

    // reads overtaken by later writes in a small window
    device_defaults();
    exec_delay_max       = 400;
    exec_spread          = 16;
    read_cq_early_pct    = 50;
    read_cq_delay_min    = 10;
    read_cq_delay_max    = 100;
    write_cq_delay_min   = 10;
    write_cq_delay_max   = 80;
    dealloc_cq_delay_min = 10;
    dealloc_cq_delay_max = 80;
    rd_gap_pct           = 10;
    sq_ready_pct         = 85;
    wd_ready_pct         = 90;
    configure(random_word(), 32'h0000_D080, 32'h0000_0030, 32'h3F, 600, 64);
    start_run();
    start_polling();
    wait_idle(40000);
    stop_polling();
    final_checks();
    if (exp_low[CNT_LBAS_RACED] == 0) begin
      fail("no read LBA was certainly raced");
    end
    report_run("raced reads");

    // One read is held while deallocates move the version counter around
    // the version space; writes must stall before the counter enters the
    // read's quarter again.
    device_defaults();
    exec_delay_max       = 2;
    dealloc_cq_delay_min = 2;
    dealloc_cq_delay_max = 10;
    read_cq_early_pct    = 0;
    read_cq_delay_min    = 2;
    read_cq_delay_max    = 10;
    park_next_read       = 1'b1;
    configure(random_word(), 32'h0000_0101, 32'h0, 32'h3FF, 0, 256);
    start_run();
    waited = 0;
    while (parked_read < 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (parked_read < 0) begin
      fail("no read drawn to hold");
      return;
    end
    read_cid = parked_read;
    boundary = cmd_taken_at[read_cid] - cmd_taken_at[read_cid] % QUARTER + VERSIONS;
    note($sformatf("read ID %0d holds version %0d; writes must stall at %0d versions taken",
                   read_cid, cmd_version[read_cid], boundary - 1));
    // Completions stop just before the boundary, so that the last
    // deallocates issue in consecutive cycles without table contention.
    waited = 0;
    while (versions_taken < boundary - 1 && waited < 60000) begin
      if (versions_taken >= boundary - 12) begin
        hold_cq = 1'b1;
      end
      @(negedge clk);
      waited++;
    end
    if (versions_taken != boundary - 1) begin
      fail($sformatf("the version counter stopped at %0d versions taken, short of %0d", versions_taken, boundary - 1));
    end
    stalled_at = cycle;
    wait_cycles(400);
    if (versions_taken != boundary - 1) begin
      fail("a write passed the quarter of an outstanding read");
    end
    note($sformatf("writes stalled at version %0d for %0d cycles", version_counter, cycle - stalled_at));

    hold_cq = 1'b0;
    dev_read_todo[read_cid]  = lba_mask(cmd_length[read_cid]);
    dev_reads_left[read_cid] = cmd_length[read_cid];
    dev_cq_after[read_cid]   = 1'b1;
    read_queue.push_back(read_cid);
    parked_read = -1;
    waited = 0;
    while (versions_taken < boundary && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (versions_taken < boundary) begin
      fail("writes did not resume once the held read completed");
    end
    note($sformatf("writes resumed %0d cycles after the held read was released", waited));
    stop_run();
    wait_idle(20000);
    final_checks();
    report_run("version quarters");

    // Reads of 16 LBAs cover every 16-LBA block of the first 256 LBAs and
    // wait for their data. Then 32 deallocates of one LBA each, none over
    // another, take every tracker entry and wait for their completions, so
    // that each read LBA under one of them is raced through its tracker
    // entry alone.
    watchdog_cycles = cycle + 60000;
    device_defaults();
    read_cq_early_pct = 0;
    hold_cq           = 1'b1;
    hold_read_data    = 1'b1;
    configure(covering_reads_seed(random_word(), 48), 32'h0000_FFFF, 32'h0000_FF0F, 32'hF0, 48, 256);
    start_run();
    while (live_ids < 48 || exec_queue.size() > 0) begin
      @(negedge clk);
    end
    configure(steady_seed(random_word(), 32'h0, 32'h0, 32'hFF, TRACKER_ENTRIES, TRACKER_ENTRIES, 0),
              32'h0, 32'h0, 32'hFF, TRACKER_ENTRIES, 256);
    start_run();
    while (sq_transfers < TRACKER_ENTRIES || exec_queue.size() > 0) begin
      @(negedge clk);
    end
    hold_read_data = 1'b0;
    while (read_queue.size() > 0 || rd_active) begin
      @(negedge clk);
    end
    hold_cq = 1'b0;
    wait_idle(20000);
    final_checks();
    report_run("raced through every tracker entry");

    // LAPPED VERSION
    // A write of LBA 8, then deallocates of one LBA at multiples of 16 until
    // the counter has gone once around, so that a read of LBA 8 stores the
    // write's own version. One write elsewhere issues while the read's data
    // wait, and the data are then wrong. The LBA counts as raced, and no
    // error is logged.
    watchdog_cycles = cycle + 80000;
    device_defaults();
    seed_wants = '{'{OP_WRITE, 8, 1}};
    matching_seed(32'h0000_FF00, 32'h0, 32'h8, seed);
    configure(seed, 32'h0000_FF00, 32'h0, 32'h8, 1, 256);
    start_run();
    wait_idle(4000);
    exec_delay_max       = 2;
    dealloc_cq_delay_min = 2;
    dealloc_cq_delay_max = 10;
    configure(random_word(), 32'h0, 32'h0, 32'h1FF0, VERSIONS - 1, 256);
    start_run();
    while (peak_count < VERSIONS - 1) begin
      wait_cycles(100);
    end
    wait_idle(4000);
    device_defaults();
    hold_read_data = 1'b1;
    corrupt_pct    = 100;
    seed_wants = '{'{OP_READ, 8, 1}};
    matching_seed(32'h0000_FFFF, 32'h0, 32'h8, seed);
    configure(seed, 32'h0000_FFFF, 32'h0, 32'h8, 1, 256);
    start_run();
    while (read_queue.size() == 0) begin
      @(negedge clk);
    end
    seed_wants = '{'{OP_WRITE, -1, 1}};
    matching_seed(32'h0000_FF00, 32'h0, 32'h1FF0, seed);
    configure(seed, 32'h0000_FF00, 32'h0, 32'h1FF0, 1, 256);
    start_run();
    while (sq_transfers == 0) begin
      @(negedge clk);
    end
    hold_read_data = 1'b0;
    wait_idle(4000);
    final_checks();
    report_run("lapped version");
  endtask

  // A seed whose first draws are reads of 16 LBAs that together cover
  // every 16-LBA block of the first 256 LBAs.
  function automatic logic [31:0] covering_reads_seed(input logic [31:0] first, input int count);
    logic [31:0] seed;
    logic [31:0] state;
    logic [15:0] covered;
    bit          all_reads;
    draw_t       cmd;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      seed      = first + 32'(attempt);
      state     = (seed == 0) ? 32'd1 : seed;
      covered   = '0;
      all_reads = 1'b1;
      for (int i = 0; i < count; i++) begin
        state = xorshift32(state);
        cmd   = draw_command(state, 32'h0000_FFFF, 32'h0000_FF0F, 32'hF0);
        if (int'(cmd.op) != OP_READ) begin
          all_reads = 1'b0;
        end
        covered[int'(cmd.offset) / 16] = 1'b1;
      end
      if (all_reads && covered == '1) begin
        return seed;
      end
    end
    return first;
  endfunction

  // INJECTED ERRORS
  bit inject_on;

  localparam int FETCH_NEVER_ISSUED = 0;
  localparam int FETCH_NEXT_CYCLE   = 1;
  localparam int FETCH_SAME_CYCLE   = 2;

  function automatic int pick_unexecuted(input int op, input int margin);
    int found;
    found = -1;
    foreach (exec_queue[i]) begin
      if (found < 0 && int'(exec_queue[i].due) > cycle + margin && cmd_op[exec_queue[i].cid] == op &&
          id_state[exec_queue[i].cid] == ID_PENDING) begin
        found = int'(exec_queue[i].cid);
      end
    end
    return found;
  endfunction

  task automatic inject_errors();
    int cid;
    int offset;
    while (inject_on) begin
      wait_cycles(random_range(120, 240));
      case (random_below(6))
        0: begin
          cq_inject.push_back({16'(random_range(256, 65535)), 15'(random_below(32768)), 1'b0, 32'(cycle)});
        end
        1: begin
          cid = pick_unexecuted(OP_WRITE, 100);
          if (cid >= 0 && cmd_length[cid] < MAX_LBAS) begin
            fetch_inject.push_back({8'(cid), 4'(random_range(cmd_length[cid], MAX_LBAS - 1))});
          end
        end
        2: begin
          cid = pick_unexecuted(OP_READ, 100);
          if (cid >= 0) begin
            fetch_inject.push_back({8'(cid), 4'(random_below(MAX_LBAS))});
          end
        end
        3: begin
          cid = pick_unexecuted(OP_WRITE, 100);
          if (cid >= 0) begin
            read_inject.push_back({13'(cmd_offset[cid]), 8'(cid), 1'b1});
          end
        end
        4: begin
          cid = pick_unexecuted(OP_READ, 100);
          if (cid >= 0) begin
            offset = cmd_offset[cid] + cmd_length[cid];
            if (offset >= WINDOW_LBAS) begin
              offset = cmd_offset[cid] - 1;
            end
            read_inject.push_back({13'(offset), 8'(cid), 1'b1});
          end
        end
        default: begin
          drop_reads++;
        end
      endcase
    end
  endtask

  task automatic test_errors();
    logic [31:0] seed;
    int          read_cid;
    watchdog_cycles = cycle + 90000;
    device_defaults();
    exec_delay_max     = 200;
    exec_spread        = 16;
    read_cq_early_pct  = 0;
    write_cq_delay_min = 10;
    write_cq_delay_max = 100;
    bad_status_pct     = 4;
    corrupt_pct        = 6;
    duplicate_pct      = 2;
    rd_gap_pct         = 5;
    wd_ready_pct       = 90;
    sq_ready_pct       = 90;
    reg_write(REG_TIMEOUT, 32'h0);
    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FF, 1200, 32);
    start_run();
    start_polling();
    inject_on = 1'b1;
    fork
      inject_errors();
    join_none
    while (peak_count < 1200) begin
      wait_cycles(100);
    end
    inject_on = 1'b0;
    wait_idle(40000);
    stop_polling();
    final_checks();
    report_run("injected errors");

    // Data that arrive after the read's time-out are unexpected. One read
    // runs alone, so that its ID cannot be reused meanwhile.
    device_defaults();
    drop_reads = 1;
    seed = random_word();
    while (int'(draw_command(xorshift32(seed == 0 ? 32'd1 : seed), 32'h0000_FFFF, 32'h0000_0030, 32'h1FFF).op) != OP_READ) begin
      seed++;
    end
    configure(seed, 32'h0000_FFFF, 32'h0000_0030, 32'h1FFF, 1, 256);
    start_run();
    while (live_reads.size() == 0) begin
      @(negedge clk);
    end
    read_cid = live_reads[0];
    wait_idle(4000);
    for (int lba = 0; lba < cmd_length[read_cid]; lba++) begin
      read_inject.push_back({13'(cmd_offset[read_cid] + lba), 8'(read_cid), 1'b1});
    end
    wait_idle(4000);
    final_checks();
    report_run("data after the time-out");

    // A fetch for an ID never issued, one in the cycle after its write's CQ
    // entry, and one in the same cycle, which is judged before the entry.
    fetch_against_completion(FETCH_NEVER_ISSUED);
    fetch_against_completion(FETCH_NEXT_CYCLE);
    fetch_against_completion(FETCH_SAME_CYCLE);
    final_checks();
    report_run("fetch against completion");

    // An LBA of read data for no read, then a CQ entry with an unknown ID
    // and a fetch for a free ID k cycles later. Over the whole LBA, the
    // read data's record meets each of the others in one cycle, while the
    // log already holds from 0 to 16 records.
    device_defaults();
    for (int k = 0; k < 48; k++) begin
      inject_unknown(NUM_IDS, k % 17);
      wait_cq_injected();
      wait_cycles(8);
      read_inject.push_back({13'(random_below(WINDOW_LBAS)), 8'(random_below(NUM_IDS)), 1'b1});
      wait_cycles(k);
      cq_inject.push_back({16'(random_range(NUM_IDS, 65535)), 15'(random_below(32768)), 1'b0, 32'(cycle)});
      fetch_inject.push_back({8'(random_below(NUM_IDS)), 4'(random_below(MAX_LBAS))});
      while (!device_idle()) begin
        @(negedge clk);
      end
      wait_cycles(16);
      account_log();
    end

    // CQ entries with unknown IDs, one a cycle, span the end of an LBA of
    // read data for no read, so that one of them meets its record whatever
    // the latency. The log first holds from 0 to 16 records, so that the
    // pair arrives at every level up to a full log.
    for (int fill = 0; fill <= 16; fill++) begin
      inject_unknown(NUM_IDS, fill);
      wait_cq_injected();
      wait_cycles(8);
      read_inject.push_back({13'(random_below(WINDOW_LBAS)), 8'(random_below(NUM_IDS)), 1'b1});
      wait_cycles(24);
      inject_unknown(2 * NUM_IDS, 17);
      while (!device_idle()) begin
        @(negedge clk);
      end
      wait_cycles(16);
      account_log();
    end
    final_checks();
    report_run("records from two ports at once");
  endtask

  // One write of two LBAs runs alone. Its first LBA is fetched, then its CQ
  // entry meets a fetch of the second.
  task automatic fetch_against_completion(input int timing);
    int write_cid;
    int waited;
    device_defaults();
    hold_fetch = 1'b1;
    hold_exec  = 1'b1;
    hold_cq    = 1'b1;
    configure(random_word(), 32'h0000_FF00, 32'h0000_0001, 32'h1FFF, 1, 256);
    start_run();
    waited = 0;
    while (pending_writes.size() == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (pending_writes.size() == 0) begin
      fail("no write issued for the fetch cases");
      return;
    end
    write_cid = pending_writes[0];
    device_forget(write_cid);
    fetch_inject.push_back({8'(write_cid), 4'd0});
    while (fetch_inject.size() > 0 || fr_busy || fetch_answers.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(4);
    while (fr_ready !== 1'b1 || cq_ready !== 1'b1) begin
      @(negedge clk);
    end
    cq_valid = 1'b1;
    cq_data  = cq_entry(16'(write_cid), 15'd0, 1'b0, 96'd0);
    cq_busy  = 1'b1;
    case (timing)
      FETCH_SAME_CYCLE: begin
        fr_valid = 1'b1;
        fr_cid   = 8'(write_cid);
        fr_idx   = 4'd1;
        fr_busy  = 1'b1;
      end
      FETCH_NEXT_CYCLE: begin
        @(negedge clk);
        while (fr_ready !== 1'b1) begin
          @(negedge clk);
        end
        fr_valid = 1'b1;
        fr_cid   = 8'(write_cid);
        fr_idx   = 4'd1;
        fr_busy  = 1'b1;
      end
      default: begin
        fetch_inject.push_back({8'(write_cid + 1), 4'd0});
      end
    endcase
    while (cq_busy || fr_busy || fetch_inject.size() > 0) begin
      @(negedge clk);
    end
    if (timing == FETCH_SAME_CYCLE && fetch_taken_edge != cq_taken_edge) begin
      fail("the fetch meant for the CQ entry's cycle was taken in another cycle");
    end
    if (timing == FETCH_NEXT_CYCLE && fetch_taken_edge != cq_taken_edge + 1) begin
      fail("the fetch meant for the cycle after the CQ entry was taken in another cycle");
    end
    wait_idle(4000);
  endtask

  // REGISTER MAP AND INTERRUPT

  task automatic check_irq(input bit expected, input string what);
    wait_cycles(8);
    if (irq !== expected) begin
      fail($sformatf("irq is %b, expected %b: %s", irq, expected, what));
    end
  endtask

  task automatic expect_response(input logic [11:0] address, input bit write, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          lost;
    if (write) begin
      axi_write(address, random_word(), 4'hF, response, lost);
    end else begin
      axi_read(address, data, response, lost);
      if (!lost && expected == RESP_SLVERR && data !== 32'd0) begin
        fail($sformatf("read of unlisted 0x%03h gave 0x%08h", address, data));
      end
    end
    if (lost || response !== expected) begin
      fail($sformatf("%s of 0x%03h answered %b, expected %b", write ? "write" : "read", address, response, expected));
    end
  endtask

  function automatic logic [31:0] merge_strobe(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        merged[8*b +: 8] = data[8*b +: 8];
      end
    end
    return merged;
  endfunction

  task automatic inject_unknown(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      cq_inject.push_back({16'(first + i), 15'(i), 1'b0, 32'(cycle)});
    end
  endtask

  task automatic test_regs();
    logic [11:0] rw_address [12];
    logic [31:0] rw_mask    [12];
    logic [11:0] unlisted   [12];
    logic [31:0] value;
    logic [31:0] written;
    logic [3:0]  strobe;
    logic [63:0] record;
    int          clear_edge;
    int          after_low;
    int          after_high;
    int          held;
    watchdog_cycles = cycle + 60000;
    device_defaults();

    // reset values
    rw_address = '{REG_SEED, REG_MIX, REG_LENGTH, REG_WINDOW, REG_LIMIT, REG_MAX_OUTSTANDING, REG_NSID,
                   REG_TIMEOUT, REG_LBA_BASE_LO, REG_LBA_BASE_HI, REG_DATA_BASE_LO, REG_DATA_BASE_HI};
    rw_mask    = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_1FFF, 32'hFFFF_FFFF, 32'h0000_01FF,
                   32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_ALL, "STATUS after reset");
    reg_expect(REG_OUTSTANDING, 32'h0, 32'h1F7F_01FF, "OUTSTANDING after reset");
    foreach (rw_address[i]) begin
      reg_expect(rw_address[i], cfg[rw_address[i] >> 2], rw_mask[i], "reset value");
    end
    reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after reset");
    reg_expect(REG_ERRLOG_LEVEL, 32'h0, 32'hFFFF_001F, "ERRLOG_LEVEL after reset");
    reg_expect(REG_ERRLOG_LO, 32'h0, '1, "ERRLOG_LO of an empty log");
    reg_expect(REG_ERRLOG_HI, 32'h0, '1, "ERRLOG_HI of an empty log");
    expect_response(REG_CONTROL, 1'b0, RESP_OKAY);
    check_counters();
    check_irq(1'b0, "after reset");

    // RW registers, whole words and byte strobes
    foreach (rw_address[i]) begin
      written = random_word();
      reg_write(rw_address[i], written);
      reg_expect(rw_address[i], written, rw_mask[i], "written value");
      for (int s = 0; s < 4; s++) begin
        value   = random_word();
        strobe  = 4'(1 << s) | 4'(random_below(16));
        written = merge_strobe(written, value, strobe);
        reg_write_strobe(rw_address[i], value, strobe);
        reg_expect(rw_address[i], written, rw_mask[i], "value after a byte write");
      end
    end
    foreach (rw_address[i]) begin
      reg_expect(rw_address[i], cfg[rw_address[i] >> 2], rw_mask[i], "value after byte writes");
    end
    reg_write_strobe(REG_SEED, 32'hFFFF_FFFF, 4'h0);
    reg_expect(REG_SEED, cfg[REG_SEED >> 2], '1, "write with no strobe");
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR | IRQ_OVERFLOW);
    reg_expect(REG_IRQ_ENABLE, IRQ_ERROR | IRQ_OVERFLOW, IRQ_ALL, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // RO registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_OUTSTANDING, 32'hFFFF_FFFF);
    reg_write(REG_ERRLOG_HI, 32'hFFFF_FFFF);
    reg_write(REG_COUNTERS, 32'h1234_5678);
    reg_write(REG_COUNTERS + 12'h040, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_ALL, "STATUS after a write");
    check_counters();

    // unlisted addresses
    unlisted = '{12'h058, 12'h07C, 12'h0C4, 12'h0C8, 12'h100, 12'h400, 12'h800, 12'hFFC,
                 12'h002, 12'h011, 12'h083, 12'h0C1};
    foreach (unlisted[i]) begin
      expect_response(unlisted[i], 1'b0, RESP_SLVERR);
      expect_response(unlisted[i], 1'b1, RESP_SLVERR);
    end

    // a write and a read at once
    written = random_word();
    branches_done = 0;
    fork
      begin
        reg_write(REG_NSID, written);
        branches_done++;
      end
      begin
        reg_expect(REG_ID, ID_VALUE, '1, "ID beside a write");
        branches_done++;
      end
    join_none
    while (branches_done != 2) begin
      @(negedge clk);
    end
    reg_expect(REG_NSID, written, '1, "NSID beside a read");

    // restore values that the generator uses
    reg_write(REG_LBA_BASE_LO, random_word());
    reg_write(REG_LBA_BASE_HI, random_word());
    reg_write(REG_DATA_BASE_LO, random_word());
    reg_write(REG_DATA_BASE_HI, random_word());
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    // a run to its limit, and the DONE interrupt
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FFF, 40, 256);
    start_run();
    wait_idle(20000);
    reg_expect(REG_STATUS, STATUS_STARTED | STATUS_IDLE | STATUS_LIMIT_DONE, STATUS_ALL, "STATUS after a limited run");
    reg_expect(REG_IRQ_STATUS, IRQ_DONE, IRQ_ALL, "IRQ_STATUS after a limited run");
    check_irq(1'b1, "DONE enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR | IRQ_OVERFLOW);
    check_irq(1'b0, "DONE masked");
    final_checks();

    // START while running is ignored, STOP ends the run
    configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h1FFF, 0, 64);
    start_run();
    wait_cycles(400);
    reg_expect(REG_STATUS, STATUS_RUNNING | STATUS_STARTED, STATUS_RUNNING | STATUS_STARTED, "STATUS while running");
    reg_write(REG_CONTROL, CTRL_START);
    wait_cycles(400);
    reg_write_strobe(REG_CONTROL, CTRL_STOP, 4'h0);
    wait_idle(20000);
    reg_expect(REG_STATUS, STATUS_STARTED | STATUS_IDLE, STATUS_ALL, "STATUS after STOP written with no byte strobe");
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after STOP");
    final_checks();

    // CLEAR_COUNTERS at rest
    reg_write(REG_CONTROL, CTRL_CLEAR_COUNTERS);
    clear_expectations();
    wait_cycles(8);
    check_counters();

    // error log overflow and its interrupts
    inject_unknown(32'h100, 20);
    wait_cq_injected();
    wait_cycles(16);
    reg_expect(REG_ERRLOG_LEVEL, 32'h0004_0010, 32'hFFFF_001F, "log level after 20 records");
    reg_expect(REG_IRQ_STATUS, IRQ_ERROR | IRQ_OVERFLOW, IRQ_ALL, "IRQ_STATUS with a full log");
    check_irq(1'b1, "ERROR and OVERFLOW enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_OVERFLOW);
    check_irq(1'b1, "OVERFLOW enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    check_irq(1'b0, "only DONE enabled");
    for (int i = 0; i < 16; i++) begin
      pop_record(record);
      if (record !== records_must[0]) begin
        fail($sformatf("record %0d of the log is %s, expected %s", i, record_text(record), record_text(records_must[0])));
      end
      void'(records_must.pop_front());
      reg_expect(REG_ERRLOG_LEVEL, 32'h0004_0000 | 32'(15 - i), 32'hFFFF_001F, "one record removed by each read of ERRLOG_HI");
    end
    records_must.delete();
    dropped_expected = 4;
    reg_expect(REG_ERRLOG_LO, 32'h0, '1, "ERRLOG_LO of an emptied log");
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, IRQ_ALL, "IRQ_STATUS with records dropped");
    reg_write(REG_CONTROL, CTRL_CLEAR_ERRORS);
    dropped_expected = 0;
    reg_expect(REG_ERRLOG_LEVEL, 32'h0, 32'hFFFF_001F, "log level after CLEAR_ERRORS");
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after CLEAR_ERRORS");

    // CLEAR_COUNTERS against a stream of counted events
    unknown_cq_edges.delete();
    inject_unknown(32'h200, 120);
    while (unknown_cq_edges.size() < 40) begin
      @(negedge clk);
    end
    reg_write(REG_CONTROL, CTRL_CLEAR_COUNTERS);
    clear_edge = axi_w_edge;
    wait_cq_injected();
    wait_cycles(16);
    after_low  = 0;
    after_high = 0;
    foreach (unknown_cq_edges[i]) begin
      if (unknown_cq_edges[i] > clear_edge + 8) begin
        after_low++;
      end
      if (unknown_cq_edges[i] > clear_edge) begin
        after_high++;
      end
    end
    clear_expectations();
    exp_low[CNT_CQ_UNKNOWN]  = after_low;
    exp_high[CNT_CQ_UNKNOWN] = after_high;
    check_counters();

    // CLEAR_ERRORS against new records
    records_must.delete();
    unknown_cq_edges.delete();
    inject_unknown(32'h300, 30);
    while (unknown_cq_edges.size() < 24) begin
      @(negedge clk);
    end
    reg_write(REG_CONTROL, CTRL_CLEAR_ERRORS);
    clear_edge = axi_w_edge;
    wait_cq_injected();
    wait_cycles(16);
    reg_read(REG_ERRLOG_LEVEL, value);
    held = int'(value[4:0]);
    after_low  = 0;
    after_high = 0;
    foreach (unknown_cq_edges[i]) begin
      if (unknown_cq_edges[i] > clear_edge + 8) begin
        after_low++;
      end
      if (unknown_cq_edges[i] >= clear_edge - 8) begin
        after_high++;
      end
    end
    if (value[31:16] != 0 || held < after_low || held > after_high) begin
      fail($sformatf("log after CLEAR_ERRORS in a stream holds %0d and dropped %0d, expected %0d to %0d held",
                     held, value[31:16], after_low, after_high));
    end
    for (int i = 0; i < held; i++) begin
      pop_record(record);
      if (record !== records_must[records_must.size() - held + i]) begin
        fail($sformatf("record %s kept after CLEAR_ERRORS is not among the newest", record_text(record)));
      end
    end
    records_must.delete();
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS at the end");
    report_run("registers");
  endtask

  // RESETS ALONE AND TOGETHER
  bit control_traffic_on;
  bit control_traffic_running;

  task automatic control_traffic();
    control_traffic_running = 1'b1;
    while (control_traffic_on) begin
      reg_expect(REG_ID, ID_VALUE, '1, "ID read beside a core reset");
      reg_expect(REG_NSID, cfg[REG_NSID >> 2], '1, "NSID read beside a core reset");
    end
    control_traffic_running = 1'b0;
  endtask

  task automatic after_core_reset_checks();
    logic [11:0] rw_address [12];
    logic [31:0] rw_mask    [12];
    rw_address = '{REG_SEED, REG_MIX, REG_LENGTH, REG_WINDOW, REG_LIMIT, REG_MAX_OUTSTANDING, REG_NSID,
                   REG_TIMEOUT, REG_LBA_BASE_LO, REG_LBA_BASE_HI, REG_DATA_BASE_LO, REG_DATA_BASE_HI};
    rw_mask    = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_1FFF, 32'hFFFF_FFFF, 32'h0000_01FF,
                   32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_ALL & ~STATUS_LIMIT_DONE, "STATUS after a core reset");
    reg_expect(REG_OUTSTANDING, 32'h0, 32'h1F7F_01FF, "OUTSTANDING after a core reset");
    reg_expect(REG_ERRLOG_LEVEL, 32'h0, 32'hFFFF_001F, "error log after a core reset");
    check_counters();
    foreach (rw_address[i]) begin
      reg_expect(rw_address[i], cfg[rw_address[i] >> 2], rw_mask[i], "register after a reset");
    end
    note($sformatf("after the reset: %0d completions and read LBAs discarded", exp_low[CNT_DISCARDED]));
  endtask

  task automatic random_bases();
    reg_write(REG_NSID, random_word());
    reg_write(REG_LBA_BASE_LO, random_word());
    reg_write(REG_LBA_BASE_HI, random_word());
    reg_write(REG_DATA_BASE_LO, random_word());
    reg_write(REG_DATA_BASE_HI, random_word());
  endtask

  task automatic wait_for_write_request();
    while (!(s_axil_awvalid || s_axil_wvalid)) begin
      @(negedge clk);
    end
  endtask

  // START that a control reset may lose
  task automatic start_run_lossy();
    logic [1:0] response;
    bit         lost;
    arm_generator();
    axi_write(REG_CONTROL, CTRL_START, 4'hF, response, lost);
    if (!lost && response !== RESP_OKAY) begin
      fail($sformatf("START answered %b", response));
    end
  endtask

  task automatic test_reset_core();
    watchdog_cycles = cycle + 70000;
    device_defaults();
    read_cq_early_pct = 40;
    random_bases();
    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
    start_run();
    control_traffic_on = 1'b1;
    fork
      control_traffic();
    join_none
    wait_cycles(1500);

    // alone in mid-traffic at its minimum length, beside AXI4-Lite reads
    pulse_core_reset(CORE_RESET_MIN);
    discard_stale(6000);
    after_core_reset_checks();

    // IDs start again from 0 after START
    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 150, 48);
    start_run();
    wait_idle(20000);
    if (first_cid != 0) begin
      fail($sformatf("first command after the core reset and START took ID %0d", first_cid));
    end
    final_checks();

    // a short pulse still clears the core, and the ports open after the
    // sweep; START while the sweep runs is ignored
    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
    start_run();
    wait_cycles(1000);
    pulse_core_reset(4);
    reg_expect(REG_STATUS, STATUS_CLEARING, STATUS_ALL & ~STATUS_LIMIT_DONE & ~STATUS_IDLE, "STATUS during the sweep");
    reg_write(REG_CONTROL, CTRL_START);
    discard_stale(6000);
    after_core_reset_checks();
    control_traffic_on = 1'b0;
    while (control_traffic_running) begin
      @(negedge clk);
    end

    // START written at each cycle around the reset
    for (int k = 0; k < 8; k++) begin
      configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h7FF, 0, 48);
      branches_done = 0;
      fork
        begin
          start_run();
          branches_done++;
        end
        begin
          wait_for_write_request();
          wait_cycles(k);
          pulse_core_reset(CORE_RESET_MIN);
          branches_done++;
        end
      join_none
      while (branches_done != 2) begin
        @(negedge clk);
      end
      discard_stale(6000);
      after_core_reset_checks();
    end

    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 100, 48);
    start_run();
    wait_idle(20000);
    final_checks();
    report_run("core reset");
  endtask

  task automatic test_reset_ctl();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    logic [31:0] status;
    bit          lost;
    int          sq_before;
    watchdog_cycles = cycle + 120000;
    device_defaults();
    random_bases();
    configure(random_word(), MIX_RESET, LENGTH_RESET, WINDOW_RESET, 0, 40);
    start_run();
    wait_cycles(1000);

    // alone in mid-traffic, with a read in flight
    sq_before = sq_transfers;
    expected  = cfg[REG_SEED >> 2];
    branches_done = 0;
    fork
      begin
        axi_read(REG_SEED, data, response, lost);
        if (!lost && (response !== RESP_OKAY || data !== expected)) begin
          fail($sformatf("read across a control reset gave 0x%08h, %b", data, response));
        end
        branches_done++;
      end
      begin
        while (!s_axil_arvalid) begin
          @(negedge clk);
        end
        pulse_ctl_reset(CTL_RESET_MIN);
        branches_done++;
      end
    join_none
    while (branches_done != 2) begin
      @(negedge clk);
    end
    reg_expect(REG_ID, ID_VALUE, '1, "ID in the first control cycle after the reset");
    reg_expect(REG_STATUS, STATUS_RUNNING | STATUS_STARTED, STATUS_RUNNING | STATUS_STARTED, "core still running after a control reset");
    stop_run();
    if (sq_transfers == sq_before) begin
      fail("no SQ entry issued across the control reset");
    end
    after_control_reset_checks();
    wait_idle(40000);
    final_checks();

    // a STOP and a read at each cycle around the reset
    for (int k = 0; k < 8; k++) begin
      configure(random_word(), MIX_RESET, LENGTH_RESET, WINDOW_RESET, 0, 40);
      start_run();
      wait_cycles(200);
      expected = cfg[REG_MAX_OUTSTANDING >> 2];
      branches_done = 0;
      fork
        begin
          logic [1:0] stop_response;
          bit         stop_lost;
          axi_write(REG_CONTROL, CTRL_STOP, 4'hF, stop_response, stop_lost);
          if (!stop_lost && stop_response !== RESP_OKAY) begin
            fail($sformatf("STOP answered %b", stop_response));
          end
          branches_done++;
        end
        begin
          logic [31:0] max_data;
          logic [1:0]  max_response;
          bit          max_lost;
          axi_read(REG_MAX_OUTSTANDING, max_data, max_response, max_lost);
          if (!max_lost && (max_response !== RESP_OKAY || max_data[8:0] !== expected[8:0])) begin
            fail($sformatf("read around a control reset gave 0x%08h, %b", max_data, max_response));
          end
          branches_done++;
        end
        begin
          wait_for_write_request();
          wait_cycles(k);
          pulse_ctl_reset(CTL_RESET_MIN);
          branches_done++;
        end
      join_none
      while (branches_done != 3) begin
        @(negedge clk);
      end
      wait_ctl_open();
      reg_read(REG_STATUS, status);
      stop_run();
      after_control_reset_checks();
      note($sformatf("STOP at %0d cycles from the control reset %s", k, (status & STATUS_RUNNING) != 0 ? "was lost" : "was taken"));
      wait_idle(40000);
    end
    final_checks();
    report_run("control reset");
  endtask

  task automatic after_control_reset_checks();
    reg_expect(REG_SEED, SEED_RESET, '1, "SEED after a control reset");
    reg_expect(REG_MIX, MIX_RESET, 32'hFFFF, "MIX after a control reset");
    reg_expect(REG_LIMIT, 32'h0, '1, "LIMIT after a control reset");
    reg_expect(REG_MAX_OUTSTANDING, MAX_OUTSTANDING_RESET, 32'h1FF, "MAX_OUTSTANDING after a control reset");
    reg_expect(REG_NSID, NSID_RESET, '1, "NSID after a control reset");
    reg_expect(REG_LBA_BASE_LO, 32'h0, '1, "LBA_BASE_LO after a control reset");
    reg_expect(REG_DATA_BASE_HI, 32'h0, '1, "DATA_BASE_HI after a control reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after a control reset");
  endtask

  task automatic test_reset_both();
    int restarts;
    watchdog_cycles = cycle + 80000;
    device_defaults();
    random_bases();
    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
    start_run();
    wait_cycles(1200);

    // together in mid-traffic at the minimum length
    restarts = phase_restarts;
    pulse_joint_reset(CORE_RESET_MIN);
    wait_ctl_open();
    reg_expect(REG_ID, ID_VALUE, '1, "ID in the first control cycle after a joint reset");
    if (phase_restarts != restarts + 1) begin
      fail("the joint reset did not restart the control clock phase");
    end
    discard_stale(6000);
    after_core_reset_checks();
    after_control_reset_checks();
    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 120, 48);
    start_run();
    wait_idle(20000);
    final_checks();

    // a control reset inside a core reset
    random_bases();
    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
    start_run();
    wait_cycles(800);
    branches_done = 0;
    fork
      begin
        pulse_core_reset(CORE_RESET_MIN);
        branches_done++;
      end
      begin
        wait_cycles(100);
        pulse_ctl_reset(CTL_RESET_MIN);
        branches_done++;
      end
    join_none
    while (branches_done != 2) begin
      @(negedge clk);
    end
    discard_stale(6000);
    after_core_reset_checks();

    // a control reset that outlasts the core reset
    random_bases();
    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 0, 48);
    start_run();
    wait_cycles(800);
    branches_done = 0;
    fork
      begin
        pulse_core_reset(CORE_RESET_MIN);
        branches_done++;
      end
      begin
        wait_cycles(250);
        pulse_ctl_reset(40);
        branches_done++;
      end
    join_none
    while (branches_done != 2) begin
      @(negedge clk);
    end
    discard_stale(6000);
    after_core_reset_checks();

    // each alone at its minimum length, one after the other; the control
    // reset alone leaves the generator running, so it draws with the reset
    // values throughout
    random_bases();
    configure(random_word(), MIX_RESET, LENGTH_RESET, WINDOW_RESET, 0, 48);
    start_run();
    wait_cycles(800);
    restarts = phase_restarts;
    pulse_ctl_reset(CTL_RESET_MIN);
    wait_cycles(60);
    pulse_core_reset(CORE_RESET_MIN);
    discard_stale(6000);
    after_core_reset_checks();
    if (phase_restarts != restarts) begin
      fail("separate resets restarted the control clock phase");
    end

    // START at each cycle around a joint reset
    for (int k = 0; k < 8; k++) begin
      configure(random_word(), MIX_RESET, 32'h0000_0030, 32'h7FF, 0, 48);
      branches_done = 0;
      fork
        begin
          start_run_lossy();
          branches_done++;
        end
        begin
          wait_for_write_request();
          wait_cycles(k);
          pulse_joint_reset(CORE_RESET_MIN);
          branches_done++;
        end
      join_none
      while (branches_done != 2) begin
        @(negedge clk);
      end
      discard_stale(6000);
      after_core_reset_checks();
    end

    configure(random_word(), MIX_RESET, 32'h0000_0070, 32'h7FF, 100, 48);
    start_run();
    wait_idle(20000);
    final_checks();
    report_run("joint resets");
  endtask

  // ORDERING CASES
  // Writes and deallocates of one or two LBAs at offsets 0 to 3 and 32 to 35
  // share shadow words 0 and 8, both in bank 0. Held completions are sent in
  // groups of two to four, one to three cycles apart.
  task automatic burst_completions(input int count);
    int group;
    int due;
    int waited;
    while (!(peak_count >= count && live_ids == 0)) begin
      group  = random_range(2, 4);
      waited = 0;
      while (cq_pool.size() < group && waited < 80) begin
        @(negedge clk);
        waited++;
      end
      due = cycle + 1;
      for (int i = 0; i < group && cq_pool.size() > 0; i++) begin
        cq_inject.push_back({cq_pool[0].cid, cq_pool[0].status, 1'b0, 32'(due)});
        void'(cq_pool.pop_front());
        due += random_range(1, 3);
      end
      wait_cq_injected();
    end
  endtask

  task automatic test_ordering();
    logic [31:0] seed;
    int          write_cid;
    int          freed;
    int          reuse_min;
    watchdog_cycles = cycle + 60000;
    device_defaults();
    hold_cq        = 1'b1;
    exec_delay_max = 6;

    // writes and deallocates only
    configure(random_word(), 32'h0000_D000, 32'h0000_0010, 32'h23, 400, 256);
    start_run();
    burst_completions(400);
    wait_idle(4000);
    final_checks();
    report_run("completions on one word");

    // read back: nothing is outstanding, so every LBA is compared
    hold_cq = 1'b0;
    configure(random_word(), 32'h0000_FFFF, 32'h0000_0010, 32'h23, 100, 256);
    start_run();
    wait_idle(10000);
    final_checks();
    report_run("read back");

    // reads among writes, completions in groups
    hold_cq           = 1'b1;
    read_cq_early_pct = 50;
    sq_ready_pct      = 85;
    wd_ready_pct      = 85;
    rd_gap_pct        = 10;
    configure(random_word(), MIX_RESET, 32'h0000_0010, 32'h23, 500, 256);
    start_run();
    burst_completions(500);
    wait_idle(4000);
    final_checks();
    report_run("reads among completions");

    // READ ID FREE TIMING
    // A read of one LBA completes from 11 cycles before its data end to 14
    // after, every second one with a bad status. The next read waits for
    // that ID under MAX_OUTSTANDING of one, so it must not be presented
    // before both the CQ entry and the last LBA of the first have been
    // taken, and a status record must still carry the first read's own
    // offset and version.
    watchdog_cycles = cycle + 30000;
    device_defaults();
    exec_delay_max    = 0;
    read_cq_early_pct = 100;
    start_polling();
    reuse_min = -1;
    for (int delay = 20; delay < 46; delay++) begin
      read_cq_delay_min = delay;
      read_cq_delay_max = delay;
      bad_status_pct    = 100 * (delay % 2);
      configure(steady_seed(random_word(), 32'h0000_FFFF, 32'h0, 32'h1FFF, 2, 0, 0),
                32'h0000_FFFF, 32'h0, 32'h1FFF, 2, 1);
      presented.delete();
      log_presented = 1'b1;
      start_run();
      while (presented.size() < 2) begin
        @(negedge clk);
      end
      log_presented = 1'b0;
      freed = cmd_cq_edge[presented[0].cid];
      if (cmd_done_edge[presented[0].cid] > freed) begin
        freed = cmd_done_edge[presented[0].cid];
      end
      if (presented[1].at_edge <= freed) begin
        fail($sformatf("read presented at %0d under MAX_OUTSTANDING of one, while ID %0d was freed no earlier than %0d",
                       presented[1].at_edge, presented[0].cid, freed));
      end
      if (reuse_min < 0 || presented[1].at_edge - freed < reuse_min) begin
        reuse_min = presented[1].at_edge - freed;
      end
      wait_idle(4000);
    end
    note($sformatf("read ID free timing: next read presented %0d edges at the earliest after the later of its CQ entry and last LBA",
                   reuse_min));
    stop_polling();
    final_checks();
    report_run("read completion against its last LBA");

    // Writes and deallocates over every bank and row, then reads with
    // nothing outstanding, so that every LBA is judged exactly.
    watchdog_cycles = cycle + 60000;
    device_defaults();
    configure(random_word(), 32'h0000_6000, 32'h0000_00F0, 32'h1FF, 100, 256);
    start_run();
    wait_idle(40000);
    configure(steady_seed(random_word(), 32'h0000_FFFF, 32'h0000_00F0, 32'h1FF, 60, 0, 0),
              32'h0000_FFFF, 32'h0000_00F0, 32'h1FF, 60, 256);
    start_run();
    wait_idle(40000);
    final_checks();
    report_run("read back over every bank and row");

    // RMW TWO APART
    // Writes of LBAs 100 and 101, in one shadow word, complete two cycles
    // and then one cycle apart. Reads of both then pass with the right data
    // and are flagged on each LBA with wrong data.
    watchdog_cycles = cycle + 30000;
    for (int gap = 2; gap >= 1; gap--) begin
      device_defaults();
      hold_cq    = 1'b1;
      seed_wants = '{'{OP_WRITE, 100, 1}, '{OP_WRITE, 101, 1}};
      matching_seed(32'h0000_FF00, 32'h0, 32'h65, seed);
      configure(seed, 32'h0000_FF00, 32'h0, 32'h65, 2, 256);
      start_run();
      while (cq_pool.size() < 2) begin
        @(negedge clk);
      end
      send_completion(pending_at(100), cycle + 2);
      send_completion(pending_at(101), cycle + 2 + gap);
      hold_cq = 1'b0;
      wait_idle(4000);
    end
    for (int wrong = 0; wrong < 2; wrong++) begin
      device_defaults();
      corrupt_pct = 100 * wrong;
      seed_wants  = '{'{OP_READ, 100, 2}};
      matching_seed(32'h0000_FFFF, 32'h1, 32'h65, seed);
      configure(seed, 32'h0000_FFFF, 32'h1, 32'h65, 1, 256);
      start_run();
      wait_idle(4000);
    end
    final_checks();
    report_run("completions two and one cycle apart on one word");

    // BANK CONFLICT, OTHER WORD
    // Writes of LBAs 0, 32 and 64 (words 0, 8 and 16, all in bank 0)
    // complete at t, t + 2 and t + 3, LBA 32 first. The CQ port stays open,
    // and reads of all three pass.
    device_defaults();
    hold_cq    = 1'b1;
    seed_wants = '{'{OP_WRITE, 0, 1}, '{OP_WRITE, 32, 1}, '{OP_WRITE, 64, 1}};
    matching_seed(32'h0000_FF00, 32'h0, 32'h60, seed);
    configure(seed, 32'h0000_FF00, 32'h0, 32'h60, 3, 256);
    start_run();
    while (cq_pool.size() < 3) begin
      @(negedge clk);
    end
    send_completion(pending_at(32), cycle + 2);
    send_completion(pending_at(0), cycle + 4);
    send_completion(pending_at(64), cycle + 5);
    hold_cq = 1'b0;
    wait_idle(4000);
    seed_wants = '{'{OP_READ, 0, 1}, '{OP_READ, 32, 1}, '{OP_READ, 64, 1}};
    matching_seed(32'h0000_FFFF, 32'h0, 32'h60, seed);
    configure(seed, 32'h0000_FFFF, 32'h0, 32'h60, 3, 256);
    start_run();
    wait_idle(4000);
    final_checks();
    report_run("completions on two words of one bank");

    // ENTRY REUSE
    // 32 deallocates at multiples of 16, held by the device, fill the
    // tracker. Write X and then command Y, both at LBA 8, wait behind them.
    // One deallocate completes and X takes its entry. Y must then wait for
    // X's own completion.
    device_defaults();
    hold_cq = 1'b1;
    configure(steady_seed(random_word(), 32'h0, 32'h0000_0030, 32'h1FF0, TRACKER_ENTRIES, TRACKER_ENTRIES, 0),
              32'h0, 32'h0000_0030, 32'h1FF0, TRACKER_ENTRIES, 256);
    start_run();
    while (cq_pool.size() < TRACKER_ENTRIES) begin
      @(negedge clk);
    end
    seed_wants = '{'{OP_WRITE, 8, 1}, '{-1, 8, 1}};
    matching_seed(MIX_RESET, 32'h0, 32'h8, seed);
    configure(seed, MIX_RESET, 32'h0, 32'h8, 2, 256);
    start_run();
    wait_cycles(100);
    send_completion(pending_writes[0], cycle + 1);
    wait_cycles(300);
    hold_cq = 1'b0;
    wait_idle(4000);
    final_checks();
    report_run("tracker entry taken again at once");

    // COUNTER AND RACE
    // Read R of LBA 40, then write W of LBA 40. The device reads before it
    // writes, and R's data, the old content, arrive once W has completed.
    // Then R's data arrive around W's issue, which 0 to 10 other commands
    // drawn between them move. The LBA is raced, with no data error.
    device_defaults();
    hold_read_data = 1'b1;
    seed_wants = '{'{OP_READ, 40, 1}, '{OP_WRITE, 40, 1}};
    matching_seed(MIX_RESET, 32'h0, 32'h28, seed);
    configure(seed, MIX_RESET, 32'h0, 32'h28, 2, 256);
    start_run();
    while (sq_transfers < 2 || pending_writes.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(16);
    hold_read_data = 1'b0;
    wait_idle(4000);
    for (int between = 0; between <= 10; between++) begin
      device_defaults();
      exec_delay_max = 0;
      seed_wants = '{'{OP_READ, 40, 1}};
      repeat (between) begin
        seed_wants.push_back('{-1, -1, 1});
      end
      seed_wants.push_back('{OP_WRITE, 40, 1});
      matching_seed(MIX_RESET, 32'h0, 32'h28, seed);
      configure(seed, MIX_RESET, 32'h0, 32'h28, between + 2, 256);
      start_run();
      wait_idle(4000);
    end
    final_checks();
    report_run("read raced by a later write");

    // REPEATED CQ ENTRY
    // A write completes, and its CQ entry comes again before its ID is
    // issued again, beside one for an ID that is not in use. Both are logged
    // and dropped, and a read of the write's LBAs then passes.
    device_defaults();
    seed_wants = '{'{OP_WRITE, 0, 4}};
    matching_seed(MIX_RESET, 32'h3, 32'h0, seed);
    configure(seed, MIX_RESET, 32'h3, 32'h0, 1, 256);
    start_run();
    while (sq_transfers == 0) begin
      @(negedge clk);
    end
    write_cid = sq_cur_cid;
    wait_idle(4000);
    cq_inject.push_back({16'(write_cid), 15'd0, 1'b0, 32'(cycle)});
    cq_inject.push_back({16'(write_cid ^ 8'h80), 15'd0, 1'b0, 32'(cycle)});
    wait_cq_injected();
    seed_wants = '{'{OP_READ, 0, 4}};
    matching_seed(32'h0000_FFFF, 32'h3, 32'h0, seed);
    configure(seed, 32'h0000_FFFF, 32'h3, 32'h0, 1, 256);
    start_run();
    wait_idle(4000);
    final_checks();
    report_run("repeated CQ entry");

    // UPPER ROW BITS
    // As over every bank and row above, but in rows 0, 16, 32 and so on
    // (window offsets with bits 8 to 5 clear), so that between the two cases
    // every row bit of every bank is written and read both set and clear.
    // Reads run with nothing outstanding and are judged exactly, and one
    // read LBA in ten is corrupted, so its record must carry the version
    // that the bench holds for it.
    watchdog_cycles = cycle + 60000;
    device_defaults();
    configure(random_word(), 32'h0000_6000, 32'h0000_00F0, 32'h1E1F, 100, 256);
    start_run();
    wait_idle(40000);
    corrupt_pct = 10;
    start_polling();
    configure(steady_seed(random_word(), 32'h0000_FFFF, 32'h0000_00F0, 32'h1E1F, 60, 0, 0),
              32'h0000_FFFF, 32'h0000_00F0, 32'h1E1F, 60, 256);
    start_run();
    wait_idle(40000);
    stop_polling();
    final_checks();
    report_run("read back over the upper row bits");

    test_retries();
  endtask

  function automatic int pending_at(input int offset);
    foreach (pending_writes[i]) begin
      if (cmd_offset[pending_writes[i]] == offset) begin
        return pending_writes[i];
      end
    end
    return -1;
  endfunction

  // Sends the held CQ entry of one command at the given edge.
  task automatic send_completion(input int cid, input int due);
    foreach (cq_pool[i]) begin
      if (int'(cq_pool[i].cid) == cid) begin
        cq_inject.push_back({cq_pool[i].cid, cq_pool[i].status, 1'b0, 32'(due)});
        cq_pool.delete(i);
        return;
      end
    end
    fail($sformatf("no CQ entry held for ID %0d", cid));
  endtask

  // RETRIED SHADOW UPDATES
  // Each case draws its commands in runs of one to three named draws, on a
  // window that holds only the bits of the named offsets. Writes are held by
  // the device until their CQ entries are sent at chosen edges, and a read
  // held behind each timed write shows its release at the SQ port.
  int release_base;              // edges from a lone write's CQ entry to its waiting read

  // Offsets and CQ edges of the timed commands, kept apart because the reads
  // that waited for them can take their IDs again.
  int timed_offset [int];
  int timed_edge   [int];

  task automatic keep_timed_edges();
    foreach (timed_offset[cid]) begin
      timed_edge[cid] = cmd_cq_edge[cid];
    end
  endtask

  task automatic wait_not_running();
    logic [31:0] status;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & STATUS_RUNNING) == 0) begin
        break;
      end
    end
  endtask

  task automatic draw_named(input wanted_draw_t wants[$], input logic [31:0] mix);
    logic [31:0] seed;
    logic [31:0] window;
    logic [31:0] length;
    int          shortest;
    int          longest;
    int          mask;
    window   = '0;
    shortest = MAX_LBAS;
    longest  = 1;
    foreach (wants[i]) begin
      window |= 32'(wants[i].offset);
      if (wants[i].length < shortest) begin
        shortest = wants[i].length;
      end
      if (wants[i].length > longest) begin
        longest = wants[i].length;
      end
    end
    if (shortest == longest) begin
      length = 32'(longest - 1);
    end else begin
      mask = 1;
      while (mask < longest - 1) begin
        mask = 2 * mask + 1;
      end
      length = 32'(mask) << 4;
    end
    seed_wants = wants;
    matching_seed(mix, length, window, seed);
    configure(seed, mix, length, window, wants.size(), 256);
    start_run();
  endtask

  // Writes that the device executes and then holds, two to a run.
  task automatic issue_held_writes(input wanted_draw_t writes[$]);
    wanted_draw_t chunk[$];
    int           waited;
    hold_cq = 1'b1;
    for (int i = 0; i < writes.size(); i += 2) begin
      chunk.delete();
      chunk.push_back(writes[i]);
      if (i + 1 < writes.size()) begin
        chunk.push_back(writes[i + 1]);
      end
      draw_named(chunk, 32'h0000_FF00);
      while (sq_transfers < chunk.size() || sq_presenting) begin
        @(negedge clk);
      end
      wait_not_running();
    end
    waited = 0;
    while (!(exec_queue.size() == 0 && fetch_writes.size() == 0 && fetch_answers.size() == 0 && !fr_busy)) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail("held writes were not executed");
        return;
      end
    end
  endtask

  // Reads of one LBA away from the timed LBAs, held by the device with their
  // data, whose CQ entries the case sends.
  task automatic issue_held_reads(input int count, output int cids[$]);
    logic [31:0] seed;
    logic [31:0] state;
    draw_t       cmd;
    bit          good;
    int          base;
    cids.delete();
    if (count == 0) begin
      return;
    end
    hold_cq           = 1'b1;
    hold_read_data    = 1'b1;
    read_cq_early_pct = 100;
    seed = random_word();
    do begin
      seed++;
      state = (seed == 0) ? 32'd1 : seed;
      good  = 1'b1;
      for (int i = 0; i < count && good; i++) begin
        state = xorshift32(state);
        cmd   = draw_command(state, 32'h0000_FFFF, 32'h0, 32'h1FFF);
        good  = int'(cmd.op) == OP_READ && int'(cmd.offset) >= 256;
      end
    end while (!good);
    base = cq_pool.size();
    configure(seed, 32'h0000_FFFF, 32'h0, 32'h1FFF, count, 256);
    start_run();
    while (cq_pool.size() < base + count) begin
      @(negedge clk);
    end
    wait_not_running();
    for (int i = base; i < cq_pool.size(); i++) begin
      cids.push_back(int'(cq_pool[i].cid));
    end
  endtask

  // Reads of the timed ranges, drawn in one run, each held behind its write.
  task automatic hold_waiters(input wanted_draw_t reads[$]);
    logic [31:0] value;
    int          tries;
    timed_offset.delete();
    timed_edge.delete();
    presented.delete();
    log_presented = 1'b1;
    draw_named(reads, 32'h0000_FFFF);
    tries = 0;
    do begin
      wait_cycles(8);
      reg_read(REG_OUTSTANDING, value);
      tries++;
    end while (int'(value[28:24]) < reads.size() && tries < 100);
    if (int'(value[28:24]) != reads.size()) begin
      fail($sformatf("%0d of %0d reads held behind the timed writes", value[28:24], reads.size()));
    end
  endtask

  function automatic int presented_at(input int op, input int offset);
    foreach (presented[i]) begin
      if (presented[i].op == op && presented[i].offset == offset) begin
        return presented[i].at_edge;
      end
    end
    return -1;
  endfunction

  // A CQ entry taken at the given edge, for a held command or for an ID
  // that is not in use.
  task automatic send_at(input int cid, input int taken_edge);
    if (cid >= NUM_IDS || id_state[cid] == ID_FREE) begin
      cq_inject.push_back({16'(cid), 15'd0, 1'b0, 32'(taken_edge - 1)});
    end else begin
      timed_offset[cid] = cmd_offset[cid];
      send_completion(cid, taken_edge - 1);
    end
  endtask

  // Waits for the waiting reads, then lets the device finish.
  task automatic finish_timed(input wanted_draw_t reads[$]);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      all = cq_inject.size() == 0 && !cq_busy;
      foreach (reads[i]) begin
        if (presented_at(OP_READ, reads[i].offset) < 0) begin
          all = 1'b0;
        end
      end
    end while (!all && waited < 2000);
    if (!all) begin
      fail("a read held behind a timed write was never presented");
    end
    keep_timed_edges();
    log_presented  = 1'b0;
    hold_cq        = 1'b0;
    hold_read_data = 1'b0;
    wait_idle(6000);
  endtask

  function automatic int waiter_latency(input int cid);
    return presented_at(OP_READ, timed_offset[cid]) - timed_edge[cid];
  endfunction

  task automatic expect_cq_edge(input int cid, input int taken_edge);
    if (timed_edge[cid] != taken_edge) begin
      fail($sformatf("CQ entry of ID %0d taken at edge %0d, sent for edge %0d", cid, timed_edge[cid], taken_edge));
    end
  endtask

  // A retried update is released at least five cycles late, one more for
  // each CQ entry taken back to back from the fifth edge after its own.
  task automatic expect_retried(input int cid, input int queued, input string what);
    int latency;
    latency = waiter_latency(cid);
    note($sformatf("%s: release of LBA %0d seen %0d edges after its CQ entry, lone write %0d",
                   what, timed_offset[cid], latency, release_base));
    if (latency < release_base + 5 + queued) begin
      fail($sformatf("%s: read held behind the retried write of LBA %0d presented %0d edges after its CQ entry, expected %0d or more",
                     what, timed_offset[cid], latency, release_base + 5 + queued));
    end
  endtask

  task automatic expect_released_before(input int first, input int second, input string what);
    if (presented_at(OP_READ, timed_offset[first]) >= presented_at(OP_READ, timed_offset[second])) begin
      fail($sformatf("%s: read behind LBA %0d presented at %0d, not before the one behind LBA %0d at %0d", what,
                     timed_offset[first], presented_at(OP_READ, timed_offset[first]),
                     timed_offset[second], presented_at(OP_READ, timed_offset[second])));
    end
  endtask

  task automatic write_range(input int offset, input int length);
    hold_cq    = 1'b0;
    draw_named('{'{OP_WRITE, offset, length}}, 32'h0000_FF00);
    wait_idle(4000);
  endtask

  task automatic keep_stale(input int offset);
    for (int b = 0; b < BEATS; b++) begin
      stale_copy[offset * BEATS + b] = store[offset * BEATS + b];
    end
  endtask

  task automatic read_range(input int offset, input int length, input bit stale);
    stale_on = stale;
    draw_named('{'{OP_READ, offset, length}}, 32'h0000_FFFF);
    wait_idle(4000);
    stale_on = 1'b0;
  endtask

  // Clean data, then the content from before the case, on every LBA that
  // the case wrote. The second pass must flag each kept LBA.
  task automatic read_back_case(input int offsets[$], input string what);
    foreach (offsets[i]) begin
      read_range(offsets[i], 1, 1'b0);
    end
    foreach (offsets[i]) begin
      read_range(offsets[i], 1, 1'b1);
    end
    stale_copy.delete();
    final_checks();
    report_run(what);
  endtask

  task automatic prepare_lbas(input int offsets[$]);
    device_defaults();
    foreach (offsets[i]) begin
      write_range(offsets[i], 1);
    end
    foreach (offsets[i]) begin
      keep_stale(offsets[i]);
    end
  endtask

  // LONE WRITE
  // The reference for the retried cases: one write of LBA 0 with a read
  // held behind it, and no other traffic.
  task automatic lone_write();
    int write_cid;
    int start;
    device_defaults();
    issue_held_writes('{'{OP_WRITE, 0, 1}});
    hold_waiters('{'{OP_READ, 0, 1}});
    write_cid = pending_at(0);
    start = cycle + 4;
    send_at(write_cid, start);
    finish_timed('{'{OP_READ, 0, 1}});
    expect_cq_edge(write_cid, start);
    release_base = waiter_latency(write_cid);
    note($sformatf("lone write: read held behind it presented %0d edges after its CQ entry", release_base));
    if (release_base > 10) begin
      fail($sformatf("release latency of a lone write %0d, above 10", release_base));
    end
    final_checks();
  endtask

  // RETRY AT ANOTHER ROW OF THE BANK
  // LBA 32 (row 1) and then LBA 0 (row 0), both bank 0, two edges apart, so
  // the update of LBA 0 is retried. From the fifth edge after its CQ entry,
  // count CQ entries follow back to back: reads of other LBAs, or unknown
  // IDs. With third set, one more CQ entry comes at t + 3, for a read or
  // for a write of LBA 4 (bank 1).
  localparam int BEHIND_READS   = 0;
  localparam int BEHIND_UNKNOWN = 1;
  localparam int THIRD_NONE     = 0;
  localparam int THIRD_READ     = 1;
  localparam int THIRD_WRITE    = 2;

  task automatic retry_behind(input int count, input int kind, input int third, output int latency);
    string        what;
    int           reads[$];
    int           extra[$];
    int           first;
    int           second;
    int           other;
    int           start;
    int           next_unknown;
    wanted_draw_t writes[$];
    prepare_lbas((third == THIRD_WRITE) ? '{0, 32, 4} : '{0, 32});
    issue_held_reads(((kind == BEHIND_READS) ? count : 0) + ((third == THIRD_READ) ? 1 : 0), reads);
    writes = '{'{OP_WRITE, 32, 1}, '{OP_WRITE, 0, 1}};
    if (third == THIRD_WRITE) begin
      writes.push_back('{OP_WRITE, 4, 1});
    end
    issue_held_writes(writes);
    hold_waiters('{'{OP_READ, 32, 1}, '{OP_READ, 0, 1}});
    first  = pending_at(32);
    second = pending_at(0);
    start  = cycle + 4;
    send_at(first, start);
    send_at(second, start + 2);
    if (third == THIRD_READ) begin
      other = reads.pop_back();
      send_at(other, start + 3);
    end else if (third == THIRD_WRITE) begin
      other = pending_at(4);
      send_at(other, start + 3);
    end
    next_unknown = 0;
    for (int i = 0; i < count; i++) begin
      if (kind == BEHIND_READS) begin
        extra.push_back(reads[i]);
      end else begin
        // above 255, or an ID that is not in use
        while (next_unknown < NUM_IDS && id_state[NUM_IDS - 1 - next_unknown] != ID_FREE) begin
          next_unknown++;
        end
        extra.push_back((i % 2 == 0) ? 16'h0100 + i : NUM_IDS - 1 - next_unknown);
        next_unknown++;
      end
      send_at(extra[i], start + 7 + i);
    end
    finish_timed('{'{OP_READ, 32, 1}, '{OP_READ, 0, 1}});

    expect_cq_edge(first, start);
    expect_cq_edge(second, start + 2);
    if (third != THIRD_NONE) begin
      expect_cq_edge(other, start + 3);
    end
    if (kind == BEHIND_READS) begin
      foreach (extra[i]) begin
        expect_cq_edge(extra[i], start + 7 + i);
      end
    end
    if (third == THIRD_READ) begin
      what = "retry at another row, a read CQ entry at t + 3";
    end else if (third == THIRD_WRITE) begin
      what = "retry at another row, a write of bank 1 at t + 3";
    end else if (kind == BEHIND_UNKNOWN) begin
      what = $sformatf("retry behind %0d CQ entries of unknown IDs", count);
    end else begin
      what = $sformatf("retry behind %0d read CQ entries", count);
    end
    expect_released_before(first, second, what);
    expect_retried(second, count, what);
    latency = waiter_latency(second);
    if (kind == BEHIND_UNKNOWN) begin
      account_log();
    end
    read_back_case((third == THIRD_WRITE) ? '{0, 32, 4} : '{0, 32}, what);
  endtask

  // FORWARDED WORD OVERWRITTEN
  // LBA lane (word 0), LBA row_lba (another row of bank 0) and LBA 0, one
  // edge apart. The update of LBA 0 would take word 0 from C just after the
  // other row has replaced it there, so it is retried. Word 0 must hold both
  // lanes at their versions, and its other lanes as before.
  task automatic forwarded_word(input int lane, input int row_lba);
    int near;
    int far;
    int last;
    int start;
    prepare_lbas('{0, 1, 2, 3, row_lba});
    issue_held_writes('{'{OP_WRITE, lane, 1}, '{OP_WRITE, row_lba, 1}, '{OP_WRITE, 0, 1}});
    hold_waiters('{'{OP_READ, lane, 1}, '{OP_READ, row_lba, 1}, '{OP_READ, 0, 1}});
    near  = pending_at(lane);
    far   = pending_at(row_lba);
    last  = pending_at(0);
    start = cycle + 4;
    send_at(near, start);
    send_at(far, start + 1);
    send_at(last, start + 2);
    finish_timed('{'{OP_READ, lane, 1}, '{OP_READ, row_lba, 1}, '{OP_READ, 0, 1}});
    expect_cq_edge(near, start);
    expect_cq_edge(far, start + 1);
    expect_cq_edge(last, start + 2);
    expect_released_before(near, far, "forwarded word overwritten");
    expect_released_before(far, last, "forwarded word overwritten");
    expect_retried(last, 0, $sformatf("forwarded word overwritten, LBAs %0d, %0d and 0", lane, row_lba));
    read_range(0, 4, 1'b0);
    read_range(0, 4, 1'b1);
    read_back_case('{row_lba}, $sformatf("forwarded word overwritten, LBAs %0d, %0d and 0", lane, row_lba));
  endtask

  // A retried update met again: writes of other rows of bank 0 come two
  // edges apart from the fifth edge, or one at t + 3, two edges ahead of
  // the retry's own offer, retries LBA 0 a second time.
  task automatic retry_again(input bit ahead_of_retry);
    int           first;
    int           second;
    int           start;
    int           others[$];
    int           edges[$];
    wanted_draw_t writes[$];
    if (ahead_of_retry) begin
      others = '{64};
      edges  = '{3};
    end else begin
      others = '{64, 96, 128, 160};
      edges  = '{5, 7, 9, 11};
    end
    prepare_lbas('{0, 32});
    foreach (others[i]) begin
      write_range(others[i], 1);
      keep_stale(others[i]);
    end
    writes = '{'{OP_WRITE, 32, 1}, '{OP_WRITE, 0, 1}};
    foreach (others[i]) begin
      writes.push_back('{OP_WRITE, others[i], 1});
    end
    issue_held_writes(writes);
    hold_waiters('{'{OP_READ, 32, 1}, '{OP_READ, 0, 1}});
    first  = pending_at(32);
    second = pending_at(0);
    start  = cycle + 4;
    send_at(first, start);
    send_at(second, start + 2);
    foreach (others[i]) begin
      others[i] = pending_at(others[i]);
      send_at(others[i], start + 2 + edges[i]);
    end
    finish_timed('{'{OP_READ, 32, 1}, '{OP_READ, 0, 1}});
    expect_cq_edge(first, start);
    expect_cq_edge(second, start + 2);
    foreach (others[i]) begin
      expect_cq_edge(others[i], start + 2 + edges[i]);
    end
    expect_released_before(first, second, "retry met again");
    expect_retried(second, ahead_of_retry ? 0 : 1,
                   ahead_of_retry ? "retried twice" : "retry among writes of other rows");
    foreach (others[i]) begin
      others[i] = timed_offset[others[i]];
    end
    others.push_back(0);
    others.push_back(32);
    read_back_case(others, ahead_of_retry ? "retried twice" : "retry among writes of other rows");
  endtask

  // FORWARDING FROM C OVER TWO WORDS
  // LBA 100 (word 25 lane 0) and LBAs 103 and 104 (word 25 lane 3, word 26
  // lane 0), gap edges apart. The second update takes word 25 from the
  // first while the first writes it. Neither is retried.
  task automatic forward_two_words(input int gap);
    int start;
    int near;
    int far;
    device_defaults();
    write_range(100, 5);
    for (int lba = 100; lba < 105; lba++) begin
      keep_stale(lba);
    end
    issue_held_writes('{'{OP_WRITE, 100, 1}, '{OP_WRITE, 103, 2}});
    hold_waiters('{'{OP_READ, 100, 1}, '{OP_READ, 103, 2}});
    near  = pending_at(100);
    far   = pending_at(103);
    start = cycle + 4;
    send_at(near, start);
    send_at(far, start + gap);
    finish_timed('{'{OP_READ, 100, 1}, '{OP_READ, 103, 2}});
    expect_cq_edge(near, start);
    expect_cq_edge(far, start + gap);
    expect_released_before(near, far, "forwarding over two words");
    note($sformatf("forwarding over two words, %0d apart: releases seen %0d and %0d edges after the CQ entries",
                   gap, waiter_latency(near), waiter_latency(far)));
    read_range(100, 5, 1'b0);
    read_range(100, 5, 1'b1);
    stale_copy.delete();
    final_checks();
    report_run($sformatf("forwarding over two words, %0d apart", gap));
  endtask

  // ENTRY REUSE AFTER A RETRY
  // 32 deallocates of one LBA at multiples of 32 (all bank 0) fill the
  // tracker. Two of them complete two edges apart, so the second is
  // retried. Write Z takes the first entry, write X the retried one in its
  // late release, and command Y, which overlaps X, must wait for X.
  task automatic entry_reuse_retried();
    int first;
    int second;
    int start;
    int z_edge;
    int x_edge;
    device_defaults();
    hold_cq = 1'b1;
    configure(steady_seed(random_word(), 32'h0, 32'h0, 32'h1FE0, TRACKER_ENTRIES, TRACKER_ENTRIES, 0),
              32'h0, 32'h0, 32'h1FE0, TRACKER_ENTRIES, 256);
    start_run();
    while (cq_pool.size() < TRACKER_ENTRIES) begin
      @(negedge clk);
    end
    wait_not_running();
    first  = pending_writes[0];
    second = pending_writes[1];
    timed_offset.delete();
    timed_edge.delete();
    presented.delete();
    log_presented = 1'b1;
    draw_named('{'{OP_WRITE, 8, 1}, '{OP_WRITE, 9, 1}, '{-1, 9, 1}}, MIX_RESET);
    wait_cycles(100);
    start = cycle + 4;
    send_at(first, start);
    send_at(second, start + 2);
    wait_cycles(300);
    keep_timed_edges();
    z_edge = presented_at(OP_WRITE, 8);
    x_edge = presented_at(OP_WRITE, 9);
    note($sformatf("entry reuse after a retry: Z presented %0d edges after the first CQ entry, X %0d after the retried one",
                   z_edge - timed_edge[first], x_edge - timed_edge[second]));
    expect_cq_edge(first, start);
    expect_cq_edge(second, start + 2);
    if (z_edge < 0 || x_edge < 0 || z_edge <= timed_edge[first] || x_edge <= z_edge) begin
      fail($sformatf("entry reuse after a retry: Z presented at %0d, X at %0d, CQ entries taken at %0d and %0d",
                     z_edge, x_edge, timed_edge[first], timed_edge[second]));
    end
    log_presented = 1'b0;
    hold_cq = 1'b0;
    wait_idle(6000);
    final_checks();
    report_run("tracker entry taken again in a retried release");
  endtask

  task automatic test_retries();
    int counts[4] = '{0, 1, 4, 20};
    int latency[4];
    int value;
    watchdog_cycles = cycle + 200000;
    lone_write();

    // each CQ entry from the fifth edge on delays the retry once more
    foreach (counts[i]) begin
      retry_behind(counts[i], BEHIND_READS, THIRD_NONE, latency[i]);
      if (latency[i] < latency[0] + counts[i]) begin
        fail($sformatf("retry behind CQ entries: released %0d edges after its CQ entry with none queued, %0d with %0d",
                       latency[0], latency[i], counts[i]));
      end
    end
    retry_behind(0, BEHIND_READS, THIRD_READ, value);
    retry_behind(0, BEHIND_READS, THIRD_WRITE, value);
    retry_behind(1, BEHIND_UNKNOWN, THIRD_NONE, value);
    retry_behind(4, BEHIND_UNKNOWN, THIRD_NONE, value);
    retry_behind(20, BEHIND_UNKNOWN, THIRD_NONE, value);
    retry_again(1'b0);
    retry_again(1'b1);

    forwarded_word(1, 32);
    forwarded_word(2, 32);
    forwarded_word(3, 32);
    forwarded_word(1, 64);

    forward_two_words(2);
    forward_two_words(1);

    entry_reuse_retried();
  endtask

  // DEALLOCATED LBAS AND CHECK.DEALLOC_READ
  // The region is LBAs 0 to 255, sixteen ranges of 16 LBAs.
  localparam logic [31:0] REGION_WINDOW = 32'h0000_00F0;
  localparam logic [31:0] REGION_LENGTH = 32'h0000_000F;

  // A seed whose first draws cover every range of the region
  function automatic logic [31:0] region_seed(input logic [31:0] first, input logic [31:0] mix, input int count);
    logic [31:0] seed;
    logic [31:0] state;
    logic [15:0] covered;
    draw_t       cmd;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      seed    = first + 32'(attempt);
      state   = (seed == 0) ? 32'd1 : seed;
      covered = '0;
      for (int i = 0; i < count; i++) begin
        state = xorshift32(state);
        cmd   = draw_command(state, mix, REGION_LENGTH, REGION_WINDOW);
        covered[int'(cmd.offset) / 16] = 1'b1;
      end
      if (covered == '1) begin
        return seed;
      end
    end
    return first;
  endfunction

  task automatic deallocate_region();
    logic [31:0] seed;
    seed = region_seed(random_word(), 32'h0, 40);
    configure(seed, 32'h0, REGION_LENGTH, REGION_WINDOW, 40, 256);
    start_run();
    wait_idle(20000);
    for (int offset = 0; offset < 256; offset++) begin
      if (shadow_state[offset] != SIG_DEALLOCATED) begin
        fail($sformatf("LBA %0d of the region not deallocated", offset));
        return;
      end
    end
  endtask

  // Reads of the region that the device executes and keeps, with their CQ
  // entries after their data, until the case lets the data go.
  task automatic hold_region_reads(input int count);
    logic [31:0] seed;
    int          base;
    base              = live_ids;
    read_cq_early_pct = 0;
    rd_budget         = 0;
    seed = steady_seed(random_word(), 32'h0000_FFFF, REGION_LENGTH, REGION_WINDOW, count, 0, 0);
    configure(seed, 32'h0000_FFFF, REGION_LENGTH, REGION_WINDOW, count, 256);
    start_run();
    while (live_ids < base + count || exec_queue.size() > 0 || sq_presenting) begin
      @(negedge clk);
    end
  endtask

  task automatic release_lbas(input int first_edge, input int count);
    rd_next_edge = first_edge;
    rd_budget    = count;
  endtask

  // Each case waits until its LBAs are judged, so that the next event is
  // not one that they may also take.
  task automatic wait_lbas_judged();
    while (rd_budget > 0 || rd_active || lba_checks.size() > 0) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [31:0] check_word(input int value);
    logic [31:0] word;
    word      = random_word();
    word[1:0] = 2'(value);
    return word;
  endfunction

  function automatic void clear_tallies();
    for (int k = 0; k < 2; k++) begin
      for (int d = 0; d < 9; d++) begin
        boundary_seen[k][d] = 0;
      end
    end
    choices_made = 0;
    for (int v = 0; v < 4; v++) begin
      for (int o = 0; o < 3; o++) begin
        dealloc_seen[v][o] = 0;
      end
    end
  endfunction

  task automatic expect_boundary(input int kind, input string what);
    string seen;
    seen = "";
    for (int d = 0; d < 9; d++) begin
      seen = {seen, $sformatf(" %0d", boundary_seen[kind][d])};
    end
    note($sformatf("%s: LBAs by first beat from -4 to +4 edges:%s; %0d LBAs judged under either of two values",
                   what, seen, choices_made));
    if (boundary_seen[kind][3] == 0 || boundary_seen[kind][4] == 0) begin
      fail($sformatf("%s: no LBA judged with its first beat one edge before and at the edge", what));
    end
  endtask

  // Each value against a device that returns zeros, ones, zeros or ones up
  // to a random beat, or random data on deallocated LBAs, with written and
  // unwritten LBAs in the same reads. Nothing is outstanding while the reads
  // run, so every LBA is judged exactly.
  task automatic test_dealloc_read();
    logic [31:0] seed;
    watchdog_cycles = cycle + 120000;
    device_defaults();
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_CHECK, check_word(0));
    dealloc_fill = FILL_MIXED;
    deallocate_region();
    configure(random_word(), 32'h0000_FF00, REGION_LENGTH, REGION_WINDOW, 3, 256);
    start_run();
    wait_idle(20000);
    final_checks();

    for (int value = 0; value < 4; value++) begin
      clear_tallies();
      reg_write(REG_CHECK, check_word(value));
      start_polling();
      seed = steady_seed(random_word(), 32'h0000_FFFF, REGION_LENGTH, 32'h1F0, 12, 0, 0);
      configure(seed, 32'h0000_FFFF, REGION_LENGTH, 32'h1F0, 12, 256);
      start_run();
      wait_idle(20000);
      stop_polling();
      final_checks();
      note($sformatf("DEALLOC_READ %0d: deallocated LBAs passed %0d, failed %0d, unwritten %0d", value,
                     dealloc_seen[value][0], dealloc_seen[value][1], dealloc_seen[value][2]));
      if (value < 2 && (dealloc_seen[value][0] == 0 || dealloc_seen[value][1] == 0)) begin
        fail($sformatf("DEALLOC_READ %0d: deallocated LBAs did not both pass and fail", value));
      end
      if (value >= 2 && dealloc_seen[value][2] == 0) begin
        fail($sformatf("DEALLOC_READ %0d: no deallocated LBA counted unwritten", value));
      end

      // The raced test comes first: LBA 40 is deallocated, read, and
      // deallocated again, and the read's data arrive once that has
      // completed.
      device_defaults();
      dealloc_fill   = FILL_MIXED;
      hold_read_data = 1'b1;
      seed_wants = '{'{OP_DEALLOC, 40, 1}, '{OP_READ, 40, 1}, '{OP_DEALLOC, 40, 1}};
      matching_seed(MIX_RESET, 32'h0, 32'h28, seed);
      configure(seed, MIX_RESET, 32'h0, 32'h28, 3, 256);
      start_run();
      while (sq_transfers < 3 || pending_writes.size() > 0) begin
        @(negedge clk);
      end
      wait_cycles(16);
      hold_read_data = 1'b0;
      wait_idle(4000);
      final_checks();
      report_run($sformatf("DEALLOC_READ %0d", value));
    end
  endtask

  // A CHECK write in mid-traffic. Deallocated LBAs read back 00h or FFh up
  // to a random beat and other data after it, so that each value, and a mix
  // of two inside one LBA, gives its own outcome.
  task automatic test_check_write();
    int value;
    int request;
    int latency;
    int writes;
    watchdog_cycles = cycle + 120000;
    device_defaults();
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_CHECK, check_word(0));
    dealloc_fill = FILL_SPLIT;
    deallocate_region();
    final_checks();
    clear_tallies();

    // FIRST BEAT AROUND THE WRITE RESPONSE
    // The write starts just after a control edge, with AW and W in a fixed
    // order, so that its response rises a fixed number of edges later. The
    // first write of each order measures that, and the next ones place the
    // first beat of an LBA from three edges before the rise to two after.
    hold_region_reads(4);
    value = 0;
    for (int order = 0; order < 3; order++) begin
      write_order = order;
      latency     = -1;
      for (int offset = -4; offset <= 2; offset++) begin
        value = (value + 1 + random_below(3)) % 4;
        while (!ctl_edge) begin
          @(negedge clk);
        end
        request = cycle;
        if (latency >= 0) begin
          release_lbas(request + latency + offset, 2);
        end
        reg_write(REG_CHECK, check_word(value));
        if (latency < 0) begin
          latency = check_write_edge - request;
          note($sformatf("write order %0d: s_axil_bvalid rises %0d edges after the request", order, latency));
        end
        wait_lbas_judged();
        drain_errors();
      end
    end
    write_order = -1;

    // STREAM
    // New reads issue and all data flow, with gaps, while CHECK changes at
    // random times.
    rd_budget    = -1;
    rd_next_edge = 0;
    rd_gap_pct   = 5;
    start_polling();
    configure(steady_seed(random_word(), 32'h0000_FFFF, REGION_LENGTH, REGION_WINDOW, 8, 0, 0),
              32'h0000_FFFF, REGION_LENGTH, REGION_WINDOW, 8, 256);
    start_run();
    writes = 0;
    while (sq_transfers < 8 || live_ids > 0) begin
      wait_cycles(random_range(4, 90));
      value = (value + 1 + random_below(3)) % 4;
      reg_write(REG_CHECK, check_word(value));
      writes++;
    end
    wait_idle(20000);
    stop_polling();
    final_checks();
    note($sformatf("%0d CHECK writes while the data flowed", writes));
    expect_boundary(EVENT_WRITE, "CHECK write");
    report_run("CHECK write in mid-traffic");
  endtask

  // ctl_rst_n alone while read data flow: CHECK returns to 0, and LBAs are
  // released from three edges before the sixth core edge after the pin falls
  // to one after it, with the pin falling at either phase of the control
  // clock. Deallocated LBAs read all FFh, so that under DEALLOC_READ 1 an LBA
  // released 24 or 12 edges before, whose beats lie on both sides of the
  // change, fails at a beat of its own if the value changes inside it.
  task automatic test_check_reset();
    int value;
    int fall;
    int offsets[7] = '{-24, -12, -3, -2, -1, 0, 1};
    watchdog_cycles = cycle + 120000;
    device_defaults();
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    dealloc_fill = FILL_ONES;
    deallocate_region();
    final_checks();
    clear_tallies();
    hold_region_reads(3);
    for (int phase = 0; phase < 2; phase++) begin
      foreach (offsets[i]) begin
        value = (offsets[i] < -3) ? 1 : 1 + (i + phase) % 3;
        reg_write(REG_CHECK, check_word(value));
        @(negedge clk);
        while (ctl_edge != (phase == 1)) begin
          @(negedge clk);
        end
        fall = cycle + 32;
        release_lbas(fall + 6 + offsets[i], 2);
        while (cycle < fall) begin
          @(negedge clk);
        end
        ctl_rst_n = 1'b0;
        wait_cycles(CTL_RESET_MIN);
        ctl_rst_n = 1'b1;
        wait_ctl_open();
        reg_expect(REG_CHECK, 32'h0, '1, "CHECK in the first control cycle after a control reset");
        wait_lbas_judged();
        drain_errors();
      end
    end
    rd_budget = -1;
    start_polling();
    wait_idle(20000);
    stop_polling();
    final_checks();
    expect_boundary(EVENT_RESET, "control reset");

    // a core reset alone keeps CHECK, and a joint reset clears it
    reg_write(REG_CHECK, check_word(2));
    pulse_core_reset(CORE_RESET_MIN);
    reg_expect(REG_CHECK, 32'h2, '1, "CHECK as the core reset ends");
    discard_stale(6000);
    after_core_reset_checks();
    reg_expect(REG_CHECK, 32'h2, '1, "CHECK after a core reset alone");
    reg_write(REG_CHECK, check_word(3));
    pulse_joint_reset(CORE_RESET_MIN);
    wait_ctl_open();
    reg_expect(REG_CHECK, 32'h0, '1, "CHECK in the first control cycle after a joint reset");
    discard_stale(6000);
    after_core_reset_checks();
    report_run("CHECK across resets");
  endtask

  // CHECK under whole-word and byte writes, and the addresses around it
  task automatic test_check_regs();
    logic [31:0] words[$];
    logic [3:0]  strobes[$];
    logic [3:0]  strobe;
    logic [11:0] others[4];
    logic [11:0] rw_address [14];
    logic [31:0] rw_mask    [14];
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    bit          lost;
    int          pick;
    watchdog_cycles = cycle + 30000;
    device_defaults();
    reg_expect(REG_CHECK, cfg[REG_CHECK >> 2], '1, "CHECK at the start");

    // whole words
    words = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFE, 32'h0000_0001, 32'h8000_0003, 32'h7FFF_FFFC,
              random_word(), random_word()};
    foreach (words[i]) begin
      reg_write(REG_CHECK, words[i]);
      reg_expect(REG_CHECK, {30'd0, words[i][1:0]}, '1, "CHECK after a whole-word write");
    end

    // every strobe pattern, 0000, 0001 and 1110 first, each with data that
    // changes the field
    strobes = '{4'b0000, 4'b0001, 4'b1110};
    for (int s = 0; s < 16; s++) begin
      if (s != 0 && s != 1 && s != 14) begin
        strobes.push_back(4'(s));
      end
    end
    for (int i = 3; i < 16; i++) begin
      pick          = random_range(i, 15);
      strobe        = strobes[pick];
      strobes[pick] = strobes[i];
      strobes[i]    = strobe;
    end
    foreach (strobes[i]) begin
      data      = random_word();
      data[1:0] = ~cfg[REG_CHECK >> 2][1:0];
      expected  = cfg[REG_CHECK >> 2];
      if (strobes[i][0]) begin
        expected = {30'd0, data[1:0]};
      end
      reg_write_strobe(REG_CHECK, data, strobes[i]);
      reg_expect(REG_CHECK, expected, '1, $sformatf("CHECK after a write of 0x%08h with strobes %04b", data, strobes[i]));
    end

    // OKAY at 0x054 for reads and writes, with or without strobes
    axi_read(REG_CHECK, data, response, lost);
    if (lost || response !== RESP_OKAY || data !== cfg[REG_CHECK >> 2]) begin
      fail($sformatf("read of CHECK answered %b with 0x%08h", response, data));
    end
    axi_write(REG_CHECK, check_word(1), 4'h0, response, lost);
    if (lost || response !== RESP_OKAY) begin
      fail($sformatf("write of CHECK with no strobe answered %b", response));
    end
    axi_write(REG_CHECK, check_word(2), 4'hF, response, lost);
    if (lost || response !== RESP_OKAY) begin
      fail($sformatf("write of CHECK answered %b", response));
    end
    reg_expect(REG_CHECK, 32'h2, '1, "CHECK after writes without the register copy");

    // SLVERR at the next address and inside the word, which CHECK ignores
    others = '{12'h058, 12'h055, 12'h056, 12'h057};
    foreach (others[i]) begin
      expected = cfg[REG_CHECK >> 2];
      data     = 32'hFFFF_FFFF ^ expected;
      axi_write(others[i], data, 4'hF, response, lost);
      if (lost || response !== RESP_SLVERR) begin
        fail($sformatf("write of 0x%03h answered %b, expected %b", others[i], response, RESP_SLVERR));
      end
      axi_read(others[i], data, response, lost);
      if (lost || response !== RESP_SLVERR || data !== 32'd0) begin
        fail($sformatf("read of 0x%03h answered %b with 0x%08h, expected %b with 0", others[i], response, data, RESP_SLVERR));
      end
      reg_expect(REG_CHECK, expected, '1, $sformatf("CHECK after accesses to 0x%03h", others[i]));
    end

    // bits that a register does not list read 0 and ignore writes
    rw_address = '{REG_SEED, REG_MIX, REG_LENGTH, REG_WINDOW, REG_LIMIT, REG_MAX_OUTSTANDING, REG_NSID,
                   REG_TIMEOUT, REG_LBA_BASE_LO, REG_LBA_BASE_HI, REG_DATA_BASE_LO, REG_DATA_BASE_HI,
                   REG_IRQ_ENABLE, REG_CHECK};
    rw_mask    = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_1FFF, 32'hFFFF_FFFF, 32'h0000_01FF,
                   32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                   32'h0000_0007, 32'h0000_0003};
    foreach (rw_address[i]) begin
      expected = cfg[rw_address[i] >> 2];
      reg_write(rw_address[i], 32'hFFFF_FFFF);
      reg_expect(rw_address[i], rw_mask[i], '1, "register written with all ones");
      reg_write(rw_address[i], expected);
    end
    reg_write(REG_CHECK, 32'h0);
    report_run("CHECK register");
  endtask

  // VECTORS FROM THE REFERENCE MODEL
  logic [31:0] vectors [0:2047];
  string       cases_dir;           // +cases=DIR, the folder of the vector files

  task automatic load_vectors(input string name, output int cases);
    string path;
    int    file;
    for (int i = 0; i < 2048; i++) begin
      vectors[i] = 32'd0;
    end
    path = {cases_dir, "/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      cases = 0;
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(file);
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases == 0) begin
      fail($sformatf("no cases in %s", path));
    end
  endtask

  task automatic check_vectors();
    int           cases;
    int           at;
    logic [31:0]  state;
    logic [127:0] beat;
    draw_t        cmd;
    logic [511:0] entry;
    logic [63:0]  record;

    load_vectors("pattern", cases);
    at = 1;
    for (int c = 0; c < cases; c++) begin
      state = prbs_seed(int'(vectors[at]), int'(vectors[at + 1]));
      for (int b = 0; b < BEATS; b++) begin
        beat  = prbs_beat(state);
        state = beat[127:96];
        if (beat !== {vectors[at + 2 + 4*b + 3], vectors[at + 2 + 4*b + 2], vectors[at + 2 + 4*b + 1], vectors[at + 2 + 4*b]}) begin
          fail($sformatf("pattern of offset %0d version %0d differs from the model at beat %0d", vectors[at], vectors[at + 1], b));
        end
      end
      if (xorshift32_back(vectors[at + 2]) !== prbs_seed(int'(vectors[at]), int'(vectors[at + 1]))) begin
        fail("pattern seed not recovered from the first word");
      end
      at += 2 + 128;
    end

    load_vectors("draws", cases);
    at = 1;
    for (int c = 0; c < cases; c++) begin
      state = (vectors[at] == 0) ? 32'd1 : vectors[at];
      for (int i = 0; i < 16; i++) begin
        state = xorshift32(state);
        cmd = draw_command(state, vectors[at + 1], vectors[at + 2], vectors[at + 3]);
        if ({6'd0, cmd.op, 3'd0, cmd.length, 3'd0, cmd.offset} !== vectors[at + 4 + i]) begin
          fail($sformatf("draw %0d of seed 0x%08h differs from the model", i, vectors[at]));
        end
      end
      at += 4 + 16;
    end

    load_vectors("sq_entries", cases);
    at = 1;
    for (int c = 0; c < cases; c++) begin
      entry = sq_entry(int'(vectors[at]), int'(vectors[at + 1]), vectors[at + 2],
                       {vectors[at + 4], vectors[at + 3]}, {vectors[at + 6], vectors[at + 5]},
                       int'(vectors[at + 7]), int'(vectors[at + 8]));
      for (int d = 0; d < 16; d++) begin
        if (entry[32*d +: 32] !== vectors[at + 9 + d]) begin
          fail($sformatf("SQ entry case %0d differs from the model in dword %0d", c, d));
        end
      end
      at += 9 + 16;
    end

    load_vectors("cq_entries", cases);
    at = 1;
    for (int c = 0; c < cases; c++) begin
      if (cq_entry(16'(vectors[at]), 15'(vectors[at + 1]), vectors[at + 2][0],
                   {vectors[at + 5], vectors[at + 4], vectors[at + 3]}) !==
          {vectors[at + 9], vectors[at + 8], vectors[at + 7], vectors[at + 6]}) begin
        fail($sformatf("CQ entry case %0d differs from the model", c));
      end
      at += 10;
    end

    load_vectors("signatures", cases);
    at = 1;
    for (int c = 0; c < cases; c++) begin
      if (read_outcome(int'(vectors[at]), int'(vectors[at + 1]), int'(vectors[at + 2]), int'(vectors[at + 3]),
                       vectors[at + 4] != 0) != int'(vectors[at + 5])) begin
        fail($sformatf("read outcome case %0d differs from the model", c));
      end
      at += 6;
    end

    load_vectors("records", cases);
    at = 1;
    for (int c = 0; c < cases; c++) begin
      record = error_record(int'(vectors[at]), int'(vectors[at + 1]), int'(vectors[at + 2]), int'(vectors[at + 3]),
                            int'(vectors[at + 4]));
      if (record !== {vectors[at + 6], vectors[at + 5]}) begin
        fail($sformatf("error record case %0d differs from the model", c));
      end
      at += 7;
    end

    load_vectors("dealloc_read", cases);
    at = 1;
    for (int c = 0; c < cases; c++) begin
      if (read_outcome(int'(vectors[at]), int'(vectors[at + 1]), int'(vectors[at + 2]), int'(vectors[at + 3]),
                       vectors[at + 4] != 0, int'(vectors[at + 5])) != int'(vectors[at + 6])) begin
        fail($sformatf("read outcome case %0d under DEALLOC_READ %0d differs from the model", c, vectors[at + 5]));
      end
      at += 7;
    end
  endtask

  // START OF A RUN
  task automatic init_bench();
    core_rst_n     = random_start;
    ctl_rst_n      = random_start;
    sq_ready       = 1'b0;
    cq_valid       = 1'b0;
    cq_data        = '0;
    fr_valid       = 1'b0;
    fr_cid         = '0;
    fr_idx         = '0;
    wd_tready      = 1'b0;
    rd_tvalid      = 1'b0;
    rd_tdata       = '0;
    rd_tlast       = 1'b0;
    rd_tuser       = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    cycle             = 0;
    failed            = 1'b0;
    monitors_on       = 1'b0;
    ctl_monitors_on   = 1'b0;
    watchdog_cycles   = 400000;
    core_low_edges    = 0;
    core_high_edges   = 0;
    core_in_reset     = 1'b0;
    core_release_edge = 0;
    clear_end_edge    = 0;
    core_opened       = 1'b0;
    ctl_low_edges     = 0;
    ctl_high_edges    = 0;
    ctl_in_reset      = 1'b0;
    ctlpin_low_edges  = 0;
    ctlpin_high_edges = 0;
    ctlpin_in_reset   = 1'b0;
    ctl_edge          = 1'b0;
    last_ctl_edge     = 0;
    phase_locked      = 1'b0;
    restart_pending   = 1'b0;
    joint_end_edge    = -1000;
    phase_restarts    = 0;
    sq_presenting     = 1'b0;
    wd_waiting        = 1'b0;
    wd_beat           = 0;
    wd_last_end_edge  = 0;
    wd_head_due       = 0;
    wd_beats_total    = 0;
    rd_beats_total    = 0;
    fetch_taken_edge  = 0;
    cq_taken_edge     = 0;
    rd_active         = 1'b0;
    rd_beat           = 0;
    rd_offered        = 1'b0;
    cq_busy           = 1'b0;
    fr_busy           = 1'b0;
    last_activity_edge = 0;
    release_armed     = 1'b0;
    release_due       = -1;
    release_max       = 0;
    release_samples   = 0;
    peak_count        = 0;
    sq_transfers      = 0;
    start_edge        = 0;
    records_seen      = 0;
    write_tickets     = 0;
    write_serving     = 0;
    read_tickets      = 0;
    read_serving      = 0;
    write_request     = 1'b0;
    write_checked     = 1'b0;
    write_order       = -1;
    read_request      = 1'b0;
    read_mode         = 0;
    axi_w_edge        = 0;
    axi_aw_open       = 0;
    axi_w_open        = 0;
    axi_ar_open       = 0;
    axi_b_waiting     = 1'b0;
    axi_r_waiting     = 1'b0;
    poll_on           = 1'b0;
    poll_running      = 1'b0;
    inject_on         = 1'b0;
    log_presented     = 1'b0;
    stale_on          = 1'b0;
    control_traffic_on      = 1'b0;
    control_traffic_running = 1'b0;
    cfg_prev_valid    = 1'b0;
    bvalid_sampled    = 1'b0;
    check_events.delete();
    cfg_reset_values();
    device_defaults();
    forget_block_state();
    stale_cq.delete();
    stale_fetch.delete();
    stale_read.delete();
    cq_inject.delete();
    fetch_inject.delete();
    read_inject.delete();
    unknown_cq_edges.delete();
    bench_ready = 1'b1;
  endtask

  // Both resets start asserted and last the joint minimum; outputs are
  // judged once the reset has acted.
  task automatic power_up();
    wait_cycles(CORE_RESET_MIN);
    core_rst_n      = 1'b1;
    ctl_rst_n       = 1'b1;
    monitors_on     = 1'b1;
    ctl_monitors_on = 1'b1;
    wait_core_open();
    wait_ctl_open();
    while (!phase_locked) begin
      @(negedge clk);
    end
  endtask

  // RANDOM START
  // Every output of a domain, data buses included, must be known once its
  // reset has acted.
  task automatic check_known_outputs(input bit core, input bit control, input string when);
    string unknown;
    unknown = "";
    if (core) begin
      if ($isunknown(sq_valid))  unknown = {unknown, " sq_valid"};
      if ($isunknown(sq_data))   unknown = {unknown, " sq_data"};
      if ($isunknown(cq_ready))  unknown = {unknown, " cq_ready"};
      if ($isunknown(fr_ready))  unknown = {unknown, " fr_ready"};
      if ($isunknown(wd_tvalid)) unknown = {unknown, " wd_tvalid"};
      if ($isunknown(wd_tdata))  unknown = {unknown, " wd_tdata"};
      if ($isunknown(wd_tlast))  unknown = {unknown, " wd_tlast"};
      if ($isunknown(wd_tuser))  unknown = {unknown, " wd_tuser"};
      if ($isunknown(rd_tready)) unknown = {unknown, " rd_tready"};
      if ($isunknown(ctl_phase)) unknown = {unknown, " ctl_phase"};
      if ($isunknown(scan_out))  unknown = {unknown, " scan_out"};
    end
    if (control) begin
      if ($isunknown(s_axil_awready)) unknown = {unknown, " s_axil_awready"};
      if ($isunknown(s_axil_wready))  unknown = {unknown, " s_axil_wready"};
      if ($isunknown(s_axil_bvalid))  unknown = {unknown, " s_axil_bvalid"};
      if ($isunknown(s_axil_bresp))   unknown = {unknown, " s_axil_bresp"};
      if ($isunknown(s_axil_arready)) unknown = {unknown, " s_axil_arready"};
      if ($isunknown(s_axil_rvalid))  unknown = {unknown, " s_axil_rvalid"};
      if ($isunknown(s_axil_rdata))   unknown = {unknown, " s_axil_rdata"};
      if ($isunknown(s_axil_rresp))   unknown = {unknown, " s_axil_rresp"};
      if ($isunknown(irq))            unknown = {unknown, " irq"};
    end
    if (unknown != "") begin
      fail($sformatf("outputs unknown %s:%s", when, unknown));
    end
  endtask

  // One reset from the first falling clock edge, at exactly the given
  // length. The pins start high, because a pin held low from time zero has
  // no falling edge, and the synchronizer would then act one edge late.
  // Each domain's outputs are judged from the edge that takes its reset,
  // because before that the block still shows its random state.
  task automatic first_reset(input bit core, input bit control, input int length);
    @(negedge clk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (control) begin
      ctl_rst_n = 1'b0;
    end
    repeat (length) begin
      @(negedge clk);
      if (core && core_in_reset && !monitors_on) begin
        monitors_on = 1'b1;
        note("core reset taken");
      end
      if (control && ctl_in_reset && !ctl_monitors_on) begin
        ctl_monitors_on = 1'b1;
        note("control reset taken");
      end
    end
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    if ((core && !monitors_on) || (control && !ctl_monitors_on)) begin
      fail("reset from the random start never taken");
    end
  endtask

  task automatic core_first_reset();
    first_reset(1'b1, 1'b0, CORE_RESET_MIN);
    while (core_in_reset) begin
      @(negedge clk);
    end
    check_known_outputs(1'b1, 1'b0, "at the release of the core reset");
    wait_core_open();
    check_known_outputs(1'b1, 1'b0, "after the shadow sweep");
  endtask

  task automatic ctl_first_reset();
    first_reset(1'b0, 1'b1, CTL_RESET_MIN);
    wait_ctl_open();
    check_known_outputs(1'b0, 1'b1, "after the control reset");
  endtask

  // The bench cannot set the block's state, so the simulator starts every
  // flop and memory of the block from random values (or all ones or zeros).
  // The reset that the test names comes first, from that state. A domain
  // that it leaves unreset is reset alone afterwards, so that traffic starts
  // from a known state. Without a joint reset the control clock phase is
  // judged from the first control edge after both resets. The test's own
  // cases begin with a reset in mid-traffic, which would hide what the
  // start left behind, so traffic over the whole window is judged first.
  task automatic power_up_random();
    note($sformatf("random start, %s first", test_name));
    case (test_name)
      "reset_core": begin
        core_first_reset();
        ctl_first_reset();
      end
      "reset_ctl": begin
        ctl_first_reset();
        core_first_reset();
      end
      default: begin
        first_reset(1'b1, 1'b1, CORE_RESET_MIN);
        while (core_in_reset) begin
          @(negedge clk);
        end
        check_known_outputs(1'b1, 1'b0, "at the release of the joint reset");
        wait_core_open();
        wait_ctl_open();
        check_known_outputs(1'b1, 1'b1, "after the joint reset");
      end
    endcase
    if (!phase_locked && phase_restarts == 0) begin
      while (!ctl_edge) begin
        @(negedge clk);
      end
      phase_locked = 1'b1;
    end
    while (!phase_locked) begin
      @(negedge clk);
    end
    check_known_outputs(1'b1, 1'b1, "before traffic");

    watchdog_cycles = cycle + 40000;
    device_defaults();
    configure(random_word(), MIX_RESET, 32'h0000_0070, WINDOW_RESET, 200, 48);
    start_run();
    wait_idle(20000);
    final_checks();
    report_run("traffic after the random start");
  endtask

  // Each test runs in a process of its own, which keeps the simulator's
  // generated code in pieces of a reasonable size.
  int   test_code;
  bit   test_done;
  event test_start;

  function automatic int test_number(input string name);
    case (name)
      "workload":    return 1;
      "peak":        return 2;
      "release":     return 3;
      "hazards":     return 4;
      "ids":         return 5;
      "raced":       return 6;
      "errors":      return 7;
      "regs":        return 8;
      "reset_core":  return 9;
      "reset_ctl":   return 10;
      "reset_both":  return 11;
      "ordering":    return 12;
      "dealloc_read": return 13;
      "check_write": return 14;
      "check_reset": return 15;
      "check_regs":  return 16;
      default:      return 0;
    endcase
  endfunction

  initial begin : run_workload
    forever begin
      @(test_start);
      if (test_code == 1) begin
        test_workload();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_peak
    forever begin
      @(test_start);
      if (test_code == 2) begin
        test_peak();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_release
    forever begin
      @(test_start);
      if (test_code == 3) begin
        test_release();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_hazards
    forever begin
      @(test_start);
      if (test_code == 4) begin
        test_hazards();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_ids
    forever begin
      @(test_start);
      if (test_code == 5) begin
        test_ids();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_raced
    forever begin
      @(test_start);
      if (test_code == 6) begin
        test_raced();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_errors
    forever begin
      @(test_start);
      if (test_code == 7) begin
        test_errors();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_regs
    forever begin
      @(test_start);
      if (test_code == 8) begin
        test_regs();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_reset_core
    forever begin
      @(test_start);
      if (test_code == 9) begin
        test_reset_core();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_reset_ctl
    forever begin
      @(test_start);
      if (test_code == 10) begin
        test_reset_ctl();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_reset_both
    forever begin
      @(test_start);
      if (test_code == 11) begin
        test_reset_both();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_ordering
    forever begin
      @(test_start);
      if (test_code == 12) begin
        test_ordering();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_dealloc_read
    forever begin
      @(test_start);
      if (test_code == 13) begin
        test_dealloc_read();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_check_write
    forever begin
      @(test_start);
      if (test_code == 14) begin
        test_check_write();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_check_reset
    forever begin
      @(test_start);
      if (test_code == 15) begin
        test_check_reset();
        test_done = 1'b1;
      end
    end
  end

  initial begin : run_check_regs
    forever begin
      @(test_start);
      if (test_code == 16) begin
        test_check_regs();
        test_done = 1'b1;
      end
    end
  end

  initial begin
    int    seed;
    string start;
    string list;
    string tests[$];
    int    from;
    start = "reset";
    void'($value$plusargs("start=%s", start));
    random_start = (start == "random");
    init_bench();
    if (start != "random" && start != "reset") begin
      fail($sformatf("unknown start %s", start));
    end
    test_code = 0;
    test_done = 1'b0;
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));

    // +test=NAME or a list NAME,NAME run one after the other
    list = "workload";
    void'($value$plusargs("test=%s", list));
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    test_name = tests[0];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) ^ 32'h5851_F42D};
    void'(random_below(2));

    check_vectors();
    foreach (tests[i]) begin
      if (test_number(tests[i]) == 0) begin
        fail($sformatf("unknown test %s", tests[i]));
      end
    end
    if (random_start) begin
      power_up_random();
    end else begin
      power_up();
    end
    foreach (tests[i]) begin
      test_name = tests[i];
      test_code = test_number(test_name);
      test_done = 1'b0;
      -> test_start;
      wait (test_done);
      @(negedge clk);
    end
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
