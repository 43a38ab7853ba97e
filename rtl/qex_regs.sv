// AXI4-Lite register file, event counters and interrupt.
module qex_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ctl_clk,
  input  logic        ctl_reset,
  input  logic        ctl_phase,

  // AXI4-LITE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // CONFIGURATION
  output logic [31:0] cfg_seed,
  output logic [7:0]  cfg_read_below,
  output logic [7:0]  cfg_write_below,
  output logic [3:0]  cfg_len_base,
  output logic [3:0]  cfg_len_mask,
  output logic [7:0]  cfg_long_below,
  output logic [12:0] cfg_offset_mask,
  output logic [31:0] cfg_limit,
  output logic [8:0]  cfg_max_outstanding,
  output logic [31:0] cfg_nsid,
  output logic [15:0] cfg_timeout,
  output logic [63:0] cfg_lba_base,
  output logic [63:0] cfg_data_base,
  output logic [1:0]  cfg_dealloc_read,

  // COMMANDS, ONE CORE CYCLE EACH
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_clear_errors,
  output logic        errlog_pop,

  // CORE STATUS
  input  logic        st_running,
  input  logic        st_started,
  input  logic        st_idle,
  input  logic        st_limit_done,
  input  logic        st_clearing,
  input  logic [8:0]  st_outstanding,
  input  logic [6:0]  st_entries,
  input  logic [4:0]  st_held,
  input  logic [4:0]  errlog_level,
  input  logic [15:0] errlog_dropped,
  input  logic        errlog_overflow,
  input  logic [63:0] errlog_head,

  // CORE EVENTS, ONE CORE CYCLE EACH
  input  logic        ev_issue,
  input  logic        ev_read,
  input  logic        ev_write,
  input  logic        ev_dealloc,
  input  logic        ev_hold,
  input  logic        ev_stall,
  input  logic        ev_cq_good,
  input  logic        ev_cq_bad_status,
  input  logic        ev_cq_unknown,
  input  logic        ev_discard_cq,
  input  logic        ev_fetch,
  input  logic        ev_compared,
  input  logic        ev_raced,
  input  logic        ev_unwritten,
  input  logic        ev_bad,
  input  logic        ev_unexpected,
  input  logic        ev_discard_rd
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_OUTSTANDING     = 12'h00C;
  localparam logic [11:0] ADDR_SEED            = 12'h010;
  localparam logic [11:0] ADDR_MIX             = 12'h014;
  localparam logic [11:0] ADDR_LENGTH          = 12'h018;
  localparam logic [11:0] ADDR_WINDOW          = 12'h01C;
  localparam logic [11:0] ADDR_LIMIT           = 12'h020;
  localparam logic [11:0] ADDR_MAX_OUTSTANDING = 12'h024;
  localparam logic [11:0] ADDR_NSID            = 12'h028;
  localparam logic [11:0] ADDR_TIMEOUT         = 12'h02C;
  localparam logic [11:0] ADDR_LBA_BASE_LO     = 12'h030;
  localparam logic [11:0] ADDR_LBA_BASE_HI     = 12'h034;
  localparam logic [11:0] ADDR_DATA_BASE_LO    = 12'h038;
  localparam logic [11:0] ADDR_DATA_BASE_HI    = 12'h03C;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h040;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h044;
  localparam logic [11:0] ADDR_ERRLOG_LEVEL    = 12'h048;
  localparam logic [11:0] ADDR_ERRLOG_LO       = 12'h04C;
  localparam logic [11:0] ADDR_ERRLOG_HI       = 12'h050;
  localparam logic [11:0] ADDR_CHECK           = 12'h054;

  localparam logic [4:0]  LAST_REGISTER = 5'd21;   // CHECK at 0x054
  localparam logic [4:0]  LAST_COUNTER  = 5'd16;   // LBAS_UNEXPECTED at 0x0C0
  localparam int          COUNTERS      = 17;
  localparam int          DISCARDED     = 13;

  localparam logic [31:0] BLOCK_ID = 32'h5145_0100;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // Listed offsets: 0x000 to 0x054 and 0x080 to 0x0C0, word aligned. The
  // read multiplexer keeps its decode up to 0x050, and CHECK is selected
  // apart, so that the multiplexer's logic stays as it was.
  function automatic logic listed(input logic [11:0] address, input logic [4:0] last);
    logic low_block;
    logic counter_block;
    low_block     = !address[7] && (address[6:2] <= last);
    counter_block = address[7] && (address[6:2] <= LAST_COUNTER);
    return (address[11:8] == 4'h0) && (address[1:0] == 2'b00) && (low_block || counter_block);
  endfunction

  // WRITE CHANNEL
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        b_valid_q;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic [1:0]  write_response;
  logic        write_go;

  assign write_go = !aw_ready_q && !w_ready_q && !b_valid_q;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      aw_ready_q <= 1'b1;
      w_ready_q  <= 1'b1;
      b_valid_q  <= 1'b0;
    end else begin
      if (s_axil_awvalid && aw_ready_q) begin
        aw_ready_q <= 1'b0;
      end else if (b_valid_q && s_axil_bready) begin
        aw_ready_q <= 1'b1;
      end

      if (s_axil_wvalid && w_ready_q) begin
        w_ready_q <= 1'b0;
      end else if (b_valid_q && s_axil_bready) begin
        w_ready_q <= 1'b1;
      end

      if (write_go) begin
        b_valid_q <= 1'b1;
      end else if (s_axil_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_ready_q) begin
      write_address <= s_axil_awaddr;
    end
    if (w_ready_q) begin
      write_data    <= s_axil_wdata;
      write_strobes <= s_axil_wstrb;
    end
    if (write_go) begin
      write_response <= listed(write_address, LAST_REGISTER) ? OKAY : SLVERR;
    end
  end

  // READ CHANNEL
  logic        ar_ready_q;
  logic        r_valid_q;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic        read_go;
  logic        read_listed;
  logic        read_multiplexed;
  logic        read_check;
  logic [31:0] read_word;

  assign read_go     = !ar_ready_q && !r_valid_q;
  assign read_listed      = listed(read_address, LAST_REGISTER);
  assign read_multiplexed = listed(read_address, LAST_REGISTER - 5'd1);
  assign read_check       = read_address == ADDR_CHECK;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      ar_ready_q <= 1'b1;
      r_valid_q  <= 1'b0;
    end else begin
      if (s_axil_arvalid && ar_ready_q) begin
        ar_ready_q <= 1'b0;
      end else if (r_valid_q && s_axil_rready) begin
        ar_ready_q <= 1'b1;
      end

      if (read_go) begin
        r_valid_q <= 1'b1;
      end else if (s_axil_rready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  // Status, error log and counter words come straight from core flops. The
  // clocks are synchronous, so this is a single core cycle path.
  always_ff @(posedge ctl_clk) begin
    if (ar_ready_q) begin
      read_address <= s_axil_araddr;
    end
    if (read_go) begin
      read_data     <= read_check ? {30'b0, cfg_dealloc_read} : (read_multiplexed ? read_word : '0);
      read_response <= read_listed ? OKAY : SLVERR;
    end
  end

  // PORTS
  assign s_axil_awready = aw_ready_q && !ctl_reset;
  assign s_axil_wready  = w_ready_q && !ctl_reset;
  assign s_axil_bvalid  = b_valid_q && !ctl_reset;
  assign s_axil_bresp   = write_response;
  assign s_axil_arready = ar_ready_q && !ctl_reset;
  assign s_axil_rvalid  = r_valid_q && !ctl_reset;
  assign s_axil_rdata   = read_data;
  assign s_axil_rresp   = read_response;

  // CONFIGURATION REGISTERS
  logic [31:0] strobe_mask;
  logic [31:0] new_bits;
  logic [31:0] kept_bits;
  logic [2:0]  irq_enable;

  assign strobe_mask = {{8{write_strobes[3]}}, {8{write_strobes[2]}}, {8{write_strobes[1]}}, {8{write_strobes[0]}}};
  assign new_bits    = write_data & strobe_mask;
  assign kept_bits   = ~strobe_mask;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      cfg_seed            <= 32'h0000_0001;
      cfg_read_below      <= 8'h80;
      cfg_write_below     <= 8'hC0;
      cfg_len_base        <= 4'h0;
      cfg_len_mask        <= 4'hF;
      cfg_long_below      <= 8'h10;
      cfg_offset_mask     <= 13'h1FFF;
      cfg_limit           <= '0;
      cfg_max_outstanding <= 9'h100;
      cfg_nsid            <= 32'h0000_0001;
      cfg_timeout         <= 16'h003F;
      cfg_lba_base        <= '0;
      cfg_data_base       <= '0;
      irq_enable          <= '0;
      cfg_dealloc_read    <= '0;
    end else if (write_go) begin
      case (write_address)
        ADDR_SEED:            cfg_seed <= new_bits | (cfg_seed & kept_bits);
        ADDR_MIX:             {cfg_write_below, cfg_read_below} <= new_bits[15:0] | ({cfg_write_below, cfg_read_below} & kept_bits[15:0]);
        ADDR_LENGTH:          {cfg_long_below, cfg_len_mask, cfg_len_base} <= new_bits[15:0] | ({cfg_long_below, cfg_len_mask, cfg_len_base} & kept_bits[15:0]);
        ADDR_WINDOW:          cfg_offset_mask <= new_bits[12:0] | (cfg_offset_mask & kept_bits[12:0]);
        ADDR_LIMIT:           cfg_limit <= new_bits | (cfg_limit & kept_bits);
        ADDR_MAX_OUTSTANDING: cfg_max_outstanding <= new_bits[8:0] | (cfg_max_outstanding & kept_bits[8:0]);
        ADDR_NSID:            cfg_nsid <= new_bits | (cfg_nsid & kept_bits);
        ADDR_TIMEOUT:         cfg_timeout <= new_bits[15:0] | (cfg_timeout & kept_bits[15:0]);
        ADDR_LBA_BASE_LO:     cfg_lba_base[31:0] <= new_bits | (cfg_lba_base[31:0] & kept_bits);
        ADDR_LBA_BASE_HI:     cfg_lba_base[63:32] <= new_bits | (cfg_lba_base[63:32] & kept_bits);
        ADDR_DATA_BASE_LO:    cfg_data_base[31:0] <= new_bits | (cfg_data_base[31:0] & kept_bits);
        ADDR_DATA_BASE_HI:    cfg_data_base[63:32] <= new_bits | (cfg_data_base[63:32] & kept_bits);
        ADDR_IRQ_ENABLE:      irq_enable <= new_bits[2:0] | (irq_enable & kept_bits[2:0]);
        ADDR_CHECK:           cfg_dealloc_read <= new_bits[1:0] | (cfg_dealloc_read & kept_bits[1:0]);
        default:              ;
      endcase
    end
  end

  // CONTROL AND POP REQUESTS
  // Each request flop is high for one control cycle. The core takes it only
  // in the core cycle that ends on a control edge, so exactly once.
  logic control_write;
  logic start_request;
  logic stop_request;
  logic clear_counters_request;
  logic clear_errors_request;
  logic pop_request;

  assign control_write = write_go && (write_address == ADDR_CONTROL);

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      start_request          <= 1'b0;
      stop_request           <= 1'b0;
      clear_counters_request <= 1'b0;
      clear_errors_request   <= 1'b0;
      pop_request            <= 1'b0;
    end else begin
      start_request          <= control_write && write_data[0];
      stop_request           <= control_write && write_data[1];
      clear_counters_request <= control_write && write_data[2];
      clear_errors_request   <= control_write && write_data[3];
      pop_request            <= read_go && (read_address == ADDR_ERRLOG_HI);
    end
  end

  logic counters_clear;

  always_ff @(posedge clk) begin
    cmd_start        <= start_request && ctl_phase;
    cmd_stop         <= stop_request && ctl_phase;
    counters_clear   <= clear_counters_request && ctl_phase;
    cmd_clear_errors <= clear_errors_request && ctl_phase;
    errlog_pop       <= pop_request && ctl_phase;
  end

  // EVENT COUNTERS
  // Events are registered before the adders, so a clear taken in core cycle
  // N drops the events of cycle N.
  logic [COUNTERS-1:0] event_hit;
  logic                discard_pair;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_hit <= '0;
    end else begin
      event_hit <= {ev_unexpected, st_running, ev_stall, ev_discard_cq || ev_discard_rd, ev_bad,
                    ev_unwritten, ev_raced, ev_compared, ev_fetch, ev_cq_unknown, ev_cq_bad_status,
                    ev_cq_good, ev_hold, ev_dealloc, ev_write, ev_read, ev_issue};
    end
    discard_pair <= ev_discard_cq && ev_discard_rd;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [1:0] step;

    if (i == DISCARDED) begin : g_pair
      assign step = {discard_pair, !discard_pair};
    end else begin : g_single
      assign step = 2'd1;
    end

    always_ff @(posedge clk) begin
      if (core_reset || counters_clear) begin
        counter[i] <= '0;
      end else if (event_hit[i]) begin
        counter[i] <= counter[i] + 32'(step);
      end
    end
  end

  // READ MULTIPLEXER
  logic [2:0] irq_status;

  assign irq_status = {errlog_overflow, st_limit_done && st_idle, errlog_level != 5'd0};

  always_comb begin
    case (read_address)
      ADDR_ID:              read_word = BLOCK_ID;
      ADDR_CONTROL:         read_word = '0;
      ADDR_STATUS:          read_word = {27'b0, st_clearing, st_limit_done, st_idle, st_started, st_running};
      ADDR_OUTSTANDING:     read_word = {3'b0, st_held, 1'b0, st_entries, 7'b0, st_outstanding};
      ADDR_SEED:            read_word = cfg_seed;
      ADDR_MIX:             read_word = {16'b0, cfg_write_below, cfg_read_below};
      ADDR_LENGTH:          read_word = {16'b0, cfg_long_below, cfg_len_mask, cfg_len_base};
      ADDR_WINDOW:          read_word = {19'b0, cfg_offset_mask};
      ADDR_LIMIT:           read_word = cfg_limit;
      ADDR_MAX_OUTSTANDING: read_word = {23'b0, cfg_max_outstanding};
      ADDR_NSID:            read_word = cfg_nsid;
      ADDR_TIMEOUT:         read_word = {16'b0, cfg_timeout};
      ADDR_LBA_BASE_LO:     read_word = cfg_lba_base[31:0];
      ADDR_LBA_BASE_HI:     read_word = cfg_lba_base[63:32];
      ADDR_DATA_BASE_LO:    read_word = cfg_data_base[31:0];
      ADDR_DATA_BASE_HI:    read_word = cfg_data_base[63:32];
      ADDR_IRQ_ENABLE:      read_word = {29'b0, irq_enable};
      ADDR_IRQ_STATUS:      read_word = {29'b0, irq_status};
      ADDR_ERRLOG_LEVEL:    read_word = {errlog_dropped, 11'b0, errlog_level};
      ADDR_ERRLOG_LO:       read_word = errlog_head[31:0];
      ADDR_ERRLOG_HI:       read_word = errlog_head[63:32];
      default:              read_word = counter[read_address[6:2]];
    endcase
  end

  // INTERRUPT
  logic irq_q;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign irq = irq_q && !ctl_reset;

endmodule
