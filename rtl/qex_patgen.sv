// Pattern generator: fetch queue, command look-up and 128-bit write data stream.
module qex_patgen (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clearing,
  input  logic         started,

  // FETCH REQUESTS
  input  logic         fr_valid,
  input  logic [7:0]   fr_cid,
  input  logic [3:0]   fr_idx,
  output logic         fr_ready,

  // COMMAND TABLE PORT 1
  output logic         ct_req,
  output logic [7:0]   ct_addr,
  input  logic         ct_gnt,
  input  logic         ct_rvalid,
  input  logic [63:0]  ct_rdata,

  input  logic [255:0] wr_live,

  // WRITE DATA
  output logic         wd_tvalid,
  output logic [127:0] wd_tdata,
  output logic         wd_tlast,
  output logic [20:0]  wd_tuser,
  input  logic         wd_tready,

  // ERRORS AND EVENTS
  output logic         err_valid,
  output logic [63:0]  err_record,
  output logic         ev_fetch
);

  import qex_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  // FETCH INTAKE
  logic             fr_ready_q;
  logic             fetch_take;
  logic             lookup_valid;
  logic             lookup_fresh;
  logic [CID_W-1:0] lookup_cid;
  logic [3:0]       lookup_idx;
  logic             lookup_live;
  logic             lookup_started;
  logic             ct_req_q;

  assign fr_ready   = fr_ready_q & ~core_reset;
  assign fetch_take = fr_valid & fr_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
      ct_req_q     <= 1'b0;
    end else begin
      lookup_fresh <= fetch_take;
      if (fetch_take) begin
        lookup_valid <= 1'b1;
        ct_req_q     <= 1'b1;
      end else begin
        if (ct_gnt) begin
          ct_req_q <= 1'b0;
        end
        if (ct_rvalid) begin
          lookup_valid <= 1'b0;
        end
      end
    end
  end

  // The ID is judged one cycle after the transfer, from the registered request. A CQ
  // entry taken at the same edge clears wr_live one cycle later still, so the fetch
  // sees the state before that completion and after every earlier one.
  always_ff @(posedge clk) begin
    if (fetch_take) begin
      lookup_cid <= fr_cid;
      lookup_idx <= fr_idx;
    end
    if (lookup_fresh) begin
      lookup_live    <= wr_live[lookup_cid];
      lookup_started <= started;
    end
  end

  assign ct_req  = ct_req_q;
  assign ct_addr = lookup_cid;

  // JUDGE ON TABLE WORD
  logic [OFFSET_W-1:0] table_offset;
  logic [LEN_W-1:0]    table_len_m1;
  logic [VER_W-1:0]    table_version;
  logic                fetch_good;
  logic [OFFSET_W-1:0] lba_offset;

  assign table_offset  = ct_rdata[CT_OFFSET_LSB +: OFFSET_W];
  assign table_len_m1  = ct_rdata[CT_LEN_LSB +: LEN_W];
  assign table_version = ct_rdata[CT_VERSION_LSB +: VER_W];
  assign fetch_good    = lookup_live & (lookup_idx <= table_len_m1);
  assign lba_offset    = fetch_good ? table_offset + {9'd0, lookup_idx} : '0;

  // The record is built from the look-up registers, which hold until the cycle after
  // err_valid because the next fetch is taken no earlier than that cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= ct_rvalid & lookup_started & ~fetch_good;
    end
  end

  assign err_record = {ERR_BAD_FETCH, lookup_cid, 13'd0, 14'd0, 21'd0, lookup_idx};

  // FETCH QUEUE
  // Entries hold the looked-up answer, not the request. A write that completes
  // and whose ID is reissued while its fetch waits here cannot change the answer.
  logic                queue_zero    [QUEUE_DEPTH];
  logic [CID_W-1:0]    queue_cid     [QUEUE_DEPTH];
  logic [OFFSET_W-1:0] queue_offset  [QUEUE_DEPTH];
  logic [VER_W-1:0]    queue_version [QUEUE_DEPTH];
  logic [1:0]          queue_write_ptr;
  logic [1:0]          queue_read_ptr;
  logic [2:0]          queue_count;
  logic [2:0]          queue_count_next;
  logic                queue_push;
  logic                queue_pop;

  assign queue_push       = ct_rvalid;
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_zero[queue_write_ptr]    <= ~fetch_good;
      queue_cid[queue_write_ptr]     <= lookup_cid;
      queue_offset[queue_write_ptr]  <= lba_offset;
      queue_version[queue_write_ptr] <= table_version;
    end
  end

  // A new fetch is taken only once the look-up is free and the queue has room for its answer.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      fr_ready_q      <= 1'b0;
    end else begin
      queue_write_ptr <= queue_write_ptr + {1'b0, queue_push};
      queue_read_ptr  <= queue_read_ptr + {1'b0, queue_pop};
      queue_count     <= queue_count_next;
      fr_ready_q      <= ~clearing & ~fetch_take & (~lookup_valid | ct_rvalid) & (queue_count_next != 3'(QUEUE_DEPTH));
    end
  end

  // STREAM
  // The generator advances whenever the skid register is empty, so wd_tready
  // only reaches the output stage and never the queue or the generator state.
  logic               stream_active;
  logic [4:0]         stream_beat;
  logic [31:0]        stream_state;
  logic               stream_zero;
  logic [TUSER_W-1:0] stream_tuser;
  logic               skid_valid;
  logic               beat_fire;
  logic               stream_end;
  logic [31:0]        pattern_word [4];
  logic [127:0]       beat_data;
  logic               beat_last;

  assign beat_fire  = stream_active & ~skid_valid;
  assign beat_last  = stream_beat == 5'(BEATS - 1);
  assign stream_end = beat_fire & beat_last;
  assign queue_pop  = (queue_count != 3'd0) & (~stream_active | stream_end);

  // Four generator steps per beat; the chain is linear and flattens into XOR trees.
  always_comb begin
    pattern_word[0] = xorshift32(stream_state);
    for (int i = 1; i < 4; i++) begin
      pattern_word[i] = xorshift32(pattern_word[i-1]);
    end
  end

  assign beat_data = stream_zero ? '0 : {pattern_word[3], pattern_word[2], pattern_word[1], pattern_word[0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_active <= 1'b0;
    end else if (queue_pop) begin
      stream_active <= 1'b1;
    end else if (stream_end) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      stream_beat  <= '0;
      stream_state <= prbs_seed(queue_offset[queue_read_ptr], queue_version[queue_read_ptr]);
      stream_zero  <= queue_zero[queue_read_ptr];
      stream_tuser <= {queue_offset[queue_read_ptr], queue_cid[queue_read_ptr]};
    end else if (beat_fire) begin
      stream_beat  <= stream_beat + 5'd1;
      stream_state <= pattern_word[3];
    end
  end

  // OUTPUT STAGE AND SKID
  logic               wd_valid_q;
  logic               output_free;
  logic [127:0]       skid_data;
  logic               skid_last;
  logic [TUSER_W-1:0] skid_tuser;

  assign output_free = ~wd_valid_q | wd_tready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wd_valid_q <= 1'b0;
      skid_valid <= 1'b0;
      ev_fetch   <= 1'b0;
    end else begin
      ev_fetch <= wd_valid_q & wd_tready & wd_tlast;
      if (output_free) begin
        wd_valid_q <= skid_valid | beat_fire;
        skid_valid <= 1'b0;
      end else if (beat_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      skid_data  <= beat_data;
      skid_last  <= beat_last;
      skid_tuser <= stream_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        wd_tdata <= skid_data;
        wd_tuser <= skid_tuser;
      end else begin
        wd_tdata <= beat_data;
        wd_tuser <= stream_tuser;
      end
    end
  end

  // TLAST is known from reset on, because the four-state reset check
  // treats it as a control output.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wd_tlast <= 1'b0;
    end else if (output_free) begin
      wd_tlast <= skid_valid ? skid_last : beat_fire & beat_last;
    end
  end

  assign wd_tvalid = wd_valid_q & ~core_reset;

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

  a_output_hold: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                                  wd_tvalid && !wd_tready |=> wd_tvalid && $stable(wd_tdata) && $stable(wd_tuser) && $stable(wd_tlast));

endmodule
