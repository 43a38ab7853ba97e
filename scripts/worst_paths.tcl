# The worst setup endpoints of a layout, one path each, as a table for
# scripts/path_classes.py: endpoint, startpoint, slack (ps), arrival (ps)
# and the number of cells on the path. Placed layouts are timed with the
# placement estimate and ideal clocks, routed ones with the SPEF given.
# IN_DB, CHECK_SDC, CHECK_LIBS, RC_SETUP, OUT_TSV, PATH_COUNT; SPEF optional.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
source $::env(RC_SETUP)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set parasitics "read from $::env(SPEF), propagated clocks"
} else {
  estimate_parasitics -placement
  read_sdc $::env(CHECK_SDC)
  set parasitics "placement estimate, ideal clocks"
}

set out [open $::env(OUT_TSV) w]
puts $out "# $::env(IN_DB), $parasitics"
puts $out "endpoint\tstartpoint\tslack_ps\tarrival_ps\tcells"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) \
                    -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%d" [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack] \
    [get_property $path_end arrival] $cells]
  incr count
}

# SRAM CLOCK-GATE ENABLES
# The enable of the gate in front of each SRAM, whatever its slack.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set enable [get_pins [string map {[ \\[ ] \\]} [$gate getName]]/ENA]
  foreach path_end [find_timing_paths -path_delay max -to $enable -endpoint_path_count 1] {
    set cells 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr cells
      }
    }
    puts $out [format "%s\t%s\t%.1f\t%.1f\t%d" [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack] \
      [get_property $path_end arrival] $cells]
    incr gates
  }
}
close $out
puts "WORST PATHS $count endpoints and $gates SRAM clock-gate enables written to $::env(OUT_TSV)"
