# Existing nets that the READY logic reads, each as a function of the
# registers of release 2.1.
ctl_reset: u_clkrst.ctl_reset
core_reset: u_clkrst.core_reset
start_taken: u_regs.cmd_start & ~u_cmdgen.running & ~u_shadow.clearing
clearing: u_shadow.clearing
reset_seen: u_shadow.reset_seen
enable_write: ~u_regs.aw_ready_q & ~u_regs.w_ready_q & ~u_regs.b_valid_q & u_regs.write_address[11:0] == 0x040
strobe: u_regs.write_strobes[0]
write_bit: u_regs.write_data[3]
enable_read: u_regs.read_address[11:0] == 0x040
status_read: u_regs.read_address[11:0] == 0x044
interrupt_next: u_regs.irq_q.D with u_clkrst.ctl_reset = 0
