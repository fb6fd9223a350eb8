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
read_db $checkpoint(scan_stitch)

source $platform_dir/setRC.tcl
source $flow_root/flow/layer_rc.tcl
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement
source $flow_root/flow/constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]

# STRADDLED REGISTERS
# A register that placement put across an SRAM from the logic driving it gets a wire round the
# SRAM's end at the close of that logic: on 1.0 the worst path ran through 22 levels into
# im_part_q[29]_reg and then 278 fF from one buf_2. Where the paths from the register's output
# have the slack to carry that wire instead, the register moves beside its source, and the
# placement buffers that fed it alone go with it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc box_between {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    set x0 [$box xMin]; set y0 [$box yMin]; set x9 [$box xMax]; set y9 [$box yMax]
    if {$x1 > $x0 && $x1 < $x9 && $x2 > $x0 && $x2 < $x9 && min($y1, $y2) < $y0 && max($y1, $y2) > $y9} { return 1 }
    if {$y1 > $y0 && $y1 < $y9 && $y2 > $y0 && $y2 < $y9 && min($x1, $x2) < $x0 && max($x1, $x2) > $x9} { return 1 }
  }
  return 0
}
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set moved_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  set source [$data getNet]
  if {$source eq "NULL"} continue
  set chain {}
  while 1 {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [llength [$source getITerms]] != 2} break
    lappend chain [$driver getInst]
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq ""} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} continue
  lassign [iterm_point $driver] source_x source_y
  if {![box_between $source_x $source_y {*}[iterm_point $data]]} continue
  set data_slack [get_property [get_pins "[$inst getName]/D"] slack_max]
  set output_slack [get_property [get_pins "[$inst getName]/Q"] slack_max]
  if {$data_slack eq "" || $output_slack eq "" || $output_slack - $data_slack < $straddle_slack_ns} continue
  if {[llength $chain]} {
    set old_nets [lmap buffer $chain {[$buffer findITerm X] getNet}]
    foreach buffer $chain { odb::dbInst_destroy $buffer }
    $data disconnect
    $data connect $source
    foreach net $old_nets { odb::dbNet_destroy $net }
  }
  $inst setLocation [expr {$source_x - [$master getWidth] / 2}] $source_y
  lappend moved_registers [format "%s (%.2f ns in, %.2f ns out)" [$inst getName] $data_slack $output_slack]
}
foreach entry $moved_registers {
  puts "Register moved beside its source: $entry"
}
detailed_placement
estimate_parasitics -placement

# CLOCK TRUNK
# The clk tree starts with a trunk laid out from the macros: up the channel between the two
# spectrum SRAMs to a junction halfway between the centre lines of the north and south bands,
# up and down from there to those lines, and west and east along them to four taps. Each tap
# lies the same wire length and the same four buffers from the pin.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo_um * $dbu)}]

proc macro_box {path} {
  return [[sta::sta_to_db_inst [get_cells $path]] getBBox]
}
set fsb [macro_box u_specmul/u_fsb_ram/u_macro]
set rsp [macro_box u_specmul/u_rsp_ram/u_macro]
set ict [macro_box u_ict/u_ict_ram0/u_macro]
set oct [macro_box u_oct/u_oct_ram0/u_macro]
set delay_line [macro_box u_engine/u_dl_ram/u_macro]
set delay_line_mid_y [expr {([$delay_line yMin] + [$delay_line yMax]) / 2}]
set trunk_x [expr {([$fsb xMax] + [$rsp xMin]) / 2}]
set band_split_y [expr {[$fsb yMax] + $halo}]
set south_y [expr {([$oct yMax] + [$fsb yMin]) / 2}]
set north_y [expr {([$fsb yMax] + [$ict yMin]) / 2}]
set west_x [expr {([$core xMin] + $trunk_x) / 2}]
set east_x [expr {($trunk_x + [$core xMax]) / 2}]

# A tap that falls on a macro or its halo moves below it, with its twin on the same line.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc blocked {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $y0 }
  }
  return ""
}
foreach line {north_y south_y} {
  foreach x [list $west_x $east_x] {
    set below [blocked $x [set $line]]
    if {$below ne ""} { set $line [expr {$below - 2 * $row_height}] }
  }
}
set junction_y [expr {($north_y + $south_y) / 2}]
if {$junction_y <= [$fsb yMin] || $junction_y >= [$fsb yMax]} {
  error "the trunk junction at [expr {$junction_y / double($dbu)}] um is not in the middle row's channel"
}

