set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLUSTER CONTENTS
# The spare flop is the chains' own scan flop, the most common one, so that a
# metal-only change can stitch it into a chain. The gates take its threshold
# flavour.
set flop_counts [dict create]
set design_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict incr flop_counts $master_name
  }
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master_name]} {
    incr design_cells
  }
}
if {![dict size $flop_counts]} {
  error "no scan flop to copy for the spare clusters"
}
set spare_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
regexp {^SDFHx\d+_(.*)$} $spare_flop -> library_suffix

set cluster_masters [list flop [$db findMaster $spare_flop]]
foreach {kind cell} [concat $spare_gates [list tie $spare_tie_cell]] {
  set master [$db findMaster ${cell}_$library_suffix]
  if {$master eq "NULL"} {
    error "the library has no ${cell}_$library_suffix for the spare clusters"
  }
  lappend cluster_masters $kind $master
}

# FREE SPACE
# Row segments and occupied spans by row level, the level being the row's
# lower edge.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $segments $y]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# The nearest legal origin to the point (x, y) for a cell of the given width,
# by the distance from the cell's centre, as {x y orient}.
proc free_spot {x y width} {
  set best {}
  set best_cost Inf
  set levels [lsort -real -index 0 [lmap level [dict keys $::segments] {
    list [expr {abs($level + $::row_height / 2.0 - $y)}] $level
  }]]
  foreach entry $levels {
    lassign $entry row_distance level
    if {$row_distance >= $best_cost} {
      break
    }
    set spans {}
    if {[dict exists $::occupied $level]} {
      set spans [lsort -integer -index 0 [dict get $::occupied $level]]
    }
    foreach segment [dict get $::segments $level] {
      lassign $segment segment_min segment_max orient
      set start $segment_min
      foreach span [concat $spans [list [list $segment_max $segment_max]]] {
        lassign $span span_min span_max
        if {$span_max <= $start && $span_min < $segment_max} {
          continue
        }
        set gap_end [expr {min($span_min, $segment_max)}]
        set low [expr {$segment_min + int(ceil(double($start - $segment_min) / $::site_width)) * $::site_width}]
        set high [expr {$segment_min + ($gap_end - $segment_min) / $::site_width * $::site_width - $width}]
        if {$high >= $low} {
          set wanted [expr {$x - $width / 2.0}]
          set origin [expr {$segment_min + round(($wanted - $segment_min) / $::site_width) * $::site_width}]
          set origin [expr {min(max($origin, $low), $high)}]
          set cost [expr {abs($origin + $width / 2.0 - $x) + $row_distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $origin $level $orient]
          }
        }
        set start [expr {max($start, $span_max)}]
        if {$start >= $segment_max} {
          break
        }
      }
    }
  }
  if {![llength $best]} {
    error "no free row space for a spare cell of width $width near ($x, $y)"
  }
  return $best
}

