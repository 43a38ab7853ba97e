source [file join [file dirname [info script]] load_layout.tcl]

# LIMITS
set limits $::env(INSERTION_LIMITS)
set failures {}
foreach clock [all_clocks] {
  if {![dict exists $limits [get_name $clock]]} {
    lappend failures "clock [get_name $clock] has no insertion delay limit"
  }
}

# SINK ARRIVALS
# Every clock pin of a flop, SRAM or clock gate is a sink. Its insertion
# delay is the arrival of the source's rising edge, rising or falling at the
# pin, less the edge's own time. The late arrival, with the SDC's derates, is
# judged.
set rise_time {}
foreach clock [all_clocks] {
  dict set rise_time [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
# A spare flop's clock pin is tied low until a metal-only change uses the
# flop, so no clock arrives there. Such a pin is passed only where its cell
# carries the spares' prefix and a tie cell drives it.
source flow/settings.tcl
source flow/common.tcl
set block [ord::get_db_block]

proc tied_spare_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] || ![string match $::spare_prefix* $inst_name]} {
    return 0
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

set worst {}
set count {}
set spare_pins 0
set sinks [get_pins -hierarchical * -filter "is_clock == 1"]
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set seen 0
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock early_rise late_rise early_fall late_fall]} {
      continue
    }
    set late -1e30
    set early 1e30
    foreach {low high} [list $early_rise $late_rise $early_fall $late_fall] {
      if {[string is double -strict $high]} {
        set late [expr {max($late, $high)}]
        set early [expr {min($early, $low)}]
      }
    }
    if {$late < -1e29} {
      continue
    }
    set edge [dict get $rise_time $clock]
    set seen 1
    dict incr count $clock
    if {![dict exists $worst $clock] || $late - $edge > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list [expr {$late - $edge}] [expr {$early - $edge}] [get_full_name $pin]]
    }
  }
  if {!$seen && [tied_spare_pin [get_full_name $pin]]} {
    incr spare_pins
  } elseif {!$seen} {
    lappend failures "no clock arrives at [get_full_name $pin]"
  }
}

# REPORT
puts "insertion delay: $::env(IN_DB), $::env(CHECK_SDC), [llength $::env(CHECK_LIBS)] libraries, parasitics $parasitics"
if {$spare_pins} {
  puts "$spare_pins clock pins of spare flops are tied low, and so have no clock"
}
dict for {clock limit} $limits {
  if {![dict exists $worst $clock]} {
    lappend failures "clock $clock reaches no sink"
    continue
  }
  lassign [dict get $worst $clock] delay early pin
  set verdict [expr {$delay <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s: %d sinks, latest %.1f ps (early %.1f ps) at %s, limit %s ps %s" \
    $clock [dict get $count $clock] $delay $early $pin $limit $verdict]
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s insertion delay %.1f ps, limit %s ps" $clock $delay $limit]
  }
}

# SRAM PINS AGAINST THEIR REGISTERS
# Each SRAM's clock pin beside the mean arrival of the registers that launch
# into it and capture from it, for the record.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set arrivals {}
  dict for {name iterm} [dict merge [register_cone $inst INPUT] [register_cone $inst OUTPUT]] {
    lappend arrivals [get_property [[sta::db_inst_to_sta [$iterm getInst]] find_pin CLK] arrival_max_rise]
  }
  set pin_arrival [get_property [[sta::db_inst_to_sta $inst] find_pin $sram_clock_pin] arrival_max_rise]
  if {![llength $arrivals] || ![string is double -strict $pin_arrival]} {
    lappend failures "SRAM [$inst getName]: no arrival at its clock pin or its registers"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "SRAM %s: clock pin %.1f ps, %d registers mean %.1f ps (%.1f to %.1f), pin less mean %+.1f ps" \
    [$inst getName] $pin_arrival [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {$pin_arrival - $mean}]]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "insertion delay: FAIL"
  exit 1
}
puts "insertion delay: PASS"
