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
read_db $checkpoint(cts)

# SRAM INPUT DIODES
# Before any route, so that each pin's wire is routed to its diode from the start.
source $flow_root/flow/macro_diodes.tcl
set block [ord::get_db_block]
sram_input_diodes $block
detailed_placement
global_connect

source $platform_dir/setRC.tcl
source $flow_root/flow/layer_rc.tcl
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_root/flow/constraints.tcl
set_dont_use $dont_use_cells

# LAYERS
# Crowding Metal2 slows detailed routing most, so it gives up the most capacity. Clock nets
# stay on the two top layers, as the tree was built for them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
set out_dir [file dirname $checkpoint(grt)]
file mkdir $out_dir
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# LONG STAGES
# No route crosses an SRAM upright, so where placement splits a cone of logic across one, its
# wire runs round the SRAM's end, and repair_design leaves a repeater there that a weak gate
# drives from afar. On the 1.2 build the worst path, into the first rotator's common_operand,
# crossed the delay-line SRAM so: an o21ai_1 drove 450 um to a buf_8 at the SRAM's west end
# (1.224 ns), which drove 650 um back to the loads (0.526 ns), at global route (r12c_grt).
# On every path under the margin, a stage from a cell's input to the next cell's input longer
# than long_stage_ns whose driver is no strong buffer gets a strong buffer beside its driver:
# the net's one load itself where that is a buffer, else a new one that takes every load.
proc long_stages {} {
  global grt_setup_margin_ns long_stage_ns long_stage_buffer
  set stages {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $grt_setup_margin_ns] {
    set points [get_property $path_end points]
    for {set index 1} {$index + 1 < [llength $points]} {incr index} {
      set driver [get_property [lindex $points $index] pin]
      if {[get_property $driver direction] ne "output"} continue
      set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival]
                       - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
      if {$delay < $long_stage_ns} continue
      set cell [get_property [get_cells -of_objects $driver] ref_name]
      # An SRAM's stage holds its access time.
      if {![string match sg13g2_* $cell] || [regexp {^sg13g2_buf_(8|16)$} $cell]} continue
      dict set stages [get_full_name $driver] [format "%.3f ns %s" $delay $cell]
    }
  }
  return $stages
}
set block [ord::get_db_block]
set stages [long_stages]
# insert_buffer legalizes its buffer, and the detailed placer's grid exists only once it has
# run (without it, a floating-point exception in legalCellPos).
detailed_placement
set moved 0
set inserted 0
dict for {name note} $stages {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [$master getName]]
      && ![[[lindex $loads 0] getInst] isDoNotTouch]} {
    set buffer [[lindex $loads 0] getInst]
    $buffer setLocation $x $y
    if {![string match sg13g2_buf_16 [$master getName]]} {
      $buffer swapMaster [[ord::get_db] findMaster $long_stage_buffer]
    }
    incr moved
    puts "Long stage $name ($note): [$buffer getName] moved beside it"
  } else {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $long_stage_buffer -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / [$block getDbUnitsPerMicron]}]] -buffer_name long_stage
    incr inserted
    puts "Long stage $name ($note): buffer inserted beside it"
  }
}
# The whole block is routed again.
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Long stages: [dict size $stages], $moved buffers moved beside their drivers, $inserted inserted"
report_tns
report_wns

# REPAIR
# Wires that detour round the SRAMs leave small drivers with slow edges, and setup reads
# worse with routed parasitics, so both are repaired here. The resizer routes its own new
# nets, and the nets that legalization moves are routed again after it. Only half of the
# total negative slack is chased, since the repair runs single-threaded.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin_ns -repair_tns 50
repair_timing -hold -hold_margin $hold_margin_ns
global_route -start_incremental
# A buffer that the repair put before an SRAM input leaves the pin on a new net.
sram_input_diodes $block
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $out_dir/antennas.rpt
set misses [sram_diode_misses $block]
if {[llength $misses]} { error "SRAM inputs without their diode: [join $misses {, }]" }

global_connect
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# WORST PATHS
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3

write_db $checkpoint(grt)
