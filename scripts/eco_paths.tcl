# Timing of the spare cells that a metal-only change uses, at one corner in
# one mode: the worst paths through them and the clock arrival at each new
# sink against the other registers of its leaf.
source flow/settings.tcl
source [file join [file dirname [info script]] load_layout.tcl]

set used {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used $inst
    }
  }
}
puts "ECO PATHS [llength $used] used spare cells, $::env(CHECK_CORNER) corner, $parasitics"
if {![llength $used]} {
  error "no spare cell is used"
}
set outputs {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set flop_inputs {}
foreach inst $used {
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend flop_inputs [get_pins [$inst getName]/$pin]
    }
  }
}

# WORST PATHS THROUGH AND INTO THE NEW LOGIC
set delay [expr {$::env(CHECK_CORNER) eq "FF" ? "min" : "max"}]
report_checks -path_delay $delay -through $outputs -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -to $flop_inputs -group_path_count 6 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -through $outputs -group_path_count 3 -fields {slew cap} -digits 1

# NEW CLOCK SINKS
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
      return $late
    }
  }
  return ""
}

foreach inst $used {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    continue
  }
  set leaf [$clock_iterm getNet]
  set arrival [late_arrival [get_pins [$inst getName]/CLK]]
  set others {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      set value [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$value ne ""} {
        lappend others $value
      }
    }
  }
  if {$arrival eq "" || ![llength $others]} {
    error "no clock arrival at [$inst getName] or its leaf [$leaf getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  puts [format "ECO SINK %s on %s: %.1f ps, leaf's %d other sinks %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the mean" \
    [$inst getName] [$leaf getName] $arrival [llength $others] [tcl::mathfunc::min {*}$others] \
    [tcl::mathfunc::max {*}$others] $mean [expr {$arrival - $mean}]]
}
