source [file join [file dirname [info script]] settings_layout.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# PASSES
# ECO_PASS=1 starts from the routed block and times it with the sign-off's own extraction of it.
# ECO_PASS=2 starts from the first pass and times it with that pass's extraction, scaled for
# each corner as the sign-off scales its own: the first
# pass's new nets are timed without wires while it repairs, and a data pin that an SRAM
# reaches through a long wire needs more hold time the slower its edge, so what the first
# pass left is mended by delay cells at the pins themselves.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass == 1} {
  set source_odb $checkpoint(routed)
  set target_odb $checkpoint(eco_first)
  set spef(slow) $signoff_parasitics/slow_1p08V_125C.spef
  set spef(typ) $signoff_parasitics/typ_1p20V_25C.spef
  set spef(fast) $signoff_parasitics/fast_1p32V_m40C.spef
} else {
  set source_odb $checkpoint(eco_first)
  set target_odb $checkpoint(eco)
  foreach corner {slow typ fast} {
    set spef($corner) [file dirname $checkpoint(eco_first)]/${design}_$corner.spef
  }
}

# LOAD
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow typ fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $typ_libs {
  read_liberty -corner typ $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $source_odb
puts "ECO pass $pass from $source_odb"
source $platform_dir/setRC.tcl
source $flow_root/flow/layer_rc.tcl
set_wire_rc -clock -layers $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set out_dir [file dirname $target_odb]
file mkdir $out_dir
remove_fillers

# PARASITICS
# One file a corner. extract_parasitics must not run before the route, because it rewrites
# every net's wire as one ordered path, and the router reads a turn into a pin's truncated
# end as a diagonal wire (DRT-1010).
foreach corner {slow typ fast} {
  read_spef -corner $corner $spef($corner)
}
set ::clock_tree_built 1
source $flow_root/flow/constraints.tcl

proc report_corner_slack {label} {
  foreach corner {slow typ fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold worst %.3f tns %.3f" $label $corner \
      [sta::worst_negative_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_corner_slack before

# INCREMENTAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SNAPSHOT
# Every instance's master and place, and every net's pins, to find what the repair touched.
proc snapshot {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state inst,[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set state net,[$net getName] [lsort $pins]
  }
  return $state
}
set before [snapshot]

# REPAIR
# repair_design is left out. OpenSTA counts antenna diodes as fanout, which the sign-off does
# not, and its fanout repair put buf_1 drivers on new nets across the die (47 slew misses on
# the sixth pass). Setup is repaired by sizing and pin swaps alone, since remove_buffers
# crashes the global router on this block and rebuffering stops at nets whose global route
# the incremental router holds only in part (RSZ-0074).

# SLEW AND CAPACITANCE
# Most nets over a limit run round a macro with a small driver. A strong buffer beside the
# driver takes the whole net. An SRAM input over the SRAM's own slew limit gets a buffer
# beside the pin instead: its edge is then sharp, which also shortens the hold time that the
# SRAM asks for, and the long wire ends on a cell input with a far higher limit.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set names {}
foreach line [split $violations "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
    dict set names $name 1
  }
}
# A pin beyond eco_cap_share of its capacitance limit at the slow corner counts as over it,
# since the passes' extraction and the sign-off's can differ by a fraction of a percent.
set eco_cap_share 0.97
sta::redirect_string_begin
report_check_types -max_capacitance -scenes slow -max_count 100 -digits 5
set near_caps [sta::redirect_string_end]
set near_cap 0
foreach line [split $near_caps "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((MET|VIOLATED)\)$} [string trim $line] -> name limit cap]} continue
  if {$cap > $eco_cap_share * $limit && ![dict exists $names $name]} {
    dict set names $name 1
    incr near_cap
  }
}
puts "Pins within [expr {round((1 - $eco_cap_share) * 100)}]% of their capacitance limit at slow: $near_cap"
set long_nets {}
set macro_pins {}
set unmatched 0
foreach name [dict keys $names] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    if {![llength [get_ports -quiet $name]]} { incr unmatched }
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] && [get_property $pin direction] eq "input"} {
    dict set macro_pins $name $inst
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  dict set long_nets [$db_net getName] [list $net $driver_inst]
}
# SRAM inputs near the limit count as over it. The second pass once read its own extraction
# at every corner, without the sign-off's 12% more capacitance at the slow corner: it read
# u_fsb_ram A_DIN[38] at 0.587 ns where the sign-off reads 0.653 ns, against the SRAMs'
# Liberty limit of 0.5952 ns at their data, address and control inputs. It now reads a file
# scaled for each corner (EXTRACTED SLACK), and the margin stays for what else differs
# between its extraction and the sign-off's.
set sram_input_slew_limit_ns 0.5952
set sram_slew_share 0.88
set near_limit 0
foreach master $sram_masters {
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $macros]} continue
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match *_CLK $name] || [dict exists $macro_pins $name]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $sram_slew_share * $sram_input_slew_limit_ns} {
      dict set macro_pins $name 1
      incr near_limit
    }
  }
}
puts "SRAM inputs within [expr {round((1 - $sram_slew_share) * 100)}]% of their slew limit: $near_limit"
set dbu [$block getDbUnitsPerMicron]
proc pin_location {name} {
  global block dbu
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
foreach {name inst} $macro_pins {
  set pin [get_pins $name]
  insert_buffer -buffer_cell $eco_pin_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name macro_pin -location [pin_location $name]
}
foreach {name item} $long_nets {
  lassign $item net driver_inst
  lassign [$driver_inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net -buffer_name long_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "Long nets given a driver buffer: [dict size $long_nets], SRAM pins given a buffer:\
  [dict size $macro_pins], violating pins not found: $unmatched"
# Paths under this setup slack on the sign-off's extraction are sized up, so that the final
# keeps a margin at the slow corner.
set eco_setup_margin_ns 0.2
repair_timing -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $hold_margin_ns

# HOLD AT THE PIN
# What repair_timing leaves (RSZ-0064) gets delay cells at the pin itself, one a round, as
# long as the path has the setup slack to spare at every corner.
proc hold_violators {} {
  set pins {}
  foreach corner {slow typ fast} {
    sta::redirect_string_begin
    report_checks -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0.0 -format end
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      # An endpoint line: pin, its cell in brackets, required, actual, slack.
      if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> name slack]} {
        dict set pins $name 1
      }
    }
  }
  return [dict keys $pins]
}
set delay_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set violators [hold_violators]
  if {![llength $violators]} break
  set placed 0
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { puts "Hold endpoint not found: $name"; continue }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack ne "" && $setup_slack < 1.0} {
      puts "Hold endpoint $name keeps its miss: setup slack $setup_slack ns"
      continue
    }
    insert_buffer -buffer_cell $eco_delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_pin -location [pin_location $name]
    incr placed
  }
  incr delay_cells $placed
  puts "Hold round $round: [llength $violators] endpoints, $placed delay cells"
  if {!$placed} break
}
# A miss that the endpoint report does not list means the report was not read.
if {![llength [hold_violators]]} {
  foreach corner {slow typ fast} {
    if {[sta::worst_slack -corner $corner -min] < 0} {
      error "hold misses at the $corner corner, but no endpoint was read from the report"
    }
  }
}
puts "Delay cells at hold endpoints: $delay_cells"

