source flow/settings.tcl
source eco/settings.tcl
source eco/common.tcl

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_TAPS)

# QUERIES
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ ""} [lindex [split [$inst getName] \$] 0]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# The distance from a point to the nearest instance on a net.
proc net_distance {net point} {
  set nearest Inf
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [distance [centre [$iterm getInst]] $point])}]
  }
  return $nearest
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# The clock root of a register: its clock net traced up through buffers and
# inverters to a port or to the first other cell.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

# SPARE CLUSTERS
# A spare is free while its output drives nothing.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> index kind] && $kind ne "tie"} {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict set clusters $index $kind $inst
    }
  }
}
if {![dict size $clusters]} {
  error "the start database has no free spare cells"
}
puts "ECO [dict size $clusters] spare clusters with free cells"

# D NETS OF RELEASE 2.1
# Every d: signal is read before any pin is rewired.
set old_d [dict create]
dict for {group spec} $eco_groups {
  foreach gate [dict get $spec gates] {
    foreach {pin signal} [lindex $gate 2] {
      if {[regexp {^d:(.*)$} $signal -> name]} {
        dict set old_d $name [[[register $name] findITerm D] getNet]
      }
    }
  }
}

# NETS OF THE CHANGE
set touched [dict create]
set new_nets [dict create]
set changes {}
set repeaters [dict create]
set used_buffers {}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block $::eco_net_prefix$name]
    $net setSigType SIGNAL
    dict set ::new_nets $name $net
    touch $net
  }
  return [dict get $::new_nets $name]
}

