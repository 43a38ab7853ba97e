source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Cells without wires. The cells that the ECO added are highlighted, the new
# registers in another colour, and the nets at them drawn.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
set channel [open $::env(IMAGE_LOG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^ECO added (\S+) (\S+)$} $line -> name master]} {
    set group [expr {[string match SDF* $master] ? 1 : 0}]
    select -type Inst -name $name -highlight $group
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        select -type Net -name [$net getName] -highlight 2
      }
    }
  }
}
close $channel

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set drawing [file rootname $::env(IMAGE_FILE)]_full.png
save_image -width 700 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] $drawing

exec magick $drawing -colors 16 $::env(IMAGE_FILE)