# SPARE FLIP-FLOP CLOCK PINS
# The tree stage hangs each spare flip-flop on a leaf net near it, which can leave one far from
# that net's driver (spare_c30_sdff_1, 241 um away, 228 ps at the typical corner against the
# 150 ps limit). Such a clock pin moves to the nearest leaf driver with a load to spare, since
# a spare's clock arrival matters to nothing.
set spare_clock_reach [expr {200 * [$block getDbUnitsPerMicron]}]
proc iterm_distance {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
# A pin moves only between leaves that buffers alone join to the same clock port, so that no
# scan chain changes domain and no spare goes behind a clock gate.
proc clock_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [lindex $ports 0]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set leaf_drivers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {[dict exists $leaf_drivers [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    dict set leaf_drivers [$net getName] [list $driver [clock_root $net]]
  }
}
set moved_clock_pins 0
set spare_clock_nets {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}_c*_sdff_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set old_driver [net_driver $old_net]
  if {$old_driver eq "NULL" || [iterm_distance $clock_pin $old_driver] <= $spare_clock_reach} continue
  set root [clock_root $old_net]
  if {$root eq ""} { error "[$inst getName] is far from its clock driver behind a clock gate" }
  set best ""
  set best_distance $spare_clock_reach
  dict for {name leaf} $leaf_drivers {
    lassign $leaf driver leaf_root
    set net [$block findNet $name]
    if {$net eq $old_net || $leaf_root ne $root || [llength [$net getITerms]] > 8} continue
    set distance [iterm_distance $clock_pin $driver]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf clock net within reach of [$inst getName]" }
  $clock_pin disconnect
  $clock_pin connect $best
  dict set spare_clock_nets [$old_net getName] 1
  incr moved_clock_pins
  puts [format "ECO: %s clock pin on %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] $root [$old_net getName] \
    [expr {[iterm_distance $clock_pin $old_driver] / double([$block getDbUnitsPerMicron])}] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO: spare flip-flop clock pins moved: $moved_clock_pins"

# CLOCK LEAF DRIVERS
# A leaf driver loaded beyond this share of its 150 ps load at the typical corner takes the
# smallest buffer whose 100 ps load covers the net (flow/clock_leaves.tcl). A net that a spare
# flip-flop's clock pin has just left still reads that pin's wire, so it waits for the next pass.
source $flow_root/flow/clock_leaves.tcl
set clock_leaf_share 0.9
set leaf_resizes [clock_leaf_resizes $block $clock_leaf_share [dict keys $spare_clock_nets]]
foreach entry $leaf_resizes {
  lassign $entry inst new load
  puts [format "ECO: clock leaf driver %s %s to %s for %.1f fF" [$inst getName] [[$inst getMaster] getName] $new $load]
  $inst swapMaster [[ord::get_db] findMaster $new]
}
puts "ECO: clock leaf drivers resized: [llength $leaf_resizes]"

# SRAM INPUT DIODES
# A buffer or delay cell put before an SRAM input leaves the pin on a new net, and its diode
# follows it there.
source $flow_root/flow/macro_diodes.tcl
sram_input_diodes $block

# LEGALIZE
# Cells with their old master are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set key inst,[$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $key]
      && [lindex [dict get $before $key] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# The repair has already removed the wires of the nets it changed. What is left are the nets
# of cells that legalization moved, and nets whose pins changed with their wires still on.
set after [snapshot]
set touched_insts {}
dict for {key value} $after {
  if {[string match inst,* $key] && (![dict exists $before $key] || [dict get $before $key] ne $value)} {
    lappend touched_insts [string range $key 5 end]
  }
}
set touched_nets {}
foreach name $touched_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
  }
}
dict for {key value} $after {
  if {[string match net,* $key] && (![dict exists $before $key] || [dict get $before $key] ne $value)} {
    dict set touched_nets [string range $key 4 end] 1
  }
}
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "ECO: [llength $touched_insts] instances new, resized or moved, [dict size $touched_nets] nets\
  changed, $destroyed wires destroyed here"

# TRUNK NETS
# The trunk nets keep their double-width, double-spacing rule. Left with their wires, they were
# rerouted in part wherever the first pass's new cells came near them, and the router wrote a
# wide-rule net back with a Metal5 segment missing (one path of a single point), which its own
# check passed and the second pass read as open (DRT-0206). So each pass takes their wires off
# and routes them whole, as the route stage does, and checks them in the written database.
source $flow_root/flow/trunk_wires.tcl
set opens [trunk_wire_opens $block]
puts "ECO: trunk nets open before the pass: [llength $opens] [join $opens {; }]"
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set touched_nets [$net getName] 1
  incr trunk_nets
}
puts "ECO: $trunk_nets nets with a non-default rule routed again whole with it"

global_route -end_incremental

# ROUTE
# A pass that changed nothing keeps its routing as it is.
source $flow_root/flow/route_common.tcl
if {[llength $touched_insts] || [dict size $touched_nets]} {
  route_with_antennas $out_dir
} else {
  puts "ECO pass $pass changed nothing; routing kept"
}
# An open trunk net is routed whole once more; one still open stops the stage.
set opens [trunk_wire_opens $block]
if {[llength $opens]} {
  puts "ECO: trunk nets open after routing: [join $opens {; }]"
  foreach line $opens {
    set net [$block findNet [lindex [split $line :] 0]]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  route_with_antennas $out_dir
  set opens [trunk_wire_opens $block]
  if {[llength $opens]} { error "trunk nets open after the ECO's routing: [join $opens {; }]" }
}
puts "ECO: trunk nets open after routing: 0"
set misses [sram_diode_misses $block]
if {[llength $misses]} { error "SRAM inputs without their diode: [join $misses {, }]" }
global_connect
write_db $target_odb

# EXTRACTED SLACK
# Only after the database is written, since the extraction rewrites the wires in memory. The
# extraction rules are nominal, and the sign-off gives the slow corner 12% more capacitance and
# the fast corner 12% less. The second pass once timed every corner with the nominal file and
# left a net 2% over its capacitance limit at slow (place21345, 305.7 fF against 300 fF in the
# sign-off's record run), so each corner gets a file of its own, scaled as the sign-off scales
# it (adjust_rc scales the extracted values, not the last scaled ones).
set eco_capacitance_factors {slow 1.12 typ 1.0 fast 0.88}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} $eco_capacitance_factors {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $out_dir/${design}_$corner.spef
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}
report_corner_slack after
