// Shadow memory: eight banks of LBA signatures with a completion update port and a checker read port.
module qex_shadow (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  output logic        clearing,

  // COMPLETION UPDATE
  input  logic        up_valid,
  input  logic [12:0] up_offset,
  input  logic [3:0]  up_len_m1,
  input  logic [15:0] up_sig,
  input  logic [13:0] up_tag,
  output logic        up_ready,
  output logic        up_done,
  output logic [13:0] up_done_tag,

  // CHECKER READ
  input  logic        ck_req,
  input  logic [12:0] ck_offset,
  output logic        ck_gnt,
  output logic        ck_valid,
  output logic [15:0] ck_sig
);

  localparam int BANKS = 8;
  localparam int LANES = 4;

  // CLEAR SWEEP
  logic       reset_seen;
  logic [7:0] sweep_row;
  logic       sweeping;

  assign sweeping = core_reset | clearing;

  // The sweep restarts in the first cycle of a reset. An unknown reset_seen
  // at power-up takes the restart branch too. Where a random start leaves it
  // high, the row counter still steps through the whole reset, which covers
  // every row in a reset of the minimum length.
  always_ff @(posedge clk) begin
    reset_seen <= core_reset;
    if (!core_reset || reset_seen) begin
      if (sweeping) begin
        sweep_row <= sweep_row + 8'd1;
      end
      if (sweeping && (&sweep_row)) begin
        clearing <= 1'b0;
      end
    end else begin
      sweep_row <= '0;
      clearing  <= 1'b1;
    end
  end

  // UPDATE RANGE
  logic [4:0] lane_sum;
  logic [2:0] last_step;   // words after the first
  logic [1:0] last_lane;
  logic [2:0] first_bank;
  logic [7:0] first_row;
  logic [7:0] wrap_row;

  assign lane_sum   = {3'd0, up_offset[1:0]} + {1'b0, up_len_m1};
  assign last_step  = lane_sum[4:2];
  assign last_lane  = lane_sum[1:0];
  assign first_bank = up_offset[4:2];
  assign first_row  = up_offset[12:5];
  assign wrap_row   = first_row + 8'd1;

  // PIPELINE STATE
  // A: partial words are read. B: the read word, or a word still in C, is
  // merged. C: every word of the update is written and up_done is raised.
  logic [BANKS-1:0]            new_touch;
  logic [BANKS-1:0]            new_partial;
  logic [BANKS-1:0]            conflict;
  logic [BANKS-1:0][7:0]       new_row;
  logic [BANKS-1:0][LANES-1:0] new_mask;

  logic                        up_take;
  logic                        a_valid;
  logic [15:0]                 a_sig;
  logic [13:0]                 a_tag;
  logic [BANKS-1:0]            a_touch;
  logic [BANKS-1:0]            a_partial;
  logic [BANKS-1:0][7:0]       a_row;
  logic [BANKS-1:0][LANES-1:0] a_mask;

  logic                        b_valid;
  logic [15:0]                 b_sig;
  logic [13:0]                 b_tag;
  logic [BANKS-1:0]            b_touch;
  logic [BANKS-1:0]            b_use_c;   // old word comes from C, not from the bank
  logic [BANKS-1:0][7:0]       b_row;
  logic [BANKS-1:0][LANES-1:0] b_mask;

  logic                        c_valid;
  logic [13:0]                 c_tag;
  logic [BANKS-1:0]            c_touch;
  logic [BANKS-1:0][7:0]       c_row;
  logic [BANKS-1:0][63:0]      c_word;

  logic [BANKS-1:0]            bank_busy;
  logic [BANKS-1:0][63:0]      bank_rdata;

  // An update is refused when one of its partial words must be read from a
  // bank that C writes at another row in the next cycle, or when its word is
  // forwarded from C and the update behind it would overwrite C at another row.
  assign up_ready = ~sweeping & ~|conflict;
  assign up_take  = up_valid & up_ready;

  // CHECKER GRANT
  assign ck_gnt = ck_req & ~sweeping & ~bank_busy[ck_offset[4:2]];

  // CHECK ENABLE
  // The checks start once the core reset has acted. The flag starts at 0
  // even in a random-start simulation, and synthesis removes it because no
  // logic reads it. Sampling it leaves out the edge that takes the reset.
  logic reset_acted = 1'b0;   // checks only

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_acted <= 1'b1;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0]  step;
    logic [1:0]  low_lane;
    logic [1:0]  high_lane;
    logic        wrap;   // the range has passed bank 7
    logic        ck_here;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [63:0] old_word;
    logic [63:0] merged;

    // range decode
    assign step      = 3'(bank) - first_bank;
    assign low_lane  = (step == 3'd0) ? up_offset[1:0] : 2'd0;
    assign high_lane = (step == last_step) ? last_lane : 2'd3;

    assign new_mask[bank]    = (4'b1111 << low_lane) & (4'b1111 >> (2'd3 - high_lane));
    assign new_touch[bank]   = step <= last_step;
    assign new_partial[bank] = new_touch[bank] & ~&new_mask[bank];
    assign wrap              = ({1'b0, first_bank} + {1'b0, step}) > 4'd7;
    assign new_row[bank]     = wrap ? wrap_row : first_row;

    assign conflict[bank] = new_partial[bank] & b_touch[bank]
                          & ((new_row[bank] != b_row[bank])
                             | (a_touch[bank] & (a_row[bank] != b_row[bank])));

    // bank access, sweep first, then write-back, update read, checker read
    assign bank_busy[bank] = c_touch[bank] | a_partial[bank];
    assign ck_here         = ck_gnt & (ck_offset[4:2] == 3'(bank));
    assign ce              = sweeping | c_touch[bank] | a_partial[bank] | ck_here;
    assign we              = sweeping | c_touch[bank];
    assign wdata           = sweeping ? 64'd0 : c_word[bank];

    always_comb begin
      if (sweeping) begin
        addr = sweep_row;
      end else if (c_touch[bank]) begin
        addr = c_row[bank];
      end else if (a_partial[bank]) begin
        addr = a_row[bank];
      end else begin
        addr = ck_offset[12:5];
      end
    end

    qex_sram u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (bank_rdata[bank])
    );

    // merge in B
    assign old_word = b_use_c[bank] ? c_word[bank] : bank_rdata[bank];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_merge
      assign merged[16*lane +: 16] = b_mask[bank][lane] ? b_sig : old_word[16*lane +: 16];
    end

    always_ff @(posedge clk) begin
      if (b_touch[bank]) begin
        c_word[bank] <= merged;
      end
    end

    // A partial word whose bank is written in this cycle, at the same row,
    // is not read and takes the word held in C instead.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        b_use_c[bank] <= 1'b0;
      end else begin
        b_use_c[bank] <= a_partial[bank]
                       & ((b_touch[bank] & (b_row[bank] == a_row[bank]))
                          | (c_touch[bank] & (c_row[bank] == a_row[bank])));
      end
    end

    // checks
    no_split_read : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !$sampled(reset_acted))
      (a_partial[bank] && c_touch[bank]) |-> (a_row[bank] == c_row[bank]));

  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_valid   <= 1'b0;
      a_touch   <= '0;
      a_partial <= '0;
      b_valid   <= 1'b0;
      b_touch   <= '0;
      c_valid   <= 1'b0;
      c_touch   <= '0;
    end else begin
      a_valid   <= up_take;
      a_touch   <= up_take ? new_touch : '0;
      a_partial <= up_take ? new_partial : '0;
      b_valid   <= a_valid;
      b_touch   <= a_touch;
      c_valid   <= b_valid;
      c_touch   <= b_touch;
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid) begin
      a_sig  <= up_sig;
      a_tag  <= up_tag;
      a_row  <= new_row;
      a_mask <= new_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_sig  <= a_sig;
      b_tag  <= a_tag;
      b_row  <= a_row;
      b_mask <= a_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_tag <= b_tag;
      c_row <= b_row;
    end
  end

  assign up_done     = c_valid;
  assign up_done_tag = c_tag;

  // CHECKER RETURN
  logic       ck_pending;
  logic [2:0] ck_bank;
  logic [1:0] ck_lane;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ck_pending <= 1'b0;
      ck_valid   <= 1'b0;
    end else begin
      ck_pending <= ck_gnt;
      ck_valid   <= ck_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (ck_gnt) begin
      ck_bank <= ck_offset[4:2];
      ck_lane <= ck_offset[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ck_pending) begin
      ck_sig <= bank_rdata[ck_bank][16*ck_lane +: 16];
    end
  end

endmodule
