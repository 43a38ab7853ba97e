// Command table: one SRAM indexed by command ID, shared by four requesters.
module qex_cmdtab (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,

  // PORT 0, COMPLETION, READ
  input  logic        p0_req,
  input  logic [7:0]  p0_addr,
  output logic        p0_gnt,
  output logic        p0_rvalid,

  // PORT 1, FETCH, READ
  input  logic        p1_req,
  input  logic [7:0]  p1_addr,
  output logic        p1_gnt,
  output logic        p1_rvalid,

  // PORT 2, CHECKER, READ
  input  logic        p2_req,
  input  logic [7:0]  p2_addr,
  output logic        p2_gnt,
  output logic        p2_rvalid,

  // PORT 3, GENERATOR, WRITE
  input  logic        p3_req,
  input  logic [7:0]  p3_addr,
  input  logic [63:0] p3_wdata,
  output logic        p3_gnt,

  output logic [63:0] rdata
);

  // ARBITER
  assign p0_gnt = p0_req & ~core_reset;
  assign p1_gnt = p1_req & ~p0_req & ~core_reset;
  assign p2_gnt = p2_req & ~p0_req & ~p1_req & ~core_reset;
  assign p3_gnt = p3_req & ~p0_req & ~p1_req & ~p2_req & ~core_reset;

  // TABLE
  logic        table_ce;
  logic [7:0]  table_addr;
  logic [63:0] table_rdata;

  assign table_ce = p0_gnt | p1_gnt | p2_gnt | p3_gnt;

  always_comb begin
    if (p0_req) begin
      table_addr = p0_addr;
    end else if (p1_req) begin
      table_addr = p1_addr;
    end else if (p2_req) begin
      table_addr = p2_addr;
    end else begin
      table_addr = p3_addr;
    end
  end

  qex_sram u_table (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (table_ce),
    .we          (p3_gnt),
    .addr        (table_addr),
    .wdata       (p3_wdata),
    .rdata       (table_rdata)
  );

  // READ RETURN
  logic [2:0] read_port;   // one-hot, port 2 down to 0, read at the last edge

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_port <= '0;
      {p2_rvalid, p1_rvalid, p0_rvalid} <= '0;
    end else begin
      read_port <= {p2_gnt, p1_gnt, p0_gnt};
      {p2_rvalid, p1_rvalid, p0_rvalid} <= read_port;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_port) begin
      rdata <= table_rdata;
    end
  end

endmodule
