// Command generator: random draw, ID and version allocation, command table write and SQ entry build.
module qex_cmdgen (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clearing,
  input  logic         cmd_start,
  input  logic         cmd_stop,

  // CONFIGURATION
  input  logic [31:0]  cfg_seed,
  input  logic [7:0]   cfg_read_below,
  input  logic [7:0]   cfg_write_below,
  input  logic [3:0]   cfg_len_base,
  input  logic [3:0]   cfg_len_mask,
  input  logic [7:0]   cfg_long_below,
  input  logic [12:0]  cfg_offset_mask,
  input  logic [31:0]  cfg_limit,
  input  logic [8:0]   cfg_max_outstanding,
  input  logic [31:0]  cfg_nsid,
  input  logic [63:0]  cfg_lba_base,
  input  logic [63:0]  cfg_data_base,

  // CANDIDATE TO THE TRACKER
  output logic         cand_valid,
  output logic [1:0]   cand_op,
  output logic [12:0]  cand_start,
  output logic [12:0]  cand_end,
  output logic [3:0]   cand_len_m1,
  input  logic         cand_take,
  output logic         can_issue_read,
  output logic         can_issue_write,

  // ISSUE FROM THE TRACKER
  input  logic         issue_valid,
  input  logic [1:0]   issue_op,
  input  logic [12:0]  issue_offset,
  input  logic [3:0]   issue_len_m1,
  input  logic [5:0]   issue_entry,
  input  logic [4:0]   held_count,

  // COMMAND TABLE PORT 3, WRITE
  output logic         ct_req,
  output logic [7:0]   ct_addr,
  output logic [63:0]  ct_wdata,
  input  logic         ct_gnt,

  // ISSUE RECORD TO THE COMPLETION MATCHER
  output logic         iss_valid,
  output logic [7:0]   iss_cid,
  output logic [1:0]   iss_op,
  output logic [3:0]   iss_len_m1,
  output logic [1:0]   iss_quarter,

  // ID RETURN FROM THE COMPLETION MATCHER
  input  logic         free_valid,
  input  logic [7:0]   free_cid,
  input  logic         free_is_read,
  input  logic [1:0]   free_quarter,

  // STATE
  output logic [13:0]  version_counter,
  output logic         started,
  output logic         running,
  output logic         limit_done,
  output logic         idle,
  output logic [8:0]   outstanding,

  // SUBMISSION QUEUE
  output logic         sq_valid,
  output logic [511:0] sq_data,
  input  logic         sq_ready,

  // EVENTS
  output logic         ev_issue,
  output logic         ev_read,
  output logic         ev_write,
  output logic         ev_dealloc,
  output logic         ev_stall
);

  import qex_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [3:0] lowest_clear(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // RUN CONTROL
  logic        start_taken;
  logic        draw;
  logic        limit_reached;
  logic [31:0] drawn_count;
  logic [32:0] drawn_after;

  assign start_taken   = cmd_start && !running && !clearing;
  assign drawn_after   = {1'b0, drawn_count} + 33'd1;
  assign limit_reached = (cfg_limit != '0) && (drawn_after >= {1'b0, cfg_limit});

  always_ff @(posedge clk) begin
    if (core_reset) begin
      running     <= 1'b0;
      started     <= 1'b0;
      limit_done  <= 1'b0;
      drawn_count <= '0;
    end else begin
      running <= (start_taken || (running && !(draw && limit_reached))) && !cmd_stop;
      if (start_taken) begin
        started     <= 1'b1;
        limit_done  <= 1'b0;
        drawn_count <= '0;
      end else if (draw) begin
        drawn_count <= drawn_after[31:0];
        if (limit_reached) begin
          limit_done <= 1'b1;
        end
      end
    end
  end

  // RANDOM STATE
  // The register holds the state already stepped for the next draw.
  logic [31:0] lfsr;

  always_ff @(posedge clk) begin
    if (start_taken) begin
      lfsr <= xorshift32((cfg_seed == '0) ? 32'd1 : cfg_seed);
    end else if (draw) begin
      lfsr <= xorshift32(lfsr);
    end
  end

  // DRAW STAGE
  logic        draw_valid;
  logic [1:0]  draw_op;
  logic [3:0]  draw_len_m1;
  logic [12:0] draw_offset;
  logic        cand_open;
  logic        draw_open;
  logic [1:0]  op_drawn;
  logic [4:0]  length_sum;
  logic [3:0]  len_m1_drawn;

  assign cand_open = !cand_valid || cand_take;
  assign draw_open = !draw_valid || cand_open;
  assign draw      = running && draw_open;

  assign length_sum = {1'b0, cfg_len_base} + {1'b0, lfsr[19:16] & cfg_len_mask};

  always_comb begin
    if (lfsr[7:0] < cfg_read_below) begin
      op_drawn = OP_READ;
    end else if (lfsr[7:0] < cfg_write_below) begin
      op_drawn = OP_WRITE;
    end else begin
      op_drawn = OP_DEALLOC;
    end
    if ((lfsr[15:8] < cfg_long_below) || length_sum[4]) begin
      len_m1_drawn = 4'd15;
    end else begin
      len_m1_drawn = length_sum[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (draw) begin
      draw_op     <= op_drawn;
      draw_len_m1 <= len_m1_drawn;
      draw_offset <= lfsr[31:19] & cfg_offset_mask;
    end
  end

  // CANDIDATE STAGE
  // A range that would leave the window is moved down to end on its last LBA.
  logic [13:0] draw_reach;

  assign draw_reach = {1'b0, draw_offset} + {10'b0, draw_len_m1};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      draw_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (draw_open) begin
        draw_valid <= draw;
      end
      if (cand_open) begin
        cand_valid <= draw_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_open && draw_valid) begin
      cand_op     <= draw_op;
      cand_len_m1 <= draw_len_m1;
      cand_start  <= draw_reach[13] ? {9'h1FF, ~draw_len_m1} : draw_offset;
      cand_end    <= draw_reach[13] ? 13'h1FFF : draw_reach[12:0];
    end
  end

  // ID MAP
  logic [255:0] id_busy;
  logic [255:0] id_busy_next;
  logic [7:0]   next_id;
  logic [15:0]  group_full;
  logic [3:0]   group_first [16];
  logic [3:0]   first_group;

  always_comb begin
    id_busy_next = id_busy;
    if (issue_valid) begin
      id_busy_next[next_id] = 1'b1;
    end
    if (free_valid) begin
      id_busy_next[free_cid] = 1'b0;
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_full[g]  = &id_busy_next[16*g +: 16];
      group_first[g] = lowest_clear(id_busy_next[16*g +: 16]);
    end
  end

  assign first_group = lowest_clear(group_full);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      id_busy <= '0;
      next_id <= '0;
    end else begin
      id_busy <= id_busy_next;
      next_id <= {first_group, group_first[first_group]};
    end
  end

  // OUTSTANDING COUNT
  logic [8:0] outstanding_next;

  always_comb begin
    outstanding_next = outstanding;
    if (issue_valid && !free_valid) begin
      outstanding_next = outstanding + 9'd1;
    end else if (free_valid && !issue_valid) begin
      outstanding_next = outstanding - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // VERSIONS AND READ QUARTERS
  logic        issue_read;
  logic [13:0] version_next;
  logic [8:0]  read_count      [4];
  logic [8:0]  read_count_next [4];

  assign issue_read   = issue_op == OP_READ;
  assign version_next = version_counter + 14'((issue_valid && !issue_read) ? 1 : 0);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_count_next[q] = read_count[q];
      if (issue_valid && issue_read && (version_counter[13:12] == 2'(q))) begin
        read_count_next[q] = read_count_next[q] + 9'd1;
      end
      if (free_valid && free_is_read && (free_quarter == 2'(q))) begin
        read_count_next[q] = read_count_next[q] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      version_counter <= '0;
      for (int q = 0; q < 4; q++) begin
        read_count[q] <= '0;
      end
    end else begin
      version_counter <= version_next;
      for (int q = 0; q < 4; q++) begin
        read_count[q] <= read_count_next[q];
      end
    end
  end

  // TABLE WRITE QUEUE
  // Entry 0 is the head. The request stays high until its grant, and it is
  // raised only while the SQ output stage has a place kept for that entry.
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [2:0]  queue_write_index;
  logic [7:0]  queue_cid      [QUEUE_DEPTH];
  logic [1:0]  queue_op       [QUEUE_DEPTH];
  logic [12:0] queue_offset   [QUEUE_DEPTH];
  logic [3:0]  queue_len_m1   [QUEUE_DEPTH];
  logic [13:0] queue_version  [QUEUE_DEPTH];
  logic [5:0]  queue_entry    [QUEUE_DEPTH];
  logic        queue_pop;

  assign queue_pop         = ct_req && ct_gnt;
  assign queue_write_index = queue_count - 3'(queue_pop);
  assign queue_count_next  = queue_count + 3'(issue_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (issue_valid && (queue_write_index == 3'(i))) begin
        queue_cid[i]     <= next_id;
        queue_op[i]      <= issue_op;
        queue_offset[i]  <= issue_offset;
        queue_len_m1[i]  <= issue_len_m1;
        queue_version[i] <= version_counter;
        queue_entry[i]   <= issue_entry;
      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        queue_cid[i]     <= queue_cid[i+1];
        queue_op[i]      <= queue_op[i+1];
        queue_offset[i]  <= queue_offset[i+1];
        queue_len_m1[i]  <= queue_len_m1[i+1];
        queue_version[i] <= queue_version[i+1];
        queue_entry[i]   <= queue_entry[i+1];
      end
    end
  end

  // TABLE WRITE AND ISSUE RECORD
  assign ct_addr     = queue_cid[0];
  assign ct_wdata    = {25'b0, queue_entry[0], queue_version[0], queue_len_m1[0], queue_offset[0], queue_op[0]};
  assign iss_valid   = queue_pop;
  assign iss_cid     = queue_cid[0];
  assign iss_op      = queue_op[0];
  assign iss_len_m1  = queue_len_m1[0];
  assign iss_quarter = queue_version[0][13:12];

  // SQ ENTRY FIELDS
  logic        new_read;
  logic        new_write;
  logic        new_dealloc;
  logic [63:0] new_prp1;
  logic [63:0] new_slba;

  assign new_read    = queue_op[0] == OP_READ;
  assign new_write   = queue_op[0] == OP_WRITE;
  assign new_dealloc = queue_op[0] == OP_DEALLOC;
  assign new_prp1    = cfg_data_base + {43'b0, queue_cid[0], 13'b0};
  assign new_slba    = cfg_lba_base + {51'b0, queue_offset[0]};

  // SQ OUTPUT STAGE
  // The main register drives the port, and the skid register takes a new
  // entry while the main one waits for sq_ready.
  logic        main_valid;
  logic        main_read;
  logic        main_write;
  logic        main_dealloc;
  logic [7:0]  main_cid;
  logic [31:0] main_nsid;
  logic [63:0] main_prp1;
  logic [63:0] main_slba;
  logic [3:0]  main_len_m1;
  logic        skid_valid;
  logic        skid_read;
  logic        skid_write;
  logic        skid_dealloc;
  logic [7:0]  skid_cid;
  logic [31:0] skid_nsid;
  logic [63:0] skid_prp1;
  logic [63:0] skid_slba;
  logic [3:0]  skid_len_m1;
  logic        sq_transfer;
  logic        main_open;
  logic        main_from_skid;
  logic        main_from_new;
  logic        skid_load;
  logic        main_valid_next;
  logic        skid_valid_next;

  assign sq_valid        = main_valid && !core_reset;
  assign sq_transfer     = sq_valid && sq_ready;
  assign main_open       = !main_valid || sq_transfer;
  assign main_from_skid  = main_open && skid_valid;
  assign main_from_new   = main_open && !skid_valid && queue_pop;
  assign skid_load       = queue_pop && !main_from_new;
  assign main_valid_next = (main_valid && !sq_transfer) || skid_valid || queue_pop;
  assign skid_valid_next = skid_load || (skid_valid && !main_open);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
      main_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      ct_req      <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      main_valid  <= main_valid_next;
      skid_valid  <= skid_valid_next;
      ct_req      <= (queue_count_next != '0) && !(main_valid_next && skid_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (main_from_skid) begin
      main_read    <= skid_read;
      main_write   <= skid_write;
      main_dealloc <= skid_dealloc;
      main_cid     <= skid_cid;
      main_nsid    <= skid_nsid;
      main_prp1    <= skid_prp1;
      main_slba    <= skid_slba;
      main_len_m1  <= skid_len_m1;
    end else if (main_from_new) begin
      main_read    <= new_read;
      main_write   <= new_write;
      main_dealloc <= new_dealloc;
      main_cid     <= queue_cid[0];
      main_nsid    <= cfg_nsid;
      main_prp1    <= new_prp1;
      main_slba    <= new_slba;
      main_len_m1  <= queue_len_m1[0];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_read    <= new_read;
      skid_write   <= new_write;
      skid_dealloc <= new_dealloc;
      skid_cid     <= queue_cid[0];
      skid_nsid    <= cfg_nsid;
      skid_prp1    <= new_prp1;
      skid_slba    <= new_slba;
      skid_len_m1  <= queue_len_m1[0];
    end
  end

  always_comb begin
    sq_data          = '0;
    sq_data[7:0]     = (main_read ? NVME_OPC_READ : '0)
                       | (main_write ? NVME_OPC_WRITE : '0)
                       | (main_dealloc ? NVME_OPC_WRITE_ZEROES : '0);
    sq_data[23:16]   = main_cid;
    sq_data[63:32]   = main_nsid;
    sq_data[255:192] = main_prp1;
    sq_data[383:320] = main_slba;
    sq_data[387:384] = main_len_m1;
    sq_data[409]     = main_dealloc;
  end

  // ISSUE PERMISSION
  // The permission in a cycle covers the tracker's decision in that cycle,
  // whose issue arrives one cycle later. The decision of the cycle before is
  // not yet seen here, so it is counted as an issue whenever it could be one.
  logic        maybe_issue;
  logic [9:0]  outstanding_claim;
  logic [3:0]  queue_claim;
  logic        resources_free;
  logic        quarter_change;
  logic [1:0]  next_quarter;
  logic        quarter_blocked;
  logic [8:0]  outstanding_limit;

  assign maybe_issue       = (can_issue_read || can_issue_write) && (cand_valid || (held_count != '0));
  assign outstanding_claim = {1'b0, outstanding_next} + 10'(maybe_issue);
  assign queue_claim       = {1'b0, queue_count_next} + 4'(maybe_issue);

  always_comb begin
    if (cfg_max_outstanding == '0) begin
      outstanding_limit = 9'd1;
    end else if (cfg_max_outstanding > 9'd256) begin
      outstanding_limit = 9'd256;
    end else begin
      outstanding_limit = cfg_max_outstanding;
    end
  end

  assign resources_free  = (outstanding_claim < {1'b0, outstanding_limit})
                           && (queue_claim < 4'(QUEUE_DEPTH));
  assign quarter_change  = (version_next[11:0] == 12'hFFF)
                           || (maybe_issue && (version_next[11:0] == 12'hFFE));
  assign next_quarter    = version_next[13:12] + 2'd1;
  assign quarter_blocked = quarter_change && (read_count_next[next_quarter] != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      can_issue_read  <= 1'b0;
      can_issue_write <= 1'b0;
    end else begin
      can_issue_read  <= resources_free;
      can_issue_write <= resources_free && !quarter_blocked;
    end
  end

  // STATUS
  assign idle = (outstanding == '0)
                && (held_count == '0)
                && !issue_valid
                && !draw_valid
                && !cand_valid;

  // EVENTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_issue   <= 1'b0;
      ev_read    <= 1'b0;
      ev_write   <= 1'b0;
      ev_dealloc <= 1'b0;
      ev_stall   <= 1'b0;
    end else begin
      ev_issue   <= sq_transfer;
      ev_read    <= sq_transfer && main_read;
      ev_write   <= sq_transfer && main_write;
      ev_dealloc <= sq_transfer && main_dealloc;
      ev_stall   <= cand_valid && !cand_take;
    end
  end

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

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                   issue_valid |-> !id_busy[next_id]);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                   free_valid |-> id_busy[free_cid]);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                   issue_valid |-> (queue_count < 3'(QUEUE_DEPTH)) || queue_pop);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                   queue_pop |-> !(main_valid && skid_valid));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                   ct_req && !ct_gnt |=> ct_req);

endmodule
