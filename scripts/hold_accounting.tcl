source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# LAYOUT AT THE FAST CORNER
# One corner is loaded, so the port reference register is the one that
# sign-off takes at FF.
define_corners fast
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner fast $::env(ACCOUNT_SPEF)
read_layout_constraints $::env(CHECK_SDC)

set mode $::env(ACCOUNT_MODE)
set out_dir $::env(ACCOUNT_DIR)
file mkdir $out_dir
set worst_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "HOLD %s: worst hold slack at FF %.2f ps" $mode $worst_hold]

# DESIGN
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set summary_file [open $out_dir/$mode.summary.tsv w]
puts $summary_file "worst_hold_ps\t[format %.3f $worst_hold]"
puts $summary_file "core_cells\t$cell_count"
puts $summary_file "core_cell_area_um2\t[format %.3f $cell_area]"
close $summary_file

# ENDPOINTS
set endpoints_file [open $out_dir/$mode.endpoints.tsv w]
puts $endpoints_file [join {endpoint slack_ps} "\t"]
foreach end [find_timing_paths -path_delay min -group_path_count [sta::endpoint_count] -endpoint_path_count 1] {
  puts $endpoints_file "[get_full_name [get_property $end endpoint]]\t[format %.3f [get_property $end slack]]"
}
close $endpoints_file

# HOLD CELLS
set hold_pattern [setting_from_env HOLD_CELL_PATTERN {^hold[0-9]+$}]
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
  }
}

proc is_hold_cell {inst} {
  return [dict exists $::hold_cells [$inst getName]]
}

proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Instance that drives the clock pin of a register or macro.
proc clock_leaf {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [driver_name $net]
  }
  return [[$driver getInst] getName]
}

# CHAINS
# A chain starts at a hold cell whose input is driven by anything else, and
# takes in every hold cell that it reaches forward. Its exits are the other
# loads of those cells.
set chains {}
foreach {name inst} $hold_cells {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} {
    continue
  }
  set members {}
  set exits {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      lappend members $cell
      set net [[$cell findITerm Y] getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold_cell [$load getInst]]} {
          lappend next [$load getInst]
        } else {
          lappend exits [sta::db_to_sta_pin $load]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend exits [sta::find_pin [$bterm getName]]
      }
    }
    set frontier $next
  }
  lappend chains [list $inst $members $exits [driver_name [[$inst findITerm A] getNet]]]
}

set cells_file [open $out_dir/$mode.cells.tsv w]
puts $cells_file [join {cell master area_um2 chain} "\t"]
foreach chain $chains {
  lassign $chain root members
  foreach cell $members {
    set master [$cell getMaster]
    puts $cells_file [join [list [$cell getName] [$master getName] \
      [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] [$root getName]] "\t"]
  }
}
close $cells_file

# WORST PATH THROUGH EACH EXIT
# Chain delay is the arrival at the exit less the arrival at the first hold
# cell's input, both on that path.
set columns {
  chain cells driver exit slack_ps chain_delay_ps startpoint start_ref start_clock launch_ps
  endpoint end_ref end_clock capture_ps capture_edge_ps crpr_ps data_arrival_ps path_hold_cells
  launch_leaf capture_leaf
}
set paths_file [open $out_dir/$mode.paths.tsv w]
puts $paths_file [join $columns "\t"]
set unconstrained 0
foreach chain $chains {
  lassign $chain root members exits driver
  set entry [sta::db_to_sta_pin [$root findITerm A]]
  foreach exit $exits {
    set ends [find_timing_paths -through $exit -path_delay min -group_path_count 1]
    if {![llength $ends]} {
      set ends [find_timing_paths -to $exit -path_delay min -group_path_count 1]
    }
    if {![llength $ends]} {
      incr unconstrained
      puts $paths_file [join [list [$root getName] [llength $members] $driver [get_full_name $exit]] "\t"]
      continue
    }
    set end [lindex $ends 0]

    set entry_arrival ""
    set exit_arrival ""
    set path_holds {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {$pin eq $entry} {
        set entry_arrival [get_property $point arrival]
      }
      if {$pin eq $exit} {
        set exit_arrival [get_property $point arrival]
      }
      set pin_name [get_full_name $pin]
      set cell [file dirname $pin_name]
      if {$cell ne "." && [regexp $hold_pattern $cell] && $cell ni $path_holds} {
        lappend path_holds $cell
      }
    }

    # Launch clock pin: the pin before the startpoint on the expanded path.
    set start [get_property $end startpoint]
    set path_pins [[$end path] pins]
    set start_index [lsearch -exact $path_pins $start]
    set launch_pin ""
    if {[$start is_top_level_port]} {
      set start_ref port
      set launch [get_property [lindex [get_property $end points] 0] arrival]
    } else {
      set start_ref [get_property [$start instance] ref_name]
      set launch_pin [lindex $path_pins [expr {$start_index + 1}]]
      if {$launch_pin ne "" && [sta::is_clock $launch_pin]} {
        set launch [get_property $launch_pin arrival_min_rise]
      } else {
        set launch_pin ""
        set launch ""
      }
    }
    set start_clock [get_property $end startpoint_clock]
    set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock]}]

    set endpoint [get_property $end endpoint]
    if {[$endpoint is_top_level_port]} {
      set end_ref port
      set capture_pin ""
    } else {
      set end_ref [get_property [$endpoint instance] ref_name]
      set capture_pin [get_property $end endpoint_clock_pin]
    }
    set end_clock [get_property $end endpoint_clock]
    set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock]}]

    set row [list [$root getName] [llength $members] $driver [get_full_name $exit] \
      [format %.3f [get_property $end slack]] \
      [expr {$entry_arrival ne "" && $exit_arrival ne "" ? [format %.3f [expr {$exit_arrival - $entry_arrival}]] : ""}] \
      [get_full_name $start] $start_ref $start_clock \
      [expr {$launch ne "" ? [format %.3f $launch] : ""}] \
      [get_full_name $endpoint] $end_ref $end_clock \
      [format %.3f [expr {1e12 * [$end target_clk_arrival]}]] \
      [format %.3f [expr {1e12 * [$end target_clk_time]}]] \
      [format %.3f [expr {1e12 * [$end check_crpr]}]] \
      [format %.3f [expr {1e12 * [$end data_arrival_time]}]] \
      [join $path_holds ,] \
      [clock_leaf $launch_pin] [clock_leaf $capture_pin]]
    puts $paths_file [join $row "\t"]
  }
}
close $paths_file
puts "HOLD $mode: [dict size $hold_cells] hold cells in [llength $chains] chains, $unconstrained exits without a timed path"

# SCAN HOPS
# Every scan input traced back through buffers to the flop that shifts into
# it, with the hold cells passed on the way.
set hops_file [open $out_dir/$mode.hops.tsv w]
puts $hops_file [join {capture launch hold_cells buffers distance_um capture_leaf launch_leaf} "\t"]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set holds 0
  set buffers 0
  set driver [[$si getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    if {[is_hold_cell [$driver getInst]]} {
      incr holds
    } else {
      incr buffers
    }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm SI] eq "NULL"} {
    continue
  }
  set launch [$driver getInst]
  lassign [$inst getLocation] x1 y1
  lassign [$launch getLocation] x2 y2
  set capture_clock [sta::db_to_sta_pin [$inst findITerm CLK]]
  set launch_clock [sta::db_to_sta_pin [$launch findITerm CLK]]
  puts $hops_file [join [list [$inst getName] [$launch getName] $holds $buffers \
    [format %.2f [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]] \
    [clock_leaf $capture_clock] [clock_leaf $launch_clock]] "\t"]
}
close $hops_file
