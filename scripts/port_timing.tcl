source [file join [file dirname [info script]] load_layout.tcl]

# PORT TIMING
# Each input's setup and hold against the clock port, and each output's
# clock to output, as a timing model states them: delays count from the port
# pins, after the SDC's drivers, and leave out uncertainty and CRPR. Every
# line carries the slews and load at which the model is looked up. An input whose
# every path ends at a set_max_delay is only listed as bounded.
set clock_port [get_ports clk]
set picoseconds 1e12
set out [open $::env(OUT_CSV) w]
puts $out "kind,port,transition,value_ps,clock_slew_ps,slew_or_load"

proc ps {time} {
  expr {$time * $::picoseconds}
}

# CLOCK PORT DRIVER
# The delay of the clock port's driver, early and late, from the capture side
# of a setup and a hold path on core_clk. The stored source arrivals of
# ctl_clk are offset by a core period, so only core_clk paths serve here.
foreach {delay side} {max early min late} {
  set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -path_group core_clk] 0]
  set start [[$end target_clk_path] start_path]
  if {[get_full_name [$start pin]] ne "clk"} {
    error "the clock path of [get_full_name [$end pin]] starts at [get_full_name [$start pin]]"
  }
  dict set clock_pin $delay [$start arrival]
  dict set clock_pin $side [$start arrival]
}

set inputs [lsort [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]]
set outputs [lsort [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]]
set untimed {}

# CRPR OFF
# The port delays refer to a register's clock pin inside the block, so with
# CRPR on each path gets a credit for the clock path that it shares with that
# register. The credit differs between start points and reorders the paths:
# the worst hold path to an output need not be its earliest. A model states
# the earliest and latest arrival from clk and has no such credit, so the
# paths are ranked without it.
set sta_crpr_enabled 0

# INPUTS
foreach name $inputs {
  if {$name eq "clk"} continue
  set port [get_ports $name]
  foreach rf {rise fall} {
    foreach {kind delay clock_slew data_slew} {setup max slew_min_rise slew_max_ hold min slew_max_rise slew_min_} {
      set worst ""
      set bounded 0
      foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          set bounded 1
        }
        if {![$end is_check] || [$end is_path_delay]} continue
        set points [$end points]
        set data [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
        set latency [expr {[$end target_clk_arrival] - [$end target_clk_time] - [dict get $clock_pin $delay]}]
        if {$kind eq "setup"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst eq "" && $bounded} {
        puts $out "bounded,$name,$rf,,,"
        continue
      } elseif {$worst eq ""} {
        dict set untimed $name 1
        continue
      }
      puts $out [format "%s,%s,%s,%.3f,%.3f,%.3f" $kind $name $rf [ps $worst] \
        [get_property $clock_port $clock_slew] [get_property $port $data_slew$rf]]
    }
  }
}

# OUTPUTS
# Outputs launch on rising edges of clk, so the launch side of a path starts
# at the late or early arrival of the clock port. Point arrivals count from
# the first edge of each clock, where the path end's own times may count from
# a later one.
foreach name $outputs {
  set port [get_ports $name]
  foreach rf {rise fall} {
    foreach {kind delay clock_slew side} {clock_to_output_max max slew_max_rise late clock_to_output_min min slew_min_rise early} {
      set ends [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
        dict set untimed $name 1
        continue
      }
      set end [lindex $ends 0]
      set value [expr {[[lindex [$end points] end] arrival] - [dict get $clock_pin $side]}]
      puts $out [format "%s,%s,%s,%.3f,%.3f,%.3f" $kind $name $rf [ps $value] \
        [get_property $clock_port $clock_slew] [expr {[sta::port_ext_pin_cap $port $delay] * 1e15}]]
    }
  }
}
close $out

puts "port timing at $::env(CHECK_CORNER): [llength $inputs] inputs, [llength $outputs] outputs, parasitics $parasitics"
puts "port timing: [dict size $untimed] ports have no timed path, such as [lrange [dict keys $untimed] 0 5]"