set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
set trunk_nets {}
proc trunk_buffer {name x y input} {
  global block trunk_master trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend trunk_nets $output
  return $output
}

set port_net [[$block findBTerm clk] getNet]
set top_loads [$port_net getITerms]
foreach iterm $top_loads { $iterm disconnect }
set spine [trunk_buffer clk_trunk_root $trunk_x [expr {[$core yMin] + 2 * $row_height}] $port_net]
set junction [trunk_buffer clk_trunk_junction $trunk_x $junction_y $spine]
set offset [expr {[$trunk_master getWidth]}]
foreach {region x y side} [list nw $west_x $north_y -1 ne $east_x $north_y 1 sw $west_x $south_y -1 se $east_x $south_y 1] {
  set branch [trunk_buffer clk_trunk_$region [expr {$trunk_x + $side * $offset}] $y $junction]
  set tap_net($region) [trunk_buffer clk_tap_$region $x $y $branch]
  set tap_point($region) [list $x $y]
  puts [format "Tap %s at %.1f %.1f um, %.0f um of trunk from the pin" $region [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {($junction_y + abs($y - $junction_y) + abs($x - $trunk_x)) / double($dbu)}]]
}
# The trunk nets get double width and spacing, so that routing cannot narrow or crowd them.
create_ndr -name clock_trunk -spacing [list [join $clock_layers :] *2] -width [list [join $clock_layers :] *2]
foreach net $trunk_nets {
  if {[lsearch -exact [array get tap_net] $net] < 0} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# GATES BY REGION
# Every load of the clk port now hangs on the tap of its region. Each clock gate's registers
# are shared out by region and then by place into groups of at most clock_gate_max_sinks, and
# each group gets a copy of its gate beside it, sharing the enable and the test enable. A
# unit's root gate gets a copy for each group of its own registers and for every eight copies
# of the register gates below it, so that no gate drives a deep tree of its own. A clock gate
# drives weakly, so each copy stands at the centre of its loads (the tree builder would move it
# there too) and the taps stay free for the trees' roots.
proc region_of {x y} {
  return [expr {$y >= $::band_split_y ? "n" : "s"}][expr {$x < $::trunk_x ? "w" : "e"}]
}
# Registers above and below the delay-line SRAM never share a gate copy: no clock wire can
# cross the SRAM upright, so such a copy's tree would detour round its west end.
proc group_of {x y} {
  set region [region_of $x $y]
  if {[string index $region 0] eq "n" && $y > $::delay_line_mid_y} { append region _upper }
  return $region
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_gate_clock {iterm} {
  return [expr {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] &&
    [[$iterm getMTerm] getName] eq "CLK"}]
}
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}
proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
# Splits {x y item} entries into count groups of near-equal size, each cut across the longer side.
proc bisect {items count} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first_count / $count))}]
  return [concat [bisect [lrange $items 0 [expr {$cut - 1}]] $first_count] \
    [bisect [lrange $items $cut end] [expr {$count - $first_count}]]]
}

# The register loads of a gate as {region items} groups, items being {x y iterm}.
proc register_groups {gate} {
  global clock_gate_max_sinks
  set by_region {}
  foreach load [net_loads [[$gate findITerm GCLK] getNet]] {
    if {[is_gate_clock $load]} continue
    set point [pin_centre $load]
    dict lappend by_region [group_of {*}$point] [concat $point [list $load]]
  }
  set groups {}
  dict for {region items} $by_region {
    foreach part [bisect $items [expr {int(ceil(double([llength $items]) / $clock_gate_max_sinks))}]] {
      lappend groups [list $region $part]
    }
  }
  return $groups
}

# A copy of a gate for each group, the gate itself serving the first. Returns the copies.
# Each copy is named after its gate, so that equivalence pairs it with the synthesized gate.
set gate_copies 0
proc copy_gate {gate count} {
  global block gate_copies
  set copies [list $gate]
  for {set index 1} {$index < $count} {incr index} {
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
    foreach pin {GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
    }
    [$copy findITerm GCLK] connect [odb::dbNet_create $block [$copy getName]_gclk]
    lappend copies $copy
  }
  return $copies
}

