source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# LOAD
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $checkpoint(place)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# KEEP-OUTS
# Cluster centres stay off the SRAMs and their halos, out of the channel between the two
# spectrum SRAMs that carries the clock trunk, and away from the pins.
set keepouts {}
set macro_boxes {}
set halo [expr {round($macro_halo_um * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[string match *u_fsb_ram* [$inst getName]]} { set fsb_box $box }
  if {[string match *u_rsp_ram* [$inst getName]]} { set rsp_box $box }
}
lappend keepouts [list [$fsb_box xMax] [$core yMin] [$rsp_box xMin] [expr {[$rsp_box yMax] + $halo}]]
set clearance [expr {round($spare_pin_clearance_um * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x9 y9
    if {$x >= $x0 && $x <= $x9 && $y >= $y0 && $y <= $y9} { return 1 }
  }
  return 0
}

# REACH
# No route crosses an SRAM, so a cluster serves a register only along an L-shaped run that
# passes no SRAM. Returns that run's length, or "" where both L shapes are blocked.
proc segment_clear {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x9 y9
    if {max($x1, $x2) > $x0 && min($x1, $x2) < $x9 && max($y1, $y2) > $y0 && min($y1, $y2) < $y9} { return 0 }
  }
  return 1
}

proc reach {x1 y1 x2 y2} {
  if {([segment_clear $x1 $y1 $x2 $y1] && [segment_clear $x2 $y1 $x2 $y2])
      || ([segment_clear $x1 $y1 $x1 $y2] && [segment_clear $x1 $y2 $x2 $y2])} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  return ""
}

# REGISTERS BY GRID CELL
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

lassign $spare_grid columns rows
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $rows}]
proc grid_cell {x y} {
  global core columns rows cell_width cell_height
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $cell_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $cell_height))}]
  return [list $row $column]
}
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend registers [list $x $y [clock_port $inst] [$inst getName]]
}

# CLUSTER CENTRES
# A cluster stands at the register nearest the centroid of its group, so that it lies in rows
# among that logic, and at the next nearest where that one is kept out. The first pass takes
# each grid cell's registers as a group. Registers that no centre then reaches within the target
# form the groups of a second pass, a grid cell's worth at a time and however few. The target
# lies under the bound by the distance that later stages may move a register.
proc place_centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    lassign $item x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centroid_x [expr {$sum_x / [llength $items]}]
  set centroid_y [expr {$sum_y / [llength $items]}]
  foreach item [lsort -real -index 2 [lmap item $items {
      lassign $item x y
      list $x $y [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]}]] {
    lassign $item x y
    if {![kept_out $x $y]} { return [list $x $y] }
  }
  return ""
}

proc nearest_centre {x y centres} {
  set nearest ""
  foreach centre $centres {
    set length [reach $x $y {*}$centre]
    if {$length ne "" && ($nearest eq "" || $length < $nearest)} { set nearest $length }
  }
  return $nearest
}

set bound [expr {$spare_max_distance_um * $dbu}]
set target [expr {$spare_target_distance_um * $dbu}]
set centres {}
set pending $registers
foreach pass {1 2} {
  set groups [dict create]
  foreach register $pending {
    dict lappend groups [grid_cell {*}[lrange $register 0 1]] $register
  }
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $groups]]] {
    set items [dict get $groups $key]
    if {$pass == 1 && [llength $items] < $spare_min_registers} continue
    set centre [place_centre $items]
    if {$centre eq ""} {
      puts "Grid cell $key, pass $pass: all [llength $items] registers lie in keep-outs"
      continue
    }
    lappend centres $centre
  }
  set pending [lmap register $registers {
    set length [nearest_centre {*}[lrange $register 0 1] $centres]
    expr {$length ne "" && $length <= $target ? [continue] : $register}
  }]
  puts "Pass $pass: [llength $centres] cluster centres, [llength $pending] registers beyond $spare_target_distance_um um"
}

# The hclk flip-flops go to the clusters nearest the AHB registers.
set sum_x 0.0
set sum_y 0.0
set hclk_registers 0
foreach register $registers {
  lassign $register x y port
  if {$port ne "hclk"} continue
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr hclk_registers
}
set hclk_x [expr {$sum_x / $hclk_registers}]
set hclk_y [expr {$sum_y / $hclk_registers}]
set by_distance [lsort -real -index 1 [lmap centre $centres index [lsearch -all $centres *] {
  list $index [expr {abs([lindex $centre 0] - $hclk_x) + abs([lindex $centre 1] - $hclk_y)}]}]]
set hclk_indices [lmap entry [lrange $by_distance 0 [expr {$spare_hclk_clusters - 1}]] {lindex $entry 0}]

# More clusters take hclk flip-flops until every hclk register reaches one within the target.
foreach register $registers {
  lassign $register x y port
  if {$port ne "hclk"} continue
  set served [nearest_centre $x $y [lmap index $hclk_indices {lindex $centres $index}]]
  if {$served ne "" && $served <= $target} continue
  set best ""
  foreach centre $centres index [lsearch -all $centres *] {
    set length [reach $x $y {*}$centre]
    if {$length ne "" && ($best eq "" || $length < [lindex $best 1])} { set best [list $index $length] }
  }
  if {$best ne ""} { lappend hclk_indices [lindex $best 0] }
}
set clusters [lmap centre $centres index [lsearch -all $centres *] {
  list {*}$centre [expr {$index in $hclk_indices}]}]

