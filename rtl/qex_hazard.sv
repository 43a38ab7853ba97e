// Hazard tracker: in-flight write ranges, holding slots and the single-cycle issue decision.
module qex_hazard #(
  parameter int HAZ_ENTRIES = 48,
  parameter int HOLD_SLOTS  = 20
) (
  input  logic        clk,
  input  logic        core_reset,

  // CANDIDATE FROM THE GENERATOR
  input  logic        cand_valid,
  input  logic [1:0]  cand_op,
  input  logic [12:0] cand_start,
  input  logic [12:0] cand_end,
  input  logic [3:0]  cand_len_m1,
  output logic        cand_take,
  input  logic        can_issue_read,
  input  logic        can_issue_write,

  // ISSUE
  output logic        issue_valid,
  output logic [1:0]  issue_op,
  output logic [12:0] issue_offset,
  output logic [3:0]  issue_len_m1,
  output logic [5:0]  issue_entry,

  // RELEASE
  input  logic        rel_valid,
  input  logic [5:0]  rel_entry,

  // POINT QUERY
  input  logic        pq_valid,
  input  logic [12:0] pq_offset,
  output logic        pq_hit,

  // STATUS
  output logic [6:0]  entries_used,
  output logic [4:0]  held_count,
  output logic        ev_hold
);

  import qex_pkg::*;

  localparam int AGE_BITS = HOLD_SLOTS * (HOLD_SLOTS - 1) / 2;

  // Slots a < b share one age bit, set while a is the older.
  function automatic int age_bit(input int first, input int second);
    return first * (2 * HOLD_SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  function automatic logic ranges_overlap(input logic [12:0] a_start,
                                          input logic [12:0] a_end,
                                          input logic [12:0] b_start,
                                          input logic [12:0] b_end);
    return (a_start <= b_end) && (b_start <= a_end);
  endfunction

  // ENTRIES
  logic [HAZ_ENTRIES-1:0] entry_valid;
  logic [12:0]            entry_start [HAZ_ENTRIES];
  logic [12:0]            entry_end   [HAZ_ENTRIES];

  // The entry allocated by the last decision is written into the array one
  // cycle later, from the issue registers. Until then it is compared as the
  // pending entry, which keeps the wide entry write out of the decision cycle.
  logic                   pending_valid;
  logic [12:0]            pending_end;

  // HOLDING SLOTS
  logic [HOLD_SLOTS-1:0]  slot_valid;
  logic [1:0]             slot_op          [HOLD_SLOTS];
  logic [12:0]            slot_start       [HOLD_SLOTS];
  logic [12:0]            slot_end         [HOLD_SLOTS];
  logic [3:0]             slot_len_m1      [HOLD_SLOTS];
  logic [HAZ_ENTRIES-1:0] slot_entry_mask  [HOLD_SLOTS];  // entries it waits for
  logic [HOLD_SLOTS-1:0]  slot_slot_mask   [HOLD_SLOTS];  // older slots it waits for
  logic [HOLD_SLOTS-1:0]  slot_pending_hit;               // also waits for the pending entry
  logic [AGE_BITS-1:0]    age;

  // RELEASE AND PENDING DECODE
  logic [HAZ_ENTRIES-1:0] release_mask;
  logic [HAZ_ENTRIES-1:0] pending_mask;

  always_comb begin
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      release_mask[e] = rel_valid && (rel_entry == ENTRY_W'(e));
      pending_mask[e] = pending_valid && (issue_entry == ENTRY_W'(e));
    end
  end

  // CANDIDATE COMPARES
  logic                   cand_pending_hit;
  logic [HAZ_ENTRIES-1:0] cand_entry_hit;
  logic [HOLD_SLOTS-1:0]  cand_slot_hit;
  logic                   cand_blocked;

  assign cand_pending_hit = ranges_overlap(cand_start, cand_end, issue_offset, pending_end);

  // An entry released in this cycle no longer counts.
  always_comb begin
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      cand_entry_hit[e] = (entry_valid[e]
                           && !release_mask[e]
                           && ranges_overlap(cand_start, cand_end, entry_start[e], entry_end[e]))
                          || (pending_mask[e] && cand_pending_hit);
    end
    for (int s = 0; s < HOLD_SLOTS; s++) begin
      cand_slot_hit[s] = slot_valid[s]
                         && ranges_overlap(cand_start, cand_end, slot_start[s], slot_end[s]);
    end
  end

  assign cand_blocked = (|cand_entry_hit) || (|cand_slot_hit);

  // FREE ENTRY
  logic [HAZ_ENTRIES-1:0] entry_busy;
  logic [HAZ_ENTRIES-1:0] free_entry_onehot;
  logic [ENTRY_W-1:0]     free_entry;
  logic                   write_allowed;

  assign entry_busy = entry_valid | pending_mask;

  for (genvar e = 0; e < HAZ_ENTRIES; e++) begin : g_free_entry
    if (e == 0) begin : g_first
      assign free_entry_onehot[e] = !entry_busy[e];
    end else begin : g_rest
      assign free_entry_onehot[e] = !entry_busy[e] && (&entry_busy[e-1:0]);
    end
  end

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      free_entry = free_entry | (free_entry_onehot[e] ? ENTRY_W'(e) : '0);
    end
  end

  assign write_allowed = can_issue_write && (entries_used != 7'(HAZ_ENTRIES));

  // FREE SLOT
  logic [HOLD_SLOTS-1:0]  free_slot_onehot;

  for (genvar s = 0; s < HOLD_SLOTS; s++) begin : g_free_slot
    if (s == 0) begin : g_first
      assign free_slot_onehot[s] = !slot_valid[s];
    end else begin : g_rest
      assign free_slot_onehot[s] = !slot_valid[s] && (&slot_valid[s-1:0]);
    end
  end

  // SLOT READINESS
  logic [HOLD_SLOTS-1:0]  slot_is_write;
  logic [HOLD_SLOTS-1:0]  slot_ready;
  logic [HOLD_SLOTS-1:0]  slot_allowed;

  always_comb begin
    for (int s = 0; s < HOLD_SLOTS; s++) begin
      slot_is_write[s] = slot_op[s] != OP_READ;
      slot_ready[s]    = slot_valid[s]
                         && !slot_pending_hit[s]
                         && (slot_slot_mask[s] == '0)
                         && ((slot_entry_mask[s] & ~release_mask) == '0);
      slot_allowed[s]  = slot_ready[s] && (slot_is_write[s] ? write_allowed : can_issue_read);
    end
  end

  // OLDEST ALLOWED SLOT
  logic [HOLD_SLOTS-1:0]  older_than [HOLD_SLOTS];  // bit t of row s: slot t is older than s
  logic [HOLD_SLOTS-1:0]  slot_select;
  logic                   slot_issue;
  logic                   slot_issue_write;

  always_comb begin
    for (int s = 0; s < HOLD_SLOTS; s++) begin
      older_than[s] = '0;
      for (int t = 0; t < HOLD_SLOTS; t++) begin
        if (t < s) begin
          older_than[s][t] = age[age_bit(t, s)];
        end else if (t > s) begin
          older_than[s][t] = !age[age_bit(s, t)];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < HOLD_SLOTS; s++) begin
      slot_select[s] = slot_allowed[s] && ((slot_allowed & older_than[s]) == '0);
    end
  end

  assign slot_issue       = |slot_allowed;
  assign slot_issue_write = |(slot_select & slot_is_write);

  // DECISION
  logic                   cand_is_write;
  logic                   cand_issue;
  logic                   cand_move;
  logic                   allocate;
  logic                   issue_go;
  logic [HOLD_SLOTS-1:0]  slot_fill;

  assign cand_is_write = cand_op != OP_READ;
  assign cand_issue    = cand_valid
                         && !cand_blocked
                         && !slot_issue
                         && (cand_is_write ? write_allowed : can_issue_read);
  assign cand_move     = cand_valid && cand_blocked && !(&slot_valid);
  assign cand_take     = cand_issue || cand_move;
  assign issue_go      = slot_issue || cand_issue;
  assign allocate      = slot_issue_write || (cand_issue && cand_is_write);
  assign slot_fill     = cand_move ? free_slot_onehot : '0;

  // ISSUE SELECT
  logic [1:0]             select_op;
  logic [12:0]            select_start;
  logic [12:0]            select_end;
  logic [3:0]             select_len_m1;

  always_comb begin
    select_op     = slot_issue ? '0 : cand_op;
    select_start  = slot_issue ? '0 : cand_start;
    select_end    = slot_issue ? '0 : cand_end;
    select_len_m1 = slot_issue ? '0 : cand_len_m1;
    for (int s = 0; s < HOLD_SLOTS; s++) begin
      select_op     = select_op     | (slot_select[s] ? slot_op[s]     : '0);
      select_start  = select_start  | (slot_select[s] ? slot_start[s]  : '0);
      select_end    = select_end    | (slot_select[s] ? slot_end[s]    : '0);
      select_len_m1 = select_len_m1 | (slot_select[s] ? slot_len_m1[s] : '0);
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid   <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      issue_valid   <= issue_go;
      pending_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      issue_op     <= select_op;
      issue_offset <= select_start;
      issue_len_m1 <= select_len_m1;
      issue_entry  <= free_entry;
      pending_end  <= select_end;
    end
  end

  // ENTRY ARRAY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | pending_mask) & ~release_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      if (pending_mask[e]) begin
        entry_start[e] <= issue_offset;
        entry_end[e]   <= pending_end;
      end
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_select) | slot_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < HOLD_SLOTS; s++) begin
      if (slot_fill[s]) begin
        slot_op[s]     <= cand_op;
        slot_start[s]  <= cand_start;
        slot_end[s]    <= cand_end;
        slot_len_m1[s] <= cand_len_m1;
      end
    end
  end

  // A slot's masks only ever lose bits, except for the entry that is being
  // allocated by an older overlapping slot as it issues. A slot never gets
  // the bit of an entry that is free or released in the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < HOLD_SLOTS; s++) begin
      if (slot_fill[s]) begin
        slot_entry_mask[s]  <= cand_entry_hit;
        slot_slot_mask[s]   <= cand_slot_hit & ~slot_select;
        slot_pending_hit[s] <= |(cand_slot_hit & slot_select & slot_is_write);
      end else if (slot_valid[s]) begin
        slot_entry_mask[s]  <= (slot_entry_mask[s] & ~release_mask)
                               | (slot_pending_hit[s] ? pending_mask : '0);
        slot_slot_mask[s]   <= slot_slot_mask[s] & ~slot_select;
        slot_pending_hit[s] <= |(slot_slot_mask[s] & slot_select & slot_is_write);
      end
    end
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    for (int a = 0; a < HOLD_SLOTS; a++) begin
      for (int b = a + 1; b < HOLD_SLOTS; b++) begin
        if (slot_fill[b]) begin
          age[age_bit(a, b)] <= 1'b1;
        end else if (slot_fill[a]) begin
          age[age_bit(a, b)] <= 1'b0;
        end
      end
    end
  end

  // COUNTS AND EVENTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_count   <= '0;
      entries_used <= '0;
      ev_hold      <= 1'b0;
    end else begin
      if (cand_move && !slot_issue) begin
        held_count <= held_count + 5'd1;
      end else if (slot_issue && !cand_move) begin
        held_count <= held_count - 5'd1;
      end
      if (allocate && !rel_valid) begin
        entries_used <= entries_used + 7'd1;
      end else if (rel_valid && !allocate) begin
        entries_used <= entries_used - 7'd1;
      end
      ev_hold <= cand_move;
    end
  end

  // POINT QUERY
  logic [HAZ_ENTRIES-1:0] pq_entry_hit;
  logic                   pq_pending_hit;

  always_comb begin
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      pq_entry_hit[e] = entry_valid[e] && (entry_start[e] <= pq_offset) && (pq_offset <= entry_end[e]);
    end
  end

  assign pq_pending_hit = pending_valid && (issue_offset <= pq_offset) && (pq_offset <= pending_end);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pq_hit <= 1'b0;
    end else begin
      pq_hit <= pq_valid && ((|pq_entry_hit) || pq_pending_hit);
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
                   rel_valid |-> (release_mask & entry_valid) != '0);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                   held_count == 5'($countones(slot_valid)));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                   entries_used == 7'($countones(entry_valid)) + 7'(pending_valid));

endmodule
