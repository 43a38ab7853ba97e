# Each SRAM's input pins on a routed layout: the worst setup slack at SS into
# each pin group, and the hold cells strung in front of the pins.
# IN_DB, SPEF, CHECK_SDC, CHECK_LIBS, RC_SETUP, OUT_TXT.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
source $::env(RC_SETUP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
set block [ord::get_db_block]

# Hold cells are the repair's own insertions, named by it.
set hold_pattern {^hold[0-9]+$}

proc hold_cells_before {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $::hold_pattern [[$driver getInst] getName]]} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

set out [open $::env(OUT_TXT) w]
puts $out "# $::env(IN_DB), parasitics from $::env(SPEF), setup at SS"
puts $out [format "%-34s %-9s %5s %10s %11s" macro pins count "setup ps" "hold cells"]
set total_cells 0
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr macros
  set groups {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getIoType] ne "INPUT" || $name eq $sram_clock_pin || [$iterm getNet] eq "NULL"} {
      continue
    }
    regsub {\[\d+\]$} $name {} group
    dict lappend groups $group $iterm
  }
  foreach group [lsort [dict keys $groups]] {
    set worst Inf
    set cells 0
    set pins [dict get $groups $group]
    foreach iterm $pins {
      set pin [[sta::db_inst_to_sta $inst] find_pin [[$iterm getMTerm] getName]]
      foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
      }
      incr cells [hold_cells_before $iterm]
    }
    if {$worst == Inf} {
      error "no setup path reaches [$inst getName] $group"
    }
    incr total_cells $cells
    puts $out [format "%-34s %-9s %5d %10.1f %11d" [string map {\\ {}} [$inst getName]] $group [llength $pins] $worst $cells]
  }
}
puts $out "# $macros SRAMs, $total_cells hold cells in front of their input pins"
close $out
if {$macros == 0} {
  error "no SRAM found"
}
puts "SRAM PINS $macros SRAMs, $total_cells hold cells in front of their input pins, table in $::env(OUT_TXT)"
