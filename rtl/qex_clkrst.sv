// Reset synchronizers and the control clock divider.
module qex_clkrst (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic scan_en,
  output logic ctl_clk,
  output logic core_reset,   // core_clk domain, active high
  output logic ctl_reset,    // ctl_clk domain, active high
  output logic ctl_phase     // core_clk domain
);

  logic restart_hold_active;

  // CORE RESET
  logic core_sync_n;
  logic core_reset_stage;

  qex_sync u_core_sync (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .sync_n (core_sync_n)
  );

  // The synchronizer output falls without a clock edge, so two plain flops
  // retime the assertion too before it reaches any logic or port gate.
  always_ff @(posedge clk) begin
    core_reset_stage <= !core_sync_n;
    core_reset       <= core_reset_stage;
  end

  // CONTROL RESET
  logic ctl_sync_n;
  logic ctl_reset_stage;

  qex_sync u_ctl_sync (
    .clk    (ctl_clk),
    .rst_n  (ctl_rst_n),
    .sync_n (ctl_sync_n)
  );

  // The control domain also stays in reset for a few cycles after the
  // divider restarts, so that its synchronizer has seen good clock edges
  // before it alone holds the reset. The hold enters through the last flop,
  // so ctl_reset stays a control-domain flop for the port gates.
  always_ff @(posedge ctl_clk) begin
    ctl_reset_stage <= !ctl_sync_n;
    ctl_reset       <= ctl_reset_stage | restart_hold_active;
  end

  // CONTROL RESET SEEN BY THE DIVIDER
  logic divider_sync_n;
  logic divider_reset_stage;
  logic divider_ctl_reset;

  qex_sync u_divider_sync (
    .clk    (clk),
    .rst_n  (ctl_rst_n),
    .sync_n (divider_sync_n)
  );

  always_ff @(posedge clk) begin
    divider_reset_stage <= !divider_sync_n;
    divider_ctl_reset   <= divider_reset_stage;
  end

  // DIVIDER
  logic       joint_reset;
  logic       joint_reset_ending;
  logic       restart;
  logic       phase;
  logic       phase_next;
  logic [3:0] restart_hold;

  // The phase toggles through every reset, so the control domain is clocked
  // while it is cleared, and is forced low in the last cycle of a joint
  // reset, seen one stage early. Forcing it low can only stretch a control
  // period. Restarting at the end, not the start, also gives a known phase
  // from an unknown power-up state.
  assign joint_reset         = core_reset & divider_ctl_reset;
  assign joint_reset_ending  = joint_reset & !(core_reset_stage & divider_reset_stage);
  assign restart             = joint_reset_ending;
  assign phase_next          = !phase & !restart;
  assign restart_hold_active = restart_hold != 4'd0;

  always_ff @(posedge clk) begin
    phase     <= phase_next;
    ctl_phase <= phase_next;
  end

  // RESTART HOLD
  always_ff @(posedge clk) begin
    if (joint_reset) begin
      restart_hold <= 4'd10;
    end else if (restart_hold_active) begin
      restart_hold <= restart_hold - 4'd1;
    end
  end

  qex_icg u_divider_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // CHECKS
  // The phase is checked once the divider has restarted at the end of a
  // joint reset. Synthesis removes the flag because no logic reads it, and
  // sampling it leaves out the restart edge.
  logic divider_restarted = 1'b0;   // checks only

  always_ff @(posedge clk) begin
    if (restart) begin
      divider_restarted <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!$sampled(divider_restarted))
                   phase |=> !phase);

endmodule
