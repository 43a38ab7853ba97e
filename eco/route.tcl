# A scratch session on the patched DEF. Every net that the change does not
# route becomes a special net with its wires as fixed shapes, so that the
# router can move none of them, and the changed nets are routed on M5 and
# below. The splice that follows takes only the changed nets' new wiring.
source flow/settings.tcl
source eco/settings.tcl
source flow/common.tcl
source eco/common.tcl

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CHANGES OF THE PATCH STAGE
set added [dict create]
set removed [dict create]
set channel [open $::env(ECO_CHANGES)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] change net inst pin
  dict lappend [expr {$change eq "add" ? "added" : "removed"}] $net [list $inst $pin]
}
close $channel

proc iterm_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return [$inst findITerm $pin]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ROUTED NETS
# A changed net without held shapes is routed again whole. One with held
# shapes keeps them, and its new pins are reached by a branch net from its
# old wiring, which the splice adds to it.
set routed {}
set branches {}
set anchor_shapes [dict create]
set plan [open $::env(ECO_PLAN) w]
foreach net_name [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in the patched DEF"
  }
  if {![held_shapes $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend routed $net
    puts $plan "reroute\t$net_name"
    continue
  }
  if {[dict exists $removed $net_name]} {
    error "net $net_name loses pins and has wires on [join $eco_held_layers {, }]"
  }
  set new_pins [lmap entry [dict get $added $net_name] {iterm_of {*}$entry}]
  set sum_x 0
  set sum_y 0
  foreach iterm $new_pins {
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $new_pins]}]
  set target_y [expr {$sum_y / [llength $new_pins]}]

  # The branch starts on the old wire segment of M2 to M5 nearest to the new
  # pins, one long enough for a via. In this session that segment is the
  # branch's pin, so the router ends the branch on it; the splice puts the
  # segment back under the old net, which the branch then joins. The old
  # vias on the segment stay, so that the branch keeps its cuts apart from
  # them.
  set anchor ""
  set anchor_distance Inf
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] < [[$tech findLayer $eco_min_layer] getRoutingLevel] ||
        [$layer getRoutingLevel] > [[$tech findLayer $eco_max_layer] getRoutingLevel]} {
      continue
    }
    if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < $eco_anchor_length * [$block getDbUnitsPerMicron]} {
      continue
    }
    set dx [expr {max([$shape xMin] - $target_x, 0, $target_x - [$shape xMax])}]
    set dy [expr {max([$shape yMin] - $target_y, 0, $target_y - [$shape yMax])}]
    if {$dx + $dy < $anchor_distance} {
      set anchor [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set anchor_distance [expr {$dx + $dy}]
    }
  }
  if {$anchor eq ""} {
    error "net $net_name has no wire on $eco_min_layer to $eco_max_layer to branch from"
  }
  dict set anchor_shapes $net_name $anchor
  set branch [odb::dbNet_create $block ${eco_net_prefix}branch_[llength $branches]]
  $branch setSigType [$net getSigType]
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$anchor
  $bpin setPlacementStatus PLACED
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend routed $branch
  lappend branches $branch
  lassign $anchor layer x1 y1 x2 y2
  puts $plan "branch\t[$branch getName]\t$net_name\t[$layer getName]\t$x1\t$y1\t$x2\t$y2"
  puts [format "ECO branch of %s from its %s wire at (%.3f %.3f) (%.3f %.3f) to %d new pins, %.1f um" $net_name \
    [$layer getName] [expr {double($x1) / 1000}] [expr {double($y1) / 1000}] [expr {double($x2) / 1000}] \
    [expr {double($y2) / 1000}] [llength $new_pins] [expr {double($anchor_distance) / [$block getDbUnitsPerMicron]}]]
}
close $plan

# NEIGHBOURS
# Nets without held shapes whose wires come near a used spare stay routable,
# so that the router can make way around the spares' pins. Whatever it moves
# is spliced with the changed nets.
set margin [expr {round($eco_neighbour_margin * [$block getDbUnitsPerMicron])}]
set windows {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] in $routed} {
      set box [$inst getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

proc near_windows {net} {
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    foreach window $::windows {
      lassign $window x1 y1 x2 y2
      if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
        return 1
      }
    }
  }
  return 0
}

set neighbours {}
foreach net [$block getNets] {
  if {$net ni $routed && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK" &&
      [near_windows $net] && ![held_shapes $net]} {
    lappend neighbours $net
  }
}
set plan [open $::env(ECO_PLAN) a]
foreach net $neighbours {
  puts $plan "neighbour\t[$net getName]"
}
close $plan
puts "ECO [llength $neighbours] neighbouring nets near [llength $windows] used spares may move"

# FIXED WIRING
# Wires of every other net become fixed special shapes, vias included.
set converted 0
foreach net [$block getNets] {
  if {$net in $routed || $net in $neighbours || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  set anchor_shape ""
  if {[dict exists $anchor_shapes [$net getName]]} {
    set anchor_shape [dict get $anchor_shapes [$net getName]]
  }
  while {[$shapes next $shape]} {
    if {$anchor_shape ne ""} {
      lassign $anchor_shape anchor_layer x1 y1 x2 y2
      if {![$shape isVia] && [$shape getTechLayer] eq $anchor_layer &&
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq [list $x1 $y1 $x2 $y2]} {
        continue
      }
    }
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr converted
}
puts "ECO [llength $routed] nets to route, [llength $branches] of them branches, [llength $neighbours] free to move,\
 $converted nets held as fixed shapes"

# ROUTING
set_routing_layers -signal $eco_min_layer-$eco_max_layer
global_route -allow_congestion -congestion_report_file $::env(ECO_REPORT_DIR)/congestion.rpt
set cells [llength [$block getInsts]]
detailed_route -bottom_routing_layer $eco_min_layer -top_routing_layer $eco_max_layer \
  -output_drc $::env(ECO_REPORT_DIR)/drc.rpt -verbose 0 {*}[tool_options eco_detailed_route]
if {[llength [$block getInsts]] != $cells} {
  error "the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}

set violations [llength [report_entries $::env(ECO_REPORT_DIR)/drc.rpt]]
puts "ECO scratch route: $violations violations"
write_def $::env(ECO_SCRATCH_DEF)
