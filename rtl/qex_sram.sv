// Single-port 256x64 SRAM wrapper; the macro's clock is gated by the chip enable, and read data follow an enabled edge.
module qex_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_clk;
  logic [63:0] macro_rdata;
  logic        read_valid;   // the last edge was an enabled one

  // CLOCK GATE
  // The macro charges its clock pin on every edge, enabled or not, so it is
  // clocked only in cycles with the chip enable, and in scan shift.
  qex_icg u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ DATA
  // Behind the gate the macro keeps its last word through idle cycles. The
  // word is valid only in the cycle after an enabled edge, so it reads as
  // unknown in every other cycle, which synthesis is free to ignore.
  always_ff @(posedge clk) begin
    read_valid <= ce;
  end

  assign rdata = read_valid ? macro_rdata : 'x;

  // The macro's clock rises only with the chip enable or the scan enable high.
  clock_gate_closed : assert property (@(posedge macro_clk) ce !== 1'b0 || test_enable !== 1'b0);

endmodule
