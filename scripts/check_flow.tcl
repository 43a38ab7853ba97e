set findings {}

proc fail {text} {
  lappend ::findings $text
  puts "FLOW CHECK FAIL: $text"
}

# LOAD
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS THAT MATCH NOTHING
# The timer only warns where a query finds nothing, so every warning printed
# while the SDC is read counts as a finding.
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$read_error} {
  fail "$::env(CHECK_SDC) stops: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    fail "$::env(CHECK_SDC): $line"
  }
}

# SPARE FLOPS
# A spare flop's clock pin is tied low until a metal-only change uses the
# flop, so the timer finds it unclocked. Such a pin is passed only where its
# cell carries the spares' prefix and a tie cell drives it.
source flow/settings.tcl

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

# UNCONSTRAINED ENDPOINTS
# An input without a delay passes only where a set_max_delay bounds every
# path from it, as for the asynchronous resets.
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
set section ""
set spare_clock_pins 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> title]} {
    set section $title
    if {![string match "*input ports missing set_input_delay*" $title] && ![string match "*unclocked register*" $title]} {
      fail "check_setup: $title"
    }
  } elseif {[string match "*unclocked register*" $section] && [string trim $line] ne ""} {
    if {[tied_spare_pin [string trim $line]]} {
      incr spare_clock_pins
    } else {
      fail "register pin [string trim $line] has no clock"
    }
  } elseif {[string match "*input ports missing set_input_delay*" $section] && [string trim $line] ne ""} {
    set port [string trim $line]
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends] || 0 in [lmap end $ends {$end is_path_delay}]} {
      fail "input $port has neither an input delay nor a bound on every path"
    }
  }
}

if {$spare_clock_pins} {
  puts "FLOW CHECK: $spare_clock_pins clock pins of spare flops are tied low, and so have no clock"
}

# MACROS
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLY CONNECTIONS
set supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    } else {
      dict set supplies [$net getName] $net
    }
  }
}
dict for {name net} $supplies {
  if {![llength [$net getSWires]]} {
    fail "supply net $name has no grid"
  }
}

if {[llength $findings]} {
  error "[llength $findings] flow check(s) failed on $::env(IN_DB) with $::env(CHECK_SDC)"
}
puts "flow checks pass on $::env(IN_DB) with $::env(CHECK_SDC)"
