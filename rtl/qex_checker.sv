// Read data checker: LBA look-up, race test and pattern compare at 128 bits a cycle.
module qex_checker (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clearing,
  input  logic         started,
  input  logic [1:0]   dealloc_read,   // ctl_clk register, single core cycle path

  // READ DATA
  input  logic         rd_tvalid,
  input  logic [127:0] rd_tdata,
  input  logic         rd_tlast,
  input  logic [20:0]  rd_tuser,
  output logic         rd_tready,

  // COMMAND TABLE PORT 2
  output logic         ct_req,
  output logic [7:0]   ct_addr,
  input  logic         ct_gnt,
  input  logic         ct_rvalid,
  input  logic [63:0]  ct_rdata,

  // SHADOW READ
  output logic         ck_req,
  output logic [12:0]  ck_offset,
  input  logic         ck_gnt,
  input  logic         ck_valid,
  input  logic [15:0]  ck_sig,

  // TRACKER POINT QUERY
  output logic         pq_valid,
  output logic [12:0]  pq_offset,
  input  logic         pq_hit,

  input  logic [13:0]  version_counter,
  input  logic [255:0] rd_live,

  // READ PROGRESS TO THE COMPLETION MATCHER
  output logic         lba_valid,
  output logic [7:0]   lba_cid,

  // ERRORS AND EVENTS
  output logic         err_valid,
  output logic [63:0]  err_record,
  output logic         ev_compared,
  output logic         ev_raced,
  output logic         ev_unwritten,
  output logic         ev_bad,
  output logic         ev_unexpected,
  output logic         ev_discard_rd
);

  import qex_pkg::*;

  localparam int FIFO_DEPTH = 16;

  // BEAT INTAKE
  logic rd_ready_q;
  logic beat_take;
  logic expect_first;
  logic header_take;

  assign rd_tready   = rd_ready_q & ~core_reset;
  assign beat_take   = rd_tvalid & rd_tready;
  assign header_take = beat_take & expect_first;

  // BEAT BUFFER
  // Both pointers are one-hot, so that each pointer bit selects one entry and
  // the 129-bit read mux is a single AND-OR level per input.
  logic [127:0]          fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [FIFO_DEPTH-1:0] fifo_write_ptr;
  logic [FIFO_DEPTH-1:0] fifo_read_ptr;
  logic [4:0]            fifo_count;
  logic                  beat_pop;
  logic [127:0]          head_data;
  logic                  head_last;

  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (beat_take & fifo_write_ptr[e]) begin
        fifo_data[e] <= rd_tdata;
        fifo_last[e] <= rd_tlast;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      head_data = head_data | ({128{fifo_read_ptr[e]}} & fifo_data[e]);
    end
  end

  assign head_last = |(fifo_read_ptr & fifo_last);

  // LBA LOOK-UP
  logic                lookup_busy;
  logic [CID_W-1:0]    lookup_cid;
  logic [OFFSET_W-1:0] lookup_offset;
  logic                ct_req_q;
  logic                ck_req_q;
  logic                pq_valid_q;
  logic                pq_answer;
  logic                table_seen;
  logic                shadow_seen;
  logic                lookup_done;
  logic                context_take;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_busy <= 1'b0;
      ct_req_q    <= 1'b0;
      ck_req_q    <= 1'b0;
      pq_valid_q  <= 1'b0;
      pq_answer   <= 1'b0;
      table_seen  <= 1'b0;
      shadow_seen <= 1'b0;
    end else begin
      pq_valid_q <= header_take;
      pq_answer  <= pq_valid_q;
      if (header_take) begin
        lookup_busy <= 1'b1;
        ct_req_q    <= 1'b1;
        ck_req_q    <= 1'b1;
      end else begin
        if (ct_gnt) begin
          ct_req_q <= 1'b0;
        end
        if (ck_gnt) begin
          ck_req_q <= 1'b0;
        end
        if (context_take) begin
          lookup_busy <= 1'b0;
        end
      end
      if (context_take) begin
        table_seen  <= 1'b0;
        shadow_seen <= 1'b0;
      end else begin
        table_seen  <= table_seen | ct_rvalid;
        shadow_seen <= shadow_seen | ck_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      lookup_cid    <= rd_tuser[CID_W-1:0];
      lookup_offset <= rd_tuser[CID_W +: OFFSET_W];
    end
  end

  // Query and shadow read leave together, so the shadow is granted no earlier than the query.
  assign ct_req    = ct_req_q;
  assign ct_addr   = lookup_cid;
  assign pq_valid  = pq_valid_q;
  assign pq_offset = lookup_offset;
  assign ck_req    = ck_req_q;
  assign ck_offset = lookup_offset;

  // ANSWERS
  logic [1:0]          table_op;
  logic [OFFSET_W-1:0] table_offset;
  logic [LEN_W-1:0]    table_len_m1;
  logic [OFFSET_W:0]   table_distance;
  logic                tracker_hit;
  logic                table_ok;
  logic [VER_W-1:0]    read_version;
  logic [15:0]         shadow_sig;
  logic [VER_W-1:0]    counter_at_read;

  assign table_op       = ct_rdata[CT_OP_LSB +: 2];
  assign table_offset   = ct_rdata[CT_OFFSET_LSB +: OFFSET_W];
  assign table_len_m1   = ct_rdata[CT_LEN_LSB +: LEN_W];
  assign table_distance = {1'b0, lookup_offset} - {1'b0, table_offset};

  always_ff @(posedge clk) begin
    if (pq_answer) begin
      tracker_hit <= pq_hit;
    end
    if (ct_rvalid) begin
      table_ok     <= (table_op == OP_READ) & (table_distance[OFFSET_W:LEN_W] == '0) & (table_distance[LEN_W-1:0] <= table_len_m1);
      read_version <= ct_rdata[CT_VERSION_LSB +: VER_W];
    end
    if (ck_valid) begin
      shadow_sig      <= ck_sig;
      counter_at_read <= version_counter;
    end
  end

  // RACE TEST
  // Both version distances are registered once every answer is in, which
  // costs one cycle of look-up and keeps the two subtractions apart from the compare.
  logic [VER_W-1:0] shadow_version;
  logic [1:0]       shadow_state;
  logic             answers_in;
  logic             lookup_ready;
  logic [VER_W-1:0] shadow_distance;
  logic [VER_W-1:0] counter_distance;
  logic             raced;

  assign shadow_version = shadow_sig[VER_W-1:0];
  assign shadow_state   = shadow_sig[15:VER_W];
  assign answers_in     = table_seen & shadow_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_ready <= 1'b0;
    end else begin
      lookup_ready <= answers_in & ~context_take;
    end
  end

  always_ff @(posedge clk) begin
    if (answers_in) begin
      shadow_distance  <= shadow_version - read_version;
      counter_distance <= counter_at_read - read_version;
    end
  end

  assign raced       = tracker_hit | (shadow_distance < counter_distance);
  assign lookup_done = lookup_ready;

  // CURRENT LBA
  logic                cur_valid;
  logic [CID_W-1:0]    cur_cid;
  logic [OFFSET_W-1:0] cur_offset;
  logic [VER_W-1:0]    cur_version;
  logic [1:0]          cur_state;
  logic                cur_table_ok;
  logic                cur_raced;
  logic [4:0]          cur_beat;
  logic [31:0]         cur_prbs;
  logic [31:0]         pattern_word [4];
  logic                pop_last;

  assign beat_pop     = cur_valid & (fifo_count != 5'd0);
  assign pop_last     = beat_pop & head_last;
  assign context_take = lookup_done & (~cur_valid | pop_last);

  // Four generator steps per beat; the chain is linear and flattens into XOR trees.
  always_comb begin
    pattern_word[0] = xorshift32(cur_prbs);
    for (int i = 1; i < 4; i++) begin
      pattern_word[i] = xorshift32(pattern_word[i-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cur_valid <= 1'b0;
    end else if (context_take) begin
      cur_valid <= 1'b1;
    end else if (pop_last) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_take) begin
      cur_cid      <= lookup_cid;
      cur_offset   <= lookup_offset;
      cur_version  <= shadow_version;
      cur_state    <= shadow_state;
      cur_table_ok <= table_ok;
      cur_raced    <= raced;
      cur_beat     <= '0;
      cur_prbs     <= prbs_seed(lookup_offset, shadow_version);
    end else if (beat_pop) begin
      cur_beat <= cur_beat + 5'd1;
      cur_prbs <= pattern_word[3];
    end
  end

  // BUFFER POINTERS AND READY
  logic expect_first_next;
  logic lookup_busy_next;
  logic fifo_full_next;

  assign expect_first_next = beat_take ? rd_tlast : expect_first;
  assign lookup_busy_next  = header_take | (lookup_busy & ~context_take);
  assign fifo_full_next    = ~beat_pop & ((fifo_count == 5'(FIFO_DEPTH)) | ((fifo_count == 5'(FIFO_DEPTH - 1)) & beat_take));

  // A first beat is refused while the previous header still waits for the compare stage.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_write_ptr <= FIFO_DEPTH'(1);
      fifo_read_ptr  <= FIFO_DEPTH'(1);
      fifo_count     <= '0;
      expect_first   <= 1'b1;
      rd_ready_q     <= 1'b0;
    end else begin
      if (beat_take) begin
        fifo_write_ptr <= {fifo_write_ptr[FIFO_DEPTH-2:0], fifo_write_ptr[FIFO_DEPTH-1]};
      end
      if (beat_pop) begin
        fifo_read_ptr <= {fifo_read_ptr[FIFO_DEPTH-2:0], fifo_read_ptr[FIFO_DEPTH-1]};
      end
      fifo_count     <= fifo_count + {4'd0, beat_take} - {4'd0, beat_pop};
      expect_first   <= expect_first_next;
      rd_ready_q     <= ~clearing & ~fifo_full_next & ~(expect_first_next & lookup_busy_next);
    end
  end

  // BEAT STAGE
  // The expected beat is registered beside the received one, so that the
  // compare stage holds only the XOR and the OR tree.
  logic                x_valid;
  logic [127:0]        x_data;
  logic [127:0]        x_expected;
  logic                x_last;
  logic [4:0]          x_beat;
  logic [CID_W-1:0]    x_cid;
  logic [OFFSET_W-1:0] x_offset;
  logic [VER_W-1:0]    x_version;
  logic [1:0]          x_state;
  logic                x_table_ok;
  logic                x_raced;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      x_data     <= head_data;
      x_expected <= (cur_state == SIG_DEALLOCATED) ? '0 : {pattern_word[3], pattern_word[2], pattern_word[1], pattern_word[0]};
      x_last     <= head_last;
      x_beat     <= cur_beat;
      x_cid      <= cur_cid;
      x_offset   <= cur_offset;
      x_version  <= cur_version;
      x_state    <= cur_state;
      x_table_ok <= cur_table_ok;
      x_raced    <= cur_raced;
    end
  end

  // DEALLOCATED READ-BACK
  // Loaded as an LBA's first beat enters the beat stage. The compare and the
  // outcome read only that stage's beat, so one value holds for the whole
  // LBA, and a CHECK write or control reset never mixes two in one LBA.
  logic dealloc_ones;       // DEALLOC_READ 1: all bytes FFh
  logic dealloc_unchecked;  // DEALLOC_READ 2 or 3: not compared

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dealloc_ones      <= 1'b0;
      dealloc_unchecked <= 1'b0;
    end else if (beat_pop & (cur_beat == 5'd0)) begin
      dealloc_ones      <= dealloc_read == 2'd1;
      dealloc_unchecked <= dealloc_read[1];
    end
  end

  // COMPARE
  logic         x_zero;
  logic         x_ones;
  logic         beat_bad;
  logic         fail_seen;
  logic [4:0]   fail_beat;
  logic         lba_end;
  logic         lba_fail;
  logic [4:0]   lba_fail_beat;

  assign x_zero        = x_state == SIG_DEALLOCATED;
  assign x_ones        = x_zero & dealloc_ones;
  assign beat_bad      = x_ones ? ~&x_data : |(x_data ^ x_expected);
  assign lba_end       = x_valid & x_last;
  assign lba_fail      = fail_seen | beat_bad;
  assign lba_fail_beat = fail_seen ? fail_beat : x_beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fail_seen <= 1'b0;
    end else if (x_valid) begin
      fail_seen <= ~x_last & lba_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid & beat_bad & ~fail_seen) begin
      fail_beat <= x_beat;
    end
  end

  // OUTCOME
  // rd_live is read as the last beat is judged, not at the look-up, so that an
  // LBA of the same read reported just before has already been counted.
  logic lba_discard;
  logic lba_expected;
  logic lba_unexpected;
  logic lba_judged;
  logic lba_unwritten;
  logic lba_unchecked;
  logic lba_compared;
  logic lba_bad;

  assign lba_discard    = lba_end & ~started;
  assign lba_expected   = lba_end & started & rd_live[x_cid] & x_table_ok;
  assign lba_unexpected = lba_end & started & ~(rd_live[x_cid] & x_table_ok);
  assign lba_judged     = lba_expected & ~x_raced;
  assign lba_unchecked  = (x_state == SIG_UNWRITTEN) | (x_zero & dealloc_unchecked);
  assign lba_unwritten  = lba_judged & lba_unchecked;
  assign lba_compared   = lba_judged & ~lba_unchecked;
  assign lba_bad        = lba_compared & lba_fail;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lba_valid     <= 1'b0;
      err_valid     <= 1'b0;
      ev_compared   <= 1'b0;
      ev_raced      <= 1'b0;
      ev_unwritten  <= 1'b0;
      ev_bad        <= 1'b0;
      ev_unexpected <= 1'b0;
      ev_discard_rd <= 1'b0;
    end else begin
      lba_valid     <= lba_expected;
      err_valid     <= lba_unexpected | lba_bad;
      ev_compared   <= lba_compared;
      ev_raced      <= lba_expected & x_raced;
      ev_unwritten  <= lba_unwritten;
      ev_bad        <= lba_bad;
      ev_unexpected <= lba_unexpected;
      ev_discard_rd <= lba_discard;
    end
  end

  // ERROR RECORD
  logic [3:0]          err_code;
  logic [OFFSET_W-1:0] err_offset;
  logic [VER_W-1:0]    err_version;
  logic [4:0]          err_beat;

  always_ff @(posedge clk) begin
    if (lba_end) begin
      lba_cid    <= x_cid;
      err_offset <= x_offset;
      if (~(rd_live[x_cid] & x_table_ok)) begin
        err_code    <= ERR_UNEXPECTED_RD;
        err_version <= '0;
        err_beat    <= '0;
      end else if (x_zero) begin
        err_code    <= ERR_NOT_ZERO;
        err_version <= '0;
        err_beat    <= lba_fail_beat;
      end else begin
        err_code    <= ERR_DATA_MISMATCH;
        err_version <= x_version;
        err_beat    <= lba_fail_beat;
      end
    end
  end

  assign err_record = {err_code, lba_cid, err_offset, err_version, 20'd0, err_beat};

  // INVARIANTS
  // The checks start once the core reset has acted. The flag starts at 0
  // even in a random-start simulation, and synthesis removes it because no
  // logic reads it. Sampling it leaves out the edge that takes the reset.
  logic reset_acted = 1'b0;   // checks only

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_acted <= 1'b1;
    end
  end

  a_dealloc_held: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                                   !(beat_pop & (cur_beat == 5'd0)) |=> $stable(dealloc_ones) && $stable(dealloc_unchecked));

  a_pointers_one_hot: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                                       $onehot(fifo_write_ptr) && $onehot(fifo_read_ptr) |=> $onehot(fifo_write_ptr) && $onehot(fifo_read_ptr));

endmodule