proc connect_clock {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst points} {
  lassign [centre $points] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc gate_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

proc hang_root_gate {root} {
  global tap_net cts_cluster_size
  # Register gates below, each split into its groups; a gate that drives another gate stops here.
  set below {}
  foreach load [net_loads [gate_net $root]] {
    if {![is_gate_clock $load]} continue
    set gate [$load getInst]
    foreach sub_load [net_loads [gate_net $gate]] {
      if {[is_gate_clock $sub_load]} { error "[$gate getName] gates another clock gate" }
    }
    set groups [register_groups $gate]
    if {![llength $groups]} continue
    foreach copy [copy_gate $gate [llength $groups]] group $groups {
      lassign $group region items
      foreach item $items { connect_clock [lindex $item 2] [gate_net $copy] }
      place_at $copy $items
      dict lappend below $region $copy
    }
  }

  # Root copies: one for each group of the root's own registers, one for each eight gates below.
  set root_groups [register_groups $root]
  dict for {region copies} $below {
    for {set first 0} {$first < [llength $copies]} {incr first $cts_cluster_size} {
      lappend root_groups [list $region [lrange $copies $first [expr {$first + $cts_cluster_size - 1}]] gates]
    }
  }
  if {![llength $root_groups]} { error "[$root getName] drives nothing" }
  foreach copy [copy_gate $root [llength $root_groups]] group $root_groups {
    lassign $group region items kind
    if {$kind eq "gates"} {
      foreach gate $items { connect_clock [$gate findITerm CLK] [gate_net $copy] }
      place_at $copy [lmap gate $items {$gate getLocation}]
    } else {
      foreach item $items { connect_clock [lindex $item 2] [gate_net $copy] }
      place_at $copy $items
    }
    connect_clock [$copy findITerm CLK] $tap_net([string range $region 0 1])
  }
}

foreach iterm $top_loads {
  if {[is_gate_clock $iterm]} {
    $iterm connect $tap_net(sw)
    hang_root_gate [$iterm getInst]
  } else {
    lassign [pin_centre $iterm] x y
    $iterm connect $tap_net([region_of $x $y])
  }
}
puts "Clock gate copies: $gate_copies"
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
  }
}
estimate_parasitics -placement

# SIZE BY LOAD
# Each new buffer takes the smallest size whose output edge at the typical corner stays within
# the bound for its load (pins and estimated wire), from the table in the settings.
proc driver_pin {inst} {
  set master [[$inst getMaster] getName]
  return [get_pins "[$inst getName]/[expr {[string match *_inv_* $master] ? "Y" : "X"}]"]
}

# A resized cell drops the estimate of the nets on its pins, so each wire is read once, before
# any cell of the tree changes, and the pins are read as they stand.
proc read_wires {insts} {
  foreach inst $insts {
    set net [get_nets -of_objects [driver_pin $inst]]
    set ::wire_ff($inst) [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]
  }
}

proc load_ff {inst} {
  set net [get_nets -of_objects [driver_pin $inst]]
  return [expr {$::wire_ff($inst) + [$net pin_capacitance [sta::find_scene slow] max] * 1e15}]
}

# column 0: within 60 ps, 1: within 100 ps, 2: within 150 ps
proc size_by_load {inst column} {
  global buffer_loads_ff inverter_loads_ff
  set table [expr {[string match *_inv_* [[$inst getMaster] getName]] ? $inverter_loads_ff : $buffer_loads_ff}]
  set load [load_ff $inst]
  set choice ""
  foreach {cell loads} $table {
    set choice $cell
    if {$load <= [lindex $loads $column]} break
  }
  if {$choice ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $choice]
    return 1
  }
  return 0
}

# FANOUT TREES
# A tree is grown from the loads up: the loads are shared out by place into groups of at most
# eight that lie within the leaf span, each group gets a buffer at its centre, and the buffers
# are grouped by place in eights until at most eight loads are left, at least min_levels up.
# Clock gates as loads are not held to the span, since their nets are branches, not leaves.
# Returns the new buffers and the loads left for the driver.
proc new_buffer {name x y {type SIGNAL}} {
  global block
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $type
  [$buffer findITerm X] connect $net
  return $buffer
}

