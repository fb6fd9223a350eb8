source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_spares.tcl]

read_db $::env(IMAGE_DB)

# CLUSTER LABELS
# Each cluster's number stands above the middle of its cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_c(\\d+)_" [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax] [$box yMax]]
  if {[dict exists $spans $cluster]} {
    lassign [dict get $spans $cluster] left right top
    set span [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
  dict set spans $cluster $span
}
if {![dict size $spans]} {
  puts "ERROR: no ${spare_prefix}_c* instances in $::env(IMAGE_DB)"
  exit 1
}

# PICTURE
# Highlights and labels work only inside the GUI, so the picture is drawn by a script that the
# GUI runs before it closes again. Standard cells stay as grey outlines; routing, power and
# fill are hidden.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true

  set marked [select -type Inst -name ${spare_prefix}_c* -highlight 1]
  gui::clear_selections
  dict for {cluster span} $spans {
    lassign $span left right top
    add_label -position [list [expr {($left + $right) / 2.0 / $dbu}] [expr {$top / double($dbu) + 15}]] \
      -color white -size 12 c$cluster
  }
  file delete -force $::env(IMAGE_PNG)
  save_image -resolution 3.5 $::env(IMAGE_PNG)
} false

if {!$marked || ![file exists $::env(IMAGE_PNG)]} {
  puts "ERROR: $marked instances highlighted, picture $::env(IMAGE_PNG) [expr {[file exists $::env(IMAGE_PNG)] ? "written" : "missing"}]"
  exit 1
}
puts "Spare clusters: [dict size $spans], $marked instances highlighted in $::env(IMAGE_PNG)"
