source [file join [file dirname [info script]] .. .. flow settings_layout.tcl]
source [file join [file dirname [info script]] settings.tcl]

# LOAD
# A scratch design from the connect stage's DEF: the router stopped on the database itself.
foreach lef $lef_files {
  read_lef $lef
}
set connect_dir $build_dir/eco1/connect
set out_dir $build_dir/eco1/route
file mkdir $out_dir
read_def $connect_dir/$design.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# HELD NETS
# Every net that is not routed again becomes special, with its wires as fixed shapes, so that
# the router can neither move nor reroute it. A net that gains pins gets one branch net from
# them to a via of its wire near its driver, which stands in as the branch's pin.
proc shape_layer {name} {
  global tech layers
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
    if {$layers($name) eq "NULL"} { error "no layer $name" }
  }
  return $layers($name)
}

proc shape_via {name} {
  global tech block vias
  if {![info exists vias($name)]} {
    set vias($name) [$tech findVia $name]
    if {$vias($name) eq "NULL"} { set vias($name) [$block findVia $name] }
    if {$vias($name) eq "NULL"} { error "no via $name" }
  }
  return $vias($name)
}

set held 0
set shapes 0
set file [open $connect_dir/held.txt]
while {[gets $file line] >= 0} {
  switch -- [string index $line 0] {
    N {
      set name [string range $line 2 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "no net $name" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net setSpecial
      set swire [odb::dbSWire_create $net ROUTED]
      incr held
    }
    R {
      lassign $line kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire [shape_layer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
    V {
      lassign $line kind via x y
      odb::dbSBox_create $swire [shape_via $via] $x $y NONE
      incr shapes
    }
    B {
      lassign [split $line] kind index inst pin layer x1 y1 x2 y2
      set branch [odb::dbNet_create $block eco1_branch_$index]
      set iterm [[$block findInst $inst] findITerm $pin]
      $iterm disconnect
      $iterm connect $branch
      set bterm [odb::dbBTerm_create $branch eco1_branch_${index}_pin]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [shape_layer $layer] $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
      puts "Branch $index to [$net getName] from $inst/$pin at $layer $x1 $y1 $x2 $y2"
    }
    J {
      lassign [split $line] kind index first inst pin
      set branch [$block findNet eco1_branch_$first]
      if {$branch eq "NULL"} { error "held.txt: pin $index joins branch $first, which has no net" }
      set iterm [[$block findInst $inst] findITerm $pin]
      $iterm disconnect
      $iterm connect $branch
      puts "Branch $first to [$net getName] also from $inst/$pin"
    }
    default { error "held.txt: unread line $line" }
  }
}
close $file
puts "Held nets: $held, with $shapes shapes"

set free {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend free [$net getName] }
}
puts "Nets to route: [llength $free] ([join $free {, }])"

# ROUTE
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route \
  -output_drc $out_dir/drc.rpt -verbose 1
set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set report [open $out_dir/drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
}
puts "Router violations: $markers"
set antenna_nets [check_antennas -report_file $out_dir/antennas.rpt]
puts "Antenna violations: $antenna_nets"
write_def $out_dir/$design.def
