package qex_tb_pkg;

  // WINDOW AND SIZES
  localparam int WINDOW_LBAS     = 8192;
  localparam int BEATS           = 32;
  localparam int MAX_LBAS        = 16;
  localparam int NUM_IDS         = 256;
  localparam int VERSIONS        = 16384;
  localparam int QUARTER         = 4096;
  localparam int TRACKER_ENTRIES = 32;
  localparam int HOLD_SLOTS      = 12;

  // RESET LENGTHS IN CORE CYCLES
  localparam int CORE_RESET_MIN = 264;
  localparam int CTL_RESET_MIN  = 16;
  localparam int SWEEP_CYCLES   = 256;
  localparam int JOINT_RESTART  = 2;     // next control edge after a joint reset ends
  localparam int JOINT_CTL_HOLD = 8;     // fourth control edge after that, still in reset

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_OUTSTANDING     = 12'h00C;
  localparam logic [11:0] REG_SEED            = 12'h010;
  localparam logic [11:0] REG_MIX             = 12'h014;
  localparam logic [11:0] REG_LENGTH          = 12'h018;
  localparam logic [11:0] REG_WINDOW          = 12'h01C;
  localparam logic [11:0] REG_LIMIT           = 12'h020;
  localparam logic [11:0] REG_MAX_OUTSTANDING = 12'h024;
  localparam logic [11:0] REG_NSID            = 12'h028;
  localparam logic [11:0] REG_TIMEOUT         = 12'h02C;
  localparam logic [11:0] REG_LBA_BASE_LO     = 12'h030;
  localparam logic [11:0] REG_LBA_BASE_HI     = 12'h034;
  localparam logic [11:0] REG_DATA_BASE_LO    = 12'h038;
  localparam logic [11:0] REG_DATA_BASE_HI    = 12'h03C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h040;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h044;
  localparam logic [11:0] REG_ERRLOG_LEVEL    = 12'h048;
  localparam logic [11:0] REG_ERRLOG_LO       = 12'h04C;
  localparam logic [11:0] REG_ERRLOG_HI       = 12'h050;
  localparam logic [11:0] REG_CHECK           = 12'h054;
  localparam logic [11:0] REG_COUNTERS        = 12'h080;

  localparam int NUM_COUNTERS = 17;
  localparam int CNT_CMDS_ISSUED     = 0;
  localparam int CNT_READS           = 1;
  localparam int CNT_WRITES          = 2;
  localparam int CNT_DEALLOCS        = 3;
  localparam int CNT_HOLDS           = 4;
  localparam int CNT_CQ_GOOD         = 5;
  localparam int CNT_CQ_BAD_STATUS   = 6;
  localparam int CNT_CQ_UNKNOWN      = 7;
  localparam int CNT_LBAS_FETCHED    = 8;
  localparam int CNT_LBAS_COMPARED   = 9;
  localparam int CNT_LBAS_RACED      = 10;
  localparam int CNT_LBAS_UNWRITTEN  = 11;
  localparam int CNT_LBAS_BAD        = 12;
  localparam int CNT_DISCARDED       = 13;
  localparam int CNT_STALL_CYCLES    = 14;
  localparam int CNT_RUN_CYCLES      = 15;
  localparam int CNT_LBAS_UNEXPECTED = 16;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE              = 32'h5145_0100;
  localparam logic [31:0] SEED_RESET            = 32'h0000_0001;
  localparam logic [31:0] MIX_RESET             = 32'h0000_C080;
  localparam logic [31:0] LENGTH_RESET          = 32'h0000_10F0;
  localparam logic [31:0] WINDOW_RESET          = 32'h0000_1FFF;
  localparam logic [31:0] MAX_OUTSTANDING_RESET = 32'h0000_0100;
  localparam logic [31:0] NSID_RESET            = 32'h0000_0001;
  localparam logic [31:0] TIMEOUT_RESET         = 32'h0000_003F;

  // CONTROL AND STATUS BITS
  localparam logic [31:0] CTRL_START          = 32'h1;
  localparam logic [31:0] CTRL_STOP           = 32'h2;
  localparam logic [31:0] CTRL_CLEAR_COUNTERS = 32'h4;
  localparam logic [31:0] CTRL_CLEAR_ERRORS   = 32'h8;

  localparam logic [31:0] STATUS_RUNNING    = 32'h01;
  localparam logic [31:0] STATUS_STARTED    = 32'h02;
  localparam logic [31:0] STATUS_IDLE       = 32'h04;
  localparam logic [31:0] STATUS_LIMIT_DONE = 32'h08;
  localparam logic [31:0] STATUS_CLEARING   = 32'h10;
  localparam logic [31:0] STATUS_ALL        = 32'h1F;

  localparam logic [31:0] IRQ_ERROR    = 32'h1;
  localparam logic [31:0] IRQ_DONE     = 32'h2;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h4;
  localparam logic [31:0] IRQ_ALL      = 32'h7;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // COMMANDS
  localparam int OP_READ    = 0;
  localparam int OP_WRITE   = 1;
  localparam int OP_DEALLOC = 2;

  localparam logic [7:0] OPC_WRITE        = 8'h01;
  localparam logic [7:0] OPC_READ         = 8'h02;
  localparam logic [7:0] OPC_WRITE_ZEROES = 8'h08;

  // SHADOW STATES
  localparam int SIG_UNWRITTEN   = 0;
  localparam int SIG_WRITTEN     = 1;
  localparam int SIG_DEALLOCATED = 2;

  // READ LBA OUTCOMES
  localparam int OUT_COMPARE   = 0;
  localparam int OUT_ZERO      = 1;
  localparam int OUT_RACED     = 2;
  localparam int OUT_UNWRITTEN = 3;
  localparam int OUT_ONES      = 4;

  // ERROR CODES
  localparam int ERR_DATA_MISMATCH = 1;
  localparam int ERR_NOT_ZERO      = 2;
  localparam int ERR_STATUS        = 3;
  localparam int ERR_UNKNOWN_CID   = 4;
  localparam int ERR_BAD_FETCH     = 5;
  localparam int ERR_UNEXPECTED    = 6;
  localparam int ERR_MISSING_READ  = 7;

  typedef struct packed {
    logic [1:0]  op;
    logic [4:0]  length;
    logic [12:0] offset;
  } draw_t;

  // PATTERN
  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // Undoes one step, so that a received word names the seed it came from.
  function automatic logic [31:0] xorshift32_back(input logic [31:0] y);
    logic [31:0] x;
    x = y;
    for (int i = 0; i < 7; i++) begin
      x = y ^ (x << 5);
    end
    x = x ^ (x >> 17);
    y = x;
    for (int i = 0; i < 3; i++) begin
      x = y ^ (x << 13);
    end
    return x;
  endfunction

  function automatic logic [31:0] prbs_seed(input int offset, input int version);
    logic [12:0] o;
    logic [13:0] v;
    o = offset[12:0];
    v = version[13:0];
    return {v, o, 5'b10101};
  endfunction

  // Four steps from the state, word 4b in bits 31:0. The state after the
  // beat is its last word.
  function automatic logic [127:0] prbs_beat(input logic [31:0] state);
    logic [127:0] beat;
    logic [31:0]  x;
    x = state;
    for (int i = 0; i < 4; i++) begin
      x = xorshift32(x);
      beat[32*i +: 32] = x;
    end
    return beat;
  endfunction

  // RANGES
  function automatic bit overlaps(input int offset_a, input int length_a,
                                  input int offset_b, input int length_b);
    return (offset_a < offset_b + length_b) && (offset_b < offset_a + length_a);
  endfunction

  function automatic int version_distance(input int from, input int to);
    return (to - from) & (VERSIONS - 1);
  endfunction

  // A deallocated LBA under CHECK.DEALLOC_READ
  function automatic int dealloc_outcome(input int dealloc_read);
    case (dealloc_read & 3)
      0:       return OUT_ZERO;
      1:       return OUT_ONES;
      default: return OUT_UNWRITTEN;
    endcase
  endfunction

  // Outcome of one read LBA from the shadow signature, the read's version,
  // the version counter and the tracker's answer. The version test applies in
  // every state, an unwritten LBA included.
  function automatic int read_outcome(input int state, input int shadow_version,
                                      input int read_version, input int counter,
                                      input bit tracker_hit, input int dealloc_read = 0);
    if (tracker_hit) begin
      return OUT_RACED;
    end
    if (version_distance(read_version, shadow_version) < version_distance(read_version, counter)) begin
      return OUT_RACED;
    end
    case (state)
      SIG_WRITTEN:     return OUT_COMPARE;
      SIG_DEALLOCATED: return dealloc_outcome(dealloc_read);
      default:         return OUT_UNWRITTEN;
    endcase
  endfunction

  // GENERATOR
  // The command drawn from a state that has already been stepped.
  function automatic draw_t draw_command(input logic [31:0] state, input logic [31:0] mix,
                                         input logic [31:0] length_cfg, input logic [31:0] window);
    draw_t cmd;
    int    length;
    int    offset;
    int    raw;
    if (state[7:0] < mix[7:0]) begin
      cmd.op = 2'(OP_READ);
    end else if (state[7:0] < mix[15:8]) begin
      cmd.op = 2'(OP_WRITE);
    end else begin
      cmd.op = 2'(OP_DEALLOC);
    end
    if (state[15:8] < length_cfg[15:8]) begin
      length = 16;
    end else begin
      raw = int'(length_cfg[3:0]) + int'(state[19:16] & length_cfg[7:4]);
      length = 1 + ((raw > 15) ? 15 : raw);
    end
    offset = int'(state[31:19] & window[12:0]);
    if (offset + length > WINDOW_LBAS) begin
      offset = WINDOW_LBAS - length;
    end
    cmd.length = 5'(length);
    cmd.offset = 13'(offset);
    return cmd;
  endfunction

  // SUBMISSION QUEUE ENTRY
  function automatic logic [511:0] sq_entry(input int op, input int cid, input logic [31:0] nsid,
                                            input logic [63:0] data_base, input logic [63:0] lba_base,
                                            input int offset, input int length);
    logic [511:0] entry;
    logic [63:0]  prp1;
    logic [63:0]  slba;
    entry = '0;
    case (op)
      OP_READ:  entry[7:0] = OPC_READ;
      OP_WRITE: entry[7:0] = OPC_WRITE;
      default:  entry[7:0] = OPC_WRITE_ZEROES;
    endcase
    entry[31:16] = 16'(cid);
    entry[63:32] = nsid;
    prp1 = data_base + 64'(cid) * 64'd8192;
    slba = lba_base + 64'(offset);
    entry[6*32 +: 64]  = prp1;
    entry[10*32 +: 64] = slba;
    entry[12*32 +: 16] = 16'(length - 1);
    entry[12*32 + 25]  = (op == OP_DEALLOC);
    return entry;
  endfunction

  // COMPLETION QUEUE ENTRY
  function automatic logic [127:0] cq_entry(input logic [15:0] cid, input logic [14:0] status,
                                            input bit phase, input logic [95:0] filler);
    return {status, phase, cid, filler};
  endfunction

  // ERROR RECORD
  function automatic logic [63:0] error_record(input int code, input int cid, input int offset,
                                               input int version, input int detail);
    logic [63:0] record;
    record[63:60] = 4'(code);
    record[59:52] = 8'(cid);
    record[51:39] = 13'(offset);
    record[38:25] = 14'(version);
    record[24:0]  = 25'(detail);
    return record;
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("code %0d cid %0d offset %0d version %0d detail 0x%0h",
                     record[63:60], record[59:52], record[51:39], record[38:25], record[24:0]);
  endfunction

endpackage