# The tapped net of the right polarity nearest to the point, or "" where
# the netlist has only the other polarity.
proc tap_net {name polarity point} {
  if {![dict exists $::taps $name]} {
    error "no tap $name was searched for"
  }
  set best ""
  set best_distance Inf
  foreach entry [dict get $::taps $name] {
    lassign $entry net_name sense
    if {$sense ne $polarity} {
      continue
    }
    set net [$::block findNet $net_name]
    set reach [net_distance $net $point]
    if {$reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  return $best
}

# A tap of the other polarity goes through one of the group's free
# inverters, once.
proc inverted_tap {name polarity point} {
  set key $name$polarity
  if {![dict exists $::inverted $key]} {
    set other [expr {$polarity eq "+" ? "-" : "+"}]
    set source [tap_net $name $other $point]
    if {$source eq ""} {
      error "no net carries tap $name"
    }
    if {![llength $::free_inverters]} {
      error "tap $name needs polarity $polarity and the cluster has no free inverter"
    }
    set ::free_inverters [lassign $::free_inverters inverter]
    set net [new_net ${name}_[expr {$polarity eq "+" ? "true" : "inverted"}]]
    connect [$inverter findITerm A] [repeated $source $point]
    connect [$inverter findITerm Y] $net
    puts "ECO   [$inverter getName] inverts [$source getName] for tap $name$polarity"
    dict set ::inverted $key $net
  }
  return [dict get $::inverted $key]
}

# A net tapped farther from the cluster than the reach, an old one or one
# that another group drives, gets a repeater: the free spare buffer nearest
# to the net, so that the long branch loads the buffer and not the net's own
# driver.
proc repeated {net point} {
  if {[net_distance $net $point] <= $::eco_tap_reach * $::dbu} {
    return $net
  }
  set key [$net getName]
  if {![dict exists $::repeaters $key]} {
    set best ""
    set best_distance Inf
    dict for {index cells} $::clusters {
      if {![dict exists $cells buf] || [dict get $cells buf] in $::used_buffers} {
        continue
      }
      set reach [net_distance $net [centre [dict get $cells buf]]]
      if {$reach < $best_distance} {
        set best [dict get $cells buf]
        set best_distance $reach
      }
    }
    if {$best eq ""} {
      error "no free spare buffer is left to repeat [$net getName]"
    }
    lappend ::used_buffers $best
    set repeated [new_net repeat_[string map {\\ "" [ _ ] _} $key]]
    connect [$best findITerm A] $net
    connect [$best findITerm Y] $repeated
    puts [format "ECO   %s repeats %s, %s um from it and %s um from the cluster" [$best getName] $key \
      [um $best_distance] [um [distance [centre $best] $point]]]
    dict set ::repeaters $key $repeated
  }
  return [dict get $::repeaters $key]
}

proc signal_net {signal point} {
  if {[regexp {^tap:(\w+)([+-])$} $signal -> name polarity]} {
    set net [tap_net $name $polarity $point]
    if {$net eq ""} {
      set net [inverted_tap $name $polarity $point]
    }
    return [repeated $net $point]
  }
  if {[regexp {^d:(.*)$} $signal -> name]} {
    return [repeated [dict get $::old_d $name] $point]
  }
  if {$signal eq "point"} {
    return [lindex $::insertion 0]
  }
  set net [new_net $signal]
  if {[llength [$net getITerms]]} {
    return [repeated $net $point]
  }
  return $net
}

# Spare gates are dont_touch against the repairs; they keep it once wired.
proc connect {iterm net} {
  set inst [$iterm getInst]
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set pin [[$iterm getMTerm] getName]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend ::changes [list remove [$old getName] [$inst getName] $pin]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::changes [list add [$net getName] [$inst getName] $pin]
  $inst setDoNotTouch $protected
}

# A net whose driver is a flop or a cell of the smallest drive loses its
# slew first on a long branch.
proc weak_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {^SDF|^DFF|x1_|xp\d+_} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# INSERTION POINTS
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc fanout {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc insertion_point {register tap} {
  set load [[register $register] findITerm D]
  set net [$load getNet]
  set polarity +
  for {set step 0} {$step < 4} {incr step} {
    if {[fanout $net] == 1 && ![held_shapes $net]} {
      return [list $net $load $polarity]
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    if {$kind eq "INV"} {
      set polarity [expr {$polarity eq "+" ? "-" : "+"}]
    }
  }
  if {$tap ne ""} {
    set gate [[driver_iterm [[[register $register] findITerm D] getNet]] getInst]
    foreach entry [dict get $::taps $tap] {
      lassign $entry net_name sense
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] eq $net_name &&
            [fanout $net] == 1 && ![held_shapes $net]} {
          return [list $net $iterm $sense]
        }
      }
    }
  }
  error "no net on the input of $register feeds only it and lies below the held layers"
}

# GROUPS
set used_clusters {}
set flops [dict create]
dict for {group spec} $eco_groups {
  set anchor [mean_point [lmap name [dict get $spec anchors] {centre [register $name]}]]

  # The point at which a new term enters an existing register's input, and
  # the gates for its polarity.
  set gates [dict get $spec gates]
  set insertion ""
  if {[dict exists $spec insert]} {
    set insert [dict get $spec insert]
    set tap_name [expr {[dict exists $insert tap] ? [dict get $insert tap] : ""}]
    lassign [insertion_point [dict get $insert register] $tap_name] point_net point_load polarity
    lappend gates {*}[dict get $insert $polarity]
    set insertion [list $point_net $point_load [dict get $insert new]]
    puts "ECO group $group: the term enters [[$point_load getInst] getName]/[[$point_load getMTerm] getName]\
 from [$point_net getName], polarity $polarity"
  }
  set kinds [lmap gate $gates {lindex $gate 0}]
  if {[dict exists $spec flop]} {
    lappend kinds flop
  }
  # The cluster with the least wire to its taps, its D nets and the
  # registers that it drives, counted to the nearest pin of each, and
  # weighted where the tapped net's driver is weak.
  set reached {}
  foreach gate $gates {
    foreach {pin signal} [lindex $gate 2] {
      if {[regexp {^tap:(\w+)[+-]$} $signal -> name]} {
        lappend reached [lmap entry [dict get $taps $name] {$block findNet [lindex $entry 0]}]
      } elseif {[regexp {^d:(.*)$} $signal -> name]} {
        lappend reached [list [dict get $old_d $name]]
      } elseif {$signal eq "point"} {
        lappend reached [list $point_net]
      }
    }
  }
  set chosen ""
  set chosen_distance Inf
  dict for {index cells} $clusters {
    if {$index in $used_clusters} {
      continue
    }
    set complete 1
    foreach kind $kinds {
      if {![dict exists $cells $kind]} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set candidate [centre [dict get $cells [lindex $kinds 0]]]
    set reach [distance $candidate $anchor]
    foreach nets $reached {
      set reach [expr {$reach + [tcl::mathfunc::min {*}[lmap net $nets {
        expr {[net_distance $net $candidate] * ([weak_driver $net] ? $eco_weak_weight : 1)}
      }]]}]
    }
    if {$reach < $chosen_distance} {
      set chosen $index
      set chosen_distance $reach
    }
  }
  if {$chosen eq ""} {
    error "no free spare cluster has the cells of group $group"
  }
  lappend used_clusters $chosen
  set cells [dict get $clusters $chosen]
  set point [centre [dict get $cells [lindex $kinds 0]]]
  puts "ECO group $group: cluster $chosen, [um $chosen_distance] um to its anchor registers and taps"
  set free_inverters {}
  foreach kind {inv_0 inv_1 inv_2} {
    if {$kind ni $kinds && [dict exists $cells $kind]} {
      lappend free_inverters [dict get $cells $kind]
    }
  }
  set inverted [dict create]

  foreach gate $gates {
    lassign $gate kind output pins
    set inst [dict get $cells $kind]
    foreach {pin signal} $pins {
      set net [signal_net $signal $point]
      set reach [expr {[llength [$net getITerms]] ? [net_distance $net $point] : 0}]
      connect [$inst findITerm $pin] $net
      puts [format "ECO   %-18s %-3s <- %-22s %s (%s um)" [$inst getName] $pin $signal [$net getName] [um $reach]]
    }
    connect [$inst findITerm Y] [new_net $output]
  }

  if {[dict exists $spec flop]} {
    lassign [dict get $spec flop] q_name d_name
    set flop [dict get $cells flop]
    connect [$flop findITerm QN] [new_net $q_name]
    connect [$flop findITerm D] [new_net $d_name]

    # Clock: the nearest leaf net among the registers with the same root.
    set root [clock_root [[[register [dict get $spec clock_like]] findITerm CLK] getNet]]
    set leaf ""
    set leaf_distance Inf
    dict for {name register_inst} $registers {
      set clock_net [[$register_inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [$register_inst getName] eq [$flop getName]} {
        continue
      }
      set reach [distance [centre $register_inst] $point]
      if {$reach < $leaf_distance && [clock_root $clock_net] eq $root} {
        set leaf $clock_net
        set leaf_distance $reach
      }
    }
    connect [$flop findITerm CLK] $leaf
    puts "ECO   [$flop getName] CLK <- [$leaf getName], a leaf of $root, register [um $leaf_distance] um away"

    # Scan enable from the nearest scan flop's.
    set enable_net ""
    set enable_distance Inf
    dict for {name register_inst} $registers {
      set se [$register_inst findITerm SE]
      if {$se eq "NULL" || [$se getNet] eq "NULL" || [string match $spare_prefix* [$register_inst getName]]} {
        continue
      }
      set reach [distance [centre $register_inst] $point]
      if {$reach < $enable_distance} {
        set enable_net [$se getNet]
        set enable_distance $reach
      }
    }
    connect [$flop findITerm SE] $enable_net
    puts "ECO   [$flop getName] SE <- [$enable_net getName], [um $enable_distance] um"
    dict set flops $group $flop
  }

  if {$insertion ne ""} {
    lassign $insertion point_net point_load new_name
    connect $point_load [new_net $new_name]
    puts "ECO   [[$point_load getInst] getName] [[$point_load getMTerm] getName]: [$point_net getName] -> $eco_net_prefix$new_name"
  }

  foreach entry [expr {[dict exists $spec rewire] ? [dict get $spec rewire] : {}}] {
    lassign $entry name pin signal
    set iterm [[register $name] findITerm $pin]
    set old [$iterm getNet]
    connect $iterm [new_net $signal]
    puts "ECO   [[register $name] getName] $pin: [$old getName] -> $eco_net_prefix$signal"
  }
}

# SCAN CHAINS
# Each chain from its scan_in port, through repeaters, to its scan_out port.
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_flops [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set chains {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set chain {}
    set net [$bterm getNet]
    while 1 {
      set next [next_flops $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "chain $index forks after [llength $chain] flops"
      }
      lappend chain [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $index $chain
  }
  return $chains
}

set chains [trace_chains]
puts "ECO chains before: [join [lmap {index chain} $chains {llength $chain}] { }]"

# Each used spare flop goes between two neighbours of a shortest chain, where
# it adds the least wire.
dict for {group flop} $flops {
  set shortest Inf
  foreach {index chain} $chains {
    set shortest [expr {min($shortest, [llength $chain])}]
  }
  set point [centre $flop]
  set best {}
  set best_cost Inf
  foreach {index chain} $chains {
    if {[llength $chain] != $shortest} {
      continue
    }
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set before [centre [lindex $chain [expr {$position - 1}]]]
      set after [centre [lindex $chain $position]]
      set cost [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
      if {$cost < $best_cost} {
        set best [list $index $position]
        set best_cost $cost
      }
    }
  }
  lassign $best index position
  set chain [dict get $chains $index]
  set before [lindex $chain [expr {$position - 1}]]
  set after [lindex $chain $position]
  set after_si [$after findITerm SI]
  set hop [$after_si getNet]
  connect [$flop findITerm SI] $hop
  connect $after_si [[$flop findITerm QN] getNet]
  dict set chains $index [linsert $chain $position $flop]
  puts "ECO   [$flop getName] joins chain $index between [$before getName] and [$after getName], [um $best_cost] um more wire"
}

set lengths [lmap {index chain} $chains {llength $chain}]
puts "ECO chains after: [join $lengths { }]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains differ by more than one flop: $lengths"
}

# OUTPUT
# Every pin that left or joined a net, in order, for the route stage.
set channel [open $::env(ECO_NETS) w]
foreach change $changes {
  puts $channel [join $change "\t"]
}
close $channel
puts "ECO [dict size $touched] nets touched, [dict size $new_nets] new"

write_db $::env(ECO_OUT_DB)
write_def [file rootname $::env(ECO_OUT_DB)].def