proc grow_tree {loads prefix {type SIGNAL} {min_levels 0} {spanned 1}} {
  global cts_cluster_size clock_leaf_span_um dbu
  set bound [expr {$spanned ? $clock_leaf_span_um * $dbu : 0}]
  set buffers {}
  set level 0
  while {[llength $loads]} {
    set items [lmap iterm $loads {concat [pin_centre $iterm] [list $iterm]}]
    if {$level >= $min_levels && [llength $items] <= $cts_cluster_size
        && ($level > 0 || !$bound || [spread $items] <= $bound)} break
    # Only the lowest level is held to the span: the levels above it grow wider by design.
    set groups {}
    foreach part [bisect $items [expr {int(ceil(double([llength $items]) / $cts_cluster_size))}]] {
      lappend groups {*}[expr {$level || !$bound ? [list $part] : [split_wide $part $bound]}]
    }
    incr level
    set inputs {}
    foreach group $groups {
      set buffer [new_buffer ${prefix}_${level}_[llength $inputs] {*}[centre $group] $type]
      foreach item $group { connect_clock [lindex $item 2] [[$buffer findITerm X] getNet] }
      lappend inputs [$buffer findITerm A]
      lappend buffers $buffer
    }
    set loads $inputs
  }
  return [list $buffers $loads]
}

# Hangs loads on a net through a buffer beside its driver point.
proc root_buffer {net loads name x y {type SIGNAL}} {
  set buffer [new_buffer $name $x $y $type]
  foreach iterm $loads { connect_clock $iterm [[$buffer findITerm X] getNet] }
  connect_clock [$buffer findITerm A] $net
  return $buffer
}

# A data net rebuilt as a tree. A driver that cannot be sized gets a buffer beside it when its
# loads lie far apart. Returns the buffers.
proc buffer_tree {net loads prefix} {
  global clock_leaf_span_um dbu
  lassign [grow_tree $loads $prefix] buffers loads
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set items [lmap iterm $loads {concat [pin_centre $iterm] [list $iterm]}]
  if {$driver ne "" && ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]
      && [spread [concat $items [list [concat [pin_centre $driver] [list $driver]]]]] > $clock_leaf_span_um * $dbu} {
    lappend buffers [root_buffer $net $loads ${prefix}_root {*}[pin_centre $driver]]
  } else {
    foreach iterm $loads { connect_clock $iterm $net }
  }
  return $buffers
}