# The point of a row nearest to (x, y), for a lattice point on a macro.
proc row_point {x y} {
  set best {}
  set best_distance Inf
  dict for {level row_list} $::segments {
    set row_y [expr {$level + $::row_height / 2}]
    foreach segment $row_list {
      lassign $segment segment_min segment_max
      set row_x [expr {min(max($x, $segment_min + $::site_width), $segment_max - $::site_width)}]
      set distance [expr {hypot($row_x - $x, $row_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row_x $row_y]
      }
    }
  }
  return $best
}

# A cluster's cells, largest first, each in the free space nearest to the
# target. The tie cell goes last, at the middle of the others. Its single
# low net feeds every input, the flop's clock, D, SI and SE included.
proc place_cluster {index x y} {
  set prefix [format "%s%02d" $::spare_prefix $index]
  set placed {}
  foreach {kind master} [lsort -stride 2 -index 1 -command compare_widths $::cluster_masters] {
    if {$kind eq "tie"} {
      set tie_master $master
    } else {
      lappend placed [place_cell ${prefix}_$kind $master $x $y]
    }
  }
  set tie [place_cell ${prefix}_tie $tie_master {*}[mean_centre $placed]]

  set low [odb::dbNet_create $::block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  lappend placed $tie
  return [concat [mean_centre $placed] [list $placed]]
}

proc compare_widths {a b} {
  expr {[$b getWidth] - [$a getWidth]}
}

proc mean_centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc place_cell {name master x y} {
  lassign [free_spot $x $y [$master getWidth]] origin level orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $origin $level
  $inst setPlacementStatus FIRM              ;# FIXED in the DEF
  dict lappend ::occupied $level [list $origin [expr {$origin + [$master getWidth]}]]
  return $inst
}

# The row site farthest from every cluster centre, as {distance x y} in
# database units.
proc farthest_site {centres} {
  set worst {0 0 0}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set offsets {}
    foreach centre $centres {
      lappend offsets [lindex $centre 0] [expr {($y - [lindex $centre 1]) ** 2}]
    }
    set last [expr {[$box xMax] - $::site_width / 2.0}]
    for {set x [expr {[$box xMin] + $::site_width / 2.0}]} {$x <= $last} {set x [expr {$x + $::site_width}]} {
      set nearest Inf
      foreach {centre_x dy2} $offsets {
        set d2 [expr {($x - $centre_x) ** 2 + $dy2}]
        if {$d2 < $nearest} {
          set nearest $d2
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  lset worst 0 [expr {sqrt([lindex $worst 0])}]
  return $worst
}

# LATTICE
# A square lattice covers every point within pitch / sqrt(2) of a lattice
# point, so the pitch follows from the radius. The core is cut into whole
# lattice cells, which brings the pitch a little under that bound.
set core [$block getCoreArea]
set radius [expr {round($spare_radius * $dbu)}]
set pitch_bound [expr {$radius * sqrt(2)}]
set columns [expr {int(ceil([$core dx] / $pitch_bound))}]
set lattice_rows [expr {int(ceil([$core dy] / $pitch_bound))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lattice_rows}]

set clusters {}
set spare_insts {}
for {set row 0} {$row < $lattice_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lassign [row_point [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] \
      [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]] x y
    lassign [place_cluster [llength $clusters] $x $y] centre_x centre_y placed
    lappend clusters [list $centre_x $centre_y]
    lappend spare_insts {*}$placed
  }
}
set lattice_clusters [llength $clusters]

# HOLES
# Clusters moved off the macros can leave a site beyond the radius. Each
# such site gets a cluster of its own until none is left.
while 1 {
  lassign [farthest_site $clusters] farthest far_x far_y
  if {$farthest <= $radius || [llength $clusters] >= 2 * $lattice_clusters} {
    break
  }
  lassign [place_cluster [llength $clusters] $far_x $far_y] centre_x centre_y placed
  lappend clusters [list $centre_x $centre_y]
  lappend spare_insts {*}$placed
}

# PROTECTION
# The repairs may neither remove nor resize a spare gate. The flop stays
# free, because a dont_touch flop can stop the tree builder. With its clock
# tied it lies on no timed path, so no repair touches it, and every later
# stage counts the spares.
global_connect
foreach inst $spare_insts {
  if {[[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}
odb::dbIntProperty_create $block spare_cells [llength $spare_insts]

# REPORT
set kinds [dict create]
foreach inst $spare_insts {
  dict incr kinds [[$inst getMaster] getName]
}
set share [expr {100.0 * [llength $spare_insts] / $design_cells}]
puts [format "SPARES %d clusters (%d on a %.1f x %.1f um lattice, %d for holes), %d cells, %.2f%% of %d: %s;\
 farthest standard-cell site %.1f um from a cluster, at (%.1f, %.1f)" \
  [llength $clusters] $lattice_clusters [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  [expr {[llength $clusters] - $lattice_clusters}] [llength $spare_insts] $share $design_cells \
  [join [lmap {name count} $kinds {format "%d %s" $count $name}] ", "] \
  [expr {$farthest / $dbu}] [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]]
if {$farthest > $radius} {
  error [format "a standard-cell site lies %.1f um from the nearest spare cluster, over %.1f um" \
    [expr {$farthest / $dbu}] $spare_radius]
}
lassign $spare_share share_min share_max
if {$share < $share_min || $share > $share_max} {
  error [format "spares are %.2f%% of the design's cells, outside %s to %s%%" $share $share_min $share_max]
}
