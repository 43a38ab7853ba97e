# TOOL OPTIONS
# Options that the installed layout tool takes beyond OpenROAD's own stand in
# the tool layer, named by LAYOUT_OPTIONS, so these scripts run without them.
array set layout_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

proc tool_options {command} {
  if {[info exists ::layout_options($command)]} {
    return $::layout_options($command)
  }
  return {}
}

# ROUTER REPORTS
# Entries of a congestion or violation report, as {type sources} pairs.
proc report_entries {file} {
  set entries {}
  if {![file exists $file]} {
    return $entries
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: (.*)} $line -> type]} {
      lappend entries [list $type {}]
    } elseif {[regexp {^\s*srcs: (.*)} $line -> sources] && [llength $entries]} {
      lset entries end 1 $sources
    }
  }
  close $channel
  return $entries
}

proc require_no_overflow {file} {
  set edges [llength [report_entries $file]]
  puts "OVERFLOW $edges gcell edges"
  if {$edges} {
    error "global routing leaves $edges gcell edges over capacity, see $file"
  }
}

# FILL
# Every site of every row must hold a cell.
proc require_full_rows {block} {
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set empty [expr {double($row_area - $cell_area) / $dbu / $dbu}]
  puts [format "FILL rows %.1f um2, cells %.1f um2, empty %.3f um2" \
    [expr {double($row_area) / $dbu / $dbu}] [expr {double($cell_area) / $dbu / $dbu}] $empty]
  if {$row_area != $cell_area} {
    error "rows are not filled: $empty um2 of sites are empty"
  }
}

# HOLD REPAIR
# The don't-use list bars the kit's delay cells, which keeps them out of
# setup repair. Hold repair alone may use them, since a delay cell gives more
# delay for its area than a chain of buffers.
proc repair_hold {margin args} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin {*}[tool_options repair_hold] {*}$args
  set_dont_use $::hold_delay_cells
}

# REPORTS
proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "TIMING %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Spares are counted apart. Every spare that the place stage made must still
# be there and FIXED, since a repair or a legalizer that touched one would
# leave a later metal-only change without it.
proc report_cell_count {stage block} {
  set counts [dict create cells 0 buffers 0 clock_buffers 0 slvt 0 spares 0 loose_spares 0]
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match $::spare_prefix* [$inst getName]]} {
      dict incr counts spares
      if {[$inst getPlacementStatus] ne "FIRM"} {
        dict incr counts loose_spares
      }
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match BUF* $name]} {
      dict incr counts buffers
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict incr counts clock_buffers
      }
    }
  }
  puts [format "CELLS %s: %d cells, %.1f um2, %d buffers of which %d on clocks, SLVT %.1f%%; %d spares" $stage \
    [dict get $counts cells] $area [dict get $counts buffers] [dict get $counts clock_buffers] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] [dict get $counts spares]]

  set placed [odb::dbIntProperty_find $block spare_cells]
  if {$placed eq "NULL"} {
    error "the database holds no record of its spare cells"
  }
  if {[dict get $counts spares] != [$placed getValue]} {
    error "[dict get $counts spares] spare cells left of the [$placed getValue] placed"
  }
  if {[dict get $counts loose_spares]} {
    error "[dict get $counts loose_spares] spare cells are no longer FIXED"
  }
}

# Clock arrival at every sink, clock port to pin, at the slow corner: flops,
# SRAMs and clock gates, per clock.
proc report_insertion_delay {stage limits} {
  set sinks [all_registers -clock_pins]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend sinks {*}[get_pins -of_objects $inst -filter "direction == input && is_clock"]
  }
  set table [dict create]
  foreach pin $sinks {
    set ref [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $ref]} {
      set kind gates
    } elseif {[string match fakeram* $ref]} {
      set kind srams
    } else {
      set kind flops
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      dict lappend table [get_property $clock full_name] $kind $arrival
    }
  }
  set failed 0
  foreach clock [lsort [dict keys $table]] {
    set all {}
    foreach {kind arrival} [dict get $table $clock] {
      dict lappend by_kind $kind $arrival
      lappend all $arrival
    }
    foreach kind [lsort [dict keys $by_kind]] {
      set values [dict get $by_kind $kind]
      puts [format "INSERTION %s %s %s: %d sinks, min %.1f, mean %.1f, max %.1f ps" $stage $clock $kind \
        [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    unset by_kind
    set worst [tcl::mathfunc::max {*}$all]
    if {[dict exists $limits $clock]} {
      set limit [dict get $limits $clock]
      puts [format "INSERTION %s %s: max %.1f ps, spread %.1f ps, limit %s ps: %s" $stage $clock $worst \
        [expr {$worst - [tcl::mathfunc::min {*}$all]}] $limit [expr {$worst <= $limit ? "met" : "missed"}]]
    }
  }
}

# PORT REFERENCE
# The sign-off helper's at_mean_arrival takes the register nearest the mean
# at every corner loaded, so with both corners in one session it picks a pin
# that a session of the fast corner alone does not, and port hold at the
# fast corner read 10 ps better than at sign-off (run 06). In the layout's
# sessions the SDC takes this instead: the pin that a one-corner session at
# CORNER takes, by the helper's own measurements and order. The helper's
# version for this tool counts the SRAM clock pins in the mean, where
# sign-off's leaves them out, so they are left out here too.
proc at_corner_mean_arrival {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    return [list -clock $clock]
  }
  set pins {}
  dict for {pin time} [dict get $found $corner] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set pins $pin $time
    }
  }
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  puts [format "PORT REFERENCE %s at %s: %s, %.2f ps from the mean of %d registers" \
    $clock $corner $label $offset [dict size $pins]]
  return [list -clock $clock -reference_pin $pin]
}

# Constraints of a session with both corners. Parasitics must be in place
# first, since the port reference is chosen as the SDC is read.
proc read_layout_constraints {sdc} {
  set ::port_reference_corner fast
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Registers around an SRAM: those whose outputs reach its inputs, and those
# that its outputs reach, through logic alone, by instance name with their
# clock pins.
proc register_cone {inst direction} {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getName] ne $::sram_clock_pin && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq $direction} {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {$master eq $::sram_master || [string match ICG* $master]} {
          continue
        }
        if {[$cell findITerm CLK] ne "NULL"} {
          dict set found [$cell getName] [$cell findITerm CLK]
          continue
        }
        foreach other [$cell getITerms] {
          if {[$other getIoType] eq $direction && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