# Half the perimeter of the box round a list of {x y iterm} items, in database units.
proc spread {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits items until each group lies within the bound.
proc split_wide {items bound} {
  if {[llength $items] <= 1 || [spread $items] <= $bound} { return [list $items] }
  return [concat {*}[lmap part [bisect $items 2] {split_wide $part $bound}]]
}

proc size_tree {buffers} {
  read_wires $buffers
  set resized 0
  foreach buffer $buffers {
    incr resized [size_by_load $buffer 2]
  }
  return $resized
}

# RESET TREE
# The placement's repair strings the synchronized core reset through chains of small buffers
# with edges over 1 ns at the slow corner. Those buffers go, and the net is built again as a
# tree, whose root inverter is then sized for its load too.
set reset_net [$block findNet core_rst_n]
if {$reset_net eq "NULL"} { error "no core reset net core_rst_n" }
proc reset_loads {net} {
  set loads {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[reset_loads [[$inst findITerm X] getNet]]
      lappend ::reset_buffers $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set reset_buffers {}
set loads [reset_loads $reset_net]
foreach buffer $reset_buffers {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if {![llength [$output getITerms]]} { odb::dbNet_destroy $output }
}
foreach iterm $loads { connect_clock $iterm $reset_net }
set reset_tree [buffer_tree $reset_net $loads reset_tree]
estimate_parasitics -placement
set reset_root [lindex [lmap iterm [$reset_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
read_wires [list $reset_root]
set resized [size_tree $reset_tree]
incr resized [size_by_load $reset_root 2]
puts "Reset tree: [llength $loads] loads, [llength $reset_buffers] placement buffers removed,\
  [llength $reset_tree] buffers, $resized resized"

# ENABLE TREES
# Every copy of a gate shares its enable and test enable, so those nets now reach across the
# region with more loads than a cell may drive. Each such net becomes a tree as above, and so
# does one whose gate stands far from the logic driving it: on the cp2 final the worst setup
# check was a gate's enable, a nor3_1 driving 83 fF with a 1.6 ns edge.
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  foreach pin {GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set enable_nets [$net getName] $net }
  }
}
set enable_buffers {}
set rebuilt 0
dict for {name net} $enable_nets {
  set loads [net_loads $net]
  set items [lmap iterm [$net getITerms] {concat [pin_centre $iterm] [list $iterm]}]
  if {[llength $loads] <= $cts_cluster_size && [spread $items] <= $clock_leaf_span_um * $dbu} continue
  lappend enable_buffers {*}[buffer_tree $net $loads enable_tree[incr rebuilt]]
}
estimate_parasitics -placement
set resized [size_tree $enable_buffers]
puts "Enable trees: $rebuilt nets, [llength $enable_buffers] buffers, $resized resized"
detailed_placement
estimate_parasitics -placement

# LOCAL TREES
# Every net below the taps gets a tree of eight loads a buffer (the kit's fanout limit), grown
# from the sinks up as for the data nets above. A clock gate drives its tree through one buffer
# beside it, since sg13g2_slgcp_1 meets the slew bound only for about 35 fF. Where clock gates
# and registers share a net, each kind gets a tree of its own, so that no register hangs on a
# net that also feeds the next level.
proc is_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {![regexp {^sg13g2_(buf|inv)_} $master] && ![string match sg13g2_slgcp* $master]}]
}

proc clock_tree {net prefix root_point} {
  global cts_cluster_size
  set loads [net_loads $net]
  set sinks [lmap iterm $loads {expr {[is_sink $iterm] ? $iterm : [continue]}}]
  set branches [lmap iterm $loads {expr {[is_sink $iterm] ? [continue] : $iterm}}]
  set buffers {}
  set top {}
  foreach {kind pins} [list s $sinks g $branches] {
    if {![llength $pins]} continue
    set mixed [expr {[llength $sinks] && [llength $branches]}]
    lassign [grow_tree $pins ${prefix}_$kind CLOCK [expr {$mixed && $kind eq "s"}] [expr {$kind eq "s"}]] new top_loads
    lappend buffers {*}$new
    lappend top {*}$top_loads
  }
  if {[llength $top] > $cts_cluster_size} {
    lassign [grow_tree $top ${prefix}_t CLOCK 1 0] new top
    lappend buffers {*}$new
  }
  if {[llength $root_point]} {
    lappend buffers [root_buffer $net $top ${prefix}_root {*}$root_point CLOCK]
  } else {
    foreach iterm $top { connect_clock $iterm $net }
  }
  return $buffers
}

# Plain names: a gate's own name holds escaped brackets, which get_pins takes for a pattern.
set local_buffers {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set gclk [$inst findITerm GCLK]
  lappend local_buffers {*}[clock_tree [$gclk getNet] clock_gate[incr gates] [pin_centre $gclk]]
}
foreach region {nw ne sw se} {
  lappend local_buffers {*}[clock_tree $tap_net($region) clock_tap_$region {}]
}
set hclk_port [$block findBTerm hclk]
set box [$hclk_port getBBox]
set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax]))}]
set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $row_height))}]
lappend local_buffers {*}[clock_tree [$hclk_port getNet] clock_hclk [list $x $y]]
puts "Local tree buffers: [llength $local_buffers]"
detailed_placement
estimate_parasitics -placement

# BALANCE
# The tree builder leaves each gated branch at its own depth, and its own balancing pads
# every branch up to the SRAMs' modelled insertion delay (about 4 ns here). Branches that
# arrive early are padded instead with buffers at their inputs, from the top of the tree
# down, until every sink lies within the window below the latest one.
set ::clock_tree_built 1
source $flow_root/flow/constraints.tcl

proc sink_latency {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { return "" }
  set latency ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latency eq "" || $time > $latency} { set latency $time }
  }
  $paths finish
  return $latency
}

# The output net of a buffer, inverter or clock gate, or "" for a sink.
proc through_net {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master] && [[$iterm getMTerm] getName] eq "A"} {
    set out [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
  } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    set out [[$iterm getInst] findITerm GCLK]
  } else {
    return ""
  }
  return [$out getNet]
}

