source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$core_width eq "" || $core_height eq ""} {
  set core_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
  set core_width [expr {ceil($core_width / $outline_grid - 1e-9) * $outline_grid}]
  set core_height [expr {$core_width * $core_aspect}]
  set outline_source derived
} else {
  set outline_source fixed
}
set core_width [format %.3f $core_width]
set core_height [format %.3f $core_height]
puts [format "OUTLINE %s: %s x %s um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $outline_source $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

# TRACKS
# The derived stack keeps the Pad layer, so tracks are made here and stop at M7.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# MACROS
proc find_macros {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

set banks [find_macros $block $sram_master $shadow_pattern]
set cmdtab [find_macros $block $sram_master $cmdtab_pattern]
if {[llength $banks] != 8 || [llength $cmdtab] != 1} {
  error "expected 8 shadow banks and 1 command table, found [llength $banks] and [llength $cmdtab]"
}

# The SRAM pins sit on M4 at the macro's west side. A flipped copy must be
# shifted by half a track to keep them on track, which leaves a 24 nm step
# between some abutted banks.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set pin_box [[lindex [[$sram findMTerm clk] getMPins] 0] getGeometry]
set pin_y [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2}]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]

proc on_track_y {y orient} {
  global pin_y sram_height m4_offset m4_pitch
  if {$orient in {MX R180}} {
    set pin [expr {$y + $sram_height - $pin_y}]
  } else {
    set pin [expr {$y + $pin_y}]
  }
  set shift [expr {(($m4_offset - $pin) % $m4_pitch + $m4_pitch) % $m4_pitch}]
  return [expr {$y + $shift}]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set channel [expr {round($channel_width * $dbu)}]
set east_x [expr {[$core xMax] - $sram_width}]
set west_x [expr {$east_x - $channel - $sram_width}]
set cmdtab_x [expr {$west_x - $sram_width}]

# Banks pair up across the channel, even banks west, from the south edge up.
set east_y [$core yMin]
set west_y [$core yMin]
set east_orients {R0 MX}
set west_orients {MY R180}
for {set row 0} {$row < 4} {incr row} {
  set orient [lindex $west_orients [expr {$row % 2}]]
  set west_y [on_track_y $west_y $orient]
  place_sram [lindex $banks [expr {2 * $row}]] $west_x $west_y $orient
  set west_y [expr {$west_y + $sram_height}]

  set orient [lindex $east_orients [expr {$row % 2}]]
  set east_y [on_track_y $east_y $orient]
  place_sram [lindex $banks [expr {2 * $row + 1}]] $east_x $east_y $orient
  set east_y [expr {$east_y + $sram_height}]
}
set column_top [expr {max($west_y, $east_y)}]
if {$column_top + round(2 * $macro_halo * $dbu) > [$core yMax]} {
  error "bank columns reach [expr {double($column_top) / $dbu}] um, the core ends at [expr {double([$core yMax]) / $dbu}] um"
}

set cmdtab_y [on_track_y [expr {([$core yMin] + $column_top - $sram_height) / 2}] R0]
place_sram [lindex $cmdtab 0] $cmdtab_x $cmdtab_y R0

foreach inst [concat $banks $cmdtab] {
  set box [$inst getBBox]
  puts [format "MACRO %-40s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks $cmdtab] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc free_tracks {layer_name axis from to blocked} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$axis eq "x"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  set tracks {}
  for {set i 0} {$i < $count} {incr i} {
    set t [expr {$origin + $i * $step}]
    if {$t < $from || $t > $to} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$t > [lindex $interval 0] && $t < [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $t
    }
  }
  return $tracks
}

# Spreads the ports evenly over the free tracks, in the order given.
proc place_port_group {ports layer_name edge tracks min_step} {
  global block dbu
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {[llength $tracks] / $count}]
  if {$step < $min_step} {
    error "[llength $ports] pins on $edge need [expr {$count * $min_step}] tracks, [llength $tracks] are free"
  }
  set first [expr {([llength $tracks] - $step * ($count - 1) - 1) / 2}]
  set die [$block getDieArea]
  set length 0.288
  for {set i 0} {$i < $count} {incr i} {
    set t [expr {double([lindex $tracks [expr {$first + $i * $step}]]) / $dbu}]
    set name [lindex $ports $i]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer_name -pin_size [list $length 0.024] \
        -location [list [expr {$length / 2}] $t] -force_to_die_boundary
    } else {
      set top [expr {double([$die yMax]) / $dbu}]
      place_pin -pin_name $name -layer $layer_name -pin_size [list 0.024 $length] \
        -location [list $t [expr {$top - $length / 2}]] -force_to_die_boundary
    }
  }
}

