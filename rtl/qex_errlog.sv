// Error log: sixteen 64-bit records, three writers, read over the register file.
module qex_errlog (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        clear,
  input  logic        pop,

  input  logic        err0_valid,
  input  logic [63:0] err0_record,
  input  logic        err1_valid,
  input  logic [63:0] err1_record,
  input  logic        err2_valid,
  input  logic [63:0] err2_record,

  output logic [4:0]  level,
  output logic [15:0] dropped,
  output logic        overflow,
  output logic [63:0] head
);

  localparam int DEPTH = 16;

  // Both pointers are one-hot, so the slot of each arrival is a rotation of
  // the base pointer and selects its entry without a decoder.
  logic [63:0]      store [DEPTH];
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] write_ptr;
  logic [4:0]       count;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] ptr, input logic [1:0] steps);
    return (ptr << steps) | (ptr >> (5'(DEPTH) - {3'd0, steps}));
  endfunction

  // ROOM AFTER POP OR CLEAR
  // A pop frees its slot for the records of the same cycle. Room is decoded
  // from the count rather than subtracted, to keep the pop off the adders.
  logic pop_now;
  logic full;
  logic at_15;
  logic at_14;
  logic room1;
  logic room2;
  logic room3;

  assign pop_now = pop & (count != 5'd0);
  assign full    = count[4];
  assign at_15   = count == 5'd15;
  assign at_14   = count == 5'd14;
  assign room1   = clear | ~full | pop;
  assign room2   = clear | ~(full | at_15) | (at_15 & pop);
  assign room3   = clear | ~(full | at_15 | at_14) | (at_14 & pop);

  // ARRIVALS IN PORT ORDER
  logic [DEPTH-1:0] slot0;
  logic [DEPTH-1:0] slot1;
  logic [DEPTH-1:0] slot2;
  logic [DEPTH-1:0] slot_after;
  logic             keep0;
  logic             keep1;
  logic             keep2;
  logic [1:0]       kept;
  logic [1:0]       lost;

  assign slot0      = clear ? read_ptr : write_ptr;
  assign slot1      = rotate(slot0, {1'b0, err0_valid});
  assign slot2      = rotate(slot1, {1'b0, err1_valid});
  assign keep0      = err0_valid & room1;
  assign keep1      = err1_valid & ((err0_valid & room2) | (~err0_valid & room1));
  assign keep2      = err2_valid & ((err0_valid & err1_valid & room3) | ((err0_valid ^ err1_valid) & room2) | (~err0_valid & ~err1_valid & room1));
  assign kept       = {1'b0, keep0} + {1'b0, keep1} + {1'b0, keep2};
  assign lost       = {1'b0, err0_valid & ~keep0} + {1'b0, err1_valid & ~keep1} + {1'b0, err2_valid & ~keep2};
  assign slot_after = rotate(slot0, kept);

  // POINTERS AND COUNTS
  // Lost records are added to the dropped count one cycle late, to keep the
  // 16-bit sum off the arrival decode. A clear discards the pending ones,
  // because they were lost before it.
  logic [1:0]  lost_pending;
  logic [16:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped} + {15'd0, lost_pending};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_ptr     <= DEPTH'(1);
      write_ptr    <= DEPTH'(1);
      count        <= '0;
      lost_pending <= '0;
      dropped      <= '0;
      overflow     <= 1'b0;
    end else begin
      write_ptr    <= slot_after;
      lost_pending <= lost;
      if (clear) begin
        count    <= {3'd0, kept};
        dropped  <= '0;
        overflow <= 1'b0;
      end else begin
        read_ptr <= rotate(read_ptr, {1'b0, pop_now});
        count    <= count - {4'd0, pop_now} + {3'd0, kept};
        dropped  <= dropped_sum[15:0] | {16{dropped_sum[16]}};
        overflow <= overflow | (lost != 2'd0);
      end
    end
  end

  // RECORD STORE
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (keep0 && slot0[e]) begin
        store[e] <= err0_record;
      end else if (keep1 && slot1[e]) begin
        store[e] <= err1_record;
      end else if (keep2 && slot2[e]) begin
        store[e] <= err2_record;
      end
    end
  end

  logic [63:0] oldest;

  always_comb begin
    oldest = '0;
    for (int e = 0; e < DEPTH; e++) begin
      oldest = oldest | ({64{read_ptr[e]}} & store[e]);
    end
  end

  assign level = count;
  assign head  = (count != 5'd0) ? oldest : 64'd0;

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

  a_count_bound: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                                  count <= 5'(DEPTH) |=> count <= 5'(DEPTH));
  a_pointers_one_hot: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
                                       $onehot(read_ptr) && $onehot(write_ptr) |=> $onehot(read_ptr) && $onehot(write_ptr));

endmodule
