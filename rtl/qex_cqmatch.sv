// Completion matcher: CQ parse, outstanding-ID map, shadow update, hazard release and ID return.
module qex_cqmatch (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clearing,
  input  logic         started,
  input  logic [15:0]  cfg_timeout,

  // COMPLETION QUEUE
  input  logic         cq_valid,
  input  logic [127:0] cq_data,
  output logic         cq_ready,

  // ISSUE RECORD FROM THE GENERATOR
  input  logic         iss_valid,
  input  logic [7:0]   iss_cid,
  input  logic [1:0]   iss_op,
  input  logic [3:0]   iss_len_m1,
  input  logic [1:0]   iss_quarter,

  // COMMAND TABLE PORT 0
  output logic         ct_req,
  output logic [7:0]   ct_addr,
  input  logic         ct_gnt,
  input  logic         ct_rvalid,
  input  logic [63:0]  ct_rdata,

  // SHADOW UPDATE
  output logic         up_valid,
  output logic [12:0]  up_offset,
  output logic [3:0]   up_len_m1,
  output logic [15:0]  up_sig,
  output logic [13:0]  up_tag,
  input  logic         up_ready,
  input  logic         up_done,
  input  logic [13:0]  up_done_tag,

  // HAZARD RELEASE
  output logic         rel_valid,
  output logic [5:0]   rel_entry,

  // ID RETURN TO THE GENERATOR
  output logic         free_valid,
  output logic [7:0]   free_cid,
  output logic         free_is_read,
  output logic [1:0]   free_quarter,

  // READ DATA PROGRESS FROM THE CHECKER
  input  logic         lba_valid,
  input  logic [7:0]   lba_cid,

  // ID STATE
  output logic [255:0] wr_live,
  output logic [255:0] rd_live,

  // ERRORS AND EVENTS
  output logic         err_valid,
  output logic [63:0]  err_record,
  output logic         ev_cq_good,
  output logic         ev_cq_bad_status,
  output logic         ev_cq_unknown,
  output logic         ev_discard_cq
);

  import qex_pkg::*;

  localparam int IDS = NUM_IDS;

  function automatic logic [IDS-1:0] one_hot(input logic [CID_W-1:0] id);
    one_hot = '0;
    one_hot[id] = 1'b1;
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [CID_W-1:0] lowest_id(input logic [IDS-1:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_low;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_low[g] = lowest_of_16(bits[16*g +: 16]);
    end
    group = lowest_of_16(group_any);
    return {group, group_low[group]};
  endfunction

  // ID STATE
  logic [IDS-1:0]      live;       // issued, CQ not yet taken
  logic [IDS-1:0]      is_read;
  logic [IDS-1:0]      is_write;
  logic [IDS-1:0]      good;
  logic [IDS-1:0]      rd_wait;    // read LBAs still expected
  logic [IDS-1:0]      rd_cq;      // read CQ taken, ID held for its data
  logic [IDS-1:0]      retry;      // shadow update refused, table read again
  logic [IDS-1:0]      to_free;
  logic [IDS-1:0][1:0] quarter;
  logic [IDS-1:0][3:0] left_m1;    // read LBAs still expected, minus one
  logic [IDS-1:0][1:0] age;        // time-out visits since the CQ

  // CQ INPUT
  logic        cq_take;
  logic        s1_valid;
  logic        s1_discard;
  logic [15:0] s1_cid;
  logic [14:0] s1_status;

  assign cq_ready = ~core_reset & ~clearing;
  assign cq_take  = cq_valid & cq_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid   <= 1'b0;
      s1_discard <= 1'b0;
    end else begin
      s1_valid   <= cq_take & started;
      s1_discard <= cq_take & ~started;
    end
  end

  always_ff @(posedge clk) begin
    if (cq_take) begin
      s1_cid    <= cq_data[111:96];
      s1_status <= cq_data[127:113];
    end
  end

  assign ev_discard_cq = s1_discard;

  // ID CHECK
  logic [CID_W-1:0] s1_id;
  logic             s1_in_range;
  logic             s1_known;
  logic             s1_read;
  logic             s1_good;

  assign s1_id       = s1_cid[7:0];
  assign s1_in_range = s1_cid[15:8] == 8'd0;
  assign s1_known    = s1_valid & s1_in_range & live[s1_id];
  assign s1_read     = is_read[s1_id];
  assign s1_good     = s1_status == 15'd0;

  // TABLE READ
  // Every CQ entry reads the table in E1. A refused update reads it again
  // in a cycle without a CQ entry.
  logic             retry_valid;
  logic [CID_W-1:0] retry_id;
  logic             retry_go;

  assign retry_go = retry_valid & ~s1_valid;
  assign ct_req   = s1_valid | retry_valid;
  assign ct_addr  = s1_valid ? s1_id : retry_id;

  // E2 AND E3
  logic             s2_update;
  logic             s2_known;
  logic             s2_unknown;
  logic             s2_good;
  logic [CID_W-1:0] s2_id;
  logic [7:0]       s2_cid_high;
  logic [14:0]      s2_status;

  logic             s3_update;
  logic             s3_status_err;
  logic             s3_unknown;
  logic             s3_good;
  logic [CID_W-1:0] s3_id;
  logic [7:0]       s3_cid_high;
  logic [14:0]      s3_status;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_update     <= 1'b0;
      s2_known      <= 1'b0;
      s2_unknown    <= 1'b0;
      s3_update     <= 1'b0;
      s3_status_err <= 1'b0;
      s3_unknown    <= 1'b0;
    end else begin
      s2_update     <= (s1_known & ~s1_read) | retry_go;
      s2_known      <= s1_known;
      s2_unknown    <= s1_valid & ~s1_known;
      s3_update     <= s2_update;
      s3_status_err <= s2_known & ~s2_good;
      s3_unknown    <= s2_unknown;
    end
  end

  always_ff @(posedge clk) begin
    if (ct_req) begin
      s2_id       <= ct_addr;
      s2_cid_high <= s1_cid[15:8];
      s2_status   <= s1_status;
      s2_good     <= s1_valid ? s1_good : good[retry_id];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_update || s2_known || s2_unknown) begin
      s3_id       <= s2_id;
      s3_cid_high <= s2_cid_high;
      s3_status   <= s2_status;
      s3_good     <= s2_good;
    end
  end

  assign ev_cq_good       = s2_known & s2_good;
  assign ev_cq_bad_status = s2_known & ~s2_good;
  assign ev_cq_unknown    = s2_unknown;

  // SHADOW UPDATE
  logic [1:0]          ct_op;
  logic [OFFSET_W-1:0] ct_offset;
  logic [VER_W-1:0]    ct_version;

  assign ct_op      = ct_rdata[CT_OP_LSB +: 2];
  assign ct_offset  = ct_rdata[CT_OFFSET_LSB +: OFFSET_W];
  assign ct_version = ct_rdata[CT_VERSION_LSB +: VER_W];

  assign up_valid  = s3_update;
  assign up_offset = ct_offset;
  assign up_len_m1 = ct_rdata[CT_LEN_LSB +: LEN_W];
  assign up_tag    = {ct_rdata[CT_ENTRY_LSB +: ENTRY_W], s3_id};

  always_comb begin
    if (!s3_good) begin
      up_sig = {SIG_UNWRITTEN, 14'd0};
    end else if (ct_op == OP_WRITE) begin
      up_sig = {SIG_WRITTEN, ct_version};
    end else begin
      up_sig = {SIG_DEALLOCATED, ct_version};
    end
  end

  logic             refused;
  logic [CID_W-1:0] refused_id;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refused <= 1'b0;
    end else begin
      refused <= s3_update & ~up_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_update) begin
      refused_id <= s3_id;
    end
  end

  // RELEASE
  assign rel_valid = up_done;
  assign rel_entry = up_done_tag[13:8];

  // READ PROGRESS
  logic       lba_active;
  logic       lba_last;
  logic [3:0] lba_left;

  assign lba_active = lba_valid & rd_wait[lba_cid];
  assign lba_last   = lba_active & (left_m1[lba_cid] == 4'd0);
  assign lba_left   = left_m1[lba_cid] - 4'd1;

  // TIME-OUT SCAN
  // Visits wait while a CQ record is leaving, so that MISSING_READ never
  // meets another record in the same cycle.
  logic [15:0]      scan_wait;
  logic [CID_W-1:0] scan_id;
  logic             scan_due;
  logic             scan_visit;
  logic             scan_hit;
  logic             scan_expire;
  logic             missing;
  logic [1:0]       scan_age;
  logic             s3_record;

  assign s3_record   = s3_unknown | s3_status_err;
  assign scan_due    = scan_wait == 16'd0;
  assign scan_visit  = scan_due & ~s3_record;
  assign scan_hit    = scan_visit & rd_cq[scan_id] & rd_wait[scan_id];
  assign scan_expire = scan_hit & (age[scan_id] == 2'd2);
  assign missing     = scan_expire & good[scan_id];
  assign scan_age    = age[scan_id] + 2'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_wait <= '0;
      scan_id   <= '0;
    end else if (scan_visit) begin
      scan_wait <= cfg_timeout;
      scan_id   <= scan_id + 8'd1;
    end else if (!scan_due) begin
      scan_wait <= scan_wait - 16'd1;
    end
  end

  // ERROR RECORDS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= s3_record | missing;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_unknown) begin
      err_record <= {ERR_UNKNOWN_CID, s3_id, 13'd0, 14'd0, 17'd0, s3_cid_high};
    end else if (s3_status_err) begin
      err_record <= {ERR_STATUS, s3_id, ct_offset, ct_version, 10'd0, s3_status};
    end else if (missing) begin
      err_record <= {ERR_MISSING_RD, scan_id, 52'd0};
    end
  end

  // ID STATE UPDATE
  logic [IDS-1:0] iss_sel;
  logic [IDS-1:0] cq_sel;
  logic [IDS-1:0] lba_sel;
  logic [IDS-1:0] last_sel;
  logic [IDS-1:0] visit_sel;
  logic [IDS-1:0] expire_sel;
  logic [IDS-1:0] refuse_sel;
  logic [IDS-1:0] retry_sel;
  logic [IDS-1:0] done_sel;
  logic [IDS-1:0] free_sel;
  logic [IDS-1:0] rd_done;

  assign iss_sel    = {IDS{iss_valid}} & one_hot(iss_cid);
  assign cq_sel     = {IDS{s1_known}} & one_hot(s1_id);
  assign lba_sel    = {IDS{lba_active}} & one_hot(lba_cid);
  assign last_sel   = {IDS{lba_last}} & one_hot(lba_cid);
  assign visit_sel  = {IDS{scan_hit}} & one_hot(scan_id);
  assign expire_sel = {IDS{scan_expire}} & one_hot(scan_id);
  assign refuse_sel = {IDS{refused}} & one_hot(refused_id);
  assign retry_sel  = {IDS{retry_go}} & one_hot(retry_id);
  assign done_sel   = {IDS{up_done}} & one_hot(up_done_tag[7:0]);
  assign rd_done    = rd_cq & ~rd_wait;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live    <= '0;
      rd_wait <= '0;
      rd_cq   <= '0;
      retry   <= '0;
      to_free <= '0;
    end else begin
      live    <= (live & ~cq_sel) | iss_sel;
      rd_wait <= (rd_wait & ~last_sel & ~expire_sel) | (iss_sel & {IDS{iss_op == OP_READ}});
      rd_cq   <= (rd_cq & ~rd_done & ~expire_sel) | (cq_sel & {IDS{s1_read}});
      retry   <= (retry & ~retry_sel) | refuse_sel;
      to_free <= (to_free & ~free_sel) | rd_done | expire_sel | done_sel;
    end
  end

  always_ff @(posedge clk) begin
    for (int id = 0; id < IDS; id++) begin
      if (iss_sel[id]) begin
        is_read[id]  <= iss_op == OP_READ;
        is_write[id] <= iss_op == OP_WRITE;
        quarter[id]  <= iss_quarter;
        left_m1[id]  <= iss_len_m1;
      end else if (lba_sel[id]) begin
        left_m1[id] <= lba_left;
      end
      if (cq_sel[id]) begin
        good[id] <= s1_good;
        age[id]  <= 2'd0;
      end else if (visit_sel[id]) begin
        age[id] <= scan_age;
      end
    end
  end

  // LIVE MAPS
  // A write's bit clears at the end of the cycle after its CQ transfer. The
  // fetch path judges a request one cycle after its own transfer, so a fetch
  // taken with the CQ entry still finds the write live and a later one does not.
  assign wr_live = live & is_write;
  assign rd_live = rd_wait;

  // RETRY PICK
  always_ff @(posedge clk) begin
    if (core_reset) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= ~retry_go & (|retry);
    end
  end

  always_ff @(posedge clk) begin
    if (!retry_go) begin
      retry_id <= lowest_id(retry);
    end
  end

  // ID RETURN
  logic             sel_valid;
  logic [CID_W-1:0] sel_id;
  logic [IDS-1:0]   free_next;

  assign free_sel  = {IDS{sel_valid}} & one_hot(sel_id);
  assign free_next = to_free & ~free_sel;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sel_valid  <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      sel_valid  <= |free_next;
      free_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    sel_id <= lowest_id(free_next);
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      free_cid     <= sel_id;
      free_is_read <= is_read[sel_id];
      free_quarter <= quarter[sel_id];
    end
  end

  // CHECKS
  // The checks start once the core reset has acted. The flag starts at 0
  // even in a random-start simulation, and synthesis removes it because no
  // logic reads it. Sampling it leaves out the edge that takes the reset.
  logic reset_acted = 1'b0;   // checks only

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_acted <= 1'b1;
    end
  end

  port0_granted : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
    ct_req |-> ct_gnt);

  table_word_back : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
    (s3_update || s3_status_err) |-> ct_rvalid);

endmodule
