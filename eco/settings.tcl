# READY LOGIC ON SPARES
# Each group takes the free spare cluster with the least wire to what it
# reads and drives. A gate is {cell output {pin signal ...}}, cell being the
# spare's kind in its cluster. A signal is a net that this change makes (by
# its output name), a tap (tap:NAME+ or tap:NAME- for the true or inverted
# net of a function in eco/taps.txt), or the D net of a register as release
# 2.1 has it (d:REGISTER). Inputs that are not named stay on the cluster's
# tie-low net. Where a tap has only the other polarity, a free inverter of
# the cluster makes it. A tapped net far from the cluster is repeated by the
# free spare buffer nearest to it, so that a weak driver keeps its slew. The spare flop has only QN, so each flop is {QN-net
# D-net}, and the logic is written for the inverted output. Gates that use
# every input keep the cluster's tie net off the new wiring.
#
# A new term enters an existing register's input at a point: the register's
# D net, else the net before an inverter or buffer on it, else the input of
# the gate that drives D that carries the tap named. The point is the first
# that feeds nothing else and has no wire on a held layer, so that it can be
# routed again. Its polarity against D picks the gates, in which "point" is
# the old net.
set eco_groups {
  ready {
    anchors {u_shadow.clearing u_shadow.reset_seen u_cmdgen.running}
    clock_like u_shadow.clearing
    flop {ready_n ready_next}
    gates {
      {inv_0   clearing_next_n {A d:u_shadow.clearing}}
      {nor2    ready_set_reset {A tap:reset_seen- B tap:clearing+}}
      {ao21    ready_set       {A1 tap:clearing+ A2 clearing_next_n B ready_set_reset}}
      {nand2_0 ready_stop      {A tap:core_reset- B tap:start_taken-}}
      {inv_1   ready_run       {A ready_stop}}
      {inv_2   ready_held      {A ready_n}}
      {ao22    ready_next      {A1 ready_run A2 ready_held B1 ready_run B2 ready_set}}
    }
  }
  enable {
    anchors {u_regs.irq_enable[0] u_regs.irq_enable[1] u_regs.irq_enable[2]}
    clock_like u_regs.irq_enable[2]
    flop {enable_n enable_next}
    gates {
      {nand2_0 enable_load_n {A tap:enable_write+ B tap:strobe+}}
      {inv_0   enable_load   {A enable_load_n}}
      {ao22    enable_hold_n {A1 enable_load A2 tap:write_bit- B1 enable_load_n B2 enable_n}}
      {nor2    enable_next   {A tap:ctl_reset+ B enable_hold_n}}
    }
    insert {
      register u_regs.irq_q
      tap interrupt_next
      + {
        {ao21 interrupt_point_new {A1 tap:ctl_reset- A2 interrupt_term B point}}
      }
      - {
        {nand2_1 interrupt_term_n    {A interrupt_term B tap:ctl_reset-}}
        {ao21    interrupt_point_new {A1 point A2 interrupt_term_n}}
      }
      new interrupt_point_new
    }
  }
  read {
    anchors {u_regs.read_data[3] u_regs.irq_q}
    gates {
      {inv_0 enable         {A enable_n}}
      {inv_1 ready          {A ready_n}}
      {nor2  interrupt_term {A ready_n B enable_n}}
    }
    insert {
      register u_regs.read_data[3]
      + {
        {ao22 read_enable_bit {A1 tap:enable_read+ A2 enable B1 point B2 point}}
        {ao21 read_point_new  {A1 tap:status_read+ A2 ready B read_enable_bit}}
      }
      - {
        {nand2_0 read_enable_n  {A tap:enable_read+ B enable}}
        {nand2_1 read_status_n  {A tap:status_read+ B ready}}
        {ao21    read_enable_kept {A1 point A2 read_enable_n}}
        {ao22    read_point_new {A1 read_enable_kept A2 read_status_n}}
      }
      new read_point_new
    }
  }
}
set eco_net_prefix eco2_
set eco_tap_reach 40.0                  ;# um from a cluster beyond which a tapped net gets a spare buffer
set eco_weak_weight 4                   ;# cost of a um of branch on a net with a weak driver, in um

# ROUTING OF THE CHANGE
# The change keeps every wire and via of M6, M7, V5 and V6, so its own
# wiring stays on M5 and below.
set eco_held_layers {M6 M7 V5 V6}
set eco_min_layer M2
set eco_max_layer M5
set eco_anchor_length 0.5               ;# um, shortest old segment that a branch starts on
set eco_neighbour_margin 1.0            ;# um around a used spare where other nets may move
