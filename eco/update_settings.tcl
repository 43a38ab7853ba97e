# LOAD ISOLATION
set eco_isolation_buffer BUFx2_ASAP7_75t_R

# NEW LOGIC TIMING
# The configuration's setup goal is release 2.1's slack less 5 ps; the new
# cells aim 20 ps above it, for the placement estimate's error.
switch -- $speed_grade {
  875 {
    set eco_new_setup_margin 192        ;# ps
  }
  1g {
    set eco_new_setup_margin 154        ;# ps
  }
  default {
    error "unknown speed grade $speed_grade"
  }
}