# CLUSTERS
# Each cluster's cells start in a block of four rows at its centre, which legalization then
# spreads into the rows around it. Every input is tied, a flip-flop's reset high and the rest
# low, through tie cells of at most spare_tie_fanout loads. Outputs stay open, apart from the
# flip-flops' Q, which the scan chains take up.
set clk_net [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]

proc tie_inputs {cluster iterms master port kind} {
  global block spare_tie_fanout
  set ties {}
  for {set first 0} {$first < [llength $iterms]} {incr first $spare_tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
    set net [odb::dbNet_create $block ${cluster}_${kind}_net$index]
    [$tie findITerm $port] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  return $ties
}

set spare_cells 0
set spare_area 0.0
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster centre_x centre_y serves_hclk
  set name [format "%s_c%02d" $spare_prefix $cluster_index]
  incr cluster_index
  set kinds $spare_kinds
  if {$serves_hclk} { lappend kinds {*}$spare_hclk_kind }

  set members {}
  set low_inputs {}
  set high_inputs {}
  foreach {kind cell count} $kinds {
    set master [[ord::get_db] findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect [expr {$kind eq "hsdff" ? $hclk_net : $clk_net}] }
          RESET_B { lappend high_inputs $iterm }
          SCD - SCE {}
          default { lappend low_inputs $iterm }
        }
      }
    }
  }
  lappend members {*}[tie_inputs $name $low_inputs $tie_low_master [lindex $tie_low 1] tielo]
  lappend members {*}[tie_inputs $name $high_inputs $tie_high_master [lindex $tie_high 1] tiehi]

  set row_width [expr {0.0}]
  foreach inst $members {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth]}]
  }
  set row_width [expr {$row_width / 4}]
  set x [expr {round($centre_x - $row_width / 2)}]
  set row 0
  set start_x $x
  foreach inst $members {
    set y [expr {round($centre_y + ($row - 2) * $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x - $start_x > $row_width && $row < 3} {
      incr row
      set x $start_x
    }
    incr spare_cells
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}

# LEGALIZE
global_connect
# The gates and ties stay as they are through every repair. Flip-flops are left free, since the
# tree builder cannot rewire the clock pin of a dont_touch instance.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${spare_prefix}_c* $name] && ![string match *sdff_* $name]} {
    set_dont_touch [get_cells $name]
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT
# Length of the run from each register to the nearest cluster centre, over the legal places.
set centres {}
for {set index 0} {$index < $cluster_index} {incr index} {
  set name [format "%s_c%02d" $spare_prefix $index]
  set x0 1e12; set y0 1e12; set x9 -1e12; set y9 -1e12
  foreach inst [$block getInsts] {
    if {![string match ${name}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x9 [expr {max($x9, [$box xMax])}]; set y9 [expr {max($y9, [$box yMax])}]
  }
  lappend boxes [list $name $x0 $y0 $x9 $y9]
  lappend centres [list [expr {($x0 + $x9) / 2}] [expr {($y0 + $y9) / 2}]]
}
set hclk_centres [lmap centre $centres cluster $clusters {expr {[lindex $cluster 2] ? $centre : [continue]}}]
set farthest 0
set farthest_name ""
set farthest_hclk 0
foreach register $registers {
  lassign $register x y port name
  set length [nearest_centre $x $y $centres]
  if {$length eq ""} { set length 1e12 }
  if {$length > $farthest} {
    set farthest $length
    set farthest_name $name
  }
  if {$port eq "hclk"} {
    set length [nearest_centre $x $y $hclk_centres]
    if {$length eq ""} { set length 1e12 }
    set farthest_hclk [expr {max($farthest_hclk, $length)}]
  }
}
file mkdir $build_dir/spares
set report [open $build_dir/spares/clusters.txt w]
foreach box $boxes cluster $clusters {
  lassign $box name x0 y0 x9 y9
  set line [format "%s  centre %8.2f %8.2f um  box %6.2f x %6.2f um  hclk flip-flops %s" $name \
    [expr {($x0 + $x9) / 2.0 / $dbu}] [expr {($y0 + $y9) / 2.0 / $dbu}] [expr {($x9 - $x0) / double($dbu)}] \
    [expr {($y9 - $y0) / double($dbu)}] [expr {[lindex $cluster 2] ? "yes" : "no"}]]
  puts $line
  puts $report $line
}
set line [format "Spare clusters: %d, %d cells, %.1f um2; farthest register %.1f um from a cluster centre (%s), farthest hclk register %.1f um from one with hclk flip-flops (bound %.0f)" \
  $cluster_index $spare_cells $spare_area [expr {$farthest / $dbu}] $farthest_name [expr {$farthest_hclk / $dbu}] $spare_max_distance_um]
puts $line
puts $report $line
close $report
if {max($farthest, $farthest_hclk) > $bound} {
  error "a register lies beyond $spare_max_distance_um um of its nearest spare cluster"
}

write_db $checkpoint(spares)
