source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES AND NETS OF THE CHANGE
set spares {}
set nets {}
set stream [open $::env(CHANGE_LIST)]
foreach line [split [read $stream] "\n"] {
  set words [split $line]
  switch -- [lindex $words 0] {
    spare { lappend spares [lindex $words 1] }
    net { lappend nets [lindex $words 1] }
  }
}
close $stream

# The picture covers the spares and the cells on the changed nets, with a margin.
set x0 1e12; set y0 1e12; set x9 -1e12; set y9 -1e12
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "ERROR: net $name has no wire in $::env(IMAGE_DB)"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x9 [expr {max($x9, [$box xMax])}]; set y9 [expr {max($y9, [$box yMax])}]
  }
}
set margin [expr {40 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x9 + $margin) / double($dbu)}] [expr {($y9 + $margin) / double($dbu)}]]

# PICTURE
# Cells as outlines and only the changed nets' wires, each spare labelled.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true

  set marked 0
  foreach name $nets {
    incr marked [select -type Net -name $name -highlight 0]
  }
  # The spares of one cluster sit side by side, so their labels stack above the first.
  set box [[$block findInst [lindex $spares 0]] getBBox]
  foreach name $spares index [lsearch -all $spares *] {
    incr marked [select -type Inst -name $name -highlight 1]
    add_label -position [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 8 + 12 * $index}]] \
      -color white -size 12 $name
  }
  gui::clear_selections
  file delete -force $::env(IMAGE_PNG)
  save_image -area $area -resolution 0.25 $::env(IMAGE_PNG)
} false

if {$marked != [llength $nets] + [llength $spares] || ![file exists $::env(IMAGE_PNG)]} {
  puts "ERROR: $marked of [expr {[llength $nets] + [llength $spares]}] objects highlighted, picture $::env(IMAGE_PNG) [expr {[file exists $::env(IMAGE_PNG)] ? "written" : "missing"}]"
  exit 1
}
puts "Change picture: [llength $spares] spares and [llength $nets] nets highlighted in $::env(IMAGE_PNG), area $area um"
