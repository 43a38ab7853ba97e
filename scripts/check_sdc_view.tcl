set findings {}

proc fail {text} {
  lappend ::findings $text
  if {[llength $::findings] <= 20} {
    puts "SDC VIEW FAIL: $text"
  }
}

# NETLIST AND LIBRARIES
# A fresh session on the hand-off netlist, as the chip team reads it.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# Every warning or error of the timer while the SDC is read counts, since a
# query that matches nothing is only a warning.
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$read_error} {
  fail "$::env(CHECK_SDC) stops: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line] || [regexp {^(Warning|Error): } $line]} {
    fail "$::env(CHECK_SDC): $line"
  }
}

# SETUP OF THE TIMER
# An input without a delay passes only where a set_max_delay bounds every
# path from it, as for the asynchronous resets. The timer lists an input
# that nothing reads as an unconstrained endpoint: such CQ bits pass, since
# no path can start there.
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {![llength $port] || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}
}

# A spare flop's clock pin is tied low until a metal-only change uses the
# flop, so the timer lists it as unclocked. Such a pin passes only where its
# cell carries the spares' prefix and a tie cell drives it.
source flow/settings.tcl

proc tied_spare_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] || ![string match $::spare_prefix* $inst_name]} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
set section ""
set unread 0
set spare_clock_pins 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {[regexp {^Warning: (.*)} $line -> title]} {
    set section $title
    puts "check_setup: $title"
    if {![string match "*input ports missing set_input_delay*" $title] && ![string match "*unconstrained endpoints*" $title] \
          && ![string match "*unclocked register/latch pins*" $title]} {
      fail "check_setup: $title"
    }
  } elseif {[regexp {^\[(WARNING|ERROR) } $line]} {
    fail "check_setup: $line"
  } elseif {$name eq ""} {
    continue
  } elseif {[string match "*input ports missing set_input_delay*" $section]} {
    set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends] || 0 in [lmap end $ends {$end is_path_delay}]} {
      fail "input $name has neither an input delay nor a bound on every path"
    }
  } elseif {[string match "*unclocked register/latch pins*" $section]} {
    if {[tied_spare_pin $name]} {
      incr spare_clock_pins
    } else {
      fail "unclocked register pin $name"
    }
  } elseif {[string match "*unconstrained endpoints*" $section]} {
    if {[unread_input $name]} {
      incr unread
    } else {
      fail "unconstrained endpoint $name"
    }
  }
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "sdc view: $::env(CHECK_SDC) on $::env(CHECK_NETLIST), clocks $clocks, $unread unread inputs, $spare_clock_pins tied spare clock pins"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[llength $findings]} {
  error "[llength $findings] finding(s) on $::env(CHECK_SDC)"
}
puts "sdc view: PASS, read clean and check_setup clean"
