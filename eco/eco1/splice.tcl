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
set encoder [odb::dbWireEncoder]
set open ""
set nets 0
set branches 0
proc close_wire {} {
  global encoder open block
  if {$open eq ""} return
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
    }
    P {
      set layer [$tech findLayer [lindex $words 1]]
      if {$layer eq "NULL"} { error "no layer [lindex $words 1]" }
      $encoder newPath $layer ROUTED
    }
    X {
      $encoder addPoint {*}[lrange $words 1 end]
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
    }
    R {
      $encoder addRect {*}[lrange $words 1 end]
    }
    default { error "wires.txt: unread line $line" }
  }
}
close_wire
close $file
puts "Nets routed again: $nets, branches appended: $branches"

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
