source [file join [file dirname [info script]] .. .. flow settings_layout.tcl]
source [file join [file dirname [info script]] settings.tcl]

# LOAD
foreach lef $lef_files {
  read_lef $lef
}
read_db $checkpoint(final)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} { error "[$net getName] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NETS OF THE CHANGE
# Each header bit b of push_data (12 and 13) becomes start_accept ? sample_info[45 + b - 12] :
# push_data[b], since the old term is 0 on a header. widen_q takes sample_info[46:45] on
# start_accept, so its D nets carry the widening.
foreach bit $changed_bits widen_bit {0 1} {
  set push_net($bit) [find_net "u_roi\\/push_data\\\[$bit\\\]"]
  set widen_net($bit) [pin_net [find_inst "u_roi\\/widen_q\\\[$widen_bit\\\]_reg"] D]
  set push_loads($bit) [loads $push_net($bit)]
  puts [format "push_data\[%d\]: driver %s, %d loads; widening from %s (%d loads)" $bit \
    [[[driver $push_net($bit)] getInst] getName] [llength $push_loads($bit)] [$widen_net($bit) getName] \
    [llength [loads $widen_net($bit)]]]
}

# start_accept is the B1 input of the a21oi that drives push_data[12]: the bit is 0 on a header.
# Its buffered copies run back towards the decode, and each mux select takes the first copy with
# a load to spare under Liberty's fanout limit.
set header_driver [[driver $push_net(12)] getInst]
if {[[$header_driver getMaster] getName] ni {sg13g2_a21oi_1 sg13g2_a21oi_2}} {
  error "push_data\[12\] is driven by [[$header_driver getMaster] getName], not an a21oi"
}
set start_chain [list [pin_net $header_driver B1]]
while {1} {
  set buffer [[driver [lindex $start_chain end]] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
  lappend start_chain [pin_net $buffer A]
}
set added [dict create]
foreach bit $changed_bits {
  set start_net($bit) ""
  foreach net $start_chain {
    set count [expr {[llength [loads $net]] + ([dict exists $added $net] ? [dict get $added $net] : 0)}]
    if {$count < $max_fanout} {
      set start_net($bit) $net
      dict incr added $net
      break
    }
  }
  if {$start_net($bit) eq ""} { error "no start_accept copy with a load to spare for bit $bit" }
  if {[llength [loads $widen_net($bit)]] >= $max_fanout} {
    error "widening net [$widen_net($bit) getName] has no load to spare"
  }
  puts "push_data\[$bit\]: start_accept from [$start_net($bit) getName] ([llength [loads $start_net($bit)]] loads), driven by [[[driver $start_net($bit)] getInst] getName]"
}

# SPARE CLUSTER
# The one cluster nearest the centroid of the registers that the change touches: the output
# register's header bits and the spare register's.
set sum_x 0
set sum_y 0
set registers {}
foreach bit $changed_bits {
  lappend registers [find_inst "m_axis_tdata\\\[$bit\\\]_reg"] [find_inst "u_roi\\/spare_data_q\\\[$bit\\\]_reg"]
}
foreach register $registers {
  set box [$register getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centroid [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set spans [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}_c\\d+)_" [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $spans $cluster]} {
    lassign [dict get $spans $cluster] x0 y0 x9 y9
    set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x9, [$box xMax])}] [expr {max($y9, [$box yMax])}]]
  }
  dict set spans $cluster $span
}
set best ""
dict for {name span} $spans {
  lassign $span x0 y0 x9 y9
  set length [expr {abs(($x0 + $x9) / 2 - [lindex $centroid 0]) + abs(($y0 + $y9) / 2 - [lindex $centroid 1])}]
  if {$best eq "" || $length < [lindex $best 1]} { set best [list $name $length] }
}
set cluster [lindex $best 0]
puts [format "Spare cluster %s, %.1f um from the centroid of the %d header registers" $cluster \
  [expr {[lindex $best 1] / double($dbu)}] [llength $registers]]

# GATES
# Each bit takes a free mux2 of the cluster while another stays free for a later change, or else
# an a21oi and an inverter, which give push_data | start_accept & widening in two stages. With
# both mux2 taken, no register kept a free mux2 within 400 um (412.6 um on the 1.4 base).
proc free_count {kind} {
  global block cluster blocked_spares taken
  set count 0
  for {set index 0} {1} {incr index} {
    set inst [$block findInst ${cluster}_${kind}_$index]
    if {$inst eq "NULL"} { return $count }
    if {[$inst getName] ni $blocked_spares && [$inst getName] ni $taken} { incr count }
  }
}
proc free_spare {kind} {
  global block cluster blocked_spares taken
  for {set index 0} {1} {incr index} {
    set inst [$block findInst ${cluster}_${kind}_$index]
    if {$inst eq "NULL"} { return "" }
    if {[$inst getName] ni $blocked_spares && [$inst getName] ni $taken} {
      lappend taken [$inst getName]
      return $inst
    }
  }
}

