source [file join [file dirname [info script]] settings_layout.tcl]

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
read_db $checkpoint(spares)

source $flow_root/flow/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return {}
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that a clock or control pin traces back to, through buffers, inverters and the
# clock input of a clock gate, or "" where it does not reach one.
proc source_port {iterm} {
  global clock_gate_cell
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} { return "" }
    if {$kind eq "port"} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# TEST ENABLES
# The units' root gates take test_mode. The gates that synthesis added come with their test
# enable tied low, and join the scan enable tree below: shift then clocks every flop, and
# capture and test_mode keep each register's functional enable.
set root_gates 0
set gate_enable_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set enable [$inst findITerm SCE]
  if {[string match */u_root_gate/u_cell [string map {\\ ""} [$inst getName]]]} {
    if {[source_port $enable] ne "test_mode"} {
      error "root clock gate [$inst getName] has its SCE from '[source_port $enable]', not test_mode"
    }
    incr root_gates
    continue
  }
  set net [$enable getNet]
  lassign [driver_of $net] kind driver
  if {$kind ne "pin" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    error "clock gate [$inst getName] has its SCE on [$net getName], not on a tie-low cell"
  }
  $enable disconnect
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  lassign [centre $inst] x y
  set row [expr {$y / (200 * $dbu)}]
  lappend gate_enable_pins [list $row [expr {$row % 2 ? -$x : $x}] $enable]
}
puts "Root clock gates with SCE from test_mode: $root_gates"
puts "Register clock gates joining the scan enable tree: [llength $gate_enable_pins]"

# FLOPS BY DOMAIN
set domain_flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [source_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    error "[$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  dict lappend domain_flops $port $inst
}
puts "Scan flops: [llength [dict get $domain_flops clk]] on clk, [llength [dict get $domain_flops hclk]] on hclk"

# CHAINS BY SECTOR
# The scan ports sit together in the middle of the south edge, so the clk flops are split
# into seven sectors of equal count by their angle seen from there. Sectors go to the chains
# in the order of their scan_in pins along the edge, so that no two chains cross at the ports.
set clk_chains {0 1 2 3 4 5 6}
set port_x {}
set port_y {}
foreach chain $clk_chains {
  lassign [centre [$block findBTerm "scan_in\[$chain\]"]] x y
  lappend port_x $x
  lappend port_y $y
}
set origin_x [expr {[tcl::mathop::+ {*}$port_x] / [llength $port_x]}]
set origin_y [expr {[tcl::mathop::+ {*}$port_y] / [llength $port_y]}]

set by_angle {}
foreach inst [dict get $domain_flops clk] {
  lassign [centre $inst] x y
  lappend by_angle [list [expr {atan2($y - $origin_y, $origin_x - $x)}] $inst]
}
set by_angle [lsort -real -index 0 $by_angle]
set west_to_east [lsort -integer -indices $port_x]
set count [llength $by_angle]
set sectors [llength $clk_chains]
for {set sector 0} {$sector < $sectors} {incr sector} {
  set first [expr {$sector * $count / $sectors}]
  set last [expr {($sector + 1) * $count / $sectors - 1}]
  set members {}
  foreach item [lrange $by_angle $first $last] { lappend members [lindex $item 1] }
  set chain_flops([lindex $clk_chains [lindex $west_to_east $sector]]) $members
}
set chain_flops(7) [dict get $domain_flops hclk]

# ORDER BY NEAREST NEIGHBOUR
proc order_chain {flops x y} {
  set left {}
  foreach inst $flops {
    lassign [centre $inst] fx fy
    lappend left [list $fx $fy $inst]
  }
  set order {}
  while {[llength $left]} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    lassign [lindex $left $best_index] x y inst
    lappend order $inst
    set left [lreplace $left $best_index $best_index]
  }
  return $order
}

# The last flop drives scan_out, and must not be a synchronizer's first stage.
proc keep_off_synchronizer {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1_q* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} { error "chain holds only synchronizer first stages" }
  if {$index < $last} {
    set inst [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $inst]
  }
  return $order
}