# {low high} over the sinks below a net, with each load's own range kept in ::load_range.
proc measure_net {net} {
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set below [through_net $iterm]
    if {$below ne "" && $below ne "NULL"} {
      set range [measure_net $below]
    } else {
      set latency [sink_latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set range [expr {$latency eq "" ? {} : [list $latency $latency]}]
    }
    set ::load_range($iterm) $range
    if {![llength $range]} continue
    lassign $range lo hi
    if {$low eq "" || $lo < $low} { set low $lo }
    if {$high eq "" || $hi > $high} { set high $hi }
  }
  return [expr {$low eq "" ? {} : [list $low $high]}]
}

proc pad_net {net floor ceiling shift} {
  global clock_pad_cell clock_pad_delay_ns clock_pad_delay_max_ns
  set padded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![info exists ::load_range($iterm)]} continue
    set range $::load_range($iterm)
    if {![llength $range]} continue
    lassign $range lo hi
    set lo [expr {$lo + $shift}]
    set hi [expr {$hi + $shift}]
    # Rounded up, so that no branch stays up to a pad below the floor, as long as the branch's
    # latest sink stays under the ceiling.
    # The ceiling counts each pad at its largest delay, so that no branch lands above it.
    set count [expr {$floor > $lo ? max(0, min(int(ceil(($floor - $lo) / $clock_pad_delay_ns)),
                                              int(($ceiling - $hi) / $clock_pad_delay_max_ns))) : 0}]
    set below [through_net $iterm]
    # A pad at one of several clock pins on a net would leave the others on a branch net.
    if {$below eq "" && [llength [net_loads $net]] > 1} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    # At the pin itself: an SRAM's clock pin lies far from its origin.
    lassign [pin_centre $iterm] x y
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $clock_pad_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name clock_pad -location $location
    }
    incr padded $count
    if {$below ne "" && $below ne "NULL" && $lo + $count * $clock_pad_delay_ns < $floor} {
      incr padded [pad_net $below $floor $ceiling [expr {$shift + $count * $clock_pad_delay_ns}]]
    }
  }
  return $padded
}

# SIZES
# Every buffer below the taps takes the size that its load needs: a leaf, which drives only
# clock pins, within 100 ps, any other within 60 ps. The deepest are sized first, so that each
# level sees the input pins of the sizes below it.
proc tree_drivers {net depth} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set below [through_net $iterm]
    if {$below eq "" || $below eq "NULL"} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set leaf [expr {![llength [lsearch -all -inline -not -exact \
        [lmap load [net_loads $below] {through_net $load}] ""]]}]
      lappend drivers [list $depth $inst $leaf]
    }
    lappend drivers {*}[tree_drivers $below [expr {$depth + 1}]]
  }
  return $drivers
}
# Clock nets get wire estimates only once their clocks propagate.
estimate_parasitics -placement
set drivers {}
foreach region {nw ne sw se} {
  lappend drivers {*}[tree_drivers $tap_net($region) 0]
}
lappend drivers {*}[tree_drivers [[$block findBTerm hclk] getNet] 0]
read_wires [lmap entry $drivers {lindex $entry 1}]
set resized 0
foreach entry [lsort -integer -decreasing -index 0 $drivers] {
  lassign $entry depth inst leaf
  incr resized [size_by_load $inst [expr {$leaf ? 1 : 0}]]
}
set sizes {}
foreach entry $drivers {
  dict incr sizes [[[lindex $entry 1] getMaster] getName]
}
puts "Clock buffers sized by load: $resized of [llength $drivers] changed, now $sizes"
detailed_placement
estimate_parasitics -placement
source $flow_root/flow/constraints.tcl

# Pads are judged on global-route parasitics: on placement estimates some padded branches came
# out 0.2 ns later once routed (r14_grt), which decided the insertion delay and the skew.
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach round {1 2 3 4 5 6} {
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set padded 0
  foreach clock {clk hclk} {
    array unset ::load_range
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    lassign [measure_net $root] low high
    # The window is set once, below the latest sink before any pad: measured again each round,
    # the latest sink crept up with the pads' overshoot and the floor chased it, from 2.577 to
    # 2.794 ns in six rounds (r12c_cts).
    if {$round == 1} { set clock_target($clock) $high }
    set floor [expr {$clock_target($clock) - $clock_window_ns}]
    puts [format "Round %d, %s: sinks from %.3f to %.3f ns, window from %.3f ns" $round $clock $low $high $floor]
    if {$low >= $floor} continue
    incr padded [pad_net $root $floor $clock_target($clock) 0.0]
  }
  puts "Round $round: $padded clock pad buffers"
  if {!$padded} break
  detailed_placement
  source $flow_root/flow/constraints.tcl
}

