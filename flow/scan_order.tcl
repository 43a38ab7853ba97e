# Loads of a net, looking through buffers and inverters: scan inputs of flops
# and block ports, as {kind object} pairs.
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        lappend found [list port $bterm]
      }
    }
    set frontier $next
  }
  return $found
}

# CHAINS AS STITCHED
# Each chain from its scan input: the net that feeds its first flop, its
# flops, and the pin that its last flop must drive (the scan output's port
# buffer, or the port).
set scan_chain_list {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set flops {}
  set head ""
  set net $in_net
  while 1 {
    set next [lsearch -all -inline -index 0 [scan_loads $net] flop]
    set ends [lsearch -all -inline -index 1 [scan_loads $net] $out_bterm]
    if {[llength $next] == 1 && [llength $ends] == 0} {
      set inst [lindex $next 0 1]
      if {$head eq ""} {
        set head [[$inst findITerm SI] getNet]
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $next] == 0 && [llength $ends] == 1} {
      break
    } else {
      error "chain $chain: after [llength $flops] flops, [llength $next] scan inputs and [llength $ends] scan outputs follow net [$net getName]"
    }
  }
  set out_net [$out_bterm getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set tail [[$driver getInst] findITerm A]
  } else {
    set tail $out_bterm
  }
  lappend scan_chain_list [list $head $flops $tail]
}

# CLOCK ARRIVAL AND LEAF OF EVERY FLOP
set scan_arrival {}
foreach clock [all_clocks] {
  set sinks [::clock_arrival::sinks [get_name $clock]]
  if {[dict exists $sinks fast]} {
    dict for {pin time} [dict get $sinks fast] {
      dict set scan_arrival [[sta::sta_to_db_inst [$pin instance]] getName] $time
    }
  }
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

proc hop_distance {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# NEW ORDER
# The flops of a leaf stand together, in nearest-neighbour order. Leaves are
# taken in steps of falling clock arrival, and within a step the nearest
# leaf comes next, so that few hops run far.
proc nearest {from candidates} {
  set best 0
  set best_distance Inf
  set index 0
  foreach inst $candidates {
    set distance [hop_distance $from $inst]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

set hops_before 0
set hops_after 0
set restitched {}
foreach entry $scan_chain_list {
  lassign $entry head flops tail
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set steps {}
  dict for {leaf members} $leaves {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [dict get $scan_arrival [$inst getName]]}]
    }
    set step [expr {int(floor($total / [llength $members] / $scan_order_step_ps))}]
    dict lappend steps $step $members
  }
  set order {}
  set previous [lindex $flops 0]
  foreach step [lsort -integer -decreasing [dict keys $steps]] {
    set groups [dict get $steps $step]
    while {[llength $groups]} {
      set best_group 0
      set best_distance Inf
      set index 0
      foreach members $groups {
        set distance [hop_distance $previous [lindex $members [nearest $previous $members]]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_group $index
        }
        incr index
      }
      set left [lindex $groups $best_group]
      set groups [lreplace $groups $best_group $best_group]
      while {[llength $left]} {
        set best [nearest $previous $left]
        set previous [lindex $left $best]
        lappend order $previous
        set left [lreplace $left $best $best]
      }
    }
  }
  foreach old [lrange $flops 0 end-1] new [lrange $flops 1 end] {
    incr hops_before [expr {[clock_leaf $old] ne [clock_leaf $new]}]
  }
  foreach old [lrange $order 0 end-1] new [lrange $order 1 end] {
    incr hops_after [expr {[clock_leaf $old] ne [clock_leaf $new]}]
  }
  lappend restitched [list $head $order $tail]
}

# STITCHING
# Every scan input leaves its old net first, so that buffers which served a
# hop alone can be found and taken out.
set old_nets {}
foreach entry $restitched {
  foreach inst [lindex $entry 1] {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
}
foreach entry $restitched {
  lassign $entry head order tail
  set previous_net $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous_net
}

set removed 0
set frontier $old_nets
while {[llength $frontier]} {
  set next {}
  foreach net [lsort -unique $frontier] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next $input_net
    incr removed
  }
  set frontier $next
}

set lengths [lmap entry $restitched {llength [lindex $entry 1]}]
puts "SCAN ORDER $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 hops between leaves $hops_before before, $hops_after after, $removed hop buffers removed"
