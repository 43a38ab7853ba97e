source flow/settings.tcl
source eco/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Cells without wires. The spares that the change uses are highlighted, the
# nets that it routed again in one colour and the old nets that it branched,
# whole, in another, from the route stage's plan.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      select -type Inst -name [$inst getName] -highlight 1
    }
  }
}
set channel [open $::env(IMAGE_PLAN)]
foreach line [split [string trim [read $channel]] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    reroute {
      select -type Net -name [lindex $fields 1] -highlight 0
    }
    branch {
      select -type Net -name [lindex $fields 2] -highlight 2
    }
  }
}
close $channel

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set drawing [file rootname $::env(IMAGE_FILE)]_full.png
save_image -width 700 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] $drawing

exec magick $drawing -colors 16 $::env(IMAGE_FILE)
