// Counts the core clock cycles in which one SRAM wrapper's chip enable is high and prints its share when the run ends.
module sram_share_monitor (
  input logic clk,
  input logic ce
);

  longint unsigned enabled_cycles = 0;
  longint unsigned all_cycles     = 0;

  always @(posedge clk) begin
    all_cycles <= all_cycles + 1;
    if (ce === 1'b1) begin
      enabled_cycles <= enabled_cycles + 1;
    end
  end

  // The wrapper's path below the design's top, without the bench and the
  // monitor's own instance at either end.
  function automatic string wrapper_path(string path);
    int first_dot = -1;
    int second_dot = -1;
    int last_dot = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        if (first_dot < 0) begin
          first_dot = i;
        end else if (second_dot < 0) begin
          second_dot = i;
        end
        last_dot = i;
      end
    end
    if (second_dot < 0 || last_dot <= second_dot) begin
      return path;
    end
    return path.substr(second_dot + 1, last_dot - 1);
  endfunction

  final begin
    if (all_cycles == 0) begin
      $display("SRAM SHARE %s no clock edges", wrapper_path($sformatf("%m")));
    end else begin
      $display("SRAM SHARE %s %0.4f (enabled %0d of %0d cycles)", wrapper_path($sformatf("%m")),
               real'(enabled_cycles) / real'(all_cycles), enabled_cycles, all_cycles);
    end
  end

endmodule

bind qex_sram sram_share_monitor u_share_monitor (
  .clk (clk),
  .ce  (ce)
);