# The ports of a bus, sorted by their numeric index; a scalar port stands
# alone.
proc bus_ports {bus} {
  global block
  set indexed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend indexed [list -1 $name]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
      lappend indexed [list $index $name]
    }
  }
  if {[llength $indexed] == 0} {
    error "no port of bus $bus"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $indexed] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc ports_of_buses {buses} {
  set names {}
  foreach bus $buses {
    lappend names {*}[bus_ports $bus]
  }
  return $names
}

# West edge: one zone per interface, from south to north, with the spare
# tracks shared out as gaps between zones.
set west_ports {}
foreach zone $west_zones {
  lappend west_ports [ports_of_buses $zone]
}
set margin [expr {round($pin_corner_margin * $dbu)}]
set west_tracks [free_tracks $west_pin_layer y [expr {[$die yMin] + $margin}] [expr {[$die yMax] - $margin}] {}]
set west_count 0
foreach zone $west_ports {
  incr west_count [llength $zone]
}
set west_step [expr {[llength $west_tracks] / $west_count}]
if {$west_step < $west_pin_min_tracks} {
  error "$west_count west pins need [expr {$west_count * $west_pin_min_tracks}] $west_pin_layer tracks, [llength $west_tracks] exist"
}
set gap [expr {([llength $west_tracks] - $west_step * $west_count) / ([llength $west_ports] + 1)}]
set start $gap
foreach zone $west_ports {
  set zone_tracks [lrange $west_tracks $start [expr {$start + $west_step * [llength $zone] - 1}]]
  place_port_group $zone $west_pin_layer west $zone_tracks $west_pin_min_tracks
  incr start [expr {$west_step * [llength $zone] + $gap}]
}
puts "PINS west: $west_count on $west_pin_layer, one every $west_step tracks"

# North edge: control interface over the logic, clock and resets at the
# centre, scan to the east over the macros. The power grid's M5 straps run
# up to the edge, so their tracks are left out. A strap offset counts to the
# centre of the first strap of each pair.
set strap_width [dict get $m5_strap width]
set pair_width [expr {2 * $strap_width + [dict get $m5_strap spacing]}]
set clearance [expr {0.012 + 0.048}]
set m5_blocked {}
for {set x [expr {[$core xMin] / double($dbu) + [dict get $m5_strap offset]}]} {$x < [$core xMax] / double($dbu)} \
    {set x [expr {$x + [dict get $m5_strap pitch]}]} {
  set low [expr {round(($x - $strap_width / 2 - $clearance) * $dbu)}]
  set high [expr {round(($x - $strap_width / 2 + $pair_width + $clearance) * $dbu)}]
  lappend m5_blocked [list $low $high]
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set control_ports [ports_of_buses $north_control_buses]
set centre_ports [ports_of_buses $north_centre_buses]
set scan_ports [ports_of_buses $north_scan_buses]

set west_of_centre [expr {$centre - round(3.0 * $dbu)}]
set east_of_centre [expr {$centre + round(3.0 * $dbu)}]
place_port_group $control_ports $north_pin_layer north \
  [free_tracks $north_pin_layer x [expr {[$die xMin] + $margin}] $west_of_centre $m5_blocked] 2
place_port_group $centre_ports $north_pin_layer north \
  [free_tracks $north_pin_layer x [expr {$centre - round(1.5 * $dbu)}] [expr {$centre + round(1.5 * $dbu)}] $m5_blocked] 2
place_port_group $scan_ports $north_pin_layer north \
  [free_tracks $north_pin_layer x $east_of_centre [expr {[$die xMax] - $margin}] $m5_blocked] 2

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}
puts "PINS north: [expr {[llength $control_ports] + [llength $centre_ports] + [llength $scan_ports]}] on $north_pin_layer"

# CHECKPOINT
file mkdir $pnr_dir
write_db $pnr_dir/2_floorplan.odb
write_def $pnr_dir/2_floorplan.def
