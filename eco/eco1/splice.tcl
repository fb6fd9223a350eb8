source [file join [file dirname [info script]] .. .. flow settings_layout.tcl]
source [file join [file dirname [info script]] settings.tcl]

# LOAD
foreach lef $lef_files {
  read_lef $lef
}
set connect_dir $build_dir/eco1/connect
set out_dir $build_dir/eco1/final
read_db $connect_dir/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# WIRES OF THE CHANGED NETS
# The scratch route's wires, encoded step by step as the DEF reader would. A branch is encoded
# on a net of its own and then appended to the wire of the net that it extends.
# A branch's end lies somewhere on its pin, a square on a via of the held wire. The extraction
# and the antenna check join an appended path to the held wire only at a common point, and a
# branch that ended off the via's centre was left open there (spare_c15_aoi21_0/A1 on net13181).
# So each branch gets a short piece on the pin's layer from the via's centre to its end.
set pin_boxes {}
set file [open $connect_dir/held.txt]
while {[gets $file line] >= 0} {
  switch -- [string index $line 0] {
    N { set held_net [string range $line 2 end] }
    B { dict lappend pin_boxes $held_net [lrange [split $line] 4 8] }
  }
}
close $file

set encoder [odb::dbWireEncoder]
set open ""
set nets 0
set branches 0
set joins 0
proc join_pins {net} {
  global encoder pin_boxes points tech joins
  if {![dict exists $pin_boxes [$net getName]]} { error "no branch pin for [$net getName]" }
  set reached 0
  foreach box [dict get $pin_boxes [$net getName]] {
    lassign $box layer x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    foreach point $points {
      lassign $point point_layer px py
      if {$point_layer ne $layer || $px < $x1 || $px > $x2 || $py < $y1 || $py > $y2} continue
      incr reached
      if {$px == $cx && $py == $cy} break
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $cx $cy
      $encoder addPoint $px $py
      incr joins
      break
    }
  }
  if {$reached == 0} { error "a branch of [$net getName] reaches none of its pins" }
}
proc close_wire {} {
  global encoder open block
  if {$open eq ""} return
  lassign $open kind net
  if {$kind eq "A"} { join_pins $net }
  $encoder end
  lassign $open kind net
  if {$kind eq "A"} {
    set branch [$block findNet eco1_branch]
    [$net getWire] append [$branch getWire]
    odb::dbNet_destroy $branch
  }
  set open ""
}

set file [open $build_dir/eco1/route/wires.txt]
while {[gets $file line] >= 0} {
  set words [split $line]
  switch -- [lindex $words 0] {
    N - A {
      close_wire
      set net [$block findNet [string range $line 2 end]]
      if {$net eq "NULL"} { error "no net [string range $line 2 end]" }
      if {[lindex $words 0] eq "N"} {
        if {[$net getWire] ne "NULL"} { error "[$net getName] is already routed" }
        set wire [odb::dbWire_create $net]
        $net setWireType ROUTED
        incr nets
      } else {
        if {[$net getWire] eq "NULL"} { error "[$net getName] has no wire to extend" }
        set wire [odb::dbWire_create [odb::dbNet_create $block eco1_branch]]
        incr branches
      }
      $encoder begin $wire
      set open [list [lindex $words 0] $net]
      set points {}
    }
    P {
      set layer [$tech findLayer [lindex $words 1]]
      if {$layer eq "NULL"} { error "no layer [lindex $words 1]" }
      $encoder newPath $layer ROUTED
      set path_layer [lindex $words 1]
    }
    X {
      $encoder addPoint {*}[lrange $words 1 end]
      lappend points [list $path_layer [lindex $words 1] [lindex $words 2]]
    }
    V {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $words 1]]
        if {$via eq "NULL"} { error "no via [lindex $words 1]" }
        $encoder addVia $via
      }
      set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set path_layer [lindex $via_layers [expr {[lindex $via_layers 0] eq $path_layer}]]
      if {[llength $points]} {
        lassign [lindex $points end] last_layer vx vy
        lappend points [list $path_layer $vx $vy]
      }
    }
    R {
      $encoder addRect {*}[lrange $words 1 end]
    }
    default { error "wires.txt: unread line $line" }
  }
}
close_wire
close $file
puts "Nets routed again: $nets, branches appended: $branches, joined to their pin's via: $joins"

# CHECKS
set unrouted {}
set report [open $connect_dir/changed.txt]
foreach line [split [read $report] "\n"] {
  set words [split $line]
  if {[lindex $words 0] ne "net"} continue
  set net [$block findNet [lindex $words 1]]
  if {$net eq "NULL"} { error "no net [lindex $words 1]" }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
close $report
if {[llength $unrouted] > 0} { error "changed nets without wires: $unrouted" }
set antenna_nets [check_antennas -report_file $build_dir/eco1/route/antennas_final.rpt]
puts "Antenna violations: $antenna_nets"

# OUTPUTS
file mkdir $out_dir
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells $filler_cells $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $out_dir/$design.pg.v