# SETUP PADS
# The window brings every sink near the latest, but not the two ends of a path to the same
# latency: in rel11_release a rotator pipeline launched 0.32 ns after its capture, and at
# 0.2 ns the window still left that pair 0.25 ns apart with the derates (skew_b). A leaf whose
# registers capture a path short of the target gets a pad at its input, where every path that
# they launch keeps room for it, so that slack moves from their output paths to their input
# paths. With a pad at its largest delay, the leaf's latest sink stays within a headroom above
# the balancing's ceiling, which bounds what the skew and the insertion delay can grow by.
proc register_leaves {net} {
  set leaves {}
  foreach iterm [net_loads $net] {
    set below [through_net $iterm]
    if {$below eq "" || $below eq "NULL"} continue
    set loads [net_loads $below]
    if {[llength [lmap load $loads {expr {[through_net $load] eq "" ? [continue] : $load}}]]} {
      lappend leaves {*}[register_leaves $below]
      continue
    }
    # A leaf: every load a sink. Only register leaves take part.
    if {[llength [lmap load $loads {expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]}}]]} continue
    lappend leaves [list $iterm [lmap load $loads {$load getInst}]]
  }
  return $leaves
}
proc pin_slack {inst pin} {
  set pins [get_pins -quiet "[$inst getName]/$pin"]
  if {![llength $pins]} { return 1e30 }
  set slack [get_property $pins slack_max]
  return [expr {[string is double -strict $slack] ? min($slack, 1e30) : 1e30}]
}
set setup_pads 0
foreach round {1 2} {
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  source $flow_root/flow/constraints.tcl
  sta::worst_slack_cmd max
  array unset ::load_range
  set clk_root [[[ord::get_db_block] findBTerm clk] getNet]
  lassign [measure_net $clk_root] low high
  set ceiling [expr {$clock_target(clk) + $clock_setup_pad_headroom_ns - $clock_pad_delay_max_ns}]
  set chosen {}
  foreach region {nw ne sw se} {
    foreach leaf [register_leaves $tap_net($region)] {
      lassign $leaf input registers
      set data 1e30
      set output 1e30
      set latest ""
      foreach inst $registers {
        set data [expr {min($data, [pin_slack $inst D])}]
        set output [expr {min($output, [pin_slack $inst Q])}]
        set latency [sink_latency "[$inst getName]/CLK"]
        if {$latency ne "" && ($latest eq "" || $latency > $latest)} { set latest $latency }
      }
      if {$latest eq "" || $latest > $ceiling} continue
      if {$data >= $clock_setup_pad_target_ns} continue
      if {$output - $data < 2 * $clock_pad_delay_max_ns} continue
      lappend chosen [list $input $data $output $latest]
    }
  }
  foreach entry $chosen {
    lassign $entry input data output latest
    set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
    lassign [pin_centre $input] x y
    insert_buffer -buffer_cell $clock_pad_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name clock_pad -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  puts [format "Setup pads, round %d: %d leaves (clk sinks up to %.3f ns)" $round [llength $chosen] $high]
  foreach entry [lrange [lsort -real -index 1 $chosen] 0 9] {
    lassign $entry input data output latest
    puts [format "  %-60s in %7.3f out %7.3f latest %.3f" [[$input getInst] getName] $data $output $latest]
  }
  incr setup_pads [llength $chosen]
  if {![llength $chosen]} break
  detailed_placement
}
puts "Setup pads: $setup_pads"
estimate_parasitics -placement

# CONSTRAINTS AGAIN
# The port budgets count from the mean clock arrival, which exists only once the tree is built.
source $flow_root/flow/constraints.tcl
report_clock_latency -clocks clk -scenes slow
report_tns
report_wns
report_worst_slack -min

# REPAIR
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area

file mkdir [file dirname $checkpoint(cts)]
write_db $checkpoint(cts)