set taken {}
foreach bit $changed_bits {
  set mux [expr {[free_count mux2] > 1 ? [free_spare mux2] : ""}]
  if {$mux ne ""} {
    set gates($bit) [list $mux]
  } else {
    set gates($bit) [list [free_spare aoi21] [free_spare inv]]
    if {"" in $gates($bit)} { error "$cluster has no free mux2, nor an aoi21 and an inverter, for bit $bit" }
  }
  puts "push_data\[$bit\]: [join [lmap inst $gates($bit) {$inst getName}] { and }]"
}
if {[lsort $taken] ne [lsort $change_spares]} {
  error "the spares picked ([join $taken {, }]) differ from the change's list ([join $change_spares {, }])"
}

# CONNECT
# The new gates take push_data's loads, and the old term becomes one of their inputs. Nets that
# lose pins are routed again; nets that only gain one keep their wires and get a branch to it.
set rerouted {}
set extended {}
set used_spares {}
proc take_pin {inst pin net} {
  global cluster rerouted
  set iterm [$inst findITerm $pin]
  set tie_net [$iterm getNet]
  if {$tie_net eq "NULL" || ![string match ${cluster}_tielo_net* [$tie_net getName]]} {
    error "[$inst getName]/$pin is not tied low"
  }
  $iterm disconnect
  if {$tie_net ni $rerouted} { lappend rerouted $tie_net }
  $iterm connect $net
}

foreach bit $changed_bits {
  foreach inst $gates($bit) {
    $inst setDoNotTouch 0
    lappend used_spares $inst
  }
  set header_net [odb::dbNet_create $block "u_roi\\/header_data\\\[$bit\\\]"]
  foreach iterm $push_loads($bit) {
    $iterm disconnect
    $iterm connect $header_net
  }
  lappend rerouted $push_net($bit) $header_net
  if {[llength $gates($bit)] == 1} {
    set mux [lindex $gates($bit) 0]
    [$mux findITerm X] connect $header_net
    take_pin $mux A0 $push_net($bit)
    set branches [list $mux A1 $widen_net($bit) $mux S $start_net($bit)]
  } else {
    lassign $gates($bit) aoi inverter
    set inverted_net [odb::dbNet_create $block "u_roi\\/header_data_n\\\[$bit\\\]"]
    [$aoi findITerm Y] connect $inverted_net
    take_pin $inverter A $inverted_net
    [$inverter findITerm Y] connect $header_net
    take_pin $aoi B1 $push_net($bit)
    lappend rerouted $inverted_net
    set branches [list $aoi A1 $start_net($bit) $aoi A2 $widen_net($bit)]
  }
  foreach {inst pin net} $branches {
    take_pin $inst $pin $net
    lappend extended [list $net [$inst getName] $pin]
  }
}

# The tie cells stay, with their loads freed.
foreach net $rerouted {
  if {[string match ${spare_prefix}_* [$net getName]]} {
    puts "[$net getName]: [llength [loads $net]] loads left"
  }
}

# WIRES
# A net routed again loses every wire, so none may reach a held layer.
proc held_shapes {wire} {
  global held_layers
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layers [list [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      continue
    }
    foreach layer $layers {
      if {$layer in $held_layers && $layer ni $found} { lappend found $layer }
    }
  }
  return $found
}

foreach net $rerouted {
  if {[$net getWire] eq "NULL"} continue
  set layers [held_shapes [$net getWire]]
  if {[llength $layers]} { error "[$net getName] has wires on held layers ([join $layers {, }])" }
  odb::dbWire_destroy [$net getWire]
  $net setWireType NONE
}

# SRAM INPUT DIODES
# The change moves no SRAM input to another net, so every SRAM input keeps its own diode.
source $flow_root/flow/macro_diodes.tcl
set misses [sram_diode_misses $block]
if {[llength $misses]} { error "SRAM inputs without their diode: [join $misses {, }]" }

# OUTPUTS
set out_dir $build_dir/eco1/connect
file mkdir $out_dir
set report [open $out_dir/changed.txt w]
foreach inst $used_spares {
  puts $report "spare [$inst getName] [[$inst getMaster] getName]"
}
foreach net $rerouted {
  puts $report "net [$net getName] route"
}
# A branch joins its net at the wire nearest the net's driver, so that the branch meets the
# driver's diffusion through the layers below it. Joined at the wire nearest the new pin, the
# widening's branches reached their drivers only over Metal5 and broke the antenna rule on
# Metal3 (sample_info[45] and [46], cumulative ratios 376 and 358 against 200).
foreach entry $extended {
  lassign $entry net name pin
  set box [[[$block findInst $name] findITerm $pin] getBBox]
  set anchor [[driver $net] getBBox]
  puts $report "net [$net getName] extend $name $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]\
    [expr {([$anchor xMin] + [$anchor xMax]) / 2}] [expr {([$anchor yMin] + [$anchor yMax]) / 2}]"
}
close $report
puts "Changed nets: [expr {[llength $rerouted] + [llength $extended]}], spares used: [llength $used_spares]"
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
