source flow/settings.tcl
source eco/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Cells without wires. The spares that the change uses are highlighted, and
# so are the nets that it routed or branched, from the route stage's plan.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} {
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
  set name [lindex $fields [expr {[lindex $fields 0] eq "branch" ? 2 : 1}]]
  select -type Net -name $name -highlight 0
}
close $channel

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set drawing [file rootname $::env(IMAGE_FILE)]_full.png
save_image -width 700 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] $drawing

exec magick $drawing -colors 16 $::env(IMAGE_FILE)