# STITCH
proc port_buffer {name x y {cell sg13g2_buf_4}} {
  global block
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc inside_core {x y} {
  global block
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [list [expr {max([$core xMin], min($x, [$core xMax]))}] \
               [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]]
}

file mkdir [file dirname $checkpoint(scan_stitch)]
set report [open [file dirname $checkpoint(scan_stitch)]/chains.txt w]
set enable_pins {}
puts $report [format "%-6s %-6s %8s  %-40s %s" chain clock flops first last]
foreach chain {0 1 2 3 4 5 6 7} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  lassign [centre $in_port] x y
  set order [keep_off_synchronizer [order_chain $chain_flops($chain) $x $y]]

  # scan_in buffer
  lassign [inside_core $x $y] x y
  set buffer [port_buffer "scan_in_buffer$chain" $x $y]
  [$buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$buffer findITerm X] connect $previous

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    lappend enable_pins [$inst findITerm SCE]
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low, so its tie cell goes and a buffer drives the port instead.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  lassign [inside_core {*}[centre $out_port]] x y
  set buffer [port_buffer "scan_out_buffer$chain" $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  set clock [expr {$chain == 7 ? "hclk" : "clk"}]
  puts $report [format "%-6d %-6s %8d  %-40s %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "Chain $chain on $clock: [llength $order] flops"
}
close $report

# SCAN ENABLE TREE
# The resizer buffers a net of 10,000 loads into a deep string of small buffers (7 ns here), so
# the tree is built by hand instead. Pins taken eight at a time in chain order lie close
# together, so each buffer sits at the centre of its eight loads, and so on up to the port.
proc build_tree {loads prefix} {
  global block
  set level 0
  while {[llength $loads] > 8} {
    incr level
    set cell [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 3) - 1}]]
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "${prefix}_${level}_[llength $inputs]"
      set buffer [port_buffer $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $cell]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      foreach iterm $group { $iterm connect $net }
      lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
  }
  puts "Tree $prefix: $level levels"
  return $loads
}

# The register gates follow the flops, row by row and alternately west and east.
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $gate_enable_pins]] {
  lappend enable_pins [lindex $item 2]
}

set scan_enable_port [$block findBTerm scan_en]
lassign [inside_core {*}[centre $scan_enable_port]] x y
set buffer [port_buffer scan_enable_buffer $x $y sg13g2_buf_8]
[$buffer findITerm A] connect [$scan_enable_port getNet]
set net [odb::dbNet_create $block scan_enable_buffered]
[$buffer findITerm X] connect $net
foreach iterm [build_tree $enable_pins scan_enable] { $iterm connect $net }

# TEST MODE TREE
# The placement buffers test_mode by hand, since the resizer leaves a net under case
# analysis alone, and that one buffer drives every clock gate (8.6 ns of slew at global
# route). Its loads get a tree of their own, taken in rows 200 um tall, alternately west
# and east, so that neighbours in the list lie close together.
set test_mode_net [[$block findBTerm test_mode] getNet]
set test_mode_buffer ""
foreach iterm [$test_mode_net getITerms] {
  if {![$iterm isOutputSignal]} { set test_mode_buffer [$iterm getInst] }
}
set test_net [[$test_mode_buffer findITerm X] getNet]
set band [expr {200 * $dbu}]
set keyed {}
foreach iterm [$test_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [centre [$iterm getInst]] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
}
set test_loads {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend test_loads [lindex $item 2]
}
foreach iterm $test_loads { $iterm disconnect }
foreach iterm [build_tree $test_loads test_mode_tree] { $iterm connect $test_net }

set unstitched 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} { incr unstitched }
}
if {$unstitched} { error "$unstitched scan flops left unstitched" }

# REPAIR
# The chain ends and the upper levels of the enable tree are long wires.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $checkpoint(scan_stitch)
